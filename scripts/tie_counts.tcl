# Tie cells by class in one saved stage database of a level's flow (make
# tie-counts-pipe and tie-counts-core run it on every stage that is built)

foreach name {DESIGN BUILD_DIR FLOW_DIR STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: environment variable $name is not set"
    exit 1
  }
}
set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/ties.tcl
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

# One database a session, since clearing the database in a session crashes
set stage $::env(STAGE)
set odb $::env(BUILD_DIR)/$stage.odb
if {![file exists $odb]} {
  fail "missing input $odb"
}
read_db $odb
report_ties [format "%-11s" $stage]
