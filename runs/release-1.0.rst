Release 1.0
===========

Release 1.0 is the commit on which one ``make signoff`` from a clean clone,
with an empty build folder and ``--release`` in the sign-off flags, gives
SIGNOFF PASS for ``prf_lane``, ``prf_top``, ``prf_top_eco1`` and
``prf_top_eco2`` with every own check passing. Release 1.0 is commit 603e4c3: its release run, below, gave SIGNOFF PASS for all four configurations, and every own check passed.

Release run, commit 603e4c3
---------------------------

One ``make signoff SIGNOFF_FLAGS="--release"`` on this machine, in a clean
clone of commit 603e4c3 whose build folder was a link to a new, empty folder
under ``/var/cache``, started at 03:24:58 UTC on 2026-12-25. The thread
count of every run is the one pinned in the Makefile. Nothing that the run
reads was changed while it ran: the records were written in another
checkout. The verdict lines, figures and memory lines of each run are in
``runs/release-1.0.txt``.

- **Layouts**, 22 min 29 s (to 03:47:27): the views, the lane, the base
  top, both ECO revisions and their proofs were built from nothing. The four
  ``final.def`` files are the ones that the whole sign-off runs judged, the
  same byte for byte (SHA-256 compared with the hashes kept in the working
  build folder), and the routed proofs of ECO 1 and ECO 2 each gave
  "register proof: 0 registers and 0 ports differ".
  The hashes, which ``sha256sum build/*/final.def`` repeats on a rebuild
  (``final.def`` of ``lane``, ``top``, ``eco1`` and ``eco2``):

  .. list-table::
     :header-rows: 1

     * - Layout
       - SHA-256 of ``final.def``
     * - lane
       - ``53901bf87948cd5e7e5a95c6fa9e50d508dc8312d5b236234a1813216437e72a``
     * - base top
       - ``23a599fa5b3b001f9c0101f903ab8c1de4bc4db3779f59cd15b01053611e9523``
     * - ECO 1
       - ``867004ce6a5d203cd5d277bf7233b34618a03f63325da9229c11b884386a4cf4``
     * - ECO 2
       - ``1cb26eea6cc08048d5e28ae00426dc6c63a7edea5f201c5d9398a8269aabc50a``

  The same four hashes were read again on 2026-12-25 from the release run's
  own build folder and from the hashes kept for the whole runs before it.
- **Lane**, from 03:47:27, beside the own checks.
- **Top revisions**, two at a time from 04:11:59: ``prf_top_eco1`` beside
  ``prf_top_eco2``, then ``prf_top`` in ECO 2's place from 06:09:42, with
  the own checks beside them until they ended at 05:43.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Cores (``-j``)
     - Verdict (``signoff run --release``)
     - Run time
     - Peak memory (Pss of the run's tree)
   * - ``prf_lane``
     - 11
     - SIGNOFF PASS prf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 24 min 34 s (1,474 s)
     - 19.04 GiB, 4 min 45 s in; largest process 4.45 GiB
   * - ``prf_top_eco1``
     - 4
     - SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
     - 2 h 48 min 42 s (10,122 s; audits ended 10,098 s in)
     - 20.85 GiB, 14 min 47 s in; largest process 11.99 GiB
   * - ``prf_top_eco2``
     - 3
     - SIGNOFF PASS prf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
     - 1 h 57 min 41 s (7,061 s; audits ended 4,858 s in)
     - 16.96 GiB, 16 min 53 s in; largest process 11.38 GiB
   * - ``prf_top``
     - 4
     - SIGNOFF PASS prf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 2 h 24 min 55 s (8,695 s; audits ended 8,676 s in)
     - 16.46 GiB, 25 min 48 s in; largest process 10.01 GiB
   * - own checks (base, ECO 1, ECO 2)
     - 4 threads
     - every line PASS (below)
     - 1 h 55 min 6 s (6,906 s)
     - 4.54 GiB; largest process 2.99 GiB

Each wrapper also read the machine's available memory (``MemAvailable``)
every 2 s: it never fell below 10.0 GiB of the 47.2 GiB, a low that came
while ``prf_top_eco1``, ``prf_top_eco2`` and the own checks ran together.
The peaks are within 2.2 GiB of the measurements below that chose the
thread counts (the lane 19.04 against 16.89 GiB, ECO 1 20.85 against 20.07,
ECO 2 16.96 against 17.15, the base 16.46 against 16.41).

Every top run spends most of its time in the single-threaded audits behind
the ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` checks, which
ended 10,098 s into ECO 1's run, 4,858 s into ECO 2's and 8,676 s
into the base's. The whole ``make signoff`` took 5 h 9 min 43 s (03:24:58 to
08:34:41 UTC), against about eight and a half hours one configuration at a
time; it ended within this working session, so no run had to go on in a
later one.

Own checks
~~~~~~~~~~

From ``build/own/checks.log`` of the release run, every line passed, the
same lines as in the first release run:

.. code-block:: text

   scan_shift lane: PASS, 4 chains (build/lane/final.v)
   scan_shift top: PASS, 20 chains (build/top/final.v with build/lane/final.v)
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   flat_timing final_func_SS: PASS, setup 51.5 ps, hold 32.5 ps, 0 unannotated nets
   flat_timing final_shift_SS: PASS, setup 4498.1 ps, hold 36.4 ps, 0 unannotated nets
   flat_timing final_func_FF: PASS, setup 249.1 ps, hold 11.9 ps, 0 unannotated nets
   flat_timing final_shift_FF: PASS, setup 4713.4 ps, hold 12.5 ps, 0 unannotated nets
   level_targets: PASS
   scan_shift top: PASS, 20 chains (build/eco1/final.v with build/lane/final.v)
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   flat_timing final_func_SS: PASS, setup 23.4 ps, hold 32.5 ps, 0 unannotated nets
   flat_timing final_shift_SS: PASS, setup 4498.1 ps, hold 36.4 ps, 0 unannotated nets
   flat_timing final_func_FF: PASS, setup 248.5 ps, hold 11.9 ps, 0 unannotated nets
   flat_timing final_shift_FF: PASS, setup 4711.1 ps, hold 12.2 ps, 0 unannotated nets
   level_targets: PASS
   scan_shift top: PASS, 20 chains (build/eco2/final.v with build/lane/final.v)
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   flat_timing final_func_SS: PASS, setup 21.0 ps, hold 32.5 ps, 0 unannotated nets
   flat_timing final_shift_SS: PASS, setup 4498.1 ps, hold 36.4 ps, 0 unannotated nets
   flat_timing final_func_FF: PASS, setup 249.1 ps, hold 11.9 ps, 0 unannotated nets
   flat_timing final_shift_FF: PASS, setup 4713.7 ps, hold 12.3 ps, 0 unannotated nets
   level_targets: PASS
   peak_memory own-checks: tree Pss 4.54 GiB, tree RSS 4.72 GiB (Pss peak at 01:27:11), largest process 2.99 GiB, machine available at least 10.0 GiB, 3207 samples every 2 s, 6906 s, exit 0

The record
~~~~~~~~~~

``runs/signoff.csv`` stays as the whole ``--record`` runs on the same
layouts wrote it: ``prf_lane`` at commit 916bb25, ``prf_top`` at 120b190,
``prf_top_eco1`` at 757543b and ``prf_top_eco2`` at ab5feac. ``signoff
run`` refuses ``--record`` together with ``--release``, so the release run
could not write it. The ``record`` check of each release run compared that
run's figures with these rows and passed: the lane 18 of 18 items, the base 19 of 19, ECO 1 and ECO 2 20 of 20 each. The figures are
the recorded ones: the lane setup +66.2 ps and hold +14.8 ps; the base
setup +56.4 ps, hold +10.1 ps, 132.93 mW; ECO 1 setup +39.3 ps, hold +10.1 ps, 284 cells added or moved,
133.01 mW; ECO 2 setup +13.9 ps, hold +10.1 ps, 141 cells, 133.02 mW.

Hand-off
~~~~~~~~

``make handoff`` ran on another clean clone of 603e4c3, with a new build
folder of its own, from 03:25 UTC, beside the release run's layouts and the
start of its lane run: exit status 0 in 24 min 45 s, layouts included
(``peak_memory handoff: tree Pss 2.23 GiB``, the machine's available memory
at least 32.3 GiB). Its four ``final.def`` files are the release run's, byte
for byte. Its 61 files are the same byte for byte as those of the hand-off
of commit 9daa0b5, except the four GDS files, which are the same once the
date stamps of their library and structure records are set aside, and the
views' session logs, which differ in their time and memory lines.

The second candidate
--------------------

Commit 603e4c3, the second candidate, differs from 9daa0b5 in its scripts
and documents, and in no design input:

- the ECO flow reaches synthesis and the equivalence checker through
  ``tools/``, and the unused patch search is removed (``runs/eco.rst``, E6);
- the ECO pictures are drawn from each revision's own DEF with the changed
  cells marked (``doc/integration.rst``);
- ``make signoff`` runs the top revisions two at a time after the lane, with
  the cores of each run pinned and the peak memory of each recorded (below);
- ``signoff/pending`` is removed, since a ``--release`` run allows no open
  item.

None of these changes moves a cell. A rebuild of every layout and proof in
the working build folder, from a clean clone of commit 13c5aee, gave the
four ``final.def`` files that the whole sign-off runs judged, the same byte
for byte (``runs/eco.rst``, E6).

Memory measured before the release run
--------------------------------------

Each configuration's whole run was measured on this machine before the
thread counts were chosen, with ``scripts/peak_memory.py`` around ``signoff
run`` (the same wrapper that ``make signoff`` now uses). It sums the
proportional set size of the run's process tree every 2 s and also records
the largest single process and the machine's least available memory during
the run. The runs worked in a clean clone of commit f876fd3 with its pending
list removed, on the layouts of the first release run (the same
``final.def`` files), each sign-off with its own ``--out`` folder, so that
none of that run's sign-off results was replaced (the own checks wrote over
its own-check logs, whose lines are kept below). They ran side by side as
the release run was then to run:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Cores (``-j``)
     - Beside it
     - Peak (Pss of the tree)
     - Largest process
     - Run time
     - Verdict
   * - ``prf_lane``
     - 11
     - nothing
     - 16.89 GiB, 5 min in
     - 4.39 GiB
     - 24 min
     - SIGNOFF PASS prf_lane: 29 passed
   * - ``prf_top_eco2``
     - 3
     - ``prf_top_eco1``, started with it; a layout rebuild for 26 min;
       the own checks from 65 min
     - 17.15 GiB, 9 min in
     - 11.46 GiB (sign-off's own process)
     - 2 h 7 min
     - SIGNOFF PASS prf_top_eco2: 31 passed
   * - ``prf_top_eco1``
     - 4
     - ``prf_top_eco2``, then ``prf_top``, and the own checks
     - 20.07 GiB, 12 min in
     - 11.92 GiB (sign-off's own process)
     - 3 h 12 min (audits 11,474 s)
     - SIGNOFF PASS prf_top_eco1: 31 passed
   * - ``prf_top``
     - 4
     - ``prf_top_eco1`` in its audits, and the own checks
     - 16.41 GiB, 30 min in
     - 10.31 GiB (sign-off's own process)
     - stopped by hand at 2 h 17 min, in its DRC and audits
     - no verdict; of the 25 checks that had ended, 22 passed and 3 were not applicable
   * - own checks (base, ECO 1, ECO 2)
     - 4 threads
     - ``prf_top_eco1`` with ``prf_top_eco2``, then with ``prf_top``
     - 4.44 GiB
     - 3.00 GiB
     - 1 h 55 min
     - every line PASS

The machine's available memory never fell below 10.6 GiB of its 47.2 GiB
(``MemAvailable``, read every 10 s and by each wrapper): that low came
while ``prf_top_eco1`` and ``prf_top_eco2`` were in their first minutes
together and the layout rebuild was routing the top. With ``prf_top`` in
its first minutes beside ``prf_top_eco1`` and the own checks it stayed at
14.8 GiB or more.

The wrappers' lines, and the verdicts of the runs that ended:

.. code-block:: text

   peak_memory prf_lane-j11: tree Pss 16.89 GiB, tree RSS 17.25 GiB (Pss peak at 00:05:22), largest process 4.39 GiB, machine available at least 29.4 GiB, 636 samples every 2 s, 1450 s, exit 0
   peak_memory prf_top_eco2-j3: tree Pss 17.15 GiB, tree RSS 17.31 GiB (Pss peak at 00:09:13), largest process 11.46 GiB, machine available at least 10.6 GiB, 3148 samples every 2 s, 7629 s, exit 0
   peak_memory own-checks: tree Pss 4.44 GiB, tree RSS 4.62 GiB (Pss peak at 01:27:44), largest process 3.00 GiB, machine available at least 15.1 GiB, 3207 samples every 2 s, 6873 s, exit 0
   peak_memory prf_top_eco1-j4: tree Pss 20.07 GiB, tree RSS 20.21 GiB (Pss peak at 00:11:48), largest process 11.92 GiB, machine available at least 10.6 GiB, 4599 samples every 2 s, 11500 s, exit 0
   peak_memory prf_top-j4: tree Pss 16.41 GiB, tree RSS 16.56 GiB (Pss peak at 00:30:04), largest process 10.31 GiB, machine available at least 15.0 GiB, 3205 samples every 2 s, 8229 s, exit 143
   SIGNOFF PASS prf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check of each ended run compared its figures with
``runs/signoff.csv`` and passed (lane 18 items, ECO 1 and ECO 2 20 each):
ECO 1 again gave setup +39.3 ps, hold +10.1 ps, 284 cells and 133.01 mW.
These are not release verdicts: the runs were made without ``--release``.
The own checks gave every line PASS, the same lines as in the first release
run below.

Each top run keeps about 10 GiB in sign-off's own process through the whole
run, and peaks in its first half hour, when the timing sessions of every
mode and corner run together. The base's run was stopped at 2 h 17 min to
land this record within the working session; by then only its DRC and
its audits were left, and neither raised the peak of the ECO runs, which
ran to the end. Three top runs starting together would need
about 54 GiB by these peaks (20.1, 17.2 and 16.4 GiB), more than the
machine has, so ``make signoff`` runs them two at a time with ``make -j
2``, in the order ``prf_top_eco1``, ``prf_top_eco2``, ``prf_top``: the
pair that starts together is the one measured above, and the base starts
in ECO 2's place while ECO 1 is in its audits, as measured. The cores are
11 for the lane and 4, 3 and 4 for ECO 1, ECO 2 and the base, with the own
checks' 4 threads beside them, so no phase asks for more than 15.

ECO 1's audits took 11,474 s here, less than the rate of the first release
run had let expect (about 4.5 h), so ECO 1 is no longer the longest part:
ECO 2 at three cores (2 h 7 min) followed by the base (about 2.9 h) is. The
whole ``make signoff`` was then expected to take about 24 minutes of
layouts, 24 of the lane and about five hours of top runs, about six hours
in all, against eight and a half one at a time (the release run above took
5 h 9 min 43 s). Giving ECO 2 more cores would shorten it,
but its memory at more cores was not measured, so it stays at three.

First run, commit 9daa0b5 (not completed)
-----------------------------------------


The release run of commit 9daa0b5: one ``make signoff
SIGNOFF_FLAGS="-j 12 --release"`` from a clean clone of that commit with
an empty build folder (a link to a new folder under ``/var/cache``), on
this machine, started at 15:16 UTC. It rebuilt every layout (views, lane,
base top, both ECO revisions and their proofs) in 24 minutes, then ran
``signoff run --release`` on ``prf_lane``, ``prf_top``, ``prf_top_eco1``
and ``prf_top_eco2`` one at a time, with the own checks of the base and of
each ECO revision beside them. The verdict lines and figures of each run
are in ``runs/release-candidate1.txt``.

``prf_top_eco1``'s run was stopped by hand at 20:48 UTC, 1 h 51 min in,
because it could not have ended within the session: its port audits had
finished their first pass over the 4,612 ports after 82 minutes and had
reached 373 ports of the second in 16 minutes, so at that rate the audits
alone needed about three hours more. ``make -k`` then went on to
``prf_top_eco2``, and the make ended with the status of the stopped run.
So release 1.0 is not made.

Commit 9daa0b5 differs from the last commit whose runs signed each
configuration off only in documents and in removing ``signoff/pending``,
whose two rows were the project's own (the release itself, and a weakness of
a patch search that neither ECO uses, now in the README under "Known
weaknesses"). A ``--release`` run fails on any open item, so nothing was
left pending.

Layouts
~~~~~~~

The rebuilt layouts equal the ones in this machine's working build folder,
which the earlier whole runs judged: every ``final.def`` (lane, base top,
ECO 1, ECO 2) is the same byte for byte, and every ``final.gds`` is the same
once the date stamps of its library and structure records are set aside.
The ECO proofs before and after layout again found no register different.
A third clean clone of 9daa0b5 with its own empty build folder ran ``make
handoff`` (exit status 0, 47 minutes) and built the same four ``final.def``
files again.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``signoff run --release``)
     - Run time
   * - ``prf_lane``
     - SIGNOFF PASS prf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 23 min (audits 1,089 s)
   * - ``prf_top``
     - SIGNOFF PASS prf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 2 h 54 min (audits 10,409 s)
   * - ``prf_top_eco1``
     - no verdict: stopped in its audits. The 26 checks that had ended all
       passed (lock, size, structure, design, equiv, coverage, bench,
       crossings, frozen, rtl, grid, gatesim, parasitics, electrical, slack,
       placement, corners, mutants, macros, power, lvs, ir, routing, drc;
       rebuilt and antenna not applicable); exceptions, clocks,
       constrained, sdc, levels, goals, faults and record had not ended.
     - stopped after 1 h 51 min (audits 98 min in)
   * - ``prf_top_eco2``
     - SIGNOFF PASS prf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
     - 40 min

Own checks
~~~~~~~~~~

From ``build/own/checks.log`` of the same run, every one passed:

.. code-block:: text

   scan_shift lane: PASS, 4 chains (build/lane/final.v)
   scan_shift top: PASS, 20 chains (build/top/final.v with build/lane/final.v)
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   flat_timing final_func_SS: PASS, setup 51.5 ps, hold 32.5 ps, 0 unannotated nets
   flat_timing final_shift_SS: PASS, setup 4498.1 ps, hold 36.4 ps, 0 unannotated nets
   flat_timing final_func_FF: PASS, setup 249.1 ps, hold 11.9 ps, 0 unannotated nets
   flat_timing final_shift_FF: PASS, setup 4713.4 ps, hold 12.5 ps, 0 unannotated nets
   level_targets: PASS
   scan_shift top: PASS, 20 chains (build/eco1/final.v with build/lane/final.v)
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   flat_timing final_func_SS: PASS, setup 23.4 ps, hold 32.5 ps, 0 unannotated nets
   flat_timing final_shift_SS: PASS, setup 4498.1 ps, hold 36.4 ps, 0 unannotated nets
   flat_timing final_func_FF: PASS, setup 248.5 ps, hold 11.9 ps, 0 unannotated nets
   flat_timing final_shift_FF: PASS, setup 4711.1 ps, hold 12.2 ps, 0 unannotated nets
   level_targets: PASS
   scan_shift top: PASS, 20 chains (build/eco2/final.v with build/lane/final.v)
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
   flat_timing final_func_SS: PASS, setup 21.0 ps, hold 32.5 ps, 0 unannotated nets
   flat_timing final_shift_SS: PASS, setup 4498.1 ps, hold 36.4 ps, 0 unannotated nets
   flat_timing final_func_FF: PASS, setup 249.1 ps, hold 11.9 ps, 0 unannotated nets
   flat_timing final_shift_FF: PASS, setup 4713.7 ps, hold 12.3 ps, 0 unannotated nets
   level_targets: PASS

Run time
~~~~~~~~

The audits behind the ``sdc``, ``constrained``, ``exceptions`` and
``clocks`` checks are one single-threaded timing session per mode that
searches the paths from and to each port, twice over. They took 10,409 s on
the base top here, against 3,976 s for the same layout at commit 120b190 on
the machine of that session, and 9,265 s on ECO 1 at 757543b on this
machine in an earlier session; in this run ECO 1's had not ended after
5,900 s. ``make arrival-counts`` shows why the base and ECO 1 are slow
(``runs/eco.rst``). Measured here, one ``make signoff`` therefore takes
about eight and a half hours (layouts 24 minutes, lane 23, base top 2 h 54
min, ECO 1 about 4 h 30 min by the rate above, ECO 2 40 min), more than a
working session of eight hours, so it cannot end in one.

The record
~~~~~~~~~~

``runs/signoff.csv`` was not written by this run: ``signoff run`` refuses
``--record`` together with ``--release``. Its rows come from whole runs
made with ``--record`` on the same layouts: ``prf_lane`` at commit 916bb25,
``prf_top`` at 120b190, ``prf_top_eco1`` at 757543b and ``prf_top_eco2`` at
ab5feac. The ``record`` check of the lane's and the base top's release runs
compared those runs' figures with these rows and passed (18 and 19 items);
ECO 2's release run did the same (``PASS  record       20 of 20 items passed, 0 s``).
