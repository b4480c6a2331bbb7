Third sign-off pass
===================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run from a clean clone
at commit 9159e76, with an empty build folder. It rebuilt the partition to
GDS and views, and vrc_pipe gave SIGNOFF PASS. The top was rebuilt to its
post-route ECO, and then its final stage stopped on the project's own diode
check::

    final: without a diode: u_pipe0/in_flags[1]
    FAIL: 1 partition pins or partition-driven gates have no diode within 100.0 um

The ECO's setup repair had put that partition input on a new net. Commit
2f83d1c makes the ECO protect partition pins again after its repairs, which
the partition, having no partition pins, does not reach. The clone was
brought to 2f83d1c, the partition's outputs were marked up to date
(``make -t backend-pipe``, since only the ECO script had changed for it),
and the top was taken again from its ECO (``make signoff-core``), then
``make own-checks`` and ``make handoff``. Commits 9159e76 to 2f83d1c also
bring the project's SRAM simulation models and the new bench runs, which the
top's sign-off run used and the partition's did not.

The partition took 47 minutes from synthesis to its sign-off verdict
(21:48 to 22:36), and the top 37 minutes to its first final stage. Taken
again from its ECO, the top reached its verdict in 14 minutes.

vrc_pipe
--------

``signoff run signoff/vrc_pipe.toml -j 8 --record``: SIGNOFF PASS, 28
checks passed. ``signoff run --release`` on the same build: SIGNOFF PASS,
29 checks passed.

============================== =================================================
Figure                         Value
============================== =================================================
setup slack, worst mode/corner +0.556 ns (func and bist, slow)
hold slack, worst mode/corner  +0.075 ns (fast)
power at the virus workload    80.73 mW (29.6 mW in the macros)
static IR drop                 0.052% VDD (0.563 mV), 0.049% VSS (0.524 mV)
router violations, DRC         0, 0 (macros are the kit's black boxes)
placed cells                   25,278 (16,472 at synthesis), 781 hold cells
cell area, utilisation_pct     495,282 um2, 65.2% (55.6% of the rows)
coverage                       100% lines, 100% branches
mutants                        96.7% and 85.0% in control (90.0% and 75.0% by
                               the main bench alone), with the kit's SRAM
                               models
============================== =================================================

vrc_core
--------

``signoff run signoff/vrc_core.toml -j 8 --record`` at 2f83d1c: SIGNOFF
PASS, 29 checks passed.

============================== =================================================
Figure                         Value
============================== =================================================
setup slack, worst mode/corner +0.096 ns (scan_in[2] to u_pipe0, func, slow)
hold slack, worst mode/corner  +0.097 ns
power at the virus workload    334.52 mW
static IR drop                 0.617% VDD (6.66 mV in u_pipe0 at (792.6,
                               1729.4) um), 0.728% VSS (7.86 mV in the arm
                               at (394.0, 1175.4) um), against 1.0%
router violations, DRC         0, 0
placed cells                   8,156 (4,779 at synthesis), 187 hold cells
die                            3,319.68 x 2,302.02 um, 7,641,970 um2
coverage                       99.4% lines, 98.8% branches
mutants                        96.7% and 90.0% in control, with the project's
                               SRAM models
============================== =================================================

Own checks
----------

``make own-checks`` on the final layouts, after the top's second run:

=================== ======== ==========================================================
Check               Result   Figure
=================== ======== ==========================================================
verify-scan         pass     every chain of both levels shifts
verify-xprop        pass     no control output unknown after reset
verify-flat-sta     fail     vrc_pipe met everywhere (setup +0.558 ns, hold +0.075 ns);
                             vrc_core -0.069 ns setup at 3 scan-data inputs in func
                             and bist, slow (was -0.206 ns); shift +1.722 ns
verify-ir-sum       pass     0.727% at most, top's own cells included (1.6% limit)
verify-ir-maps      pass     eight maps, before (second pass) and after, in runs/
verify-ir-taps      pass     taps add up to P/V within 0.002%
verify-util         pass     55.6% of the partition's rows
verify-channels     fail     187 slices of 10 um over 50 um (runs/channel_trials.rst)
verify-ring         pass     every ring bit takes 2 registers a hop (limit 3)
verify-clock-slew   pass     no clock-path slew limit is set, so nothing is measured
verify-macro-timing pass     hold +0.108 ns at the fast corner at the macro pins
verify-ring-wires   fail     6 of 72 over 200 um, longest 224.5 um (was 27, 580.6 um)
verify-bist         pass     netlist BIST with assertions at every macro port
verify-ir-overlay   pass     the overlay straps move the worst drop by 0.31 mV
verify-gds-cells    pass     426 and 437 cells, each defined once; SRAMs equal the kit's
=================== ======== ==========================================================

The overlay straps now move the drop by 0.3 mV only, and the wrong way,
because the TopMetal2 mesh meets every partition stripe with a via.

``signoff run --release`` on each level, on the same build, with its own
output folder: SIGNOFF PASS on vrc_pipe (29 checks) and on vrc_core (30
checks). The partition's release figures for mutants come from the main
bench alone (90.0% and 75.0%).

Hand-off
--------

``make handoff`` did not complete. It refused the partition's LEF, Liberty,
netlist and SPEF views as older than the partition's ``final.odb``, whose
date ``make -t`` had moved to skip the partition's rebuild; the views were
written from that database's contents. Touching the views to fix their dates
made the top's floorplan out of date, and the rebuild that followed was
stopped at detailed routing. It replaced the top's intermediate databases of
this pass (floorplan to global route) but not its ECO, final database, GDS,
views or sign-off output. The hand-off views are therefore not collected
from this pass, and ``make handoff`` is open.
