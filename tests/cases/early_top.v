// The block of tests/cases/early_block.v as one cell, read from its timing
// views, for the early timing view test (tests/early/run.sh).
module early_top (clk, d_i, q_o, r_o);
  input clk;
  input d_i;
  output [1:0] q_o;
  output r_o;
  early_block u_block (.clk(clk), .d_i(d_i), .q_o(q_o), .r_o(r_o));
endmodule
