Release 1.2 run
===============

Release 1.2 narrows the top's vertical arm from 240 um to 112.32 um, so that
no plain channel between the partitions is wider than the specification's
50 um. The partition's table, BIST and scan pins moved to its south edge, the
register port's read-back is merged on each side of the vertical arm, and the
frame registers moved beside the sequencer (*vrc_core volume ray-casting
core*, sections *Top level*, *Pin band*, *Units along the cross* and *Cuts
across the arms*). The trials that sized the arm are in *Channel trials*,
section *Release 1.2 arrangement*. The reference model, the locked bench and
the test cases are unchanged.

Each run rebuilt both levels from a clean clone of its commit, with an empty
build folder and the locked limits and bench beside it, on 8 threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    signoff run signoff/vrc_pipe.toml --release -j 6 --out RELEASE/vrc_pipe
    signoff run signoff/vrc_core.toml --release -j 6 --out RELEASE/vrc_core

First run
---------

The first run, at commit 0cf30f6, started at 15:20 UTC on 25 December 2026.
``make signoff`` took 78 minutes (4,709 s) and the whole run 87 minutes. Both
levels failed sign-off:

=========== ============================================================================
Level       Failed checks
=========== ============================================================================
vrc_pipe    electrical: slew 0.685 ns at the reflectance map's ``A_ADDR[1]`` (limit
            0.595 ns), and at ``A_ADDR[0]`` and ``A_ADDR[2]``
vrc_core    slack: setup -0.246 ns, ``u_cfg_port/access_addr[0]`` to
            ``u_cfg_port/return_data_q[8]``
            electrical: fanout 17 at ``u_return_east/eco_split_402131``
            routing: 4 shorts, VSS and VDD to the partitions' Metal1 obstruction
            ir: 3.99% VDD (43.1 mV at ``clkload54``, (50.0, 1126.8) um), 5.09% VSS
            levels: the partition failed
=========== ============================================================================

``make verify-channels`` passed on this run's final top, the first time in
any release: no slice of 10 um holds more than 50 um without top logic, the
widest plain stretch in the vertical arm being 39.8 um. The flat timing check
failed on the same setup path, and the IR sum on the top's drop. Every other
own check passed.

Causes and fixes, each in its own commit:

- The partition's global route put a hold delay cell 365 um from the
  reflectance map's address pins. The ECO found the slew but took the SRAM
  for a partition, whose pins it leaves alone. It now skips only partition
  pins and buffers a net whose one load is an SRAM pin beside its driver.
  Rerun on the first run's routed partition, the ECO left no slew violation.
- With the table pins on its south edge, the partition's abstract blocked
  Metal1 down to its outline, where the top's edge rails of the horizontal arm
  lie. Metal1, which holds no pin, is now bounded by the block's own rails.
- Those edge rails could not be fed at all: the top's TopMetal1 straps stay
  3.28 um clear of a partition and no via stack can land on the outline. Under
  the register port's cells the rails dropped 43 mV and 55 mV from the
  vertical arm. The two edge rows of the horizontal arm are now empty, and
  strap pairs cross the arm every 120 um outside 260 um of the vertical arm.
- The frame register read runs from the port to the frame registers and back
  through both returns in one cycle, and its last leg ran 500 um back to the
  port. The port's return registers are now placed with the west return.
- The ECO gave a buffer 17 of a partition pin's 33 loads. Each ECO buffer now
  takes at most 8, and the tree stage buffers a partition output with more
  loads than that.

A trial of the top with these fixes on the first run's partition (its final
database, with views written by the new abstract code) then failed hold by
0.011 ns at a ``cfg_clk`` scan path after the ECO's reroute, shift setup by
0.416 ns from ``rst_n`` to ``u_pipe1/rst_n``, nine buffers deep on the reset
tree, fanout 9 at two ``cfg_clk`` tree buffers, and VDD drop 1.008% at a clock
buffer in the east arm, which had no strap. The ECO now repairs hold to
0.06 ns, the partitions' reset pins get a buffer of their own on the
synchronizer, the top splits clock nets over a fanout of 8, and the straps
cross the east arm too. The last trial read, in sign-off's slack,
electrical, routing and ir checks, setup +0.065 ns, hold +0.053 ns, IR 0.32%
VDD and 0.35% VSS, with every electrical and routing item passing.

