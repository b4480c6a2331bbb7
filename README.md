# vrc_core: volume ray-casting core

`vrc_core` is the rendering core of a volume-rendering chip for CT and ultrasound consoles. It renders a volume of up to 256 x 256 x 256 12-bit voxels by object-order ray casting with parallel projection, at 480 M samples/s. Voxels arrive on a 48-bit valid/ready stream, composited RGBA8 pixels leave on a 32-bit stream, and a request/acknowledge register port on its own 50 MHz clock loads the transfer tables and starts frames. Four identical pipeline partitions (`vrc_pipe`, five SRAM macros each) sit in a 2 x 2 array around a central cross that holds the top level's own logic. The process is IHP SG13G2 and the main clock is 120 MHz.

![vrc_core final layout of release 1.2: four partitions around the central cross, with the top's units in strips along the arms](runs/vrc_core_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration guide for the chip is [doc/integration.rst](doc/integration.rst), and the review of the plan with the test or run for each finding is [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/runs.rst).

## Targets and results

Release 1.2 is commit e374eef, and its run is recorded in [runs/release_1_2.rst](runs/release_1_2.rst) and runs/signoff.csv. It narrows the top's vertical arm from 240 um to 112.32 um, so that every plain channel between the partitions stays within 50 um: the partition's table, BIST and scan pins moved to its south edge, the register port's read-back is merged on each side of the arm, and the frame registers sit beside the sequencer. The die shrank from 7.642 to 7.348 mm2. `make signoff` rebuilt both levels from a clean clone with an empty build folder and gave SIGNOFF PASS on both, `signoff run --release` passed on each, `make handoff` collected every hand-off view, and all 20 of the project's own checks in that run passed.

| target | specification | measured (release 1.2) | run |
|---|---|---|---|
| main clock, every mode and corner | 120 MHz (8.333 ns), setup and hold met | vrc_pipe setup +0.379 ns, hold +0.079 ns; vrc_core setup +0.213 ns, hold +0.060 ns; func, shift and bist at slow, typical and fast | `signoff run` slack check, both levels |
| flat timing across the hierarchy | met, with sign-off on the views reading no more slack than flat timing | met: the top +0.213 ns setup and +0.063 ns hold, its boundary paths +0.571 ns and +0.131 ns, shift +1.179 ns; the partition +0.379 ns and +0.079 ns. No top port reads more slack through the partition views than flat in any mode at either corner; the clk outputs read 0.165 ns less at the slow corner | `make verify-flat-sta`, `make verify-views-flat` |
| clock-path transition | the SDC's 0.38 ns (the SRAM clock pins' fast-corner limit) at every clock-tree pin, every mode and corner | 0.289 ns at slow and 0.187 ns at fast at the class table's clock pin; flop clock pins 0.132 and 0.062 ns | `make verify-clock-slew` |
| within-section throughput | 480 M samples/s | 480.02 M samples/s | bench run test=virus |
| frame time, 256-cubed along an axis | 35 ms | 35.53 ms (4,264,126 cycles, formula checked by bench run test=frame) | doc/plan.rst, Throughput; open (R3) |
| pixels against the reference model | bit for bit | every bench run passes on RTL, and on the synthesis and final netlists | `signoff run` bench and gatesim |
| RTL coverage | 90% lines and branches | top 99.4% lines, 98.8% branches; partition 100% and 100% | `signoff run` coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 100% and 90.0%; partition 90.0% and 80.0% by the main bench alone, which binds at release | `signoff run` mutants |
| cells per partition | about 17,000 (ceiling 34,000) | 16,472 at synthesis, 25,238 placed | vrc_pipe sign-off |
| top-level cells | about 12,000 (ceiling 24,000) | 4,641 at synthesis, 7,867 placed | vrc_core sign-off |
| outline | vrc_pipe 1,684,200 um2, vrc_core 7,642,000 um2 at most | 1,520.64 x 1,107.54 um (1,684,170 um2); vrc_core 3,192.00 x 2,302.02 um (7,348,048 um2) | `signoff run` goals |
| partition row utilization | 56% | 55.7% on the final layout (65.2% as sign-off's utilisation_pct) | `make verify-util` |
| plain channels between partitions | 50 um at most | met: vertical arm 112.32 um, horizontal arm 49.14 um, no slice of 10 um over 50 um without top logic (widest plain stretch 32.2 um in the vertical arm) | `make verify-channels` |
| static IR drop | 2% per rail at 1.25 x virus power (0.6% vrc_pipe, 1.0% vrc_core at workload power) | vrc_pipe 0.037% VDD, 0.045% VSS at 80.82 mW; vrc_core 0.815% VDD and 0.782% VSS at 334.3 mW; the per-instance sum of both levels within 1.6%, the top's own cells included | `signoff run` ir, `make verify-ir-sum` |
| DRC and LVS | clean, no waiver | both levels clean (the SRAMs are the kit's black boxes) | `signoff run` drc and lvs |
| top's hand-off views against flat timing | within 0.005 ns at every port and corner | met: the model is measured on the flat design, and every port is within 0.005 ns at every corner | `make verify-top-views` |

Release 1.1 is commit 9f5cb66 ([runs/release_1_1.rst](runs/release_1_1.rst)): SIGNOFF PASS on both levels, also under `--release`, with setup +0.528 and +0.207 ns, hold +0.066 and +0.056 ns, IR 0.052% and 0.726%, power 81.26 and 336.85 mW, a 240 um vertical arm and the channel check failing (180 slices over 50 um). Release 1.0 is commit 486322a (runs/signoff_release.rst), with the same failing channel check. Both stay buildable from their commits.

## RTL freeze

The RTL was frozen at commit 91be2eb. After freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Release 1.2 changed the register port and the partition's ports for the channel limit (R18 in doc/design_review.rst): `in_ray` left the partition, two table returns merge the read-back, and the frame registers moved to `vrc_frame_regs`. The register map, every read value and the acknowledge timing are unchanged, and the locked bench passes bit-exact.

| level | outline | core | utilization |
|---|---|---|---|
| vrc_core die | 3,192.00 x 2,302.02 um (7.348 mm2) | 7.14 mm2 | 149,548 um2 of top cells in release 1.2 |
| vrc_pipe, four copies | 1,520.64 x 1,107.54 um (1.684 mm2) | 1,511.04 x 1,092.42 um | 55.7% of the placement rows in release 1.2 |

## Status

Release 1.2 is signed off: SIGNOFF PASS on both levels, also under `--release`, from one `make signoff` in a clean clone of e374eef, with all 20 own checks of that run passing (runs/release_1_2.rst). Every limit of the specification that the project can meet is met except frame time (R3) and the section seam (R2); the channel limit, which no earlier release met, passes.

Closed in release 1.2:

- Channels (verify-channels). The vertical arm is 112.32 um, sized from its fullest cut (273 nets against 361 tracks after its one strap pair), with a strip of top logic along every stretch at least 61 um wide. `make verify-channels` passes on the release 1.2 run's final layout: no slice of 10 um holds more than 50 um without top logic, and the widest plain stretch is 32.2 um in the vertical arm and 49.1 um across the horizontal arm. The trials that led there are in runs/channel_trials.rst, the cut counts in doc/plan.rst (Cuts across the arms), and the review of the change in doc/design_review.rst (R18, R19).
- The top's own Liberty views are written with measured, derated checks and arcs, as the partition's are, measured on the flat design with every partition's own netlist and parasitics, and `make verify-top-views` passes: every port within 0.005 ns of flat timing at every corner (runs/timing_views.rst). Time them with propagated clocks and derates of 1.05 late and 0.93 early (doc/integration.rst).
- The post-route ECO searches each pin's own slew and capacitance limit, and a sizing round follows it on its extracted result, on both levels. The third release 1.2 run's compositor miss (-0.096 ns) came from the ECO splitting 84 nets whose drivers were within their own limits (runs/release_1_2.rst).
- Sign-off on the partition views reads no more slack than flat timing at any top port (`make verify-views-flat`). The partition views measure every clock-to-output table against clock transition and load, since shifted tables read the scan outputs up to 0.038 ns early, and the top's clk port budgets with views are tightened by 0.30 ns for the top registers' mean clock arrival, which moved between 0.135 and 0.237 ns from the mean over all registers across three runs (runs/timing_views.rst, doc/plan.rst Timing views).
- The SRAM models check that every BIST session reads and writes every word equally often, which catches the BIST mutant that survived the top's draw.
- `make verify-clock-slew` gives the worst slew at each class of clock pin: the flops' clock pins read 0.124 ns at slow and 0.070 ns at fast in release 1.1 against the SRAM pins' 0.304 and 0.198 ns (runs/clock_slew.rst, doc/plan.rst Clocks, resets and modes).

Closed in earlier releases: the clock-path transition limit with trees built to it, the partitions' timing views, the IR maps marked at sign-off's worst point, the top's TopMetal2 grid, flat timing on both levels, GDS cells defined once, the partition's mutant survivors, the contention runs, the ring port wires and the hand-off views (runs/release_1_1.rst, runs/runs.rst).

Open, each with its cause (signoff/pending lists each with its figure):

- Frame time (R3). A 256-cubed frame along an axis takes 35.5 ms against the stated 35 ms, because the 2,048-cycle drain cannot overlap the next section with the stated macros and one pixel per cycle. The throughput held is the within-section rate.
- Section seam (R2). Sections are rendered independently, so every section edge shows a seam of up to one voxel.
- Top mutant survivors. Two in the top's control-logic draw (an unreset read enable in one accumulator, and the slice memory read on flush beats) change only reads whose data nothing uses, which no check of the ports or the SRAM models can see. They are listed in doc/plan.rst. The four contention runs and the partition bench are extra benches, which sign-off does not count at release.
- The frame register read crosses both arms in one cycle and is the top's tightest path, and the flow's global route reads it up to 0.9 ns faster than the detailed route; the top's repair margins cover that, and you should watch it after any change to the cross.
- The kit's single-port SRAM layouts hold a Metal1 pin box 1 nm off the 5 nm grid. Sign-off treats the SRAMs as black boxes, so no run shows it, but a flat DRC of the whole chip will. The kit's files are used as shipped.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS signs a level off. It also uses OpenROAD and OpenSTA, OpenROAD-flow-scripts (synthesis only) in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test

    make test

This runs the reference model's self-test, checks that the committed test cases match the model, shows the scan data proof refusing a bad netlist, runs `signoff run signoff/vrc_core.toml --only lock,design,bench,coverage,mutants`, takes the partition through placement with the flow's gates (unconstrained endpoint, unmatched constraint, illegal macro, open supply) and its refused bad inputs, places the top on the partition's abstracts, runs `signoff run --early` on both placed levels, and holds both placed levels to the floorplan and scan targets. It ends with a count of passed and failed steps. CI runs it through `.ci/run`.

## Build

| target | result |
|---|---|
| `make pipe` | vrc_pipe synthesised, floorplanned, scan-replaced, power grid, placed, checked and pictured under `build/vrc_pipe/` |
| `make core` | the same for vrc_core, on the partition's views |
| `make views-pipe` | the partition's LEF abstract and Liberty at slow, typical and fast |
| `make synth-pipe`, `floorplan-pipe`, `scan-pipe`, `pdn-pipe`, `gplace-pipe`, `place-pipe` | one stage of the partition (likewise `-core`) |
| `make backend-pipe`, `make backend-core` | clock tree, global and detailed route, post-route ECO in two rounds, final database, GDS and hand-off views (LEF, Liberty at three corners, netlist with and without supply pins, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then `make own-checks`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | the project's own checks on the final layouts (scan shift, scan data proof, four-state reset, flat timing, IR sum, maps and tap currents, utilization, channels, ring latency and wires, clock-tree slew, macro pin timing, netlist BIST, IR with and without the overlay straps, GDS cells, the top's views against flat timing, sign-off on the partition views against flat timing) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with a manifest of their sources, corners and checksums |
| `make images-final` | the final layout pictures in runs/ |

Each stage reads the previous stage's database and writes its own, and is rebuilt when its inputs are newer. In the release 1.2 run on 8 threads, the partition reached its sign-off verdict 35 minutes after the start and the top 59 minutes after it, and `make signoff` ended with the own checks after 81 minutes (release 1.1's took 108, with the wider top).
