======================
vrc_core interface
======================

``vrc_core`` has three interfaces in normal operation. Voxels arrive on a
48-bit valid/ready stream and composited pixels leave on a 32-bit
valid/ready stream, both on ``clk``. The host reaches the registers and the
two lookup tables through a four-phase request/acknowledge port on
``cfg_clk``. Scan and test pins complete the boundary. The rendering order
and the arithmetic behind the streams are given in *vrc_core volume
ray-casting core*, sections *Rendering order* and *Arithmetic*.

Ports
=====

Every port is sampled or driven at the rising edge of its clock. Outputs come
straight from registers.

============== ===== ===== ========= =========== ===================================================
Port           Dir   Width Clock     In reset    Meaning
============== ===== ===== ========= =========== ===================================================
clk            in    1     --        --          main clock, 120 MHz (125 MHz for the speed grade)
rst_n          in    1     async     --          main-domain reset, active low
vox_valid      in    1     clk       --          a beam is offered on vox_data
vox_ready      out   1     clk       0           the core takes a beam in this cycle
vox_data       in    48    clk       --          one beam, four 12-bit voxels (lane L in bits 12L+11:12L)
pix_valid      out   1     clk       0           a pixel is offered on pix_data
pix_ready      in    1     clk       --          the warp engine takes a pixel in this cycle
pix_data       out   32    clk       0           RGBA8 pixel, R in bits 31:24, A in bits 7:0
cfg_clk        in    1     --        --          register port clock, 40 to 50 MHz
cfg_rst_n      in    1     async     --          register-port-domain reset, active low
cfg_req        in    1     cfg_clk   --          access request
cfg_we         in    1     cfg_clk   --          1 write, 0 read
cfg_addr       in    12    cfg_clk   --          word address
cfg_wdata      in    32    cfg_clk   --          write data
cfg_ack        out   1     cfg_clk   0           access acknowledge
cfg_rdata      out   32    cfg_clk   0           read data, valid while cfg_ack is high
scan_en        in    1     --        --          scan shift enable, 0 in operation
test_mode      in    1     --        --          test mode, bypasses the reset synchronizers, 0 in operation
scan_in        in    19    --        --          scan chain inputs
scan_out       out   19    --        --          scan chain outputs
============== ===== ===== ========= =========== ===================================================

The "In reset" column gives an output's value while the reset of its own
domain is asserted. ``scan_in[4p+k]`` and ``scan_out[4p+k]`` belong to chain k
of pipeline p, and bits 18 to 16 are the top level's own chains.

=================== ======================================== ===============================================
Interface           Timing outside the core                  Inside the core
=================== ======================================== ===============================================
vox\_ inputs        valid 4.5 ns after the clk edge           3.83 ns to the capturing register
vox_ready           needed 4.5 ns before the clk edge         3.83 ns from clk to the pin
pix_ready           valid 3.75 ns after the clk edge          4.58 ns to the capturing register
pix\_ outputs       needed 3.75 ns before the clk edge        4.58 ns from clk to the pin
cfg\_ inputs        valid 8 ns after the cfg_clk edge         12 ns to the capturing register
cfg_ack, cfg_rdata  needed 8 ns before the cfg_clk edge       12 ns from cfg_clk to the pin
=================== ======================================== ===============================================

Voxel stream
============

A beam transfers at a ``clk`` edge where ``vox_valid`` and ``vox_ready`` are
both high. The memory controller sends the beams of a frame in the order of
the section, slice, row group and column counters, with the lanes rotated by
x + z (see *Rendering order*). The core counts transfers, so a beam's place
in the frame is its number among the transferred beams.

``vox_ready`` does not wait for ``vox_valid``. It is high only in the beam
phase of a running frame and low in reset, while no frame runs, during BIST,
and during the flush and drain at each section end. Inside the beam phase of
a section there is no stall: ``vox_ready`` stays high until the edge that
transfers the section's last beam, so it never falls while ``vox_valid`` is
high with a beam not yet taken.

