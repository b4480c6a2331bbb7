Placement gate on bad inputs
============================

The partition's run through global placement is the flow's own CI gate. It
must stop on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro and an unconnected supply. ``scripts/flow_gate_cases.sh`` (``make
gate-cases``) builds one bad input for each under
``build/vrc_pipe/gate_cases`` and runs the stage that must refuse it. Every
case was refused with its own message:

================= ========================================== ================ ===================================================================
Case              Bad input                                  Stage            Message
================= ========================================== ================ ===================================================================
unmatched         ``set_false_path -to`` a missing register  floorplan        ``FAIL: constraints ... match nothing: STA-0349 instance ... not found``
unconstrained     drain outputs without an output delay      floorplan        ``FAIL: check_setup reports 130 constraint gaps``
illegal_macro     slice memory moved onto an accumulator     global placement ``FAIL: 2 macro placement errors``
open_supply       slice memory's ``VDDARRAY!`` disconnected  global placement ``FAIL: 1 supply pins unconnected``
open_grid         vias under the slice memory removed        global placement ``FAIL: power grid VDD: PSM-0069``
================= ========================================== ================ ===================================================================

The script ends with ``5 passed, 0 failed`` and takes about 6 s.

Floorplan check on a bad input
------------------------------

``scripts/check_floorplan.tcl`` was run on ``2_floorplan.odb``, which has no
placed cells, no scan flops and no chains. It exits with status 1:

.. code-block:: text

   check: placed FAIL (20792 cells, 15897 not placed)
   check: utilization FAIL (cells 360547 um2 over rows 890420 um2 = 40.5%, 47.0% projected ...)
   check: keepout FAIL (halo 20.0 um, 40.0 um on pin edges: 20546 cells and 0 rows inside)
   check: scan_replaced FAIL (0 scan flops, 4438 plain flops)
   check: scan_chains FAIL (chain 0 breaks after 0 flops, ...)
   check: 5 checks failed

A missing database gives ``FAIL: missing input build/vrc_pipe/missing.odb`` and
status 1, as does a missing settings file or environment variable.

Not covered
-----------

The gate reads the functional-mode constraints only. The shift and BIST modes
are held to ``check_setup`` by sign-off, not by this flow.
