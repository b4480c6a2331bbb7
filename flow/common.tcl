# Flow stage setup

set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set stage_start [clock seconds]

# Mark a flow session, which the mode constraints read to keep the scan inputs' setup paths
set ::flow_session 1

set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc require_file {path} {
  if {![file exists $path]} {
    fail "missing input $path"
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Read the technology, cell and macro views
proc read_lefs {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) {
      require_file $lef
      read_lef $lef
    }
  }
}

# Read the timing corners, slow and fast unless named
proc read_libraries {{corners {slow fast}}} {
  global platform_dir sram_dir sram_masters
  set cell_lib(slow) sg13g2_stdcell_slow_1p08V_125C
  set cell_lib(typ) sg13g2_stdcell_typ_1p20V_25C
  set cell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C
  set sram_lib(slow) slow_1p08V_125C
  set sram_lib(typ) typ_1p20V_25C
  set sram_lib(fast) fast_1p32V_m55C
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/$cell_lib($corner).lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_lib($corner).lib
    }
    set name EXTRA_LIBS_[string toupper $corner]
    if {![info exists ::env($name)]} continue
    foreach lib $::env($name) {
      require_file $lib
      read_liberty -corner $corner $lib
    }
  }
}

# Read the constraints and fail on any object that they name but do not find
proc read_constraints {} {
  set sdc $::env(SDC_FILE)
  require_file $sdc
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline {STA-0(?:34[0-9]|35[0-9]|36[0-9]|47[0-9])[^\n]*} $log]
  if {[llength $unmatched] > 0} {
    fail "constraints in $sdc match nothing: [join $unmatched {; }]"
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  puts "constraints: read $sdc"
}

# Fail on unconstrained endpoints, unclocked registers and missing port delays.
# An input that a set_max_delay bounds from the port, as for an asynchronous
# reset, needs no input delay, as in sign-off.
proc check_constraints {} {
  set sdc_file [open $::env(SDC_FILE)]
  set sdc [read $sdc_file]
  close $sdc_file
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set gaps 0
  foreach section [lrange [split [string map [list "Warning: There " \x01] $log] \x01] 1 end] {
    set lines [split $section "\n"]
    set kind [lindex $lines 0]
    set items [regexp -all -inline -line {^  \S+$} $section]
    if {[llength $items] == 0} {
      incr gaps
    }
    foreach item $items {
      set item [string trim $item]
      set pattern "^\\s*set_max_delay .*-from .*\\m[string map {[ \\[ ] \\]} $item]\\M"
      if {[string match "*input port*missing set_input_delay*" $kind] && [regexp -line $pattern $sdc]} {
        puts "constraints: $item is bounded by set_max_delay alone"
      } else {
        incr gaps
      }
    }
  }
  if {$gaps > 0} {
    fail "check_setup reports $gaps constraint gaps (see above)"
  }
  puts "constraints: check_setup clean"
}

# Load the previous stage's database with its constraints
proc load_stage {odb {corners {slow fast}}} {
  require_file $odb
  read_libraries $corners
  read_db $odb
  read_constraints
}

proc save_stage {odb} {
  global stage_start
  write_db $odb
  puts "stage: wrote $odb in [expr {[clock seconds] - $stage_start}] s"
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Check that every macro is placed, fixed, inside the core, on the site grid,
# in a permitted orientation and clear of every other macro's halo
proc check_macros {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [dbu 0.48]
  set row_height [dbu 3.78]
  set margin [dbu $halo]
  set macros [block_macros]
  if {[llength $macros] == 0} {
    fail "no macros in the design"
  }
  set errors 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "  macro $name is not fixed"
      incr errors
    }
    if {[lsearch {R0 MX MY R180} [$inst getOrient]] < 0} {
      puts "  macro $name has orientation [$inst getOrient]"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "  macro $name lies outside the core"
      incr errors
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 ||
        ([$box yMin] - [$core yMin]) % $row_height != 0} {
      puts "  macro $name is off the site grid at ([um [$box xMin]], [um [$box yMin]])"
      incr errors
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] + $margin && [$obox xMin] < [$box xMax] + $margin &&
          [$box yMin] < [$obox yMax] + $margin && [$obox yMin] < [$box yMax] + $margin} {
        puts "  macro $name is within $halo um of [$other getName]"
        incr errors
      }
    }
  }
  if {$errors > 0} {
    fail "$errors macro placement errors"
  }
  puts "macros: [llength $macros] legal"
}

# Check that every supply pin of every instance is on a supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins unconnected"
  }
  puts "supply: every supply pin connected"
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {$area / pow([[ord::get_db_block] getDefUnits], 2)}]
}

proc row_area {} {
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  return [expr {$area / pow([[ord::get_db_block] getDefUnits], 2)}]
}

# Tell whether a flop's data input comes from an input port through buffers
# alone. Scan stitching puts these flops at the end of their chains, and the
# tree stage clocks them early from a tap of their own: both take the same set.
proc captures_input {inst} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$iterm ne "NULL" && $depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
  return 0
}
