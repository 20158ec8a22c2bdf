Spare cells, trial 12 at placement and global route
===================================================

The spare step (``flow/spares.tcl``) was tried on release 1.0's cached build:
synthesis kept, the floorplan rerun (``flow/scan.tcl`` changed, with the same
result), then placement, the tree and global route on 8 threads, 30 minutes in
all. No detailed route was run. Release 1.0's figures are those of full run 10,
the same flow without the step.

.. code-block:: text

   spares: groups: 56 (channel 8, grid 37, moved 9, edge 2), cells: 728, area: 99.6 um2
   clone: registers cloned: 64, clones added: 140, buffers dissolved: 211
   [INFO FLW-0906] scan: 8766 flops stitched into 16 chains
   [INFO FLW-0918] scan: 8766 flops stitched again into 16 chains by clock leaf, 947 of 8750 links between leaves, 0 buffers removed

.. list-table::
   :header-rows: 1

   * - figure (SS, flow constraints)
     - release 1.0 (run 10)
     - trial 12
   * - worst setup slack at detailed placement, ideal clock
     - 68.95 ps
     - 68.92 ps
   * - hold after the tree's repair
     - +3.11 ps
     - +8.24 ps
   * - worst setup slack at global route
     - 30.49 ps
     - 30.56 ps
   * - global-route overflow
     - 0
     - 0
   * - routing demand, M2 / M4 / M5
     - 42.32% / 24.72% / 12.36%
     - 42.52% / 25.02% / 13.13%
   * - wire length at global route
     - 525,161 um
     - 527,906 um
   * - design area and utilization at detailed placement
     - 14,206 um2, 56%
     - 14,306 um2, 57%
   * - design area and utilization at global route
     - 14,777 um2, 59%
     - 14,883 um2, 59%
   * - placement displacement, average and largest
     - 0.4 um, 14.5 um
     - 0.4 um, 14.5 um

The groups cost no slack at placement or global route, and the same repairs
ran (34 cells added at the placement repair in both). Global route ended with
no overflow on any layer, so no gcell beside a group is over capacity; the
added demand sits on M4 and M5, 0.3 and 0.8 points, from the longer wires
around the groups. The chains hold the same 8,766 flops, and the cloning chose
the same 64 registers.

``place_12.png`` shows the legalized groups (black) over the floorplan: two
rows of 13 cells at each point of the grid, four on each channel axis, four
along the east side of ``u_ext_b``, two beside each lane store, one at the
keep-out's west side and two at the north ends of the channels.

Finding
-------

``make spare-check`` on the trial's global placement failed on the keep-out:

.. code-block:: text

   spare check: spare cells clear of the keep-out 148.632 113.100 178.632 143.100 um ... FAILED
     spare_g53_dff0 at 148.122 130.140 um overlaps the keep-out

A point moved to the end of a row's free span stood there as the group's
centre, so half of group g53 hung over the keep-out, and the groups moved
beside the macros hung over the halos. The legalizer moved them out, and the
check passed on the trial's ``3_place.odb`` (largest distance 20.98 um). The
step now keeps each row of a group inside its free span. On release 1.0's
global placement with the fixed step, the check passes with the largest
distance 23.40 um, at a ``scan_en`` buffer that stands over ``u_ext_a`` until
it is legalized.

Placement, the tree and global route were not tried again with the fix before
the release run, which places the groups in the fixed way; its record gives
its own placement and global-route figures.

Unclocked registers
-------------------

The placement gate and the clock report leave out the 112 spare flop clock
pins by name. On copies of the trial's databases in which one ordinary
register's clock pin was moved to a spare tie net
(``tests/cases/unclocked``), both fail:

.. code-block:: text

   check: 112 spare flop clock pins, tied low, left out of the unclocked list
   check: every endpoint constrained, clocked once, no loop ... FAILED
     Warning: 1 unclocked register/latch pins besides the spare flops
       u_lane0/u_solver_low/solve_root_log1[0]$_DFF_P_/CLK

   [INFO FLW-0951] clock report: 112 spare flop clock pins left out
   [ERROR FLW-0949] clock report: 1 sinks get no clock, first u_lane0/u_solver_low/solve_root_log1[0]$_DFF_P_/CLK

On the unchanged databases, the gate passes (placement) and the clock report
passes (tree, 8,768 register sinks, 26.7 ps skew at SS on estimated
parasitics).

Spare check on bad input
------------------------

``tests/cases/spare_check/run.sh`` ran the check on the trial's legalized
database (pass: 56 groups, 728 cells, 99.61 um2, largest distance 20.98 um)
and on copies made bad in one way each, and the GDS part on release 1.0's
final GDS with a list of ordinary cells (1 min 42 s):

.. code-block:: text

   spare cases: missing_group ... ok (exit 1)
   spare cases:   spare check: every standard cell within 25 um (x plus y) of a spare cell ... FAILED
   spare cases:     u_rot_read/_1699_ at 166.617 1.755 um: 27.68 um to spare_g08_nor1
   spare cases: tie_net ... ok (exit 1)
   spare cases: dont_touch ... ok (exit 1)
   spare cases: chain ... ok (exit 1)
   spare cases: wrong_master ... ok (exit 1)
   spare cases: output ... ok (exit 1)
   spare cases: keepout ... ok (exit 1)
   spare cases: unplaced ... ok (exit 1)
   spare cases: no_spares ... ok (exit 1)
   spare cases: no_chains ... ok (exit 2)
   spare cases: gds moved ... ok (exit 1)
   spare cases: gds keepout ... ok (exit 1)
   spare cases: all cases behaved as expected

The group removed in ``missing_group`` is the one nearest the farthest cell,
because removing an arbitrary group does not always open a gap of 25 um on a
20 um grid. ``tie_net`` untied one input and moved others to a neighbour's tie
net, ``dont_touch`` cleared one gate's and one tie net's dont_touch. The GDS
part was not run on a GDS with spares here; full run 12 runs it on both final
GDS files.
