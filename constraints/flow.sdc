# ==============================================================================
# flow.sdc    Implementation constraints, both modes in one
# ==============================================================================

source [file join $::env(RUPA_ROOT) constraints func.sdc]

# scan_en is left free during implementation, so that repair also sees the shift
# paths into SI and fixes their hold. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en only changes under the 5 ns shift clock, so its paths to every scan
# enable get four functional cycles here, close to their shift-mode budget.
# Without this the flow buffers a 14,600-pin net for a budget that no mode has.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold  -from [get_ports scan_en]
