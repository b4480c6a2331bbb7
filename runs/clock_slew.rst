Clock-path slew
===============

Every mode's constraints now limit the clock paths to 0.38 ns
(``set_max_transition -clock_path 0.38 [all_clocks]``). The SRAM clock pins
are characterised to 0.5952 ns at the slow corner, 0.476 ns at the typical and
0.38 ns at the fast one, and every clock buffer, gate and flop pin of the cell
library to 2.5074 ns, so 0.38 ns is the tightest clock pin at any corner.

Release trees against the limit
-------------------------------

``verify/clock_slew.sh`` with ``--require`` on copies of the release run's
sign-off netlists and parasitics (commit 486322a) failed::

    vrc_pipe.func.slow: func slow 7461 pins, worst 0.442 ns at clkbuf_0_u_back/u_composite/clk_s8/A, limit 0.380 ns, 14 over
    vrc_pipe.func.fast: func fast 7461 pins, worst 0.248 ns at u_back/u_classify/u_table/g_256.u_macro/A_CLK, limit 0.380 ns, 0 over
    vrc_core.func.slow: func slow 32045 pins, worst 0.442 ns at u_pipe0/clkbuf_0_u_back/u_composite/clk_s8/A, limit 0.380 ns, 56 over
    FAIL: 6 mode and corner runs have clock pins over their limit

The shift and bist modes read the same. All 14 pins of a partition lie on two
kinds of net. The clock gates ``u_gate_s5``, ``s6``, ``s8`` and ``s9`` of the
compositor, each an ``sg13g2_slgcp_1``, the only drive strength, drive two
``sg13g2_buf_16`` roots up to 260 um apart and read 0.411 to 0.442 ns. The
class table's A_CLK and A_BIST_CLK read 0.435 ns on a leaf of the SRAM tree
whose ``sg13g2_buf_8`` drives it and the blue-alpha accumulator over 548 um.
The top's own worst pin is ``clkbuf_0_clk/A`` at 0.363 ns.

The placement estimate found the gate nets (0.41 to 0.47 ns) but read the
class table pins under 0.25 ns, because their route detours around the
macros. The flow's own extraction of the same final layout read 0.440 and
0.432 ns, within 3 ps of sign-off's. OpenSTA reports none of these pins in
``report_check_types -max_slew``: it does not check a clock-path limit, so the
flow's repair never saw them.

Repair in the tree stage
------------------------

After the tree is built and legalized, every SRAM clock pin's driver is
upsized to ``sg13g2_buf_16``, and every clock net with a pin over 80% of the
limit at placement is repaired: a smaller clock buffer is upsized, a clock
gate or port gets a ``sg13g2_buf_16`` beside it, and a ``sg13g2_buf_16``
driver gets a repeater halfway to its far loads. The post-route ECO adds the
clock nets over 90% of the limit, as extracted, to its own repair.

Buffering the gates ahead of the tree was tried first and dropped. The tree
builder then skipped the gates' nets (CTS-0105, "already has clock buffer"),
and added 495 delay buffers and 368 more to split nets over the fanout limit.

The partition was rebuilt from synthesis to its final layout with these
changes on 4 threads. The tree stage upsized four SRAM drivers, put a buffer
beside each of the four compositor gates, and put a repeater on the clock
port's net ahead of the two roots farthest from the pin. The slew on the
final layout, from the flow's extraction, in every mode:

========= ============ ================ ========================================
Corner    Release      Rebuilt          Worst pin, rebuilt
========= ============ ================ ========================================
slow      0.442 ns     0.301 ns         class table A_CLK
fast      0.248 ns     0.200 ns         class table A_CLK
========= ============ ================ ========================================

The gates' nets now read under 0.25 ns, and the next pins are the gates
``u_gate_s7`` and ``u_gradient/u_window_gate`` at 0.269 ns, as before.

Timing
------

The flow's timing of the partition, release run against the rebuild:

=============================== ================ ================
Stage, figure                   Release          Rebuilt
=============================== ================ ================
tree, before repair, setup slow +0.645 ns        +0.865 ns
tree, before repair, hold slow  +0.009 ns        -0.057 ns (39)
tree, before repair, hold fast  -0.142 ns (302)  -0.105 ns (272)
tree, repaired, setup slow      +0.645 ns        +0.265 ns
tree, repaired, hold fast       +0.060 ns        +0.060 ns
hold cells after the tree       428              453
final, setup slow               +0.147 ns        +0.576 ns
final, hold slow                +0.225 ns        +0.237 ns
final, hold fast                +0.046 ns        +0.066 ns
=============================== ================ ================

