GLDPC decoder engine
====================

The GLDPC decoder engine (``gldpc_engine``) decodes 8,192-bit frames of a
generalized LDPC code whose component codes are extended BCH(128,113) codes.
Each component code is decoded by a Chase-Pyndiah soft-input soft-output
(SISO) decoder. The block is hardened flat on ASAP7 with one clock, ``clk``,
at 889 ps (1.125 GHz at SS, 0.63 V, 100 C). Frames arrive as 4-bit LLRs on the
west edge, are decoded for 1 to 4 iterations, and leave as hard decisions and
a status word on the east edge. What is seen at the ports is given in the
interface document. This page gives the code, the arithmetic, the memories,
the pipeline, the floorplan and the clocking. The reference model in
``model/`` implements every rule here, and the RTL is bit-exact to it. The
rule that release 1.3 adds for cut frames is in the model as ECO 2 patches it.

Code
----

Frame bit ``n`` (0 to 8191) is numbered in order of arrival. Every bit lies in
exactly two component checks, one in layer A and one in layer B. Each layer
has 64 checks of 128 bits, grouped in 32 pairs (A-pairs and B-pairs).

Half-words
~~~~~~~~~~

A half-word holds 16 values in slots 0 to 15. Half-word ``(i, t)``, with
``i`` from 0 to 31 and ``t`` from 0 to 15, holds chunk ``t`` (positions
``8t`` to ``8t+7``) of A-check ``2i`` in slots 0 to 7 and of A-check ``2i+1``
in slots 8 to 15. Slot ``m`` is position ``8t + (m mod 8)`` of A-check
``2i + (m div 8)``.

Frame bit ``n`` lies in half-word ``(i, t)`` at slot ``m`` with

* ``w = n div 32``, ``s = n mod 32``,
* ``i = (w mod 16) + 16·(s div 16)``, ``t = w div 16``, ``m = s mod 16``.

Layer B
~~~~~~~

In layer B, half-word ``(i, t)`` is chunk ``t`` of B-pair
``j = (i + s_t) mod 32``. The shift table is

.. list-table::
   :header-rows: 1

   * - ``t``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ``s_t``
     - 0
     - 1
     - 3
     - 7
     - 12
     - 20
     - 30
     - 11
     - 26
     - 9
     - 29
     - 18
     - 5
     - 24
     - 15
     - 22

The 16 values are rotated by ``ρ = 4 + 8·((i + t) mod 2)`` slots: rotated slot
``r`` holds slot ``(r + ρ) mod 16`` of the half-word. B-check ``2j`` takes
rotated slots 0 to 7 and B-check ``2j+1`` rotated slots 8 to 15, so rotated
slot ``r`` is position ``8t + (r mod 8)`` of B-check ``2j + (r div 8)``.
Because the 16 shifts are distinct, an A-pair meets a B-pair in at most one
chunk, and every A-check and B-check that meet share exactly 4 bits.

Component code
~~~~~~~~~~~~~~

Positions 0 to 126 of a check are the primitive BCH(127,113) code with
designed distance 5 over GF(2^7), and position 127 is an overall parity bit.
Field elements are 7-bit vectors, bit ``k`` the coefficient of ``x^k``, in
GF(2)[x] modulo ``x^7 + x^3 + 1``, and ``α = x``. Position ``p`` (0 to 126)
has the locator ``α^p``. A 128-bit vector ``c`` is a codeword when

* ``S1 = Σ c_p·α^p = 0`` and ``S3 = Σ c_p·α^(3p) = 0`` over positions 0 to
  126, and
* the 128 bits have even parity.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - channel LLR ``R``
     - 4-bit two's complement
     - −8 to 7
   * - extrinsic ``W``
     - 4-bit two's complement
     - −7 to 7
   * - SISO input ``y``
     - 6-bit two's complement
     - −31 to 31
   * - magnitude ``|y|``
     - 5-bit unsigned
     - 0 to 31
   * - ``α``, ``β``
     - 8-bit unsigned, in 1/16 steps
     - 0 to 255/16
   * - metric
     - 8-bit unsigned
     - 0 to 217

