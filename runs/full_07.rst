Full run 07: run 06 with the leaf split in the tree and a spacing-only trunk rule
===============================================================================

Run 07 resumes run 06's clone at the tree stage, with synthesis, floorplan and
placement kept by content. It differs from run 06 in three points, each from
run 06's record: leaves whose flops stand on both sides of a macro are split
at the tree stage (commit beb0f83), the trunk rule keeps double spacing
without double width (commit 44b8b16), and the global route stage measures the
tree without padding it (commit 098c3b2). It runs ``make route`` and then,
since the ECO stage's detailed route would redo the whole design once more,
the finish, views, sign-off and own checks from the route stage's database,
as runs 02 to 04 did.

Tree stage
----------

.. code-block:: text

   clock leaves: 22 leaf nets split at a macro
   clock balance: 267 leaf buffers moved to their sinks, the farthest 36.9 um away
   clock balance: before balancing: 956 groups, group means 312.9 to 435.9 ps; 8774 pins 312.6 to 435.9 ps (skew 123.3 ps)
   clock balance: after balancing with 225 stages: 956 groups, group means 421.8 to 445.8 ps; 8774 pins 421.2 to 446.1 ps (skew 24.9 ps)
   Inserted 1669 hold buffers.
   worst slack min 3.11
   clock balance: 633 trunk and branch nets at double spacing on M5 to M7

Global route, first attempt
---------------------------

The global route stage first still padded early branches. Its own
measurement before the padding read 51.4 ps of pin skew, and the worst
clock-pin slew after it was 64.3 ps at SS (an SRAM clock pin), against 335 ps
in run 06: the split removed the detours round the lane store. The padding
then made things worse, and the stage was stopped in its detailed route:

.. code-block:: text

   clock balance: before balancing: 956 groups, group means 417.5 to 468.6 ps; 8774 pins 417.3 to 468.7 ps (skew 51.4 ps)
   clock balance: after balancing with 119 stages: 956 groups, group means 388.8 to 476.0 ps; ...
   global route: 272 clock stages and 664 scan hold buffers added
   clock balance: after balancing: 956 groups, group means 442.2 to 518.4 ps; 8774 pins 442.2 to 518.5 ps (skew 76.3 ps)
   worst slack max -4.05
   worst slack min -5.82

The new stages' nets carry no route while a round measures them, so each
round overshoots. The stage now only measures the tree and pads the scan
links across leaves.

Global route
------------

.. code-block:: text

   clock balance: before balancing: 956 groups, group means 417.5 to 468.6 ps; 8774 pins 417.3 to 468.7 ps (skew 51.4 ps)
   global route: before balancing: worst clock-pin slew 65.6 ps at u_chan1/u_mem/clk
   global route: 0 clock stages and 542 scan hold buffers added
   worst slack max 30.49
   worst slack min 9.84

.. list-table:: Global route, run 04 against run 07 (SS, global-route parasitics)
   :header-rows: 1

   * - figure
     - run 04
     - run 07
   * - pin skew
     - 81.1 ps
     - 51.4 ps
   * - worst clock-pin slew
     - 114.3 ps (lane 0 bank row)
     - 65.6 ps (an SRAM clock pin)
   * - setup / hold after the stage
     - +31.3 / +10.0 ps
     - +30.5 / +9.8 ps

Detailed route and finish
-------------------------

The route stage converged as run 04's did: 29,607, 4,899, 3,558, 111, 4 and
0 markers in six passes, 1 h 05 min on 14 threads, peak 26.2 GB, no antenna
violation. Since an ECO stage in a session of its own would have routed the
whole design again, the finish, GDS, views, sign-off and own checks were run
from the route stage's database by a script that copies ``5_3_fillcell.odb``
to ``5_route.odb``, as for runs 02 to 04.

Sign-off
--------

``signoff run`` with ``--record`` on that database: SIGNOFF FAIL, 24 checks
passed and three failed, ``slack``, ``clocks`` and ``electrical``, each only
because its pending row held no failure any more ("nothing fails under the
pending row ... remove the row"). The rows were removed, and the run's LEF and
Liberty files were committed under ``views/`` and named in ``[[rebuilt]]``.

ECO stage and the second finish
-------------------------------

``make signoff`` was then started in the clone. It kept every stage through
the route and ran the ECO stage, which on extracted parasitics found no setup
or hold miss; its ``repair_design`` found three slew misses and added two
buffers:

.. code-block:: text

   eco: routed: setup WNS 12.5 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps
   clock leaves: 0 leaf nets split at a macro
   Found 3 slew violations.
   Inserted 2 buffers in 3 nets.
   eco: 2 new or resized cells, 4 nets on them, 0 other nets with moved guides, 4 nets routed again

Its detailed route would have redone the whole design, about an hour on 14
threads, with too little of the session left, so it was stopped. The finish,
views, sign-off and own checks ran again from the route stage's database at
commit 18c66fa:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS gldpc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The own checks passed again (16 chains and 8,766 flops shifted, four-state,
all eight stages within 70 to 100%, clone record, clock report, shift check,
floorplan, GDS and LEF keep-out). The three slew misses are not misses at
sign-off, whose slew check passed. The ECO's log shows why: ``repair_design``
reads no SPEF and warned ``EST-0027 no estimated parasitics. Using wire load
models.`` just before its count, so the misses came from wire load models, not
from the extraction (read from the log after run 07; the ECO now counts the
misses on the extracted parasitics first, see runs/full_08.rst).

.. list-table:: Sign-off, run 04 against run 07
   :header-rows: 1

   * - figure
     - run 04
     - run 07
   * - setup at SS (func)
     - +11.6 ps
     - +12.5 ps (``look_y[4]`` to ``solve_look_y_mag[4]``, lane 0)
   * - hold at FF
     - -3.9 ps on 2 scan links
     - +4.8 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 96.0 ps, 23 pins over
     - 26.8 ps, none over
   * - port skew at SS (limit 44.5 ps)
     - 59.4 ps, 2 of 193 over
     - 29.6 ps, none over
   * - register skew
     - 98.5 ps
     - 57.5 ps
   * - mean clock arrival SS / TT / FF
     - 365 / 268 / 215 ps
     - 379 / 277 / 220 ps
   * - port buffers
     - 2 scan inputs without one
     - every port buffered
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - IR drop VDD / VSS (limit 3%)
     - 1.69% / 2.68%
     - 1.60% / 2.71%
   * - placed cells, cell area, utilization
     - 59,988, 8,413.8 um2, 58.3%
     - 60,755, 8,526.0 um2, 58.8%
   * - power (workload, typical SRAM figures)
     - 71.3 mW
     - 71.9 mW

Own checks on the final database: all passed. The floorplan and GDS keep-out
checks, the LEF keep-out check (2 obstructions on each of M1 to M4, none in
the corner), the scan shift through 16 chains of 548 and 547 flops, the
four-state check, the clone record (64 registers, 140 copies), the clock
report and the shift check (8,766 scan flops, every one clocked with an SI
hold check). The stage report:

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

Figures that rest on the SRAMs' typical-only views (paths through them, power
and IR drop) are estimates.
