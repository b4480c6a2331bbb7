======================
vrc_core integration
======================

``vrc_core`` is the rendering core of the volume-rendering chip, delivered as
one hard block in IHP SG13G2. Four copies of the pipeline partition
``vrc_pipe``, each with five SRAM macros, sit in the quadrants of the block
around a central cross that holds the top level's own logic. You place the
block as one macro. It takes voxels from the memory controller at its north
edge, sends pixels to the warp engine from its south edge and is configured by
the host through the register port at its west edge. It runs from one supply
pair, VDD and VSS, at 1.2 V, and from two clocks.

The ports, the register map and the behaviour at each port are specified in
*vrc_core interface*. The design, its floorplan and its budgets are derived in
*vrc_core volume ray-casting core*.

Outline and pins
================

The outline is a rectangle of 3,192.00 x 2,226.42 um
(7.11 mm2), with the origin at its lower-left corner. The partitions
are placed in R0 (north-west), MY (north-east), R180 (south-east) and MX
(south-west). The vertical arm of the cross is 112.32 um wide, and
the horizontal arm is 13 rows (49.14 um) high.

Every signal pin is a rectangle of 0.2 x 0.8 um on the outline, reaching 0.8 um
into the block. Each group is centred on the arm of the cross that meets its
edge, and its pins follow in the order listed, from west to east on the north
and south edges and from south to north on the west edge. The LEF gives every
pin's exact place.

.. list-table::
   :header-rows: 1
   :widths: 8 44 6 12 8 9 13

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch
     - Span
     - Centre of the group
   * - north
     - ``clk``, ``rst_n``, ``vox_valid``, ``vox_ready``, ``vox_data[47:0]``
     - 52
     - Metal2
     - 0.96 um
     - 48.96 um
     - x = 1,596.00 um
   * - south
     - ``pix_valid``, ``pix_ready``, ``pix_data[31:0]``, ``scan_en``,
       ``test_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - 74
     - Metal2
     - 0.96 um
     - 70.08 um
     - x = 1,596.00 um
   * - west
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_ack``, ``cfg_we``,
       ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - 81
     - Metal3 and Metal5 in turn
     - 0.42 um
     - 33.60 um
     - y = 1,113.21 um
   * - east
     - none
     - 0
     -
     -
     -
     -

The west pins alternate between Metal3 and Metal5, so that 81 pins fit the
horizontal arm.

The pin sides follow the chip's data flow, with the memory
controller to the north, the warp engine to the south and the host interface
to the west.

Supply
======

The block has one voltage domain and no power switch. VDD and VSS feed the
standard cells and the SRAM macros, whose VDD!, VDDARRAY! and VSS! pins are
tied to them inside the partitions.

Each rail is fed by six taps, which are the block's VDD and VSS pins. Every
tap is a rectangle on TopMetal2. Two taps of each rail are on the north edge
and two on the south edge, at a quarter and at three quarters of the block's
width. One is on the east edge and one on the west edge, at the ends of the
rail's TopMetal2 bus along the horizontal arm. You must connect all twelve
taps with TopMetal2, because the block's IR figures assume every one of them.

=============== ==================================== ==================================== ======================
Tap             VDD rectangle (um)                   VSS rectangle (um)                   VDD, VSS at 1.25 x
=============== ==================================== ==================================== ======================
north, west     (758.0, 2162.5) to (838.0, 2192.5)   (758.0, 2122.5) to (838.0, 2152.5)   93.2 and 67.7 mA
north, east     (2354.0, 2162.5) to (2434.0, 2192.5) (2354.0, 2122.5) to (2434.0, 2152.5) 91.4 and 70.2 mA
south, west     (758.0, 20.9) to (838.0, 50.9)       (758.0, 60.9) to (838.0, 90.9)       59.8 and 82.0 mA
south, east     (2354.0, 20.9) to (2434.0, 50.9)     (2354.0, 60.9) to (2434.0, 90.9)     61.0 and 85.0 mA
east            (3108.8, 1078.2) to (3188.8, 1108.2) (3101.8, 1118.2) to (3181.8, 1148.2) 41.0 and 40.6 mA
west            (3.2, 1078.2) to (83.2, 1108.2)      (10.2, 1118.2) to (90.2, 1148.2)     40.7 and 41.5 mA
=============== ==================================== ==================================== ======================

