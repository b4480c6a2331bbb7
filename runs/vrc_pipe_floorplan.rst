vrc_pipe floorplan trials
=========================

These runs took ``vrc_pipe`` from synthesis to detailed placement and then
through a global route for an overflow estimate (``make place-pipe
congestion-pipe``). They settled the cell-area estimate and the macro
arrangement. Every figure is from placement with ideal clocks at the slow
corner, with scan flops, clock gates, 5% derate and 250 ps of uncertainty.

Tie cells in the area estimate
------------------------------

The first placement of the real RTL read a row utilization of 53.5% against
a floorplan sized for 56% on the final layout, which still has the clock tree
and repair to come. ``repair_tie_fanout`` had added 4,716 ``sg13g2_tiehi``
cells, 34,000 um2:

.. code-block:: text

   [INFO RSZ-0042] Inserted 242 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 4716 tie sg13g2_tiehi instances.

Every flop of the kit has a reset pin, so each flop without a reset ties
``RESET_B`` high with a cell of its own. The floorplan stage now repairs the
tie fanout before it measures the cell area, so the outline counts them.

Macro arrangement
-----------------

The first arrangement was a square core with the class table and the slice
memory side by side on the north edge. The slice memory then overlaps the
accumulator column, and its pin halo meets the upper accumulator's back halo.
That closes the classification strip between the class table and the upper
accumulator on three sides, and the macros block Metal1 to Metal4 over it, so
its nets crossed the accumulator where there is no vertical track:

.. code-block:: text

   Metal2           83148         47791           57.48%             1 /  2 / 877
   Metal4          210353         41149           19.56%             1 /  4 / 2422
   Total           758280        199991           26.37%            12 /  8 / 4516

A 60 um channel under the slice memory cut the overflow to 248, but the
compositor still lost 1.2 ns to detours at global route. Moving the slice
memory east of the accumulator column, beyond a channel that joins the
column's strips to the rest of the partition, removed the overflow once the
channel was 100 um wide:

============================================== ================ =========== ============= =========== ===========
Arrangement                                    Core (um)        Rows (um2)  Placed util.  WNS placed  WNS routed
============================================== ================ =========== ============= =========== ===========
square, slice memory over the accumulators     1,281 x 1,281    881,263     49.3%         +0.648      -2.651
same, 60 um channel under the slice memory     1,281 x 1,281    881,383     49.3%         +0.391      -1.184
slice memory east, 60 um channel               1,471 x 1,115    880,265     49.3%         +0.453      +0.459
slice memory east, 100 um channel              1,511 x 1,111    918,979     47.3%         +0.684      +0.644
same, compositor strip 60 um (kept)            1,511 x 1,092    890,420     48.7%         +0.457      +0.307
============================================== ================ =========== ============= =========== ===========

"WNS routed" is the worst setup slack with global-route parasitics. The
overflow of the five rows is 4,516, 248, 228, 0 and 0. Halos are 40 um on
each macro's pin edge and 20 um elsewhere, and the signal pins sit on every
fourth Metal3 track, in all five rows.

The kept core is 1,511.04 x 1,092.42 um (1.651 mm2, die 1,520.64 x 1,107.54
um), against 1.641 mm2 for the square with about the same rows. Its height is
set by the west column (four macros, their halos and 40, 60 and 40 um strips),
which is 5 um more than the row area needs, so the projected utilization is
55.4% rather than 56%.

Placed result
-------------

.. code-block:: text

   floorplan: synthesis gives 15915 cells, 325151 um2, without the ABC buffers
   floorplan: cells 360547 um2, with scan 424965 um2 (4438 flops), final estimate 492960 um2
   floorplan: rows 890420 um2, projected final utilization 55.4%
   scan: chain 0 on clk, 1109 flops ...
   place: cell area 433919 um2, rows 890420 um2, row utilization 48.7%
   worst slack max 0.457

The worst setup path is the reset from ``rst_n`` through its buffer tree to
the recovery check of ``u_interp/line_flush[12]`` (+0.46 ns). The worst path in
the clock group is the accumulator read, ``u_blue_alpha/u_macro`` A_CLK to
A_DOUT (6.93 ns) into ``rd_data[27]`` (+0.71 ns). Hold at the fast corner is
-0.24 ns at the macros' ``A_BIST_DIN`` pins, which the clock advance and hold
repair after the tree must cover.

Not done
--------

Metal5 straps over the dense logic were left out: with Metal5 straps beside
the rails, ``pdngen`` left rails unconnected next to each strap (PDN-0178,
PDN-0179). The rails take stacked vias to the TopMetal1 stripes instead, and
Metal5 straps stay over the macros only. The IR analysis decides whether the
logic needs them.
