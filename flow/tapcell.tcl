# Well taps and end caps
set tap_name $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap_name -endcap_master $tap_name \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The stock command can leave rows under 14 um beside a macro without taps, which are the rows
# in the SRAM channels, so every row piece that has no tap after it gets one at each end.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap_name]
set tap_width [$tap_master getWidth]

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_low [$box xMin]
  set x_high [$box xMax]
  set y [$box yMin]
  set tapped 0
  if {[dict exists $taps $y]} {
    foreach x [dict get $taps $y] {
      if {$x >= $x_low && $x < $x_high} { set tapped 1; break }
    }
  }
  if {$tapped} continue
  foreach x [list $x_low [expr {$x_high - $tap_width}]] {
    set tap [odb::dbInst_create $block $tap_master TAP_channel_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "salu taps: $added taps added in rows that the stock command left without one"