Each tap is 80 x 30 um. The power of the power-virus workload is
334.46 mW at the slow corner at 120 MHz, which is 387.1 mA per rail at 1.25
times that power. The tap currents are from the static IR analysis of the
release 1.9 run at 120 MHz (``make verify-ir-taps``). At the 125 MHz grade
the workload draws 348.38 mW and every tap 4.2% more.

The block carries its own decap in the rows' free space: 0.935 nF in each
partition and 0.585 nF in the cross, 4.33 nF in all, small-signal at 1.2 V
from a simulation of the kit's decap cells with its typical models, so an
estimate. At the virus power the block draws 2.58 nC a cycle at either
grade, and the decap holds 5.19 nC at 1.2 V, about two cycles' charge. Budget the chip's own decap for the rest
(*vrc_core volume ray-casting core*, section *Decap*).

The IR-drop limit is 2% per rail at 1.25 times the power-virus power, from
the taps to every cell. It is shared 1.25% to the top level and 0.75% to the
partitions, or 1.0% and 0.6% at the workload power that sign-off analyses.
The analysis holds every tap at the nominal supply, so the drop in your
chip's grid up to the taps is not part of the limit and must be budgeted on
your side.

Metal use
=========

The top level routes signals on Metal2 to TopMetal1 and carries its supply
on TopMetal1 and TopMetal2. The partitions route signals on Metal2 to Metal5
and own the TopMetal1 inside their outlines. The SRAM macros block Metal1 to
Metal4 over their own area.

=========== ======================================================================
Layer       Used by the block
=========== ======================================================================
Metal1      cell rails and cell pins, in the cross and in the partitions
Metal2      signal routing, north and south pins, the partitions' table, BIST and
            scan pins
Metal3      signal routing, the partitions' ring, voxel and drain pins, west pins
Metal4      signal routing, SRAM supply pins
Metal5      signal routing, SRAM supply straps in the partitions, west pins
TopMetal1   top-level signal routing, the partitions' supply stripes, the top's
            straps over every partition supply stripe, and its vertical supply
            straps in the cross (5 um wide: one VDD and VSS pair down the vertical
            arm, and pairs at 120 um across the horizontal arm outside 260 um of
            the vertical arm)
TopMetal2   the top's supply grid (30 um buses along the north and south edges and the horizontal arm, and 18 um fingers at a 60 um pitch a rail between them, over the whole block) and the taps, no signals
=========== ======================================================================

The block's LEF abstract blocks every layer from Metal1 to TopMetal2 over the
whole outline, so the chip routes no signal or supply across the block. You
reach the signal pins at the edges and the taps on TopMetal2.

Clocks
======

``clk`` runs the whole datapath, the tables, the registers and the memory
BIST. ``cfg_clk`` runs only the host side of the register port and scan chain
18. The two clocks are asynchronous. Every crossing between them is a level
through a two-flop synchronizer, data that the register port's handshake
holds stable, or the main reset, which only ``cfg_ack`` samples, at the edge
that would raise it. An acknowledge therefore carries either the whole read
value or 0. You need no phase relation between the clocks and need not
balance one against the other. Their frequencies must stay within the table
below, because the minimum reset lengths rest on them. The acknowledge
counts of *vrc_core interface*, section *Register port*, are those at 50 MHz.

