Navigatrix-PRF integration notes
================================

These notes are for the team that places ``prf_top`` in the core. The port
behaviour is in *Navigatrix-PRF interface*, and the floorplan and clocking in
*Navigatrix-PRF specification*.

Views
-----

``make signoff`` builds every view from a clean checkout. The top's views
land in ``build/top/`` and the lane's in ``build/lane/`` and
``build/abstract/``.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Lane
   * - Netlist
     - ``build/top/final.v``
     - ``build/lane/final.v``
   * - Layout
     - ``build/top/final.gds``, ``final.def``
     - ``build/lane/final.gds``, ``final.def``
   * - Abstract
     - built from the top's final database by ``make views-top``
     - ``build/abstract/prf_lane.lef``
   * - Timing
     - per corner, as for the lane
     - ``build/abstract/prf_lane_{SS,TT,FF}.lib``
   * - Parasitics
     - ``build/top/final_{SS,TT,FF}.spef``
     - ``build/lane/final_{SS,TT,FF}.spef``
   * - Constraints
     - ``constraints/prf_top.func.sdc``, ``prf_top.shift.sdc``
     - ``constraints/prf_lane.func.sdc``, ``prf_lane.shift.sdc``

The timing views of the lane are written one corner per session from an SDC
without driving cells, so the fast view carries fast clock-to-output delays.
The macro views that every step reads are run-time copies of the kit's
``fakeregfile_64x64`` and ``fakeram7_64x256`` Liberty files without their
internal power, so that each macro's power is the specified 1.5 mW and
3 mW alone. The macros have only typical timing views, so every figure that
rests on them is an estimate, and the SDC derates them by 10%.

Placement in the core
---------------------

The block is about 725 x 126 um. Operands and writeback data leave the north
edge in lane order from the west, each lane's pins in line with that lane.
Writeback tags, valids and credits and the load-return outputs sit at the
north centre, rename and issue on the west edge, AXI4-Lite on the east edge
and the load-return inputs at the south centre. The block routes on M1 to M7
and brings its supplies out on M7. Every port has a buffer inside the block,
and the budgets in the specification count from the mean clock arrival at
the port registers.

Clocks and resets
-----------------

``clk`` (1.111 ns) enters at the south centre. ``axi_clk`` must be the
divide-by-two of ``clk`` with its rising edges on every other ``clk`` rising
edge, because the two domains are timed together and cross without
synchronizers. ``rst_n`` must stay low for at least 16 ``clk`` cycles and
``axi_rst_n`` for at least 8 ``axi_clk`` cycles. Both are synchronized on
both edges inside the block.

Writeback credits
-----------------

The core must clear its writeback credit counts while ``rst_n`` is low and
spend one credit per writeback. After reset the block returns
``WB_DEPTH``\ +1 credits a bank, one a cycle. The block commits one write a
bank a cycle, oldest buffered write first, so the drain of every bank can be
predicted exactly. A core whose execution units cannot hold a result until a
credit returns must reserve the buffer slot at issue for the result's
arrival cycle. That reservation belongs to the issue logic of the core and
is not built here (*Navigatrix-PRF design review*, second reading, case 2).

Test
----

``scan_en`` high selects shift mode at 10 ns. The top has 20 scan chains:
bits 0 to 2 on ``clk`` and bit 3 on ``axi_clk`` are the top's own, and bits
``4+4L`` to ``7+4L`` are lane ``L``'s. The kit's scan flop has only an
inverting output, so a chain delivers the complement of its input when its
length is odd. ``build/{lane,top}/scan/chains.txt`` lists every chain's flops
in order and whether its output is inverted.
