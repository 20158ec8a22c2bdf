Integration notes
=================

The engine is delivered as one flat hard block, ``gldpc_engine``, with its
GDS, LEF, Liberty views at SS and FF, netlist, SPEF and SDC. This page gives
what you need to place it in the modem and to time and power it from the top.

Placement and pins
------------------

The outline is a 1.25:1 rectangle. The LLR input and ``llr_ready`` are on the
west edge, to abut the demapper. The decoded output and status are on the east
edge below the keep-out, towards the deframer. Clock, reset and the test ports
are on the south edge. Signals use M1 to M7 inside the block and pins sit on
M4 and M5, so you can route over the block on M8 and M9 only with power.

The 30 x 30 um corner at the northeast is kept free for the chip's process and
thermal monitor. In the block's frame it spans x = 148.632 to 178.632 um and
y = 113.100 to 143.100 um. The block puts no cell and no M1 to M4 shape there.

The LEF leaves this corner open on M1 to M4 and keeps the block's obstructions
over it on M5 to M9, where the block's power grid crosses the corner. You can
therefore place the monitor in the corner and route to it on M1 to M4. Its
supplies must come from the chip's grid, because the block's cell rails stop
short of the keep-out. Note that the LEF's outline and its obstructions on the
threshold-voltage implant layers still cover the corner, so the monitor is
placed as a fixed instance over the block.

Clock and reset
---------------

``clk`` is the only clock. The block's Liberty views give the clock latency to
its registers as the ``clk`` pin's minimum and maximum clock tree paths, so
balance the top's tree to that insertion delay. In the views of release 1.4's
base, built by full run 14, and in the clock report on that run's final
database (extracted parasitics, no driver on ``clk``):

.. list-table::
   :header-rows: 1

   * - corner
     - clock tree path in the view, min to max
     - clock report, registers' insertion: min, mean, max
   * - SS
     - 325.7 to 422.2 ps
     - 373.3, 410.0, 451.2 ps
   * - FF
     - 192.3 to 251.9 ps
     - 223.4, 237.4, 272.0 ps

The view gives the largest of rise and fall. Before release 1.4 the SS views
held no wire parasitics, and gave 249.5 to 349.1 ps for the same base; do not
balance to the SS views of releases 1.0 to 1.3. The SRAM clock pins hang on
the register tree and arrive within a few ps of the registers' mean (SS
400.5 ps, FF 233.0 ps). These figures move with each build, so take them from
the views of the release that you integrate.

``rst_n`` is asynchronous at the pin and is synchronized inside with two
flops, so no timing to ``clk`` is required on it beyond its bounded delay.
Hold ``rst_n`` low for at least 4 clock cycles. The value of each output in
reset, and what reset drops, are given in the interface document, section
Reset.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - load assumed
   * - ``llr_valid``, ``llr_data``, ``llr_sof``, ``llr_cfg`` in
     - 355 ps
     - driven by ``BUFx2``
   * - ``llr_ready`` out
     - 355 ps
     - 3 fF
   * - ``dec_*``, ``stat_*`` out
     - 445 ps
     - 6 fF
   * - ``scan_*`` in shift
     - 2.0 ns in and out
     - 6 fF

Budgets count from the mean clock arrival at the block's registers.

Outputs while not valid
-----------------------

From release 1.1 on, ``dec_data``, ``dec_sof`` and ``dec_eof`` are 0 whenever
``dec_valid`` is 0, and ``stat_word`` is 0 whenever ``stat_valid`` is 0, so you
can merge the outputs of a carrier's two engines with an OR gate as long as
their valids are never 1 in the same cycle. Each port bit is its register ANDed
with the valid as it leaves the reset gating, ahead of the port buffer.

The valids fall as soon as ``rst_n`` falls, without a clock edge, and the gated
ports fall with them. The timing views carry no arc from ``rst_n`` to any
output, only its check against ``clk``, so this fall is not in the views and
must be taken from this page. Between the fall of ``rst_n`` and the outputs
the block adds the reset gate, the valid's buffer and the port gate, and the
ports are 0 throughout reset.

The gate adds one stage to every gated port, and the valid's buffer a second,
so the arcs from ``clk`` move as below: the largest of rise and fall at
5.76 fF, from the views of release 1.4 built by full run 14, where the base
has release 1.0's ungated outputs and ECO 1 the gates (ECO 2 moves them by
under 1 ps). The arcs include the clock tree path above. They rest on the
SRAMs' typical views for the clock tree's load and are estimates in that
respect.

.. list-table::
   :header-rows: 1

   * - ports
     - base at SS
     - ECO 1 at SS
     - base at FF
     - ECO 1 at FF
   * - ``dec_data``
     - 446.9 to 507.6 ps
     - 631.6 to 636.2 ps
     - 261.6 to 286.3 ps
     - 382.4 to 387.6 ps
   * - ``dec_sof``, ``dec_eof``
     - 447.4 to 476.9 ps
     - 621.5 to 622.7 ps
     - 260.7 to 275.7 ps
     - 371.4 to 372.7 ps
   * - ``stat_word``
     - 440.9 to 484.2 ps
     - 627.3 to 656.7 ps
     - 257.3 to 277.8 ps
     - 374.8 to 403.9 ps
   * - ``dec_valid``, ``stat_valid``
     - 557.1 to 557.3 ps
     - 564.0 ps
     - 337.5 to 337.6 ps
     - 342.1 ps
   * - ``llr_ready``
     - 597.0 ps
     - 597.0 ps
     - 352.2 ps
     - 352.2 ps

