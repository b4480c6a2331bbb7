Channel trials
==============

The top's vertical arm is 240 um wide, and ``make verify-channels`` fails on
the plain stretches beside its logic strips (188 slices of 10 um over 50 um on
the second pass). The arm's width was set by global-route overflow at
narrower arms, with the partitions' signal pins in one band on the inner edge
within about 500 um of the die's centre.

Every trial below moved the partition's pins along the whole inner edge in two
stretches, in the order of the data flow: ring, table, BIST and reset pins
nearest the centre, then the voxel input, the drain and scan further out. The
ring registers were fixed beside their pins, as the committed partition
floorplan now does. The top sized its centre region from those pin positions and
its arm from its own logic, without the 240 um floor. Each trial was judged
at placement (``make place-core``) and by a global route of the placed top
(``make congestion-core``), with the partition's placed views. None was
detail-routed.

======================================== ======== ========= ========== =========== =========== ========
Trial                                    Arm (um) Die (mm2) Placed WNS Slices > 50 Overflow    Wire (m)
======================================== ======== ========= ========== =========== =========== ========
second pass floorplan (kept)             240.00   7.642     +0.477     193         0           0.962
pins spread, arm from logic, density 0.5 114.72   7.386     -2.375     36          not run     --
density 0.65, centre pin stretch shorter 91.20    7.320     -0.674     8           not run     --
south part of the centre shorter         102.72   7.326     -0.019     7           16,821      2.229
horizontal side regions 450 um           76.80    7.266     -5.166     0           not cleared --
sequencer at the north end               83.04    7.281     +0.072     2           not cleared --
same with a 160 um floor                 160.32   7.459     -0.022     63          0           1.688
new pin plan with the 240 um floor       240.00   7.642     -0.104     not counted 0           0.949
======================================== ======== ========= ========== =========== =========== ========

In the trials at 114.72 and 91.20 um, clock tree synthesis stopped on its
buffer limit ("Max buffer count reached") before global route. At 160 um the
arm routed without overflow only by detours, with 75% more wire and -8.3 ns
of setup after global route.

Cause
-----

The overflow of the narrow arms lies almost all over the partitions, where
the top has no tracks, because the router carried nets out of the arm. All
four partitions share one pin order, so either the south partitions' voxel
inputs or the north partitions' drain outputs, about 140 nets together, must
pass the centre along the arm. A narrower pin pitch or more pin layers do not
shorten those runs. A fix needs another arrangement of the top's units or of
the chip's pins, or vertical routing over the partitions, and is not in this
design. The 240 um arm and the pin band of the second pass stay, and
``verify-channels`` stays in the pending list with this cause.

Routing over the partitions on TopMetal1
----------------------------------------

The partitions route signals up to Metal5 and use TopMetal1 only for their
supply stripes, 5 um wide at a 50.4 um pitch a pair, which leaves two gaps
of 20.2 um between each pair. The top routes up to TopMetal1, and its grid
lays TopMetal1 only over those stripes, so vertical tracks over the
partitions could carry the nets that pass the centre. An eighth trial tested
this on the release run's partition views (commit 9e609ab): the TopMetal1
obstruction was taken out of the partition's abstract, leaving only its
supply pins there, and the top's vertical arm was sized from its own logic
with no floor. The top was then placed and globally routed as above
(``make congestion-core``, 4 threads).

======================================== ======== ========= =========== ====================== ========
Trial                                    Arm (um) Die (mm2) Slices > 50 Overflow               Wire (m)
======================================== ======== ========= =========== ====================== ========
TopMetal1 open over the partitions       130.56   7.390     95          6,760 (TopMetal1: 19)  1.811
======================================== ======== ========= =========== ====================== ========

Setup at global route read -59.7 ns, from detours, and TopMetal1 carried
9.1% of its capacity. The router's own resource table showed why: the
top's TopMetal1 capacity fell with the arm's area (25,841 at the 240 um
arm, 20,546 at 130.56 um) and gained nothing over the partitions. A small
separate global route, one partition abstract in a 1,700 x 1,300 um die with
two nets between pins north and south of it, showed the rule. With the
abstract's obstruction on Metal1 to Metal5, the nets went round the
partition on TopMetal1; with the Metal5 obstruction removed, or cut back to
the western 600 um, they crossed it on TopMetal1; and with an obstruction on
Metal3 alone, Metal4 was refused over it while with one on Metal2 alone,
Metal4 crossed. The global router thus treats a block's obstruction on one
layer as closing the layer above it too, and a partition that routes on
Metal5 closes TopMetal1 to the top.

