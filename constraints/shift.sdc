# Scan shift mode, both clocks at 100 MHz, in ps and fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Every flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation. The SRAMs have a typical view only, so they get 10%, and their setup and hold
# times grow by 10% in both directions.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Ports on clk
set core_inputs [get_ports {re_tdata[*] re_tuser[*] re_tvalid re_tlast res_ready rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {re_tready res_valid res_payload[*] res_crc_ok res_passes[*] scan_out[*]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on cfg_clk
set config_inputs [get_ports {cfg_rst_n axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
  axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set config_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
  axil_rresp[*] axil_rvalid irq}]
set_input_delay {*}$config -max 5000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 5000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs
