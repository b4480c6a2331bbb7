# Extraction check of a routed database

source $::env(FLOW_DIR)/split_wires.tcl
read_db $::env(SPLIT_CHECK_ODB)

# Extract as sign-off does, from the database as written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPLIT_CHECK_RULES)

# List the nets that the extraction split
set checked 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr checked
  }
}
set split [split_nets]
foreach name $split {
  puts "split: $name"
}
puts "split check: [llength $split] of $checked nets split"