The SS views of releases 1.0 to 1.3 were written without wire parasitics
(the FF views had them), so their SS arcs are 76 to 194 ps below these, their
SS clock tree path about 75 ps below, and each SS input pin gives only its
bare pin load (``llr_valid`` 0.52 fF against 16.33 fF). Time the block at SS
with release 1.4's views only. ``make lib-spef-check`` holds each view's input
capacitances to the extracted parasitics.

Power and IR drop
-----------------

The supply pins ``VDD`` and ``VSS`` are on M9. The block's static IR drop is
analysed with the chip's bumps modelled as 16 um square pads, 50 um apart for
each rail, each feeding the M9 strap points under it. The drop limit is 3% for
each rail and includes the macros at 3 mW for each 256x128 SRAM and 1.5 mW for
each 128x64 register file. If your bump map differs, the drop figure does not
carry over, and the analysis must be run again with your pads.

Test
----

Full scan uses 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the
south edge, shifted with ``test_mode = 1`` and ``scan_en = 1`` at up to
200 MHz. The scan flops have only an inverting output, so each chain inverts
once per flop. Hold ``test_mode`` and ``scan_en`` at 0 in functional use.

Chains 0 to 13 hold 548 flops and chains 14 and 15 hold 547, 8,766 in all,
the cloned registers included; only the reset synchronizer's two flops are off
the chains. The flow writes the order of each chain, from ``scan_in`` to
``scan_out``, to ``scan_chains.txt`` in its results, and your pattern tool
needs that file. The chains are stitched after the clock tree in clock-leaf
order, so their order changes with every run.

To shift, set ``test_mode = 1`` and then ``scan_en = 1``, and keep both for the
whole shift. ``scan_en`` reaches every scan flop through a balanced buffer tree
and is timed at one functional period, so a capture cycle may follow the last
shift edge at full speed.

Spare cells
-----------

From release 1.2 the base holds 56 groups of spare cells, so that a logic fix
can be made in metal and via layers only. A group stands on each point of a
20 um grid over the standard-cell area, on the axis of each SRAM channel, and
beside the macros and the keep-out where a grid point fell on them, so every
cell lies within 25 um (x plus y) of a group. The flow's report
``3_3_spares.rpt`` lists each group's point and the rule that placed it, and
``make spare-check`` prints the groups as placed in a final database.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - pins
   * - ``spare_<group>_inv0``, ``_inv1``
     - ``INVx2_ASAP7_75t_L``
     - ``A`` to ``Y``
   * - ``spare_<group>_nand0``, ``_nand1``
     - ``NAND2x1_ASAP7_75t_L``
     - ``A``, ``B`` to ``Y``
   * - ``spare_<group>_nor0``, ``_nor1``
     - ``NOR2x1_ASAP7_75t_L``
     - ``A``, ``B`` to ``Y``
   * - ``spare_<group>_aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - ``A1``, ``A2``, ``B1``, ``B2`` to ``Y``
   * - ``spare_<group>_oai22``
     - ``OAI22x1_ASAP7_75t_L``
     - ``A1``, ``A2``, ``B1``, ``B2`` to ``Y``
   * - ``spare_<group>_xor``
     - ``XOR2x1_ASAP7_75t_L``
     - ``A``, ``B`` to ``Y``
   * - ``spare_<group>_buf``
     - ``BUFx2_ASAP7_75t_L``
     - ``A`` to ``Y``
   * - ``spare_<group>_dff0``, ``_dff1``
     - ``SDFHx1_ASAP7_75t_L``
     - ``D``, ``SI``, ``SE``, ``CLK`` to ``QN`` (inverted)
   * - ``spare_<group>_tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - ``L``, on net ``spare_<group>_lo``

Every input of a group is on the group's tie net ``spare_<group>_lo`` and every
output is open. The gates, the buffer, the tie cell and the tie nets are
dont_touch in the final database, so release the dont_touch of what you
connect. The flops are not dont_touch, so that the tree builder is not stopped
by them, and no repair changes them because no path reaches them.

To use a gate, take its inputs off the tie net and join them to their new
nets, and join its output to its loads. Leave the tie cell in place as long
as any input of its group is still tied. Cut the tie net's wire between the
pin and the rest of the net, so that the tie net keeps no dangling stub.

Release 1.3's ECO 2 is the first change made this way. It connects eight
gates of groups ``g51`` and ``g46`` (an ``AOI22``, an ``OAI22`` and both
inverters of each), 6 and 14 um from the four flops that it changes, and
moves each flop's ``D`` onto an inverter's output. In practice the recipe
needed the following:

