# Routed length of every signal net by layer

set odb $::env(ODB)
set out $::env(LENGTHS)
if {![file exists $odb]} {
  puts "FAIL: missing input $odb"
  exit 1
}
read_db $odb

# List the signal nets and report their routed lengths
set nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend nets [$net getName]
}
puts "lengths: [llength $nets] signal nets"
report_wire_length -net [get_nets $nets] -detailed_route -verbose -file $out
puts "lengths: wrote $out"
