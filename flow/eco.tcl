# Post-route ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
file delete -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route.sdc

# The stage keeps its own thread count whatever the rest of the flow runs at, so that a rerun
# repeats it exactly.
set_thread_count $::env(SALU_ECO_THREADS)

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# Extracted parasitics, read for each corner as the final report does
proc salu_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slack at each corner, and limit violations
proc salu_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    dict set figures "$corner setup (ps)" [format %.1f [worst_slack -max -scene $corner]]
    dict set figures "$corner hold (ps)" [format %.1f [worst_slack -min -scene $corner]]
  }
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  dict set figures "fanout violations" [sta::max_fanout_violation_count]
  return $figures
}

# Master, location and orientation of every cell
proc salu_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Pins of every signal net
proc salu_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Before
salu_extract $::env(OBJECTS_DIR)/5_4_eco_before.spef
set before [salu_figures]
report_tns
report_wns
report_worst_slack -min

# Repair
# Fillers come out first to give the new cells room.
remove_fillers
set cells_before [salu_cells $block]
set nets_before [salu_nets $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SALU_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(SALU_ECO_HOLD_MARGIN) -verbose

# Legalize the new and changed cells
set locked {}
set cells_repaired [salu_cells $block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Changes
set cells_after [salu_cells $block]
set nets_after [salu_nets $block]
set resized {}
set added {}
set moved {}
set removed {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    lappend resized $name
  } elseif {[dict get $cells_before $name] ne $cell} {
    lappend moved $name
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set touched [lsort [dict keys $touched]]
set changed [expr {[llength $touched] + [llength $removed] > 0}]

# Reroute the touched nets
set violations 0
set antennas 0
if {$changed} {
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set route_args [list -output_drc $drc_report -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  file delete -force $drc_report
  detailed_route {*}$route_args
  if {![file exists $drc_report]} {
    error "salu eco: the router wrote no report $drc_report"
  }
  set in [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $in]]
  close $in
}
if {$changed && $violations == 0} {
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # After
  salu_extract $::env(OBJECTS_DIR)/5_4_eco_after.spef
  set after [salu_figures]
  report_tns
  report_wns
  report_worst_slack -min
} elseif {$changed} {
  set antennas -
  set after [dict map {item value} $before { string cat - }]
} else {
  set after $before
}

# Report
set out [open $report_file w]
puts $out "Post-route ECO of $::env(DESIGN_NAME) on 5_route_pre_eco.odb\n"
if {!$changed} {
  puts $out "The repair changed nothing, so the router did not run and 5_route.odb is the routed\
database as it came.\n"
} elseif {$violations > 0} {
  puts $out "The router left $violations violations (5_4_eco_drc.rpt), so the stage fails and the\
slack after it is not extracted.\n"
}
set counts [list "cells resized" [llength $resized] "cells added" [llength $added] \
  "cells removed" [llength $removed] "cells moved" [llength $moved] \
  "nets rerouted" [llength $touched] "router violations" $violations "antenna violations" $antennas]
foreach {item count} $counts {
  puts $out [format "%-24s %8s" $item $count]
  puts "salu eco: $item $count"
}
puts $out ""
puts $out [format "%-24s %8s %8s" "" before after]
dict for {item value} $before {
  puts $out [format "%-24s %8s %8s" $item $value [dict get $after $item]]
  puts "salu eco: $item [dict get $before $item] -> [dict get $after $item]"
}
if {[llength $resized] > 0} {
  puts $out "\nResized cells"
  foreach name $resized {
    puts $out "  $name [lindex [dict get $cells_before $name] 0] -> [lindex [dict get $cells_after $name] 0]"
  }
}
if {[llength $added] > 0} {
  puts $out "\nAdded cells"
  foreach name $added {
    puts $out "  $name [lindex [dict get $cells_after $name] 0]"
  }
}
if {[llength $removed] > 0} {
  puts $out "\nRemoved cells"
  foreach name $removed {
    puts $out "  $name [lindex [dict get $cells_before $name] 0]"
  }
}
close $out

# Output
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "salu eco: the router left $violations violations, see $drc_report"
}
if {$changed} {
  if {![design_is_routed]} {
    write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    error "salu eco: nets are left unrouted"
  }
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
} else {
  file copy -force $::env(RESULTS_DIR)/5_route_pre_eco.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_route_pre_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
}
