ECO run eco1_01: functional ECO 1 on run 09's database
=======================================================

Run eco1_01 is the first trial of ECO 1 (``make eco1-route eco1-finish
eco1-views``, then the ECO's ``signoff run`` and ``make eco1-own-checks``) on
the final database of full run 09, release 1.0 rebuilt from a clean checkout
of 1dcc4e9. The ECO's script is ``eco/eco1/eco1.tcl`` at commit ec1d1d7, in
which every net that keeps its wires is held as special wires for the
detailed route. Sign-off failed its routing and drc checks on corner spacing
next to the patch, which led to the change of commit ed42db5 and to run
eco1_02 (runs/eco1_02.rst).

The patch
---------

Each of the 66 gated port bits gets an ``AND2x2_ASAP7_75t_L`` between its
output register's inverter and its port buffer, and each valid gets two
``BUFx8_ASAP7_75t_L`` tree buffers on the input net of its port buffer, the
output of the reset gating cell (``_08_`` and ``_09_``). The script builds
them into the database by name, places them on the nearest run of fill or
decap cells beside the port buffers with every start cell LOCKED, and takes
up the wires of the 66 data nets and the 2 valid nets.

.. code-block:: text

   release 1.0: setup WNS 12.5 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps
   release 1.0, output ports at slow: setup slack 220.3 ps, hold slack 84.8 ps
   release 1.0, output ports at fast: setup slack 315.7 ps, hold slack 38.0 ps
   dec_valid: 34 gates behind 2 tree buffers of BUFx8_ASAP7_75t_L
   stat_valid: 32 gates behind 2 tree buffers of BUFx8_ASAP7_75t_L
   70 new cells placed, 107 fill cells removed under them
   138 nets touched by the patch
   before the route: 0 slew, capacitance or fanout misses, output port setup slack 183.5 ps
   60619 nets held as special wires for the detailed route, 39 nets over the new cells routed again
   detailed route: 290 s, 0 antenna rounds, 0 markers left
   cells: 136525 at the start, 107 fill cells removed, 191 added, 0 start cells moved

The 191 cells added are the 70 of the patch and 121 fill cells in the gaps
beside them. Sign-off counts neither fill cell kind in ``frozen``, and gives
``cells_added`` 70, ``cells_removed`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 172.

The detailed route
------------------

A whole-die detailed route after an edit took 58 min on 6 threads and 25 GB
on run 07's database (runs/full_09.rst). Here every net that keeps its wires
is held as special wires of its own shapes, its own wire detached and its
guides dropped, so that the router routes only the touched nets and sees the
rest as fixed. The wires are put back unchanged afterwards; on run 09's
database a hold and release with no route in between left all 60,846 nets'
routing equal in the DEF.

Three tries came before the one recorded above:

* With the held nets' guides kept, the router still assigned tracks for all
  of them and its first pass reached 10% in 2 min 19 s at 11 GB, as slow as
  a whole-die route. It was stopped, since run 10's detailed route needed the
  memory. Dropping the guides took the first pass to 30 s.
* A held ``scan_en`` buffer net's M2 wire crossed a new gate's pin, and its
  short with ``net302`` stayed through all 64 passes. The router then stopped
  while writing back with DRT-0300 (a preferred access point not found), on
  the held nets' stale access points, since its pin access skips pins of
  special nets. The nets whose M1 or M2 shapes cross a new cell (39 here, a
  clock net, three scan-enable nets and ten port nets among them) are now
  taken up and routed with the patch, and the held nets' preferred access
  points are cleared for the route.
* With the tree buffers at their loads' centre, ``_09_`` drove 10.5 fF of
  wire, and the path from the reset synchronizer through ``stat_valid``'s
  tree to ``stat_word[3]``, whose port buffer stands 73 um from its port,
  missed by 9.2 ps at SS in the functional mode. The buffers now stand beside
  the gating cell and are BUFx8, and the same path has 27.1 ps.

Markers fell from 132 to 7, 4 and 0 in four passes, with a peak of 7.5 GB.

Slack
-----

The ECO's own check, in sessions of their own on the extracted database,
one for each mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, design
     - setup, output ports
     - hold, design
     - hold, output ports
   * - func, SS
     - 12.5
     - 27.1
     - 13.0
     - 102.2
   * - func, FF
     - 873.5
     - 182.8
     - 4.8
     - 48.2
   * - shift, SS
     - 4,189.1
     - 4,189.1
     - 13.0
     - 102.2
   * - shift, FF
     - 4,331.4
     - 4,331.4
     - 4.8
     - 48.2

Before the ECO, the output ports had 220.3 ps of setup slack at SS and
38.0 ps of hold slack at FF in the flow's constraints. The design's worst
setup and hold, 12.5 ps at SS and 4.8 ps at FF, are release 1.0's and lie on
paths that the ECO does not touch. In the flow's own constraints, where
``test_mode`` is free with no budget of its own, the path from ``test_mode``
through the reset gating to ``stat_word[3]`` reads -61.4 ps. Sign-off holds
``test_mode`` at 0 in the functional mode and gives it a 2 ns budget in the
shift mode, so the ECO judges its slack in sign-off's modes.

Sign-off
--------

``signoff run signoff/gldpc_engine_eco1.toml --record`` on this run gave
SIGNOFF FAIL, 28 checks passed, ``frozen`` and ``goals`` among them
(``cells_moved`` 0), and two failed:

.. code-block:: text

   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 3 ... net5437 and u_lane1/u_bank/bank_view[372] at 140.496 108.711 um ...
         fail rules/Corner_Spacing/M3: 8 ... net273 and u_framer/_058_ at 176.751 84.840 um,
              net278 and u_framer/_007_ at 176.067 82.649 um and 5 more
   FAIL  drc          3 of 4 items passed
         fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm'
              at (176.75, 84.84) in gldpc_engine, (176.07, 82.65) in gldpc_engine; stock blocks have none

Every violation pairs a rerouted net with a held one: at (176.07, 82.65) a
via of ``net278``, the data net of ``dec_data[6]``, stands 2 nm across and
14 nm up from a via of the held net ``u_framer/_007_``. The technology LEF
gives M2 and M3 a corner spacing of 20 nm, and the router meets it between
regular nets everywhere else, but it does not check it against special wires.
The nets with a shape in the patch's gcells therefore stay regular with their
wires (commit ed42db5), and run eco1_02 repeats the trial that way.

The own checks passed on this run's database: floorplan, both keep-out
checks, scan shift through 16 chains (8,766 flops), the patched four-state
bench on the final netlist, stage report, clone record, clock report and the
shift check.
