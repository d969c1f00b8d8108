Slice sizing at first synthesis
===============================

The first synthesis of ``dcp_slice`` at the planned ``CT_ENTRIES = 24`` came out
at twice the planned 24,000 cells. We counted the slice at each allowed table
depth with the same trial mapping (Yosys and ABC on the SS RVT libraries, flops
mapped before scan), then through the flow's own synthesis.

.. list-table::
   :header-rows: 1

   * - run
     - ``CT_ENTRIES``
     - cells
     - flops
     - clock gates
   * - trial mapping
     - 16
     - 37,628
     - 10,569
     - 92
   * - trial mapping
     - 24
     - 40,186
     - 11,002
     - 100
   * - trial mapping
     - 32
     - 41,746
     - 11,402
     - 108
   * - flow synthesis (ORFS), before scan
     - 24
     - 46,521
     - 11,002
     - 100
   * - flow synthesis (ORFS), before scan
     - 16
     - 44,645
     - 10,570
     - 92

Each conflict-table entry costs about 300 cells, so no allowed depth brings the
slice near 24,000. We set ``CT_ENTRIES = 16``, the depth nearest the planned
size, and report the slice at about 44,600 cells. Nothing was cut or padded to
reach a size.

Where the flops are (flow synthesis at 24 entries):

- read table, about 3,800: 32 read tags, each holding its 38-bit line and the
  opcode and identifiers that a remote or reissued read needs at its late
  completion. The plan had no such table; it came with the fixes for stale
  data, late responses and tag reuse.
- conflict table, about 1,200 at 16 entries
- entry buffer, about 950, and pseudo-LRU state, 768
- input, response and output queues, and the pipeline registers of stages R,
  M and D, which carry four 64-bit ways

The top's own logic maps to 19,563 cells in the trial mapping and 25,090 in the
flow's synthesis, against the planned 15,000. Its four 96-bit, 4-deep channel
queues in the distributor are the largest part (about 7,600 cells).

The locked planned sizes in the limits (``cells = 48000`` for the slice and
``30000`` for the top) are twice the specification's figures, so the size check
holds the slice to 72,000 cells. We list this in ``signoff/pending`` under the
project's own key and compare our figures with the specification's.
