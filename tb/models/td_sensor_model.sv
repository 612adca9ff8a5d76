// Simulation model of the temperature and droop sensor.
module td_sensor (
  output logic       sample_clk,
  output logic [9:0] temp_code,
  output logic [7:0] droop_code,
  output logic       droop_alarm
);

  localparam longint PERIOD = 20000;     // picoseconds
  localparam longint SETTLE = 5000;
  localparam longint UNSTABLE = 100;

  longint elapsed;
  longint next_edge;
  logic [9:0] temp_sample;
  logic [7:0] droop_sample;

  assign droop_alarm = afs_tb_pkg::sensor_alarm;

  // Rising edges fall at sensor_phase_ps modulo the period, read again every cycle so
  // that the testbench can move the phase while the clock runs.
  initial begin
    sample_clk = 1'b0;
    temp_code = '0;
    droop_code = '0;
    elapsed = 1;
    #(1ps);
    forever begin
      next_edge = elapsed - (elapsed % PERIOD) + (longint'(afs_tb_pkg::sensor_phase_ps) % PERIOD);
      if (next_edge <= elapsed) begin
        next_edge = next_edge + PERIOD;
      end
      #((next_edge - elapsed) * 1ps);
      elapsed = next_edge;

      // STROBE
      sample_clk = 1'b1;
      temp_sample = afs_tb_pkg::sensor_temp;
      droop_sample = afs_tb_pkg::sensor_droop;

      // Codes are driven inverted while they settle, so an early capture reads a wrong value.
      #(UNSTABLE * 1ps);
      temp_code = ~temp_sample;
      droop_code = ~droop_sample;
      #((SETTLE - UNSTABLE) * 1ps);
      temp_code = temp_sample;
      droop_code = droop_sample;
      #((PERIOD / 2 - SETTLE) * 1ps);
      sample_clk = 1'b0;
      elapsed = elapsed + PERIOD / 2;
    end
  end

endmodule
