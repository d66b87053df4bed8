Navigatrix-PRF integration notes
================================

These notes are for the team that places ``prf_top`` in the core. The port
behaviour is in *Navigatrix-PRF interface*, and the floorplan and clocking in
*Navigatrix-PRF specification*. Figures come from the closing sign-off run on
commit 120b190 (top layout T12, lane layout L8, ``runs/closure.rst``) unless a
row says otherwise.

The hand-off is that of release 1.0, commit 603e4c3 (README, Status):
``make handoff`` on a clean clone of it with an empty build folder builds
the views of every revision below. It was run once so on this machine, with
a new build folder of its own, while the release run of the same commit
built its layouts and signed off the lane: exit status 0 in 24 minutes 45
seconds, layouts included, with a peak of 2.23 GiB. Its four ``final.def``
files are the ones that the release run judged, byte for byte. Its 61 files
are the same byte for byte as those of the hand-off built from the first
candidate, commit 9daa0b5, except the four GDS files, which differ only in
the date stamps of their library and structure records, and the logs of
the view sessions, which differ in their time and memory lines.

Release 1.1 keeps every port, the outline and the pin list of release 1.0.
It takes power out of the cells: clock gates on registers of the top and the
lanes that loaded in every cycle, and a lane clock tree of smaller buffers.
Inside the block the lane gains one input from the top (``ctl_wb_valid``)
and the top's read arbitration keeps a net for each pair's bank match, which
ECO 1 reads. The figures in these notes are release 1.0's until release
1.1's sign-off runs are made; the candidate's own figures are in the README.

Revisions
---------

Three revisions of the top share one lane partition, one outline, one pin
list and one set of views for the lane.

.. list-table::
   :header-rows: 1

   * - Revision
     - Function
     - Database
   * - base
     - as in the specification without the late changes
     - built by ``make gds-top`` from the frozen RTL
   * - ECO 1
     - read arbitration by loss count, with the order toggle
     - a script on the routed base database (``make gds-eco1``)
   * - ECO 2
     - cap floor of 40 registers a thread
     - a script on the routed base database (``make gds-eco2``)

Each ECO revision holds its own change and not the other's. The ECOs change
no port, pin, clock, clock gate or scan chain count. ECO 1's 17 new flops
lengthen top ``clk`` chains (``build/eco1/scan/chains.txt``): on the base
of commit a7b5c7c, chain 1 from 1,356 to 1,372 flops and chain 2 from 1,355
to 1,356. ECO 2 adds no flop, and its chains are the base's. The lane, the
macros, the outline and every unchanged cell's place are the base's. On
that base ECO 1 adds 299 cells and ECO 2 81, and neither moves any, against
a budget of 300 each (``runs/cap-moves.rst``). Release 1.0's revisions are
signed off (``runs/release-1.0.rst``). Each revision is proved equal to its
patched RTL's netlist register by register. In ECO 1 the two winners of a bank take its bank
ports in port order, as in the base, which is not seen at the pins.

For the integrator the revisions differ only inside the top: the same pins,
views of the lane, supplies and constraints serve all three. Timing at the
top's pins comes from each revision's own views (``build/handoff/base``,
``eco1``, ``eco2``), which ``make handoff`` writes one corner a session; they
have not been compared between revisions. The scan chain order differs (``chains.txt`` beside
each revision's database): a tester program is made per revision.

Where the patches sit
~~~~~~~~~~~~~~~~~~~~~

Each picture is drawn from the revision's own routed DEF by ``make
picture-eco1`` or ``picture-eco2`` (``flow/eco_picture.py``) and copied to
``doc/images``. Standard cells are grey (fill and tap cells are left out),
the lanes and checkpoint memories are outlined boxes, the free pool's
registers (``u_alloc.*``) are green and the read arbitration's registers
(``u_read_arb*``) blue. Over them, the ECO's patch cells are red, the repair
buffers of the ECO stage orange, resized cells yellow and moved cells
magenta. In the whole-top pictures every marked cell is drawn at least 3 um
square, so that it shows; the region pictures draw cells at their size.

On the base of commit a7b5c7c, ECO 1's 278 patch cells (261 gates and the
17 loss-bit flops) form one cluster in the south strip below the west end of
``u_lane0``, at about x = 105 to 130 um, against the read arbitration's
registers at the east edge of the main free pool; two patch gates sit
further east, below the west half of ``u_lane1``. Its 21 repair buffers run
east along the south strip from the cluster to about x = 316 um, and its 68
resized cells sit mostly in and beside the cluster.

.. image:: images/top_eco1_final.png
   :alt: ECO 1 on the whole top, its patch cells in one cluster south of u_lane0

.. image:: images/top_eco1_patch.png
   :alt: ECO 1's patch region below u_lane0 and u_lane1, patch cells beside the read arbitration's registers

ECO 2's 29 patch gates sit in the south strip below the west end of
``u_lane0``, at about x = 110 to 145 um, with one beside the north
checkpoint memory's east edge. Its 52 repair buffers are bunched around the
patch and over the main free pool, and its 9 resized cells are among them.
No cell of either revision moved.

.. image:: images/top_eco2_final.png
   :alt: ECO 2 on the whole top, patch gates and repair buffers below the west end of u_lane0

.. image:: images/top_eco2_patch.png
   :alt: ECO 2's patch region below the west end of u_lane0

Views
-----

``make handoff`` writes every view under ``build/handoff``: ``lane/`` for the
partition and ``base/``, ``eco1/`` and ``eco2/`` for the top revisions.

