First sign-off pass
===================

Both levels were taken to a routed database and a GDS, and ``signoff run`` was
started on each. Neither level is signed off. Every failing item stands in
``signoff/pending`` with its figure.

vrc_pipe
--------

``signoff run signoff/vrc_pipe.toml -j 8 --record`` on ``final.odb`` (written
08:29) gave SIGNOFF FAIL with 24 checks passed. The main figures are in
``runs/signoff.csv``.

============================== =================================================
Figure                         Value
============================== =================================================
setup slack, worst mode/corner +0.226 ns (func and bist, slow)
hold slack, worst mode/corner  +0.017 ns (fast)
clock slew at typical          78.9 ps
power at the virus workload    80.4 mW (29.7 mW in the macros)
static IR drop                 0.055% (0.60 mV), fed at the TopMetal1 pins
router violations              0
placed cells                   24,863 (16,470 at synthesis)
utilisation_pct                64.9%
============================== =================================================

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
crossings, placement, macros, grid, routing, antenna, power, ir, corners,
parasitics, slack, clocks, sdc, constrained, exceptions.

Failed:

.. code-block:: text

   fail unread_input: 11 unread inputs not listed under [[allow]] ...: in_flags[5], in_ray[0], ...
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_back/place6469/X 368.6 fF (at most 300)
   fail gds/wires: 88939 shapes of the database are missing from the GDS ...

The drc and lvs failures are of the run, not the layout: the GDS was streamed
again while the run read it. A rerun of drc and lvs on the fresh GDS was
started with an output folder of its own. On the fresh GDS drc (main and extra
rules, no marker) and lvs (12 of 12 items) both passed, so the partition's
remaining misses are structure and electrical. The unread inputs are the ray
address and last-slice flag, which the front end does not need because it
counts its own addresses. The two capacitance misses are repair buffers of the
back end.

An earlier whole run on the 07:48 database had a hold slack of -0.019 ns and
failed slack and clocks as well; the repair at global route and after
extraction closed both.

vrc_core
--------

The top was routed and streamed (``final.odb``, ``final.gds``) on the
partition's views of the 07:48 run, and its first whole run had not finished
when this record was written. Its completed checks so far:

.. code-block:: text

   PASS  structure, placement, equiv, antenna, parasitics, corners, slack (60 of 60),
         macros, bench, constrained, clocks, exceptions, sdc, routing, coverage,
         power, rtl, mutants
   FAIL  crossings    u_main_reset_sync.stage[1] (clk) to u_cfg_port.u_main_up_sync.q (cfg_clk) unlisted
   FAIL  electrical   input392/X 324.2 fF (at most 300)
   FAIL  gatesim      synth test=bist from seed 3: STATUS 4c, expected 44;
                      every final-netlist run from seed 1: pixel and table mismatches
   ERROR lvs          the partition is not yet shown clean

The gate-level failures from random start states are the most serious
finding: some state that reset does not clear reaches the outputs. They were
not diagnosed in this pass. The RTL bench passes because it starts from zeros.

Not run in this pass: the project's own checks on the final layouts (flat
timing with SPEF, IR sum and maps, final row utilization), and ``make
signoff`` from a clean checkout.
