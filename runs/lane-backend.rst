Lane back end
=============

These runs took the placed lane (:doc:`lane-place`) through the clock tree,
routing, fill and GDS, and then through sign-off. All timing is from the
flow's own reports unless it says sign-off.

L1, first pass
--------------

The first tree hung the 16 macro clock pins (25 fF each) straight on the
nearest leaf net. The macros' clocks arrived at 244 to 296 ps against 186 to
198 ps at the flops, and hold repair needed 2,339 buffers (worst before repair
-99.6 ps at ``u_bank3.u_ram1.u_macro/waddr_in[5]``). Each macro now has its
own BUFx12f fed from the net above the nearest leaf buffer. The macro clock
then arrived at 232 ps and hold repair needed 1,278 buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold at SS
     - Hold at FF
   * - clock tree (estimate)
     - +9.1 ps
     - +23.5 ps
     - +12.0 ps
   * - global route (estimate)
     - +35.1 ps
     - +27.7 ps
     - +12.3 ps
   * - final (extracted)
     - +46.9 ps
     - +24.7 ps
     - +10.2 ps

L2, first whole sign-off
------------------------

Placement, grid, macros, LVS, DRC, routing, slack, clocks, SDC and the
timing checks passed. Seven checks stopped on one fault: the netlist reader
refused ``final.v`` because the scan enable tree had given a buffer and its
output net one name (``scan_en_tree_2_0``), and the parasitics check missed
that net. Electrical failed on 17 scan enable pins, worst
``u_buffer2.g_entry[1].entry[55]$_DFF_P_/SE`` at 0.3326 ns against 0.32 ns,
because the tree's clusters were sorted by y last and each buffer drove 24
loads across the whole die. Nets are now named after their buffer with a
suffix, and clusters are taken by 10 um column, then by y.

L3 to L6, scan enable and macro clocks
--------------------------------------

The rebuilt lane failed the register check of sign-off on 12 macro clock
pins: for six macros the nearest leaf sat behind a write-buffer clock gate,
so their clock was gated. Only leaf buffers that reach the root through
buffers alone are taken now. Routed hold at FF fell to +3.7 ps
(``scan_in[2]`` to a parity flop's SI), so the hold margin went from 12 to
15 ps. Repair then took the scan enable tree apart, because a net held by case
analysis shows it no edge, so the tree is kept from repair and one repair pass
runs with the case analysis lifted. One repair round on the extracted routes
after detailed routing was added at both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS
     - Hold at FF
     - Cells
     - Note
   * - L3, margin 12 ps
     - +56.3 ps
     - +3.7 ps
     - 27,676
     - macro clocks gated for six macros before the fix
   * - L3, margin 15 ps
     - +52.9 ps
     - +13.3 ps
     - 28,157
     -
   * - L6
     - +45.6 ps
     - +17.2 ps
     - 28,628
     - tree by columns, repair with case analysis lifted

L6 and L7, sign-off
-------------------

The whole sign-off of L6 (06:17) passed 27 checks and failed only ``record``,
as no row of ``runs/signoff.csv`` existed yet. Sign-off's figures: setup
+53.4 ps at SS, hold +17.0 ps at FF, power 27.4 mW on the workload, static
drop 0.74% against 1.2%, DRC with no judged marker (20,753 markers of the
classes that stock blocks also have), LVS and routing clean. The run with
``--record`` (06:35) failed only gatesim, because the bench was being edited
while it ran. Global routing left 4 to 6 gcell edges over the reduced
capacity after incremental repair, with real tracks free, and the detailed
router ended with no violation.
