// A small block for the early timing view test (tests/early/run.sh): two
// registers on clock branches of different depth, and an output reached from
// both, so that its latest and earliest clock to output differ.
module early_block (clk, d_i, q_o, r_o);
  input clk;
  input d_i;
  output [1:0] q_o;
  output r_o;
  wire ck1, ck2, a, b, a1, a2, a3, o0;
  BUFx2_ASAP7_75t_R cb1 (.A(clk), .Y(ck1));
  BUFx2_ASAP7_75t_R cb2 (.A(ck1), .Y(ck2));
  DFFHQNx1_ASAP7_75t_R fa (.CLK(ck1), .D(d_i), .QN(a));
  DFFHQNx1_ASAP7_75t_R fb (.CLK(ck2), .D(a), .QN(b));
  BUFx2_ASAP7_75t_R b1 (.A(a), .Y(a1));
  BUFx2_ASAP7_75t_R b2 (.A(a1), .Y(a2));
  BUFx2_ASAP7_75t_R b3 (.A(a2), .Y(a3));
  OR2x2_ASAP7_75t_R g0 (.A(a3), .B(b), .Y(o0));
  BUFx2_ASAP7_75t_R ob0 (.A(o0), .Y(q_o[0]));
  BUFx2_ASAP7_75t_R ob1 (.A(b), .Y(q_o[1]));
  BUFx2_ASAP7_75t_R ob2 (.A(b), .Y(r_o));
endmodule