Opening TopMetal1 would need Metal5 kept free in the partition under the
tracks that the top would use, about 140 tracks at the 2.28 um pitch, or
some 320 um of the partitions' width beside the arm, in the pin band whose
Metal5 the ring ports and buses use.

A ninth trial measured the best that this could give the top, before any
change to the partition. The same abstract was edited further: its Metal5
obstruction was cut back, in the 400 um of the partition nearest its pin
edge, to the supply stripes' columns with the TopMetal1 spacing of 1.64 um
either side, which left 15 corridors of 16.9 um and one of 12.3 um at the
edge open on Metal5 and TopMetal1. The top was placed and globally routed as in the eighth trial
(8 threads):

======================================== ======== ========= =========== ====================== ========
Trial                                    Arm (um) Die (mm2) Slices > 50 Overflow               Wire (m)
======================================== ======== ========= =========== ====================== ========
Metal5 corridors beside the pin edge     130.56   7.390     96          2,032 (TopMetal1: 174) 1.777
======================================== ======== ========= =========== ====================== ========

TopMetal1's capacity rose from 20,546 to 47,882 and it carried 14.3% of it,
and the overflow fell from 6,760 to 2,032, most of it on Metal4 (817) and
Metal5 (965). Setup at global route read -15.3 ns, from detours. The route
did not clear, and its slices over 50 um are as many as before (81 of them
north of the centre, where the top has 27 um of logic to fill a 130.56 um
arm). The partition itself would also have to route with Metal5 taken from
about two thirds of its pin band, which was not tried. Neither step is
taken, and the 240 um arm stays.

Units gathered at the centre
----------------------------

The trials above kept the top's units where the first floorplan put them,
voxel distribution in the north arm and pixel collection in the south arm, so
the south partitions' voxel lanes, the beam fields and the north partitions'
drains ran the arm's length past the centre. A tenth set of trials gathered
the units around the centre instead. The voxel stream's port registers
(``lanes_q``, ``beam_valid``) were held at the north edge and the pixel
stream's (``pix_data``, ``pix_valid``, ``pix_last``) at the south edge. The
rest of ``vrc_vox_dist`` and ``vrc_pix_collect``, ``vrc_seq``, ``vrc_ring``
and the main-clock side of ``vrc_cfg_port`` went to one centre region, which
reached 915 um (at the 80 um arm) or 1,000 um (wider arms) along the arm and
the horizontal arm from the middle. A gate of a split unit went with the
registers that drive it where they share one place, else with the first
register it feeds, so that the drain merge stayed at the centre and only the
48-bit and 33-bit streams ran the arms. The partition's release views were
used as they are.

Two variants were added to the same arrangement. The narrower boundary (B)
left the four partitions' ``in_ray`` pins unconnected in the top's netlist,
the nine nets that ``vrc_pipe`` never reads, with ``in_flags[5]`` the only
other input the partition leaves unread. TopMetal1 over the partitions (C)
used the abstract of the ninth trial, TopMetal1 open and Metal5 cut back to
corridors in the 400 um beside the pin edge. Neither was made in the
partition itself.

Each trial was placed and globally routed with ``make congestion-core``'s
script at 4 threads. The router's congestion iterations were capped at 8 in
every trial but the first, which ran the default and took 19 minutes, so the
overflow figures of the others are those at the cap. ``Cut`` is the fullest
cut across the vertical arm, counted from the terminals of every net on both
sides of it (``flow/arm_cuts.tcl``), against the arm's vertical tracks on
Metal2, Metal4 and TopMetal1 after the capacity adjustments. Setup is the
worst slack at the slow corner on placement parasitics and after global
route.

================================ ======== ========= ============== ========= ======================================= ======== ===========
Trial                            Arm (um) Die (mm2) Setup (ns)     Cut       Overflow (Metal2/3/4/5/TopMetal1)       Wire (m) Slices > 50
================================ ======== ========= ============== ========= ======================================= ======== ===========
release 1.0 floorplan, again     240.00   7.642     +0.881/+0.746  453/864   0                                       0.960    192
A, units at the centre           80.16    7.274     -0.040/-24.44  537/288   38,410 (17,471/17,466/2,042/1,387/44)   2.294    37
A                                120.00   7.366     +0.161/+0.218  507/431   7,971 (3,605/1,554/2,529/243/40)        1.034    67
A and B                          120.00   7.366     +0.625/+0.298  482/431   7,228 (3,473/1,224/2,320/159/52)        1.011    69
A and C                          120.00   7.366     +0.606/+0.298  487/431   4,707 (598/46/2,547/1,261/255)          1.036    71
A and C                          140.16   7.412     +0.650/+0.365  477/504   2,916 (516/11/1,449/743/197)            0.996    80
A                                160.32   7.459     +0.405/-0.001  471/577   2,361 (1,201/349/719/65/27)             1.004    97
A, B and C                       160.32   7.459     +0.685/+0.388  456/577   1,214 (234/7/550/318/105)               0.960    93
================================ ======== ========= ============== ========= ======================================= ======== ===========

