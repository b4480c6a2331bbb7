Release 1.6 runs
================

Release 1.6 designs the partition's reset network and gives its timing
margin back. Each partition releases its registers from a release register
of its own on ``clk`` (``u_reset_release``, the one-stage form of
``vrc_reset_sync``), cleared by the ``rst_n`` pin and bypassed in test mode,
so that the partitions leave reset one edge after the top. The flow builds
the register's buffer tree before the clock tree and keeps it out of every
repair, the partition's shift constraints bound ``rst_n`` to every register
it resets, and the tree stage counts hold cells by endpoint class against a
budget per class (*vrc_core volume ray-casting core*, sections *Resets*,
*Minimum reset lengths* and *Timing budgets*). The outline, floorplan, grid,
ties, spares, decap, revision field, register map and acknowledge timing are
release 1.5's. Release 1.5 stays buildable from its commit (2e56504), and
its records are unchanged.

Release 1.6 is not signed off yet: no release run has been made. The two
trials below were built in the working build folder on 8 threads, stage by
stage, and signed off at 120 MHz only. The 125 MHz sign-offs, the own
checks, ``--release`` and the metal-only trial were not run on them.

Release 1.5's hold cells and reset network
------------------------------------------

``make hold-classes-pipe HOLD_DIR=<release 1.5 build>`` on the databases of
release 1.5's release run (2e56504):

====================== ========== ============ ======
Class                  Tree stage Global route Final
====================== ========== ============ ======
reset removal          0          0            1
SRAM input pins        0          73           73
ring and other ports   1          3            51
scan data              382        400          467
other                  79         87           110
total                  462        563          702
====================== ========== ============ ======

The final layout's one reset cell (``hold8882``, a ``sg13g2_buf_1`` from the
ECO) sat on ``rst_n`` ahead of 31 ``RESET_B`` pins, ``live_s4`` among them.
377 of the 382 scan data cells sat on chain links from a free-running flop
into a flop behind a clock gate: the gated branches arrived 0.105 ns later
on average at the fast corner, and the chains, ordered by location only,
stepped 441 times from one to the other.

Release 1.5's reset network was 57 ``sg13g2_buf_1`` at depths 1 to 6, built
by repair from the pin. On its placed database the insertion from the pin
read 0.551 to 3.325 ns (slow) and 0.274 to 1.440 ns (fast), with recovery
+0.073 ns (slow) and removal +0.312 ns (fast).

First trial
-----------

The first trial built the partition from the new RTL through its final
database and the top on its views. The reset tree stage of the flow
(``flow/reset_tree.tcl``, in the placement stage) removed the 50
``sg13g2_buf_1`` that repair had built and placed the release register at
the centre of the 310 ``RESET_B`` pins:

================== ===================== ============================
Level of the tree  Cells                 Placed at
================== ===================== ============================
root               1 ``sg13g2_buf_16``   centre of all loads
branch             5 ``sg13g2_buf_8``    centre of each unit region
middle             4 ``sg13g2_buf_8``    regions of more than 8 leaves
leaf               41 ``sg13g2_buf_4``   centre of at most 8 loads
================== ===================== ============================

The regions were the back end (57 loads), BIST (29), gradient (51),
compositor (86) and interpolator (87). After the clock tree the insertion
from the release register read 0.802 to 1.646 ns (slow) and 0.331 to 0.891
ns (fast), recovery +5.113 ns (slow) and removal +0.552 ns (fast). In shift
the tree stage timed ``rst_n`` to the farthest ``RESET_B``
(``u_back/u_classify/valid_pipe[0]``) at 2.369 ns (slow) and 1.245 ns (fast)
with recovery, against the bound of 5.900 ns at 8.0 ns.

The tree stage first added 304 hold cells (SRAM 55, scan 59, port 48,
other 142). The scan chains already stitched the gated flops ahead of the
free-running ones, which took the scan class from 382 to 59. The clock tree
showed the rest:

