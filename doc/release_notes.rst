Release notes
=============

Release 1.1 (in progress)
-------------------------

Release 1.1 takes power out of the cells on the sustained workload, to at
most 26.0 mW for the lane and 126.0 mW for the top with its four lanes,
without giving up any other target of release 1.0. It changes no port of
the block. What changed:

- **Lane.** The writeback pipe's second data and bypass registers of each
  bus load only behind its writeback valid, from a new lane input
  ``ctl_wb_valid``, and the banks' parity flops sit behind one clock gate
  for each group of eight rows. The lane's clock tree uses BUFx4 and BUFx8
  leaves in clusters of up to 32 sinks.
- **Top.** Seven register groups load behind clock gates whose enables come
  from registers and never from the allocation loop, and the forwarding
  compare reads the plan's rows directly instead of a registered copy. The
  read arbitration keeps each pair's bank match as a net for ECO 1. The
  top's hold margin in the flow rose from 12 to 20 ps, because the top's
  registers are now clocked later than the lanes'.
- **ECO revisions.** Both are rebuilt on the new base by their own scripts.
  ECO 1's patch reads the kept bank matches; ECO 2's placement keeps none of
  its own repair buffers.
- **Cap moves.** With ``INTERVAL`` at 1 or 2 each move is now sized from the
  caps with every earlier move included, and no move is lost. Release 1.0
  lets the caps pass ``CAP_MIN`` and ``CAP_MAX`` with ``INTERVAL`` 2 and
  loses every other move with ``INTERVAL`` 1. Moves whose interval ends lie
  three or more cycles apart are the same in both releases
  (``runs/cap-moves.rst``). The top was laid out again for it, and both ECO
  revisions were rebuilt on the new base.

The reasons and the figures before and after are in ``runs/power.rst``,
the review of the new clock gates in ``doc/design_review.rst`` (PR rows).
Release 1.1 is not made yet. On the layouts of commit a7b5c7c, one
``make signoff`` at commit 6d49c19 gave SIGNOFF PASS at every level with
every own check passing (``runs/cap-moves.rst``); it was not a release run,
which is still to come. The README gives the figures and what is open.

Release 1.0
-----------

Release 1.0 is commit 603e4c3: the commit on which one ``make signoff``
from a clean clone, with an empty build folder and ``--release`` in the
sign-off flags, gives SIGNOFF PASS for ``prf_lane``, ``prf_top``,
``prf_top_eco1`` and ``prf_top_eco2`` with every own check passing. Its
release run on this machine (``runs/release-1.0.rst``, verdict lines in
``runs/release-1.0.txt``) took 5 h 9 min 43 s and gave:

- ``SIGNOFF PASS prf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS prf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
- ``SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults``
- ``SIGNOFF PASS prf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults``

Every own check of the base, ECO 1 and ECO 2 passed: scan shift through
the lane's 4 chains and the top's 20, four-state simulation of the RTL and
of the netlist, flat timing of the top with every lane's own netlist and
SPEF at SS and FF in both modes, and the level targets. The hand-off was
built from the same commit (``doc/integration.rst``).

The first release run, of commit 9daa0b5, could not end within a working
session, since its ``make signoff`` ran the four configurations one at a
time; 603e4c3 runs the top revisions two at a time after the lane. It
changes no design input: every ``final.def`` rebuilt from it is the same
byte for byte as the one signed off before.

Revisions
---------

``prf_lane`` (hardened lane partition), released
   Release run at 603e4c3: SIGNOFF PASS prf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (11 cores, 24 min 34 s, 19.04 GiB).
   SIGNOFF PASS in the closing run at commit 120b190, and again in a whole
   run at commit 6950835 on a rebuilt machine, at 3e38006 on another, and
   at 916bb25 in a make signoff from a clean clone. 163.728 x 83.16 um, 46.2%
   utilization, setup +66.2 ps at SS, hold +14.8 ps at FF, 27.3 mW, static
   drop 0.58% (VDD) and 0.52% (VSS). No miss.

``prf_top`` (base revision), released
   Release run at 603e4c3: SIGNOFF PASS prf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults (4 cores, 2 h 24 min 55 s, 16.46 GiB).
   SIGNOFF PASS in the closing run at commit 120b190, with every own check.
   752.112 x 125.28 um, setup +56.4 ps at SS, hold +10.1 ps at FF, flat
   timing with the four lanes +51.5 ps setup and +11.9 ps hold, 132.9 mW
   with the lanes, static drop 0.72% and 0.71%. No miss.

