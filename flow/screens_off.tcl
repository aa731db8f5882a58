# After global placement
# The density screens have done their work once global placement ends. Legalization would count
# the well taps under them as misplaced, so they go before the scan stitch and any legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
source [file join [file dirname [info script]] scan_stitch.tcl]
