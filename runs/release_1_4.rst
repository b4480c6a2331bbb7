Release 1.4 run
===============

Release 1.4 builds the same design against an 8.0 ns main clock and signs
the one layout off twice, at the specification's 120 MHz and at a 125 MHz
speed grade (*vrc_core volume ray-casting core*, sections *Clocks, resets
and modes* and *Frame register read and pixel port*). The RTL, the register
map, the floorplan, the grid, the spares, the decap and the revision field
are those of release 1.3, and the locked bench passes at both periods.

The changes to the flow and the constraints:

- The period of ``clk`` is one variable of the constraints
  (``VRC_CLK_PERIOD``, 8.333 ns unless set). The flow sets 8.0 ns from
  synthesis on, and each grade's sign-off configuration sets its own.
- The tree stage clocks the frame register read's capture registers no
  earlier than its launch registers.
- The top's clk port margins for the partition views follow their cause:
  output setup 0.30 ns, input hold 0.30 ns at the slow and typical corners
  and 0.13 ns at the fast one, none on input setup and output hold.
- The top's hold repairs after the tree do without
  ``sg13g2_dlygate4sd3_1``.
- Make rebuilds a stage on the content of its committed inputs, not their
  dates.

Trials
------

Before the release run, the partition and the top were built at 8.0 ns on 4
to 8 threads beside each other, the top on release 1.3's partition views.
The partition needed no change. Its trial (7ab44b3, 8 threads) read +0.207 ns
after the tree, +0.217 ns at the repaired global route and +0.494 ns routed
before the ECO, where the ECO added 56 hold cells. Its final DEF is
identical to the release run's.

The top's trials stopped where the table of *Frame register read and pixel
port* shows. Setup WNS in ns at the slow corner in func mode, from the
flow's stage reports, with the frame register read's worst path and the
slow-corner clock arrivals at its launch (``u_cfg_port/access_addr``) and
capture (``u_cfg_port/return_data_q``) registers from ``make
frame-read-core``:

============================== ============ ============ ============ ==================== ====================
Top at 8.0 ns, release 1.3's   Stage        Worst path   Frame        Launch clock (ns)    Capture clock (ns)
partition views                                          register
                                                         read
============================== ============ ============ ============ ==================== ====================
release 1.3's flow             tree         +0.018       +0.233       3.220 to 3.525       2.967 to 2.988
                               global route +0.160       +0.160       3.293 to 3.415       3.081 to 3.123
                               routed       +0.091       +0.091       3.162 to 3.308       2.994 to 3.038
all of release 1.4's changes   tree         +0.205       +0.205       3.220 to 3.525       3.498 to 3.543
                               global route +0.271       +0.546       3.276 to 3.373       3.635 to 3.699
                               routed       +0.390       +0.492       3.159 to 3.311       3.481 to 3.559
============================== ============ ============ ============ ==================== ====================

The global route rows are after its repair and the routed rows before the
ECO. Without the tree's balance the capture registers were clocked up to
0.54 ns before the launch registers, and the frame register read was the
top's worst path routed, +0.091 ns against the 0.3 ns asked before the ECO.
With it the worst routed path is the pixel port (``pix_ready`` into
``u_pix_collect/pix_data``), and the ECO of that trial found nothing to
repair.

The three trials between these two runs stopped at global route. With the
capture clock balanced alone, the pixel port read -0.010 ns there, through
three ``sg13g2_dlygate4sd3_1`` cells on ``pix_ready`` (0.66, 0.61 and
0.65 ns at the slow corner). Two were for hold from the pixel FIFO into
``pix_data``, whose registers sit at the pins, where ``pix_data[25]`` was
clocked 0.61 ns after the FIFO register that feeds it, and one for the
port's input hold. With the margins by
side, the pixel port read +0.004 ns, and with the fast corner's 0.13 ns
input hold in the flow -0.009 ns. In that run the tree put no delay cell on
``pix_ready``, but the hold repair at global route put one in for 4
endpoints that missed its 0.06 ns margin by at most 0.04 ns, after the
setup repair had brought the path to +0.545 ns. Without that cell in the
residual repairs, the repaired global route read +0.271 ns.

Release run
-----------

The run rebuilt both levels from a clean clone of commit 3745ef1, with an
empty build folder and the locked limits and bench beside it, on 8 threads,
with the commands below. It started at 13:57 UTC on 26 December 2026.
``make signoff`` now signs each level off at both grades, the partition's
two runs beside the top's back end::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    signoff run signoff/CONFIG.toml --release -j 6 --out RELEASE/CONFIG    (each of the four)

An earlier start of the same run, at 3f63936, was stopped after 56
minutes. Its top's tree read the partition's latency as 0 to 17.444 ns,
because the top's back end, in a make of its own, made the partition
abstract's content stamp after the routed views were written and so rebuilt
the placed partition's abstract over them. 3745ef1 takes the abstract's
scripts as order-only prerequisites. The partition's final DEF of that start,
of the partition trial and of the release run are identical.

