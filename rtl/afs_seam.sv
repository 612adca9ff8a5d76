// Row blanking sequencer and seam unit joining regions across the four stripes.
module afs_seam
  import afs_pkg::*;
(
  input  logic                            clk,
  input  logic                            datapath_reset,
  input  logic [DISP_W-1:0]               join_tol,

  // ROW END FROM THE LABELERS
  input  logic [STRIPES-1:0]              blank_ready,
  input  logic [STRIPES-1:0]              blank_last_row,
  input  logic [STRIPES-1:1]              seam_first_valid,   // no seam left of stripe 0
  input  logic [STRIPES-1:1][LABEL_W-1:0] seam_first_label,
  input  logic [STRIPES-1:1][DISP_W-1:0]  seam_first_disp,
  input  logic [STRIPES-2:0]              seam_last_valid,    // no seam right of stripe 3
  input  logic [STRIPES-2:0][LABEL_W-1:0] seam_last_label,
  input  logic [STRIPES-2:0][DISP_W-1:0]  seam_last_disp,
  input  logic [STRIPES-1:0][LABELS-1:0]  live_mask,
  input  logic [STRIPES-1:0][LABELS-1:0]  closing_mask,

  // MERGES AND ALLOCATIONS
  input  logic [STRIPES-1:0]              union_valid,
  input  logic [STRIPES-1:0][LABEL_W-1:0] union_loser,
  input  logic [STRIPES-1:0][LABEL_W-1:0] union_root,
  output logic [STRIPES-1:0]              union_ready,
  input  logic [STRIPES-1:0]              alloc_valid,
  input  logic [STRIPES-1:0][LABEL_W-1:0] alloc_label,

  // DRAINS AND FOLDS
  output logic [STRIPES-1:0]              drain_valid,
  output logic [STRIPES-1:0][LABEL_W-1:0] drain_label,
  input  logic [STRIPES-1:0]              drain_data_valid,
  input  stats_t [STRIPES-1:0]            drain_data,
  output logic [STRIPES-1:0]              fold_valid,
  output logic [STRIPES-1:0][LABEL_W-1:0] fold_label,
  output stats_t [STRIPES-1:0]            fold_data,
  input  logic [STRIPES-1:0]              fold_ready,
  input  logic [STRIPES-1:0]              fold_busy,
  output logic [STRIPES-1:0]              free_valid,
  output logic [STRIPES-1:0][LABELS-1:0]  free_mask,
  output logic                            row_done,

  // CLOSED REGIONS
  output logic                            region_valid,
  output stats_t                          region_stats,
  output logic                            frame_regions_done
);

  localparam int PARTS = STRIPES * LABELS;
  localparam int PART_W = LABEL_W + 2;     // {stripe, label}
  localparam int FOLD_DEPTH = 2;

  typedef enum logic [2:0] {
    IDLE,
    JOIN,
    JOIN_WAIT,
    CLOSE,
    SETTLE
  } phase_t;

  // HELPERS

  function automatic logic [PART_W-1:0] lowest_part(input logic [PARTS-1:0] parts);
    logic [PARTS-1:0] found;
    logic [PARTS-1:0][PART_W-1:0] index;
    found = parts;
    index = '0;
    for (int level = 0; level < PART_W; level++) begin
      for (int node = 0; node < (PARTS >> (level + 1)); node++) begin
        index[node] = found[2 * node] ? index[2 * node] : (index[2 * node + 1] | PART_W'(1 << level));
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  // Number of set bits, saturated at 3.
  function automatic logic [1:0] count_parts(input logic [PARTS-1:0] parts);
    logic [PARTS-1:0][1:0] count;
    for (int part = 0; part < PARTS; part++) begin
      count[part] = {1'b0, parts[part]};
    end
    for (int level = 0; level < PART_W; level++) begin
      for (int node = 0; node < (PARTS >> (level + 1)); node++) begin
        logic [2:0] sum;
        sum = {1'b0, count[2 * node]} + {1'b0, count[2 * node + 1]};
        count[node] = (sum > 3'd3) ? 2'd3 : sum[1:0];
      end
    end
    return count[0];
  endfunction

  // Map reads are AND-OR trees over a decoded index, which map to about half the cells of a mux tree.
  function automatic logic [PART_W-1:0] read_group(input logic [PARTS-1:0][PART_W-1:0] map, input logic [PARTS-1:0] select);
    logic [PART_W-1:0] value;
    value = '0;
    for (int part = 0; part < PARTS; part++) begin
      value = value | (select[part] ? map[part] : '0);
    end
    return value;
  endfunction

  // Decoders are built as trees, one bit of the index a level, to keep them at 2N gates.
  function automatic logic [PARTS-1:0] part_bit(input logic [PART_W-1:0] part);
    logic [PARTS-1:0] decoded;
    decoded = '0;
    decoded[0] = 1'b1;
    for (int level = 0; level < PART_W; level++) begin
      for (int node = (1 << level) - 1; node >= 0; node--) begin
        logic parent;
        parent = decoded[node];
        decoded[2 * node + 1] = parent & part[PART_W - 1 - level];
        decoded[2 * node] = parent & !part[PART_W - 1 - level];
      end
    end
    return decoded;
  endfunction

  function automatic logic [LABELS-1:0] label_bit(input logic [LABEL_W-1:0] label);
    logic [LABELS-1:0] decoded;
    decoded = '0;
    decoded[0] = 1'b1;
    for (int level = 0; level < LABEL_W; level++) begin
      for (int node = (1 << level) - 1; node >= 0; node--) begin
        logic parent;
        parent = decoded[node];
        decoded[2 * node + 1] = parent & label[LABEL_W - 1 - level];
        decoded[2 * node] = parent & !label[LABEL_W - 1 - level];
      end
    end
    return decoded;
  endfunction

  // Sums are added as a conditional sum of four 8-bit segments, each upper segment computed for
  // both carries, to keep the accumulator loop within one cycle at the slow corner.
  function automatic logic [31:0] add_split(input logic [31:0] first, input logic [31:0] second);
    logic [3:0][8:0] sum_no_carry;
    logic [3:0][8:0] sum_carry;
    logic carry;
    logic [31:0] total;
    for (int segment = 0; segment < 4; segment++) begin
      sum_no_carry[segment] = {1'b0, first[8 * segment +: 8]} + {1'b0, second[8 * segment +: 8]};
      sum_carry[segment] = {1'b0, first[8 * segment +: 8]} + {1'b0, second[8 * segment +: 8]} + 9'd1;
    end
    carry = 1'b0;
    for (int segment = 0; segment < 4; segment++) begin
      total[8 * segment +: 8] = carry ? sum_carry[segment][7:0] : sum_no_carry[segment][7:0];
      carry = carry ? sum_carry[segment][8] : sum_no_carry[segment][8];
    end
    return total;
  endfunction

  function automatic stats_t merge_stats(input stats_t first, input stats_t second);
    stats_t merged;
    merged.y_min = (second.y_min < first.y_min) ? second.y_min : first.y_min;
    merged.y_max = (second.y_max > first.y_max) ? second.y_max : first.y_max;
    merged.x_min = (second.x_min < first.x_min) ? second.x_min : first.x_min;
    merged.x_max = (second.x_max > first.x_max) ? second.x_max : first.x_max;
    merged.count = COUNT_W'(add_split(32'(first.count), 32'(second.count)));
    merged.sum_x = add_split(first.sum_x, second.sum_x);
    merged.sum_y = add_split(first.sum_y, second.sum_y);
    merged.sum_d = SUM_D_W'(add_split(32'(first.sum_d), 32'(second.sum_d)));
    merged.sum_c = SUM_C_W'(add_split(32'(first.sum_c), 32'(second.sum_c)));
    return merged;
  endfunction

  // STATE

  phase_t                             phase;
  logic [1:0]                         join_index;
  logic [1:0]                         settle_count;
  logic [STRIPES-1:0]                 armed;
  logic                               last_row;
  logic                               free_pulse;

  logic [PARTS-1:0][PART_W-1:0]       group_map;

  logic [STRIPES-1:0][1:0]            union_count;
  logic [STRIPES-1:0][1:0][LABEL_W-1:0] union_buffer_loser;
  logic [STRIPES-1:0][1:0][LABEL_W-1:0] union_buffer_root;
  logic [1:0]                         union_turn;

  logic                               op_valid;
  logic [PART_W-1:0]                  op_keep;      // survivor side of the union
  logic [PART_W-1:0]                  op_drop;      // side whose group is rewritten
  logic                               op_leave;     // op_drop is a loser and leaves
  logic                               read_valid;
  logic [PART_W-1:0]                  read_keep;
  logic [PART_W-1:0]                  read_drop;
  logic                               read_leave;
  logic [PART_W-1:0]                  keep_raw;
  logic [PART_W-1:0]                  drop_raw;
  logic                               write_valid;
  logic [PART_W-1:0]                  write_match;
  logic [PART_W-1:0]                  write_group;
  logic                               previous_valid;
  logic [PART_W-1:0]                  previous_match;
  logic [PART_W-1:0]                  previous_group;

  logic [PARTS-1:0]                   scan;
  logic [PARTS-1:0]                   remaining;
  logic                               select_valid;
  logic [PART_W-1:0]                  select_part;
  logic                               member_valid;
  logic [PART_W-1:0]                  member_part;
  logic [PART_W-1:0]                  member_group;
  logic                               decide_valid;
  logic                               decide_live;
  logic [PARTS-1:0]                   decide_match;

  logic                               group_active;
  logic [PARTS-1:0]                   drain_set;
  logic [PARTS-1:0]                   rename_set;
  logic                               rename_now;
  logic                               group_fold;

  logic [2:0]                         tag_valid;
  logic [2:0][1:0]                    tag_stripe;
  logic [2:0]                         tag_fold;
  logic [2:0]                         tag_last;
  logic [2:0][PART_W-1:0]             tag_target;
  logic [LABEL_W-1:0]                 drain_label_q;

  logic                               accumulate_open;
  stats_t                             accumulate;

  stats_t [FOLD_DEPTH-1:0]            fold_entry_data;
  logic [FOLD_DEPTH-1:0][PART_W-1:0]  fold_entry_target;
  logic                               fold_write;
  logic                               fold_read;
  logic [1:0]                         fold_count;

  logic [PART_W-1:0]                  scan_part;
  logic                               scan_any;
  logic                               member_live;
  logic [PARTS-1:0]                   remaining_next;
  logic [PARTS-1:0]                   member_closing;
  logic [PARTS-1:0]                   member_open;
  logic                               member_accept;
  logic                               select_advance;
  logic [PART_W-1:0]                  drain_part;
  logic                               drain_single;
  logic [1:0]                         drain_count;
  logic                               fold_room;
  logic                               drain_issue;
  logic                               group_load;

  // GROUP MAP READ AND MATCH

  logic [PARTS-1:0]                   live_all;
  logic [PARTS-1:0]                   closing_all;
  logic [PARTS-1:0]                   open_all;
  logic [PART_W-1:0]                  read_index;
  logic [PART_W-1:0]                  read_keep_raw;
  logic [PART_W-1:0]                  read_drop_raw;
  logic [PART_W-1:0]                  keep_group;
  logic [PART_W-1:0]                  drop_group;
  logic [PART_W-1:0]                  compare_group;
  logic [PARTS-1:0]                   match;

  assign live_all = live_mask;
  assign closing_all = closing_mask;
  assign open_all = live_all & ~closing_all;

  assign read_index = (phase == CLOSE) ? select_part : op_keep;
  assign read_keep_raw = read_group(group_map, part_bit(read_index));
  assign read_drop_raw = read_group(group_map, part_bit(op_drop));

  // The raw reads miss the two rewrites still in flight, so they are corrected in order, the
  // older one first.
  always_comb begin
    keep_group = (previous_valid && keep_raw == previous_match) ? previous_group : keep_raw;
    keep_group = (write_valid && keep_group == write_match) ? write_group : keep_group;
    drop_group = (previous_valid && drop_raw == previous_match) ? previous_group : drop_raw;
    drop_group = (write_valid && drop_group == write_match) ? write_group : drop_group;
  end

  assign compare_group = write_valid ? write_match : member_group;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      match[part] = (group_map[part] == compare_group);
    end
  end

  // UNION BUFFERS

  logic [STRIPES-1:0]                 union_waiting;
  logic [STRIPES-1:0]                 union_grant;
  logic [1:0]                         grant_stripe;
  logic                               grant_any;

  always_comb begin
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      union_waiting[stripe] = (union_count[stripe] != 2'd0);
      union_ready[stripe] = (union_count[stripe] != 2'd2);
    end
  end

  always_comb begin
    grant_any = 1'b0;
    grant_stripe = union_turn;
    for (int offset = STRIPES - 1; offset >= 0; offset--) begin
      if (union_waiting[2'(union_turn + 2'(offset))]) begin
        grant_any = 1'b1;
        grant_stripe = 2'(union_turn + 2'(offset));
      end
    end
  end

  always_comb begin
    union_grant = '0;
    if (phase == IDLE && grant_any) begin
      union_grant[grant_stripe] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      union_count <= '0;
      union_turn <= '0;
    end else begin
      for (int stripe = 0; stripe < STRIPES; stripe++) begin
        if (union_grant[stripe]) begin
          union_buffer_loser[stripe][0] <= union_buffer_loser[stripe][1];
          union_buffer_root[stripe][0] <= union_buffer_root[stripe][1];
        end
        if (union_valid[stripe] && union_ready[stripe]) begin
          if (union_count[stripe] == 2'd0 || (union_count[stripe] == 2'd1 && union_grant[stripe])) begin
            union_buffer_loser[stripe][0] <= union_loser[stripe];
            union_buffer_root[stripe][0] <= union_root[stripe];
          end else begin
            union_buffer_loser[stripe][1] <= union_loser[stripe];
            union_buffer_root[stripe][1] <= union_root[stripe];
          end
        end
        union_count[stripe] <= union_count[stripe] + 2'(union_valid[stripe] && union_ready[stripe]) - 2'(union_grant[stripe]);
      end
      if (grant_any && phase == IDLE) begin
        union_turn <= grant_stripe + 2'd1;
      end
    end
  end

  // SEAM JOINS

  logic [STRIPES-2:0]                 seam_join;

  always_comb begin
    for (int seam = 0; seam < STRIPES - 1; seam++) begin
      logic signed [DISP_W:0] difference;
      logic [DISP_W:0] magnitude;
      difference = (DISP_W + 1)'(signed'(seam_last_disp[seam])) - (DISP_W + 1)'(signed'(seam_first_disp[seam + 1]));
      magnitude = difference[DISP_W] ? (DISP_W + 1)'(-difference) : difference;
      seam_join[seam] = seam_last_valid[seam] && seam_first_valid[seam + 1] && (magnitude < {1'b0, join_tol});
    end
  end

  // REWRITE PIPELINE

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      op_valid <= 1'b0;
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      op_valid <= 1'b0;
      if (phase == IDLE && grant_any) begin
        op_valid <= 1'b1;
        op_keep <= {grant_stripe, union_buffer_root[grant_stripe][0]};
        op_drop <= {grant_stripe, union_buffer_loser[grant_stripe][0]};
        op_leave <= 1'b1;
      end
      if (phase == JOIN) begin
        op_valid <= seam_join[join_index];
        op_keep <= {join_index, seam_last_label[join_index]};
        op_drop <= {join_index + 2'd1, seam_first_label[join_index + 2'd1]};
        op_leave <= 1'b0;
      end

      read_valid <= op_valid;
      write_valid <= read_valid;
      previous_valid <= write_valid;
    end
    read_keep <= op_keep;
    read_drop <= op_drop;
    read_leave <= op_leave;
    keep_raw <= read_keep_raw;
    drop_raw <= read_drop_raw;
    previous_match <= write_match;
    previous_group <= write_group;
    write_match <= drop_group;
    // A loser that still names its own group hands the group id to the survivor.
    if (member_accept) begin
      write_group <= lowest_part(member_open);
    end else if (read_valid) begin
      write_group <= (read_leave && keep_group == read_drop) ? read_keep : keep_group;
    end
  end

  // CLOSING SELECTION

  assign scan_part = lowest_part(scan);
  assign scan_any = (phase == CLOSE) && (|scan);

  assign remaining_next = remaining & ~(member_accept ? member_closing : '0);

  // The selected part is looked up before and inside the accepted group separately, so that the
  // accept decision only gates the last AND.
  logic [PARTS-1:0] select_bit;
  logic             select_remaining;
  logic             select_closing;

  assign select_bit = part_bit(select_part);
  assign select_remaining = |(remaining & select_bit);
  assign select_closing = |(member_closing & select_bit);
  assign member_closing = decide_match & remaining;
  assign member_open = decide_match & open_all;

  assign drain_part = lowest_part(drain_set);
  assign drain_count = count_parts(drain_set);
  // A fold drain is issued only when the queue can take its data without any pop, because the data
  // arrives two cycles after the request and cannot be held back.
  assign fold_room = (3'(fold_count) + 3'(tag_valid[0] && tag_fold[0]) + 3'(tag_valid[1] && tag_fold[1]) + 3'(tag_valid[2] && tag_fold[2])) < 3'(FOLD_DEPTH);
  assign drain_issue = group_active && (!group_fold || fold_room);
  // The match vector, the live flags and drain_single are kept in registers so that the stall
  // decision, which fans out to every part vector, starts from flops.
  assign group_load = !group_active || (drain_single && drain_issue);

  assign member_accept = decide_valid && decide_live && group_load;
  assign select_advance = !decide_valid || !decide_live || group_load;

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      select_valid <= 1'b0;
      member_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else if (select_advance) begin
      select_valid <= scan_any;
      member_valid <= select_valid;
      decide_valid <= member_valid;
    end
  end

  // The part vectors carry no reset because the phase and valid flags qualify every use of them.
  always_ff @(posedge clk) begin
    if (phase == JOIN_WAIT) begin
      scan <= closing_all;
      remaining <= closing_all;
    end else begin
      if (select_advance && scan_any) begin
        scan <= scan & ~part_bit(scan_part) & ~(member_accept ? member_closing : '0);
      end else begin
        scan <= scan & ~(member_accept ? member_closing : '0);
      end
      remaining <= remaining_next;
    end

    if (select_advance) begin
      select_part <= scan_part;
      member_part <= select_part;
      member_group <= read_keep_raw;
      member_live <= select_remaining && !(member_accept && select_closing);
      decide_match <= match;
      decide_live <= member_live && !(member_accept && |(member_closing & part_bit(member_part)));
    end
  end

  // GROUP DRAIN

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      group_active <= 1'b0;
      rename_now <= 1'b0;
    end else begin
      rename_now <= member_accept && (|member_open);
      if (member_accept) begin
        group_active <= 1'b1;
      end else if (drain_issue && drain_single) begin
        group_active <= 1'b0;
      end
    end
    if (member_accept) begin
      drain_single <= (count_parts(member_closing) == 2'd1);
    end else if (drain_issue) begin
      drain_single <= (drain_count == 2'd2);
    end
    if (member_accept) begin
      drain_set <= member_closing;
      rename_set <= member_open;
      group_fold <= |member_open;
    end else if (drain_issue) begin
      drain_set <= drain_set & ~part_bit(drain_part);
    end
  end

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      drain_valid <= '0;
      tag_valid <= '0;
    end else begin
      for (int stripe = 0; stripe < STRIPES; stripe++) begin
        drain_valid[stripe] <= drain_issue && (drain_part[PART_W-1:LABEL_W] == 2'(stripe));
      end
      tag_valid <= {tag_valid[1:0], drain_issue};
    end
    drain_label_q <= drain_part[LABEL_W-1:0];
    tag_stripe <= {tag_stripe[1:0], drain_part[PART_W-1:LABEL_W]};
    tag_fold <= {tag_fold[1:0], group_fold};
    tag_last <= {tag_last[1:0], drain_single};
    tag_target <= {tag_target[1:0], write_group};
  end

  always_comb begin
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      drain_label[stripe] = drain_label_q;
    end
  end

  // REGION ACCUMULATOR

  logic                               arrive_valid;
  stats_t                             arrive_data;
  logic                               fold_push;
  logic                               fold_pop;

  assign arrive_valid = tag_valid[2] && drain_data_valid[tag_stripe[2]];
  assign arrive_data = drain_data[tag_stripe[2]];
  assign fold_push = arrive_valid && tag_fold[2];

  // Drain data is registered before the accumulator because it crosses from the lanes.
  // The region is presented straight from the accumulator, which the next group overwrites one
  // cycle later.
  logic   capture_valid;
  logic   capture_last;
  stats_t capture_data;

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      capture_valid <= 1'b0;
      accumulate_open <= 1'b0;
      region_valid <= 1'b0;
    end else begin
      capture_valid <= arrive_valid && !tag_fold[2];
      region_valid <= capture_valid && capture_last;
      if (capture_valid) begin
        accumulate_open <= !capture_last;
      end
    end
    capture_last <= tag_last[2];
    capture_data <= arrive_data;
    if (capture_valid) begin
      accumulate <= accumulate_open ? merge_stats(accumulate, capture_data) : capture_data;
    end
  end

  assign region_stats = accumulate;

  // FOLD QUEUE

  assign fold_pop = |(fold_valid & fold_ready);

  always_comb begin
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      fold_valid[stripe] = (fold_count != 2'd0) && (fold_entry_target[fold_read][PART_W-1:LABEL_W] == 2'(stripe));
      fold_label[stripe] = fold_entry_target[fold_read][LABEL_W-1:0];
      fold_data[stripe] = fold_entry_data[fold_read];
    end
  end

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      fold_write <= 1'b0;
      fold_read <= 1'b0;
      fold_count <= '0;
    end else begin
      if (fold_push) begin
        fold_write <= !fold_write;
      end
      if (fold_pop) begin
        fold_read <= !fold_read;
      end
      fold_count <= fold_count + 2'(fold_push) - 2'(fold_pop);
    end
    if (fold_push) begin
      fold_entry_data[fold_write] <= arrive_data;
      fold_entry_target[fold_write] <= tag_target[2];
    end
  end

  // GROUP MAP WRITE

  // The closing rename reuses write_group, which holds the fold target while a group drains.
  logic [STRIPES-1:0][LABELS-1:0]     alloc_hit;

  always_comb begin
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      alloc_hit[stripe] = alloc_valid[stripe] ? label_bit(alloc_label[stripe]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (alloc_hit[part / LABELS][part % LABELS]) begin
        group_map[part] <= PART_W'(part);
      end else if ((rename_now && rename_set[part]) || (write_valid && match[part])) begin
        group_map[part] <= write_group;
      end
    end
  end

  // BLANKING SEQUENCE

  logic                               close_quiet;
  logic                               blank_start;

  assign close_quiet = !scan_any && !select_valid && !member_valid && !decide_valid && !group_active && !(|tag_valid) && !capture_valid && (fold_count == 2'd0);
  assign blank_start = (&blank_ready) && (&armed) && !(|union_valid) && !(|union_waiting) && !op_valid && !read_valid && !write_valid;

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      phase <= IDLE;
      join_index <= '0;
      settle_count <= '0;
      armed <= '1;
      last_row <= 1'b0;
      free_pulse <= 1'b0;
    end else begin
      free_pulse <= 1'b0;
      for (int stripe = 0; stripe < STRIPES; stripe++) begin
        if (!blank_ready[stripe]) begin
          armed[stripe] <= 1'b1;
        end
      end

      case (phase)
        IDLE: begin
          if (blank_start) begin
            phase <= JOIN;
            join_index <= '0;
            last_row <= |blank_last_row;
          end
        end
        JOIN: begin
          join_index <= join_index + 2'd1;
          if (join_index == 2'(STRIPES - 2)) begin
            phase <= JOIN_WAIT;
          end
        end
        JOIN_WAIT: begin
          if (!op_valid && !read_valid && !write_valid) begin
            phase <= CLOSE;
          end
        end
        CLOSE: begin
          if (close_quiet) begin
            phase <= SETTLE;
            settle_count <= 2'd2;
          end
        end
        SETTLE: begin
          // Hold off the free until fold_busy has had time to rise for the last fold taken.
          if (settle_count != 2'd0) begin
            settle_count <= settle_count - 2'd1;
          end else if (!(|fold_busy)) begin
            phase <= IDLE;
            free_pulse <= 1'b1;
            armed <= '0;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // ROW RELEASE

  assign free_valid = {STRIPES{free_pulse}};
  assign free_mask = closing_mask;
  assign row_done = free_pulse;
  assign frame_regions_done = free_pulse && last_row;

endmodule
