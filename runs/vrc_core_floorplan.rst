vrc_core floorplan trials
=========================

These runs placed the top level with four abstracts of the placed partition
(``make core``) and routed it globally for an overflow estimate (``make
congestion-core``). Timing at this level rests on the partition's abstract
Liberty from its placed database, with ideal clocks, so every figure here is
an estimate.

Units along the cross
---------------------

Placed without guidance, the units did not land where the floorplan puts
them. ``vrc_seq`` sat 430 um east and 490 um north of the centre, partly at
the east end of the horizontal arm, and ``vrc_cfg_port`` spread up the
vertical arm:

.. code-block:: text

   check: unit_places FAIL (..., u_seq at (+427, +492), ..., u_cfg_port at (-320, +108); u_seq not centre, u_cfg_port not west)

Each unit now has an inclusive region. Three tool problems followed, each with
its fix:

- Timing-driven global placement stopped with ``[CRITICAL RSZ-2008] buffering
  pin ... wire step options empty``. The top is placed for wire length, and
  ``repair_design`` and ``repair_timing`` follow.
- Legalization stopped with ``[ERROR DPL-0036]`` on 626 cells that belonged to
  no region, some of which the placer had dropped onto the partitions. Reset
  synchronisers and tie cells now join the centre's group, and each buffer
  placed outside a region joins the nearest one and is moved into it before
  legalization.
- Two regions on one box gave ``[ERROR DPL-0017]``. There is now one region for
  each place, snapped to the rows.

With a 120 um vertical arm the compact units left 13 stretches of 50 um
without top logic. Each end of the arm now holds its unit in a strip as wide
as the unit's area needs at a placement density of 0.5, centred on the arm
and running its whole length. ``vrc_vox_dist`` takes a strip of 27 um and
``vrc_pix_collect`` one of 108 um.

Routing the cross
-----------------

The partition pins reach the cross in a band of about 500 um on each side of
the centre, so all of the partitions' traffic runs in the arms near the
centre. The first trials overflowed there and the router took nets over the
partitions, where it has no tracks:

=================================================== ============ ========== ============= ===============
Trial                                               Vertical arm Overflow   Wire (m)      WNS routed (ns)
=================================================== ============ ========== ============= ===============
Metal2 and Metal3 adjusted by 0.65 and 0.5          112 um       16,146     not read      -5.72
Metal2 and Metal3 adjusted by 0.3                   120 um       2,257      2.14          -9.59
register port split by clock, as below              131 um       4,586      1.93          -16.08
same                                                180 um       0          1.76          -31.63
same (kept)                                         240 um       0          0.96          -0.10
=================================================== ============ ========== ============= ===============

The first two trials used earlier partition outlines (see *vrc_pipe floorplan
trials*), and the last three the kept one. The register port is split by
clock domain: its host side, on ``cfg_clk``,
stays on the west arm, and its main-clock side, which gathers table
read-back from all four partitions, sits at the centre. The read-back buses
(128 nets) then no longer run along the 49 um horizontal arm. The 180 um arm
reached zero overflow only by detours, which nearly doubled the wire length.
At 240 um the global route took 11 s instead of up to 21 minutes.

The vertical arm is therefore twice the 120 um of the plan. Its ends carry the
partitions' buses rather than logic, and a strip of top logic runs down their
whole length, so no stretch of it lacks top logic.

Placed result
-------------

.. code-block:: text

   floorplan: synthesis gives 4502 cells, 98571 um2, without the ABC buffers
   floorplan: vertical arm 240.00 um, horizontal arm 49.14 um, core 3281.28 x 2264.22 um
   pdn: 240 TopMetal1 overlay straps over partition supply pins
   pdn: VDD has 6 taps
   scan: chain 18 on cfg_clk, 134 flops ...
   place: cell area 128552 um2, rows 692861 um2, row utilization 18.6%
   worst slack max 0.039

The worst setup path runs from ``pix_ready`` (3.75 ns outside the core) through
the hold enable of ``vrc_pix_collect`` and its fanout buffers to
``pix_data[18]`` (+0.04 ns). The partitions' ``rst_n`` inputs follow at
+0.29 ns, because the abstract gives ``rst_n`` a setup time of 2.37 ns, which
is the partition's own reset tree. Hold at the fast corner is +0.09 ns.

Not done
--------

The top's own IR analysis has not been run on this grid. Timing through the
partitions is read from abstracts of the placed, not the routed, partition.