======== ========== =================== =================== ============================
Clock    Pin edge   func and bist       shift               Uncertainty, setup and hold
======== ========== =================== =================== ============================
clk      north      120 or 125 MHz      25 MHz (40 ns)      0.25 ns and 0.05 ns
cfg_clk  west       40 to 50 MHz        25 MHz (40 ns)      0.25 ns and 0.05 ns
======== ========== =================== =================== ============================

Speed grades
------------

The one layout is signed off at two speed grades of ``clk``. Only the main
clock's period differs between them. ``cfg_clk``, the shift clocks, the
uncertainties, the derates and the port budgets in ns stay as above.

=========== ================== ====================== ===================== ==========================
Grade       ``clk``            Within-section rate    256-cubed frame        Constraints
=========== ================== ====================== ===================== ==========================
120 MHz     8.333 ns           480 M samples/s        35.53 ms               ``vrc_core.MODE.sdc``
125 MHz     8.0 ns             500 M samples/s        34.11 ms               ``vrc_core_125.MODE.sdc``
=========== ================== ====================== ===================== ==========================

A frame along an axis takes 4,264,126 cycles at either grade. The 125 MHz
grade meets the 35 ms frame time where the voxel source delivers 500 M
samples/s. The constraint files of the two grades differ only in the
default of ``VRC_CLK_PERIOD``, the period that every bound on ``clk`` follows.
With the 120 MHz files you may also set that variable in the timer's
environment to time the 125 MHz grade.

Timing inside the block was closed with these uncertainties and a derate of
5% on every cell and net delay, so your clock's jitter must fit inside the
uncertainty. In shift both clocks may come from one tester source, because no
scan chain crosses between them.

The port budgets below count from the clock as it arrives at the block's own
registers, which is the mean insertion delay of the clock tree in this
layout, and not from the clock pin. The Liberty views carry the insertion
delay in their arcs, so a chip timing run with them accounts for it. To meet the
budgets, you must clock the partner registers outside close to that arrival:

======== ============================ ============================
Clock    Insertion delay, slow corner Insertion delay, fast corner
======== ============================ ============================
clk      2.71 ns                      1.18 ns
cfg_clk  0.65 ns                      0.27 ns
======== ============================ ============================

These are sign-off's mean clock arrivals over the block's registers of each
clock, in the release 1.9 run. They are the same at both speed grades,
since the grades share one layout.

Clock latency that the views assume
-----------------------------------

Every view of the block takes each clock as ideal at the block's own clock
pin, with no source latency: the Liberty models' arcs and checks count from
the edge at ``clk`` or ``cfg_clk``, and the block's clock tree lies inside
them. The latency of your chip's tree up to the pin is yours, and adds to
every arc as for any macro, so you check it against the partner registers
outside, not against a figure inside the block.

Inside the block the same holds one level down. The partition's views
count from the partition's ``clk`` pin. In the release 1.9 run the
top's tree reaches the four partitions' ``clk`` pins 0.847 to 0.866 ns
after the block's ``clk`` pin at the slow corner (0.421 to 0.438 ns at the
fast corner), the partitions' registers lie 0.846 to 2.124 ns (0.378 to
0.929 ns) behind their pin, and the top's own 1,162 registers on ``clk``
average 2.834 ns (1.206 ns) after the block's pin, from the tree stage's
report. The top's port budgets count from that mean. Where the partitions
are read as views, the mean leaves out the partitions' registers, which lie
1.141 ns before to 0.156 ns after it (slow), so the mean can lie on either
side of the mean over every register. Output setup on ``clk`` is tightened
by 0.30 ns, and input hold by 0.30 ns at the slow and typical corners and
0.13 ns at the fast corner; input setup and output hold, which up to
release 1.5 read no more slack than flat timing, are tightened by 0.10 ns
and 0.03 ns. ``make verify-views-flat`` compares sign-off on the views with flat
timing port by port at both corners.
If your flow times the block flat, with the partitions' netlists and
parasitics, it needs none of these margins.