``prf_top_eco1`` (read arbitration loss bits), released
   Release run at 603e4c3: SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults (4 cores, 2 h 48 min 42 s, 20.85 GiB).
   A patch of 267 gates and 17 flops cut into the routed base database: it
   feeds the base's own arbitration the ports that still contend under the
   new order (commit a1d3d34, E5 in ``runs/eco.rst``); proved equal to its
   patched RTL's netlist register by register, before and after layout. 284
   cells added and none moved against a budget of 300. A whole run at commit
   a1d3d34 passed 29 checks, goals among them (setup +39.3 ps, hold +10.1
   ps), and failed ``levels``: the lane's own run had not been made in that
   build folder, which also left the lanes' power out of the run's figures.
   After the lane's run, a partial run of levels, power and ir on the same
   layout passed all three (133.0 mW with the lanes). A whole run at commit
   757543b, after the lane's run in its build folder, gave SIGNOFF PASS
   prf_top_eco1: 30 passed (setup +39.3 ps, hold +10.1 ps, 284 cells,
   133.01 mW).
   Flow timing: setup +22.0 ps at SS (-247.8 ps with the patch routed,
   before repair), hold +11.9 ps at FF; repair changed 121 base cells to
   another threshold voltage and moved none. Own checks pass (scan shift
   through all 20 chains, chain 1 lengthened to 1,420 flops and chain 2 to
   1,404; four-state; flat timing +23.4 ps setup and +11.9 ps hold; level
   targets). No miss.

``prf_top_eco2`` (cap floor of 40), released
   Release run at 603e4c3: SIGNOFF PASS prf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults (3 cores, 1 h 57 min 41 s, 16.96 GiB).
   A patch of 29 gates and no flop, cut into the routed base database at the
   allocation loop's loads of the cap room registers (commit d219afd, E4 in
   ``runs/eco.rst``); proved equal to its patched RTL's netlist register by
   register, before and after layout. SIGNOFF PASS in a whole run at commit
   ab5feac: setup +13.9 ps, hold +10.1 ps, 141 cells added or moved
   against a budget of 300, 133.0 mW. Flow timing: the allocation loop,
   which the floor enters, +51.4 ps in the base, -8.3 ps with the patch
   routed, +19.5 ps after repair; hold +12.1 ps at FF. Own checks pass
   (scan shift through the base's 20 chains, four-state, flat timing +21.0
   ps setup and +11.9 ps hold, level targets). No miss.

What differs between the revisions is in ``doc/integration.rst``; the ECO
runs are in ``runs/eco.rst``. Nothing is pending; the known weaknesses of
the equivalence proofs are in the README.

Release 1.0 in detail
---------------------

The README's account of release 1.0, as it stood at the records commit
95b5752, moved here when release 1.1 was started.

Release run and earlier whole runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is commit 603e4c3. One ``make signoff
SIGNOFF_FLAGS="--release"`` from a clean clone of it, with an empty build
folder, on this machine (``runs/release-1.0.rst``; its lines in
``runs/release-1.0.txt``) rebuilt every layout the same byte for byte as
the whole runs had judged, passed every own check of the base, ECO 1 and
ECO 2 (scan shift through every chain, four-state simulation, flat timing,
level targets), and gave these ``signoff run --release`` verdicts:

- ``SIGNOFF PASS prf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS prf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
- ``SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults``
- ``SIGNOFF PASS prf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults``

The run took 5 h 9 min 43 s: the layouts 22 minutes, the lane 25 minutes at 11
cores, then the top revisions two at a time, ECO 1 (4 cores) beside ECO 2
(3 cores) and then the base (4 cores) in ECO 2's place, with the own checks'
4 threads beside them. Three top runs at once would not fit in the
machine's memory: each holds about 10 GiB in sign-off's own process, and
their peaks in this run were 20.85 GiB (ECO 1), 16.96 GiB (ECO 2) and 16.46 GiB (the base). The audits behind the ``sdc``,
``constrained``, ``exceptions`` and ``clocks`` checks are single-threaded
path searches from each port and take most of each top run (they ended 10,098 s into ECO 1's run of 10,122 s, 4,858 s into ECO 2's of 7,061 s and 8,676 s into the base's of 8,695 s);
``make path-search-time`` and ``make arrival-counts`` show why
(``runs/eco.rst``): the allocation loop's launches arrive within the
timer's clock reconvergence credit of one another, so its gates keep an
arrival for each launching register, over a thousand a pin.

The commits after 603e4c3 hold the release run's records and no change
that a build reads. ``make handoff`` on another clean clone of 603e4c3
built the integration views of every revision (``doc/integration.rst``).

Each revision's whole runs before the release: the base in the closing
``make signoff`` at commit 120b190 (``runs/signoff-lane.txt``,
``runs/signoff-top.txt``, ``runs/closure.rst``), and its lane again at
6950835, 3e38006 and 916bb25. ECO 1 (read arbitration loss bits) is a patch
of 267 gates and 17 flops that feeds the base's own arbitration the ports
that still contend under the new order, with 284 cells added and none moved
against its budget of 300; "SIGNOFF PASS prf_top_eco1: 30 passed" at
757543b (``runs/signoff-eco1.txt``; E5 in ``runs/eco.rst``). ECO 2 (cap
floor) is a patch of 29 gates cut into the routed base, with 141 cells
added or moved; SIGNOFF PASS at ab5feac (E4). ``runs/signoff.csv`` holds
the figures of those ``--record`` runs, on the same layouts. A release run
cannot write it, since ``signoff run`` refuses ``--record`` together with
``--release``; the ``record`` check of each release run compared that
run's figures with it and passed (18 to 20 items each).

Every figure that rests on the macros' typical-only timing views, or on the
lane's abstract at the top, is an estimate. The project's flat timing check
measures the top with every lane's own netlist and SPEF.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 2e4b37b, with one later change (531f2b8, the
reset notice for the AXI4-Lite slave, named with its timing report). Every
RTL change needs a reason from a sign-off report, a review finding or a
failing test, named in its commit. The lane's outline is sized from the area
that the first routed lane measured at its final stage, 4,146.1 um2 of cells
and 1,872.6 um2 of macros, at 46% (``doc/spec.rst``, Floorplan). The areas of
the closing layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core area (um2)
     - Macro area (um2)
     - Cell area (um2)
     - Utilization
   * - ``prf_lane``
     - 163.728 x 83.160
     - 13,087.0
     - 1,872.6 (8 ``fakeregfile_64x64``)
     - 4,089.2
     - 46.2%
   * - ``prf_top``
     - 752.112 x 125.280
     - 92,334.1
     - 57,574.7 (4 lanes and 2 ``fakeram7_64x256``)
     - 4,772.6
     - 67.6%

