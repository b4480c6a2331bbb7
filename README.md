# vrc_core: volume ray-casting core

`vrc_core` is the rendering core of a volume-rendering chip for CT and ultrasound consoles. It renders a volume of up to 256 x 256 x 256 12-bit voxels by object-order ray casting with parallel projection, at 480 M samples/s. Voxels arrive on a 48-bit valid/ready stream, composited RGBA8 pixels leave on a 32-bit stream, and a request/acknowledge register port on its own 50 MHz clock loads the transfer tables and starts frames. Four identical pipeline partitions (`vrc_pipe`, five SRAM macros each) sit in a 2 x 2 array around a central cross that holds the top level's own logic. The process is IHP SG13G2 and the main clock is 120 MHz. The same layout is also signed off at a 125 MHz speed grade, at which it renders 500 M samples/s.

![vrc_core final layout of the release 1.9 run at 4071c62: four partitions around the central cross, with the top's units in strips along the arms](runs/vrc_core_final.png)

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
| 1.9 | 4071c62 | `cfg_ack` the only register that samples the main reset, so an acknowledge carries its whole read value or 0; the top laid out again, the partition unchanged | SIGNOFF PASS on all four configurations in one `make signoff` with the locked limits in place, also `--release`, all own checks at both grades (27 and 10) | [runs/release_1_9.rst](runs/release_1_9.rst) |

Release 1.9, commit 4071c62, is the signed-off release (runs/release_1_9.rst). Release 1.7 (004d3a0) is not signed off: `verify-top-views` and `verify-channels` failed on its run (runs/release_1_7.rst).

The table gives the release 1.9 run (4071c62, [runs/release_1_9.rst](runs/release_1_9.rst), runs/signoff.csv), the layout of main's RTL. Both grades judge the one layout, so figures that read neither timing nor power are the same at both.

| target | specification | measured at 120 MHz | measured at 125 MHz | run |
|---|---|---|---|---|
| main clock, every mode and corner | 120 MHz (8.333 ns); 8.0 ns for the grade; setup and hold met | vrc_pipe setup +0.947 ns, hold +0.066 ns; vrc_core setup +0.446 ns, hold +0.064 ns | vrc_pipe +0.614 ns, +0.066 ns; vrc_core +0.113 ns, +0.064 ns | `signoff run` slack check, each configuration |
| flat timing across the hierarchy | met, with sign-off on the views reading no more slack than flat timing | met: the top +0.731 ns setup and +0.064 ns hold, its boundary paths +0.815 and +0.121 ns, shift +1.041 ns; the partition +0.947 and +0.066 ns. No top port or partition reset pin reads more than 0.005 ns more slack through the partition views than flat in any mode at either corner | the top +0.398 ns setup and +0.064 ns hold, its boundary paths +0.482 and +0.121 ns, shift +0.708 ns; the partition +0.614 and +0.066 ns; no port or reset pin reads more than 0.005 ns more slack through the views than flat | `make verify-flat-sta`, `make verify-views-flat` |
| clock-path transition | the SDC's 0.38 ns at every clock-tree pin, every mode and corner | SRAM clock pins 0.275 ns at slow and 0.176 ns at fast; flop clock pins 0.167 and 0.070 ns (the release register) | the same tree: SRAM clock pins 0.176 ns at fast, flop clock pins 0.070 ns at fast | `make verify-clock-slew` |
| within-section throughput | 480 M samples/s (500 for the grade) | 480.02 M samples/s | 500 M samples/s | bench run test=virus |
| frame time, 256-cubed along an axis | 35 ms | 35.53 ms (4,264,126 cycles, formula checked by bench run test=frame); open (R3) | 34.11 ms | doc/plan.rst, Throughput |
| pixels against the reference model | bit for bit | every bench run passes on RTL, and on the synthesis and final netlists | the same at 8.0 ns, with every register access acknowledged at the 5th `cfg_clk` edge after the one that first samples its request, and every table read at the 8th | `signoff run` bench and gatesim |
| RTL coverage | 90% lines and branches | top 99.4% lines, 98.8% branches; partition 100% and 100% | the same | `signoff run` coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 100% and 90%; partition 100% and 100% | the same | `signoff run` mutants |
| cells per partition | about 17,000 (ceiling 34,000) | 16,472 at synthesis, 21,162 placed | the same layout | vrc_pipe sign-off |
| top-level cells | about 12,000 (ceiling 24,000) | 4,712 at synthesis, 7,780 placed | the same layout | vrc_core sign-off |
| outline | vrc_pipe 1,684,200 um2, vrc_core 7,642,000 um2 at most | 1,520.64 x 1,069.74 um (1,626,689 um2); vrc_core 3,192.00 x 2,226.42 um (7,106,733 um2) | the same layout | `signoff run` goals |
| partition row utilization | 56% | 55.7% on the final layout, spares counted (65.6% as sign-off's utilisation_pct) | the same layout | `make verify-util` |
| plain channels between partitions | 50 um at most | met: widest plain stretch 30.2 um in the vertical arm, 49.1 um across the horizontal arm | the same layout | `make verify-channels` |
| static IR drop | 2% per rail at 1.25 x virus power (0.6% vrc_pipe, 1.0% vrc_core at workload power) | vrc_pipe 0.138% VDD, 0.040% VSS at 80.81 mW; vrc_core 0.794% VDD, 0.643% VSS at 334.46 mW; per-instance sum within 1.6%, worst 0.847% (u_pipe1's cells, VDD) | vrc_pipe 0.144%, 0.041% at 84.18 mW; vrc_core 0.827%, 0.669% at 348.38 mW; per-instance sum within 1.6%, worst 0.882% (u_pipe1's cells, VDD) | `signoff run` ir, `make verify-ir-sum` |
| DRC and LVS | clean, no waiver | both levels clean with decap in (the SRAMs are the kit's black boxes) | the same layout | `signoff run` drc and lvs |
| top's hand-off views against flat timing | within 0.005 ns at every port and corner | met: largest excess +0.003 ns | the same at 8.0 ns | `make verify-top-views` |
| spare cells | every register within about 150 um of a cluster | vrc_pipe 27 clusters, farthest register 144.1 um; vrc_core 20 clusters and 8 revision spares, 106.4 um | the same layout | `make verify-spares` |
| decap | stated per level in nF against the charge a cycle | vrc_pipe 0.935 nF against 0.624 nC a cycle at 80.81 mW; vrc_core 0.585 nF (estimates from the typical model) | vrc_pipe 0.624 nC a cycle at 84.18 mW; the same cells | `make verify-decap` |

## RTL freeze

The RTL was frozen at commit 91be2eb. After freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Release 1.2 changed the register port and the partition's ports for the channel limit (R18 in doc/design_review.rst): `in_ray` left the partition, two table returns merge the read-back, and the frame registers moved to `vrc_frame_regs`. The register map, every read value and the acknowledge timing are unchanged, and the locked bench passes bit-exact. Release 1.7 changed the register port's crossing of the main reset (R35): the map, the read values and the acknowledge counts of a normal access are unchanged, and a pending access cut by a main reset is acknowledged two edges later than before. Release 1.9 lets `cfg_ack` alone sample the main reset (R35): an acknowledge that the main domain raised just before a reset is held back to the 3rd `cfg_clk` edge after the assertion and carries 0, and the acknowledge counts of a normal access are unchanged.

| level | outline | core | utilization |
|---|---|---|---|
| vrc_core die | 3,192.00 x 2,226.42 um (7.107 mm2) | 3,153.60 x 2,188.62 um (6.90 mm2) | 150,882 um2 of top cells in release 1.9 (151,140 in release 1.8) |
| vrc_pipe, four copies | 1,520.64 x 1,069.74 um (1.627 mm2) | 1,511.04 x 1,054.62 um | 55.7% of the placement rows in releases 1.6 to 1.9 (56.2% in release 1.5) |
| vrc_core die, release 1.4 | 3,192.00 x 2,302.02 um (7.348 mm2) | 7.14 mm2 | 155,019 um2 of top cells |
| vrc_pipe, release 1.4 | 1,520.64 x 1,107.54 um (1.684 mm2) | 1,511.04 x 1,092.42 um | 55.9% of the placement rows |

## Status

Release 1.9, commit 4071c62, is the signed-off release (runs/release_1_9.rst). One `make signoff` run from a clean clone, with an empty build folder and the locked limits in place, gave SIGNOFF PASS with `--record` on `vrc_pipe`, `vrc_pipe_125`, `vrc_core` and `vrc_core_125`, and every own check passed (27 at 120 MHz, 10 at 125 MHz). `signoff run --release` then passed on all four configurations. Every limit of the specification that the project can meet is met except frame time at 120 MHz (R3) and the section seam (R2).

The register port learns of a main-domain reset through its two-flop synchronizer and acknowledges a pending access at the 3rd `cfg_clk` edge after the assertion with `cfg_rdata` = 0 (R35). `cfg_ack` is the only register that samples the main reset as data, at the edge that would raise it, so every acknowledge carries either its whole read value or 0, and every output comes straight from a register. Where a reset holds an acknowledge back, `cfg_rdata` takes the read value at that edge while `cfg_ack` stays low (doc/interface.rst, *Resets at the ports*). The top places its strips to a 2% overflow, and its clock tree starts only from a placement that passes the channel check.

Open items, each with its cause (signoff/pending lists those against a limit with their figures):

- Frame time (R3). A 256-cubed frame along an axis takes 35.53 ms at 120 MHz against the stated 35 ms, because the 2,048-cycle drain cannot overlap the next section with the stated macros and one pixel per cycle. The throughput held is the within-section rate. At the 125 MHz grade the frame takes 34.11 ms, where the voxel source can deliver 500 M samples/s.
- Section seam (R2). Sections are rendered independently, so every section edge shows a seam of up to one voxel.
- Top mutant survivors. Two in the top's control-logic draw (an unreset read enable in one accumulator, and the slice memory read on flush beats) change only reads whose data nothing uses, which no check of the ports or the SRAM models can see. They are listed in doc/plan.rst. The four contention runs, the register port bench and the partition bench are extra benches, which sign-off does not count at release.
- `cfg_ack` is a one-flop sample of the main reset. Its `[[crossing]]` entry (scheme *other*) gives the reason, and sign-off lists it as not verified.
- The port's directed tests model a late reset arrival by holding registers of the RTL at one edge; no netlist is simulated with delays.
- The acknowledge count of a table read at a 40 MHz `cfg_clk` rests on one local run of the port bench; no bench in the repository runs at 40 MHz.
- The reset pins' bound in shift holds while the top drives them at no more than 0.30 ns. The top's flow does not check that transition itself, and `verify-views-flat` is the check that would fail.
- The channel margin rests on the placement (30.2 um at most); the flow stops before the tree if a later netlist places over 50 um.
- The top's metal-only patch names a gate of release 1.6's netlist and runs at 7256166 only (eco/README.rst); no metal-only trial ran on release 1.9's databases.
- The IR maps in runs/ are release 1.6's.
- The kit's single-port SRAM layouts hold a Metal1 pin box 1 nm off the 5 nm grid. Sign-off treats the SRAMs as black boxes, so no run shows it, but a flat DRC of the whole chip will. The kit's files are used as shipped.

Release 1.7 (004d3a0) is not signed off, and the first runs of releases 1.3, 1.5 and 1.6 failed; their records are kept as listed misses (runs/runs.rst).

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS signs a level off. It also uses OpenROAD and OpenSTA, OpenROAD-flow-scripts (synthesis only) in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test

    make test

This runs the reference model's self-test, checks that the committed test cases match the model and that the 125 MHz design files and configurations match their generator (and that the comparison refuses a stale one), shows the scan data proof refusing a bad netlist, runs the register port's main-reset test and shows it refusing the port before its main-reset change, runs the read data test, in which the main reset reaches part of the `cfg_rdata` registers late, and shows it refusing a port whose read data bits each sample the reset, runs `signoff run signoff/vrc_core.toml --only lock,design,bench,coverage,mutants` and the locked bench at 8.0 ns (`signoff/vrc_core_125.toml --only design,bench`), takes the partition through placement with the flow's gates (unconstrained endpoint, unmatched constraint, illegal macro, open supply) and its refused bad inputs, shows the floorplan check refusing a tie with 12 loads, places the top on the partition's abstracts, runs `signoff run --early` on both placed levels, and holds both placed levels to the floorplan and scan targets. It ends with a count of passed and failed steps. CI runs it through `.ci/run`.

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
| `make own-checks` | the project's own checks on the final layouts (scan shift, scan data proof, four-state reset, flat timing, IR sum, maps and tap currents, utilization, channels, ring latency and wires, clock-tree slew, macro pin timing, netlist BIST, IR with and without the overlay straps, GDS cells, the top's views against flat timing, sign-off on the partition views against flat timing, spare coverage and its refused bad layout, decap per level), and the register port's main-reset and read data tests on the RTL with their refusals of the earlier ports |
| `make own-checks-125` | the own checks that read timing or power, at 125 MHz on the 125 MHz sign-off runs (`make own-checks VERIFY_GRADE=125`) |
| `make frame-read-core` | the frame register read's worst slack and the clock arrivals at its launch and capture registers at each stage of the top |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with a manifest of their sources, corners and checksums, and the constraints of each speed grade |
| `make images-final` | the final layout pictures in runs/ |
| `make metal-trial` | the metal-only stage on each level's final database with the patches in eco/, into `build/metal/` (sign it off with `signoff run signoff/vrc_pipe_metal.toml` or `signoff/vrc_core_metal.toml`, and `signoff/vrc_pipe_metal_125.toml` or `signoff/vrc_core_metal_125.toml` at 125 MHz). The top's patch names a gate of release 1.6's netlist and runs at 7256166 (eco/README.rst) |

Each stage reads the previous stage's database and writes its own. It is rebuilt when an earlier stage was rebuilt or when the content of one of its committed inputs changed. In the release 1.9 run (4071c62), one `make signoff` on 8 threads with CI beside it in its first 20 minutes, the partition reached its final database after 117 minutes and its views after 127, its two sign-off verdicts after 154 and 180, the top its final database after 157 and its verdicts after 194 and 209, and `make signoff` ended with the own checks of both grades after 261 minutes. Most of the partition's time goes to its detailed route and the two ECO rounds, which route among the decap cells.

The flow builds against the 125 MHz grade's 8.0 ns (`FLOW_CLK_PERIOD`), and the constraints take the main clock's period from `VRC_CLK_PERIOD`, 8.333 ns unless set. The 125 MHz design files (`designs/*_125.json`) and sign-off configurations (`signoff/*_125.toml`) are written from the 120 MHz ones by `scripts/grade_designs.py`. Edit the 120 MHz files and run the script, since `make test` fails where they differ.

Make keeps the checksums of each stage's committed inputs in `build/stamps/` and rewrites a stamp only when a checksum differs, so a stamp's date is that of the last change to its files. A fresh clone over a kept build folder (a link or a copy) rebuilds nothing, although the clone gives every file a new date. A build folder without stamps rebuilds every stage once. Undoing an edit that a build or `make -n` has already seen reruns the stage once more, because the stamp holds the edited content. The PDK and ORFS files count by their dates. `make -n` runs the stamp checks as well and lists them among the commands. To rerun a stage whose inputs have not changed, delete its database.