Resets
======

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain, so the domain leaves reset on the second edge
of its clock after the pin rises. Its release needs no timing relation to the
clock. Both clocks must run while either reset is asserted. Either clock may
stop only while no frame, BIST run or register access is under way.

=========== ============ ================ ==================================================
Reset       Pin edge     Minimum length   Clears
=========== ============ ================ ==================================================
rst_n       north        100 ns           the whole ``clk`` domain, with the frame, BIST,
                                          every register, both table valid flags and both
                                          streams
cfg_rst_n   west         60 ns            the host side of the register port
=========== ============ ================ ==================================================

The two lengths are derived in *vrc_core volume ray-casting core*, section
*Minimum reset lengths*, from the handshake between the domains. At power-up
you assert both resets with both clocks running, hold each for at least its
minimum length and release them in any order. An access that the host raises
before both domains are up waits and is then performed once. After every
``rst_n`` the contents of the SRAM macros are not defined and both table valid
flags are clear, so the host must write both tables before the next frame.

Inside the block each reset reaches its synchronizer within one ``clk``
period of the pin (8.333 ns, or 8.0 ns at the 125 MHz grade). The four
partitions release their own registers from a release register on ``clk``,
one edge after the top, which no port shows: every transfer into a partition
passes at least one register of the top after the release. In test mode
(``test_mode`` = 1) the synchronizers and the release registers are
bypassed and the reset pins drive the flops' resets directly, within one
``clk`` period of the pin, so the tester must hold both resets inactive while
it shifts.

Port budgets
============

The budgets are those of the specification, as the constraints of each mode
write them. In the functional and BIST modes:

========================= =================================== ========= =================== =================== ===================
Interface                 Ports                               Clock     Outside the block   Inside, 120 MHz     Inside, 125 MHz
========================= =================================== ========= =================== =================== ===================
voxel stream, in          ``vox_valid``, ``vox_data``         clk       4.5 ns              3.83 ns             3.5 ns
voxel stream, out         ``vox_ready``                       clk       4.5 ns              3.83 ns             3.5 ns
pixel stream, in          ``pix_ready``                       clk       3.75 ns             4.58 ns             4.25 ns
pixel stream, out         ``pix_valid``, ``pix_data``         clk       3.75 ns             4.58 ns             4.25 ns
register port, in         ``cfg_req``, ``cfg_we``,            cfg_clk   8 ns                12 ns               12 ns
                          ``cfg_addr``, ``cfg_wdata``
register port, out        ``cfg_ack``, ``cfg_rdata``          cfg_clk   8 ns                12 ns               12 ns
scan chains 0 to 17       ``scan_in``, ``scan_out`` bits      clk       4.5 ns              3.83 ns             3.5 ns
                          0 to 17
scan chain 18             ``scan_in[18]``, ``scan_out[18]``   cfg_clk   4.5 ns              15.5 ns             15.5 ns
========================= =================================== ========= =================== =================== ===================

An input budget outside the block is the latest arrival after the clock edge,
and an output budget is the time that the outside logic needs before the next
edge. The minimum delay is 0 ns both ways, so an input must hold until the
clock edge and an output holds until it. Every input was timed with an
``sg13g2_buf_4`` driving it and every output with a load of 20 fF. In scan
shift every port has 10 ns outside the block on each side of the 40 ns period.
``scan_en`` and ``test_mode`` are held as constants in each mode, and no
timing is checked on them. In the functional and BIST modes no register takes
the value of a ``scan_in`` pin, because every one ends at the scan-data pin of
a flop whose scan enable is ``scan_en``. The constraints of those modes
therefore check only hold from ``scan_in``, and the setup budget above applies
in shift.

Scan
====

Every flop is a scan flop, and the 19 chains were stitched in the layout. The
RTL ties ``scan_out`` to 0, so you must use the final netlist for test.

