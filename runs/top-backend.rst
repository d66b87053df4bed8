Top back end
============

The top was built on the routed lane's views (LEF from the routed lane,
Liberty per corner written one corner per session without driving cells).
Figures that rest on those views are estimates of the flat result, which
the project's flat timing check measures separately.

T1, first pass
--------------

The top's tree reached the lane clock pins at 196 to 227 ps and its own
registers at a mean of 412.7 ps (placement estimate). The lane model's own
tree path is 150 to 201 ps, so the lanes' registers sat within about 15 ps of
the top's. Repair at global route reported 12,287 nets into or over the
blocks that needed sharper edges and added 11,661 buffers. Setup fell to
-623 ps and was repaired to -19.4 ps. Final: setup +15.1 ps at SS, hold
+11.4 ps at FF, 49,108 cells, no router violation.

T2, global route estimate against extraction
--------------------------------------------

After RTL changes in write control and forwarding, global route read
-68.1 ps (TNS -2,401.7 ps) on ``u_write_ctrl.ctl_wr_addr[13]`` to
``u_lane3/ctl_wr_addr[13]``, and the flow's floor kept detailed routing from
starting. A trial without repair at global route gave -62.8 ps with 43,128
cells against 49,515 and no slew or load violation. On the same layout the
global-route estimate put the top's launch clock at 471 ps against 226 ps at
``u_lane3/clk``, while extraction gave 356 ps and 147 to 184 ps, so the
top-to-lane paths went from -62.8 ps to +25.8 ps. The top now skips repair at
global route, and its floor there is -100 ps with that reason in the
settings. Final: setup -40.9 ps at SS on eight endpoints, all in the cap
logic (``cap_register[3]`` to ``move_value[17]``, about 1,010 ps of logic).
That path was split in two register stages in the RTL.

T3, first whole sign-off
------------------------

23 checks passed. Slack failed on the cap logic path (-21.4 ps), electrical
on 28 scan enable pins (worst 0.386 ns against 0.32 ns at an ICG's SE pin),
structure on 22 AXI inputs that no register reads, crossings on a shift-mode
entry that matched nothing, mutants on a macro model that imported a package
in its header, and levels and record as expected. The scan enable tree is now
kept from repair and buffered at a fanout of 12, one repair round runs on the
extracted routes, the unread inputs are listed with their reason, the
shift-mode crossing entry is gone and the model imports inside its body.

T4 and T5
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - T4 setup at SS
     - T4 hold at FF
     - T5 setup at SS
     - T5 hold at FF
   * - placement
     - +40.5 ps
     - +13.2 ps
     -
     -
   * - global route (estimate)
     - -36.3 ps
     - +12.6 ps
     - -44.7 ps
     - +12.2 ps
   * - routed, extracted
     - -0.9 ps
     - +10.0 ps
     - +0.6 ps
     - +7.2 ps
   * - final, after the repair round
     - +5.1 ps
     - +14.5 ps
     - +25.2 ps
     - +14.9 ps

In T5 the scan enable tree first left a lane's load at the lane's origin,
80 um from its pin (0.3915 ns at ``u_lane3/scan_en``), so block loads are now
placed at their pins. A repair pass had removed the buffer on ``rst_n``,
which sign-off's port-buffer check caught, so inputs without a buffer get one
back after placement. A port buffer named after ``scan_in[2]`` with brackets
broke the parasitics check, so buffer names drop the brackets. Sign-off's
layout checks on T5 (T6) all passed: setup +7.7 ps at SS, hold +14.4 ps at FF,
static drop 0.55% against 0.8%, DRC with no judged marker.

T7, the frozen RTL
------------------

The gated AXI ready of the freeze commit put a ``clk``-launched path into an
``axi_clk`` output with half its period as budget, which placed at -172.8 ps.
The RTL fix (a reset notice for the slave) took the top back to the flow's
usual figures: final setup +28.1 ps at SS and hold +14.8 ps at FF, built
from synthesis to GDS in about two minutes.

T8, straps for the lanes' load
------------------------------

The whole sign-off of T7 passed every check it reached but ir: 1.19% on VDD
at ``u_lane2`` and 1.15% on VSS against the top's 0.8% share, because the
top's analysis draws each lane's own power (27.4 mW) at the lane's supply
pins. The M7 pairs over the lanes came every 10.8 um, and M7 may not be drawn
wider than 0.64 um, so they now come every 5.4 um. The whole sign-off of T8
then passed every check (SIGNOFF PASS): setup +33.7 ps at SS, hold +14.5 ps at
FF, static drop 0.72% on both rails, 134 and 135 M7 pin shapes, total power
133.7 mW with the lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - M7 pair pitch
     - Drop on VDD
     - Drop on VSS
     - Setup at SS
   * - T7
     - 10.8 um
     - 1.19%
     - 1.15%
     - +28.1 ps (flow)
   * - T8
     - 5.4 um
     - 0.72%
     - 0.72%
     - +33.7 ps (sign-off)
