Top placement
=============

The first global placement of the top, with the lanes as hardened blocks
from their placed abstract, missed setup by 287.8 ps (TNS -7,034 ps). The
failing paths ran from the write control's registers at the centre to the
``ctl_`` pins of ``u_lane3``, about 360 um away, through chains of weak
buffers that timing-driven placement had inserted for slew only.

We added setup repair before legalization in the placement stage. That took
the worst slack to -7.7 ps. The one remaining miss was ``u_lane3`` to
``scan_out[16]``, because the lanes' pass-through scan pins sat at the
centre of the south edge. Moving each lane's scan pins to the south edge
under that lane gave +52 ps, and a later run on newer RTL gave +57.2 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Change
   * - top-place-1
     - -287.8
     - -7,034
     - none
   * - after repair
     - -7.7
     - -7.7
     - setup repair before legalization
   * - top-place-2
     - +57.2
     - 0
     - lane scan pins under each lane

The placed top holds 37,193 cells, of which about 9,700 are repair buffers
and 4,400 port buffers. Its synthesized netlist has 23,247 cells, which is
what the size limit judges. These figures rest on the lane's placed
abstract and are estimates until the routed lane's views replace it.
