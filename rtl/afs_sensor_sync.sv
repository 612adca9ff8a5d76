// Capture of the sensor codes on the core clock.
module afs_sensor_sync (
  input  logic       clk,
  input  logic       rst,
  input  logic       sample_clk,
  input  logic [9:0] temp_code,
  input  logic [7:0] droop_code,
  output logic [9:0] temp_value,
  output logic [7:0] droop_value,
  output logic       sensor_valid   // a capture has happened since reset
);

  logic       strobe_sync;
  logic       strobe_last;
  logic       strobe_rise;
  logic [2:0] strobe_delay;
  logic       capture;

  // STROBE SYNCHRONIZER
  afs_sync #(
    .STAGES (3)
  ) u_strobe_sync (
    .clk (clk),
    .rst (rst),
    .d   (sample_clk),
    .q   (strobe_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_last <= 1'b0;
    end else begin
      strobe_last <= strobe_sync;
    end
  end

  assign strobe_rise = strobe_sync & ~strobe_last;

  // CAPTURE DELAY
  // The codes are taken at the sixth edge after the first stage sees the strobe. With the
  // first stage taking it between 0 and 3.33 ns after the strobe (one period of crossing
  // delay, one edge of sampling, one edge lost to metastability), capture falls between
  // 6.67 ns and 10.0 ns, after the codes settle (5 ns plus 1.11 ns of crossing delay)
  // and well before they change at the next strobe (20 ns).
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_delay <= '0;
    end else begin
      strobe_delay <= {strobe_delay[1:0], strobe_rise};
    end
  end

  assign capture = strobe_delay[2];

  // CODE CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      temp_value <= '0;
      droop_value <= '0;
      sensor_valid <= 1'b0;
    end else if (capture) begin
      temp_value <= temp_code;
      droop_value <= droop_code;
      sensor_valid <= 1'b1;
    end
  end

endmodule
