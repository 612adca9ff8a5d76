// Pipelined division of closed-region sums into means and centroid.
module afs_divide
  import afs_pkg::*;
(
  input  logic    clk,
  input  logic    datapath_reset,

  input  logic    region_valid,
  input  stats_t  region_stats,
  input  logic    frame_regions_done,

  output logic    result_valid,
  output region_t result,
  output logic    frame_end
);

  // Every quotient is known to fit its field, so a dividend is always below count << QUOTIENT_W.
  localparam int X_QUOTIENT_W = X_W;
  localparam int Y_QUOTIENT_W = ROW_W;
  localparam int D_QUOTIENT_W = DISP_W;
  localparam int C_QUOTIENT_W = CONF_W;
  localparam int STEPS_PER_STAGE = 1;
  localparam int STAGES = (X_QUOTIENT_W + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int REMAINDER_W = COUNT_W + X_QUOTIENT_W;
  localparam int TRIAL_W = COUNT_W + 3;

  // The subtraction is a conditional sum of 8-bit segments, each upper segment computed for both
  // borrows, so that no borrow ripples across more than one segment at the slow corner.
  localparam int SEGMENT_W = 8;
  localparam int SEGMENTS = (TRIAL_W + SEGMENT_W - 1) / SEGMENT_W;
  localparam int PADDED_W = SEGMENTS * SEGMENT_W;

  function automatic logic [TRIAL_W-1:0] carry_select_subtract(input logic [TRIAL_W-1:0] minuend, input logic [TRIAL_W-1:0] subtrahend);
    logic [PADDED_W-1:0] left;
    logic [PADDED_W-1:0] right;
    logic [SEGMENTS-1:0][SEGMENT_W:0] no_borrow;
    logic [SEGMENTS-1:0][SEGMENT_W:0] with_borrow;
    logic borrow;
    logic [PADDED_W-1:0] difference;
    left = PADDED_W'(minuend);
    right = PADDED_W'(subtrahend);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      no_borrow[segment] = {1'b0, left[SEGMENT_W * segment +: SEGMENT_W]} - {1'b0, right[SEGMENT_W * segment +: SEGMENT_W]};
      with_borrow[segment] = {1'b0, left[SEGMENT_W * segment +: SEGMENT_W]} - {1'b0, right[SEGMENT_W * segment +: SEGMENT_W]} - (SEGMENT_W + 1)'(1);
    end
    borrow = 1'b0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      difference[SEGMENT_W * segment +: SEGMENT_W] = borrow ? with_borrow[segment][SEGMENT_W-1:0] : no_borrow[segment][SEGMENT_W-1:0];
      borrow = borrow ? with_borrow[segment][SEGMENT_W] : no_borrow[segment][SEGMENT_W];
    end
    return TRIAL_W'(difference);
  endfunction

  // One restoring step for quotient bit k. The partial remainder is below divisor << (k + 1),
  // so only TRIAL_W bits from bit k upwards take part, and the bits above COUNT_W + k are
  // cleared afterwards to let synthesis drop their flops.
  function automatic logic [REMAINDER_W:0] divide_step(input logic [REMAINDER_W-1:0] remainder, input logic [COUNT_W-1:0] divisor, input int k);
    logic [TRIAL_W-1:0] upper;
    logic [TRIAL_W-1:0] trial;
    logic [REMAINDER_W-1:0] low_mask;
    logic [REMAINDER_W-1:0] kept_mask;
    logic [REMAINDER_W-1:0] next;
    upper = TRIAL_W'(remainder >> k);
    trial = carry_select_subtract(upper, TRIAL_W'(divisor));
    low_mask = (REMAINDER_W'(1) << k) - REMAINDER_W'(1);
    kept_mask = (REMAINDER_W'(1) << (COUNT_W + k)) - REMAINDER_W'(1);
    if (trial[TRIAL_W-1]) begin
      next = remainder & kept_mask;
      return {1'b0, next};
    end
    next = ((remainder & low_mask) | (REMAINDER_W'(trial) << k)) & kept_mask;
    return {1'b1, next};
  endfunction

  // PIPELINE REGISTERS

  logic [STAGES:0]                         stage_valid;
  logic [STAGES:0]                         stage_end;
  logic [STAGES:0][ROW_W-1:0]              stage_y_min;
  logic [STAGES:0][ROW_W-1:0]              stage_y_max;
  logic [STAGES:0][X_W-1:0]                stage_x_min;
  logic [STAGES:0][X_W-1:0]                stage_x_max;
  logic [STAGES:0][COUNT_W-1:0]            stage_count;
  logic [STAGES:0]                         stage_negative;
  logic [STAGES-1:0][REMAINDER_W-1:0]      remainder_x;
  logic [STAGES-1:0][REMAINDER_W-1:0]      remainder_y;
  logic [STAGES-1:0][REMAINDER_W-1:0]      remainder_d;
  logic [STAGES-1:0][REMAINDER_W-1:0]      remainder_c;
  logic [STAGES:0][X_QUOTIENT_W-1:0]       quotient_x;
  logic [STAGES:0][Y_QUOTIENT_W-1:0]       quotient_y;
  logic [STAGES:0][D_QUOTIENT_W-1:0]       quotient_d;
  logic [STAGES:0][C_QUOTIENT_W-1:0]       quotient_c;

  // MAGNITUDES

  logic [SUM_D_W-1:0] sum_d_magnitude;

  assign sum_d_magnitude = region_stats.sum_d[SUM_D_W-1] ? SUM_D_W'(-region_stats.sum_d) : SUM_D_W'(region_stats.sum_d);

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      stage_valid[0] <= 1'b0;
      stage_end[0] <= 1'b0;
    end else begin
      stage_valid[0] <= region_valid;
      stage_end[0] <= frame_regions_done;
    end
    stage_y_min[0] <= region_stats.y_min;
    stage_y_max[0] <= region_stats.y_max;
    stage_x_min[0] <= region_stats.x_min;
    stage_x_max[0] <= region_stats.x_max;
    stage_count[0] <= region_stats.count;
    stage_negative[0] <= region_stats.sum_d[SUM_D_W-1];
    remainder_x[0] <= REMAINDER_W'(region_stats.sum_x);
    remainder_y[0] <= REMAINDER_W'(region_stats.sum_y);
    remainder_d[0] <= REMAINDER_W'(sum_d_magnitude);
    remainder_c[0] <= REMAINDER_W'(region_stats.sum_c);
    quotient_x[0] <= '0;
    quotient_y[0] <= '0;
    quotient_d[0] <= '0;
    quotient_c[0] <= '0;
  end

  // DIVISION STAGES

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [REMAINDER_W-1:0]  next_x;
    logic [REMAINDER_W-1:0]  next_y;
    logic [REMAINDER_W-1:0]  next_d;
    logic [REMAINDER_W-1:0]  next_c;
    logic [X_QUOTIENT_W-1:0] bits_x;
    logic [Y_QUOTIENT_W-1:0] bits_y;
    logic [D_QUOTIENT_W-1:0] bits_d;
    logic [C_QUOTIENT_W-1:0] bits_c;

    always_comb begin
      next_x = remainder_x[stage];
      next_y = remainder_y[stage];
      next_d = remainder_d[stage];
      next_c = remainder_c[stage];
      bits_x = quotient_x[stage];
      bits_y = quotient_y[stage];
      bits_d = quotient_d[stage];
      bits_c = quotient_c[stage];
      for (int step = 0; step < STEPS_PER_STAGE; step++) begin
        int k_x;
        int k_y;
        int k_d;
        int k_c;
        k_x = X_QUOTIENT_W - 1 - STEPS_PER_STAGE * stage - step;
        k_y = Y_QUOTIENT_W - 1 - STEPS_PER_STAGE * stage - step;
        k_d = D_QUOTIENT_W - 1 - STEPS_PER_STAGE * stage - step;
        k_c = C_QUOTIENT_W - 1 - STEPS_PER_STAGE * stage - step;
        if (k_x >= 0) begin
          {bits_x[k_x], next_x} = divide_step(next_x, stage_count[stage], k_x);
        end
        if (k_y >= 0) begin
          {bits_y[k_y], next_y} = divide_step(next_y, stage_count[stage], k_y);
        end
        if (k_d >= 0) begin
          {bits_d[k_d], next_d} = divide_step(next_d, stage_count[stage], k_d);
        end
        if (k_c >= 0) begin
          {bits_c[k_c], next_c} = divide_step(next_c, stage_count[stage], k_c);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (datapath_reset) begin
        stage_valid[stage + 1] <= 1'b0;
        stage_end[stage + 1] <= 1'b0;
      end else begin
        stage_valid[stage + 1] <= stage_valid[stage];
        stage_end[stage + 1] <= stage_end[stage];
      end
      stage_y_min[stage + 1] <= stage_y_min[stage];
      stage_y_max[stage + 1] <= stage_y_max[stage];
      stage_x_min[stage + 1] <= stage_x_min[stage];
      stage_x_max[stage + 1] <= stage_x_max[stage];
      stage_count[stage + 1] <= stage_count[stage];
      stage_negative[stage + 1] <= stage_negative[stage];
      quotient_x[stage + 1] <= bits_x;
      quotient_y[stage + 1] <= bits_y;
      quotient_d[stage + 1] <= bits_d;
      quotient_c[stage + 1] <= bits_c;
    end

    if (stage < STAGES - 1) begin : g_carry
      always_ff @(posedge clk) begin
        remainder_x[stage + 1] <= next_x;
        remainder_y[stage + 1] <= next_y;
        remainder_d[stage + 1] <= next_d;
        remainder_c[stage + 1] <= next_c;
      end
    end
  end

  // RESULT

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      result_valid <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      result_valid <= stage_valid[STAGES];
      frame_end <= stage_end[STAGES];
    end
    result.y_min <= stage_y_min[STAGES];
    result.y_max <= stage_y_max[STAGES];
    result.x_min <= stage_x_min[STAGES];
    result.x_max <= stage_x_max[STAGES];
    result.count <= stage_count[STAGES];
    result.mean_d <= stage_negative[STAGES] ? -signed'(quotient_d[STAGES]) : signed'(quotient_d[STAGES]);
    result.mean_c <= quotient_c[STAGES];
    result.centroid_x <= quotient_x[STAGES];
    result.centroid_y <= quotient_y[STAGES];
  end

endmodule