``make signoff`` took 150 minutes (9,005 s), with the partition and top
metal-only trials and their four sign-offs, and a CI run, beside it on 4
threads each. The partition reached its final database after 47 minutes
(its detailed route 1,538 s, its ECO rounds 479 and 400 s), its 120 MHz
verdict after 72 and its 125 MHz verdict after 91. The top reached its final
database after 81 minutes and its two verdicts after 103 and 113. The own
checks of both grades, side by side, took the last 37 minutes. ``make
handoff`` then had nothing left to build. The four release sign-offs ran two
at a time, and the whole run took 176 minutes (10,564 s).

All four configurations are signed off:

=================================== ====================== ====================== ====================== ======================
Item                                vrc_pipe               vrc_pipe_125           vrc_core               vrc_core_125
=================================== ====================== ====================== ====================== ======================
``clk``                             8.333 ns               8.0 ns                 8.333 ns               8.0 ns
sign-off verdict                    SIGNOFF PASS, 29       SIGNOFF PASS, 29       SIGNOFF PASS, 30       SIGNOFF PASS, 30
                                    checks                 checks                 checks                 checks
``--release``                       SIGNOFF PASS, 30       SIGNOFF PASS, 30       SIGNOFF PASS, 31       SIGNOFF PASS, 31
                                    checks                 checks                 checks                 checks
setup and hold slack                +0.737 ns, +0.080 ns   +0.446 ns, +0.080 ns   +0.509 ns, +0.063 ns   +0.176 ns, +0.063 ns
bench rate                          480.02 M samples/s     500 M samples/s        480.02 M samples/s     500 M samples/s
power at the virus workload         80.75 mW               84.12 mW               334.83 mW              348.76 mW
static IR drop, VDD                 0.149% (1.61 mV)       0.155% (1.68 mV)       0.827% (8.94 mV)       0.862% (9.31 mV)
static IR drop, VSS                 0.047% (0.51 mV)       0.049% (0.53 mV)       0.698% (7.54 mV)       0.727% (7.85 mV)
cells at synthesis, placed          16,472, 25,413         16,472, 25,413         4,681, 8,200           4,681, 8,200
cell area (sign-off)                497,933 um2            497,933 um2            155,019 um2            155,019 um2
coverage, lines and branches        100%, 100%             100%, 100%             99.4%, 98.8%           99.4%, 98.8%
mutants, all and control            100%, 100%             100%, 100%             100%, 90%              100%, 90%
DRC and LVS                         clean, clean           clean, clean           clean, clean           clean, clean
=================================== ====================== ====================== ====================== ======================

Each top counts the partition run of its own grade. The ``levels`` check of
``vrc_core_125`` reads ``build/signoff/vrc_pipe_125/report.json says PASS``,
and LVS names the same report for the black-boxed partition. The top's power
is four partitions at their own run's power and the top's own cells: 348.76
mW is 4 x 84.12 mW and 12.29 mW at 125 MHz, and 334.83 mW is 4 x 80.75 mW
and 11.82 mW at 120 MHz, 4% apart at both levels, as the clock is.

The top's worst setup path at sign-off is the frame register read
(``access_addr[1]`` to ``return_data_q[6]``) at both grades. The pixel port
reads +0.558 ns at 125 MHz and +0.891 ns at 120 MHz on ``pix_ready`` into
``pix_data[25]``, where release 1.3 read +0.342 ns. Its hold at the fast
corner reads +0.192 ns on the input (margin 0.13 ns) and +0.198 ns on the
outputs, and at the slow corner +0.621 and +0.579 ns (margin 0.30 ns on the
input).

The frame register read at each stage of the release's top, from ``make
frame-read-core`` (slow corner, func mode, at 8.0 ns; the flow's own
extraction at the final stage):

======================= ========== ==================== ====================
Stage                   Slack      Launch clock (ns)    Capture clock (ns)
======================= ========== ==================== ====================
tree, repaired          +0.462     3.126 to 3.431       3.403 to 3.445
global route, repaired  +0.468     3.209 to 3.310       3.559 to 3.617
routed, before the ECO  +0.199     3.104 to 3.235       3.449 to 3.514
final (flow)            +0.219     3.104 to 3.235       3.449 to 3.514
sign-off, 125 MHz       +0.176
sign-off, 120 MHz       +0.509
======================= ========== ==================== ====================

The tree stage put 35 buffers in front of the capture registers. Routed,
the capture registers are clocked 0.21 to 0.41 ns after the launch
registers. Each level meets 8.0 ns routed before its ECO: the
partition +0.494 ns (+0.492 ns final), the top +0.199 ns (+0.219 ns final),
and the top's first ECO round added 2 cells. At 8.333 ns the same routed
path has 0.333 ns more, +0.532 ns, against the 0.3 ns that release 1.3 asked
before the ECO, so that open item is closed.

Before and after
~~~~~~~~~~~~~~~~

======================================== ======================== ======================== ========================
Figure                                   release 1.3 (1bff65a),   release 1.4 (3745ef1),   release 1.4 (3745ef1),
                                         120 MHz                  120 MHz                  125 MHz
