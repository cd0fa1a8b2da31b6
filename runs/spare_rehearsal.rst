Spare-cell rehearsal on release 1.1's base
==========================================

Run rehearsal-1.2 maps a one-gate change onto the spare cells of release
1.1's final database, on top of release 1.2's metal change, and signs the
result off in a scratch folder. It is not released. The change inverts the
polarity of ``rx_ctl`` at the receive capture, so that a control word is
marked with ``rx_ctl`` low, as it would be for a link partner that drives
the opposite sense. In the netlist one ``sg13g2_inv_1`` is placed in the
pin's input path, between the second and third of its four hold delay
cells (``hold27050`` and ``hold26793``). The load pin ``hold26793/A`` at
(554.04, 357.06) um lies near the edge of the reach that the spare
clusters give (Luapula-FDBAQ plan, Spare cells), so the change tries the
spare flow at close to its 150 um limit, as RC-4 of the review asks
(Design review, Review of the release 1.2 plan).

The nearest free inverter, ``spare_9_inv_0`` at 135.9 um, was passed over,
because its output pin lies under a Metal2 wire of ``net14602`` that runs
the height of the cell and is held. ``spare_0_inv_0`` at 139.6 um was
taken. The scratch RTL is ``eco/rehearsal/one_gate.patch``, applied after
``eco/revision_0x11.patch``. It changes ``rtl/rx_capture.sv``, the
receive-word table and paragraph of the interface specification and the
bench's ``send_word`` task. The netlist change is given to
``flow/eco_metal.py`` as ``eco/rehearsal/one_gate.json``.

Procedure
---------

The runs were made with the metal change scripts as committed in 9d1c249
(``flow/eco_metal.py``, ``flow/eco_wires.py``) and ``flow/eco_spare.py``,
on 4 threads, with OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8 and
signoff 1.6d. Release 1.1's results (run clean-1.1) were in
``build/flow/results/ihp-sg13g2/fdbaq_chip/base``.

