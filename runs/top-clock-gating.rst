Top clock gating for release 1.1
================================

Release 1.1 must take the top's own cells from 17.6 mW to about 16.0 mW on
the sustained workload. In release 1.0 the registers drew 4.5 mW, and most
of it went to groups that the clock loaded in every cycle although their
value changed in few: the held-back and allocation vectors (1,024 flops,
1.10 mW), the written-since-reset flags (0.28 mW), the plan rows and their
registered copy (0.33 mW), and the cap and checkpoint state (0.18 mW). We
put each of them behind clock gates whose enables cover every cycle in which
the group can change, taken from registers and never from the allocation
loop's grants (the specification, section Clocking, lists them), and
dropped the copy of the plan rows, which the credit rule makes redundant.

The first routed layout with every change (c3d535c) went through sign-off's
power check. Two of the changes had saved nothing: the held load selects to
the lanes and the gated one-cycle-old writeback tags. Their buses are busy
in two cycles of three, and each gate of 5 or 8 flops cost about as much in
its own power and in the buffers of its gated clock net as it saved. Both
were undone (c584e7e), and that layout was measured again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (f202361)
     - c3d535c
     - c584e7e
   * - synthesized cells, own (registers)
     - 22,045 (4,296)
     - 22,025 (4,152)
     - 21,983 (4,152)
   * - clock gates
     - 16
     - 112
     - 100
   * - setup WNS at SS, clock tree stage
     - +41.8 ps
     - +9.7 ps
     - +15.0 ps
   * - allocation loop at SS, clock tree stage
     - +50.4 ps
     - +29.2 ps
     - +38.3 ps
   * - allocation loop at SS, placement, ideal clocks
     - +69.0 ps
     - not measured
     - +75.1 ps
   * - setup WNS at SS, flow's final stage
     - +49.7 ps
     - +38.4 ps
     - +26.2 ps (the loop)
   * - hold WNS at SS and FF, final stage
     - +34.7, +12.1 ps
     - +33.8, +12.1 ps
     - +34.1, +12.1 ps
   * - flat timing, functional mode: setup SS, hold SS and FF
     - +51.5, +32.5, +11.9 ps
     - not run
     - +26.5, +34.1, +11.5 ps
   * - flat timing, shift mode: setup SS, hold SS and FF
     - +4,498.1, +36.4, +12.5 ps
     - not run
     - +4,484.0, +32.6, +11.7 ps
   * - top's own cells, sign-off power check (TT, workload)
     - 17.56 mW
     - 15.87 mW
     - 15.87 mW
   * - of which registers, clock gates
     - 4.49, 0.01 mW
     - 2.73, 0.09 mW
     - 2.78, 0.06 mW
   * - of which clock buffers, other cells
     - 1.93, 11.13 mW
     - 1.69, 11.36 mW
     - 1.88, 11.15 mW

The release 1.0 column is this build folder's rebuild of f202361, which
gave the released layouts' figures exactly. Its power is sign-off's report
of the released base.

The registers and gates come out 1.66 to 1.68 mW lower in both layouts,
close to the estimate made beforehand from release 1.0's report and the
gates' duty on the workload (1.75 mW). The rest moves with the layout.
Between the two measured layouts, which differ only by the 12 undone gates,
the clock buffers differ by 0.19 mW and the buffers behind the forwarding
compare's read rows by 0.42 mW (0.19 and 0.61 mW), so the 0.13 mW left
under 16.0 mW is within the spread of one layout to the next.

The gates make the clock tree deeper. At the clock tree stage of c584e7e
the spine registers are clocked about 45 ps later than in release 1.0 and
the clock pin of ``u_lane3`` about 30 ps later, and the worst path into
``u_lane3`` falls from +73.7 to +22.2 ps. The loop loses slack only after
placement: with ideal clocks it is 6 ps better than in release 1.0. At the
final stage its worst path ends in three cells of regular and low
threshold voltage (155 ps together), which repair left in place once the
path met its 25 ps margin.

Checked on c584e7e: the bench in both simulators, sign-off's lock, design,
bench, coverage (100% of lines and branches) and mutants (30 of 30 and 20
of 20 caught), equivalence of the synthesized netlist, the scan shift
through all 20 chains, the four-state runs on RTL and netlist, and flat
timing in both modes at SS and FF. Not run: a whole sign-off, the ECO
layouts on this base, and the lane, which is unchanged.
