// Subject tracker: scores every region against the target slots and picks the AF area.
module afs_tracker
  import afs_pkg::*;
#(
  parameter int NUM_SLOTS = 8
)
(
  input  logic               clk,
  input  logic               rst,
  input  logic               soft_reset,
  input  logic               datapath_reset,   // rst | soft_reset, three cycles later
  input  logic               scan_en,
  input  config_t            frame_config,

  input  logic               result_valid,
  input  region_t            result,
  input  logic               frame_end,

  output logic               af_valid_o,
  output logic [95:0]        af_result_o,
  input  logic               af_ready_i,
  output logic               af_taken,
  output logic [7:0]         frame_number
);

  localparam int SEQUENCE_W = COUNT_W;
  localparam int SCORE_W = 2 * X_W;
  localparam int SCORE_STAGES = 3;
  localparam int CANDIDATE_KEY_W = COUNT_W + X_W + ROW_W;
  localparam int INDEX_W = (NUM_SLOTS > 8) ? 4 : 3;

  typedef enum logic [2:0] {
    IDLE,
    RANK,
    ASSIGN,
    UPDATE,
    START,
    PICK,
    OUTPUT
  } step_t;

  // CLOCK GATE

  logic gated_clk;
  logic busy;

  afs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || rst || datapath_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // REGION PIPELINE

  logic [SCORE_STAGES:0]                  pipe_valid;
  logic [SCORE_STAGES:0]                  pipe_end;
  region_t [SCORE_STAGES:1]               pipe_region;
  logic [SCORE_STAGES:0][SEQUENCE_W-1:0]  pipe_sequence;
  logic [SEQUENCE_W-1:0]                  sequence_count;

  assign pipe_valid[0] = result_valid;
  assign pipe_end[0] = frame_end;
  assign pipe_sequence[0] = sequence_count;

  always_ff @(posedge gated_clk) begin
    if (datapath_reset) begin
      pipe_valid[SCORE_STAGES:1] <= '0;
      pipe_end[SCORE_STAGES:1] <= '0;
    end else begin
      pipe_valid[SCORE_STAGES:1] <= pipe_valid[SCORE_STAGES-1:0];
      pipe_end[SCORE_STAGES:1] <= pipe_end[SCORE_STAGES-1:0];
    end
    pipe_region[1] <= result;
    pipe_region[SCORE_STAGES:2] <= pipe_region[SCORE_STAGES-1:1];
    pipe_sequence[SCORE_STAGES:1] <= pipe_sequence[SCORE_STAGES-1:0];
  end

  // SLOTS

  step_t                                  step;
  logic [3:0]                             step_index;

  logic [NUM_SLOTS-1:0]                   slot_match;
  logic [NUM_SLOTS-1:0]                   slot_has_best;
  logic [NUM_SLOTS-1:0][SCORE_W-1:0]      slot_best_score;
  logic [NUM_SLOTS-1:0]                   slot_chosen;
  logic [NUM_SLOTS-1:0][SEQUENCE_W-1:0]   slot_chosen_sequence;
  logic [NUM_SLOTS-1:0]                   slot_start;
  logic [NUM_SLOTS-1:0]                   slot_valid;
  logic [NUM_SLOTS-1:0]                   slot_new;
  logic [NUM_SLOTS-1:0][3:0]              slot_age;
  logic [NUM_SLOTS-1:0][7:0]              slot_hits;
  region_t [NUM_SLOTS-1:0]                slot_track;

  logic                                   rank_valid;
  logic                                   rank_has_best;
  logic [SCORE_W-1:0]                     rank_score;
  logic [3:0]                             rank_index;
  logic                                   taken_valid;
  logic [SEQUENCE_W-1:0]                  taken_sequence;
  region_t                                start_region;

  for (genvar index = 0; index < NUM_SLOTS; index++) begin : g_slot
    afs_slot #(
      .INDEX      (index),
      .SEQUENCE_W (SEQUENCE_W),
      .SCORE_W    (SCORE_W)
    ) u_slot (
      .clk              (gated_clk),
      .datapath_reset   (datapath_reset),
      .depth_tol        (frame_config.depth_tol),
      .max_age          (frame_config.max_age),
      .region_valid     (result_valid),
      .region_x_min     (result.x_min),
      .region_x_max     (result.x_max),
      .region_y_min     (result.y_min),
      .region_y_max     (result.y_max),
      .region_mean_d    (result.mean_d),
      .compare_valid    (pipe_valid[SCORE_STAGES]),
      .compare_region   (pipe_region[SCORE_STAGES]),
      .compare_sequence (pipe_sequence[SCORE_STAGES]),
      .compare_match    (slot_match[index]),
      .rank_valid       (rank_valid),
      .rank_has_best    (rank_has_best),
      .rank_score       (rank_score),
      .rank_index       (rank_index),
      .has_best         (slot_has_best[index]),
      .best_score       (slot_best_score[index]),
      .assign_valid     (step == ASSIGN),
      .assign_step      (step_index),
      .chosen_valid     (slot_chosen[index]),
      .chosen_sequence  (slot_chosen_sequence[index]),
      .taken_valid      (taken_valid),
      .taken_sequence   (taken_sequence),
      .update           (step == UPDATE),
      .start_track      (slot_start[index]),
      .start_region     (start_region),
      .track_valid      (slot_valid[index]),
      .track_new        (slot_new[index]),
      .track_age        (slot_age[index]),
      .track_hits       (slot_hits[index]),
      .track            (slot_track[index])
    );
  end

  // The chosen region goes to every slot in the same cycle, so no other slot can take it next.
  always_comb begin
    taken_valid = |slot_chosen;
    taken_sequence = '0;
    for (int index = 0; index < NUM_SLOTS; index++) begin
      if (slot_chosen[index]) begin
        taken_sequence = taken_sequence | slot_chosen_sequence[index];
      end
    end
  end

  // CANDIDATES

  logic              candidate_first_valid;
  region_t           candidate_first;
  logic              candidate_second_valid;
  region_t           candidate_second;
  logic              candidate_in;
  region_t           candidate_region;
  logic              beats_candidate_first;
  logic              beats_candidate_second;

  function automatic logic [CANDIDATE_KEY_W-1:0] candidate_key(input logic [COUNT_W-1:0] count, input logic [X_W-1:0] x_min, input logic [ROW_W-1:0] y_min);
    return {count, ~x_min, ~y_min};
  endfunction

  assign candidate_region = pipe_region[SCORE_STAGES];
  assign candidate_in = pipe_valid[SCORE_STAGES] && !(|slot_match) && (candidate_region.count >= frame_config.min_size);
  assign beats_candidate_first = !candidate_first_valid || (candidate_key(candidate_region.count, candidate_region.x_min, candidate_region.y_min) > candidate_key(candidate_first.count, candidate_first.x_min, candidate_first.y_min));
  assign beats_candidate_second = !candidate_second_valid || (candidate_key(candidate_region.count, candidate_region.x_min, candidate_region.y_min) > candidate_key(candidate_second.count, candidate_second.x_min, candidate_second.y_min));

  always_ff @(posedge gated_clk) begin
    if (datapath_reset) begin
      candidate_first_valid <= 1'b0;
      candidate_second_valid <= 1'b0;
    end else if (step == PICK) begin
      candidate_first_valid <= 1'b0;
      candidate_second_valid <= 1'b0;
    end else if (candidate_in) begin
      if (beats_candidate_first) begin
        candidate_first_valid <= 1'b1;
        candidate_second_valid <= candidate_first_valid;
      end else if (beats_candidate_second) begin
        candidate_second_valid <= 1'b1;
      end
    end
    if (candidate_in && beats_candidate_first) begin
      candidate_first <= candidate_region;
      candidate_second <= candidate_first;
    end else if (candidate_in && beats_candidate_second) begin
      candidate_second <= candidate_region;
    end
  end

  // NEW TRACKS

  logic [NUM_SLOTS-1:0] free_first;

  always_comb begin
    logic found;
    found = 1'b0;
    free_first = '0;
    for (int index = 0; index < NUM_SLOTS; index++) begin
      if (!slot_valid[index] && !found) begin
        free_first[index] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    slot_start = '0;
    start_region = candidate_first;
    if (step == START && step_index == 4'd0 && candidate_first_valid) begin
      slot_start = free_first;
    end
    if (step == START && step_index == 4'd1 && candidate_second_valid) begin
      slot_start = free_first;
      start_region = candidate_second;
    end
  end

  // FRAME END SEQUENCE

  logic                  pick_found;
  logic [INDEX_W-1:0]    pick_index;
  logic [7:0]            pick_hits;
  logic [COUNT_W-1:0]    pick_count;
  logic [7:0]            frame_count;
  logic                  output_free;
  logic                  result_load;
  logic                  af_valid_port;
  logic [95:0]           af_result_port;
  logic                  af_ready_port;
  logic                  af_valid_last;    // af_valid_o of the cycle before
  logic                  scan_better;
  logic [INDEX_W-1:0]    slot_select;

  assign slot_select = INDEX_W'(step_index);

  // A new result waits for af_valid_o to drop rather than for the handshake, which keeps
  // af_ready_i out of the next-state logic. No cycle is lost because the next frame cannot
  // start while a result is pending.
  assign output_free = !af_valid_port;
  assign scan_better = slot_valid[slot_select] && (slot_age[slot_select] == 4'd0) && (!pick_found || {slot_hits[slot_select], slot_track[slot_select].count} > {pick_hits, pick_count});

  always_comb begin
    rank_has_best = slot_has_best[slot_select];
    rank_score = slot_best_score[slot_select];
    rank_index = step_index;
  end

  assign rank_valid = (step == RANK);

  always_ff @(posedge gated_clk) begin
    if (datapath_reset) begin
      step <= IDLE;
      step_index <= '0;
      sequence_count <= '0;
      pick_found <= 1'b0;
    end else begin
      if (result_valid) begin
        sequence_count <= sequence_count + SEQUENCE_W'(1);
      end

      case (step)
        IDLE: begin
          step_index <= '0;
          if (pipe_end[SCORE_STAGES]) begin
            step <= RANK;
          end
        end
        RANK: begin
          step_index <= step_index + 4'd1;
          if (step_index == 4'(NUM_SLOTS - 1)) begin
            step <= ASSIGN;
            step_index <= '0;
          end
        end
        ASSIGN: begin
          step_index <= step_index + 4'd1;
          if (step_index == 4'(NUM_SLOTS - 1)) begin
            step <= UPDATE;
            step_index <= '0;
          end
        end
        UPDATE: begin
          step <= START;
          step_index <= '0;
          sequence_count <= '0;
        end
        START: begin
          // Slot valid flags are registered, so the second start waits one cycle to see the first.
          step_index <= step_index + 4'd1;
          if (step_index == 4'd1) begin
            step <= PICK;
            step_index <= '0;
            pick_found <= 1'b0;
          end
        end
        PICK: begin
          if (scan_better) begin
            pick_found <= 1'b1;
            pick_index <= slot_select;
            pick_hits <= slot_hits[slot_select];
            pick_count <= slot_track[slot_select].count;
          end
          step_index <= step_index + 4'd1;
          if (step_index == 4'(NUM_SLOTS - 1)) begin
            step <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (output_free) begin
            step <= IDLE;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // AF RESULT

  // The AF result survives the soft reset and is cleared by rst alone. Frame numbers restart
  // after either reset. datapath_reset starts three cycles after rst, so it also blocks the
  // load, or a three-cycle rst would free the AF registers before the sequencer has cleared.
  logic [95:0] result_word;

  assign result_load = step == OUTPUT && output_free && !soft_reset && !datapath_reset;

  always_comb begin
    result_word = '0;
    if (pick_found) begin
      result_word[10:0] = slot_track[pick_index].x_min;
      result_word[21:11] = slot_track[pick_index].x_max;
      result_word[32:22] = slot_track[pick_index].y_min;
      result_word[43:33] = slot_track[pick_index].y_max;
      result_word[53:44] = slot_track[pick_index].mean_d;
      result_word[64:54] = slot_track[pick_index].centroid_x;
      result_word[75:65] = slot_track[pick_index].centroid_y;
      result_word[81:76] = slot_track[pick_index].mean_c;
      result_word[85:82] = 4'(pick_index);
      result_word[86] = 1'b1;
      result_word[87] = slot_new[pick_index];
    end
    result_word[95:88] = frame_count;
  end

  // The valid flop runs on the free-running clock because the handshake must clear it while
  // the tracker's clock is gated. It is the one port register with a gate behind its input
  // (af_ready_i), because valid must fall in the cycle after the handshake.
  always_ff @(posedge clk) begin
    if (rst) begin
      af_valid_port <= 1'b0;
    end else if (result_load) begin
      af_valid_port <= 1'b1;
    end else if (af_ready_i) begin
      af_valid_port <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      af_result_port <= '0;
    end else if (result_load) begin
      af_result_port <= result_word;
    end
  end

  // The rest of the block sees the handshake a cycle late, through these registers.
  always_ff @(posedge clk) begin
    af_ready_port <= af_ready_i;
    af_valid_last <= af_valid_port;
  end

  always_ff @(posedge gated_clk) begin
    if (datapath_reset) begin
      frame_count <= '0;
    end else if (step == OUTPUT && output_free) begin
      frame_count <= frame_count + 8'd1;
    end
  end

  assign af_valid_o = af_valid_port;
  assign af_result_o = af_result_port;
  assign af_taken = af_ready_port && af_valid_last;
  assign frame_number = af_result_port[95:88];

  // ACTIVITY

  assign busy = result_valid || frame_end || (|pipe_valid[SCORE_STAGES:1]) || (|pipe_end[SCORE_STAGES:1]) || (step != IDLE);

endmodule
