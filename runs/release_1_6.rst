Release 1.6 runs
================

Release 1.6 designs the partition's reset network and gives its timing
margin back. Each partition releases its registers from a release register
of its own on ``clk`` (``u_reset_release``, the one-stage form of
``vrc_reset_sync``), cleared by the ``rst_n`` pin and bypassed in test mode,
so that the partitions leave reset one edge after the top. The flow builds
the register's buffer tree before the clock tree and keeps it out of every
repair, the partition's shift constraints bound ``rst_n`` to every register
it resets, and the tree stage counts hold cells by endpoint class against a
budget per class (*vrc_core volume ray-casting core*, sections *Resets*,
*Minimum reset lengths* and *Timing budgets*). The outline, floorplan, grid,
ties, spares, decap, revision field, register map and acknowledge timing are
release 1.5's. Release 1.5 stays buildable from its commit (2e56504), and
its records are unchanged.

Release 1.6 is not signed off: its release run at a7bdb94 gave SIGNOFF
PASS on all four configurations but failed one own check,
``verify-views-flat`` (*Release run at a7bdb94* and *Views against flat
timing*, below). The trials that led to the run follow its record: two
trials built in the working build folder on 8 threads, stage by stage, and
signed off at 120 MHz only, and four tree-stage trials of the early tap.

Release run at a7bdb94
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of
a7bdb94 with an empty build folder, started at 10:08 UTC, followed by
``make handoff`` and ``signoff run --release`` on each of the four
configurations (``--out RELEASE/<configuration>``). The metal-only trial
ran beside it on 4 threads in a clone of its own from the 85th minute
(*Metal-only trial*, below).

It gave SIGNOFF PASS on all four configurations, but ``make signoff``
failed: of the own checks, ``verify-views-flat`` failed at both grades
(*Views against flat timing*, below) and every other one passed (22 of 23
at 120 MHz, 9 of 10 at 125 MHz). Release 1.6 is therefore not signed off,
and release 1.5 (2e56504) stays the signed-off release.
``signoff run --release`` then gave SIGNOFF PASS on all four configurations
(29 checks on each partition configuration, 30 on each top), 247 minutes
after the start, with the metal-only trial and a top trial running beside
it.

