// Simulation model of the kit's clock gate ICGx1_ASAP7_75t_R, for Verilator, which cannot run the kit's
// table-based one: a latch that is open while CLK is low, so GCLK carries the high phase of each CLK cycle whose
// rising edge found ENA or SE high
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
