`timescale 1ns/1ps

module afs_fourstate_tb;

  import afs_tb_pkg::sensor_alarm;
  import afs_tb_pkg::sensor_temp;
  import afs_tb_pkg::sensor_droop;

  localparam real PERIOD_NS = 1.111;
  localparam int ROWS = 3;
  localparam int COLUMNS = 480;
  localparam int ROW_GAP = 64;
  localparam int AF_TIMEOUT = 1000;
  localparam logic [31:0] ID_VALUE = 32'h4146_5301;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pd_valid_i = 1'b0;
  logic [63:0] pd_cell_i = '0;
  logic        pd_row_start_i = 1'b0;
  logic        pd_row_end_i = 1'b0;
  logic        pd_frame_start_i = 1'b0;
  logic        pd_frame_end_i = 1'b0;
  logic        af_ready_i = 1'b0;
  logic        reg_req_i = 1'b0;
  logic        reg_write_i = 1'b0;
  logic [13:0] reg_addr_i = '0;
  logic [31:0] reg_wdata_i = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         pd_ready_o;
  wire         af_valid_o;
  wire  [95:0] af_result_o;
  wire         reg_ack_o;
  wire  [31:0] reg_rdata_o;
  wire         droop_alarm_o;
  wire   [7:0] scan_out;

  afs_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pd_valid_i       (pd_valid_i),
    .pd_ready_o       (pd_ready_o),
    .pd_cell_i        (pd_cell_i),
    .pd_row_start_i   (pd_row_start_i),
    .pd_row_end_i     (pd_row_end_i),
    .pd_frame_start_i (pd_frame_start_i),
    .pd_frame_end_i   (pd_frame_end_i),
    .af_valid_o       (af_valid_o),
    .af_ready_i       (af_ready_i),
    .af_result_o      (af_result_o),
    .reg_req_i        (reg_req_i),
    .reg_write_i      (reg_write_i),
    .reg_addr_i       (reg_addr_i),
    .reg_wdata_i      (reg_wdata_i),
    .reg_ack_o        (reg_ack_o),
    .reg_rdata_o      (reg_rdata_o),
    .droop_alarm_o    (droop_alarm_o),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // SENSOR ALARM
  // The alarm moves a fifth of a nanosecond after a rising edge, so the check at
  // the falling edge never meets it in the same time step.
  initial forever begin
    repeat (37) @(posedge clk);
    #0.2;
    sensor_alarm = ~sensor_alarm;
  end

  initial begin
    sensor_temp = 10'd417;
    sensor_droop = 8'd23;
  end

  // CHECKER
  bit checking = 1'b0;
  int cycle = 0;
  int checked = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FOURSTATE FAIL cycle %0d: %s", cycle, message);
    if (errors == 20) begin
      $display("FOURSTATE FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      if ($isunknown(pd_ready_o)) fail($sformatf("pd_ready_o is %b", pd_ready_o));
      if ($isunknown(af_valid_o)) fail($sformatf("af_valid_o is %b", af_valid_o));
      if ($isunknown(reg_ack_o)) fail($sformatf("reg_ack_o is %b", reg_ack_o));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (droop_alarm_o !== sensor_alarm)
        fail($sformatf("droop_alarm_o is %b, sensor alarm %b", droop_alarm_o, sensor_alarm));
    end
  end

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [13:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    waited = 0;
    rdata = 'x;
    reg_req_i = 1'b1;
    reg_write_i = write;
    reg_addr_i = addr;
    reg_wdata_i = data;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack_o !== 1'b1 && waited < 12);
    if (reg_ack_o === 1'b1)
      rdata = reg_rdata_o;
    else
      fail($sformatf("no acknowledge for address %04h", addr));
    @(negedge clk);
    reg_req_i = 1'b0;
    reg_write_i = 1'b0;
  endtask

  task automatic reg_write(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic check_id();
    logic [31:0] value;
    reg_access(1'b0, 14'h0000, '0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
  endtask

  // MAP
  // Stripe 0 carries a block of confident cells that runs into stripe 1
  // across the seam, so the frame has one region joined at the seam.
  function automatic logic [63:0] beat_cells(input int row, input int column);
    logic [63:0] cells;
    cells = '0;
    if (column >= 440)
      cells[15:0] = {6'd40, 10'd120};
    if (column < 30)
      cells[31:16] = {6'd40, 10'd122};
    if (column >= 100 && column < 120)
      cells[47:32] = {6'd50, 10'h3F0};
    return cells;
  endfunction

  task automatic send_frame(input int rows, input int height);
    bit taken;
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        pd_valid_i = 1'b1;
        pd_cell_i = beat_cells(row, column);
        pd_row_start_i = (column == 0);
        pd_row_end_i = (column == COLUMNS - 1);
        pd_frame_start_i = (row == 0 && column == 0);
        pd_frame_end_i = (row == height - 1 && column == COLUMNS - 1);
        do begin
          taken = (pd_ready_o === 1'b1);
          @(negedge clk);
        end while (!taken);
      end
      pd_valid_i = 1'b0;
      pd_cell_i = '0;
      {pd_row_start_i, pd_row_end_i, pd_frame_start_i, pd_frame_end_i} = '0;
      repeat (ROW_GAP) @(negedge clk);
    end
  endtask

  task automatic take_result();
    int waited;
    waited = 0;
    while (af_valid_o !== 1'b1 && waited < AF_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (af_valid_o !== 1'b1) begin
      fail("no AF result after the frame");
      return;
    end
    $display("AF result %h after %0d cycles", af_result_o, waited);
    af_ready_i = 1'b1;
    @(negedge clk);
    af_ready_i = 1'b0;
  endtask

  // RESETS
  // rst_n is held low for the minimum of three cycles. The reset has acted once
  // the third rising edge after the fall has passed.
  task automatic hard_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    checking = 1'b1;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic soft_reset();
    reg_write(14'h0001, 32'd1);
    repeat (4) @(negedge clk);
    reg_write(14'h0001, 32'd0);
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(negedge clk);
    if ($test$plusargs("no_reset")) begin
      $display("rst_n is never asserted");
      checking = 1'b1;
    end else begin
      hard_reset();
    end

    $display("power-up reset, read and frame from cycle %0d", cycle);
    check_id();
    reg_write(14'h0002, ROWS);
    send_frame(ROWS, ROWS);
    take_result();

    $display("soft reset in a frame from cycle %0d", cycle);
    send_frame(1, ROWS);
    soft_reset();
    check_id();
    send_frame(ROWS, ROWS);
    take_result();

    $display("rst_n in a frame from cycle %0d", cycle);
    send_frame(1, ROWS);
    hard_reset();
    check_id();
    reg_write(14'h0002, ROWS);
    send_frame(ROWS, ROWS);
    take_result();

    repeat (8) @(negedge clk);
    $display("%0d cycles checked, %0d with an unknown control output or alarm mismatch", checked, errors);
    if (errors == 0 && checked > 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 40000);
    $display("FOURSTATE FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