Second run
----------

The second run, at commit 4763917, started at 17:35 UTC. The top passed every
check that failed in the first run but one: setup missed by 0.145 ns on the
same frame register read, now from ``access_addr[6]``. The top's global
route repaired the path to +0.378 ns, its detailed route read -0.545 ns, and
the ECO's repair to its 0.1 ns margin lost 0.2 ns again in its own reroute.
IR, routing and electrical passed. The partition failed electrical on one
driver, ``place6370``, at 310.3 fF against 300 fF: the ECO had put its far
load behind a buffer at that load, which left the driver its whole wire.

The fixes: each ECO buffer now goes halfway to its loads, the top repairs
setup with 0.4 ns of margin after the tree and 0.3 ns in the ECO, and the
partition's ECO repairs setup to 0.2 ns. The partition's ECO rerun on the
second run's routed partition with the halfway buffers passed every
electrical item and read -0.096 ns on a compositor path, which its repair to
0.05 ns had met before the reroute. A third run at 36e717c was stopped to
add the margins.

Third run
---------

The third run, at commit bc3c6d9, started at 18:31 UTC and had the
machine to itself from 18:50, after the second run's last checks were
stopped. ``make signoff`` took 73 minutes (4,374 s) and the whole run 80
minutes (4,823 s), to 19:51 UTC. The partition reached its sign-off verdict
37 minutes after the start and the top 54 minutes after it. ``make handoff``
wrote all 26 views, and its manifest is copied to ``handoff_manifest.txt``.
The IR check drew the after maps only, so the before maps in runs/ stay
those of the second sign-off pass (*Second sign-off pass*).

=========== ===================================== =====================================
Level       ``make signoff`` (--record)           ``signoff run --release``
=========== ===================================== =====================================
vrc_pipe    SIGNOFF FAIL, 28 passed, slack failed SIGNOFF FAIL, 29 passed, slack failed
vrc_core    SIGNOFF FAIL, 29 passed, levels       SIGNOFF FAIL, 30 passed, levels
            failed (the partition)                failed (the partition)
=========== ===================================== =====================================

The top passed every check of its own: timing in every mode and corner,
electrical, routing, IR, DRC, LVS, crossings and the rest. Its only failure
is the ``levels`` check, which fails because the partition does. The
partition failed setup on one path in func and bist at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.095771 ns (at least 0),
      u_back/u_composite/share_s8[0]$_DFF_P_/Q to
      u_back/u_composite/opacity_s9[12]$_DFF_P_/D; 1 of 9351 endpoints miss

