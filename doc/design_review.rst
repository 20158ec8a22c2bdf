Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Each finding below was fixed in the plan or
in the specification, and each has the test or run that covers it. Cycle
numbers count from the cycle that presents a check's first read address. A
second review of the plan added case S1. Cases C1 to C8 came from the full
runs during closure, each from a run record, and are handled in the same way.
Cases E1 to E4 came from the review of the plan for release 1.1, the
functional ECO that holds the decoded output and status at 0 while not valid.
The review of the plan for release 1.2, which adds spare cells to the base,
gave cases S1 to S5 in the last table. Its S1 is not the first review's S1
above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With two magnitude banks a lane, check k+2 starts at cycle 32 and
       rewrites check k's bank from cycle 36, while check k's late patterns
       look up corrected positions until about cycle 44. A late correction in
       the first chunks then reads the wrong magnitude.
     - high
     - Three banks a lane in rotation, check k in bank k mod 3, with one 3:1
       select ahead of the lookup ports.
     - The bench's ``directed`` run, whose vectors hold checks where a late
       pattern corrects a position below 72 and becomes ``D`` or ``C``, and the
       sustained ``workload`` run, both compared bit-exactly.
   * - R2
     - Flops with asynchronous reset map to ``DFFASRHQNx1``, which has no scan
       twin, so several hundred control flops would stay off the chains.
     - high
     - Synchronous reset or none on every flop but the synchronizer's two.
       ``llr_ready``, ``dec_valid`` and ``stat_valid`` are gated by the
       synchronizer's output. The minimum reset is 4 cycles.
     - The bench's reset runs check the three outputs low right after
       ``rst_n`` falls and in the first cycle after, and offer a beat in the
       first cycle after release. The scan shift simulation runs through all
       16 chains.
   * - R3
     - "Least metric strictly above ``M_D``" drops a distinct codeword that ties
       with ``D``, giving w = +3 where the tie rule gives w = −2.
     - medium
     - ``C`` is the best candidate whose canonical flip set differs from
       ``D``'s, with ties to the lowest pattern.
     - The ``directed`` run, whose vectors hold checks with two distinct
       codewords at equal metric.
   * - R4
     - Rounding the sum ``β·d − y`` and rounding the product ``β·d`` differ on
       half-unit codes (β = 8, d = +1, y = +3 gives −3 or −2).
     - medium
     - Both α and β products are rounded to nearest, ties away from zero,
       before the sum.
     - The model's self-test on that case, and the ``directed`` run with β at
       half-unit codes and α·W at ±n.5.
   * - R5
     - With ``test_mode`` held at 1 the timer passes no edge through the ICGs,
       so the flow would repair no hold on the gated flops' shift paths.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. The sign-off
       modes apply the case analysis.
     - The placement record's count of unclocked flops in the flow's view, and
       sign-off timing in mode ``shift`` at the fast corner.
   * - R6
     - About 4,100 um2 of lane cells in the south strip is 58% before the third
       bank, repair and the clock tree, while the east region is nearly empty.
     - medium
     - Lane 1 also takes the east region below the keep-out, and the lane
       boundary is set so that both lanes stand below 60% at placement.
     - Density by region in the placement record.
   * - R7
     - A 6-bit saturation to −32 would store magnitude 32 as 0 (R = −8,
       W = −7, α = 55/16).
     - low
     - ``sat6`` saturates symmetrically to ±31.
     - The model's self-test on that case, and the ``directed`` run.
   * - R8
     - One feed point a bump reads a pessimistic drop at this power density.
     - low
     - Each bump is modelled as a 16 um pad, 50 um apart for each rail, feeding
       the M9 strap points under it.
     - Sign-off's drop analysis with that source list, in the first full pass.
   * - R9
     - Four lanes write 96 bits of ``y`` a cycle, more than one 64-bit lane
       store takes, so ``LANES = 4`` needs eight macros.
     - low
     - Stated in the specification. The block is built at ``LANES = 2``.
     - The cell count of the trial synthesis, recorded with the macro count.
   * - S1
     - Sign-off mode ``shift`` with ``test_mode`` held at 1 removes the clock
       behind every lane clock gate, so a hold miss between two gated flops on
       a chain would pass both modes.
     - high
     - Mode ``shift`` holds only ``scan_en`` at 1 and leaves ``test_mode``
       free, so clocks pass the ICGs.
     - Sign-off timing in mode ``shift``, and a check of the shift-mode timing
       that fails when any scan flop has no clock or no scan-input hold check.
   * - C1
     - The ECO's detailed route on run 03 grew to 1.9 million markers. Its
       session had none of the route stage's layer ranges, pin access or
       router arguments, and an empty incremental global route in it moved
       the guides of 6,390 nets.
     - high
     - The ECO session takes those settings from the route stage's variables,
       takes up the wires of any net whose guides moved, and fails on a
       marker or an open net.
     - ``make eco-empty`` on run 04's routed database (no guide moved), and
       the ECO stage of the full run that ``make signoff`` builds.
   * - C2
     - A repair after the clock tree removed the port buffers of
       ``scan_in[5]`` and ``scan_in[10]`` in run 04.
     - medium
     - Port buffers are set dont_touch before detailed placement. The ECO
       keeps its port-buffer step as a guard.
     - Sign-off's port buffer item and the ECO report's count of buffers added
       by the guard, in the full run.
   * - C3
     - Leaves of lane 0's bank rows had flops on both sides of the lane store
       and buffers 15 um from their flops. The routed leaf wires grew to
       110 um, and 23 clock pins reached 96 ps of slew at TT.
     - high
     - Leaves whose flops stand on both sides of a macro are split there,
       leaf buffers move to their sinks' centre before balancing, trunk and
       branch nets get double spacing on M5 to M7, and the global route stage
       measures skew and clock-pin slew on its own parasitics and pads early
       branches again. Double width as well left RECTONLY markers on M5 that
       the router did not clear (run 06).
     - Sign-off's clock slew, port skew and register skew in the full run,
       and the global route log's clock reports.
   * - C4
     - Two scan links between flops of different clock leaves held by 10 ps
       at global route and missed by 3.9 ps at FF after extraction in run 04.
     - medium
     - Scan links across leaves get buffers at global route up to 20 ps of
       hold slack.
     - Sign-off's hold at FF in mode ``shift`` in the full run.
   * - C5
     - The stage report timed the routed design without wire parasitics and
       failed the solve stages at 69.4% and 67.7%.
     - medium
     - The report reads the extracted SPEF before timing. No pipeline change
       follows, since every solver stage carries a real path.
     - The report on run 04's final database (80.6 to 86.6%), and on the full
       run.
   * - C6
     - Register cloning ran only on a copy of the placed database, so the
       signed-off netlist held no clone.
     - medium
     - Cloning is a step of global placement, before the chains are stitched.
     - The clone record of the full run, sign-off's ``equiv`` and
       ``structure`` on the cloned netlist, and the scan shift simulation.
   * - C7
     - The hand-off LEF covered the 30 x 30 um keep-out with obstructions on
       M1 to M4, so the chip could not place or route its monitor there.
     - medium
     - The LEF's M1 to M4 obstructions are cut around the keep-out.
     - The LEF keep-out check, failing on run 04's LEF and passing on the new
       one.
   * - C8
     - The ECO stage's detailed route redid the whole design (1 h 38 min on
       run 04, with no edit). Two causes, read from run 07's ECO:
       ``repair_design`` reads no SPEF and counted three slew misses on wire
       load models that the extraction did not have, and ``pin_access`` run
       inside the incremental global route marked every net dirty, so
       ``global_route -end_incremental`` took up the wires of all 60,726 nets.
     - high
     - The timer counts slew, capacitance and fanout misses on the extracted
       parasitics, and ``repair_design`` runs only on a miss. Pin access runs
       before the incremental route starts. An ECO that changes no cell keeps
       placement and wires and hands on the route stage's file; the
       extraction runs in a session of its own on database files, since in
       run 08 the ECO's database, written after an in-session extraction,
       had lost the router's patches and 4 M2 end extensions (sign-off's
       routing, drc and lvs failed).
     - The ECO on run 07's routed database: no edit, wires kept and the file
       handed on (9 min at 4 threads); with a hold margin of 8 ps forced, 37
       hold buffers and 198 nets without wires before the detailed route,
       routed to 0 markers in 58 min on 6 threads (this path's database has
       not been through sign-off). Run 08 and the ECO stage of run 09.
   * - E1
     - Bounds on ``nets_rerouted`` and ``cells_added`` taken from the patch's
       own count fail: 66 gates and 4 buffers touch 138 nets, but the router
       also moves neighbours, and nets whose pins lose access are routed
       again (198 nets for 37 hold buffers on run 07's database).
     - medium
     - ``cells_moved`` stays at 0. ``cells_added`` and ``nets_rerouted`` are
       bounded from a trial of the ECO on a rebuilt release 1.0 database,
       with the allowance and its reason in the ECO's sign-off configuration.
     - Full run 11, the ECO on run 10's database: 70 cells added, 609 nets
       rerouted, 0 moved, within bounds of 70 to 80 cells and 1,500 nets
       set from a whole-die route on run 07's database (640 nets rerouted for
       198 taken up). Sign-off's ``frozen`` and ``goals`` checks of the ECO's
       configuration.
   * - E2
     - Gates copied by net name onto the ``dec_valid`` port net would put 35
       loads on a dont_touch net against the fanout limit of 24, which the
       resizer never buffers. ``stat_valid`` also feeds no status logic.
     - medium
     - Each gate takes its valid from the input net of the valid's port
       buffer, the output of the reset gating cell, through one of two tree
       buffers a valid that the patch places and sizes. Every port net keeps
       its single buffer.
     - Sign-off's ``electrical`` fanout items and ``structure`` on the ECO's
       database (full run 11). In ECO run eco1_01 the tree buffers first
       stood at their loads' centre, and the status path from the reset
       synchronizer missed by 9 ps at SS in the functional mode; beside the
       gating cell, as BUFx8, they left 27 ps (25.7 ps in run 11).
   * - E3
     - A cell that a repair adds after the only detailed route has no wires,
       so the ECO stops on unrouted nets, and one more whole-die detailed
       route costs about an hour on 6 threads.
     - medium
     - The new paths are checked on global-route parasitics and any repair
       runs before the detailed route, so that one route serves; the design
       is then extracted in a session of its own and only checked. Holding
       the other nets as special wires made that route fast, but the router
       does not check corner spacing or end-of-line keep-out against special
       wires, so the route covers the whole die.
     - Full run 11: no repair needed (0 slew, capacitance or fanout misses
       before the route), one whole-die detailed route of 51 min on 8
       threads, markers 48, 2, 2 and 0. Runs eco1_01 and eco1_02 record the
       held-net routes and their failed routing checks.
   * - E4
     - No arc from ``rst_n`` appears in the timing views: the release's views
       carry only a check of ``rst_n`` against ``clk``, so the 66 arcs from
       ``rst_n`` that the plan expected are not written either.
     - low
     - The claim is dropped. The integration notes state that the gated
       ports fall with ``rst_n`` without a clock edge, and release 1.1's views,
       with the changed ``clk`` arcs, are committed apart from release 1.0's.
     - Sign-off's ``rebuilt`` check in the ECO's configuration, and the
       patched bench's check a picosecond after every fall of ``rst_n``.

