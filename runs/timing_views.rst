Timing views
============

Sign-off of the release run (486322a) read +0.116 ns from u_pipe0's last scan
flop to scan_out[1] in func and bist at the slow corner, and flat timing
(``make verify-flat-sta``) read +0.002 ns on the same path. In shift at the
slow corner sign-off read +2.106 ns and flat timing +1.567 ns. The release
run's partition database, top database and sign-off parasitics were timed
again in short OpenSTA sessions, the top with the partition's Liberty views
and flat with every partition's netlist and parasitics, and the worst slack
through every partition pin was compared.

Cause
-----

The scan_out[1] path, stage by stage at the slow corner::

    stage                               view      flat
    clk to u_pipe0/clk                  0.722     0.722
    u_pipe0/clk to the partition pin    3.646     3.676    (view: 3.473 times 1.05)
    partition pin to scan_out[1]        2.147     2.149
    required time                       6.632     6.549    (reference 3.049 against 2.966)
    slack                              +0.116    +0.002

``write_timing_model`` ignores ``set_timing_derate`` and takes the clock pin
at zero transition. The top derates the model's delay arcs by 5%, as flat
timing does, so the clock-to-output arc lacked only the 0.05 ns of the top's
clock transition (0.078 to 0.088 ns). The top derates no check arc, so every
setup and hold value lacked the 5% on the partition's data path and clock
tree, up to 0.522 ns on u_pipe1/in_wz[1]. The required time differs by the
port reference, since the top's mean arrival counts its own 1,301 registers
(2.904 ns) and flat timing all 19,089 (2.824 ns). In shift the worst flat path
is rst_n to u_pipe2's registers, bounded by ``set_max_delay
-ignore_clock_latency``, which the view still credits with the partition's
clock insertion: it read +3.967 ns against +1.567 ns. The flat run was found
not pessimistic: reconvergence pessimism removal is on in both runs and reads
0 on these paths because the launch and capture trees split at the clk port,
and no clock path is derated twice.

Fix
---

The views are written by ``flow/timing_model.tcl`` with sign-off's
capacitance scale, a clock transition of 0.09 ns (slow) and 0.05 ns (fast),
clock-to-output tables shifted to the measured late delay, and every check
measured with the derates on as a table against the clock and input
transitions. The top's constraints, where the partitions are views, tighten
each clk port budget by 0.08 ns on both edges, derate the views'
clock-to-output arcs early by 7%, and bound the partitions' reset pins in
shift to 5.933 ns. *vrc_core volume ray-casting core*, section *Timing
views*, gives the reasons.

Results
-------

Slack in ns through the partition pins with the least flat slack, and the
largest excess of the views over flat among all pins. Bist gives the same
figures as func.

====== ====== ===== ============================ ======= ============ ===========
Mode   Corner Check Pin                          Flat    Views before Views after
====== ====== ===== ============================ ======= ============ ===========
func   slow   setup u_pipe0/scan_out[1]          +0.002  +0.116       -0.004
func   slow   setup u_pipe0/scan_out[0]          +0.119  +0.233       +0.118
func   slow   setup largest excess of 988 pins           +0.522       +0.003
func   slow   hold  u_pipe3/tbl_rdata[2]         +0.233  +0.211       +0.198
func   slow   hold  largest excess of 1004 pins          +0.237       +0.001
func   fast   setup u_pipe0/scan_out[1]          +2.303  +2.275       +2.189
func   fast   setup largest excess of 988 pins           +0.165       +0.002
func   fast   hold  u_pipe0/tbl_rdata[12]        +0.130  +0.123       +0.109
func   fast   hold  largest excess of 1004 pins          +0.068       +0.001
shift  slow   setup u_pipe2/rst_n                +1.567  +3.967       +1.240
shift  slow   setup largest excess of 1004 pins          +2.424       +0.003
shift  slow   hold  u_pipe3/tbl_rdata[2]         +0.233  +0.211       +0.198
shift  slow   hold  largest excess of 1000 pins          +0.237       +0.001
shift  fast   setup u_pipe2/rst_n                +5.860  +6.905       +4.389
shift  fast   setup largest excess of 1004 pins          +1.052       +0.002
shift  fast   hold  u_pipe0/tbl_rdata[12]        +0.130  +0.123       +0.109
shift  fast   hold  largest excess of 1000 pins          +0.068       +0.001
====== ====== ===== ============================ ======= ============ ===========

With the new views the top's worst setup in func and bist at the slow corner
is scan_out[1] at -0.004 ns, which flat timing reads as +0.002 ns, so the
release run's top would fail sign-off there by 4 ps. ``verify/flat_sta.sh``
on the release run with the new constraints gave the release figures again
and passed. ``signoff run signoff/vrc_core.toml --only timing`` on the release
run's top with the new views and constraints passed the sdc, constrained,
exceptions, clocks, electrical, corners and parasitics checks, and failed
slack only at scan_out[1] in func and bist (-0.004393 ns), as expected. The
next build of the top repairs that path with the new views in its flow. The
typical views were regenerated but not timed.

