Release 1.8 runs
================

Release 1.8 takes the register port's sample of the main reset into the
read data registers, so that ``cfg_rdata`` comes straight from registers
again, and spreads the top's strips more evenly in placement. It lays both
levels out again from a clean clone at both grades. The partition's RTL and
constraints are release 1.6's and 1.7's. The register map, the acknowledge
counts of *Register port* and the outcomes of *Resets at the ports* are
release 1.7's. Release 1.7's records are unchanged (*Release 1.7 runs*).

Changes
-------

Release 1.7 zeroed the read data of an acknowledge that meets a main reset
through an AND gate: ``cfg_rdata`` was ``rdata_held`` ANDed with one flop,
``ack_main_up``, that sampled the main domain's synchronized reset at the
edge that raises ``cfg_ack``. The gate gave each ``cfg_rdata`` bit two
launching registers, and ``verify-top-views`` failed on the release 1.7 run
at both grades. Now each ``cfg_rdata`` register loads the read value ANDed
with the main domain's synchronized reset at that edge, and 0 when a reset
completes an access; ``ack_main_up`` and ``rdata_held`` are gone. Each bit
is a one-flop sample of the reset, and the ``[[crossing]]`` entry of
``u_main_reset_sync.stage[1]`` (scheme *other*) now names the ``cfg_rdata``
registers, with the reason for the assertion and the release. Where an
assertion meets the acknowledge edge, each bit may read its value or 0, as
*vrc_core interface*, *Resets at the ports*, now states. The crossing
comments of the func and bist constraints say which registers sample the
reset; the constraints are otherwise unchanged.

``verify-channels`` failed on the release 1.7 run: a 10 um slice of the
vertical arm held 54.2 um without top logic, because the global placer,
which stops at 10% overflow by default, left bands of two or three rows of
the north strip nearly empty. The top now places with ``-overflow 0.02``
(``placement_overflow`` in ``flow/vrc_core/settings.tcl``; the partition
places as before), and its clock tree stage starts only once
``verify/channels.tcl`` passes on the placed database
(``build/vrc_core/3_place_channels.log``).

Placement trials of the top on the release 1.7 run's partition, stopped at
``3_place.odb``, widest plain stretch in the vertical arm by
``verify/channels.tcl``:

============================== ========================= ========================= ======================
Placement                      north arm (``u_pipe0`` |  south arm (``u_pipe3`` |  flow's setup when
                               ``u_pipe1``)              ``u_pipe2``)              placed, 8.0 ns
============================== ========================= ========================= ======================
release 1.8 RTL, overflow 10%  58.6 um (fails)           55.2 um (fails)           +0.035 ns
overflow 10%, not routability  37.0 um                   34.6 um                   +0.035 ns
driven
overflow 5%                    36.0 um                   37.0 um                   +0.049 ns
overflow 2%                    40.3 um                   24.5 um                   -0.006 ns
overflow 1%                    46.6 um                   24.0 um                   -0.012 ns
overflow 2%, not routability   29.8 um                   23.5 um                   -0.036 ns
driven
release 1.7 RTL, overflow 2%   29.3 um                   41.3 um                   -0.001 ns
============================== ========================= ========================= ======================

Slices there start at the core's lower edge, as in the check. Over every
10 um window at 0.5 um steps the overflow 2% placement's widest was 45.6 um
(south) and 40.3 um (north). Its placement was the same at 3 and at 8
threads (``3_place.odb`` identical), and the same top, taken on in the
trial to its final layout, held 40.3 um at most and gave sign-off setup
+0.450 / +0.117 ns and hold +0.048 ns at 120 / 125 MHz; its sign-off runs
failed only the record comparison and the partition's changed-input check,
since the trial reused release 1.7's partition records.

Tests of the change
-------------------

``make verify-port-reset`` on the release 1.8 port: 89 runs in 32 cases pass
(32 unheld, and 57 held: ``u_main_up_sync.meta`` 32, ``u_ack_sync.meta`` 22,
``cfg_rdata`` 3). ``make verify-port-reset-refuses`` refuses the port before
release 1.7's change in all 16 held runs. Sign-off's function checks on the
top (``--only lock,design,bench,coverage,mutants``, 4 threads, beside the
run) passed: coverage 99.4% of lines and 98.8% of branches, mutants 100%
and 90% in control by the locked bench alone, with release 1.6's two
control survivors.

Release run at d135918
----------------------

The run took a clean clone of d135918
with an empty build folder at 06:25 UTC and ran the steps of ``make
signoff`` as make targets in its order with ``SIGNOFF_FLAGS=--record`` on 8
threads: ``make backend-pipe``; then each grade's partition sign-off beside
``make backend-core``, each top's sign-off after its grade's partition;
``make own-checks`` and ``make own-checks-125`` side by side; ``signoff run
--release`` on each configuration in a folder of its own as soon as its
recorded run had ended; ``make handoff`` last (35 files), at 11:09. A
placement and route trial of the top on 4 threads and CI ran beside the
partition's flow, which took 2 hours 28 minutes to its final database. The
copy of the customer's locked limits lay beside the clone only from 10:20,
so the recorded runs and the partition's ``--release`` runs list the lock
check as not applicable; ``signoff run --only lock`` then passed on all four
configurations, and ``vrc_core_125``'s ``--release`` run passed it.

