Top power grid rework
=====================

The second pass's top failed ``ir`` at 1.641% on VDD and 1.702% on VSS
against 1.0% at the power-virus workload (334.0 mW). Its six taps a rail were
10 x 5 um pins on the 5 um TopMetal2 ring, and the ring carried each tap's
current sideways to 5 um TopMetal2 straps at a 75.6 um pitch. The analysis's
own current files put 57 to 59 mA through each north and south tap and 35 to
40 mA through each east and west tap (``make verify-ir-taps`` on the second
pass). The worst points were in the horizontal arm, at (951.6, 1126.4) um on
VDD and (771.6, 1175.2) um on VSS, where the arm's short TopMetal1 straps met
few TopMetal2 straps of their rail.

Cause
-----

The taps fed thin wires. The ring and the straps had 5 um of TopMetal2 for
each 64 mA tap, while TopMetal2 carries no signal at the top and lay mostly
unused over the partitions.

Change
------

``flow/vrc_core/pdn.tcl`` now builds a TopMetal2 mesh over the whole die, the
partitions included:

- A 30 um bus a rail along the south edge, along the horizontal arm and along
  the north edge (40 um in the trial and the rehearsal below).
- 18 um fingers at a 60 um pitch a rail between the buses, 12 um apart.
- A via at every crossing of a TopMetal2 strap with a partition supply stripe
  of its rail, and with the top's own TopMetal1 straps.
- Six taps a rail, each 80 um wide (the kit's core supply pad) and as tall as
  its bus: two on each edge bus at a quarter and three quarters of the die
  width, and one at each end of the arm's bus.

TopMetal2 covers about 60% of the die, under the kit's 70% density limit. No
TopMetal1 or signal layer changed. The hand estimate of each path is in the
specification (*Power grid and IR drop*, *Drop estimate*).

Trial on the second pass
------------------------

The grid was first rebuilt on a copy of the second pass's final top, with its
cells and routing unchanged, and ``signoff run --only power,ir`` was run on
it. ``make verify-ir-sum`` then added the partition's own drop.

::

    fail drop/VDD: 1.6407 % (at most 1), 17.7 mV at ANTENNA_38 (951.6, 1126.44)      second pass
    fail drop/VSS: 1.7018 % (at most 1), 18.4 mV at clkbuf_5_9__f_cfg_clk (771.6, 1175.19)
    pass drop/VDD: 0.58074 % (at most 1), 6.27 mV at u_pipe0 (792.6, 1729.4)           trial
    pass drop/VSS: 0.58787 % (at most 1), 6.35 mV at clkbuf_5_9__f_cfg_clk (771.6, 1175.19)

===================== ============ ==================== ==================== ================= ===========
Level and rail        Run          Worst drop           Place (um)           Per-instance sum  Power
===================== ============ ==================== ==================== ================= ===========
vrc_core VDD          second pass  17.72 mV (1.641%)    (951.6, 1126.4) arm  1.641%            334.0 mW
vrc_core VSS          second pass  18.38 mV (1.702%)    (771.6, 1175.2) arm  1.702%            334.0 mW
vrc_core VDD          trial        6.27 mV (0.581%)     (792.6, 1729.4)      0.631%            334.0 mW
vrc_core VSS          trial        6.35 mV (0.588%)     (771.6, 1175.2) arm  0.588%            334.0 mW
vrc_pipe VDD          second pass  0.55 mV (0.050%)     (718.3, 850.2)       see above         80.64 mW
vrc_pipe VSS          second pass  0.44 mV (0.040%)     (1154.8, 725.5)      see above         80.64 mW
===================== ============ ==================== ==================== ================= ===========

The per-instance sum is the top's drop at a partition's pins plus the
partition's own drop at each of its cells, or the top's drop alone for the
top's own cells. The second pass's script summed the partition instances only
and read 1.58% at most, while the top's own worst cell read 1.702% on VSS.
Both figures were right, and the larger one was the one that the
specification holds. The script now covers the top's own cells and fails on
the second pass.

The estimate gave 5 to 6.5 mV for the top. The trial read 6.3 mV, with the
VDD point under the north tap midway between the north bus and the arm bus,
where the estimate put it.

Rehearsal rebuild
-----------------

A full ``make signoff`` at commit 1d933f4 (6 threads), with the 40 um buses,
rebuilt both levels to GDS. Its top read 0.581% on VDD and 0.588% on VSS at
334.06 mW, as the trial did, and passed ``ir``, ``lvs`` and the grid check.
It failed DRC on the kit's slit rule for wide TopMetal2::

    fail rule/Slt.c.TM2: 6 of 'Max. TopMetal2 width without requiring a slit = 30.00'
         at (1659.84, 40.90) in vrc_core, (1659.84, 90.90) in vrc_core, (1659.84, 1126.01) in vrc_core and 3 more

The six buses are now 30 um wide. The same trial copy with 30 um buses read
0.616% on VDD (6.65 mV at (792.6, 1729.4) um in ``u_pipe0``) and 0.714% on
VSS (7.71 mV at (771.6, 1175.2) um in the arm), against 1.0%. The narrower
arm buses carry the arm's own cells less well, so VSS in the arm rose most.

The rehearsal's top also missed setup by 0.006 ns from ``scan_in[2]`` to
``u_pipe0/scan_in[2]`` in func and bist at the slow corner, which the
stronger port buffers of the flow now address, and its partition missed hold
by 0.042 ns at a class table BIST address at the fast corner, which the
ECO's larger hold margin now covers. The final figures come from
the full rebuild in *Third sign-off pass*.
