// One target slot of the tracker: scoring, best regions of the frame and track state.
module afs_slot
  import afs_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int SEQUENCE_W = COUNT_W,
  parameter int SCORE_W = 2 * X_W
)
(
  input  logic                  clk,
  input  logic                  datapath_reset,
  input  logic [DISP_W-1:0]     depth_tol,
  input  logic [3:0]            max_age,

  // REGION PIPELINE
  input  logic                  region_valid,      // divider output
  input  logic [X_W-1:0]        region_x_min,
  input  logic [X_W-1:0]        region_x_max,
  input  logic [ROW_W-1:0]      region_y_min,
  input  logic [ROW_W-1:0]      region_y_max,
  input  logic [DISP_W-1:0]     region_mean_d,
  input  logic                  compare_valid,     // region in the compare stage
  input  region_t               compare_region,
  input  logic [SEQUENCE_W-1:0] compare_sequence,
  output logic                  compare_match,

  // FRAME END
  input  logic                  rank_valid,
  input  logic                  rank_has_best,
  input  logic [SCORE_W-1:0]    rank_score,
  input  logic [3:0]            rank_index,
  output logic                  has_best,
  output logic [SCORE_W-1:0]    best_score,
  input  logic                  assign_valid,
  input  logic [3:0]            assign_step,
  output logic                  chosen_valid,
  output logic [SEQUENCE_W-1:0] chosen_sequence,
  input  logic                  taken_valid,
  input  logic [SEQUENCE_W-1:0] taken_sequence,
  input  logic                  update,
  input  logic                  start_track,
  input  region_t               start_region,

  // TRACK STATE
  output logic                  track_valid,
  output logic                  track_new,
  output logic [3:0]            track_age,
  output logic [7:0]            track_hits,
  output region_t               track
);

  localparam int HALF_W = X_W / 2;

  typedef struct packed {
    logic [SCORE_W-1:0]    score;
    region_t               region;
    logic [SEQUENCE_W-1:0] sequence_number;
  } best_t;

  // The order key: higher score, larger count, smaller x_min, smaller y_min.
  function automatic logic [SCORE_W+COUNT_W+X_W+ROW_W-1:0] order_key(input logic [SCORE_W-1:0] score, input logic [COUNT_W-1:0] count, input logic [X_W-1:0] x_min, input logic [ROW_W-1:0] y_min);
    return {score, count, ~x_min, ~y_min};
  endfunction

  // OVERLAP AND DEPTH

  logic signed [X_W+1:0]   width_x;
  logic signed [ROW_W+1:0] width_y;
  logic signed [DISP_W:0]  depth_difference;
  logic [DISP_W:0]         depth_distance;
  logic                    overlap_match;

  always_comb begin
    logic [X_W-1:0] low_x;
    logic [X_W-1:0] high_x;
    logic [ROW_W-1:0] low_y;
    logic [ROW_W-1:0] high_y;
    low_x = (region_x_min > track.x_min) ? region_x_min : track.x_min;
    high_x = (region_x_max < track.x_max) ? region_x_max : track.x_max;
    low_y = (region_y_min > track.y_min) ? region_y_min : track.y_min;
    high_y = (region_y_max < track.y_max) ? region_y_max : track.y_max;
    width_x = signed'({2'b00, high_x}) - signed'({2'b00, low_x}) + (X_W + 2)'(1);
    width_y = signed'({2'b00, high_y}) - signed'({2'b00, low_y}) + (ROW_W + 2)'(1);
    depth_difference = (DISP_W + 1)'(signed'(region_mean_d)) - (DISP_W + 1)'(track.mean_d);
    depth_distance = depth_difference[DISP_W] ? (DISP_W + 1)'(-depth_difference) : depth_difference;
  end

  assign overlap_match = track_valid && (width_x > 0) && (width_y > 0) && (depth_distance < {1'b0, depth_tol});

  // SCORE PIPELINE

  logic                  overlap_valid;
  logic [X_W-1:0]        overlap_x;
  logic [ROW_W-1:0]      overlap_y;
  logic                  product_valid;
  logic [X_W+HALF_W-1:0] product_low;
  logic [X_W+ROW_W-HALF_W-1:0] product_high;
  logic                  score_match;
  logic [SCORE_W-1:0]    score;

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      overlap_valid <= 1'b0;
      product_valid <= 1'b0;
      score_match <= 1'b0;
    end else begin
      overlap_valid <= region_valid && overlap_match;
      product_valid <= overlap_valid;
      score_match <= product_valid;
    end
    overlap_x <= X_W'(width_x);
    overlap_y <= ROW_W'(width_y);
    product_low <= overlap_x * overlap_y[HALF_W-1:0];
    product_high <= overlap_x * overlap_y[ROW_W-1:HALF_W];
    score <= SCORE_W'(product_low) + (SCORE_W'(product_high) << HALF_W);
  end

  assign compare_match = compare_valid && score_match;

  // BEST TWO REGIONS

  logic  best_first_valid;
  logic  best_first_live;
  best_t best_first;
  logic  best_second_valid;
  logic  best_second_live;
  best_t best_second;
  logic  beats_first;
  logic  beats_second;
  best_t incoming;

  assign incoming.score = score;
  assign incoming.region = compare_region;
  assign incoming.sequence_number = compare_sequence;
  assign beats_first = !best_first_valid || (order_key(score, compare_region.count, compare_region.x_min, compare_region.y_min) > order_key(best_first.score, best_first.region.count, best_first.region.x_min, best_first.region.y_min));
  assign beats_second = !best_second_valid || (order_key(score, compare_region.count, compare_region.x_min, compare_region.y_min) > order_key(best_second.score, best_second.region.count, best_second.region.x_min, best_second.region.y_min));

  // RANK AND ASSIGNMENT

  logic [3:0] rank;
  logic [1:0] take;                 // 1 first best, 2 second best
  logic       rank_beats;
  logic       turn;
  logic       choose_first;
  logic       choose_second;

  assign has_best = best_first_valid;
  assign best_score = best_first.score;
  // Equal scores go to the lower slot index, hence the inverted index below the score.
  assign rank_beats = rank_has_best && ({rank_score, ~rank_index} > {best_first.score, ~4'(INDEX)});
  assign turn = assign_valid && best_first_valid && (rank == assign_step);
  assign choose_first = turn && best_first_live;
  assign choose_second = turn && !best_first_live && best_second_valid && best_second_live;
  assign chosen_valid = choose_first || choose_second;
  assign chosen_sequence = choose_first ? best_first.sequence_number : best_second.sequence_number;

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      best_first_valid <= 1'b0;
      best_second_valid <= 1'b0;
      best_first_live <= 1'b0;
      best_second_live <= 1'b0;
      rank <= '0;
      take <= '0;
    end else begin
      if (compare_match) begin
        if (beats_first) begin
          best_first_valid <= 1'b1;
          best_first_live <= 1'b1;
          best_first <= incoming;
          best_second_valid <= best_first_valid;
          best_second_live <= best_first_valid;
          best_second <= best_first;
        end else if (beats_second) begin
          best_second_valid <= 1'b1;
          best_second_live <= 1'b1;
          best_second <= incoming;
        end
      end

      if (rank_valid && rank_beats) begin
        rank <= rank + 4'd1;
      end

      if (turn) begin
        take <= choose_first ? 2'd1 : (choose_second ? 2'd2 : 2'd0);
      end
      if (taken_valid && best_first.sequence_number == taken_sequence) begin
        best_first_live <= 1'b0;
      end
      if (taken_valid && best_second.sequence_number == taken_sequence) begin
        best_second_live <= 1'b0;
      end

      if (update) begin
        best_first_valid <= 1'b0;
        best_second_valid <= 1'b0;
        best_first_live <= 1'b0;
        best_second_live <= 1'b0;
        rank <= '0;
        take <= '0;
      end
    end
  end

  // TRACK UPDATE

  logic [4:0] age_next;

  assign age_next = {1'b0, track_age} + 5'd1;

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      track_valid <= 1'b0;
      track_new <= 1'b0;
      track_age <= '0;
      track_hits <= '0;
    end else if (start_track) begin
      track_valid <= 1'b1;
      track_new <= 1'b1;
      track_age <= '0;
      track_hits <= 8'd1;
    end else if (update) begin
      track_new <= 1'b0;
      if (take != 2'd0) begin
        track_age <= '0;
        track_hits <= (track_hits == 8'hff) ? track_hits : track_hits + 8'd1;
      end else if (track_valid) begin
        track_age <= age_next[3:0];
        if (age_next > {1'b0, max_age}) begin
          track_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_track) begin
      track <= start_region;
    end else if (update && take == 2'd1) begin
      track <= best_first.region;
    end else if (update && take == 2'd2) begin
      track <= best_second.region;
    end
  end

endmodule
