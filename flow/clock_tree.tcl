# Before the clock tree

# Clock wires are estimated on M5, where the tree is routed, instead of the platform's average.
set_wire_rc -clock -layer M5

# SRAM pairs and their clock gates
set block [ord::get_db_block]
set ::salu_sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal]} { set gate [$term getInst] }
  }
  dict lappend ::salu_sram_gates [$gate getName] [$inst getName]
}

# Each pair's gate stands between the pair's clock pins at the south end of the channel, so that
# the 50 fF of the two pins hang on a short wire. The gates stay there through the tree and repair.
dict for {name srams} $::salu_sram_gates {
  set x 0
  set y {}
  foreach sram $srams {
    set box [[[$block findInst $sram] findITerm clk] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $srams]}]
    lappend y [$box yMin]
  }
  set gate [$block findInst $name]
  $gate setLocation $x [tcl::mathfunc::min {*}$y]
  $gate setPlacementStatus PLACED
}
detailed_placement

# The SRAM clock pins leave the tree while it is built, and clock_repair.tcl hangs them back on
# their gate. Buffers between each gate and its registers make the tree start the gate early,
# which the SRAMs keep as their lead over the registers. The wire up to the registers gives part
# of the lead, so a gate whose registers lie within 80 um gets four buffers instead of two.
set lead_buffer BUFx4f_ASAP7_75t_L
dict for {name srams} $::salu_sram_gates {
  foreach sram $srams { [[$block findInst $sram] findITerm clk] disconnect }
  set gate [$block findInst $name]
  $gate setPlacementStatus LOCKED
  lassign [$gate getLocation] gate_x gate_y
  set x 0.0
  set y 0.0
  set loads [lsearch -all -inline -not [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
  foreach term $loads {
    lassign [[$term getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x / double([llength $loads])}]
    set y [expr {$y + $load_y / double([llength $loads])}]
  }
  set distance [ord::dbu_to_microns [expr {round(abs($x - $gate_x) + abs($y - $gate_y))}]]
  set location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
  foreach step [expr {$distance < 80 ? {1 2 3 4} : {1 2}}] {
    set net [[$gate findITerm GCLK] getNet]
    set_dont_touch [insert_buffer -buffer_cell $lead_buffer -net [get_nets [$net getName]] -location $location \
      -buffer_name sram_lead -net_name sram_lead]
  }
}
detailed_placement
puts "salu clocks: [dict size $::salu_sram_gates] SRAM clock gates at their pins, their SRAMs off the tree"