#. ``python3 scripts/eco_copy.py --patch eco/rehearsal/one_gate.patch
   --out build/rehearsal`` copies the sources to ``build/rehearsal/src``,
   applies every ``eco/*.patch`` and then the named patch, and writes
   ``build/rehearsal/design.json``.
#. The scratch RTL is synthesised as ``make eco-synth`` does it, in a flow
   variant of its own: the flow's ``synth`` target with
   ``FLOW_VARIANT=rehearsal`` and ``VERILOG_FILES`` set to
   ``build/rehearsal/src/rtl/*.sv``, and its ``1_2_yosys.v`` copied to
   ``build/rehearsal/synth``.
#. ``build/rehearsal/results`` is made as ``make eco-metal`` makes
   ``build/eco/results``, and ``flow/eco_metal.py`` is run with release
   1.2's ``--revision`` and ``--jumper`` options and ``--spare-change
   eco/rehearsal/one_gate.json``.
#. The GDS step applies the delta to release 1.1's GDS. ``flow/eco_gds.py``
   stopped on the router's patches (below), so the run used a copy of it
   that takes patches as boxes. That handling is now in
   ``flow/eco_gds.py``; on release 1.2's delta, which holds no patch, it
   gives release 1.2's GDS byte for byte.
#. ``signoff run eco/rehearsal/fdbaq_chip_rehearsal.toml --only
   frozen,equiv,rtl,lvs,drc,antenna,slack,electrical --out
   build/rehearsal/signoff -j 4``.
#. ``python3 scripts/antenna_layers.py build/rehearsal/results/6_final.gds
   fdbaq_chip build/rehearsal/antenna_layers --threads 4``.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Step
     - Result
     - Time
   * - copy and patches
     - both patches applied without fuzz
     - under 1 s
   * - synthesis
     - exit 0
     - 24 s
   * - metal change
     - ``metal change: done``, 6 nets re-routed
     - 95 s
   * - GDS step, ``flow/eco_gds.py``
     - ``metal change GDS: FAIL 3 shapes of a kind that is not handled``
     - 2 s
   * - GDS step, copy that takes patches
     - ``metal change GDS: done``, 28 shapes out and 54 in
     - 73 s
   * - sign-off
     - SIGNOFF PARTIAL, 8 of 8 checks passed
     - 23 min 37 s
   * - antenna per layer
     - 0 markers, PASS
     - 23 min 10 s

The spare change
----------------

``flow/eco_spare.py`` takes the free spares of the named type, in order of
distance from the middle of the load pins. A spare is free when its output
drives nothing and every input is on a tie of its own cluster. A spare is
passed over when one of its pins has no Metal2 track over it where a Via1
landing keeps its spacing to every other net. The inputs are then cut from
their ties and joined to the named nets, and the loads move to a new net
on the spare's output. Each tie keeps its wire but for the branch to the
cut input, which is taken off piece by piece until every remaining pin is
still joined. The router's patches stay with the pieces that they touch.

The input and output nets are routed from scratch in a session of their
own. There the database is read as DEF, every other signal and clock net
is made special with its wire's shapes as special wires, and the stock
global and detailed routers route the two nets on Metal2 to Metal4. Their
wires are written back through the wire editor, so that the delta for the
GDS step holds exactly the shapes taken out and put in. Afterwards every
other net's wire is compared with its state before the change.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Net
     - Change
     - Wire after the change
   * - ``net27049``
     - ``hold27050/X`` to ``spare_0_inv_0/A``, routed anew
     - Metal2 93.7 um, Metal3 89.8 um, 4 vias
   * - ``eco_rx_ctl_inverted``
     - new, ``spare_0_inv_0/Y`` to ``hold26793/A``
     - Metal2 93.7 um, Metal3 102.2 um, 4 vias
   * - ``spare_0_high``
     - branch to ``spare_0_inv_0/A`` taken off
     - 4 of 33 pieces removed: one Metal3 segment, a Via1 and Via2 stack
       and one Metal2 patch

The scratch route held 48,205 nets, left no violation and took 38 s of
the metal change's 95 s. No other net's wire changed (48,265 nets
compared). With release 1.2's revision bit and two jumper nets, sign-off
counted 6 nets re-routed and no cell added, removed, moved or resized.

No jumper was needed. The script's own per-layer antenna figures, with a
driver counted only from the layer that joins it, were a cumulative metal
ratio of 67.7 for ``spare_0_inv_0/A`` (gate area 0.2418 um2, from the
route's Metal2 on the spare's side, before ``hold27050`` joins at Metal3) and 5.2 for ``hold26793/A``
(0.1092 um2). New wires are held to 180, 90% of the kit's ratio of 200.

Results
-------

Sign-off printed::

    PASS  antenna      1 of 1 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  electrical   28 of 28 items passed, 124 s
    PASS  slack        60 of 60 items passed, 125 s
    PASS  frozen       9 of 9 items passed, 127 s
    PASS  rtl          6 of 6 items passed, 989 s
    PASS  drc          3 of 3 items passed, 1043 s
    PASS  lvs          24 of 24 items passed, 1412 s
    figures: period_ns=8.333 setup_slack_ns=0.7112 hold_slack_ns=0.049667
    SIGNOFF PARTIAL fdbaq_chip_rehearsal (not signed off): 8 passed; not run: lock, design, ...

The worst setup and hold slack equal release 1.1's (+0.711 ns at slow and
+0.050 ns at fast). The changed path, from ``rx_ctl`` to
``u_core.u_rx.fifo_wr_data[32]``, has +2.370 ns of setup slack at slow and
+4.085 ns at fast, and is now the fifth worst ``rx_clk`` setup endpoint at
slow. In release 1.1 it was not among the five, whose fifth was at
+2.376 ns. It is not among the five worst ``rx_clk`` hold endpoints at any
corner, which at fast start at +0.146 ns. The per-layer antenna run found
0 markers, so release 1.2's two jumpers and the new wires leave no gate
over the kit's ratio.

The metal change was run a second time into ``build/rehearsal/confirm``
with the final ``flow/eco_spare.py``. Its delta and GDS were identical to
those of the signed-off run.

Checks seen to fail
-------------------

Each check of ``flow/eco_spare.py`` below was run on a bad input with
``build/rehearsal/checks/harness.py``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bad input
     - Output
   * - pin check switched off, so the blocked ``spare_9_inv_0`` is taken
     - ``the scratch route left 2 violations`` (two shorts with
       ``net14602`` on Metal2 at the output pin)
   * - inverter output disconnected from ``eco_rx_ctl_inverted``
     - ``cumulative metal ratio 193.0 (last at Metal3) ... held to 180``
   * - one Metal3 segment of ``net27049`` taken out
     - ``net net27049 is open: its pins lie in 2 pieces``
   * - another net's wire altered while the new wires are written
     - ``1 other nets changed their wires, first ['net27091']``
   * - a held special wire removed during the detailed route
     - ``the scratch route changed the held nets' special wires (1031892
       shapes before, 1031891 after)``

The pin check itself failed on the real input (``spare_9_inv_0``, above).
The refusal of a changed net with wires on Via4 or above, and the check
that a pruned tie keeps its pins joined, were not seen to fail.

Not checked
-----------

The other sign-off checks were not run, among them the bench and
gate-level simulation of the scratch copy, crossings, routing,
parasitics, the goals and the rebuilt views. Neither the floorplan and
scan check nor the scan shift simulation was run. The floorplan check's
``spare_inputs`` item would report ``spare_0_inv_0/A`` as untied, as it
will after any use of a spare. The reference model and case files keep
``rx_ctl``'s released sense, so the scratch copy's bench runs were not
expected to pass. The GDS was made with a copy of ``flow/eco_gds.py`` that
removes and inserts the router's patches as boxes with the net's name,
which is how the flow streams them. ``flow/eco_gds.py`` itself refuses
them, and a spare change is likely to meet them, since the tie branches of
these clusters carry one at each Via2 landing.
