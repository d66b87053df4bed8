Overlapping cap moves
=====================

With ``INTERVAL`` at 1 or 2 a cap move starts before the one or two before it
have landed. The cap logic sized each move from ``cap[]`` in the interval's
last cycle, which did not yet hold the move landing at that cycle's end, and
worked out the new caps as absolute values from ``cap[]`` in the next cycle,
which did not hold the move landing at its end either. With ``INTERVAL`` 2,
``CAP_STEP`` 3, caps 128 and 128 and thread 0 stalled in every cycle, ``CAP1``
reached 227 with ``CAP_MAX`` 224 and ``CAP0`` 29 with ``CAP_MIN`` 32. With
``INTERVAL`` 1 every other move was lost, so ``CAP0`` fell by about 1.7 a
cycle instead of 3. The bench's register model had the same rule as the RTL,
so no run saw it.

Fix
---

The rooms now count the move that lands at the end of the interval's last
cycle and the armed move, and the second stage starts the new caps from the
caps after its own cycle's landing (56d9b48). The interface says what the
moves give: each is sized from the caps with every earlier move included.
The bench's model follows the interface's new rule, and the caps run checks
both cases against a closed-form trace in every cycle, an ``INTERVAL`` write
that restarts the interval while moves are under way, and cap writes in each
of the three stages. On the old RTL that run ends in BENCH FAIL (first error
``thread 1 granted 2 in port cycle 36967 at occupancy 224, expected 0 from
its cap``, then ``CAP1 read 227 ... outside CAP_MIN 32 and CAP_MAX 224``).

