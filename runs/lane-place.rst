Lane placement
==============

The lane was placed on its designed floorplan (157 x 79 um class outline,
eight macros as four facing pairs along the south edge) at ``WB_DEPTH`` 6.
Timing-driven global placement with setup repair before legalization met
the 1.111 ns clock at SS with scan flops, clock gates, derates and
uncertainty: WNS +64.7 ps, TNS 0, hold +6.7 ps with ideal clocks. The worst
paths were the macro read through the crossbar to ``opd_perr``, and
``ctl_merge_sel`` to the operand register, both near +65 ps.

Utilization came out at 48.4% against the 46% target, since placement added
about 4,300 cells (repair buffers, and 511 tie buffers behind the write-mask
pins that the wrapper holds high). SLVT cells were 0.4% of the total.

A trial global route showed 15 overflowed edges, 3.3% of the die over
capacity, with its hot spot near (90, 25) um between the bank pairs. The
north pins follow port order, so ``wb_data`` covers the west half of the
north edge and ``opd_data`` the east half. Interleaving them by port is the
next change to try if detailed routing struggles there.