======================================== ======================== ======================== ========================
vrc_pipe setup, hold                     +0.643 ns, +0.079 ns     +0.737 ns, +0.080 ns     +0.446 ns, +0.080 ns
vrc_core setup, hold                     +0.342 ns, +0.070 ns     +0.509 ns, +0.063 ns     +0.176 ns, +0.063 ns
vrc_core worst path                      ``pix_ready``            frame register read      frame register read
frame register read, tree (flow)         +0.11 ns at 8.333 ns     +0.462 ns at 8.0 ns
frame register read, global route        +0.34 ns at 8.333 ns     +0.468 ns at 8.0 ns
frame register read, routed before ECO   +0.05 ns at 8.333 ns     +0.199 ns at 8.0 ns
frame register read, sign-off            +0.382 ns                +0.509 ns                +0.176 ns
its capture clock against launch,        0.463 ns early           0.21 to 0.41 ns late
routed
vrc_pipe power, IR VDD                   80.96 mW, 0.154%         80.75 mW, 0.149%         84.12 mW, 0.155%
vrc_core power, IR VDD                   335.64 mW, 0.824%        334.83 mW, 0.827%        348.76 mW, 0.862%
======================================== ======================== ======================== ========================

Own checks
~~~~~~~~~~

All 23 own checks passed at 120 MHz, and the 10 that read timing or power
passed again at 125 MHz on the 125 MHz sign-off runs (``make
own-checks-125``):

========================== ============================================ ============================================
Check                      120 MHz                                      125 MHz
========================== ============================================ ============================================
``verify-flat-sta``        top +0.509 / +0.063 ns, boundary +1.032 /    top +0.176 / +0.063 ns, boundary +0.699 /
                           +0.162 ns, shift +2.705 ns; partition        +0.162 ns, shift +2.372 ns; partition
                           +0.739 / +0.080 ns                           +0.446 / +0.080 ns
``verify-views-flat``      no port over 0.005 ns, every mode, both      the same
                           corners
``verify-top-views``       at most +0.002 ns at any port and corner     the same
``verify-ir-sum``          every sum within 1.6%, worst 0.862%          worst 0.898% (``u_pipe1``, VDD)
                           (``u_pipe1``, VDD)
``verify-clock-slew``      SRAM clock pins 0.339 / 0.225 ns, flops      the same tree and limits
                           0.139 / 0.057 ns (slow / fast)
``verify-decap``           vrc_pipe 0.979 nF against 0.623 nC a cycle;  0.623 nC a cycle at 84.12 mW and 125 MHz
                           vrc_core 0.597 nF
``verify-ring``,           PASS                                         PASS
``verify-macro-timing``,
``verify-ir-maps``,
``verify-ir-taps``
========================== ============================================ ============================================

The others read the layout alone: ``verify-util`` 55.9%, ``verify-spares``
28 clusters with the farthest register 148.5 um away and 19 with 142.5 um,
``verify-scan`` 19 chains and 3,899 bits, and ``verify-channels``,
``verify-scan-data``, ``verify-xprop``, ``verify-ring-wires``,
``verify-bist``, ``verify-ir-overlay``, ``verify-gds-cells`` and the three
refusal checks all passed.

Metal-only trial
----------------

The metal-only stage ran again on the release's final databases with the
patches that ``flow/metal_patch.tcl`` drafts on them, each level in a build
folder of its own on 4 threads, beside the release run. The partition's
trial ran on the partition trial's final database, whose DEF is identical
to the release's. The gates, spares and nets are those of release 1.3. Only
the partition's distances changed, since its clusters are sited from the
new placement:

============================== ================================ ================================
Item                           vrc_pipe                         vrc_core
============================== ================================ ================================
gate rebuilt                   ``u_back/u_bist/_0656_``, a      ``u_seq/_0711_``, a NAND2 of
                               NAND2 of the BIST                the sequencer
spare used, distance           ``spare_03_nand2_0``, 170.5 um   ``spare_02_nand2_1``, 138.6 um
gate's inputs moved to         ``spare_26_zero``, 17.2 um       ``spare_15_zero``, 27.5 um
pin edits, nets rerouted       6, 5                             6, 5
changed net with most wire     ``u_back/u_bist/phase[4]``,      ``u_seq/ray[3]``, 178.4 um, of
                               576.6 um, 150.4 um on Metal4     it 138.3 on Metal4
antenna, router violations     none, no diode used; 0           none, no diode used; 0
slack through the changed nets setup 2.71 ns, hold 0.42 ns      setup 0.83 ns, hold 0.28 ns
stage time on 4 threads        632 s                            190 s
sign-off, 120 MHz              SIGNOFF PASS, 30 checks          SIGNOFF PASS, 31 checks
sign-off, 125 MHz              SIGNOFF PASS, 30 checks          SIGNOFF PASS, 31 checks
============================== ================================ ================================

The partition's wire grew by 560 um, and its slack stayed at +0.737 and
+0.080 ns at 120 MHz and went from +0.446 to +0.445 ns setup at 125 MHz.
The top's wire grew by 407 um, and its slack stayed at +0.509 and +0.063
ns at 120 MHz and +0.176 and +0.063 ns at 125 MHz. Each top configuration
named its own grade's partition report. The sign-offs ran with ``--record`` and are in
``runs/signoff.csv``; they are not released.
