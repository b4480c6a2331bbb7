Release 1.5 run
===============

Release 1.5 gives the area of the partition's tie cells back as die. The
RTL, the function, the bench, the register map and both speed grades are
those of release 1.4 (*vrc_core volume ray-casting core*, section *Change
for release 1.5*). Release 1.4 stays buildable from its commit (3745ef1),
and its records are unchanged.

Release 1.5 is signed off by the release run at 2e56504 (*Release run at
2e56504*, below): SIGNOFF PASS on ``vrc_pipe``, ``vrc_pipe_125``,
``vrc_core`` and ``vrc_core_125``, also under ``--release``, with every own
check passing at both grades. The first release run, at 25f7a2e, failed
the top's port clock skew; it is kept below as a listed miss, with the two
fixes that followed it.

The changes to the flow:

- Ties are shared. The floorplan still gives every tied pin a tie of its
  own, because the installed ``repair_tie_fanout`` ignores ``-max_fanout``.
  After global placement a stage of the flow's own (``flow/tie_merge.tcl``,
  ``3_ties.odb``) groups each value's loads by class (logic, or a macro's
  or partition's pins), by unit and by placed location, at most 8 to a tie
  and within 80 um (logic) or 48 um (macro pins) of half-perimeter, keeps
  one of the group's own ties and moves it to the row nearest the group's
  centre. The spare clusters' ties, the metal revision's tie cells and the
  ``pipe_id`` ties stay one to a pin. Both floorplans count one tie per
  eight pins in their area estimate.
- The floorplan check counts every tie's loads and its net's half-perimeter
  outside those classes: at most 8 loads, at most 100 um (logic) or 110 um
  (macro pins, where the tie stands beyond the 40 um pin halo). ``make
  check-cases-pipe`` shows it refusing a tie with 12 loads, in ``make ci``.
- The partition's shading and classification strips are 20 um (40 um up
  to release 1.4), so that the row area sets the core's height again, and
  the growth from the scan netlist to the final layout is 1.183 (1.16).
- ``make tie-counts-pipe`` and ``tie-counts-core`` count the ties by class
  in every saved stage, and ``runs/<level>_groute_congestion.png`` draws a
  congestion map of a globally routed level.

Sharing on release 1.4's placement
----------------------------------

The merge stage on release 1.4's global placement
(``build/vrc_pipe/3_gplace.odb`` of the release 1.4 run), then its detailed
placement stage, the floorplan check and its refused case, all from
25f7a2e's scripts on 4 threads:

===================== ================== ================== ===================
Class                 Ties before        Ties after         Longest net after
===================== ================== ================== ===================
logic (4,138 loads)   4,138              796                80.0 um, 82.8 um
                                                            placed
macro pins (754)      754                135                91.6 um
spare clusters        none yet           56 after placement 44.7 um (11 loads)
===================== ================== ================== ===================

Before the merge the longest macro tie net was 129.9 um: ``repair_tie_fanout``
puts a tie 5 um from its pin wherever it finds room, and behind the 40 um
pin halo that can be 130 um away. Cell area fell from 436,272 to 407,525
um2 (28,747 um2, 6.6%), and the placed area over release 1.4's rows from
49.5% to 46.3%. The floorplan check passed (``ties PASS``), and its case
with 11 loads moved onto one tie was refused: ``ties FAIL (6 errors:
u_back/select_pipe[0]$_DFF_P__248 drives 12 loads, ... net net248 is
1502.4 um long, ...)``; the other errors are the ties left without a load.

The floorplan now estimates 466,165 um2 on the final layout (394,053 um2
with scan and the ties counted one per eight pins, times 1.183), which at
56% needs 832,437 um2 of rows, 57,983 um2 less than release 1.4's 890,420.

Outline trials
--------------

With release 1.4's arrangement the west column (reflectance map, both
accumulators and class table with their halos and strips) is 1,090 um tall,
more than the 1,057 um that the rows need at the 1,511.04 um width, so a
smaller estimate moves nothing. Three different arrangements were placed
and globally routed side by side on 4 threads each, from synthesis of
release 1.4 and the working tree of 7dcf478 with the settings shown (the
trials used a growth of 1.19):

================================ ===================== ========== ========= ========= =============== ===================== ========= ==========
Arrangement                      Core (um)             Rows       Projected Placed    Overflow (extra Setup / fast hold     Util. at  Gcells
                                                       (um2)      final     WNS (ns)  iterations)     at global route (ns)  global    over 100%
                                                                                                                            route     (estimate)