A positive LLR favours bit 0. The hard decision of ``y`` is ``h = 1`` when
``y < 0`` and ``h = 0`` otherwise. The sign of a decision bit ``b`` is
``d = +1`` for ``b = 0`` and ``d = −1`` for ``b = 1``.

Saturation is symmetric. ``sat6(x)`` clips ``x`` to −31 to 31, and ``sat4(x)``
clips it to −7 to 7.

A product of a scale code ``a`` (``α`` or ``β``) and an integer ``v`` is
rounded to the nearest integer with ties away from zero:
``round(a·v/16) = sign(a·v)·floor((|a·v| + 8) / 16)``.

Chase-Pyndiah SISO
------------------

Each check of a half-iteration is decoded from its 128 inputs
``y_p = sat6(R_p + round(α·W_p/16))``, where ``R_p`` is the channel LLR and
``W_p`` the extrinsic of the same bit written by the other layer in the
previous half-iteration. In the first half-iteration of a frame ``W_p = 0``.

Least-reliable positions
~~~~~~~~~~~~~~~~~~~~~~~~

The five least-reliable positions ``q_0`` to ``q_4`` are the five smallest
positions in the order of ``(|y_p|, p)``: a smaller magnitude first, and on
equal magnitude the lower position first. All 128 positions, the parity
position included, take part.

Test patterns
~~~~~~~~~~~~~

There are 32 test patterns. Pattern ``k`` (0 to 31) flips ``q_i`` for every
bit ``i`` that is set in ``k``. Pattern 0 flips nothing.

For each pattern, the test vector is the hard decision ``h`` with the
pattern's positions flipped. Its syndromes ``S1``, ``S3`` over positions 0 to
126 are decoded as follows.

#. ``S1 = 0`` and ``S3 = 0``: no correction.
#. ``S1 = 0`` and ``S3 ≠ 0``: no candidate.
#. ``S1 ≠ 0`` and ``S3 = S1^3``: one correction at position ``log(S1)``.
#. Otherwise let ``c = S3·S1^(−3) + 1``. If the trace of ``c`` is 1, there is
   no candidate. Otherwise ``z = c + c^4 + c^16 + c^64`` solves
   ``z^2 + z = c``, and there are two corrections, at ``log(S1·z)`` and
   ``log(S1·z + S1)``.

The parity of the corrected test vector over all 128 positions is then
checked. If it is odd and fewer than two corrections were made, position 127
is flipped as well. If it is odd after two corrections, the pattern gives no
candidate.

Candidates and metric
~~~~~~~~~~~~~~~~~~~~~

A candidate's flip set is the set of positions in which its codeword differs
from ``h``: the pattern's positions, toggled by each correction. Its metric is
the sum of ``|y_p|`` over the flip set. A flip set is kept in a canonical form,
a 5-bit mask over ``q_0`` to ``q_4`` and the sorted list of the other flipped
positions (at most two). Two candidates are the same codeword exactly when
their canonical forms are equal.

Best and competitor
~~~~~~~~~~~~~~~~~~~

The best candidate ``D`` has the least metric, and among equal metrics the
lowest pattern. The competitor ``C`` is the best candidate, by the same order,
whose canonical form differs from ``D``'s. ``C`` may not exist.

Extrinsics
~~~~~~~~~~

For each position ``p``, ``d`` is the sign of ``D``'s bit at ``p``.

* If ``C`` exists and its bit at ``p`` differs from ``D``'s:
  ``w_p = sat4(d·(M_C − M_D) − y_p)``.
* If ``C`` does not exist, or agrees with ``D`` at ``p``:
  ``w_p = sat4(round(β·d) − y_p)``, with ``round(β·d) = d·floor((β + 8)/16)``.
