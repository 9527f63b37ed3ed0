# ==============================================================================
# eco_timing.tcl    Timing of a routed database for the buffer ECO stage
# ==============================================================================
# Procedures shared by flow/eco_buffer.tcl and the session in which it times
# the database that it wrote. Run on its own, with RUPA_AFTER_DB,
# RUPA_AFTER_SPEF and RUPA_AFTER_FIGURES set, it loads that database and
# writes its figures as one line.

if {![info exists ::hold_target]} {
  set ::hold_target 8.0
}

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The design as the swap stage reads it: Liberty, database, the extraction
# into each corner by name, then the flow's constraints, so that the port
# budgets count from the routed mean clock arrival
proc load_routed {db spef} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db {*}[hier_options] $db
  source [file join $::env(RUPA_ROOT) flow layer_rc.tcl]
  read_parasitics $spef
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Worst setup slack, setup TNS, worst hold slack, hold TNS (ps), slew and
# capacitance violators, and hold endpoints under the target
proc figures {} {
  set ps [sta::time_sta_ui 1e-12]
  set hold_ends [find_timing_paths -path_delay min -slack_max [expr {$::hold_target * $ps}] \
    -group_path_count 100000 -endpoint_path_count 1]
  set hold_tns 0.0
  foreach path_end $hold_ends {
    set slack [get_property $path_end slack]
    if {$slack < 0} {
      set hold_tns [expr {$hold_tns + $slack}]
    }
  }
  set setup_tns 0.0
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set setup_tns [expr {$setup_tns + [get_property $path_end slack]}]
  }
  set worst_setup [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]
  set worst_hold  [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
  list [expr {$worst_setup / $ps}] [expr {$setup_tns / $ps}] [expr {$worst_hold / $ps}] \
    [expr {$hold_tns / $ps}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [llength $hold_ends]
}

if {[info exists ::env(RUPA_AFTER_FIGURES)] && ![info exists ::eco_buffer_stage]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_routed $::env(RUPA_AFTER_DB) $::env(RUPA_AFTER_SPEF)
  report_checks -path_delay min -group_path_count 5 -format end
  set handle [open $::env(RUPA_AFTER_FIGURES) w]
  puts $handle [figures]
  close $handle
}