Release 1.2: spare cells
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The placement gate fails on any line of ``check_setup``, which lists
       every tied spare clock pin as unclocked (112 of them), and the clock
       report stops at the first register clock pin without an arrival.
     - high
     - Both leave out the spare flops' clock pins by name and still fail on
       any other unclocked register.
     - CI's placement gate and ``make clock-report`` in full run 12's own
       checks on both databases. Trial 12 (runs/place_12.rst) shows each
       failing on a copy with one ordinary register's clock tied to a spare
       tie net (``tests/cases/unclocked``).
   * - S2
     - A plain 20 um grid from the core origin leaves the SRAM channels and
       the east edge more than 25 um from a group.
     - medium
     - The grid starts half a pitch inside the core, a group stands on each
       channel's axis, points on a macro, its halo or the keep-out move to the
       nearest free site, and edges more than 10 um from the grid get groups
       of their own. The bound is 25 um from a cell's centre to a group's
       nearest cell.
     - ``make spare-check`` on both final databases of full run 12 and on the
       placed database in CI. ``tests/cases/spare_check/run.sh`` shows it
       failing with the group nearest the farthest cell removed (27.7 um), as
       well as on each of the other rules.
   * - S3
     - A used spare flop without scan pins could never join a chain.
     - medium
     - The spare flops are ``SDFHx1`` with ``D``, ``SI``, ``SE`` and ``CLK``
       tied low, left out of the stitch, the restitch, the cloning and both
       scan checks by name.
     - ``make spare-check`` (no spare on a chain), ``make scan-check`` and
       ``make shift-check`` on both final databases of full run 12: 16 chains,
       8,766 flops, 112 spare flops left out.
   * - S4
     - Every cell is placed again and the tree rebuilt, so the committed
       views of both configurations fail ``rebuilt``.
     - medium
     - Both configurations' views are committed from a build of the release
       1.2 flow.
     - Sign-off's ``rebuilt`` in both configurations of the release commit
       on full run 12's build, 3 of 3 each. Run 12 itself failed ``rebuilt``
       on the views of releases 1.0 and 1.1, which its checkout still held
       (runs/full_12.rst).
   * - S5
     - The tree stage cleared dont_touch on every instance before the
       restitch, spares included.
     - low
     - The tree stage releases every dont_touch but the spares'.
     - ``make spare-check`` on both final databases of full run 12 (gates,
       buffers, tie cells and tie nets dont_touch), shown failing on a copy
       with one gate's and one tie net's dont_touch cleared.

