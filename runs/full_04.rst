Full run 04: run 03 with the chain heads kept and wider repair margins
======================================================================

This run repeats run 03 with the fixes that its sign-off called for: the
leaf-order restitch keeps the chain heads (commit abcc033), and
the repairs at placement, after the tree and after global route take a 30 ps
setup margin, 20% slew and capacitance margins and a 10 ps hold margin. The
scan.tcl change reran the flow from the floorplan (``stages: floorplan reruns``);
synthesis was kept. It ran as ``make eco`` into its own work folder with eight
threads, and was to stop before the ECO stage, whose detailed route does not
converge (runs/full_03.rst).

.. list-table:: Tree stage and global route, run 03 against run 04
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - register skew at SS after balancing (placement parasitics)
     - 26.1 ps, 199 stages
     - 25.1 ps, 200 stages
   * - links between leaves after the restitch, buffers removed
     - 908, 10 (four of them port buffers)
     - 910, 0
   * - hold buffers after the tree
     - 1,304
     - 1,612
   * - setup / hold after the repair at global route
     - +6.1 / +8.0 ps
     - +31.3 / +10.0 ps
   * - hold buffers at global route
     - 115
     - 145
   * - global route overflow, resources used
     - 0, 23.69%
     - 0, 23.87%

Route and sign-off
------------------

Detailed routing converged with no violation (29,723 markers at the first
pass to 0). The flow was stopped before the ECO stage, and the route stage's
own database went to the finish, GDS, views, ``signoff run`` in both modes and
the own checks.

.. code-block:: text

   SIGNOFF FAIL gldpc_engine (not signed off): 21 passed; failed: structure, routing,
   lvs, constrained, record; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

``structure``, ``routing``, ``lvs`` and ``constrained`` fail only on their
pending rows, under which nothing fails any more: the restitch fix closed the
unread scan inputs, the opens and the unconstrained scan inputs. ``record``
fails because run 03's figures were recorded (setup -24.4 ps against +11.6 ps).
What still fails:

.. code-block:: text

   fail hold/func/FF: -0.003884 ns (at least 0), u_rot_read/lane_llr[41]$_DFF_P_/QN to
        u_lane1/u_select/select_high_best[29]$_DFF_P_/SI; 2 of 18089 endpoints miss
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[10], scan_in[5]
   fail port_skew/func/SS/clk: 0.059385 ns (at most 0.04445),
        u_lane0/u_bank/gen_row[13].u_row/bank_sel[2]$_DFF_P_/CLK at 0.4246, mean 0.3652; 2 of 193 port registers over
   fail slew/func/TT: 96.045 ps (at most 60), u_lane0/u_bank/gen_row[2].u_row/bank_mag[50]$_DFF_P_/CLK; 23 of 8628 pins over

.. list-table:: Sign-off figures, run 03 against run 04
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - setup slack, func: SS / TT / FF
     - -24.4 / +184.5 / +261.7 ps
     - +11.6 / +201.1 / +262.5 ps
   * - hold slack, func and shift: SS / TT / FF
     - +0.6 / +2.0 / -0.8 ps
     - +2.9 / +2.4 / -3.9 ps
   * - slew over the limit at SS
     - 81 pins
     - none
   * - clock skew, port skew (sign-off)
     - 81.7 ps, 38.4 ps
     - 98.5 ps, 59.4 ps
   * - clock slew at TT, pins over 60 ps
     - 92.6 ps, 4
     - 96.0 ps, 23
   * - mean clock arrival at SS / TT / FF
     - 369 / 271 / 217 ps
     - 365 / 268 / 215 ps
   * - router violations, judged DRC, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - static IR drop, VDD / VSS
     - 1.56% / 2.69%
     - 1.69% / 2.68%
   * - power on the workload (estimate)
     - 71.3 mW
     - 71.3 mW
   * - cells, cell area, utilization
     - 59,568, 8,376.5 um2, 58.2%
     - 59,988, 8,413.8 um2, 58.3%
   * - wire, vias
     - 406,996 um, 695,347
     - 408,851 um, 700,349

Own checks on run 04's final database and GDS: the floorplan check passes
every item (lanes 56.1% and 55.3%, chains balanced), the GDS keep-out check
passes, the scan shift passes on all 16 chains, and the four-state check
passes in 69 s. The stage report fails both solve stages, lane 0 at 69.4% and
lane 1 at 67.7%, with the other six at 70.5 to 76.2%.

What is left is small, and the routed-database ECO would close the hold and
port-buffer misses, but its detailed route does not converge. The clock slew
and port skew come from lane 0's bank rows, whose leaf nets were balanced on
placement parasitics; the next step is to balance on routed parasitics.

Stage report after route
------------------------

``make stage-report`` on run 04's ``6_final.odb``, at SS on extracted
parasitics:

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
     - 616.7 ps
     - 69.4%
   * - u_lane0
     - select
     - ``u_lane0/u_select/select_low_best[4]$_DFF_P_/QN``
     - ``u_lane0/u_select/gap[0]$_SDFF_PP1_/D``
     - 658.3 ps
     - 74.0%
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
     - 627.1 ps
     - 70.5%
   * - u_lane1
     - solve
     - ``u_lane1/solve_pattern[0]$_SDFFE_PP0P_/QN``
     - ``u_lane1/u_solver_high/solve_log_base[6]$_DFF_P_/D``
     - 601.9 ps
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
