Full run 02: scan, clock tree and global route
==============================================

This run took the RTL of commit a4224cb through synthesis, floorplan with the
scan swap, placement with chain stitching, the clock tree and global route,
with ``flow/config.mk`` and six threads (``make route``). It is the first run
with scan flops and clock gates in the placed netlist. Slack is read by the
flow at SS with the 5% derates, 10% on the SRAM views and the uncertainty of
27 and 8 ps, so every path through a macro is an estimate.

.. image:: full_01_place.png
   :width: 600

Run 01 and its fix
------------------

Run 01 tied every SE pin to ``scan_en`` in the swap, before placement. Global
placement then diverged:

.. code-block:: text

   [INFO GPL-1012] Total routability artificial inflation: 3528.16 (+41.67%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

One unbuffered net on 8,626 pins, with a port budget on it, pulled every flop
together and gave the timing-driven passes an unrepairable slew. The swap now
leaves SE open and the stitch ties it after global placement, where placement
repair buffers it. Run 02 placed at once.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - detailed placement
     - clock tree
     - global route
   * - worst setup slack at SS
     - -44.5 ps
     - -0.7 ps
     - +2.5 ps
   * - setup TNS
     - -2.95 ns
     - -0.65 ps
     - 0
   * - worst hold slack at FF
     -
     - -26.4 ps
     - +13.9 ps
   * - standard cells
     -
     -
     - 70,087, 9,090 um2

Scan: 8,626 flops on 16 chains, 14 of 539 and 2 of 540, with only the reset
synchronizer's two flops off. Vt at global route: SLVT 23.0%, LVT 24.5%, RVT
52.6% of the cells. Density by region after placement:

.. code-block:: text

   lane 0           3413.7 um2 of cells in    6503.9 um2 free, density  52.5%
   lane 1 strip      944.0 um2 of cells in    1987.4 um2 free, density  47.5%
   lane 1 east      2442.1 um2 of cells in    4464.8 um2 free, density  54.7%
   lane 1           3386.2 um2 of cells in    6452.2 um2 free, density  52.5%

Global route ended with no overflow on any layer (22.96% of the resources
used, 511,355 um of wire). The hold repair after the tree inserted 11,579
buffers, most of them on the chain links between neighbouring flops, which
have no logic; a further 669 went in after global route.

Detailed route, finish and sign-off
-----------------------------------

The detailed route resumed from this run's ``5_1_grt.odb`` in the cache, with
eight threads, and took 1 h 42 min at 24.8 GB. Then fill cells, the final
report, the GDS, the views (``make write-views``) and ``signoff run`` with every
check in both modes, then the own checks.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29561.
   [INFO DRT-0199]   Number of violations = 4766.
   [INFO DRT-0199]   Number of violations = 3675.
   [INFO DRT-0199]   Number of violations = 172.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The verdict:

.. code-block:: text

   SIGNOFF FAIL gldpc_engine (not signed off): 22 passed; failed: routing, drc, lvs,
   electrical, record; open: slack, clocks; not applicable: frozen, antenna, rebuilt,
   levels, faults

The failing items, in the tool's own lines (``routing``, ``drc`` and ``lvs``
fail only on pending rows under which nothing fails any more):

.. code-block:: text

   fail slew/func/SS: 73 pins over; worst u_lane0/u_bank/gen_row[4].u_row/bank_mag[13]$_DFF_P_/D 0.3672 ns (at most 0.32)
   fail slew/func/TT: 39 pins over; ... 0.3573 ns (at most 0.32)
   fail slew/func/FF: 39 pins over; ... 0.3632 ns (at most 0.32)   (shift alike)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[11], scan_in[4], scan_in[6], scan_in[8]
   fail setup/func/SS: -0.054203 ns (at least 0), u_lane0/u_solver_high/look_x[6]$_DFF_P_/QN to
        u_lane0/u_solver_high/solve_look_x_mag[2]$_DFF_P_/D; 10 of 18090 endpoints miss, by 0.2051 ns in all
   fail slew/func/TT: 125.27 ps (at most 60), u_lane0/u_bank/gen_row[3].u_row/bank_mag[24]$_DFF_P_/CLK; 12 of 8628 pins over
   fail pending/*: nothing fails under the pending row gldpc_engine:routing: remove the row
   error run: runs/signoff.csv has no row for gldpc_engine: run once with --record, and commit it

.. list-table:: Sign-off figures of run 02
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func: SS / TT / FF
     - -54.2 / +191.5 / +261.5 ps
   * - hold slack, func: SS / TT / FF
     - +27.8 / +19.0 / +5.7 ps
   * - setup slack, shift: SS / TT / FF
     - +2,155.9 / +2,310.3 / +2,353.0 ps
   * - hold slack, shift: SS / TT / FF
     - +27.8 / +19.0 / +5.7 ps
   * - router violations, DRC (judged rules)
     - 0, 0 (38,012 markers in 16 rules that stock blocks break, 54 of 270 windows)
   * - LVS
     - every pin on its net (traced, no device extraction on this kit)
   * - antennas
     - 0 net and 0 pin violations (the router's check)
   * - static IR drop
     - VDD 1.55% (10.9 mV), VSS 2.68% (18.7 mV)
   * - clock skew, port skew, clock slew at TT
     - 104.3 ps, 39.5 ps, 125.3 ps
   * - cells and area after route
     - 70,087 cells, 9,089.5 um2 of cells, 61.0% of the core
   * - wire
     - 393,258 um, 732,406 vias
   * - power on the sustained workload
     - 70.6 mW (macros 40.2, clock 7.4, leakage 1.0), an estimate

Own checks on ``6_final.odb``: keep-out (cells and rails) and the GDS keep-out
pass; the lane densities fail at 60.4% and 60.1% without fillers and decaps,
against the 60% ceiling; the four-state check passes (92 s); the scan shift
passes on all 16 chains; the shift check finds every scan flop clocked with a
hold check on SI, and reads a worst SI hold of -24.6 ps in its own session,
where sign-off reads +5.7 ps for all of shift mode at FF (the difference is not
yet explained); and the stage report fails lane 1's solve stage at 67.7% of the period
(below the 70% floor), with all other stages between 70.4 and 77.3%.
The clock report on extracted parasitics gives 82.5 ps of register skew at SS
(insertion 163 to 246 ps) and 48.7 ps at FF.

Run 02 is kept as the first full pass. Its clock tree (11,579 hold buffers,
lanes above 60%) is replaced in run 03.
