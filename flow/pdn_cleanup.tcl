# M6 obstructions that kept straps out of the grid
set m6 [[ord::get_db_tech] findLayer M6]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    odb::dbObstruction_destroy $obstruction
  }
}
