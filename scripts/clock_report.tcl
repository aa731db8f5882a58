# Clock arrival and skew of salu by clock, port register group and SRAM

set window 37.0
set corners {slow fast typical}
set port_groups {
  lane clk {lane_*}
  sched clk {sched_*}
  axi aclk {axi_*}
}

define_corners {*}$corners
foreach corner $corners variable {SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES} {
  foreach lib $::env($variable) { read_liberty -corner $corner $lib }
}
foreach lib $::env(SRAM_LIBS) { read_liberty -corner typical $lib }
read_db $::env(CLOCK_REPORT_DB)
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# A routed layout brings its extracted parasitics; a placed one is estimated as the flow does.
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  foreach corner $corners { read_spef -corner $corner $::env(CLOCK_REPORT_SPEF) }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Rising-edge arrival at a pin, midway between early and late, as {corner picoseconds ...}
proc arrival {pin clock} {
  set times {}
  foreach corner $::corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend times $corner [expr {($early + $late) / 2}]
    }
  }
  return $times
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Registers of each clock, without SRAMs, clock gates and lockup latches
set registers {}
foreach clock {clk aclk tck} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_memory] || [get_property $inst is_clock_gate]} continue
    set times [arrival $pin $clock]
    if {[llength $times]} {
      dict set registers $clock [get_full_name $pin] $times
      set clock_pins([get_full_name $pin]) $pin
    }
  }
}

set failed 0
puts [format "%-8s %-8s %7s %9s %9s %9s %8s %10s" clock corner pins earliest mean latest skew slew_max]
foreach clock [dict keys $registers] {
  set pins [dict get $registers $clock]
  foreach corner $corners {
    set values [lmap {pin times} $pins { dict get $times $corner }]
    set slew 0.0
    foreach pin [dict keys $pins] {
      with_output_to_variable text [list report_slews -scenes $corner -digits 3 $clock_pins($pin)]
      foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] { set slew [expr {max($slew, $value)}] }
    }
    set average [mean $values]
    dict set means $clock $corner $average
    puts [format "%-8s %-8s %7d %9.1f %9.1f %9.1f %8.1f %10.1f" $clock $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] $average [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $slew]
  }
}

# Port registers: those that a port's input reaches, and those that start a path to one of its outputs
puts ""
puts [format "%-8s %-8s %7s %9s %9s %9s %8s" group corner pins low high window result]
foreach {group clock pattern} $port_groups {
  set ports [get_ports $pattern]
  set found {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      foreach pin [get_fanout -from $port -endpoints_only] {
        set clock_pin "[get_full_name [get_property $pin instance]]/CLK"
        if {[dict exists $registers $clock $clock_pin]} { dict set found $clock_pin 1 }
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $registers $clock $name]} { dict set found $name 1 }
      }
    }
  }
  foreach corner $corners {
    set offsets [lmap pin [dict keys $found] { expr {[dict get $registers $clock $pin $corner] - [dict get $means $clock $corner]} }]
    if {![llength $offsets]} {
      puts [format "%-8s %-8s %7d %9s %9s %9s %8s" $group $corner 0 - - $window FAIL]
      set failed 1
      continue
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set result [expr {max(abs($low), abs($high)) <= $window ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} { set failed 1 }
    puts [format "%-8s %-8s %7d %+9.1f %+9.1f %9.1f %8s" $group $corner [llength $offsets] $low $high $window $result]
  }
}

# SRAM clock pins against the mean of the clk registers
puts ""
puts [format "%-56s %-8s %9s %9s" sram corner arrival lead]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set times [arrival [get_pins "[$inst getName]/clk"] clk]
  foreach corner $corners {
    if {![dict exists $times $corner]} {
      puts [format "%-56s %-8s %9s %9s" $name $corner unclocked -]
      continue
    }
    set time [dict get $times $corner]
    puts [format "%-56s %-8s %9.1f %9.1f" $name $corner $time [expr {[dict get $means clk $corner] - $time}]]
  }
}

# aclk against clk at the registers between them
set launch {}
set capture {}
foreach {pin times} [dict get $registers aclk] {
  set data [lmap input [get_pins -of_objects [get_property $clock_pins($pin) instance]] {
    expr {[get_property $input name] eq "D" ? $input : [continue]}
  }]
  foreach start [get_fanin -to $data -startpoints_only] {
    set name [get_full_name $start]
    if {[dict exists $registers clk $name]} { dict set launch $name 1 }
  }
  foreach end [get_fanout -from $clock_pins($pin) -endpoints_only] {
    if {[get_property $end name] ne "D"} continue
    set name "[get_full_name [get_property $end instance]]/CLK"
    if {[dict exists $registers clk $name]} { dict set capture $name 1 }
  }
}
set crossing [dict merge $launch $capture]
puts ""
puts "aclk against clk at [dict size $crossing] clk registers that exchange data with aclk"
puts [format "%-8s %9s %9s %9s" corner aclk clk difference]
foreach corner $corners {
  set aclk_mean [dict get $means aclk $corner]
  set clk_mean [mean [lmap pin [dict keys $crossing] { dict get $registers clk $pin $corner }]]
  puts [format "%-8s %9.1f %9.1f %+9.1f" $corner $aclk_mean $clk_mean [expr {$aclk_mean - $clk_mean}]]
}

# Delay cells behind the aclk port, which scale with the corner unlike the wire of the clk tree
set delay_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match aclk_delay* [$inst getName]]} { lappend delay_outputs [get_pins "[$inst getName]/Y"] }
}
if {[llength $delay_outputs]} {
  puts ""
  puts [format "%-8s %7s %9s %9s" corner cells chain per_cell]
  foreach corner $corners {
    set chain [tcl::mathfunc::max {*}[lmap pin $delay_outputs { dict get [arrival $pin aclk] $corner }]]
    puts [format "%-8s %7d %9.1f %9.1f" $corner [llength $delay_outputs] $chain [expr {$chain / [llength $delay_outputs]}]]
  }
}

puts "clock report: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