* If the check has no candidate at all: ``w_p = 0`` and ``D`` is taken as
  ``h``.

``β`` is the code of the current half-iteration. Note that ``round(β·d)``
must be comparable to the typical ``|y|``: where it is smaller, ``w_p`` takes
the opposite sign to ``y_p`` and decoding diverges, so a schedule raises ``β``
with ``α``. In the last half-iteration
of a frame the lanes write decisions in place of extrinsics: the 4-bit entry
of position ``p`` is ``{3'b000, b_p}``, where ``b_p`` is ``D``'s bit at ``p``.

Frame decoding
--------------

A frame runs ``N`` iterations (1 to 4), each a layer-A half-iteration followed
by a layer-B half-iteration, so half-iteration ``h`` (0 to ``2N − 1``) is on
layer A when ``h`` is even. Half-iteration ``h`` uses ``α_h`` and ``β_h``. The
decision of frame bit ``n`` is the decision of its B-check in the last
half-iteration.

The model's function ``decode_frame`` gives the decisions and, for the status
word, the number of checks of the last half-iteration that had no candidate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_chan0``, ``u_chan1``
     - ``fakeram_256x128``
     - channel LLRs, one frame each, in ping-pong
   * - ``u_ext_a``
     - ``fakeram_256x128``
     - A-extrinsics, written in layer A, read in layer B
   * - ``u_ext_b``
     - ``fakeram_256x128``
     - B-extrinsics, written in layer B, read in layer A; decisions of the last
       half-iteration, read by the output framer
   * - ``u_lane0.u_store``, ``u_lane1.u_store``
     - ``fakeregfile_128x64``
     - each lane's ``y`` values until its extrinsics leave

A 128-bit word holds two half-words, the first in bits 63 to 0 and the second
in bits 127 to 64. Slot ``m`` of a half-word is in bits ``4m+3`` to ``4m``.
All words are stored in A-slot order (unrotated). The word layouts at 2 lanes
are

.. list-table::
   :header-rows: 1

   * - memory
     - word ``w``, first half-word
     - word ``w``, second half-word
   * - channel
     - ``(w mod 16, w div 16)``
     - ``(w mod 16 + 16, w div 16)``
   * - ``u_ext_a``
     - A-pair ``w div 8``, chunk ``2(w mod 8)``
     - A-pair ``w div 8``, chunk ``2(w mod 8) + 1``
   * - ``u_ext_b``
     - B-pair ``w div 8``, chunk ``2(w mod 8)``
     - B-pair ``w div 8``, chunk ``2(w mod 8) + 1``

The channel word ``w`` is input beats ``2w`` and ``2w + 1`` (frame bits
``32w`` to ``32w + 31``). A B-pair's chunk ``t`` in ``u_ext_b`` is the
half-word ``(j − s_t mod 32, t)`` in A-slot order, so the write rotation
undoes the layer-B rotation before the write.

At 4 lanes, lanes 0 and 1 take pair ``i`` and lanes 2 and 3 pair ``i + 16`` in
lockstep, and a half-iteration streams 256 cycles. Both extrinsic memories then
take the channel layout in their own layer's pair order (word ``16t + (i mod
16)`` holds chunk ``t`` of pairs ``i mod 16`` and ``i mod 16 + 16``), one full
word is written every cycle, and there are four lane stores. The block is
built with ``LANES = 2``.

Every access is one read per memory per cycle and one full-word write every
two cycles, so no single-port macro is read and written in the same
half-iteration and no partial word is written (the macros have no write mask).

Half-iteration schedule
~~~~~~~~~~~~~~~~~~~~~~~

A half-iteration at 2 lanes streams pairs 0 to 31, chunks 0 to 15, one chunk a
cycle, so the read for pair ``i``'s chunk ``t`` is presented in cycle
``16i + t``.