The partition at 8.0 ns, slow corner for setup and fast for hold (the
flow's own timing, ``build/vrc_pipe/*.log``):

========================== ========== ========== ============================================
Stage                      Setup (ns) Hold (ns)  Note
========================== ========== ========== ============================================
tree, repaired             +0.600     +0.061     12 hold cells, every class within its budget;
                                                 worst path ``bist_start`` to
                                                 ``u_back/u_bist/bist_fail[4]``
global route, repaired     +0.518     +0.060     worst path ``u_interp/weight_y[4]`` to
                                                 ``product_y_10[27]``
routed, before the ECO     +0.645     +0.017     0 router violations; worst path
                                                 ``u_back/u_composite/share_s8[3]`` to
                                                 ``opacity_s9[14]``
final (extracted)          +0.646     +0.067     the ECO rounds added 135 and 1 cells;
                                                 the same worst path
========================== ========== ========== ============================================

The final setup slack is within 0.001 ns of its value before the ECO. The
top at 8.0 ns on the partition's routed views:

========================== ========== ========== ============================================
Stage                      Setup (ns) Hold (ns)  Note
========================== ========== ========== ============================================
tree, repaired             -0.038     +0.064     2 endpoints failing after the tree's repair
global route, repaired     +0.155     +0.068
routed, before the ECO     +0.122     +0.066     worst path ``u_pipe1/scan_out[3]`` to
                                                 ``scan_out[7]``
final (extracted)          +0.122     +0.066     the split-wire repair rewrote
                                                 ``spare_14_one`` once; no net left split
========================== ========== ========== ============================================

Sign-off (``build/signoff/<configuration>/report.json``):

=============================== ================ ================ ================ ================
Figure                          vrc_pipe         vrc_pipe_125     vrc_core         vrc_core_125
=============================== ================ ================ ================ ================
verdict                         SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                28 checks        28 checks        29 checks        29 checks
setup slack                     +0.947 ns        +0.614 ns        +0.453 ns        +0.120 ns
hold slack                      +0.066 ns        +0.066 ns        +0.067 ns        +0.067 ns
power at the virus workload     80.81 mW         84.18 mW         334.36 mW        348.27 mW
static IR drop, VDD and VSS     0.138%, 0.040%   0.144%, 0.041%   0.827%, 0.643%   0.862%, 0.670%
port registers' clock spread    0.451 ns         0.451 ns         0.127 ns (clk),  the same
                                (limit 0.5)                       0.020 ns
                                                                  (cfg_clk)
placed cells, cell area         21,162,          21,162,          7,675,           7,675,
                                463,733 um2      463,733 um2      149,762 um2      149,762 um2
=============================== ================ ================ ================ ================

The partition's worst setup path at 120 MHz is ``bist_start`` to
``u_back/u_bist/bist_fail[4]`` (+0.947 ns), and at 125 MHz the compositor
path ``u_back/u_composite/share_s8[3]`` to ``opacity_s9[14]`` (+0.614 ns).
Reset recovery reads +2.793 ns (120 MHz) and +2.627 ns (125 MHz) at the
slow corner, from the ``rst_n`` pin into the release register, and reset
removal +0.207 ns at the fast corner on the same register, with no hold
cell on either. Its worst hold is +0.066 ns at the fast corner, on the
scan link from the release register into ``u_back/u_shade/u_map/addr_q[0]``.
The top's worst setup path at both grades is a partition's scan output
crossing to a top scan output, ``u_pipe1/scan_out[3]`` to ``scan_out[7]``,
timed in func and bist (+0.453 and +0.120 ns); its worst register path is
``u_cfg_port/access_addr[1]`` to ``return_data_q[8]`` (+0.881 and +0.548
ns). Release 1.5's top read +0.704 and +0.371 ns on
``access_addr[0]`` to ``return_data_q[6]``, with the same scan output path
at +0.874 ns. The top's worst hold is at the fast corner, from the input
``cfg_addr[11]`` into ``u_cfg_port/addr_in[11]`` (+0.067 ns; +0.068 ns at
the typical corner on ``vox_data[44]``).

The partition reached its final database 79 minutes after the start, its
views after 85 and its sign-off verdicts after 108 (120 MHz) and 128
minutes (125 MHz); the top reached its final database after 108 minutes
and its verdicts after 141 and 154. ``make signoff`` ended after 197 minutes with ``make signoff: failed``,
``make handoff`` then collected 35 files (16 for the top, 19 for the
partition, the three test-mode reset files among them;
``release_1_6_handoff_manifest.txt``).

The own checks, among them:

============================== ================================================ ================================================
Check                          120 MHz                                          125 MHz
============================== ================================================ ================================================
``verify-flat-sta``            top +0.815 / +0.066 ns (boundary +0.815 /        top +0.482 / +0.066 ns (boundary +0.482 /
                               +0.138), shift +1.904; partition +0.947 /        +0.138), shift +1.571; partition +0.614 /
                               +0.066 ns                                        +0.066 ns
``verify-views-flat``          FAIL: 0.0685 ns optimistic at the slow corner    FAIL: the same ports and figures; the reset
                               on clk inputs (``vox_valid``), 0.0626 ns on clk  pins 0.054 ns optimistic in shift at the slow
                               output hold (``scan_out[16]``), 0.054 ns on the  corner
                               partitions' reset pins in shift
``verify-top-views``           every port within 0.005 ns                       the same
``verify-ir-sum``              worst 0.847% (``u_pipe1``'s cells, VDD)          worst 0.882%
``verify-clock-slew``          SRAM clock pins 0.275 ns slow; flop clock pins   passes
                               0.167 ns (the release register)
``verify-decap``               0.935 nF a partition against 0.624 nC a cycle;   the same cells
                               0.589 nF in the cross (estimates, typical model)
``verify-util``                55.7% of the partition's rows (65.6% as          one layout
                               ``utilisation_pct``)
``verify-channels``            no plain stretch over 50 um (widest 26.9 um)     one layout
``verify-spares``              partition 27 clusters, farthest register         one layout
                               144.1 um; top farthest register 137.7 um
============================== ================================================ ================================================

Views against flat timing
-------------------------

``verify-views-flat`` failed in every mode at both grades, on two causes:

- The top's clk port budgets count from the mean clock arrival, which with
  the partition views counts only the top's own registers and in flat
  timing all of them. The SDC's margins assumed the partitions' registers
  ahead of the top's. On this run the top's tree clocked its own registers
  earlier than in release 1.5 (mean 2.847 ns at the slow corner at the tree
  stage, 3.022 ns in release 1.5, with the partitions' clock pins at the
  same 0.86 ns). The partitions' registers then lay -1.136 to +0.141 ns
  from the top's mean at the slow corner (release 1.5: -1.345 to +0.117 ns),
  and flat timing's reference, over all registers, lay 0.069 ns (slow) and
  0.020 ns (fast) after the views'.
  Every clk input's setup and every clk output's hold then read that much
  more slack through the views, up to 0.0701 ns (``scan_in[14]`` in shift).
- In shift the partitions' reset pins read 0.054 ns more slack through the
  views at the slow corner (``u_pipe0/rst_n`` 4.3525 ns against 4.2985 ns
  flat at 120 MHz) and 0.003 ns at the fast corner. The bound comes from
  the delay that each view run measures inside the partition (2.261 ns slow
  to ``u_back/u_classify/valid_pipe[0]``). On the trial top below,
  ``report_checks`` from ``rst_n`` through ``u_pipe0/rst_n`` at the slow
  corner in shift reads 2.402 ns from the pin to that ``RESET_B`` with
  recovery in flat timing, 0.141 ns more than the view's figure. Most of
  it is at the pin's input buffer (``input7134``, ``sg13g2_buf_4``): 0.353
  ns in flat timing, where the top's ``partition_reset`` buffer drives the
  pin at a 0.17 ns transition, against 0.261 ns in the partition's own
  timing at the tree stage. The view's check on the pin at that transition
  takes 0.082 ns back, which leaves the 0.060 ns. The fix is for the
  partition to measure the delay at the transition that the top presents,
  or for the top to bound the pin by the difference; neither is made yet.

Flat timing met setup and hold on both levels in every mode at both corners
(``verify-flat-sta``, table above), so neither is a timing failure of the
layout; both are a failure of the views' fidelity, which the check exists to
catch.

The first cause is fixed at 1877537: with the partition views, the top's
clk inputs' setup and clk outputs' hold are tightened by 0.10 ns at the slow
and typical corners and 0.03 ns at the fast one, beside the margins that
output setup and input hold already had. A trial rebuilt the top from its
synthesis in a copy of the release run's build folder, on the release
run's partition, on 6 threads, and signed it off at both grades without
``--record``:

============================== ================================ ================================
Figure                         vrc_core, 120 MHz                vrc_core, 125 MHz
============================== ================================ ================================
verdict                        all 29 checks pass but           all 29 checks pass but
                               ``record``                       ``record``
setup slack                    +0.464 ns, from                  +0.131 ns, the same path
                               ``u_pipe1/scan_out[3]`` to
                               ``scan_out[7]``
worst setup at a register      +0.831 ns, ``pix_ready`` into    +0.498 ns, the same path
                               ``u_pix_collect/pix_data[17]``
hold slack                     +0.065 ns (``cfg_wdata[20]``)    +0.065 ns
power, IR                      334.37 mW, 0.826%                348.29 mW, 0.861%
placed cells, cell area        7,665, 149,773 um2               the same layout
============================== ================================ ================================

``record`` compared with release 1.5's recorded figures in the trial's
clone and failed on the setup slack and the shift bound ``max_delays_ns``.
``make verify-views-flat`` on the trial's top then read every port within
0 ns of flat timing in every mode at both corners at both grades (largest
excess 0.0000 ns), and failed only on the second cause: the four partition
reset pins in shift at the slow corner, 0.0558 to 0.0601 ns more slack
through the views than flat at 120 and at 125 MHz (0.0041 ns at the fast
corner, within the 0.005 ns allowed). No release run has been made with the
margins.


Reset network and hold cells
----------------------------

The partition's reset network, read from the logs of the placement and tree
stages and the final timing reports of each release run:

=============================== ================================ ================================
Figure                          release 1.5 (2e56504)            release 1.6 (a7bdb94)
=============================== ================================ ================================
source of the ``RESET_B`` pins  ``rst_n`` pin, through the top's  release register
                                bypass mux                        ``u_reset_release``, released
                                                                  one ``clk`` edge after the top
``RESET_B`` pins                310                              310, and the release register's
                                                                 own on ``rst_n``
buffers by size and depth       57 ``sg13g2_buf_1``, depths 1    1 ``sg13g2_buf_16`` (depth 1),
                                to 6, built by repair            5 ``buf_8`` (2), 19 ``buf_4`` and
                                                                 4 ``buf_8`` (3), 22 ``buf_4`` (4)
insertion, slow corner          0.551 to 3.325 ns (placed)       0.802 to 1.646 ns (tree stage)
insertion, fast corner          0.274 to 1.440 ns (placed)       0.331 to 0.891 ns (tree stage)
recovery, final, slow           +0.300 ns at 120 MHz, the        +2.793 ns at 120 MHz, +2.627 ns
                                partition's worst path           at 125 MHz (pin to the release
                                                                 register); +5.54 ns in the tree
                                                                 at 8.0 ns
