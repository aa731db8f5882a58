# Hold buffers of the routed layout by the kind of path they serve

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach lib $::env($variable) { read_liberty -corner $corner $lib }
}
read_db $::env(HOLD_CLASSES_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The parasitics come before the constraints, so that the port budgets count from the mean
# arrival of the routed tree.
foreach corner $corners { read_spef -corner $corner $::env(HOLD_CLASSES_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(HOLD_CLASSES_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# A port path starts from the register that its clock's budget counts from, as the constraints
# chose it.
foreach clock {clk aclk tck} {
  set reference($clock) [lindex [at_mean_arrival $clock] end]
}

# Repair names its hold buffers hold<N>.
set buffers [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
puts "hold buffers: [llength $buffers]"

# Clock gate at the root of the subtree that clocks an instance, or the clock port for an
# ungated register; buffers and inverters of the tree are passed through.
proc subtree {inst} {
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} { set term [$inst findITerm clk] }
  if {$term eq "NULL"} { return "" }
  set seen {}
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} { return "" }
    set name [$net getName]
    if {[info exists ::subtrees($name)]} { set root $::subtrees($name); break }
    lappend seen $name
    if {[llength [$net getBTerms]]} { set root "port [[lindex [$net getBTerms] 0] getName]"; break }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { set root ""; break }
    if {[string match ICG* [[$driver getMaster] getName]]} { set root [$driver getName]; break }
    set inputs [lmap other [$driver getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
    if {[llength $inputs] != 1} { set root [$driver getName]; break }
    set term [lindex $inputs 0]
  }
  foreach name $seen { set ::subtrees($name) $root }
  return $root
}

# Rising-edge clock arrival at the fast corner as {early late}, cached by pin
proc arrival {pin clock} {
  set name [get_full_name $pin]
  if {![info exists ::arrivals($name)]} {
    set ::arrivals($name) {}
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set ::arrivals($name) [list $early $late]
    }
  }
  return $::arrivals($name)
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet "[get_full_name $inst]/$name"]
    if {[llength $pin]} { return $pin }
  }
  return ""
}

proc class_of {start_pin end_pin start_clock end_clock} {
  set start_port [get_property $start_pin is_port]
  set end_port [get_property $end_pin is_port]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  set start_inst [expr {$start_port ? "" : [get_property $start_pin instance]}]
  set end_inst [expr {$end_port ? "" : [get_property $end_pin instance]}]
  set end_leaf [expr {$end_port ? "" : [get_property $end_pin name]}]

  if {$end_inst ne "" && [get_property $end_inst is_memory]} { return "into SRAM pins" }
  if {"tck" in [list $start_clock $end_clock]} { return "tck" }
  if {[string match scan_in* $start_name] || [string match scan_out* $end_name]
      || [string match scan_lockup* $start_name] || [string match scan_lockup* $end_name]} {
    return "scan chain ends"
  }
  if {$end_leaf eq "SI"} {
    if {$start_inst eq ""} { return "scan chain ends" }
    set start_root [subtree [$::block findInst [get_full_name $start_inst]]]
    set end_root [subtree [$::block findInst [get_full_name $end_inst]]]
    return [expr {$start_root eq $end_root ? "scan shift within a subtree" : "scan shift across subtrees"}]
  }
  if {$end_leaf eq "SE" || $start_name in {scan_en scan_mode}} { return "scan enable and mode" }
  if {$start_clock ne $end_clock} { return "$start_clock to $end_clock" }
  if {$start_port} { return "input ports ([lindex [split $start_name _] 0])" }
  if {$end_port} { return "output ports ([lindex [split $end_name _] 0])" }
  if {$start_inst ne "" && [get_property $start_inst is_memory]} { return "from SRAM outputs" }
  if {$end_leaf eq "D"} { return "functional D within $end_clock" }
  return "other ($end_leaf)"
}

# Worst hold path at the fast corner through each buffer
set members {}
set endpoints {}
set skews {}
set spreads {}
set listing [open $::env(HOLD_CLASSES_LIST) w]
puts $listing [join {buffer class endpoints slack start end skew} "\t"]
foreach name $buffers {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set ends [llength [get_fanout -from $output -endpoints_only]]
  set path [lindex [find_timing_paths -path_delay min -through $input -scene fast -sort_by_slack] 0]
  if {$path eq ""} {
    set class "untimed"
    dict lappend members $class $name
    puts $listing [join [list $name $class $ends - - - -] "\t"]
    continue
  }
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set class [class_of $start_pin $end_pin $start_clock $end_clock]
  dict lappend members $class $name
  dict set endpoints $class [get_full_name $end_pin] 1

  # Skew between the launching and capturing clock pins, midway between early and late
  set skew -
  if {[get_property $start_pin is_port]} {
    set launch_pin [expr {[info exists reference($start_clock)] ? $reference($start_clock) : ""}]
  } else {
    set launch_pin [clock_pin [get_property $start_pin instance]]
  }
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$launch_pin ne "" && $capture_pin ne ""} {
    set launch [arrival $launch_pin $start_clock]
    set capture [arrival $capture_pin $end_clock]
    if {[llength $launch] && [llength $capture]} {
      set skew [format %.1f [expr {([tcl::mathop::+ {*}$capture] - [tcl::mathop::+ {*}$launch]) / 2}]]
      dict lappend skews $class $skew
      dict lappend spreads $class [expr {[lindex $capture 1] - [lindex $launch 0]}]
    }
  }
  puts $listing [join [list $name $class $ends [format %.1f [get_property $path slack]] \
    [get_full_name $start_pin] [get_full_name $end_pin] $skew] "\t"]
}
close $listing

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

# Capture minus launch clock arrival at the fast corner, midway between early and late, and as
# hold sees it (late capture against early launch, before the common path is credited)
set ranked [lsort -integer -decreasing -index 1 [lmap {class names} $members { list $class [llength $names] }]]
puts ""
puts [format "%-30s %8s %10s %9s %9s %9s %10s" class buffers endpoints "skew p10" "skew p50" "skew p90" "late-early"]
foreach entry $ranked {
  lassign $entry class count
  set ends [expr {[dict exists $endpoints $class] ? [dict size [dict get $endpoints $class]] : 0}]
  if {[dict exists $skews $class]} {
    set values [dict get $skews $class]
    puts [format "%-30s %8d %10d %9.1f %9.1f %9.1f %10.1f" $class $count $ends [percentile $values 0.1] \
      [percentile $values 0.5] [percentile $values 0.9] [percentile [dict get $spreads $class] 0.5]]
  } else {
    puts [format "%-30s %8d %10d %9s %9s %9s %10s" $class $count $ends - - - -]
  }
}
puts [format "%-30s %8d" total [llength $buffers]]
