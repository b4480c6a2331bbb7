# vrc_core: volume ray-casting core

`vrc_core` is the rendering core of a volume-rendering chip for CT and ultrasound consoles. It renders a volume of up to 256 x 256 x 256 12-bit voxels by object-order ray casting with parallel projection, at 480 M samples/s. Voxels arrive on a 48-bit valid/ready stream, composited RGBA8 pixels leave on a 32-bit stream, and a request/acknowledge register port on its own 50 MHz clock loads the transfer tables and starts frames. Four identical pipeline partitions (`vrc_pipe`, five SRAM macros each) sit in a 2 x 2 array around a central cross that holds the top level's own logic. The process is IHP SG13G2 and the main clock is 120 MHz.

![vrc_core final layout: four partitions around the central cross, under the top's TopMetal2 supply mesh](runs/vrc_core_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration guide for the chip is [doc/integration.rst](doc/integration.rst), and the review of the plan with the test or run for each finding is [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/runs.rst).

## Targets and results

The figures come from the release run at commit 486322a, recorded in [runs/signoff_release.rst](runs/signoff_release.rst) and runs/signoff.csv. `make signoff` rebuilt both levels from a clean clone with an empty build folder, and `make handoff` collected every hand-off view. Both levels give SIGNOFF PASS, and `signoff run --release` gives SIGNOFF PASS on vrc_pipe and on vrc_core. One of the project's own checks still fails (channels), so the design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| main clock, every mode and corner | 120 MHz (8.333 ns), setup and hold met | vrc_pipe setup +0.131 ns, hold +0.048 ns; vrc_core setup +0.116 ns, hold +0.086 ns; func, shift and bist at slow, typical and fast | `signoff run` slack check, both levels |
| flat timing across the hierarchy | met | met on both levels in every mode at slow and fast; vrc_core setup +0.002 ns (func and bist, slow, at scan_out[1]), hold +0.048 ns (fast) | `make verify-flat-sta` |
| within-section throughput | 480 M samples/s | 480.02 M samples/s | bench run test=virus |
| frame time, 256-cubed along an axis | 35 ms | 35.53 ms (4,264,126 cycles, formula checked by bench run test=frame) | doc/plan.rst, Throughput; open (R3) |
| pixels against the reference model | bit for bit | every bench run passes on RTL, and on the synthesis and final netlists from three random starts and all ones | `signoff run` bench and gatesim |
| RTL coverage | 90% lines and branches | top 99.4% lines, 98.8% branches; partition 100% and 100% | `signoff run` coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 96.7% and 90.0%; partition 100% and 100% with the extra benches and the project's SRAM models, 90.0% and 80.0% by the main bench alone, which binds at release | `signoff run` mutants |
| cells per partition | about 17,000 (ceiling 34,000) | 16,472 at synthesis, 25,347 placed | vrc_pipe sign-off |
| top-level cells | about 12,000 (ceiling 24,000) | 4,779 at synthesis, 8,178 placed | vrc_core sign-off |
| outline | vrc_pipe 1,684,200 um2, vrc_core 7,642,000 um2 at most | 1,520.64 x 1,107.54 um (1,684,170 um2); vrc_core 3,319.68 x 2,302.02 um (7,641,970 um2) | `signoff run` goals |
| partition row utilization | 56% | 55.9% on the final layout (65.3% as sign-off's utilisation_pct) | `make verify-util` |
| plain channels between partitions | 50 um at most | horizontal arm 49.1 um; vertical arm 240 um wide, with 183 slices of 10 um over 50 um without top logic (fails) | `make verify-channels` |
| static IR drop | 2% per rail at 1.25 x virus power (0.6% vrc_pipe, 1.0% vrc_core at workload power) | vrc_pipe 0.040% VDD, 0.048% VSS at 81.27 mW; vrc_core 0.621% VDD and 0.726% VSS at 336.7 mW; the per-instance sum of both levels 0.726% at most, the top's own cells included | `signoff run` ir, `make verify-ir-sum` |
| DRC and LVS | clean, no waiver | both levels clean (the SRAMs are the kit's black boxes) | `signoff run` drc and lvs |

## RTL freeze

The RTL is frozen at commit 91be2eb. After freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. No RTL has changed since. The outlines at freeze, which the locked goals now hold:

| level | outline | core | utilization |
|---|---|---|---|
| vrc_core die | 3,319.68 x 2,302.02 um (7.64 mm2) | 7.43 mm2 | 158,727 um2 of top cells |
| vrc_pipe, four copies | 1,520.64 x 1,107.54 um (1.684 mm2) | 1,511.04 x 1,092.42 um | 55.9% of the placement rows, 65.3% utilisation_pct |

## Status

Both levels give SIGNOFF PASS in the release run, under the release bars too. The design is not signed off, because one of the project's own checks, the channels, fails. It has had nine well-founded attempts, recorded in runs/, and stays in signoff/pending with its best figure and cause.

Closed:

- Top IR drop. A TopMetal2 mesh over the whole die, 30 um buses along the edges and the arm, 18 um fingers and 80 um taps, replaced the 5 um ring and straps (runs/top_power_grid.rst, with the hand estimate of each path in doc/plan.rst). The per-instance IR sum covers the top's own cells as well as every partition cell.
- Flat timing passes on the final layouts of both levels in every mode. The last miss, setup at three partition scan-data inputs in func and bist, was on a path whose data no register takes there. The func and bist constraints now cut setup from scan_in, and `make verify-scan-data` proves on the netlists that every scan input ends at a scan-data pin whose scan enable is scan_en, held at 0 in those modes. It is shown refusing a bad netlist in `make test`.
- The partition GDS and the top GDS define every cell once, and each SRAM flattens to the kit's own layout (`make verify-gds-cells`).
- All eight survivors of the partition's mutant draw are killed, by a partition-level bench and by the project's SRAM simulation models, which check the BIST_EN access rule and can hold a stuck bit.
- Every contention outcome that doc/interface.rst states is shown by a bench run (test=meet_access, meet_start, meet_frame_end, meet_bist_end).
- Ring port wires. The partition floorplan fixes every ring register beside its pin and its port cell beside it in the same row: the hold delay cell in front of an input register, the port buffer after an output register. All 72 ring port paths now run within 200 um (122.3 um at most, 224.5 um in the earlier release run and 580.6 um in the second pass; runs/ring_wire_trial.rst).
- `make handoff` collects the hand-off views of both levels, 26 files, with a manifest of their sources, corners and checksums (runs/handoff_manifest.txt from the release run).
- IR maps of both levels and rails, before (second pass) and after the grid rework, are in runs/ (ir_*_before.png, ir_*_after.png), and `make verify-ir-taps` gives each tap's current.

Open, each with its cause (signoff/pending lists each with its figure):

- Channels (verify-channels). The vertical arm is 240 um wide. Seven floorplans with the partition pins spread along the inner edge and arms of 77 to 160 um overflowed global route or routed only by long detours, because about 140 voxel and drain nets must run along the arm past the centre. An eighth trial opened TopMetal1 over the partitions to the top: the global router still gave the top no TopMetal1 track there, since it treats a block's Metal5 obstruction as closing the layer above, and a 130.56 um arm overflowed by 6,760. A ninth trial also opened Metal5 corridors under those tracks in the abstract, the best that a partition change could give the top: the overflow fell to 2,032 but did not clear, so the partition change was not made (runs/channel_trials.rst).
- Frame time (R3). A 256-cubed frame along an axis takes 35.5 ms against the stated 35 ms, because the 2,048-cycle drain cannot overlap the next section with the stated macros and one pixel per cycle. The throughput held is the within-section rate.
- Section seam (R2). Sections are rendered independently, so every section edge shows a seam of up to one voxel.
- Flat timing's margin. The worst flat setup path, from a partition's last scan flop to scan_out[1] in func and bist, passes by +0.002 ns (+0.073 ns in the earlier release run). The sign-off command reads +0.116 ns on the same path from the partition's views. No tester reads scan_out in those modes, but the path is timed as it stands and not cut.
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

Each stage reads the previous stage's database and writes its own, and is rebuilt when its inputs are newer. In the release run on 8 threads, the partition reached its sign-off verdict 38 minutes after the start and the top 79 minutes after it, and `make signoff` ended with the own checks after 98 minutes.
