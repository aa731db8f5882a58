# Column plan shared by the floorplan, macro and pin scripts

# The flow sources hooks inside a procedure, so these are global.

set ::salu_group_share 0.21
set ::salu_channel 12.0
set ::salu_clock_gap 8.0

proc salu_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# A facing pair is two SRAMs with the channel between them.
proc salu_pair_width {name} {
  lassign [salu_master_size $name] width
  expr {2 * $width + $::salu_channel}
}

# Least core width at which both pairs fit in each group column and the uniform pairs,
# with the gap for clk and rst_n, fit in the centre column.
proc salu_min_core_width {} {
  set group [expr {2 * [salu_pair_width fakeram_256x128]}]
  set centre [expr {2 * [salu_pair_width fakeram7_256x32] + $::salu_clock_gap}]
  expr {max($group / $::salu_group_share, $centre / (1.0 - 4 * $::salu_group_share))}
}

# Dict of column name to {x_low x_high} in microns, west to east group0, group1, centre,
# group2, group3
proc salu_columns {core_lx core_ux} {
  set group_width [expr {$::salu_group_share * ($core_ux - $core_lx)}]
  set centre_width [expr {($core_ux - $core_lx) - 4 * $group_width}]
  set x $core_lx
  set columns {}
  foreach column {group0 group1 centre group2 group3} {
    set width [expr {$column eq "centre" ? $centre_width : $group_width}]
    dict set columns $column [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
  return $columns
}

proc salu_core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }
}