No trial routed without overflow. Every overflowed gcell lay within about
350 um of the horizontal arm, about half of it inside the arm and half over the
partitions, where the router had carried nets out of the arm. At the centre
the count is not set by the streams at all. At the fullest cut of the
120 um trial, 152 nets were the register port's own, 60 the pixel
collection's and 57 the sequencer's, because a centre region long enough to
hold the units at a density of 0.5 spreads their logic along the arm, and
their own nets then run it too. The partitions' used pins (about 94 of each
partition's own and 97 shared) all meet the arm within 541 um of the centre,
so no arrangement of the top's units takes them out of the cuts there.

The plain stretches got worse as the arm widened, 37 slices at 80 um and 97
at 160 um, all at the arm's ends. Gathering the units at the centre leaves
the ends with the two streams' port registers and their repeaters, about
3,000 um2 along 200 to 900 um of arm, while an arm wider than 100 um needs a
strip of logic at least as wide as the arm less 100 um along its whole
length. Spreading the centre's logic to the ends would only pad them.

The narrower boundary removes 9 to 25 nets from a cut of about 480 and cut
the overflow by 9%. TopMetal1 over the partitions helped most, by taking
lanes off Metal2 and Metal3, but at the arms where the ends could still pass
(below about 100 um) the cut holds nearly twice the tracks that the arm has.
The partition change that C needs, Metal5 given up in two thirds of its pin
band with LVS of the merged layout and a TopMetal1 overlap check, was
therefore not made, and B was not made either, since its nine nets do not
decide the route. Release 1.0's floorplan stays, and ``verify-channels``
stays in the pending list.

Table, BIST and scan pins on the horizontal arm
-----------------------------------------------

The count at the centre showed that the partitions' table, BIST and scan pins,
beyond the drain on the edge along the vertical arm, put about 190 nets into
the cut north of the centre and as many south of it. An eleventh set of trials
tried these 94 pins on the partition's south edge instead, which faces the
horizontal arm in every copy, from the south-east corner westwards. The pins
were moved in a copy of the release abstract only (Metal2, at 1.44 um over
134 um or at 2.88 um over 270 um), and the partition was not changed. The
top kept release 1.0's arrangement (voxel distribution north, pixel
collection south, sequencer and ring at the centre), with each stretch of the
vertical arm held to a strip of its own share, and the main-clock side of the
register port either at the centre of the vertical arm or along the
horizontal arm on both sides of it. Each trial was run as in the tenth set.

============================================ ======== ========= ============= ======== ======= ==================================== ======== ===========
Trial                                        Arm (um) Die (mm2) Setup (ns)    Vertical Horiz.  Overflow (Metal2/3/4/5/TopMetal1)    Wire (m) Slices > 50
============================================ ======== ========= ============= ======== ======= ==================================== ======== ===========
pins moved, port in the 300 um centre        130.56   7.390     -1.329/-1.431 606/470  322/158 14,780 (5,502/2,536/5,379/1,102/261) 1.147    110
port along the horizontal arm, 400 um a side 123.84   7.375     +0.131/+0.024 303/445  274/158 2,801 (349/1,454/196/801/1)          0.952    54
same, centre strip of its own share          123.84   7.375     -0.251/+0.376 310/445  296/158 3,245 (453/1,967/179/646/0)          0.968    12
same, pins at 2.88 um, 600 um a side         123.84   7.375     +0.313/-0.095 310/445  255/158 1,708 (385/973/102/248/0)            0.972    15
port at the centre of the vertical arm       134.40   7.399     +0.061/-0.103 550/483  221/158 6,081 (3,212/995/1,741/79/54)        1.019    71
same, pins at 1.44 um                        134.40   7.399     -0.008/-0.298 555/483  199/158 6,161 (3,172/994/1,842/91/62)        1.002    71
============================================ ======== ========= ============= ======== ======= ==================================== ======== ===========

