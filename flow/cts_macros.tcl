# ==============================================================================
# cts_macros.tcl    Take the SRAM clock pins off the tree builder
# ==============================================================================

# The tree builder puts the SRAMs on a short tree of their own, which clocks them
# far ahead of the registers that talk to them. Their clock pins are taken off
# here and hung on the register tree once it is built (cts_repair.tcl), one
# buffer above the leaves, so that they lead their registers by about 60 ps.
global rupa_macro_clocks
set rupa_macro_clocks {}

set_wire_rc -clock -layer M5

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend rupa_macro_clocks [list $inst [$net getName]]
  $pin disconnect
}
utl::info FLW 941 "[llength $rupa_macro_clocks] SRAM clock pins held back from the tree"
