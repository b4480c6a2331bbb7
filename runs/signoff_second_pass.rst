Second sign-off pass
====================

Both levels were rebuilt from a clean checkout in a build folder of their
own, and ``signoff run`` was run whole on each with ``--record``. vrc_pipe
gives SIGNOFF PASS. vrc_core passes every check but ``ir``, which stands in
``signoff/pending`` with its figure.

The partition was built at commit 91be2eb. The top was built at commit
c8c17d8 up to detailed routing, and its post-route ECO, final database, GDS
and views at commit 3f26d87. The later commits change the ECO script only in
ways that the partition, which holds no partition pins, does not reach, and
the abstract of the placed partition that CI uses.

vrc_pipe
--------

``signoff run signoff/vrc_pipe.toml -j 6 --record``: SIGNOFF PASS, 27 checks
passed.

============================== =================================================
Figure                         Value
============================== =================================================
setup slack, worst mode/corner +0.415 ns (func and bist, slow)
hold slack, worst mode/corner  +0.021 ns (fast, at a class table BIST input)
power at the virus workload    80.64 mW (29.6 mW in the macros)
static IR drop                 0.050% VDD, 0.040% VSS, fed at the TopMetal1 pins
router violations, DRC         0, 0 (macros are the kit's black boxes)
placed cells                   25,243 (16,472 at synthesis)
row utilization (flow)         55.3%
utilisation_pct (sign-off)     65.0%
coverage                       100% lines, 100% branches
mutants caught                 90% of 30, 75% of 20 in control logic
============================== =================================================

Three faults of the first pass were mended before this run:

- The unread ray address, last-slice flag and ``test_mode`` are listed under
  ``[[allow]]`` with their reason.
- The post-route ECO splits the loads of drivers over the capacitance limit
  as extracted, then repairs hold with a 0.03 ns margin and setup with 0.05
  ns. Before it, the extracted routes missed hold by up to 0.040 ns at 43
  endpoints of the fast corner.
- The BIST engine's clock gate, opened during reset by ``rst_n`` itself,
  missed setup by 0.071 ns through the reset tree. It now takes the reset
  from a register.

The clean rebuild also ended global route with 56 overflows where the middle
channel meets the slice memory's pin edge. Metal2 and Metal3 are now derated
by 0.50 and 0.40 at global route instead of 0.65 and 0.50, and the rerun had
no overflow.

vrc_core
--------

``signoff run signoff/vrc_core.toml -j 8 --record``: SIGNOFF FAIL, 28 checks
passed, ``ir`` failed. With the ``vrc_core:ir`` row now in
``signoff/pending`` the same result reads SIGNOFF OPEN.

============================== =================================================
Figure                         Value
============================== =================================================
setup slack, worst mode/corner +0.090 ns
hold slack, worst mode/corner  +0.036 ns
power at the virus workload    334.0 mW, each partition counted at 80.64 mW
static IR drop                 1.641% VDD, 1.702% VSS (limit 1.0%)
router violations, DRC         0, 0 (the partition is a black box, passed in
                               its own run)
LVS                            10 of 10 items
placed cells                   8,154 (4,779 at synthesis)
gate-level runs                22 of 22 (synthesis and final netlists, three
                               random starts and all ones)
mutants caught                 96.7% of 30, 85.0% of 20 in control logic
============================== =================================================

The first pass's gate-level failures came from the BIST engine. A run that
starts with ``rst_n`` already low gives its asynchronously reset state no
reset edge, and its clock gate was shut, so one partition's engine stayed in
a march phase with BIST_EN on every macro and the tables read constant data.
The gate is now open during reset. The main reset's clearing of the port's
main-up synchroniser is listed as a reset crossing with its reason.

The top's first whole run with the partitions' own power read an IR drop of
5.70% on VDD and 14.51% on VSS. The north and south taps sit on the 5 um
TopMetal2 ring, and the partitions' stripes stopped 7.34 um inside their
outlines, so the taps' current ran about 700 um along the ring to the
vertical arm. Every overlay strap is now carried out to its own net's ring
and, where spacing allows, to the arm's TopMetal2, and the ring sits 4 um off
the core so that pdngen keeps its TopMetal1 sides.

=================================== ========== ==========
Top grid                            VDD        VSS
=================================== ========== ==========
first pass, taps on the ring only   5.70%      14.51%
straps carried to the ring and arm  1.64%      1.70%
same, ten taps a rail (estimate)    1.09%      1.14%
=================================== ========== ==========

The remaining drop is mostly the ring itself: each north and south tap feeds
about 64 mA into it, and the sum of the ir check's segment currents along the
ring gives 6 to 7 mV within 100 um of a tap and 14 to 15 mV at 760 um. The
arm's edge rows add about 2 mV. The ten-tap row was measured on a copy of the
grid, outside the flow, and six taps a rail is the stated supply plan.
TopMetal2 straps 10 um wide read 1.39% and 1.65%. Neither change is in the
design.

The top's routed setup missed by 0.076 ns at 9 table read-back endpoints in
the first run of this pass, 0.036 ns more than the flow's own extraction
showed. The top now runs the same post-route ECO as the partition, with a
setup margin of 0.10 ns, and the miss is gone.

Project checks
--------------

``make own-checks`` on the same build folder, after both sign-off runs:

==================== ====== ======================================================================
Check                Result Figure
==================== ====== ======================================================================
verify-scan          pass   4 partition chains (389 bits) and 19 top-level chains (3,742 bits)
verify-xprop         pass   no control output unknown in 2,351 samples after reset, RTL,
                            synthesis and final netlists
verify-flat-sta      fail   does not run: 73,875 names of the top's parasitics are not found in
                            the written netlist (flat cell names that hold a '/')
verify-ir-sum        pass   all 547,664 instance and rail sums within 1.60% at the workload
verify-ir-maps       pass   four maps, committed as ``runs/ir_*_before.png``
verify-util          pass   row utilization 55.3% against 56% +- 3
verify-channels      fail   vertical arm: plain stretches up to 208.8 um, 188 slices over 50 um
verify-ring          pass   all 144 ring bits take 2 registers (limit 3), after the check
                            was taught to pass over antenna diodes
verify-clock-slew    pass   the constraints set no clock-path slew limit, so nothing is measured
verify-macro-timing  pass   func and bist, slow and fast: worst input hold +0.020 ns (fast),
                            read setup +1.591 ns (slow), 626 hold cells, 19 at macro pins
verify-ring-wires    fail   27 of 72 ring port paths over 200 um, longest wire 580.6 um
verify-bist          pass   BIST and main resets on the routed partition netlist, assertions
                            at all 32 macro ports
verify-ir-overlay    pass   with the straps and their extensions 1.64% and 1.70%, without them
                            5.72% and 5.61%
==================== ====== ======================================================================

The first run of verify-ring failed on 12 bits because it took the antenna
diodes on three partition inputs for registers; the figure above is from its
rerun with that fixed. The three failures stand in ``signoff/pending``.

Not run in this pass: the strict antenna deck on the top's GDS.
