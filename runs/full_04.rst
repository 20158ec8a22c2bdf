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
