# After detailed routing

# A violation that the router leaves where a cluster of many-input cells has more pins than
# the tracks over them can reach is cleared by moving those cells apart. The cells under each
# violation get free sites on both sides and are legalized with every other cell held, and
# their nets are routed again. Up to three rounds.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set dbu [$block getDbUnitsPerMicron]

proc salu_violations {report} {
  set boxes {}
  if {![file exists $report]} { error "salu route repair: the router wrote no report $report" }
  set in [open $report]
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $in]] {
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  close $in
  return $boxes
}

# The router's own arguments, as the stage gave them
set route_args [list -output_drc $report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

set margin [expr {round(0.3 * $dbu)}]
for {set round 1} {$round <= 3} {incr round} {
  set violations [salu_violations $report]
  if {[llength $violations] == 0} break

  # Standard cells under the violations
  set targets {}
  foreach box $violations {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
      set bbox [$inst getBBox]
      if {[$bbox xMax] < $x1 - $margin || [$bbox xMin] > $x2 + $margin} continue
      if {[$bbox yMax] < $y1 - $margin || [$bbox yMin] > $y2 + $margin} continue
      dict set targets [$inst getName] $inst
    }
  }
  puts "salu route repair: round $round, [llength $violations] violations, [dict size $targets] cells moved apart"
  if {[dict size $targets] == 0} break

  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $targets [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -instances [dict keys $targets] -left 2 -right 2
  detailed_placement
  set_placement_padding -instances [dict keys $targets] -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  dict for {name inst} $targets {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
set left [llength [salu_violations $report]]
puts "salu route repair: $left violations left"
