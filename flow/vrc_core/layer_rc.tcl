# Top-level wire parasitics for the routed estimate

# The platform's layer figures put Metal5 at 0.086 fF/um, where the flow's
# extraction reads 0.210, and the long nets along the arms run on Metal5. The
# global route therefore read them at less than half their capacitance, and
# the frame register read 1.8 ns faster than routed. These figures are
# scripts/layer_rc_fit.py's fit to release 1.2's routed top (kOhm/um, pF/um
# and kOhm a cut, nominal). TopMetal1's resistance is the extraction rules'
# own and TopVia1's the technology LEF's, since too few nets use them to fit.
set layer_rc {
  Metal2    0.44e-3  1.71e-4
  Metal3    0.44e-3  2.06e-4
  Metal4    0.44e-3  1.68e-4
  Metal5    0.44e-3  2.10e-4
  TopMetal1 0.011e-3 1.31e-4
}
set via_resistance {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3}

# Set the extracted figures on every corner, with the corner's capacitance
# scale as in write_corner_spefs
proc set_extracted_layer_rc {} {
  global layer_rc via_resistance capacitance_scale
  foreach corner [sta::get_scenes] {
    set scale [dict get $capacitance_scale $corner]
    foreach {layer resistance capacitance} $layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $via_resistance {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
  }
  puts "parasitics: layer RC as extracted on corners [join [sta::get_scenes] {, }]"
}