=============================================== =================================================================
Event                                           vox_ready
=============================================== =================================================================
FRAME_START accepted                            rises within two cycles
last beam of a section transferred              low from the next cycle, through the flush and the drain
last pixel of a section transferred             rises within three cycles when another section follows
last pixel of the frame transferred             stays low, and FRAME_BUSY falls
=============================================== =================================================================

``vox_valid`` may be low in any cycle. A cycle without a transfer is a
bubble, and it changes nothing but the time. The core never takes more beams
than the section holds, so a beam offered after the last one of a section
waits until the next section starts.

Pixel stream
============

A pixel transfers at a ``clk`` edge where ``pix_valid`` and ``pix_ready`` are
both high. Once ``pix_valid`` is high, it and ``pix_data`` hold until the
transfer, whatever ``pix_ready`` does. Only an assertion of ``rst_n`` can
withdraw an offered pixel. Pixels leave only in the drain of a section, 2048
per section, in raster order (y = 0 to H - 1, and within a row x = 0 to W -
1), section after section.

``pix_ready`` may be low in any cycle, for any number of cycles. The drain
then waits, and the next section starts only after the last pixel of the
current one has been transferred, so every such cycle adds one cycle to the
frame. With ``pix_ready`` high the drain sends one pixel per cycle.

Register port
=============

The port is a four-phase handshake on ``cfg_clk``:

1. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
   valid, and holds all four stable while ``cfg_req`` is high.
2. The core performs the access once and raises ``cfg_ack``. ``cfg_rdata`` is
   valid from the edge that raises ``cfg_ack`` and holds until the next
   acknowledge. A main-domain reset can make it change earlier (*Resets at
   the ports*).
3. The host lowers ``cfg_req``.
4. The core lowers ``cfg_ack``. The host raises ``cfg_req`` for a new access
   only after it has seen ``cfg_ack`` low.

``cfg_ack`` rises at the 5th or 6th ``cfg_clk`` edge after the one that first
samples ``cfg_req`` high for a register access, a table write or a refused
table read, and at the 8th edge after it for a table read that is performed.
Which of 5 and 6 applies depends on the phase of the two clocks. ``cfg_ack``
falls at the edge after the one that first samples ``cfg_req`` low. These
counts are those at a ``cfg_clk`` of 50 MHz. At 40 MHz a performed table read
is acknowledged at the 7th or 8th edge. The port starts a new access only when
the main domain's acknowledge of the previous one has returned to zero. That
happens before a host that follows the rules above can raise its next request,
so these counts hold for every access that starts while both domains are up.

The counts are those of the RTL, in which each synchronizer takes exactly two
edges of its clock. In silicon a synchronizer whose first flop resolves late
takes one edge more, once on the request and once on the acknowledge, so an
acknowledge can come up to two edges later (the 5th to 8th edge, and the 8th
to 10th for a performed table read). The fall of ``cfg_ack`` crosses no clock
and stays one edge after the request is seen low. A host must wait for
``cfg_ack`` rather than count edges.

``cfg_rdata`` is 0 after a write, a read of a write-only or unlisted address,
a refused table read, and an access completed by a main-domain reset.

The registers and tables live in the ``clk`` domain. The port holds the
access in registers that do not change while the request is up, crosses the
request to ``clk`` through a two-flop synchronizer, and the main domain
performs the access and returns an acknowledge level through a two-flop
synchronizer on ``cfg_clk``.

Register map
============

Addresses are 12-bit word addresses and data is 32 bits. Unlisted addresses
read 0 and ignore writes, without an error. Writes to read-only registers
are ignored. Unused bits read 0.

================= =================== ============ ==================================================
Address           Name                Access       Fields
================= =================== ============ ==================================================
000h              ID                  RO           5652_4301h, bits 7:0 the metal revision (01h)
001h              CTRL                WO, pulse    bit 0 FRAME_START, bit 1 BIST_START,
                                                   bit 2 CLEAR_ERRORS, reads 0
