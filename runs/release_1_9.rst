Release 1.9 runs
================

Release 1.9 lets ``cfg_ack`` alone sample the main reset in the register
port, so that an acknowledge carries either the whole read value or 0. It
lays the top out again from a clean clone at both grades. The partition's
RTL and constraints are release 1.6's to 1.8's. The register map and the
acknowledge counts of *Register port* are unchanged. Release 1.8's records
are unchanged (*Release 1.8 runs*).

Changes
-------

Release 1.8 loaded each ``cfg_rdata`` register with ``read_hold & rst_n``
at the edge that raises ``cfg_ack``. The 32 registers each sampled the main
domain's synchronized reset on their own, so an assertion that reached
their D pins across that edge at different times could return a word made
of both values, such as 5652_0000h for a read of ID, and the interface
described that as allowed.

Now ``cfg_ack`` loads ``rst_n`` at the edge that would raise it, and the
``cfg_rdata`` registers load ``read_hold`` at that edge whatever the reset.
An acknowledge that the main domain raised just before a reset is thereby
held back: the port waits in its done state with ``cfg_ack`` low until its
synchronizer shows the main domain down, and then acknowledges with
``cfg_rdata`` = 0, at the 3rd ``cfg_clk`` edge after the assertion, as for
every other pending access. The held-back edge still loads the read value,
so in that case ``cfg_rdata`` changes while ``cfg_ack`` is low. The host and
the state machine read ``cfg_ack`` one period later. The ``[[crossing]]``
entry of ``u_main_reset_sync.stage[1]`` (scheme *other*) now names
``cfg_ack``, and the interface, the integration guide, review row R35 and
the crossing comments of the func and bist constraints state the one
outcome.

Every other register of both domains was read for the same pattern. On
``cfg_clk`` the port takes main-domain flops only through ``u_ack_sync`` and
``u_main_up_sync``, and ``read_hold``, which has no reset. On ``clk`` it
takes port flops only through ``u_request_sync``, and the held access,
which has no reset.

Tests of the change
-------------------

``make verify-port-rdata`` (new, in CI and in the own checks) reads ID with
``rst_n`` asserted 0.1 ns before the acknowledge edge E and gives the
``cfg_rdata`` bits inside a mask, after E, the value that they take in the
same run without the assertion, while the others keep the value with it.
Six masks (ffff0000, 0000ffff, aaaaaaaa, 55555555, 40000000, 00000001) in
the four cases whose acknowledge falls at E (two ``cfg_clk`` phases, two
``clk`` periods): 33 runs pass on the RTL. ``make
verify-port-rdata-refuses`` runs the same test on release 1.8's port
(``tests/cases/vrc_cfg_port_bitwise.sv``), and all 24 split runs fail, for
example::

    port reset: after=3 read 3.1/8.333 cfg_rdata split by ffff0000: FAIL the access to 000 cut by the reset returned 56520000 at 713.1 ns, expected 0 or 56524301 at E

``make verify-port-reset``: 92 runs in 32 cases pass. A held ``cfg_ack``
now rises 0.05 ns after E, and the bench counts that as an acknowledge at
E; before that change three held runs failed on it. Its ``-refuses`` check
still refuses the port before release 1.7's change in all 16 held runs.

``vrc_core_port_tb``: ``cfg_rdata`` may now move without a rising
``cfg_ack`` only at an edge after the main reset's assertion that holds
back a pending access's acknowledge, and that access must then be
acknowledged with 0. Without that allowance ``reset_main`` failed at five
such edges (rst_n 105.5 to 133.5 ns after the request). With it, ``hold``,
``reset_main`` and ``reset_held`` pass at 8.333 and 8.0 ns, ``reset_main``
meeting five held-back edges at each period. The locked bench passed
unchanged. Sign-off's function checks on the RTL (``--only
lock,design,bench,coverage,mutants``, 6 threads) passed: coverage 99.4% of
lines and 98.8% of branches, mutants 100% and 90% in control by the locked
bench alone, with the same two control survivors as before. CI (``.ci/run``
in a clean clone, 4 threads) passed 15 of 15 steps at 4071c62 in 1,232 s.

A placement trial of the top on release 1.8's partition, stopped at
``3_place_channels.log``, passed the channel check (widest 32.6 um in the
north arm) before the release run started, and the release run's placement
is byte for byte the trial's.

Release run at 4071c62
----------------------

The run took a clean clone of 4071c62 at 16:11 UTC, with an empty build
folder and the customer's locked limits beside it, and ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` once, from start to end. It ended at
20:32 with ``make signoff: passed``, 261 minutes after the start. ``signoff
run --release`` ran on each configuration in a folder of its own
(``build/release_a``), started at 20:05, once the four recorded runs had
ended, beside the own checks; a second set that the run's script began after
``make signoff`` was stopped unfinished. ``make handoff`` ran after ``make
signoff`` (35 files). CI ran beside the run in its first 20 minutes.