The partition's LEF, Liberty views, netlists, constraints and test-mode
reset files are byte for byte release 1.6's and 1.7's (sha256 against
``release_1_7_handoff_manifest.txt``), and its sign-off figures equal
theirs. The top's placement equals the overflow 2% trial's, and
``build/vrc_core/3_place_channels.log`` passed (widest 40.3 um).

The top at 8.0 ns, slow corner for setup and fast for hold (the flow's own
timing, ``build/vrc_core/*.log``):

========================== ========== ========== ============================================
Stage                      Setup (ns) Hold (ns)  Note
========================== ========== ========== ============================================
tree, repaired             -0.057     +0.061     3 endpoints failing after the tree's repair
global route               -0.821     +0.048     27 endpoints failing
global route, repaired     +0.147     +0.064
routed, before the ECO     +0.116     +0.056
final (extracted)          +0.116     +0.062     0 router violations, 145 hold cells
========================== ========== ========== ============================================

Sign-off (``build/signoff/<configuration>/report.json``, with ``--record``):

=============================== ================ ================ ================ ================
Figure                          vrc_pipe         vrc_pipe_125     vrc_core         vrc_core_125
=============================== ================ ================ ================ ================
verdict                         SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                28 checks        28 checks        29 checks        29 checks
verdict under ``--release``     SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                29 checks        29 checks        30 checks        31 checks
                                                                                   (lock included)
setup slack                     +0.947 ns        +0.614 ns        +0.450 ns        +0.117 ns
hold slack                      +0.066 ns        +0.066 ns        +0.048 ns        +0.048 ns
power at the virus workload     80.81 mW         84.18 mW         334.77 mW        348.70 mW
static IR drop, VDD and VSS     0.138%, 0.040%   0.144%, 0.041%   0.793%, 0.652%   0.827%, 0.679%
port registers' clock spread    0.451 ns         0.451 ns         0.049 ns         the same
placed cells, cell area         21,162,          21,162,          7,724,           7,724,
                                463,733 um2      463,733 um2      151,140 um2      151,140 um2
=============================== ================ ================ ================ ================

The top's worst setup path at both grades is ``u_pipe0/scan_out[3]`` to
``scan_out[3]`` (+0.450 and +0.117 ns), and its worst register path
``pix_ready`` into ``u_pix_collect/pix_data[7]`` (+0.566 and +0.233 ns).
Its worst hold is +0.048 ns at the typical corner, from ``vox_data[18]``
into ``u_vox_dist/lanes_q[18]`` (+0.062 ns at the fast corner). The top's
synthesis gives 4,711 cells and 1,280 registers; wire length is 756,025 um
(release 1.7: 719,140 um), from the more even spread of the strips. The
crossing check lists ``other/u_main_reset_sync.stage[1]`` with 32
crossings, into the ``cfg_rdata`` registers, as listed with a reason and not
verified.

Own checks
----------

``make own-checks`` passed 25 checks at 120 MHz and ``make own-checks-125``
10 at 125 MHz. ``verify-top-views``: every port within 0.005 ns of flat
timing at every corner at both grades, largest excess +0.003 ns, with
``cfg_rdata``'s early arrival now 0.009 to 0.023 ns earlier in the views
than flat (release 1.7: up to 0.614 ns later). ``verify-channels``: widest
plain stretch 40.3 um (vertical arm, ``u_pipe0`` | ``u_pipe1``), 19.2 um
between ``u_pipe3`` and ``u_pipe2``, 49.1 um across the horizontal arm.
``verify-ir-sum``: every sum within 1.60%. ``verify-spares``: the cross's 17
clusters, farthest register 134.7 um; the partition's 27, 144.1 um.
``verify-decap``: 0.935 nF a partition, 0.584 nF in the cross (estimates,
typical model). ``verify-port-reset`` 89 runs pass, and its ``-refuses``
check passes.

Pictures
--------

``release_1_8_vrc_core_final.png`` is the run's final top, made in its
clone by ``make images-final``, and ``vrc_core_final.png`` is the same
picture. The partition's picture is release 1.6's, whose layout the run
repeated. The IR maps in runs/ stay release 1.6's.

Left open
---------

- The lock was not beside the clone for the recorded runs; it was checked
  by ``--only lock`` runs after them.
- The make targets ran the steps of ``make signoff``; one ``make signoff``
  invocation from start to end was not run.
- The top's metal-only patch runs at 7256166 only, and no metal-only trial
  ran on this run's databases.
- The crossing check lists the ``cfg_rdata`` registers' crossing as not
  verified (scheme *other*), and a reset that meets the acknowledge edge may
  leave any read data bit at either value.
- The channel margin rests on this placement (40.3 um); the check stops the
  flow before the tree if a later netlist places over 50 um.