002h              STATUS              RO           see below
003h              BIST_RESULT         RO           bits 19:0, bit 5p + m set when macro m of
                                                   pipeline p failed
004h              GEOMETRY            RO           bits 7:0 SECTION_WIDTH, bits 15:8 SECTION_HEIGHT
008h              SECTION_COUNT       RW           bits 10:0, sections per frame
009h              SLICE_COUNT         RW           bits 9:0, slices per section
00Ah              SHEAR_X             RW           bits 15:0, x shear per slice, fraction of a voxel
00Bh              SHEAR_Y             RW           bits 15:0, y shear per slice, fraction of a voxel
00Ch              WEIGHT_Z            RW           bits 7:0, z weight of every sample
00Dh              TABLE_PIPE          RW           bits 1:0, the pipeline whose table copy a read returns
400h to 4FFh      CLASS_TABLE         RW when idle {R, G, B, A} of density index (address - 400h)
800h to 9FFh      REFL_MAP            RW when idle {diffuse[15:0], specular[15:0]} of normal index
                                                   (address - 800h)
================= =================== ============ ==================================================

ID bits 31:8 are fixed in the logic. Bits 7:0 come from eight tie cells,
each placed beside a spare tie of the other value, so that a metal-only
change can set the revision without a new base layer set.

After ``rst_n`` every RW register reads 0, STATUS reads 0 (no frame or BIST
running, BIST_DONE, both valid flags and both error flags clear) and
BIST_RESULT reads 0. ``cfg_rst_n`` alone changes none of them. GEOMETRY
reads 0000_4020h at W = 32 and 0000_8010h at W = 16.

The supported ranges are 1 to 1024 for SECTION_COUNT and 1 to 512 for
SLICE_COUNT, which are the ranges that the reference model renders. The
fields are 11 and 10 bits wide and the sequencer counts them as written, so
a larger value (up to 2047 sections or 1023 slices) starts a frame of that
many sections of that many slices, with the weights still following the
formula of *Rendering order*. Such a frame is outside the specification and
is not tested.

====== =============== ==================================================================================
Bit    STATUS field    Meaning
====== =============== ==================================================================================
0      FRAME_BUSY      set when FRAME_START is accepted, cleared when the frame's last pixel is transferred
1      BIST_BUSY       set when BIST_START is accepted, cleared when all four partitions have finished
2      BIST_DONE       set when BIST ends, cleared by the next accepted BIST_START
3      BIST_FAIL       OR of BIST_RESULT
4      CLASS_VALID     set by a write to 4FFh, cleared by ``rst_n`` and an accepted BIST_START
5      REFL_VALID      set by a write to 9FFh, cleared by ``rst_n`` and an accepted BIST_START
6      ACCESS_ERR      set by a refused table access, cleared by CLEAR_ERRORS
7      START_ERR       set by a refused FRAME_START or BIST_START, cleared by CLEAR_ERRORS
====== =============== ==================================================================================

Table writes go to all four pipelines. A table read returns the copy of the
pipeline that TABLE_PIPE names, at the time of the read. A read is performed
whether or not the table's valid flag is set, so after BIST it returns the
pattern that BIST left (see *Memory BIST*). A valid flag says only that the
last entry has been written since the last reset or BIST, so you must write
the last entry of each table last.

SECTION_COUNT, SLICE_COUNT, SHEAR_X, SHEAR_Y and WEIGHT_Z are copied when a
frame starts. A write to them during a frame is performed at once and takes
effect at the next frame.

FRAME_START is accepted only when no frame or BIST runs, both valid flags are
set, and SECTION_COUNT and SLICE_COUNT are not 0. BIST_START is accepted only
when no frame or BIST runs. A BIST run writes test patterns into all five
macros of every partition, so the tables must be written again before the
next frame.

