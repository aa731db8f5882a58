# Abstract of the routed block

read_db $::env(RESULTS_DIR)/6_final.odb
set lef $::env(VIEWS_DIR)/salu.lef
write_abstract_lef -bloat_occupied_layers $lef

# Read it back as a macro and compare its pins with the block's ports
set block [ord::get_db_block]
read_lef $lef
set master [[ord::get_db] findMaster salu]
if {$master eq "NULL"} {
  error "$lef holds no macro salu"
}
set ports [llength [$block getBTerms]]
set pins [llength [$master getMTerms]]
puts "salu.lef: [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um,\
  $pins pins for $ports ports"
if {$pins != $ports} {
  error "$lef has $pins pins where the block has $ports ports"
}
