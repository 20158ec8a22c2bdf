Full run 11: release 1.1, release 1.0's sign-off and ECO 1 from one make signoff
================================================================================

Run 11 is one ``make signoff NUM_CORES=8`` from a fresh clone of commit
0af58b3, with ``build`` linked to the build folder of full run 10, started at
10:11:25 UTC. Run 10 was one ``make signoff NUM_CORES=8`` from a clean
checkout of e14c02f into an empty build folder (07:11 to 09:12 UTC, exit
status 0, SIGNOFF PASS with 28 checks, own checks passing, final netlist
equal to run 09's). No input of release 1.0's flow changed between e14c02f and
0af58b3, so every stage kept its results by content, as ``make resume-plan``
showed before the run:

.. code-block:: text

   stages: synth would be kept (7 results)
   stages: floorplan would be kept (8 results)
   stages: place would be kept (9 results)
   stages: cts would be kept (3 results)
   stages: grt would be kept (4 results)
   stages: route would be kept (2 results)
   stages: eco would be kept (4 results)
   stages: finish would be kept (9 results)

The ECO stage of release 1.0 then ran again with nothing to repair and handed
on the route stage's file, the finish and the views were written again, and
``make signoff`` ran release 1.0's sign-off and own checks beside ECO 1's
build, sign-off and own checks.

Release 1.0 on this commit
--------------------------

.. code-block:: text

   SIGNOFF PASS gldpc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The figures are run 09's: setup +12.5 ps at SS, hold +4.8 ps at FF. Every own
check passed: floorplan, both keep-out checks, scan shift through 16 chains
(8,766 flops), four-state (``XCHECK PASS after 2190 cycles``), stage report
(all eight stages within 70 to 100% of the period), clone record (64
registers, 140 clones, 75.6 ps before and 69.0 ps after placement repair),
clock report and shift check. ``lock`` had nothing to compare in the clone
outside the project's folder; ``signoff lock`` in the project gave LOCK PASS.

ECO 1
-----

``make eco1-signoff``: the patched RTL synthesized (57,706 cells), then the ECO
on run 10's final database at 8 threads.

.. code-block:: text

   release 1.0: setup WNS 12.5 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps
   release 1.0, output ports at slow: setup slack 220.3 ps, hold slack 84.8 ps
   release 1.0, output ports at fast: setup slack 315.7 ps, hold slack 38.0 ps
   dec_valid: 34 gates behind 2 tree buffers of BUFx8_ASAP7_75t_L
   stat_valid: 32 gates behind 2 tree buffers of BUFx8_ASAP7_75t_L
   70 new cells placed, 107 fill cells removed under them
   138 nets touched by the patch
   before the route: 0 slew, capacitance or fanout misses, output port setup slack 183.5 ps
   0 other nets with moved guides taken up, 138 nets without wires before the detailed route
   detailed route: 3077 s, 0 antenna rounds, 0 markers left
   cells: 136525 at the start, 107 fill cells removed, 191 added, 0 start cells moved
   after ECO 1, func at slow: setup 12.5 ps (output ports 25.7 ps), hold 13.0 ps (output ports 103.4 ps)
   after ECO 1, func at fast: setup 181.7 ps (output ports 181.7 ps), hold 4.8 ps (output ports 48.9 ps)
   after ECO 1, shift at slow: setup 2046.8 ps (output ports 4186.3 ps), hold 13.0 ps (output ports 103.4 ps)
   after ECO 1, shift at fast: setup 2229.4 ps (output ports 4329.7 ps), hold 4.8 ps (output ports 48.9 ps)
   total: 3309 s

One detailed route on the whole die served: 47 min 11 s of routing (51 min
with its pin access), markers 48, 2, 2 and 0, peak 27.1 GB. No repair ran
before it, and no antenna round after it.

.. list-table::
   :header-rows: 1

   * - slack, ps
     - release 1.0
     - release 1.1
   * - setup, design, func at SS
     - 12.5
     - 12.5
   * - hold, design, func at FF
     - 4.8
     - 4.8
   * - setup, output ports, func at SS
     - 173.4
     - 25.7
   * - hold, output ports, func at FF
     - 38.3
     - 48.9

Release 1.0's port figures in the functional mode come from the same check
(``eco/eco1/eco1_slack.tcl``) run by hand on run 10's final database with the
SPEF of its views; the ECO's own report gives release 1.0's in the flow's
constraints (220.3 and 38.0 ps above).

The output ports' setup slack at SS now lies on the path from the reset
synchronizer through ``stat_valid``'s gating cell and tree buffer to
``stat_word[3]``, whose port buffer, placed by release 1.0, stands 73 um from
its port.

The ECO's sign-off in run 11
----------------------------

.. code-block:: text

   FAIL  rebuilt      2 of 3 items passed
         fail views/eco1/gldpc_engine_ff.lib: 7 entries differ from build/eco1/views/gldpc_engine_ff.lib:
              gldpc_engine/bus/dec_data[31]/capacitance (0.1931 against 0.2038), ... stat_word[30]/capacitance
              (5.6892 against 6.4005) and 2 more
   PASS  frozen       6 of 6      PASS  goals        9 of 9      PASS  routing      (clean)
   PASS  drc          3 of 3      PASS  equiv        6 of 6      PASS  rtl          7 of 7
   SIGNOFF FAIL gldpc_engine_eco1 (not signed off): 28 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults, record

   figures: cells_added=70 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=609

The committed FF view came from run eco1_02, whose held-net route differed;
the LEF and the SS view were equal. The ECO's own checks passed on its final
database: floorplan, both keep-out checks, scan shift through 16 chains
(8,766 flops), the patched four-state bench on the final netlist
(``XCHECK PASS after 2190 cycles``), stage report (82.8 to 87.7%), clone
record, clock report and shift check. ``make signoff`` ended with exit status
2 at 11:59:28 UTC, from the ECO's sign-off alone.

Sign-off of the release commit
------------------------------

Commit f6be83c takes run 11's FF view and ``runs/signoff.csv`` and changes
nothing else. On a fresh clone of it with run 11's build (12:01 to 12:24 UTC,
three runs side by side):

