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
  wire m1;
  wire m2;
  wire m3;
  wire m4;
  wire m5;
  wire q1;
  wire q2;
  wire q3;
  NAND2xp5_ASAP7_75t_L h1 (
    .A(b),
    .B(a),
    .Y(m1)
  );
  INVx1_ASAP7_75t_R h2 (
    .A(m1),
    .Y(m2)
  );
  XOR2xp5_ASAP7_75t_R h3 (
    .A(a),
    .B(c),
    .Y(m3)
  );
  NAND2xp5_ASAP7_75t_R h4 (
    .A(q1),
    .B(q2),
    .Y(m4)
  );
  AND2x2_ASAP7_75t_R h5 (
    .A(m4),
    .B(q3),
    .Y(m5)
  );
  DFFHQNx1_ASAP7_75t_L r1 (
    .CLK(clk),
    .D(m2),
    .QN(q1)
  );
  DFFHQNx1_ASAP7_75t_L r2 (
    .CLK(clk),
    .D(m3),
    .QN(q2)
  );
  DFFHQNx1_ASAP7_75t_L r3 (
    .CLK(clk),
    .D(b),
    .QN(q3)
  );
  assign y = m5;
  assign z = q1;
endmodule
