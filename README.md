# vrc_core: volume ray-casting core

`vrc_core` is the rendering core of a volume-rendering chip for CT and ultrasound consoles. It renders a volume of up to 256 x 256 x 256 12-bit voxels by object-order ray casting with parallel projection, at 480 M samples/s. Voxels arrive on a 48-bit valid/ready stream, composited RGBA8 pixels leave on a 32-bit stream, and a request/acknowledge register port on its own 50 MHz clock loads the transfer tables and starts frames. Four identical pipeline partitions (`vrc_pipe`, five SRAM macros each) sit in a 2 x 2 array around a central cross that holds the top level's own logic. The process is IHP SG13G2 and the main clock is 120 MHz.

![vrc_core placed: four partitions around the central cross](runs/vrc_core_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan with the test or run for each finding is [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/runs.rst).

## Targets and results

Figures come from commit 9265965 (CI's `make test` on a clean checkout), except the sign-off rows, which come from the runs at commit 4d1350e recorded in runs/signoff_first_pass.rst. Timing rows are placed figures with ideal clocks at the slow corner (1.08 V, 125 C) with 5% derate and 250 ps uncertainty; the top's rest on abstracts of the placed partition and are estimates. Nothing is signed off yet.

| target | specification | measured | run |
|---|---|---|---|
| main clock | 120 MHz (8.333 ns) | vrc_pipe +0.457 ns, vrc_core +0.039 ns worst setup slack, placed | `make place-pipe`, `make place-core` (runs/runs.rst) |
| within-section throughput | 480 M samples/s | 480.02 M samples/s | bench run test=virus |
| frame time, 256-cubed along an axis | 35 ms | 35.53 ms (4,264,126 cycles, formula checked by bench run test=frame) | doc/plan.rst, Throughput; open (R3) |
| pixels against the reference model | bit for bit | 11 of 11 bench runs pass | `signoff run ... --only bench` |
| RTL coverage | 90% lines and branches | 99.4% lines, 98.5% branches | `signoff run ... --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 85.0% | `signoff run ... --only mutants` |
| cells per partition | about 17,000 (ceiling 34,000) | 15,915 at synthesis, 21,857 placed | `make synth-pipe`, `make place-pipe` |
| top-level cells | about 12,000 (ceiling 24,000) | 4,502 at synthesis, 5,650 placed | `make synth-core`, `make place-core` |
| partition row utilization | 56% | 48.7% placed, 56.5% projected at the final layout (61.5% counted as sign-off's utilisation_pct) | `make check-pipe` |
| plain channels between partitions | 50 um at most | 49.14 um horizontal arm; no stretch of the 240 um vertical arm without top logic over 50 um | `make check-core` |
| port budgets | 4.5 ns voxels, 3.75 ns pixels, 8 ns register port | as specified, from the mean clock arrival; early sign-off passes sdc, constrained and exceptions | `signoff run --early` on both levels |
| global-route overflow | none | 0 on both levels | `make congestion-pipe`, `make congestion-core` |
| static IR drop | 2% per rail at 1.25 x virus power (0.6% vrc_pipe, 1.0% vrc_core at workload power) | vrc_pipe 0.055% at 80.4 mW, fed at its TopMetal1 pins; vrc_core not finished | `signoff run signoff/vrc_pipe.toml` (runs/signoff_first_pass.rst) |
| setup and hold in every mode | met after hot-spot work | vrc_pipe routed: setup +0.226 ns, hold +0.017 ns in func, shift and bist at slow, typical and fast; vrc_core routed: slack check passed 60 of 60 on partition views of an earlier run | runs/signoff_first_pass.rst |

## Status

Closed: the specification and review table, the bit-exact reference model, the full RTL at W = 32, the self-checking testbench (all runs pass, with coverage and mutants above their bars), constraints for every level and mode, and both levels placed on their designed floorplans within the placed-timing target.

Open, each with its cause:

- Sign-off. Both levels are routed and streamed, and neither is signed off (runs/signoff_first_pass.rst). vrc_pipe passes 24 checks, timing in every mode among them, and fails structure (unread ray-address inputs) and electrical (two buffers over 300 fF); drc and lvs pass on the final GDS. The top's first whole run was not complete; its gate-level runs from random start states fail, which points at state that reset does not clear and is the first work of the next pass. signoff/pending lists every miss with its figure.
- Frame time (R3). A 256-cubed frame along an axis takes 35.5 ms against the stated 35 ms, because the 2,048-cycle drain cannot overlap the next section with the stated macros and one pixel per cycle. The throughput held is the within-section rate.
- Section seam (R2). Sections are rendered independently, so every section edge shows a seam of up to one voxel.
- Floorplan. The partition outline is 1,511 x 1,092 um and the top's vertical arm 240 um, so the die is 7.64 mm2 against the first estimate of 6.5 mm2. The vertical arm is mostly routing; its logic strips keep every stretch without top logic under 50 um along the arm, but not across it.
- Power grid. The partition's Metal5 straps run over the macros only; straps over the dense logic are not in the grid yet.
- Four mutants that change nothing at the ports survive (listed in doc/plan.rst, Verification).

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

Each stage reads the previous stage's database and writes its own, and is rebuilt only when its inputs change.
