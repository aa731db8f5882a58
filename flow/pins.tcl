# Pin placement
source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set ::salu_die_ux [ord::dbu_to_microns [$die xMax]]
set ::salu_die_uy [ord::dbu_to_microns [$die yMax]]
lassign [salu_core_box] core_lx core_ly core_ux core_uy
set columns [salu_columns $core_lx $core_ux]

# Ports spread evenly over one stretch of an edge, in the order given, on alternating layers.
proc salu_place_edge {ports edge from to layers} {
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} { error "salu pins: no port $port" }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $::salu_die_uy] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list $::salu_die_ux $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc salu_bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Lanes, north edge: each group's pins over its own column, masks first, then each bit's
# three operands and result together
set lanes_per_group 4
for {set group 0} {$group < 4} {incr group} {
  set ports {}
  for {set lane [expr {$group * $lanes_per_group}]} {$lane < ($group + 1) * $lanes_per_group} {incr lane} {
    lappend ports "lane_op_mask\[$lane\]" "lane_res_mask\[$lane\]"
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
      lappend ports "lane_op_src0\[$bit\]" "lane_op_src1\[$bit\]" "lane_op_src2\[$bit\]" "lane_res_data\[$bit\]"
    }
  }
  lassign [dict get $columns group$group] from to
  salu_place_edge $ports north $from $to {M5 M7}
}

# Shared lane pins over the centre column, between lanes 7 and 8
set shared [concat lane_op_valid lane_op_ready [salu_bus lane_op_code 0 7] lane_res_valid]
lassign [dict get $columns centre] from to
set middle [expr {($from + $to) / 2}]
salu_place_edge $shared north [expr {$middle - 5}] [expr {$middle + 5}] {M5 M7}

# Scheduler, west edge above the SRAMs
set sram_top [expr {$core_ly + [lindex [salu_master_size fakeram_256x128] 1]}]
set ports [concat sched_valid [salu_bus sched_opcode 0 7] [salu_bus sched_src0 0 5] [salu_bus sched_src1 0 5] \
  [salu_bus sched_src2 0 5] [salu_bus sched_dst 0 5] [salu_bus sched_mask 0 15] [salu_bus sched_warp 0 3] \
  sched_ready sched_wb_valid [salu_bus sched_wb_warp 0 3] [salu_bus sched_wb_dst 0 5]]
salu_place_edge $ports west [expr {$sram_top + 2}] [expr {$core_uy - 2}] {M4 M6}

# AXI, TAP and scan, east edge above the SRAMs, north to south
set ports [concat aclk aresetn axi_awvalid axi_awready [salu_bus axi_awaddr 0 11] axi_wvalid axi_wready \
  [salu_bus axi_wdata 0 31] [salu_bus axi_wstrb 0 3] axi_bvalid axi_bready [salu_bus axi_bresp 0 1] \
  axi_arvalid axi_arready [salu_bus axi_araddr 0 11] axi_rvalid axi_rready [salu_bus axi_rdata 0 31] \
  [salu_bus axi_rresp 0 1] tck trst_n tap_tms tap_tdi tap_tdo scan_en scan_mode \
  [salu_bus scan_in 0 15] [salu_bus scan_out 0 15]]
salu_place_edge [lreverse $ports] east [expr {$sram_top + 2}] [expr {$core_uy - 2}] {M4 M6}

# Core clock and reset, south middle, between the two uniform SRAM pairs
set middle [expr {$::salu_die_ux / 2}]
salu_place_edge {rst_n clk} south [expr {$middle - 2}] [expr {$middle + 2}] {M5}

# Every port must have been placed above.
foreach port [$block getBTerms] {
  if {![llength [$port getBPins]] && [$port getSigType] ni {POWER GROUND}} {
    error "salu pins: port [$port getName] has no place in the pin plan"
  }
}
