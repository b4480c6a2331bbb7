Ring wire trials
================

In the third sign-off pass 6 of the partition's 72 ring port paths ran over
200 um from pin to register, although every ring register sat within 43.7 um
of its pin. ``make verify-ring-wires`` on the third pass's ``5_eco.odb`` of
vrc_pipe gave the same 6 paths as its final database::

    ring: ring_west_in[18]: 218.4 um of wire, 42.4 um from u_gradient/below_17[6]$_DFF_P_/D
    ring: ring_west_in[20]: 224.5 um of wire, 42.4 um from u_gradient/below_17[8]$_DFF_P_/D
    FAIL: 6 ring port paths over 200.0 um, unrouted or without a register

Cause
-----

Every ring input gets its hold delay cell in the post-route ECO, between the
pin and the input buffer. The resizer puts the 36 cells within 30 um of their
pins (x = 1,491 to 1,509 um on a core that ends at 1,515.84 um), but the ECO
locks every unchanged cell, and the 40 um strip along the pins is 80% full of
fixed ring registers, port buffers and their logic. The legalizer therefore
moved the cells to x = 1,421 to 1,452 um, 60 to 90 um inside the core, and
each path runs in to the delay cell and back out to the register beside the
pin. ring_west_in[20] goes from its pin at x = 1,519.8 um to hold8943 at
1,437.6 um, to its input buffer at 1,477.9 um and to its register at
1,499.0 um.

Room for the ECO's delay cells
------------------------------

A copy of ``flow/eco.tcl`` left unlocked every unchanged cell within 30 um
of a new cell on a ring input net, so that the legalizer could shift them
aside. It was run on the third pass's routed partition (``5_route.odb``,
4 threads, 22 minutes). The legalizer then kept the 36 delay cells at
x = 1,464 to 1,495 um, 140 cells were free to move and 98 of them moved, and
482 nets were routed again with no router or antenna violation. The ring wires
got worse:

=============================== =========== =============
Figure                          Third pass  Trial
=============================== =========== =============
ring port paths over 200 um     6 of 72     20 of 72
longest                         224.5 um    255.9 um
ring_east_in, over 200 um       2           5
ring_east_out, over 200 um      0           5
ring_west_in, over 200 um       4           5
ring_west_out, over 200 um      0           5
=============================== =========== =============

The delay cells came closer, but the rerouted nets of the moved cells, the
ring outputs among them, took detours through the crowded pin strip. The
routes, not the placement, set the length there. The change was not kept, and
``verify-ring-wires`` stays in signoff/pending.

Hold delay at the top
---------------------

The delay cells could instead stand in the top's arm, which has room. Flat
timing at the fast corner (func) of the layout of the first release run, which
equals the release run's, gives ring_west_in[20] of u_pipe1 +0.387 ns of hold, with 0.283 ns of it in the partition's delay
cell, so the hop holds +0.104 ns without the cell. The partition alone
needs the cell because its budget counts the top's data from its own mean
clock arrival with a minimum of 0 ns, and its register is clocked later than
that mean and repaired with a 0.08 ns margin. Moving the delay out needs a
minimum input delay on the ring inputs, about 0.2 ns, that the top then
guarantees. The partition's sign-off configuration holds the minimum of every
input at 0 ns or less, and sign-off lets a narrower entry for the ring pins
only tighten that. Admitting 0.2 ns on the ring pins would mean loosening the
bound on every partition input, and the top would then need its own delay
cells on all 144 ring input bits. This was not run.

Delay cells fixed in the floorplan
----------------------------------

Both rebuilds gave every one of the 36 ring inputs exactly one
``sg13g2_dlygate4sd3_1`` in the ECO, so a third trial put that cell in the
floorplan instead, in front of each ring input register's D pin and fixed in
the same row just inside the register, where the floorplan already reserves
the register's slot. A copy of the repository at commit 9a64e04 with this
change to ``flow/vrc_pipe/floorplan.tcl`` was built from synthesis to the ECO
(``make eco-pipe THREADS=8``, about half an hour):

.. code-block:: tcl

    if {$direction eq "in" && $row_free($row_name) - $hold_width >= [[$chosen getBBox] xMin]} {
      set row_free($row_name) [expr {$row_free($row_name) - $hold_width}]
      set hold_name ring_hold_$ring_count
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [string map {\\ {}} [$inst getName]]/D] \
        -buffer_name $hold_name -net_name ${hold_name}_net \
        -location [list [um [expr {$row_free($row_name) + $site}]] [um [[$chosen getBBox] yMin]]]
      # then the new cell, found as the driver of D, gets the row's orientation and place and is FIRM
    }

where ``hold_width`` is the delay cell's width rounded up to whole sites
plus one. The first attempt also marked the cells do-not-touch, and the power
grid stage then failed on their 72 unconnected supply pins, since
``global_connect`` passes over such cells. Without that mark:

=============================== =========== =============== ================
Figure                          Third pass  ECO room trial  Fixed delay cells
=============================== =========== =============== ================
ring port paths over 200 um     6 of 72     20 of 72        1 of 72
longest ring input              224.5 um    247.7 um        58.9 um
longest ring output             196.1 um    255.9 um        207.0 um
farthest ring register          43.7 um     43.7 um         48.6 um
=============================== =========== =============== ================

Every ring input now runs pin, delay cell, register within 58.9 um, and the
ECO added no cell on them. The port buffer that ``buffer_ports`` would add is
not inserted, because each input already drives a buffer, the delay cell.
The one path left over 200 um is the output ring_west_out[21] at 207.0 um, a
route that the outputs' unchanged placement leaves to the router (196.1 um at
most on the third pass). Before the ECO the routed partition read setup
+0.648 ns at slow and hold -0.073 ns at fast on 8 endpoints, which the ECO
repairs as usual. It added 807 hold cells besides the 36 fixed ones (781 on
the third pass). The trial stopped at the ECO: no final stage, sign-off run
or top was built on it, and the change went into the flow only with the
release run below.

Port cells fixed in the floorplan, in the flow
----------------------------------------------

Commit 486322a put the third trial into ``flow/vrc_pipe/floorplan.tcl`` and
extended it to the ring outputs. In the one trial output over 200 um, the
register sat 36.1 um from its pin but its port buffer, which
``buffer_ports`` adds at global placement, lay where the placer had put it,
so the path ran out to the buffer and back. The floorplan now fixes, beside
each ring register and in the same row, its port cell: the delay cell in
front of an input register's D pin, and an ``sg13g2_buf_4`` port buffer
after an output register's Q pin. Each output's port net is marked so that
``buffer_ports`` passes over it (144 output buffers became 108), and global
placement frees the mark again so that later repairs treat the net like any
other. The release run at that commit (*Release run*) measured on the final
partition:

=============================== =========== ================= ===========
Figure                          Third pass  Fixed delay cells Release run
                                            (trial, ECO)      (final)
=============================== =========== ================= ===========
ring port paths over 200 um     6 of 72     1 of 72           0 of 72
longest ring input              224.5 um    58.9 um           62.8 um
longest ring output             196.1 um    207.0 um          122.3 um
farthest ring register          43.7 um     48.6 um           48.5 um
=============================== =========== ================= ===========

``make verify-ring-wires`` passes. The outputs' remaining length is routing
through the pin strip: ring_west_out[9], the longest, has its register
36.0 um from its pin and 122.3 um of wire.
