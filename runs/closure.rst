Closure on the 46% lane outline
===============================

The first full pass routed the lane on 157.0 x 79.1 um, sized before the
first synthesis from an estimate of 3,830 um² of cells. The routed lane held
4,146 um² of cells, 51.2% of its core, against the 46% target. These runs
move the lane to an outline sized from that measured area, rebuild the top on
it, and take out the kinds of added cells at the top that had a floorplan or
constraint cause. All runs use the frozen RTL (2e4b37b with 531f2b8).

L8, the lane on its measured outline
------------------------------------

The floorplan script now sizes the die from the measured final cell area
(4,146.1 um²), the macros' area from their views, the 46% target and a 2:1
core in whole rows, and places the macro pairs, pins, straps and taps from
that outline by query. The run-time macro views now carry no leakage either,
so the lane's eight ``fakeregfile_64x64`` count exactly the specified 1.5 mW
each.

.. list-table::
   :header-rows: 1

   * - Figure
     - L7 (first outline)
     - L8 (measured outline)
   * - die
     - 157.032 x 79.110 um, 12,423 um²
     - 163.728 x 83.160 um, 13,616 um²
   * - cells placed / final
     - 28,628
     - 27,965
   * - cell area at final
     - 4,146.1 um²
     - 4,089.2 um²
   * - utilization at placement / final
     - 48.3% / 51.2%
     - 43.9% / 46.2%
   * - setup at SS (sign-off)
     - +53.4 ps
     - +66.2 ps
   * - hold at FF (sign-off)
     - +17.0 ps
     - +14.8 ps
   * - power (sign-off, workload at TT)
     - 27.4 mW
     - 26.1 mW with the old workload core, 27.3 mW with the core that
       reserves at issue (closing run)
   * - IR drop VDD / VSS (sign-off, 1.2% share)
     - 0.74%
     - 0.59% / 0.52%, 0.58% / 0.52% in the closing run

On the same bench, 1.03 mW of the 1.3 mW less power is the macros' leakage
(8 x 0.129 mW) that the views no longer carry. The workload core that books
write-buffer space at issue (design review SR-02) keeps the lanes busier and
adds 1.2 mW. The sign-off's macro figure is 12.28 mW: the
specified 8 x 1.5 mW and 0.28 mW of switching on the nets that the macros
drive. The first whole sign-off of L8 failed only ``record`` (power 26.09 mW
against the recorded 27.44 mW); the power figure was recorded again with
``--only power --record``.

The own utilization check held the lane to 5 points, so it would have passed
the first outline. It now holds the final stage to 46% within 2 points, and it
fails on the first outline's figures (``tests/cases/lane_old_outline.def``,
made by ``tests/cases/make_lane_old_outline.py`` from L7's final DEF;
``make own-checks-fail``). The floorplan check at placement allows 4 points,
since the tree, repair and hold buffers add 2 to 3 points after placement.

Top runs on the new lane
------------------------

The top's outline now follows from the lane's abstract: the lane pitch is the
lane's width and a 10 um channel rounded up to whole M5 tracks (173.76 um,
channels of 10.03 um), the checkpoint column sits west of the first lane, and
the height is the width over 6 in whole rows. That gives 752.112 x 125.28 um
(94,225 um²).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow cells
     - Taps
     - Hold buffers
     - Setup at SS (flow)
     - Hold at FF (flow)
   * - T9
     - first run on the new outline
     - 39,629
     - 5,563
     - 4,536
     - +55.7 ps
     - +14.7 ps
   * - T10
     - no rows in the lane channels
     - 42,010
     - 3,721
     - 7,361
     - +38.2 ps
     - +14.9 ps
   * - T11
     - T10 with a hold margin of 6 ps (not kept)
     - 40,296
     - 3,721
     - 5,641
     - +46.5 ps
     - +10.7 ps
   * - T12
     - T10 with hold padding only where the margin is missed
     - 36,734
     - 3,721
     - 2,068
     - +49.7 ps
     - +12.1 ps

The flow's cell count leaves out taps and end caps.

T9 to T10, taps in the channels
  In T9, 2,518 of the 5,563 taps and end caps stood in the 10 um channels
  between lanes, where each row of about 9 um carried two end caps and a tap
  for almost no logic (80 hold buffers, 356 repeaters and 156 port buffers in
  all three channels). The floorplan now removes the channels' rows and their
  taps (921 rows, 1,842 taps), and the channels carry wires only.

