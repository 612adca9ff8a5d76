// West port of the PD map: port registers, handshake, beat position and frame gating.
module afs_input
  import afs_pkg::*;
(
  input  logic                  clk,
  input  logic                  port_reset,     // closes pd_ready_o at the next edge
  input  logic                  rst,            // port_reset two cycles later

  // PD MAP PORT
  input  logic                  pd_valid_i,
  output logic                  pd_ready_o,
  input  logic [63:0]           pd_cell_i,
  input  logic                  pd_row_start_i,
  input  logic                  pd_row_end_i,
  input  logic                  pd_frame_start_i,
  input  logic                  pd_frame_end_i,

  // CONTROL
  input  config_t               register_config,
  input  logic                  frame_ready,
  input  logic                  row_done,
  input  logic                  af_taken,
  output logic                  flag_error_pulse,

  // BEATS TO THE LABELERS
  output logic                  beat_valid,
  output logic [63:0]           beat_cells,
  output logic [COLUMN_W-1:0]   beat_column,
  output logic [ROW_W-1:0]      beat_row,
  output logic                  beat_row_first,
  output logic                  beat_row_last,
  output logic                  beat_frame_first,
  output logic                  beat_frame_last,
  output config_t               frame_config
);

  localparam logic [COLUMN_W-1:0] LAST_COLUMN = COLUMN_W'(COLUMNS - 1);
  localparam logic [ROW_W-1:0] FULL_HEIGHT = ROW_W'(MAX_ROWS);

  // PORT REGISTERS
  logic                pd_valid_port;
  logic [63:0]         pd_cell_port;
  logic                pd_row_start_port;
  logic                pd_row_end_port;
  logic                pd_frame_start_port;
  logic                pd_frame_end_port;
  logic                pd_ready_port;
  logic                pd_ready_last;  // pd_ready_o of the cycle before

  always_ff @(posedge clk) begin
    pd_valid_port <= pd_valid_i;
    pd_cell_port <= pd_cell_i;
    pd_row_start_port <= pd_row_start_i;
    pd_row_end_port <= pd_row_end_i;
    pd_frame_start_port <= pd_frame_start_i;
    pd_frame_end_port <= pd_frame_end_i;
    pd_ready_last <= pd_ready_port;
  end

  assign pd_ready_o = pd_ready_port;

  logic                ready;          // a beat can be taken in this cycle
  logic                discarding;     // after reset, until a beat with frame start
  logic [COLUMN_W-1:0] column;         // position of the next beat
  logic [ROW_W-1:0]    row;
  logic [ROW_W-1:0]    last_row;
  logic                row_wait;       // row ended, blanking work not done
  logic                frame_pending;  // frame ended, AF result not taken
  logic                result_taken;   // af_taken of the cycle before

  logic                arrival;
  logic                skid_valid;
  logic [63:0]         skid_cells;
  logic                skid_row_start;
  logic                skid_row_end;
  logic                skid_frame_start;
  logic                skid_frame_end;
  logic                skid_next;
  logic                offer_valid;
  logic [63:0]         offer_cells;
  logic                offer_row_start;
  logic                offer_row_end;
  logic                offer_frame_start;
  logic                offer_frame_end;

  logic                accept;
  logic                take;
  logic                first_column;
  logic                last_column;
  logic                frame_first;
  logic                frame_last;
  logic                flag_mismatch;
  logic [ROW_W-1:0]    height;
  config_t             next_config;

  logic [COLUMN_W-1:0] column_next;
  logic [ROW_W-1:0]    row_next;
  logic                row_wait_next;
  logic                frame_pending_next;
  logic                row_wait_idle;
  logic                frame_pending_idle;
  logic                ready_idle;
  logic                row_wait_take;
  logic                frame_pending_take;
  logic                ready_take;
  logic                ready_next;

  // SKID BUFFER
  // pd_ready_o is set before the beat of the cycle reaches this unit, so it stays high for one
  // cycle after the beat that ends a row or a frame. A beat taken in that cycle waits here, and
  // pd_ready_o stays low until it has gone on.
  assign arrival = pd_valid_port & pd_ready_last;
  assign offer_valid = skid_valid | arrival;
  assign offer_cells = skid_valid ? skid_cells : pd_cell_port;
  assign offer_row_start = skid_valid ? skid_row_start : pd_row_start_port;
  assign offer_row_end = skid_valid ? skid_row_end : pd_row_end_port;
  assign offer_frame_start = skid_valid ? skid_frame_start : pd_frame_start_port;
  assign offer_frame_end = skid_valid ? skid_frame_end : pd_frame_end_port;
  assign skid_next = offer_valid & ~ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
    skid_cells <= offer_cells;
    skid_row_start <= offer_row_start;
    skid_row_end <= offer_row_end;
    skid_frame_start <= offer_frame_start;
    skid_frame_end <= offer_frame_end;
  end

  // ACCEPT AND CLASSIFY
  assign accept = offer_valid & ready;
  assign take = accept & (~discarding | offer_frame_start);

  assign first_column = column == '0;
  assign last_column = column == LAST_COLUMN;
  assign frame_first = first_column & (row == '0);
  assign frame_last = last_column & (row == last_row);

  assign flag_mismatch = (offer_row_start != first_column)
                       | (offer_row_end != last_column)
                       | (offer_frame_start != frame_first)
                       | (offer_frame_end != frame_last);

  // Heights of 0 or above 1080 run as full frames.
  assign height = (register_config.map_height == '0 || register_config.map_height > FULL_HEIGHT)
                ? FULL_HEIGHT
                : register_config.map_height;

  always_comb begin
    next_config = register_config;
    next_config.map_height = height;
  end

  // POSITION COUNTERS
  always_comb begin
    column_next = column;
    row_next = row;
    if (take) begin
      if (last_column) begin
        column_next = '0;
        row_next = frame_last ? '0 : row + 1'b1;
      end else begin
        column_next = column + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      row <= '0;
      discarding <= 1'b1;
    end else begin
      column <= column_next;
      row <= row_next;
      if (take) begin
        discarding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_row <= '0;
      frame_config <= '0;
    end else if (take && frame_first) begin
      last_row <= height - 1'b1;
      frame_config <= next_config;
    end
  end

  // READY
  // Ready is decided a cycle ahead from the position counters. Both outcomes are formed from
  // flops and take only selects one.
  assign row_wait_idle = row_wait & ~row_done;
  assign frame_pending_idle = frame_pending & ~result_taken;
  assign ready_idle = ~row_wait_idle & ~(frame_first & (frame_pending_idle | ~frame_ready));

  assign row_wait_take = row_wait ? ~row_done : last_column;
  assign frame_pending_take = frame_pending ? ~result_taken : frame_last;
  assign ready_take = ~row_wait_take & ~(frame_last & (frame_pending_take | ~frame_ready));

  assign row_wait_next = take ? row_wait_take : row_wait_idle;
  assign frame_pending_next = take ? frame_pending_take : frame_pending_idle;
  assign ready_next = take ? ready_take : ready_idle;

  // af_taken is used a cycle late. frame_ready rises only in the cycle after it, when the banks
  // have swapped, so the next frame's first beat is not delayed.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_wait <= 1'b0;
      frame_pending <= 1'b0;
      result_taken <= 1'b0;
      ready <= 1'b0;
    end else begin
      row_wait <= row_wait_next;
      frame_pending <= frame_pending_next;
      result_taken <= af_taken;
      ready <= ready_next;
    end
  end

  // The port closes one cycle before this unit enters reset, so that the beat of its last open
  // cycle is still taken, and it opens only once this unit has left reset.
  always_ff @(posedge clk) begin
    if (port_reset || rst) begin
      pd_ready_port <= 1'b0;
    end else begin
      pd_ready_port <= ready_next & ~skid_next;
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      flag_error_pulse <= 1'b0;
    end else begin
      beat_valid <= take;
      flag_error_pulse <= take & flag_mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_cells <= offer_cells;
      beat_column <= column;
      beat_row <= row;
      beat_row_first <= first_column;
      beat_row_last <= last_column;
      beat_frame_first <= frame_first;
      beat_frame_last <= frame_last;
    end
  end

endmodule
