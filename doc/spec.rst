stx specification
=================

``stx`` is the stixel segmentation and object grouping block of the stereo-vision processor.
It takes disparity columns that the stereo engine has already cut to 256 cells, splits each column into ground, object and sky stixels by dynamic programming, joins object stixels across columns into groups with union-find, and sends stixel records, one object record for each group and a trailer for each frame.
It runs at 79 MHz on sky130hd as one flat level with nine SRAM macros.
The ports, registers and record formats are in the interface description (interface.rst).
This page gives the algorithm bit by bit, the units and their schedule, the memories, the clocks and resets, and the floorplan.
The Python reference model in ``model/`` implements this page, and the testbench compares the RTL against it.

Algorithm
---------

Cells and sums
~~~~~~~~~~~~~~

Cell ``i`` (row ``i``, 0 to 255) of a column has disparity ``d`` (12 bits), confidence ``c`` (8 bits) and flow ``f`` (12 bits, signed).
The profile word of row ``i`` gives the expected ground disparity ``g`` (bits 11:0) and a tolerance ``t`` (bits 19:12).
With ``CONFIDENCE_MIN`` from COST_CONFIG:

.. code-block:: text

   valid = c >= CONFIDENCE_MIN
   d'    = valid ? d : 0
   f'    = valid ? f : 0
   sky   = d' >> 2                         (10 bits)
   res   = max(|d' - g| - t, 0)            (12 bits)

The prefix unit keeps five running sums, with ``P[0] = 0`` and ``P[i+1] = P[i] + x[i]``:

.. list-table::
   :header-rows: 1

   * - Sum
     - Term
     - Width
   * - ``SD``
     - ``d'``
     - 20 bits
   * - ``SQ``
     - ``d' * d'``
     - 32 bits
   * - ``SK``
     - ``sky``
     - 18 bits
   * - ``GR``
     - ``res``
     - 20 bits
   * - ``SF``
     - ``f'``
     - 20 bits, signed

None of them can overflow over 256 cells (for example ``256 * 4095^2 < 2^32``), so a segment's sum is the plain difference of two prefixes.

Segment costs
~~~~~~~~~~~~~

A segment covers rows ``a`` to ``b - 1`` and has length ``L = b - a`` from 1 to 24.
With ``dX = X[b] - X[a]`` and the reciprocal table ``recip[L] = ceil(65536 / L)`` (17 bits):

.. code-block:: text

   mean    = (dSD * recip[L]) >> 16                      (13 bits)
   var     = max(dSQ - dSD * mean, 0)
   ground  = dGR + PENALTY_GROUND
   object  = min(var >> OBJECT_SHIFT, 2^20 - 1) + PENALTY_OBJECT
   sky     = dSK + PENALTY_SKY

``dSD * mean`` is the object multiplier of a lane.
The product is rounded down but ``recip[L]`` is rounded up, so ``mean`` can lie on either side of ``dSD / L``, by less than one step for every ``L`` and ``dSD``.
Below it, ``var`` exceeds the true sum of squared deviations by less than ``dSD``.
Above it, which happens only for lengths that are not powers of two, ``var`` falls short of that sum by less than ``dSD`` and can reach the clamp at 0.
For example, rows 0 to 22 alternating disparity 1,280 and 1,284 give ``dSD = 29,484``, ``mean = 1,282`` (exactly 1,281.91) and ``dSQ - dSD * mean = -2,472`` against a true 91.8, so ``var`` is 0.
An error of up to ``dSD`` is larger than the noise of flat objects near disparity 240, so OBJECT_SHIFT is normally set to 7 or more (the workload case uses 7).
Every cost fits 21 bits.

Dynamic programme
~~~~~~~~~~~~~~~~~

``C[0] = 0``.
For each ``r`` from 1 to 256, every candidate with ``1 <= L <= min(24, r)`` and class ``k`` (0 ground, 1 object, 2 sky) has the key ``(C[r-L] + cost_k(r-L, r), L, k)``.
The smallest key wins, compared in that order, so a tie goes to the shorter segment and then to the lower class.
``C[r]`` is its total (29 bits, which never overflows) and the backpointer ``bp[r]`` is its ``(k, L)``.

Stixels
~~~~~~~

Backtrack starts at ``r = 256``, takes ``(k, L) = bp[r]``, emits a stixel of class ``k`` from bottom row ``r - L`` to top row ``r - 1``, and continues at ``r - L`` until ``r = 0``.
So stixels come from the top of the column down, and every row belongs to exactly one stixel.
For a stixel with length ``L``:

.. code-block:: text

   depth = min((dSD * recip[L]) >> 16, 4095)
   flow  = clamp((dSF * recip[L]) >> 16, -2048, 2047)      (arithmetic shift)

Merge
~~~~~

Only object stixels take part in grouping.
Ground and sky stixels get a record with grouped = 0 and label 0.

Labels are 10 bits and name groups.
Each frame hands out labels 0, 1, 2 and so on to new groups, up to 1,024.
The parent memory gives, for each label, a root flag, a rank (4 bits) and either its parent label or, for a root, the object slot (8 bits) of its group.
``find(l)`` follows parents from ``l`` until it reaches a root.
Union by rank keeps every path to at most ten steps.

The previous list holds the grouped object stixels of the previous complete column of the frame, top first, each with the label that it got.
It is empty for column 0.
Each object stixel ``s`` of the current column is taken in order, and a pointer ``j0`` into the previous list, starting at 0 for each column, finds its neighbours:

.. code-block:: text

   while j0 < n and prev[j0].bottom > s.top: j0 += 1
   root = none
   for j from j0 while j < n and prev[j].top >= s.bottom:
       p = prev[j]
       if match(s, p):
           r = find(p.label)
           if root is none: root = r
           else if r != root: root = union(root, r)
   while j0 < n and prev[j0].bottom >= s.bottom: j0 += 1

   match(s, p) = |s.depth - p.depth| <= DEPTH_TOL
             and |height(s) - height(p)| <= HEIGHT_TOL
             and |s.flow - p.flow| <= FLOW_TOL
   height(x) = x.top - x.bottom + 1

The loop condition already ensures that ``p`` and ``s`` share at least one row.
``union(x, y)`` keeps as the root the label with the higher rank, and ``x`` on equal ranks, in which case the rank of ``x`` grows by one.
The other label becomes a child of the root, the root's slot absorbs the other slot (command UNION), and the other slot is freed.

When no neighbour matched, ``s`` starts a group.
If 1,024 labels were already handed out in this frame, ``s`` stays ungrouped (labels exhausted).
Otherwise, if all 256 slots are in use, ``s`` stays ungrouped (slots exhausted), and no label is used.
Otherwise ``s`` takes the next label and the lowest free slot, and the label becomes a root of rank 0 (command NEW).
When a neighbour matched, ``s`` joins the group of ``root`` (command ADD).
Either way the slot is marked touched in this column.
A grouped ``s`` is appended to the current list with its root label, and its record carries grouped = 1 and that label.
An ungrouped one counts towards UNGROUPED_COUNT and the trailer, and is not appended.

After the last stixel of the column, every stixel ``p`` of the previous list, in order, is looked up: if the slot of ``find(p.label)`` is in use and was not touched in this column, its group closes with last column = current column - 1 (command CLOSE) and the slot is freed.
Then the touched marks are cleared and the current list becomes the previous list.

A frame ends after its last complete column, normally after column 383 or early when it is aborted.
Every slot still in use then closes, lowest slot first, with last column = the frame's last complete column, and the trailer follows (command TRAILER).
Label numbering and the previous list restart with the next frame.

Object accumulator
~~~~~~~~~~~~~~~~~~

Each slot holds a 64-bit entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[8:0]``
     - first column
   * - ``[16:9]``
     - top row
   * - ``[24:17]``
     - bottom row
   * - ``[33:25]``
     - stixel count ``n``, saturating at 511
   * - ``[48:34]``
     - mean disparity ``md``, unsigned, 3 fraction bits
   * - ``[63:49]``
     - mean flow ``mf``, signed, 3 fraction bits

Means are kept as running means.
Plain rounding would freeze them on long groups (an update of ``4 / 101`` of a step rounds to 0), and a reduced sum would lose small values, so each update is rounded with a dither from a 16-bit LFSR that the model copies.

.. code-block:: text

   update(m1, m2, w, n1, D):
       Q  = floor((m2 - m1) * w * 256 / (n1 + w))
       return m1 + floor((Q + D) / 256)

The commands act as follows, where ``x`` is a stixel and ``e`` an entry:

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - NEW(slot, column, x)
     - entry = first column, ``x.top``, ``x.bottom``, ``n = 1``, ``md = x.depth * 8``, ``mf = x.flow * 8``
   * - ADD(slot, x)
     - top = max, bottom = min, ``md = update(md, x.depth * 8, 1, n, D0)``, ``mf = update(mf, x.flow * 8, 1, n, D1)``, ``n = min(n + 1, 511)``, then the LFSR steps
   * - UNION(dst, src)
     - first column = min, top = max, bottom = min, ``md = update(md_dst, md_src, n_src, n_dst, D0)``, same for ``mf``, ``n = min(n_dst + n_src, 511)``, then the LFSR steps
   * - CLOSE(slot, last)
     - sends the object record with the means rounded as ``(m + 4) >> 3`` (arithmetic), disparity limited to 4095 and flow to -2048..2047
   * - TRAILER
     - sends the trailer, then resets the LFSR

``D0`` is LFSR bits 7:0 and ``D1`` bits 15:8, read before the step.
``md`` is held to 0..32767 and ``mf`` to -16384..16383 after every update.
The LFSR starts at 0xACE1 after a core reset and after each trailer, and one step is ``s = ((s << 1) | (s[15] ^ s[13] ^ s[12] ^ s[10])) & 0xFFFF``.
Once ``n`` has saturated, ADD behaves as a running average with weight 1/512.

The dither has zero mean, so the means do not drift (the floor in ``Q`` is worth less than 0.07 of 1/16 pixel over a whole group), but every update still rounds.
With ``f`` the fraction of ``Q / 256``, the rounding error of an update has a variance of ``f * (1 - f)`` steps squared, 1/6 on average and at most 1/4.
The error made at the k-th stixel of a group still weighs ``k / n`` in the mean of ``n`` stixels, so with independent dithers the mean spreads by about ``sqrt(n / 18)`` steps of 1/8, which is 0.58 (in 1/16 pixel) at ``n = 384``.
Successive dithers of the LFSR are shifted copies of each other, and a group whose updates follow each other directly spreads further: a simulation of the update alone, 1,500 groups of 384 stixels each started at a random LFSR state, gives 0.82 RMS.
The object record then rounds the mean to 1/16 pixel.
Through the model, 2,769 groups of 300 to 511 stixels, each a band of 12 stacked object stixels a column over 50 to 62 columns with every other column shifted by half a stixel and disparities within 40 of a base (DEPTH_TOL 90), came out 0.55 RMS from the exact mean of their stixels, and the worst, a group of 445, 2.32 above it, where the RTL gives the same record.

When the model writes a case, it checks the mean of every group of up to 511 stixels against the exact mean of its stixels' values and fails beyond 2 (in 1/16 pixel).
That limit is a check on the committed cases, not a bound that every group meets.
The testbench requires the RTL to match the model bit for bit.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Memory
   * - ``stx_axis_in``
     - input register, framing, discard counter, configuration sampled at frame start
     -
   * - ``stx_prefix``
     - cell terms and the five running sums, profile access for software
     - profile 256 x 32
   * - ``stx_window``
     - ``P[r]`` to ``P[r-24]`` for the DP, one select register for each lane
     -
   * - ``stx_dp_lane`` (``LANES``)
     - the three segment costs of one candidate length per cycle
     -
   * - ``stx_dp_best``
     - ``C[r-1]`` to ``C[r-24]``, the add, the minimum, the backpointers, the column bank writes
     - column banks 2 x 512 x 32
   * - ``stx_backtrack``
     - the walk from row 256 down, stixel means
     - reads the column banks
   * - ``stx_merge``
     - overlap sweep, match test, union-find, slot free list, close sweep, frame end
     - stixel lists 2 x 512 x 32, parents 2 x 1024 x 8
   * - ``stx_objacc``
     - the commands on the object table, object records, the trailer, the LFSR and the divider
     - object table 2 x 256 x 32
   * - ``stx_axis_out``
     - stixel and object queues, the arbiter, the output register, ``irq``
     -
   * - ``stx_regs``
     - AXI4-Lite, registers, profile requests, counters read back
     -

Wrappers: ``stx_sram_256x32``, ``stx_sram_512x32`` and ``stx_sram_1024x8`` hold the macros and the read capture registers, ``stx_clock_gate`` the clock gate cell, ``stx_sync2`` a two-flop synchronizer and ``stx_reset_sync`` the reset synchronizer with its test bypass.

Schedule of a column
~~~~~~~~~~~~~~~~~~~~

The DP takes one row every ``R = ceil(24 / LANES)`` cycles, 8 at the three lanes that stx is built with.
In cycle ``c`` (0 to ``R - 1``) of row ``r``, lane ``k`` (0 to ``LANES - 1``) takes ``L = k + 1 + (R - 1 - c) * LANES``, so the longest lengths go first and length 1 goes last.
A length over 24 or over ``r`` is not valid and takes no part.
At five lanes some lanes are idle in the first cycle of each row.

Each lane's select register, at the window, takes ``P[r-L]`` and ``P[r]``.
The lane then forms the differences, the mean, the object product and the three costs over as many stages as timing needs, and picks the cheapest class.
``stx_dp_best`` keeps the last 24 best costs in registers, and each candidate carries its ``L`` down its lane, so ``C[r-L]`` is selected at the add stage.
``C[r]`` is bypassed from the minimum register.
The add, the minimum over the lanes and the update of ``C[r]`` form the only loop that row ``r + 1`` depends on, and it takes two cycles at every lane count.
Since row ``r + 1`` issues its length-1 candidate ``R >= 4`` cycles after row ``r`` did, the loop never stalls the DP.

Each row needs ``P[r]`` before it issues, so the input is paced by the DP through ``s_axis_tready``, and a zero vector goes into the window as ``P[0]`` ahead of every column.
A column therefore takes ``256 * R`` cycles of DP and up to 64 more for filling and draining the lanes and for the change of column, 2,112 at three lanes.
Backtrack, merge and the object accumulator of column ``n`` run during the DP of column ``n + 1``.
They need no further input, so a complete column's records leave even when no more beats come.
With the second workload frame played one column at a time and the output free, a column's first record leaves 49 cycles after its last beat and its last record, the object records of the groups that it closes included, 82 to 206 cycles after it.
If they fall behind, the DP waits for a free column bank and the stall reaches the input.
In a column of one-row object stixels with sky above them, each stixel matching one stixel of the previous column, merge and the accumulator take about 39 cycles for each stixel, its step in the close sweep of the next column included, on top of about 635 cycles a column; unions and longer finds add to that.
Every column of a frame therefore keeps its 2,048 cycles at three lanes with up to 36 such stixels (9 at six lanes, in 1,024 cycles), and a column of 256 of them takes 10,622 cycles.
The free column banks take up the excess for the first few columns: with 39 such stixels the first eight columns keep their time at three lanes, and with 10 the first twelve at six lanes.

At every frame end merge looks up all 256 slots, two cycles a slot, before the trailer.
Frame ends that follow each other faster than that hold back the input: 4,100 one-beat frames, each aborted by the next start-of-frame beat, take 2,109,479 cycles from the first start-of-frame beat to the last, 515 cycles a frame.
A single frame end does not hold back the next frame, whose first cell waits only for the DP and the token queue to empty: after the normal end of the first workload frame the second frame's second beat is taken 27 cycles after its first.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every interface below is a valid and ready handshake unless it says otherwise, with registered outputs on the sending side.

``stx_dp_best`` to ``stx_backtrack``: column tokens.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``kind``
     - 0 column complete, 1 frame aborted
   * - ``bank``
     - column bank that holds the column
   * - ``column[8:0]``
     - column index in the frame
   * - ``first``, ``last``
     - column 0, column 383
   * - ``pair``, ``frame[11:0]``
     - stereo pair and frame number
   * - ``depth_tol``, ``height_tol``, ``flow_tol``
     - the frame's match thresholds

A bank is busy from the token that names it until ``stx_backtrack`` pulses ``bank_free`` with its index, and the DP writes no row into a busy bank.
A frame aborted in mid-column sends only the abort token, and the partly written bank stays free.
The queue towards backtrack holds two tokens, which is enough only because at most two columns can hold a bank and an abort token holds none.
``stx_axis_in`` therefore sends an abort token only into an empty queue, and holds the next frame's first cell until the DP is empty, the queue is empty and no abort token is on its way into it (an abort token enters the queue in the cycle after it is sent).
The column banks' port 0 is shared: the DP writes its bank while backtrack reads the other.

``stx_backtrack`` to ``stx_merge``: stixels (class, bottom, top, depth, flow) and markers, in order: the stixels of a column top first, then a column-end marker with the column token's fields, or an abort marker.

``stx_merge`` to ``stx_objacc``: the commands NEW, ADD, UNION, CLOSE and TRAILER, in order, through a small queue.
Slot allocation, the free list and the touched marks are in ``stx_merge``, so the accumulator only executes commands.

``stx_merge`` to ``stx_axis_out``: stixel records and an end-of-frame marker after the last stixel of each frame.
``stx_objacc`` to ``stx_axis_out``: object records and the trailer.

Output order
~~~~~~~~~~~~

``stx_axis_out`` holds a stixel queue and an object queue, each in frame order.
While neither queue's head is a frame end, the rotating-priority arbiter grants the two queues in turn whenever both have a record.
A stixel queue whose head is the end-of-frame marker, or an object queue whose head is the trailer, is held.
When both heads are frame ends, the trailer is sent and both heads are removed together.
The marker and the trailer act as a barrier for each frame, so no record can overtake its frame's trailer and none of a later frame can go ahead of it, however many frames are queued.

Memories
--------

All nine macros use port 0 on ``clk_core``.
Port 1 is tied off (``csb1`` high, ``clk1`` low).
The macros sample their pins at a rising edge and give read data after the falling edge that follows, and a capture register in each wrapper takes it at the next rising edge. So an address that a register presents during cycle ``t`` is sampled at the end of ``t``, and its word sits in the capture register during cycle ``t + 2``.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Word
   * - profile
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - address ``i``: row ``i``'s profile word
   * - column bank 0, 1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - address ``2(r-1)``: ``{5'b0, k[1:0], L[4:0], SD[r]}``; address ``2(r-1)+1``: ``{12'b0, SF[r]}``, for ``r`` from 1 to 256
   * - stixel list 0, 1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - address ``2m``: ``{4'b0, depth, top, bottom}``; address ``2m+1``: ``{10'b0, label, flow}``
   * - parents low, high
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - address ``label``: ``{1'b0, rank[3:0], root, parent or slot[9:0]}`` across both macros
   * - object table low, high
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - address ``slot``: the 64-bit entry, bits 31:0 in the low macro

The column banks and stixel lists ping-pong on bank pointers that toggle when a column completes, never on the column index, so an aborted frame cannot put two columns on one bank.
A find step takes three cycles: the address register drives the parent macro, the read data is registered at the next rising edge, and the root test and the next address are formed in the cycle after.

Clocks, resets and modes
------------------------

``clk_core`` (12.66 ns) and ``clk_ctrl`` (25.32 ns) are created on their ports with a common zero edge, so paths between them are timed as ordinary synchronous paths and carry no synchronizer.
A level from ``clk_core`` to ``clk_ctrl`` is held for at least two ``clk_core`` cycles, because the control domain samples every other core edge.
Core events for IRQ_STATUS are therefore stretched to two cycles.

A reset pin goes only to its two-flop synchronizer, and the synchronizer has no asynchronous clear.
Every register of the domain is reset synchronously from its output, so no register changes between clock edges when a reset pin falls, and registers that feed the other domain or an SRAM pin cannot go metastable.
The ``irq`` register in ``stx_axis_out`` is on ``clk_core`` but carries the control domain's level, so it has no reset of its own and follows that level through a core reset.
It is known one ``clk_core`` cycle after the control domain's internal reset has cleared that level.
Each domain's reset state reaches the other domain through ``stx_sync2``.
The core holds an incoming profile request unanswered while the control domain is in reset, and the control domain answers SLVERR itself while the core is in reset.
The minimum reset lengths in the interface description cover these two-flop paths.

``func`` is the functional mode.
In ``shift`` both clock pins are driven by the tester at 25 MHz, ``test_mode`` and ``scan_en`` are 1, and the reset synchronizers are bypassed.
There are eight scan chains, 0 to 6 on ``clk_core`` and 7 on ``clk_ctrl``, so no chain changes clock.
Clock gates are sky130_fd_sc_hd__sdlclkp cells with the test enable on ``scan_en``.

Timing budget
-------------

A register-to-register path at the slow corner has ``12.66 - 0.38 - 5% derate`` of about 11.6 ns, and about 11.2 ns after setup time and skew.
The loops that bind are the DP's add and minimum, the find step, the half cycle from each macro's falling-edge output to its capture register, and the window select.
The ports get their budgets from the specification: the input stream arrives 5.1 ns after the clock and leaves 7.56 ns for the input register, outputs need 6.3 ns outside, and the AXI4-Lite port has 11.4 ns on each side of its 25.32 ns period.
Every port has a register next to its pin.

Floorplan
---------

The outline is a 2:1 rectangle sized for 45% utilization of the routed layout, counted as (standard cells, taps, diodes and macros) over (core area less the keep-out), with filler left out.
The nine macros take 2.12 mm2.
The monitor keep-out is a square of 4% of the outline, centred a third of the way in from the west edge at half height, with no cells and no met1 to met3 shapes.
Signal nets may cross it on met4. Global routing charges nothing for a change of layer, so a guide can step from met4 down to met3 in a routing cell that the keep-out covers where the met3 edge to the cell outside is only partly covered; the first routing cell column whose centre lies inside the keep-out at each of its west and east edges therefore carries a met4 obstruction over the keep-out's height, made at global routing (in the whole run of 023cebc such a step left a short between a signal and the vssd1 strap inside the keep-out).

Macros sit in two rows flush with the core's north and south edges, with port 0 facing the central band: the south row mirrored (MX), the north row upright (R0).
The core is inset 20 um from the die for the port-1 tie-offs, and no macro comes within 60 um of the west or east core edge.
Each macro's west edge lies on a met4 track, so that its pins keep one offset from the tracks wherever a row moves (the whole run of 023cebc moved the north row by half a met4 pitch and kept a met4 spacing violation at a stixel list's read pin).
The data pins themselves are not on the met4 pitch inside the macros, so the router reaches some of them with a jog just below the macro edge, which leaves a same-net notch 0.11 um high between jog and pin that routing again does not clear. Finish and the ECO fill such a notch with metal of its net (one on net10728 at ``merge.list[1]``'s dout0[13] in the twelfth run).
South row, west to east: profile, column bank 0, column bank 1, parents low, parents high.
North row, at the east end: stixel list 0, stixel list 1, object table low, object table high.
The north-west corner is kept for the AXI4-Lite pins and ``stx_regs``.
Channels between macros are at least 60 um and carry soft placement blockages.

Data flows west to east along the central band.
The prefix, window, lanes and ``stx_dp_best`` sit west of the keep-out, with the lanes against it.
Only the column-bank and control nets, about 250, pass the keep-out above and below it.
Backtrack sits east of the keep-out above the column banks, merge between the stixel lists and the parents, and the accumulator below the object table next to the output pins.

Spare cells
-----------

The base database carries clusters of spare cells, so that a fault found after tapeout can be fixed by changing metal and vias alone.
Every cluster has the same contents, all from sky130_fd_sc_hd.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Instance suffix
   * - nand2_1
     - 2
     - ``nand2_0``, ``nand2_1``
   * - nor2_1
     - 2
     - ``nor2_0``, ``nor2_1``
   * - inv_1
     - 2
     - ``inverter_0``, ``inverter_1``
   * - mux2_1
     - 1
     - ``mux2_0``
   * - a21oi_1
     - 1
     - ``a21oi_0``
   * - o21ai_0
     - 1
     - ``o21ai_0``
   * - xor2_1
     - 1
     - ``xor2_0``
   * - buf_4
     - 1
     - ``buffer_0``
   * - sdfxtp_1
     - 2
     - ``flop_0``, ``flop_1``
   * - diode_2
     - 3
     - ``diode_0`` to ``diode_2``
   * - conb_1
     - 1
     - ``tie``

A cluster has 17 cells and 123.9 um2.
The clusters together take 1% of the movable standard-cell area at global placement, rounded to whole clusters: 627,378 um2 gives 51 clusters, 867 cells and 6,317 um2 (about 0.1 points of utilization).
Each unit gets clusters in proportion to its cell area and at least one.
Within a unit the cells are cut in two along the longer side of their bounding box, in proportion to the clusters on each side, until every part holds one cluster, so the clusters follow the placed logic's density and most of them lie west of the keep-out among the window and the DP lanes.
A cluster is placed at the cell nearest the area centre of its part where its 3-row box, 16 x 8 um, stays 10 um from the keep-out and the macros, 5 um from the macro channels and 30 um from every other cluster.
The placement stage puts them on the global placement before repair, and detailed placement legalizes them with everything else.
The floorplan check requires every cluster complete and no wider than 40 um after legalization.

An instance is named ``spare_<unit>_<index>_<suffix>``, for example ``spare_dp_best_7_nand2_1``, and the tie-low net of the cluster is ``spare_<unit>_<index>_low``.
``get_cells spare_merge_*_flop_*`` finds the spare flops of merge, and the placement stage's report ``reports/spares.txt`` lists every cluster with its position and the count and area by unit.

Every gate input, the mux select included, is tied to the cluster's own conb_1 (LO), and every gate output is left open.
The diodes have no signal connection.
All supply pins are on ``vccd1`` and ``vssd1``.
The gates, diodes and tie cell are dont_touch, so repair and the tie fanout repair at scan stitching leave them as they are.

The spare flops have D tied low and are clocked by their unit's clock port net, ``clk_core`` for every unit but ``stx_regs``, whose flops are on ``clk_ctrl``.
We take the port net rather than a gated branch (the window's own flops are mostly on its two gated clocks), so that a spare flop keeps running whatever the unit's clock gates do.
They are ordinary sinks of the clock tree and are stitched into the scan chains by position like every other flop, so chains 0 to 6 hold the 100 spare flops of the core units and chain 7 the two of ``stx_regs``.
The flops are left without dont_touch, because the clock tree builder and the tie fanout repair must be free to reconnect their pins, so timing repair may resize them.

A metal-only fix uses the cluster nearest the logic it changes:

* A gate is used by cutting its inputs from the tie net and wiring them and its output to the nets of the fix. An input that the fix does not need stays on the tie net where low leaves the gate's function intact (a nor2 used as an inverter), and otherwise goes to the tie cell's HI pin, which is left open for this (a nand2 used as an inverter).
* A flop is used by rewiring D and Q alone. Its clock, SCE and scan path stay as they are, so the chain keeps its length and the shift test still covers it.
* A diode is connected to a net that breaks the antenna rule after the fix, as close to the gate input as routing allows.

Sizes and margins
-----------------

Column time.
The lane count sets the size of the DP, and three lanes is the setting that comes nearest the planned size (first synthesis: 79,704 cells at three lanes, 89,869 at four).
At three lanes a row takes ``ceil(24 / 3) = 8`` cycles, so the DP takes ``256 * 8 = 2,048`` cycles a column, and the bench measures exactly that in steady state, because the zero vector for ``P[0]`` and the lane fill overlap the previous column.
The limit is ``256 * 8 + 64 = 2,112`` cycles, so both pairs' frames take at most ``2 * 384 * 2,112 / 79 MHz = 20.5 ms`` of each 33 ms frame period (19.9 ms at the measured 2,048).

Outline.
The nine macros take 2,116,838 um2.
The first synthesis at three lanes gave 619,920 um2 of standard cells after the scan flop swap.
The clock trees, hold buffers, antenna diodes and repair then add cells after placement: the routed layout came out 1.41 and 1.44 points of utilization above the planned placement figure in the ninth and tenth whole runs (0.86 points from placement to global route on the first routed run), so the outline is sized for 43.55% at placement and 45% once routed.
The core less the keep-out is therefore ``(2,116,838 + 620,685 + taps) / 0.4355`` (620,685 um2 after the scan swap once synthesis kept every register), and with the keep-out of 4% of the outline added the die comes out at 3,726.40 x 1,863.20 um. The north macros' top edges snap down to the routing grid, and the strip above them must stay under 1.5 um for the met4 straps (at 5.24 um pdngen failed), so the floorplan adds one row: the die is 3,731.84 x 1,865.92 um (6.963 mm2, planned at 43.47% placed and 44.92% routed; make synth floorplan pdn before the eleventh run), a 2:1 rectangle with the core 20 um inside it.
The macros are most of the area, so the outline moves little with the lane count (3,748 x 1,874 um at four lanes).
The keep-out is then a 528 um square (4.00%), centred a third of the die width in from the west edge and at half height.
The floorplan check holds a placed database to 43.55% and a routed one to 45%, each within half a point.

Timing.
At the slow corner a path between registers has ``12.66 - 0.38 = 12.28 ns`` before derates, and the 5% late derate and the flop's setup (about 0.45 ns for sdfxtp) leave about 11.2 ns of logic and wire.
Paths between the clocks carry another 150 ps of pin skew at setup and hold.
A read of any macro has half a cycle, about 6 ns less the macro's 10%-derated clock-to-output, from the falling edge to its capture register, which is why each capture register sits in the wrapper next to the macro.

Production ECO.
The production stepping raises the hold uncertainty from 40 to 60 ps and lowers the maximum transition on core nets from 1.5 to 1.0 ns.
We take core nets to be every net of the block, its port nets inside the outline included, because the block has no I/O ring of its own: the wires outside the ports belong to the chip top and its limits.
Its ECO may change at most 3% of the instances, counted as the standard cells that it adds, removes, resizes or moves, over the standard cells of the base database without taps and filler (about 85,000 at three lanes, so about 2,500).
The base flow leaves it little to do.
Slew and capacitance are repaired to 45% below the 1.5 ns limit, which is 0.825 ns, because the routed wires read up to 20% slower than the global-route estimate: with a margin of 35% (0.975 ns) the four-lane run still had 92 nets, with 3,908 pins, between 1.0 and 1.2 ns after extraction.
A constant that one unit ties at its output reaches the next unit through buffers and inverters, because synthesis maps each unit apart; the flow's timing gives such nets no slew and its repair passes over them, while sign-off measures them (1.29 ns at ss on merge's ``stixel_record[63]`` inside axis_out in the ninth run, before and after its ECO). Global routing and the ECO therefore give each buffer or inverter that drives such a net the size-4 cell of its family.
Hold is repaired with 30 ps above the base uncertainty in both modes after the clock tree, and with 100 ps at global route, because the extracted routed database reads less hold slack than the global-route estimate: 30 ps less in the eighth run and 65 ps less in the run of 28c8f3d, on scan paths straight from one flop's Q to the next flop's SCD. The stepping's 20 ps then needs a buffer only where routing takes more than 80 ps from an endpoint.
The resizer does not repeat a wire whose load is an output port, so the ECO first puts a buf_8 at the pin of each output port over 0.8 ns, which turns the long wire into an ordinary net for its slew repair (irq, driven across 2.36 mm, read 1.027 ns at ss after the ECO of the eleventh run).
The flow's estimate after finish counts one instance for each endpoint with less than 20 ps of hold slack and one for each net with a pin over 1.0 ns, and the hold buffers that the ECO adds must keep all hold buffers under 8% of the cell area.

RTL freeze
----------

The RTL in ``rtl/`` is frozen at commit 2e27f0d, which sets three lanes. The four-lane RTL before it was frozen at 6b92256.
Since the freeze it has changed once, at commit 9f71232, which repairs three faults at the ports that the bench's ``held_abort``, ``profile_late`` and ``irq_core_reset`` tests fail on.
A later change to it needs a reason from a sign-off report, a review or a failing test, given in its commit message.
