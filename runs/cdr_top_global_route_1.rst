Record queues at global route (top-grt-1, top-grt-2)
=====================================================

The first global route of the top with a clock tree (top-grt-1) failed. The
floorplan of top-place-1 fenced each channel's feed slice and record queue in
the strip above its partition's pins. Synthesis is flat and names only the
registers after their module, so the fences held the 832 entry registers of
each queue (8 records of 104 bits) but not the gates of the queue's read
multiplexer, which synthesis merged with the fail log writer's channel select.
The placer put those gates near the writer, between and above the two fail log
macros, and every entry bit of every queue crossed the strip to them.

Half-perimeter wire length, grouped by the driving unit, on the placement
of top-grt-1:

.. list-table::
   :header-rows: 1

   * - Driver
     - Nets
     - Length (mm)
   * - repair buffers
     - 6,995
     - 2,896
   * - unnamed gates
     - 11,731
     - 1,947
   * - ``u_queue0`` to ``u_queue3``
     - 4 x 844
     - 427, 352, 225, 297
   * - ``u_feed0`` to ``u_feed3``
     - 4 x 200
     - 78, 113, 35, 76

We tried two changes from the same synthesis, each taken through placement,
clock tree and global route in a scratch folder:

- A: the strip 480 um high instead of 320 um (die 4,860 x 1,700 um), fences as
  before.
- B: the strip as before, the feed slices fenced, the record queues free.

.. list-table::
   :header-rows: 1

   * - Run
     - Metal3 use
     - Over the adjusted capacity (tracks)
     - Die above capacity
     - Wire (mm)
     - Result
   * - top-grt-1 (queues fenced)
     - 90%
     - 460,422
     - 27%
     - 11,293
     - stopped
   * - A (taller strip)
     - 35%
     - 75,339
     - 6%
     - 7,286
     - stopped
   * - B (queues free)
     - 35%
     - 19,865
     - 3.8%, all with free tracks
     - 4,908
     - routed

We took B. The queues now gather round the writer, and only the 72 bits of
``fail_data``, ``fail_valid`` and ``fail_ready`` of each channel cross the
strip. The feed slice fences take in every gate whose inputs all come from the
fence's own cells, so the slice's two-entry read multiplexer stays with its
registers. The taller strip of A would also have needed a larger die than the
plan's.

The scan chains of the top's own registers are longer with the queues free
(23 to 85 mm of wire between flops, against 16 to 32 mm), which costs nothing
at 25 MHz.

top-grt-2 is the flow's global route with B and the clock tree of
top-cts-1: no edge over its full capacity, setup slack +0.04 ns and hold
slack +0.07 ns (slow corner setup, both corners hold, global-route
parasitics), after the repair at that stage. 179 antenna faults that the
global routes showed were repaired with diodes.

The figures come from the tree at 6aabcb1 with the top's flow as changed in
this record, before it was committed, and from the partition's routed
database of its own flow at the same time.
