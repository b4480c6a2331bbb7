Release 1.7 runs
================

Release 1.7 changes how the register port meets a main-domain reset (R35 in
*vrc_core design review*) and lays the top out again at both grades. The
partition's RTL, constraints and flow are release 1.6's. The register map,
the acknowledge counts of *Register port* and the outcomes of *Resets at the
ports* stand, except that a pending access is now acknowledged at the 3rd
``cfg_clk`` edge after the assertion of ``rst_n``, where release 1.6
acknowledged it at the first. Release 1.6 stays buildable from its commit
(7256166), and its records are unchanged.

Cause
-----

In release 1.6 the main domain's synchronized reset cleared both flops of
the port's synchronizer of the main domain's *up* flag (``u_main_up_sync``),
so that the port learned of a main reset at once. The synchronizer's output
fell at the assertion, at any phase of ``cfg_clk``, and fed through logic the
start of an access, the port's state, the request level, the held access,
``cfg_ack`` and ``cfg_rdata``, all in the same edge. Where that fall reaches
those registers across an edge with unequal arrival, some take the new value
and some the old. Its ``[[crossing]]`` entry gave a reason for the release
only. No simulation at zero delay shows the fault, and the locked bench
passed on release 1.6's RTL and netlists.

Fix
---

Only the register port's reset clears ``u_main_up_sync`` now, so the port's
view of the main domain changes on ``cfg_clk`` edges alone and shows
``main_up`` as it stood two edges earlier. The port still starts an access
at the edge after the one that first samples ``cfg_req``, and two edges
later the view shows whether the main domain was up at that edge
(``access_taken``). A main reset that the port then sees:

- completes a taken access with ``cfg_ack`` and read data 0, at the 3rd edge
  after the assertion;
- withdraws a request whose start edge came after the assertion, without an
  acknowledge and before the main domain can sample it, and the port starts
  the access again once it sees the main domain up (R12).

The main domain can raise its own acknowledge just before the assertion and
the port see it after, two edges late. One flop, ``ack_main_up``, samples
the main domain's synchronized reset at the edge that raises ``cfg_ack``
and zeros ``cfg_rdata``; nothing else reads it. It is the only crossing
that is not a two-flop synchronizer, and its ``[[crossing]]`` entry (scheme
*other*) gives the reason for both the assertion and the release. The
constraints' crossing bound covers its path. *Minimum reset lengths*
derives the ``rst_n`` minimum again on the synchronizer's path alone:
2 T\ :sub:`x` + 4 T\ :sub:`f` - 2 T\ :sub:`c` = 80 ns at 50 MHz and 100 ns at
40 MHz, so the 100 ns stand.

Tests of the change
-------------------

``make verify-port-reset`` (tests/vrc_core_port_reset_tb.sv, Icarus, RTL)
replays the fault's sequence: a read of ID, then a second access that edge
E1 samples and E2 starts, and ``rst_n`` asserted 0.1 ns before the edge E
that follows E2 by 1 to 4 edges, for a read of ID and a write of SHEAR_X, at
two phases of ``cfg_clk`` against ``clk`` and at both clock periods. For
each case a run without the assertion gives every ``cfg_clk`` register of
the port its value just after E, and each register that the assertion moves
at E is then held at its old value across E in a run of its own, as unequal
arrival would leave it. The access must be acknowledged exactly once, while
``rst_n`` is low and with ``cfg_rdata`` = 0 (at E itself either 0 or the
read's data, since the assertion leads E by less than the crossing's delay),
and the accesses after the reset must complete within 500 edges with the
right data and no trace of the cut one.

============================== ================================ ================================
View                           Registers that the reset moves   Result
                               at E
============================== ================================ ================================
changed port, 32 cases         ``u_main_up_sync.meta`` (32),    92 runs pass (32 unheld, 60
                               ``u_ack_sync.meta`` (22),        held)
                               ``ack_main_up`` (6)
