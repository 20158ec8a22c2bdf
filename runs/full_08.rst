Full run 08: the first make signoff to its end, ECO included
============================================================

Run 08 is one ``make signoff NUM_CORES=8`` from a fresh clone of commit
15fb49b into an empty build folder. It ran to its end in 140 min 30 s
(23:12 to 01:33 UTC), and ``signoff run`` gave SIGNOFF FAIL: the ECO stage's
database lost the router's patches and end extensions, which the route
stage's database has. The own checks all passed.

Two ECO faults found before this run
------------------------------------

Before run 08 was started, the ECO was run by hand on run 07's routed
database, and two causes of its whole-design detailed route were found
(review case C8):

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 3 slew violations.            (run 07's ECO, repair_design)

   run 07's database, no edit; nets without wires after each step:
   BARE end_no_pin_access: 0        (start_incremental, end_incremental)
   BARE pin_access: 0               (start_incremental, pin_access)
   BARE end_after_pin_access: 60726 (then end_incremental)

``repair_design`` reads no SPEF and counted slew misses on wire load models,
and ``pin_access`` inside the incremental global route marked every net dirty,
so ``global_route -end_incremental`` took up every wire. The ECO now counts
slew, capacitance and fanout misses on the extracted parasitics
(``report_check_types`` first: called alone, the timer's fanout count crashed
with signal 11) and runs ``repair_design`` only on a miss, and an ECO that
changes no cell keeps placement and wires (commits 1c4b5d4 to 15fb49b; pin
access before the incremental route, commit 2582e8a, came after this run).

Flow
----

Every stage through detailed route repeated run 07 exactly, as the thread
counts were pinned: the placement logs differ from run 07's only in their
paths, global route read the same 51.4 ps of pin skew and 65.6 ps of worst
clock-pin slew, and the detailed route passed through 29,607, 4,899, 3,558,
111, 4 and 0 markers (1 h 07 min on 14 threads, peak 25.7 GB).

The ECO stage changed nothing and kept the wires (184 s):

.. code-block:: text

   routed: setup WNS 12.5 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps
   extracted: 0 slew, 0 capacitance, 0 fanout violations
   clock leaves split at a macro: 0, port buffers added by the guard: 0
   0 new or resized cells, 0 nets on them, 0 other nets with moved guides, 0 nets taken up, 0 nets without wires before the detailed route
   nothing changed: the route stage's wires are kept
   after the ECO: setup WNS 12.5 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps

but it wrote its session's database, in which the extraction had ordered
every wire.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS:
           on M2 at 26.796 12.915 um, on M2 at 46.734 37.143 um, on M2 at 132.816 85.275 um, ...
   FAIL  routing      5 of 20 items passed
           fail rules/Min_Area/M2: 14960 ...   fail rules/Corner_Spacing/M3: 5622 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database
           and the DEF before it
   FAIL  drc          2 of 7 items passed
           fail rule/V1.M2.EN.2: 14711 ...   fail rule/M3.S.6: 1597 ...
   SIGNOFF FAIL gldpc_engine (not signed off): 25 passed; failed: routing, drc, lvs;
   not applicable: lock, frozen, antenna, levels, faults, record

Timing, clock, power and IR drop equal run 07's: setup +12.5 ps at SS, hold
+4.8 ps at FF, clock-pin slew 26.8 ps at TT, register skew 57.5 ps, mean
clock arrival 379 / 277 / 220 ps at SS / TT / FF, IR drop 2.71% on VSS, cell
area 8,526.0 um2. The committed views equalled the run's (rebuilt 3 of 3).

Cause: writing the extraction's session. A DEF written from run 07's route
stage database, before and after ``extract_parasitics`` in one session, shows
the same wire first as two pieces and then as one path:

.. code-block:: text

   before:  NEW M2 ( 26649 12915 ) ( 26790 * )
            NEW M2 ( 26790 12915 ) ( 26793 * 0 )
   after:   ... VIA23 ( 26790 * ) ( 26793 * 0 ) ;

The joined path ends 6 nm short of the first piece's end extension, which the
database keeps (the four ``gds/wires`` points), and the router's patches were
gone (the routing and DRC misses). Runs 02 to 07 finished from the route
stage's file and passed these checks.

Fixes, after this run: an ECO that changes no cell hands on the route
stage's file (commit 1dcc4e9, the commit of run 09), and the ECO extracts
database files in sessions of their own, so that its own wires are never
ordered (commit 178a025).

Own checks on the final database: all passed (floorplan, GDS and LEF
keep-out, 16 chains and 8,766 flops shifted, four-state, stage report with
all eight stages within 70 to 100%, clone record of 64 registers and 140
copies, clock report, shift check).