T10, hold buffers
  Without the channel rows the hold count rose from 4,536 to 7,361. The route
  log showed where: after setup repair on the global routes, 194 ends met hold
  but with less than the 12 ps margin, and hold repair inserted 4,047
  buffers for them (about 21 an end), padding ends that already met the
  margin by the repair's default. T11 lowered the margin to 6 ps, which cut
  only 1,720 buffers and left 10.7 ps at FF, so it was not kept.

T12, padding only the misses
  Hold repair on the top now pads only the ends that miss the 12 ps margin
  (``hold_missed_only`` in the top's settings). The route stage's hold
  buffers fell from 4,047 to 444 and the top's flow count from 42,010 to
  36,734, with hold at FF at +12.1 ps. The lane keeps the default, since its
  own run adds few.

Added cells at the top by kind
------------------------------

Synthesis gives 22,051 cells (4,296 registers). T12's final DEF holds these
kinds (fill and decap left out):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Cause
   * - from synthesis, flops swapped to scan flops
     - 21,500
     - the netlist less what repair removed or rebuilt
   * - setup repair (``rebuffer``)
     - 7,010
     - placement's setup repair on the spine to four lanes over 700 um; the
       south strip holds 4,637 of them
   * - port buffers
     - 4,341
     - one on every port, as the port-buffer check requires; 3,648 in the
       north strip for the lanes' north pins
   * - taps and end caps
     - 3,721
     - the kit's tap distance on the top's own rows (5,563 before the
       channels lost their rows)
   * - hold buffers
     - 2,068
     - chains that end at 413 flop data inputs, 264 scan inputs (shift
       mode) and about 230 buffers on nets to ports and lanes; 1,468 of them
       stand in the south strip. Every input's minimum delay is 0 at the
       mean clock arrival, which is kept, because the core's launching flop
       may sit at the boundary
   * - logic rebuilt by repair (``remap``)
     - 756
     - setup repair
   * - scan enable tree
     - 489
     - fanout of 12 per buffer, set after the first sign-off found slow
       enable pins at the clock gates
   * - clock tree
     - 359
     -
   * - electrical repair
     - 198
     - long wires at placement
   * - tie cells
     - 13
     -

Supply straps over the lanes
----------------------------

The top's M7 pairs feed the lanes' M6 pins, and each lane's own sign-off
power is drawn at its pins in the top's IR analysis. On T12's layout the
strap pitch over the lanes was varied in a separate build and only the IR
check run (``signoff run ... --only ir``):

.. list-table::
   :header-rows: 1

   * - M7 pitch over the lanes
     - Drop VDD
     - Drop VSS
     - Against the top's 0.8% share
   * - 10.8 um
     - 1.19%
     - 1.26%
     - fails
   * - 8.1 um
     - 0.98%
     - 1.00%
     - fails
   * - 5.4 um (kept)
     - 0.68%
     - 0.67%
     - passes

The lanes' power in this study is that of run L8 with the workload core
before it reserved at issue (26.1 mW a lane); the closing run's 27.3 mW a
lane reads 0.72% at 5.4 um. The worst point at 10.8 um sat over lane 3. Without the lanes' power in the
analysis the 10.8 um pitch read 0.42%, which is why the load matters.

Closing run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
120b190 into an empty build folder, with the locked limits compared. It
rebuilt both levels from synthesis to GDS and gave:

.. code-block:: text

   SIGNOFF PASS prf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan_shift lane: PASS, 4 chains (build/lane/final.v)
   scan_shift top: PASS, 20 chains (build/top/final.v with build/lane/final.v)
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   flat_timing final_func_SS: PASS, setup 51.5 ps, hold 32.5 ps, 0 unannotated nets
   flat_timing final_shift_SS: PASS, setup 4498.1 ps, hold 36.4 ps, 0 unannotated nets
   flat_timing final_func_FF: PASS, setup 249.1 ps, hold 11.9 ps, 0 unannotated nets
   flat_timing final_shift_FF: PASS, setup 4713.4 ps, hold 12.5 ps, 0 unannotated nets
   level_targets: PASS

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv``. Its layouts equal the development runs L8 and T12,
whose slack, area and wire figures it repeats. Power differs from those
runs because they used the bench before the workload core reserved at issue:
the lane reads 27.3 mW and the top 132.9 mW (115.4 mW of it in the lanes and
checkpoint macros), with IR drops of 0.58% and 0.72%.
