# Scan flop swap
source [file join [file dirname [info script]] scan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_clocks {clk aclk}
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQN flop of clk and aclk becomes the SDFH flop of its size and flavour, under its
# own name. The scan inputs stay open until the chains are stitched after global placement.
# Flops with an asynchronous reset (reset synchronizers, TAP) have no scan twin, and those of
# tck are not scanned.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
  if {[salu_clock_root [$inst findITerm CLK]] ni $scan_clocks} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "salu scan: $swapped flops swapped for scan flops, $kept left as they are"

# Clock gates that synthesis inferred come with their test enable tied low, so in shift their
# registers would get no clock. Each one's SE moves to scan_en, and tie cells left without a
# load go.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set term [$inst findITerm SE]
  set net [$term getNet]
  if {$net eq $scan_enable} continue
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "salu scan: test enable of [$inst getName] is neither scan_en nor tied low"
  }
  $term disconnect
  $term connect $scan_enable
  dict set ties [$driver getName] $net
  incr gates
}
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
  }
}
puts "salu scan: $gates clock gates moved from a tied-low test enable to scan_en"
