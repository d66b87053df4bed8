Release notes
=============

Release 1.0 is not made
-----------------------

Release 1.0 is the commit on which one ``make signoff`` from a clean
checkout gives SIGNOFF PASS for ``prf_lane``, ``prf_top``, ``prf_top_eco1``
and ``prf_top_eco2`` with every own check passing, each configuration's run
made with ``--release``. The first release run, of commit 9daa0b5
(``runs/release-1.0.rst``, verdict lines in ``runs/release-1.0.txt``),
passed every own check and gave:

- ``SIGNOFF PASS prf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS prf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
- ``prf_top_eco1``: no verdict; its run was stopped in its audits after 1 h
  51 min, since they would have ended after the working session, with the
  26 checks that had ended passed
- ``SIGNOFF PASS prf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults``

That run took the four configurations one at a time, which takes about
eight and a half hours on this machine, more than a working session. The
second candidate is the commit that removes ``signoff/pending`` again,
after commit ea9d15d: its ``make signoff`` runs the top revisions two at a time
after the lane, which brings the run to about six hours, and its release
run has not been made yet (``runs/release-1.0.rst``). It changes no design
input: every ``final.def`` rebuilt from it is the same byte for byte as the
one signed off. These notes give the state of each revision, for an
integrator who takes a revision before the release; the hand-off was built
from 9daa0b5, whose layouts are the same.

Revisions
---------

``prf_lane`` (hardened lane partition), signed off
   SIGNOFF PASS in the closing run at commit 120b190, and again in a whole
   run at commit 6950835 on a rebuilt machine, at 3e38006 on another, and
   at 916bb25 in a make signoff from a clean clone. 163.728 x 83.16 um, 46.2%
   utilization, setup +66.2 ps at SS, hold +14.8 ps at FF, 27.3 mW, static
   drop 0.58% (VDD) and 0.52% (VSS). No miss.

``prf_top`` (base revision), signed off
   SIGNOFF PASS in the closing run at commit 120b190, with every own check.
   752.112 x 125.28 um, setup +56.4 ps at SS, hold +10.1 ps at FF, flat
   timing with the four lanes +51.5 ps setup and +11.9 ps hold, 132.9 mW
   with the lanes, static drop 0.72% and 0.71%. No miss.

``prf_top_eco1`` (read arbitration loss bits), signed off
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
   targets).

``prf_top_eco2`` (cap floor of 40), signed off
   A patch of 29 gates and no flop, cut into the routed base database at the
   allocation loop's loads of the cap room registers (commit d219afd, E4 in
   ``runs/eco.rst``); proved equal to its patched RTL's netlist register by
   register, before and after layout. SIGNOFF PASS in a whole run at commit
   ab5feac: setup +13.9 ps, hold +10.1 ps, 141 cells added or moved
   against a budget of 300, 133.0 mW. Flow timing: the allocation loop,
   which the floor enters, +51.4 ps in the base, -8.3 ps with the patch
   routed, +19.5 ps after repair; hold +12.1 ps at FF. Own checks pass
   (scan shift through the base's 20 chains, four-state, flat timing +21.0
   ps setup and +11.9 ps hold, level targets).

What differs between the revisions is in ``doc/integration.rst``; the ECO
runs are in ``runs/eco.rst``. Nothing is pending; the known weaknesses of
the equivalence proofs are in the README.
