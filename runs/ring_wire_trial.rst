Ring wire trial in the post-route ECO
=====================================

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

Trial
-----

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