The partition's LEF and Liberty views are byte for byte release 1.8's
(sha256), and its sign-off figures equal release 1.8's. The top's placement
passed ``build/vrc_core/3_place_channels.log`` (widest 35.0 um).

The top at 8.0 ns, slow corner for setup and fast for hold (the flow's own
timing, ``build/vrc_core/*.log``):

========================== ========== ========== ============================================
Stage                      Setup (ns) Hold (ns)  Note
========================== ========== ========== ============================================
tree, repaired             -0.059     +0.062     3 endpoints failing after the tree's repair
global route               -0.750     +0.057     10 endpoints failing
global route, repaired     +0.164     +0.066
routed, before the ECO     +0.113     +0.064
final (extracted)          +0.113     +0.064     0 router violations, 125 hold cells
========================== ========== ========== ============================================

Sign-off (``build/signoff/<configuration>/report.json``, with ``--record``):

=============================== ================ ================ ================ ================
Figure                          vrc_pipe         vrc_pipe_125     vrc_core         vrc_core_125
=============================== ================ ================ ================ ================
verdict                         SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                29 checks        29 checks        30 checks        30 checks
verdict under ``--release``     SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                30 checks        30 checks        31 checks        31 checks
setup slack                     +0.947 ns        +0.614 ns        +0.446 ns        +0.113 ns
hold slack                      +0.066 ns        +0.066 ns        +0.064 ns        +0.064 ns
power at the virus workload     80.81 mW         84.18 mW         334.46 mW        348.38 mW
static IR drop, VDD and VSS     0.138%, 0.040%   0.144%, 0.041%   0.794%, 0.643%   0.827%, 0.669%
port registers' clock spread    0.451 ns         0.451 ns         0.073 ns         the same
placed cells, cell area         21,162,          21,162,          7,780,           7,780,
                                463,733 um2      463,733 um2      150,882 um2      150,882 um2
=============================== ================ ================ ================ ================

Each count includes the lock check, which the locked limits beside the
clone made applicable (release 1.8's recorded runs listed it as not
applicable).

The top's worst setup path at both grades is ``u_pipe3/scan_out[3]`` to
``scan_out[15]`` (+0.446 and +0.113 ns). Its worst hold is +0.064 ns at
the fast corner, from ``cfg_wdata[30]`` into ``u_cfg_port/wdata_in[30]``
(release 1.8: +0.048 ns at the typical corner, from ``vox_data[18]``). The
top's synthesis gives 4,712 cells and 1,280 registers; wire length is
730,037 um (release 1.8: 756,025 um). The crossing check lists
``other/u_main_reset_sync.stage[1]`` with one crossing in each of func and
bist, into ``u_cfg_port.cfg_ack`` (release 1.8: 32, into the ``cfg_rdata``
registers), as listed with a reason and not verified.

Own checks
----------

``make own-checks`` passed 27 checks at 120 MHz and ``make own-checks-125``
10 at 125 MHz. ``verify-top-views``: every port within 0.005 ns of flat
timing at every corner at both grades, largest excess +0.003 ns, with
``cfg_rdata``'s early arrival 0.011 to 0.025 ns earlier in the views than
flat. ``verify-views-flat``: no port or partition reset pin reads more than
0.005 ns more slack through the partition views than flat. ``verify-flat-sta``:
the top +0.731 ns setup and +0.064 ns hold at 120 MHz, +0.398 ns and +0.064 ns
at 125 MHz. ``verify-channels``: widest plain stretch 30.2 um in the vertical
arm (``u_pipe0`` | ``u_pipe1``), 25.9 um between ``u_pipe3`` and ``u_pipe2``,
49.1 um across the horizontal arm. ``verify-ir-sum``: every sum within
1.60%, worst 0.847% (0.882% at 125 MHz). ``verify-spares``: the cross's 20
clusters, farthest register 106.4 um; the partition's 27, 144.1 um.
``verify-decap``: 0.935 nF a partition, 0.585 nF in the cross (estimates,
typical model). ``verify-port-reset`` (92 runs) and ``verify-port-rdata``
(33 runs) pass, and both ``-refuses`` checks pass.

Pictures
--------

``release_1_9_vrc_core_final.png`` is the run's final top, made in its
clone by ``make images-final``, and ``vrc_core_final.png`` is the same
picture. The partition's picture is release 1.6's, whose layout the run
repeated. The IR maps in runs/ stay release 1.6's.

Left open
---------

- ``cfg_ack`` is a one-flop sample of the main reset, which the crossing
  check lists as not verified (scheme *other*).
- The directed tests model the late arrival by holding registers of the
  RTL at one edge; no netlist was simulated with delays.
- The top's metal-only patch runs at 7256166 only, and no metal-only trial
  ran on this run's databases.
- The channel margin rests on this placement (30.2 um on the final layout, 35.0 um when placed); the check stops the
  flow before the tree if a later netlist places over 50 um.
