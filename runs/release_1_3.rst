Release 1.3 run
===============

Release 1.3 adds spare cell clusters to both levels, takes ID bits 7:0 from
a metal revision wrapper of eight tie cells, fills both levels' free row
space with the kit's decap cells, and reads the top's global routes with
each layer's resistance and capacitance as the extraction reads them
(*vrc_core volume ray-casting core*, sections *Routed estimate*, *Decap*
and *Spare cells and metal-only changes*). The reference model, the locked
bench and the register map are unchanged, and ID still reads 5652_4301h.

The run rebuilt both levels from a clean clone of its commit, with an empty
build folder and the locked limits and bench beside it, on 8 threads, with
the commands of release 1.2::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    signoff run signoff/vrc_pipe.toml --release -j 6 --out RELEASE/vrc_pipe
    signoff run signoff/vrc_core.toml --release -j 6 --out RELEASE/vrc_core

First run
---------

The first run, at commit ed6163e, started at 06:00 UTC on 26 December
2026. ``make signoff`` took 152 minutes (9,144 s), against 81 for release
1.2. From its 69th minute the machine also ran the metal-only trial and a
trial of the top (below) on 4 threads each, so the time is not the flow's
alone. The partition took 70 minutes to its final database. ``make
handoff`` then collected the views.

The partition is signed off. The top failed one sign-off check, static IR
drop, by 0.03% of the supply:

=================================== ================================ ========================================
Item                                vrc_pipe                         vrc_core
=================================== ================================ ========================================
sign-off verdict                    SIGNOFF PASS, 29 checks          SIGNOFF FAIL, ir; the other 29 checks
                                                                     pass
``--release``                       SIGNOFF PASS, 30 checks          SIGNOFF FAIL, ir; the other 30
                                                                     checks pass
setup and hold slack                +0.643 ns, +0.079 ns             +0.160 ns, +0.062 ns
power at the virus workload         80.96 mW                         335.65 mW
static IR drop, VDD and VSS         0.154% (1.66 mV), 0.048%         1.032% (11.14 mV), 0.707% (7.64 mV)
                                    (0.52 mV)
cells at synthesis, placed          16,472, 25,589                   4,681, 8,251
cell area (sign-off)                499,472 um2                      155,316 um2
coverage, lines and branches        100%, 100%                       99.4%, 98.8%
mutants, all and control, by the    90.0%, 80.0%                     100%, 90.0%
main bench alone
DRC and LVS                         clean, clean                     clean, clean
=================================== ================================ ========================================

All 23 own checks passed (``own-checks: PASS, 23 checks``), among them:

- ``verify-spares``: the partition has 28 clusters, 392 cells and
  4,521.5 um2, every one of its 4,439 registers within 139.6 um of a
  cluster. The top has 19 clusters and the 8 revision spares, 274 cells and
  3,126.2 um2, every one of its 1,278 registers within 142.5 um of a
  cluster; 16 spare flops are on ``clk`` and 3 on ``cfg_clk``. Each
  revision spare lies 1.9 to 12.6 um from its bit's tie cell.
- ``verify-spares-refuses``: with ``spare_24`` removed from the partition,
  217 registers lie over 150 um from every cluster (the farthest 224.8 um),
  and the check fails as it must.
- ``verify-decap``: the partition holds 24,773 ``sg13g2_decap_8`` and 5,322
  ``sg13g2_decap_4``, 0.974 nF, in 90.4% of its free row space; the top
  holds 16,022 and 1,539, 0.596 nF, in 95.2%. At the virus power the
  partition draws 0.625 nC a cycle (80.96 mW at 120 MHz and 1.08 V), and
  its decap holds 1.169 nC at 1.2 V, 1.87 cycles' charge. The top draws
  2.590 nC a cycle with its four partitions, whose own decap serves their
  own current, and 0.091 nC for its own 11.8 mW of cells, against 0.715 nC
  in its decap. The capacitance per cell is the ngspice figure of the
  kit's cell netlist with its typical models (``verify/decap_cap.cir``),
  an estimate.
