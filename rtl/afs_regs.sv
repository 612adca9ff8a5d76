// Register port with control, status and the region-list window.
module afs_regs
  import afs_pkg::*;
(
  input  logic        clk,
  input  logic        port_reset,     // closes reg_ack_o at the next edge
  input  logic        rst,            // port_reset a cycle later

  // REGISTER PORT
  input  logic        reg_req_i,
  input  logic        reg_write_i,
  input  logic [13:0] reg_addr_i,
  input  logic [31:0] reg_wdata_i,
  output logic        reg_ack_o,
  output logic [31:0] reg_rdata_o,

  // CONTROL
  output logic        soft_reset,
  output config_t     register_config,

  // EVENTS AND STATUS
  input  logic        flag_error_pulse,
  input  logic [3:0]  overflow_pulse,
  input  logic        list_overflow_pulse,
  input  logic        af_taken,
  input  logic [18:0] list_info,       // {count[9:0], bank, frame[7:0]}
  input  logic [9:0]  temp_value,
  input  logic [7:0]  droop_value,
  input  logic        sensor_valid,
  input  logic        droop_alarm,     // asynchronous, from the sensor

  // REGION LIST READ
  output logic        list_req,
  output logic [10:0] list_addr,
  input  logic        list_ack,
  input  logic [31:0] list_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4146_5301;

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL = 14'h0001;
  localparam logic [13:0] ADDR_MAP_HEIGHT = 14'h0002;
  localparam logic [13:0] ADDR_CONF_MIN = 14'h0003;
  localparam logic [13:0] ADDR_JOIN_TOL = 14'h0004;
  localparam logic [13:0] ADDR_DEPTH_TOL = 14'h0005;
  localparam logic [13:0] ADDR_MIN_SIZE = 14'h0006;
  localparam logic [13:0] ADDR_MAX_AGE = 14'h0007;
  localparam logic [13:0] ADDR_STATUS = 14'h0008;
  localparam logic [13:0] ADDR_OVERFLOW_COUNT = 14'h0009;
  localparam logic [13:0] ADDR_FRAME_COUNT = 14'h000A;
  localparam logic [13:0] ADDR_LIST_INFO = 14'h000B;
  localparam logic [13:0] ADDR_SENSOR = 14'h000C;

  logic        busy;
  logic        issue;              // first cycle after a request starts
  logic        request_write;
  logic [13:0] request_address;
  logic [COUNT_W-1:0] request_data;   // widest field is MIN_SIZE
  logic        start;
  logic        list_window;
  logic        list_read;
  logic        write_enable;
  logic [31:0] read_value;

  logic [3:0]  status;
  logic [3:0]  status_set;
  logic        droop_sync;
  logic        droop_open;         // alarm seen since the last AF handshake
  logic        frame_droop;
  logic [15:0] overflow_count;
  logic [15:0] overflow_base;
  logic [2:0]  overflow_cells;
  logic [16:0] overflow_sum;
  logic [31:0] frame_count;

  // PORT REGISTERS
  logic               reg_req_port;
  logic               reg_write_port;
  logic [13:0]        reg_addr_port;
  logic [COUNT_W-1:0] reg_wdata_port;
  logic               reg_ack_port;
  logic [31:0]        reg_rdata_port;
  logic               reg_ack_last;   // reg_ack_o of the cycle before

  always_ff @(posedge clk) begin
    reg_req_port <= reg_req_i;
    reg_write_port <= reg_write_i;
    reg_addr_port <= reg_addr_i;
    reg_wdata_port <= reg_wdata_i[COUNT_W-1:0];
    reg_ack_last <= reg_ack_port;
  end

  assign reg_ack_o = reg_ack_port;
  assign reg_rdata_o = reg_rdata_port;

  // REQUEST CAPTURE
  // reg_req_i is still high in the acknowledge cycle, and the port register shows it in the
  // next one, so the cycle after an acknowledge starts no request.
  assign start = reg_req_port & ~busy & ~reg_ack_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      issue <= 1'b0;
    end else begin
      busy <= start | (busy & ~reg_ack_port);
      issue <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= reg_write_port;
      request_address <= reg_addr_port;
      request_data <= reg_wdata_port;
    end
  end

  assign list_window = request_address[13:11] == 3'b100;
  assign list_read = list_window & ~request_write;
  assign write_enable = issue & request_write;

  // REGION LIST READ
  assign list_req = issue & list_read;
  assign list_addr = request_address[10:0];

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (port_reset) begin
      reg_ack_port <= 1'b0;
      reg_rdata_port <= '0;
    end else begin
      reg_ack_port <= (issue & ~list_read) | list_ack;
      if (issue && !request_write && !list_window) begin
        reg_rdata_port <= read_value;
      end else if (list_ack) begin
        reg_rdata_port <= list_rdata;
      end else begin
        reg_rdata_port <= '0;
      end
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      soft_reset <= 1'b0;
      register_config.map_height <= ROW_W'(MAX_ROWS);
      register_config.conf_min <= CONF_W'(16);
      register_config.join_tol <= DISP_W'(8);
      register_config.depth_tol <= DISP_W'(32);
      register_config.min_size <= COUNT_W'(64);
      register_config.max_age <= 4'd4;
    end else if (write_enable) begin
      case (request_address)
        ADDR_CONTROL: soft_reset <= request_data[0];
        ADDR_MAP_HEIGHT: register_config.map_height <= request_data[ROW_W-1:0];
        ADDR_CONF_MIN: register_config.conf_min <= request_data[CONF_W-1:0];
        ADDR_JOIN_TOL: register_config.join_tol <= request_data[DISP_W-1:0];
        ADDR_DEPTH_TOL: register_config.depth_tol <= request_data[DISP_W-1:0];
        ADDR_MIN_SIZE: register_config.min_size <= request_data[COUNT_W-1:0];
        ADDR_MAX_AGE: register_config.max_age <= request_data[3:0];
        default: ;
      endcase
    end
  end

  // DROOP ALARM SYNCHRONIZER
  // The stages take no reset, so that nothing but the alarm reaches the first one. They are
  // flushed before the records leave the reset.
  afs_sync #(
    .STAGES (2)
  ) u_droop_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (droop_alarm),
    .q   (droop_sync)
  );

  // STATUS
  // An event in the cycle of a write-one-to-clear keeps its bit set, so no event is lost.
  assign status_set = {droop_sync, list_overflow_pulse, |overflow_pulse, flag_error_pulse};

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else if (write_enable && request_address == ADDR_STATUS) begin
      status <= (status & ~request_data[3:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // OVERFLOW COUNT
  // A write clears the count, and the cells of that cycle are counted after the clear.
  assign overflow_base = (write_enable && request_address == ADDR_OVERFLOW_COUNT) ? '0 : overflow_count;
  assign overflow_cells = 3'(overflow_pulse[0]) + 3'(overflow_pulse[1]) + 3'(overflow_pulse[2]) + 3'(overflow_pulse[3]);
  assign overflow_sum = {1'b0, overflow_base} + 17'(overflow_cells);

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_count <= '0;
    end else if (overflow_sum[16]) begin
      overflow_count <= '1;
    end else begin
      overflow_count <= overflow_sum[15:0];
    end
  end

  // FRAME COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
    end else if (af_taken) begin
      frame_count <= frame_count + 1'b1;
    end
  end

  // FRAME DROOP
  // af_taken lags the handshake at the pins by one cycle and the synchronized alarm lags the
  // pin by two, so the record that becomes readable with a frame's list ends with the alarm of
  // the cycle before its handshake.
  always_ff @(posedge clk) begin
    if (rst) begin
      droop_open <= 1'b0;
      frame_droop <= 1'b0;
    end else if (af_taken) begin
      droop_open <= 1'b0;
      frame_droop <= droop_open | droop_sync;
    end else begin
      droop_open <= droop_open | droop_sync;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (request_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'b0, soft_reset};
      ADDR_MAP_HEIGHT: read_value = 32'(register_config.map_height);
      ADDR_CONF_MIN: read_value = 32'(register_config.conf_min);
      ADDR_JOIN_TOL: read_value = 32'(register_config.join_tol);
      ADDR_DEPTH_TOL: read_value = 32'(register_config.depth_tol);
      ADDR_MIN_SIZE: read_value = 32'(register_config.min_size);
      ADDR_MAX_AGE: read_value = 32'(register_config.max_age);
      ADDR_STATUS: read_value = 32'(status);
      ADDR_OVERFLOW_COUNT: read_value = 32'(overflow_count);
      ADDR_FRAME_COUNT: read_value = frame_count;
      ADDR_LIST_INFO: read_value = {list_info[7:0], 6'b0, frame_droop, list_info[8], 6'b0, list_info[18:9]};
      ADDR_SENSOR: read_value = {sensor_valid, 7'b0, droop_value, 6'b0, temp_value};
      default: read_value = '0;
    endcase
  end

endmodule