========== =================== ========= ================== ==============
Chain      Pins                Clock     Flops              Where
========== =================== ========= ================== ==============
0 to 3     bits 0 to 3         clk       1,109 to 1,110     ``u_pipe0``
4 to 7     bits 4 to 7         clk       1,109 to 1,110     ``u_pipe1``
8 to 11    bits 8 to 11        clk       1,109 to 1,110     ``u_pipe2``
12 to 15   bits 12 to 15       clk       1,109 to 1,110     ``u_pipe3``
16 and 17  bits 16 and 17      clk       572 and 572        top level
18         bit 18              cfg_clk   134                top level
========== =================== ========= ================== ==============

Chain k of pipeline p is on ``scan_in[4p + k]`` and ``scan_out[4p + k]``, and
the first chain of each partition holds 1,109 flops. The lengths are those
that ``make verify-scan`` shifted through on the final layouts of the release
run (1,206 shift cycles for the longest chain). No chain crosses between the clocks, and none ends on the first stage
of a synchronizer.

To shift, you set ``test_mode`` and ``scan_en`` to 1 and run both clocks at
up to 25 MHz. ``scan_en`` also opens every clock gate. ``scan_out`` is not
defined in operation. Only the shift mode is constrained for test, so no
capture timing is signed off, and the project delivers no test patterns.

Memory BIST
===========

The SRAM macros are tested by a march engine in each partition, which is
started and read through the register port, so BIST needs ``clk``,
``cfg_clk`` and both resets released, and no test pins. It runs on ``clk``
at 120 MHz, at which sign-off times the bist mode.

1. Wait until no frame runs (FRAME_BUSY in STATUS reads 0).
2. Write CTRL with BIST_START (bit 1) set.
3. Read STATUS until BIST_BUSY reads 0. A run takes exactly 2,061 ``clk``
   cycles (17.2 us).
4. Read STATUS. BIST_DONE is 1, and BIST_FAIL is 1 if any macro failed.
5. Read BIST_RESULT for the failing macros.
6. Write both tables again, the last entry of each last, before the next
   frame. The march leaves its own pattern in every macro.

BIST_START is refused with START_ERR while a frame or BIST runs. Bit 5p + m of
BIST_RESULT is set when macro m of pipeline p failed:

===== =================================== ==================================== =========================================
m     Macro                               Kit macro                            Instance in ``u_pipe0`` to ``u_pipe3``
===== =================================== ==================================== =========================================
0     slice memory                        RM_IHPSG13_2P_512x32_c2_bm_bist      ``u_slice_memory``
1     classification table                RM_IHPSG13_1P_256x32_c2_bm_bist      ``u_back.u_classify.u_table``
2     reflectance map                     RM_IHPSG13_1P_512x32_c2_bm_bist      ``u_back.u_shade.u_map``
3     accumulator R,G                     RM_IHPSG13_2P_512x32_c2_bm_bist      ``u_back.u_composite.u_red_green``
4     accumulator B,A                     RM_IHPSG13_2P_512x32_c2_bm_bist      ``u_back.u_composite.u_blue_alpha``
===== =================================== ==================================== =========================================

Bits 31 to 20 read 0. BIST_RESULT and BIST_DONE hold until the next accepted
BIST_START or ``rst_n``. *vrc_core interface*, section *Memory BIST*, gives
the march and the pattern that it leaves.

Spare cells
===========

