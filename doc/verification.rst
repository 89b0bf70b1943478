Verification plan
=================

The reference model in ``model/`` implements the specification and writes, for each case, the stimulus and the records that the RTL must produce.
The self-checking testbench in ``tb/`` drives the case through the ports of ``stx``, checks every record and register read against the case files and the interface description, and ends each run with BENCH PASS or BENCH FAIL.
Case files are generated, committed under ``tests/cases/`` with their generator, and never edited by hand.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` with four files of hexadecimal text, one value a line, readable by ``$readmemh``.

``setup.hex`` holds register writes, two lines each (address, then data, 8 digits each), and ends with the address ``FFFFFFFF``.
The testbench performs them over AXI4-Lite, with ``wstrb`` all ones, before the stimulus.
Profile words are written through the PROFILE window, so every case sets its own profile.

``stim.hex`` starts with the item count (10 digits), followed by that many items of 10 digits (40 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[39:36]``
     - operation: 0 beat, 1 core reset, 2 control reset, 3 drain, 4 both resets
   * - ``[35:34]``
     - ``tuser`` of the beat
   * - ``[33]``
     - ``tlast`` of the beat
   * - ``[32]``
     - 0
   * - ``[31:0]``
     - ``tdata`` of the beat

A beat is offered on the input stream once every earlier beat has been accepted.
A core reset waits until every earlier beat has been accepted and then holds ``rst_core_n`` low for 16 ``clk_core`` cycles.
A control reset does the same with ``rst_ctrl_n`` for 8 ``clk_ctrl`` cycles, and then repeats the writes of ``setup.hex`` below address 0x400 (the profile SRAM keeps its contents).
Both resets hold both pins low together for 16 ``clk_core`` cycles and then repeat those writes.
On a core reset the model tags every record since the last drain with tag 1.
A drain waits until every record expected so far has been received.
A case puts a drain before any frame that a core reset is going to cut, so that the records cut by it are only that frame's.

``expect.hex`` starts with the record count (17 digits), followed by that many lines of 17 digits: a tag in ``[67:64]`` and the record in ``[63:0]``.
The records of each frame are listed in the order stixels, objects, trailer.
Tag 0 marks a record that must appear.
Tag 1 marks a record of a frame cut by a core reset, which may appear before the reset, in its order, or not at all.

``counts.hex`` holds the expected DISCARD_COUNT, FRAME_COUNT and UNGROUPED_COUNT at the end of the case (8 digits each).

Checks
------

Output records are checked per frame.
Stixel records must arrive in the listed order, object records in the listed order, and the trailer after all of its frame's other records, with nothing of a later frame before it.
The interleaving of stixel and object records is free.
``m_axis_tlast`` must be set on trailers and only on them, and a beat must not change while it waits for ``m_axis_tready``.
