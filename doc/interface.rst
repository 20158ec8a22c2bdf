Interface
=========

The engine has one clock, ``clk``, and one reset, ``rst_n``. Every input is
sampled and every output changes on the rising edge of ``clk``. Frames and
configuration packets enter on the LLR input, and decoded frames leave on the
decoded output, each followed by its status word.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - reset, asserted low
   * - ``llr_valid``
     - in
     - 1
     - a beat is offered
   * - ``llr_data``
     - in
     - 64
     - 16 LLRs, or a configuration word
   * - ``llr_sof``
     - in
     - 1
     - first beat of a frame or of a configuration packet
   * - ``llr_cfg``
     - in
     - 1
     - the beat belongs to a configuration packet
   * - ``llr_ready``
     - out
     - 1
     - the engine accepts the offered beat
   * - ``dec_valid``
     - out
     - 1
     - a decoded beat is on ``dec_data``
   * - ``dec_data``
     - out
     - 32
     - 32 decisions
   * - ``dec_sof``
     - out
     - 1
     - first beat of a decoded frame
   * - ``dec_eof``
     - out
     - 1
     - last beat of a decoded frame
   * - ``stat_valid``
     - out
     - 1
     - the status word of the frame just output is on ``stat_word``
   * - ``stat_word``
     - out
     - 32
     - frame status
   * - ``test_mode``
     - in
     - 1
     - test: bypasses the reset synchronizer and enables every clock gate
   * - ``scan_en``
     - in
     - 1
     - test: shifts the scan chains
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

In functional use ``test_mode`` and ``scan_en`` are held at 0.

LLR input
---------

A beat is transferred in a cycle in which ``llr_valid`` and ``llr_ready`` are
both 1. While ``llr_valid`` is 1 and ``llr_ready`` is 0, the source must hold
the beat unchanged. ``llr_ready`` does not depend on ``llr_valid`` in the same
cycle. ``llr_sof``, ``llr_cfg`` and ``llr_data`` are read only with a transfer.

A beat with ``llr_cfg = 0`` is a data beat. Data beat ``k`` of a frame (0 to
511) carries LLRs ``16k`` to ``16k + 15``, LLR ``16k + m`` in
``llr_data[4m+3:4m]`` as 4-bit two's complement.

A frame is 512 data beats, the first with ``llr_sof = 1`` and the rest with
``llr_sof = 0``. Configuration beats may come between the data beats of a frame
and do not count among them.

The engine holds two frames: the one being decoded and the one being loaded.
``llr_ready`` is 0 from the cycle after a frame's last beat when that beat comes
at most 2N·564 cycles after the previous frame starts decoding, N being the
previous frame's iteration count. ``llr_ready`` rises in the cycle after that
frame starts decoding. It is otherwise 1, except in reset.

Framing errors
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a data beat with ``llr_sof = 1`` while a frame is partly loaded
     - the partial frame is dropped and never decoded, and this beat starts a
       new frame, whose status has the framing flag
   * - a data beat with ``llr_sof = 0`` while no frame is being loaded
     - the beat is dropped, and the next frame's status has the framing flag

A frame is never cut short by a configuration packet.

From release 1.3 on, the configuration and iteration flags that a frame has
taken are not lost when a new first beat cuts it short. They go into the
status of the frame that cuts it, ORed with that frame's own flags. When the
cutting frame is cut short in turn, it passes them on with its own, so a chain
of cut frames carries them all into the frame that is finally decoded. Which
frames are decoded, their decisions, the framing flag, which the cut sets
anyway, and the status of frames that cut none short stay as in release 1.2, and
so do the port timing and the shadow set. A frame that reset drops is not cut
short, and its flags appear in no status.

.. list-table::
   :header-rows: 1

   * - transfers
     - status of the decoded frame, up to release 1.2
     - from release 1.3 on
   * - a packet with a bad tag, part of a frame, then a whole frame
     - framing
     - framing, configuration
   * - a packet with ``N = 0``, one beat of a frame, one beat of another, then
       a whole frame
     - framing
     - framing, iteration
   * - a packet with ``N = 5``, part of a frame, the first beat of a packet,
       then a whole frame
     - framing, configuration
     - framing, configuration, iteration

Configuration packets
---------------------

A packet is three consecutive configuration beats, the first with
``llr_sof = 1`` and the other two with ``llr_sof = 0``.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 63 to 56
     - tag, ``8'hA5``
   * - 0
     - 2 to 0
     - iteration count ``N``, 1 to 4
   * - 1
     - ``8h+7`` to ``8h``
     - ``α_h`` for half-iteration ``h`` (0 to 7)
   * - 2
     - ``8h+7`` to ``8h``
     - ``β_h`` for half-iteration ``h`` (0 to 7)

