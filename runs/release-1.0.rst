Release 1.0 run (not completed)
===============================

The release run of commit 9daa0b5: one ``make signoff
SIGNOFF_FLAGS="-j 12 --release"`` from a clean clone of that commit with
an empty build folder (a link to a new folder under ``/var/cache``), on
this machine, started at 15:16 UTC. It rebuilt every layout (views, lane,
base top, both ECO revisions and their proofs) in 24 minutes, then ran
``signoff run --release`` on ``prf_lane``, ``prf_top``, ``prf_top_eco1``
and ``prf_top_eco2`` one at a time, with the own checks of the base and of
each ECO revision beside them. The verdict lines and figures of each run
are in ``runs/release-1.0.txt``.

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
-------

The rebuilt layouts equal the ones in this machine's working build folder,
which the earlier whole runs judged: every ``final.def`` (lane, base top,
ECO 1, ECO 2) is the same byte for byte, and every ``final.gds`` is the same
once the date stamps of its library and structure records are set aside.
The ECO proofs before and after layout again found no register different.
A third clean clone of 9daa0b5 with its own empty build folder ran ``make
handoff`` (exit status 0, 47 minutes) and built the same four ``final.def``
files again.

Verdicts
--------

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
----------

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
--------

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
----------

``runs/signoff.csv`` was not written by this run: ``signoff run`` refuses
``--record`` together with ``--release``. Its rows come from whole runs
made with ``--record`` on the same layouts: ``prf_lane`` at commit 916bb25,
``prf_top`` at 120b190, ``prf_top_eco1`` at 757543b and ``prf_top_eco2`` at
ab5feac. The ``record`` check of the lane's and the base top's release runs
compared those runs' figures with these rows and passed (18 and 19 items);
ECO 2's release run did the same (``PASS  record       20 of 20 items passed, 0 s``).
