Trial eco2_01: metal-only ECO 2 on full run 12's build
======================================================

ECO 2 was tried on the build of full run 12, whose base and ECO 1 are
current for this commit's flow inputs (``make resume-plan`` keeps every base
stage, ``make eco1-plan`` every ECO 1 stage). ECO 1's results there were built
before its stages were stamped, from inputs equal to the current ones, so
their stamps were written once by ``scripts/stages.py record`` without a
rebuild. The trial had two parts: ``make eco2-route`` alone, to read the
patch's timing and route, and then one ``make signoff NUM_CORES=8
SIGNOFF_CORES=4`` on the same build with the committed scripts, which kept
the base and ECO 1 and built ECO 2 again.

Patch
-----

Each of the four flag flops of the configuration parser (configuration and
iteration flags of slots 0 and 1) takes one inverting gate and one inverter
of groups ``g51`` (6 um north of the flops) and ``g46`` (14 um south), and its
``D`` moves onto the inverter. The gate's inputs are the flop's old next
state ``D``, its output ``Q`` (the existing inverter on ``QN``) and
``beat_framing``.

.. code-block:: text

   spare_g51_aoi22   !(A1 A2 + B1 B2)   A1  beat_framing
   spare_g51_aoi22   !(A1 A2 + B1 B2)   A2  frame_flags\[1\]
   spare_g51_aoi22   !(A1 A2 + B1 B2)   B1  u_cfg/_0923_
   spare_g51_aoi22   !(A1 A2 + B1 B2)   B2  u_cfg/_0923_
   spare_g51_aoi22   !(A1 A2 + B1 B2)   Y   eco2_frame_flags_1_n
   spare_g51_inv0    !A                 A   eco2_frame_flags_1_n
   spare_g51_inv0    !A                 Y   eco2_frame_flags_1_next
   ...
   19 nets touched by the patch, 8 of them new
   0 other nets with moved guides taken up
   detailed route: 2452 s, 0 markers left, antenna check clean
   cells: 137184 at the start, 0 added, 0 removed, 0 resized, 0 moved

The whole-die detailed route on 8 threads took 41 min (peak 27.4 GB), with
19, 1 and 0 violations after its first three iterations. The design's slack
did not move: setup +8.8 ps at SS and hold +4.0 ps at FF in the functional
mode, before and after, in the script's own extracted timing.

Slack at the changed pins
-------------------------

The script reports the setup and hold slack of the worst path through every
changed pin, in both modes at both corners, before the patch (the 13 pins that
exist then) and after it (those and the 28 signal pins of the used spares).
The table gives the start's pins, before / after, in ps. The full report is
``runs/eco2_01_slack.txt``.

.. list-table::
   :header-rows: 1

   * - pin
     - setup SS func
     - setup SS shift
     - hold FF func
     - hold FF shift
   * - ``u_cfg/frame_flags[1]$_DFFE_PP_/D``
     - 488.8 / 440.4
     - 4599.8 / 4551.4
     - 41.1 / 47.8
     - 41.1 / 47.8
   * - ``u_cfg/_3201_/Y`` (its old ``D``)
     - 488.8 / 440.4
     - 4599.8 / 4551.4
     - 41.1 / 57.4
     - 41.1 / 57.4
   * - ``u_cfg/_1741_/Y`` (its ``Q``)
     - 587.4 / 564.9
     - 4698.4 / 4675.9
     - 70.1 / 47.8
     - 70.1 / 47.8
   * - ``u_cfg/frame_flags[4]$_DFFE_PP_/D``
     - 488.8 / 439.3
     - 4599.8 / 4550.3
     - 24.0 / 36.9
     - 24.0 / 36.9
   * - ``u_cfg/_3207_/Y``
     - 488.8 / 439.3
     - 4599.8 / 4550.3
     - 24.0 / 44.5
     - 24.0 / 44.5
   * - ``u_cfg/_1739_/Y``
     - 583.7 / 553.2
     - 4694.7 / 4664.2
     - 80.2 / 54.3
     - 80.2 / 54.3
   * - ``u_cfg/frame_flags[2]$_DFFE_PP_/D``
     - 526.8 / 465.2
     - 4637.8 / 4576.2
     - 16.4 / 38.7
     - 16.4 / 38.7
   * - ``u_cfg/_3253_/Y``
     - 526.8 / 465.2
     - 4637.8 / 4576.2
     - 16.4 / 38.7
     - 16.4 / 38.7
   * - ``u_cfg/_1731_/Y``
     - 591.7 / 555.6
     - 4702.7 / 4666.6
     - 70.5 / 53.1
     - 70.5 / 53.1
   * - ``u_cfg/frame_flags[5]$_DFFE_PP_/D``
     - 553.7 / 491.4
     - 4664.7 / 4602.4
     - 16.7 / 39.5
     - 16.7 / 39.5
   * - ``u_cfg/_3255_/Y``
     - 553.7 / 491.4
     - 4664.7 / 4602.4
     - 16.7 / 39.5
     - 16.7 / 39.5
   * - ``u_cfg/_1730_/Y``
     - 604.0 / 566.7
     - 4715.0 / 4677.7
     - 71.0 / 57.9
     - 71.0 / 57.9
   * - ``u_loader/_0681_/Y`` (``beat_framing``)
     - 659.1 / 601.4
     - 4766.6 / 4698.9
     - 27.6 / 36.9
     - 27.6 / 36.9