- The slew repair had put a repeater on the clock port buffer's net ahead of
  the far roots only, so the root of the 1,378 free-running registers
  ran 0.1 ns early at the fast corner against every gated branch and every
  SRAM.
- The stage read the constraints before that repair, so port delays
  counted from a mean clock arrival 0.06 ns (fast) and 0.15 ns (slow) too
  early.

With the root behind the repeater and the constraints read again after the
last change to the tree, the tree stage added 143 (SRAM 0, scan 58, port
48, other 37). Setup repair worked to 0.50 ns at the tree stage and global
route, the target slack at 8.0 ns, where release 1.5 used 0.10 ns, and to
0.45 ns in the ECO (0.20 ns).

==================================== =========== =========== ===========
Partition at 8.0 ns, slow corner     Release 1.5 First trial Second trial
==================================== =========== =========== ===========
global route, repaired               +0.288      +0.516      +0.484
routed, before the ECO               +0.559      +0.237      +0.786
final                                +0.149      +0.563      +0.806
==================================== =========== =========== ===========

The first trial's worst path before the ECO was a compositor path,
``u_back/u_composite/share_s8[3]`` to ``opacity_s9[14]``, through an
``sg13g2_xnor2_1`` driving 0.120 pF at a 1.54 ns transition; the ECO's
repair recovered it. On the final layout the worst path is the same pair
at +0.563 ns, the worst reset recovery is +2.34 ns (the release register
from the pin) and +5.20 ns in the tree, and the worst removal in the tree is
+0.47 ns at the fast corner.

Sign-off at 120 MHz, without ``--record``:

=========================== ============== ================= =================
Figure                      Release 1.5    First trial       Change
=========================== ============== ================= =================
``vrc_pipe`` setup, hold    +0.300, +0.081 +0.837, +0.083    +0.537, +0.002
``vrc_pipe`` power, IR      80.01 mW,      80.75 mW, 0.138%  +0.74 mW
                            0.204%
``vrc_pipe`` placed cells,  21,559,        21,188,           -371 cells
cell area                   468,674 um2    464,575 um2
``vrc_core`` setup, hold    +0.704, +0.034 +0.816, +0.068    +0.112, +0.034
``vrc_core`` power, IR      331.22 mW,     334.16 mW, 0.827%
                            0.799%
=========================== ============== ================= =================

``vrc_pipe`` passed every check but ``record``, which listed the new figure
``max_delays_ns`` (6.233 ns, the shift bound on ``rst_n``). ``vrc_core``
failed three: ``record`` and ``levels`` for the same reason, and
``parasitics``, where one net of a top spare cluster, the tie-high net
``spare_14_one`` (12 pins), was extracted as two unconnected parts, the tie
with three ``sg13g2_mux2_1`` pins and a flop's ``RESET_B`` with the
``nand2`` and ``o21ai`` pins. LVS passed in the same run. The cause is in *Split spare tie nets*,
below.

The final layout held 243 hold cells by class: reset 1, SRAM 21, port 52,
scan 117, other 52. The reset cell sat on the ``rst_n`` pin ahead of the
release register. Its removal from the pin read +0.03 ns routed, under the
ECO's hold margin of 0.08 ns.

Second trial
------------

The second trial changed the tree stage only, from the first trial's
placement:

- The branches are balanced from measured arrivals after the slew repair.
  Delay buffers whose branches all run late are taken out, delay buffers
  go ahead of clock gates that run early, and the delay buffer above a
  group of branches still off the mean is resized.
- The registers that capture input ports with less than the hold margin,
  and the release register, are clocked ahead of the mean from a tap of
  their own (``port_clock_advance``, 0.08 ns at the fast corner), because
  every port's minimum delay counts from the mean.

At the tree stage the balance took out 3 delay buffers, put 4 ahead of
the compositor's and the shader's early gates (the compositor's ``s9`` gate
ran 0.095 ns early at the fast corner) and resized 6. The tap clocked 48
registers 0.091 ns ahead of the mean, and the worst clock pin transition
read 0.245 ns against the target of 0.304 ns. The tree stage added 19 hold
cells:

====================== ====== ========== ============ ======
Class                  Budget Tree stage Global route Final
====================== ====== ========== ============ ======
reset removal          0      0          0            0
SRAM input pins        0      0          33           37
ring and other ports   4      3          7            12
scan data              10     11         16           69
other                  10     5          17           88
total                  24     19         73           206
====================== ====== ========== ============ ======

Global route read +0.050 ns before repair and +0.484 ns after it, the
routed layout +0.786 ns before the ECO, and the final layout +0.806 ns at
8.0 ns (slow corner), so the ECO's two rounds left setup where routing
left it. The worst path on the final layout runs from the input
``tbl_read`` into ``u_back/u_classify/u_table/ren_q``. The worst reset
recovery is +2.66 ns, the release register's from the pin, and +5.56 ns in
the tree. Removal is +0.19 ns at the release register and at least +0.34 ns
in the tree at the fast corner, with no hold cell on either. The views give
the test-mode reset delay from the pin to ``u_back/u_classify/valid_pipe[0]``
as 2.269 ns (slow), 1.399 ns (typical) and 0.912 ns (fast) with recovery.

Sign-off of the second trial at 120 MHz, without ``--record``:

=========================== ============== ================= =================
Figure                      Release 1.5    Second trial      Change
=========================== ============== ================= =================
``vrc_pipe`` setup, hold    +0.300, +0.081 +0.958, +0.055    +0.658, -0.026
``vrc_pipe`` power, IR      80.01 mW,      80.82 mW, 0.126%  +0.81 mW
                            0.204%
``vrc_pipe`` placed cells,  21,559,        21,167,           -392 cells
cell area                   468,674 um2    464,232 um2
``vrc_pipe`` port skew                     0.442 ns          (0.162 ns in the
                                                             first trial)
``vrc_core`` setup, hold    +0.704, +0.034 +0.746, +0.062    +0.042, +0.028
``vrc_core`` power, IR      331.22 mW,     334.42 mW, 0.827%
                            0.799%
=========================== ============== ================= =================

``vrc_pipe`` again passed every check but ``record``. The port registers
now lie up to 0.442 ns from the mean clock arrival, against the 0.5 ns that
sign-off allows a level with macros, because the input registers are
clocked early on their tap. ``vrc_core`` failed ``record``, ``levels`` and
``parasitics`` as in the first trial, now on the spare tie net
``spare_10_one``.

The second trial's final partition is drawn in
``release_1_6_trial_vrc_pipe_final.png`` (``scripts/layout_dump.tcl`` and
``scripts/layout_image.py`` on its ``final.odb``).

Split spare tie nets
--------------------

Both tops extracted one spare tie net in two parts, with LVS clean. The
cause is in the installed OpenROAD's wire ordering, which extraction runs
first. The router writes every segment, via and patch of a net as a path of
its own, joined to the others by geometry only. Where four segment ends of
a net and a pin via meet at one point, as at an ``sg13g2_o21ai_1`` of a
spare cluster with its three inputs tied, some orders of those paths lose
the joint (12 of the 120 orders of the five shapes, none of any four), and
the net is extracted as two networks with no resistor between them.
Release 1.5's top held the same point on ``spare_04_one`` and passed by the
order alone.

The route, ECO, finishing and metal-only stages now check each saved
database with an extraction in a session of their own, write a split net's
paths reversed and then shuffled until it extracts whole, and the finishing
stage fails on a split net that remains (``flow/split_wires.tcl``). On a
copy of the second trial's top, the finishing stage rewrote ``spare_10_one``
once (``wires: path order 1 of the rewritten nets leaves 0 split``), and
sign-off's ``parasitics``, ``routing`` and ``antenna`` checks passed on it.
On the first trial's top the same repair rewrote ``spare_14_one`` and the
three checks passed. No partition database of either trial held a split
net. Neither trial's layout was rebuilt with the repair in its flow.