Both levels carry clusters of spare cells for a change in the metal layers
alone. Every cluster holds the same 14 cells, 161.5 um2: two
``sg13g2_nand2_1``, one ``sg13g2_nor2_1``, one ``sg13g2_o21ai_1``, two
``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one ``sg13g2_a21oi_1``, one
``sg13g2_buf_4``, one ``sg13g2_dfrbp_1``, one ``sg13g2_tiehi``, one
``sg13g2_tielo`` and two ``sg13g2_antennanp``. The cells of cluster NN are
named ``spare_NN_<role>`` (``nand2_0``, ``nand2_1``, ``nor2_0``, ``o21ai``,
``inv_0``, ``inv_1``, ``mux2``, ``a21oi``, ``buf4``, ``flop``, ``tiehi``,
``tielo``, ``diode_0``, ``diode_1``), and its tie nets ``spare_NN_one`` and
``spare_NN_zero``. The gates' inputs are on the tie nets (NAND2, MUX2 and
O21AI high, the rest low), their outputs are open, and the gates and tie
nets are ``dont_touch``. The flop's clock is that of the register
nearest to its cluster's centre (in the partition always ``clk``), its D low and RESET_B
high. Every register of each level lies within 150 um of a cluster's
centre. A change is a patch of pin connections (``eco/README.rst``),
applied to a level's final database by ``flow/metal_eco.tcl`` and signed
off with ``signoff/vrc_pipe_metal.toml`` or ``signoff/vrc_core_metal.toml``.

The places below are the centres of each cluster's cells in the release
1.9 run, whose partition equals release 1.6's (``make verify-spares`` lists
them), in each level's own
coordinates from its lower left corner. In the block, ``u_pipe0`` sits at
(19.20, 1137.78) um unturned (R0), ``u_pipe1`` at (1652.16, 1137.78)
mirrored about the y axis (MY), ``u_pipe2`` at (1652.16, 18.90) turned by
180 degrees (R180) and ``u_pipe3`` at (19.20, 18.90) mirrored about the x
axis (MX), each placed by the lower left corner of its outline.

The partition's 27 clusters:

========== ========== ========== ============
Cluster    x (um)     y (um)     w x h (um)
========== ========== ========== ============
spare_00   1176.0     463.1      29.8 x 18.9
spare_01   939.1      77.5       32.2 x 34.0
spare_02   1256.9     283.5      23.5 x 30.2
spare_03   543.1      990.4      23.5 x 22.7
spare_04   1396.8     740.9      20.2 x 30.2
spare_05   797.5      610.5      20.6 x 18.9
spare_06   757.4      104.0      25.9 x 26.5
spare_07   931.2      395.0      31.7 x 26.5
spare_08   347.8      572.7      25.4 x 26.5
spare_09   1386.7     514.1      25.9 x 22.7
spare_10   694.8      956.3      25.4 x 30.2
spare_11   1183.4     94.5       25.4 x 30.2
spare_12   110.9      576.5      23.0 x 26.5
spare_13   561.1      550.0      25.0 x 26.5
spare_14   562.8      24.6       24.5 x 18.9
spare_15   1012.3     663.4      24.0 x 26.5
spare_16   333.4      247.6      37.0 x 11.3
spare_17   1387.2     85.0       26.9 x 26.5
spare_18   137.0      892.1      24.5 x 15.1
spare_19   1178.2     703.1      23.5 x 22.7
spare_20   99.8       247.6      52.8 x 11.3
spare_21   811.0      784.4      20.6 x 26.5
spare_22   769.4      387.4      29.8 x 18.9
spare_23   1013.0     264.6      29.3 x 22.7
spare_24   372.7      892.1      64.8 x 15.1
spare_25   1492.6     308.1      46.6 x 34.0
spare_26   588.0      200.3      20.2 x 22.7
========== ========== ========== ============

The cross's 20 clusters:

