Floorplan figures
=================

Figures of the kept floorplans, from ``2_floorplan.log`` and the placed
databases. Utilization is the standard-cell area over the placement rows, and
the projection multiplies the placed figure by 1.16 for the clock tree and
repair still to come.

vrc_pipe
--------

=========================================== ==============================
Quantity                                    Value
=========================================== ==============================
die                                         1,520.64 x 1,107.54 um
core                                        1,511.04 x 1,092.42 um, 1.651 mm2
macros                                      0.581 mm2
halos                                       40 um on pin edges, 20 um elsewhere
placement rows                              0.890 mm2
cells at synthesis, without ABC buffers     15,915 cells, 0.325 mm2
cells with ties and scan flops              0.425 mm2 (4,438 flops)
cells placed                                21,857 cells, 0.434 mm2
row utilization placed, projected final     48.7%, 56.5%
sign-off's utilisation_pct (with macros)    61.5%
signal pins                                 298 on Metal3, east edge, 17.6 to 516.6 um, 1.68 um pitch
scan chains                                 4, of 1,109 to 1,110 flops
global-route overflow                       0 (Metal2 54%, Metal3 42% used)
=========================================== ==============================

============== ===================== =========== ====================================
Macro          Lower-left (um)       Orientation Pin edge faces
============== ===================== =========== ====================================
class table    (4.80, 979.02)        R0          south, classification strip
accumulator RG (4.80, 657.72)        R0          south, compositor
accumulator BA (4.80, 298.62)        MX          north, compositor
reflectance    (4.80, 7.56)          MX          north, shading strip
slice memory   (829.92, 876.96)      R0          south, interpolator and gradient
============== ===================== =========== ====================================

vrc_core
--------

=========================================== ==============================
Quantity                                    Value
=========================================== ==============================
die                                         3,319.68 x 2,302.02 um, 7.64 mm2
partitions                                  4 x 1,520.64 x 1,107.54 um, 6.74 mm2
vertical arm                                240.00 um
horizontal arm                              49.14 um (13 rows)
cells at synthesis, without ABC buffers     4,502 cells, 0.099 mm2
cells placed                                5,650 cells, 0.129 mm2 (1,435 flops)
row utilization placed                      18.6%
signal pins                                 52 north, 74 south, 81 west
supply taps per rail                        2 north, 2 south, 1 east, 1 west (TopMetal2)
TopMetal1 overlay straps                    240 over the partitions' supply pins
scan chains                                 16 and 17 on clk (650, 651 flops), 18 on cfg_clk (134)
global-route overflow                       0
=========================================== ==============================

========= ========= =========== ====================
Instance  Quadrant  Orientation Lower-left (um)
========= ========= =========== ====================
u_pipe0   NW        R0          (19.20, 1,175.58)
u_pipe1   NE        MY          (1,779.84, 1,175.58)
u_pipe2   SE        R180        (1,779.84, 18.90)
u_pipe3   SW        MX          (19.20, 18.90)
========= ========= =========== ====================