removal, final, fast            +0.312 ns (placed), one hold     +0.207 ns (pin to the release
                                cell on ``rst_n`` from the ECO   register), +0.34 ns in the tree;
                                                                 no hold cell
shift, ``rst_n`` to the         not bounded in the partition     2.355 ns slow, 1.242 ns fast with
farthest ``RESET_B``                                             recovery at the tree stage,
                                                                 against 5.900 ns; 2.261 ns slow
                                                                 and 1.402 ns typical in the views
=============================== ================================ ================================

Hold cells by endpoint class, ``make hold-classes-pipe`` on each release
run's databases (reset, SRAM, port, scan, other):

================ ============================ ============================
Stage            release 1.5 (2e56504)        release 1.6 (a7bdb94)
================ ============================ ============================
tree stage       0/0/1/382/79 = 462           0/0/4/5/3 = 12
global route     0/73/3/400/87 = 563          0/4/7/8/17 = 36
final            1/73/51/467/110 = 702        0/8/13/62/80 = 163
budget, tree     one budget of about 400      0/0/4/10/10
================ ============================ ============================

The tree stage's 12 cells: ``in_flags[4]`` and ``in_flags[1]`` into
``u_interp/beam_1[16]`` and ``[14]`` (kept on their branch for the paths
they launch), ``scan_in[1]`` into the first flop of a chain, and ``tbl_read``
into ``u_back/table_pipe[0]`` alone (port); five scan links, four of them
from the compositor's ``colour_s8`` and the interpolator's ``line_beam[1]``
into the gradient unit's flops and one from the gradient unit into the
BIST's ``check_addr`` (scan); ``u_gradient/beam_17[5]`` and
``[6]`` into ``centre`` and ``u_interp/beam_1[11]`` into ``line_beam[0][11]``
(other).