========== ========== ========== ============
Cluster    x (um)     y (um)     w x h (um)
========== ========== ========== ============
spare_00   1570.6     1066.0     33.6 x 30.2
spare_01   1620.0     871.3      24.0 x 26.5
spare_02   1586.2     109.6      31.2 x 22.7
spare_03   1600.1     487.6      30.2 x 22.7
spare_04   1591.0     1434.5     31.2 x 34.0
spare_05   1589.0     1740.7     24.5 x 26.5
spare_06   117.4      1111.3     64.8 x 37.8
spare_07   446.9      1111.3     28.8 x 22.7
spare_08   1083.1     1103.8     22.6 x 22.7
spare_09   613.4      1113.2     28.8 x 18.9
spare_10   275.0      1113.2     28.8 x 18.9
spare_11   1377.8     1120.8     26.4 x 18.9
spare_12   1616.9     1593.3     22.6 x 26.5
spare_13   949.9      1101.9     40.3 x 18.9
spare_14   1593.8     1922.1     24.5 x 18.9
spare_15   1582.1     672.8      27.8 x 30.2
spare_16   1602.7     300.5      24.0 x 18.9
spare_17   1607.3     1251.2     24.5 x 37.8
spare_18   1583.8     2126.2     24.5 x 18.9
spare_19   761.8      1103.8     27.8 x 22.7
========== ========== ========== ============

ID bits 7:0, the metal revision (01h), come from eight tie cells in the
register port, ``u_cfg_port/u_metal_rev/g_bit[N].g_one.u_tie`` or
``g_zero.u_tie``. Beside each lies a spare tie of the other value, so that
a metal-only change can set any revision by moving the bit's load to it:

=========== ========== ========== ================
Spare tie   x (um)     y (um)     Master
=========== ========== ========== ================
spare_rev_0 877.0      1126.4     ``sg13g2_tielo``
spare_rev_1 894.2      1092.4     ``sg13g2_tiehi``
spare_rev_2 888.5      1100.0     ``sg13g2_tiehi``
spare_rev_3 886.1      1126.4     ``sg13g2_tiehi``
spare_rev_4 846.2      1126.4     ``sg13g2_tiehi``
spare_rev_5 802.1      1130.2     ``sg13g2_tiehi``
spare_rev_6 738.7      1130.2     ``sg13g2_tiehi``
spare_rev_7 741.6      1118.9     ``sg13g2_tiehi``
=========== ========== ========== ================

Hand-off views
==============

Every view of a level is made from that level's final database
(``final.odb``), after the post-route ECO. ``make handoff`` collects them into
``build/handoff/<level>/`` with a manifest.

========================== ================================================================= =====================
View                       Made from                                                         Corner
========================== ================================================================= =====================
GDS                        the final DEF, with the kit's cell and SRAM layouts and the       none
                           partition's GDS merged in
LEF                        abstract of the final database, every used layer blocked over     none
                           the outline
Liberty                    timing model of the final database with its own extracted         slow, typical, fast
                           parasitics and the functional constraints, one corner a run,
                           with measured, derated checks
netlist                    the final database, without filler cells                          none
power-pin netlist          the final database, with the VDD and VSS connections              none
SPEF                       extraction of the final database                                  slow, typical, fast
SDC                        the constraints of each mode (func, shift, bist), as signed off   every corner
                           at 120 MHz (``<level>.<mode>.sdc``) and at 125 MHz
                           (``<level>_125.<mode>.sdc``)
========================== ================================================================= =====================

The corners are the kit's own. Slow is 1.08 V and 125 C, typical 1.20 V and
25 C, and fast 1.32 V and -40 C for the standard cells (-55 C in the SRAM
models). The SPEF files come from one extraction with the platform's nominal
rules, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast corner, as sign-off scales them, and the resistance the same at every
corner. The Liberty models of both levels carry setup and hold tables
measured with the 5% derate on, against the transition at the clock pin and
at the input, and clock-to-output tables of the late delay against the clock
transition and the load. Time the ``vrc_core`` models with propagated clocks
and with their delay arcs derated by 1.05 late and 0.93 early, as the block
itself reads the ``vrc_pipe`` models (*vrc_core volume ray-casting core*,
section *Timing views*). So read, they are within 0.005 ns of flat timing of
the final layout at every port and corner (``make verify-top-views``). With
ideal clocks your tool would take the models' clock tree paths off every arc
and check. The Liberty models time the functional mode, which the bist mode
shares, so you must time the scan shift with the netlist and the SPEF. The SDC files take
their port reference from the sign-off command's SDC helper (``sdc.tcl``),
which your timing tool must read too, or you must replace that reference with
the insertion delay above.

