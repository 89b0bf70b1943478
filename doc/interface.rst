Interface of stx
================

The block takes stixel columns from the stereo engine on a 32-bit AXI4-Stream, returns stixel, object and trailer records on a 64-bit AXI4-Stream, and is set up over a 32-bit AXI4-Lite port.
This page gives everything that is seen at the ports and in the registers.
The algorithm behind the records is in the specification (spec.rst), and the reference model in ``model/`` follows both.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 79 MHz (12.66 ns) core clock. Both streams and ``irq`` are on it.
   * - ``clk_ctrl``
     - in
     - 39.5 MHz (25.32 ns), ``clk_core`` divided by two by the chip's clock controller. Its rising edges line up with every other ``clk_core`` rising edge at the pins. The AXI4-Lite port is on it.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - ``rst_ctrl_n``
     - in
     - Control reset, active low, asynchronous to both clocks. It is the AXI4-Lite reset and is asserted together with the master's reset.

The chip must deliver the two clocks to the pins with their aligned rising edges no more than 150 ps apart, in either direction.
The block's timing of every path between the two clocks carries that 150 ps on top of the specification's uncertainty, at setup and at hold.

Each reset enters a two-flop synchronizer in its own domain, and every register of that domain is then reset synchronously from the synchronizer's output. The one exception is the ``irq`` output register, which is clocked by ``clk_core`` but takes the control domain's level, so it has no reset and is known from the first ``clk_core`` edge after the control reset.
Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Where the internal reset is seen
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - from the third ``clk_core`` rising edge after the pin falls to the third after it rises
   * - ``rst_ctrl_n``
     - 8 ``clk_ctrl`` cycles
     - from the third ``clk_ctrl`` rising edge after the pin falls to the third after it rises

The minimum lengths cover the synchronizer, one cycle of synchronous reset, and the two-flop path that carries each domain's reset state to the other domain, with one cycle to spare.
A shorter pulse is not supported.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 0 in functional mode. 1 in scan shift and capture, where it bypasses both reset synchronizers.
   * - ``scan_en``
     - in
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs. Chains 0 to 6 are on ``clk_core`` and chain 7 is on ``clk_ctrl``.
   * - ``scan_out[7:0]``
     - out
     - Chain outputs. Driven low in the RTL and connected when the chains are stitched after placement.

