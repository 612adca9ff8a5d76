// Port stub of the temperature and droop sensor macro.
(* blackbox *)
module td_sensor (
  output logic       sample_clk,
  output logic [9:0] temp_code,
  output logic [7:0] droop_code,
  output logic       droop_alarm
);

endmodule