.. list-table::
   :header-rows: 1

   * - View
     - Files in each folder
   * - Layout
     - ``DESIGN.gds`` (the top's with the lanes' routed GDS merged in)
   * - Abstract
     - ``DESIGN.lef``
   * - Timing
     - ``DESIGN_SS.lib``, ``DESIGN_TT.lib``, ``DESIGN_FF.lib``
   * - Netlist
     - ``DESIGN.v``
   * - Parasitics
     - ``DESIGN_SS.spef``, ``DESIGN_TT.spef``, ``DESIGN_FF.spef``
   * - Constraints
     - ``DESIGN.func.sdc``, ``DESIGN.shift.sdc``
   * - Routed database
     - ``DESIGN.odb``

Each timing view is written in a session with one corner loaded, from an SDC
without driving cells, so the fast view carries fast clock-to-output delays
and no port driver counts twice. The macros have typical timing views only,
so every figure that rests on them is an estimate, and the SDC derates them
by 10%. The top's own figures rest on the lane's abstract; the project's
flat timing check times the top with every lane's own netlist and SPEF and
reads setup +51.5 ps at SS and hold +11.9 ps at FF in functional mode
(``make own-flat`` on T12).

Pins
----

The block is 752.112 x 125.28 um and routes on M1 to M7. It brings VDD and
VSS out as M7 straps over the whole die. Every port has a buffer inside the
block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - north, over each lane
     - M5
     - ``opd_lL_*`` and ``wb_lL_data`` in lane order from the west, each pin
       in line with the lane pin that it meets
   * - north, centre
     - M7
     - ``wb_valid``, ``wb_tag``, ``wb_credit``, ``ld_out``
   * - west
     - M4
     - ``ren_*``, ``iss_*``
   * - east
     - M4
     - AXI4-Lite, ``axi_clk`` and ``axi_rst_n`` included
   * - south, centre
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``ld_in``, the top's own scan ports
   * - south, under each lane
     - M5
     - that lane's four scan inputs and outputs

Clocks
------

``clk`` runs at 900 MHz. ``axi_clk`` runs at 450 MHz and must be a
divide-by-two of ``clk`` whose rising edges meet every other ``clk`` rising
edge at the pins, because the two domains are timed together and cross
without synchronizers. Scan shift runs both at 100 MHz.

The block's trees add this insertion delay from the pin to the registers
(mean arrival at the top's own registers, sign-off T12); the lanes' registers
are balanced to the same arrival within 10 ps (flat timing on T12).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 361 ps
     - 272 ps
     - 223 ps
   * - ``axi_clk``
     - 228 ps
     - 170 ps
     - 137 ps

Resets
------

``rst_n`` must stay low for at least 16 ``clk`` cycles and ``axi_rst_n`` for
at least 8 ``axi_clk`` cycles. Both are asynchronous at the pins and pass
through two-flop synchronizers on both edges inside the block. While ``clk``
logic is in reset no port accepts a transfer; the interface document gives
each port's behaviour.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers, with 35 ps
of setup uncertainty and 5% OCV. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``ren_*`` (rename)
     - 550 ps
     - 500 ps (grants)
   * - ``iss_*`` (issue)
     - 500 ps
     - 450 ps (replay)
   * - ``wb_*`` (writeback)
     - 610 ps
     - 445 ps (credits)
   * - ``opd_*`` (operands)
     -
     - 445 ps
   * - ``ld_in``, ``ld_out`` (load return)
     - 390 ps
     - 390 ps
   * - AXI4-Lite
     - 1,111 ps (half of ``axi_clk``)
     - 1,111 ps

Writeback credits and reservation
---------------------------------

The core must clear its writeback credit counts while ``rst_n`` is low and
spend one credit per writeback. After reset the block returns ``WB_DEPTH``
+1 = 7 credits for each bank, one a cycle. The write buffers drain one
commit a bank a cycle, oldest first, so the credit return of every bank can
be predicted exactly. A core whose execution units cannot hold a finished
result books the result's buffer place at issue, for the bank and arrival
cycle fixed by the operation's latency; the interface document gives the rule
and a worked example ("Reserving write-buffer space at issue"). The bench's
workload core does this and reaches 4.0 writes a cycle.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Power (workload at TT)
     - IR drop
     - Share of the 2%
   * - ``prf_lane``
     - 27.3 mW, of which 12.0 mW for the eight ``fakeregfile_64x64``
     - 0.58% (VDD), 0.52% (VSS)
     - 1.2%
   * - ``prf_top`` with four lanes
     - 132.9 mW, of which 6.0 mW for the two ``fakeram7_64x256`` and
       109.4 mW for the lanes
     - 0.72% (VDD), 0.71% (VSS)
     - 0.8%

Macro power is the specified 1.5 mW and 3 mW a macro: the run-time views
carry no internal power and no leakage of their own. The top's analysis draws
each lane's own sign-off power at the lane's supply pins. The drops are
static, fed from the M7 straps; the chip's bumps and its own grid come on
top.

Test
----

``scan_en`` high shifts every chain at 100 MHz. ``scan_in`` and ``scan_out``
bits 0 to 2 on ``clk`` and bit 3 on ``axi_clk`` are the top's own, and bits
``4+4L`` to ``7+4L`` pass through lane ``L``. ASAP7's scan flop has only an
inverting output, so a chain delivers the complement of its input when its
length is odd. ``chains.txt`` next to each revision's database lists every
chain's flops in order and whether its output is inverted.
