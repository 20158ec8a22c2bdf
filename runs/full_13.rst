Full run 13: release 1.3, the base, ECO 1 and ECO 2 from a clean checkout
=========================================================================

Run 13 is one ``make signoff NUM_CORES=8`` from a clean checkout of commit
fe2964f into an empty build folder, started at 21:48 UTC. The commit holds
ECO 2 and the views of all three configurations: the base's and ECO 1's from
full run 12, ECO 2's from trial eco2_01. It is the release run of release
1.3, and it also gives release 1.2's records their first clean build from a
commit that already holds them.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - time
   * - base: synthesis, floorplan, placement, tree, global route
     - 22:19
     - 31 min
   * - base: detailed route (8 threads)
     - 23:17
     - 58 min
   * - base: ECO stage (repair of 3 cells and their route), finish, GDS
     - 23:57
     - 40 min
   * - base: views; sign-off; own checks
     - 23:59; 00:10; 00:16
     - 2 min; 11 min; 6 min
   * - ECO 1: patched synthesis, route (whole die), finish, GDS
     - 00:54
     - 57 min (route 43.4 min)
   * - ECO 2: patched synthesis, route (whole die), finish, GDS
     - 01:46
     - 52 min (route 42.1 min)
   * - ECO 1 and ECO 2: views, sign-offs (02:01) and own checks, side by side
     - 02:07
     - 21 min

The critical path is the base to its views (131 min), ECO 1's build (57 min),
ECO 2's build (52 min) and ECO 2's checks (21 min). The run took 259.7 min
(4 h 20 min) and ended with exit status 0. Each
configuration was routed once: ``stages:`` lines show every stage built once
and no stage built again.

Base
----

The base repeated run 12. It routed to −5.8 ps of setup and −0.5 ps of hold,
and the ECO stage's repair mended both, to +8.8 ps and +4.0 ps:

.. code-block:: text

   routed: setup WNS -5.8 ps TNS -5.8 ps, hold WNS -0.5 ps TNS -0.5 ps
   detailed route: 1654 s, 0 antenna rounds, 0 markers left
   after the ECO: setup WNS 8.8 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps
   SIGNOFF PASS gldpc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` passed 3 of 3: the views that the commit holds, written by run
12, were built again. Every own check passed (floorplan, keep-out in GDS and
LEF, scan shift through 16 chains and 8,766 flops, four-state, stage report,
clone record, clock report, shift check, spare check).

ECO 1 and ECO 2
---------------

ECO 1 added its 70 cells (with fill, 212 instances added and 108 fill cells
removed), moved none, and left the output ports +54.5 ps of setup at SS and
+49.8 ps of hold at FF, as in run 12. ECO 2 changed no cell and kept its
changed pins at +439.3 ps of setup and +36.9 ps of hold, as in the trial:

.. code-block:: text

   eco1: detailed route: 2605 s, 0 antenna rounds, 0 markers left
   eco2: detailed route: 2526 s, 0 markers left, antenna check clean
   eco2: cells: 137184 at the start, 0 added, 0 removed, 0 resized, 0 moved
   eco2: worst slack at a changed pin after the ECO, setup or hold in both modes and corners: 36.9 ps

ECO 2's LEF and Liberty views came out equal, byte for byte, to those that
trial eco2_01 wrote and the commit holds.

Both sign-offs and both sets of own checks passed, the spare check on ECO
2's database with its 8 used spares listed:

.. code-block:: text

   SIGNOFF PASS gldpc_engine_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS gldpc_engine_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record
   spare check: 56 groups, 728 cells (8 used by the ECO), 99.61 um2
   spare check: all passed

``rebuilt`` passed 3 of 3 in each, ``frozen``, ``equiv`` and ``goals`` too
(ECO 2: 0 cells added, removed, resized or moved, 19 nets rerouted). The
recorded figures of all three configurations equal those in
``runs/signoff.csv``, which the run left unchanged.

Release bars
------------

``signoff run --release`` on each configuration, on run 13's build, each in
its own output folder:

.. code-block:: text

   signoff run signoff/gldpc_engine.toml --release
   SIGNOFF PASS gldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   signoff run signoff/gldpc_engine_eco1.toml --release
   SIGNOFF PASS gldpc_engine_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   signoff run signoff/gldpc_engine_eco2.toml --release
   SIGNOFF PASS gldpc_engine_eco2: 30 passed; not applicable: lock, antenna, levels, faults

ECO 1's run started after ECO 1's finish, on views written for it ahead of
``make signoff``'s own, which came out the same. ``lock`` has nothing to
compare in a clone outside the project's folder; ``signoff lock`` in the
project gives LOCK PASS.
