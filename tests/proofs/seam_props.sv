module afs_seam_props #(
  parameter int PARTS = 256,
  parameter int PART_W = 8
) (
  input logic                     clk,
  input logic                     reset,
  input logic                     in_idle,
  input logic                     in_join,
  input logic                     in_close,
  input logic                     group_valid,
  input logic [PARTS-1:0]         group_members,
  input logic                     read_union,
  input logic                     write_valid,
  input logic                     rename,
  input logic                     fold_block,
  input logic [3:0]               tag_drain,
  input logic [3:0]               drain_valid,
  input logic [3:0]               fold_valid,
  input logic                     free_pulse
);

  // START FROM RESET
  logic first = 1'b1;
  logic reset_before;

  always @(posedge clk) begin
    first <= 1'b0;
    reset_before <= reset;
  end

  always @* begin
    if (first) begin
      assume (reset);
    end
  end

  // RESET
  // From the second cycle of a reset on, nothing is sent to the labelers, and the closing
  // steps, which alone read fold_busy, are idle.
  always @* begin
    if (!first && reset && reset_before) begin
      assert (drain_valid == '0 && fold_valid == '0 && !free_pulse && in_idle);
    end
  end

  // SEAM FOLD
  // A fold waits for its own drains, so it is never offered in the rename cycle.
  always @* begin
    if (!first && rename && fold_block) begin
      assert (|tag_drain);
    end
  end

  // GROUP SEARCH
  // The closing steps never meet a union, and a fold's rename lands while the unit is still in
  // them. A group handed to the drains has at least one member and is held only in CLOSE, so the
  // phase term of take is redundant.
  logic closing_steps;

  assign closing_steps = !in_idle && !in_join;

  always @* begin
    if (!first) begin
      if (closing_steps) begin
        assert (!read_union && !write_valid);
      end
      if (rename) begin
        assert (in_close);
      end
      if (group_valid) begin
        assert (group_members != '0);
        assert (in_close);
      end
    end
  end

endmodule

bind afs_seam afs_seam_props u_props (
  .clk         (clk),
  .reset       (datapath_reset),
  .in_idle     (phase == IDLE),
  .in_join     (phase == JOIN),
  .in_close    (phase == CLOSE),
  .group_valid (group_valid),
  .group_members (group_members),
  .read_union  (read_union),
  .write_valid (write_valid),
  .rename      (rename),
  .fold_block  (fold_block),
  .tag_drain   (tag_drain),
  .drain_valid (drain_valid),
  .fold_valid  (fold_valid),
  .free_pulse  (free_pulse)
);
