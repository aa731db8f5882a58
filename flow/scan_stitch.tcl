# Scan stitch after global placement
source [file join [file dirname [info script]] scan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set scan_clocks {clk aclk}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc salu_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock, with their places and the clock gate (or port) that drives their clock
# pin. The tree is not built yet, so that driver is the root of the flop's subtree.
proc salu_clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [[$term getInst] getName] }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [salu_clock_root [$inst findITerm CLK]]
  if {$clock ni $scan_clocks} { error "salu scan: [$inst getName] is clocked by '$clock'" }
  dict lappend flops $clock [list {*}[salu_centre $inst] $inst [salu_clock_driver $inst]]
}

# Places are ranked on a serpentine over strips about two scan flops wide, west to east, south
# to north in even strips and back in odd ones. The chains are stitched after placement, and in
# strips as wide as a chain's share of the die each step jumped sideways across the strip, which
# put most of the scan wire on the horizontal layers, in the crowded band above the SRAMs too.
# In narrow strips the steps run north and south on the vertical layers. Flops behind one clock
# gate are stitched in a row, in that rank, because each gate's branch of the tree arrives at its
# own time and a shift path between branches needs hold buffers. Gates follow each other in the
# rank of their flops' centre, first those of clk and then those of aclk. The order is cut into
# chains of equal length, so only one chain passes from clk to aclk.
set die [$block getDieArea]
set flop_width [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]
set strip_count [expr {int(round(([$die xMax] - [$die xMin]) / (2.0 * $flop_width)))}]
set strip_width [expr {([$die xMax] - [$die xMin]) / double($strip_count)}]

# Hooks run inside a procedure, so the strip geometry goes to the global namespace for salu_rank.
set ::salu_strips [list [$die xMin] [$die yMin] [expr {[$die yMax] - [$die yMin]}] $strip_width $strip_count]

proc salu_rank {x y} {
  lassign $::salu_strips x_min y_min height strip_width count
  set strip [expr {min($count - 1, int(($x - $x_min) / $strip_width))}]
  set along [expr {$y - $y_min}]
  if {$strip % 2} { set along [expr {$height - $along}] }
  return [expr {$strip * double($height) + $along}]
}

set order {}
foreach clock $scan_clocks {
  if {![dict exists $flops $clock]} continue
  set groups {}
  foreach flop [dict get $flops $clock] {
    lassign $flop x y inst driver
    dict lappend groups $driver [list [salu_rank $x $y] $inst $x $y]
  }
  set ranked {}
  dict for {driver members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 2]}]
      set y [expr {$y + [lindex $member 3]}]
    }
    set count [llength $members]
    lappend ranked [list [salu_rank [expr {$x / $count}] [expr {$y / $count}]] $members]
  }
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lsort -real -index 0 [lindex $group 1]] {
      lappend order [list $clock [lindex $member 1]]
    }
  }
  puts "salu scan: [dict size $groups] clock subtrees of $clock"
}

# A chain must not end on the first stage of a synchronizer, whose data come from a flop of
# another clock.
proc salu_first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    if {[$driver findITerm CLK] ne "NULL" && [salu_clock_root [$driver findITerm CLK]] ne $clock} { return 1 }
  }
  return 0
}

proc salu_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc salu_place_near {inst other} {
  set box [$other getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# A port buffer goes inside the core next to its pin, so that the long wire to the chain lies
# behind the buffer, where repair can buffer it.
proc salu_place_at_port {inst port} {
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set total [llength $order]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $order $first $last]
  lassign [lindex $members end] clock tail
  if {[salu_first_stage $tail $clock]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  # scan_in through its buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$port getNet]
  if {$in_net eq "NULL"} {
    set in_net [salu_new_net "scan_in\[$chain\]"]
    $port connect $in_net
  }
  set head_inst [lindex $members 0 1]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  $in_net setDoNotTouch 1
  set previous_net [salu_new_net "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous_net
  salu_place_at_port $buffer $port
  set previous_clock [lindex $members 0 0]
  set previous_inst $head_inst

  # Flops join QN to SI, so each chain inverts at every flop. A lockup latch on the clock
  # of the flop before it sits wherever the chain changes clock.
  foreach member $members {
    lassign $member clock inst
    if {$clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [salu_new_net "scan_lockup_net_$lockups"]
      [$latch findITerm Q] connect $previous_net
      salu_place_near $latch $previous_inst
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_clock $clock
    set previous_inst $inst
  }

  # scan_out through its buffer, in place of the tie cell that the netlist left on the port
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  foreach term [$out_net getITerms] {
    if {![$term isOutputSignal]} continue
    set tie [$term getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} { error "salu scan: [$port getName] is driven by [$tie getName]" }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  $out_net setDoNotTouch 1
  salu_place_at_port $buffer $port
  puts "salu scan: chain $chain holds [llength $members] flops"
}

global_connect
puts "salu scan: $total flops in $chain_count chains, $lockups lockup latches"
