# Before global placement
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] columns.tcl]

# Density screens beside the centre column
# The detector, grant, broadcast and result wires of every group cross the inner parts of
# groups 1 and 2 on their way to the centre, above the SRAMs. Global routing ran short of
# horizontal tracks there and nowhere else in every trial, so the placer keeps the cells in
# those two bands sparser than elsewhere.
lassign [salu_core_box] core_lx core_ly core_ux core_uy
set columns [salu_columns $core_lx $core_ux]
lassign [dict get $columns group1] group_lx group_ux
set width [expr {$::env(SALU_SCREEN_SHARE) * ($group_ux - $group_lx)}]

set sram_top $core_ly
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set sram_top [expr {max($sram_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}

lassign [dict get $columns centre] centre_lx centre_ux
foreach {x_low x_high} [list [expr {$centre_lx - $width}] $centre_lx $centre_ux [expr {$centre_ux + $width}]] {
  create_blockage -region [list $x_low $sram_top $x_high $core_uy] -max_density $::env(SALU_SCREEN_DENSITY)
  puts [format "salu place: density screen at %.1f%% over x %.1f to %.1f um, y %.1f to %.1f um" \
    $::env(SALU_SCREEN_DENSITY) $x_low $x_high $sram_top $core_uy]
}
