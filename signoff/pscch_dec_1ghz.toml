# Release 1.3: the 1 GHz speed grade, release 1.2's RTL synthesized afresh for clk at 1,000 ps and cfg_clk at
# 2,000 ps, built by flow/1ghz.mk in its own folder.
include = ["signoff/pscch_dec_1ghz.limits.toml"]
name = "pscch_dec_1ghz"
design = "flow/1ghz/design.json"

# The two clocks share one source and cfg_clk edges fall on clk edges.
related_clocks = [["clk", "cfg_clk"]]

# The layout checks read the grade's final database and GDS. While working, -D odb_stage=8_fix or 8_eco judges an
# earlier stage's database (the routing check alone).
[vars]
flow_build = "build/1ghz/flow"
odb_stage = "9_final"

[files]
synth = "$flow_build/1_synth.v"
odb = "$flow_build/$odb_stage.odb"
gds = "$flow_build/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's model of fakeram_256x128 ORs writes, and fakeram7_64x256 has none.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_array.v", "sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram_array.v", "sim/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and cfg_clk (specification, Test); they are transparent while the clock is low and hold the shifted bit across the clock change"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the AXI4-Lite responses are OKAY (0) or SLVERR (2) only (interface, Ports), so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "addresses are byte addresses of 32-bit registers and bits 1:0 are ignored (interface, AXI4-Lite)"

[[coverage.exclude]]
module = "chan_est"
text = ["end else if (stage4_low) begin"]
reason = "the negative estimate limit cannot be reached: a sample component is at least -2^(e+1), so every term of a PRB sum (1024 q, or at most 512 |qI| + 887 |qQ| <= 887 x 2^(e+2) for a DMRS RE of cover 1 or 2) is at least -1024 x 2^(e+2); pass 1 sums 3 terms and shifts 21845 S right by e+16, passes 2 and 3 sum 12 terms and shift by e+18, which gives at least -65535 / 16 = -4095.9 either way, so shifted never falls below -4096"

[[coverage.exclude]]
module = "scl_regfile"
text = ["value <= level4_write ? beta16 : combine_data;"]
reason = "partial-sum word 0 is level 4, which only level4_write fills; a combination writes word 2^(t-4) - 1 + w for a node of level t = 5 to 8 (scl_ctrl), that is words 1 to 30, so with scan_en low the gate of word 0 never opens without level4_write"

# The grade is a drop-in for the 900 MHz block, so its footprint is held to release 1.1's final database, which
# release 1.2 kept. Cells, placement and the clock tree are its own.
[frozen]
start = "build/flow/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade keeps the ports, pins, pin order and outline of the 900 MHz block, so that it drops into the same place in the SoC"
