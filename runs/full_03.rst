Full run 03: a balanced clock tree and chains by clock leaf
==========================================================

This run takes the frozen RTL through the flow with the clock tree of
commit cf51b3f: ``make eco`` into ``build/flow`` with eight threads. Slack
through the SRAMs rests on their typical views under a 10% derate, so those
figures are estimates.

Diagnosis
---------

Full run 02's tree stage gave 162 ps of skew over the registers at SS and
11,579 hold buffers. The tree builder's own lines show why:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 158 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1552 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 22 delay buffers

The 158 clock gates are sinks of a macro tree of their own, each with a
subtree below it, and the builder balances the gates' inputs, not the flops
below them. Leaf groups then arrived between 277 and 410 ps at SS: the bank
rows' gates (40 flops, one buffer level below) earliest, the sorter's and the
input stage's gates (72 to 152 flops, two levels) latest. A chain link between
two such groups saw the whole difference as hold.

A first pass at the tree stage (run 03a, below) had the balanced tree and the
chains in leaf order of the fixes below, but the flow's hold margin of 20 ps:
7,780 hold buffers, of which 6,094 drive scan inputs. One of those links,
inside a single leaf, read at FF:

.. code-block:: text

   225.7 ^ u_loader/chan_wdata[22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   251.4 v u_loader/chan_wdata[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   264.4 v hold8036/Y (BUFx2_ASAP7_75t_R)
   277.3 v hold7417/Y (BUFx2_ASAP7_75t_R)
   ...
   -32.2  233.7   clock reconvergence pessimism
     5.0  238.7   library hold time
          38.7   slack (MET)

Without its two buffers the link holds by +12.8 ps: only the 20 ps margin
made it a repair.

Fixes
-----

- ``flow/clock_balance.tcl``, after the tree builder: each SRAM clock pin gets
  a buffer of its own, fed from the parent of the nearest register-tree leaf;
  then every branch whose latest leaf group is early by more than 60% of a
  stage (about 14 ps) gets a buffer stage, nearest the root first, round by
  round, with the stage delay measured after each round. Six rounds put in
  199 stages.
- ``scan_restitch_by_leaf`` in ``flow/scan.tcl``: the chains are stitched
  again after the tree, leaf by leaf, keeping their ports and lengths; 908 of
  the 8,610 links cross leaves.
- The hold margin of the repairs after the tree and global route is 8 ps
  (``flow/cts.mk``).
- ``scan_en`` drives the 8,626 scan enables through a balanced tree of three
  levels (512, 32 and 2 buffers, fanout 24 at most), built at stitching, and
  the flow's SDC has no multicycle on it any more.
- The clock report estimates clock wires at M5, as the platform routes clocks
  on M4 to M7; the platform's clock figure, near three times M5's, had read
  94 ps of skew on the same tree.

Tree stage, before and after
----------------------------

Clock figures are from ``scripts/clock_report.tcl`` on ``4_cts.odb`` with
placement parasitics, one corner a session; slack is the flow's own.

.. list-table::
   :header-rows: 1

   * - figure
     - full run 02
     - run 03a (margin 20)
     - run 03
   * - register skew at SS
     - 162 ps
     - 27.0 ps
     - 26.9 ps
   * - register insertion at SS
     - 290 to 452 ps
     - 398 to 425 ps
     - 398 to 425 ps
   * - register skew at FF
     -
     - 34.9 ps
     - 34.9 ps
   * - register insertion at FF
     -
     - 228 to 262 ps
     - 228 to 262 ps
   * - SRAM clock pins at SS
     - 352 to 457 ps
     - 404 to 417 ps
     - 404 to 417 ps, mean 1.5 ps before the registers'
   * - port registers at SS (161)
     -
     -
     - 400 to 424 ps, mean 408.5 ps
   * - hold buffers
     - 11,579
     - 7,780
     - 1,304
   * - of them on scan inputs (named hold*)
     - most
     - 6,094
     - 250
   * - of them on SRAM write data
     -
     - 238
     - 93
   * - cells after the tree (without taps and end caps)
     -
     - 65,907, 8,832 um2
     - 59,431, 8,360 um2
   * - setup WNS / hold WNS after repair
     - -0.7 / -26.4 ps
     - 0 / +15.6 ps
     - 0 / +2.6 ps

Runs 03a and 03 share the tree; they differ in the hold margin only, which
the stage stamps showed: ``stages: place reruns (changed: flow/place.mk)``
once the margin moved from the placement settings to the tree's.

Global route
------------

.. code-block:: text

   Total          2967427        702997           23.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 517894 um
   [INFO RSZ-0094] Found 29 endpoints with setup violations.
   [INFO RSZ-0046] Found 105 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 115 hold buffers.

No overflow on any layer (run 02: 22.96%, also none). The repair after global
route took setup from -68.9 ps (``u_lane0/u_solver_low/solve_look_y_mag[0]``)
to +6.1 ps by eight resizes and two buffers, and hold from -15.9 ps to
+8.0 ps with 115 buffers.

Detailed route and the ECO
--------------------------

Detailed routing took 1 h 39 min with eight threads at 24.4 GB, and ended with
no violation and no antenna violation:

.. code-block:: text

   Number of violations = 29909, 4894, 3745, 134, 6, 5, 5, 0

The ECO stage (``make eco``, ``flow/eco.tcl``) then read 5.5 ps worse setup
and 6.9 ps of hold on its own extraction, put buffers back on four scan inputs,
fixed 8 slew nets, 1 setup and 13 hold endpoints, and rerouted 43 nets. Its
detailed route failed, however:

.. code-block:: text

   [INFO FLW-0982] eco: routed: setup WNS -24.4 ps TNS -65.1 ps, hold WNS -6.9 ps TNS -6.9 ps
   [INFO FLW-0984] eco: 22 new or resized cells, 43 nets routed again
       Completing 60% with 1414477 violations.
       Completing 80% with 1910226 violations.

A second try on a copy, stopped after its first pass, read 871,407 markers at
40%. The router reads the guides of all 616,571 nets. A probe with no edit at
all, only ``remove_fillers`` and an empty ``global_route -start_incremental`` /
``-end_incremental`` pair on the same database, changed the guides of 6,390 of
the 59,541 routed nets, so the incremental global route moves guides away from
wires that stay in place, which would explain the markers; this is not yet
proven. Both were
stopped, and run 03 went to the finish with the route stage's own database
as ``5_route.odb`` (the stock flow's copy), so no ECO is in it.

Sign-off
--------

``signoff run`` with every check in both modes, on ``build/flow``:

.. code-block:: text

   SIGNOFF FAIL gldpc_engine (not signed off): 20 passed; failed: structure, drc,
   electrical, constrained; open: routing, lvs, slack, clocks; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

.. code-block:: text

   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": scan_in[12], scan_in[13], scan_in[15], scan_in[7]
   fail opens: 4 of 59577 signal nets open: net7421 (u_lane1/u_bank/gen_row[0].u_row/bank_mag[74]$_DFF_P_/SI on V1 at
        170.991 77.643 um does not reach u_chan0/u_mem/wd_in[35]), ...
   fail endpoints/func: 4 endpoints are unconstrained: u_lane1/u_bank/gen_row[0].u_row/bank_mag[74]$_DFF_P_/SI, ...
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[10], scan_in[3], scan_in[5], scan_in[9]
   fail slew/func/SS: 81 pins over; worst u_lane0/u_extrinsic/u_cg_unit/u_icg/SE 0.3558 ns (at most 0.32)
   fail slew/func/FF: 12 pins over; worst u_lane0/u_bank/gen_row[6].u_row/bank_mag[12]$_DFF_P_/D 0.3329 ns (at most 0.32)
   fail setup/func/SS: -0.02438 ns (at least 0), u_lane0/u_solver_high/look_x[0]$_DFF_P_/QN to
        u_lane0/u_solver_high/solve_look_x_mag[3]$_DFF_P_/D; 4 of 18086 endpoints miss, by 0.06512 ns in all
   fail hold/func/FF: -0.000806 ns (at least 0), u_rot_read/lane_ext[41]$_DFF_P_/QN to
        u_lane0/u_input/input_port_llr[24]$_DFF_P_/SI; 1 of 18085 endpoints miss
   fail slew/func/TT: 92.639 ps (at most 60), u_lane0/u_bank/gen_row[3].u_row/bank_mag[12]$_DFF_P_/CLK; 4 of 8628 pins over
   fail pending/*: nothing fails under the pending row gldpc_engine:drc: remove the row

The first three lines have one cause. The restitch took every scan input off
its net and then removed each buffer left driving nothing, and for four chains
that was the scan_in port buffer, whose output net was the chain's head: the
four first scan inputs were then joined to freed nets that the database gave
to other signals. The four other port-buffer misses are ports whose buffer the
repairs removed. The fix (commit after this run) keeps the chain heads, and
the ECO's port buffering covers the rest; both go into run 04.

.. list-table:: Sign-off figures, run 02 against run 03
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - setup slack, func: SS / TT / FF
     - -54.2 / +191.5 / +261.5 ps
     - -24.4 / +184.5 / +261.7 ps
   * - hold slack, func and shift: SS / TT / FF
     - +27.8 / +19.0 / +5.7 ps
     - +0.6 / +2.0 / -0.8 ps
   * - clock skew, port skew (sign-off)
     - 104.3 ps, 39.5 ps
     - 81.7 ps, 38.4 ps
   * - clock slew at TT, pins over 60 ps
     - 125.3 ps, 12
     - 92.6 ps, 4
   * - slew over the limit at SS
     - 73 pins
     - 81 pins (the test_mode tree and bank rows)
   * - router violations, judged DRC, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - static IR drop, VDD / VSS
     - 1.55% / 2.68%
     - 1.56% / 2.69%
   * - power on the workload (estimate)
     - 70.6 mW
     - 71.3 mW (clock 8.9, macros 40.2)
   * - cells, cell area, utilization after route
     - 70,087, 9,089.5 um2, 61.0%
     - 59,568, 8,376.5 um2, 58.2%
   * - Vt shares after route (LVT / RVT / SLVT)
     - 24.5 / 52.6 / 23.0% (at global route)
     - 29.4 / 43.6 / 27.0%
   * - wire, vias
     - 393,258 um, 732,406
     - 406,996 um, 695,347

The drop is mostly on VSS because the bump model gives VSS 32 feed points
against VDD's 54; the SRAMs' locked powers (40.2 mW of the 71.3) make up more
than half of the current.

Own checks
----------

On run 03's ``6_final.odb`` and GDS: the floorplan check passes the outline,
keep-out, pins, supply pins, macros, routing layers and lane densities (55.8%
and 55.4% without fillers and decaps) and fails the chains; the GDS keep-out
check passes; the four-state check passes in 60 s; the scan shift and the
shift check fail on the four broken chains, and the shift check reads a worst
SI hold of -37.1 ps where sign-off reads -0.8 ps. The stage report puts every
stage at 70.5 to 76.2% but lane 1's solve at 67.7%.

The clock report on extracted parasitics reads 81.6 ps of register skew at SS
(insertion 226 to 308 ps, mean 282 ps) and 48.4 ps at FF, against 26.9 ps at the
tree stage on placement parasitics, where M5 was assumed for every clock wire.
The 161 port registers spread by 46.3 ps at SS, and sign-off's port skew is
38.4 ps. The balance therefore has to be judged, and finished, on routed
parasitics.

The keep-out checks were shown failing on run 02's final database with a
filler placed in the keep-out (``cell keepout_probe in the keep-out``) and on a
copy of its GDS with one M2 rectangle there (``FAIL, 1 M1 to M4 shapes in the
keep-out``, exit 1); a missing GDS exits 2.

Stage report after route
------------------------

``make stage-report`` on run 03's ``6_final.odb``, at SS on extracted
parasitics with the flow's constraints. Share is the data arrival at the
stage register less the launch clock's arrival, over the 889 ps period. The
script exits with an error on lane 1's solve stage, the only one outside the
70 to 100% window.

.. list-table::
   :header-rows: 1

   * - lane
     - stage
     - startpoint
     - endpoint
     - path delay
     - share
   * - u_lane0
     - sort
     - ``u_lane0/u_input/hard[7]$_DFF_P_/QN``
     - ``u_lane0/u_sort/sort_pre_mag[7]$_DFF_P_/D``
     - 645.8 ps
     - 72.6%
   * - u_lane0
     - solve
     - ``u_lane0/solve_pattern[2]$_SDFFE_PP0P_/QN``
     - ``u_lane0/u_solver_high/solve_log_s1[4]$_DFF_P_/D``
     - 644.6 ps
     - 72.5%
   * - u_lane0
     - select
     - ``u_lane0/u_select/select_low_best[16]$_DFF_P_/QN``
     - ``u_lane0/u_select/gap[0]$_SDFF_PP1_/D``
     - 672.6 ps
     - 75.7%
   * - u_lane0
     - extrinsic
     - ``u_lane0/u_store/u_mem/rdata_out[23]``
     - ``u_lane0/u_extrinsic/extr_sum[30]$_DFF_P_/D``
     - 636.4 ps
     - 71.6%
   * - u_lane1
     - sort
     - ``u_lane1/u_input/hard[1]$_DFF_P_/QN``
     - ``u_lane1/u_sort/sort_pre_mag[11]$_DFF_P_/D``
     - 626.9 ps
     - 70.5%
   * - u_lane1
     - solve
     - ``u_lane1/solve_pattern[0]$_SDFFE_PP0P_/QN``
     - ``u_lane1/u_solver_high/solve_log_base[6]$_DFF_P_/D``
     - 601.7 ps
     - 67.7%
   * - u_lane1
     - select
     - ``u_lane1/u_select/select_low_best[19]$_DFF_P_/QN``
     - ``u_lane1/u_select/gap[0]$_SDFF_PP1_/D``
     - 677.2 ps
     - 76.2%
   * - u_lane1
     - extrinsic
     - ``u_lane1/u_store/u_mem/rdata_out[23]``
     - ``u_lane1/u_extrinsic/extr_sum[30]$_DFF_P_/D``
     - 636.2 ps
     - 71.6%

Lane 1's solve stage is 43 ps shorter than lane 0's on the same RTL: its worst
path ends at ``solve_log_base`` rather than ``solve_log_s1``. Both lanes have
the same logic, so the difference comes from placement and sizing. It stays
open.

The setup miss
--------------

Sign-off's worst path at SS starts at a scan flop of the smallest size that
drives a long net:

.. code-block:: text

   0.4037 ^ u_lane0/u_solver_high/look_x[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   3 25.4918 0.3297 0.1853 0.5890 ^ u_lane0/u_solver_high/look_x[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   4 10.6138 0.2041 0.2043 0.7933 v u_lane0/u_solver_high/_2086_/Y (INVx1_ASAP7_75t_R)
   ...
   1.2246 ^ u_lane0/u_solver_high/solve_look_x_mag[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The flop's output carries 25.5 fF at 330 ps of slew and takes 185 ps. The
repairs cannot size it, because ``DONT_USE_CELLS`` keeps ``SDF*`` away from
synthesis and so from every resizer step too, and the swap leaves every scan
flop at SDFHx1. Freeing SDFHx2 to SDFHx4 for the resizer is the fix for the
next run; it changes the make settings, so the whole flow reruns.

Scan enable at one period
-------------------------

With the flow's constraints at SS on extracted parasitics, the worst path from
``scan_en`` (budget 0 at the registers' mean clock arrival) reaches a scan
enable through the port buffer and the three tree levels in 162 ps and meets
the period with 560 ps to spare:

.. code-block:: text

    7.4  289.4 v scan_en (in)
   28.4  317.8 v wire7412/Y (BUFx12f_ASAP7_75t_R)
   34.3  352.1 v scan_en_buffer_2_0/Y (BUFx12_ASAP7_75t_L)
   37.0  389.0 v scan_en_buffer_1_13/Y (BUFx8_ASAP7_75t_L)
   55.4  444.4 v scan_en_buffer_0_218/Y (BUFx4_ASAP7_75t_L)
        560.0   slack (MET)

Sign-off holds ``scan_en`` constant in both modes, so this reading comes from
a scratch session, not from a committed check.