================================ ===================== ========== ========= ========= =============== ===================== ========= ==========
release 1.4 (40 um strips)       1,511.04 x 1,092.42   890,420    55.4%     +0.434    0 (17)          +0.217 / +0.052       55.8%     1,490
shading and classification       1,511.04 x 1,058.40   839,015    55.9%     +0.093    0 (13)          +0.150 / +0.061       55.4%     1,321
strips 20 um
pin halos 25 um                  1,511.04 x 1,031.94   844,255    55.5%     +0.455    0 (14)          +0.209 / +0.058       55.4%     1,444
class table beside the           1,511.04 x 1,065.96   836,887    56.0%     +0.464    0 (13)          +0.065 / -0.013       55.5%     1,111
reflectance map (south pair)
================================ ===================== ========== ========= ========= =============== ===================== ========= ==========

Setup and hold are after the global-route repair, at the slow and fast
corners in func mode at 8.0 ns; every router run ended without overflow
after the extra iterations shown. The last column counts gcells whose
guides exceed the layer tracks less the flow's adjustments in their
direction (``scripts/congestion_dump.tcl``, which does not subtract the
power straps): an estimate for comparing the maps, not an overflow.

- *Strips*: the shading and classification strips hold only the west ends
  of their units' logic (release 1.4's picture), and the rest of each unit
  sits east of the column. At 20 um the column is 1,050 um and the rows
  set the height.
  Maps: ``vrc_pipe_trial_strips_place.png``,
  ``vrc_pipe_trial_strips_congestion.png``.
- *Pin halos*: 40 um on each pin edge leaves room for the registers and
  hold cells at the pins. At 30 um (first try, floorplan only) the column
  was 1,050 um against 1,037 um of rows, 54.6% projected, so the halo was
  taken to 25 um, where the column (1,030 um) still sets the height,
  3 um over the rows: 55.5% projected, at the floor of the target.
  Maps: ``vrc_pipe_trial_pin_halos_place.png``,
  ``vrc_pipe_trial_pin_halos_congestion.png``.
- *South pair*: classification feeds shading, so the class table stands
  beside the reflectance map on the south edge, both pins north, with a
  40 um channel between them; the column is then 891 um. It routed, with
  the fewest hot gcells, but the global-route repair left it at +0.065 ns
  with a hold miss of 0.013 ns at the fast corner, and the core is the
  tallest of the three. Maps: ``vrc_pipe_trial_south_pair_place.png``,
  ``vrc_pipe_trial_south_pair_congestion.png``.

Release 1.4's map from the same script is ``vrc_pipe_release_1_4_congestion.png``.
Every map shows the hot spot of release 1.4: the vertical channel east of
the accumulators, where the strips' nets turn north and south.

The strips arrangement is kept: it is the one whose height follows the row
area at 56% (the pin halos' column still sets its height, and the south
pair's timing is the weakest), and it routes with fewer hot gcells and
fewer extra iterations than release 1.4. With the growth set from its
global route (1.183, from 394,053 um2 to 464,924 um2 plus release 1.4's
1,000 um2 after global route), the core is 1,511.04 x 1,054.62 um.

First release run at 25f7a2e
----------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of
25f7a2e with an empty build folder, started at 18:15 UTC. The partition
reached its final database 56 minutes after the start and both its
sign-off verdicts; the top failed its 120 MHz sign-off on one item, so
release 1.5 is not signed off by this run.

Partition, flow stages at 8.0 ns (slow corner setup, fast corner hold, func
mode, from the stage reports):

========================== ========== ========== =========================================
Stage                      Setup (ns) Hold (ns)  Note
========================== ========== ========== =========================================
placed                     +0.073     not read   ideal clocks
tree, repaired             +0.252     +0.060     462 hold cells
global route, repaired     +0.288     +0.053     no overflow after 15 extra iterations
routed, before the ECO     +0.559     -0.020     0 router violations; 0.928 nF decap
final (extracted)          +0.149     +0.081     after both ECO rounds
========================== ========== ========== =========================================

The routed partition met 8.0 ns before its ECO. The ECO's first round added
143 cells (hold at two endpoints, six drivers near their slew or load limit)
and rerouted 137 nets; with its extraction the reset's recovery path from
``rst_n`` into ``u_back/u_composite/live_s4`` read -0.291 ns, and the
sizing round upsized one buffer on it (+0.245 ns in its own report). The
final layout's worst path at 120 MHz is that reset path (+0.300 ns, through
five ``sg13g2_buf_1`` fanout buffers and a hold buffer); release 1.4's was
+0.737 ns.