The path read +0.442 ns on the routed partition before the ECO and -0.055 ns
in the flow's own extraction after it. Its cells are the synthesis netlist's
and placement's (a ``buf_1`` driving 162 fF, an ``a21oi_1`` 87 fF and an
``xor2_1`` 84 fF), so the ECO changed its wires, not its cells, and the
ECO's repair, which sees no wire on the nets that it creates, read no
violation. Rerunning the ECO on this routed partition with the split buffers
halfway only for drivers over their capacitance gave the same -0.095771 ns,
and the second run's ECO, with every buffer at its loads, gave +0.060 ns but
left ``place6370`` at 310.3 fF. The partition was not signed off, and
neither was the top. The cause was found afterwards: the ECO's search set
one limit of 0.27 pF (the smallest cells' 0.3 pF less the 10% margin) on
every pin, so it split 84 nets whose drivers, mostly ``buf_4`` and ``buf_8``,
were within their own limits of 0.6 to 2.4 pF. Extracted again, four of the
path's nets had gained load in that reroute, in the flow's own timing: the
``buf_1`` from 145 to 161 fF, the first ``a21oi_1`` from 81 to 87 fF, one
``nand2_1`` from 23 to 34 fF and the ``xor2_1`` from 69 to 83 fF. The
fix is in *Fourth run*.

Third run's figures
~~~~~~~~~~~~~~~~~~~

============================== ========================== ==========================
Figure                         vrc_pipe                   vrc_core
============================== ========================== ==========================
worst setup slack              -0.096 ns                  +0.179 ns
worst hold slack               +0.070 ns                  +0.036 ns
power at the virus workload    81.00 mW                   335.04 mW
static IR drop, VDD            0.038% (0.405 mV)          0.832% (8.99 mV at
                                                          (1543.2, 1488.9) um)
static IR drop, VSS            0.045% (0.491 mV)          0.790% (8.53 mV at
                                                          (1444.1, 1168.0) um)
IR limit at the workload       0.6%                       1.0%
cells at synthesis, placed     16,472, 25,501             4,641, 7,849
cell area, utilisation_pct     497,710 um2, 65.4%         149,069 um2
outline                        1,684,170 um2              7,348,048 um2
DRC, LVS                       clean, clean               clean, clean
coverage, lines and branches   100%, 100%                 99.4%, 98.8%
mutants, all and control       90.0%, 80.0% (main bench)  96.7%, 90.0%
============================== ========================== ==========================

Against release 1.1 the die is 0.294 mm2 smaller, the top's setup slack
fell from +0.207 to +0.179 ns, now on the frame register read, and its IR
drop rose from 0.621% and 0.726% to 0.832% and 0.790%, at cells in the arms
away from the strap pairs.

Third run's own checks
~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` on the third run's final layouts:

========================= ======== ==========================================================
Check                     Result   Figure
========================= ======== ==========================================================
verify-scan               pass     19 chains shift
verify-scan-data          pass     every scan_in of both levels ends only at SCD pins whose
                                   SCE is scan_en
verify-xprop              pass     no control output unknown in 2,351 samples after reset
verify-flat-sta           fail     setup -0.096 ns in func and bist at slow, the partition's
                                   compositor path on both levels; the top's boundary paths
                                   +0.247 ns setup and +0.099 ns hold, shift +1.507 ns
verify-ir-sum             pass     every instance and rail sum within 1.6%
verify-ir-maps            pass     four after maps, marked at sign-off's worst point
verify-ir-taps            pass     every rail's taps within 1.0% of its power over the supply
verify-util               pass     55.9% of the partition's rows
verify-channels           pass     no slice of 10 um over 50 um; widest plain stretch 32.2 um
                                   in the vertical arm, 49.1 um across the horizontal arm
verify-ring               pass     every ring bit takes 2 registers a hop (limit 3)
verify-clock-slew         pass     0.349 ns at slow and 0.236 ns at fast against 0.38 ns;
                                   flop clock pins 0.135 and 0.064 ns
verify-clock-slew-refuses pass     the slew check refused all 3 bad constraint folders
verify-macro-timing       pass     every macro pin met in func and bist at both corners
verify-ring-wires         pass     every ring port path within 200 um, longest 113.5 um
verify-bist               pass     netlist BIST and main resets with assertions at every
                                   macro port
verify-ir-overlay         pass     both databases measured on both rails
verify-gds-cells          pass     every cell of both GDS files defined once
verify-top-views          fail     the 16 partition scan outputs read up to 0.043 ns early
                                   (slow corner); every other port within 0.005 ns
verify-top-views-refuses  pass     the view check refused all 3 bad view folders
========================= ======== ==========================================================

The two failures stand in signoff/pending with their figures and causes.

Fourth run
----------

The fourth run, at commit f44cc16, started at 20:39 UTC and carried two
changes:

- The ECO's search reads each pin's own slew and capacitance limit, less the
  10% margin, and finds pins through the timer, since the database escapes
  the brackets of bus registers' names and its search by name had skipped
  those pins without a word. On the third run's routed partition it split 13
  nets in place of 84, and the compositor path kept +0.416 ns in the flow's
  extraction after the ECO. The partition's ECO also writes its parasitics,
  and a second round (``5_eco2``) repairs setup by sizing only on them.
- The top's Liberty model is measured on the flat design, every partition
  read as its own netlist with its own parasitics. On the third run's
  layouts ``make verify-top-views`` then passed at every port and corner, the
  worst late arc +0.003 ns against the 0.005 ns tolerance.

The partition gave SIGNOFF PASS 34 minutes after the start, with setup
+0.379 ns and hold +0.079 ns, and SIGNOFF PASS under ``--release``. Its second ECO round found nothing to
repair. The top's ECO stopped 39 minutes after the start: its setup repair
ended with RSZ-0074, since the resizer could not rebuild the global route of
``u_pix_collect/net606`` (found route to 1 pins, expected 4), a net that
its own earlier moves had changed. Run again in the same session, it stopped
at once on the same net, even with the net set ``dont_touch``. The ECO now
keeps the moves made up to such a stop and goes on, and the top gets the
partition's sizing round too. A trial of that on this run's routed top first
left 31 nets unrouted: the router's incremental callbacks remove the wires
of resized cells' nets themselves, so the ECO's test for an unchanged
layout, no wire left to remove, was wrong. It now tests for touched nets.
The trial then read, in sign-off's slack, electrical and routing checks,
setup +0.257 ns and hold +0.062 ns, with every item passing.

Fifth run
---------

The fifth run, at commit 14d1f8f, started at 21:55 UTC on 25 December
2026. ``make signoff`` took 68 minutes (4,105 s) and the whole run 76
minutes (4,535 s), to 23:10 UTC. The partition reached its sign-off verdict
31 minutes after the start and the top 50 minutes after it. ``make
handoff`` found all 26
views built by ``make signoff``, and its manifest is copied to
``handoff_manifest.txt``. The IR check drew the after maps only, so the
before maps in runs/ stay those of the second sign-off pass (*Second sign-off
pass*).

=========== ===================================== =====================================
Level       ``make signoff`` (--record)           ``signoff run --release``
=========== ===================================== =====================================
vrc_pipe    SIGNOFF PASS, 29 passed               SIGNOFF PASS, 30 passed
vrc_core    SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
=========== ===================================== =====================================

The partition's layout is the fourth run's: every stage up to its sign-off
read the same figures. The top's ECO stopped its first round on RSZ-0074 at
``u_pix_collect/net606`` as in the trial, kept 11 resized cells, and rerouted
31 nets. The flow's setup went from -0.708 ns before the ECO to +0.160 ns on
the first round's extraction, and the sizing round took it to +0.296 ns.

Fifth run's figures
~~~~~~~~~~~~~~~~~~~

============================== ========================== ==========================
Figure                         vrc_pipe                   vrc_core
============================== ========================== ==========================
worst setup slack              +0.379 ns                  +0.257 ns
worst hold slack               +0.079 ns                  +0.062 ns
power at the virus workload    80.82 mW                   334.30 mW
static IR drop, VDD            0.037% (0.403 mV)          0.821% (8.87 mV at
                                                          (1543.2, 1488.9) um)
static IR drop, VSS            0.045% (0.485 mV)          0.786% (8.49 mV at
                                                          (1444.1, 1168.0) um)
IR limit at the workload       0.6%                       1.0%
cells at synthesis, placed     16,472, 25,238             4,641, 7,796
cell area, utilisation_pct     495,632 um2, 65.2%         148,534 um2
outline                        1,684,170 um2              7,348,048 um2
DRC, LVS                       clean, clean               clean, clean
coverage, lines and branches   100%, 100%                 99.4%, 98.8%
mutants, all and control       90.0%, 80.0% (main bench)  96.7%, 90.0%
============================== ========================== ==========================

Against release 1.1 the die is 0.294 mm2 smaller, the top's setup slack
rose from +0.207 to +0.257 ns, and its IR drop rose from 0.621% and 0.726% to
0.821% and 0.786%, at cells in the arms away from the strap pairs.

Fifth run's own checks
~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` on the fifth run's final layouts passed all 19 checks:

========================= ======== ==========================================================
Check                     Result   Figure
========================= ======== ==========================================================
verify-scan               pass     19 chains shift, 3,899 bits compared
verify-scan-data          pass     every scan_in of both levels ends only at SCD pins whose
                                   SCE is scan_en
verify-xprop              pass     no control output unknown in 2,351 samples after reset
verify-flat-sta           pass     setup and hold met on both levels in every mode at both
                                   corners; the top +0.164 ns setup (func and bist, slow,
                                   at ``scan_out[11]``) and +0.062 ns hold, shift +1.432 ns
verify-ir-sum             pass     every instance and rail sum within 1.6%
verify-ir-maps            pass     four after maps, marked at sign-off's worst point
verify-ir-taps            pass     every rail's taps within 1.0% of its power over the supply
verify-util               pass     55.7% of the partition's rows
verify-channels           pass     no slice of 10 um over 50 um; widest plain stretch 32.2 um
                                   in the vertical arm, 49.1 um across the horizontal arm
verify-ring               pass     every ring bit takes 2 registers a hop (limit 3)
verify-clock-slew         pass     0.289 ns at slow and 0.187 ns at fast against 0.38 ns;
                                   flop clock pins 0.132 and 0.062 ns
verify-clock-slew-refuses pass     the slew check refused all 3 bad constraint folders
verify-macro-timing       pass     every macro pin met in func and bist at both corners
verify-ring-wires         pass     every ring port path within 200 um, longest 113.5 um
verify-bist               pass     netlist BIST and main resets with assertions at every
                                   macro port
verify-ir-overlay         pass     both databases measured on both rails
verify-gds-cells          pass     every cell of both GDS files defined once
verify-top-views          pass     every view within 0.005 ns of flat timing at every port and
                                   corner
verify-top-views-refuses  pass     the view check refused all 3 bad view folders
========================= ======== ==========================================================

Sign-off on the views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's worst flat setup path, +0.164 ns at the slow corner, runs from
``u_pipe2``'s last flop on its ``scan_out[3]`` chain
(``u_gradient/line_beam[0][447]``) to the top's ``scan_out[11]``. Sign-off, which
times the partitions as their views, reads +0.340 ns on the same port, 0.176
ns more. Of that, 0.037 ns is the arrival (6.242 against 6.279 ns), the
partition view's lumped-load arc at its scan output, and 0.139 ns is the
required time. The port budgets count back from the register nearest the
mean clock arrival. With the partitions as views that mean counts only the
top's 1,144 registers, and flat timing counts all 18,932. Measured in flat
sessions on this run's layouts, the top's mean is 2.934 ns against 2.724 ns
for all registers at the slow corner (0.211 ns later), and 1.239 against
1.181 ns at the fast corner (0.058 ns later). The constraints tighten every
clk port budget with views by 0.08 ns, which release 1.1's trees set (0.08 ns
later at slow, 0.03 ns earlier at fast). The top's new trees, with the
sequencer north of the centre, moved its registers' mean, and *vrc_core
volume ray-casting core*, section *Timing views*, requires the margin to be
measured again when a tree changes. So the target that sign-off on the views
reads no more slack than flat timing is not met at the clk ports: by
0.176 ns at ``scan_out[11]``, with flat timing itself met by +0.164 ns. The
other ports were not compared one by one.
verify-flat-sta checks that flat timing is met, and no own check compared
the two figures port by port. ``make verify-views-flat`` now does (*Sixth run*
below); run by hand on this run's layouts it failed, with 360
values over its 0.005 ns tolerance, the worst 0.170 ns at ``scan_out[11]``
in setup and 0.115 ns at ``scan_in[15]`` in hold, both at the slow corner,
and none at the fast corner.

