# ==============================================================================
# views.tcl    Hand-off timing view and abstract of rupa
# ==============================================================================

# One corner per session: with both loaded, the fast model takes the slow
# clock-to-output, which hides hold misses at the top.
set corner $::env(RUPA_CORNER)
set build  $::env(RUPA_BUILD)
set views  $::env(RUPA_VIEWS)
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach lib [lsort [glob $nldm/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $nldm/$macro.lib
}

read_db   $build/final.odb
read_spef $build/final.spef

# The model is written without a driver on the ports, whose delay the model
# would otherwise count into every arc from clk.
set ::clock_tree_built 1
set ::rupa_views 1
read_sdc [file join $::env(RUPA_ROOT) constraints func.sdc]
set_propagated_clock [all_clocks]

write_timing_model -library_name rupa_[string tolower $corner] $views/rupa_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rupa.lef
}
