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