Release 1.3: metal-only ECO 2
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - A trial of ECO 2 followed by a clean release run of all three
       configurations does not fit in one working session. Run 12 took 256
       minutes for the base and ECO 1, and ECO 2's chain adds its synthesis,
       whole-die route, extraction, finish, views and sign-off.
     - high
     - The trial runs on a kept build whose base and ECO 1 are current (full
       run 12's). The release is one clean ``make signoff`` of all three
       configurations, with ECO 2 chained after ECO 1's finish and the
       sign-offs in parallel, started at the beginning of a session.
     - Trial eco2_01 (runs/eco2_01.rst) on full run 12's build: ECO 2's
       route and ``make signoff`` of all three configurations in 81 min.
       Full run 13 (runs/full_13.rst), the release run, started at 21:48 UTC
       and ended after 259.7 min with SIGNOFF PASS for all three; its
       critical path was the base to its views (131 min), ECO 1's build (57
       min), ECO 2's build (52 min) and ECO 2's checks (21 min).
   * - M2
     - Building ECO 2 on ECO 1 repeats ECO 1's route. ``eco1`` always ran
       its route and finish and rewrote ``build/eco1/src``, so a target
       depending on it would rerun a 27 GB whole-die route and rewrite ECO
       1's database while ECO 1's sign-off reads it, and two such routes do
       not fit in 47 GB.
     - medium
     - ECO 1's and ECO 2's synthesis, route and finish are stamped by
       content (``eco/eco1/stages.txt``, ``eco/eco2/stages.txt``), with the
       earlier configuration's stamps among the route's inputs. The patched
       sources are replaced only when their content changes. ECO 2 runs after
       ECO 1's finish in the same background job of ``make signoff``.
     - ``make signoff`` on full run 12's build with ECO 1's stamps present
       (runs/eco2_01.rst): every base and ECO 1 stage kept, ECO 2 built once.
       Full run 13's log shows one route for each configuration.
       The same trial found that ECO 1's sign-off, the base's and ECO 2's
       route together would exceed the memory, so ECO 1's sign-off now waits
       for ECO 2's route.
   * - M3
     - The bench cannot take a thirteenth run, and its case files are
       shared, so a new run fails ``design`` in ECO 2's configuration and a
       changed framing case fails the base's and ECO 1's benches.
     - medium
     - The cut cases go into ECO 2's own case data (``tests/cases/eco2``),
       written by the patched model, holding the old framing sequence, and
       selected by the framing run's ``+cases=`` plusarg in ECO 2's design
       file.
     - ``make eco2-function`` (bench, coverage, mutants on the patched RTL)
       and ``make eco2-bench-release`` (the patched bench failing on release
       1.2's RTL on the carried flags only, passing on the patched RTL), both
       in CI. ``make function`` and ``make eco1-function`` still pass with
       the shared case files unchanged.
   * - M4
     - No single spare gate makes the change, and the route must add no
       diode. The next state ``D or (cut and Q)`` needs a non-inverting
       AND-OR, but ``AOI22`` and ``OAI22`` invert, the flops have only
       ``QN``, and no input can be tied high. ECO 1's script runs antenna
       repair, and one diode breaks the goal of no cell added.
     - low
     - Each of the four flops takes an ``AOI22`` or ``OAI22`` and an
       inverter, from two groups, with the flop's existing ``Q`` net and
       ``beat_framing`` as inputs. ECO 2's script has no antenna repair and
       stops on any antenna violation.
     - The patch table in ``eco/eco2/eco2.tcl``. In trial eco2_01,
       sign-off's ``equiv`` passed against the patched RTL's synthesis,
       ``frozen`` passed with the base layers kept, ``goals`` with 0 cells
       added, removed, resized and moved, and the route ended with no
       antenna violation.

Release 1.4: hand-off views and the Vt share
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - The SS Liberty views held no wire parasitics. The views' script
       extracted in the SS session and wrote the SPEF, but read it back only
       in the FF session, and extraction alone leaves the timer without wire
       parasitics. Every SS input pin read its bare pin load (``llr_valid``
       0.52 fF against 16.40 fF in the FF view), and the SS clock tree path,
       output arcs and input constraints left the wire delay out. Sign-off's
       ``rebuilt`` compares a view with a fresh build by the same script, so
       it passed.
     - high
     - ``flow/views.tcl`` reads the SPEF back in the session that writes
       it. ``make lib-spef-check``, in ``make signoff`` for all three
       configurations, compares each committed view's input capacitances
       with the SPEF's wire capacitance plus the load pins' capacitance at
       the view's corner, within 0.01 fF or 0.5%.
     - Full run 14 (runs/full_14.rst): ``make lib-spef-check`` on run 14's
       databases failed release 1.3's SS views in all three configurations
       (87 of 87 inputs) and passed their FF views; run 14's views pass at
       both corners, within 0.0001 fF. The check's cases on hand-written
       inputs (``tests/lib_spef_cases.sh``, in CI) fail a view with bare pin
       loads, a missing port and unreadable inputs. The release run's
       ``make signoff`` passed it on all three configurations.
   * - V2
     - The clock report extracted a routed database without reading the SPEF
       back, the same cause as V1.
     - medium
     - ``scripts/clock_report.tcl`` writes the extracted SPEF and reads it
       back.
     - On run 14's base database, the old script gave a mean insertion at
       the registers of 304.0 ps at SS and 178.5 ps at FF, the mended one
       410.0 ps and 237.4 ps (runs/full_14_checks.txt).
   * - V3
     - The SLVT share (at most 35% of the cells) was last measured after run
       03, and the flow lets the repairs use SLVT without bound.
     - medium
     - ``make vt-check`` counts the cells of each final database by Vt and
       fails above the bar; ``make signoff`` runs it on all three
       configurations, and CI on the placed database with its failing cases
       (``tests/vt_cases.sh``).
     - Full run 14: 26.29% SLVT on the base, 26.26% on ECO 1 and ECO 2.
       The check failed at a bar of 34.5% on synthesis 01's database
       (34.62%), and fails in CI at 1% on the placed database.