Memory BIST
===========

A write of BIST_START to CTRL, accepted when no frame or BIST runs, starts a
march over all five macros of every partition at once. The edge of ``clk``
that performs the write sets BIST_BUSY and clears BIST_DONE, BIST_RESULT,
CLASS_VALID and REFL_VALID, so a STATUS read made after the write's
acknowledge reads BIST_BUSY 1. BIST_BUSY reads 1 for exactly 2,061 ``clk``
cycles (17.2 us at 120 MHz): one cycle of the start register, four of entry,
2,048 of the march, six of exit and two of registers on the way back.
BIST_DONE and BIST_RESULT take their new values at the edge where BIST_BUSY
falls. While BIST_BUSY is set, table accesses are refused (ACCESS_ERR) and
FRAME_START and BIST_START are refused (START_ERR). Register accesses are
performed as usual.

Bit 5p + m of BIST_RESULT is set when the march read a wrong word from macro
m of pipeline p (p = 0 to 3), and bits 31 to 20 read 0:

===== ================================ =====================================
m     Macro                            Instance in ``u_pipe0`` to ``u_pipe3``
===== ================================ =====================================
0     slice memory, 2P 512x32          ``u_slice_memory``
1     class table, 1P 256x32           ``u_back.u_classify.u_table``
2     reflectance map, 1P 512x32       ``u_back.u_shade.u_map``
3     accumulator R,G, 2P 512x32       ``u_back.u_composite.u_red_green``
4     accumulator B,A, 2P 512x32       ``u_back.u_composite.u_blue_alpha``
===== ================================ =====================================

The class table is checked over its own 256 words only.

With P(a) = {~a[4:0], a, ~a, a} for the 9-bit word address a (bits 31:27,
26:18, 17:9 and 8:0), the march writes P(a) in ascending order, then reads
P(a) and writes ~P(a) in ascending order, then reads ~P(a) in descending
order. After a run every word a of every macro therefore holds

.. math::

   \overline{P(a)} = \{a[4{:}0],\ \overline{a},\ a,\ \overline{a}\}

The class table has 256 words, a = 0 to 255. A read of CLASS_TABLE entry i
returns ~P(i) and a read of REFL_MAP entry n returns ~P(n), from every
pipeline's copy, until the entry is written again. Both valid flags stay 0
until the last entry of their table has been written, so FRAME_START is
refused until both tables have been reloaded. The slice memory and the
accumulator memories hold the same pattern, which the first-slice rules of
*vrc_core volume ray-casting core* make harmless.

====== ============ ==========================
a      P(a)         Word after BIST, ~P(a)
====== ============ ==========================
0      F803_FE00h   07FC_01FFh
1      F007_FC01h   0FF8_03FEh
170    AAAA_AAAAh   5555_5555h
255    03FE_00FFh   FC01_FF00h
256    FC01_FF00h   03FE_00FFh
510    0FF8_03FEh   F007_FC01h
511    07FC_01FFh   F803_FE00h
====== ============ ==========================

Where requests meet
===================

The port performs one access at a time, in the order the host sends them,
so two register accesses never meet. The main domain performs each access at
one ``clk`` edge and judges it against FRAME_BUSY and BIST_BUSY as they stand
just before that edge. FRAME_BUSY is set at the edge after the one that
performs an accepted FRAME_START, and it is cleared at the edge after the one
that transfers the frame's last pixel. BIST_BUSY is set at the edge that
performs an accepted BIST_START and cleared as *Memory BIST* gives. No access
can be performed between a start and the setting of its flag, because the
next access is still in the handshake then.

The table below gives the outcome wherever an access, a stream or a reset
meets other activity on the same register, table or macro.

==================================================== =========================================================================
Case                                                 Outcome
==================================================== =========================================================================
table write while FRAME_BUSY or BIST_BUSY            write dropped in every pipeline, ACCESS_ERR set, acknowledged normally,
                                                     a write to the last entry does not set the valid flag
