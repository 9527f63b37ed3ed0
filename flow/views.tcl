# ==============================================================================
# views.tcl    Hand-off timing model, abstract and constraints of rupa
# ==============================================================================

# One corner per session: with several corners loaded, the fast model takes the
# slow clock-to-output, which would hide hold misses at the chip.
set corner [string toupper $::env(RUPA_CORNER)]
set label  [string tolower $corner]
set views  $::env(RUPA_VIEWS)
set work   $::env(RUPA_VIEWS_WORK)
set root   $::env(RUPA_ROOT)
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------
# The kit holds a later second SIMPLE_RVT library at FF. The first release is
# the one that the other corners and sign-off use.
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $nldm/$macro.lib
}

read_db $::env(RUPA_BUILD)/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [format %.4f [expr {$value / double($::dbu)}]] }

# Bus bits gathered into one declaration each, in the order first seen
proc declarations {names directions} {
  set order {}
  foreach name $names direction $directions {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      if {![dict exists $order $base]} { dict set order $base [list $direction $index $index] }
      lassign [dict get $order $base] direction low high
      dict set order $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
    } else {
      dict set order $name [list $direction {} {}]
    }
  }
  set lines {}
  dict for {base entry} $order {
    lassign $entry direction low high
    if {$low eq ""} {
      lappend lines " $direction $base;"
    } else {
      lappend lines " $direction \[$high:$low\] $base;"
    }
  }
  return [list [dict keys $order] $lines]
}

proc module_text {name names directions} {
  lassign [declarations $names $directions] ports lines
  return "module $name ([join $ports {, }]);\n[join $lines \n]\nendmodule\n"
}

# ------------------------------------------------------------------------------
# Abstract, port module, SRAM black boxes and database facts (once, at SS)
# ------------------------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $work/rupa.abstract.lef

  set facts [open $work/database.tsv w]
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    puts $facts "die\t[um [$point getX]]\t[um [$point getY]]"
  }

  set names {}
  set directions {}
  foreach bterm [$block getBTerms] {
    set direction [string tolower [$bterm getIoType]]
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
      lappend directions $direction
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $facts "port\t[$bterm getName]\t$direction\t[$bterm getSigType]\t[[$box getTechLayer] getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
      }
    }
  }
  set order [lsort -dictionary -indices $names]
  set sorted_names {}
  set sorted_directions {}
  foreach i $order {
    lappend sorted_names [lindex $names $i]
    lappend sorted_directions [lindex $directions $i]
  }
  set module [open $views/rupa_ports.v w]
  puts $module "// rupa_ports.v    Port list of the hard macro rupa, written by flow/views.tcl\n"
  puts $module "(* blackbox *)"
  puts -nonewline $module [module_text rupa $sorted_names $sorted_directions]
  close $module

  # Every instance with its master, the master's type and each pin's net
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set macros [$master getName] $master }
    set line "inst\t[$inst getName]\t[$master getName]\t[$master getType]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        append line "\t[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    puts $facts $line
  }

  set blackboxes [open $work/sram_blackboxes.v w]
  puts $blackboxes "// rupa.v    Netlist of the hard macro rupa from the final database\n"
  puts $blackboxes "// Written by flow/views.tcl and make views. The kit's SRAM macros stand as"
  puts $blackboxes "// black boxes, which timing tools replace by their Liberty views.\n"
  dict for {name master} $macros {
    set pins {}
    set pin_directions {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      lappend pins [$mterm getName]
      lappend pin_directions [string tolower [$mterm getIoType]]
      puts $facts "macro_pin\t$name\t[$mterm getName]\t[string tolower [$mterm getIoType]]"
    }
    puts $blackboxes "(* blackbox *)"
    puts $blackboxes [module_text $name $pins $pin_directions]
  }
  close $blackboxes
  close $facts
}

# ------------------------------------------------------------------------------
# Parasitics from sign-off's extraction
# ------------------------------------------------------------------------------
# Sign-off extracts from its own flat copy of the database, in which the clock
# tree's nets and buffers lose the escape before their slash
# (clknet_leaf_1_u_fft\/engine_clock). They are renamed here to match, or the
# clock tree would be timed without its wires.
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string first "\\/" $name] >= 0} {
    if {![$object rename [string map {"\\/" "/"} $name]]} {
      error "views: $name cannot be renamed to match the parasitics"
    }
    incr renamed
  }
}
utl::info FLW 970 "$renamed names matched to the parasitics"

