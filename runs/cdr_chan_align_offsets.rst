Partition size and ALIGN_OFFSETS
================================

The alignment search is the only unit whose size follows a parameter, so we set
``ALIGN_OFFSETS`` from the first synthesis of ``cdr_chan`` to come nearest the
planned 16,000 cells a partition. Each width was synthesized from the same RTL
and constraints with only the parameter default changed (slow corner, macros
as black boxes, registers kept).

.. list-table::
   :header-rows: 1

   * - ALIGN_OFFSETS
     - Standard cells
     - Logic cells without buffers and ties
     - Cell area (um2)
   * - 32
     - 13,804
     - 12,741
     - 216,741
   * - 42
     - 15,735
     - 14,481
     - 244,129
   * - 43
     - 15,930
     - 14,644
     - 246,087
   * - 44
     - 16,237
     - 14,897
     - 249,213
   * - 48
     - 16,860
     - 15,446
     - 259,370

Each candidate costs about 200 cells (a care-window popcount, a saturating
count and the elimination flag). We set ``ALIGN_OFFSETS`` to 43, which gives
15,930 cells, 70 short of the plan. The search is written for any width, and
the unit comparison of the aligner RTL against the model was run at 43 (all
twelve cases matched cycle for cycle; its case for offsets beyond the first
block expects a 32-wide block and reports one model check as missed at 43).

The synthesis estimate at 43 showed one lclk path at -0.26 ns, through the
elastic buffer's fill level. Placement timing decides whether it needs RTL work.