The top at 8.0 ns on the partition's routed views:

========================== ========== ========== =========================================
Stage                      Setup (ns) Hold (ns)  Note
========================== ========== ========== =========================================
tree, repaired             +0.212     +0.060     378 hold cells, 88 clock slew repeaters
global route, repaired     +0.246     +0.062     no overflow
routed, before the ECO     +0.394     +0.009     0 router violations; 0.565 nF decap
final (extracted)          +0.394     +0.064
========================== ========== ========== =========================================

The frame register read (``make frame-read-core``) read +0.414, +0.448,
+0.468 and +0.468 ns at the tree, global route, routed and final stages
(release 1.4: +0.462, +0.468, +0.199, +0.219).

Sign-off:

=============================== ================ ================ ================ ================
Figure                          vrc_pipe         vrc_pipe_125     vrc_core         vrc_core_125
=============================== ================ ================ ================ ================
verdict                         SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF FAIL     SIGNOFF FAIL
                                29 checks        29 checks        (clocks)         (clocks)
setup slack                     +0.300 ns        +0.134 ns        +0.722 ns        +0.389 ns
hold slack                      +0.081 ns        +0.081 ns        +0.067 ns        +0.067 ns
power at the virus workload     80.01 mW         83.34 mW         333.09 mW        346.95 mW
static IR drop (worst rail)     0.204%           0.212%           0.791%           0.824%
port registers' clock spread    within the limit within the limit 0.670 ns         0.670 ns
=============================== ================ ================ ================ ================

The top's ``clocks`` check failed at the slow corner in func and bist mode:
``port_skew ... 0.67006 ns (at most 0.5), u_pix_collect/pix_data[0]
CLK at 3.943, mean 3.273; 19 of 94 port registers over``. Every other check
of the top passed.