Setup at the flags' ``D`` pins fell by 37 to 62 ps, two gates and up to 2 x
20 um of wire, and kept more than 439 ps. Hold at them rose from 16.4 ps to
36.9 ps at least. The worst figures over the used spares' pins are the same
(setup 439.3 ps, hold 36.9 ps), so no path needed another spare or a buffer.

make signoff on the kept build
------------------------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=4`` on the same build, from a clean
clone of 7b5d81b, took 81 min. It kept every stage of the base and of ECO 1
and built ECO 2 once:

.. code-block:: text

   stages: synth kept (7 results)            ... stages: finish kept (9 results)   (base)
   stages: synth kept (7 results)
   stages: route kept (6 results)
   stages: finish kept (9 results)                                               (ECO 1)
   stages: synth stamped  stages: route stamped  stages: finish stamped            (ECO 2)

ECO 2's second route took 42.5 min and wrote a database byte-identical to
the first part's (same MD5), with the same slack report. ECO 1's sign-off ran
beside the base's sign-off and ECO 2's route, and at the route's first
iteration the three held 35 GB of the machine's 47, with the route still
15 GB short of its 27.4 GB peak. ECO 1's sign-off was stopped there and run
again once the route had ended, and ``make signoff`` now starts ECO 1's
sign-off only after ECO 2's route. The base's sign-off took 23 min and ends
long before ECO 2's route in a clean run, which starts about 55 min after
the base's views.

.. code-block:: text

   SIGNOFF PASS gldpc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS gldpc_engine_eco1: 30 passed; not applicable: lock, antenna, levels, faults        (run again, record compared)
   SIGNOFF FAIL gldpc_engine_eco2 (not signed off): 28 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults, record

ECO 2 failed only ``rebuilt``, since its views were not yet committed.
``frozen`` passed 7 of 7 (ports, pins, pin order, outline, placement, clock
tree and base layers), ``equiv`` proved the patched database against the
patched RTL's synthesis, and ``goals`` passed 10 of 10:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (run 12's build, sign-off run again)
     - ECO 2 (trial eco2_01)
   * - cells added, removed, resized, moved
     - 70, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - 139
     - 19
   * - setup at SS, func; hold at FF
     - +8.8 ps; +4.0 ps
     - +8.8 ps; +4.0 ps
   * - clock slew at TT; port skew at SS
     - 34.7 ps; 35.5 ps
     - 34.7 ps; 35.5 ps
   * - IR drop; power
     - 2.70%; 71.6 mW
     - 2.70%; 71.6 mW
   * - wire length
     - 407,180 um
     - 407,330 um

Every own check passed on all three databases: floorplan, keep-out in the GDS
and LEF, scan shift through 16 chains and 8,766 flops, four-state on ECO 2's
final netlist, stage report, clone record, clock report, shift check, and
the spare check, which on ECO 2's database found the 8 listed spares
connected and every other spare tied:

.. code-block:: text

   spare check: used spare_g51_aoi22 AOI22x1_ASAP7_75t_L: A1 on beat_framing, A2 on frame_flags\[1\], B1 on u_cfg/_0923_, B2 on u_cfg/_0923_, Y on eco2_frame_flags_1_n (1 load)
   spare check: 56 groups, 728 cells (8 used by the ECO), 99.61 um2
   spare check: all passed

The ECO's views were then committed in 7e49d84 (LEF and SS view equal to
ECO 1's, FF view within 0.23 ps), with the figures in ``runs/signoff.csv``
and the ``nets_rerouted`` bound of 25. On a fresh clone of 7e49d84 with the
same build:

.. code-block:: text

   make eco2-signoff-run SIGNOFF_RECORD=      (record compared)
   SIGNOFF PASS gldpc_engine_eco2: 30 passed; not applicable: lock, antenna, levels, faults
   signoff run signoff/gldpc_engine_eco2.toml --release
   SIGNOFF PASS gldpc_engine_eco2: 30 passed; not applicable: lock, antenna, levels, faults

.. image:: eco2_01_region.png

The ECO's region in ECO 2's GDS (M2 to M4): the used spares of groups ``g51``
(top) and ``g46`` (bottom) in red, the four changed flops in black. Made by
``make image-eco2``.

What was not run: a clean build of ECO 2's configuration from an empty build
folder; that is the release run. The spare flops, their clock leaf and the
scan splice were not used.