Before and after
----------------

Release 1.5's run (2e56504) against release 1.6's run (a7bdb94). Cells are
counted on each level's final database by ``scripts/cell_classes.tcl`` (the
rule of ``make cell-classes-pipe`` and ``cell-classes-core``; fill, decap
and taps left out).

============================== ================== ================== ================== ==================
Placed cells                   vrc_pipe, 1.5      vrc_pipe, 1.6      vrc_core, 1.5      vrc_core, 1.6
============================== ================== ================== ================== ==================
logic                          11,698             11,722             3,122              3,122
flops and latches              4,439              4,440              1,278              1,278
ties (spare clusters apart)    884                918                76                 76
clock tree                     1,086              1,143              332                328
repair buffers                 2,195              2,227              1,506              1,509
hold cells                     702                163                69                 70
spares                         378                378                246                246
antenna diodes                 177                171                1,045              1,046
all                            21,559             21,162             7,674              7,675
cell area                      468,674 um2        463,733 um2        149,410 um2        149,762 um2
============================== ================== ================== ================== ==================

In the chip that is 92,323 placed cells (release 1.5: 93,910) and
2,004,694 um2 of cell area (2,024,106 um2). The partition's reset tree (51
buffers) counts as logic, and its release register as a flop.

=================================== ================================= =================================
Figure                              release 1.5 (2e56504)             release 1.6 run (a7bdb94)
=================================== ================================= =================================
partition outline, die              1,520.64 x 1,069.74 um;           the same
                                    3,192.00 x 2,226.42 um
partition row utilization, final    56.2%                             55.7%
sign-off's utilisation_pct          65.9%                             65.6%
vrc_pipe setup at 8.0 ns, flow,     +0.559 / +0.149 ns                +0.645 / +0.646 ns
before the ECO / final
vrc_pipe setup, 120 / 125 MHz       +0.300 / +0.134 ns, ``rst_n``     +0.947 / +0.614 ns, BIST start
                                    recovery into ``live_s4``         and compositor paths
vrc_pipe hold                       +0.081 ns                         +0.066 ns
vrc_pipe worst reset recovery,      +0.300 / +0.134 ns                +2.793 / +2.627 ns
120 / 125 MHz
vrc_pipe reset removal, fast        +0.312 ns (placed), 1 hold cell   +0.207 ns, no hold cell
vrc_pipe port registers' spread     within the limit                  0.451 ns (limit 0.5)
vrc_core setup at 8.0 ns, flow,     +0.409 / +0.409 ns                +0.122 / +0.122 ns
before the ECO / final
vrc_core setup, 120 / 125 MHz       +0.704 / +0.371 ns                +0.453 / +0.120 ns, a partition
                                                                      scan output to ``scan_out[7]``