The GDS contains the four partitions and every SRAM macro. The kit's SRAM
layouts are used as shipped. Their bit-cell kit cells (``RM_IHPSG13_1P_BITKIT_*``
and ``RM_IHPSG13_2P_BITKIT_*``) hold no shapes in the kit and stay empty. The
single-port SRAM layouts (RM_IHPSG13_1P_512x32_c2_bm_bist and
RM_IHPSG13_1P_256x32_c2_bm_bist) hold a Metal1 pin box 1 nm off the 5 nm
grid. Sign-off treats the SRAMs as black boxes, so no run of this block shows
it, but a flat DRC of your chip will report it.

Sign-off status
===============

A level is signed off at a grade when the ``signoff`` command gives SIGNOFF
PASS on it at that grade in the release run and the project's own checks
(``make own-checks``, and ``make own-checks-125`` for the 125 MHz grade)
pass.
The command checks the testbench on the RTL and the netlists, coverage and
mutants, equivalence, the clock-domain crossings, setup and hold in every mode
at the slow, typical and fast corners with extracted parasitics and 5% OCV,
the port budgets, slew, capacitance and fanout, placement, routing, antennas,
the power grid, static IR drop, DRC and LVS. The own checks cover the scan
shift, the scan data proof behind the func and bist constraints, the
four-state reset, flat timing across the levels, the IR sum of both levels,
utilization, the channels of the cross, the ring's latency and wires, the
clock-tree slew, the macro pin timing, the netlist BIST run, the top's
Liberty views against flat timing, the top's sign-off on the partition
views against flat timing, and the register port's main-reset and read
data tests on the RTL.

=============================== ====================== ====================== ====================== ======================
Item                            vrc_pipe, 120 MHz      vrc_pipe, 125 MHz      vrc_core, 120 MHz      vrc_core, 125 MHz
=============================== ====================== ====================== ====================== ======================
sign-off verdict                SIGNOFF PASS           SIGNOFF PASS           SIGNOFF PASS           SIGNOFF PASS
static IR drop, VDD and VSS     0.138%, 0.040%         0.144%, 0.041%         0.794%, 0.643%         0.827%, 0.669%
worst setup and hold slack      +0.947 ns, +0.066 ns   +0.614 ns, +0.066 ns   +0.446 ns, +0.064 ns   +0.113 ns, +0.064 ns
power at the virus workload     80.81 mW               84.18 mW               334.46 mW              348.38 mW
decap                           0.935 nF               0.935 nF               0.585 nF               0.585 nF
spare clusters                  27                     27                     20, and 8 revision     20, and 8 revision
                                                                              spare ties             spare ties
own checks that fail            none                   none                   none                   none
=============================== ====================== ====================== ====================== ======================

The figures are from the run of release 1.9, commit 4071c62 (*Release 1.9
runs* in runs/, section *Release run at 4071c62*), one ``make signoff`` from a
clean checkout with an empty build folder and the locked limits in place,
which passed sign-off on both levels at both grades, under the release bars
too, and every own check: 27 at 120 MHz and 10 at 125 MHz. Release 1.9
is the signed-off release.

Some limits of the design do not depend on the release run:

- A 256-cubed frame along an axis takes 35.5 ms at 120 MHz against the
  stated 35 ms, because the 2,048-cycle drain of each section cannot overlap
  the next section with the stated macros and one pixel per cycle. The
  within-section rate of 480 M samples/s is held. At the 125 MHz grade the
  frame takes 34.11 ms.
- Sections are rendered independently, so every section edge shows a seam of
  up to one voxel.
- DRC and LVS of the block treat the SRAM macros as black boxes, so the
  layouts inside the macros are the kit's and are checked only by your flat
  chip DRC.

