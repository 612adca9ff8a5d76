// Row buffer holding the labels, disparities and valid bits of the row above.
module afs_rowbuf
  import afs_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                lookup_valid,
  input  logic [COLUMN_W-1:0] lookup_column,
  output logic                upper_labeled,
  output logic [LABEL_W-1:0]  upper_label,
  output logic [DISP_W-1:0]   upper_disp,

  input  logic                store_valid,
  input  logic [COLUMN_W-1:0] store_column,
  input  logic                store_labeled,
  input  logic [LABEL_W-1:0]  store_label,
  input  logic [DISP_W-1:0]   store_disp,

  output logic                busy
);

  localparam int GROUPS = COLUMNS / 4;
  localparam int CELL_W = LABEL_W + DISP_W;
  localparam logic [3:0] BITMAP_PAGE = 4'b1111;       // words 120 to 127
  localparam logic [3:0] WRAP_HALF_BLOCK = 4'd13;

  // MACRO
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  afs_rf_128x64 u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // READ SCHEDULE
  // A data word is read right after the previous one has been taken into
  // the word buffer and stays on the macro output until the next group
  // starts. The bitmap half-block read goes first, so it never lands
  // between a data read and its capture.
  logic       group_end;
  logic       block_end;
  logic [6:0] lookup_group;
  logic [7:0] next_group;
  logic [3:0] lookup_half_block;

  logic       data_read_pending;
  logic [6:0] data_read_word;
  logic       bitmap_read_pending;
  logic [2:0] bitmap_read_word;
  logic       bitmap_read_half;
  logic       bitmap_capture;
  logic       bitmap_capture_half;

  assign lookup_group = lookup_column[COLUMN_W-1:2];
  assign lookup_half_block = lookup_column[COLUMN_W-1:5];
  assign group_end = lookup_valid && lookup_column[1:0] == 2'd3;
  assign block_end = lookup_valid && lookup_column[4:0] == 5'd31;
  assign next_group = {1'b0, lookup_group} + 8'd2;

  assign read_enable = bitmap_read_pending || data_read_pending;
  assign read_address = bitmap_read_pending ? {BITMAP_PAGE[3:0], bitmap_read_word} : data_read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_read_pending <= 1'b0;
      bitmap_read_pending <= 1'b0;
      bitmap_capture <= 1'b0;
    end else begin
      data_read_pending <= group_end || (data_read_pending && bitmap_read_pending);
      bitmap_read_pending <= block_end;
      bitmap_capture <= bitmap_read_pending;
    end
  end

  // The group two ahead wraps into the next row, and so does the half-block
  // two ahead. Half-block 13 hands over to half-block 1 of the next row
  // because the row ends with half-block 14 in the lower half.
  always_ff @(posedge clk) begin
    if (group_end) begin
      if (next_group >= 8'(GROUPS)) begin
        data_read_word <= 7'(next_group - 8'(GROUPS));
      end else begin
        data_read_word <= next_group[6:0];
      end
    end

    if (block_end) begin
      if (lookup_half_block == WRAP_HALF_BLOCK) begin
        bitmap_read_word <= 3'd0;
      end else begin
        bitmap_read_word <= lookup_half_block[3:1] + 3'd1;
      end
      bitmap_read_half <= lookup_half_block[0];
    end

    bitmap_capture_half <= bitmap_read_half;
  end

  // BUFFERS
  logic [63:0] word_buffer;                          // group being looked up
  logic [63:0] valid_buffer;                         // two half-blocks of valid bits
  logic [CELL_W-1:0] upper_cell;

  always_ff @(posedge clk) begin
    if (group_end) begin
      word_buffer <= read_data;
    end

    if (bitmap_capture && bitmap_capture_half) begin
      valid_buffer[63:32] <= read_data[63:32];
    end
    if (bitmap_capture && !bitmap_capture_half) begin
      valid_buffer[31:0] <= read_data[31:0];
    end
  end

  // LOOKUP
  assign upper_cell = word_buffer[CELL_W * lookup_column[1:0] +: CELL_W];

  always_ff @(posedge clk) begin
    upper_label <= upper_cell[CELL_W-1:DISP_W];
    upper_disp <= upper_cell[DISP_W-1:0];
    upper_labeled <= valid_buffer[lookup_column[5:0]];
  end

  // STORE
  // Three cells wait for the fourth, then the word is written whole. The four
  // valid bits follow in the next cycle through the bit mask.
  logic              store_group_end;
  logic [3*CELL_W-1:0] store_cells;
  logic [2:0]        store_valids;
  logic              bitmap_write_pending;
  logic [3:0]        bitmap_write_bits;
  logic [6:0]        bitmap_write_group;

  assign store_group_end = store_valid && store_column[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      bitmap_write_pending <= 1'b0;
    end else begin
      bitmap_write_pending <= store_group_end;
    end
  end

  // Each cell slot is written with a constant index. Yosys turns a write
  // through a variable part-select into a read of the data at a negative
  // offset, which Verilator takes as offset 0 in the written netlist.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (store_valid && store_column[1:0] == 2'(slot)) begin
        store_cells[CELL_W * slot +: CELL_W] <= {store_label, store_disp};
        store_valids[slot] <= store_labeled;
      end
    end

    if (store_group_end) begin
      bitmap_write_bits <= {store_labeled, store_valids};
      bitmap_write_group <= store_column[COLUMN_W-1:2];
    end
  end

  always_comb begin
    write_enable = store_group_end || bitmap_write_pending;
    if (store_group_end) begin
      write_address = store_column[COLUMN_W-1:2];
      write_data = {store_label, store_disp, store_cells};
      write_mask = '1;
    end else begin
      write_address = {BITMAP_PAGE[3:0], bitmap_write_group[6:4]};
      write_data = {16{bitmap_write_bits}};
      write_mask = 64'hF << {bitmap_write_group[3:0], 2'b00};
    end
  end

  assign busy = data_read_pending || bitmap_read_pending || bitmap_capture || bitmap_write_pending;

endmodule
