Metal-only changes
==================

A metal-only change rewires a level's final database without moving, adding or removing a cell, so that only the metal and via masks change. It connects spare cells and their ties, reroutes the nets whose pins changed, and writes a new final database, DEF, GDS and views into a folder of its own under ``build/metal/``. Fill and decap stay where they are, and the new routes run over them.

Each level has one patch here, named ``<level>_trial.patch``. The top's patch rebuilds a gate of release 1.6's netlist and runs at that release's commit (7256166). Release 1.7 synthesizes the top again, which renumbers the gates of its modules, so on release 1.7's top the stage stops at the patch's first ``expect``. The partition's patch runs on both releases, whose partition inputs are the same. You run a patch with::

    make metal-trial-pipe
    make metal-trial-core

and sign it off with ``signoff run signoff/vrc_pipe_metal.toml`` or ``signoff/vrc_core_metal.toml``, and at the 125 MHz grade with ``signoff/vrc_pipe_metal_125.toml`` or ``signoff/vrc_core_metal_125.toml``. Those configurations hold the level's own limits, modes, budgets and benches, and add a ``[frozen]`` table with the release's final database as the start, which keeps the base layers, pins, ports and outline. The top's change is made on the release's partition views, and each top configuration counts the release's partition run of its own grade, so sign the partition off at a grade before the top.

Patch format
------------

A patch is a text file of one edit per line, applied in order. A ``#`` starts a comment.

=============================  ======================================================================
Line                           Effect
=============================  ======================================================================
``expect INST MASTER``         Stops the stage unless the start database holds INST of that master.
``connect INST/PIN NET``       Takes the pin off its net, if any, and puts it on NET.
``disconnect INST/PIN``        Leaves an output pin open. An input is refused.
``net NET COUNT``              Stops the stage unless NET holds COUNT cell pins after the edits.
=============================  ======================================================================

The stage refuses a patch that leaves a net with two drivers, a net with loads and no driver, a net over the fanout limit (tie nets aside), or an input of a patched cell open, and any patch whose edits change a cell.

Rebuilding a gate
-----------------

To move a gate's function to a spare, put the spare's inputs on the gate's input nets, open the gate's output, and put the spare's output on the gate's output net. The replaced gate stays placed, because the base layers are frozen. Its inputs move to the tie-low net of the cluster nearest to it, so every input net keeps its number of loads, and the gate stops switching. Left on their nets, the gate's inputs would add one load to each, and a net whose driver is already at the kit's fanout limit of 8 would then fail sign-off's electrical check. The stage refuses such a patch.

``flow/metal_patch.tcl`` drafts such a patch. With ``GATE`` set it lists the free spares of the gate's master by distance, and with ``SPARE`` set as well it writes the patch to ``METAL_PATCH``, with the context lines that the stage checks::

    DESIGN=vrc_pipe BUILD_DIR=build/metal/vrc_pipe METAL_START=build/vrc_pipe/final.odb \
      GATE=<gate> openroad -exit -no_splash flow/metal_patch.tcl

Antennas
--------

A patch net can be long, and the rows cannot take a new diode. After the detailed route, the stage checks antennas and repairs a violation first with a jump to a higher metal near the gate (``repair_antennas -jumper_only``), so that the higher metal reaches the gate last. Where that is not enough, it connects the nearest free cluster diode (``spare_<NN>_diode_0`` or ``_1``) to the net and routes it again. A violation on a net that the patch did not change stops the stage.
