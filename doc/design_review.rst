=========================
vrc_core design review
=========================

Before any design work the plan was reviewed against the requirements
alone, by working concrete cases through it step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Every row below is a fault shown
with its failing case. The fix is now part of *vrc_core volume ray-casting
core* and *vrc_core interface*. Rows R9 to R12 were found in a second reading
of the plan while the specification was written. Rows R13 to R17 were found
in a review of the change that was to narrow the vertical arm after release
1.0, rows R18 and R19 in a review of release 1.2's change, which moved
the partition's table, BIST and scan pins and the register port's read-back,
rows R20 to R24 in a review of release 1.3's change, which added spare
cells, the metal revision field, decap and the metal-only stage, and rows
R25 to R28 in a review of release 1.4's change, which signs the layout off
at a 125 MHz speed grade as well, rows R29 to R32 in a review of release
1.5's change, which shares the tie cells and gives their area back as die,
rows R33 and R34 in a review of release 1.6's change, which releases each
partition from a register of its own and designs its reset network, and row
R35 in a reading of the register port's reset crossing after release 1.6.

The last column names the testbench run (``bench run test=NAME``) or the flow
run that covers each fault.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - W = 32. Each pipeline works two row groups (64 beams) behind its input.
       After the last beam (x = 31, g = 15, z = 255) no valid beam arrives, so
       groups 14 and 15 of the last slice stay in the line delays. The drain
       sends rays 448 to 511 (256 pixels) without their last sample, and the
       next section's first 64 beams push the stale values into its own rays.
     - high
     - The sequencer follows the last beam with 2W + ``PIPE_DEPTH`` flush
       beats, valid and carrying no voxel, and the drain starts after the last
       accumulator write. The cycles count in the frame time.
     - bench run test=flush (one section empty except the last slice, then a
       two-section frame with nothing left over)
   * - R2
     - Ray (31, 13) needs voxel column 32 for its sample and b(32) and b(33)
       for its x gradient. Column 32 belongs to the next section, fetched
       about 133,000 cycles later. Rows -1 and 64 and the wrap at g = 15 fail
       the same way.
     - high
     - Sections are independent, and a neighbour outside the section is the
       nearest one inside, in the RTL and the model alike. A seam of up to one
       voxel remains. Overlap beams would cost 16.7% (W = 32) to 22.9% (W =
       16) more cycles, which the throughput target rules out.
     - bench run test=edges (two-section ramp, columns 31 and 32, rows 63 and
       64, bit for bit, with the seam against an unsectioned render reported)
   * - R3
     - 256-cubed at 4 samples per cycle is 4,194,304 cycles (34.95 ms). 35.0 ms
       allows 178 cycles per section for flush and drain, against 2048 pixels
       plus 2W + ``PIPE_DEPTH`` flush beats. Both accumulator ports are busy every cycle,
       so the drain cannot overlap. Shear 0.364 gives 44 sections.
     - high
     - None within the 20 stated macros and one pixel per cycle. The core is
       held to the within-section rate of 480 M samples/s. The plan states the
       exact frame time (35.5 ms along an axis, 48.9 ms at shear 0.364 in x), and
       the 35 ms frame stays a listed miss with this cause.
     - bench run test=virus (rate), bench run test=frame (cycles from the first
       voxel to the last pixel against the formula)
   * - R4
     - TopMetal2 runs horizontally and the partitions own the TopMetal1 inside
       their outlines. A north tap's current reaches the top's nearest vertical
       metal 559 um away in the vertical arm, 42 mV (3.5%) on a 10 um strap at
       52 mA. The real path down the partitions' TopMetal1 stripes (about 26
       mV) appears in neither level's IR figure.
     - high
     - The top lays its own TopMetal1 over every partition TopMetal1 pin
       stripe, found by query on each instance. The limit is shared 1.25% top
       and 0.75% partition at 1.25 times power (1.0% and 0.6% at the workload
       power).
     - overlay straps in the top's grid, 240 TopMetal1 shapes over the
       partitions' supply pins (*vrc_core floorplan trials*, placed result).
       ``make verify-ir-overlay`` (sign-off's ir check on the top with and
       without the straps and their extensions) and ``make verify-ir-sum``
       (the per-instance sum of both levels' drops), recorded in *Second
       sign-off pass*. Sign-off's analysis reads the partitions' pin stripes
       as wires, so the straps alone changed nothing. The stripes stop 7.34
       um inside the outline, and only carrying the straps out to the ring
       and the arm took the drop from 5.70% and 14.51% to 1.64% and 1.70%,
       still over the top's 1.0%. The top's grid now adds a TopMetal2 mesh
       over the partitions, 30 um buses and 18 um fingers with a via on every
       partition stripe, and 80 um taps (*Top power grid rework*). In the
       release run ``ir`` reads 0.621% on VDD and 0.726% on VSS, and the sum
       over every partition cell and the top's own cells 0.726% at most
       (*Release run*)
   * - R5
     - 56% of (1.25 - 0.581) mm2 is 0.375 mm2 of cells. About 5 mm of macro edge
       faces logic, and 40 um halos remove about 0.2 mm2, so the rows would run
       at 77 to 83%. The same layout reads 76.5% as sign-off's
       ``utilisation_pct``.
     - medium
     - Utilization is cell area over placement-row area (core less macros,
       halos and hard blockages), 56% on the final layout, with sign-off's
       figure beside it. The core is derived from the macros, halos and
       logic strips, 1,511 x 1,092 um (1.651 mm2).
     - floorplan check on the placed partition (``make check-pipe``, in CI):
       row utilization 48.7% placed and 56.5% projected, no cell or row inside
       a halo. Global route of the kept floorplan with zero overflow
       (*vrc_pipe floorplan trials*)
   * - R6
     - Slow corner, 0.5 ns clock advance at the macros, scan flop
       clock-to-output 0.27 ns, data hold 1.00 ns: -0.28 ns of hold slack. At
       the fast corner the advance shrinks about 2.7 times, to 0.18 to 0.30 ns,
       against 0.37 ns of hold. MEN and WEN need +0.24 and +0.36 ns of setup,
       so an advance of 0.8 ns costs them 1.0 to 1.2 ns.
     - medium
     - Every macro input and output is registered next to the pin edge, the
       advance is set from timing at both corners after the clock tree, and
       about 400 hold cells per partition are budgeted.
     - ``make verify-macro-timing``: the clock advance, input setup and hold
       and the read path at every macro pin, func and bist, slow and fast
       corners, one corner a session, with the hold cell count
   * - R7
     - On a 1,118 um core the pin third is 373 um long, and the slice memory
       (219.77 um tall) in the same corner faces 59% of it, ring pins
       included. Metal1 to Metal4 are blocked there, so ring nets climb about
       260 um before reaching any logic.
     - medium
     - The pin band is kept free of macros, the slice memory sits beside it at
       the outer end of the same edge, and the outline follows from macro
       widths and halos.
     - floorplan check on the placed partition (``make check-pipe``, in CI):
       298 pins on the east edge from 17.6 to 516.6 um, no macro within
       200 um in front of them. Global route of the kept floorplan with zero
       overflow (*vrc_pipe floorplan trials*). ``make verify-ring-wires``
       measures the routed wire from each ring pin to its register. The
       floorplan fixes each ring register beside its pin and its port cell
       (an input's hold delay cell, an output's port buffer) beside the
       register. In the release run every ring register sits within
       48.5 um of its pin and every path within 122.3 um of wire, against
       200 um (*Ring wire trials*)
   * - R8
     - A separate A_BIST_CLK sink misses the macro clock advance, so bist-mode
       reads are timed 0.5 to 0.8 ns optimistically. An A_BIST_EN edge from the
       register port side is timed in no mode and can cut a clock pulse. A
       BIST started mid-section leaves test patterns in the section and the
       tables.
     - medium
     - Both clock pins on one net in the SRAM wrapper, A_BIST_EN from a
       ``clk`` register in each partition with MEN and BIST_MEN low a cycle
       either side, BIST refused while a frame runs, and the tables marked
       invalid after BIST until written again.
     - bench run test=bist (BIST during a frame, BIST length, the pattern
       left in every table copy, frame after BIST with and without reload),
       ``make verify-macro-timing`` in the bist mode, and ``make verify-bist``
       (BIST and main resets on the routed partition netlist, with assertions
       at all 32 macro ports)
   * - R9
     - A ray starts a section with the accumulators left by the same ray
       address in the previous section. A ray that saturated there is not
       written again and sends its old pixel. A ray whose first sample is
       transparent is skipped, so its later samples composite onto the old
       colour and opacity.
     - high
     - First-slice rule: in the first slice the accumulators are taken as 0,
       stored saturation is ignored, and the result is always written (zeros
       when the sample is skipped). The slice memory word read in the first
       slice is replaced the same way.
     - bench run test=skip
   * - R10
     - ``rst_n`` asserted during a frame clears the macro input registers
       asynchronously, possibly inside the address hold window of a table
       read, which can disturb the table. The tables stay marked valid, and the
       next frame renders with corrupted entries. A reset during BIST drops
       A_BIST_EN in the same instant as MEN, with the same effect.
     - medium
     - Every assertion of ``rst_n`` clears both valid flags, and FRAME_START is
       refused (START_ERR) while either table is invalid.
     - bench run test=reset_main
   * - R11
     - With a reset of one domain alone the crossing can repeat an access (the
       main domain leaves reset, sees the old request still high, and performs
       it again) or invent one (the port leaves reset, sees a stale
       acknowledge, and completes an access that never happened).
     - high
     - A pending access is acknowledged exactly once and never repeated, none
       is invented, and a new request waits until both domains are up. The
       minimum reset lengths are derived from the crossing.
     - bench run test=reset_main, bench run test=reset_cfg, bench run
       test=reset_both
   * - R12
     - ``rst_n`` asserts 5 ns before the ``cfg_clk`` edge that samples a new
       ``cfg_req`` for a SECTION_COUNT write. The port's view of the main
       domain comes only through a two-flop synchronizer and still reads *up*
       for up to three ``cfg_clk`` periods, so the port starts the access. It
       then sees the reset and acknowledges the write with data 0. The write
       was never performed, and the port has accepted a transfer while the
       logic behind it was in reset.
     - medium
     - Fixed in the RTL. Two edges after an access's start edge the port's
       synchronizer shows whether the main domain was up at that edge. An
       access whose start edge came after the assertion is withdrawn
       unacknowledged when the port sees the reset, before the main domain
       can sample it, and started again once the port sees the main domain
       up, so it is performed once. A pending one is acknowledged with data
       0 by the 3rd ``cfg_clk`` edge after the assertion (R35).
     - bench run test=reset_main (``rst_n`` asserted at 20 points from 0.5 to
       247.5 ns after ``cfg_req`` rises, before and after the port starts the
       access, with the acknowledge placed against the reset and the
       register checked). The RTL without the fix fails it
   * - R13
     - With every register placed in the cut's favour, the cut just north of
       the centre still carries about 205 nets (clock, reset, the voxel
       handshake and the south partitions' voxels, the beam broadcast and
       drain control, the north partitions' used drain bytes, 72 ring hops,
       scan). A 49.92 um arm has 229 vertical tracks, the top's two
       TopMetal1 straps take 51, and the routing adjustments leave about 139.
     - high
     - An arm may be as wide as its logic and nets need, with the plain
       stretch on each side within 50 um. Every cut was counted before the
       trials (409 nets north of the centre with the units there), and each
       trial's arm was sized from the count. No arm narrow enough for the
       plain stretches routed, so release 1.0's 240 um arm stays.
     - the cut counts in *vrc_core volume ray-casting core*, section *Cuts
       across the arms*, against the global route of each trial in *Channel
       trials*, sections *Units gathered at the centre* and *Table, BIST and
       scan pins on the horizontal arm*, and ``make verify-channels`` on the
       release 1.1 run's final layout (180 slices over 50 um, still failing)
   * - R14
     - A cross of 50 um arms has 262,480 um2 of rows. The release's 158,727
       um2 of top cells would fill 60.5% of them, above the top's placement
       density of 0.5. The 300 um around the centre has 61,890 um2 of rows
       against about 56,900 um2 of cells placed there.
     - high
     - The area of each stretch is budgeted at the placement density. Filling
       the whole cross at 0.5 needs a vertical arm of about 74 to 80 um, with
       logic along its whole length.
     - cell area per 100 um stretch of the arm against its budget, recorded
       with each trial in *Channel trials* (``flow/arm_cuts.tcl``)
   * - R15
     - Metal5 is blocked over the partitions and TopMetal2 carries only
       supply, so a top TopMetal1 track over ``u_pipe0`` can be entered only
       at its ends. A drain net from ``u_pipe0`` to the centre would detour
       more than 2 mm. The full abstract obstructs TopMetal1 between the
       stripes, and a top wire that overlaps a partition stripe merges with
       it and passes DRC.
     - high for that option
     - The option serves only nets that pass a partition whole. It was tried
       at global route only, with an abstract open on TopMetal1 and on Metal5
       corridors, and did not clear the overflow. The partition was not
       changed, so no top wire runs over a partition, and the overlap check
       was not written.
     - *Channel trials*, sections *Routing over the partitions on TopMetal1*
       and *Units gathered at the centre*, and LVS of the top in the release
       1.1 run (sign-off ``lvs``, clean)
   * - R16
     - The partition's west edge in R0 becomes the die's east edge in the
       copies that are mirrored in x. A table pin on the south edge, where
       the reflectance map blocks Metal1 to Metal4 along the first 421 um,
       would be 1,100 um from the centre in those copies.
     - medium
     - The copies are placed in R0, MY, R180 and MX, so the partition's
       south-east corner faces the centre in all four. Every signal pin is on
       the east edge, ordered by distance from that corner, with the table
       and BIST pins beyond the drain.
     - ``make verify-ring-wires`` in the release 1.1 run (every copy's ring
       port wires within 200 um, 120.7 um at most), and the horizontal arm's
       cuts in *Channel trials*
   * - R17
     - The weight wx of slice z is bits 15 to 8 of z times ``SHEAR_X``, and
       wy and wz follow from ``SHEAR_Y`` and ``WEIGHT_Z``, which the
       sequencer copies at frame start. The flags carry none of these 40
       bits, so generating the weights inside the partition trades 24 pins
       for 40. The 9-bit ``in_ray`` port is already unused inside
       ``vrc_pipe``.
     - medium
     - The weights stay at the top. Dropping ``in_ray`` was measured at
       global route first: it takes 9 to 25 nets off a cut of about 480 and
       reduced the overflow by 9%, which does not decide the route, so the
       partition's ports stayed unchanged in release 1.1. ``in_ray`` left
       them in release 1.2, with the pin move of R18.
     - the boundary count and the trial *A and B* in *Channel trials*
   * - R18
     - The cut across the horizontal arm at the west edge of the vertical arm
       carries 62 nets wherever the register port sits (shared table write,
       select, address and BIST start, 44; the west partitions' scan pins,
       16; ``scan_en`` and ``test_mode``). With the port at the centre, its 81
       external nets and the west partitions' table and BIST nets bring the
       cut to 223. With the port on the west arm and the read-back ORed at
       the centre, the configuration outputs to the sequencer (63), the east
       partitions' strobes and BIST results (14), the west read-back going to
       the OR (66) and the merged word coming back (33) bring it to 238.
       Both exceed the 158 tracks of a 49 um arm.
     - high
     - The port stays whole at the west end. Each side merges its own
       partitions' read-back on its own side of the cut, and the west side
       merges the east side's word too, so one 33-bit word runs along the
       arm. The frame registers sit beside the sequencer, written over the
       table bus and read back through the east return. The cut counts about
       127 nets by hand and 142 in the global route, so the table write data
       did not need two beats.
     - the cut counts in *vrc_core volume ray-casting core*, section *Cuts
       across the arms*, against the global route in *Channel trials*,
       section *Release 1.2 arrangement*, and bench run test=regs in the
       release 1.2 run (every register written and read back, and the
       table read-back from each of the four partitions), with the
       acknowledge edge counts unchanged in every run
   * - R19
     - The cut budget of release 1.1 left out the top's TopMetal1 straps in
       the arm, a 5 um pair every 30 um with via stacks, which take about 139
       of the 445 tracks of a 123.84 um arm. About 306 tracks are left for 303
       nets, and every trial at that width overflowed Metal2. An arm of 135 to
       155 um would leave margin, but the north stretch holds only the voxel
       distribution's 27.84 um strip, so its plain stretches would be 54 to
       64 um.
     - high
     - The straps are counted in the budget (``flow/arm_cuts.tcl`` subtracts
       them). The vertical arm keeps one strap pair down its middle and the
       horizontal arm pairs only along the register port, since the cross's
       cells draw about 12 mW. The sequencer and frame registers join the
       voxel distribution north of a 100 um centre, so the north strip is
       62.4 um wide. The arm is 112.32 um, with 273 nets against 361 tracks.
     - the cut budget with straps against the global route, and the
       detailed route of the top on the partition's views in *Channel
       trials*, section *Release 1.2 arrangement* (no overflow, no router
       violations), and the top's IR drop and ``make verify-channels`` in
       the release 1.2 run
   * - R20
     - The kit's decap cells are spacer cells in its LEF, the same class as
       fill. Decap inserted before detailed routing would be removed by the
       antenna rounds and by both ECO rounds, which call
       ``remove_fillers`` and refill with plain fill cells, so the final
       databases would carry no decap and a stated nF figure would be
       false.
     - high
     - Every stage that removes fill before a detailed route inserts decap
       again before that route (``flow/decap.tcl``, from the route stage's
       antenna rounds and both ECO rounds), and the figure is taken from
       the final database.
     - ``make verify-decap`` in the release 1.3 run (1bff65a): the
       partition holds 24,773 ``sg13g2_decap_8`` and 5,322
       ``sg13g2_decap_4`` (0.974 nF) and the top 16,025 and 1,518
       (0.596 nF) in the final databases, and sign-off's DRC passed on both
       GDS files with the decap in
   * - R21
     - A trial netlist whose ID reads 5652_4302h fails the locked bench,
       which checks 5652_4301h in the gate simulation of the final netlist,
       and fails equivalence with the release netlist. The revision sits in
       the top, so the partition's trial would patch nothing.
     - high
     - The trial patch in each level rebuilds one existing control gate
       from a spare in another cluster, so the function, every bench and
       equivalence hold, and its sign-off checks the frozen base layers. A
       metal release that changes the function, the revision included, is
       a change of its own, with the RTL and the bench patched together.
     - the metal-only trial's sign-off on each level
       (``signoff/vrc_pipe_metal.toml``, ``signoff/vrc_core_metal.toml``)
       on release 1.3's databases: SIGNOFF PASS on both, 30 checks on
       the partition and 31 on the top, ``frozen`` and ``equiv`` among
       them (*Release 1.3 run*)
   * - R22
     - A spare flop with tied clock and scan pins is a scan cell outside
       every chain, so the scan check's count of the level's scan flops
       exceeds the chains' length and fails. A flop whose clock pin is tied
       has no clock, which the flow's and sign-off's constraint checks
       report as an unclocked register.
     - high
     - Spare flops are the non-scan ``sg13g2_dfrbp_1``. Their clock pins
       join the clock port that clocks the nearest registers before the
       tree is built, and their data and reset pins are tied. The placed
       scan check counts them apart.
     - ``make verify-scan`` on both final layouts and sign-off's
       ``constrained`` and ``clocks`` checks in the release 1.3 run
       (1bff65a): 4 and 19 chains shifted through, the spare flops counted
       apart, and ``constrained`` and ``clocks`` passed on both levels
   * - R23
     - A patch net of about 150 um from a spare's NAND2 input to an
       existing net can exceed the antenna ratio of a 0.24 um2 gate, and
       the flow's only repair adds diodes and refills rows, which changes
       the base layers that the frozen check holds.
     - medium
     - Every cluster holds two antenna diodes. The metal-only stage
       repairs a violation first by a jump to a higher metal near the gate,
       then with the nearest free cluster diode, and stops on a violation
       on a net that the patch did not change.
     - sign-off's antenna check on the trial's layouts: no violation on
       either level, with no cluster diode used, and 0 antenna violations
       after the stage's first route
   * - R24
     - The top's registers run along about 1,000 um of each stretch of the
       vertical arm and 1,150 um of the west arm, so clusters of about
       300 um reach each cannot cover them with ten.
     - medium
     - The top's spare count follows from the 150 um coverage, not from a
       share of the cells: sites are chosen until every register lies
       within 145 um of one.
     - ``make verify-spares`` on both final layouts and
       ``make verify-spares-refuses`` (one cluster removed) in the release
       1.3 run (1bff65a): every register within 139.6 um (partition, 28
       clusters) and 142.5 um (top, 19 clusters) of a cluster, and with
       ``spare_24`` removed 217 partition registers over 150 um, which the
       check refuses
   * - R25
     - Both grades sign off the same partition GDS. Without a named report
       on the ``vrc_pipe`` macro, the top's sign-off takes the newest
       complete partition run for that GDS, so a 125 MHz top run after the
       120 MHz partition run counts each partition at its 120 MHz power
       (about 336 mW for the top instead of about 349 mW) and passes its
       ``levels`` check on the 120 MHz verdict.
     - high
     - Every top configuration, the metal-only ones included, names its
       own grade's partition report on the ``vrc_pipe`` macro
       (``pipe_report``). ``make signoff`` signs each grade's partition
       off before its top, and ``verify-ir-sum`` reads the two sign-off
       folders of one grade (``VERIFY_GRADE``).
     - the release 1.4 run (3745ef1): the ``levels`` check of
       ``vrc_core_125`` reads ``build/signoff/vrc_pipe_125/report.json
       says PASS``, and the top's 348.76 mW is four partitions at that
       run's 84.12 mW and 12.29 mW of its own cells (334.83 mW, 80.75 and
       11.82 mW at 120 MHz). ``make own-checks-125`` read the 125 MHz pair
       in ``verify-ir-sum``: every sum within 1.6%, worst 0.898%
   * - R26
     - With one design file, sign-off passes 8.333 ns to every bench run.
       Runs given 8.0 ns by hand fail the bench's clock item, and 8.0 ns in
       ``design.json`` moves the 120 MHz sign-off to 8.0 ns. Left at the
       default, the bench reads 480.02 M samples/s against the grade's 500.
     - medium
     - The 125 MHz configurations name design files of their own,
       ``designs/vrc_core_125.json`` and ``designs/vrc_pipe_125.json``,
       with ``clk`` at 8.0 ns for period and target, generated with the
       configurations by ``scripts/grade_designs.py`` and checked in CI.
     - both 125 MHz sign-offs in the release 1.4 run (3745ef1), SIGNOFF
       PASS: every bench run at 8.0 ns, ``bench_msamples_per_s`` 500,
       ``period_ns`` 8.0, and the power check's item ``period/clk`` reads
       that the workload runs ``clk`` at 8 ns and the mode signs it off at
       8 ns
   * - R27
     - The pixel port registers load on ``pix_ready`` and drive the pixel
       outputs, so their input and output hold add up to a sum that their
       clock arrival cannot move. With 0.30 ns of port margin on both
       sides, input hold needed an ``sg13g2_dlygate4sd3_1`` on
       ``pix_ready`` (0.26 ns fast, 0.67 ns slow), which took the pixel
       path's setup at 8.0 ns.
     - medium
     - The margins follow their cause. Every partition register is clocked
       ahead of the top's, so input setup and output hold need none, output
       setup keeps 0.30 ns, and input hold takes 0.30 ns at the slow and
       typical corners and 0.13 ns at the fast one. After the tree, hold
       repair does without ``sg13g2_dlygate4sd3_1``.
     - ``make verify-views-flat`` at both corners with the per-corner
       margin in both grades of the release 1.4 run (3745ef1): no port
       reads more than 0.005 ns more slack through the views than flat.
       Sign-off's hold on the pixel ports of ``vrc_core_125`` at the fast
       corner: +0.192 ns on ``pix_ready`` and +0.198 ns on the outputs,
       and setup on ``pix_ready`` +0.558 ns
   * - R28
     - At 8.0 ns the ``clk`` and ``cfg_clk`` edges coincide every 40 ns,
       which the 8.333 ns runs never showed. A table read takes 10
       ``clk`` periods, exactly 4 ``cfg_clk`` periods, so its acknowledge
       at the 8th ``cfg_clk`` edge after the one that first samples the
       request rests on the flops' own delays.
     - low
     - None in the design. The register port's crossings are synchronized,
       and the acknowledge counts are checked at the new period before any
       flow work.
     - the locked bench at 8.0 ns in CI (``signoff/vrc_core_125.toml
       --only design,bench``) and in both 125 MHz sign-offs of the release
       1.4 run (3745ef1) on the RTL, the synthesis netlist and the final
       netlist: every run passes, the register accesses acknowledged at
       the 5th ``cfg_clk`` edge after the one that first samples the
       request and the table reads at the 8th (the 5th or 6th, and the
       8th, at 8.333 ns)
   * - R29
     - The installed ``repair_tie_fanout`` parses ``-max_fanout`` and
       passes only the separation on, so it makes one tie per load pin:
       with ``-max_fanout 8`` the partition still gets 4,716
       ``sg13g2_tiehi`` and 242 ``sg13g2_tielo``, before scan and
       placement, where no location exists to group by.
     - high
     - One tie per pin through global placement, then a stage of the
       flow's own (``flow/tie_merge.tcl``) that groups each value's loads
       by class, unit and placed location, at most 8 to a tie, keeps one
       of the group's own ties at its centre and reconnects. The spare
       clusters' ties, the metal revision's and the ``pipe_id`` ties are
       left out by name. The floorplans count one tie per eight pins.
     - ``make tie-counts-pipe`` and ``tie-counts-core`` on the first release
       1.5 run (25f7a2e), whose partition the release run at 2e56504
       repeated, and ``tie-counts-core`` on the top of the release run at
       2e56504, with the same counts: the partition has 4,138 logic and 754 macro ties, one
       per pin, from the floorplan through global placement, and 749 and
       135 from the merge stage to the final layout, with 54 spare cluster
       ties apart; the top has 361 logic ties through global placement and
       60 after, with the 16 revision and ``pipe_id`` ties one per pin
   * - R30
     - The floorplan takes the width from the macros, halos and middle
       channel and the height from the west column's stack (1,090 um),
       which already exceeds the rows' height, so the unchanged script
       rebuilds the same core, now at 52.4%. Taking the area from the
       width narrows the only route out of the region north of the upper
       accumulator from 140 to 88 um.
     - high
     - The shading and classification strips of the west column go from
       40 to 20 um, so that the column is 1,050 um and the rows set the
       height (1,054.62 um). Three arrangements were globally routed: the
       shorter strips, 25 um pin halos (the column still sets the height,
       55.5% projected) and the class table beside the reflectance map
       (the weakest timing, the tallest core). All three routed without
       overflow.
     - the three arrangements' global routes in runs/release_1_5.rst
       (*Outline trials*): no overflow after 13, 14 and 13 extra
       iterations, with their congestion maps; the release 1.5 runs'
       partition (25f7a2e, repeated stage by stage at 2e56504) routed
       without overflow (15) on a core of 1,511.04 x 1,054.62 um, and
       ``make verify-util`` on the release run's final layout (2e56504)
       reads 56.2% of the placement rows (65.9% as sign-off's
       ``utilisation_pct``); its sign-off passed at both grades, also
       under ``--release``
   * - R31
     - Sign-off's electrical check holds a tie's net constant and does not
       count its loads: release 1.4 passed it with every spare cluster's
       tie-high net at 11 loads and its tie-low net at 9. A merge that left
       300 ``RESET_B`` pins on one tie would pass as well.
     - low
     - Eight loads is the team's rule, the kit's default maximum fanout.
       The floorplan check counts the loads and the half-perimeter of every
       tie net outside the excluded classes and fails above the rule.
     - ``make check-pipe`` (in ``make ci``) passes on the placed
       partition with at most 8 loads a tie, and ``make check-cases-pipe``
       refuses the same placement with 11 loads moved onto one tie (``ties
       FAIL ... drives 12 loads``), in CI and on release 1.4's placement
   * - R32
     - 754 tied pins are SRAM pins (``A_DLY``, ``B_DLY`` and the bit masks:
       520 high, 234 low) on the macros' pin edges behind the 40 um halo,
       so a single length limit set for the logic fails at every macro
       group.
     - low
     - Separate limits: groups within 80 um (logic) and 48 um (macro pins)
       of half-perimeter, and tie nets within 100 um and 110 um, the tie
       standing beyond the pin halo at a macro. The floorplan check
       reports the longest net of each class.
     - the floorplan check on the first release 1.5 run's placed
       partition (25f7a2e; the release run at 2e56504 placed the same):
       longest logic tie net 82.6 um (limit 100 um), longest macro tie net
       96.8 um (limit 110 um); at the final layout 83.8 and 101.8 um
       (``make tie-counts-pipe``)
   * - R33
     - The partition's views are written with ``test_mode`` at 0, so the
       only check that they keep on ``rst_n`` is the release register's
       recovery. In shift the bypass takes ``rst_n`` from the top's port
       to every ``RESET_B``, more than 1 mm past the partition's pin, while
       the top bounds only the pin and no partition check bounds the rest:
       the views would read several tenths of a nanosecond more slack than
       flat timing.
     - medium
     - The partition's shift constraints bound ``rst_n`` to every register
       that it resets at the main period less the top's 2.1 ns, the tree
       stage reports that path at both corners, and each corner's view run
       writes the path's delay with recovery beside the view, measured with
       every input at a 0.30 ns transition. The top's
       shift constraints bound each partition's reset pin by that figure
       and fail when the file is missing. ``verify-views-flat`` compares the
       paths through the partitions' reset pins as well as the ports.
     - on release 1.5's layouts ``make verify-views-flat`` in all three
       modes at the slow and fast corners and at 8.333 and 8.0 ns passes
       with 207 rows in shift (203 ports, 4 reset pins), and refuses a view
       figure made 2.0 ns wrong (3.703 ns through the views against 3.085
       flat). On the first release 1.6 trial the tree stage reads
       ``rst_n`` in shift at 2.359 ns (slow) and 1.241 ns (fast) with
       recovery against 5.900 ns, and sign-off of ``vrc_pipe`` times the
       bound (6.233 ns at 8.333 ns); the second trial's views give the
       delay as 2.269 ns (slow) and 0.912 ns (fast) with recovery.
       On release 1.6's first run (a7bdb94) the views give 2.261 ns (slow) and
       1.402 ns (typical) with recovery; ``verify-flat-sta`` in shift passes at
       both grades (top +1.904 ns at 120 MHz and +1.571 ns at 125 MHz, slow
       corner, partition +3.972 and +3.639 ns), and ``verify-views-flat``
       fails at both grades: in shift the partitions' reset pins read 0.054 ns
       more slack through the views than flat at the slow corner
       (``u_pipe0/rst_n`` 4.3525 against 4.2985 ns at 120 MHz) and 0.003 ns at
       the fast corner, beside the clk ports' 0.070 ns (runs/release_1_6.rst,
       *Views against flat timing*). The delay had been measured behind the
       shift constraints' ``sg13g2_buf_4`` driving cell, 0.044 ns at the
       pin, where the top drives the pins at 0.17 ns. The view runs now
       time every input at 0.30 ns and fail when ``rst_n`` shows another
       transition (seen once: 0.039 ns in CI's placed abstract before it
       left the inputs undriven). On the first run's partition with a top
       rebuilt with the clk port reference margin, the views give 2.378 ns
       (slow) and 1.027 ns (fast), and ``make verify-views-flat`` passes at
       both grades, the reset pins reading 0.057 ns (slow) and 0.099 ns
       (fast) less slack through the views than flat. On the release run
       (7256166) the views give 2.378 ns (slow), 1.517 ns (typical) and
       1.027 ns (fast); ``verify-flat-sta`` in shift passes at both grades
       (top +2.125 and +1.792 ns, partition +3.972 and +3.639 ns, slow
       corner), and ``verify-views-flat`` passes at both grades in all
       three modes at both corners, the four reset pins reading 0.057 to
       0.061 ns (slow) and 0.099 to 0.102 ns (fast) less slack through the
       views than flat (``u_pipe0/rst_n`` 4.2807 against 4.3376 ns, slow,
       120 MHz; runs/release_1_6.rst, *Release run at 7256166*)
   * - R34
     - One budget of about 400 hold cells cannot be met by removing reset
       removal alone: release 1.5 added 462 at the tree stage, 0 of them on
       reset removal, 382 on scan data and 79 on other register paths.
     - low
     - The tree stage counts hold cells by endpoint class (reset removal,
       SRAM input pins, ring and other ports, scan data, other) against a
       budget per class (0, 0, 4, 10 and 10) and fails on any cell on reset
       removal. The causes found were fixed there: the scan chains stitch
       the gated flops ahead of the free-running ones, the root that the
       slew repair left ahead of its port repeater goes behind it, the
       gated branches are balanced from measured arrivals, and the
       registers on input ports, with the release register, are clocked
       ahead of the mean from a tap of their own.
     - ``make hold-classes-pipe`` on release 1.5's databases (2e56504):
       0/0/1/382/79 at the tree stage, 0/73/3/400/87 after global route
       and 1/73/51/467/110 on the final layout (reset, SRAM, port, scan,
       other). On the first release 1.6 trial: 0/55/48/59/142 at the tree
       stage, 0/0/48/58/37 with the port repeater fix, and 1/21/52/117/52
       on its final layout, the one reset cell on the release register's
       removal from the pin. On the second trial, with the branches
       balanced and the early tap: 0/0/3/11/5 at the tree stage (scan one
       over its budget), 0/33/7/16/17 after global route and 0/37/12/69/88
       on the final layout. On release 1.6's two runs (a7bdb94, and 7256166
       on a byte-identical partition database), with the
       input-capturing flops stitched last and the early tap taken by each
       register's need: 0/0/4/5/3 at the tree stage, every class within its
       budget, 0/4/7/8/17 after global route and 0/8/13/62/80 on the final
       layout (runs/release_1_6.rst)
   * - R35
     - A main reset reaches the register port's state machine as data that
       changes asynchronously to ``cfg_clk``. The main reset cleared the
       port's synchronizer of the main domain's *up* flag, whose output fed
       the start of an access, the state, the request level, the held
       access, ``cfg_ack`` and ``cfg_rdata`` in the same edge. Where the
       fall reaches those registers across an edge with unequal arrival,
       some take the new value and some the old. With the request level
       kept at 1 and the access acknowledged, the main domain performs the
       access again after the reset and waits for ever, and no later access
       is acknowledged. With ``cfg_ack`` kept at 0 the port and the host
       wait for each other. Registers that each sample the main reset at
       the same edge fail in the same way: read data registers that do so
       can return a word made of the read value and 0. A zero-delay
       simulation gives every register the new value, so no RTL run shows
       it.
     - high
     - Fixed in the RTL. Only the register port reset clears the port's
       synchronizers, so every decision of the port rests on registers of
       its own clock. The port notes two edges after the start edge whether
       the main domain was up at that edge (R12), and acknowledges a pending
       access at the 3rd ``cfg_clk`` edge after the assertion with
       ``cfg_rdata`` = 0. ``cfg_ack`` is the only register that samples the
       main reset as data, at the edge that would raise it, so an
       acknowledge that the main domain raised just before the reset is
       held back to that 3rd edge, and every acknowledge carries either its
       whole read value or 0. The host and the port read ``cfg_ack`` one
       period later, and the ``[[crossing]]`` entry gives the reason, which
       sign-off lists as not verified. *Minimum reset lengths* is derived
       on the synchronizer's path alone, and the 100 ns stand.
     - ``make verify-port-reset`` (tests/vrc_core_port_reset_tb.sv): the
       fault's sequence with ``rst_n`` asserted 0.1 ns before an edge E,
       and each ``cfg_clk`` register of the port that the reset moves at E
       held at its old value across E in turn. ``make
       verify-port-reset-refuses`` runs it on the port before the change
       (tests/cases/vrc_cfg_port_premend.sv) and fails unless holding the
       request level (the port hangs) or ``cfg_ack`` (deadlock) fails. The
       locked bench's reset runs on RTL and netlists, and the extra bench
       ``vrc_core_port_tb`` (tests/vrc_core_port_tb.sv), which sign-off's
       coverage and mutant checks run: ``cfg_rdata`` holds from one
       acknowledge to the next except at an edge that a main reset keeps
       from raising ``cfg_ack``, and the outcome of a main reset at 26
       points of an access and while ``cfg_ack`` is held high. ``make
       verify-port-rdata`` reads ID with ``rst_n`` asserted 0.1 ns before
       the acknowledge edge, lets the reset reach at that edge only the
       ``cfg_rdata`` bits outside each of six masks, and requires ID or 0.
       ``make verify-port-rdata-refuses`` runs it on a port whose read data
       bits each sample the reset (tests/cases/vrc_cfg_port_bitwise.sv) and
       fails unless every split run fails
