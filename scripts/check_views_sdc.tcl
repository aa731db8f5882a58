# Loads one SDC view on the routed netlist, for check_views

foreach lib $::env(VIEWS_CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_CHECK_NETLIST)
link_design salu

puts "reading the SDC"
if {[catch {read_sdc $::env(VIEWS_CHECK_SDC)} message]} {
  puts "Error: $message"
  exit 1
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "loaded: clocks [join $clocks { }]"
