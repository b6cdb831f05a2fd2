# Bank partition, functional mode, 1 GHz grade
# Units are ps and fF.

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan shift is off in functional mode, so the clock gates pass only their
# functional enable and every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]

# Port environment
set bank_inputs [all_inputs]
set bank_data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $bank_inputs
set_load 5 [all_outputs]

# Partition budgets against the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Access, command and scan inputs
set_input_delay {*}$outside -max 450 $bank_data_inputs
set_input_delay {*}$outside -min 30 $bank_data_inputs

# Response, hot list, event and scan outputs
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
