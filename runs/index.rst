Runs
====

One row per run that reached a stage worth recording. Timing is at SS with
5% derate (10% on the typical-only macro views) and 35 ps setup uncertainty.
Placement figures use estimated parasitics and ideal clocks. Figures that
rest on the lane's abstract or on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - lane-synth-depth
     - lane
     - b3aa69f (RTL)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,544 / 17,994 / 21,003
     - 4,058 / 4,521 / 5,006
     - :doc:`lane-synth-depth`
   * - top-place-1
     - top
     - 6667b8e (flow, early RTL)
     - global placement
     - -287.8
     - -7,034
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top-place`
   * - top-place-2
     - top
     - 6667b8e
     - global placement
     - +57.2
     - 0
     - +12.6
     - 0.9 to 1.4% of die over capacity (trial route)
     - n/a
     - 37,193
     - 4,652 cells, 89,582 core
     - :doc:`top-place`
   * - lane-place-1
     - lane
     - 6667b8e
     - global placement
     - +64.7
     - 0
     - +6.7
     - 15 edges (trial route)
     - n/a
     - 25,720
     - 3,797 cells, 11,917 core
     - :doc:`lane-place`
   * - lane-L1
     - lane
     - 6667b8e flow, b3aa69f RTL
     - final
     - +46.9
     - 0
     - +10.2 (FF)
     - 0
     - 0 router
     - 27,256 to 28,067
     - 50.6% utilization
     - :doc:`lane-backend`
   * - lane-L6
     - lane
     - dc40d66
     - sign-off
     - +53.4 (sign-off)
     - 0
     - +17.0 (FF, sign-off)
     - 4 to 6 gcell edges over reduced capacity, real tracks free
     - 0 judged
     - 28,628
     - 4,146.1 cells, 11,917.4 core
     - :doc:`lane-backend`
   * - top-T2
     - top
     - 56593b5 RTL of 05:05
     - final
     - -40.9
     - -156.2
     - +8.6 (FF)
     - n/a
     - 0 router
     - 43,128
     - n/a
     - :doc:`top-backend`
   * - top-T5
     - top
     - 12e0e90 RTL
     - sign-off layout checks
     - +7.7 (sign-off)
     - 0
     - +14.4 (FF, sign-off)
     - 8 gcell edges over reduced capacity, real tracks free
     - 0 judged
     - 44,551
     - 5,368.6 cells, 89,582.1 core
     - :doc:`top-backend`
   * - top-T7
     - top
     - 6ba8d94 (frozen RTL with the reset notice)
     - final
     - +28.1
     - 0
     - +14.8 (FF)
     - see T5
     - 0 router
     - see README
     - see README
     - :doc:`top-backend`
   * - top-T8
     - top
     - 4454a57
     - sign-off, SIGNOFF PASS
     - +33.7 (sign-off)
     - 0
     - +14.5 (FF, sign-off)
     - see T5
     - 0 judged
     - 41,437
     - 5,128.9 cells, 89,582.1 core
     - :doc:`top-backend`
   * - eco1-E1
     - top, ECO 1
     - 8d95b60
     - whole sign-off, SIGNOFF FAIL (equiv, rtl: 4 registers differ)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 584 gates and 17 flops in the patch
     - n/a
     - :doc:`eco`
   * - eco1-E2
     - top, ECO 1
     - 0b1ec58
     - final, proved; own checks pass; partial sign-off (all but clocks)
       unfinished, 24 checks passed
     - +14.2 (flow)
     - 0
     - +2.5 (FF, flow)
     - n/a
     - 0 router
     - 1,290 added, 452 removed
     - n/a
     - :doc:`eco`
   * - eco2-E2
     - top, ECO 2
     - 0b1ec58
     - final, proved; whole sign-off SIGNOFF FAIL (goals, record); own
       scan check FAIL (chain 1)
     - +19.2 (flow)
     - 0
     - +12.2 (FF, flow)
     - n/a
     - 0 router
     - 467 added, 6 moved
     - n/a
     - :doc:`eco`
   * - eco2-E3
     - top, ECO 2
     - e768db6
     - routed, stopped at extraction (24 faults); patch proved
     - n/a
     - n/a
     - n/a
     - n/a
     - 38 router
     - 453 added, 24 moved
     - n/a
     - :doc:`eco`
   * - eco2-E4
     - top, ECO 2
     - d219afd (layout), ab5feac (sign-off)
     - final, proved; whole sign-off SIGNOFF PASS (30 passed); own checks pass
     - +13.9 (sign-off), +19.5 (flow)
     - 0.0
     - +10.1 (sign-off), +12.1 (flow, FF)
     - 0
     - 0
     - 140 added, 1 moved
     - 4,784.0 of cells
     - :doc:`eco`
   * - eco1-E5
     - top, ECO 1
     - a1d3d34 (layout), 757543b (sign-off)
     - final, proved; own checks pass; whole sign-off SIGNOFF PASS (30
       passed) at 757543b; at a1d3d34 it had failed ``levels`` alone (no
       lane run in the build folder)
     - +39.3 (sign-off), +22.0 (flow)
     - 0
     - +10.1 (sign-off), +11.9 (flow, FF)
     - 0
     - 0
     - 284 added, 0 moved
     - 4,811.3 of cells
     - :doc:`eco`
   * - release-candidate-1
     - lane, top, ECO 1, ECO 2
     - 9daa0b5 (clean clone, empty build folder)
     - ``make signoff`` with ``--release``: lane and top SIGNOFF PASS, ECO 1 stopped in its audits (26 ended checks passed), ECO 2 SIGNOFF PASS prf_top_eco2; own checks pass
     - +66.2 lane, +56.4 top (sign-off)
     - 0
     - +14.8 lane, +10.1 top (sign-off)
     - 0
     - 0
     - n/a
     - as recorded
     - :doc:`release-1.0`
   * - signoff-memory
     - lane, top, ECO 1, ECO 2
     - f876fd3 (layouts of the first release run)
     - whole sign-off runs side by side, measured for memory: lane
       SIGNOFF PASS (-j 11, 16.9 GiB, 24 min), ECO 1 SIGNOFF PASS (-j 4,
       20.1 GiB, 3 h 12 min), ECO 2 SIGNOFF PASS (-j 3, 17.2 GiB, 2 h 7
       min), base (-j 4, 16.4 GiB) stopped at 2 h 17 min in its DRC and audits with 25 ended checks passed; own checks pass (4.4 GiB, 1 h 55 min)
     - as recorded
     - 0
     - as recorded
     - 0
     - 0
     - n/a
     - as recorded
     - :doc:`release-1.0`
   * - release-1.0
     - lane, top, ECO 1, ECO 2
     - 603e4c3 (clean clone, empty build folder)
     - ``make signoff`` with ``--release``, 5 h 9 min 43 s: SIGNOFF PASS prf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (-j 11, 24 min 34 s); SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults (-j 4, 2 h 48 min); SIGNOFF PASS prf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults (-j 3, 1 h 58 min); SIGNOFF PASS prf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults (-j 4, 2 h 25 min); own checks pass. ``make handoff`` on another clean clone: exit status 0
     - +66.2 lane, +56.4 top, +39.3 ECO 1, +13.9 ECO 2 (sign-off)
     - 0
     - +14.8 lane, +10.1 top, +10.1 ECO 1, +10.1 ECO 2 (sign-off)
     - 0
     - 0
     - 284 (ECO 1), 141 (ECO 2)
     - as recorded
     - :doc:`release-1.0`
   * - power-baseline
     - lane, top, ECO 1, ECO 2
     - 603e4c3 (sign-off's power tables of release-1.0)
     - power by class and unit of the release run: lane 27.342 mW (cells 15.342, macros 12), top 132.925, ECO 1 133.008, ECO 2 133.018 mW, each equal to sign-off's ``power_mw``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`power`
   * - top-gating-1
     - top
     - c3d535c
     - flow's final stage, sign-off power check: 15.87 mW of own cells
     - +38.4
     - 0
     - +12.1 (FF)
     - not recorded
     - 0
     - 38,190
     - 4,816.9 cells, 92,334.1 core
     - :doc:`top-clock-gating`
   * - top-gating-2
     - top
     - c584e7e
     - flow's final stage, sign-off power check: 15.87 mW of own cells; flat timing in both modes
     - +26.2
     - 0
     - +12.1 (FF)
     - 25 tracks on 24 gcell edges, 0 short
     - 0
     - 37,124
     - 4,773.3 cells, 92,334.1 core
     - :doc:`top-clock-gating`
   * - power-calibration
     - lane, top, ECO 1
     - 603e4c3's layouts, read by make power-lane and power-top
     - the flow's own power report (``make power-lane``, ``power-top``): final lane 27.676 mW (+0.335 over sign-off), base top 134.509 (+1.584), ECO 1 134.593 (+1.585), all from the flow's larger extracted capacitance; cts with its own global route lane 27.293, top 132.442 (0.048 and 0.484 under sign-off)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`power`
   * - power-lane-gates
     - lane
     - b9c07a2
     - final, sign-off power check: 25.484 mW (27.342 at release 1.0)
     - +40.4 (flow)
     - 0
     - +16.9 (FF, flow)
     - n/a
     - 0 router
     - 28,279
     - 4,138.2 cells, 13,087.0 core
     - :doc:`power`
   * - power-lane-L11
     - lane
     - c474422 (records 34820a3)
     - sign-off, whole run with ``--record``: SIGNOFF PASS prf_lane, 28 passed; 25.215 mW
     - +74.8 (sign-off)
     - 0
     - +9.9 (FF, sign-off)
     - n/a
     - 0 judged
     - 28,568
     - 4,123.4 cells, 13,087.0 core
     - :doc:`power`
   * - power-top-tree
     - top
     - 284fecf
     - final, lane tree settings at the top: reset bound -10.4 ps; sign-off power 122.34 mW; settings taken back
     - -10.4 (flow)
     - -10.4
     - +12.1 (FF, flow)
     - n/a
     - 0 router
     - 36,757
     - 4,754.7 cells, 92,334.1 core
     - :doc:`power`
   * - power-top-T11
     - top, ECO 1, ECO 2
     - 1da40ff
     - final; sign-off's slack, electrical, power and ir (base) checks: 123.13, 123.20 and 123.14 mW; ECO cells 273 and 85; flat timing of the base passes
     - +10.0, +9.5, +9.6 (sign-off)
     - 0
     - +13.2, +12.8, +12.8 (FF, sign-off)
     - n/a
     - 0 router
     - 40,196 (base)
     - 4,964.1 cells, 92,334.1 core
     - :doc:`power`
   * - cap-moves-place
     - top
     - 56d9b48 (and two earlier forms, not committed)
     - global placement, ideal clocks: rooms' path +50.8, +40.8 and +66.6 ps for the three forms of the fix, +83.9 before it
     - +66.6
     - 0
     - +13.4
     - n/a
     - n/a
     - 35,994
     - n/a
     - :doc:`cap-moves`
   * - cap-moves-T12
     - top, ECO 1, ECO 2
     - a7b5c7c
     - whole sign-off runs with ``--record``: 30 checks passed in each, ``record`` failed on the previous candidate's pending rows; ECO cells 299 and 81; own checks pass
     - +12.3, +6.5, +11.6 (sign-off)
     - 0
     - +15.5, +15.7, +15.1 (sign-off)
     - n/a
     - 0 judged
     - 38,423 (base, flow)
     - 4,914.6 cells, 92,334.1 core
     - :doc:`cap-moves`
   * - cap-moves-T12-again
     - ECO 1, top
     - 9ce5295, b83b28b
     - second whole runs with the record rows removed: ECO 1 SIGNOFF PASS (``record`` 20 of 20); the base stopped after 80 minutes with every check that had ended passing
     - +6.5 (ECO 1, sign-off)
     - 0
     - +15.7 (ECO 1, sign-off)
     - n/a
     - 0 judged (ECO 1)
     - as cap-moves-T12
     - as cap-moves-T12
     - :doc:`cap-moves`
   * - cap-moves-S28
     - lane, top, ECO 1, ECO 2
     - 6d49c19 (layouts of a7b5c7c)
     - one whole ``make signoff`` with the pending list empty: SIGNOFF PASS at every level (29, 30, 31 and 31 checks passed); own checks pass
     - +74.8, +12.3, +6.5, +11.6 (sign-off)
     - 0
     - +9.9, +15.5, +15.7, +15.1 (sign-off)
     - n/a
     - 0 judged
     - as cap-moves-T12
     - as cap-moves-T12
     - :doc:`cap-moves`