vrc_core hold                       +0.034 ns                         +0.067 ns
vrc_core port registers' spread     0.087 ns                          0.127 ns
power, vrc_pipe, 120 / 125 MHz      80.01 / 83.34 mW                  80.81 / 84.18 mW
power, vrc_core, 120 / 125 MHz      331.22 / 345.00 mW                334.36 / 348.27 mW
IR drop, vrc_pipe (worst rail)      0.204% / 0.212%                   0.138% / 0.144%
IR drop, vrc_core (worst rail)      0.799% / 0.832%                   0.827% / 0.862%
per-instance IR sum, worst          0.905% / 0.943%                   0.847% / 0.882%
decap, vrc_pipe / vrc_core          0.921 / 0.590 nF                  0.935 / 0.589 nF
=================================== ================================= =================================

The decap figures are estimates from the kit's typical models (*vrc_core
volume ray-casting core*, section *Decap*). The hold cells by class and the
reset network are in *Reset network and hold cells*, above.

Metal-only trial
----------------

The patches were redrafted on the release run's final databases with
``flow/metal_patch.tcl`` (6865163 and afd1bcf). The partition's rebuilds
the BIST gate ``u_back/u_bist/_0656_`` from ``spare_10_nand2_1``, 83.4 um
away, since the gate moved with the new placement (release 1.5 used
``spare_19_nand2_0``), with the gate's inputs on ``spare_10_zero``. The
top's rebuilds the sequencer gate ``u_seq/_0711_`` from the same
``spare_11_nand2_1``, now 83.0 um away. Each level ran in a copy of the
release run's build folder, in a clone at a104745, on 4 threads (``make
metal-trial-pipe``, ``metal-trial-core``), and each sign-off ran with
``--record``:

============================== ================================ ================================
Item                           vrc_pipe                         vrc_core
============================== ================================ ================================
pin edits, nets changed        6, 5                             6, 5
antenna, router violations     none, no cluster diode; 0        none, no cluster diode; 0
slack through the changed nets setup 4.09 ns, hold 0.31 ns      setup 1.43 ns, hold 0.30 ns
level's slack at 8.0 ns        +0.646 / +0.067 ns, as before    +0.122 / +0.066 ns, as before
wire added (sign-off's total)  320 um                           295 um
stage time on 4 threads        819 s                            237 s
sign-off, 120 MHz              SIGNOFF PASS, 29 checks, setup   SIGNOFF PASS, 30 checks, setup
                               +0.943 ns, hold +0.065 ns        +0.453 ns, hold +0.067 ns
sign-off, 125 MHz              SIGNOFF PASS, 29 checks, setup   SIGNOFF PASS, 30 checks, setup
                               +0.615 ns, hold +0.065 ns        +0.120 ns, hold +0.067 ns
============================== ================================ ================================

Each sign-off's ``frozen`` check found no change to the base layers, pins,
ports or outline. The checks not applicable were lock (the copy has no lock
beside it), rebuilt, faults and record (the runs wrote the record), and
levels on the partition. Two faults of the metal-only configurations and
stage were found and fixed on the way: the stage passed the split-wire
scripts to ``openroad`` as further command files, which stopped it at once
(3e7f86b), and the partition's metal-only configurations still allowed
``test_mode`` as an unread input and lacked the reset bench, so the first
``vrc_pipe_metal`` run failed ``structure`` (a104745). The first
``vrc_core_metal_125`` run failed power, ir, drc, lvs and levels, because
the copied build folder lacked the partition's 125 MHz sign-off report
that those checks read (``build/signoff/vrc_pipe_125/report.json``); with
the release run's report copied in, it passed. The trial is recorded in
``runs/signoff.csv`` and not released.

Pictures
--------

The final layouts of the release run at a7bdb94, made in its clone by
``make images-final``, are ``release_1_6_vrc_pipe_final.png`` and
``release_1_6_vrc_core_final.png``. ``vrc_pipe_final.png``,
``vrc_core_final.png`` and the IR maps stay release 1.5's, the signed-off
release; no IR map was drawn from this run.

Release 1.5's hold cells and reset network
------------------------------------------

``make hold-classes-pipe HOLD_DIR=<release 1.5 build>`` on the databases of
release 1.5's release run (2e56504):

====================== ========== ============ ======
Class                  Tree stage Global route Final
====================== ========== ============ ======
reset removal          0          0            1
SRAM input pins        0          73           73
ring and other ports   1          3            51
scan data              382        400          467
other                  79         87           110
total                  462        563          702
====================== ========== ============ ======

The final layout's one reset cell (``hold8882``, a ``sg13g2_buf_1`` from the
ECO) sat on ``rst_n`` ahead of 31 ``RESET_B`` pins, ``live_s4`` among them.
377 of the 382 scan data cells sat on chain links from a free-running flop
into a flop behind a clock gate: the gated branches arrived 0.105 ns later
on average at the fast corner, and the chains, ordered by location only,
stepped 441 times from one to the other.

