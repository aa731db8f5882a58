# Static IR estimate at placement

# Standard cells take their typical-corner power at one activity on every net, and the SRAMs
# their assumed power. There is no clock tree yet, so its buffers are missing from the figure.
set activity 0.15
set macro_power {fakeram_256x128 4.0e-3 fakeram7_256x32 1.5e-3}
set supply 0.7
set bump_pitch 50.0
set pad_size 16.0

foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(SRAM_LIBS)] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

set_power_activity -global -activity $activity
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power

# The chip's bump array feeds each rail every 50 um, VDD and VSS 25 um apart, through the M9
# straps under each pad.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
foreach net {VDD VSS} offset {0.0 25.0} volts [list $supply 0.0] {
  set file $::env(OBJECTS_DIR)/bumps_$net.src
  set out [open $file w]
  for {set x [expr {$bump_pitch / 4 + $offset}]} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_pitch / 4}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
      puts $out [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad_size $volts]
    }
  }
  close $out
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}

# Before the clock tree, each clock gate drives its whole gated net and so carries that net's
# switching power alone, which makes a hot spot that the tree will spread. Pins near a clock
# gate are therefore listed apart from the rest.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [lmap v [$inst getLocation] { ord::dbu_to_microns $v }] }
}
foreach net {VDD VSS} volts [list $supply 0.0] {
  set in [open $::env(REPORTS_DIR)/ir_$net.csv]
  gets $in
  set worst 0.0
  set worst_near_gate 0.0
  while {[gets $in line] >= 0} {
    lassign [split $line ,] name - - x y voltage
    set drop [expr {abs($voltage - $volts)}]
    set near 0
    foreach gate $gates {
      if {abs([lindex $gate 0] - $x) < 15 && abs([lindex $gate 1] - $y) < 15} { set near 1; break }
    }
    if {$near} {
      set worst_near_gate [expr {max($worst_near_gate, $drop)}]
    } else {
      set worst [expr {max($worst, $drop)}]
    }
  }
  close $in
  puts [format "salu ir: %s worst drop %.2f%% away from clock gates, %.2f%% within 15 um of one" \
    $net [expr {100 * $worst / $supply}] [expr {100 * $worst_near_gate / $supply}]]
}
