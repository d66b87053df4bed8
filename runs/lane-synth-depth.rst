Lane size against write-buffer depth
====================================

The lane was synthesized at the slow corner (LVT and RVT cells, registers
kept with their polarity) for three depths of the per-bank write buffer, to
set ``WB_DEPTH`` within the allowed 2 to 6 nearest the planned 25,000 cells a
lane. The RTL was the lane of commit b3aa69f with the depth changed in a
scratch copy of the package.

.. list-table::
   :header-rows: 1

   * - ``WB_DEPTH``
     - Cells
     - Registers
     - Area with the 8 macros (um2)
   * - 2
     - 15,544
     - 2,804
     - 4,058
   * - 4
     - 17,994
     - 3,332
     - 4,521
   * - 6
     - 21,003
     - 3,860
     - 5,006

Each entry adds 64 flops and a wider merge and write select in every bank,
about 1,500 cells a step. No depth reaches 25,000 at synthesis, and depth 6
comes nearest, so the package sets ``WB_DEPTH`` to 6. Placement then adds
repair buffers and tie buffers: the placed lane holds about 25,700 cells.

Before any placement buffering, the synthesized netlist's own timing report
gave a worst slack of -75, -124 and -154 ps for the three depths. The worst
path ran from ``ctl_wr_src`` through the write mux and the 32-bit parity trees
into the parity flops. We moved the parity computation to the port register
(cycle ``m``) and carry two parity bits with the second data register and with
each buffer entry, so the commit only selects parity bits. The remaining
misses were select nets with fan-out of 44 to 126 left unbuffered, which
placement repair handles (see :doc:`lane-place`).
