# Functional mode of the 1 GHz grade, in ps and fF

# Clocks from one source, cfg_clk edges on clk edges
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 67 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Scan shift is off in this mode, and the clock gates pass their functional enable
set_case_analysis 0 [get_ports scan_en]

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

# RE stream from the FFT
set re_inputs [get_ports {re_tdata[*] re_tuser[*] re_tvalid re_tlast}]
set_input_delay {*}$core -max 400 $re_inputs
set_input_delay {*}$core -min 0 $re_inputs
set_output_delay {*}$core -max 400 [get_ports re_tready]
set_output_delay {*}$core -min 0 [get_ports re_tready]

# Results to the scheduler
set result_outputs [get_ports {res_valid res_payload[*] res_crc_ok res_passes[*]}]
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 500 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# Resets and scan ports
set core_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core -max 500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$config -max 500 [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite and the interrupt
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
  axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
  axil_rresp[*] axil_rvalid irq}]
set_input_delay {*}$config -max 1000 $axil_inputs
set_input_delay {*}$config -min 0 $axil_inputs
set_output_delay {*}$config -max 1000 $axil_outputs
set_output_delay {*}$config -min 0 $axil_outputs
