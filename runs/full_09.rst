Full run 09: release 1.0, one make signoff from a clean checkout
================================================================

Run 09 is one ``make signoff NUM_CORES=8`` from a fresh clone of commit
1dcc4e9 into an empty build folder, on this machine's 15 cores. It ran to its
end in 140 min 4 s (01:18:35 to 03:38:39 UTC) with exit status 0: every stage
from synthesis to GDS, the ECO stage included, the views, ``signoff run``
with ``--record`` and the block's own checks. Sign-off gave SIGNOFF PASS.
It differs from run 08 (runs/full_08.rst) only in that an ECO that changes no
cell hands on the route stage's database file.

Flow
----

Every stage through detailed route repeated runs 07 and 08 exactly: the
tree stage split 22 leaves at a macro and balanced to 24.9 ps of pin skew,
global route read 51.4 ps of pin skew and 65.6 ps of worst clock-pin slew at
SS and padded 542 scan links, and the detailed route passed through 29,607,
4,899, 3,558, 111, 4 and 0 markers on 14 threads, in 1 h 07 min (1 h 10 min
for the stage, peak 26.8 GB).

The ECO stage:

.. code-block:: text

   routed: setup WNS 12.5 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps
   extracted: 0 slew, 0 capacitance, 0 fanout violations
   clock leaves split at a macro: 0, port buffers added by the guard: 0
   0 new or resized cells, 0 nets on them, 0 other nets with moved guides, 0 nets taken up, 0 nets without wires before the detailed route
   nothing changed: the route stage's wires are kept
   after the ECO: setup WNS 12.5 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps
   eco: nothing changed, 5_3_fillcell.odb copied to 5_route.odb

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  placement    4 of 4      PASS  size         2 of 2      PASS  structure    6 of 6
   PASS  design      14 of 14     PASS  grid         7 of 7      PASS  parasitics   3 of 3
   PASS  electrical  19 of 19     PASS  slack       42 of 42     PASS  corners     11 of 11
   PASS  crossings    4 of 4      PASS  macros      11 of 11     PASS  bench       15 of 15
   PASS  equiv        6 of 6      PASS  lvs          7 of 7      PASS  coverage     3 of 3
   PASS  exceptions   3 of 3      PASS  constrained 19 of 19     PASS  clocks      10 of 10
   PASS  sdc         22 of 22     PASS  power        3 of 3      PASS  rtl          7 of 7
   PASS  routing      6 of 6      PASS  ir           2 of 2      PASS  gatesim     24 of 24
   PASS  drc          3 of 3      PASS  mutants      2 of 2      PASS  goals        5 of 5
   SIGNOFF PASS gldpc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its figures equal run 07's (``runs/signoff.csv`` is unchanged by the
recording), and the committed LEF and Liberty files equal the run's views:

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
   * - setup at SS (func)
     - +12.5 ps (``look_y[4]`` to ``solve_look_y_mag[4]``, lane 0)
   * - hold at FF
     - +4.8 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 26.8 ps, none over
   * - port skew at SS, func (limit 44.5 ps)
     - 29.6 ps, none of 193 port registers over
   * - register skew
     - 57.5 ps
   * - mean clock arrival SS / TT / FF
     - 379 / 277 / 220 ps
   * - router violations, judged DRC markers, LVS
     - 0, 0, pass
   * - IR drop VDD / VSS (limit 3%)
     - 1.60% / 2.71%
   * - placed cells, cell area, utilization
     - 60,755, 8,526.0 um2, 58.8%
   * - power (workload, typical SRAM figures)
     - 71.9 mW

Figures that rest on the SRAMs' typical-only views (paths through them, power
and IR drop) are estimates. Sign-off's notes for this run include: the DRC
deck ran on 54 of the die's 270 windows; the RTL against netlist comparison
rests on random cycles for 10 of 27,330 compare points; mode ``shift`` was
not searched for crossings; outputs ``scan_out`` were compared with scan off
only.

Own checks
----------

All passed on the final database: floorplan, GDS keep-out, LEF keep-out (no
shape on M1 to M4 in the corner), scan shift through 16 chains and 8,766
flops, four-state (XCHECK PASS after 2,190 cycles), clone record (64
registers, 140 copies, design WNS 75.6 ps before and 69.0 ps after placement
repair), clock report, shift check, and the stage report:

.. code-block:: text

   lane     stage      registers  delay_ps   share  slack_ps
   u_lane0  sort             342     765.6    86.1      19.5
   u_lane0  solve            468     779.4    87.7      12.5
   u_lane0  select           259     774.9    87.2      39.0
   u_lane0  extrinsic        122     750.9    84.5      47.0
   u_lane1  sort             348     754.2    84.8      72.7
   u_lane1  solve            468     736.4    82.8      73.6
   u_lane1  select           259     756.8    85.1      59.2
   u_lane1  extrinsic        122     743.0    83.6      52.3
   stage report: all eight stages within 70.0 to 100.0 % of the period

Release run
-----------

``signoff run signoff/gldpc_engine.toml --release`` on run 09's build:
.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   ... the 27 checks of the run above, each passed again ...
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS gldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

It ran from 03:41:48 to 03:53:56 UTC and left nothing open. ``record``
compared the run's main figures with ``runs/signoff.csv`` (all 21 within 2%).
``lock`` had nothing to compare, since the clean clone stood outside the
project's folder; ``signoff lock`` in the project gave LOCK PASS.

Routed layout: runs/full_09_route.png (from the run's GDS).

ECO edit path, on run 07's routed database
------------------------------------------

Run 09 did not use the ECO's edit path. It was tried by hand on run 07's
routed database at commit 178a025 (pin access ahead of the incremental
route, extraction in sessions of their own), with the hold margin raised from
3 to 8 ps so that the ECO has something to repair, on 6 threads while run 09
finished:

.. code-block:: text

   routed: setup WNS 12.5 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps
   extracted: 0 slew, 0 capacitance, 0 fanout violations
   Found 40 endpoints with hold violations.
   Inserted 37 hold buffers.
   eco: 37 new or resized cells, 74 nets on them, 1 other nets with moved guides, 75 nets taken up, 198 nets without wires before the detailed route

Its detailed route passed through 423 markers after the first pass (29 min
on 6 threads, peak 25.9 GB) and ended with 0, and the ECO finished cleanly:

.. code-block:: text

   detailed route: 3801 s, 0 antenna rounds, 0 markers left
   after the ECO: setup WNS 12.4 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
   total: 4216 s

So an edit of 37 cells costs about an hour of detailed route on 6 threads,
since the router's passes still visit the whole die, against 1 h 38 min on 8
threads when every wire had been taken up (run 04's empty ECO). The edit
path's database has not been through the finish or sign-off. Before pin
access moved ahead of the incremental route, 60,726 nets had lost their
wires at this point.
