# vrc_core: volume ray-casting core

`vrc_core` is the rendering core of a volume-rendering chip for CT and ultrasound consoles. It renders a volume of up to 256 x 256 x 256 12-bit voxels by object-order ray casting with parallel projection, at 480 M samples/s. Voxels arrive on a 48-bit valid/ready stream, composited RGBA8 pixels leave on a 32-bit stream, and a request/acknowledge register port on its own 50 MHz clock loads the transfer tables and starts frames. Four identical pipeline partitions (`vrc_pipe`, five SRAM macros each) sit in a 2 x 2 array around a central cross that holds the top level's own logic. The process is IHP SG13G2 and the main clock is 120 MHz.

![vrc_core final layout: four partitions around the central cross](runs/vrc_core_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan with the test or run for each finding is [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/runs.rst).

## Targets and results

Sign-off figures come from the clean rebuild recorded in runs/signoff_second_pass.rst (partition at commit 91be2eb, top at 3f26d87) and runs/signoff.csv. The bench, coverage and mutant rows are from the same runs. vrc_pipe is signed off (SIGNOFF PASS). vrc_core is not: its static IR drop is over the limit, and three of the project's own checks fail.

| target | specification | measured | run |
|---|---|---|---|
| main clock, every mode and corner | 120 MHz (8.333 ns), setup and hold met | vrc_pipe setup +0.415 ns, hold +0.021 ns; vrc_core setup +0.090 ns, hold +0.036 ns; func, shift and bist at slow, typical and fast | `signoff run` slack check, both levels |
| within-section throughput | 480 M samples/s | 480.02 M samples/s | bench run test=virus |
| frame time, 256-cubed along an axis | 35 ms | 35.53 ms (4,264,126 cycles, formula checked by bench run test=frame) | doc/plan.rst, Throughput; open (R3) |
| pixels against the reference model | bit for bit | 11 of 11 bench runs pass on RTL, and on the synthesis and final netlists from three random starts and all ones | `signoff run` bench and gatesim |
| RTL coverage | 90% lines and branches | top run 99.4% lines, 98.8% branches; partition run 100% and 100% | `signoff run` coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 96.7% and 85.0%, partition 90.0% and 75.0% | `signoff run` mutants |
| cells per partition | about 17,000 (ceiling 34,000) | 16,472 at synthesis, 25,243 placed | vrc_pipe sign-off |
| top-level cells | about 12,000 (ceiling 24,000) | 4,779 at synthesis, 8,154 placed | vrc_core sign-off |
| partition row utilization | 56% | 55.3% on the final layout (65.0% as sign-off's utilisation_pct) | `make verify-util` |
| plain channels between partitions | 50 um at most | horizontal arm 49.1 um; vertical arm 240 um wide with plain stretches up to 208.8 um (fails) | `make verify-channels` |
| static IR drop | 2% per rail at 1.25 x virus power (0.6% vrc_pipe, 1.0% vrc_core at workload power) | vrc_pipe 0.050% at 80.64 mW; vrc_core 1.641% VDD and 1.702% VSS at 334.0 mW (fails); per-instance sum of both levels 1.60% at most | `signoff run` ir, `make verify-ir-sum` |
| DRC and LVS | clean, no waiver | both levels clean | `signoff run` drc and lvs |

## RTL freeze

The RTL is frozen at commit 91be2eb. After freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. The outlines at freeze:

| level | outline | core | utilization |
|---|---|---|---|
| vrc_core die | 3,319.68 x 2,302.02 um (7.64 mm2) | 7.43 mm2 | 157,071 um2 of top cells |
| vrc_pipe, four copies | 1,520.64 x 1,107.54 um (1.684 mm2) | 1,511.04 x 1,092.42 um | 55.3% of the placement rows, 65.0% utilisation_pct |

## Status

Closed: the specification and review table, the bit-exact reference model, the full RTL at W = 32, the self-checking testbench with coverage and mutants above their bars, constraints for every level and mode, both levels built from a clean checkout to GDS and views, vrc_pipe signed off, and vrc_core passing every sign-off check but ir.

Open, each with its cause (signoff/pending lists each with its figure):

- Top IR drop. Each north and south tap feeds about 64 mA into the 5 um TopMetal2 ring, which carries it sideways to the partitions' stripes. The same grid with ten taps a rail read 1.09% and 1.14% on a copy (estimate); six taps a rail is the stated supply plan, and a wider ring needs a larger die margin.
- Channels (verify-channels). The vertical arm is 240 um wide, set by global-route overflow at narrower arms, and its logic strips do not fill it across.
- Ring port wires (verify-ring-wires). 27 of 72 ring port paths of the partition run over 200 um from pin to register; port timing meets its budgets.
- Flat timing (verify-flat-sta). The check does not run on the final layouts, because sta does not resolve the top's flat cell names that hold a '/' in its parasitics. Each level's own sign-off timing passes.
- Frame time (R3). A 256-cubed frame along an axis takes 35.5 ms against the stated 35 ms, because the 2,048-cycle drain cannot overlap the next section with the stated macros and one pixel per cycle. The throughput held is the within-section rate.
- Section seam (R2). Sections are rendered independently, so every section edge shows a seam of up to one voxel.
- Power grid. The partition's Metal5 straps run over the macros only; straps over the dense logic are not in the grid.
- Mutant survivors. Four in the top's draw change nothing at the ports; eight in the partition's draw are listed in doc/plan.rst without a test yet.
- The partition's GDS holds the shared sub-cells of the two single-port SRAM layouts twice, because the stream merges both layouts into one library. The shapes are identical, and DRC and LVS pass.
- The kit's single-port SRAM layouts hold a Metal1 pin box 1 nm off the 5 nm grid. Sign-off treats the SRAMs as black boxes, so no run shows it, but a flat DRC of the whole chip will.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS signs a level off. It also uses OpenROAD and OpenSTA, OpenROAD-flow-scripts (synthesis only) in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test

    make test

This runs the reference model's self-test, checks that the committed test cases match the model, runs `signoff run signoff/vrc_core.toml --only lock,design,bench,coverage,mutants`, takes the partition through placement with the flow's gates (unconstrained endpoint, unmatched constraint, illegal macro, open supply) and its refused bad inputs, places the top on the partition's abstracts, runs `signoff run --early` on both placed levels, and holds both placed levels to the floorplan and scan targets. It ends with a count of passed and failed steps. CI runs it through `.ci/run`.

## Build

| target | result |
|---|---|
| `make pipe` | vrc_pipe synthesised, floorplanned, scan-replaced, power grid, placed, checked and pictured under `build/vrc_pipe/` |
| `make core` | the same for vrc_core, on the partition's views |
| `make views-pipe` | the partition's LEF abstract and Liberty at slow, typical and fast |
| `make synth-pipe`, `floorplan-pipe`, `scan-pipe`, `pdn-pipe`, `gplace-pipe`, `place-pipe` | one stage of the partition (likewise `-core`) |
| `make backend-pipe`, `make backend-core` | clock tree, global and detailed route, post-route ECO, final database, GDS and hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then `make own-checks` |
| `make own-checks` | the project's own checks on the final layouts (scan shift, four-state reset, flat timing, IR sum and maps, utilization, channels, ring latency and wires, macro pin timing, netlist BIST, IR with and without the overlay straps) |
| `make images-final` | the final layout pictures in runs/ |

Each stage reads the previous stage's database and writes its own, and is rebuilt when its inputs are newer. The rebuild of this pass, run in parts on 8 threads, took about two hours.
