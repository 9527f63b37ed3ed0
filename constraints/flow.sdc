# ==============================================================================
# flow.sdc    Implementation constraints, both modes in one
# ==============================================================================

source [file join $::env(RUPA_ROOT) constraints func.sdc]

# scan_en is left free during implementation, so that repair also sees the shift
# paths into SI and fixes their hold. Sign-off holds it at 0 in the func mode.
unset_case_analysis [get_ports scan_en]

# scan_en is timed in the shift mode alone, at 2.0 ns outside in a 5.0 ns
# period. Six functional cycles with the same input delay give the flow that
# budget, and the hold check stays at the launch edge.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_multicycle_path 6 -setup -from [get_ports scan_en]
set_multicycle_path 5 -hold  -from [get_ports scan_en]
