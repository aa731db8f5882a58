# One mode's constraints, flattened on the routed block

set corners {slow fast typical}
define_corners {*}$corners
foreach corner $corners variable {SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES} {
  foreach lib $::env($variable) { read_liberty -corner $corner $lib }
}
foreach lib $::env(SRAM_LIBS) { read_liberty -corner typical $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_DIR)/salu_$corner.spef
}

# With the tree built, each port budget counts from the register whose arrival lies nearest the
# mean at all three corners, and the written file names that register.
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEWS_MODE).sdc
set flat $::env(VIEWS_SCRATCH)/salu_$::env(VIEWS_MODE).written.sdc
write_sdc -digits 4 $flat

# The written driving cells name the slow corner's library, which a session at another corner
# lacks, so the library is left to the reader. The SRAM derates come once for each corner's
# copy of the SRAM library, and one of each is kept.
set input [open $flat]
set output [open $::env(VIEWS_DIR)/salu_$::env(VIEWS_MODE).sdc w]
set derates {}
while {[gets $input line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line "" line
  }
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $derates $line]} continue
    dict set derates $line 1
  }
  puts $output $line
}
close $input
close $output
