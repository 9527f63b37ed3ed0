# ==============================================================================
# shift.sdc    Scan shift mode, clk at 200 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# scan_en is left free, so that its tree to the scan flip-flops and the clock
# gates' test enables is timed against the shift budget below.

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM macros come with a typical view only, so their delays carry a wider margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Every port, 2.0 ns
# ------------------------------------------------------------------------------
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  {*}$outside -max 2000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