Release 1.5's reset network was 57 ``sg13g2_buf_1`` at depths 1 to 6, built
by repair from the pin. On its placed database the insertion from the pin
read 0.551 to 3.325 ns (slow) and 0.274 to 1.440 ns (fast), with recovery
+0.073 ns (slow) and removal +0.312 ns (fast).

First trial
-----------

The first trial built the partition from the new RTL through its final
database and the top on its views. The reset tree stage of the flow
(``flow/reset_tree.tcl``, in the placement stage) removed the 50
``sg13g2_buf_1`` that repair had built and placed the release register at
the centre of the 310 ``RESET_B`` pins:

================== ===================== ============================
Level of the tree  Cells                 Placed at
================== ===================== ============================
root               1 ``sg13g2_buf_16``   centre of all loads
branch             5 ``sg13g2_buf_8``    centre of each unit region
middle             4 ``sg13g2_buf_8``    regions of more than 8 leaves
leaf               41 ``sg13g2_buf_4``   centre of at most 8 loads
================== ===================== ============================

The regions were the back end (57 loads), BIST (29), gradient (51),
compositor (86) and interpolator (87). After the clock tree the insertion
from the release register read 0.802 to 1.646 ns (slow) and 0.331 to 0.891
ns (fast), recovery +5.113 ns (slow) and removal +0.552 ns (fast). In shift
the tree stage timed ``rst_n`` to the farthest ``RESET_B``
(``u_back/u_classify/valid_pipe[0]``) at 2.369 ns (slow) and 1.245 ns (fast)
with recovery, against the bound of 5.900 ns at 8.0 ns.

The tree stage first added 304 hold cells (SRAM 55, scan 59, port 48,
other 142). The scan chains already stitched the gated flops ahead of the
free-running ones, which took the scan class from 382 to 59. The clock tree
showed the rest:

- The slew repair had put a repeater on the clock port buffer's net ahead of
  the far roots only, so the root of the 1,378 free-running registers
  ran 0.1 ns early at the fast corner against every gated branch and every
  SRAM.
- The stage read the constraints before that repair, so port delays
  counted from a mean clock arrival 0.06 ns (fast) and 0.15 ns (slow) too
  early.

With the root behind the repeater and the constraints read again after the
last change to the tree, the tree stage added 143 (SRAM 0, scan 58, port
48, other 37). Setup repair worked to 0.50 ns at the tree stage and global
route, the target slack at 8.0 ns, where release 1.5 used 0.10 ns, and to
0.45 ns in the ECO (0.20 ns).

==================================== =========== =========== ===========
Partition at 8.0 ns, slow corner     Release 1.5 First trial Second trial
==================================== =========== =========== ===========
global route, repaired               +0.288      +0.516      +0.484
routed, before the ECO               +0.559      +0.237      +0.786
final                                +0.149      +0.563      +0.806
==================================== =========== =========== ===========

The first trial's worst path before the ECO was a compositor path,
``u_back/u_composite/share_s8[3]`` to ``opacity_s9[14]``, through an
``sg13g2_xnor2_1`` driving 0.120 pF at a 1.54 ns transition; the ECO's
repair recovered it. On the final layout the worst path is the same pair
at +0.563 ns, the worst reset recovery is +2.34 ns (the release register
from the pin) and +5.20 ns in the tree, and the worst removal in the tree is
+0.47 ns at the fast corner.

Sign-off at 120 MHz, without ``--record``:

=========================== ============== ================= =================
Figure                      Release 1.5    First trial       Change
=========================== ============== ================= =================
``vrc_pipe`` setup, hold    +0.300, +0.081 +0.837, +0.083    +0.537, +0.002
``vrc_pipe`` power, IR      80.01 mW,      80.75 mW, 0.138%  +0.74 mW
                            0.204%
``vrc_pipe`` placed cells,  21,559,        21,188,           -371 cells
cell area                   468,674 um2    464,575 um2
``vrc_core`` setup, hold    +0.704, +0.034 +0.816, +0.068    +0.112, +0.034
``vrc_core`` power, IR      331.22 mW,     334.16 mW, 0.827%
                            0.799%
=========================== ============== ================= =================