Late changes
~~~~~~~~~~~~

Each ECO runs as a script on the routed base top database, so each revision
holds its own change and not the other's (ECO 1: read arbitration loss bits;
ECO 2: cap floor of 40; ``doc/spec.rst``, Late changes). The base RTL and
scripts stay as they are, so make rebuilds the base database exactly; each
ECO's RTL and bench change is a patch under ``eco/`` that make applies to a
copy of the frozen tree.

The ECO stage (``make gds-eco1``, ``gds-eco2``) synthesizes the patched RTL,
cuts a gate patch into the routed base's netlist and proves the patched
netlist equal to the ECO netlist register by register with the equivalence
checker before any layout. ECO 1's patch and its cut are written by
``eco/eco1/arb_gates.py``, which finds what it reads in the routed base by
query; ECO 2's is its own gate module (``eco/eco2/floor.sv``) with the cut
in ``eco/eco2/cut.txt``. ``flow/eco_gates.py`` cuts either into the base and
proves it. The layout script (``flow/top/eco.tcl``) then places the new
cells beside their fan-in with every base cell locked, routes the changed
nets, extracts, repairs, fills and writes GDS, netlist, SPEF and the scan
chains. ECO 1's repair changes base cells only to another threshold
voltage, so that none of them moves. ``make eq-layout-eco1`` and
``eq-layout-eco2`` prove the routed netlist again; ``make own-checks-eco1``
and ``own-checks-eco2`` run the own checks on each revision; ``make
picture-eco1`` and ``picture-eco2`` draw them with the changed cells marked
(``doc/integration.rst``, Late changes).

Revision figures
~~~~~~~~~~~~~~~~

Figures of ECO 1 are from its layout at commit a1d3d34 and its sign-off run at 757543b,
those of ECO 2 from its layout at commit d219afd and its sign-off run at
ab5feac (``runs/eco.rst``, E5 and E4); those of the lane and the base top from the
closing run at 120b190. Sign-off slack is sign-off's own; "flow" is the
layout script's timing and "flat" the project's flat timing check.

.. list-table::
   :header-rows: 1

   * - Revision
     - Status
     - Setup at SS
     - Hold at FF
     - Allocation loop
     - Cells added and moved (budget 300)
     - Sign-off
   * - ``prf_lane``
     - signed off
     - +66.2 ps
     - +14.8 ps
     - n/a
     - n/a
     - SIGNOFF PASS, 120b190 (again at 6950835, 3e38006 and 916bb25); release 1.0 (603e4c3): ``SIGNOFF PASS prf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``prf_top`` (base)
     - signed off
     - +56.4 ps
     - +10.1 ps
     - +51.4 ps (flow)
     - n/a
     - SIGNOFF PASS, 120b190; release 1.0 (603e4c3): ``SIGNOFF PASS prf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``prf_top_eco1``
     - signed off
     - +39.3 ps (sign-off), +22.0 ps (flow), +23.4 ps (flat)
     - +10.1 ps (sign-off), +11.9 ps (flow and flat)
     - +52.8 ps (flow)
     - 284 and 0 (sign-off figure 284)
     - SIGNOFF PASS, 757543b: 30 passed (run E5 in ``runs/eco.rst``,
       ``runs/signoff-eco1.txt``); release 1.0 (603e4c3): ``SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults``
   * - ``prf_top_eco2``
     - signed off
     - +13.9 ps (sign-off), +19.5 ps (flow), +21.0 ps (flat)
     - +10.1 ps (sign-off), +12.1 ps (flow), +11.9 ps (flat)
     - +19.5 ps (flow; -8.3 ps before repair)
     - 140 and 1 (sign-off figure 141)
     - SIGNOFF PASS, ab5feac (run E4 in ``runs/eco.rst``); release 1.0 (603e4c3): ``SIGNOFF PASS prf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults``