- ``verify-util``: 56.1% of the partition's rows, spares counted, against
  56% +- 3.
- ``verify-views-flat``: no port reads more slack through the partition
  views than flat, in any mode at either corner.
- ``verify-ir-sum``: every partition cell's sum within 1.60%, the worst
  9.38 mV (0.868%) in ``u_pipe1``; the top's own cells at 1.032% are within
  the 1.6% too, though over the top's own 1.0%.
- ``verify-channels``: no slice of 10 um over 50 um without top logic.
- ``verify-scan``: 4 chains of the partition (389 bits) and 19 of the top
  (3,899 bits) shifted through on the final netlists, spare flops outside
  every chain.
- ``verify-clock-slew``: worst flop clock pin 0.133 ns at slow and
  0.060 ns at fast, SRAM clock pins 0.210 and 0.130 ns.
- ``verify-top-views``: every port of the top's views within 0.005 ns of
  flat timing at every corner.

DRC with decap
~~~~~~~~~~~~~~

Sign-off's DRC, which runs the kit's rule decks on the GDS, passed on both
levels with the decap in: 0 violations on the partition and on the top
(the partition as a black box there, checked in its own run). No rule broke
at a decap cell. The comment in ``flow/route.tcl`` that blamed decap for
Metal1 spacing was removed with the change: decap goes in before each
detailed route, so the router keeps its vias clear of the cells' Metal1.
Sign-off notes that it did not check density.

The top's IR drop
~~~~~~~~~~~~~~~~~

The top's worst VDD drop, 11.14 mV (1.032% of 1.08 V, limit 1.0%), lies at
two ``sg13g2_buf_16`` slew repeaters, ``clkslew_111669`` and
``clkslew_11659``, which share a Metal1 VDD rail at the east edge of the
vertical arm, 50 um from the arm's via stacks at x = 1588.5 and 1603.5 um.
That rail segment reads 11.1 mV where the rows above and below it read 7.6
to 8.0 mV (``runs/ir_vrc_core_VDD_after.png``). The tree stage's slew repair
placed both halfway to their far loads, at x = 1715 and 1772 um, over
``u_pipe1``, and the legalizer moved them to the nearest row, which is the
arm's east edge: the point of those rails farthest from the stacks.

A trial of the top from this run's placement (4 threads, its own build
folder, the release's partition) moved every ``sg13g2_buf_16`` within
20 um of its rails' stacks before legalization. It read 0.904% VDD
(9.76 mV), but moved 103 of 147 buffers, some by over 300 um, and left
``clkslew_111669`` at the edge, because before legalization it lay between
rows and the search found no VSS rail. The pass,
``flow/vrc_core/supply_reach.tcl``, now moves only the slew repeaters and
searches the rails within a row height of each (commit 1bff65a). A second
trial from the same placement moved all 12 repeaters to midway between
their rails' stacks and gave, in sign-off's ``slack``, ``electrical``,
``routing``, ``antenna``, ``power`` and ``ir`` checks:

====================================== ===================== =====================
Top from the first run's placement     First run             Second trial
====================================== ===================== =====================
VDD drop                               1.032% (11.14 mV)     0.824% (8.89 mV)
VSS drop                               0.707% (7.64 mV)      0.691% (7.46 mV)
setup and hold slack                   +0.160, +0.062 ns     +0.342, +0.070 ns
frame register read, routed before     +0.13 ns              +0.05 ns
the ECO
top registers' mean clock arrival on   3.144 ns, 1.461 ns    3.150 ns, 1.466 ns
``clk``, slow and fast (tree stage)
====================================== ===================== =====================

The trial ran on 4 threads. The second run below, at commit 1bff65a on 8
threads, built the same top, to the same final DEF.

The frame register read
~~~~~~~~~~~~~~~~~~~~~~~

The layer figures at global route (*Routed estimate*) closed most of the gap
between the global and the detailed route, but the path does not meet the
0.3 ns that release 1.3 asks for after detailed route, before the ECO. Setup
slack at the slow corner in func mode, from the flow's stage reports:

