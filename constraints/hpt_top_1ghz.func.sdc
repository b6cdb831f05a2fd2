# Hot-page tracker top level, functional mode, 1 GHz grade
# Units are ps and fF.

# Core and register clocks
# Both waveforms start at 0, so every clk_axil edge falls on an even clk_core
# edge and the paths between the domains are timed over one clk_core period.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_axil -period 2000 [get_ports clk_axil]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_axil}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axil}]

# Scan shift is off in functional mode, so the clock gates pass only their
# functional enable and every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories inside the banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axil_outside [at_mean_arrival clk_axil]

# Access streams and core reset
set access_inputs [get_ports {acc0_* acc1_* rst_core_n}]
set_input_delay {*}$core_outside -max 400 $access_inputs
set_input_delay {*}$core_outside -min 0 $access_inputs

# Hot-page push
set_input_delay {*}$core_outside -max 500 [get_ports hot_ready]
set_input_delay {*}$core_outside -min 0 [get_ports hot_ready]
set hot_outputs [get_ports {hot_valid hot_page* hot_score*}]
set_output_delay {*}$core_outside -max 500 $hot_outputs
set_output_delay {*}$core_outside -min 0 $hot_outputs

# Lookup events
set_output_delay {*}$core_outside -max 500 [get_ports evt_lookup*]
set_output_delay {*}$core_outside -min 0 [get_ports evt_lookup*]

# AXI4-Lite slave and register reset
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_bready axil_arvalid axil_araddr* axil_rready rst_axil_n}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$axil_outside -max 1100 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 1100 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# Scan chains, 0 to 7 on clk_core and 8 on clk_axil
# The chains carry no data in this mode. Their ports take a nominal budget of
# 100 ps, so that every endpoint stays constrained, and shift mode holds them
# to the chain budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axil_outside -max 100 [get_ports {scan_in[8]}]
set_input_delay {*}$axil_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$axil_outside -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$axil_outside -min 0 [get_ports {scan_out[8]}]
