ECO run eco1_02: nets near the patch left to the router
=======================================================

Run eco1_02 repeats the trial of ECO 1 on the final database of full run 10,
release 1.0 rebuilt by one ``make signoff NUM_CORES=8`` from a clean checkout
of e14c02f into an empty build folder (07:11 to 09:12 UTC, exit status 0,
SIGNOFF PASS with 28 checks, own checks passing; its final netlist equals run
09's). The script is that of commit ed42db5: nets with a shape in a gcell of
the patch (its new cells and the touched nets' guides, widened by 600 dbu)
stay regular with their wires, and only the rest are held as special wires.

.. code-block:: text

   70 new cells placed, 107 fill cells removed under them
   138 nets touched by the patch
   before the route: 0 slew, capacitance or fanout misses, output port setup slack 183.5 ps
   59792 nets held as special wires for the detailed route, 866 nets in the patch's 1368 gcells left to the router with their wires
   detailed route: 1166 s, 0 antenna rounds, 0 markers left
   cells: 136525 at the start, 107 fill cells removed, 191 added, 0 start cells moved
   after ECO 1, func at slow: setup 12.5 ps (output ports 26.7 ps), hold 12.9 ps (output ports 103.4 ps)
   after ECO 1, func at fast: setup 183.1 ps (output ports 183.1 ps), hold 4.8 ps (output ports 48.9 ps)
   after ECO 1, shift at slow: setup 2048.1 ps (output ports 4187.6 ps), hold 12.9 ps (output ports 103.4 ps)
   after ECO 1, shift at fast: setup 2230.7 ps (output ports 4331.0 ps), hold 4.8 ps (output ports 48.9 ps)

The router's markers went 129, 79, 79, 4, 4 and 0, with passes of up to
6 min and a peak of 14 GB.

Sign-off gave SIGNOFF FAIL, 28 checks passed, ``frozen`` among them, and two
failed:

.. code-block:: text

   FAIL  routing      5 of 10 items passed
         fail rules/Corner_Spacing/M2: 1 ... gen_row[14].u_row/_002_ and gen_row[14].u_row/net6776 at 136.177 101.889 um
         fail rules/Corner_Spacing/M3: 4 ... clknet_2_3__leaf_... and gen_row[11].u_row/_042_ at 124.263 110.621 um and 3 more
         fail rules/Corner_Spacing/M4: 3 ... net5450 and gen_row[3].u_row/net6755 at 168.827 96.900 um and 2 more
         fail rules/Lef58EolKeepOut/M2: 3, rules/Lef58SpacingEndOfLine/M2: 1 ... u_lane1/u_bank/_0713_ and net5088 at 157.329 108.693 um
   FAIL  goals        9 of 10 items passed
         fail nets_rerouted/max: 223 (at most 200)

``cells_added`` was 70 and ``cells_moved`` 0. The violations now lie at the
edge of the patch's region, where nets that the router took up and routed
again meet held ones, and include end-of-line rules as well as corner spacing.
Holding nets as special wires therefore cannot give a clean route with this
router, however the region is drawn, and the ECO's detailed route runs on the
whole die from commit 74d349d on, as the release's ECO stage did. Sign-off's
sampled DRC deck passed on this run (54 of 270 windows), so the deck alone
would not have caught these.

The own checks on this run's database were not completed: its ECO results
were cleared for the release run while they ran.