``vrc_pipe`` passed every check but ``record``, which listed the new figure
``max_delays_ns`` (6.233 ns, the shift bound on ``rst_n``). ``vrc_core``
failed three: ``record`` and ``levels`` for the same reason, and
``parasitics``, where one net of a top spare cluster, the tie-high net
``spare_14_one`` (12 pins), was extracted as two unconnected parts, the tie
with three ``sg13g2_mux2_1`` pins and a flop's ``RESET_B`` with the
``nand2`` and ``o21ai`` pins. LVS passed in the same run. The cause is in *Split spare tie nets*,
below.

The final layout held 243 hold cells by class: reset 1, SRAM 21, port 52,
scan 117, other 52. The reset cell sat on the ``rst_n`` pin ahead of the
release register. Its removal from the pin read +0.03 ns routed, under the
ECO's hold margin of 0.08 ns.

Second trial
------------

The second trial changed the tree stage only, from the first trial's
placement:

- The branches are balanced from measured arrivals after the slew repair.
  Delay buffers whose branches all run late are taken out, delay buffers
  go ahead of clock gates that run early, and the delay buffer above a
  group of branches still off the mean is resized.
- The registers that capture input ports with less than the hold margin,
  and the release register, are clocked ahead of the mean from a tap of
  their own (``port_clock_advance``, 0.08 ns at the fast corner), because
  every port's minimum delay counts from the mean.

At the tree stage the balance took out 3 delay buffers, put 4 ahead of
the compositor's and the shader's early gates (the compositor's ``s9`` gate
ran 0.095 ns early at the fast corner) and resized 6. The tap clocked 48
registers 0.091 ns ahead of the mean, and the worst clock pin transition
read 0.245 ns against the target of 0.304 ns. The tree stage added 19 hold
cells:

====================== ====== ========== ============ ======
Class                  Budget Tree stage Global route Final
====================== ====== ========== ============ ======
reset removal          0      0          0            0
SRAM input pins        0      0          33           37
ring and other ports   4      3          7            12
scan data              10     11         16           69
other                  10     5          17           88
total                  24     19         73           206
====================== ====== ========== ============ ======

Global route read +0.050 ns before repair and +0.484 ns after it, the
routed layout +0.786 ns before the ECO, and the final layout +0.806 ns at
8.0 ns (slow corner), so the ECO's two rounds left setup where routing
left it. The worst path on the final layout runs from the input
``tbl_read`` into ``u_back/u_classify/u_table/ren_q``. The worst reset
recovery is +2.66 ns, the release register's from the pin, and +5.56 ns in
the tree. Removal is +0.19 ns at the release register and at least +0.34 ns
in the tree at the fast corner, with no hold cell on either. The views give
the test-mode reset delay from the pin to ``u_back/u_classify/valid_pipe[0]``
as 2.269 ns (slow), 1.399 ns (typical) and 0.912 ns (fast) with recovery.

Sign-off of the second trial at 120 MHz, without ``--record``:

=========================== ============== ================= =================
Figure                      Release 1.5    Second trial      Change
=========================== ============== ================= =================
``vrc_pipe`` setup, hold    +0.300, +0.081 +0.958, +0.055    +0.658, -0.026
``vrc_pipe`` power, IR      80.01 mW,      80.82 mW, 0.126%  +0.81 mW
                            0.204%
``vrc_pipe`` placed cells,  21,559,        21,167,           -392 cells
cell area                   468,674 um2    464,232 um2
``vrc_pipe`` port skew                     0.442 ns          (0.162 ns in the
                                                             first trial)
``vrc_core`` setup, hold    +0.704, +0.034 +0.746, +0.062    +0.042, +0.028
``vrc_core`` power, IR      331.22 mW,     334.42 mW, 0.827%
                            0.799%
=========================== ============== ================= =================

``vrc_pipe`` again passed every check but ``record``. The port registers
now lie up to 0.442 ns from the mean clock arrival, against the 0.5 ns that
sign-off allows a level with macros, because the input registers are
clocked early on their tap. ``vrc_core`` failed ``record``, ``levels`` and
``parasitics`` as in the first trial, now on the spare tie net
``spare_10_one``.

The second trial's final partition is drawn in
``release_1_6_trial_vrc_pipe_final.png`` (``scripts/layout_dump.tcl`` and
``scripts/layout_image.py`` on its ``final.odb``).

Split spare tie nets
--------------------

Both tops extracted one spare tie net in two parts, with LVS clean. The
cause is in the installed OpenROAD's wire ordering, which extraction runs
first. The router writes every segment, via and patch of a net as a path of
its own, joined to the others by geometry only. Where four segment ends of
a net and a pin via meet at one point, as at an ``sg13g2_o21ai_1`` of a
spare cluster with its three inputs tied, some orders of those paths lose
the joint (12 of the 120 orders of the five shapes, none of any four), and
the net is extracted as two networks with no resistor between them.
Release 1.5's top held the same point on ``spare_04_one`` and passed by the
order alone.

