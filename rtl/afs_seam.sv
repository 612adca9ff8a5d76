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
    ALONE,
    SEEK,
    LOAD,
    MEMBER,
    TARGET,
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
  logic [PARTS-1:0]             remaining;     // closing parts whose group is not drained yet

  logic                         read_drop;     // union steps
  logic                         read_keep;
  logic                         write_valid;
  logic [PART_W-1:0]            op_keep;
  logic [PART_W-1:0]            op_drop;
  logic                         op_leave;      // op_drop is a loser and leaves
  logic                         drop_solo;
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
  logic                         held_solo;
  logic [1:0]                   join_index;
  logic                         union_skip;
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
    held_solo = |(part_bit({grant_stripe, held_loser[grant_stripe]}) & solo);
  end

  assign union_ready = ~held_valid;

  always_ff @(posedge clk) begin
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      if (datapath_reset) begin
        held_valid[stripe] <= 1'b0;
      end else if (union_valid[stripe] && union_ready[stripe]) begin
        held_valid[stripe] <= 1'b1;
      end else if ((union_skip || union_start) && grant_stripe == 2'(stripe)) begin
        held_valid[stripe] <= 1'b0;
      end
      if (union_valid[stripe] && union_ready[stripe]) begin
        held_loser[stripe] <= union_loser[stripe];
        held_root[stripe] <= union_root[stripe];
      end
    end
  end

  assign op_idle = !read_drop && !read_keep && !write_valid;
  assign blank_start = phase == IDLE && (&blank_ready) && !(|union_valid) && !(|held_valid) && op_idle;
  assign join_index = join_todo[0] ? 2'd0 : (join_todo[1] ? 2'd1 : 2'd2);

  // A loser alone in its group leaves nothing to rename, so its union ends here, one a cycle.
  // The solo flags are read only while no union is writing them. Any other union enters while the
  // one before reads its keep side, so one starts every two cycles.
  assign union_skip = phase == IDLE && grant_any && held_solo && !read_keep && !write_valid;
  assign union_start = phase == IDLE && grant_any && !held_solo && !read_drop;
  assign join_start = phase == JOIN && !read_drop && (|join_todo);

  // PART SEARCH

  logic [PARTS-1:0]             closing_parts;
  logic [PARTS-1:0]             open_parts;
  logic [PARTS-1:0]             match;
  logic [PARTS-1:0]             search;
  logic                         search_found;
  logic [PART_W-1:0]            search_part;
  logic                         any_open;
  logic [PARTS-1:0]             read_select;
  logic [PART_W-1:0]            drain_part;
  logic [3:0]                   tag_drain;     // drain request, data, capture, sum
  logic [3:0]                   tag_first;
  logic [PART_W-1:0]            seek_floor;
  logic                         floor_valid;
  logic [PART_W-1:0]            floor;

  // Parts are drained in rising order, so a search only looks above the last part it drained and
  // nothing has to be cleared from the remaining set on the way. A group is drained only once, so
  // its members are taken from the closing mask, and they leave the remaining set together.
  assign closing_parts = closing_mask;
  assign open_parts = live_mask & ~closing_mask;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      logic above;
      above = !floor_valid || PART_W'(part) > floor;
      match[part] = group_map[part] == key;
      search[part] = (phase == ALONE && remaining[part] && solo[part] && above)
                  || (phase == SEEK && remaining[part] && !solo[part] && above)
                  || (phase == MEMBER && closing_parts[part] && match[part] && above)
                  || (phase == TARGET && match[part] && open_parts[part]);
    end
  end

  assign {search_found, search_part} = lowest_part(search);
  assign any_open = |(match & open_parts);

  // MAP READ

  logic [PART_W-1:0]            read_index;
  logic [PART_W-1:0]            read_group;
  logic                         read_solo;
  logic                         read_renamed;

  always_comb begin
    if (read_drop) begin
      read_index = op_drop;
    end else if (read_keep) begin
      read_index = op_keep;
    end else begin
      read_index = drain_part;
    end
    read_select = part_bit(read_index);
    read_group = '0;
    for (int part = 0; part < PARTS; part++) begin
      read_group = read_group | (read_select[part] ? group_map[part] : '0);
    end
    read_solo = |(read_select & solo);
    read_renamed = write_valid && |(read_select & match);
  end

  // CLOSING STEPS

  logic seek_issue;
  logic drain_issue;
  logic region_end;

  // Parts alone in their group are drained first, then the groups. A new group waits while the
  // accumulator still holds the sum for the last fold.
  assign seek_issue = (phase == ALONE && search_found) || (phase == SEEK && search_found && !fold_block && !rename);
  assign drain_issue = seek_issue || (phase == MEMBER && search_found);
  assign region_end = phase == MEMBER && !search_found && !any_open;

  // UNION PIPELINE

  logic [PART_W-1:0] write_group;
  logic [PART_W-1:0] union_group;

  // A loser whose own id names the group hands the group to the survivor's id.
  assign union_group = (write_leave && keep_group == write_drop) ? write_keep : keep_group;
  assign write_group = write_valid ? union_group : target;

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      read_drop <= 1'b0;
      read_keep <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_drop <= union_start || join_start;
      read_keep <= read_drop;
      write_valid <= read_keep;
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

    // The drop side is read while the union before is written, so its rename is forwarded.
    if (read_drop) begin
      key <= read_renamed ? write_group : read_group;
      drop_solo <= read_solo && !read_renamed;
    end else if (phase == LOAD) begin
      key <= read_group;
    end

    if (read_keep) begin
      keep_group <= read_group;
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
      solo_clear[part] = (write_valid && match[part]) || (read_keep && read_select[part] && !(op_leave && drop_solo));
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

  // CLOSING STATE

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      remaining <= closing_mask;
    end else if (phase == MEMBER) begin
      remaining <= remaining & ~match;
    end

    if (phase == IDLE || (phase == ALONE && !search_found)) begin
      floor_valid <= 1'b0;
    end else if (seek_issue) begin
      floor_valid <= 1'b1;
    end
    if (seek_issue) begin
      seek_floor <= search_part;
    end
    if (drain_issue) begin
      floor <= search_part;
    end else if (phase != MEMBER || !search_found) begin
      floor <= seek_floor;
    end
    if (phase == TARGET) begin
      target <= search_part;
    end
  end

  // DRAIN REQUESTS

  logic [3:0] tag_last;
  logic [3:0] tag_end;

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      drain_valid <= '0;
      tag_drain <= '0;
      tag_end <= '0;
    end else begin
      for (int stripe = 0; stripe < STRIPES; stripe++) begin
        drain_valid[stripe] <= drain_issue && search_part[PART_W-1:LABEL_W] == 2'(stripe);
      end
      tag_drain <= {tag_drain[2:0], drain_issue};
      tag_end <= {tag_end[2:0], region_end};
    end
    if (drain_issue) begin
      drain_part <= search_part;
    end
    tag_first <= {tag_first[2:0], phase == ALONE || phase == SEEK};
    tag_last <= {tag_last[2:0], phase == ALONE};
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
      region_valid <= (tag_drain[3] && tag_last[3]) || tag_end[3];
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
      rename <= phase == TARGET;
      fold_taken <= fold_accept;
      if (fold_accept) begin
        fold_block <= 1'b0;
      end else if (phase == TARGET) begin
        fold_block <= 1'b1;
      end
    end
  end

  // BLANKING SEQUENCE

  logic close_quiet;

  // The free waits until fold_busy can show the last fold, which rises the cycle after it is taken.
  assign close_quiet = !(|tag_drain[1:0]) && !(|tag_end[1:0]) && !fold_block && !fold_taken && !(|fold_busy);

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
            phase <= (|seam_join) ? JOIN : ALONE;
            join_todo <= seam_join;
            last_row <= |blank_last_row;
          end
        end
        JOIN: begin
          if (!(|join_todo) && !read_drop && !read_keep) begin
            phase <= ALONE;
          end
        end
        ALONE: begin
          if (!search_found) begin
            phase <= SEEK;
          end
        end
        SEEK: begin
          if (seek_issue) begin
            phase <= LOAD;
          end else if (!search_found) begin
            phase <= WAIT;
          end
        end
        LOAD: begin
          phase <= MEMBER;
        end
        MEMBER: begin
          if (!search_found) begin
            phase <= any_open ? TARGET : SEEK;
          end
        end
        TARGET: begin
          phase <= SEEK;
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
