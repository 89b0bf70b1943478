Fourteenth run: first whole run of the release 1.1 flow
=======================================================

The fourteenth run was ``make signoff`` of 12c8421 in a clean clone with an empty build folder, started on 27 December 2026 at 13:02 with eight threads.
It was the first run with the pins from ``flow/pins.csv``, the met4 band over the keep-out, the faster global placement with port cells at the pins, and the spare clusters.
It did not reach sign-off, and none of its figures is a release figure.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Release 1.0 (thirteenth run)
   * - synthesis
     - 61 s
     - 57 s
   * - floorplan, power grid
     - 12 s, 28 s
     - 9 s, 23 s
   * - global placement
     - 369 s
     - 3,336 s
   * - placement (with the spares)
     - 783 s
     - 998 s
   * - scan
     - stopped after about 4 minutes
     - 257 s

Placement ended at +0.296 ns of setup slack and +0.052 ns of hold slack (placement estimate), against +0.954 ns in release 1.0.

Scan stage
----------

The scan stage stopped in its repair::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output129/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net129
   Error: scan.tcl, 237 RSZ-3006

``output129`` is the buffer of ``m_axis_tdata[34]``, which global placement had fixed at the pin and kept (dont_touch), with its register ``axis_out.m_axis_tdata[34]_reg`` beside it.
Stitching hung the next flop's SCD pin on that register's Q, and repair_design could not buffer the net, because a buffer can't go in front of a kept load.
The fix in 91bbdae keeps the net between the pin and the buffer instead, frees the output buffers, and gives a resized output buffer its own cell back after each repair (``keep_pin_nets`` and ``restore_output_buffers`` in ``flow/setup.tcl``).

Trial of a second form
----------------------

In the same clone, with ``flow/global_place.tcl`` changed by hand to keep the pin nets and leave every port buffer movable, the run went on from global placement (251 s) through placement (758 s), scan (216 s) and the tree (443 s, setup +0.069 ns, hold +0.031 ns at the fast corner).
Its global route then stopped in the antenna repair on a kept pin net::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net s_axis_tdata[0]

Freed around the antenna repair, global routing passed (551 s, 3,549 and 55 diodes, no violation left, setup -0.042 ns at the slow corner after repair against +0.001 ns in release 1.0).
91bbdae frees the kept pin nets around every antenna repair (``pin_nets_kept``), at global route, detailed route and in the ECO.
This trial was stopped by hand in detailed routing, to give its cores to the fifteenth run, which carries both fixes.
