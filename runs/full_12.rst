Full run 12: release 1.2, the base with spare cells and ECO 1, from a clean checkout
====================================================================================

Run 12 is one ``make signoff NUM_CORES=8`` from a clean checkout of commit
bd6549c into an empty build folder, started at 13:50 UTC. The commit holds
the spare step, ``make spare-check`` and the scan and clock checks that leave
the spare flops out, with release 1.0's and 1.1's views still committed. The
run is the build that release 1.2's views come from, so its own ``rebuilt``
checks compare the new build with the old views and were expected to fail.

Base: placement to route
------------------------

.. code-block:: text

   spares: groups: 56 (channel 8, grid 37, moved 9, edge 2), cells: 728, area: 99.6 um2
   [INFO FLW-0906] scan: 8766 flops stitched into 16 chains
   [INFO FLW-0918] scan: 8766 flops stitched again into 16 chains by clock leaf, 947 of 8750 links between leaves, 0 buffers removed

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - release 1.0 (run 10)
     - trial 12
     - run 12
   * - setup slack at detailed placement, ideal clock
     - 68.95 ps
     - 68.92 ps
     - 68.91 ps
   * - setup slack at global route
     - 30.49 ps
     - 30.56 ps
     - 30.28 ps
   * - global-route overflow
     - 0
     - 0
     - 0
   * - wire length at global route
     - 525,161 um
     - 527,906 um
     - 525,311 um
   * - detailed route, 8 threads
     - 59 min, 0 violations
     - not run
     - 63 min 45 s, 0 violations
   * - routed, before the ECO stage (flow SDC, extracted)
     - setup +12.5 ps, hold +4.8 ps
     - not run
     - setup −5.8 ps, hold −0.5 ps

``full_12_place.png`` shows the placed groups (black) over the floorplan. The
groups that stand at the end of a row's free span now keep their cells inside
it (runs/place_12.rst).

The ECO stage's repair
----------------------

Release 1.0's routed database met timing, so its ECO stage kept the route
stage's wires. Run 12's did not, and the stage's repair path ran for the first
time in a full run:

.. code-block:: text

   routed: setup WNS -5.8 ps TNS -5.8 ps, hold WNS -0.5 ps TNS -0.5 ps
   extracted: 0 slew, 0 capacitance, 0 fanout violations
   3 new or resized cells, 9 nets on them, 0 other nets with moved guides, 9 nets taken up, 42 nets without wires before the detailed route
   detailed route: 1799 s, 0 antenna rounds, 0 markers left
   after the ECO: setup WNS 8.8 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps

One VT swap mended the setup miss at
``u_lane0/u_solver_high/solve_look_x_mag[0]``, and two hold buffers the two
hold misses (``u_lane0/u_bank/gen_row[9].u_row/bank_mag[83]`` at SI, and an
SRAM chip-enable pin). The detailed route of the patch visited the whole die
in 30 minutes.

Base sign-off
-------------