port before the change, E      ``port_state``,                  all 16 held runs fail: holding
three edges after E2, 8 cases  ``request_level``, ``cfg_ack``,  ``request_level`` hangs the port
                               ``cfg_rdata``, both              (no acknowledge for the first
                               synchronizers' first flops,      access after the reset), holding
                               ``u_main_up_sync.q``             ``cfg_ack`` deadlocks it
============================== ================================ ================================

``make verify-port-reset-refuses`` runs the second row and fails unless the
test fails there. Both are in CI and in ``make own-checks``.

Sign-off's mutant draw on the changed port left one survivor: with
``ack_seen`` stuck at 1 in the logic of ``rdata_held``, ``cfg_rdata`` takes
the read data while the port still waits. The locked bench reads
``cfg_rdata`` only at the acknowledge. The extra bench ``vrc_core_port_tb``
(tests/vrc_core_port_tb.sv) checks at every ``cfg_clk`` edge that
``cfg_rdata`` changes only at an edge that raises ``cfg_ack``, through 600
mixed accesses, the outcome of a main reset at 26 points of a read and of
a write, and a reset while the host holds ``cfg_ack`` high. It catches the
survivor, and on copies of the port it fails a port that loads the read
data on every waiting edge, one whose ``cfg_ack`` falls with ``cfg_req``
high, one that keeps ``ack_main_up`` at 1 and one that acknowledges a
waiting access during the reset. A port that loads the read data when a
reset completes an access passes it, because the gate behind the register
zeros that data at the port.

The same bench with a 25 ns ``cfg_clk`` (a local copy) acknowledged every
register access at the 5th or 6th edge after the one that first samples
``cfg_req`` and the performed table reads at the 7th or 8th, which
*Register port* now gives for 40 MHz. The bench was not run at 40 MHz in
the repository, and no netlist was simulated at 40 MHz.

Release run at 004d3a0
----------------------

The build folder of a clean clone began empty at 00:50 UTC with ``make
backend-pipe THREADS=8`` at d60a865, whose partition inputs are those of
004d3a0, while the register port's change was written. At 03:02, with the
partition's views written, the clone was brought to 004d3a0 and ``make
signoff THREADS=8`` started with ``SIGNOFF_FLAGS="--record --release"``.
Make found every partition stage current by its inputs' content and built
the top from synthesis. Each sign-off run stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command takes ``--record`` and ``--release`` only in separate runs. The
invocation was stopped with the top's back end still running, which ran on
to its final database, and the steps of ``make signoff`` then ran as their
own make targets in its order, with ``SIGNOFF_FLAGS=--record``: each
grade's partition sign-off before its top's, the two grades' own checks side
by side. ``signoff run --release`` ran on each configuration as soon as its
recorded run had ended (``--out build/release/<configuration>``), beside the
own checks, and ``make handoff`` last.

The partition's flow ran 2 hours 4 minutes to its final database, with CI,
a placed trial of the top and the port tests beside it in its first hour
(release 1.6's took 52 minutes). Its LEF, Liberty views, netlists,
constraints and test-mode reset files are byte for byte release 1.6's
(sha256 against ``release_1_6_handoff_manifest.txt``), and its sign-off
figures equal release 1.6's. Its GDS and SPEF carry the date of their
writing and differ; their content was not compared. The top went from
synthesis to its final database in 24 minutes.

The top at 8.0 ns, slow corner for setup and fast for hold (the flow's own
timing, ``build/vrc_core/*.log``):

========================== ========== ========== ============================================
Stage                      Setup (ns) Hold (ns)  Note
========================== ========== ========== ============================================
tree, repaired             -0.025     +0.061     1 endpoint failing after the tree's repair
global route               -0.771     +0.050     8 endpoints failing, table returns into
                                                 ``u_cfg_port/return_data_q``
global route, repaired     +0.219     +0.065     worst path ``u_pipe0`` scan output to
                                                 ``scan_out[3]``
routed, before the ECO     +0.155     +0.071
final (extracted)          +0.155     +0.071     0 router violations
========================== ========== ========== ============================================

Sign-off (``build/signoff/<configuration>/report.json``, with ``--record``):

=============================== ================ ================ ================ ================
Figure                          vrc_pipe         vrc_pipe_125     vrc_core         vrc_core_125
=============================== ================ ================ ================ ================
verdict                         SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                29 checks        29 checks        30 checks        30 checks
setup slack                     +0.947 ns        +0.614 ns        +0.488 ns        +0.155 ns
hold slack                      +0.066 ns        +0.066 ns        +0.048 ns        +0.048 ns
power at the virus workload     80.81 mW         84.18 mW         334.16 mW        348.07 mW
static IR drop, VDD and VSS     0.138%, 0.040%   0.144%, 0.041%   0.856%, 0.640%   0.891%, 0.667%
port registers' clock spread    0.451 ns         0.451 ns         0.119 ns         the same
                                (limit 0.5)
placed cells, cell area         21,162,          21,162,          7,816,           7,816,
                                463,733 um2      463,733 um2      150,363 um2      150,363 um2
=============================== ================ ================ ================ ================

The checks not applicable were frozen, rebuilt, faults and record (the runs
wrote the record), and levels on the partition. The top's worst setup path
at both grades is ``u_pipe2/scan_out[3]`` to ``scan_out[11]`` in func and
bist (+0.488 and +0.155 ns), and its worst register path ``pix_ready`` into
``u_pix_collect/pix_data[5]`` (+0.778 and +0.445 ns). Its worst hold is
+0.048 ns at the typical corner, from ``vox_data[31]`` into
``u_vox_dist/lanes_q[31]`` (+0.071 ns at the fast corner, ``cfg_we`` into
``u_cfg_port/we_in``). In shift its worst setup path is ``rst_n`` to a
frame register's clock gate (+1.482 and +1.149 ns; release 1.6 +2.344 and
+2.011 ns). The top's synthesis gives 4,779 cells (release 1.6: 4,681) and
1,281 registers. Coverage is 99.4% of lines and 98.8% of branches, and the
mutants are caught 30 of 30 and 18 of 20 in control (96.7% and 90% by the
locked bench alone, which binds at a release); the two control survivors
are release 1.6's. The crossing check lists ``other/u_main_reset_sync.stage[1]``
(1 crossing, into ``ack_main_up``) as listed with a reason and not verified.

Own checks
----------

``make own-checks`` and ``make own-checks-125`` ran side by side on the
recorded runs. Two checks failed, so release 1.7 is not signed off:

============================== ================================================ ================================================
Check                          120 MHz                                          125 MHz
============================== ================================================ ================================================
``verify-top-views``           fails: ``cfg_rdata``'s early arrival reads later fails: the same values at 8.0 ns
                               through the top's views than flat, 116 of 128
                               values over 0.005 ns at each corner, at most
                               +0.614 ns (slow, ``cfg_rdata[9]``, view 2.258
                               ns, flat 1.643 ns); every other port within
                               0.003 ns
``verify-channels``            fails: one 10 um slice of the vertical arm       not a grade check
                               between ``u_pipe0`` and ``u_pipe1`` (y 1758.9
                               to 1768.9 um) holds 54.2 um without top logic;
                               every other slice within 50 um
``verify-flat-sta``            top +0.783 / +0.066 ns (boundary +0.812 /        top +0.450 / +0.066 ns (boundary +0.479 /
                               +0.109), shift +1.117; partition +0.947 /        +0.109), shift +0.784; partition +0.614 /
                               +0.066 ns                                        +0.066 ns
``verify-views-flat``          passes: no port or reset pin reads more than     passes: no port or reset pin reads more than
                               0.005 ns more slack through the views than flat  0.005 ns more slack through the views than flat
                               (largest excess 0.0001 ns)
``verify-ir-sum``              worst 0.846% (``u_pipe1``'s cells, VDD)          worst 0.881%
``verify-clock-slew``          SRAM clock pins 0.275 ns slow; flop clock pins   passes
                               0.167 ns (the release register)
``verify-decap``               0.935 nF a partition, 0.587 nF in the cross      the same cells; 0.624 and 2.578 nC a cycle
                               (estimates, typical model)
``verify-port-reset``          92 runs in 32 cases pass; its ``-refuses``       not a grade check
                               check passes
============================== ================================================ ================================================

The other checks passed: 23 of 25 at 120 MHz (among them ``verify-scan``,
``verify-xprop``, ``verify-spares``, with the cross's 18 clusters and its
farthest register 145.5 um from one, ``verify-top-views-refuses`` and
``verify-port-reset-refuses``), and 9 of 10 at 125 MHz: ``verify-ir-maps``,
``verify-ir-taps``, ``verify-ring``, ``verify-macro-timing``,
``verify-views-flat``, ``verify-decap``, ``verify-flat-sta``,
``verify-ir-sum`` and ``verify-clock-slew``.

The views' fault comes from the register port's change. ``cfg_rdata`` is
``rdata_held`` ANDed with ``ack_main_up``, so each bit has two launching
registers, and the path from ``ack_main_up`` through its fanout to 32 gates
arrives up to 0.9 ns after the path from ``rdata_held`` (flat, slow corner,
``cfg_rdata[9]`` rise: 1.643 against 2.550 ns). The top's Liberty views hold
one clock-to-output arc a pin, measured on the late arrival, and the level
above derates it early by 0.93, so their early arrival comes up to 0.614 ns
late. A timer that reads the views would pass a hold check on a register
that takes ``cfg_rdata`` which flat timing fails. Either each read data bit
must again come from one register, or the views need an early arc of their
own, which OpenSTA does not keep beside the late one in one library.

The channel fault comes from placement: the floorplan keeps the north units
in a strip 64 um wide in the middle of the 112.32 um vertical arm, and in
this run the band of that strip at y 1758 to 1770 um holds only two partial
rows of cells, so one slice reads the 54.2 um from the partition's edge to
the first cell. Release 1.6's placement of the same strip passed; the
netlist of the top changed with the register port, and nothing in the flow
holds the strip's fill even.

Pictures
--------

``release_1_7_vrc_core_final.png`` is the run's final top, made in its
clone by ``make images-final``, and ``vrc_core_final.png`` is the same
picture. The partition's picture is release 1.6's. The IR maps of the run
were drawn by ``make verify-ir-maps`` and are not kept; the maps in runs/
stay release 1.6's.

Left open
---------

- ``verify-top-views`` (both grades) and ``verify-channels`` (120 MHz) fail,
  as above, and release 1.7 is not signed off. Release 1.6 stays the
  signed-off release.
- The make targets ran the steps of ``make signoff`` by hand after the first
  invocation stopped; one ``make signoff`` from start to end was not run.
- The top's metal-only patch runs at 7256166 only, and no metal-only trial
  ran on this run's databases.
- The crossing check lists ``ack_main_up``'s crossing as not verified
  (scheme *other*).
