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
