# Before global placement

# The timing-driven placer drops buffers that it takes for inner ones, port buffers included
# (lane_res_mask[2] and sched_valid lost theirs). The ports are buffered here instead of in the
# stock step, and each net between a port and its new buffer is marked dont_touch, which keeps
# the buffer and still lets repairs size it.
set block [ord::get_db_block]

# Only the new buffers are kept. Those that synthesis left on tied outputs must still go, because
# the scan stitch expects each scan_out on its tie cell.
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }

# The stock step sets the dont-use list only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set terms [$net getITerms]
  if {[llength $terms] != 1} continue
  set inst [[lindex $terms 0] getInst]
  if {[dict exists $existing [$inst getName]]} continue
  $net setDoNotTouch 1
  incr kept
}
puts "salu ports: $kept port buffers kept through placement and repair"