The route, ECO, finishing and metal-only stages now check each saved
database with an extraction in a session of their own, write a split net's
paths reversed and then shuffled until it extracts whole, and the finishing
stage fails on a split net that remains (``flow/split_wires.tcl``). On a
copy of the second trial's top, the finishing stage rewrote ``spare_10_one``
once (``wires: path order 1 of the rewritten nets leaves 0 split``), and
sign-off's ``parasitics``, ``routing`` and ``antenna`` checks passed on it.
On the first trial's top the same repair rewrote ``spare_14_one`` and the
three checks passed. No partition database of either trial held a split
net. Neither trial's layout was rebuilt with the repair in its flow.

Early tap and scan order
------------------------

Four tree-stage trials on copies of the flow, from the second trial's power
grid on 8 threads (global placement, tie sharing, detailed placement and
the tree stage), settled how the input registers are stitched and which of
them the tree stage clocks early. Each stitched the 109 free-running flops
whose data input comes from an input port through buffers alone at the end
of their chains, after the other free-running flops.

=================================== ============ ===== ==========
Tap (registers taken)               Hold cells   Total Setup, ns
=================================== ============ ===== ==========
second trial, for reference: by     0/0/3/11/5   19    +0.601
hold slack from ports (48), chains
ordered by location
by hold slack from ports (47)       0/0/2/5/4    11    +0.085
every input-capturing flop (93)     0/0/3/5/12   20    +0.607
by need, advance counted from the   0/0/3/8/29   40    +0.599
tap's latest register (45)
by need, hold repair keeping the    0/0/4/5/3    12    +0.600
setup margin (45), the release's
=================================== ============ ===== ==========

Hold cells are counted by class (reset, SRAM, port, scan, other) at the tree
stage, and setup is the worst slack at the slow corner at 8.0 ns after the
tree stage's repair. The four trials stitched the input-capturing flops last;
the second trial did not.

- Taken by hold slack alone, ``u_back/table_pipe[0]`` stayed off the tap,
  and hold repair put its delay cell on ``tbl_read`` ahead of the table and
  map address registers too, whose path from that port was then the
  partition's worst (+0.085 ns).
- Taking every flop that captures an input port through buffers clocked
  ``u_interp/beam_1`` and the weight registers early, and their own short
  paths into ``line_beam[0]`` and ``pending_w*`` then took delay cells
  ('other' 12, over its budget of 10).
- The release's rule takes a candidate (a flop that captures an input port
  through buffers, or misses the hold margin from one) when its hold slack
  from its ports lies within the margin plus the advance (0.14 ns) and every
  path that it launches, scan links aside, keeps 0.14 ns. Two interpolator
  registers (``beam_1[14]`` and ``[16]``) stayed on their branch for their
  launched paths (0.122 and 0.117 ns); 48 candidates had hold to spare.
  With the advance counted from the mean of the 45 tapped registers, the
  register at the tap's late end still missed the margin by 0.0002 ns;
  counted from the latest, the early end took 29 delay cells on the paths
  it launches. The code counts from the mean, and hold repair keeps the
  setup margin (0.50 ns at 8.0 ns), so the delay cell for
  ``table_pipe[0]`` now sits on its own input alone.

Left open
---------

- Release 1.6 is not signed off: ``verify-views-flat`` failed at both
  grades on the release run. The top's port reference margin (1877537)
  cleared every port in a trial top; the partitions' reset pins in shift
  still read 0.056 to 0.060 ns more slack through the views at the slow
  corner, because the partition measures its reset delay at a sharper pin
  transition than the top gives (*Views against flat timing*). A release
  run follows once both are fixed.
- The top's worst setup path at both grades is a partition's scan output to
  a top scan output in func and bist (+0.453 and +0.120 ns on the release
  run; release 1.5 +0.704 and +0.371 ns on a register-port path). The
  chains now end on the input-capturing flops, far from the partition's
  scan outputs; ``vrc_pipe``'s own budget on ``scan_out[3]`` keeps +1.910 ns.
- The partition's port registers lie within 0.451 ns of its mean clock
  arrival, 0.049 ns inside sign-off's allowance, because the input
  registers are clocked early from their tap.
- The chip holds 92,323 placed cells against the estimate of about 80,000.
- No IR map was drawn from the release run; the committed maps are release
  1.5's.