.. list-table::
   :header-rows: 1

   * - layer
     - channel word
     - extrinsic word read
     - rotation
     - extrinsic word written
   * - A, pair ``i``
     - ``16t + (i mod 16)``, half ``i div 16``
     - ``u_ext_b`` ``8j + t div 2``, half ``t mod 2``, ``j = (i + s_t) mod 32``
     - none
     - ``u_ext_a`` ``8i + k`` after chunks ``2k`` and ``2k + 1``
   * - B, pair ``j``
     - ``16t + (i mod 16)``, half ``i div 16``, ``i = (j − s_t) mod 32``
     - ``u_ext_a`` ``8i + t div 2``, half ``t mod 2``
     - ``ρ(i, t)`` on read, undone on write
     - ``u_ext_b`` ``8j + k`` after chunks ``2k`` and ``2k + 1``

Lane 0 decodes the pair's even check and lane 1 its odd check. In the first
half-iteration of a frame no extrinsic word is read.

Frames and the output framer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two channel memories swap roles at a frame boundary. A loaded frame starts
decoding when it is complete and the previous frame has written its last
half-iteration. A frame is complete in the second cycle after its last beat. A half-iteration starts in the cycle after the previous one's
last write. The output framer starts when a frame's last half-iteration has
written its last word. It reads ``u_ext_b``, two reads a beat, and emits 256
beats in frame order followed by the status word. This happens during the next
frame's first half-iteration, which reads no extrinsics. The sequencer holds
the next frame's first layer-B half-iteration until the framer has made its
last read.

Configuration
~~~~~~~~~~~~~

Configuration packets write a shadow set (iteration count, ``α_0`` to
``α_7``, ``β_0`` to ``β_7``). When a frame's first beat is accepted, the shadow
set is copied into that frame's own set, which the frame keeps until it has
been decoded. The packet format and the error rules are in the interface
document. After reset the shadow set holds 4 iterations, ``α_h = 8`` and
``β_h = 128`` for every ``h``.

A frame's own set also holds its three status flags. At its first beat they
are loaded with the flags collected since the previous first beat, or since
reset, and those that the beat itself raises. Up to release 1.2 a frame that
is cut short leaves its flags in its slot, where the cutting frame's first
beat overwrites them.

From release 1.3 on, a first beat that cuts a frame short also takes the cut
frame's configuration and iteration flags, so that the interface's rule for
cut frames holds. The loading slot changes only after a frame's last beat,
so the cut frame's flags stand in the slot that the cutting frame loads. The parser therefore loads
the configuration and iteration flags of the slot with the collected flags,
the beat's flags and, where the beat cuts a frame short, the slot's old
flags. A chain of cuts carries every flag on in the same slot. A slot's flags
are loaded only after the earlier frame in that slot has been decoded and its
flags taken for its status, and reset leaves no frame partly loaded, so the
first beat after reset cuts no frame short and takes no old flags.

SISO lane
---------

A lane takes 8 positions of one check a cycle, so a check streams in 16
cycles, and starts a new check every 16 cycles. It is pipelined in these
stages, whose registers carry the stage name as a prefix (``input_``,
``sort_``, ``syn_``, ``solve_``, ``select_``, ``extr_``):

.. list-table::
   :header-rows: 1

   * - stage
     - function
   * - input
     - ``y = sat6(R + round(α·W/16))`` for 8 positions, hard decisions, ``|y|``
   * - sort
     - the 8 magnitudes sorted outside the loop, then merged in a one-cycle
       loop into the running list of five
   * - syndrome
     - ``S1``, ``S3`` and parity accumulated over the 16 chunks
   * - bank
     - ``|y|`` written into one of three 128 x 5-bit banks, check ``k`` in bank
       ``k mod 3``
   * - store
     - the 8 ``y`` values written into the lane store
   * - solve
     - two pipelined t = 2 solvers, patterns 0 to 15 and 16 to 31, one pattern
       a cycle each, with magnitude lookups at the corrected positions
   * - select
     - ``D`` and ``C`` with their metrics and canonical forms
   * - extrinsic
     - eight extrinsic units, reading ``y`` back from the lane store