Early tap and scan order
------------------------

Four tree-stage trials on copies of the flow, from the second trial's power
grid on 8 threads (global placement, tie sharing, detailed placement and
the tree stage), settled how the input registers are stitched and which of
them the tree stage clocks early. Each stitched the 109 free-running flops
whose data input comes from an input port through buffers alone at the end
of their chains, after the other free-running flops.

=================================== ============ ===== ==========
Tap (registers taken)               Hold cells   Total Setup, ns
=================================== ============ ===== ==========
second trial, for reference: by     0/0/3/11/5   19    +0.601
hold slack from ports (48), chains
ordered by location
by hold slack from ports (47)       0/0/2/5/4    11    +0.085
every input-capturing flop (93)     0/0/3/5/12   20    +0.607
by need, advance counted from the   0/0/3/8/29   40    +0.599
tap's latest register (45)
by need, hold repair keeping the    0/0/4/5/3    12    +0.600
setup margin (45), the release's
=================================== ============ ===== ==========

Hold cells are counted by class (reset, SRAM, port, scan, other) at the tree
stage, and setup is the worst slack at the slow corner at 8.0 ns after the
tree stage's repair. The four trials stitched the input-capturing flops last;
the second trial did not.

- Taken by hold slack alone, ``u_back/table_pipe[0]`` stayed off the tap,
  and hold repair put its delay cell on ``tbl_read`` ahead of the table and
  map address registers too, whose path from that port was then the
  partition's worst (+0.085 ns).
- Taking every flop that captures an input port through buffers clocked
  ``u_interp/beam_1`` and the weight registers early, and their own short
  paths into ``line_beam[0]`` and ``pending_w*`` then took delay cells
  ('other' 12, over its budget of 10).
- The release's rule takes a candidate (a flop that captures an input port
  through buffers, or misses the hold margin from one) when its hold slack
  from its ports lies within the margin plus the advance (0.14 ns) and every
  path that it launches, scan links aside, keeps 0.14 ns. Two interpolator
  registers (``beam_1[14]`` and ``[16]``) stayed on their branch for their
  launched paths (0.122 and 0.117 ns); 48 candidates had hold to spare.
  With the advance counted from the mean of the 45 tapped registers, the
  register at the tap's late end still missed the margin by 0.0002 ns;
  counted from the latest, the early end took 29 delay cells on the paths
  it launches. The code counts from the mean, and hold repair keeps the
  setup margin (0.50 ns at 8.0 ns), so the delay cell for
  ``table_pipe[0]`` now sits on its own input alone.

Left open
---------

- No release run: release 1.6 is not signed off, and the 125 MHz
  sign-offs, ``--release``, ``make handoff``, the own checks
  (``verify-views-flat`` and ``verify-flat-sta`` in shift among them) and
  the metal-only trial were not run on the new design. The metal-only
  patches were not redrafted. The partition's patch names cells and nets
  that the second trial's final database still holds.
- The scan data class is one cell over its budget at the second trial's
  tree stage (11 against 10). Seven of the cells sit on the early input
  registers' own scan links. A tree-stage trial on a copy of the flow,
  from the second trial's power grid on 8 threads, stitched the 109 flops
  whose data input comes from an input port through buffers after the
  free-running ones, at the end of the chains. Its tree stage added 11 hold
  cells, every class within its budget (SRAM 0, reset 0, scan 5, port 2,
  other 4), but ``u_back/table_pipe[0]`` was left off the early tap (47
  registers), so a hold cell went back onto ``tbl_read`` and setup after
  repair read +0.085 ns (+0.601 ns before it). The tap should take the
  input registers by structure, as the stitching does, before that order
  is adopted.
- The partition's port registers lie within 0.442 ns of the mean, 0.058 ns
  inside sign-off's allowance.
- The repair of split wires was shown on copies of the two trials' tops
  only.
