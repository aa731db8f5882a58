# Static IR estimate against the chip's bump array

# Standard cells take their typical-corner power at one activity on every net, and the SRAMs
# their assumed power. The estimate runs after the clock tree, because before it each clock gate
# carries its whole gated net alone and shows a hot spot that the tree spreads.
set activity 0.15
set macro_power {fakeram_256x128 4.0e-3 fakeram7_256x32 1.5e-3}
set supply 0.7
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "4_cts"}]

foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(SRAM_LIBS)] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {$stage == "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

set_power_activity -global -activity $activity
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power

# Bumps sit on a 50 um grid and neighbours alternate between VDD and VSS, so each rail has a
# bump every 50 um on the diagonals only. A bump is a 16 um pad on the M9 straps of its rail,
# and only bumps whose centre lies over the block count. Shifting the array by 50 um swaps the
# rails, so offsets of the first VDD bump from the die's lower left corner on a 25 um step up to
# 100 um in x and 50 um in y cover every alignment.
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set report [open $::env(REPORTS_DIR)/ir_bumps.txt w]
puts $report "x_offset y_offset net bumps worst_drop_pct"
set worst_case {0 0 VDD 0 0.0}

foreach x_offset {0 25 50 75} {
  foreach y_offset {0 25} {
    foreach net {VDD VSS} parity {0 1} volts [list $supply 0.0] {
      set file $::env(OBJECTS_DIR)/bumps_${net}_${x_offset}_${y_offset}.src
      set out [open $file w]
      set bumps 0
      for {set i -2} {$i * $bump_pitch < $width} {incr i} {
        for {set j -2} {$j * $bump_pitch < $height} {incr j} {
          if {($i + $j) % 2 != $parity} { continue }
          set x [expr {$x_offset + $i * $bump_pitch}]
          set y [expr {$y_offset + $j * $bump_pitch}]
          if {$x < 0 || $x > $width || $y < 0 || $y > $height} { continue }
          puts $out [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad_size $volts]
          incr bumps
        }
      }
      close $out

      set_pdnsim_net_voltage -net $net -voltage $volts
      set csv $::env(REPORTS_DIR)/ir_${net}_${x_offset}_${y_offset}.csv
      analyze_power_grid -net $net -vsrc $file -voltage_file $csv

      set in [open $csv]
      gets $in
      set worst 0.0
      while {[gets $in line] >= 0} {
        set voltage [lindex [split $line ,] 5]
        set worst [expr {max($worst, abs($voltage - $volts))}]
      }
      close $in
      set percent [expr {100 * $worst / $supply}]
      puts $report [format "%d %d %s %d %.2f" $x_offset $y_offset $net $bumps $percent]
      if {$percent > [lindex $worst_case 4]} {
        set worst_case [list $x_offset $y_offset $net $bumps $percent]
      }
    }
  }
}
close $report

puts [format "salu ir: worst drop %.2f%% on %s with %d bumps, first VDD bump at (%d, %d) um (%s)" \
  [lindex $worst_case 4] [lindex $worst_case 2] [lindex $worst_case 3] [lindex $worst_case 0] \
  [lindex $worst_case 1] $stage]
