# Five worst setup paths at the slow corner and five worst hold paths at the fast corner of one mode

set mode $::env(WORST_PATHS_MODE)
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach lib $::env($variable) { read_liberty -corner $corner $lib }
}
read_db $::env(WORST_PATHS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The parasitics come before the constraints, so that the port budgets count from the mean
# arrival of the routed tree.
foreach corner $corners { read_spef -corner $corner $::env(WORST_PATHS_SPEF) }
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc regsplit {pattern text} {
  set parts {}
  set from 0
  foreach match [regexp -all -inline -indices $pattern $text] {
    lappend parts [string range $text $from [expr {[lindex $match 0] - 1}]]
    set from [expr {[lindex $match 1] + 1}]
  }
  lappend parts [string range $text $from end]
}

# One line per path of a full report. The launch and capture clock arrivals include their edge,
# data runs from the launch clock to the endpoint, and the check is the setup or hold time (the
# output delay at a port). Check, uncertainty and common path credit are signed as they add to
# the required time.
proc summarize {text corner} {
  set lines {}
  foreach block [lrange [regsplit {\nStartpoint: } "\n$text"] 1 end] {
    regexp {^(\S+)} $block -> start
    regexp {\nPath Type: (\S+)} $block -> type
    regexp {(-?[0-9.]+)\s+slack} $block -> slack
    lassign [regsplit {data arrival time} $block] launch_part capture_part
    foreach side {launch capture} section [list $launch_part $capture_part] {
      set time 0.0
      regexp {\n\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $section -> time
      regexp {\n\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock network delay} $section -> time
      set clock($side) $time
    }
    regexp {\n\s*(-?[0-9.]+)\s*$} $launch_part -> arrival
    set end [lindex [regexp -all -inline {[\^v] (\S+) \(} $launch_part] end]
    set check 0.0
    set uncertainty 0.0
    set pessimism 0.0
    regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:library (?:setup|hold) time|output external delay|max_delay|min_delay)} \
      $capture_part -> check
    regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $capture_part -> uncertainty
    regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $capture_part -> pessimism
    set kind [expr {$type eq "max" ? "setup" : "hold"}]
    lappend lines [format "%-8s %-5s %-5s %8.1f  launch %7.1f  data %7.1f  capture %7.1f  %-5s %6.1f  uncertainty %5.1f  crpr %5.1f  %s -> %s" \
      $::mode $corner $kind $slack $clock(launch) [expr {$arrival - $clock(launch)}] $clock(capture) \
      $kind $check $uncertainty $pessimism $start $end]
  }
  return $lines
}

# Shift runs at 10 ns, so only its hold paths are of interest.
set checks [expr {$mode eq "shift" ? {hold} : {setup hold}}]
foreach check $checks {
  set corner [expr {$check eq "setup" ? "slow" : "fast"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  with_output_to_variable text [list report_checks -path_delay $delay -scene $corner -group_path_count 5 \
    -sort_by_slack -format full -digits 1 -no_line_splits]
  with_output_to_variable expanded [list report_checks -path_delay $delay -scene $corner -group_path_count 5 \
    -sort_by_slack -format full_clock_expanded -digits 1 -no_line_splits]
  set path_file [open $::env(WORST_PATHS_DIR)/$mode.$check.rpt w]
  puts $path_file $expanded
  close $path_file
  foreach line [lrange [summarize $text $corner] 0 4] { puts "path $line" }
}