``make signoff`` ended after 9,547 s (159 minutes) with the top's two
failures. Every own check passed on this run's layouts: all 23 at 120 MHz
and the 10 that read timing or power at 125 MHz. Among them,
``verify-util`` read 56.2% of the partition's rows, ``verify-ir-sum`` a
worst per-instance sum of 0.905% at 120 MHz and 0.943% at 125 MHz
(``u_pipe1``'s cells, VDD; limit 1.6%), ``verify-spares`` every register
within 145.9 um of a cluster in the partition (27 clusters) and 136.4 um at
the top (17 clusters and 8 revision spare ties), ``verify-decap`` 0.921 nF
in each partition against 0.617 nC a cycle and 0.565 nF in the cross (both
estimates from the typical model), ``verify-channels`` no plain stretch
over 50 um (widest 49.1 um), and ``verify-top-views`` and
``verify-views-flat`` their ports within 0.005 ns. ``make handoff`` then
collected the views of both levels (32 files), and ``signoff run
--release`` gave SIGNOFF PASS on ``vrc_pipe`` and ``vrc_pipe_125`` (30
checks each, 171 minutes after the start).

The cause is the top's tree. The tree builder divides its region in
halves, and its first cut runs down the vertical arm. A level-5 buffer
that it put in the west arm at (706, 1092) um, 890 um from the vertical
arm, fed the pixel port's registers at the south end of the vertical arm
over a net of 1,103 um half-perimeter. ``repair_clock_slew`` then chained
88 repeaters on such nets (12 in release 1.4, whose tree fed the same
registers from a buffer in the vertical arm) and ended with 0.698 ns at a
leaf buffer's input against its 0.304 ns target, and the pixel port's
registers were clocked up to 0.670 ns after the mean of the top's
registers. The top's mean arrival rose from 3.070 to 3.456 ns at the tree
stage, and hold repair added 378 cells (273 in release 1.4). The partition's
views give its registers 0.813 to 2.275 ns behind its clock pin at the slow
corner (0.835 to 2.021 ns in release 1.4).

The top's tree fix
------------------

Since 1f9d137 the top's tree stage hangs the registers on ``clk`` west of
the vertical arm (184 of them, the register port's) from a root buffer of
their own at the horizontal arm's inner end, so that the tree builder
builds their tree apart from the vertical arm's (``flow/vrc_core/cts.tcl``;
*vrc_core volume ray-casting core*, section *Frame register read and pixel
port*). The top was rerun with it from the release run's placed top
(``3_place.odb``) on the same partition views, 8 threads, and signed off
without ``--record``:

=============================== ===================== =====================
Figure                          release 1.5 run       arm roots, rerun
=============================== ===================== =====================
slew repeaters, hold cells      88, 378               2, 125
  at the tree stage
mean clock arrival (slow, tree) 3.456 ns              3.022 ns
frame register read at the tree launch 4.191, capture launch 3.185, capture
                                3.699 to 3.769 ns     3.170 to 3.190 ns, no
                                                      skew buffer
global route, repaired          +0.246 / +0.062 ns    +0.283 / +0.070 ns
routed, before the ECO          +0.394 / +0.009 ns    +0.356 / +0.064 ns
sign-off, 120 MHz               SIGNOFF FAIL (clocks) every check but record
                                                      passes
port registers' spread          0.670 ns              0.092 ns
setup, hold at 120 MHz          +0.722, +0.067 ns     +0.650, +0.037 ns
power, IR drop at 120 MHz       333.09 mW, 0.791%     331.22 mW, 0.799%
placed cells, cell area         8,100, 158,562 um2    7,668, 149,378 um2
=============================== ===================== =====================

The flow's figures are at 8.0 ns (setup at slow, hold at fast). The
rerun's ``record`` check failed because it compares with release 1.4's
recorded figures (``runs/signoff.csv``), from which the die area (7.107
against 7.348 mm2), the core area, the cell area, the wire length and the
excepted endpoints (2,456 against 2,458) differ; a release run renews that
record (``SIGNOFF_FLAGS=--record``). At 125 MHz the rerun read the same:
every check but ``record`` passed, with the port registers within 0.092 ns
of the mean, setup +0.317 ns (release 1.5 run +0.389, release 1.4 +0.176),
hold +0.037 ns, 345.00 mW and 0.833% of IR drop.

The own checks on that rerun (``make own-checks``, 120 MHz, with the
release run's partition) passed 22 of 23, among them flat timing,
``verify-top-views`` and ``verify-views-flat`` (every port within 0.005
ns), ``verify-ir-sum`` and the clock-tree slew, and failed one,
``verify-spares``: ``spare_05_flop is clocked from cfg_clk, and its
nearest register u_cfg_port/tbl_wdata[30] from clk``. Placement had joined
the flop to the clock of the register nearest it (``cfg_rdata[24]``, on
``cfg_clk``), and the check reads the nearest register from the cluster's
centre on the final layout; the tree stage's legalizations moved eight of
the cluster's fourteen cells by up to 9 um, which brought a ``clk``
register 10 um away closer to the centre. The release run's own tree had
moved them differently, and its check passed. Of the 125 MHz own checks,
flat timing and the IR sum passed before the rest was stopped to make room
for the next rerun.

Spare clusters held: tried and taken back
-----------------------------------------

A second change (fcc177e) held every spare cell of the top (246) on the
site that placement gave it (``FIRM``) from the tree stage on, so that the
later legalizations would leave the clusters, and the clock their flops
took, as placement made them; the release run's placed top passes the
spare check as it stands. Rerun once more from the release run's placed top
with both changes (8 threads), the tree stage read as before within 0.002
ns (+0.154 ns setup, +0.060 ns hold, 127 hold cells, 2 slew repeaters), the
routed top +0.505 ns setup and +0.070 ns hold at 8.0 ns with 71 hold cells
(7,676 placed cells, 149,465 um2), and ``verify/spares.tcl`` passed on the
final layout. Its sign-off at 120 MHz, however, failed the parasitics check
on one net, the cluster's tie-high net ``spare_10_one`` (``1 of 6930
loaded nets have no or partial parasitics``), at every corner; every other
check that had finished (slack, clocks, electrical, bench, gatesim, ir,
lvs and 17 more) passed, and the run was stopped there. The rerun without
the hold had no such net, so the change was taken back (d3ad0f5): the
top's tree stage is that of 1f9d137, and its spare check miss stays open.
In that run's slow-corner SPEF the net's resistor network has two parts:
the tie's output, the flop's ``RESET_B`` and a wire ending in an open node
in one, the mux, NAND2 and O21AI inputs in the other. Its LVS passed on the
same layout, so the two parts meet in metal that the extraction did not
take as a connection; which shape that is, and why holding the cells led
to it, was not found.

Spare flops joined again after the tree stage
---------------------------------------------

Since 2e56504 placement joins each spare flop to the clock of the register
nearest its cluster's centre, the spare check's own rule (it took the
register nearest the flop), and the tree stage joins a flop again after its
last legalization (``rejoin_spare_clocks`` in ``flow/spares.tcl``, called by
``flow/cts.tcl`` and ``flow/vrc_core/cts.tcl``): a flop whose nearest
register now has the other clock moves onto the leaf net of the nearest
register of that clock with fewer than eight clock pins. With the new rule
placement gave a top ``3_place.odb`` byte for byte that of the release run
at 25f7a2e.

The top was rerun from that placed top with 2e56504's scripts on the same
partition views (8 threads). The tree stage moved one flop: ``spares:
spare_05_flop moved from cfg_clk (clknet_5_31__leaf_cfg_clk) to clk
(clknet_5_6_0_clk_arm_west_regs)``. The tree stage read +0.154 ns setup
and +0.061 ns hold, the routed top +0.409 ns and +0.066 ns before its ECO
and the same after it, at 8.0 ns. ``verify/spares.tcl`` passed on the final
layout (17 clusters and 8 revision ties, 246 cells, 2,803.2 um2; 15 flops
on ``clk`` and 2 on ``cfg_clk``; the farthest register 135.9 um from a
cluster's centre). Sign-off without ``--record`` passed every check but
``record`` at both grades (setup +0.704 and +0.371 ns, hold +0.034 ns,
331.22 and 345.00 mW, IR drop 0.799% and 0.832%, port registers within
0.102 ns of the mean). The own checks of that rerun were cut off when the
machine stopped; the release run below ran them all.

Release run at 2e56504
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of
2e56504 with an empty build folder, started at 23:03 UTC, followed by
``make handoff`` and ``signoff run --release`` on each of the four
configurations (``--out RELEASE/<configuration>``). The partition's
metal-only trial ran beside it on 4 threads from the 73rd minute (*Metal-only
trial*, below). It gave SIGNOFF PASS on all four configurations and every
own check passed at both grades, so it is the release run of release 1.5.

The partition's scripts changed since 25f7a2e only by the spare rejoin,
which moved no flop there (``spares: 0 flops joined again``), and its flow
repeated that run's figures stage by stage: the same 462 hold cells at the
tree stage, +0.559 and -0.020 ns routed before the ECO, 143 and 2 cells
added by the ECO rounds, +0.149 and +0.081 ns on the final extraction, and
the same sign-off figures (table below). The top at 8.0 ns on the
partition's routed views:

========================== ========== ========== =========================================
Stage                      Setup (ns) Hold (ns)  Note
========================== ========== ========== =========================================
tree, repaired             +0.154     +0.061     68 hold cells, 2 clock slew repeaters;
                                                 one spare flop joined again
global route, repaired     +0.283     +0.070     no overflow after 4 extra iterations;
                                                 1 hold cell
routed, before the ECO     +0.409     +0.066     0 router violations; 0.590 nF decap
final (extracted)          +0.409     +0.066     neither ECO round found a violation or
                                                 added a cell
========================== ========== ========== =========================================

The tree stage moved ``spare_05_flop`` from ``cfg_clk`` to a leaf of
``clk``, as in the rerun above, and fed the 184 west-arm registers from their
own root at (1526, 1113) um. The partition's views give its registers
0.813 to 2.275 ns (0.367 to 1.020 ns at the fast corner) behind its clock
pin, as in the first run. The frame register read (``make
frame-read-core``, run in the clone after the release run) read +0.419,
+0.424, +0.409 and +0.409 ns at the tree, global route, routed and final
stages at 8.0 ns, with its launch and capture clocks between 3.161 and 3.194 ns
at the slow corner; it is the top's worst setup path.

Sign-off (``build/signoff/<configuration>/report.json``):

=============================== ================ ================ ================ ================
Figure                          vrc_pipe         vrc_pipe_125     vrc_core         vrc_core_125
=============================== ================ ================ ================ ================
verdict                         SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                28 checks        28 checks        29 checks        29 checks
setup slack                     +0.300 ns        +0.134 ns        +0.704 ns        +0.371 ns
hold slack                      +0.081 ns        +0.081 ns        +0.034 ns        +0.034 ns
power at the virus workload     80.01 mW         83.34 mW         331.22 mW        345.00 mW
static IR drop, VDD and VSS     0.204%, 0.091%   0.212%, 0.095%   0.799%, 0.650%   0.832%, 0.677%
port registers' clock spread    within the limit within the limit 0.087 ns (func)  0.087 ns (func)
placed cells, cell area         21,559,          21,559,          7,674,           7,674,
                                468,674 um2      468,674 um2      149,410 um2      149,410 um2
=============================== ================ ================ ================ ================

The partition's worst setup path is the reset's recovery path from
``rst_n`` into ``u_back/u_composite/live_s4``, as in the first run. The
top's worst setup path is ``u_cfg_port/access_addr[0]`` to
``return_data_q[6]``; its worst hold is at the typical corner, from the
input ``vox_data[44]`` into ``u_vox_dist/lanes_q[44]`` (+0.034 ns; +0.067 ns
at the fast corner). The checks not applicable in these runs were lock
(the clone has no lock beside it), frozen, rebuilt, faults and record (the
run wrote the record), and levels on the partition. Mean clock arrivals over
the top's registers: ``clk`` 2.929 ns at the slow corner and 1.270 ns at the
fast corner, ``cfg_clk`` 0.698 and 0.286 ns.

The partition reached its final database 65 minutes after the start and
its sign-off verdicts after 93 (120 MHz) and 114 minutes (125 MHz); the top
reached its final database after 93 minutes and its verdicts after 127 and
139. ``make signoff`` ended after 182 minutes with ``make signoff: passed``:
``own-checks: PASS, 23 checks at 120 MHz`` and ``PASS, 10 checks at 125
MHz``. ``make handoff`` then collected 32 files (16 a level) with the
constraints of both grades (``runs/handoff_manifest.txt``), and
``signoff run --release`` gave SIGNOFF PASS on all four
configurations, 29 checks on each partition configuration and 30 on each
top (``record`` now compared each with the run's own record, and passed),
227 minutes after the start; not applicable were lock, frozen, rebuilt and
faults, and levels on the partition.

The own checks, among them:

============================== ================================================ ================================================
Check                          120 MHz                                          125 MHz
============================== ================================================ ================================================
``verify-flat-sta``            top +0.704 / +0.067 ns (boundary +1.162 /        top +0.371 / +0.067 ns (boundary +0.829 /
                               +0.087), shift +2.366; partition +0.302 /        +0.087), shift +2.033; partition +0.136 /
                               +0.081 ns                                        +0.081 ns
``verify-views-flat``          no port more than 0.005 ns optimistic            the same
``verify-top-views``           every port within 0.005 ns (largest excess       the same
                               +0.004 ns)
``verify-ir-sum``              worst 0.905% (``u_pipe1``'s cells, VDD)          worst 0.943%
``verify-clock-slew``          SRAM clock pins 0.250 ns slow, 0.158 ns fast;    passes
                               flop clock pins 0.110 and 0.057 ns
``verify-decap``               0.921 nF a partition against 0.617 nC a cycle;   the same cells; 0.617 nC a cycle at 83.34 mW
                               0.590 nF in the cross (estimates, typical model)
``verify-util``                56.2% of the partition's rows (65.9% as          one layout
                               ``utilisation_pct``)
``verify-channels``            no plain stretch over 50 um (widest 49.1 um)     one layout
``verify-spares``              partition 27 clusters, farthest register         one layout
                               145.9 um; top 17 clusters and 8 revision ties,
                               135.9 um, flops on ``clk`` 15 and ``cfg_clk`` 2
============================== ================================================ ================================================

Ties by stage
-------------

``make tie-counts-pipe`` on the first release run's partition (25f7a2e),
which the run at 2e56504 repeated, and ``make tie-counts-core`` on both
runs' tops, which gave the same counts, by stage database (ties, with their loads in brackets, and the
longest net of the class):

=========== ============================= ============================= ============================= =============================
Stage       vrc_pipe logic                vrc_pipe macro pins           vrc_pipe excluded             vrc_core logic (excluded)
=========== ============================= ============================= ============================= =============================
2_floorplan 4,138 (4,138), unplaced       754 (754), unplaced           4, scan outputs               361 (361); 19
3_gplace    4,138 (4,138), 9.9 um         754 (754), 133.9 um           none                          361 (361), 3.6 um; 16
3_ties      749 (4,138), 79.9 um          135 (754), 91.6 um            none                          60 (361), 78.6 um; 16
3_place     749 (4,138), 82.6 um          135 (754), 96.8 um            54 (540), spare clusters      60 (361), 80.8 um; 58
final       749 (4,138), 83.8 um          135 (754), 101.8 um           54 (540), 75.6 um             60 (361), 79.9 um; 58
=========== ============================= ============================= ============================= =============================

The counts hold through every stage in between (scan, tree, global route,
route and both ECO rounds); only the longest nets move, as the tree's and
the repairs' legalization moves cells. The top's excluded ties are the eight revision bits and the eight
``pipe_id`` pins, and from placement the spare clusters' and the revision's
spare ties. The floorplan check passed on both placed levels (partition:
longest logic net 82.6 um of 100 um, macro net 96.8 um of 110 um; top:
80.8 um). Sharing leaves no tie with more than 8 loads; the spare clusters'
tie nets, which the rule leaves out, hold 11 and 9.

Pictures
--------

The final layouts of the release run at 2e56504, made in its clone by
``make images-final``, are ``vrc_pipe_final.png`` and
``vrc_core_final.png``, and the IR maps of its sign-off
(``ir_<level>_<rail>_before.png`` and ``_after.png``) are from the same run.
The first release run's final layouts and global-route congestion maps,
made in its clone by ``make images-final`` and the congestion map rule, are
``release_1_5_vrc_pipe_final.png``, ``release_1_5_vrc_core_final.png``,
``release_1_5_vrc_pipe_groute_congestion.png`` and
``release_1_5_vrc_core_groute_congestion.png``. The top's map shows the
cross only, since the partitions' abstracts block every layer. The
first run's partition is the release's; its top is the one that failed the
port clock skew.

Before and after
----------------

Release 1.4's run (3745ef1) against release 1.5's run (2e56504). Cells
are counted on each level's final database by ``make cell-classes-pipe``
and ``cell-classes-core`` (fill, decap and taps left out); the chip is four
partitions and the top.

============================== ================== ================== ================== ==================
Placed cells                   vrc_pipe, 1.4      vrc_pipe, 1.5      vrc_core, 1.4      vrc_core, 1.5
============================== ================== ================== ================== ==================
logic                          11,732             11,698             3,150              3,122
flops and latches              4,439              4,439              1,278              1,278
ties (spare clusters apart)    4,892              884                377                76
clock tree                     1,110              1,086              381                332
repair buffers                 2,095              2,195              1,503              1,506
hold cells                     634                702                185                69
spares                         392                378                274                246
antenna diodes                 119                177                1,052              1,045
all                            25,413             21,559             8,200              7,674
cell area                      497,933 um2        468,674 um2        155,019 um2        149,410 um2
============================== ================== ================== ================== ==================

In the chip that is 109,852 placed cells in release 1.4 and 93,910 in
release 1.5, against the specification's estimate of about 80,000 (17,000
a partition and 12,000 at the top); the cell area falls from 2,146,751 to
2,024,106 um2. The first run's top had 8,100 cells and 158,562 um2 (476
clock tree cells and 321 hold cells, where the tree fix's top has 332 and
69). The partition has 27 spare clusters (28), and
the top 17 and the eight revision spare ties (19 and eight).

