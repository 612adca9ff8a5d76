module afs_labeler_props (
  input logic clk,
  input logic rst,
  input logic gate_enable,
  input logic cell_valid,
  input logic merge_read,
  input logic merge_fold,
  input logic lookup_valid,
  input logic store_valid
);

  logic first = 1'b1;
  logic held;                          // second or later cycle of a reset
  logic rst_before;

  always @(posedge clk) begin
    first <= 1'b0;
    rst_before <= rst;
  end

  assign held = !first && rst && rst_before;

  always @* begin
    if (rst) begin
      assert (gate_enable);
    end
    if (held) begin
      assert (!cell_valid && !merge_read && !merge_fold && !lookup_valid && !store_valid);
    end
  end

endmodule

bind afs_labeler afs_labeler_props u_props (
  .clk          (clk),
  .rst          (rst),
  .gate_enable  (gate_enable),
  .cell_valid   (s4_valid && s4_labeled),
  .merge_read   (merge_read),
  .merge_fold   (merge_fold),
  .lookup_valid (s1_valid),
  .store_valid  (s4_valid)
);