Release 1.1
-----------

The release 1.1 run (commit 9f5cb66, *Release 1.1 run*) built both levels with
the new views and constraints. The top's flow repaired scan_out[1], and the
worst hierarchical figures are now below the flat ones in each mode:

====== ====== =========================================== ========= =========
Mode   Corner Check                                       Sign-off  Flat
====== ====== =========================================== ========= =========
func   slow   setup, u_pipe1/scan_out[0] to scan_out[4]   +0.207 ns +0.311 ns
func   fast   hold                                        +0.056 ns +0.066 ns
shift  slow   setup, rst_n to u_pipe2/rst_n               +1.436 ns +1.712 ns
====== ====== =========================================== ========= =========

Bist gives the func figures. Sign-off's worst func hold is ``pix_ready`` into
the pixel collection, a top path, and flat timing's is inside a partition.

Top views
---------

The top's hand-off views (``build/vrc_core/views/vrc_core_{slow,typ,fast}.lib``)
were still written by plain ``write_timing_model``. An integrator times the
block with them, so ``make verify-top-views`` (``verify/view_ports.sh``) now
compares each view with flat timing of the same final layout at the top's
ports. Flat timing reads both levels' sign-off netlists and parasitics, and the
view is timed in OpenSTA as the chip would time it, with propagated clocks,
the arcs derated 5% late and 7% early, and no uncertainty. For every input the
check compares the setup and the hold requirement counted from the clock edge
at the clock port, and for every output the late and the early
clock-to-output delay. Both run at two points, a clock transition of 0.08 ns,
an input transition of 0.15 ns and a load of 0.03 pF, and 0.25 ns, 0.70 ns
and 0.08 pF. ``rst_n`` and ``cfg_rst_n``, which ``set_max_delay`` alone
bounds, count back from the bound. A view fails where it is more than
0.005 ns optimistic, where a value exists on one side only, or where it does
not read.

Both runs below used a copy of the release 1.1 build (commit 9f5cb66). The
views before are release 1.1's own, which the old ``views.tcl`` wrote again
byte for byte from the copy. The views after were written from the same
``final.odb`` and partition views with ``write_top_model``.

Cause
~~~~~

The plain views failed at 1,132 values at the slow corner, 1,087 at the
typical and 1,088 at the fast one. Some lines of the slow report::

    point port             check  edge        view       flat     excess
    1     rst_n            setup  rise    -1.62232    1.48091   +3.10323
    1     pix_ready        setup  rise     0.69495    1.16460   +0.46965
    0     scan_in[17]      hold   fall     1.25298    1.42146   +0.16848
    1     scan_out[17]     late   fall     5.70929    5.81869   +0.10940

Every check of the plain view is a scalar, measured without the derates and
at zero transition, and the reset checks count from a clock edge that the
tree delays, where the bound ignores the tree. The clock-to-output arcs take the clock port at zero
transition. Neither reset has a check for its falling edge, which flat timing
bounds too, so 4 values a corner were missing from the view.

Fixing it showed three more faults of a Liberty model in OpenSTA:

- OpenSTA adds an output pin's own capacitance (up to 0.023 pF in the plain
  view) to the load, whereas the arc was measured with the port's net
  inside it. This read ``vox_ready`` about 0.03 ns late at 0.02 pF, and the
  first step of ``write_timing_model``'s load table, 0.001 to 0.094 pF, did
  the same again.
- A clock transition of 0.3 ns read up to 0.006 ns optimistic between table
  points at 0.2 and 0.4 ns, so 0.3 ns is a table point now.
- OpenSTA keeps only the first of two timing groups with the same pins and
  type, so an early clock-to-output arc cannot stand beside the late one.
  With one arc and a 5% early derate, ``scan_out[12]``, whose path crosses a
  partition view, read 0.022 ns optimistic. An early derate of 0.944 or less
  is enough at every corner.

With ideal clocks, OpenSTA takes a view's min and max clock tree paths off
every arc and check of the view, so you must time the views with propagated
clocks.

Fix
~~~

``flow/vrc_core/views.tcl`` now writes each view with ``write_top_model``
(``flow/timing_model.tcl``), one corner a session, with sign-off's
capacitance scale (1.12 slow, 0.88 fast). Every check is measured with the
derates on against clock transitions from 0.02 to 0.4 ns on both clock ports
and input transitions from 0.02 to 2.0 ns, with both data edges. Every
clock-to-output arc is measured as the late delay less the 5% derate against
the same clock transitions and 11 loads from 0.001 to 1.2 pF outside the port,
and the output pins carry no capacitance. The chip reads the arcs early with
0.93, as the top reads the partition views. The partition's views are written
by the same code and are byte for byte those of release 1.1.

Results
~~~~~~~

Largest excess of each view over flat timing, in ns, over both points. A
positive excess is optimistic. Before, the setup column also gives the
largest excess on an input other than a reset.