table read while FRAME_BUSY or BIST_BUSY             no macro read, cfg_rdata = 0, ACCESS_ERR set
register access while a frame or BIST runs           performed normally, RW values take effect at the next frame
table write, then a read of the same word            the read returns the written word from the copy that TABLE_PIPE names,
                                                     because the write has reached all four macros before the port can
                                                     perform another access
table access as a frame or BIST ends                 the order is free. The access is refused as above if it is performed at
                                                     or before the edge that clears FRAME_BUSY or BIST_BUSY, and performed
                                                     normally after it. ACCESS_ERR shows which
BIST_START while a frame runs or drains              refused in every phase of the frame (beams, flush and drain of every
                                                     section), START_ERR set, frame, pixels and tables unchanged
BIST_START while BIST runs                           refused, START_ERR set, the run goes on
FRAME_START while BIST runs                          refused, START_ERR set
FRAME_START while a frame runs or drains             refused in every phase of the frame (beams, flush and drain of every
                                                     section), START_ERR set, the frame and its pixels go on unchanged
start performed as a frame or BIST ends              the order is free. A FRAME_START or BIST_START performed at or before
                                                     the edge that clears FRAME_BUSY or BIST_BUSY is refused (START_ERR),
                                                     and one performed after it is judged as with the core idle. A frame
                                                     started so behaves exactly as one started later
FRAME_START with CLASS_VALID or REFL_VALID 0         refused, START_ERR set, nothing starts
FRAME_START with SECTION_COUNT or SLICE_COUNT 0      refused, START_ERR set, nothing starts
FRAME_START and BIST_START in one write              the frame starts if it can, and BIST_START is then refused (START_ERR),
                                                     otherwise FRAME_START is refused and BIST_START is judged on its own
CLEAR_ERRORS with a refused start in one write       ACCESS_ERR cleared, START_ERR ends set, also when the other start of the
                                                     write is accepted
CLEAR_ERRORS with an accepted start and none refused both error flags cleared, the start goes ahead
STATUS read in the cycle a frame or BIST ends        either value, the order is free
TABLE_PIPE written, then a table read                the read returns the newly named copy
vox_valid low mid-section                            a bubble, no effect on the image, one cycle more per cycle low
vox_valid low at the last beam of a section          the flush waits until the last beam transfers, then runs in full
pix_ready low during the drain                       pix_valid and pix_data hold, the drain and the next section wait
==================================================== =========================================================================

Resets at the ports
===================

Each reset asserts asynchronously and is released on the second edge of its
own clock after the pin rises. No port accepts a transfer while the logic
behind it is in reset: ``vox_ready`` and ``pix_valid`` are low while the main
domain is in reset, ``cfg_ack`` is low while the port is in reset, and the
port starts no access while the main domain is in reset. Both clocks must
run while either reset is asserted. Either clock may stop only while no
frame, BIST run or register access is under way.

Inside the main domain the four pipeline partitions leave reset one ``clk``
edge after the rest of the core, on the third edge after ``rst_n`` rises.
You cannot see this at the ports. Every transfer that you start reaches a
partition at least four edges after the partition's release, so the
acknowledge counts of *Register port* and the cases below hold as for the
rest of the core.

================================================== =========================================================================
Case                                               Outcome
================================================== =========================================================================
``rst_n`` with a frame running                     frame ends at once, vox_ready falls, pix_valid falls even during an
                                                   offered pixel, which is lost, FRAME_BUSY reads 0 afterwards
``rst_n`` with BIST running                        the run stops, BIST_BUSY, BIST_DONE and BIST_RESULT read 0 afterwards
``rst_n`` at any time                              every RW register 0, CLASS_VALID and REFL_VALID cleared, error flags
                                                   cleared, macro contents not defined