=================================== ================================= ================================= =================================
Figure                              release 1.4 (3745ef1)             first 1.5 run (25f7a2e)           release 1.5 (2e56504)
=================================== ================================= ================================= =================================
partition core                      1,511.04 x 1,092.42 um            1,511.04 x 1,054.62 um            1,511.04 x 1,054.62 um
partition outline                   1,520.64 x 1,107.54 um, 1.684 mm2 1,520.64 x 1,069.74 um, 1.627 mm2 1,520.64 x 1,069.74 um, 1.627 mm2
partition placement rows            890,420 um2                       833,303 um2                       833,303 um2
partition row utilization, final    55.9%                             56.2%                             56.2%
sign-off's utilisation_pct          65.4%                             65.9%                             65.9%
die                                 3,192.00 x 2,302.02 um, 7.348 mm2 3,192.00 x 2,226.42 um, 7.107 mm2 3,192.00 x 2,226.42 um, 7.107 mm2
vrc_pipe setup, 120 / 125 MHz       +0.737 / +0.446 ns                +0.300 / +0.134 ns                +0.300 / +0.134 ns
vrc_pipe hold                       +0.080 ns                         +0.081 ns                         +0.081 ns
vrc_core setup, 120 / 125 MHz       +0.509 / +0.176 ns                +0.722 / +0.389 ns                +0.704 / +0.371 ns
vrc_core hold                       +0.063 ns                         +0.067 ns                         +0.034 ns
vrc_core port registers' spread     0.346 ns                          0.670 ns (fails, limit 0.5)       0.087 ns
power, vrc_pipe, 120 / 125 MHz      80.75 / 84.12 mW                  80.01 / 83.34 mW                  80.01 / 83.34 mW
power, vrc_core, 120 / 125 MHz      334.83 / 348.76 mW                333.09 / 346.95 mW                331.22 / 345.00 mW
IR drop, vrc_pipe (worst rail)      0.149% / 0.155%                   0.204% / 0.212%                   0.204% / 0.212%
IR drop, vrc_core (worst rail)      0.827% / 0.862%                   0.791% / 0.824%                   0.799% / 0.832%
decap, vrc_pipe / vrc_core          0.979 / 0.597 nF                  0.921 / 0.565 nF                  0.921 / 0.590 nF
=================================== ================================= ================================= =================================

