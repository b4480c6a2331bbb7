==========================================
vrc_core volume ray-casting core
==========================================

``vrc_core`` renders a volume of up to 256 x 256 x 256 12-bit voxels by
object-order ray casting with parallel projection. It takes voxels from the
memory controller on a 48-bit stream, one beam of four voxels per cycle, and
sends composited RGBA8 pixels to the warp engine. Four identical pipelines
each take one sample per cycle at 120 MHz. Each pipeline is a hardened
partition, ``vrc_pipe``, with five SRAM macros. The top level holds the four
partitions and five shared units. The process is IHP SG13G2, with the PDK's own
corners.

You find the ports, the register map and the rules at each port in
*vrc_core interface*.

Structure
=========

==================== ====================================================================== ==========================
Unit                 Function                                                               Macro
==================== ====================================================================== ==========================
``vrc_interp``       In-slice bilinear value, then linear interpolation in z                reads the slice memory
``vrc_gradient``     Central differences of slice z - 1, quantized to a 9-bit normal        slice memory, 2P 512x32
``vrc_classify``     RGBA8 from the upper 8 bits of the sample                              class table, 1P 256x32
``vrc_shade``        Colour times diffuse plus specular, indexed by the normal              reflectance map, 1P 512x32
``vrc_composite``    Front-to-back accumulation, 16 bits per channel                        two 2P 512x32 (R,G / B,A)
``vrc_vox_dist``     Input register, lane rotation, delivery to the four partitions         none
``vrc_ring``         One register per hop and direction between neighbouring partitions     none
``vrc_pix_collect``  Drain of finished rays, RGBA16 to RGBA8, pixel stream                  none
``vrc_cfg_port``     Register port, crossing to the main clock, table writes, BIST control  none
``vrc_seq``          Counters, position flags, per-slice weights, flush and drain control   none
==================== ====================================================================== ==========================

The first five units form ``vrc_pipe``, the last five sit in ``vrc_core``. The
four partitions are the same layout. A 2-bit strap ``pipe_id``, tied at the top,
tells each copy its place in the ring.

Rendering order
===============

The base-plane image is split into sections of W x H rays, with W =
``SECTION_WIDTH`` (32, or 16) and H = 2048 / W. A section holds 2048 rays,
and each pipeline owns 512 of them. W can only be 16 or 32, because H must be
a whole number of row groups of four rows.

A frame is ``SECTION_COUNT`` sections, rendered one after another. A section
is ``SLICE_COUNT`` slices, rendered front to back. Within a slice, rows are
taken in groups of four (g = 0 to H/4 - 1), and within a group the columns run
from x = 0 to W - 1. All coordinates below are local to the section.

One beam is the four voxels (x, 4g + p, z) for p = 0 to 3. Pipeline p owns
every row y with y mod 4 = p. A ray (x, y) lives in pipeline y mod 4 at ray
address

.. math::

   r = \lfloor y/4 \rfloor \cdot W + x, \qquad 0 \le r \le 511

A section therefore takes ``SLICE_COUNT`` x 512 beams, and the beam of slice
z, group g and column x is number z x 512 + g x W + x in the section's
stream.

The memory controller stores the volume skewed, so lane L of a beam (bits
12L + 11 to 12L of ``vox_data``) carries the voxel of pipeline

.. math::

   p = (L - x - z) \ \mathrm{mod}\ 4

and pipeline p takes lane (p + x + z) mod 4. ``vrc_vox_dist`` undoes this
rotation with x and z of the current beam, which it gets from the sequencer.

The controller applies the integer part of the shear when it fetches voxels,
and it sends 0 for positions outside the volume. The core supplies the
fractional part as three 8-bit weights per slice. The sequencer keeps a
16-bit accumulator per axis, cleared at each section start and advanced by
``SHEAR_X`` or ``SHEAR_Y`` after each slice, so for slice z of a section

.. math::

   w_x = \left\lfloor \frac{(z \cdot \mathrm{SHEAR\_X}) \ \mathrm{mod}\ 65536}{256} \right\rfloor ,\qquad
   w_y = \left\lfloor \frac{(z \cdot \mathrm{SHEAR\_Y}) \ \mathrm{mod}\ 65536}{256} \right\rfloor ,\qquad
   w_z = \mathrm{WEIGHT\_Z}

The controller must take its integer offset of slice z from the same 16-bit
sum (the carries out of bit 15), or the image shifts by one voxel where the
two disagree.

Section edges
-------------

Each voxel is fetched once per frame, so a neighbour outside the section
(column -1, W or W + 1, row -1, H or H + 1, slice -1) is never available. It
is replaced by the nearest voxel inside the section: x is clamped to 0 to W -
1, y to 0 to H - 1, and a slice index below 0 becomes 0. The interpolator and
the gradient unit apply the same rule, and so does the reference model.
Nothing ever comes from another section.

The image therefore shows a seam of up to one voxel at the section edges.
You can remove the seam only by fetching a border of overlap beams (columns -1
to W + 1, rows -1 to H + 1, one more slice). Because rows come in groups of
four, that costs

.. math::

   \frac{W+3}{W} \cdot \frac{\lceil (H+3)/4 \rceil}{H/4} \cdot \frac{Z+1}{Z} - 1

more cycles per frame for Z slices, which is 16.7% at W = 32 and 22.9% at W =
16 for Z = 256. The stated throughput rules that out, so the seam stays and
is listed as a known limitation.

Arithmetic
==========

Every value is unsigned unless stated. v(x, y, z) is the 12-bit voxel at
clamped coordinates. The reference model computes exactly these formulas, and
pixels must match it bit for bit.

Interpolator
------------

The in-slice bilinear value of slice z uses that slice's wx and wy:

.. math::

   t_0 &= v(x,y)\,(256-w_x) + v(x+1,y)\,w_x \\
   t_1 &= v(x,y+1)\,(256-w_x) + v(x+1,y+1)\,w_x \\
   b(x,y,z) &= \left\lfloor \frac{t_0\,(256-w_y) + t_1\,w_y + 32768}{65536} \right\rfloor

t0 and t1 are 20 bits wide, the sum is 28 bits, and b is 12 bits, rounded
half up. Define B(x, y, z') = b(clamped x, clamped y, max(z', 0)). The sample
of slice step z is

.. math::

   s = \left\lfloor \frac{B(x,y,z-1)\,(256-w_z) + b(x,y,z)\,w_z + 128}{256} \right\rfloor

which is 12 bits, rounded half up. In the first slice B(x, y, -1) = b(x, y,
0), so s = b(x, y, 0).

Gradient unit
-------------

The gradient is taken at slice z - 1, one slice behind the sample, because
its z difference needs b(z). Each difference is 13 bits, signed:

.. math::

   g_x &= B(x+1,y,z-1) - B(x-1,y,z-1) \\
   g_y &= B(x,y+1,z-1) - B(x,y-1,z-1) \\
   g_z &= B(x,y,z) - B(x,y,z-2)

Each is quantized to 3 bits as q(g) = (g + 4096) >> 10, which gives 0 to 7,
and the 9-bit normal is n = {q(gx), q(gy), q(gz)} with q(gx) in bits 8 to 6.

Classification
--------------

The class table holds one word per density. Word = CLASS[s >> 4], with R =
word[31:24], G = word[23:16], B = word[15:8] and alpha = word[7:0].

Shading
-------

The reflectance map holds one word per normal. Word = REFL[n], with diffuse d
= word[31:16] and specular e = word[15:0]. For each colour c of R, G and B

.. math::

   c' = \min\left(255,\ \left\lfloor \frac{c\,d}{65536} \right\rfloor + \left\lfloor \frac{e}{256} \right\rfloor\right)

The product c x d is 24 bits, and both terms are truncated. Alpha is not
shaded.

Compositor
----------

Each ray has four 16-bit accumulators, Cr, Cg, Cb and Ca. For slice step z:

.. math::

   t &= \left\lfloor \frac{(65535 - C_a)\,\alpha}{256} \right\rfloor \\
   C_a' &= C_a + t \\
   C_c' &= C_c + \left\lfloor \frac{t\,c'}{256} \right\rfloor \quad \text{for } c = r, g, b

t is at most 65,279, so Ca' never overflows, and since each colour step is at
most t, Cc <= Ca holds throughout. Three rules decide whether the ray is
written:

============================== ==================================================================
Case                           Action
============================== ==================================================================
first slice of the section     accumulators taken as 0, the result is always written (zeros when
                               alpha = 0), any stored value or saturation is ignored
alpha = 0 (skipped)            no write, and the datapath registers hold so nothing toggles
Ca >= ``SATURATION`` (F000h)   no write (saturated)
otherwise                      the result is written
============================== ==================================================================

The first-slice rule means that each ray starts each section from zero,
whatever the accumulator memories hold from the previous section, from
power-up or from BIST.

Pixel conversion
----------------

After the last slice, the pixel of ray (x, y) is the upper byte of each
accumulator, truncated: ``pix_data[31:24]`` = Cr[15:8], ``[23:16]`` = Cg[15:8],
``[15:8]`` = Cb[15:8] and ``[7:0]`` = Ca[15:8]. Pixels leave section by
section, and within a section in raster order (y = 0 to H - 1, and within a
row x = 0 to W - 1).

Pipeline partition
==================

Each partition works on the beams that ``vrc_vox_dist`` hands it, one voxel
and its position flags per cycle, with the slice's weights and the ray
address g x W + x. The flags mark the first and last column, row group and
slice of the section, so the pipelines apply the edge rule without a
counter of its own.

The slice memory word of a ray holds B(z - 1) in bits 11 to 0 and B(z - 2) in
bits 23 to 12 when slice z is processed. After slice z the word holds B(z -
1) in bits 23 to 12 and b(z) in bits 11 to 0. Bits 31 to 24 are written 0. In
the first slice the value read is replaced by {b(0), b(0)}, so the memory is
never trusted across sections, power-up or BIST. The memory is read and
written every cycle, and the interpolator and the gradient unit share one
read.

The y neighbours come over the ring. ``ring_west`` (24 bits) carries a
pipeline's raw voxel and the B(z - 1) it read to pipeline p - 1, and
``ring_east`` (12 bits) carries B(z - 1) to pipeline p + 1. The wraps (pipeline
3 to 0 eastbound, 0 to 3 westbound) carry values of the next or previous row
group, and ``pipe_id`` selects them. A hop takes two cycles, from the
sender's output register through one free-running register in ``vrc_ring`` to
the receiver's input register. The receiver qualifies what it takes with its
own valid delayed by two cycles, which is correct because all four
partitions see the same valid at the same time. The wiring limit is three
cycles.

Each pipeline therefore works two row groups (2W beams) behind its input, and
flop line delays W beams deep hold the values that the neighbours and the
wraps need. W sets the cell count here.

The pipelines have no stall. A beam that is not valid travels through as a
bubble. A register that forms a neighbour relation (line delays, column
windows, ring holding registers) advances only on a valid beam. The
datapath registers after the memories run every cycle and carry a valid
bit.

Macro use per cycle in steady state is one read and one write of the slice
memory, one read of each table, and one read and one write of each
accumulator memory. The tables are written only through the register port
while no frame runs.

Partition ports
---------------

=================================================== ====== ====================================================================
Port                                                Dir    Meaning
=================================================== ====== ====================================================================
clk, rst_n                                          in     main clock, reset already synchronized at the top
pipe_id[1:0]                                        in     place in the ring, tied at the top
in_valid, in_flush                                  in     beam valid, flush beat
in_voxel[11:0], in_flags[5:0]                       in     voxel, position flags
in_wx[7:0], in_wy[7:0], in_wz[7:0]                  in     weights of the slice
ring_east_in[11:0], ring_east_out[11:0]             in/out B(z - 1) to and from the eastern neighbour
ring_west_in[23:0], ring_west_out[23:0]             in/out {B(z - 1), voxel} to and from the western neighbour
drain_req, drain_ray[8:0]                           in     drain read of one ray
drain_valid, drain_data[63:0]                       out    {Cr, Cg, Cb, Ca}, ``DRAIN_LATENCY`` (4) cycles after the request
tbl_write, tbl_read, tbl_select, tbl_addr[8:0]      in     table access (select 0 class table, 1 reflectance map)
tbl_wdata[31:0]                                     in     table write data
tbl_rvalid, tbl_rdata[31:0]                         out    read data, ``TABLE_READ_LATENCY`` (4) cycles after the read
bist_start                                          in     one-cycle pulse
bist_busy, bist_fail[4:0]                           out    BIST running, failed macros held until the next start
scan_en, test_mode, scan_in[3:0], scan_out[3:0]     in/out scan
=================================================== ====== ====================================================================

Macro m in ``bist_fail`` is 0 for the slice memory, 1 for the class table, 2
for the reflectance map, 3 for accumulator R,G and 4 for accumulator B,A.
Drain reads and table accesses happen only while no beam is in flight, which
the sequencer guarantees.

Top level
=========

``vrc_vox_dist`` registers the voxel stream, rotates the lanes and delivers one
voxel, the flags and the weights to each partition with the same latency. The
partition rebuilds the ray address from the position flags. ``vrc_seq`` holds
the section, slice, row-group and column counters and starts and ends the
frame. ``vrc_pix_collect`` reads the 2048 finished rays in raster order at each
section end and sends one pixel per cycle. ``vrc_cfg_port`` crosses each
register access to the main clock, holds the ID, CTRL, STATUS, BIST_RESULT and
TABLE_PIPE registers, broadcasts table writes to all four partitions and
starts BIST.

The frame registers (SECTION_COUNT to WEIGHT_Z) sit in ``vrc_frame_regs``
beside the sequencer, which reads them at frame start. The port writes them
over the shared table bus (``tbl_addr``, ``tbl_wdata`` and a ``reg_write``
strobe) and reads them with a ``reg_read`` level. Table read-back returns
through two ``vrc_table_return`` instances, one on each side of the vertical
arm, each of which ORs its two partitions' words, gated by ``tbl_rvalid``,
with the word chained from the other side. ``u_return_east`` takes pipelines 1
and 2 and the frame registers' answer, and ``u_return_west`` takes pipelines 0
and 3 and the east result, so one 32-bit word with its valid and a merged BIST
busy reaches the port, which registers them. At most one source answers at a
time, because ``tbl_read`` is one-hot from TABLE_PIPE, one access runs at a
time, and the frame registers answer only while the held access reads them.
A frame register read passes from the port to ``vrc_frame_regs`` and back
through both returns within the access's DECODE cycle, so every register
read keeps the acknowledge timing of *Register port* in the interface
specification.

