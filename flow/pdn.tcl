# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1/M2 rails, M3 straps over the cells and M6 straps over cells and SRAMs; the M9
# straps become the block's supply pins.
# The vertical straps sit on M3 rather than M5. Joined to the rails from M5, they needed a via
# stack at every row, whose M4 pads cut M4's horizontal tracks in every strap column, and those
# columns became the bottleneck of the traffic between the groups and the centre. From M3 the
# stacks up to M6 stand only where the straps cross.
# The M3 straps and their spacing sit on the M3 track grid, because straps off the grid left
# the router with M2 shorts beside them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.162 -spacing 0.054 -pitch 5.4 -offset 0.297
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# North of the SRAMs each M6 pair keeps one strap, VDD and VSS in turn. The rows above the
# SRAMs carry the detector and operand traffic between the groups and the centre on M4 and M6,
# and a full pair every 5.4 um left the router short of horizontal tracks there. The pairs
# over the SRAMs and their channels stay, since the SRAM currents need them. pdngen takes one
# stripe pattern a layer, so an obstruction over each strap to be left out stands while the
# grid is built, and flow/pdn_cleanup.tcl removes it.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set core [$block getCoreArea]
set core_low [ord::dbu_to_microns [$core yMin]]
set core_high [ord::dbu_to_microns [$core yMax]]
set sram_top $core_low
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_top [expr {max($sram_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set keep_below [expr {$sram_top + [lindex $::env(MACRO_PLACE_HALO) 1]}]

set pair 0
for {set y [expr {$core_low + $m6_offset}]} {$y < $core_high} {set y [expr {$y + $m6_pitch}]} {
  if {$y < $keep_below} continue
  set centre [expr {$y + ($pair % 2) * ($m6_width + $m6_spacing)}]
  odb::dbObstruction_create $block $m6 [$core xMin] [ord::microns_to_dbu [expr {$centre - $m6_width / 2.0}]] \
    [$core xMax] [ord::microns_to_dbu [expr {$centre + $m6_width / 2.0}]]
  incr pair
}
puts "salu pdn: M6 pairs below $keep_below um, $pair single straps above"

# Mesh under the bumps. Each bump of the 50 um array feeds one rail only, so M8 and M9 carry
# the current sideways for up to 70 um and are filled to their width and spacing limits (2 um
# every 3 um, VDD and VSS alternating). M7 joins them to M6 with a strap of each rail every
# 3.2 um, which wins back the conductance of the M6 straps left out north of the SRAMs.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.056 -pitch 3.2 -offset 3.2
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}

# The default via arrays break the V6 and V8 spacing rules, so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across each macro join its M4 bars to the M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 2.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
