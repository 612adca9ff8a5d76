// Row blanking sequencer and group map joining regions across the four stripes.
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

  typedef enum logic [3:0] {
    IDLE,
    JOIN,
    CLOSE,
    WAIT,
    RELEASE
  } phase_t;

  // HELPERS

  // Lowest set bit as {found, index}, built as a tree of pairs.
  function automatic logic [PART_W:0] lowest_part(input logic [PARTS-1:0] parts);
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
    return {found[0], index[0]};
  endfunction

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

  // More than one bit set, built as a tree of pairs beside lowest_part.
  function automatic logic several_parts(input logic [PARTS-1:0] parts);
    logic [PARTS-1:0] any;
    logic [PARTS-1:0] several;
    any = parts;
    several = '0;
    for (int level = 0; level < PART_W; level++) begin
      for (int node = 0; node < (PARTS >> (level + 1)); node++) begin
        several[node] = several[2 * node] | several[2 * node + 1] | (any[2 * node] & any[2 * node + 1]);
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
    return several[0];
  endfunction

  // Sums are added as four 8-bit segments, each upper one formed for both carries, so that the
  // accumulator loop stays within one cycle at the slow corner.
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

  phase_t                       phase;
  logic                         last_row;
  logic [STRIPES-2:0]           join_todo;
  logic                         free_pulse;
  logic                         last_free;

  logic [PARTS-1:0][PART_W-1:0] group_map;
  logic [PARTS-1:0]             solo;          // the part is alone in its group

  logic                         read_union;    // union steps: both map reads, then the write
  logic                         write_valid;
  logic [PART_W-1:0]            op_keep;
  logic [PART_W-1:0]            op_drop;
  logic                         op_leave;      // op_drop is a loser and leaves
  logic                         drop_solo;
  logic                         keep_stays_solo;   // the drop side leaves alone, so the keep side stays alone
  logic [PARTS-1:0]             write_keep_select;
  logic [PART_W-1:0]            write_keep;
  logic [PART_W-1:0]            write_drop;
  logic                         write_leave;
  logic [PART_W-1:0]            keep_group;
  logic [PART_W-1:0]            key;           // group compared against the map

  logic [PART_W-1:0]            target;        // open member that takes the fold
  logic                         rename;
  logic                         fold_block;
  logic                         fold_taken;

  // UNION AND JOIN REQUESTS

  logic [STRIPES-2:0]           seam_join;
  logic                         blank_start;
  logic [STRIPES-1:0]              held_valid;
  logic [STRIPES-1:0][LABEL_W-1:0] held_loser;
  logic [STRIPES-1:0][LABEL_W-1:0] held_root;
  logic                         grant_any;
  logic [1:0]                   grant_stripe;
  logic [1:0]                   join_index;
  logic                         union_start;
  logic                         join_start;
  logic                         op_idle;

  always_comb begin
    for (int seam = 0; seam < STRIPES - 1; seam++) begin
      logic signed [DISP_W:0] difference;
      logic [DISP_W:0] magnitude;
      difference = (DISP_W + 1)'(signed'(seam_last_disp[seam])) - (DISP_W + 1)'(signed'(seam_first_disp[seam + 1]));
      magnitude = difference[DISP_W] ? (DISP_W + 1)'(-difference) : difference;
      seam_join[seam] = seam_last_valid[seam] && seam_first_valid[seam + 1] && (magnitude < {1'b0, join_tol});
    end
  end

  always_comb begin
    grant_any = 1'b0;
    grant_stripe = '0;
    for (int stripe = STRIPES - 1; stripe >= 0; stripe--) begin
      if (held_valid[stripe]) begin
        grant_any = 1'b1;
        grant_stripe = 2'(stripe);
      end
    end
  end

  assign union_ready = ~held_valid;

  always_ff @(posedge clk) begin
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      if (datapath_reset) begin
        held_valid[stripe] <= 1'b0;
      end else if (union_valid[stripe] && union_ready[stripe]) begin
        held_valid[stripe] <= 1'b1;
      end else if (union_start && grant_stripe == 2'(stripe)) begin
        held_valid[stripe] <= 1'b0;
      end
      if (union_valid[stripe] && union_ready[stripe]) begin
        held_loser[stripe] <= union_loser[stripe];
        held_root[stripe] <= union_root[stripe];
      end
    end
  end

  assign op_idle = !read_union && !write_valid;
  assign blank_start = phase == IDLE && (&blank_ready) && !(|union_valid) && !(|held_valid) && op_idle;
  assign join_index = join_todo[0] ? 2'd0 : (join_todo[1] ? 2'd1 : 2'd2);

  // The map has a read port for each side of a union, so a union or a join starts every cycle:
  // both sides are read in the cycle after the start and the map is written in the next. A loser
  // alone in its group takes the same steps; its write renames only its own entry.
  assign union_start = phase == IDLE && grant_any;
  assign join_start = phase == JOIN && (|join_todo);

  // GROUP SEARCH

  logic [PARTS-1:0]             open_parts;
  logic [PARTS-1:0]             match;
  logic [PARTS-1:0]             members;
  logic [PARTS-1:0]             open_members;
  logic                         member_found;
  logic [PARTS-1:0]             read_select;
  logic [PARTS-1:0]             unclaimed;     // grouped closing parts not yet in a found group
  logic [PARTS-1:0]             in_flight;
  logic                         pick_found;
  logic [PART_W-1:0]            pick_part;
  logic                         pick;
  logic                         head_valid;    // head part, its map entry read next
  logic [PART_W-1:0]            head_part;
  logic                         key_valid;     // head's group in key, compared next
  logic [PART_W-1:0]            key_part;
  logic                         group_valid;   // found group waiting for the drains
  logic [PARTS-1:0]             group_members;
  logic [PARTS-1:0]             group_open;
  logic                         group_fold;
  logic [PART_W-1:0]            group_key;
  logic [PART_W-1:0]            fold_key;
  logic                         fold_start;
  logic                         group_advance;
  logic                         key_advance;
  logic                         head_advance;
  logic                         take;

  // The search is pipelined over three cycles (head, map read, compare) and runs ahead of the
  // drains. A head is picked before the groups in front of it have been compared, so it may
  // belong to a group already found. Its compare then finds no unclaimed member and it is
  // dropped.
  assign open_parts = live_mask & ~closing_mask;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      match[part] = group_map[part] == key;
    end
  end

  assign members = unclaimed & match;
  assign open_members = open_parts & match;
  assign member_found = |members;

  assign in_flight = (head_valid ? part_bit(head_part) : '0) | (key_valid ? part_bit(key_part) : '0);
  assign {pick_found, pick_part} = lowest_part(unclaimed & ~solo & ~in_flight);
  assign group_advance = !group_valid || take;
  assign key_advance = !key_valid || group_advance;
  assign head_advance = !head_valid || key_advance;
  assign pick = phase == CLOSE && pick_found && head_advance && !fold_start;

  // A fold's rename borrows the compare for one cycle, so the head and key stages are flushed
  // and their parts are picked again.
  always_ff @(posedge clk) begin
    if (datapath_reset || phase != CLOSE) begin
      head_valid <= 1'b0;
      key_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      if (fold_start) begin
        head_valid <= 1'b0;
      end else if (head_advance) begin
        head_valid <= pick;
      end
      if (fold_start) begin
        key_valid <= 1'b0;
      end else if (key_advance) begin
        key_valid <= head_valid;
      end
      if (group_advance) begin
        group_valid <= key_valid && member_found;
      end
    end

    if (pick) begin
      head_part <= pick_part;
    end
    if (key_advance) begin
      key_part <= head_part;
    end
    if (group_advance && key_valid) begin
      group_members <= members;
      group_open <= open_members;
      group_fold <= |open_members;
      group_key <= key;
    end

    if (phase != CLOSE) begin
      unclaimed <= closing_mask;
    end else if (key_valid && group_advance) begin
      unclaimed <= unclaimed & ~match;
    end
  end

  // MAP READ

  // The first port reads the drop side of a union and, in phase C, the head's group. The second
  // reads the keep side. Both are read while the union before is written, so a side in the group
  // being renamed takes the new group. The keep side's solo flag is cleared only with the write,
  // to keep it off the read ports' paths. No drop side is the keep side of the union before it:
  // a union's keep side is its stripe's final root, which loses no union, a join's keep side lies
  // two stripes from the next join's drop side, and joins start after the last union is written.
  logic [PART_W-1:0]            read_index;
  logic [PART_W-1:0]            read_group;
  logic                         read_solo;
  logic                         read_renamed;
  logic [PARTS-1:0]             keep_select;
  logic [PART_W-1:0]            keep_read;
  logic                         keep_renamed;
  logic                         drop_solo_read;

  always_comb begin
    read_index = read_union ? op_drop : head_part;
    read_select = part_bit(read_index);
    keep_select = part_bit(op_keep);
    read_group = '0;
    keep_read = '0;
    for (int part = 0; part < PARTS; part++) begin
      read_group = read_group | (read_select[part] ? group_map[part] : '0);
      keep_read = keep_read | (keep_select[part] ? group_map[part] : '0);
    end
    read_solo = |(read_select & solo);
    read_renamed = write_valid && |(read_select & match);
    keep_renamed = write_valid && |(keep_select & match);
    drop_solo_read = read_solo && !read_renamed;
  end

  // UNION PIPELINE

  logic [PART_W-1:0] write_group;
  logic [PART_W-1:0] union_group;

  // A loser whose own id names the group hands the group to the survivor's id.
  assign union_group = (write_leave && keep_group == write_drop) ? write_keep : keep_group;
  assign write_group = write_valid ? union_group : target;
  assign keep_stays_solo = write_leave && drop_solo;
  assign write_keep_select = part_bit(write_keep);

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      read_union <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_union <= union_start || join_start;
      write_valid <= read_union;
    end

    if (union_start) begin
      op_keep <= {grant_stripe, held_root[grant_stripe]};
      op_drop <= {grant_stripe, held_loser[grant_stripe]};
      op_leave <= 1'b1;
    end else if (join_start) begin
      op_keep <= {join_index, seam_last_label[join_index]};
      op_drop <= {join_index + 2'd1, seam_first_label[join_index + 2'd1]};
      op_leave <= 1'b0;
    end

    if (read_union) begin
      key <= read_renamed ? write_group : read_group;
      drop_solo <= drop_solo_read;
    end else if (fold_start) begin
      key <= fold_key;
    end else if (phase == CLOSE && key_advance) begin
      key <= read_group;
    end

    if (read_union) begin
      keep_group <= keep_renamed ? write_group : keep_read;
      write_keep <= op_keep;
      write_drop <= op_drop;
      write_leave <= op_leave;
    end
  end

  // MAP WRITE

  // Each stripe has its own write bus, which carries the allocated label's own id in the row and
  // the union or fold group in blanking. The two never meet, because union events, joins and
  // renames all come after the last cell of the row, so the map needs one 2:1 select per bit.
  logic [STRIPES-1:0][LABELS-1:0] alloc_hit;
  logic [STRIPES-1:0][PART_W-1:0] write_bus;
  logic [PARTS-1:0]               write_enable;
  logic [PARTS-1:0]               solo_clear;

  always_comb begin
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      alloc_hit[stripe] = alloc_valid[stripe] ? (LABELS'(1) << alloc_label[stripe]) : '0;
      write_bus[stripe] = alloc_valid[stripe] ? {2'(stripe), alloc_label[stripe]} : write_group;
    end
    for (int part = 0; part < PARTS; part++) begin
      write_enable[part] = alloc_hit[part / LABELS][part % LABELS] || (match[part] && (write_valid || (rename && open_parts[part])));
      solo_clear[part] = write_valid && (match[part] || (write_keep_select[part] && !keep_stays_solo));
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (write_enable[part]) begin
        group_map[part] <= write_bus[part / LABELS];
      end
      if (alloc_hit[part / LABELS][part % LABELS]) begin
        solo[part] <= 1'b1;
      end else if (solo_clear[part]) begin
        solo[part] <= 1'b0;
      end
    end
  end

  // DRAINS

  logic [PARTS-1:0]  draining;                 // parts of the current group still to drain
  logic              alone;                    // draining the parts alone in their group
  logic              first_pending;
  logic              fold_open;                // the current group folds into an open member
  logic              drain_found;
  logic              drain_issue;
  logic [PART_W-1:0] drain_next;
  logic              drain_last;
  logic [PART_W-1:0] drain_part;
  logic              target_found;
  logic [PART_W-1:0] target_next;
  logic [3:0]        tag_drain;                // drain request, data, capture, sum
  logic [3:0]        tag_first;
  logic [3:0]        tag_last;

  // Parts alone in their group are drained first, one region each, then the groups in the order
  // the search finds them. The next group is taken in the cycle of the last drain of the one
  // before, so the stream has no gap between groups. A group that folds holds the next one back
  // until the fold is taken, because the fold carries the accumulator.
  assign {drain_found, drain_next} = lowest_part(draining);
  assign drain_issue = phase == CLOSE && drain_found;
  assign drain_last = !several_parts(draining);
  assign fold_start = drain_issue && drain_last && !alone && fold_open;
  assign take = phase == CLOSE && group_valid && !fold_block && !rename && (!drain_issue || (drain_last && !fold_start));
  assign {target_found, target_next} = lowest_part(group_open);

  // The solo flags are taken as the last union or join of the blanking leaves them.
  always_ff @(posedge clk) begin
    if (phase != CLOSE) begin
      draining <= closing_mask & solo & ~solo_clear;
      alone <= 1'b1;
      fold_open <= 1'b0;
    end else if (take) begin
      draining <= group_members;
      alone <= 1'b0;
      fold_open <= group_fold;
    end else if (drain_issue) begin
      draining <= draining & ~part_bit(drain_next);
    end
    if (take) begin
      first_pending <= 1'b1;
    end else if (drain_issue) begin
      first_pending <= 1'b0;
    end
    if (take && target_found) begin
      target <= target_next;
      fold_key <= group_key;
    end
  end

  // DRAIN REQUESTS

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      drain_valid <= '0;
      tag_drain <= '0;
    end else begin
      for (int stripe = 0; stripe < STRIPES; stripe++) begin
        drain_valid[stripe] <= drain_issue && drain_next[PART_W-1:LABEL_W] == 2'(stripe);
      end
      tag_drain <= {tag_drain[2:0], drain_issue};
    end
    if (drain_issue) begin
      drain_part <= drain_next;
    end
    tag_first <= {tag_first[2:0], alone || first_pending};
    tag_last <= {tag_last[2:0], alone || (drain_last && !fold_open)};
  end

  always_comb begin
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      drain_label[stripe] = drain_part[LABEL_W-1:0];
    end
  end

  // REGION ACCUMULATOR

  stats_t arrive_data;
  stats_t capture_data;
  stats_t accumulate;

  always_comb begin
    arrive_data = '0;
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      arrive_data = arrive_data | (drain_data_valid[stripe] ? drain_data[stripe] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      region_valid <= 1'b0;
    end else begin
      region_valid <= tag_drain[3] && tag_last[3];
    end
    // Drain data is registered once it is selected, because it comes from the far side of the lanes.
    capture_data <= arrive_data;
    if (tag_drain[3]) begin
      accumulate <= tag_first[3] ? capture_data : merge_stats(accumulate, capture_data);
    end
  end

  assign region_stats = accumulate;

  // SEAM FOLD

  logic fold_accept;

  assign fold_accept = |(fold_valid & fold_ready);

  // The sum is complete once no drain of the group is in flight, and no new group drains before the fold is taken.
  always_comb begin
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      fold_valid[stripe] = fold_block && !rename && !(|tag_drain) && target[PART_W-1:LABEL_W] == 2'(stripe);
      fold_label[stripe] = target[LABEL_W-1:0];
      fold_data[stripe] = accumulate;
    end
  end

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      rename <= 1'b0;
      fold_block <= 1'b0;
      fold_taken <= 1'b0;
    end else begin
      rename <= fold_start;
      fold_taken <= fold_accept;
      if (fold_accept) begin
        fold_block <= 1'b0;
      end else if (fold_start) begin
        fold_block <= 1'b1;
      end
    end
  end

  // BLANKING SEQUENCE

  logic close_quiet;

  // The free waits until fold_busy can show the last fold, which rises the cycle after it is taken.
  assign close_quiet = !(|tag_drain[1:0]) && !fold_block && !fold_taken && !(|fold_busy);

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      phase <= IDLE;
      join_todo <= '0;
      last_row <= 1'b0;
      free_pulse <= 1'b0;
      last_free <= 1'b0;
      frame_regions_done <= 1'b0;
    end else begin
      free_pulse <= 1'b0;
      // The last region of the frame can leave up to two cycles after the free.
      last_free <= free_pulse && last_row;
      frame_regions_done <= last_free;

      if (join_start) begin
        join_todo[join_index] <= 1'b0;
      end

      case (phase)
        IDLE: begin
          if (blank_start) begin
            phase <= (|seam_join) ? JOIN : CLOSE;
            join_todo <= seam_join;
            last_row <= |blank_last_row;
          end
        end
        JOIN: begin
          if (!(|join_todo) && !read_union) begin
            phase <= CLOSE;
          end
        end
        CLOSE: begin
          if (!drain_issue && !group_valid && !key_valid && !head_valid && !pick_found) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (close_quiet) begin
            phase <= RELEASE;
            free_pulse <= 1'b1;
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

endmodule