Flush and drain
---------------

At the end of a section the last two row groups are still in the line delays.
After the last beam the sequencer therefore sends

.. math::

   F = 2W + \mathrm{PIPE\_DEPTH}

flush beats. A flush beat is marked valid and flush, carries no voxel and
writes only the delayed rays. ``PIPE_DEPTH`` (29) is the number of beats from a
beam entering ``vrc_pipe`` to the landing of its accumulator write, so the
last write of each ray has landed when the flush ends. The drain then reads the
2048 rays from the accumulator memories and sends them as pixels. The next
section's first beam is accepted only after the last pixel has left.

The drain cannot overlap the next section. All rays of a section finish in
its last slice, both ports of both accumulator memories are busy in each
slice, and no other macro is free to hold a finished section.

Throughput and frame time
=========================

Within a section the core takes one beam per cycle whenever ``vox_valid`` is
high, which is 4 samples per cycle or 480 M samples/s at 120 MHz. The
testbench measures this rate on the power-virus run. Pixel back-pressure
cannot stop a section, because pixels leave only in the drain.

With ``vox_valid`` and ``pix_ready`` held high, the number of cycles from the
clock edge that accepts the first voxel of a frame to the edge that transfers
its last pixel is

.. math::

   N = S \cdot (512\,Z + 2W + \mathrm{PIPE\_DEPTH} + 2048 + \mathrm{SECTION\_OVERHEAD}) - 2

for S = ``SECTION_COUNT`` and Z = ``SLICE_COUNT``. ``SECTION_OVERHEAD`` is the
number of cycles per section beyond the beams, the flush beats and the
pixels. It covers the settling of the last flush beat through the partition,
the drain's read latency and the sequencer's state changes, and equals
``PIPE_DEPTH`` + ``DRAIN_LATENCY`` + 8 = 41. Both constants are defined in
``vrc_pkg``, and at W = 32 a section costs 2,182 cycles beyond its beams.
Two of those cycles lie between a section's last pixel and the next
section's first voxel. The last section of a frame has no next voxel, so a
frame takes 2 cycles less than S whole sections, which is the - 2 in the
formula.
Each cycle with ``vox_valid`` low in the beam phase, or with ``pix_valid``
high and ``pix_ready`` low, adds one cycle.

A base plane of Rx x Ry rays needs

.. math::

   S = \left\lceil \frac{R_x}{W} \right\rceil \cdot \left\lceil \frac{R_y}{H} \right\rceil

sections, and a partial section costs as much as a full one. A volume of Nx x
Ny x Nz voxels seen with shear sx and sy per slice widens the base plane to

.. math::

   R_x = N_x + \lceil (N_z - 1)\,|s_x| \rceil, \qquad R_y = N_y + \lceil (N_z - 1)\,|s_y| \rceil

=========================================== ======== ========= ============ =========
Case (W = 32, 120 MHz)                      Rx x Ry  Sections  Cycles       Time
=========================================== ======== ========= ============ =========
256-cubed, peak rate (4 samples per cycle)  --       --        4,194,304    34.95 ms
256-cubed along an axis                     256x256  32        4,264,126    35.53 ms
256-cubed, shear 0.364 in x                 349x256  44        5,863,174    48.86 ms
256-cubed, shear 1 in x and y               511x511  128       17,056,510   142.1 ms
=========================================== ======== ========= ============ =========

A 256-cubed frame along an axis takes 35.5 ms against 35.0 ms at the peak
rate. The 35 ms frame time is a listed miss at 120 MHz. Its cause is the
drain, 2048 cycles per section, which cannot overlap the next section with
the stated 20 macros and one pixel per cycle. The throughput that the core
is held to is the within-section rate of 480 M samples/s.

The same layout is also signed off at a 125 MHz speed grade (*Clocks,
resets and modes*). The cycle counts above hold at either grade, so at
125 MHz the core renders 500 M samples/s within a section, and the
256-cubed frame along an axis takes 34.11 ms, within the 35 ms, where the
voxel source can deliver that rate.

Clocks, resets and modes
========================

``clk`` (120 MHz, 8.333 ns) runs the whole datapath, the tables and the
registers. ``cfg_clk`` (50 MHz, 20 ns) runs only the host side of the register
port. The two are asynchronous.

The layout is built against 8.0 ns and signed off twice, at the
specification's 120 MHz and at a 125 MHz speed grade. The period of ``clk``
is one variable of the constraints, ``VRC_CLK_PERIOD`` (8.333 ns unless
set), and every bound that follows the main period follows it: the
crossings' and resets' ``set_max_delay`` and the partition's port budgets,
half the period. The port budgets of the top stay in ns, so the inside of a
voxel or pixel path has 0.333 ns less at 125 MHz. ``cfg_clk``, the shift
period, the uncertainties and the derates are the same at both grades. At
8.0 ns the ``clk`` and ``cfg_clk`` edges coincide every 40 ns. The locked
bench at 8.0 ns sees every register access acknowledged at the 5th
``cfg_clk`` edge after the one that first samples its request, and every
table read at the 8th (the 5th or 6th, and the 8th, at 8.333 ns).

====== ========== ========== =====================================================
Mode   clk        cfg_clk    Held by case analysis
====== ========== ========== =====================================================
func   8.333 ns   20 ns      scan_en = 0, test_mode = 0
shift  40 ns      40 ns      scan_en = 1, test_mode = 1
bist   8.333 ns   20 ns      scan_en = 0, test_mode = 0, BIST enable left free
====== ========== ========== =====================================================

The bist mode is timed with the func constraints. The BIST enable is the
``bist_en`` register in each SRAM wrapper, and it drives only the macro's
A_BIST_EN and B_BIST_EN pins. The macros' Liberty has no timing arc on these
pins and no arc whose condition names them, so the functional and the BIST
arcs of every macro are timed whatever the enable's value. Holding it at 1
by case analysis would therefore remove no path, and holding it at 0 in func
would remove none either. The enable is left free in both modes, which keeps
its own register timed. The bist mode stays a mode of its own so that
sign-off reports it by name.

Clock gates are ``sg13g2_slgcp_1`` behind ``vrc_clock_gate``, with the test
enable on ``scan_en``. All flops are scanned. The 19 scan chains (four per
partition, three at the top) do not cross clock domains and do not end on a
synchronizer's first stage.

Every mode limits the transition on the clock paths to 0.38 ns
(``set_max_transition -clock_path``). The SRAM clock pins are characterised to
0.595 ns at the slow corner and only to 0.38 ns at the fast one, while the
clock buffers, gates and flops accept 2.5 ns, so the limit is the tightest
clock pin at any corner. The tree is built to it at the slow corner. Every SRAM
clock pin is driven by an ``sg13g2_buf_16``, because its route detours around
the macros and reads far slower extracted than at placement. Where a clock net
reads over 80% of the limit at placement, its buffer is upsized, or a clock
gate gets a buffer beside it, since the gates come in one drive strength.
OpenSTA does not report a clock-path limit among its slew checks, so
``make verify-clock-slew`` reads the slew at every pin of the tree in each
mode at both corners on the final layout, and fails where one is over.

The limit comes from the SRAM clock pins alone. Their Liberty allows 0.38 ns
at the fast corner, 0.476 ns at the typical and 0.595 ns at the slow one,
whereas the clock pins of the flops and the clock gates, and the clock
buffers, are characterised to 2.507 ns at every corner, the end of their
tables. At the flops and gates the limit therefore protects no cell, and the
tree stays far below it there, because the insertion delay and the skew grow
with the slew at every stage. The flop clock pins reach 0.124 ns at the slow
corner and 0.070 ns at the fast one, the gates' clock pins 0.085 ns and
0.036 ns, and sign-off's own bar on the flop clock pins, 150 ps at the
typical corner, reads 84.9 ps. The slowest pins of the tree other than the
SRAMs' are the outputs of the gates, whose only drive strength gives up to
0.269 ns, and the buffer inputs after them. As an example of the cost, the
top's clock-to-output delay at ``vox_ready`` grows by 0.155 ns at the slow
corner as the transition at ``clk`` rises from 0.02 to 0.4 ns. A tree that
let its leaves reach 0.38 ns would pass the limit and still add delay at every
stage that it slows, and skew wherever leaves differ, so you should build the
tree to the slews that it reaches now, not to the limit (*Clock-path slew*,
``runs/clock_slew.rst``).

The gates in front of the register port's registers and the BIST engine are
also open during reset (the BIST engine's from a register that is set while
``rst_n`` is asserted, because ``rst_n`` reaches the gate too late after the
reset tree). Their registers reset asynchronously,
but a simulation that starts with the reset already low gives them no reset
edge, and a clock edge is then needed to clear them. Without it, a netlist run
of the top from a random start left one partition's BIST engine in a march
phase with its clock stopped, BIST_EN held on every macro, and the tables
unreachable (gate-level runs on the top's final netlist, all tests from one
of three random starts).

Each macro port has two clock pins, A_CLK and A_BIST_CLK. The SRAM wrapper
puts both on one clock net, so they share one latency and the bist mode is
timed with the same clock advance as func. A_BIST_EN comes from a ``clk``
register in each partition and changes only with the port's MEN and BIST_MEN
low in the cycle before and the cycle after. A BIST run takes about 17 us
and runs a march over all five macros of the four partitions at once.
*vrc_core interface*, section *Memory BIST*, gives its exact length and the
pattern that it leaves in the macros.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain. Each
asserts asynchronously and is released through a two-flop synchronizer in its
own domain. In test mode the synchronizers are bypassed, so the tester
controls reset. Both clocks must run while either reset is asserted. Either
clock may stop only while no frame, BIST run or register access is under
way.

Each partition releases its own registers from a release register on
``clk``, ``u_reset_release`` (``vrc_reset_sync`` with ``STAGES`` = 1), whose
input is the partition's ``rst_n`` pin, the top's synchronized main reset.
The pin clears it asynchronously, so an assertion still reaches every
register of the partition at once, and it rises on the first ``clk`` edge
after the pin rises. The partitions therefore
leave reset one ``clk`` edge after the top's registers, on the third edge
after ``rst_n`` rises. Test mode bypasses the release register as it does the
synchronizers, so in scan ``rst_n`` reaches every register of the partition
directly. In operation, recovery and removal inside the partition are
register-to-register checks on one clock tree, with a full period for
recovery.

======================= ============================================================ =============================================
Reset                   Clears                                                       Other domain
======================= ============================================================ =============================================
``rst_n`` alone         frame and BIST, all registers, both table valid flags,       a pending access is acknowledged once with
                        error flags, BIST results, both streams (vox_ready,          read data 0 and is never repeated. New
                        pix_valid low)                                               accesses wait until the main domain is up
``cfg_rst_n`` alone     the host side of the port, cfg_ack low                       a frame or BIST goes on, and registers and
                                                                                     tables keep their values. No access is
                                                                                     invented
both                    everything above                                             --
======================= ============================================================ =============================================

Every assertion of ``rst_n`` marks both tables invalid, even when their
contents survive, because the asynchronous clear of the macro input
registers can fall inside the address hold window of a read. You must
reload both tables after a main reset before the next frame start. The
memories themselves are never cleared. The slice memory and the accumulators
do not need it, because of the first-slice rules above.

Transfers at the partitions' release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let R be the ``clk`` edge at which the top's registers first sample after a
main reset, the third edge after ``rst_n`` rises. The partitions first sample
at R + 1, so a transfer that reached a partition at R would be lost. At R
every input of a partition still carries its reset value, which is idle,
because each input is driven by a register of the top that was held in reset
up to R, or by logic of such registers alone (``tbl_select``, ``tbl_addr`` and
``tbl_wdata`` come from the held access). No top port and no ``cfg_clk``
register reaches a partition without a main-domain register in between. The
table gives the earliest edge at which each path can bring a partition a
transfer, counted in the RTL, where each synchronizer takes exactly two
edges.

================================= ==================================== ========== ==============================================
Path from the top's ports         Partition pins                       Earliest   Why
================================= ==================================== ========== ==============================================
frame start and voxel beams       ``in_valid``, ``in_flush``,          R + 9      ``vox_ready`` resets low and rises only in the
(``vox_valid``, ``vox_data``)     ``in_voxel``, ``in_flags``,                     sequencer's setup after an accepted frame
                                  ``in_wx``, ``in_wy``, ``in_wz``                 start (``frame_start`` at R + 4 at the
                                                                                  earliest). A beam then passes the port
                                                                                  register and the delivery register of
                                                                                  ``vrc_vox_dist``. A frame start also needs
                                                                                  both tables reloaded after the reset
table writes and reads on the     ``tbl_write``, ``tbl_read``, with    R + 5      the request crosses the two-flop synchronizer,
register port                     ``tbl_select``, ``tbl_addr``,                   seen after R + 1 even if it was already
                                  ``tbl_wdata``                                   waiting at its input, then takes DECODE, EXEC
                                                                                  and the strobe register. The main domain
                                                                                  sees no request before the port has seen it
                                                                                  up, so a real access comes later still
BIST start (a write to CTRL)      ``bist_start``                       R + 5      a one-cycle pulse from the port's register,
                                                                                  set in the EXEC cycle, as for a table access
drain requests                    ``drain_req``, ``drain_ray``         after the  ``vrc_pix_collect`` requests only after the
                                                                       beams      sequencer's drain start, which follows a
                                                                                  section's last beam, its flush and settling
ring between partitions           ``ring_east_in``, ``ring_west_in``   none       the hop registers of ``vrc_ring`` are reset
                                                                                  with the top and at R load the partitions'
                                                                                  reset values. All four partitions sample the
                                                                                  same reset at R and leave reset together, and
                                                                                  each receiver qualifies the ring with its own
                                                                                  delayed valid
================================= ==================================== ========== ==============================================

In the other direction the top samples the partitions' outputs at R while
they still carry their reset values (``tbl_rvalid``, ``drain_valid`` and
``bist_busy`` low, ``bist_fail`` 0). These are the values that the top sees
in reset, and no partition output is a ready, so the top takes nothing from a
partition in reset either. An assertion clears the top and the partitions at
once, and in test mode both are bypassed and release together.