``Vertical`` and ``Horiz.`` are the fullest cut of each arm against its
tracks. With the register port's main-clock side along the horizontal arm,
the vertical arm's fullest cut fell from 453 nets (release 1.0) to 303, well
inside its 445 tracks at 123.84 um, and the best trial left 1,708 gcells of
overflow, nearly all on Metal3 and Metal5 in the horizontal arm within 600
um of the centre. There the fullest cut held 255 nets against 158 tracks:
141 of them were the register port's own nets, which run along the arm
because its 32,000 um2 of cells (the 128 table read-back registers among
them) need about 600 um of a 49 um arm on each side at a density of 0.5, and
the rest the shared table write data and the scan nets. With the port at the
centre of the vertical arm instead, its own nets crossed the vertical cuts
(550 against 483 tracks). The horizontal arm cannot be widened, because east
of the centre it holds no top logic and is a plain channel itself.

The plain stretches were nearly met: with each stretch of the vertical arm
held to a centred strip of its share, only 12 to 15 slices were over 50 um,
at the joint of the centre and north stretches. A layout along these lines
would need the register port's read-back split by partition side, so that
each side's table registers merge before they run along the arm, which is an
RTL change to ``vrc_cfg_port``, and the partition's pins moved as tried here.
Neither was made in this release.

Release 1.2 arrangement
-----------------------

Release 1.2 made both changes in the design (*vrc_core volume ray-casting
core*, sections *Top level*, *Pin band* and *Units along the cross*): the
partition's table, BIST and scan pins moved to its south edge at 2.88 um,
``in_ray`` left its ports, each side of the vertical arm merges its own two
partitions' read-back, the frame registers moved beside the sequencer, and
the register port sits whole at the west end of the horizontal arm. The
partition was synthesized and placed with the new pins, and the top was
synthesized with the new RTL. Each trial below placed the top on the
partition's views (``make place-core``) and routed it globally
(``make congestion-core``). The first six used the views of the placed
partition, whose clock pin reaches its registers in up to 17.5 ns without a
tree. The last three used views of the partition after its clock tree (0.99
to 2.21 ns at the slow corner) and went on through the top's clock tree,
global route with repair and antenna repair, and detailed route. Setup is
the slow corner's at the placement's global route. The tracks are counted
after the capacity adjustments and, from the sixth trial on, less the
TopMetal1 straps along the vertical arm.

======================================================= ======== ========= ====== ======== ======= ======== ======== ===========
Trial                                                   Arm (um) Die (mm2) Setup  Vertical Horiz.  Overflow Wire (m) Slices > 50
======================================================= ======== ========= ====== ======== ======= ======== ======== ===========
units as release 1.1, centre 300 um, straps every 60 um 120.00   7.366     +0.002 315/345  132/158 0        0.780    11
sequencer and frame registers north, straps every 120   120.00   7.366     -0.220 260/388  141/158 0        0.812    21
same                                                    112.32   7.348     +0.014 261/361  145/158 0        0.813    18
same, centre 100 um                                     120.00   7.366     -0.193 271/388  146/158 0        0.790    0
same                                                    112.32   7.348     -0.223 272/361  140/158 0        0.779    0
same                                                    100.80   7.321     -0.016 271/319  144/158 0        0.782    0
same, views after the partition's tree                  100.80   7.321     -0.286 271/319  144/158 0        0.783    0
same                                                    112.32   7.348     -0.194 272/361  140/158 0        0.779    0
same, straps only down the arm and along the port       112.32   7.348     +0.002 273/361  142/158 0        0.781    0
======================================================= ======== ========= ====== ======== ======= ======== ======== ===========

With the sequencer at the centre, the north stretch held only the voxel
distribution, a strip 26.9 um wide in a 120 um arm, so its plain stretches
were 46.6 um where the strip was full and up to 60.5 um where it was thin.
With the sequencer and frame registers north and a 300 um centre, the
centre held only the ring and its strip was 29.2 um. With a 100 um centre
every strip is at least 61.4 um wide and no slice was over.

At 100.80 um, the arm sized from its cut with 15% of its tracks spare, the
global route of the placed top had no overflow, but after the clock tree the
global route put 6.8 ns of clock arrival on sequencer registers whose
neighbours had 3.2 ns: setup read -2.243 ns and hold -2.636 ns before
repair. At 112.32 um the same flow read +0.073 ns and -0.013 ns, and repair
brought both positive, but antenna repair then stopped on congestion
(GRT-0232) in three gcells of the horizontal arm 70 um west of the vertical
arm. A TopMetal1 strap pair of the 120 um pattern crossed the arm there, where
the west partitions' table pins meet it and the arm's cut is fullest, and
its via stacks on the 13 rails took the last Metal3 and Metal5 tracks. The
kept grid has one strap pair down the middle of the vertical arm and pairs
only along the register port, and the last trial routed globally without
overflow, with setup +0.117 ns and hold +0.062 ns after repair. Its
detailed route (``make route-core``) ended with no router violations and no
antenna violations after 425 s, which confirmed the arm before the
partition's full flow was started.
