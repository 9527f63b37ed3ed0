# ==============================================================================
# final.tcl    Final database, DEF, netlist and parasitics of rupa
# ==============================================================================

# The flow's own final report stops on the L outline: it deletes every routing
# obstruction before it writes the DEF, and those that the polygon die creates
# over the notch are system obstructions that cannot be deleted (ODB-1111).
# This script writes the same views and keeps the system obstructions.
set results $::env(RUPA_RESULTS)
set nldm    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach lib [lsort [glob $nldm/asap7sc7p5t_*_SS_nldm_2*.lib*]] {
  if {![string match *SRAM* $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $nldm/$macro.lib
}

# Fillers, decaps and taps stay out of the netlist
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

read_db $::env(RUPA_FINAL_INPUT)
global_connect

# Verilog allows no net with the name of an instance. The SRAM clock buffers
# of runs r10 to r17 had the names of their output nets.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 955 "$renamed nets renamed apart from instances of the same name"
write_db $results/6_final.odb

# Obstructions that the flow placed, not those of the outline
set kept 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    incr kept
  } else {
    odb::dbObstruction_destroy $obstruction
  }
}
utl::info FLW 950 "$kept outline obstructions kept in the DEF"

write_def $results/6_final.def
write_verilog -remove_cells [physical_only_masters] $results/6_final.v

# Parasitics from the kit's extraction rules, one corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/6_final.spef
