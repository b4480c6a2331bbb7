Release 1.1 run
===============

Release 1.1 is commit 9f5cb66. It keeps release 1.0's floorplan (commit
486322a, *Release run*) and changes three things: every mode limits the
clock-path transition to 0.38 ns and both levels build their trees to it
(*Clock-path slew*), the partition's timing views carry measured, derated
checks and arcs, and the top's constraints add port margins where the
partitions are views (*Timing views*). The RTL, the bench and the test cases
are those of release 1.0.

The run rebuilt both levels from a clean clone of the commit, with an empty
build folder and the locked limits and bench beside it, on 8 threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    signoff run signoff/vrc_pipe.toml --release -j 6 --out RELEASE/vrc_pipe
    signoff run signoff/vrc_core.toml --release -j 6 --out RELEASE/vrc_core

The two release runs ran side by side on the build that ``make signoff``
left. The run started at 11:46 UTC on 25 December 2026 and had the machine to
itself. The partition reached its sign-off verdict 47 minutes after the start
and the top 95 minutes after it. ``make signoff`` took 108 minutes (6,496 s), and the
whole run 118 minutes (7,091 s), to 13:44 UTC. The top's detailed route took 20 minutes (17 in release
1.0). No before copy of the IR runs was kept in the clean build, so the IR
check drew the after maps only, and the before maps in runs/ stay those of
the second pass.

Verdicts
--------

=========== ===================================== =====================================
Level       ``make signoff`` (--record)           ``signoff run --release``
=========== ===================================== =====================================
vrc_pipe    SIGNOFF PASS, 29 checks               SIGNOFF PASS, 30 checks
vrc_core    SIGNOFF PASS, 30 checks               SIGNOFF PASS, 31 checks
=========== ===================================== =====================================

``make signoff`` itself ended in failure, because one of the project's own
checks fails (below). ``make handoff`` wrote all 26 views, and its manifest is
copied to ``handoff_manifest.txt``.

Figures
-------

============================== ========================== ==========================
Figure                         vrc_pipe                   vrc_core
============================== ========================== ==========================
worst setup slack              +0.528 ns                  +0.207 ns
worst hold slack               +0.066 ns                  +0.056 ns
power at the virus workload    81.26 mW                   336.85 mW
static IR drop, VDD            0.052% (0.564 mV)          0.621% (6.70 mV in u_pipe0
                                                          at (792.6, 1729.4) um)
static IR drop, VSS            0.048% (0.518 mV)          0.726% (7.84 mV at
                                                          (394.0, 1175.4) um)
IR limit at the workload       0.6%                       1.0%
cells at synthesis, placed     16,472, 25,238             4,779, 8,323
cell area, utilisation_pct     495,836 um2, 65.2%         161,015 um2
clock-pin slew at typical      84.9 ps                    63.8 ps
outline                        1,684,170 um2              7,641,970 um2
DRC, LVS                       clean, clean               clean, clean
coverage, lines and branches   100%, 100%                 99.4%, 98.8%
mutants, all and control       100%, 100% (90.0%, 80.0%   96.7%, 90.0%
                               by the main bench alone,
                               which binds at release)
============================== ========================== ==========================

Against release 1.0, the partition's setup slack rose from +0.131 to
+0.528 ns. Its worst path is now the BIST address register into the
blue-alpha accumulator's BIST data register. The tree stage upsized the four
SRAM clock drivers and put five repeaters on clock nets. The top's worst
setup path is a partition's scan output to ``scan_out[4]`` (+0.207 ns, was
+0.116 ns to ``scan_out[1]`` on the old views), and its worst hold is
``pix_ready`` into the pixel collection (+0.056 ns).

Own checks
----------

``make own-checks`` on the final layouts:

========================= ======== ==========================================================
Check                     Result   Figure
========================= ======== ==========================================================
verify-scan               pass     19 chains shift
verify-scan-data          pass     every scan_in of both levels ends only at SCD pins whose
                                   SCE is scan_en
verify-xprop              pass     no control output unknown in 2,351 samples after reset
verify-flat-sta           pass     vrc_core worst setup +0.311 ns (func and bist, slow, at
                                   scan_out[4]), hold +0.066 ns (fast), shift +1.712 ns;
                                   vrc_pipe +0.528 ns and +0.066 ns
verify-ir-sum             pass     0.726% at most over every partition cell and the top's own
                                   cells (1.6% limit)
verify-ir-maps            pass     four after maps, marked at sign-off's worst point
verify-ir-taps            pass     every rail's taps within 1.0% of its power over the supply
verify-util               pass     55.7% of the partition's rows
verify-channels           fail     180 slices of 10 um over 50 um in the vertical arm
verify-ring               pass     every ring bit takes 2 registers a hop (limit 3)
verify-clock-slew         pass     0.304 ns at slow and 0.198 ns at fast against 0.38 ns, in
                                   12 mode and corner runs
verify-clock-slew-refuses pass     the slew check refused all 3 bad constraint folders
verify-macro-timing       pass     every macro pin met in func and bist at both corners
verify-ring-wires         pass     0 of 72 over 200 um, longest 120.7 um (ring_west_out)
verify-bist               pass     netlist BIST and main resets with assertions at every
                                   macro port
verify-ir-overlay         pass     the overlay straps move the worst drop by 0.32 mV at most
verify-gds-cells          pass     426 and 437 cells, each defined once; SRAMs equal the kit's
========================= ======== ==========================================================

The channels stay the one failure, in signoff/pending with their cause
(*Channel trials*), so the design is not signed off. Flat timing now reads
more slack than sign-off on the worst boundary paths of every mode, where
release 1.0 read +0.002 ns flat against +0.116 ns in sign-off.
