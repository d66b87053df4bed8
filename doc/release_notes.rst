Release notes
=============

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
