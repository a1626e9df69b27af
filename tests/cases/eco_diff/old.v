module top(clk, a, b, c, y, z);
  input clk;
  wire clk;
  input a;
  wire a;
  input b;
  wire b;
  input c;
  wire c;
  output y;
  wire y;
  output z;
  wire z;
  wire n1;
  wire n2;
  wire n3;
  wire q1;
  wire q2;
  AND2x2_ASAP7_75t_R g1 (
    .A(a),
    .B(b),
    .Y(n1)
  );
  OR2x2_ASAP7_75t_R g2 (
    .A(a),
    .B(c),
    .Y(n2)
  );
  NAND2xp5_ASAP7_75t_R g3 (
    .A(q1),
    .B(q2),
    .Y(n3)
  );
  DFFHQNx1_ASAP7_75t_L r1 (
    .CLK(clk),
    .D(n1),
    .QN(q1)
  );
  DFFHQNx1_ASAP7_75t_L r2 (
    .CLK(clk),
    .D(n2),
    .QN(q2)
  );
  assign y = n3;
  assign z = q1;
endmodule
