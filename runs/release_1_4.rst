Release 1.4 run
===============

Release 1.4 builds the same design against an 8.0 ns main clock and signs
the one layout off twice, at the specification's 120 MHz and at a 125 MHz
speed grade (*vrc_core volume ray-casting core*, sections *Clocks, resets
and modes* and *Frame register read and pixel port*). The RTL, the register
map, the floorplan, the grid, the spares, the decap and the revision field
are those of release 1.3, and the locked bench passes at both periods.

The changes to the flow and the constraints:

- The period of ``clk`` is one variable of the constraints
  (``VRC_CLK_PERIOD``, 8.333 ns unless set). The flow sets 8.0 ns from
  synthesis on, and each grade's sign-off configuration sets its own.
- The tree stage clocks the frame register read's capture registers no
  earlier than its launch registers.
- The top's clk port margins for the partition views follow their cause:
  output setup 0.30 ns, input hold 0.30 ns at the slow and typical corners
  and 0.13 ns at the fast one, none on input setup and output hold.
- The top's hold repairs after the tree do without
  ``sg13g2_dlygate4sd3_1``.
- Make rebuilds a stage on the content of its committed inputs, not their
  dates.

Trials
------

Before the release run, the partition and the top were built at 8.0 ns on 4
to 8 threads beside each other, the top on release 1.3's partition views.
The partition needed no change. Its trial (7ab44b3, 8 threads) read +0.207 ns
after the tree, +0.217 ns at the repaired global route and +0.494 ns routed
before the ECO, where the ECO added 56 hold cells. Its final DEF is
identical to the release run's.

The top's trials stopped where the table of *Frame register read and pixel
port* shows. Setup WNS in ns at the slow corner in func mode, from the
flow's stage reports, with the frame register read's worst path and the
slow-corner clock arrivals at its launch (``u_cfg_port/access_addr``) and
capture (``u_cfg_port/return_data_q``) registers from ``make
frame-read-core``:

============================== ============ ============ ============ ==================== ====================
Top at 8.0 ns, release 1.3's   Stage        Worst path   Frame        Launch clock (ns)    Capture clock (ns)
partition views                                          register
                                                         read
============================== ============ ============ ============ ==================== ====================
release 1.3's flow             tree         +0.018       +0.233       3.220 to 3.525       2.967 to 2.988
                               global route +0.160       +0.160       3.293 to 3.415       3.081 to 3.123
                               routed       +0.091       +0.091       3.162 to 3.308       2.994 to 3.038
all of release 1.4's changes   tree         +0.205       +0.205       3.220 to 3.525       3.498 to 3.543
                               global route +0.271       +0.546       3.276 to 3.373       3.635 to 3.699
                               routed       +0.390       +0.492       3.159 to 3.311       3.481 to 3.559
============================== ============ ============ ============ ==================== ====================

The global route rows are after its repair and the routed rows before the
ECO. Without the tree's balance the capture registers were clocked up to
0.54 ns before the launch registers, and the frame register read was the
top's worst path routed, +0.091 ns against the 0.3 ns asked before the ECO.
With it the worst routed path is the pixel port (``pix_ready`` into
``u_pix_collect/pix_data``), and the ECO of that trial found nothing to
repair.

The three trials between these two runs stopped at global route. With the
capture clock balanced alone, the pixel port read -0.010 ns there, through
three ``sg13g2_dlygate4sd3_1`` cells on ``pix_ready`` (0.66, 0.61 and
0.65 ns at the slow corner). Two were for hold from the pixel FIFO into
``pix_data``, whose registers sit at the pins, where ``pix_data[25]`` was
clocked 0.61 ns after the FIFO register that feeds it, and one for the
port's input hold. With the margins by
side, the pixel port read +0.004 ns, and with the fast corner's 0.13 ns
input hold in the flow -0.009 ns. In that run the tree put no delay cell on
``pix_ready``, but the hold repair at global route put one in for 4
endpoints that missed its 0.06 ns margin by at most 0.04 ns, after the
setup repair had brought the path to +0.545 ns. Without that cell in the
residual repairs, the repaired global route read +0.271 ns.
