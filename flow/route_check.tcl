# After global routing

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report $::env(REPORTS_DIR)/5_global_route_congestion.rpt

# Gcell edges over their derated capacity, each as {direction x1 y1 x2 y2 excess capacity nets},
# from an incremental pass that changes nothing. A pass that finds no edge over its capacity
# writes the markers of an earlier pass into its report, so those are dropped first.
proc salu_over_edges {report} {
  set block [ord::get_db_block]
  foreach category [$block getMarkerCategories] {
    if {[string match "Global route*" [$category getName]]} { odb::dbMarkerCategory_destroy $category }
  }
  file delete -force $report
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $report
  set edges {}
  if {![file exists $report]} { return $edges }
  set in [open $report]
  set text [read $in]
  close $in
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    if {![regexp {^\s*(Horizontal|Vertical) congestion} $entry -> direction]
        || ![regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $entry -> capacity usage excess]
        || ![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $entry -> x1 y1 x2 y2]} {
      error "salu route: unread congestion entry: $entry"
    }
    set nets [lmap source [regexp -all -inline {net:\S+} $entry] { string range $source 4 end }]
    lappend edges [list $direction $x1 $y1 $x2 $y2 $excess $capacity $nets]
  }
  return $edges
}

# Worst setup slack through a net's pins, in ps; a net that timing can't find comes last
proc salu_net_slack {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} { return -1e30 }
  set slack 1e30
  foreach pin [get_pins -quiet -of_objects $net] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
  }
  return $slack
}

proc salu_excess {edges} {
  set total 0
  foreach edge $edges { incr total [lindex $edge 5] }
  return $total
}

# Edges over the derated capacity
# The router ends its rounds once no edge is short of its raw tracks, and an edge can stay over
# its derated capacity. On each such edge a strip of obstruction takes away the raw tracks above
# the derated capacity and as many more as the edge is over, as many nets through it as it is
# over are routed again, those with the most setup slack first, and the strips are removed. Up to
# four rounds.
set layers [dict create Horizontal {M2 M4 M6} Vertical {M3 M5 M7}]
set edges [salu_over_edges $report]
set start [salu_excess $edges]
set obstructions [llength [$block getObstructions]]
for {set round 1} {$round <= 4 && [llength $edges] > 0} {incr round} {
  set strips {}
  set moved {}
  foreach edge $edges {
    lassign $edge direction x1 y1 x2 y2 excess capacity nets
    lassign [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }] left bottom right top

    # Nets whose guides run through the gcell in the edge's direction, with their slack
    set ranked {}
    foreach name $nets {
      set crosses 0
      foreach guide [[$block findNet $name] getGuides] {
        if {[[$guide getLayer] getName] ni [dict get $layers $direction]} continue
        set box [$guide getBox]
        if {$direction eq "Horizontal"} {
          if {[$box yMin] > $bottom || [$box yMax] < $top || [$box xMin] > $left || [$box xMax] < $right} continue
          if {[$box xMin] < $left || [$box xMax] > $right} { set crosses 1 }
        } else {
          if {[$box xMin] > $left || [$box xMax] < $right || [$box yMin] > $bottom || [$box yMax] < $top} continue
          if {[$box yMin] < $bottom || [$box yMax] > $top} { set crosses 1 }
        }
      }
      if {$crosses} { lappend ranked [list $name [salu_net_slack $name]] }
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    lappend moved {*}[lmap item [lrange $ranked 0 [expr {$excess - 1}]] { lindex $item 0 }]
    puts "salu route: $direction edge at ($x1, $y1) um over by $excess, [llength $ranked] nets through it"

    # The derate is 25% on every layer, so the raw tracks are about capacity / 0.75.
    set share [expr {0.25 + ($excess + 0.5) / ($capacity / 0.75)}]
    foreach name [dict get $layers $direction] {
      if {$direction eq "Horizontal"} {
        set edge_box [list $left $bottom $right [expr {$bottom + round($share * ($top - $bottom))}]]
      } else {
        set edge_box [list $left $bottom [expr {$left + round($share * ($right - $left))}] $top]
      }
      lappend strips [odb::dbObstruction_create $block [$tech findLayer $name] {*}$edge_box]
    }
  }
  set moved [lsort -unique $moved]

  # A net is routed again when one of its pins is connected anew.
  global_route -start_incremental
  foreach name $moved {
    set net [$block findNet $name]
    set term [lindex [$net getITerms] end]
    $term disconnect
    $term connect $net
  }
  global_route -end_incremental
  foreach strip $strips { odb::dbObstruction_destroy $strip }

  set edges [salu_over_edges $report]
  puts "salu route: round $round, routed again: $moved; [salu_excess $edges] tracks over the derated capacity"
}
if {[llength [$block getObstructions]] != $obstructions} {
  error "salu route: obstructions left behind by the repair of the edges over capacity"
}
write_guides $::env(RESULTS_DIR)/route.guide

# Congestion as the global router leaves it, for the congestion map
set overflow [salu_excess $edges]
if {![file exists $report]} {
  # The router writes the report only when some edge is over its capacity.
  set out [open $report w]
  puts $out "# no gcell edge over its derated capacity"
  close $out
}

# Detailed routing starts only where setup is nearly met, because it will not make up a larger
# miss. A failed check keeps the database for a look at the paths.
estimate_parasitics -global_routing
set slack [worst_slack -max]
puts [format "salu route: %d tracks over the derated capacity (%d before the repair), setup slack %.1f ps" \
  $overflow $start $slack]
if {$slack < $::env(SALU_GRT_SETUP_LIMIT)} {
  write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "salu route: setup slack $slack ps after global routing is below $::env(SALU_GRT_SETUP_LIMIT) ps"
}
