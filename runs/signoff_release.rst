Release run
===========

The release run rebuilt both levels from a clean clone of commit 9e609ab,
with an empty build folder, on 8 threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    signoff run signoff/vrc_pipe.toml --release -j 6 --out RELEASE/vrc_pipe
    signoff run signoff/vrc_core.toml --release -j 6 --out RELEASE/vrc_core

The two release runs ran side by side, each with its own output folder, on
the build that ``make signoff`` left. The clone had the locked limits beside
it, so the ``lock`` check compared them. ``make signoff`` took 98 minutes
(5,886 s), and the whole run 109 minutes (6,547 s), from 03:32 to 05:22 UTC
on 25 December 2026. The partition reached its sign-off verdict 38 minutes after the start, and the top 79 minutes after it.
For its first 23 minutes the run shared the machine with the end of the
earlier release run below.

Verdicts
--------

=========== ===================================== =====================================
Level       ``make signoff`` (--record)           ``signoff run --release``
=========== ===================================== =====================================
vrc_pipe    SIGNOFF PASS, 29 checks               SIGNOFF PASS, 30 checks
vrc_core    SIGNOFF PASS, 30 checks               SIGNOFF PASS, 31 checks
=========== ===================================== =====================================

``make signoff`` itself ended in failure, because two of the project's own
checks fail (below). ``make handoff`` wrote all 26 views with their
manifest, which is copied to ``handoff_manifest.txt``.

Figures
-------

============================== ========================== ==========================
Figure                         vrc_pipe                   vrc_core
============================== ========================== ==========================
worst setup slack              +0.556 ns                  +0.105 ns
worst hold slack               +0.075 ns                  +0.097 ns
power at the virus workload    80.73 mW                   334.52 mW
static IR drop, VDD            0.052% (0.563 mV)          0.617% (6.66 mV in u_pipe0
                                                          at (792.6, 1729.4) um)
static IR drop, VSS            0.049% (0.524 mV)          0.728% (7.86 mV at
                                                          (394.0, 1175.4) um)
IR limit at the workload       0.6%                       1.0%
cells at synthesis, placed     16,472, 25,278             4,779, 8,156
cell area, utilisation_pct     495,282 um2, 65.2%         158,176 um2
outline                        1,684,170 um2              7,641,970 um2
DRC, LVS                       clean, clean               clean, clean
coverage, lines and branches   100%, 100%                 99.4%, 98.8%
mutants, all and control       100%, 100% (90.0%, 80.0%   96.7%, 90.0%
                               by the main bench alone,
                               which binds at release)
============================== ========================== ==========================

The figures equal those of the third sign-off pass, except the top's worst
setup slack. That pass read +0.096 ns at ``scan_in[2]`` into ``u_pipe0`` in
func, a path whose setup the func and bist constraints now cut (the scan data
is unobservable there, and ``make verify-scan-data`` proves it on the
netlists). The build is the same: the flow's own sessions keep those setup
paths, and the same commit's flow at 8 threads gave the same layouts.

Own checks
----------

``make own-checks`` on the final layouts:

=================== ======== ==========================================================
Check               Result   Figure
=================== ======== ==========================================================
verify-scan         pass     19 chains shift, 3,742 bits compared
verify-scan-data    pass     every scan_in of both levels ends only at SCD pins whose
                             SCE is scan_en
verify-xprop        pass     no control output unknown in 2,351 samples after reset
verify-flat-sta     pass     vrc_core worst setup +0.073 ns (func and bist, slow), hold
                             +0.075 ns (fast); shift +1.722 ns; vrc_pipe +0.558 ns and
                             +0.075 ns
verify-ir-sum       pass     0.727% at most over every partition cell and the top's own
                             cells (1.6% limit)
verify-ir-maps      pass     eight maps, before (second pass) and after, in runs/
verify-ir-taps      pass     every rail's taps within 0.001% of its power over the supply
verify-util         pass     55.6% of the partition's rows
verify-channels     fail     187 slices of 10 um over 50 um in the vertical arm
verify-ring         pass     every ring bit takes 2 registers a hop (limit 3)
verify-clock-slew   pass     no clock-path slew limit is set, so nothing is measured
verify-macro-timing pass     every macro pin met at both corners
verify-ring-wires   fail     6 of 72 over 200 um, longest 224.5 um (ring_west_in[20])
verify-bist         pass     netlist BIST and main resets with assertions at every
                             macro port
verify-ir-overlay   pass     the overlay straps move the worst drop by 0.31 mV at most
verify-gds-cells    pass     426 and 437 cells, each defined once; SRAMs equal the kit's
=================== ======== ==========================================================

Flat timing passes for the first time on a whole run. The remaining two
failures stay in signoff/pending with their causes (*Channel trials*,
*Ring wire trials*), so the design is not signed off.

A first release run from commit 08da15d, an hour earlier, gave the same
layouts and figures but failed vrc_core's ``crossings`` check::

    fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_pipe3.scan_in[3] (clk).

Sign-off takes an input with a false path as asynchronous, so the cut made
the 16 scan inputs that enter partitions crossings of their own. Commit
9e609ab lists them as static in func and bist, with the proof as the reason.
That run had no locked limits beside it, so its ``lock`` check was not
applicable.

Not run
-------

The SRAMs are the kit's black boxes in DRC and LVS at both levels. Sign-off
does not trace scan chains or judge the scan mode's capture timing, and the
project delivers no test patterns. The bench runs of the partition bench and
the four contention runs are extra benches, which the release bars do not
count.
