# Abstract of the routed block

read_db $::env(RESULTS_DIR)/6_final.odb
set lef $::env(VIEWS_DIR)/salu.lef
set block [ord::get_db_block]
write_abstract_lef -bloat_occupied_layers $lef

# Obstructions stop at M7, the top signal layer. The M8 straps join the M9 straps in the
# supply pins, because the chip's grid lands on both and no chip signal may cross them.
set supply_rects {}
foreach net_name {VDD VSS} {
  set rects {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend rects [format "        RECT  %s %s %s %s ;" \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {$rects eq {}} {
    error "salu.lef: no M8 straps on $net_name"
  }
  dict set supply_rects $net_name $rects
}

set in [open $lef]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
set out [open $lef w]
set pin ""
set section ""
set dropping 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] }
    OBS { set section OBS }
    PORT { set section PORT }
    LAYER {
      set dropping [expr {$section eq "OBS" && [lindex $words 1] in {M8 M9}}]
    }
    END {
      if {$section eq "PORT" && [dict exists $supply_rects $pin]} {
        puts $out "      LAYER M8 ;"
        puts $out [join [dict get $supply_rects $pin] "\n"]
      }
      set section ""
      set dropping 0
    }
  }
  if {!$dropping} { puts $out $line }
}
close $out

# Read it back as a macro and compare its pins with the block's ports
read_lef $lef
set master [[ord::get_db] findMaster salu]
if {$master eq "NULL"} {
  error "$lef holds no macro salu"
}
set ports [llength [$block getBTerms]]
set pins [llength [$master getMTerms]]
puts "salu.lef: [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um,\
  $pins pins for $ports ports"
if {$pins != $ports} {
  error "$lef has $pins pins where the block has $ports ports"
}
