# vrc_core: volume ray-casting core

`vrc_core` is the rendering core of a volume-rendering chip for CT and ultrasound consoles. It renders a volume of up to 256 x 256 x 256 12-bit voxels by object-order ray casting with parallel projection, at 480 M samples/s. Voxels arrive on a 48-bit valid/ready stream, composited RGBA8 pixels leave on a 32-bit stream, and a request/acknowledge register port on its own 50 MHz clock loads the transfer tables and starts frames. Four identical pipeline partitions (`vrc_pipe`, five SRAM macros each) sit in a 2 x 2 array around a central cross that holds the top level's own logic. The process is IHP SG13G2 and the main clock is 120 MHz.

![vrc_core final layout of release 1.1: four partitions around the central cross, with the top's units in the arms](runs/vrc_core_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration guide for the chip is [doc/integration.rst](doc/integration.rst), and the review of the plan with the test or run for each finding is [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/runs.rst).

## Targets and results

Release 1.1 is commit 9f5cb66, and its run is recorded in [runs/release_1_1.rst](runs/release_1_1.rst) and runs/signoff.csv. It keeps release 1.0's floorplan and adds a clock-path transition limit with trees built to it, partition timing views with derated checks, and port margins for the views. `make signoff` rebuilt both levels from a clean clone with an empty build folder, and `make handoff` collected every hand-off view. Both levels give SIGNOFF PASS, and `signoff run --release` gives SIGNOFF PASS on vrc_pipe and on vrc_core. One of the project's own checks still fails (channels), so the design is not signed off.

| target | specification | measured (release 1.1) | run |
|---|---|---|---|
| main clock, every mode and corner | 120 MHz (8.333 ns), setup and hold met | vrc_pipe setup +0.528 ns, hold +0.066 ns; vrc_core setup +0.207 ns, hold +0.056 ns; func, shift and bist at slow, typical and fast | `signoff run` slack check, both levels |
| flat timing across the hierarchy | met, with sign-off on the views reading no more slack than flat timing | met on both levels in every mode at slow and fast; vrc_core setup +0.311 ns (func and bist, slow, at scan_out[4]), hold +0.066 ns (fast), shift +1.712 ns, each above sign-off's figure | `make verify-flat-sta` |
| clock-path transition | the SDC's 0.38 ns (the SRAM clock pins' fast-corner limit) at every clock-tree pin, every mode and corner | 0.304 ns at slow and 0.198 ns at fast, at the class table's clock pin | `make verify-clock-slew` |
| within-section throughput | 480 M samples/s | 480.02 M samples/s | bench run test=virus |
| frame time, 256-cubed along an axis | 35 ms | 35.53 ms (4,264,126 cycles, formula checked by bench run test=frame) | doc/plan.rst, Throughput; open (R3) |
| pixels against the reference model | bit for bit | every bench run passes on RTL, and on the synthesis and final netlists from three random starts and all ones | `signoff run` bench and gatesim |
| RTL coverage | 90% lines and branches | top 99.4% lines, 98.8% branches; partition 100% and 100% | `signoff run` coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 96.7% and 90.0%; partition 100% and 100% with the extra benches and the project's SRAM models, 90.0% and 80.0% by the main bench alone, which binds at release | `signoff run` mutants |
| cells per partition | about 17,000 (ceiling 34,000) | 16,472 at synthesis, 25,238 placed | vrc_pipe sign-off |
| top-level cells | about 12,000 (ceiling 24,000) | 4,779 at synthesis, 8,323 placed | vrc_core sign-off |
| outline | vrc_pipe 1,684,200 um2, vrc_core 7,642,000 um2 at most | 1,520.64 x 1,107.54 um (1,684,170 um2); vrc_core 3,319.68 x 2,302.02 um (7,641,970 um2) | `signoff run` goals |
| partition row utilization | 56% | 55.7% on the final layout (65.2% as sign-off's utilisation_pct) | `make verify-util` |
| plain channels between partitions | 50 um at most | horizontal arm 49.1 um; vertical arm 240 um wide, with 180 slices of 10 um over 50 um without top logic (fails) | `make verify-channels` |
| static IR drop | 2% per rail at 1.25 x virus power (0.6% vrc_pipe, 1.0% vrc_core at workload power) | vrc_pipe 0.052% VDD, 0.048% VSS at 81.26 mW; vrc_core 0.621% VDD and 0.726% VSS at 336.9 mW; the per-instance sum of both levels 0.726% at most, the top's own cells included | `signoff run` ir, `make verify-ir-sum` |
| DRC and LVS | clean, no waiver | both levels clean (the SRAMs are the kit's black boxes) | `signoff run` drc and lvs |

Release 1.0 is commit 486322a (runs/signoff_release.rst): SIGNOFF PASS on both levels, also under `--release`, with setup +0.131 and +0.116 ns, hold +0.048 and +0.086 ns, IR 0.048% and 0.726%, power 81.27 and 336.67 mW, and the same failing channel check. Its `make signoff` took 82 minutes. Release 1.0 stays buildable from its commit.

## RTL freeze

The RTL is frozen at commit 91be2eb. After freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. No RTL has changed since. The outlines at freeze, which the locked goals now hold:

| level | outline | core | utilization |
|---|---|---|---|
| vrc_core die | 3,319.68 x 2,302.02 um (7.64 mm2) | 7.43 mm2 | 161,015 um2 of top cells in release 1.1 |
| vrc_pipe, four copies | 1,520.64 x 1,107.54 um (1.684 mm2) | 1,511.04 x 1,092.42 um | 55.7% of the placement rows, 65.2% utilisation_pct in release 1.1 |

## Status

Both levels give SIGNOFF PASS in the release 1.1 run, under the release bars too. The design is not signed off, because one of the project's own checks, the channels, fails. It has had eleven sets of well-founded attempts, recorded in runs/channel_trials.rst, and stays in signoff/pending with its best figure and cause.

Closed:

- Clock-path transition. Every mode's constraints limit the clock paths to 0.38 ns, the fast-corner limit of the SRAM clock pins. The tree stage of both levels upsizes the SRAM clock drivers and repairs every clock net over 80% of the limit, and `make verify-clock-slew` reads every clock-tree pin in each mode at both corners on the final layout (0.304 ns at most; runs/clock_slew.rst). `make verify-clock-slew-refuses` shows it failing on constraints without the limit and with a limit the trees exceed.
- Timing views. The partition's Liberty views were up to 0.522 ns more optimistic than flat timing on boundary paths, because the model writer drops the derates and the clock pin's transition. The views now carry measured, derated checks and arcs, and the top's constraints add port margins where the partitions are views. In release 1.1 sign-off reads +0.207 ns where flat timing reads +0.311 ns (runs/timing_views.rst, doc/plan.rst Timing views).
- The IR maps mark the worst point that sign-off gives, which for the top's VSS is a grid node (wire1463 at (394.0, 1175.4) um).

- Top IR drop. A TopMetal2 mesh over the whole die, 30 um buses along the edges and the arm, 18 um fingers and 80 um taps, replaced the 5 um ring and straps (runs/top_power_grid.rst, with the hand estimate of each path in doc/plan.rst). The per-instance IR sum covers the top's own cells as well as every partition cell.
- Flat timing passes on the final layouts of both levels in every mode. The last miss, setup at three partition scan-data inputs in func and bist, was on a path whose data no register takes there. The func and bist constraints now cut setup from scan_in, and `make verify-scan-data` proves on the netlists that every scan input ends at a scan-data pin whose scan enable is scan_en, held at 0 in those modes. It is shown refusing a bad netlist in `make test`.
- The partition GDS and the top GDS define every cell once, and each SRAM flattens to the kit's own layout (`make verify-gds-cells`).
- All eight survivors of the partition's mutant draw are killed, by a partition-level bench and by the project's SRAM simulation models, which check the BIST_EN access rule and can hold a stuck bit.
- Every contention outcome that doc/interface.rst states is shown by a bench run (test=meet_access, meet_start, meet_frame_end, meet_bist_end).
- Ring port wires. The partition floorplan fixes every ring register beside its pin and its port cell beside it in the same row: the hold delay cell in front of an input register, the port buffer after an output register. All 72 ring port paths now run within 200 um (120.7 um at most in release 1.1, 224.5 um before the fix and 580.6 um in the second pass; runs/ring_wire_trial.rst).
- `make handoff` collects the hand-off views of both levels, 26 files, with a manifest of their sources, corners and checksums (runs/handoff_manifest.txt from the release 1.1 run).
- IR maps of both levels and rails, before (second pass) and after the grid rework, are in runs/ (ir_*_before.png, and ir_*_after.png from release 1.1), and `make verify-ir-taps` gives each tap's current.

Open, each with its cause (signoff/pending lists each with its figure):

- Channels (verify-channels). The vertical arm is 240 um wide. Seven floorplans with the partition pins spread along the inner edge and arms of 77 to 160 um overflowed global route or routed only by long detours, because the partitions' voxel and drain nets must run along the arm past the centre. Opening TopMetal1 over the partitions in the abstract did not clear the route either (overflow 6,760 at 130.56 um, and 2,032 with Metal5 corridors under the tracks), since the global router treats a block's Metal5 obstruction as closing the layer above. Gathering the top's units at the centre, alone or with the unused `in_ray` pins dropped and TopMetal1 open, left 1,214 to 38,410 gcells of overflow at 80 to 160 um and more plain slices at the arm's ends. Moving the table, BIST and scan pins to the partition's edge along the horizontal arm, tried in the abstract only, fitted the vertical arm at 123.84 um but overflowed the 49 um horizontal arm by 1,708 with the register port's own nets (runs/channel_trials.rst, with the cut counts in doc/plan.rst).
- Frame time (R3). A 256-cubed frame along an axis takes 35.5 ms against the stated 35 ms, because the 2,048-cycle drain cannot overlap the next section with the stated macros and one pixel per cycle. The throughput held is the within-section rate.
- Section seam (R2). Sections are rendered independently, so every section edge shows a seam of up to one voxel.
- The top's own Liberty views for chip integration (`make handoff`) are still written by OpenSTA's model writer as it stands, so their setup and hold values lack the 5% derate on paths inside the block, the fault that was corrected in the partition's views. Time the block flat with its netlist and SPEF (doc/integration.rst).
- Top mutant survivors. Three in the top's draws (one over all modules, two in control logic) change nothing that the ports can show in a fault-free simulation, and are listed in doc/plan.rst. The four contention runs and the partition bench are extra benches, which sign-off does not count at release.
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
| `make backend-pipe`, `make backend-core` | clock tree, global and detailed route, post-route ECO, final database, GDS and hand-off views (LEF, Liberty at three corners, netlist with and without supply pins, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then `make own-checks`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | the project's own checks on the final layouts (scan shift, scan data proof, four-state reset, flat timing, IR sum, maps and tap currents, utilization, channels, ring latency and wires, clock-tree slew, macro pin timing, netlist BIST, IR with and without the overlay straps, GDS cells) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with a manifest of their sources, corners and checksums |
| `make images-final` | the final layout pictures in runs/ |

Each stage reads the previous stage's database and writes its own, and is rebuilt when its inputs are newer. In the release 1.1 run on 8 threads, the partition reached its sign-off verdict 47 minutes after the start and the top 95 minutes after it, and `make signoff` ended with the own checks after 108 minutes (release 1.0's took 82).
