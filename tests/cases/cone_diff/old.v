// Released netlist of the small cone_diff case: two registers behind one gate each
module top (clk, x, y, z, q);
  input clk;
  input x;
  input y;
  input z;
  output [1:0] q;
  wire a_d;
  wire b_d;
  wire a_q;
  wire b_q;
  AND2x2_ASAP7_75t_L g1 (
    .A(x),
    .B(y),
    .Y(a_d)
  );
  AND2x2_ASAP7_75t_L g2 (
    .A(y),
    .B(z),
    .Y(b_d)
  );
  DFFHQNx1_ASAP7_75t_L a_reg (
    .CLK(clk),
    .D(a_d),
    .QN(a_q)
  );
  DFFHQNx1_ASAP7_75t_L b_reg (
    .CLK(clk),
    .D(b_d),
    .QN(b_q)
  );
  INVx1_ASAP7_75t_L g3 (
    .A(a_q),
    .Y(q[0])
  );
  INVx1_ASAP7_75t_L g4 (
    .A(b_q),
    .Y(q[1])
  );
endmodule
