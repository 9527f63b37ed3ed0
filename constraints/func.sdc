# ==============================================================================
# func.sdc    Functional mode, clk at 1.2 GHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift is off in this mode, which also holds every clock gate's test enable low.
set_case_analysis 0 [get_ports scan_en]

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
# The hand-off timing views are written without the driver (flow/views.tcl).
if {![info exists ::rupa_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Input stream (s_axis, from the resampler)
# ------------------------------------------------------------------------------
set s_axis_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -max 330 $s_axis_inputs
set_input_delay  {*}$outside -min 0   $s_axis_inputs
set_output_delay {*}$outside -max 330 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
# Output stream (m_axis, to the capture controller)
# ------------------------------------------------------------------------------
set m_axis_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 300 $m_axis_outputs
set_output_delay {*}$outside -min 0   $m_axis_outputs
set_input_delay  {*}$outside -max 300 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0   [get_ports m_axis_tready]

# ------------------------------------------------------------------------------
# Reset and test ports, half a period
# ------------------------------------------------------------------------------
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 416.7 $test_inputs
set_input_delay  {*}$outside -min 0     $test_inputs
set_output_delay {*}$outside -max 416.7 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0     [get_ports {scan_out[*]}]