====== ===== ============================== =========================
Corner Check Before                         After
====== ===== ============================== =========================
slow   setup +3.103 rst_n, +0.470 pix_ready +0.004 scan_in[5]
slow   hold  +0.168 scan_in[17]             +0.001 scan_in[8]
slow   late  +0.109 scan_out[17]            +0.002 scan_out[7]
slow   early -0.064 cfg_rdata[30]           -0.041 cfg_rdata[30]
typ    setup +2.006 rst_n, +0.311 pix_ready +0.003 scan_in[14]
typ    hold  +0.100 scan_in[17]             -0.000 vox_data[11]
typ    late  +0.081 pix_data[26]            +0.001 cfg_rdata[6]
typ    early -0.045 cfg_ack                 -0.025 cfg_rdata[30]
fast   setup +1.389 rst_n, +0.214 pix_ready +0.002 scan_in[10]
fast   hold  +0.066 scan_in[17]             -0.000 scan_in[12]
fast   late  +0.061 pix_data[26]            +0.001 vox_ready
fast   early -0.028 cfg_ack                 -0.017 cfg_rdata[30]
====== ===== ============================== =========================

After, every value lies within 0.005 ns and none is missing, at 468 setup,
460 hold and 344 late and early values a corner. ``make
verify-top-views-refuses`` refused a folder without the typical view, one
with the slow view cut off, and one with every setup value 0.02 ns low.

The views cover func, the mode that they are written from, and the check
compares no other mode. The views were written from the release 1.1 database
only, not by a build of the top with them. The late arcs of the outputs behind
the partitions inherit the partition views' own error, up to 0.025 ns late
(``scan_out[12]``), which the early derate of 0.93 covers.

Release 1.2
~~~~~~~~~~~

On the second release 1.2 run's final layout (commit 4763917) the check
failed: every input and every top-driven output was within 0.005 ns, but the
late clock-to-output of the 16 partition scan outputs read up to 0.037 ns
earlier through the views than flat (``scan_out[11]``, 5.854 against
5.891 ns at the slow corner, 64 values a corner). With the partition's scan
pins on its south edge, each of these paths leaves the partition through a
pin whose output arc the partition's view takes against a lumped load, and
the top's model times them through that view. The third release 1.2 run (bc3c6d9) read the same, up to 0.043 ns at
``scan_out[3]`` at the slow corner.

The top's model is now measured on the flat design, every partition read as
its own netlist with its own parasitics at the view's corner
(``flow/vrc_core/flat_model.tcl``, run by ``flow/vrc_core/views.tcl`` in a
timer session of its own, about 80 s a corner). On the third run's layouts
the check then passed, the worst late arc +0.003 ns. In the release 1.2 run
(14d1f8f) ``make verify-top-views`` passed at every port and corner, and
``make verify-top-views-refuses`` refused all three bad view folders.

The fifth run found a different gap, between the top's sign-off on the
partition views and flat timing, in the port budgets rather than the views:
the clk port budgets with views were tightened by 0.08 ns for a mean clock
arrival that moved by 0.211 ns with the release 1.2 trees. The margin is now
0.22 ns, and ``make verify-views-flat`` compares the two port by port. On
the release 1.2 run's layouts (7ee6a58) it still reads up to 0.055 ns more
setup slack through the views at the slow corner, at ``scan_out[11]``
(*Sixth run* in ``runs/release_1_2.rst``).

Measured partition arcs
~~~~~~~~~~~~~~~~~~~~~~~

The partition views now measure every clock-to-output table, as the top's
do, where they had shifted ``write_timing_model``'s tables to the delay at
the constraint load. Both changes were judged on the sixth run's layouts
(7ee6a58) before the next release run: the partition views were written
again from its ``final.odb`` with ``flow/views.tcl``, and
``verify/views_flat.sh`` compared the top's sign-off on them with flat
timing, with each margin in the constraints.

====================== ====== ============ ========================== ======
Partition views        Margin Worst excess Port                       Result
====================== ====== ============ ========================== ======
shifted (sixth run)    0.22   +0.055 ns    ``scan_out[11]``           fail
measured               0.22   +0.021 ns    ``pix_data[2]``, every clk fail
                                           output alike
measured               0.30   0.000 ns     none over                  pass
====================== ====== ============ ========================== ======

All at the slow corner in setup. Hold and the fast corner read no excess in
any of the three. With measured arcs the scan outputs read no more than the
top's own clk outputs, and the remaining 0.021 ns is the mean clock arrival
alone (0.237 ns on these trees, against the 0.22 ns margin). The margin is
now 0.30 ns, which leaves 0.06 ns for the trees to move.

In the release 1.2 run (e374eef), built with both changes, ``make
verify-views-flat`` passed in every mode at both corners. Its trees put the
top registers' mean about 0.135 ns after the mean over all registers at the
slow corner, so the clk outputs read 0.165 ns less setup slack through the
views than flat, and the scan outputs within 0.022 ns of them (*Release 1.2
run* in ``runs/release_1_2.rst``).
