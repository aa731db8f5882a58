# Procedures shared by the scan swap and the scan stitch

# Name of the port at the root of the clock that reaches this pin, through buffers, inverters
# and clock gates
proc salu_clock_root {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} { lappend inputs $term }
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL"} {
      set pin $clock_input
    } elseif {[llength $inputs] == 1} {
      set pin [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}
