Release run
===========

The release run rebuilt both levels from a clean clone of commit 486322a,
with an empty build folder, on 8 threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    signoff run signoff/vrc_pipe.toml --release -j 6 --out RELEASE/vrc_pipe
    signoff run signoff/vrc_core.toml --release -j 6 --out RELEASE/vrc_core

The two release runs ran side by side, each with its own output folder, on
the build that ``make signoff`` left. The clone had the locked limits beside
it, so the ``lock`` check compared them. ``make signoff`` took 82 minutes
(4,943 s), and the whole run 91 minutes (5,448 s), from 06:33 to 08:04 UTC
on 25 December 2026. The partition reached its sign-off verdict 36 minutes
after the start, and the top 66 minutes after it. For most of its first
40 minutes the run shared the machine with a 4-thread top-level trial
(*Channel trials*) and a 4-thread ``make test``. The layout pictures
(``vrc_pipe_final.png``, ``vrc_core_final.png``) were drawn from this run's
final databases by ``make images-final`` afterwards.

Commit 486322a differs from the earlier release run's commit (9e609ab, below)
in the partition floorplan only: each ring register's port cell is fixed
beside it (*Ring wire trials*).

Verdicts
--------

=========== ===================================== =====================================
Level       ``make signoff`` (--record)           ``signoff run --release``
=========== ===================================== =====================================
vrc_pipe    SIGNOFF PASS, 29 checks               SIGNOFF PASS, 30 checks
vrc_core    SIGNOFF PASS, 30 checks               SIGNOFF PASS, 31 checks
=========== ===================================== =====================================

``make signoff`` itself ended in failure, because one of the project's own
checks fails (below). ``make handoff`` wrote all 26 views with their
manifest, which is copied to ``handoff_manifest.txt``.

Figures
-------

============================== ========================== ==========================
Figure                         vrc_pipe                   vrc_core
============================== ========================== ==========================
worst setup slack              +0.131 ns                  +0.116 ns
worst hold slack               +0.048 ns                  +0.086 ns
power at the virus workload    81.27 mW                   336.67 mW
static IR drop, VDD            0.040% (0.429 mV)          0.621% (6.70 mV in u_pipe0
                                                          at (792.6, 1729.4) um)
static IR drop, VSS            0.048% (0.517 mV)          0.726% (7.84 mV at
                                                          (394.0, 1175.4) um)
IR limit at the workload       0.6%                       1.0%
cells at synthesis, placed     16,472, 25,347             4,779, 8,178
cell area, utilisation_pct     497,372 um2, 65.3%         158,727 um2
outline                        1,684,170 um2              7,641,970 um2
DRC, LVS                       clean, clean               clean, clean
coverage, lines and branches   100%, 100%                 99.4%, 98.8%
mutants, all and control       100%, 100% (90.0%, 80.0%   96.7%, 90.0%
                               by the main bench alone,
                               which binds at release)
============================== ========================== ==========================

Against the earlier release run, the partition's worst setup path is now
``tbl_read`` into ``u_back/u_classify/u_table/wen_q`` at the slow corner
(+0.131 ns, was +0.556 ns elsewhere), through a hold delay cell that the
post-route ECO put on that input (0.64 ns). Its hold is +0.048 ns at the fast
corner (was +0.075 ns). The ECO added 727 hold cells (781 before), and the
partition's cell area grew by 2,090 um2.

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
verify-flat-sta     pass     vrc_core worst setup +0.002 ns (func and bist, slow, from
                             u_pipe0's last scan flop to scan_out[1]), hold +0.048 ns
                             (fast); shift +1.567 ns; vrc_pipe +0.133 ns and +0.048 ns
verify-ir-sum       pass     0.726% at most over every partition cell and the top's own
                             cells (1.6% limit)
verify-ir-maps      pass     eight maps, before (second pass) and after, in runs/
verify-ir-taps      pass     every rail's taps within 0.005% of its power over the supply
verify-util         pass     55.9% of the partition's rows
verify-channels     fail     183 slices of 10 um over 50 um in the vertical arm
verify-ring         pass     every ring bit takes 2 registers a hop (limit 3)
verify-clock-slew   pass     no clock-path slew limit is set, so nothing is measured
verify-macro-timing pass     every macro pin met at both corners
verify-ring-wires   pass     0 of 72 over 200 um, longest 122.3 um (ring_west_out[9])
verify-bist         pass     netlist BIST and main resets with assertions at every
                             macro port
verify-ir-overlay   pass     the overlay straps move the worst drop by 0.32 mV at most
verify-gds-cells    pass     426 and 437 cells, each defined once; SRAMs equal the kit's
=================== ======== ==========================================================

The ring wires pass for the first time. The one remaining failure, the
channels, stays in signoff/pending with its cause (*Channel trials*), so the
design is not signed off.

Flat timing's worst setup, +0.002 ns, is the path from the partition's last
scan flop of a chain through the top's wire buffers to ``scan_out[1]`` in func
and bist, where no tester reads the scan outputs. It is a pass with almost no
margin: the earlier run read +0.073 ns on the same kind of path (to
scan_out[0]), and the partition's new placement and routing moved it. The
sign-off command, which times the top on the partition's views, reads
+0.116 ns on the same path, its worst.

Earlier release runs
--------------------

A release run from commit 9e609ab, two hours earlier on the same day, gave
SIGNOFF PASS on both levels under the release bars too, with 14 of 16 own
checks passing: the ring wires failed with 6 of 72 paths over 200 um
(224.5 um at most) and the channels with 187 slices. Its figures were
vrc_pipe setup +0.556 ns, hold +0.075 ns, IR 0.052%, 80.73 mW, and vrc_core
setup +0.105 ns, hold +0.097 ns, IR 0.617% VDD and 0.728% VSS, 334.5 mW, and
flat timing +0.073 ns.

A first release run from commit 08da15d gave the same layouts as that one but
failed vrc_core's ``crossings`` check::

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
