Release 1.5 run
===============

Release 1.5 gives the area of the partition's tie cells back as die. The
RTL, the function, the bench, the register map and both speed grades are
those of release 1.4 (*vrc_core volume ray-casting core*, section *Change
for release 1.5*). Release 1.4 stays buildable from its commit (3745ef1),
and its records are unchanged.

The changes to the flow:

- Ties are shared. The floorplan still gives every tied pin a tie of its
  own, because the installed ``repair_tie_fanout`` ignores ``-max_fanout``.
  After global placement a stage of the flow's own (``flow/tie_merge.tcl``,
  ``3_ties.odb``) groups each value's loads by class (logic, or a macro's
  or partition's pins), by unit and by placed location, at most 8 to a tie
  and within 80 um (logic) or 48 um (macro pins) of half-perimeter, keeps
  one of the group's own ties and moves it to the row nearest the group's
  centre. The spare clusters' ties, the metal revision's tie cells and the
  ``pipe_id`` ties stay one to a pin. Both floorplans count one tie per
  eight pins in their area estimate.
- The floorplan check counts every tie's loads and its net's half-perimeter
  outside those classes: at most 8 loads, at most 100 um (logic) or 110 um
  (macro pins, where the tie stands beyond the 40 um pin halo). ``make
  check-cases-pipe`` shows it refusing a tie with 12 loads, in ``make ci``.
- The partition's shading and classification strips are 20 um (40 um up
  to release 1.4), so that the row area sets the core's height again, and
  the growth from the scan netlist to the final layout is 1.183 (1.16).
- ``make tie-counts-pipe`` and ``tie-counts-core`` count the ties by class
  in every saved stage, and ``runs/<level>_groute_congestion.png`` draws a
  congestion map of a globally routed level.

Sharing on release 1.4's placement
----------------------------------

The merge stage on release 1.4's global placement
(``build/vrc_pipe/3_gplace.odb`` of the release 1.4 run), then its detailed
placement stage, the floorplan check and its refused case, all from
25f7a2e's scripts on 4 threads:

===================== ================== ================== ===================
Class                 Ties before        Ties after         Longest net after
===================== ================== ================== ===================
logic (4,138 loads)   4,138              796                80.0 um, 82.8 um
                                                            placed
macro pins (754)      754                135                91.6 um
spare clusters        none yet           56 after placement 44.7 um (11 loads)
===================== ================== ================== ===================

Before the merge the longest macro tie net was 129.9 um: ``repair_tie_fanout``
puts a tie 5 um from its pin wherever it finds room, and behind the 40 um
pin halo that can be 130 um away. Cell area fell from 436,272 to 407,525
um2 (28,747 um2, 6.6%), and the placed area over release 1.4's rows from
49.5% to 46.3%. The floorplan check passed (``ties PASS``), and its case
with 11 loads moved onto one tie was refused: ``ties FAIL (6 errors:
u_back/select_pipe[0]$_DFF_P__248 drives 12 loads, ... net net248 is
1502.4 um long, ...)``; the other errors are the ties left without a load.

The floorplan now estimates 466,165 um2 on the final layout (394,053 um2
with scan and the ties counted one per eight pins, times 1.183), which at
56% needs 832,437 um2 of rows, 57,983 um2 less than release 1.4's 890,420.

Outline trials
--------------

With release 1.4's arrangement the west column (reflectance map, both
accumulators and class table with their halos and strips) is 1,090 um tall,
more than the 1,057 um that the rows need at the 1,511.04 um width, so a
smaller estimate moves nothing. Three different arrangements were placed
and globally routed side by side on 4 threads each, from synthesis of
release 1.4 and the working tree of 7dcf478 with the settings shown (the
trials used a growth of 1.19):

================================ ===================== ========== ========= ========= =============== ===================== ========= ==========
Arrangement                      Core (um)             Rows       Projected Placed    Overflow (extra Setup / fast hold     Util. at  Gcells
                                                       (um2)      final     WNS (ns)  iterations)     at global route (ns)  global    over 100%
                                                                                                                            route     (estimate)
================================ ===================== ========== ========= ========= =============== ===================== ========= ==========
release 1.4 (40 um strips)       1,511.04 x 1,092.42   890,420    55.4%     +0.434    0 (17)          +0.217 / +0.052       55.8%     1,490
shading and classification       1,511.04 x 1,058.40   839,015    55.9%     +0.093    0 (13)          +0.150 / +0.061       55.4%     1,321
strips 20 um
pin halos 25 um                  1,511.04 x 1,031.94   844,255    55.5%     +0.455    0 (14)          +0.209 / +0.058       55.4%     1,444
class table beside the           1,511.04 x 1,065.96   836,887    56.0%     +0.464    0 (13)          +0.065 / -0.013       55.5%     1,111
reflectance map (south pair)
================================ ===================== ========== ========= ========= =============== ===================== ========= ==========

Setup and hold are after the global-route repair, at the slow and fast
corners in func mode at 8.0 ns; every router run ended without overflow
after the extra iterations shown. The last column counts gcells whose
guides exceed the layer tracks less the flow's adjustments in their
direction (``scripts/congestion_dump.tcl``, which does not subtract the
power straps): an estimate for comparing the maps, not an overflow.

- *Strips*: the shading and classification strips hold only the west ends
  of their units' logic (release 1.4's picture), and the rest of each unit
  sits east of the column. At 20 um the column is 1,050 um and the rows
  set the height.
  Maps: ``vrc_pipe_trial_strips_place.png``,
  ``vrc_pipe_trial_strips_congestion.png``.
- *Pin halos*: 40 um on each pin edge leaves room for the registers and
  hold cells at the pins. At 30 um (first try, floorplan only) the column
  was 1,050 um against 1,037 um of rows, 54.6% projected, so the halo was
  taken to 25 um, where the column (1,030 um) still sets the height,
  3 um over the rows: 55.5% projected, at the floor of the target.
  Maps: ``vrc_pipe_trial_pin_halos_place.png``,
  ``vrc_pipe_trial_pin_halos_congestion.png``.
- *South pair*: classification feeds shading, so the class table stands
  beside the reflectance map on the south edge, both pins north, with a
  40 um channel between them; the column is then 891 um. It routed, with
  the fewest hot gcells, but the global-route repair left it at +0.065 ns
  with a hold miss of 0.013 ns at the fast corner, and the core is the
  tallest of the three. Maps: ``vrc_pipe_trial_south_pair_place.png``,
  ``vrc_pipe_trial_south_pair_congestion.png``.

Release 1.4's map from the same script is ``vrc_pipe_release_1_4_congestion.png``.
Every map shows the hot spot of release 1.4: the vertical channel east of
the accumulators, where the strips' nets turn north and south.

The strips arrangement is kept: it is the one whose height follows the row
area at 56% (the pin halos' column still sets its height, and the south
pair's timing is the weakest), and it routes with fewer hot gcells and
fewer extra iterations than release 1.4. With the growth set from its
global route (1.183, from 394,053 um2 to 464,924 um2 plus release 1.4's
1,000 um2 after global route), the core is 1,511.04 x 1,054.62 um.