==================================== ====================== =========================
Stage                                ``return_data_q[6]``   worst of the level
==================================== ====================== =========================
tree, repaired                       +0.30                  +0.30, this path
global route, before repair          -0.82                  -0.82, this path
global route, repaired               +0.36                  +0.00, ``pix_data[4]``
routed, before the ECO               +0.13                  +0.13, this path
second ECO round, before its repair  +0.07                  +0.07, this path
final (flow)                         +0.20                  +0.20, this path
final (sign-off)                     +0.160                 +0.160, this path
==================================== ====================== =========================

The repair at global route aims at 0.60 ns and stopped at +0.287 ns on
``return_data_q[5]`` (RSZ-0062, unable to repair all setup violations). In
the routed path before the ECO the capturing register's clock arrives at
2.763 ns and the launching register's at 3.226 ns, 0.463 ns against the
path, and the path's stages that drive the table return bus
(``sg13g2_nand3_1``, which the kit has in no larger size) and
``u_frame_regs``' read mux (``sg13g2_nor2_1`` at 0.72 ns of slew) take
2.75 ns of it. The first top trial above read the path at -0.091 ns routed
before the ECO, with the same tree stage. The first trial of the layer
figures (on release 1.2's tree, before spares and decap) had routed it at
+0.462 ns. The cause that remains open is the clock skew against the path
and the repair's stall, not the estimate of the wires.

Second run
----------

The second run, at commit 1bff65a, started at 09:10 UTC on 26 December
2026, with the tree stage's move of the slew repeaters, and took the same
commands. ``make signoff`` took 120 minutes (7,218 s) and the whole run,
with ``make handoff`` and both release sign-offs, 141 minutes, with nothing else
on the machine but the metal-only trial of its top and a CI run of the
project's tests (4 threads each). The partition reached its final
database after 45 minutes and its verdict after 65, the top its verdict
after 91. Of the partition's 45 minutes, its detailed route took 1,347 s
and its two ECO rounds, each with a detailed route among the decap cells,
346 and 563 s. The partition's final DEF is identical to the first run's, and the top's to
the second trial's above.

Both levels are signed off:

=================================== ================================ ================================
Item                                vrc_pipe                         vrc_core
=================================== ================================ ================================
sign-off verdict                    SIGNOFF PASS, 29 checks          SIGNOFF PASS, 30 checks
``--release``                       SIGNOFF PASS, 30 checks          SIGNOFF PASS, 31 checks
setup and hold slack                +0.643 ns, +0.079 ns             +0.342 ns, +0.070 ns
power at the virus workload         80.96 mW                         335.64 mW
static IR drop, VDD and VSS         0.154% (1.66 mV), 0.048%         0.824% (8.89 mV), 0.691%
                                    (0.52 mV)                        (7.46 mV)
cells at synthesis, placed          16,472, 25,589                   4,681, 8,243
cell area (sign-off)                499,472 um2                      155,431 um2
coverage, lines and branches        100%, 100%                       99.4%, 98.8%
mutants, all and control, by the    90.0%, 80.0%                     100%, 90.0%
main bench alone
DRC and LVS                         clean, clean                     clean, clean
=================================== ================================ ================================

All 23 own checks passed. Their figures are the first run's, except:

- ``verify-decap``: the top holds 16,025 ``sg13g2_decap_8`` and 1,518
  ``sg13g2_decap_4``, 0.596 nF, in 95.2% of its free row space.
- ``verify-spares``: the same clusters, two of the top's a little moved by
  legalization (``spare_07`` and ``spare_18``); farthest registers 139.6
  and 142.5 um as before.
- ``verify-flat-sta``: the top +0.382 ns setup and +0.070 ns hold flat, its
  boundary paths +0.723 and +0.145 ns, shift +2.766 ns.
- ``verify-ir-sum``: the worst partition cell's sum 9.38 mV (0.868%) in
  ``u_pipe1`` as before; the top's own cells at 0.824%.
- ``verify-views-flat``, ``verify-top-views``, ``verify-channels``,
  ``verify-util`` (56.1%), ``verify-scan`` (389 and 3,899 bits) and
  ``verify-clock-slew`` (0.133 and 0.060 ns at flop clock pins) as in the
  first run.

The top's worst setup path at sign-off is now ``pix_ready`` into
``u_pix_collect/pix_data[4]`` (+0.342 ns), through the hold repair's
``sg13g2_dlygate4sd3_1`` on the input. The frame register read
(``return_data_q[6]``) reads, at the slow corner in func mode: +0.11 ns
after the tree, -0.75 ns at global route before the repair, +0.34 ns
repaired, +0.05 ns routed before the ECO, -0.04 ns before the second ECO
round's repair, and +0.382 ns at sign-off. It still closes only in the ECO.

Metal-only trial
----------------

The metal-only stage (``make metal-trial-pipe``, ``make metal-trial-core``)
ran on the release's final databases, each level in a build folder of its
own, with the patches ``eco/vrc_pipe_trial.patch`` and
``eco/vrc_core_trial.patch``. The partition's trial ran on the first run's
partition, which the second run rebuilt to the same final DEF. The top's
trial ran first on the first run's top and again on the second run's, with
the same patch, which ``flow/metal_patch.tcl`` drafted alike on both. The
first trial on the partition stopped at its first edit: the clusters' tie
nets are ``dont_touch`` and the stage lifted the flag only on the spare
cells. The stage now lifts it on the nets too (commit 66158af).

Each patch rebuilds one NAND2 of the control logic from a spare NAND2 in
the second-nearest cluster, about 140 um away, and moves the replaced
gate's inputs to the nearest cluster's tie-low net:

============================== ================================ ================================
Item                           vrc_pipe                         vrc_core
============================== ================================ ================================
gate rebuilt                   ``u_back/u_bist/_0656_``, a      ``u_seq/_0711_``, a NAND2 of
                               NAND2 of the BIST                the sequencer
spare used, distance           ``spare_03_nand2_0``, 140.1 um   ``spare_02_nand2_1``, 138.6 um
gate's inputs moved to         ``spare_25_zero``, 99.7 um       ``spare_15_zero``, 27.5 um
pin edits                      6                                6
cells added, removed, moved    none (sign-off's ``frozen``)     none (sign-off's ``frozen``)
nets rerouted                  5                                5
changed net with most wire     ``u_back/u_bist/phase[4]``,      ``u_seq/ray[3]``, 180.2 um, of
                                                                it 140.3 on Metal4
                               270.8 um, of it 102.5 on Metal4
antenna                        no violation, no diode used      no violation, no diode used
router violations              0                                0
slack through the changed nets setup 3.73 ns, hold 0.33 ns      setup 0.95 ns, hold 0.27 ns
stage time on 4 threads        787 s                            146 s
sign-off                       SIGNOFF PASS, 30 checks          SIGNOFF PASS, 31 checks
============================== ================================ ================================

Sign-off checked each trial with the frozen base layers, pins, ports and
outline of the release's database, equivalence with the release's
synthesis netlist and every bench on the trial's netlist. The partition's
wire grew by 545 um (1,470,872 to 1,471,417 um), and its setup and hold
slack stayed at +0.642 and +0.079 ns. The top's grew by 409 um (744,075 to 744,484 um), its setup slack went from +0.342 to +0.344 ns and its hold stayed at +0.070 ns. On the first run's top
the same patch passed every check but ``ir``, whose 1.032% it took from
that run. The sign-offs ran with ``--record`` and are in
``runs/signoff.csv`` as ``vrc_pipe_metal`` and ``vrc_core_metal``; they are
not released.

Open
----

- The frame register read after detailed route, before the ECO: +0.05 ns
  in the second run against the 0.3 ns asked (+0.382 ns at sign-off). The
  layer figures at global route closed most of release 1.2's gap; the
  clock skew against the path and the repair's stall at global route
  remain (*vrc_core volume ray-casting core*, section *Routed estimate*).