.. code-block:: text

   make eco1-signoff-run SIGNOFF_RECORD=       (record compared, 21 of 21)
   SIGNOFF PASS gldpc_engine_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   signoff run signoff/gldpc_engine_eco1.toml --release
   SIGNOFF PASS gldpc_engine_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   signoff run signoff/gldpc_engine.toml --release
   SIGNOFF PASS gldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``signoff lock`` in the project gave LOCK PASS.

What was not run
----------------

A second ``make signoff`` from a clean checkout of f6be83c, which would build
the ECO again, was not run; run 11 built it from 0af58b3, whose inputs to the
flow and to the ECO equal f6be83c's. The ECO's route is deterministic at its
pinned 8 threads only as far as the base flow's routes have been (runs 07 to
11 repeated exactly), which this run does not show for the ECO itself.

The patched bench on release 1.0's RTL
--------------------------------------

``make eco1-bench-release`` at a8e3581 builds the patched main bench on
release 1.0's unpatched RTL and passes only when every run fails on the rule:

.. code-block:: text

   running test=framing
     fails on the rule as expected: BENCH FAIL after the rising edge: stat_word d6342008 while stat_valid 0, expected 0 while not valid (cycle 1854)
   running test=reset,phase=output,reset_edges=4,seed=13
     fails on the rule as expected: BENCH FAIL after the rising edge: stat_word d6340020 while stat_valid 0, expected 0 while not valid (cycle 5098)
   running test=reset,phase=random,seed=16,verilator+rand+reset+2,verilator+seed+16
     fails on the rule as expected: BENCH FAIL just after rst_n fell, before any edge: dec_data c13c4e33 while dec_valid 0, expected 0 while not valid (cycle 1)
   running test=reset,phase=load,reset_edges=4,seed=11,test_mode=1
     fails on the rule as expected: BENCH FAIL after the rising edge: stat_word d6344020 while stat_valid 0, expected 0 while not valid (cycle 5191)
   PASS: the patched bench fails release 1.0's RTL on the rule in every run

The patched four-state bench failed on release 1.0's synthesized and final
netlists (``XCHECK FAIL cycle 0, just after rst_n fell: dec_data xxxxxxxx,
dec_sof x, dec_eof x while dec_valid 0, expected 0``) and passed on the ECO's
final netlist in run 11.