``rst_n`` with an access pending at the port       acknowledged exactly once, with cfg_rdata = 0, by the 3rd cfg_clk edge
                                                   after the assertion, so while the main domain is in reset. The access
                                                   may or may not have been performed before the assertion. It leaves no
                                                   trace in any register or flag, and it is never repeated
``rst_n`` before the port has started an access    no acknowledge while the main domain is in reset. The access waits, is
                                                   performed once after the main domain is up, and is acknowledged by the
                                                   10th cfg_clk edge after rst_n rises (the 12th for a table read)
``rst_n`` while the port holds cfg_ack high        cfg_ack falls as usual after cfg_req falls, cfg_rdata keeps its value
``cfg_rst_n`` with an access pending               cfg_ack low at once. The access is abandoned, never acknowledged, and may
                                                   or may not have taken effect. The main domain sees its request fall
                                                   and invents no access
``cfg_rst_n`` with a frame or BIST running         no effect on the frame or BIST, the registers or the tables
``cfg_rst_n`` with cfg_req held high               after release the request counts as a new access and is performed once
both resets together                               as for each alone, then a request waits until both domains are up
first cycle after either reset ends                a request raised then waits until both domains are up, then is
                                                   performed once. It is acknowledged by the later of the 10th cfg_clk
                                                   edge after the later reset pin rises (the 12th for a table read) and
                                                   the count of *Register port*
================================================== =========================================================================

The host side of the port belongs to the ``cfg_clk`` domain. A host that keeps
``cfg_req`` high through ``cfg_rst_n`` starts a new access when the port
leaves reset. If the abandoned access had already taken effect, a write is
then performed twice. Writes to the RW registers and the tables give the
same result twice. A repeated FRAME_START or BIST_START is refused with
START_ERR while the first one runs.

The port starts an access at the edge after the one that first samples
``cfg_req`` high, and after a reset not before both domains are up. An access
is pending from the edge that starts it until its acknowledge. An edge that
comes after the assertion of ``rst_n`` starts no access, so
such a request waits and is performed once after the main domain is up.

The port sees the main domain through a two-flop synchronizer, so a pending
access is acknowledged at the 3rd edge after the assertion, with
``cfg_rdata`` = 0. This also holds where the main domain acknowledged the
access just before the assertion. ``cfg_ack`` samples the main reset at the
edge that would raise it, and an edge after the assertion does not raise it.
That edge still loads ``cfg_rdata`` with the read value, so in this case
``cfg_rdata`` changes while ``cfg_ack`` is low, and changes to 0 at the 3rd
edge with the acknowledge.

The acknowledge counts around a reset are those of the RTL. Four
synchronizers lie on those paths (the main reset's, the main domain's *up*
flag's, the request's and the acknowledge's), and in silicon each can add
one edge, as in *Register port*. A pending access can therefore be
acknowledged at the 4th edge after the assertion, and an access after a
reset up to four edges later than the counts above. An assertion that comes
less than one ``clk`` period before a ``cfg_clk`` edge, the bound on the
crossing's delay, may count as coming after that edge, both for the start
edge and for the acknowledge. An acknowledge at that edge then carries the
read value. Only ``cfg_ack`` samples the main reset there, so every
acknowledge carries either the whole read value or 0.

``rst_n`` must stay low for at least 100 ns and ``cfg_rst_n`` for at least 60
ns. *vrc_core volume ray-casting core*, section *Minimum reset lengths*,
derives both.

Test pins
=========

In operation ``scan_en`` and ``test_mode`` are 0. In scan shift both are 1
and both clocks run at 25 MHz. ``test_mode`` bypasses the two reset
synchronizers and the partitions' release registers, so ``rst_n`` and
``cfg_rst_n`` reach the flops directly. The 19 chains do not cross clock
domains. Chains 0 to 17 shift on ``clk`` and chain 18 on ``cfg_clk``.
``scan_out`` is not defined in operation.
