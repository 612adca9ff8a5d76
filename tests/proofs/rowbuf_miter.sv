module afs_rowbuf_miter
  import afs_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                lookup_valid,
  input  logic [COLUMN_W-1:0] lookup_column,
  input  logic                store_valid,
  input  logic [COLUMN_W-1:0] store_column,
  input  logic                store_labeled,
  input  logic [LABEL_W-1:0]  store_label,
  input  logic [DISP_W-1:0]   store_disp
);

  logic               upper_labeled [2];
  logic [LABEL_W-1:0] upper_label [2];
  logic [DISP_W-1:0]  upper_disp [2];
  logic               busy [2];

  afs_rowbuf u_gold (
    .clk, .rst, .lookup_valid, .lookup_column,
    .upper_labeled (upper_labeled[0]), .upper_label (upper_label[0]), .upper_disp (upper_disp[0]),
    .store_valid, .store_column, .store_labeled, .store_label, .store_disp, .busy (busy[0])
  );

  afs_rowbuf_mutant u_mutant (
    .clk, .rst, .lookup_valid, .lookup_column,
    .upper_labeled (upper_labeled[1]), .upper_label (upper_label[1]), .upper_disp (upper_disp[1]),
    .store_valid, .store_column, .store_labeled, .store_label, .store_disp, .busy (busy[1])
  );

  // START AND RESET RULES
  // Both copies start in the same state, in reset. Every datapath reset lasts at least 3 cycles. After it the labeler looks up every column of
  // the frame's top row in order from column 0, then the rows below, and its decisions ignore
  // the upper valid bit in the top row.
  logic                first = 1'b1;
  logic [1:0]          reset_cycles = '0;
  logic                held;
  logic [COLUMN_W-1:0] next_column = '0;
  logic                top_row = 1'b1;
  logic                judged = 1'b0;      // upper_labeled now belongs to a lookup below the top row

  always @(posedge clk) begin
    first <= 1'b0;
    reset_cycles <= !rst ? 2'd0 : (reset_cycles == 2'd3 ? 2'd3 : reset_cycles + 2'd1);
    if (rst) begin
      next_column <= '0;
      top_row <= 1'b1;
    end else if (lookup_valid) begin
      next_column <= (next_column == COLUMN_W'(COLUMNS - 1)) ? '0 : next_column + 1'b1;
      if (next_column == COLUMN_W'(COLUMNS - 1)) begin
        top_row <= 1'b0;
      end
    end
    judged <= lookup_valid && !rst && !top_row;
  end

  assign held = rst && reset_cycles != 2'd0;

  always @* begin
    if (first) begin
      assume (rst);
      assume (u_gold.data_read_pending == u_mutant.data_read_pending);
      assume (u_gold.data_read_word == u_mutant.data_read_word);
      assume (u_gold.bitmap_read_pending == u_mutant.bitmap_read_pending);
      assume (u_gold.bitmap_read_word == u_mutant.bitmap_read_word);
      assume (u_gold.bitmap_read_half == u_mutant.bitmap_read_half);
      assume (u_gold.bitmap_capture == u_mutant.bitmap_capture);
      assume (u_gold.bitmap_capture_half == u_mutant.bitmap_capture_half);
      assume (u_gold.word_buffer == u_mutant.word_buffer);
      assume (u_gold.valid_buffer == u_mutant.valid_buffer);
      assume (u_gold.upper_label == u_mutant.upper_label);
      assume (u_gold.upper_disp == u_mutant.upper_disp);
      assume (u_gold.upper_labeled == u_mutant.upper_labeled);
      assume (u_gold.store_cells == u_mutant.store_cells);
      assume (u_gold.store_valids == u_mutant.store_valids);
      assume (u_gold.bitmap_write_pending == u_mutant.bitmap_write_pending);
      assume (u_gold.bitmap_write_bits == u_mutant.bitmap_write_bits);
      assume (u_gold.bitmap_write_group == u_mutant.bitmap_write_group);
    end
    if (!rst && reset_cycles != 2'd0) begin
      assume (reset_cycles == 2'd3);
    end
    if (lookup_valid) begin
      assume (lookup_column == next_column);
    end
  end

  // OUTPUTS
  always @* begin
    if (!first) begin
      assert (upper_label[0] == upper_label[1]);
      assert (upper_disp[0] == upper_disp[1]);
      if (judged) begin
        assert (upper_labeled[0] == upper_labeled[1]);
      end
      if (!held) begin
        assert (busy[0] == busy[1]);
      end
    end
  end

  // REGISTER FILE
  always @* begin
    if (!first) begin
      assert (u_gold.read_enable == u_mutant.read_enable);
      assert (!u_gold.read_enable || u_gold.read_address == u_mutant.read_address);
      assert (u_gold.write_enable == u_mutant.write_enable);
      assert (!u_gold.write_enable || u_gold.write_address == u_mutant.write_address);
      assert (!u_gold.write_enable || u_gold.write_mask == u_mutant.write_mask);
      assert (!u_gold.write_enable || (u_gold.write_data & u_gold.write_mask) == (u_mutant.write_data & u_mutant.write_mask));
    end
  end

endmodule
