# Netlist with supply pins for LVS

source $::env(FLOW_DIR)/common.tcl

set views $build_dir/views
file mkdir $views
require_file $build_dir/final.odb
read_db $build_dir/final.odb

# Leave out the fill cells, which hold no devices. The decap cells are
# spacer cells too, but hold transistors that LVS extracts, so they stay.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] && ![string match sg13g2_decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set netlist $views/$design.pg.v
write_verilog -include_pwr_gnd -remove_cells $physical $netlist

# Check that every supply port of the block is a port of the netlist
set input [open $netlist]
set text [read $input]
close $input
set header [lindex [split $text ";"] 0]
set supplies 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  if {![regexp "\\m[$bterm getName]\\M" $header]} {
    fail "$netlist has no supply port [$bterm getName]"
  }
}
if {$supplies == 0} {
  fail "$design has no supply ports"
}
puts "pg_netlist: wrote $netlist with $supplies supply ports"