Minimum reset lengths
---------------------

Each reset must last long enough for the clocks, pipelines and handshakes
that it must clear. The flops of a domain clear at once when its reset asserts, so
the length is set by the crossing between the domains. In the derivations
T\ :sub:`c` = 8.333 ns is the ``clk`` period, T\ :sub:`f` = 20 ns the
``cfg_clk`` period, and T\ :sub:`x` = 8.333 ns the bound on each crossing
path. A two-flop synchronizer shows a change after at most three edges of its
clock (one to the first edge, one more if the first flop resolves the old
way, one for the second flop).

The partitions add no bound of their own. Their release registers take the
top's synchronized reset, which stays low from the assertion of ``rst_n`` until
the second ``clk`` edge after it rises, so a pulse of any length holds every
partition register in reset over at least three ``clk`` edges, one more than
the top's registers. No crossing ends in a partition, and no transfer from
the register port reaches one before R + 5 (*Transfers at the partitions'
release*), four edges after its release. Both derivations below therefore
concern the register port and the top's main domain alone, and the later
release of the partitions changes neither figure.

**rst_n, 100 ns.** The port must lower its internal request before the main
domain, once released, samples that request again. Otherwise the main domain
would take the old request for a new one and repeat the access.

1. The port follows the main domain's *up* flag through a two-flop
   synchronizer, which shows the reset within T\ :sub:`x` + 3 T\ :sub:`f`
   of the assertion. At the next ``cfg_clk`` edge, within T\ :sub:`f`, the
   port acknowledges a pending access with read data 0 and lowers its
   request.
2. The low request reaches the main domain's synchronizer within
   T\ :sub:`x`.
3. The top's main domain, which holds the request synchronizer, leaves reset
   on the second ``clk`` edge after ``rst_n`` rises and first samples the
   request one edge later, no sooner than 2 T\ :sub:`c` after the rise. The
   partitions leave reset one edge later still and never sample the
   request.

The reset must therefore last at least 2 T\ :sub:`x` + 4 T\ :sub:`f` -
2 T\ :sub:`c` = 80 ns. The specified minimum of 100 ns, five ``cfg_clk``
periods, covers it, also for a ``cfg_clk`` as slow as 40 MHz, which needs
100 ns. The acknowledge comes within T\ :sub:`x` + 4 T\ :sub:`f` of the
assertion, 88.3 ns at 50 MHz and 108.3 ns at 40 MHz, and the main domain
leaves reset no sooner than 100 ns + T\ :sub:`c` = 108.3 ns after it, so
a pending access is acknowledged while the main domain is in reset.

The synchronizer also shows the port, two edges after an access's start
edge, whether the main domain was up at that edge. An access whose start edge
met the reset is not pending. When the port sees the reset it lowers that
request without an acknowledge, within the same bound and so before the main
domain can sample it, and it starts the access again once it sees the main
domain up.

**cfg_rst_n, 60 ns.** The internal request falls at the assertion. The port
must not start a new access while the main domain may still raise its
acknowledge for the old one, or it would take that acknowledge for its own
and complete the new access with the old access's data.

1. A request raised just before the assertion can still be caught by the
   main domain's synchronizer when it arrives, within T\ :sub:`x`, and it is
   seen one edge later.
2. The main domain then performs the access and raises its acknowledge for
   one cycle. The longest access is a table read, whose acknowledge rises 9
   cycles after the request is seen (decode, execute, the table request
   register, ``TABLE_READ_LATENCY``, the return register and the acknowledge
   register). ``cfg_rst_n`` does not reset the main domain, so the partition
   that serves the read is up throughout and its release does not enter.
3. The acknowledge reaches the port within T\ :sub:`x`.

The old acknowledge is therefore over at the port 2 T\ :sub:`x` +
11 T\ :sub:`c` = 108.3 ns after the assertion at the latest. The port leaves
reset on the second ``cfg_clk`` edge after ``cfg_rst_n`` rises. Its view of the
main domain is cleared by its own reset and shows *up* again two edges later,
so the port starts an access at the third edge after its release at the
earliest, and that access can be completed only by acknowledge samples taken
from the second edge after the release on. That sample comes no sooner than
3 T\ :sub:`f` = 60 ns after ``cfg_rst_n`` rises. The reset must therefore last
at least 108.3 - 60 = 48.3 ns, and the specified minimum is 60 ns, three
``cfg_clk`` periods.

At the 125 MHz grade T\ :sub:`c` and T\ :sub:`x` are 8.0 ns, and the same
steps give 80 ns for ``rst_n`` and 104 - 60 = 44.0 ns for ``cfg_rst_n``, so
both minimums hold at either grade.

Timing budgets
==============

The SRAM read path sets the clock. At the slow corner (1.08 V, 125 C) the
clock-to-output time is 6.56 ns for the 2P 512x32, 6.38 ns for the 1P 512x32
and 5.13 ns for the 1P 256x32. With 5% derate the 2P read takes 6.89 ns, and
with 250 ps of uncertainty and a flop's setup about 1.0 ns of the 8.333 ns
period is left for wire and skew. Each macro output is therefore captured by
a register next to its pin edge with no logic in between, and each macro
input (address, data, mask, MEN, WEN and REN) is driven from a register next
to the pin edge. The SRAM wrappers contain these registers, so a read takes
exactly three cycles from the enable to the data.

The inputs need 0.85 ns (address) to 1.03 ns (data) of hold at the slow
corner and about 0.38 ns at the fast corner, while the enables need 0.24 to
0.97 ns of setup at the slow corner. The macro clock pins are clocked ahead
of their registers, which pays for part of the read path and the slow-corner
hold. The advance is buffer delay and shrinks at the fast corner, so it is
set from timing at both corners after the clock tree, not before. Hold that
the advance leaves is repaired with delay cells at the pins, within the
budget that *Hold cells* below gives them.

All other paths, the multipliers included, are pipelined to about 6.5 ns at
the slow corner after placement, with scan flops, clock gates, 5% derate and
uncertainty included.

============================ ========================================= ==========
Interface                    Budget                                    Clock
============================ ========================================= ==========
voxel stream (vox\_)         4.5 ns outside the core, each way         clk
pixel stream (pix\_)         3.75 ns outside the core, each way        clk
register port (cfg\_)        8 ns outside the core, each way           cfg_clk
ring hop                     2 cycles register to register (limit 3)   clk
clk and cfg_clk crossings    set_max_delay one clk period, no hold     both
scan_in in func and bist     no setup check, hold checked              clk, cfg_clk
============================ ========================================= ==========

The crossing bound is one main-clock period. Multi-bit fields (address,
write data, read data) change only at the edge that changes their request or
acknowledge level, and then hold until that level has been seen on the other
side. A bound shorter than the synchronizer's delay therefore makes them
safe to sample. Hold is not checked on these paths, because the two clocks have no
phase relation and the synchronizers tolerate any arrival time.

In func and bist, scan_en is held at 0, and every scan_in ends at the SCD pin
of a mux-scan flop (next state SCE ? SCD : D) whose SCE comes from scan_en
through buffers only. No register takes a scan input's value in these modes,
so both levels' func and bist constraints cut setup from scan_in, and the
hold check stays. ``make verify-scan-data`` proves the structure on the final
netlists, the partition alone and the flat top, and is shown refusing a
netlist whose scan data reaches a D pin (tests/cases/scan_data_bad.v). The
flow's own sessions keep these setup paths, because they repair hold with
scan_en free and write the partition's timing views from the func
constraints. Shift mode times the scan inputs in full. Without the cut, flat
timing of the third sign-off pass missed setup by 0.069 ns at three partition
scan inputs in func and bist, through hold delay cells that the partition's
shift-mode hold repair places at its scan inputs.

Hold cells
----------

Hold repair names its delay cells hold<N>. The partition's tree stage counts
them by the class of the endpoints they delay and compares each class with
its own budget. ``make hold-classes-pipe`` gives the same counts at the tree
stage, after global route and on the final layout, with one list of cells a
class (``HOLD_DIR`` points it at another build). Each cell is followed
forward through buffers, delay cells and logic to its endpoints, and it takes
the first class in the table that one of them matches. A cell whose input
leads back through buffers and delay cells alone to an input port counts as a
port cell unless it reaches a reset or SRAM pin. A cell that reaches no endpoint, or a pin of
another kind, stops the count with a failure.

====================== ============================ ====== ====== ====== ======
Class                  Endpoint                     Tree   Route  Final  Budget
====================== ============================ ====== ====== ====== ======
reset removal          RESET_B or SET_B             0      0      1      0
SRAM input pins        any SRAM input               0      73     73     0
ring and other ports   output port, or input start  1      3      51     4
scan data              SCD                          382    400    467    10
other                  D, SCE or GATE               79     87     110    10
total                                               462    563    702    24
====================== ============================ ====== ====== ====== ======

The counts are release 1.5's, read from the databases of its release run at
2e56504 (tree stage, global route and final layout). On release 1.6's
release run at 7256166 (whose partition database is byte for byte the first
run's, at a7bdb94), with the causes below removed, they were 0/0/4/5/3 at the tree
stage (12, every class within its budget), 0/4/7/8/17 after global route
and 0/8/13/62/80 on the final layout (163), in the table's order of
classes. The tree stage repairs
hold with scan_en free, so the shift paths are repaired there. The budgets
apply at the tree stage. The stage prints every class that is over its budget
and fails when any cell sits on reset removal. A class that is over is fixed
at its cause, never by raising its budget.

Reset removal is budgeted at zero, because the reset tree is kept out of hold
repair. The one cell on release 1.5's final layout (hold8882, a
``sg13g2_buf_1`` on ``rst_n``) came from the ECO.

The SRAM inputs need 0.34 ns (address), 0.32 to 0.36 ns (data and mask) and
0.17 to 0.19 ns (enables) of hold at the fast corner, read from the kit's
fast Liberty at 0.066 ns slews on both pins. The macro clock advance at the
fast corner was 0.40 to 0.54 ns on release 1.5, and the driving register's
clock-to-output delay (0.13 ns) covers the 0.05 ns hold uncertainty and the
0.06 ns repair margin. The worst SRAM input read 0.094 ns of hold slack at
the fast corner before repair, so the budget is zero. Global route added 73
cells at SRAM pins (worst failure -0.325 ns at the reflectance map's
A_ADDR[0]), which this budget does not cover.

Every port has a minimum delay of 0.0 ns against the partition's mean clock
arrival. An output needs a cell only when its register is clocked more than
0.077 ns before the mean at the fast corner (clock-to-output 0.129 ns and
port buffer 0.058 ns, less the uncertainty and the margin). Four output
registers were on release 1.5's tree, and one of them (``drain_valid``) took
a cell. No input needed one, because each crosses its port buffer and the
wire from the pin edge, or a ring port delay cell of 0.235 ns. The budget is
4. The other 48 port cells of the final layout were added after global
route.