After the tree, the worst setup path runs from ``tbl_read`` to the
reflectance map's address registers, through a hold delay cell that the
repair placed on the input (0.625 ns). It is met by 0.265 ns, and the final
layout's worst setup slack is +0.576 ns.

The top's tree stage, on the release run's partition views, buffered both
clock ports and put a repeater on each of the two new nets. Its worst clock
pin at placement fell to 0.170 ns, and to 0.159 ns at global route. Its
slack after the tree was +0.057 ns setup and +0.061 ns hold at the fast
corner, against +0.082 and +0.061 ns in the release run.

Release 1.1
-----------

The release 1.1 run (commit 9f5cb66, *Release 1.1 run*) built both levels
with the limit from a clean clone. ``make verify-clock-slew`` passed with
``--require`` on the final layouts, from sign-off's netlists and parasitics:

========= ================= ================= =============================================
Level     Slow, every mode  Fast, every mode  Worst pin
========= ================= ================= =============================================
vrc_pipe  0.304 ns, 0 over  0.198 ns, 0 over  class table A_CLK
vrc_core  0.304 ns, 0 over  0.198 ns, 0 over  u_pipe0's class table A_CLK (7,476 pins a
                                              partition, 32,123 in all)
========= ================= ================= =============================================

The partition's tree stage upsized 4 SRAM clock drivers and put 5 repeaters on
clock nets (the four compositor gates' nets and one leaf of the SRAM tree),
after which its worst pin at placement read 0.273 ns against the 0.304 ns
target. The top added 4. ``make verify-clock-slew-refuses`` refused all three
bad constraint folders on the same layouts. Sign-off's own clock check reads
84.9 ps (vrc_pipe) and 63.8 ps (vrc_core) at the typical corner, against its
150 ps bar.

Slew by pin class
-----------------

``verify/clock_slew.tcl`` now also prints the worst slew of each class of
clock-tree pin in every mode and corner. The classes are the SRAM clock pins,
the flop clock pins, the clock pins of the clock gates, the pins of buffers and
inverters, and the rest, which are the gates' outputs and the antenna diodes
on clock nets. What passes or fails is unchanged. On a copy of the
release 1.1 build (commit 9f5cb66), from sign-off's netlists and parasitics,
the three modes read the same:

========= ============ ========== ========== =============================================
Level     Class        Pins       Slow, fast Worst pin (slow)
========= ============ ========== ========== =============================================
vrc_pipe  SRAM         16         0.304,     class table A_CLK
                                  0.198
vrc_pipe  flop         4,439      0.124,     ``u_interp/out_last_column``
                                  0.070
vrc_pipe  clock gate   18         0.085,     ``u_gradient/u_window_gate``
                                  0.036
vrc_pipe  buffer       2,980      0.269,     ``delaybuf_30_clk/A``
                                  0.120
vrc_pipe  other        23         0.269,     ``u_back/u_composite/u_gate_s7`` GCLK
                                  0.148
vrc_core  SRAM         64         0.304,     u_pipe0's class table A_CLK
                                  0.198
vrc_core  flop         19,191     0.124,     u_pipe0's ``u_interp/out_last_column``
                                  0.070
vrc_core  clock gate   78         0.085,     u_pipe0's ``u_gradient/u_window_gate``
                                  0.036
vrc_core  buffer       12,688     0.269,     u_pipe0's ``delaybuf_30_clk/A``
                                  0.120
vrc_core  other        102        0.269,     u_pipe0's ``u_gate_s7`` GCLK
                                  0.148
========= ============ ========== ========== =============================================

Slews are in ns. The worst flop clock pin reads 0.124 ns at the slow corner,
against 0.304 ns at the class table's clock pin, and 0.070 ns against 0.198 ns
at the fast corner. Its count of 4,439 pins a partition is that of sign-off's
own clock-pin slew check, which reads 84.9 ps at the typical corner on the
same flops. The worst fast-corner flop is ``u_back/u_bist/guard[2]``, and
the worst fast-corner pin of the rest is an antenna diode on a clock net.
