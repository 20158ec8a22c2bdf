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
