# vrc_core: volume ray-casting core

`vrc_core` is the rendering core of a volume-rendering chip for CT and ultrasound consoles. It renders a volume of up to 256 x 256 x 256 12-bit voxels by object-order ray casting with parallel projection, at 480 M samples/s. Voxels arrive on a 48-bit valid/ready stream, composited RGBA8 pixels leave on a 32-bit stream, and a request/acknowledge register port on its own 50 MHz clock loads the transfer tables and starts frames. Four identical pipeline partitions (`vrc_pipe`, five SRAM macros each) sit in a 2 x 2 array around a central cross that holds the top level's own logic. The process is IHP SG13G2 and the main clock is 120 MHz. The same layout is also signed off at a 125 MHz speed grade, at which it renders 500 M samples/s.

![vrc_core final layout of the release 1.8 run at d135918: four partitions around the central cross, with the top's units in strips along the arms](runs/vrc_core_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration guide for the chip is [doc/integration.rst](doc/integration.rst), and the review of the plan with the test or run for each finding is [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/runs.rst).

## Targets and results

| release | commit | what it brought | sign-off | record |
|---|---|---|---|---|
| 1.0 | 486322a | first release, 240 um vertical arm | SIGNOFF PASS on both levels; channel check failing | [runs/signoff_release.rst](runs/signoff_release.rst) |
| 1.1 | 9f5cb66 | clock-path transition limit with trees built to it, measured partition timing views | SIGNOFF PASS on both levels, also `--release`; channel check failing | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | e374eef | 112.32 um vertical arm, every channel within 50 um | SIGNOFF PASS on both levels, also `--release`, all 20 own checks | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 1bff65a | spare cells, metal revision field, decap, routed estimate at global route, metal-only stage | SIGNOFF PASS on both levels, also `--release`, all 23 own checks (a first run at ed6163e failed the top's IR) | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4 | 3745ef1 | 125 MHz speed grade of the same layout, frame register read balanced in the tree, port margins by side and corner, rebuilds on content | SIGNOFF PASS on all four configurations (both levels at 120 and 125 MHz), also `--release`, all own checks at both grades | [runs/release_1_4.rst](runs/release_1_4.rst) |
| 1.5 | 2e56504 | tie cells shared, at most 8 loads each; partition 1,520.64 x 1,069.74 um and die 3,192.00 x 2,226.42 um at 56%; the top's west-arm registers on a root of their own; spare flops joined by their cluster's nearest register | SIGNOFF PASS on all four configurations, also `--release`, all own checks at both grades (a first run at 25f7a2e failed the top's port clock skew) | [runs/release_1_5.rst](runs/release_1_5.rst) |
| 1.6 | 7256166 | each partition released from a release register of its own through a designed reset tree; hold cells budgeted by endpoint class (12 at the tree stage, 462 in 1.5); partition setup +0.947 / +0.614 ns at 120 / 125 MHz | SIGNOFF PASS on all four configurations, also `--release`, all own checks at both grades (a first run at a7bdb94 failed `verify-views-flat`) | [runs/release_1_6.rst](runs/release_1_6.rst) |
| 1.7, not signed off | 004d3a0 | the register port takes a main reset through synchronizers only (R35); the top laid out again, the partition unchanged | SIGNOFF PASS on all four configurations, also `--release`; own checks `verify-top-views` (both grades) and `verify-channels` failing | [runs/release_1_7.rst](runs/release_1_7.rst) |
| 1.8 | d135918 | `cfg_rdata` straight from registers again, each bit sampling the main reset at the acknowledge; the top's strips spread to a 2% placement overflow, with the channel check before the tree | SIGNOFF PASS on all four configurations, also `--release`, all own checks at both grades (25 and 10) | [runs/release_1_8.rst](runs/release_1_8.rst) |

Release 1.8, commit d135918, is the signed-off release (runs/release_1_8.rst). It keeps release 1.7's register port, which learns of a main-domain reset through its two-flop synchronizer and acknowledges a pending access at the 3rd `cfg_clk` edge after the assertion, and takes the port's sample of the main reset into the read data registers, so that `cfg_rdata` comes straight from registers; where an assertion meets the acknowledge edge, each read data bit may read its value or 0. The top places its strips to a 2% overflow, and its clock tree starts only from a placement that passes the channel check. Its run built both levels from a clean clone with an empty build folder and gave SIGNOFF PASS with `--record` and with `--release` on `vrc_pipe`, `vrc_pipe_125`, `vrc_core` and `vrc_core_125`, and every own check passed (25 at 120 MHz, 10 at 125 MHz). Release 1.7 (004d3a0) is not signed off: `verify-top-views` and `verify-channels` failed on its run (runs/release_1_7.rst).

The table gives the release 1.8 run (d135918, [runs/release_1_8.rst](runs/release_1_8.rst), runs/signoff.csv), the layout of main's RTL. Both grades judge the one layout, so figures that read neither timing nor power are the same at both.

| target | specification | measured at 120 MHz | measured at 125 MHz | run |
|---|---|---|---|---|
| main clock, every mode and corner | 120 MHz (8.333 ns); 8.0 ns for the grade; setup and hold met | vrc_pipe setup +0.947 ns, hold +0.066 ns; vrc_core setup +0.450 ns, hold +0.048 ns | vrc_pipe +0.614 ns, +0.066 ns; vrc_core +0.117 ns, +0.048 ns | `signoff run` slack check, each configuration |
| flat timing across the hierarchy | met, with sign-off on the views reading no more slack than flat timing | met: the top +0.783 ns setup and +0.066 ns hold, its boundary paths +0.812 and +0.109 ns, shift +1.117 ns; the partition +0.947 and +0.066 ns. No top port or partition reset pin reads more than 0.005 ns more slack through the partition views than flat in any mode at either corner | the top +0.450 ns setup and +0.066 ns hold, its boundary paths +0.479 and +0.109 ns, shift +0.784 ns; the partition +0.614 and +0.066 ns; no port or reset pin reads more than 0.005 ns more slack through the views than flat | `make verify-flat-sta`, `make verify-views-flat` |
| clock-path transition | the SDC's 0.38 ns at every clock-tree pin, every mode and corner | SRAM clock pins 0.275 ns at slow and 0.176 ns at fast; flop clock pins 0.167 and 0.070 ns (the release register) | the same tree: SRAM clock pins 0.176 ns at fast, flop clock pins 0.070 ns at fast | `make verify-clock-slew` |
| within-section throughput | 480 M samples/s (500 for the grade) | 480.02 M samples/s | 500 M samples/s | bench run test=virus |
| frame time, 256-cubed along an axis | 35 ms | 35.53 ms (4,264,126 cycles, formula checked by bench run test=frame); open (R3) | 34.11 ms | doc/plan.rst, Throughput |
| pixels against the reference model | bit for bit | every bench run passes on RTL, and on the synthesis and final netlists | the same at 8.0 ns, with every register access acknowledged at the 5th `cfg_clk` edge after the one that first samples its request, and every table read at the 8th | `signoff run` bench and gatesim |
| RTL coverage | 90% lines and branches | top 99.4% lines, 98.8% branches; partition 100% and 100% | the same | `signoff run` coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 100% and 90%; partition 100% and 100% | the same | `signoff run` mutants |
| cells per partition | about 17,000 (ceiling 34,000) | 16,472 at synthesis, 21,162 placed | the same layout | vrc_pipe sign-off |
| top-level cells | about 12,000 (ceiling 24,000) | 4,711 at synthesis, 7,724 placed | the same layout | vrc_core sign-off |
| outline | vrc_pipe 1,684,200 um2, vrc_core 7,642,000 um2 at most | 1,520.64 x 1,069.74 um (1,626,689 um2); vrc_core 3,192.00 x 2,226.42 um (7,106,733 um2) | the same layout | `signoff run` goals |
| partition row utilization | 56% | 55.7% on the final layout, spares counted (65.6% as sign-off's utilisation_pct) | the same layout | `make verify-util` |
| plain channels between partitions | 50 um at most | met: widest plain stretch 40.3 um in the vertical arm, 49.1 um across the horizontal arm | the same layout | `make verify-channels` |
| static IR drop | 2% per rail at 1.25 x virus power (0.6% vrc_pipe, 1.0% vrc_core at workload power) | vrc_pipe 0.138% VDD, 0.040% VSS at 80.81 mW; vrc_core 0.793% VDD, 0.652% VSS at 334.77 mW; per-instance sum within 1.6%, worst 0.846% (u_pipe1's cells, VDD) | vrc_pipe 0.144%, 0.041% at 84.18 mW; vrc_core 0.827%, 0.679% at 348.70 mW; per-instance sum within 1.6%, worst 0.881% (u_pipe1's cells, VDD) | `signoff run` ir, `make verify-ir-sum` |
| DRC and LVS | clean, no waiver | both levels clean with decap in (the SRAMs are the kit's black boxes) | the same layout | `signoff run` drc and lvs |
| top's hand-off views against flat timing | within 0.005 ns at every port and corner | met: largest excess +0.003 ns | the same at 8.0 ns | `make verify-top-views` |
| spare cells | every register within about 150 um of a cluster | vrc_pipe 27 clusters, farthest register 144.1 um; vrc_core 17 clusters and 8 revision spares, 134.7 um | the same layout | `make verify-spares` |
| decap | stated per level in nF against the charge a cycle | vrc_pipe 0.935 nF against 0.624 nC a cycle at 80.81 mW; vrc_core 0.584 nF (estimates from the typical model) | vrc_pipe 0.624 nC a cycle at 84.18 mW; the same cells | `make verify-decap` |

## RTL freeze

The RTL was frozen at commit 91be2eb. After freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Release 1.2 changed the register port and the partition's ports for the channel limit (R18 in doc/design_review.rst): `in_ray` left the partition, two table returns merge the read-back, and the frame registers moved to `vrc_frame_regs`. The register map, every read value and the acknowledge timing are unchanged, and the locked bench passes bit-exact. Release 1.7 changed the register port's crossing of the main reset (R35): the map, the read values and the acknowledge counts of a normal access are unchanged, and a pending access cut by a main reset is acknowledged two edges later than before.

| level | outline | core | utilization |
|---|---|---|---|
| vrc_core die | 3,192.00 x 2,226.42 um (7.107 mm2) | 3,153.60 x 2,188.62 um (6.90 mm2) | 151,140 um2 of top cells in release 1.8 (150,363 in release 1.7) |
| vrc_pipe, four copies | 1,520.64 x 1,069.74 um (1.627 mm2) | 1,511.04 x 1,054.62 um | 55.7% of the placement rows in releases 1.6 and 1.7 (56.2% in release 1.5) |
| vrc_core die, release 1.4 | 3,192.00 x 2,302.02 um (7.348 mm2) | 7.14 mm2 | 155,019 um2 of top cells |
| vrc_pipe, release 1.4 | 1,520.64 x 1,107.54 um (1.684 mm2) | 1,511.04 x 1,092.42 um | 55.9% of the placement rows |

## Status

Release 1.8 is signed off at both grades (runs/release_1_8.rst). Release 1.7 is not: `verify-top-views` failed at both grades and `verify-channels` at 120 MHz on its run (runs/release_1_7.rst). Every limit of the specification that the project can meet is met in release 1.8 except frame time at 120 MHz (R3) and the section seam (R2).

A main-domain reset used to clear the register port's synchronizer of the main domain's *up* flag at once, and the synchronizer's output fed the port's start, state, request level, held access, `cfg_ack` and `cfg_rdata` in the same edge, so a reset that met an access could split those registers and hang the port or repeat an access (R35). In release 1.7 only the port's own reset clears its synchronizers. The port notes, two edges after an access's start edge, whether the main domain was up at that edge, acknowledges a pending access with data 0 at the 3rd edge after the assertion, and withdraws unacknowledged a request whose start edge met the reset, before the main domain can sample it, to start it again once the main domain is up. One flop samples the main reset at the edge that raises `cfg_ack` and zeros `cfg_rdata`, for an acknowledge that the main domain raised just before the reset.

Done in release 1.8, on its run at d135918 (runs/release_1_8.rst):

- Each `cfg_rdata` register loads the read value ANDed with the main domain's synchronized reset at the edge that raises `cfg_ack`, so the outputs come straight from registers and `verify-top-views` passes at both grades (largest excess +0.003 ns). The crossing entry names the `cfg_rdata` registers.
- The top's global placement stops at 2% overflow (`placement_overflow`), and `build/vrc_core/3_place_channels.log` runs the channel check on the placed top before the clock tree; `verify-channels` passes with 40.3 um at most.
- The partition's views are byte for byte release 1.6's and 1.7's.

Open in release 1.8:

- Each `cfg_rdata` bit is a one-flop sample of the main reset (scheme *other*, listed by sign-off as not verified); a reset that meets the acknowledge edge may leave any bit at either value.
- The locked limits lay beside the run's clone only after its recorded runs; `signoff run --only lock` passed on all four configurations afterwards.
- The top's metal-only patch runs at 7256166 only; no metal-only trial ran on release 1.8's databases.
- The directed port test holds one register at a time at one edge, and no netlist is simulated with delays.

Done in release 1.7, on its run at 004d3a0:

- The register port's change (R35), with its tests: `make verify-port-reset` holds each port register that a reset 0.1 ns before an edge moves at its old value across that edge (92 runs pass), and `make verify-port-reset-refuses` shows the test hanging or deadlocking the port before the change. The extra bench `vrc_core_port_tb` checks that `cfg_rdata` holds from one acknowledge to the next and the outcome of a main reset at 26 points of an access; it catches the one mutant of the changed port that the locked bench leaves.
- The specification states the acknowledge counts from the edge after the one that first samples `cfg_req`, at 50 MHz, the ranges of both clocks (`cfg_clk` 40 to 50 MHz, `clk` 120 or 125 MHz), when either clock may stop, when an access is pending, and the edges that silicon can add after a reset. *Minimum reset lengths* derives the `rst_n` minimum again on the synchronizer's path: 80 ns at 50 MHz and 100 ns at 40 MHz, so the 100 ns stand.
- The top was laid out again: 7,816 placed cells and 150,363 um2 (release 1.6: 7,665 and 149,773 um2), setup +0.488 and +0.155 ns at 120 and 125 MHz (+0.464 and +0.131 ns), the same worst path, a partition's scan output to a top scan output.

Open in release 1.7:

- `verify-top-views` fails at both grades. `cfg_rdata` is `rdata_held` ANDed with `ack_main_up`, and the slow path, from `ack_main_up` through its fanout to 32 gates, arrives up to 0.9 ns after the fast one. The top's Liberty views hold one clock-to-output arc a pin, measured on the late path, so their early arrival on `cfg_rdata` is up to 0.614 ns later than flat timing (slow corner, `cfg_rdata[9]`), which would hide a hold miss at a register that takes `cfg_rdata`. Either the port's read data must come from one register a bit again, or the views need an early arc of their own.
- `verify-channels` fails: the vertical arm between `u_pipe0` and `u_pipe1` holds one 10 um slice (y 1758.9 to 1768.9 um) with 54.2 um of channel without top logic, against 50 um, because the placer left the band of the north strip at that height nearly empty (release 1.6: within the limit). The strip's width and density are the floorplan's, and nothing holds the strip's fill even.
- The top's worst hold slack is +0.048 ns, at the typical corner from the input `vox_data[31]` into `u_vox_dist/lanes_q[31]` (release 1.6: +0.065 ns at the fast corner); it passes.
- The port's sample of the main reset (`ack_main_up`) is one flop, not a two-flop synchronizer. Its `[[crossing]]` entry (scheme *other*) gives the reason, and sign-off prints it as listed and not verified. An assertion less than one `clk` period before a `cfg_clk` edge may count as coming after that edge, both for an access's start edge and for an acknowledge's read data.
- The directed test holds one register at a time, at one edge; two registers split at once are not simulated, and no netlist is simulated with delays.
- The top's metal-only patch names a gate of release 1.6's netlist and runs at 7256166 only; on release 1.7's top its first `expect` stops the stage, and no metal-only trial ran on release 1.7's databases.
- The partition's port registers lie within 0.451 ns of its mean clock arrival, against the 0.5 ns that sign-off allows a level with macros, because the input registers are clocked early from their tap.
- The reset pins' bound in shift holds while the top drives them at no more than 0.30 ns; the top's flow does not check that transition itself, and `verify-views-flat` is the check that would fail.
- The first release 1.6 run's records stay as a listed miss (`verify-views-flat` failing at both grades).

Closed in release 1.6 (commit 7256166, runs/release_1_6.rst): each partition released from a release register of its own through a designed reset tree (1 `sg13g2_buf_16`, 9 `sg13g2_buf_8` and 41 `sg13g2_buf_4` to 310 `RESET_B` pins), the partition's setup margin given back (+0.947 and +0.614 ns at 120 and 125 MHz, against +0.300 and +0.134 ns), hold cells budgeted by endpoint class at the tree stage (0/0/4/5/3 against 0/0/4/10/10), the reset pins bounded in shift by the partition's measured delay, and the top's clk port reference margin.

Closed in release 1.5:

- Tie cells are shared after global placement, at most 8 loads a tie (`flow/tie_merge.tcl`), and the floorplan counts one tie per eight pins. The partition's ties fall from 4,892 to 884 (135 of them on SRAM pins), its cell area from 497,933 to 468,674 um2, and the chip's placed cells from 109,852 to 93,910, against the estimate of about 80,000. The floorplan check counts every tie's loads and net length by class (logic 100 um, SRAM pins 110 um) and is shown refusing a tie with 12 loads (`make check-cases-pipe`, in CI).
- The partition's shading and classification strips are 20 um, so that the row area sets the core's height: 1,511.04 x 1,054.62 um, outline 1,520.64 x 1,069.74 um (1.627 mm2, 3.4% less), die 3,192.00 x 2,226.42 um (7.107 mm2, 3.3% less), with every pin in the same place from the partition's south-east corner. Three arrangements were routed globally without overflow; this one is the only one whose height follows the rows at 56%. `make verify-util` reads 56.2% of the partition's rows on the final layout.
- The top's west-arm registers hang from a root of their own (1f9d137), so that the tree builder no longer feeds the pixel port's registers from a buffer in the west arm: the port registers lie within 0.087 ns of the top's mean clock arrival at the slow corner in func, where the first release 1.5 run (25f7a2e) failed with 0.670 ns against the 0.5 ns allowed. That run's records are kept as a listed miss.
- Each spare flop takes the clock of the register nearest its cluster's centre, the spare check's rule, and is joined again after the tree stage's last legalization (2e56504).
- The metal-only trial on release 1.5's databases, with the same gates rebuilt from the nearest spares, gave SIGNOFF PASS on both levels at both grades (`signoff/vrc_pipe_metal*.toml`, `signoff/vrc_core_metal*.toml`).

Open in release 1.5:

- The top's worst hold slack is +0.034 ns, at the typical corner from the input `vox_data[44]` (release 1.4: +0.063 ns); it passes.
- The partition's setup at 125 MHz is +0.134 ns (release 1.4: +0.446 ns); its worst path is the `rst_n` recovery path through `sg13g2_buf_1` fanout buffers into the compositor.
- The partition's tree stage adds 462 hold cells against the flow's budget of 400, and the chip's 93,910 placed cells stay above the estimate of about 80,000.

Closed in release 1.4:

- The 125 MHz speed grade (doc/plan.rst, Clocks, resets and modes; doc/integration.rst, Speed grades). The flow builds against 8.0 ns, the period is one variable of the constraints, and `signoff/vrc_pipe_125.toml` and `signoff/vrc_core_125.toml` sign the same layout off at 8.0 ns with design files of their own, each top counting its own grade's partition run. At 125 MHz the core renders 500 M samples/s and a 256-cubed frame takes 34.11 ms.
- The frame register read closes before the ECO. The tree stage clocks its capture registers no earlier than its launch registers, and it reads +0.199 ns at 8.0 ns routed before the ECO (+0.532 ns at 8.333 ns, against the 0.3 ns asked in release 1.3), where release 1.3 read +0.05 ns at 8.333 ns with the capture clock 0.46 ns early.
- The pixel port. The top's port margins for the partition views follow their cause (none on input setup and output hold, 0.13 ns of input hold at the fast corner), and hold repair after the tree does without the longest delay cell, so `pix_ready` reads +0.558 ns at 125 MHz and +0.891 ns at 120 MHz, where release 1.3 read +0.342 ns through a delay cell.
- Make rebuilds a stage when the content of a committed input changes, not its date (Build, below).
- The metal-only trial on release 1.4's databases, with the same gates and spares, gave SIGNOFF PASS on both levels at both grades.

Closed in release 1.3 (commit 1bff65a, runs/release_1_3.rst): spare cells, the metal revision field, decap, the metal-only stage, the top's static IR drop at two clock slew repeaters, and the routed estimate at global route.

Closed in release 1.2 (commit e374eef, SIGNOFF PASS on both levels, runs/release_1_2.rst):

- Channels (verify-channels). The vertical arm is 112.32 um, sized from its fullest cut (273 nets against 361 tracks after its one strap pair), with a strip of top logic along every stretch at least 61 um wide. `make verify-channels` passes on the release 1.2 run's final layout: no slice of 10 um holds more than 50 um without top logic, and the widest plain stretch is 32.2 um in the vertical arm and 49.1 um across the horizontal arm. The trials that led there are in runs/channel_trials.rst, the cut counts in doc/plan.rst (Cuts across the arms), and the review of the change in doc/design_review.rst (R18, R19).
- The top's own Liberty views are written with measured, derated checks and arcs, as the partition's are, measured on the flat design with every partition's own netlist and parasitics, and `make verify-top-views` passes: every port within 0.005 ns of flat timing at every corner (runs/timing_views.rst). Time them with propagated clocks and derates of 1.05 late and 0.93 early (doc/integration.rst).
- The post-route ECO searches each pin's own slew and capacitance limit, and a sizing round follows it on its extracted result, on both levels. The third release 1.2 run's compositor miss (-0.096 ns) came from the ECO splitting 84 nets whose drivers were within their own limits (runs/release_1_2.rst).
- Sign-off on the partition views reads no more slack than flat timing at any top port (`make verify-views-flat`). The partition views measure every clock-to-output table against clock transition and load, since shifted tables read the scan outputs up to 0.038 ns early, and the top's clk port budgets with views are tightened by 0.30 ns for the top registers' mean clock arrival, which moved between 0.135 and 0.237 ns from the mean over all registers across three runs (runs/timing_views.rst, doc/plan.rst Timing views).
- The SRAM models check that every BIST session reads and writes every word equally often, which catches the BIST mutant that survived the top's draw.
- `make verify-clock-slew` gives the worst slew at each class of clock pin: the flops' clock pins read 0.124 ns at slow and 0.070 ns at fast in release 1.1 against the SRAM pins' 0.304 and 0.198 ns (runs/clock_slew.rst, doc/plan.rst Clocks, resets and modes).

Closed in earlier releases: the clock-path transition limit with trees built to it, the partitions' timing views, the IR maps marked at sign-off's worst point, the top's TopMetal2 grid, flat timing on both levels, GDS cells defined once, the partition's mutant survivors, the contention runs, the ring port wires and the hand-off views (runs/release_1_1.rst, runs/runs.rst).

Open since earlier releases, each with its cause (signoff/pending lists each with its figure):

- Frame time (R3). A 256-cubed frame along an axis takes 35.53 ms at 120 MHz against the stated 35 ms, because the 2,048-cycle drain cannot overlap the next section with the stated macros and one pixel per cycle. The throughput held is the within-section rate. At the 125 MHz grade the frame takes 34.11 ms, where the voxel source can deliver 500 M samples/s.
- Section seam (R2). Sections are rendered independently, so every section edge shows a seam of up to one voxel.
- Top mutant survivors. Two in the top's control-logic draw (an unreset read enable in one accumulator, and the slice memory read on flush beats) change only reads whose data nothing uses, which no check of the ports or the SRAM models can see. They are listed in doc/plan.rst. The four contention runs, the register port bench and the partition bench are extra benches, which sign-off does not count at release.
- The kit's single-port SRAM layouts hold a Metal1 pin box 1 nm off the 5 nm grid. Sign-off treats the SRAMs as black boxes, so no run shows it, but a flat DRC of the whole chip will. The kit's files are used as shipped.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS signs a level off. It also uses OpenROAD and OpenSTA, OpenROAD-flow-scripts (synthesis only) in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test

    make test

This runs the reference model's self-test, checks that the committed test cases match the model and that the 125 MHz design files and configurations match their generator (and that the comparison refuses a stale one), shows the scan data proof refusing a bad netlist, runs the register port's main-reset test and shows it refusing the port before its main-reset change, runs `signoff run signoff/vrc_core.toml --only lock,design,bench,coverage,mutants` and the locked bench at 8.0 ns (`signoff/vrc_core_125.toml --only design,bench`), takes the partition through placement with the flow's gates (unconstrained endpoint, unmatched constraint, illegal macro, open supply) and its refused bad inputs, shows the floorplan check refusing a tie with 12 loads, places the top on the partition's abstracts, runs `signoff run --early` on both placed levels, and holds both placed levels to the floorplan and scan targets. It ends with a count of passed and failed steps. CI runs it through `.ci/run`.

## Build

| target | result |
|---|---|
| `make pipe` | vrc_pipe synthesised, floorplanned, scan-replaced, power grid, placed, checked and pictured under `build/vrc_pipe/` |
| `make core` | the same for vrc_core, on the partition's views |
| `make views-pipe` | the partition's LEF abstract and Liberty at slow, typical and fast |
| `make synth-pipe`, `floorplan-pipe`, `scan-pipe`, `pdn-pipe`, `gplace-pipe`, `ties-pipe`, `place-pipe` | one stage of the partition (likewise `-core`); `ties` shares the tie cells after global placement |
| `make tie-counts-pipe`, `tie-counts-core` | the tie cells by class (logic, SRAM or partition pins, excluded by name) in every saved stage |
| `make cell-classes-pipe`, `cell-classes-core` | the final layout's placed cells by class (logic, flops, ties, clock tree, repair buffers, hold cells, spares, diodes) |
| `make runs/vrc_pipe_groute_congestion.png` | a congestion map of the globally routed level (likewise `vrc_core`), an estimate beside the router's overflow |
| `make backend-pipe`, `make backend-core` | clock tree, global and detailed route, post-route ECO in two rounds, final database, GDS and hand-off views (LEF, Liberty at three corners, netlist with and without supply pins, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level at 120 MHz (`signoff/vrc_pipe.toml`, `signoff/vrc_core.toml`) and at 125 MHz (`signoff/vrc_pipe_125.toml`, `signoff/vrc_core_125.toml`), each grade's partition before its top, then `make own-checks` and `make own-checks-125`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | the project's own checks on the final layouts (scan shift, scan data proof, four-state reset, flat timing, IR sum, maps and tap currents, utilization, channels, ring latency and wires, clock-tree slew, macro pin timing, netlist BIST, IR with and without the overlay straps, GDS cells, the top's views against flat timing, sign-off on the partition views against flat timing, spare coverage and its refused bad layout, decap per level), and the register port's main-reset test on the RTL with its refusal of the port before the change |
| `make own-checks-125` | the own checks that read timing or power, at 125 MHz on the 125 MHz sign-off runs (`make own-checks VERIFY_GRADE=125`) |
| `make frame-read-core` | the frame register read's worst slack and the clock arrivals at its launch and capture registers at each stage of the top |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with a manifest of their sources, corners and checksums, and the constraints of each speed grade |
| `make images-final` | the final layout pictures in runs/ |
| `make metal-trial` | the metal-only stage on each level's final database with the patches in eco/, into `build/metal/` (sign it off with `signoff run signoff/vrc_pipe_metal.toml` or `signoff/vrc_core_metal.toml`, and `signoff/vrc_pipe_metal_125.toml` or `signoff/vrc_core_metal_125.toml` at 125 MHz). The top's patch names a gate of release 1.6's netlist and runs at 7256166 (eco/README.rst) |

Each stage reads the previous stage's database and writes its own. It is rebuilt when an earlier stage was rebuilt or when the content of one of its committed inputs changed. In the release 1.5 run on 8 threads, with the partition's metal-only trial beside it on 4 threads from its 73rd minute, the partition reached its final database 65 minutes after the start and its two sign-off verdicts after 93 and 114, the top its final database after 93 and its two verdicts after 127 and 139, and `make signoff` ended with the own checks of both grades after 182 minutes (release 1.4's took 150). Of the partition's 65 minutes, 53 go to its detailed route and the two ECO rounds, which route among the decap cells. In the release 1.6 run (a7bdb94) on 8 threads, with the metal-only trial beside it on 4 threads from its 85th minute, the partition reached its final database after 79 minutes and its verdicts after 108 and 128, the top its final database after 108 and its verdicts after 141 and 154, and `make signoff` ended after 197 minutes. In the release 1.6 run at 7256166 on 8 threads, with CI and a views trial beside it in its first 50 minutes and the metal-only trial on 4 threads from its 57th minute, the partition reached its final database after 52 minutes and its verdicts after 70 and 83, the top its final database after 65 and its verdicts after 90 and 99, and `make signoff` ended after 127 minutes. In the release 1.7 run at 004d3a0 on 8 threads, with CI, a top trial and the port tests beside it in its first hour, the partition took 124 minutes to its final database and 132 to its views; the top then went from synthesis to its final database in 24 minutes, and its sign-off steps ran as make targets after the first `make signoff` stopped on `--record` with `--release` (runs/release_1_7.rst).

The flow builds against the 125 MHz grade's 8.0 ns (`FLOW_CLK_PERIOD`), and the constraints take the main clock's period from `VRC_CLK_PERIOD`, 8.333 ns unless set. The 125 MHz design files (`designs/*_125.json`) and sign-off configurations (`signoff/*_125.toml`) are written from the 120 MHz ones by `scripts/grade_designs.py`. Edit the 120 MHz files and run the script, since `make test` fails where they differ.

Make keeps the checksums of each stage's committed inputs in `build/stamps/` and rewrites a stamp only when a checksum differs, so a stamp's date is that of the last change to its files. A fresh clone over a kept build folder (a link or a copy) rebuilds nothing, although the clone gives every file a new date. A build folder without stamps rebuilds every stage once. Undoing an edit that a build or `make -n` has already seen reruns the stage once more, because the stamp holds the edited content. The PDK and ORFS files count by their dates. `make -n` runs the stamp checks as well and lists them among the commands. To rerun a stage whose inputs have not changed, delete its database.