In lane cycles, counted from a check's chunk 0 at the lane input, a bank is
written in cycles 4 to 19 and read until cycle 40, while a new check starts
every 16 cycles. Three banks in rotation keep a check's magnitudes until its
last lookup.

The solvers work in the logarithm domain: ``S3·S1^(−3)`` is formed as a sum of
logarithms modulo 127, and the roots of ``z^2 + z = c`` come from a table. The
result is identical to the algebra above.

Latency
~~~~~~~

The SISO latency of a pair is counted from the cycle that presents the read
address of its chunk 0 to the cycle that presents the write of its first
extrinsic word. It is 53 cycles, against a bound of 56.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - SRAM read, capture and rotation
     - 3
   * - lane input (port register, ``α·W`` product, sum and saturation)
     - 3
   * - remaining 15 chunks
     - 15
   * - pre-sort and merge, list final
     - 2
   * - locators and pattern set-up
     - 1
   * - 16 patterns a solver
     - 15
   * - solver and metric
     - 6
   * - select
     - 2
   * - extrinsic, with the lane store read back
     - 2
   * - second chunk of the first word
     - 1
   * - write rotation, pairing and SRAM write
     - 3
   * - total
     - 53

The lane's own part, from its input register to its output, is 46 cycles for
every chunk.

A half-iteration is counted from the cycle that presents its first read
address to the cycle that presents its last write, both included. The last
pair starts in cycle 496 and writes its eighth word 14 cycles after its first,
so a half-iteration takes ``496 + 53 + 14 + 1 = 564`` cycles (bound 584). A
four-iteration frame then takes about ``8·564 = 4,512`` cycles (bound 4,672),
1.97 Gb/s coded or better at 889 ps. The status word reports the largest of
both counts in the frame.

Floorplan
---------

The die is a 1.25:1 rectangle (width to height) at 54% utilization of cells
and macros, fixed at RTL freeze from the synthesized area. The four 256x128
SRAMs (16.72 x 84 um) stand flush with the north edge in two pin-facing pairs
that share one channel each: ``u_chan0`` (mirrored, pins east), ``u_chan1``,
then ``u_ext_a`` (mirrored) and ``u_ext_b``. The loader and the channel
interface sit in the first channel, and the extrinsic interface, the write
rotation and the framer's read side in the second. The lanes fill the strip
along the south edge, lane 0 west and lane 1 east, each with its lane store
flush with the south edge. Lane 1 also takes the east region below the
30 x 30 um keep-out at the northeast corner, with the output framer beside the
east edge. The keep-out holds no cells and no M1 to M4 shapes.

Pins: the LLR input on the west edge, the decoded output and status on the
east edge below the keep-out, and clock, reset and scan on the south edge.

The SRAMs keep R0 (and MY for the mirrored ones), not a flip about the x axis.
Their pins are all on one side edge: the 128 read-data pins from 0 to 37 um up
the macro, the 128 write-data pins from 39 to 76 um, and the 8 address pins,
write enable, chip enable and clock from 78 to 84 um. Unflipped, the read bus,
the widest and the one that feeds the lanes' timed paths, sits at the
macro's foot, facing the lanes; only the 11 address and control pins are at
the north end of the channel, and their registers sit there with the loader.
A flip about the x axis would bring those 11 pins to the foot and push all 128
read pins 47 to 84 um away from the lanes.
Signals route on M1 to M7, and M8 and M9 carry power.

Spare cells
~~~~~~~~~~~