Other bits of beat 0 are ignored. A packet that is accepted replaces the
shadow set when its third beat is transferred. It applies to the first frame
whose first beat is transferred after that, including a packet that arrives
while a frame is being loaded, which then applies to the following frame.
``α_h`` and ``β_h`` for ``h ≥ 2N`` are stored and unused.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a configuration beat with ``llr_sof = 0`` and no packet open
     - dropped, configuration flag
   * - a configuration beat with ``llr_sof = 1`` while a packet is open
     - the open packet is dropped with the configuration flag, and this beat
       opens a new packet
   * - a data beat while a packet is open
     - the open packet is dropped with the configuration flag, and the data
       beat is taken as data
   * - a complete packet whose tag is not ``8'hA5``
     - dropped, configuration flag
   * - a complete packet with a good tag and ``N`` of 0, 5, 6 or 7
     - dropped, iteration flag

A data beat can fall under both tables: a data beat with ``llr_sof = 0``
while a packet is open and no frame is being loaded drops the packet and
itself, and sets both flags. A dropped packet leaves the shadow set unchanged. The flags of these cases and
of the framing errors are collected from reset, or from the previous frame's
first beat, and reported in the status of the next frame whose first beat is
transferred, including a frame whose first beat caused the flag. Up to
release 1.2, flags taken by a frame that is later cut short are dropped with
it. From release 1.3 on, the frame that cuts it takes them, as the framing
errors above describe.

Decoded output
--------------

The output has no back-pressure. A decoded frame is 256 beats, each marked by
``dec_valid = 1``, beat ``k`` carrying the decisions of frame bits ``32k`` to
``32k + 31``, bit ``32k + m`` in ``dec_data[m]`` (1 for a decoded 1). The
first beat has ``dec_sof = 1`` and the last ``dec_eof = 1``. Beats of one frame
come in order. Frames leave in the order in which they were loaded. The first
beat comes 2N·564 + 6 cycles after the cycle in which the frame starts
decoding, then one beat every second cycle, the last 510 cycles after the
first.

In the cycle after the last beat, ``stat_valid`` is 1 for one cycle with the
frame's status word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2 to 0
     - frame number, counting decoded frames from 0 after reset, modulo 8
   * - 5 to 3
     - iterations run (the frame's ``N``)
   * - 12 to 6
     - checks of the last half-iteration with no candidate (0 to 64)
   * - 13
     - framing flag
   * - 14
     - configuration flag
   * - 15
     - iteration flag
   * - 25 to 16
     - largest half-iteration length in the frame, in cycles
   * - 31 to 26
     - largest SISO latency in the frame, in cycles

The two lengths are measured by the engine as the specification defines them,
so a testbench can check the bounds from the ports. In this build they are 564
and 53.

From release 1.1 on, ``dec_data``, ``dec_sof`` and ``dec_eof`` are 0 in every
cycle in which ``dec_valid`` is 0, and ``stat_word`` is 0 in every cycle in
which ``stat_valid`` is 0. This holds between beats and between frames, in
reset and in test mode, so you can merge the outputs of two engines with an OR
as long as their valids are never 1 in the same cycle. Each port bit is the
registered value ANDed with its own valid port, so a gated port changes only
together with its valid or at the clock edge that updates its register while
the valid is 1. In release 1.0 these ports are undefined while their valid is
0: ``dec_data[15:0]`` changes one cycle before its beat's ``dec_valid``, and
the others hold their last values.

Reset
-----

``rst_n`` is asynchronous. While it is 0, and for two rising edges of ``clk``
after it rises, the engine is in reset. ``llr_ready``, ``dec_valid`` and
``stat_valid`` fall as soon as ``rst_n`` falls, without waiting for a clock
edge, and stay 0 throughout reset. From release 1.1 on, ``dec_data``,
``dec_sof``, ``dec_eof`` and ``stat_word`` fall with them, also without a
clock edge. ``rst_n`` must be held at 0 for at least 4
rising edges of ``clk``, which lets the synchronizer's output reach every
synchronous reset in the pipelines and handshakes.

Reset drops every frame being loaded, decoded or output, restores the shadow
set to its default (4 iterations, ``α_h = 8``, ``β_h = 128``), clears the
collected flags and restarts the frame number at 0. The contents of the
memories are not cleared, and no later output depends on them. A beat offered
in the first cycle after reset ends is held by the source and transferred once
``llr_ready`` rises, which is in the first cycle after reset ends.

Test
----

With ``test_mode = 1`` the reset synchronizer is bypassed, so ``rst_n`` acts on
the logic directly, and every clock gate is open. With ``scan_en = 1`` as well,
each of the 16 chains shifts one bit a cycle from ``scan_in`` to ``scan_out``.
Scan shift runs at up to 200 MHz. The engine does not decode while
``test_mode`` is 1, because every clock gate is open. Chains invert, because the scan flop has only
an inverting output. To return to functional use, set ``test_mode`` and
``scan_en`` to 0 and reset the engine.
