s01: first synthesis and the table count
========================================

The complete RTL was synthesized with flow/synth.tcl (flat, LVT at the SS corner, inferred ICG clock gates, every flop mapped to a type with a scan twin) at the planned six tagged tables and, by overriding the top's parameter, at eight.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6 tables
     - 8 tables
   * - Cells (macros excluded)
     - 32,529
     - 36,309
   * - Flip-flops
     - 8,724
     - 9,833
   * - Clock gates
     - 25
     - 25
   * - Cell area (um2)
     - 4,805
     - 5,408
   * - Macros
     - 8
     - 10

Each tagged table costs about 1,900 cells: its hash, its compare and parity stages, 20 fold bits in each of eight checkpoints, 26 bits in each of eight records, and its write registers. The history unit alone is about 18,600 cells at six tables, most of it the 1,024-bit direction buffer and the checkpoints.

Placement (p02) added about 3% to the synthesized count at six tables, before the clock tree and hold repair. Eight tables therefore come nearest the estimate of 48,000 placed cells, and ``TAGGED_TABLES`` is 8 from this run on. The macro area is then 2,808.96 um2, inside the specification's range for ten macros. The macro row of ten is wider than the evenly spaced row of the six-table floorplan allowed, so the outer groups now sit flush with the core's west and east edges and the gaps between groups take the rest of the width (about 6 um at ten macros). The floorplan script fails if a gap falls below 5 um.

Not run: placement at eight tables, which comes next.
