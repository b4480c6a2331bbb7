Runs
====

The floorplan runs below stopped at detailed placement (``3_place.odb``),
with ideal clocks at the slow corner for setup and the fast corner for hold.
Their overflow is from a global route of the placed design (``make
congestion-pipe``, ``congestion-core``), and they were not detail-routed, so
they have no DRC count. Their top-level figures rest on abstracts of the
placed partition and are estimates. The twenty-seven rows after them, up to
release 1.4, are routed:
the final layouts of three release runs, five release 1.2 runs (the sixth
run's partition and the release 1.2 run's are the fifth run's), two
release 1.3 runs and the release 1.4 run at each grade, with sign-off's
slack, DRC and cell area
and the flow's global-route overflow, the ring wire trial's partition after its
ECO, with the flow's own timing of the routed layout ahead of the ECO's
repair, the router's violation count after it, and the cell area after the
tree, the partition rebuilt with the clock-path slew repair, with the
flow's own timing and the router's violation count on its final layout,
and release 1.4's trials at 8.0 ns, with the flow's own timing routed
before the ECO, the router's violation count and the cell area at global
route. The top's trials ran on release 1.3's partition views. The last
thirteen rows are release 1.5's: three outline trials of the partition at
global route, not routed, and the sign-off figures of the first release 1.5
run (25f7a2e), of the top's tree fix and spare rejoin, each rerun from that
run's placed top, and of the release run at 2e56504 at each grade. The rows
after them are release 1.6's trials, built stage by stage in the working
build folder and signed off at 120 MHz without ``--record``, and the
first release 1.6 run at a7bdb94 and the release 1.6 run at 7256166 at
each grade, the release 1.7 run at 004d3a0 at each grade,
whose partition is release 1.6's, the release 1.8 run at d135918 at each
grade, and the last four the release 1.9 run at 4071c62 at each grade, both
with a partition equal to release 1.6's.
Cell area counts standard cells, ties and buffers, without macros.

========= ============================================= ========= ========= ========= ========= ========== ============== ========================
Level     Run                                           WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC        Cell area      Record
========= ============================================= ========= ========= ========= ========= ========== ============== ========================
vrc_pipe  first placement, tie cells not in the outline -0.008    -0.044    -0.65     not run   not routed 436,984        vrc_pipe floorplan
vrc_pipe  column, 60 um channel, 20 um halos            +0.565    0.000     not read  4         not routed 434,307        vrc_pipe floorplan
vrc_pipe  square core of the plan                       +0.648    0.000     not read  4,516     not routed 434,487        vrc_pipe floorplan
vrc_pipe  square, 60 um channel under the slice memory  +0.391    0.000     not read  248       not routed 433,848        vrc_pipe floorplan
vrc_pipe  column, 60 um channel, 40 um pin halos        +0.453    0.000     not read  228       not routed 434,409        vrc_pipe floorplan
vrc_pipe  column, 100 um channel                        +0.684    0.000     not read  0         not routed 434,226        vrc_pipe floorplan
vrc_pipe  same, compositor strip 60 um (kept)           +0.457    0.000     -0.24     0         not routed 433,919        vrc_pipe floorplan
vrc_core  112 um arm, Metal2 adjusted by 0.65           +0.065    0.000     not read  16,146    not routed 128,336        vrc_core floorplan
vrc_core  120 um arm                                    +0.057    0.000     not read  2,257     not routed 129,075        vrc_core floorplan
vrc_core  register port split, 131 um arm               +0.079    0.000     not read  4,586     not routed 128,129        vrc_core floorplan
vrc_core  180 um arm                                    -0.102    -0.102    not read  0         not routed 128,432        vrc_core floorplan
vrc_core  240 um arm (kept)                             +0.039    0.000     +0.09     0         not routed 128,552        vrc_core floorplan
vrc_pipe  earlier release run 9e609ab, final layout     +0.556    0.000     +0.075    0         0          495,282        Release run
vrc_core  earlier release run 9e609ab, final layout     +0.105    0.000     +0.097    0         0          158,176        Release run
vrc_pipe  ring delay cells in the floorplan, ECO        +0.648    0.000     -0.073    0         0          488,957        Ring wire trials
vrc_pipe  release run 486322a, final layout             +0.131    0.000     +0.048    0         0          497,372        Release run
vrc_core  release run 486322a, final layout             +0.116    0.000     +0.086    0         0          158,727        Release run
vrc_pipe  clock-path slew repair, final layout          +0.576    0.000     +0.066    0         0          495,836        Clock-path slew
vrc_pipe  release 1.1 run 9f5cb66, final layout         +0.528    0.000     +0.066    0         0          495,836        Release 1.1 run
vrc_core  release 1.1 run 9f5cb66, final layout         +0.207    0.000     +0.056    0         0          161,015        Release 1.1 run
vrc_pipe  first 1.2 run 0cf30f6, final layout           +0.079    0.000     +0.079    0         0          497,460        Release 1.2 run
vrc_core  first 1.2 run 0cf30f6, final layout           -0.246    -0.570    +0.038    0         4 shorts   151,830        Release 1.2 run
vrc_pipe  third 1.2 run bc3c6d9, final layout           -0.096    -0.096    +0.070    0         0          497,710        Release 1.2 run
vrc_core  third 1.2 run bc3c6d9, final layout           +0.179    0.000     +0.036    0         0          149,069        Release 1.2 run
vrc_pipe  fifth 1.2 run 14d1f8f, final layout           +0.379    0.000     +0.079    0         0          495,632        Release 1.2 run
vrc_core  fifth 1.2 run 14d1f8f, final layout           +0.257    0.000     +0.062    0         0          148,534        Release 1.2 run
vrc_core  sixth 1.2 run 7ee6a58, final layout           +0.162    0.000     +0.056    0         0          149,577        Release 1.2 run
vrc_core  release 1.2 run e374eef, final layout         +0.213    0.000     +0.060    0         0          149,548        Release 1.2 run
vrc_pipe  first 1.3 run ed6163e, final layout           +0.643    0.000     +0.079    0         0          499,472        Release 1.3 run
vrc_core  first 1.3 run ed6163e, final layout           +0.160    0.000     +0.062    0         0          155,316        Release 1.3 run
vrc_pipe  release 1.3 run 1bff65a, final layout         +0.643    0.000     +0.079    0         0          499,472        Release 1.3 run
vrc_core  release 1.3 run 1bff65a, final layout         +0.342    0.000     +0.070    0         0          155,431        Release 1.3 run
vrc_pipe  8.0 ns trial 7ab44b3, before the ECO          +0.494    0.000     +0.020    0         0          496,890        Release 1.4 run
vrc_core  8.0 ns, release 1.3's flow, before the ECO    +0.091    0.000     +0.023    0         0          156,496        Release 1.4 run
vrc_core  8.0 ns, release 1.4's flow, before the ECO    +0.390    0.000     +0.067    0         0          155,044        Release 1.4 run
vrc_pipe  release 1.4 run 3745ef1, final, 120 MHz       +0.737    0.000     +0.080    0         0          497,933        Release 1.4 run
vrc_pipe  release 1.4 run 3745ef1, final, 125 MHz       +0.446    0.000     +0.080    0         0          497,933        Release 1.4 run
vrc_core  release 1.4 run 3745ef1, final, 120 MHz       +0.509    0.000     +0.063    0         0          155,019        Release 1.4 run
vrc_core  release 1.4 run 3745ef1, final, 125 MHz       +0.176    0.000     +0.063    0         0          155,019        Release 1.4 run
vrc_pipe  1.5 trial, 20 um strips, global route         +0.150    0.000     +0.061    0         not routed 464,924        Release 1.5 run
vrc_pipe  1.5 trial, 25 um pin halos, global route      +0.209    0.000     +0.058    0         not routed 467,830        Release 1.5 run
vrc_pipe  1.5 trial, south pair, global route           +0.065    0.000     -0.013    0         not routed 464,789        Release 1.5 run
vrc_pipe  first 1.5 run 25f7a2e, final, 120 MHz         +0.300    0.000     +0.081    0         0          468,674        Release 1.5 run
vrc_pipe  first 1.5 run 25f7a2e, final, 125 MHz         +0.134    0.000     +0.081    0         0          468,674        Release 1.5 run
vrc_core  first 1.5 run 25f7a2e, final, 120 MHz (a)     +0.722    0.000     +0.067    0         0          158,562        Release 1.5 run
vrc_core  first 1.5 run 25f7a2e, final, 125 MHz (a)     +0.389    0.000     +0.067    0         0          158,562        Release 1.5 run
vrc_core  1.5 top with arm roots 1f9d137, 120 MHz       +0.650    0.000     +0.037    0         0          149,378        Release 1.5 run
vrc_core  1.5 top, spare rejoin 2e56504, 120 MHz        +0.704    0.000     +0.034    0         0          149,410        Release 1.5 run
vrc_pipe  release 1.5 2e56504, final, 120 MHz           +0.300    0.000     +0.081    0         0          468,674        Release 1.5 run
vrc_pipe  release 1.5 2e56504, final, 125 MHz           +0.134    0.000     +0.081    0         0          468,674        Release 1.5 run
vrc_core  release 1.5 2e56504, final, 120 MHz           +0.704    0.000     +0.034    0         0          149,410        Release 1.5 run
vrc_core  release 1.5 2e56504, final, 125 MHz           +0.371    0.000     +0.034    0         0          149,410        Release 1.5 run
vrc_pipe  first 1.6 trial, final, 120 MHz                +0.837    0.000     +0.083    0         0          464,575        Release 1.6 runs
vrc_core  first 1.6 trial, final, 120 MHz (b)            +0.816    0.000     +0.068    0         0          149,298        Release 1.6 runs
vrc_pipe  second 1.6 trial, final, 120 MHz               +0.958    0.000     +0.055    0         0          464,232        Release 1.6 runs
vrc_core  second 1.6 trial, final, 120 MHz (b)           +0.746    0.000     +0.062    0         0          149,381        Release 1.6 runs
vrc_pipe  1.6 run a7bdb94, final, 120 MHz (c)            +0.947    0.000     +0.066    0         0          463,733        Release 1.6 runs
vrc_pipe  1.6 run a7bdb94, final, 125 MHz (c)            +0.614    0.000     +0.066    0         0          463,733        Release 1.6 runs
vrc_core  1.6 run a7bdb94, final, 120 MHz (c)            +0.453    0.000     +0.067    0         0          149,762        Release 1.6 runs
vrc_core  1.6 run a7bdb94, final, 125 MHz (c)            +0.120    0.000     +0.067    0         0          149,762        Release 1.6 runs
vrc_pipe  release 1.6 7256166, final, 120 MHz           +0.947    0.000     +0.066    0         0          463,733        Release 1.6 runs
vrc_pipe  release 1.6 7256166, final, 125 MHz           +0.614    0.000     +0.066    0         0          463,733        Release 1.6 runs
vrc_core  release 1.6 7256166, final, 120 MHz           +0.464    0.000     +0.065    0         0          149,773        Release 1.6 runs
vrc_core  release 1.6 7256166, final, 125 MHz           +0.131    0.000     +0.065    0         0          149,773        Release 1.6 runs
vrc_pipe  release 1.7 004d3a0, final, 120 MHz           +0.947    0.000     +0.066    0         0          463,733        Release 1.7 runs
vrc_pipe  release 1.7 004d3a0, final, 125 MHz           +0.614    0.000     +0.066    0         0          463,733        Release 1.7 runs
vrc_core  release 1.7 004d3a0, final, 120 MHz           +0.488    0.000     +0.048    0         0          150,363        Release 1.7 runs
vrc_core  release 1.7 004d3a0, final, 125 MHz           +0.155    0.000     +0.048    0         0          150,363        Release 1.7 runs
vrc_pipe  release 1.8 d135918, final, 120 MHz           +0.947    0.000     +0.066    0         0          463,733        Release 1.8 runs
vrc_pipe  release 1.8 d135918, final, 125 MHz           +0.614    0.000     +0.066    0         0          463,733        Release 1.8 runs
vrc_core  release 1.8 d135918, final, 120 MHz           +0.450    0.000     +0.048    0         0          151,140        Release 1.8 runs
vrc_core  release 1.8 d135918, final, 125 MHz           +0.117    0.000     +0.048    0         0          151,140        Release 1.8 runs
vrc_pipe  release 1.9 4071c62, final, 120 MHz           +0.947    0.000     +0.066    0         0          463,733        Release 1.9 runs
vrc_pipe  release 1.9 4071c62, final, 125 MHz           +0.614    0.000     +0.066    0         0          463,733        Release 1.9 runs
vrc_core  release 1.9 4071c62, final, 120 MHz           +0.446    0.000     +0.064    0         0          150,882        Release 1.9 runs
vrc_core  release 1.9 4071c62, final, 125 MHz           +0.113    0.000     +0.064    0         0          150,882        Release 1.9 runs
========= ============================================= ========= ========= ========= ========= ========== ============== ========================

(a) SIGNOFF FAIL: port registers clocked 0.670 ns after the mean, over the
0.5 ns allowed. The release 1.5 trials' figures are at 8.0 ns from the
flow's repaired global route; the other release 1.5 rows are sign-off's,
the two reruns' at 120 MHz without ``--record``. (b) SIGNOFF FAIL:
sign-off extracted one top spare tie net in two parts, ``spare_14_one``
and ``spare_10_one`` (*Release 1.6 runs*, *Split spare tie nets*). (c)
SIGNOFF PASS, with ``--record``; ``make signoff`` failed on the own check
``verify-views-flat`` at both grades (*Release 1.6 runs*, *Views against
flat timing*).

The partition's hold figure is at the macros' ``A_BIST_DIN`` pins, before the
clock advance and hold repair that follow the tree. *Placement gate on bad
inputs* records the gate's refusals.

The routed runs and their sign-off are recorded in *First sign-off pass*
(``signoff_first_pass.rst``), *Second sign-off pass*
(``signoff_second_pass.rst``), *Third sign-off pass*
(``signoff_third_pass.rst``), *Release run* (``signoff_release.rst``, release
1.0), *Release 1.1 run* (``release_1_1.rst``), *Release 1.2 run*
(``release_1_2.rst``), *Release 1.3 run* (``release_1_3.rst``),
*Release 1.9 runs* (``release_1_9.rst``), with the change that lets
``cfg_ack`` alone sample the main reset, its tests and the release 1.9 run
at 4071c62 at both grades, one ``make signoff`` with the locked limits in
place, whose figures are in ``signoff.csv`` and its hand-off manifest in
``release_1_9_handoff_manifest.txt``, and
*Release 1.8 runs* (``release_1_8.rst``), with the read data change, the
placement trials of the top's strips and the release 1.8 run at d135918 at
both grades, whose figures are in ``signoff.csv`` and its hand-off manifest
in ``release_1_8_handoff_manifest.txt``,
*Release 1.7 runs* (``release_1_7.rst``), with the register port's change
and the release 1.7 run at 004d3a0 at both grades, its hand-off manifest in
``release_1_7_handoff_manifest.txt``,
*Release 1.6 runs* (``release_1_6.rst``), with the release 1.6 run at
7256166 at both grades, whose figures and those of its metal-only trial are
in ``signoff.csv`` and its hand-off manifest in
``release_1_6_handoff_manifest.txt``, the first release 1.6 run, release
1.5's hold cells by class and the trials of the reset network and the
balanced tree,
*Release 1.5 run* (``release_1_5.rst``), with the tie sharing, the outline
trials and their congestion maps, the first release 1.5 run, the top's tree
fix and the release 1.5 run at 2e56504 at both grades, whose figures and
those of its metal-only trial are in ``signoff.csv`` and its hand-off
manifest in ``handoff_manifest.txt``,
and *Release 1.4 run* (``release_1_4.rst``), with the release 1.4 run's figures
at both grades. The top's
power grid rework is in *Top power grid rework* (``top_power_grid.rst``),
the floorplans tried for a narrower vertical arm in *Channel trials*
(``channel_trials.rst``), with the trial of top-level routing over the
partitions, and the trials on the ring wires, with the change that the
release run at 486322a adopted, in *Ring wire trials* (``ring_wire_trial.rst``).
The partition's timing views were compared with flat timing of the release
run, and corrected, in *Timing views* (``timing_views.rst``).
The clock-path slew limit, the release trees against it and the repair of the
tree are in *Clock-path slew* (``clock_slew.rst``).