Sixth run
---------

The sixth run, at commit 7ee6a58, adds one change to the fifth run's
commit: the top's constraints, where the partitions are views, tighten every
clk port budget by 0.22 ns in place of 0.08 ns, the fifth run's measured
0.211 ns rounded up. The run started at 23:15 UTC on 25 December 2026.
``make signoff`` took 78 minutes (4,684 s), to 00:34 UTC on 26 December,
and the whole run 87 minutes (5,222 s), to 00:43 UTC.
The partition reached its sign-off verdict 34 minutes after the start and
the top 56 minutes after it. Other sessions (a CI run on 8 threads,
and checks of 1 to 4 threads on the fifth run's layouts) shared the machine
for part of it.
``make handoff`` found all 26 views built by ``make signoff``, and its
manifest is copied to ``handoff_manifest.txt``. The IR check drew the after
maps only, so the before maps in runs/ stay those of the second sign-off
pass (*Second sign-off pass*).

=========== ===================================== =====================================
Level       ``make signoff`` (--record)           ``signoff run --release``
=========== ===================================== =====================================
vrc_pipe    SIGNOFF PASS, 29 passed               SIGNOFF PASS, 30 passed
vrc_core    SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
=========== ===================================== =====================================

The partition's layout is the fifth run's, since its constraints did not
change. The top's ECO took the flow's setup from -0.850 ns before it to
+0.240 ns on its first round's extraction, without a resizer stop this time,
and the sizing round left +0.202 ns.

Sixth run's figures
~~~~~~~~~~~~~~~~~~~

============================== ========================== ==========================
Figure                         vrc_pipe                   vrc_core
============================== ========================== ==========================
worst setup slack              +0.379 ns                  +0.162 ns
worst hold slack               +0.079 ns                  +0.056 ns
power at the virus workload    80.82 mW                   334.39 mW
static IR drop, VDD            0.037% (0.403 mV)          0.826% (8.92 mV at
                                                          (1543.2, 1488.9) um)
static IR drop, VSS            0.045% (0.485 mV)          0.830% (8.96 mV at
                                                          (1434.7, 1167.8) um)
IR limit at the workload       0.6%                       1.0%
cells at synthesis, placed     16,472, 25,238             4,641, 7,868
cell area, utilisation_pct     495,632 um2, 65.2%         149,577 um2
outline                        1,684,170 um2              7,348,048 um2
DRC, LVS                       clean, clean               clean, clean
coverage, lines and branches   100%, 100%                 99.4%, 98.8%
mutants, all and control       90.0%, 80.0% (main bench)  96.7%, 90.0%
============================== ========================== ==========================

Against release 1.1 the die is 0.294 mm2 smaller, the top's setup slack
fell from +0.207 to +0.162 ns, and its IR drop rose from 0.621% and 0.726% to
0.826% and 0.830%, at cells in the arms away from the strap pairs.

Sixth run's own checks
~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` on the final layouts passed all 19 checks:

========================= ======== ==========================================================
Check                     Result   Figure
========================= ======== ==========================================================
verify-scan               pass     19 chains shift
verify-scan-data          pass     every scan_in of both levels ends only at SCD pins whose
                                   SCE is scan_en
verify-xprop              pass     no control output unknown in 2,351 samples after reset
verify-flat-sta           pass     setup and hold met on both levels in every mode at both
                                   corners; the top +0.162 ns setup (func and bist, slow)
                                   and +0.062 ns hold, its boundary paths +0.375 ns and
                                   +0.095 ns, shift +1.281 ns
verify-ir-sum             pass     every instance and rail sum within 1.6%
verify-ir-maps            pass     four after maps, marked at sign-off's worst point
verify-ir-taps            pass     every rail's taps within 1.0% of its power over the supply
verify-util               pass     55.7% of the partition's rows
verify-channels           pass     no slice of 10 um over 50 um; widest plain stretch 32.2 um
                                   in the vertical arm, 49.1 um across the horizontal arm
verify-ring               pass     every ring bit takes 2 registers a hop (limit 3)
verify-clock-slew         pass     0.289 ns at slow and 0.187 ns at fast against 0.38 ns;
                                   flop clock pins 0.132 and 0.062 ns
verify-clock-slew-refuses pass     the slew check refused all 3 bad constraint folders
verify-macro-timing       pass     every macro pin met in func and bist at both corners
verify-ring-wires         pass     every ring port path within 200 um, longest 113.5 um
verify-bist               pass     netlist BIST and main resets with assertions at every
                                   macro port
verify-ir-overlay         pass     both databases measured on both rails
verify-gds-cells          pass     every cell of both GDS files defined once
verify-top-views          pass     every view within 0.005 ns of flat timing at every port and
                                   corner
verify-top-views-refuses  pass     the view check refused all 3 bad view folders
========================= ======== ==========================================================

Sixth run's views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make verify-views-flat`` was written after this run started, and is not
in its ``make own-checks``. It was run by hand on this run's sign-off
outputs and partition views, with the constraints of 7ee6a58, and fails:

====== ====== ==== ======== ======== ============== ========= =========
Mode   Corner Kind Compared Excess   Port           Views ns  Flat ns
====== ====== ==== ======== ======== ============== ========= =========
func   slow   max  184      +0.055   scan_out[11]   +0.431    +0.375
func   slow   min  201      0.000    cfg_addr[10]   +0.297    +0.297
func   fast   max  184      0.000    cfg_addr[4]    +11.494   +11.494
func   fast   min  201      0.000    cfg_addr[10]   +0.085    +0.085
====== ====== ==== ======== ======== ============== ========= =========

Shift and bist give the same worst excess. 156 values are over the 0.005 ns
tolerance, all setup at the slow corner. Two causes add up:

- On this run's trees the top's mean clock arrival is 0.237 ns later than
  the mean over all registers at the slow corner (0.069 ns at the fast
  one), measured in flat sessions as before. The tree moved again with the
  new constraints, so the 0.22 ns leaves 0.017 ns: every clk output, such as
  ``pix_data``, reads about that much more slack through the views.
- The partition views' late clock-to-output arcs take the top's wire as a
  lumped load and read the 16 scan outputs up to 0.038 ns early, as the top's
  own views did before they were measured on the flat design.

The fifth run's layouts, with 0.08 ns, read 0.170 ns at ``scan_out[11]`` and
0.115 ns in hold at ``scan_in[15]`` (*Fifth run*). Flat timing itself is
met on both runs. *Measured partition arcs* in ``runs/timing_views.rst``
gives the trials on this run's layouts that set the next run's views and
margin.

Release 1.2 run
---------------

Release 1.2 is commit e374eef. It adds two changes to the sixth run's
commit:

- The partition views measure every clock-to-output table against the
  clock transition and the load outside the port, and the top's clk port
  budgets with views are tightened by 0.30 ns in place of 0.22 ns (0e930f8).
  *Measured partition arcs* in ``runs/timing_views.rst`` gives the trials
  on the sixth run's layouts that chose both.
- The SRAM models count the reads and writes of every word in each BIST
  session, and stop a run when a session that no reset cut leaves them
  unequal (e374eef). This catches the ``vrc_bist`` mutant that survived the
  top's draw (doc/plan.rst, *Known mutant survivors*).

The run started at 01:31 UTC on 26 December 2026. ``make signoff`` took
81 minutes (4,867 s), to 02:52 UTC, and the whole run 89 minutes
(5,321 s), to 03:00 UTC. The partition reached its sign-off verdict 35
minutes after the start and the top 59 minutes after it. No other run
shared the machine. ``make handoff`` found all 26 views built by ``make
signoff``, and its manifest is copied to ``handoff_manifest.txt``.

=========== ===================================== =====================================
Level       ``make signoff`` (--record)           ``signoff run --release``
=========== ===================================== =====================================
vrc_pipe    SIGNOFF PASS, 29 passed               SIGNOFF PASS, 30 passed
vrc_core    SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
=========== ===================================== =====================================

The partition's RTL, constraints and flow did not change, so its layout and
figures are the sixth run's. The top's flow read +0.331 ns of setup at
global route, and the detailed route left -0.974 ns on the frame register
read. The ECO's first round took it to +0.110 ns on its extraction, and the
sizing round to +0.253 ns.

Figures
~~~~~~~

============================== ========================== ==========================
Figure                         vrc_pipe                   vrc_core
============================== ========================== ==========================
worst setup slack              +0.379 ns                  +0.213 ns
worst hold slack               +0.079 ns                  +0.060 ns
power at the virus workload    80.82 mW                   334.33 mW
static IR drop, VDD            0.037% (0.403 mV)          0.815% (8.80 mV at
                                                          (1433.0, 1171.3) um)
static IR drop, VSS            0.045% (0.485 mV)          0.782% (8.45 mV at
                                                          (1444.1, 1168.0) um)
IR limit at the workload       0.6%                       1.0%
cells at synthesis, placed     16,472, 25,238             4,641, 7,867
cell area, utilisation_pct     495,632 um2, 65.2%         149,548 um2
outline                        1,684,170 um2              7,348,048 um2
DRC, LVS                       clean, clean               clean, clean
coverage, lines and branches   100%, 100%                 99.4%, 98.8%
mutants, all and control       90.0%, 80.0% (main bench)  100%, 90.0%
============================== ========================== ==========================

Against the sixth run the top's setup slack rose from +0.162 to +0.213 ns
and its hold slack from +0.056 to +0.060 ns. The worst setup path is still
the frame register read (``u_cfg_port/access_addr[5]`` to
``return_data_q[6]``). The worst hold path is the ``pix_data[22]`` output at
the fast corner, where the margin on the output's hold budget reads 0.318 ns
less slack than flat timing (+0.063 ns at the top's worst flat hold path).

Own checks
~~~~~~~~~~

``make own-checks`` on the final layouts passed all 20 checks:

========================= ======== ==========================================================
Check                     Result   Figure
========================= ======== ==========================================================
verify-scan               pass     19 chains shift
verify-scan-data          pass     every scan_in of both levels ends only at SCD pins whose
                                   SCE is scan_en
verify-xprop              pass     no control output unknown in 2,351 samples after reset
verify-flat-sta           pass     setup and hold met on both levels in every mode at both
                                   corners; the top +0.213 ns setup (func and bist, slow)
                                   and +0.063 ns hold, its boundary paths +0.571 ns and
                                   +0.131 ns, shift +1.179 ns
verify-ir-sum             pass     every instance and rail sum within 1.6%
verify-ir-maps            pass     four after maps, marked at sign-off's worst point
verify-ir-taps            pass     every rail's taps within 1.0% of its power over the supply
verify-util               pass     55.7% of the partition's rows
verify-channels           pass     no slice of 10 um over 50 um; widest plain stretch 32.2 um
                                   in the vertical arm, 49.1 um across the horizontal arm
verify-ring               pass     every ring bit takes 2 registers a hop (limit 3)
verify-clock-slew         pass     0.289 ns at slow and 0.187 ns at fast against 0.38 ns;
                                   flop clock pins 0.132 and 0.062 ns
verify-clock-slew-refuses pass     the slew check refused all 3 bad constraint folders
verify-macro-timing       pass     every macro pin met in func and bist at both corners
verify-ring-wires         pass     every ring port path within 200 um, longest 113.5 um
verify-bist               pass     netlist BIST and main resets with assertions at every
                                   macro port
verify-ir-overlay         pass     both databases measured on both rails
verify-gds-cells          pass     every cell of both GDS files defined once
verify-top-views          pass     every view within 0.005 ns of flat timing at every port and
                                   corner
verify-top-views-refuses  pass     the view check refused all 3 bad view folders
verify-views-flat         pass     no port reads more than 0.005 ns more slack through the
                                   partition views than flat, in any mode at either corner
========================= ======== ==========================================================

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The clk ports now read less slack through the views than flat, by the
margin less the move of the top registers' mean clock arrival. In func at
the slow corner:

================================ ================= =================
Ports                            Setup, views-flat Hold, views-flat
================================ ================= =================
``pix_data``, ``pix_valid``,     -0.165 ns         -0.422 ns
``vox_ready``
``vox_data``, ``vox_valid``,     -0.435 ns         -0.178 ns
``pix_ready``
``scan_out[0]`` to ``[17]``      -0.187 ns at most -0.476 ns at most
register port, resets            0.000 ns          0.000 ns
================================ ================= =================

At the fast corner the clk outputs read 0.280 ns less setup slack. So on
this layout the top registers' mean lies about 0.135 ns after the mean over
all registers at the slow corner (the 0.30 ns margin less 0.165 ns) and
0.020 ns at the fast one, where the sixth run's trees gave 0.237 and
0.069 ns. The mean moved by 0.10 ns between two runs of the same floorplan.
The scan outputs read within 0.022 ns of the other clk outputs (-0.187
against -0.165 ns), where the sixth run's shifted partition arcs read them up
to 0.038 ns early.