The partition's row utilization is ``make verify-util``'s on the final
layout (cells over rows, spares counted; 55.9% for release 1.4). The die is 0.241 mm2 (3.3%) smaller and the partition
0.057 mm2 (3.4%); the locked die-area goals (1,684,200 and 7,642,000 um2)
are ceilings that both outlines lie under. The decap figures are estimates
from the kit's typical models (*vrc_core volume ray-casting core*, section
*Decap*).

Metal-only trial
----------------

The patches were drafted on the first release run's final databases
(8a0dd21 and fe2b1be) and applied unchanged to those of the release run at
2e56504, whose partition is the first run's and whose top was placed the
same; the distances in the patches' comments are measured on the first
run's layouts. The partition's patch rebuilds the BIST gate
``u_back/u_bist/_0656_`` from ``spare_19_nand2_0``, 66.4 um away, since the
clusters are sited from the new placement and release 1.4's ``spare_03`` is
now 1,171 um away, with the gate's inputs on ``spare_19_zero``. The top's
rebuilds the sequencer gate ``u_seq/_0711_`` from ``spare_11_nand2_1``, 79.3
um away. Each level ran in a copy of the release run's build folder on 4
threads (``make metal-trial-pipe``, ``metal-trial-core``), and each
sign-off ran with ``--record`` on the release run's record:

