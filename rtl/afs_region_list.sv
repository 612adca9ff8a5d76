// Double-buffered list of the frame's regions, filled by the datapath and read by firmware.
module afs_region_list
  import afs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        soft_reset,

  // REGIONS
  input  logic        result_valid,
  input  region_t     result,
  input  logic        frame_end,
  input  logic        af_taken,
  input  logic        af_pending,
  input  logic [7:0]  frame_number,
  output logic        frame_ready,
  output logic [18:0] list_info,
  output logic        list_overflow_pulse,

  // FIRMWARE READ
  input  logic        list_req,
  input  logic [10:0] list_addr,
  output logic        list_ack,
  output logic [31:0] list_rdata
);

  localparam int RECORDS = 512;
  localparam int RECORD_W = 128;

  // WRITE SIDE

  logic                readable_bank;
  logic [9:0]          readable_count;
  logic [7:0]          readable_frame;
  logic [9:0]          write_count;
  logic                waiting;
  logic                write_valid;
  logic [8:0]          write_record;
  logic [RECORD_W-1:0] write_word;
  logic                swap;
  logic                swapped;        // swap of the cycle before
  logic [RECORD_W-1:0] record;

  always_comb begin
    record = '0;
    record[10:0] = result.x_min;
    record[21:11] = result.x_max;
    record[32:22] = result.y_min;
    record[43:33] = result.y_max;
    record[64:44] = result.count;
    record[74:65] = result.mean_d;
    record[80:75] = result.mean_c;
    record[91:81] = result.centroid_x;
    record[102:92] = result.centroid_y;
  end

  assign swap = af_taken && waiting;

  // BANK SWAP
  // The readable side swaps on af_taken itself because register reads see the new bank from
  // the cycle after the handshake. The write side is cleared a cycle later to keep the late
  // af_taken out of its logic, and no region can arrive in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      readable_bank <= 1'b0;
      readable_count <= '0;
      readable_frame <= '0;
      swapped <= 1'b0;
    end else begin
      swapped <= swap;
      if (swap) begin
        readable_bank <= !readable_bank;
        readable_count <= write_count;
        readable_frame <= frame_number;
      end
    end
  end

  // A soft reset keeps a finished list whose AF result is still pending, so that the swap at
  // af_taken still pairs that list with its result.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      waiting <= 1'b0;
      write_valid <= 1'b0;
      list_overflow_pulse <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      list_overflow_pulse <= 1'b0;
      if (swapped) begin
        write_count <= '0;
        waiting <= 1'b0;
      end else if (soft_reset) begin
        if (!(waiting && af_pending)) begin
          write_count <= '0;
          waiting <= 1'b0;
        end
      end else begin
        if (result_valid && write_count != 10'(RECORDS)) begin
          write_valid <= 1'b1;
          write_count <= write_count + 10'd1;
        end
        if (result_valid && write_count == 10'(RECORDS)) begin
          list_overflow_pulse <= 1'b1;
        end
        if (frame_end) begin
          waiting <= 1'b1;
        end
      end
    end
    write_record <= write_count[8:0];
    write_word <= record;
  end

  assign frame_ready = !waiting || swapped;
  assign list_info = {readable_count, readable_bank, readable_frame};

  // READ SIDE

  // The read goes to the bank that is readable in the request cycle. That bank is never the one
  // being written, so a single-port macro never sees both.
  logic                read_start;
  logic                read_busy;
  logic                read_pending;
  logic                read_high;
  logic [1:0]          read_word;
  logic                read_in_list;
  logic [8:0]          request_record;

  assign request_record = list_addr[10:2];
  assign read_start = list_req && !read_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      list_ack <= 1'b0;
    end else begin
      read_pending <= read_start;
      list_ack <= read_pending;
    end
    if (read_start) begin
      read_high <= request_record[8];
      read_word <= list_addr[1:0];
      read_in_list <= {1'b0, request_record} < readable_count;
    end
  end

  assign read_busy = read_pending || list_ack;

  // MACROS

  logic [3:0]                  macro_enable;
  logic [3:0]                  macro_write;
  logic [3:0][7:0]             macro_address;
  logic [3:0][RECORD_W-1:0]    macro_read;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      logic bank;
      logic high;
      logic write_hit;
      logic read_hit;
      bank = macro[1];
      high = macro[0];
      write_hit = write_valid && (bank != readable_bank) && (write_record[8] == high);
      read_hit = read_start && (bank == readable_bank) && (request_record[8] == high);
      macro_enable[macro] = write_hit || read_hit;
      macro_write[macro] = write_hit;
      macro_address[macro] = write_hit ? write_record[7:0] : request_record[7:0];
    end
  end

  afs_sram_256x128 u_bank0_low (
    .clk          (clk),
    .chip_enable  (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (write_word),
    .read_data    (macro_read[0])
  );

  afs_sram_256x128 u_bank0_high (
    .clk          (clk),
    .chip_enable  (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (write_word),
    .read_data    (macro_read[1])
  );

  afs_sram_256x128 u_bank1_low (
    .clk          (clk),
    .chip_enable  (macro_enable[2]),
    .write_enable (macro_write[2]),
    .address      (macro_address[2]),
    .write_data   (write_word),
    .read_data    (macro_read[2])
  );

  afs_sram_256x128 u_bank1_high (
    .clk          (clk),
    .chip_enable  (macro_enable[3]),
    .write_enable (macro_write[3]),
    .address      (macro_address[3]),
    .write_data   (write_word),
    .read_data    (macro_read[3])
  );

  // READ DATA

  logic                read_bank;
  logic [RECORD_W-1:0] read_record;

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_bank <= readable_bank;
    end
  end

  assign read_record = macro_read[{read_bank, read_high}];

  always_ff @(posedge clk) begin
    if (rst) begin
      list_rdata <= '0;
    end else if (read_pending && read_in_list) begin
      list_rdata <= read_record[32 * read_word +: 32];
    end else begin
      list_rdata <= '0;
    end
  end

endmodule
