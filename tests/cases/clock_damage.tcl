# Damaged copy of a routed salu database: a chain of buffers delays the clock of one register
# behind sched_valid, so that the clock report must find its port group outside the window.

read_db $::env(DAMAGE_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# First scan flop reached from the port through at most seven cells
set frontier [list [[$block findBTerm sched_valid] getNet]]
set target ""
for {set depth 0} {$depth < 8 && $target eq ""} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "D"} {
        set target $inst
        break
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
      }
    }
    if {$target ne ""} break
  }
  set frontier $next
}
if {$target eq ""} { error "clock_damage: no register behind sched_valid" }

set clock_pin [$target findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$target getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] clock_damage_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_damage_net_$index]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
global_connect
puts "clock_damage: 8 buffers in front of [$target getName]/CLK"
write_db $::env(DAMAGE_DB_OUT)
