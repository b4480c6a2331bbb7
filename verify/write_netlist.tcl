# Netlist of a level's database

foreach name {ODB NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: environment variable $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "FAIL: missing input $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
write_verilog $::env(NETLIST)
puts "netlist: wrote [[ord::get_db_block] getName] from $::env(ODB) to $::env(NETLIST)"
