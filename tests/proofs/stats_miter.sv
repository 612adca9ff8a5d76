module afs_stats_miter
  import afs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               cell_valid,
  input  logic               cell_new,
  input  logic [LABEL_W-1:0] cell_label,
  input  logic [X_W-1:0]     cell_x,
  input  logic [ROW_W-1:0]   cell_y,
  input  logic [DISP_W-1:0]  cell_disp,
  input  logic [CONF_W-1:0]  cell_conf,
  input  logic               merge_read,
  input  logic               merge_fold,
  input  logic [LABEL_W-1:0] merge_label,
  input  logic               fold_enable,
  input  logic               fold_valid,
  input  logic [LABEL_W-1:0] fold_label,
  input  stats_t             fold_data,
  input  logic               drain_valid,
  input  logic [LABEL_W-1:0] drain_label
);

  logic   fold_ready [2];
  logic   fold_busy [2];
  logic   drain_data_valid [2];
  stats_t drain_data [2];
  logic   pipeline_busy [2];
  logic   busy [2];

  afs_stats u_gold (
    .clk, .rst, .cell_valid, .cell_new, .cell_label, .cell_x, .cell_y, .cell_disp, .cell_conf,
    .merge_read, .merge_fold, .merge_label, .fold_enable, .fold_valid, .fold_label, .fold_data,
    .fold_ready (fold_ready[0]), .fold_busy (fold_busy[0]), .drain_valid, .drain_label,
    .drain_data_valid (drain_data_valid[0]), .drain_data (drain_data[0]),
    .pipeline_busy (pipeline_busy[0]), .busy (busy[0])
  );

  afs_stats_mutant u_mutant (
    .clk, .rst, .cell_valid, .cell_new, .cell_label, .cell_x, .cell_y, .cell_disp, .cell_conf,
    .merge_read, .merge_fold, .merge_label, .fold_enable, .fold_valid, .fold_label, .fold_data,
    .fold_ready (fold_ready[1]), .fold_busy (fold_busy[1]), .drain_valid, .drain_label,
    .drain_data_valid (drain_data_valid[1]), .drain_data (drain_data[1]),
    .pipeline_busy (pipeline_busy[1]), .busy (busy[1])
  );

  // RESET RULES
  // Every datapath reset lasts at least 3 cycles, and from its second cycle on the labeler and
  // the seam unit, which take the same reset, request nothing.
  logic       first = 1'b1;
  logic [1:0] reset_cycles = '0;      // consecutive reset cycles before this one, up to 3
  logic       held;                   // second or later cycle of a reset

  always @(posedge clk) begin
    first <= 1'b0;
    reset_cycles <= !rst ? 2'd0 : (reset_cycles == 2'd3 ? 2'd3 : reset_cycles + 2'd1);
  end

  assign held = rst && reset_cycles != 2'd0;

  always @* begin
    if (first) begin
      assume (rst);
    end
    if (!rst && reset_cycles != 2'd0) begin
      assume (reset_cycles == 2'd3);
    end
    if (held) begin
      assume (!cell_valid && !merge_read && !merge_fold && !drain_valid && !fold_valid);
    end
  end

  // OUTPUTS
  // The busy flags may differ only inside a reset, where the labeler and the seam unit read none.
  always @* begin
    if (!first) begin
      assert (fold_ready[0] == fold_ready[1]);
      assert (drain_data_valid[0] == drain_data_valid[1]);
      assert (!drain_data_valid[0] || drain_data[0] == drain_data[1]);
      if (!held) begin
        assert (fold_busy[0] == fold_busy[1]);
        assert (pipeline_busy[0] == pipeline_busy[1]);
        assert (busy[0] == busy[1]);
      end
    end
  end

  // REGISTER FILES
  // Both copies read the same data, which holds as long as they write and read the same words.
  always @* begin
    if (!first) begin
      assert (u_gold.read_enable == u_mutant.read_enable);
      assert (!u_gold.read_enable || u_gold.read_address == u_mutant.read_address);
      assert (u_gold.write_enable == u_mutant.write_enable);
      assert (!u_gold.write_enable || u_gold.write_address == u_mutant.write_address);
      assert (!u_gold.write_enable || u_gold.write_word == u_mutant.write_word);
    end
  end

endmodule