set spef $::env(RUPA_PARASITICS)/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Only drivers without a load (dummy clock loads, unused SRAM outputs) may lack
# parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Found *" $pin]} continue
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend unannotated $pin
  } elseif {[set net [$iterm getNet]] ne "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unannotated $pin
  }
}
if {[llength $unannotated]} {
  error "views: [llength $unannotated] drivers without parasitics, [lrange $unannotated 0 4]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The model is written without a driver on the ports, whose delay would
# otherwise count into every arc from clk.
set ::clock_tree_built 1
set ::rupa_views 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set reference [lindex [split [lindex [array names ::clock_arrival::chosen clk,*] 0] ,] 1]

# scan_en is left free so that it and the scan ports get their arcs. The chip
# holds it in each mode.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
set model $views/rupa_$label.lib
write_timing_model -library_name rupa_$label -cell_name rupa $model

# The model's area is the sum of the cells. The chip needs the L instead, which
# is what the block occupies.
set die_points [[$block getDieAreaPolygon] getPoints]
set area 0.0
set count [$die_points size]
for {set i 0} {$i < $count} {incr i} {
  set a [$die_points get $i]
  set b [$die_points get [expr {($i + 1) % $count}]]
  set area [expr {$area + ([$a getX] * double([$b getY]) - [$b getX] * double([$a getY])) / 2.0}]
}
set area [format %.3f [expr {abs($area) / double($dbu) / double($dbu)}]]

set channel [open $model r]
set text [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature
set voltage     [format %.2f $voltage]
set temperature [format %.0f $temperature]
set caveat "SRAM timing rests on a typical-only macro model, so arcs through the SRAM macros are estimates"
set header "/*\n * rupa_$label.lib    Timing model of rupa at $corner ($voltage V, $temperature C)\n *\n"
append header " * Written by flow/views.tcl from the routed block in the func mode, with\n"
append header " * scan_en free so that the scan ports have arcs. Every arc counts from the clk\n"
append header " * pin and includes the clock tree's insertion delay. The area is the L outline.\n"
append header " * $caveat\n * (the kit's fakeram macros, timed with a 10% derate).\n */\n"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$caveat\";" text]} {
  error "views: no comment attribute in $model"
}
if {![regsub {(cell \("rupa"\) \{\s*area\s*:)\s*[0-9.]+} $text "\\1 $area;" text]} {
  error "views: no area attribute in $model"
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern [format {pin\("%s"\) \{[^\}]*\}} $supply]
  set replacement [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $supply $supply $type]
  if {![regsub $pattern $text $replacement text]} {
    error "views: no supply pin $supply in $model"
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.00);" text

set channel [open $model w]
puts -nonewline $channel "$header$text"
close $channel

# ------------------------------------------------------------------------------
# Insertion delay and port reports
# ------------------------------------------------------------------------------
# The model carries no derate, so the reports that check it are made without
# the OCV and SRAM derates.
unset_timing_derate

set facts [open $work/timing_$label.tsv w]
puts $facts "insertion\t[format %.3f [mean_clock_arrival clk]]"
puts $facts "reference\t$reference"
set rising [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen(clk,$reference) vertices] 0] rise 1]
puts $facts "reference_arrival\t[format %.3f [sta::time_sta_ui [lindex [dict values [dict get $rising clk]] 0]]]"

set reports $work/ports_$label.rpt
close [open $reports w]
foreach bterm [$block getBTerms] {
  set name      [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {$name eq "clk" || $direction ni {input output}} continue
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set checks [list setup -${edge}_from max hold -${edge}_from min]
    } else {
      set checks [list late -${edge}_to max early -${edge}_to min]
    }
    foreach {kind option delay} $checks {
      set channel [open $reports a]
      puts $channel "### $name $kind $edge"
      close $channel
      report_checks $option [get_ports $name] -path_delay $delay -format full -digits 3 >> $reports
    }
  }
}

# Sign-off drives clk through the modelled port driver, which the model leaves
# out. With it the mean arrival must be sign-off's.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
puts $facts "insertion_driven\t[format %.3f [mean_clock_arrival clk]]"
close $facts

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# Delay from the scan_en pin to every SE pin of the scan flip-flops and clock
# gates, without derates. An input delay with no reference pin starts at 0.
set enables 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && [set iterm [$inst findITerm SE]] ne "NULL"
      && [$iterm getNet] ne "NULL"} {
    incr enables
  }
}
set_input_delay 0 -clock clk [get_ports scan_en]

set tree [open $work/scan_enable_$label.tsv w]
puts $tree "enables\t$enables"
foreach delay {max min} {
  sta::redirect_string_begin
  report_checks -from [get_ports scan_en] -path_delay $delay -format end -digits 3 \
    -group_path_count [expr {2 * $enables}] -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set arrivals {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
      if {![string match */SE $pin]} {
        error "views: scan_en reaches a pin other than SE: $line"
      }
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  if {[llength $arrivals] != $enables} {
    error "views: scan_en reaches [llength $arrivals] SE pins at $delay, the database has $enables"
  }
  puts $tree "${delay}_paths\t[llength $arrivals]"
  puts $tree "${delay}_shortest\t[lindex $arrivals 0]"
  puts $tree "${delay}_longest\t[lindex $arrivals end]"
}
close $tree

# ------------------------------------------------------------------------------
# Constraints at the block's boundary (once, at SS)
# ------------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# which the signoff helper finds in the session. The hand-off files name that
# register, so they read without the helper.
if {$corner eq "SS"} {
  foreach mode {func shift} {
    set channel [open $root/constraints/$mode.sdc r]
    set text [read $channel]
    close $channel
    set found 0
    incr found [regsub {# =+\n# \S+\.sdc\s+([^\n]*)\n# =+\n} $text \
      "# [string repeat = 78]\n# rupa_$mode.sdc    \\1, hand-off\n# [string repeat = 78]\n\n# Written by flow/views.tcl from constraints/$mode.sdc.\n" text]
    incr found [regsub {source /opt/signoff/sdc.tcl\n} $text {} text]
    incr found [regsub {set outside \[at_mean_arrival clk\]} $text \
      "# Budgets count from the register nearest the mean clock arrival at SS\nset outside \[list -clock clk -reference_pin \[get_pins {$reference}\]\]" text]
    if {$found != 3} {
      error "views: constraints/$mode.sdc no longer has the banner, helper and budget reference that the hand-off replaces"
    }
    set channel [open $views/rupa_$mode.sdc w]
    puts -nonewline $channel $text
    close $channel
  }
}
