# Synthesis of salu

# Words: output folder, SDC file, RTL files
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Libraries at SS: LVT first (its units and the flops), SLVT for late paths, the SRAMs last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set cell_libs {}
foreach vt {LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set sram_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]

# DFFHQx4 and DFFLQx4 have no scan twin; the rest follows the platform's routing and test rules.
set dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}
read_liberty -dont_use $dont_use {*}$cell_libs {*}$sram_libs

# Layout estimate from the technology and the platform's wire values
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

read_rtl -top salu {*}$rtl_files

# The collector entries and the result buffer are register arrays of several thousand bits.
set_memory_limit 65536

# Every register of the RTL keeps its name and cell, so that sign-off and eqcheck pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

# Enables of 32 bits or more become clock gates instead of multiplexers: the collector
# entries and result slots lose about 35,000 cells of recirculation muxes, and their clocks stop
# while idle.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 32

# The stages and hints go to one folder for eqcheck, which needs the hints to pair the clock
# gates with the enables of the RTL.
synthesize -effort high -stages $out_dir/hints
write_hints $out_dir/hints

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_netlist $out_dir/salu.v

# Summary: cells, area and the share of SLVT cells, which may be at most 28%
set cells 0
set slvt 0
set in [open $out_dir/cell_usage.rpt]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(\w+))$} $line -> count name flavour]} {
    incr cells $count
    if {$flavour eq "SL"} { incr slvt $count }
  }
}
close $in
set out [open $out_dir/summary.txt w]
puts $out "cells $cells"
puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
set in [open $out_dir/area.rpt]
regexp {area\s+([\d.]+)} [read $in] -> area
close $in
puts $out "area $area"
close $out
