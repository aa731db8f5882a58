# Macro placement
source [file join [file dirname [info script]] columns.tcl]

# Instance names of the wrappers' SRAMs; the first pattern captures lane group, then bank.
set vrf_pattern {g_group\[(\d+)\]\..*g_bank\[(\d+)\]}
set uniform_pattern {u_uniform_bank\..*g_bank\[(\d+)\]}

set block [ord::get_db_block]
lassign [salu_core_box] core_lx core_ly core_ux core_uy
set columns [salu_columns $core_lx $core_ux]

set vrf {}
set uniform {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp $vrf_pattern $plain -> group bank]} { error "salu macros: no lane group and bank in $name" }
      dict set vrf $group $bank $name
    }
    fakeram7_256x32 {
      if {![regexp $uniform_pattern $plain -> bank]} { error "salu macros: no bank in $name" }
      dict set uniform $bank $name
    }
  }
}
if {[llength [dict keys $vrf]] != 4 || [llength [dict keys $uniform]] != 4} {
  error "salu macros: expected 4 lane groups of 4 banks and 4 uniform banks"
}

# One facing pair with its west edge at x: S on the west with its pins east, FS on the east
# with its pins west, both with the read data at the north end, and the collar logic in the
# channel between them
proc salu_place_pair {west east master x y} {
  lassign [salu_master_size $master] width
  place_macro -macro_name $west -location [list $x $y] -orientation R180
  place_macro -macro_name $east -location [list [expr {$x + $width + $::salu_channel}] $y] -orientation MX
}

# Register file: banks 0 and 1 in the west half of the column, banks 2 and 3 in the east half
set pair_width [salu_pair_width fakeram_256x128]
foreach group {0 1 2 3} {
  lassign [dict get $columns group$group] x_low x_high
  set half [expr {($x_high - $x_low) / 2}]
  foreach pair {0 1} {
    set x [expr {$x_low + $pair * $half + ($half - $pair_width) / 2}]
    salu_place_pair [dict get $vrf $group [expr {2 * $pair}]] [dict get $vrf $group [expr {2 * $pair + 1}]] \
      fakeram_256x128 $x $core_ly
  }
}

# Uniform bank: banks 0 and 1 west of the middle, 2 and 3 east of it, with the gap for clk
# and rst_n between them
set pair_width [salu_pair_width fakeram7_256x32]
lassign [dict get $columns centre] x_low x_high
set middle [expr {($x_low + $x_high) / 2}]
salu_place_pair [dict get $uniform 0] [dict get $uniform 1] fakeram7_256x32 \
  [expr {$middle - $::salu_clock_gap / 2 - $pair_width}] $core_ly
salu_place_pair [dict get $uniform 2] [dict get $uniform 3] fakeram7_256x32 \
  [expr {$middle + $::salu_clock_gap / 2}] $core_ly

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