The first form of the fix put the minimum, an adder and the room compares in
one path, the combination that the specification splits over two stages.
Each form was placed and timed at SS with ideal clocks (``make place-top``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Rooms' path
     - Top WNS
     - Cells placed
   * - before the fix (ae9bfee)
     - +83.9 ps
     - +59.3 ps
     - 36,905
   * - rooms from the caps with the armed move's new caps
     - +50.8 ps
     - +50.8 ps
     - 35,931
   * - armed amount added to the rooms of the landed caps
     - +40.8 ps
     - +40.8 ps
     - 36,794
   * - the same, with the minimum's three compares side by side (56d9b48)
     - +66.6 ps
     - +66.6 ps
     - 35,994

The second form removed one adder from the path but left the minimum as two
compares in a row, and synthesis built both with ripple carries; only the
third gained. The third form was kept.

The same commit takes ``axi_clk`` and ``axi_rst_n`` out of the south-centre
pin list, since the east spread of every ``axi_`` port placed them on the
east edge in any case. The other south-centre pins are spread again over the
same width.

Layout
------

The lane is unchanged. The top was laid out again from synthesis, and both
ECO revisions rebuilt on it with their own scripts. The flow's figures at its
final stage, SS with maximum RC and FF with minimum RC:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup SS
     - Hold SS, FF
     - Cells
     - ECO cells added, moved
     - Register proof
   * - base
     - +23.3 ps
     - +29.2, +20.0 ps
     - 38,423 (11.8% SLVT)
     - n/a
     - n/a
   * - ECO 1
     - +2.3 ps
     - +29.2, +20.0 ps
     - 38,715
     - 299, 0
     - 0 registers and 0 ports differ
   * - ECO 2
     - +14.0 ps
     - +29.2, +20.0 ps
     - 38,494
     - 81, 0
     - 0 registers and 0 ports differ

After the clock tree the top missed setup by 3.1 ps on the load bank select
into lane 3 (``u_write_ctrl.ctl_ld_bank[2]``); repair at global route took it
to +23.3 ps at the final stage.

ECO 1 now takes 299 of its 300 cells, against 273 on the previous base: its
gate patch grew from 256 to 261 gates and 17 flops, and after the patch 34
slew, load and fanout misses on 11 of its nets took 21 repair buffers. The
first patched timing had -477.1 ps from ``u_read_arb.reverse_order`` through
a patch inverter that drove 67 fF at a 286 ps slew. The ECO stage also
counted one base buffer as moved, a ``BUFx4`` resized to ``BUFx2`` in the
flipped orientation ``S``, whose origin shifts with its width while its DEF
place stays; sign-off's frozen check counted 299 and no move. The stage now
compares DEF places (a7b5c7c), which left both layouts unchanged byte for
byte.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS="--record"`` ran on commit a7b5c7c, from
03:01 UTC on 2026-12-26: the lane at ``-j 11``, then ECO 1 (``-j 4``) beside
ECO 2 (``-j 3``), and the base in ECO 1's place when it ended, with the own
checks beside them. Verdict lines, run time and peak memory:

- ``SIGNOFF PASS prf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (704 s, 16.6 GiB)
- ``SIGNOFF FAIL prf_top_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults`` (5,151 s, 19.5 GiB)
- ``SIGNOFF FAIL prf_top_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults`` (9,831 s, 17.6 GiB)
- ``SIGNOFF FAIL prf_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults`` (5,791 s, 18.9 GiB)
- own checks: every line PASS (3,850 s, 4.5 GiB)

Each top's ``record`` failed on one line, for example ``fail pending/*:
nothing fails under the pending row prf_top_eco1:record: remove the row``.
The rows had been left in ``signoff/pending`` from the previous candidate,
when ``runs/signoff.csv`` still held release 1.0's figures. With
``--record`` the runs wrote their figures, and the rows were removed
afterwards. Every other check of the three tops passed, DRC and LVS
included. The machine never had less than 10.8 GiB available.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous candidate (1da40ff, partial runs)
     - Base
     - ECO 1
     - ECO 2
   * - power on the workload, mW
     - 123.13, 123.20, 123.14
     - 123.32
     - 123.41
     - 123.33
   * - setup at SS, ps
     - +10.0, +9.5, +9.6
     - +12.3
     - +6.5
     - +11.6
   * - hold, ps
     - +13.2, +12.8, +12.8
     - +15.5
     - +15.7
     - +15.1
   * - static IR drop
     - 0.66% (base)
     - 0.66%
     - 0.66%
     - 0.66%
   * - ECO cells added or moved
     - 273, 85
     - n/a
     - 299
     - 81
   * - flat timing, setup and hold (own check, least of both modes and corners)
     - +27.1, +7.5 ps (base)
     - +23.9, +10.2 ps
     - +3.0, +10.4 ps
     - +22.8, +9.0 ps

The worst setup path in sign-off is the load bank select into lane 3
(``u_write_ctrl.ctl_ld_bank[2]``) in the base and ECO 1, followed in ECO 1
by the patch's paths from ``u_read_arb.reverse_order`` (+7.5 ps). The reset
input, which bound the previous candidate at +10.0 ps, has +27.8 ps in the
base.

With the rows removed, two tops ran whole once more on the same layouts,
each from a clean clone with ``build`` linked to the same build folder, so
that ``record`` compared the figures just recorded. The clones had no locked
copy beside them, so ``lock`` had nothing to compare; the first runs' lock
checks passed.

- ECO 1, commit 9ce5295 (design inputs as a7b5c7c), ``-j 4``:
  ``SIGNOFF PASS prf_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults`` (5,638 s, 18.5 GiB); ``record`` 20 of 20 items passed.
- Base, commit b83b28b (pending list empty), ``-j 4``, beside ECO 1: stopped
  after 80 minutes so that the work could land within the session. By then
  it had passed size, structure, design, equiv, crossings, placement, grid,
  rtl, coverage, bench, lvs, parasitics, electrical, slack, corners, macros,
  power, ir, gatesim and routing; drc, mutants, the timing audits, goals and
  record had not ended.
- ECO 2 was not run again: beside another top it takes about 2 h 45 min.

Sign-off with the empty pending list
------------------------------------

One ``make signoff`` (without ``--record``) ran on commit 6d49c19 from the
repository's own checkout, with ``build`` linked to the same build folder,
from 07:55 to 10:45 UTC on 2026-12-26. Every layout stage was up to date, so
the layouts are those of a7b5c7c, and both register proofs gave again 0
registers and 0 ports differ. The lane ran at ``-j 11``, then ECO 1
(``-j 4``) beside ECO 2 (``-j 3``), the base in ECO 1's place when it ended,
and the own checks beside them. Verdict lines, run time and peak memory:

- ``SIGNOFF PASS prf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (617 s, 14.5 GiB)
- ``SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults`` (4,080 s, 20.7 GiB)
- ``SIGNOFF PASS prf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults`` (7,808 s, 17.3 GiB)
- ``SIGNOFF PASS prf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults`` (4,174 s, 18.1 GiB)
- own checks: every line PASS (3,068 s, 4.4 GiB)

``lock`` passed in each, and ``record`` compared each level's figures with
the rows that the run with ``--record`` wrote (lane 18, base 19, ECO 1 and
ECO 2 20 items passed). The figures are the same as that run's to the
digits shown above: power 25.21, 123.32, 123.41 and 123.33 mW; setup +74.8,
+12.3, +6.5 and +11.6 ps; hold +9.9, +15.5, +15.7 and +15.1 ps; IR drop
0.57% and 0.66%; 0 judged DRC markers; ECO cells 299 and 81. The flat
timing lines are those of the earlier run too (setup +23.9, +3.0 and
+22.8 ps; hold +10.2, +10.4 and +9.0 ps). The machine never had less than
9.9 GiB available.

Excerpts: ``runs/cap-moves-signoff-lane.txt``, ``-top.txt``,
``-top_eco1.txt``, ``-top_eco2.txt`` and ``runs/cap-moves-own-checks.txt``.
