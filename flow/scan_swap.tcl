# ==============================================================================
# scan_swap.tcl    Swap flip-flops for scan flip-flops
# ==============================================================================

# Hooks are sourced inside a procedure, and the procedures below share these
global block scan_enable
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# DFFHQNxN to SDFHxN, scan enable connected
# ------------------------------------------------------------------------------
# SDFH has QN only, like DFFHQN, so the swap keeps every net. The masters differ
# in their pins, so each flip-flop is replaced by a new instance of the same name.
# SI stays open until the chains are stitched after global placement.
proc swap_for_scan {inst scan_master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $::block $scan_master $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $::scan_enable
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavor]} {
    swap_for_scan $inst [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    incr swapped
  } elseif {[$master isCore] && [$master isSequential] && ![string match ICG* $name]} {
    lappend refused "[$inst getName] ($name)"
  }
}

if {[llength $refused]} {
  utl::error FLW 902 "flip-flops without a scan twin: [join $refused {, }]"
}
utl::info FLW 903 "scan swap: $swapped flip-flops now SDFH"