From release 1.2 the base holds spare gates and flops, so that a logic fix
found after the base layers are made can be done in metal and via layers
only. They are grouped. Each group holds two ``INVx2``, two ``NAND2x1``, two
``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, one ``XOR2x1``, one ``BUFx2``
and two ``SDFHx1``, all LVT like the flops, with a ``TIELOx1`` of its own that
drives every input of the group, the flops' ``D``, ``SI``, ``SE`` and ``CLK``
included. Outputs are left open, so no spare switches and no spare flop is a
sink of the clock tree. The flops are scan flops like every other flop, so a
flop taken by an ECO can be spliced into a chain by metal. A group is 13 cells
and 1.78 um2, placed in two rows around its point.

An ECO connects a spare to nets within a few microns of it, so the bound that
matters is the distance from any cell to the nearest spare: at most 25 um, x
plus y, from a cell's centre to the centre of the nearest cell of a group. A
20 um grid keeps every point of an open row within 20 um of a grid point,
which leaves 5 um for the group's own size and for legalization. The groups
stand on these points:

* a grid of 20 um pitch whose first point is half a pitch (10 um) inside the
  core's south-west corner;
* on the axis of each SRAM channel, at every grid row that crosses it. The
  grid's columns at x = 10.5, 50.5 and 90.5 um fall inside SRAMs and its
  column at 30.5 um inside ``u_chan1``'s halo, so the 12 um of open rows in
  each channel would otherwise be served only from its mouth;
* a grid point that falls on a macro, its 1.08 um halo or the keep-out moves
  to the nearest open site, unless a group already stands within 12 um
  (x plus y) of that site;
* along each core edge that the grid leaves more than 10 um away, a point at
  every grid column, placed and merged the same way. The grid leaves 10.0 um
  to the west and south edges, 7.6 um to the east edge and 12.0 um to the
  north edge, so only the north edge gets such groups.

On the 17,424 um2 of rows, 43 grid points of 400 um2 each would be expected.
The plan gives 56 groups: 37 on free grid points, 8 on the two channel axes
(4 each), 9 moved from a macro or the keep-out (4 beside the lane stores, 4
along the east side of ``u_ext_b`` and 1 at the keep-out), and 2 at the north
edge. That is 728 cells and 99.6 um2, 1.2% of the cell area, which adds 0.6
points to the utilization of the rows. At global placement, every cell's
centre lies within 23.2 um of a group's point and every open site within
22.2 um of a group's tie cell, and in the final database every cell lies
within 21.0 um of a spare (full run 12).

The groups are created after global placement and register cloning, before
the scan chains are stitched, so that the placement repair and the legalizer
take them in with the logic. A group whose point stands at the end of a row's
free span keeps its cells inside the span. Spare gates, buffers and tie cells are kept
dont_touch through every repair and in the final database, the tie nets too.
The spare flops are not dont_touch, because a dont_touch flop stops the tree
builder. They are left out of the stitch, the restitch and the cloning by
name, so the 16 chains hold the same 8,766 flops as in release 1.0.

Clocking and reset
------------------

One clock tree is built from ``clk`` at the south edge, with the SRAM clock
pins on the register tree. Clock gates (ICG with a test enable) cover each
lane's stage groups, and their test enable is ``test_mode``. Every flop but the
reset synchronizer's two has a synchronous reset or none. The synchronizer
asserts its output asynchronously and releases it after two rising edges of
``clk``. With ``test_mode`` at 1 the synchronizer is bypassed. Full scan uses
16 balanced chains, with the synchronizer's two flops left off. The chains are
stitched again once the clock tree is built, in clock-leaf order, so that a
link joins two flops of one leaf wherever it can. ``scan_en`` reaches the
scan flops through a balanced buffer tree, at most 24 loads a buffer, and is
timed at one functional period with no exception.

After the tree builder, every early branch is padded with buffer stages until
each leaf group's mean arrival is within about 15 ps of the latest group's, and
the SRAM clock pins hang on buffers of their own beside the register-tree
leaves.