* No spare gives a non-inverting AND-OR and no input can be tied high, so
  ``D or (F and Q)`` takes two cells: ``AOI22`` with ``B1`` and ``B2`` on the
  same net, or ``OAI22`` with ``D`` on ``A1`` and ``B1``, then an inverter.
  A group holds one of each, so four such functions need two groups.
* The scan flops have only ``QN``. The flop's true output is already a net
  in the netlist, driven by an inverter on ``QN``, so take ``Q`` from there
  instead of spending a spare inverter.
* Release dont_touch on each spare that you reconnect and on its group's tie
  net, and set it again after, so that the final database keeps dont_touch
  on every spare and tie net.
* Take up the wires of every net whose pins change, the tie nets included,
  and route them with an incremental global route and a detailed route over
  the whole die. Run no antenna repair and no timing repair, because a diode
  or a buffer would add a cell. A path that misses is mended by choosing
  other spares or a spare buffer.
* List the used spares in a file and give it to ``make spare-check`` as
  ``SPARE_USED``. The check then holds those spares as connected and fails
  on a connected spare that the file does not name.

Spare flops, their clock leaf and the scan splice below have not yet been
used by an ECO, so that part of the recipe is untried.

A flop that you use needs three more connections, because it starts with every
pin tied low:

* ``CLK`` to the nearest leaf net of the clock tree (the nets named
  ``clknet_*_leaf_*``). Choose a leaf whose flops are timed with the new
  flop's launch and capture partners, and check setup and hold against
  them, because the leaves' arrivals differ by up to the tree's skew.
* ``SI`` and ``QN`` into the nearest chain, between two flops that follow each
  other in ``scan_chains.txt``: the earlier flop's ``QN`` to the spare's
  ``SI``, and the spare's ``QN`` to the later flop's ``SI``. The chain grows by
  one flop and inverts once more.
* ``SE`` to the ``scan_en`` branch that feeds those two flops.

The ECO's record must state for each spare that it uses the cell, the nets that
each pin joins, the clock leaf, the chain with the new order and length, and
the new setup and hold slacks at the flop in both modes. Its sign-off
configuration keeps the base layers (``[frozen]`` with ``keep`` holding
``base_layers``) with no cell added, moved or removed, and the scan shift and
shift-mode checks must run with the new chain file.

Configuration
-------------

The block takes its decoding parameters (the iteration count and the α and β
factors of each half-iteration) in
three-beat configuration packets on the LLR input, with no side port. The
interface document, section Configuration packets, gives the format and what
the block does with a malformed packet.

Views and estimates
-------------------

``make views`` builds the block to GDS and writes, into ``build/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``gldpc_engine.gds``
   * - abstract
     - ``gldpc_engine.lef``
   * - timing at SS and FF
     - ``gldpc_engine_ss.lib``, ``gldpc_engine_ff.lib``
   * - netlist
     - ``gldpc_engine.v``
   * - parasitics
     - ``gldpc_engine.spef``
   * - constraints of each mode
     - ``gldpc_engine_func.sdc``, ``gldpc_engine_shift.sdc``

Each Liberty view is written in a tool session with only its own corner
loaded, from the functional constraints without input drivers, so the arcs
hold neither the other corner's delays nor the driver's.

The SRAMs have timing views at the typical corner only. No arc of the block's
Liberty views passes through an SRAM, since no path runs from an input port
through an SRAM or from an SRAM to an output port (checked on the routed
database of run 04). The SRAM clock pins load the clock tree with the
capacitance of their typical views, so the arcs from ``clk`` are estimates in
that respect, and every internal path through an SRAM is an estimate under a
10% derate. The power and IR-drop figures rest on the SRAMs' stated powers and
are estimates as well.

Each view names its generator in its header. The LEF and both Liberty files
under ``views/`` are release 1.4's base, those under ``views/eco1/`` ECO 1 on
that base, and those under ``views/eco2/`` ECO 2 on ECO 1, all from full run
14's build, a clean build of the release 1.3 databases. Release 1.4 changes
only the SS Liberty views, which now carry the extracted parasitics; the FF
views and the LEFs are byte-equal to release 1.3's. Sign-off's ``rebuilt``
check holds each configuration's views equal to a fresh build, and ``make
lib-spef-check`` holds their input capacitances to the extracted SPEF at each
corner, within 0.01 fF or 0.5%.

ECO 1's LEF equals the base's, since the ECO changes no pin, outline or
obstruction. ECO 2's LEF equals ECO 1's, and its views differ from ECO 1's by
at most 0.55 ps in 56 values at SS and 0.23 ps in 60 values at FF (the
``llr_ready`` arcs the most), from the 19 rerouted nets.

Release 1.0 is commit 1dcc4e9 and release 1.1 commit f6be83c, each with its
own views, and both still build from their commits. Release 1.2 has release
1.1's function on a base with spare cells (see Release 1.2 in the README for
the commit and the runs). Integrate the views of the release that you take;
the port budgets and the scan chain lengths are the same in all of them, and
the clock arrival above moves with each build.
