Full run 14: release 1.4, SS views with parasitics and the Vt share
===================================================================

Run 14 builds release 1.3's three configurations again and writes their
hand-off views with the mended views script, whose SS session now reads back
the SPEF that it extracts. It also measures, for the first time on released
databases, the SLVT share, and the Liberty views' input loads against the
extracted parasitics. No RTL, constraint or flow stage changed: every
database is release 1.3's, built again.

It ran in two parts, both ``make signoff NUM_CORES=8`` from a clean checkout:

1. The build: commit cf3a30c (the mended views script and clock report, the
   own checks not yet added) into an empty build folder, started at 11:21 UTC.
   It built the base, ECO 1 and ECO 2 to their final databases and the base's
   views, sign-off and own checks. It was stopped at 16:38 UTC, after ECO
   2's final database and both ECOs' views, when both ECO sign-offs had
   failed ``rebuilt`` on release 1.3's SS views (as the base's had) and
   their own checks had begun.
2. The release run: commit 051c556, which holds the new views and the
   new own checks, on the same build. Every stage of all three
   configurations was kept by its stamp, and the run wrote the views, ran the
   three sign-offs with ``--record`` and every own check.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - time
   * - base: synthesis to global route
     - 11:53
     - 32 min
   * - base: detailed route (8 threads; CI ran beside it for 23 min)
     - 13:11
     - 78 min
   * - base: ECO stage (repair of 3 cells and their route), finish, GDS, views
     - 14:05
     - 54 min
   * - base: sign-off and own checks (beside ECO 1's build)
     - 14:27
     - 22 min
   * - ECO 1: patched synthesis, route (whole die, 37.8 min), finish, GDS
     - 15:16
     - 70 min
   * - ECO 2: patched synthesis, route (whole die), finish, GDS
     - 16:33
     - 77 min
   * - part 2, the release run on that build (16:39 to 17:16)
     - 17:16
     - 36.7 min

The detailed routes ran slower than in run 13 (base 74 against 58 min, ECO 2's
patch session 69 against 42 min) with the same results: every view but the SS
views came out byte-equal to release 1.3's.

Base
----

The base repeated runs 12 and 13. It routed to −5.8 ps of setup and −0.5 ps
of hold, and the ECO stage's repair mended both, as before:

.. code-block:: text

   routed: setup WNS -5.8 ps TNS -5.8 ps, hold WNS -0.5 ps TNS -0.5 ps
   eco: 3 new or resized cells, 9 nets on them, 0 other nets with moved guides

Its LEF and FF view came out byte-equal to release 1.3's; its SS view differs
in 684 entries. In part 1, sign-off of commit cf3a30c, which still held
release 1.3's SS view, failed only there:

.. code-block:: text

   FAIL  rebuilt      2 of 3 items passed
         fail views/gldpc_engine_ss.lib: 684 entries differ from build/views/gldpc_engine_ss.lib:
         gldpc_engine/clk/capacitance (2.3234 against 10.4180)
   SIGNOFF FAIL gldpc_engine (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Every own check of that commit passed on the base, the clock report with its
SPEF read back.

SS views: before and after
--------------------------

``make lib-spef-check`` on run 14's databases and SPEF, with the committed
views of release 1.3 and then with run 14's (``runs/full_14_checks.txt``):

.. list-table::
   :header-rows: 1

   * - configuration
     - release 1.3's SS view
     - release 1.3's FF view
     - run 14's SS view
     - run 14's FF view
   * - base
     - FAIL, 87 of 87 inputs
     - pass
     - pass
     - pass
   * - ECO 1
     - FAIL, 87 of 87 inputs
     - pass
     - pass
     - pass
   * - ECO 2
     - FAIL, 87 of 87 inputs
     - pass
     - pass
     - pass

The model's capacitance equals the SPEF's wire capacitance plus the load
pins' within 0.0001 fF on every input of the passing views; the tolerance is
0.01 fF or 0.5%. In the failing SS views every input gives its bare pin load:

.. code-block:: text

   llr_valid   model  0.5199 fF  wire 15.8070 fF  pins 0.5199 fF  expected 16.3269 fF  FAIL
   llr_sof     model  0.5199 fF  wire 20.8686 fF  pins 0.5199 fF  expected 21.3885 fF  FAIL
   clk         model  2.3234 fF  wire  8.0946 fF  pins 2.3234 fF  expected 10.4180 fF  FAIL

The base's SS view moved as follows (``scripts/view_summary.py``, largest
of rise and fall, arcs at 5.76 fF; ``runs/full_14_views.txt`` has every port
group at both corners and ECO 1's):

.. list-table::
   :header-rows: 1

   * - base, SS
     - release 1.3's view
     - run 14's view
   * - ``clk`` capacitance
     - 2.32 fF
     - 10.42 fF
   * - clock tree path, min and max
     - 249.5, 349.1 ps
     - 325.7, 422.2 ps
   * - ``llr_valid``, ``llr_sof``, ``llr_cfg`` capacitance
     - 0.5 fF
     - 16.3 to 21.4 fF
   * - ``llr_ready`` clk to output
     - 424.3 ps
     - 597.0 ps
   * - ``dec_data`` clk to output
     - 370.7 to 375.4 ps
     - 446.9 to 507.6 ps
   * - ``dec_valid``, ``stat_valid`` clk to output
     - 402.1 to 406.8 ps
     - 557.1 to 557.3 ps

Clock report
------------

The clock report's routed branch had the same fault. On run 14's base
database, the report of release 1.3 and the mended one gave
(``runs/full_14_checks.txt``):

.. list-table::
   :header-rows: 1

   * - registers' insertion, min / mean / max
     - release 1.3's script
     - mended script
   * - SS
     - 249.1 / 304.0 / 330.7 ps
     - 373.3 / 410.0 / 451.2 ps
   * - FF
     - 146.2 / 178.5 / 194.6 ps
     - 223.4 / 237.4 / 272.0 ps

No figure of the clock report stood in the README or the integration notes;
the notes now give the mended figures with the views' clock tree path.

Vt share
--------

``make vt-check`` on each final database (cells as the script defines them:
every standard-cell instance but well taps, fill, decap and end caps; the
spares count):

.. list-table::
   :header-rows: 1

   * - configuration
     - cells
     - LVT
     - RVT
     - SLVT
   * - base
     - 61,449
     - 29.84%
     - 43.87%
     - 26.29%
   * - ECO 1
     - 61,519
     - 29.92%
     - 43.82%
     - 26.26%
   * - ECO 2
     - 61,519
     - 29.92%
     - 43.82%
     - 26.26%

All are below the bar of 35%. ``make vt-check MAX_SLVT=34.5`` on synthesis 01's
database (34.62% SLVT) failed, and ``tests/vt_cases.sh`` fails it at a bar of
1% on the placed database in CI (27.72% there).

Release run
-----------

``make signoff NUM_CORES=8`` from a clean checkout of 051c556 with ``build``
linked to part 1's build folder, 16:39 to 17:16 UTC, exit status 0. Every
stage of the three configurations was kept by its stamp (``stages: ... kept``
for each), so the run wrote the views, ran the sign-offs with ``--record``
and the own checks:

.. code-block:: text

   SIGNOFF PASS gldpc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS gldpc_engine_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS gldpc_engine_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record
   vt share: pass, SLVT 26.29% of the cells, bar 35%          (base)
   vt share: pass, SLVT 26.26% of the cells, bar 35%          (ECO 1, ECO 2)
   lib-spef check: pass, 87 inputs                             (SS and FF, each configuration)

``rebuilt`` passed 3 of 3 in each configuration, with the new SS views. The
recorded figures equal those in ``runs/signoff.csv``, which the run left
unchanged: setup +8.8 ps at SS (func), hold +4.0 ps at FF, IR drop 2.70%,
clock slew 34.7 ps, port skew 35.5 ps, ECO 1 70 cells added and 139 nets
rerouted, ECO 2 no cell changed and 19 nets rerouted. Every own check passed
on the three databases (floorplan, keep-out in GDS and LEF, scan shift,
four-state, stage report, clone record, clock report, shift check, spare
check, Vt share, Liberty against SPEF).

The SS views rest on the SRAMs' typical views for the clock tree's load, so
their ``clk`` arcs are estimates in that respect, as in every release.

Release bars
------------

``signoff run --release`` on each configuration, on the same build, each in
its own output folder, after the release run:

.. code-block:: text

   signoff run signoff/gldpc_engine.toml --release
   SIGNOFF PASS gldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   signoff run signoff/gldpc_engine_eco1.toml --release
   SIGNOFF PASS gldpc_engine_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   signoff run signoff/gldpc_engine_eco2.toml --release
   SIGNOFF PASS gldpc_engine_eco2: 30 passed; not applicable: lock, antenna, levels, faults

``lock`` has nothing to compare in a clone outside the project's folder;
``signoff lock`` in the project gives LOCK PASS.