Input stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tdata[31:0]``
     - in
     - ``[11:0]`` disparity (unsigned, 1/16 pixel), ``[19:12]`` confidence (unsigned), ``[31:20]`` horizontal flow (two's complement, 1/16 pixel)
   * - ``s_axis_tvalid``
     - in
     - Beat valid
   * - ``s_axis_tready``
     - out
     - Beat ready
   * - ``s_axis_tlast``
     - in
     - Last beat of a column
   * - ``s_axis_tuser[1:0]``
     - in
     - ``[0]`` first beat of a frame, ``[1]`` stereo pair

A beat is one cell.
A column is 256 beats, from row 0 (the first beat) to row 255, and ``tlast`` marks its last beat.
A frame is 384 columns, numbered 0 to 383, and its first beat has ``tuser[0]`` set.
``tuser[1]`` is sampled from the first beat of the frame and ignored on the others.

The block takes beats at the rate of its DP, one row every ``R = ceil(24 / LANES)`` cycles (8 at the built three lanes), so a column takes ``256 * R`` cycles (2,048) at full rate.
One beat can wait inside the block ahead of the DP, so a beat can be taken as soon as 3 cycles after the one before it (the beat after a start-of-frame beat, for example), but never sooner than ``R + 3`` cycles (11 at three lanes) after the beat before that one.
A frame's first beat waits there until the frame before it has left the DP and backtrack has taken its last column or abort token, so while the sink holds ``m_axis_tready`` low after an abort, the input can stall behind the next frame's first beat.
``s_axis_tready`` is low in the cycle after every accepted beat, so beats outside a frame are discarded at one every two cycles.
``s_axis_tready`` never depends combinationally on ``s_axis_tvalid``.

Framing rules, in the order that they are applied to each beat:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - no frame in progress, beat with ``tuser[0] = 1`` and ENABLE set
     - a frame starts with this beat as row 0 of column 0, and its ``tlast`` is ignored; the configuration registers are sampled in the same cycle
   * - no frame in progress, any other beat
     - the beat is discarded and DISCARD_COUNT counts it
   * - frame in progress, beat with ``tuser[0] = 1``
     - the frame is aborted (its partial column is dropped); the beat is then handled as if no frame were in progress, so it can start the next frame, whatever its ``tlast``
   * - frame in progress, ``tlast = 1`` on a row below 255
     - the frame is aborted; the beat is dropped and not counted
   * - frame in progress, row 255 with ``tlast = 0``
     - the frame is aborted; the beat is dropped and not counted
   * - frame in progress, row 255 with ``tlast = 1``
     - the column is complete; after column 383 the frame ends normally

Beats of a frame that is cut by a core reset are lost, and every beat after the core reset up to the next start-of-frame beat is discarded and counted.
A column that is aborted contributes no stixel.
Completed columns of an aborted frame are reported normally, and the trailer then carries the abort flag.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tdata[63:0]``
     - out
     - One record a beat
   * - ``m_axis_tvalid``
     - out
     - Beat valid
   * - ``m_axis_tready``
     - in
     - Beat ready
   * - ``m_axis_tlast``
     - out
     - Set on the trailer record only
   * - ``irq``
     - out
     - Interrupt, active high, level. High while any IRQ_STATUS bit is set whose IRQ_ENABLE bit is set

``m_axis_tvalid`` and ``m_axis_tdata`` come from registers, and once ``m_axis_tvalid`` is high the beat is held until ``m_axis_tready`` is sampled high.

Records
~~~~~~~

Bits ``[63:62]`` give the record type: 0 stixel, 1 object, 2 trailer.

Stixel record (type 0), one for every stixel of every complete column:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - 0
   * - ``[61:60]``
     - class: 0 ground, 1 object, 2 sky
   * - ``[59:51]``
     - column (0 to 383)
   * - ``[50:43]``
     - bottom row (first row of the stixel)
   * - ``[42:35]``
     - top row (last row of the stixel)
   * - ``[34:23]``
     - mean disparity (unsigned, 1/16 pixel)
   * - ``[22:11]``
     - mean flow (two's complement, 1/16 pixel)
   * - ``[10]``
     - grouped: the stixel belongs to a group
   * - ``[9:0]``
     - group label when grouped, else 0

Object record (type 1), one for every group when it closes:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - 1
   * - ``[61:53]``
     - first column
   * - ``[52:44]``
     - last column
   * - ``[43:36]``
     - top row (highest top row of its stixels)
   * - ``[35:28]``
     - bottom row (lowest bottom row of its stixels)
   * - ``[27:16]``
     - mean disparity (unsigned, 1/16 pixel)
   * - ``[15:4]``
     - mean flow (two's complement, 1/16 pixel)
   * - ``[3:0]``
     - 0

Trailer record (type 2), the last record of every frame, with ``m_axis_tlast`` set:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - 2
   * - ``[61]``
     - stereo pair
   * - ``[60]``
     - aborted
   * - ``[59:48]``
     - frame number: frames started since the core reset, from 0, modulo 4096
   * - ``[47:31]``
     - stixel records of the frame
   * - ``[30:20]``
     - object records of the frame
   * - ``[19:11]``
     - complete columns of the frame
   * - ``[10:0]``
     - object stixels left ungrouped in the frame, saturating at 2047

Order of records
~~~~~~~~~~~~~~~~

Within a frame, stixel records leave in column order and, within a column, from the top stixel down.
Object records leave in the order in which their groups close (spec.rst, Merge).
The two kinds share the stream through a rotating-priority arbiter, so their interleaving is free and depends on timing.
The trailer leaves after every stixel and object record of its frame, and no record of a later frame leaves before it.
Frames leave in the order in which they started, including aborted ones.

The sink may hold ``m_axis_tready`` low for any time.
Nothing is dropped: the stall reaches ``s_axis_tready``.

Control port
------------

The AXI4-Lite slave has a 12-bit byte address, 32-bit data and ``wstrb``, on ``clk_ctrl``.
It takes one write and one read at a time.
AW and W may come in either order or together.
Every response is OKAY (0) except the refused profile accesses below, which get SLVERR (2).
Address bits 1 and 0 are ignored, because every register is a whole word.
Addresses that no register uses read as 0 and ignore writes.
A read and a write that are both ready in the same ``clk_ctrl`` cycle are taken write first, so a read of the same address returns the new value.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - ``[0]`` ENABLE
   * - 0x004
     - STATUS
     - RO
     - 0
     - ``[0]`` FRAME_ACTIVE, ``[1]`` CORE_BUSY, ``[2]`` CORE_IN_RESET
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - 0
     - ``[0]`` FRAME_DONE, ``[1]`` FRAME_ABORTED, ``[2]`` LABELS_EXHAUSTED, ``[3]`` SLOTS_EXHAUSTED
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - ``[3:0]``, one bit for each IRQ_STATUS bit
   * - 0x010
     - PENALTY_GROUND
     - RW
     - 0x0040
     - ``[15:0]`` cost added to each ground segment
   * - 0x014
     - PENALTY_OBJECT
     - RW
     - 0x0080
     - ``[15:0]`` cost added to each object segment
   * - 0x018
     - PENALTY_SKY
     - RW
     - 0x0040
     - ``[15:0]`` cost added to each sky segment
   * - 0x01C
     - COST_CONFIG
     - RW
     - 0x0000_1004
     - ``[3:0]`` OBJECT_SHIFT, ``[15:8]`` CONFIDENCE_MIN
   * - 0x020
     - MATCH_CONFIG
     - RW
     - 0x0200_8020
     - ``[11:0]`` DEPTH_TOL, ``[19:12]`` HEIGHT_TOL, ``[31:20]`` FLOW_TOL
   * - 0x024
     - DISCARD_COUNT
     - RO
     - 0
     - ``[31:0]`` beats discarded since the core reset, saturating at 0xFFFF_FFFF
   * - 0x028
     - FRAME_COUNT
     - RO
     - 0
     - ``[31:0]`` trailers sent since the core reset, saturating at 0xFFFF_FFFF
   * - 0x02C
     - UNGROUPED_COUNT
     - RO
     - 0
     - ``[31:0]`` object stixels left ungrouped since the core reset, saturating at 0xFFFF_FFFF
   * - 0x030
     - ID
     - RO
     - 0x5354_0003 (0x5354_0000 + LANES)
     -
   * - 0x400 to 0x7FC
     - PROFILE[0..255]
     - RW, see below
     - undefined at power-up, then kept through both resets
     - ``[11:0]`` ground disparity of row n, ``[19:12]`` ground tolerance of row n, ``[31:20]`` stored and read back, unused

Bits that no field names read as 0 and ignore writes, except PROFILE ``[31:20]``, which is stored.
The RW registers take ``wstrb`` byte by byte.
IRQ_STATUS bits are set by core events and cleared by writing 1; a set and a clear in the same cycle leave the bit set.
All four bits sit in byte lane 0, so a write with ``wstrb[0]`` clear clears nothing.
FRAME_DONE and FRAME_ABORTED are set when a trailer leaves the output stream, by its aborted flag.
The bit is set at the first ``clk_ctrl`` edge after the trailer's handshake, and an enabled bit raises ``irq`` 2 or 3 ``clk_core`` cycles after the handshake.
``irq`` falls 3 ``clk_core`` cycles after the ``clk_ctrl`` edge that accepts a clearing write (the later of AW and W), which is before the write's B response can be accepted.
LABELS_EXHAUSTED and SLOTS_EXHAUSTED are set when an object stixel is left ungrouped for that reason.
The three counters live in the core clock domain and are reset by the core reset only.
FRAME_ACTIVE is set while the input is inside a frame.
CORE_BUSY is set while a frame is in progress, whether or not anything of it has reached the core yet, and while any cell, column, record or frame end is still in the core.
That includes a frame's last cell while it waits in the input after FRAME_ACTIVE has fallen.
CORE_IN_RESET follows the core reset through a two-flop synchronizer.
A start-of-frame beat starts a frame only if CTRL.ENABLE is set when the beat is decided, and the penalties, COST_CONFIG and MATCH_CONFIG are sampled in that cycle and hold for the whole frame.
For each of these registers, a write whose B response came before the beat was accepted applies to that beat, and one whose AW and W were accepted after it applies only from the next start-of-frame beat on.
A write in between can apply to either.

Profile access
~~~~~~~~~~~~~~

PROFILE is the 256 x 32 profile SRAM, which the prefix unit reads during frames.
Software reaches it through a request that ``clk_ctrl`` logic sends to the core, and the core decides it in one ``clk_core`` cycle:

.. list-table::
   :header-rows: 1

   * - Core state when the request is decided
     - Outcome
   * - ENABLE clear, no frame in progress, no cell waiting in the input or in the prefix pipeline, core not in reset
     - performed: a write stores the bytes given by ``wstrb``, a read returns the word; OKAY, unless a core reset cuts the access first (see Resets seen from the ports)
   * - otherwise
     - not performed: SLVERR, read data 0

A frame's last cell can wait in the input for its turn after the frame has ended at the ports, so an access is refused until that cell has read its profile word, and the frame's records always use the profile that it started with.
ENABLE set and a frame start are decided in the same core cycle from the same sampled ENABLE, so a start-of-frame beat and a profile access can never both succeed in one cycle.
A start-of-frame beat offered while a profile access is in progress is taken only if ENABLE is set, and then the access is refused.
While the core is in reset every profile access is refused.

Resets seen from the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Control domain
   * - ``rst_core_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` low while the internal reset is seen; ``irq`` keeps following IRQ_STATUS and IRQ_ENABLE; records in flight and queued are lost; no trailer for the cut frame; the frame number, counters and groups restart from 0; beats are then discarded and counted up to the next start-of-frame beat
     - registers keep their values; a profile access in progress or started during the reset gets SLVERR, even one that the core had already performed, so after such a write the profile word holds either its old or its new value; CORE_IN_RESET is set
   * - ``rst_ctrl_n`` alone
     - the frame in progress finishes with the configuration that it sampled, and then no new frame starts, because ENABLE is clear
     - every AXI4-Lite ready is low; registers return to their reset values; an accepted transfer is abandoned, which is allowed because the master is reset with it
   * - both
     - as each alone
     - as each alone

After a reset ends, the first transfer is accepted once the internal reset is released: beats when ``s_axis_tready`` rises, AXI4-Lite requests when their ready rises.
