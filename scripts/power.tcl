# Standard-cell power of the routed salu over one activity window, at the typical corner

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# Activity
set out $::env(POWER_OUT)
file mkdir $out
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $out/annotation.txt

# Groups, then every instance
report_power -digits 4 > $out/groups.txt
report_power -digits 4 -format json > $out/groups.json
report_power -digits 4 -instances [get_cells *] -format json > $out/instances.json

# Class of each instance as the groups count it. A cell that drives a clock net belongs to the
# clock network.
set classes [open $out/cells.tsv w]
foreach cell [get_cells *] {
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set clocked 1
    }
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set class macro
  } elseif {$clocked} {
    set class clock
  } elseif {[get_property $cell is_sequential]} {
    set class sequential
  } else {
    set class combinational
  }
  puts $classes "[get_full_name $cell]\t[get_property $cell ref_name]\t$class"
}
close $classes
puts "power written to $out"