.. code-block:: text

   SIGNOFF FAIL gldpc_engine (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   fail views/gldpc_engine_ss.lib: 357 entries differ from build/views/gldpc_engine_ss.lib: gldpc_engine/clk/timing/cell_rise/values (295.25137 against 299.75641), ...
   fail views/gldpc_engine_ff.lib: 568 entries differ from build/views/gldpc_engine_ff.lib: gldpc_engine/clk/capacitance (10.4952 against 10.8780), ...

Every check but ``rebuilt`` passed, and ``rebuilt`` failed only on the two
Liberty views that release 1.0 had committed (the LEF is unchanged). Release
1.2 commits this run's views, and sign-off of that commit on this build is
recorded below.

.. list-table::
   :header-rows: 1

   * - sign-off slack
     - release 1.0 (run 10)
     - release 1.2 (run 12)
   * - setup, func, SS
     - +12.5 ps
     - +8.8 ps
   * - setup, shift, SS
     - +2,191.8 ps
     - +2,184.5 ps
   * - hold, func, FF
     - +4.8 ps
     - +4.0 ps
   * - hold, shift, FF
     - +4.8 ps
     - +4.0 ps
   * - clock slew at TT
     - 26.8 ps
     - 34.7 ps (limit 60)
   * - port skew at SS, func
     - 29.6 ps
     - 34.8 ps (limit 44.5)
   * - static IR drop, worst rail
     - 2.71%
     - 2.70%
   * - power, workload at TT
     - 71.9 mW
     - 71.6 mW
   * - cell area, placed cells
     - 8,526 um2, 60,755
     - 8,619 um2, 61,449
   * - utilization after route
     - 58.8%
     - 59.1%

The setup loss at SS in the functional mode is 3.7 ps. The worst path in both
runs is a lane 0 look-up from a solver's ``look_y`` register through the
bank's magnitude rows to ``solve_look_y_mag``:

.. code-block:: text

   release 1.2, slack +8.8 ps:
     u_lane0/u_bank/_8090_/Y (OAI21x1_ASAP7_75t_SL)   cap 21.20 fF  slew 229.5 ps  delay 78.7 ps
     u_lane0/u_bank/_8177_/Y (AND4x2_ASAP7_75t_SL)                                 delay 127.9 ps
   release 1.0, same endpoint, slack +13.1 ps:
     u_lane0/u_bank/_8133_/Y (OAI21x1_ASAP7_75t_SL)   cap 5.41 fF                  delay 35.8 ps
     u_lane0/u_bank/wire9056/Y, wire9055/Y (BUFx4f)                                delay 81.8 ps
     u_lane0/u_bank/_8177_/Y (AND4x2_ASAP7_75t_SL)                                 delay 57.7 ps

The cells of this cone stand where they stood in release 1.0, to within
0.3 um: ``_8085_`` and ``_8088_`` at (78.2, 10.8) east of lane 0's store,
``_8089_`` and ``_8090_`` at (62.5, 14.0) and (62.6, 18.1) west of it, and
``_8177_`` at (74.0, 18.1) east of it again. The net from ``_8090_`` to
``_8177_`` must pass the store, and in release 1.0 the flow's repair had
given it a long-wire buffer (``wire9058`` at (57.0, 42.4), above the store),
as it had two other nets of the cone. In release 1.2 that net
has no buffer, and the OAI21x1 drives 21 fF with a slew of 230 ps into the
AND4. The nearest spare group stands 20 um from ``_8090_``. Group g07 stands
beside ``_8085_``, but that cell was in the same place in release 1.0, so the
loss comes from the repair's buffering of one net, not from a spare in the
path, and the step was not changed for it. The worst path still
meets timing at +8.8 ps after the ECO stage's repair.

The shift mode's setup loss of 7.3 ps at SS is on a path with 2.18 ns of
slack, ``test_mode`` to ``dec_valid``: the data path is equal to within 1 ps up
to the reset gate ``_08_`` (AND2x2), whose delay rose from 47.2 to 56.5 ps
with 3.7 fF more load on ``place6147``. Hold loses 0.8 ps at FF in both modes.

Base own checks
---------------

Every own check passed on the final database: floorplan, keep-out in the GDS
and the LEF, scan shift (``scan shift check passed: 16 chains, 8766 flops``),
four-state (``XCHECK PASS after 2190 cycles``), stage report (all eight stages
within 70 to 100% of the period), clone record (64 registers, 140 clones),
clock report and shift check (``8766 scan flops, 112 spare flops left out``),
and the spare check:

.. code-block:: text

   spare check: 56 groups, 728 cells, 99.61 um2
   spare check: largest distance 20.95 um, u_lane1/u_extrinsic/_2467_ at 157.356 20.385 um, nearest spare spare_g08_inv1
   spare check: all passed
   spare gds: 728 of 728 spare cells found at their place and orientation, 0 in the keep-out
   spare gds: ok, every spare cell in the GDS as placed, none in the keep-out

Base stage times
----------------

Synthesis, floorplan and placement took 19 minutes, the tree 4, global route
9, detailed route 64, the ECO stage 37 (its detailed route 30), finish and
views about 6. The base's views were written at 16:08, 138 minutes after the
start.

ECO 1 on the new base
---------------------

ECO 1's build began beside the base's sign-off at 16:08. Its make chain ran
release 1.0's ECO stage and the finish again (``make``'s ``run`` target
always runs; a current stamp now keeps both stages), which took until 16:52
and wrote the same database: ``5_route.odb``, ``6_final.odb``, ``6_final.def``
and ``6_final.v`` have the same checksums as the ones that the base's sign-off
and own checks read, and the GDS and SPEF differ only in their dates. The ECO
then ran as in release 1.1:

.. code-block:: text

   eco1: release 1.0: setup WNS 8.8 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps
   eco1: dec_valid: 34 gates behind 2 tree buffers of BUFx8_ASAP7_75t_L
   eco1: stat_valid: 32 gates behind 2 tree buffers of BUFx8_ASAP7_75t_L
   eco1: 70 new cells placed, 108 fill cells removed under them
   eco1: before the route: 0 slew, capacitance or fanout misses, output port setup slack 186.2 ps
   eco1: detailed route: 2593 s, 0 antenna rounds, 0 markers left
   eco1: after ECO 1, func at slow: setup 8.8 ps (output ports 54.5 ps), hold 18.4 ps (output ports 104.3 ps)
   eco1: after ECO 1, func at fast: setup 192.9 ps (output ports 192.9 ps), hold 4.0 ps (output ports 49.8 ps)

("release 1.0" in these lines names the start database, here release 1.2's
base.) The whole-die detailed route took 43 min on 8 threads (markers 64,
then 0). Sign-off:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 188 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL gldpc_engine_eco1 (not signed off): 28 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults, record

``rebuilt`` failed on release 1.1's committed Liberty views, as expected, and
nothing else failed. The goals: 70 cells added (70 to 80), 0 moved, 139 nets
rerouted (at most 1,500; 609 in run 11). Every own check of the ECO passed:
floorplan and chains, keep-out in the GDS and the LEF, scan shift (16 chains,
8,766 flops), the patched four-state bench (``XCHECK PASS after 2190
cycles``), stage report, clone record, clock report, shift check, and the
spare check (56 groups, 728 cells, largest distance 20.95 um; 728 of 728 in
the GDS as placed).

.. list-table::
   :header-rows: 1

   * - ECO 1 figure
     - release 1.1 (run 11)
     - release 1.2 (run 12)
   * - setup, func, SS
     - +12.5 ps
     - +8.8 ps
   * - output ports, setup at SS
     - +25.7 ps
     - +54.5 ps
   * - hold, func, FF
     - +4.8 ps
     - +4.0 ps
   * - output ports, hold at FF
     - +48.9 ps
     - +49.8 ps
   * - cells added, moved, nets rerouted
     - 70, 0, 609
     - 70, 0, 139
   * - ECO detailed route
     - 51 min
     - 43 min
   * - placed cells
     - 60,825
     - 61,519

The make run ended at 18:09:41 UTC after 256 minutes with exit status 2, from
the two ``rebuilt`` failures. ``full_12_eco1_route.png`` is the routed layout
of ECO 1 on the new base, from its final GDS.

Release commit
--------------

Commit 9d4e923 adds run 12's base views and base figures, and abd8e29 ECO 1's
views and figures. On fresh clones with ``build`` linked to run 12's build
folder, nothing of the build was run again:

.. code-block:: text

   9d4e923: make signoff-run SIGNOFF_RECORD=      (record compared with runs/signoff.csv)
   SIGNOFF PASS gldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   9d4e923: signoff run signoff/gldpc_engine.toml --release
   SIGNOFF PASS gldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   abd8e29: make eco1-signoff-run SIGNOFF_RECORD=      (record compared with runs/signoff.csv)
   SIGNOFF PASS gldpc_engine_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   abd8e29: signoff run signoff/gldpc_engine_eco1.toml --release
   SIGNOFF PASS gldpc_engine_eco1: 30 passed; not applicable: lock, antenna, levels, faults

``rebuilt`` passed 3 of 3 in each. Between 9d4e923 and abd8e29 only the
specification, ECO 1's views and ECO 1's rows changed, so the base's sign-off of 9d4e923 holds for it.
``lock`` had nothing to compare in the clones outside the project's folder.

Not done
--------

No ``make signoff`` of the release commit itself, from a clean checkout into
an empty build folder, was run: run 12 took 256 minutes, the views it wrote
are the ones committed, and no input of a flow stage differs between bd6549c
and the release commit (``make resume-plan`` on a clone of abd8e29 with run
12's build keeps every stage). The release commit's make rules differ in one
way: the ECO and finish stages are skipped when their stamps are current, so
that ECO 1's build no longer runs them again. ECO 1 in run 12 was therefore
built from a clean checkout of bd6549c, not of the release commit.