============================== ================================ ================================
Item                           vrc_pipe                         vrc_core
============================== ================================ ================================
pin edits, nets changed        6, 5                             6, 5
antenna, router violations     none, no cluster diode; 0        none, no cluster diode; 0
slack through the changed nets setup 4.20 ns, hold 0.32 ns      setup 1.44 ns, hold 0.30 ns
level's slack at 8.0 ns        +0.149 / +0.081 ns, as before    +0.409 / +0.066 ns, as before
wire added                     257 um                           290 um
stage time on 4 threads        898 s                            214 s
sign-off, 120 MHz              SIGNOFF PASS, 29 checks, setup   SIGNOFF PASS, 30 checks, setup
                               +0.300 ns, hold +0.081 ns        +0.704 ns, hold +0.034 ns
sign-off, 125 MHz              SIGNOFF PASS, 29 checks, setup   SIGNOFF PASS, 30 checks, setup
                               +0.134 ns, hold +0.081 ns        +0.371 ns, hold +0.034 ns
============================== ================================ ================================

Each sign-off's ``frozen`` check found no change to the base layers, pins,
ports or outline. The checks not applicable were lock (the copy has no lock
beside it), rebuilt, faults and record (the runs wrote the record), and
levels on the partition. A first run of ``vrc_pipe_metal`` without
``--record`` compared with release 1.4's recorded figures and failed
``record`` on the cell area, core and die area, setup slack and wire length,
which the release moves by design; every other check passed. The trial is
recorded in ``runs/signoff.csv`` and not released.

Left open
---------

- The top's worst hold slack is +0.034 ns, at the typical corner from the
  input ``vox_data[44]`` into ``u_vox_dist/lanes_q[44]`` (+0.067 ns at the
  fast corner; release 1.4 +0.063 ns). It passes, with less margin.
- The partition's setup at 125 MHz is +0.134 ns (release 1.4 +0.446 ns);
  the worst path is the ``rst_n`` recovery path through ``sg13g2_buf_1``
  fanout buffers into the compositor.
- The partition's tree stage added 462 hold cells, over the flow's budget
  of 400 (``cts: 462 hold cells, over the budget of 400``), and the final
  partition holds 702.
- The chip places 93,910 cells against the specification's estimate of
  about 80,000.
- The cause of the partly unextracted spare tie net in the trial that held
  the spare cells was not found; that change is not in the release.
- The locked die-area goals (1,684,200 and 7,642,000 um2) are ceilings that
  both outlines lie under.