A shift path needs a cell when its capture flop is clocked later than its
launch flop by more than about 0.07 ns at the fast corner (clock-to-output,
less the SCD hold of -0.096 ns, the uncertainty and the margin). On release
1.5, 6 of the 3,552 chain links whose two flops are both free-running or
both gated exceeded it. The
gated branches arrived 0.105 ns later on average than the free-running branch
at the fast corner (1.043 against 0.938 ns), and the chains, ordered by
location only, stepped 441 times from a free-running flop to a gated one.
377 of the 382 scan data cells sit on those steps. The budget allows one such
step a chain (4) and the 6 links within a branch, 10 in all. The other
class has the same cause: 73 of its 79 cells are on register paths from the
free-running branch into a gated one. With the gated branches balanced to
the free-running one, about 19 of the 414 steps over the window would remain
(estimate, from the links' skew moved by 0.105 ns), so about 3 of the 73
functional paths, and the budget for other is 10 (estimate).

The flow removes these causes at the tree stage:

- The scan chains are stitched with the flops behind clock gates ahead of
  the free-running ones, so a chain steps between the two once, from gated
  to free-running, where the capture clock is early. The free-running flops
  that capture an input port through buffers alone come last, so that the
  registers clocked early (below) link mostly among themselves. The scan wiring grows
  from about 85 to 104 mm (estimate, on release 1.5's placement).
- The slew repair's repeater on the clock port buffer's net drives every
  root there, and the constraints are read again after the last change to
  the tree, so that port delays count from the finished tree's mean.
- The branches are balanced from their measured arrivals at the fast
  corner. A delay buffer whose branches all run late is taken out, delay
  buffers are put ahead of a clock gate that runs early, and the delay
  buffer above a group of branches still off the mean is resized.
- Registers that capture input ports are clocked ahead of the mean from a
  tap of their own, because every port's minimum delay of 0.0 ns counts from
  the mean. A candidate captures an input port through buffers alone, or
  misses the hold margin from one. It is taken when its hold slack from its
  ports lies within the margin plus the advance (0.06 + 0.08 ns) and every
  path that it launches, scan links aside, keeps that much hold slack, since
  the advance comes off those paths. A candidate whose launched paths lack
  it stays on its branch, and hold repair serves its port instead. The
  release register, whose removal from ``rst_n`` is a port's hold check, is
  always taken. The latest register on the tap is clocked at least 0.08 ns
  ahead of the mean at the fast corner.

Timing views
============

The top is signed off with each partition read as its Liberty view, so a
view must never read more slack than flat timing of the same path. The flat
run (``make verify-flat-sta``), with every partition's netlist and
parasitics, is the reference.

OpenSTA's ``write_timing_model`` ignores ``set_timing_derate``, takes the
clock and input pins at zero transition, and writes one clock-to-output arc
that serves early and late alike. The top derates the model's delay arcs by
its own 5% but derates no check arc, so every setup and hold value on a
partition input lacked the 5% on the partition's data path and clock tree.
On the release run (486322a) at the slow corner, u_pipe1/in_wz[1] read
0.522 ns more setup slack through the view than flat, and u_pipe0/scan_in[2]
0.237 ns more hold slack. The zero transition at the clock pin, where the
top's tree delivers 0.078 to 0.088 ns, made each clock-to-output arc about
0.05 ns short. On u_pipe0's last scan flop to scan_out[1] the view's arc from
u_pipe0/clk read 3.646 ns (3.473 ns in the table, times 1.05) where the flat
path reads 3.676 ns, and the port's required time was 0.083 ns later, because
the top's mean clock arrival then counts only its own 1,301 registers
(2.904 ns) while flat timing counts all 19,089 (2.824 ns). Together they give
the 0.114 ns between sign-off (+0.116 ns) and flat timing (+0.002 ns). In shift,
rst_n reaches the partitions' registers directly and is bounded by
``set_max_delay -ignore_clock_latency``. The view checks rst_n against its
own clock tree, so it still credited about 2.1 ns of the partition's insertion
delay and read +3.967 ns where flat timing reads +1.567 ns. Sign-off's worst
shift path (+2.106 ns) was therefore a top register. The flat run is not
pessimistic. Both runs have reconvergence pessimism removal on, every clock
path is derated once, and the views' parasitics had 1% less capacitance than
sign-off's (scaled by 1.11 and 0.89 where sign-off scales by 1.12 and 0.88).

The views are now written as follows (``flow/timing_model.tcl``, from
``flow/views.tcl`` and ``flow/vrc_pipe/abstract.tcl``):

- The parasitics are scaled as sign-off scales them.
- Every clock-to-output arc is measured as the late delay less the top's
  derate, against clock transitions from 0.02 to 0.2 ns at the clock pin
  and 11 loads from 0.001 to 1.2 pF outside the port. Release 1.1's views
  shifted ``write_timing_model``'s own tables to the delay measured at
  0.09 ns and the constraint load. Those tables step from 0.001 to
  0.094 pF, and on the release 1.2 layouts (7ee6a58) the 16 scan outputs
  read up to 0.038 ns early under the top's wires.
- Every setup and hold value is measured with the derates on and is written
  as a table against the clock and the input transition.

Three limits of a Liberty view remain, and the top's constraints cover them
only where the partitions are read as views. The clk port budgets count from
the top's own registers, which the tree clocked after every partition
register up to release 1.5, so the mean lay later than flat timing's and
input setup and output hold read no more slack than flat. Output setup is tightened by 0.30 ns,
and input hold by 0.30 ns at the slow and typical corners and 0.13 ns at the
fast one, where sign-off times a corner alone. The flow's sessions, which
load both corners, take 0.13 ns, since input hold binds only at the fast
corner (*Frame register read and pixel port*). The
views' clock-to-output arcs are derated early by 7%, because the tables take
the top's wire as a lumped load and read the early delay up to 1.1% late.
Release 1.6's trees clock the partitions' registers later on average than
the top's own, so flat timing's mean lay 0.069 ns (slow) and 0.020 ns (fast)
after the views' on its first run's layouts (a7bdb94), and input setup and
output hold are now tightened as well, by 0.10 ns at the slow and typical
corners and 0.03 ns at the fast one. In
shift, each partition's reset pin is bounded to the main period less the
partition's own delay from the pin to its farthest ``RESET_B`` with
recovery, which the partition's view run measures at each corner with every
input at a 0.30 ns transition and writes beside the view
(``vrc_pipe_reset_<corner>.txt``, with the smallest setup check of the
view on the pin, which the bound adds back). The top drives the pins at
0.17 ns at the slow corner; measured behind a ``sg13g2_buf_4`` driving cell
instead (0.044 ns at the pin), the delay was 0.117 ns shorter and the views
read the pins up to 0.060 ns more slack than flat on the first run. Up to
release 1.5 the bound was the main period less the partition's longest clock
insertion (2.31 ns at the slow corner, taken as 2.4 ns). The top's tree stage drives the four reset pins from a
buffer of their own on the synchronizer's output, since the flow times only
the functional mode, and placement had hung them nine buffers deep on the
reset's fanout tree, 0.416 ns over the bound. The flat run reads none of
these margins. With them, on release 1.1's layouts, no
partition pin reads more than 0.003 ns more slack through the views than flat
in any mode at either corner (*Timing views*, ``runs/timing_views.rst``).
The margins and the reset pins' 0.30 ns hold for a release run's clock
trees and the top's reset net, so you must compare the two again whenever
either changes; ``make verify-views-flat`` does so port by port and pin by
pin. Release 1.1's trees needed 0.08 ns. On the release 1.2
floorplan the top's mean lay 0.211 ns (14d1f8f), 0.237 ns (7ee6a58) and
about 0.135 ns (e374eef) after the mean over all registers at the slow
corner, and 0.058, 0.069 and 0.020 ns at the fast one. The margins are
0.30 ns and 0.13 ns, above the largest of these at each corner with 0.06 ns
for the trees to move. In the
release 1.2 run the clk outputs read 0.165 ns less setup slack through the
views than flat at the slow corner, and no port more (*Release 1.2 run*).

The top's own views are written the same way (``write_top_model``), with
four differences, the first three since the chip can drive both clock ports
and load every output as it likes. The model is measured on the flat design,
every partition read as its own netlist with its own parasitics
(``flow/vrc_core/flat_model.tcl``). Measured through the third release 1.2
run's partition views, whose output tables were only shifted, the 16 scan
outputs read up to 0.043 ns early against flat timing. Each check is measured against clock transitions from
0.02 to 0.4 ns on ``clk`` and ``cfg_clk`` and has both data edges. Each
clock-to-output arc is measured against the same clock transitions and 11
loads from 0.001 to 1.2 pF outside the port, and the output pins carry no
capacitance, because OpenSTA would add it to the load. ``rst_n`` and
``cfg_rst_n`` count their setup from the 8.333 ns bound that
``set_max_delay`` puts on them, not from a clock edge. One arc serves both
analyses and carries the late delay, since OpenSTA keeps only the first of
two timing groups with the same pins and type. When you time the top through
its views, you must therefore derate their delay arcs late by 1.05 and early
by 0.93, as the top does with the partition views, and propagate the clocks,
because with ideal clocks OpenSTA takes the views' clock tree paths off every
arc and check. ``make verify-top-views`` compares each view with flat timing
of the final layout at every port and corner in this way, and fails where a
view is more than 0.005 ns optimistic (*Timing views*,
``runs/timing_views.rst``).

RTL freeze
==========

The RTL is frozen at commit 91be2eb. After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
Release 1.2 changed the partition's ports and the register port's read-back
for the channel limit (R18 in *vrc_core design review*). Since release 1.5,
which shares the tie cells, the die is 3,192.00 x 2,226.42 um (7.11 mm2).
Each partition is 1,520.64 x 1,069.74 um with a core of 1,511.04 x 1,054.62
um, and its final layout fills 56.2% of the placement rows (65.9% as
sign-off's utilisation_pct) in the release 1.5 run at 2e56504, which signed
both levels off at both grades (*Release 1.5 run*).
Release 1.4's die was 3,192.00 x 2,302.02 um with 1,520.64 x 1,107.54 um
partitions.

Floorplan
=========

The die holds the four partitions in a 2 x 2 array around a central cross.
The ring runs clockwise, NW (pipeline 0), NE (1), SE (2) and SW (3), so every
hop, the wraps included, crosses one arm of the cross near its centre. All
four copies come from one layout, placed in R0 (NW), MY (NE), MX (SW) and
R180 (SE), and nothing is rotated by 90 degrees. The vertical arm carries the
data flow, with ``vrc_vox_dist``, ``vrc_seq`` and the frame registers north of
the centre, ``vrc_ring`` at the centre and ``vrc_pix_collect`` south of it. The
horizontal arm carries ``vrc_cfg_port`` at its west end and a table return on
each side of the centre. Voxels enter on the north edge, pixels leave on the
south edge, and the register port is on the west edge.

Both levels have been placed on this floorplan. The figures below come from
the kept runs in *vrc_pipe floorplan trials* and *vrc_core floorplan trials*
and are collected in *Floorplan figures*. The top reads each partition as an
abstract of its placed database, so the top's timing and routing figures are
estimates.

Partition outline
-----------------

The macros take 0.581 mm2 per partition:

===================================== ================== ========== ================
Macro                                 Size (um)          Count      Area (mm2)
===================================== ================== ========== ================
RM_IHPSG13_2P_512x32_c2_bm_bist       685.49 x 219.77    3          0.452
RM_IHPSG13_1P_512x32_c2_bm_bist       416.64 x 191.34    1          0.080
RM_IHPSG13_1P_256x32_c2_bm_bist       416.64 x 118.78    1          0.049
===================================== ================== ========== ================

Each macro has all its signal pins on one long edge and its supply pins on
Metal4. A macro gets a placement keep-out (halo) of 40 um on its pin edge, for
pin access and the registers and hold cells there, and 20 um on its other
edges.

In the R0 view the outer edges are north and west, and the signal pins are on
the east and south edges. Four macros form a column on the west edge with three strips of
logic in it: shading above the reflectance map, the compositor between the
facing pin edges of the two accumulators, and classification below the class
table. Since release 1.5 the shading and classification strips are 20 um
(40 um before), so that the row area, not the column, sets the core's height
(*Release 1.5 run*, section *Outline trials*). The slice memory is placed in the north-east corner, east of a 100 um
channel that joins the column's strips to the rest of the partition, with its
pins facing the interpolator and the gradient unit below it. The pin bands run
up the east edge and west along the south edge from the south-east corner,
and stop well clear of the slice memory and the reflectance map.

============== ===================== =========== ====================================
Macro          Lower-left (um)       Orientation Pin edge faces
============== ===================== =========== ====================================
class table    (4.80, 941.22)        R0          south, classification strip
accumulator RG (4.80, 642.60)        R0          south, compositor
accumulator BA (4.80, 275.94)        MX          north, compositor
reflectance    (4.80, 7.56)          MX          north, shading strip
slice memory   (829.92, 839.16)      R0          south, interpolator and gradient
============== ===================== =========== ====================================

The first arrangement, a square core with the slice memory beside the class
table on the north edge, overlapped the accumulator column. The slice
memory's pin halo met the upper accumulator's back halo and closed the
classification strip on three sides, under macros that block Metal1 to
Metal4. A global route of each placed trial then decided the arrangement
(*vrc_pipe floorplan trials*, section *Macro arrangement*):

=============================================== ================= =========
Arrangement                                     Core (um)         Overflow
=============================================== ================= =========
square, slice memory over the accumulators      1,281 x 1,281     4,516
same, 60 um channel under the slice memory      1,281 x 1,281     248
slice memory east of the column, 60 um channel  1,471 x 1,115     228
same, 100 um channel                            1,511 x 1,111     0
same, compositor strip 60 um (release 1.4)      1,511 x 1,092     0
ties shared, shading and classification strips  1,511 x 1,055     0
20 um (release 1.5)
=============================================== ================= =========

Release 1.5 tried two other arrangements at global route, 25 um pin halos
and the class table beside the reflectance map on the south edge; both
routed, but the first still let the column set the height and the second had
the weakest timing (*Release 1.5 run*, section *Outline trials*).

The core width is the accumulator column, the channel and the slice memory
side by side. The column's west halo and the slice memory's east halo lie
outside the core.

=================================== ============
Width                               um
=================================== ============
accumulator column                  685.49
its east halo                       20.00
channel                             100.00
slice memory's west halo            20.00
slice memory                        685.49
sum, on the 0.48 um site grid       1,511.04
=================================== ============

The core height is the larger of what the rows need and what the west
column needs. The rows must hold the final cell estimate of 0.466 mm2 (see
*Sizes*) at 56%, or 0.832 mm2, which takes 1,054 um at this width. The
column, from south to north, takes 1,050 um, so the rows set the height
(release 1.4's column, with 40 um strips, took 1,090 um and set it):

=================================== ============
Height                              um
=================================== ============
reflectance map                     191.34
its pin halo                        40.00
shading strip                       20.00
accumulator BA back halo            20.00
accumulator BA                      219.77
its pin halo                        40.00
compositor strip                    60.00
accumulator RG pin halo             40.00
accumulator RG                      219.77
its back halo                       20.00
classification strip                20.00
class table pin halo                40.00
class table                         118.78
sum                                 1,049.66
rows' need, in whole 3.78 um rows   1,054.62 (279 rows)
=================================== ============

A die margin of 4.80 um in x and 7.56 um in y, on the placement grid, gives
the partition's outline:

================================================ ==============================
Quantity                                         Value
================================================ ==============================
core                                             1,511.04 x 1,054.62 um, 1.594 mm2
partition outline                                1,520.64 x 1,069.74 um, 1.627 mm2
macros                                           0.581 mm2
halos and cut row ends inside the core           0.179 mm2
placement rows                                   0.833 mm2
final cell estimate over the rows                55.9%
================================================ ==============================

The partition is 0.057 mm2 (3.4%) smaller than release 1.4's 1.684 mm2,
whose rows also held a tie cell for every tied pin and whose column set the
height 5 um above the rows' need (55.4% projected).

Pin band
--------

The 289 signal pins lie in two bands that start at the partition's
south-east corner, which faces the centre of the cross in all four copies (R0,
MY, R180 and MX):

===== ===== ======= =========== ==================== ====================================================
Edge  Pins  Layer   Pitch (um)  Extent (um)          Ports, from the corner
===== ===== ======= =========== ==================== ====================================================
east  195   Metal3  1.68        y 17.6 to 343.6      ring, beam inputs, ``clk``, ``rst_n``, ``pipe_id``,
                                                     drain
south 94    Metal2  2.88        x 1,505.8 to 1,237.9 table port, BIST, ``scan_in``, ``scan_out``,
                                                     ``scan_en``, ``test_mode``
===== ===== ======= =========== ==================== ====================================================

After mirroring, the east band faces the vertical arm and the south band the
horizontal arm, each within 350 um of the centre. The ring pins are nearest
the corner. The south band ends 796 um east of the reflectance map's
halo, and no macro stands within 200 um in front of either band. The table,
BIST and scan ports are on the south edge so that their nets, which serve
the register port on the west arm and the scan pins on the die's south
edge, stay out of the vertical arm's cuts (*Cuts across the arms*).

The floorplan fixes each ring port's register in the rows beside its pin,
and its port cell beside the register in the same row: a hold delay cell in
front of an input register, the port buffer after an output register. In the
release run (*Release run*) every ring register sits within 48.5 um of its
pin and every ring port path has at most 122.3 um of wire, inside the 200 um
band that the ring hop's port budget assumes (*Ring wire trials*).

Top outline
-----------

The vertical arm is sized by the nets that run along it, not by the top's
cells (*Cuts across the arms*). Releases 1.0 and 1.1 had a 240 um arm,
because every narrower arm overflowed at global route while the partitions'
table, BIST and scan pins shared the edge along the vertical arm and the
register port's read-back ran along the horizontal arm (*Channel trials*).
With those pins on the partitions' south edges and the read-back merged by
side, a 112.32 um arm routes without overflow and keeps every plain stretch
within 50 um.

The horizontal arm is 13 rows, 49.14 um. Between the register port and the
west table return, and east of the east table return, it holds no top logic
and is a plain channel, which the specification limits to 50 um, so 13 rows
is the widest arm allowed. The register port's 81 pins alternate between
Metal3 and Metal5 at 0.42 um, so they fit the arm in 33.6 um.

================================================ ================
Quantity                                         Value
================================================ ================
die width, 2 x 1,520.64 + 112.32 + 2 x 19.20     3,192.00 um
die height, 2 x 1,069.74 + 49.14 + 2 x 18.90     2,226.42 um
die area                                         7.107 mm2
partitions                                       6.51 mm2
placement rows in the cross                      0.404 mm2
================================================ ================

The die is 0.241 mm2 (3.3%) smaller than release 1.4's 7.348 mm2, because
the partitions are 37.80 um lower (release 1.5), and 0.535 mm2 (7.0%)
smaller than release 1.1's 7.642 mm2. The first estimate was a die of 2,600 x 2,530 um (6.58 mm2), from 1,240 um
square partitions and a 120 um vertical arm. The die margins hold the supply
ring.

========= ========= =========== ====================
Instance  Quadrant  Orientation Lower-left (um)
========= ========= =========== ====================
u_pipe0   NW        R0          (19.20, 1,137.78)
u_pipe1   NE        MY          (1,652.16, 1,137.78)
u_pipe2   SE        R180        (1,652.16, 18.90)
u_pipe3   SW        MX          (19.20, 18.90)
========= ========= =========== ====================

Units along the cross
---------------------

Each of the top's units is held in its stretch of the cross by an inclusive
placement region. Each stretch of the vertical arm holds its units in a strip
as wide as their area needs at a density of 0.5, centred on the arm and
running its whole length, so every stretch holds top logic and no plain
stretch beside a strip is wider than 50 um. Within a strip, the placer spreads
the cells until 2% of their area overflows the density, not its default 10%,
which left bands of two or three rows nearly empty, so that a 10 um slice of
the arm held up to 58.6 um without top logic (release 1.7, and placement
trials of release 1.8's RTL). The clock tree starts only from a placement on
which ``verify/channels.tcl`` finds no slice over 50 um, and ``make
verify-channels`` judges the final layout in the same way. The centre reaches
100 um north and south of the horizontal arm, so the strips north and south of
it are long enough for their units and none is narrower than 60 um.

============ ==================================================== ============================================ ======
Region       Extent                                               Units                                        Cells
============ ==================================================== ============================================ ======
north        vertical arm beyond 100 um north of the horizontal   ``vrc_vox_dist``, ``vrc_seq``,               1,446
             arm, a strip 62.4 um wide                            ``vrc_frame_regs``
centre       vertical arm within 100 um of the horizontal arm,    ``vrc_ring``, main reset synchronizer, tie   162
             a strip 76.8 um wide                                 cells
south        vertical arm beyond 100 um south of the horizontal   ``vrc_pix_collect``                          1,877
             arm, a strip 87.4 um wide
centre_west  horizontal arm, 260 um west of the vertical arm      ``u_return_west``, the register port's       165
                                                                  return registers
centre_east  horizontal arm, 260 um east of the vertical arm      ``u_return_east``                            149
west         horizontal arm from the west core edge, 1,150.6 um   ``vrc_cfg_port``, its reset synchronizer     914
============ ==================================================== ============================================ ======

Cells are counted as assigned at the floorplan, before placement buffers. The
horizontal arm between the register port and ``u_return_west``, and east of
``u_return_east``, holds no top logic and is a plain channel within the
specification's 50 um.

The register port is placed at the west end of the horizontal arm, next to
its pins, and its length along the arm follows from its area at the
placement density in the arm's 11 inner rows. The two rows on the arm's
edges hold no cells, because the top's TopMetal1 straps must stay 3.28 um
clear of the partitions and no via stack can reach the rails that lie on the
partitions' edges: in the first release 1.2 run those rails were fed only
from the vertical arm and dropped 43 mV (VDD) and 55 mV (VSS) under the
port's cells. The port's 33 return registers are placed by name with the
west table return, so that a frame register read, which runs from the port's
address register to the frame registers and back through both returns within
one cycle, ends beside ``u_return_west`` instead of 500 um further west. The partitions' table, BIST and scan pins meet the
horizontal arm within 270 um of the vertical arm, where each side's table
return merges its two partitions' read-back before it runs along the arm.

===== ====== ============================ =========== ======== ===========================================
Edge  Pins   Layers                       Pitch (um)  Span     Ports
===== ====== ============================ =========== ======== ===========================================
north 52     Metal2                       0.96        49.0 um  ``clk``, ``rst_n``, ``vox_*``
south 74     Metal2                       0.96        70.1 um  ``pix_*``, ``scan_en``, ``test_mode``, ``scan_*``
west  81     Metal3 and Metal5 in turn    0.42        33.6 um  ``cfg_*``
===== ====== ============================ =========== ======== ===========================================

Each group is centred on the arm that meets its edge.

Cuts across the arms
--------------------

Every net that runs along an arm must fit the tracks across it. The count
below is taken by hand from the port lists, for the fullest cut, just north
of the horizontal arm, with the units in the regions of *Units along the
cross*. Only the pins that the top connects are counted, so the 32 drain bits
per partition that the pixel collection never reads are left out.

=========================================================================== =====
Nets across the cut north of the horizontal arm                             Count
=========================================================================== =====
voxel bundle to the south partitions: shared valid, flush, flags and        56
weights (32), and their two voxel lanes (24)
ring hops between the north and south partitions (12 east, 24 west each)    72
north partitions' drain request, valid and used bytes (2 x 34), drain ray   77
frame registers: address (3), data (16), ``reg_write``, ``reg_read``,       55
answer and its valid (33), ``counts_ok``
frame start and busy, drain start and done                                  4
``clk``, main reset, ``scan_en``, ``test_mode``                             4
the top's own scan chains between the stretches                             4
total                                                                       272
=========================================================================== =====

The table, BIST and scan ports no longer cross this cut, because they are on
the partitions' south edges (*Pin band*). The cut south of the horizontal
arm carries the partitions' scan pins from the die's south edge (34) in
place of the frame registers' nets, and the ring pins of the south
partitions straddle it.

The horizontal arm's fullest cut is at the west edge of the vertical arm:

=========================================================================== =====
Nets across the horizontal arm at the west edge of the vertical arm         Count
=========================================================================== =====
table bus to the east partitions and the frame registers: write, select,    43
address (9), data (32)
east table reads (2), BIST start, ``reg_write``, ``reg_read``               5
east side's merged table return and its valid                               33
merged BIST busy, east partitions' BIST failures (10)                       11
frame start, frame busy, ``counts_ok``                                      3
west partitions' scan in and out (16), ``scan_en``, ``test_mode``           18
``clk``, main reset                                                         2
the west partitions' pins east of the cut, the port's scan chains           about 12
total                                                                       about 127
=========================================================================== =====

The west partitions' read-back is merged west of the cut, and the port
registers one merged word, so no per-partition read-back runs along the arm.

Tracks across an arm are counted on the layers that run along it, after the
global router's capacity adjustments (Metal2 at 70%, Metal4 and TopMetal1 at
85% for the vertical arm), less the tracks under the supply straps that run
along it. Each TopMetal1 strap blocks every vertical track beneath it, since
its via stack lands on every Metal1 rail. The vertical arm keeps one strap
pair (*Top grid*):

================================= ============ ============ ============
Arm                               Width (um)   Tracks       Fullest cut
================================= ============ ============ ============
vertical, after adjustment        112.32       404          --
vertical, less one strap pair     112.32       361          273 (76%)
horizontal                        49.14        158          142 (90%)
================================= ============ ============ ============

The fullest cuts in the table are those of the global route of the placed
top (``make congestion-core``, which prints every 50 um cut). They exceed
the hand counts by the repair buffers and tie cells that the count leaves
out. The vertical arm was sized from its cut with about 15% of its tracks
spare, which gave 100.80 um. That arm routed globally without overflow but
lost 2.2 ns of setup to detours at global route after the clock tree, so the
arm is 112.32 um, with 24% spare (*Channel trials*, section *Release 1.2
arrangement*).

The top's cells, 0.151 mm2 after the repair at global route in the trial,
need 0.30 mm2 of rows at the placement density of 0.5, and the cross with a
112.32 um vertical arm holds 0.40 mm2 of rows.

Routed estimate
---------------

The top's global route estimates each net's parasitics from its routed
layers, and the repair at global route is the last one that may add cells
freely, so the estimate must read the layers as the extraction does. In
release 1.2 it did not. The platform's layer figures, which
``estimate_parasitics -global_routing`` uses, differ from the flow's own
extraction rules as follows (nominal corner, extracted figures fitted over
the 2,853 nets of 20 um or more of release 1.2's routed top by
``scripts/layer_rc_fit.py``):

========== ============ ============ ============ ============
Layer      Estimate R   Extracted R  Estimate C   Extracted C
           (ohm/um)     (ohm/um)     (fF/um)      (fF/um)
========== ============ ============ ============ ============
Metal2     2.54         0.44         0.169        0.171
Metal3     1.54         0.44         0.183        0.206
Metal4     0.63         0.44         0.166        0.168
Metal5     0.68         0.44         0.086        0.210
TopMetal1  0            0.011        0            0.131
Via1-Via4  2 a cut      20 a cut
========== ============ ============ ============ ============

The estimate also carries no corner scale, where the slow corner's
extraction is read at 1.11 times its capacitance. Metal5 is therefore read
at 37% of its slow-corner capacitance, and the long nets of the frame
register read run on Metal5 along both arms.

The global and the detailed route agree on the route itself. No net of the
path is longer routed than globally routed, every net over 400 um keeps its
length within 10% and its main layer, and no net detours. Only the
parasitics differ. The table lists the nets of
the worst path, ``u_cfg_port/access_addr[2]`` to
``u_cfg_port/return_data_q[6]``, in release 1.2 (global route of
``5_groute.odb`` rerun for the figures, detailed route ``5_route.odb`` with
``5_route_slow.spef``; R summed over the net, C without pins, slow corner).
The stage delay runs from the previous driver's output to this driver's
output. Nets under 100 um are left out.

====================== ======================= ===== ==================== ==== ===== ===== ==================== ==== ===== ===== =====
Driver                 Net                     GR um GR layers            GR R GR fF DR um DR layers            DR R DR fF GR ns DR ns
====================== ======================= ===== ==================== ==== ===== ===== ==================== ==== ===== ===== =====
fanout1133             ``net1130``             173   M3 67% M2 33%        305  24    124   M3 59% M2 38%        416  27    0.33  0.37 
wire1223               ``net1220``             684   M5 86% M4 11%        506  63    614   M5 89% M3 8%         712  146   0.46  0.82 
u_cfg_port/_0626_      ``u_cfg_port/_0281_``   151   M3 81% M2 19%        290  25    131   M3 78% M2 18%        399  30    0.32  0.50 
u_cfg_port/_0639_      ``u_cfg_port/_0291_``   101   M3 71% M2 29%        175  15    72    M3 80% M2 20%        193  20    0.14  0.15 
u_cfg_port/fanout662   ``u_cfg_port/net659``   166   M3 70% M2 30%        363  28    138   M3 71% M2 29%        562  32    0.37  0.39 
u_cfg_port/_0669_      ``reg_read``            410   M5 100%              311  36    408   M5 99%               340  117   0.27  0.47 
wire1163               ``net1160``             598   M5 76% M4 24%        451  63    584   M5 74% M4 23%        518  131   0.44  0.77 
u_frame_regs/fanout601 ``u_frame_regs/net598`` 259   M2 69% M3 31%        568  39    206   M4 67% M3 20% M2 13% 492  33    0.37  0.36 
u_frame_regs/fanout600 ``u_frame_regs/net597`` 158   M2 68% M3 32%        277  19    99    M2 40% M4 28% M3 27% 425  21    0.35  0.35 
u_frame_regs/fanout599 ``u_frame_regs/net596`` 130   M2 67% M3 33%        284  19    92    M2 60% M3 40%        442  20    0.35  0.37 
u_frame_regs/_185_     ``frame_read_data[6]``  432   M4 80% M3 10% M5 10% 323  67    416   M4 82% M3 9% M5 9%   343  87    0.46  0.54 
u_return_east/_213_    ``east_data[6]``        202   M3 100%              331  37    202   M3 99%               169  55    0.55  0.75 
u_return_west/_213_    ``return_data[6]``      194   M3 100%              324  36    192   M3 98%               205  50    0.54  0.70 
====================== ======================= ===== ==================== ==== ===== ===== ==================== ==== ===== ===== =====

The path read +0.857 ns at global route and -0.974 ns routed. Of the
1.83 ns, 1.11 ns lie in the stages that drive the three Metal5 nets
(``net1220``, ``reg_read`` and ``net1160``) and the stages that they feed,
0.37 ns on the table return bus (``east_data[6]`` and ``return_data[6]``),
and 0.19 ns in the launching flop and the capturing flop's setup time. ``wire1223`` and ``wire1163``
are drive-1 buffers that the tree stage's repair inserted for wire length,
and the repair at global route left them at drive 1 because it read their
nets at 63 fF. They drive 146 fF and 131 fF routed. The twelve
``return_data_q`` paths that failed routed by 0.25 to 0.97 ns all read
+0.86 to +1.82 ns at global route, 1.37 to 2.29 ns apart. Extracted against
estimated capacitance, the median net of over 30 fF reads 1.20 times its
estimate, one in ten over 2.0 times, and ``reg_read`` 3.3 times.

The top's global route therefore sets each layer's resistance and
capacitance from the fit, scaled by each corner's capacitance factor
(``flow/vrc_core/layer_rc.tcl``). On release 1.2's clock-tree database and
partition views, the global route then reads the path to
``return_data_q[9]`` at -0.887 ns before its repair, where release 1.2 routed
it at -0.913 ns, and the repair upsizes the path's wire buffers and gates
instead of leaving it to the ECO. In the run with margin 0.40 below, nets of
over 30 fF read a median 0.98 times their estimate routed, one in ten over
1.15 times, and at most 1.61 times. The rest of the gap is coupling within
the buses along the arms, which the per-layer figures cannot show. It is
largest on the table return bus, whose bits run side by side on Metal3
across the vertical arm, each from a ``sg13g2_nand3_1``, which the kit has
in no larger size. That bus cost the frame register read 0.22 ns of the
0.28 ns by which it still routed slower than its global route, so the
repair at global route aims at 0.60 ns of setup slack (0.30 ns past that
gap), while the tree stage keeps 0.40 ns.

The same path after the fix (worst frame register read, from
``u_cfg_port/access_addr[6]`` to ``return_data_q[9]``):

====================== ======================= ===== ==================== ==== ===== ===== =================== ==== ===== ===== =====
Driver                 Net                     GR um GR layers            GR R GR fF DR um DR layers           DR R DR fF GR ns DR ns
====================== ======================= ===== ==================== ==== ===== ===== =================== ==== ===== ===== =====
wire1998               ``net1995``             598   M5 89% M3 7%         637  135   591   M5 88% M3 6%        640  111   0.23  0.22 
u_cfg_port/_0621_      ``u_cfg_port/_0276_``   166   M3 91% M2 9%         230  36    153   M3 93% M2 7%        228  39    0.16  0.17 
u_cfg_port/fanout710   ``u_cfg_port/net707``   115   M3 62% M2 38%        464  21    71    M3 55% M2 45%       431  16    0.29  0.28 
u_cfg_port/_0639_      ``u_cfg_port/_0291_``   101   M3 71% M2 29%        217  18    73    M3 80% M2 20%       193  19    0.17  0.17 
u_cfg_port/fanout662   ``u_cfg_port/net659``   173   M3 71% M2 29%        491  34    138   M3 69% M2 29%       562  33    0.41  0.40 
u_cfg_port/_0669_      ``reg_read``            410   M5 100%              381  95    416   M5 96%              383  106   0.45  0.47 
wire1163               ``net1160``             598   M5 61% M4 24% M3 14% 539  130   581   M5 75% M4 23%       516  129   0.40  0.41 
u_frame_regs/fanout601 ``u_frame_regs/net598`` 259   M2 69% M3 31%        519  44    204   M4 75% M3 19% M2 6% 471  32    0.38  0.32 
u_frame_regs/fanout600 ``u_frame_regs/net597`` 158   M2 68% M3 32%        369  22    105   M2 63% M3 37%       347  18    0.38  0.35 
u_frame_regs/fanout599 ``u_frame_regs/net596`` 137   M2 68% M3 32%        431  23    107   M2 62% M3 38%       488  23    0.48  0.47 
u_frame_regs/_155_     ``frame_read_data[9]``  454   M4 75% M3 14% M5 11% 429  85    425   M4 75% M5 24%       387  102   0.44  0.48 
u_return_east/_201_    ``east_data[9]``        245   M3 94% M2 6%         223  53    235   M3 88% M5 9%        264  50    0.69  0.65 
u_return_west/_201_    ``return_data[9]``      223   M5 74% M3 19% M4 6%  288  46    196   M3 97%              207  53    0.64  0.70 
====================== ======================= ===== ==================== ==== ===== ===== =================== ==== ===== ===== =====

========================================= ============= ============= ============= ============
Top on release 1.2's tree and views       Global route, Global route, Routed,       Final
                                          before repair repaired      before ECO
========================================= ============= ============= ============= ============
release 1.2, platform layer figures       +0.331        +0.331        -0.974        +0.253
layer figures as extracted, margin 0.40   -0.887        +0.399        +0.327        +0.195
layer figures as extracted, margin 0.60   -0.887        +0.457        +0.462        +0.323
========================================= ============= ============= ============= ============

The table gives setup WNS in ns at the slow corner in func mode. Release 1.2
failed 12 endpoints routed, and the two trials none at any stage. At global route before the repair, release 1.2's worst path was
a scan input; the frame register read read +0.857 ns there. Routed before
the ECO, the frame register read reads +0.327 ns at margin 0.40 and
+0.469 ns at margin 0.60, and both runs hold +0.224 and +0.230 ns at the
slow corner and -0.002 and -0.001 ns at the fast corner on the
``pix_data[23]`` output, which the ECO repairs (release 1.2 read -0.003 ns
there). In both trials the final worst path is no longer the frame
register read (+0.33 and +0.47 ns final) but ``pix_ready`` into
``u_pix_collect``, where the ECO's hold repair to 0.06 ns put a
``sg13g2_dlygate4sd3_1`` of 0.61 to 0.64 ns on the input.

The figures fell short in the release 1.3 runs, with the spares, the decap
and a new tree in. In the release run (1bff65a) the path read -0.75 ns at
global route before the repair, as in the trials, the repair stopped at
+0.34 ns on it against its 0.60 ns aim, and the path read +0.05 ns routed
before the ECO and +0.382 ns at sign-off, short of the 0.3 ns asked before
the ECO. The first run (ed6163e) read +0.36, +0.13 and +0.160 ns there. The
estimate held: from the repaired global route to the detailed route
``return_data_q[6]`` lost 0.29 and 0.23 ns, against the 1.83 ns of release
1.2. The rest is the clock. In the routed path of the release run the
capturing register's clock arrives at 2.688 ns and the launching
register's at 3.144 ns at the slow corner, 0.46 ns against the path, which
runs from the register port at the west end of the horizontal arm to the
frame registers north of the centre and back (*Release 1.3 run*). A tree
that clocks the return registers no earlier than the access registers is
the next step. Release 1.4 takes it (*Frame register read and pixel port*).

Frame register read and pixel port
----------------------------------

At 8.0 ns the top's two tightest paths are the frame register read and the
pixel stream's input ``pix_ready``. Both are closed before the ECO by the
tree and the repair, not by the ECO.

Since release 1.5 the registers on ``clk`` on each side of the vertical arm
hang from a root buffer of their own at the horizontal arm's inner end
(``clk_arm_root_west``; no register on ``clk`` lies east of the arm), so
that the tree builder builds the west arm's tree apart from the vertical
arm's. Its first cut runs down the vertical arm, and in the release 1.5 run
at 25f7a2e a buffer it put in the west arm, 890 um from the vertical arm,
fed the pixel port's registers at the south end; they were clocked 0.670 ns
after the top's mean arrival, over the 0.5 ns that sign-off allows a port
register, and the top failed its sign-off (*Release 1.5 run*). With the
west arm's root, the release 1.5 run at 2e56504 clocked every port register
within 0.087 ns of the mean at the slow corner in func.

The tree stage balances the frame register read. After the tree is built,
each leaf net of the capture registers (``u_cfg_port/return_data_q``) gets
an ``sg13g2_buf_2`` in front of its capture registers, one at a time, until
their clock arrives at the slow corner no earlier than the latest launch
register's (``u_cfg_port/access_addr``), within 0.05 ns
(``flow/vrc_core/cts.tcl``). The capture registers' only loads are the
read-back mux into ``read_hold``, a short path in the same unit, so the skew
costs nothing there, and hold repair covers the inputs.

The pixel port needs the opposite care. ``pix_ready`` loads 33 port
registers next to the pins and their enable logic up the vertical arm, so
its input path holds both the longest setup path of the stream and the
shortest hold path, and a delay cell put in for hold costs about 2.6 times
its fast-corner delay in setup at the slow corner. Two changes keep delay off
it:

- The top's port margins follow their cause (*Timing views*). Input setup
  needs no margin, and input hold needs 0.13 ns at the fast corner, where
  hold binds, instead of 0.30 ns.
- After the tree, the hold repairs at global route and in the ECO do without
  ``sg13g2_dlygate4sd3_1`` (0.26 ns fast, 0.67 ns slow), so a residual miss
  of a few tens of ps gets a shorter cell.

The trials ran the top on release 1.3's partition views at 8.0 ns on 4
threads, from synthesis through detailed route. Setup WNS in ns at the slow
corner in func mode, with the worst path's start:

=============================================== ============== ============== ============== ==============
Top at 8.0 ns on release 1.3's partition views  Tree, repaired GR, before     GR, repaired   Routed,
                                                               repair                        before ECO
=============================================== ============== ============== ============== ==============
release 1.3's flow                              +0.018 pixel   -0.620 frame   +0.160 frame   +0.091 frame
capture clock balanced                          +0.018 pixel   -0.542 frame   -0.010 pixel   not routed
and margins by side, 0.30 ns input hold         +0.205 frame   -0.569 frame   +0.004 pixel   not routed
and 0.13 ns input hold in the flow              +0.205 frame   -0.569 frame   -0.009 pixel   stopped
and shorter delay cells after the tree          +0.205 frame   -0.569 frame   +0.271 pixel   +0.390 pixel
=============================================== ============== ============== ============== ==============

At the tree stage of release 1.3's flow the launch registers were clocked
3.220 to 3.525 ns after the ``clk`` pin and the capture registers 2.967 to
2.988 ns, 0.54 ns against the path. Balanced, the capture registers read
3.498 to 3.537 ns, with 35 buffers. The frame register read then read
+0.55 ns at the repaired global route and +0.492 ns routed before the ECO,
where release 1.3's flow read +0.091 ns. Without the shorter cells, one
``sg13g2_dlygate4sd3_1`` put in at global route for a 0.04 ns hold miss on
``pix_ready`` took the pixel path from +0.55 to -0.009 ns. With them, the
ECO found nothing to repair.

In the release 1.4 run (3745ef1), on the release's own partition views, the
frame register read read +0.462 ns after the tree, +0.468 ns at the repaired
global route and +0.199 ns routed before the ECO, with the capture
registers clocked 0.21 to 0.41 ns after the launch registers, and it is the
top's worst path at sign-off: +0.176 ns at 125 MHz and +0.509 ns at
120 MHz. ``pix_ready`` reads +0.558 and +0.891 ns, with +0.192 ns of input
hold at the fast corner (*Release 1.4 run*).

Utilization
-----------

Partition utilization is the standard-cell area (taps, clock tree and repair
buffers included, fill and decap excluded) over the area of the placement
rows, which is the core less the macros, their halos and any hard placement
blockage. Spare cells count as cells. The target is 56% on the final layout. Sign-off's
``utilisation_pct``, which counts cells and macros over the whole core, is
reported beside it.

The placed partition reads 48.7% (*Floorplan figures*). The clock tree, about
400 hold cells at the macros and the timing repair still to come are taken as
16% of the cell area, the growth of the first estimate from 0.38 to 0.44 mm2,
which projects 56.5% on the final layout. The placed area already contains the
placement's own repair buffers, so the projection errs high. The floorplan
check holds the projection to 56% within 3 points.

================================================ ============== ==============
Figure (placed)                                  vrc_pipe       vrc_core
================================================ ============== ==============
cell area                                        0.434 mm2      0.129 mm2
placement rows                                   0.890 mm2      0.693 mm2
row utilization                                  48.7%          18.6%
projected on the final layout (x 1.16)           56.5%          21.5%
cells and macros over the core                   61.5%          92.4%
================================================ ============== ==============

The last row is counted by the floorplan check in the same way as sign-off's
``utilisation_pct``. Projected like the rows, the partition's figure is about
66% on the final layout. The top's rows are sized by routing, so its 56% is a
ceiling, not a target, and its last row counts the partitions as macros.

Power grid and IR drop
======================

A partition's supply pins are TopMetal1 stripes. The top runs TopMetal2
horizontally across the whole die and TopMetal1 vertically, and the
partitions own the TopMetal1 inside their outlines.

Partition grid
--------------

================ ======================================== ======================================== ==============================
Layer            Shapes                                   Size                                     Connected to
================ ======================================== ======================================== ==============================
Metal1           rails on every row                       0.44 um                                  TopMetal1 by stacked vias
Metal5           horizontal straps over each macro only   2.0 um, 30 um pitch, VDD and VSS 13 um   the macro's Metal4 supply
                                                          apart                                    pins and TopMetal1
TopMetal1        vertical stripes over the whole core,    5.0 um, 50.4 um pitch, VDD and VSS       supply pins of the partition
                 30 per rail                              20.2 um apart
================ ======================================== ======================================== ==============================

The rails reach TopMetal1 through stacked vias alone. Metal5 straps beside
the rails left the rails next to each strap unconnected in ``pdngen``
(PDN-0178, PDN-0179), and the partition's drop map calls for none (see
*Partition hot spots* below).

Top grid
--------

==================== ============================================= ======================================
Layer                Shapes                                        Size
==================== ============================================= ======================================
Metal1               rails on every row of the cross               0.44 um
TopMetal1            vertical straps: one pair down the middle of  5.0 um, VDD and VSS 10 um apart
                     the vertical arm, and pairs at 120 um along
                     the register port's stretch of the west arm
TopMetal1            overlay straps, one on every partition        as the pin, 240 in all
                     TopMetal1 supply pin, shape for shape
TopMetal2            buses along the south edge, the horizontal    30 um a rail, 10 um apart
                     arm and the north edge, one a rail each
TopMetal2            fingers between the buses, across the whole   18 um, 60 um pitch a rail, VDD and VSS
                     die and over the partitions                   12 um apart
TopMetal2, TopMetal1 ring in the die margin, 4 um off the core     5.0 um, 2 um apart
==================== ============================================= ======================================

The cross's own cells draw about 12 mW at the workload (release 1.1's
336.85 mW for the top less four times the partition's 81.26 mW), so its
TopMetal1 straps are set by their rows' current and by the tracks that they
take (*Cuts across the arms*), not by the partitions' current, which the
TopMetal2 mesh carries. Releases 1.0 and 1.1 had a pair every 30 um across
the whole cross, which took 172 of a 124 um arm's vertical tracks.

The partitions' abstracts block TopMetal1, and the top routes no signal on
TopMetal2, so the TopMetal2 mesh lies over the partitions. Every TopMetal2
strap crosses every partition supply stripe of its rail with a via. The
overlay straps are found by query on each placed instance and follow its
orientation, so the vertical current in the partitions' stripes flows in wires
that the top's own IR analysis sees.

Each rail is fed by six taps on TopMetal2, each 80 um wide, the width of the
kit's core supply pad, and as tall as its bus (30 um). A bus is no wider
than 30 um, the widest TopMetal2 that needs no slit. Two are on the north
bus and two on the south bus, at a quarter and three quarters of the die
width. One each on the east and west are at the two ends of the arm's bus.

Drop estimate
~~~~~~~~~~~~~

The workload draws 334.0 mW at the slow corner's 1.08 V, which is 309 mA a
rail, or 51.5 mA a tap if the six taps share it evenly. Spread over the die,
that is 40.4 nA/um2. The sheet resistances are 0.0145 ohm/sq on TopMetal2 and
0.021 ohm/sq on TopMetal1. Per rail, the fingers give 0.048 ohm/sq along x,
and the partition stripes (5 um every 50.4 um) give 0.212 ohm/sq along y.

============================ ============================================================ ==========
Path                         Estimate                                                     Drop
============================ ============================================================ ==========
tap                          an ideal source over its 80 x 40 um shape                    0
edge bus                     51.5 mA spread over 830 um each way of 30 um TopMetal2,      5.2 mV at
                             drawn evenly: (25.8 mA)(0.401 ohm)/2                         most
partition stripes            1,077 um between the edge bus and the arm bus, fed at both   1.2 mV
                             ends: (0.212)(40.4 nA/um2)(1,077 um)^2/8
mesh from the east and west  spreading into a half plane from the 80 um tap, out to       5.5 mV at
taps                         1,100 um: (51.5 mA) sqrt(0.048 x 0.212)/pi ln(1100/40)       most
partition's own grid         second pass, vrc_pipe                                        0.55 mV
============================ ============================================================ ==========

The east and west taps see the stiffer path through the mesh, so they carry
less than a sixth each and the north and south taps more. The worst point of
the top is expected between the north or south bus and the arm bus, where the
stripes' mid-span drop adds to the bus or mesh drop at that place, about 5 to
7 mV (0.46% to 0.65%). Adding the partition's own drop gives about 0.7% for
the per-instance sum, against 1.6%.

The first run of this grid, with 40 um buses, on a copy of the second pass's
final top with only the power grid rebuilt (*Top power grid rework*), read
6.27 mV (0.581%) on VDD in ``u_pipe0`` at (792.6, 1729.4) um and 6.35 mV
(0.588%) on VSS in the arm at (771.6, 1175.2) um. Its buses broke the kit's
slit rule, and with 30 um buses the same copy read 6.65 mV (0.616%) and 7.71
mV (0.714%) at the same places. The VDD point lies under the north tap at x =
830 um and about midway between the north bus and the arm bus, as estimated.
The largest per-instance sum was 0.631%.
The release run (*Release run*), on the rebuilt top, reads 6.70 mV (0.621%)
on VDD at the same place and 7.84 mV (0.726%) on VSS in the arm at
(394.0, 1175.4) um, within the estimate's 5 to 7 mV on VDD and 0.84 mV above
it on VSS, and its largest per-instance sum is 0.726%.

Partition hot spots
~~~~~~~~~~~~~~~~~~~

In the second pass, the partition's worst VDD drop is 0.55 mV (0.05%) at the
compositor's clock buffers (718, 850) um and its worst VSS drop 0.44 mV at the
interpolator's clock buffers (1164, 726) um. Both are a twelfth of the
partition's 0.6% share, so the map calls for no Metal5 straps over the logic,
and none are added.

Limits and budget
-----------------

The limit is 2% per rail at 1.25 times the power-virus power. The drops of
the two levels add at each partition cell, and the top carries the current
across the die, so the limit is shared:

============= ================= ======================
Level         At 1.25 x power   At the workload power
============= ================= ======================
vrc_core      1.25%             1.0%
vrc_pipe      0.75%             0.6%
sum           2.0%              1.6%
============= ================= ======================

The drop scales with the current, so the workload figures are the shares
divided by 1.25. Sign-off analyses each level at the power-virus workload. A
project script adds the top's drop at each partition's pins to that
partition's own drop, scaled by each instance's power, for all four instances.
The first estimate is about 70 mW per partition (37 mW of it in the macros)
and 300 mW for the core at 1.2 V. At 1.25 times power that is 313 mA per
rail, or about 52 mA per tap.

``make verify-ir-sum`` adds the two levels' drops for every partition cell
and also holds the top's own cells to the same 1.6%.

Decap
-----

The power-virus load switches every multiplier and the five macros of each
partition in the same cycle, so both levels store charge beside the logic
in the kit's decap cells, ``sg13g2_decap_8`` and ``sg13g2_decap_4``. They
go into the rows' free space after the clock tree and the repair at global
route, before the detailed route (``flow/decap.tcl``). ``insert_decap``
places them first in the gaps nearest the grid's worst drop, from the
grid's own analysis at the slow corner, and every gap that is left takes a
decap cell where one fits and plain fill where none does.

The kit's decap cells are spacer cells, the same class as fill, so every
stage that takes fill out before a detailed route (the antenna rounds and
both ECO rounds) puts decap in again before its own route. The supply
netlist keeps them, so LVS and the power analysis see them. The kit's
documents give no capacitance for these cells, so it is taken from a
simulation of each cell's netlist with the kit's transistor models at the
typical corner and 1.2 V (``verify/decap_cap.cir``, run by ``make
verify-decap``): 35.47 fF for ``sg13g2_decap_8`` and 17.92 fF for
``sg13g2_decap_4``, small-signal between VDD and VSS. These are estimates
from the typical model only.

``make verify-decap`` counts the cells in each final database and sets
the sum against the charge that the level draws from the supply in one
cycle at the power-virus power, P / (V f). In the release 1.3 run (1bff65a):

============= ============= ============= ========== ================ ===============
Level         decap_8       decap_4       Decap      Virus power      Charge a cycle
============= ============= ============= ========== ================ ===============
vrc_pipe      24,773        5,322         0.974 nF   80.96 mW         0.625 nC
vrc_core      16,025        1,518         0.596 nF   335.64 mW        2.590 nC
============= ============= ============= ========== ================ ===============

The charge a cycle is the power over the slow corner's 1.08 V and
120 MHz. The partition's decap holds 1.169 nC at 1.2 V, 1.87 cycles of its
own charge. The top's figure counts the four partitions, each with its own
decap; its own cells draw 11.8 mW, 0.091 nC a cycle, against 0.715 nC in
its decap. The decap fills 90.4% of the partition's free row space and
95.2% of the top's, and the rest takes plain fill where no decap cell
fits. Its leakage, 22.0 uW in the partition and 13.5 uW in the top by the
same simulation, is in the power and IR analyses, which read every cell of
the final database. Sign-off's DRC passed on both levels with the decap in
(*Release 1.3 run*).

Sizes
=====

Cells were counted at the first synthesis with W = 32, without the buffers
that ABC inserts, which the floorplan removes before any sizing. The placed
counts include tie cells and the placement's repair buffers. The figures are
from the kept runs (*vrc_pipe floorplan trials* and *vrc_core floorplan
trials*, sections *Placed result*).

================= =========== ============================ ============================ =====================================
Level             Estimate    First synthesis              Placed                       Macros
================= =========== ============================ ============================ =====================================
vrc_pipe          17,000      15,915 cells, 0.325 mm2      21,857 cells, 0.434 mm2      3 x 2P 512x32, 1P 512x32, 1P 256x32
vrc_core, own     12,000      4,502 cells, 0.099 mm2       5,650 cells, 0.129 mm2       none outside the partitions
all levels        80,000      68,162                       93,078                       20
================= =========== ============================ ============================ =====================================

The partition came in 6% under its estimate. If a partition is far from its
estimate, W moves within 16 to 32. A trial synthesis of the partition at W =
16, with different synthesis settings, gave about 15,350 cells, which is
further from the estimate. ``SECTION_WIDTH`` therefore stays at 32, and the
remaining difference corrects the estimate rather than the design.

The top's own logic is 4,502 cells, against the 12,000 estimated. That
estimate was far off, so it is corrected rather than the design, and no logic
is added to reach a size. The top's area is set by the routing of its cross,
not by its cells.

Every flop in the kit's library has a reset pin, so a flop without a reset
gets a tie cell of its own on ``RESET_B``. The partition has 4,716 of these
tie-high cells, and 242 tie-low cells for other constant inputs, 35,000 um2
in all. Scan replaces every
flop with a larger scan flop, and the clock tree and repair add 16%. The
first estimate had no tie cells, and the partition's final estimate rises
from 0.44 to 0.49 mm2 (*vrc_pipe floorplan trials*, section *Tie cells in the
area estimate*):

================================================= ============== ==============
Cell area (um2)                                   vrc_pipe       vrc_core, own
================================================= ============== ==============
first synthesis                                   325,151        98,571
with tie cells                                    360,547        101,104
with scan flops                                   424,965        121,933
flops                                             4,438          1,435
final estimate (x 1.16)                           492,960        141,442
placed                                            433,919        128,552
================================================= ============== ==============

The final estimate includes about 400 hold cells per partition at the macro
pins.

Since release 1.5 the ties are shared after global placement, at most eight
loads to a tie (``flow/tie_merge.tcl``; *vrc_core design review*, R29 to
R32), and the floorplan counts one tie per eight pins. The partition's
estimate falls to 394,053 um2 with scan and 466,165 um2 on the final layout
(x 1.183), and the release 1.5 run at 2e56504 placed 21,559 cells in the
partition (884 ties outside the spare clusters, against 4,892, and 468,674
um2 of cells) and 7,674 at the top (149,410 um2), 93,910 in the chip against
release 1.4's 109,852 and the estimate of about 80,000 (*Release 1.5 run*,
section *Before and after*).

Spare cells and metal-only changes
==================================

Release 1.3 readies both levels for a change in the metal layers alone:
clusters of spare cells that such a change can wire up, a revision field
that it can set, and a flow stage that applies a written patch to a level's
final database.

Spare clusters
--------------

Each cluster holds 14 cells, 161.5 um2, placed in three rows:

============================ =============== ===============================================
Cells                        Count           Connection
============================ =============== ===============================================
``sg13g2_nand2_1``           2               inputs on the cluster's tie-high net
``sg13g2_nor2_1``            1               inputs on the cluster's tie-low net
``sg13g2_o21ai_1``           1               inputs on the tie-high net, a NOR2 with B1 high
``sg13g2_inv_1``             2               input on the tie-low net
``sg13g2_mux2_1``            1               inputs on the tie-high net
``sg13g2_a21oi_1``           1               inputs on the tie-low net
``sg13g2_buf_4``             1               input on the tie-low net
``sg13g2_dfrbp_1``           1               clock on its domain's clock net, D low,
                                             RESET_B high
``sg13g2_tiehi``             1               drives the cluster's tie-high net
``sg13g2_tielo``             1               drives the cluster's tie-low net
``sg13g2_antennanp``         2               open, for a patch net's antenna
============================ =============== ===============================================

Outputs are open. The gates and the two tie nets are ``dont_touch``, so no
repair resizes, buffers or removes them. The flop is not, since the tree
builder cannot move a ``dont_touch`` sink (ODB-0370). It is the non-scan
reset flop, so it joins no scan chain, and its clock pin joins the clock
port that clocks the register nearest to its cluster's centre before the
tree is built, so that the tree balances it and no register is left
unclocked. The tree stage's legalizations can move a cluster's cells and so
its centre: after the last of them, a flop whose nearest register now has
the other clock moves onto the leaf net of the nearest register of that
clock that drives fewer than eight clock pins (``rejoin_spare_clocks`` in
``flow/spares.tcl``). The scan
check counts the spare flops apart, and the flow reports spares apart from
the function's cells. Spares count in the row utilization.

The mix is the plan's, checked against the cell histogram of the control
logic (``scripts/control_histogram.py``: the BIST, the compositor's and
shading's control registers and their fan-in, the sequencer and the
register port). O21AI is as common there as NOR2, so one NOR2 of the plan
is an O21AI, which with B1 high is a NOR2, for 1.8 um2 more a cluster. In
the synthesis netlists of the release 1.3 runs, counting
every cell of the BIST, the sequencer and the register port and the cones
of the compositor's and shading's control registers:

=============== ======= ===================== =================
Class           Cells   Share of 2,003 gates  Cluster (9 gates)
=============== ======= ===================== =================
NAND2           468     23.4%                 2 (22%)
inverter        296     14.8%                 2 (22%)
NOR2            253     12.6%                 1 (11%)
O21AI           234     11.7%                 1 (11%)
buffer          136     6.8%                  1 (11%)
MUX2            125     6.2%                  1 (11%)
NAND3, NAND4    122     6.1%                  none
AOI21           105     5.2%                  1 (11%)
NOR3, NOR4      93      4.6%                  none
XOR, XNOR       82      4.1%                  none
other AOI, OAI  76      3.8%                  none
flop            585                           1
=============== ======= ===================== =================

The clusters are placed at the start of detailed placement, after global
placement, by query of the placed registers (``flow/spare_sites.py``). A
greedy cover chooses sites on registers until every register lies within
145 um of a site and every control register within 100 um, and each site
then moves towards its farthest register. The 145 um leaves 5 um of the
150 um limit to the legalizer, which then places the clusters with the
rest. The stage fails if any register lies more than 150 um from the centre
of every cluster's cells, and ``make verify-spares`` checks the same on
both final layouts, with ``make verify-spares-refuses`` seen to fail on a
layout with one cluster removed. Distances are straight lines from the
register's centre. In the release 1.9 run at 4071c62:

========= ======== ============== ======= ========== ========= ===================
Level     Clusters Revision ties  Cells   Area (um2) Registers Farthest register
========= ======== ============== ======= ========== ========= ===================
vrc_pipe  27       none           378     4,360.0    4,440     144.1 um
vrc_core  20       8              288     3,287.7    1,280     106.4 um
========= ======== ============== ======= ========== ========= ===================

The partition's clusters take 0.52% of its rows. The top's 20 spare flops
are 18 on ``clk`` and 2 on ``cfg_clk``. *vrc_core integration*, section
*Spare cells*, lists each cluster's place.

Metal revision
--------------

ID bits 7:0 are the metal revision, 01h in release 1.3, from
``vrc_metal_rev`` in the register port: one kit tie cell per bit, its value
the parameter ``REVISION``. The flow keeps the eight cells through the tie
repair, and places a spare tie of the other value beside each
(``spare_rev_0`` to ``spare_rev_7``), next to the register port's read
mux. A metal-only change sets any revision by moving a bit's load to the
spare tie. Simulation of the RTL reads the parameter as constants, and the
bench and the netlists read ID as 5652_4301h.

Metal-only stage
----------------

``flow/metal_eco.tcl`` applies a patch in ``eco/`` (format in
``eco/README.rst``) to a level's final database and writes a new final
database, DEF, GDS and views in ``build/metal/<level>/``. It moves no
cell: it reconnects pins, destroys the wires of the nets whose pins
changed, routes them incrementally over the existing fill and decap, checks
antennas and repairs a violation by a jump to a higher metal near the gate,
or else with the nearest free cluster diode, and refuses a patch that
changes a cell, leaves a net with two drivers or none, or breaks the
fanout limit. The sign-off configurations ``signoff/vrc_pipe_metal.toml``
and ``signoff/vrc_core_metal.toml`` add ``[frozen]`` with the release's
final database as the start, keeping the base layers, pins, ports and
outline.

The stage was tried on release 1.3's final databases. In each level the
trial patch rebuilds one gate of the control logic from a spare of the same
kind in the second-nearest cluster, so the function, the benches and the
equivalence with the release's netlist hold. The replaced gate stays placed
with its output open and its inputs on the nearest cluster's tie-low. The
trial is recorded, not released:

============================== ================================ ================================
Item                           vrc_pipe                         vrc_core
============================== ================================ ================================
gate rebuilt                   ``u_back/u_bist/_0656_``, a      ``u_seq/_0711_``, a NAND2 of
                               NAND2 of the BIST                the sequencer
spare used, distance           ``spare_03_nand2_0``, 140.1 um   ``spare_02_nand2_1``, 138.6 um
gate's inputs moved to         ``spare_25_zero``, 99.7 um       ``spare_15_zero``, 27.5 um
pin edits                      6                                6
cells added, removed, moved    none (sign-off's ``frozen``)     none (sign-off's ``frozen``)
nets rerouted                  5                                5
changed net with most wire     ``u_back/u_bist/phase[4]``,      ``u_seq/ray[3]``, 180.2 um, of
                               270.8 um, of it 102.5 on Metal4  it 140.3 on Metal4
antenna                        no violation, no diode used      no violation, no diode used
router violations              0                                0
slack through the changed nets setup 3.73 ns, hold 0.33 ns      setup 0.95 ns, hold 0.27 ns
stage time on 4 threads        787 s                            146 s
sign-off                       SIGNOFF PASS, 30 checks          SIGNOFF PASS, 31 checks
============================== ================================ ================================

Both patches were drafted with ``flow/metal_patch.tcl`` on the release 1.3
run's final databases (8 threads), and name their cells and nets, so they
hold for a build of the release on 8 threads. The first run's partition
was the same, and its top gave the same top patch. The trial's
sign-off figures are in ``runs/signoff.csv`` as ``vrc_pipe_metal`` and
``vrc_core_metal`` (*Release 1.3 run*).

Verification
============

The self-checking testbench drives the top level and compares each pixel
with the reference model. Its runs are:

=================== ======================================================================
Run                 What it shows
=================== ======================================================================
test=virus          power-virus workload, throughput and activity for power
test=frame          a multi-section frame, pixels and frame cycles against the formula
test=edges          section edges on a ramp volume, against the model
test=flush          last row groups after the last beam, no leftovers in the next section
test=regs           register map, table read-back, refused accesses and starts
test=stream         pix_ready back-pressure, vox_valid gaps mid-section and at the last beam
test=skip           skipped samples, saturation, accumulator start of each section
test=reset_main     rst_n alone in mid-traffic and in each cycle of an access
test=reset_cfg      cfg_rst_n alone in mid-traffic and in each cycle of an access
test=reset_both     both resets at minimum length, random start state, first-cycle access
test=bist           BIST length and the pattern left in every table copy, FRAME_START and
                    BIST_START together, refusals, rst_n after and during BIST, frame after
                    BIST with and without reload
test=meet_access    table write then a read of the same word in every copy, last entries
                    written during BIST, cfg_rst_n during BIST alone and with a read
                    pending, write, read and BIST_START held high through cfg_rst_n
test=meet_start     FRAME_START and BIST_START in the flush and the drain of one and of two
                    sections, CLEAR_ERRORS with a refused and an accepted start,
                    FRAME_START swept across the end of a frame, accepting only the two
                    outcomes allowed and needing both
test=meet_frame_end table write, table read and BIST_START swept across the end of a frame,
                    likewise
test=meet_bist_end  table write, table read, BIST_START and FRAME_START swept across the
                    end of BIST, likewise
=================== ======================================================================

Every run also checks both stream protocols and the register port's
handshake. On each access that starts at least 500 ns after both resets have
ended, it counts the ``cfg_clk`` edges to the rise and the fall of
``cfg_ack`` against *vrc_core interface*. The host side of the bench drives
its signals 1 ns after each ``cfg_clk`` edge, because a host that drives at
the edge itself races the port's input registers in Verilator.

Known mutant survivors
----------------------

Sign-off's mutant draw (``--only coverage,mutants``) catches 30 of 30 mutants
over all modules and 18 of 20 in control logic, with one more over all
modules and two more in control logic proved equivalent. The bench simulates
the SRAMs with the project's own models (``tb/sram_models.sv``). They stop a
run on an access in the cycle before or after an A_BIST_EN edge, and on a
BIST session, not cut by a reset, that reads or writes some word more often
than word 0. The mutants below change nothing that the ports of ``vrc_core``
can show in a fault-free simulation. Two of them are caught by those checks.
The two survivors change only reads whose data nothing uses. Sign-off sets
such a mutant aside when its analysis ends, as it did for an unreset BIST
write enable in the partition's own draw, but at the top's size that
analysis does not finish.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - Why the ports cannot show it
     - Covered by
   * - ``vrc_bist``, pipeline 0: the descending read starts at word 255
       instead of 511 (bit 8 of the constant loaded into ``addr``)
     - That partition skips the descending read of words 256 to 511, which
       still hold ~P(a), and the other three partitions keep BIST_BUSY high
       for the full 2,061 cycles. Only a macro fault that the descending read
       alone finds would show it. The same change in all four partitions
       shortens BIST_BUSY, and test=bist fails on it.
     - caught: the SRAM models' count of accesses per BIST session stops
       test=bist on word 256 of the reflectance map, read once against
       twice for word 0. Also ``make verify-bist``, which times each
       partition's ``bist_busy`` (2,058 cycles)
   * - ``vrc_bist``, pipeline 3: ``guard >= 3'd2`` stuck at 0 in
       ``mem_bist_en``
     - A_BIST_EN rises in the same cycle as BIST_MEN instead of two cycles
       earlier. The kit's macro model switches ports without checking that
       rule, so the march passes on it.
     - caught: the project's SRAM model stops bench run test=bist. Also
       ``make verify-bist``, with the assertion that MEN and BIST_MEN are low
       in the cycle before and after each A_BIST_EN edge
   * - ``vrc_sram_2p``, accumulator R,G of pipeline 2: ``rd_en_q`` has no
       reset
     - A_MEN and A_REN stay high for at most one cycle after ``rst_n``
       asserts. The read goes to a register that nothing uses after the
       reset, and a read does not change the macro.
     - ``make verify-bist``, with the assertion that every macro enable is
       low in the cycle after ``rst_n`` asserts. Only partition 2's
       accumulator ports are enabled when the bench asserts the reset, so the
       same fault in partitions 0, 1 and 3 would not be seen
   * - ``vrc_interp``, pipeline 3: ``flush_7`` taken as 0 in the
       ``slice_rd_en`` term
     - The slice memory is also read on the 2W + ``PIPE_DEPTH`` flush beats
       of each section. A flush beat carries no ray of its own, so nothing
       uses the data of those reads.
     - no check sees it. It costs 93 slice memory reads per section at W =
       32, outside the power-virus window, and is accepted

The partition's own draw (``signoff run signoff/vrc_pipe.toml``) places each
mutant in pipeline 0 of the top's bench. It also runs the partition bench
``tb/vrc_pipe_tb.sv``, which ``signoff/vrc_pipe.toml`` names as an extra bench
and which drives the partition's ports directly, as the top never does. Its
runs are:

=================== ======================================================================
Run                 What it shows
=================== ======================================================================
test=bist           BIST on its own, then a drain of all 512 rays, each of which must
                    return the final march pattern ~P(a) from both accumulators
test=reset          BIST, 200 beams of a first slice, then a 1 ns reset between two clock
                    edges. The rays written before the reset lose ~P(a), and every ray
                    from 200 - (2W + ``PIPE_DEPTH``) - 1 = 106 on must keep it
test=weights        four slices with a different wz in each, rendered twice, without and
                    with 16 idle beats before each slice. Both drains must be equal
test=bist_fault     BIST with bit 2 of word 300 of the reflectance map stuck at 0
                    (``+sram_stuck=u_map:300:2:0``). ``bist_fail`` must read 00100 at the
                    end and 50 cycles later, 00000 just after the next start, 00100 in the
                    descending element, and still 00100 at the end after a ``bist_start``
                    given in that element
=================== ======================================================================

Both sign-off configurations simulate the three SRAM macros with the models in
``tb/sram_models.sv`` instead of the kit's. They keep the kit model's ports,
its BIST port multiplexer and its timing (write, read and write-through at the
clock edge), and add two things:

- An assertion on every port that MEN and BIST_MEN are low on the clock edge
  before and on the edge after each change of BIST_EN, which is the macros'
  rule. A failure stops the run with ``$fatal``. Checking starts at the first
  edge that finds the port idle, so that a random start before reset is not
  judged.
- A stuck bit, set by ``+sram_stuck=PATH:WORD:BIT:VALUE``. PATH is one or more
  whole levels of the macro's instance path (``u_map``, or
  ``u_back.u_shade.u_map.g_512.u_macro``), and every write and read of that
  word then holds the bit at VALUE. Without the plusarg the models never fail.

A reset that cuts BIST also drops BIST_EN right after an access, and the pins
alone cannot tell that from a faulty exit. By default the models therefore
print a note for a falling BIST_EN after an access and go on. The partition
bench never asserts reset while BIST runs, so ``signoff/vrc_pipe.toml`` builds
it with ``SRAM_STRICT_BIST_EN``, which stops the run on that case too. The
top's bench asserts ``rst_n`` during BIST in test=bist and runs without it.

On the rebuild recorded in *Second sign-off pass* the top's bench alone
caught 27 of 30 over all modules and 15 of 20 in control logic, and the kit's
models left four survivors with the partition bench. With the models above,
the draw catches 30 of 30 (100%) and 20 of 20 (100%), from ``signoff run
signoff/vrc_pipe.toml --only bench,coverage,mutants``. The same run with the
kit's models caught 29 of 30 and 17 of 20. Note that sign-off counts an extra
bench only outside a release, so ``--release`` judges the partition on the
top's bench alone, at 90.0% and 80.0% (75.0% with the kit's models), above
both bars.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - What it changes
     - Caught by
   * - ``vrc_sram_2p``, accumulator R,G: ``bist_addr_q[6]`` inverted
     - BIST reaches word a XOR 64 for word a, so the march passes but leaves
       ~P(a XOR 64) in word a. Every section writes each ray in its first
       slice before the drain reads it, so the top cannot show it.
     - test=bist of the partition bench: all 512 rays return the wrong R,G
       word
   * - ``vrc_classify``: ``valid_pipe[1]`` stuck at 1
     - ``class_live`` then follows ``write_pipe`` alone, which has no reset.
       After a reset that spans no clock edge, up to two samples that were in
       flight are written to the accumulators. The top's reset synchroniser
       holds the partition's reset over at least two edges, so the top
       cannot show it.
     - test=reset: rays 114 and 115 written after the reset
   * - ``vrc_bist``: ``phase == IDLE`` inverted in the clearing of
       ``bist_fail``
     - A new BIST keeps the fail bits of the last one, and a BIST_START
       during a run clears them. The fail bits are zero unless a macro
       fails.
     - test=bist_fault: ``bist_fail`` reads 00100 just after the second
       start, and 00000 at the end after the start given during BIST
   * - ``vrc_interp``: ``slice_start_11`` stuck at 1 as the load condition of
       ``weight_z``
     - ``weight_z`` follows ``pending_wz`` in every cycle, so the last nine
       beams of a slice take the next slice's wz when no idle beat separates
       the slices. The top holds WEIGHT_Z for a whole frame, so it cannot
       show it.
     - test=weights: 9 of 512 rays differ
   * - ``vrc_bist``: ``guard < 3'd4`` inverted in ``mem_bist_en``
     - BIST_EN falls right after the last read of the march and rises again
       for the last two cycles of the exit. The last read still lands, and
       no table access is allowed while ``bist_busy`` is high, so only the
       macro's rule of no access in the cycle before or after a BIST_EN edge
       is broken.
     - every run of the partition bench (sign-off names test=reset): the
       models stop the run because BIST_EN fell with BIST_MEN high on the
       edge before. The top's bench sees only the note, as above
   * - ``vrc_composite``: ``live_s8`` never reset
     - After a reset that spans no clock edge, the sample in stage 8 is
       written to the accumulators. The top cannot show it, for the reason
       given for ``valid_pipe[1]``.
     - test=reset: ray 108 written after the reset
   * - ``vrc_bist``: ``write_turn`` stuck at 1 in ``mem_ren``
     - The ascending march element writes ~P(a) without first reading P(a).
       Only a macro fault that this read alone finds would show it.
     - test=bist_fault: the stuck bit reads wrong only as P(300), so BIST
       passes and ``bist_fail`` reads 00000
   * - ``vrc_interp``: ``slice_rd_en`` stuck at 1
     - The slice memory's port A reads in every cycle. Idle and flush reads
       are not used, and BIST ignores the port while BIST_EN is high, so
       only the macro's BIST_EN rule is broken (A_MEN high on both sides of
       each edge).
     - test=bist of the top's bench, and every run of the partition bench:
       the slice memory's model stops the run because BIST_EN rose with
       A_MEN high on both edges
