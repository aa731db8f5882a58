# After the clock tree

set block [ord::get_db_block]
set sram_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L

# Clock arrival at the slow corner, midway between early and late, in ps
proc salu_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "salu clocks: no rising $clock edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc salu_mean_arrival {pins clock} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [salu_arrival $pin $clock]}] }
  expr {$total / [llength $pins]}
}

# Register clock pins of a clock, without SRAMs and clock gates
proc salu_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_memory] || [get_property $inst is_clock_gate]} continue
    lappend pins $pin
  }
  return $pins
}

# SRAM clocks
# Each pair gets a buffer at its gate. Delay buffers go in front of it until the pair's clock
# leads the mean register arrival by about 60 ps at SS.
set target_lead 60.0
estimate_parasitics -placement
set register_mean [salu_mean_arrival [salu_register_pins clk] clk]
dict for {name srams} $::salu_sram_gates {
  set gate [$block findInst $name]
  set location [lmap value [$gate getLocation] { ord::dbu_to_microns $value }]
  set gated [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach sram $srams {
    [[$block findInst $sram] findITerm clk] connect $gated
    lappend pins [get_pins "$sram/clk"]
  }
  set driver [insert_buffer -buffer_cell $sram_buffer -load_pins $pins -location $location \
    -buffer_name sram_clock -net_name sram_clock]
  estimate_parasitics -placement
  set lead [expr {$register_mean - [salu_mean_arrival $pins clk]}]
  set delays {}
  while {$lead > $target_lead + 8.0 && [llength $delays] < 8} {
    set delay [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [get_full_name $driver]/A] \
      -location $location -buffer_name sram_clock_delay -net_name sram_clock_delay]
    lappend delays $delay
    estimate_parasitics -placement
    set lead [expr {$register_mean - [salu_mean_arrival $pins clk]}]
  }
  set_dont_touch [concat $driver $delays]
  puts [format "salu clocks: %s leads the registers by %.1f ps with %d delay buffers" $name $lead [llength $delays]]
}

# aclk
# The clk registers that exchange data with aclk registers set the aclk tree's target, and delay
# buffers behind the aclk port bring the aclk registers there.
set aclk_pins [salu_register_pins aclk]
set crossing {}
foreach pin $aclk_pins {
  set inst [get_property $pin instance]
  foreach end [get_fanout -from $pin -endpoints_only] {
    if {[get_property $end name] eq "D"} { lappend crossing [get_property $end instance] }
  }
  foreach input [get_pins -of_objects $inst] {
    if {[get_property $input name] ne "D"} continue
    foreach start [get_fanin -to $input -startpoints_only] { lappend crossing [get_property $start instance] }
  }
}
set crossing_pins {}
foreach pin [salu_register_pins clk] {
  if {[get_property $pin instance] in $crossing} { lappend crossing_pins $pin }
}
set target [salu_mean_arrival $crossing_pins clk]
set aclk_net [get_nets -of_objects [get_ports aclk]]
set box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
set late [expr {$target - [salu_mean_arrival $aclk_pins aclk]}]
set delays {}
while {$late > 8.0 && [llength $delays] < 24} {
  lappend delays [insert_buffer -buffer_cell $delay_buffer -net $aclk_net -location $location \
    -buffer_name aclk_delay -net_name aclk_delay]
  estimate_parasitics -placement
  set late [expr {$target - [salu_mean_arrival $aclk_pins aclk]}]
}
set_dont_touch $delays
puts [format "salu clocks: aclk registers %+.1f ps from the %d clk registers they exchange data with, %d delay buffers" \
  [expr {-$late}] [llength $crossing_pins] [llength $delays]]
detailed_placement

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
source $::env(SALU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
