# Outline from the synthesized area
source [file join [file dirname [info script]] columns.tcl]

# A DIE_AREA given to the flow is the frozen outline and stays as it is.
if {![info exists ::env(DIE_AREA)] || $::env(DIE_AREA) eq ""} {
  set db [ord::get_db]
  # Flops that the scan swap will replace count at their scan size.
  set design_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
      set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set design_area [expr {$design_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core_area [expr {$design_area / $::env(SALU_UTILIZATION)}]

  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
  set row [ord::dbu_to_microns [$site getHeight]]

  # Die height h with a margin m all round: (3h - 2m)(h - 2m) = core area, in whole rows.
  # The margin is a whole number of rows, so the core's rows and sites line up with the die.
  set margin $::env(SALU_CORE_MARGIN)
  set height [expr {(8 * $margin + sqrt(64 * $margin ** 2 - 12 * (4 * $margin ** 2 - $core_area))) / 6}]
  set height [expr {round($height / $row) * $row}]

  # The SRAM columns set a floor on the width.
  set least_height [expr {([salu_min_core_width] + 2 * $margin) / 3.0}]
  if {$height < $least_height} {
    puts "salu floorplan: the SRAM columns need a wider core than the utilization gives, so the outline is raised"
    set height [expr {ceil($least_height / $row) * $row}]
  }
  set width [expr {3 * $height}]

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  set utilization [expr {100.0 * $design_area / (($width - 2 * $margin) * ($height - 2 * $margin))}]
  puts [format "salu floorplan: cells and macros %.1f um2, die %s, core %s, utilization %.1f%%" \
    $design_area $::env(DIE_AREA) $::env(CORE_AREA) $utilization]
}
