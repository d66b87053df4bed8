Late changes on the routed base
===============================

Both ECOs run on the routed base top database. On this machine the base was
rebuilt from committed files (``make gds-top``) and came out as in the
closing run T12 at commit 120b190: 36,734 cells, setup +49.7 ps at SS and
hold +12.1 ps at FF in the flow's own timing. Each ECO starts from the frozen
RTL with its patch under ``eco/`` applied to a copy (``make eco-src-eco1``,
``eco-src-eco2``), is synthesized with the base's script and settings, and is
brought into the routed base database by ``flow/top/eco.tcl``. Each ECO
revision holds only its own change.

Synthesis of the patched RTL alone (equivalence of each synthesized top with
its own RTL by ``make eq-eco1`` and ``eq-eco2``; the base netlist unequal to
each ECO's RTL by ``make eq-fails``), for the patches as they stand now
(E2 had ECO 1 at 22,023 cells and ECO 2 at 21,972 with 8 more registers):

.. list-table::
   :header-rows: 1

   * - Revision
     - Synthesized cells
     - Registers
     - New registers
   * - base
     - 22,051
     - 4,296
     -
   * - ECO 1 (E5 patch)
     - 22,223
     - 4,313
     - ``u_read_arb.lost_once[7:0]``, ``lost_twice[7:0]``, ``reverse_order``
   * - ECO 2 (E4 patch)
     - 21,891
     - 4,296
     - none

E1: the first patches were wrong (commit 8d95b60, earlier machine)
------------------------------------------------------------------

The first layout ECOs patched the routed base with gates found by random
simulation of the base's *synthesized* netlist against the ECO's. ECO 1's
first whole sign-off (``signoff run signoff/prf_top_eco1.toml`` on that
commit) failed ``equiv`` and ``rtl``: four registers,
``u_read_arb.ctl_rd_en[0,1,3,5]``, differed from the patched RTL. On this
machine the same patches were compared with their ECO netlists register by
register (with the equivalence checker, registers paired by name, ``scan_en``
held at 0): ECO 1
differed at those 4 registers, ECO 2 at 87 points (``gnt_tag``,
``occupancy``, ``youngest``, ``oldest``, ``gnt_valid`` of the allocator).

Diagnosis, from the records and the proofs:

- The base's routed database is not its synthesized netlist: timing repair
  swapped input pins of gates and rebuilt some of them (``remap*``,
  ``rebuffer*``). A record such as ``rewire _31578_ A2`` named the right pin
  of the synthesized gate and the wrong one in the database. ECO 2's 87
  points came from that.
- ECO 1's ``ctl_rd_en`` kept the base's logic. It differs from the ECO's
  only where the loss bits hold ``lost_twice`` without ``lost_once``, a state
  that the loss registers never reach but that a proof with registers
  paired must cover. 4,096 random patterns, with every leaf on the same
  bias in the same block, never produced it.

E2: patches proved before the layout (commit f17ffcb and on)
------------------------------------------------------------

Fixes, all in ``flow/eco_diff.py``:

- the base of the patch is the routed database's own netlist
  (``build/top/final.v``), so every record names a pin as it stands there;
  scan pins and scan outputs are left out of the patch;
- 32,768 random patterns, each leaf taking the biases in its own order, so
  that one register is nearly always 1 where another is nearly always 0;
  with that, the base and ECO ``ctl_rd_en`` differ on 1 to 92 patterns;
- a proof: the patch is applied to that netlist in Python, written out, and
  compared register by register with the ECO's synthesized netlist by
  the equivalence checker. Endpoints found wrong take fresh copies of their ECO cones. A
  search finds how many of the cone's nets nearest the endpoints must be
  copied so that the proof holds; the rest of the cone reads the patch's
  nets as before. The stage fails if no copy passes;
- ``make eq-layout-eco1`` and ``eq-layout-eco2`` prove the routed ECO
  netlist (``build/ecoN/final.v``) against the ECO's synthesized netlist the
  same way, and ``make eq-layout-fails`` shows the proof failing on the
  routed base against each ECO netlist (ECO 1: one lane pin differs; ECO 2:
  no answer, since its new registers have no partner there).

``flow/top/eco.tcl`` also changed: new cells keep a free site on each side
in detailed placement, and nets left in router violations lose their wires
and are routed again, up to twice (ECO 2's cone had left 37 and then 134
shorts at its fan-in, and extraction refused the layout). A run with the
placer's own repair set to weights only (``-keep_resize_below_overflow 0``)
left ECO 1 at -519.5 ps of setup at SS, so that repair stays on.

Results of E2, from the flow's own timing (``build/ecoN/final.log``,
``build/ecoN/final/eco.json``), at commit 0b1ec58:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - ECO 2
   * - proof of the patch, before layout
     -
     - 14 registers wrong, then 0 with fresh cones (69 gates)
     - 2 registers wrong, then 0 with fresh cones (104 gates)
   * - proof of the routed netlist (``make eq-layout-ecoN``)
     -
     - 0 registers and 0 ports differ
     - 0 registers and 0 ports differ
   * - cells in the patch
     -
     - 590 gates and 17 flops
     - 219 gates and 8 flops
   * - base cells removed (left without a load)
     -
     - 452
     - 0
   * - repair buffers added (placer, then routed repair)
     -
     - 440 and 249
     - 130 and 111
   * - cells added and moved (budget 300)
     -
     - 1,290 and 0
     - 467 and 6
   * - cells resized in place
     -
     - 13
     - 30
   * - setup at SS, after patch and after repair
     - +49.7 ps
     - +27.6, +14.2 ps
     - -152.8, +19.2 ps
   * - allocation loop at SS
     - +51.4 ps
     - +58.1 ps
     - +19.2 ps (-152.8 ps before repair)
   * - hold at SS and FF
     - +34.7, +12.1 ps
     - +23.0, +2.5 ps
     - +34.7, +12.2 ps
   * - setup at FF
     - +249.8 ps
     - +249.5 ps
     - +249.7 ps

ECO 2 enters the allocation loop through its floor compare: the loop went
from +51.4 ps in the base to -152.8 ps with the patch routed, and repair on
the routed database (sizes, threshold swaps and buffers on the nets that the
ECO changed; ``repair_timing -setup``) brought it to +19.2 ps.

Neither ECO keeps to the 300-cell budget. ECO 1's patch alone is 607 cells:
the new arbitration order reaches every bank-port select and row address
register, and the patch copies those cones where no base net has the
function. ECO 2's patch is 227 cells, but the repair of its long nets (its
cone reads the free pool's counts and drives registers some 230 um away)
adds 241 buffers.

Own checks of the ECO revisions (``make own-checks-eco1``,
``own-checks-eco2``) on the E2 layouts, with the scripts of commit e768db6:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO 1
     - ECO 2
   * - scan shift through every chain
     - PASS, 20 chains; chain 1 lengthened from 1,404 to 1,420 flops and
       chain 2 from 1,403 to 1,404
     - FAIL on the E2 layout: chain 1 (1,412 flops), 131 of 257 bits wrong;
       the other 19 chains pass (E3 below)
   * - four-state run, patched RTL and its netlist
     - PASS and PASS, outputs known from the 8th cycle of each domain
     - PASS and PASS, outputs known from the 8th cycle of each domain
   * - flat timing with the four lanes
     - PASS: func SS setup +18.0 ps, hold +22.9 ps; func FF hold +2.5 ps;
       shift SS and FF pass
     - PASS: func SS setup +23.6 ps, hold +32.5 ps; func FF hold +11.9 ps;
       shift SS and FF pass
   * - level targets
     - PASS
     - PASS

Sign-off runs of the ECO revisions (E2 layouts)
-----------------------------------------------

ECO 2, whole run (``signoff run signoff/prf_top_eco2.toml``, commit 0b1ec58,
layout of E2; excerpt in ``runs/signoff-eco2.txt``)::

    SIGNOFF FAIL prf_top_eco2 (not signed off): 29 passed; failed: goals, record; not applicable: antenna, rebuilt, faults
    FAIL  goals        4 of 5 items passed
            fail eco_cells_added_or_moved: 473 (at most 300)
    ERROR record       runs/signoff.csv has no row for prf_top_eco2: run once with --record, and commit it

Every other check passed, among them ``equiv`` and ``rtl`` against the
patched RTL, ``frozen`` (6 base cells excepted), ``slack`` (setup +21.9 ps,
hold +10.1 ps), ``clocks``, ``drc``, ``lvs``, ``ir`` and ``levels`` with the
lane's run. power_mw 133.05. The run was not made with ``--record``, so it
has no row in ``runs/signoff.csv``.

E3: ECO 2's scan chain (commit e768db6)
---------------------------------------

ECO 2's own scan check failed on the E2 layout::

    chain  1 clk       1412 flops, inverted 0: FAIL, 131 of 257 bits wrong, no length and polarity fit
    scan_shift top: FAIL, 1 of 20 chains (build/eco2/final.v with build/lane/final.v)

A trace of chain 1 through ``build/eco2/final.v`` found AND gates of the
patch between eight flops and their scan inputs. The patch drives the
``room`` registers' outputs anew through a gate with the floor register, and
it rewired the first load of each output, which in the routed base is a
buffer that also feeds the next flop's scan input. Sign-off does not trace
chains, so the whole run above passed with it. The fix rewires a register
output at its logic loads, through the base's buffers, and leaves scan
inputs on their nets. ECO 1's patch came out byte for byte the same with
the fix, so its layout stands; ECO 2 was built again (E3).

E3 result (worktree at commit e768db6, with its own copy of the build
folder): the patch again proves equal (2 registers wrong, then 0 with 104
gates of fresh cones), and the routed flow timing before the last extraction
was met, with 453 cells added and 24 moved. The layout is not usable: the
router left violations after each of its two extra rounds (86, 47 and 42
nets routed again; 38 violations in the last report), and extraction
refused the layout::

    [ERROR RCX-0577] 24 faults of the layout; no parasitics are kept.
    Error: eco.tcl, 785 RCX-0577

So at commit e768db6 ``make gds-eco2`` stops at the ECO stage. The new
rewiring at the logic loads spreads the floor's gates to more places along
the free pool than E2's did, and the padding of one site and two rounds of
routing did not clear the crowding there. Not tried yet: placing each new
gate beside its loads rather than its fan-in, or more routing rounds with
the neighbours' wires cleared too. ECO 2 has no layout with both a shifting
scan chain and a clean route.

ECO 1: its whole run on the E2 layout was stopped after four minutes, since
its frozen table still listed 13 cells that were resized in place (fixed in
0b1ec58). No whole run of ECO 1 followed in this session. A partial run of
every check but ``clocks`` (``--only``, ``build/signoff/prf_top_eco1_partial``)
on the same layout:

The run had not finished when this record was written: its ``constrained``
check was still running after 90 minutes, and ``exceptions``, ``sdc``,
``levels``, ``goals`` and ``faults`` had no verdict yet. Excerpt in
``runs/signoff-eco1-partial.txt``. Its goal would fail on the cell budget
(1,290 cells added).

Passed: lock, size, structure, coverage, bench, crossings, equiv, design,
gatesim, frozen (452 removed base cells excepted), placement, grid, macros,
mutants, rtl, power, parasitics, electrical, slack, corners, lvs, ir,
routing and drc; not applicable: rebuilt, antenna.

E4: ECO 2 as a gate patch without registers (commit d219afd)
-------------------------------------------------------------

ECO 2's RTL patch changed: the floor no longer has registers of its own.
``below_floor[t][n]`` compares the occupancy register with 40 less each
count of earlier grants, from registers alone early in the cycle, and
``room_open[t][n] = room[t][n] | below_floor[t][n]`` joins it to the
registered cap room ahead of the slot's choice (``doc/spec.rst``, Late
changes). With no new flop, no scan chain changes, which removes the cause
of E2's scan fault and E3's crowding. The ECO bench (``make bench-eco2``,
13 runs with ``+test=eco2``) passed on the new patch.

``flow/eco_diff.py`` found no proved patch for it: its first patch left 78
registers of the allocation loop wrong, and every count of fresh cones,
up to all of the wrong endpoints' cone nets, still left 62 ``bank_rows``
registers wrong (``build/eco2/patch.log`` of that run). The cause was not
found; a likely one is a base net that matched an ECO net on all 32,768
random patterns without being equal to it, which a fresh cone still reads.
Neither ECO uses that search since E4 and E5, and it was later removed
from the flow (E6).

ECO 2's patch is therefore its own gate module, ``eco/eco2/floor.sv``: it
reads the inverted outputs of the occupancy and room registers and gives the
inverted ``room_open``. Synthesis builds it alone with the block's cells
and rules (29 cells), and ``flow/eco_gates.py`` cuts it into
the routed base where ``eco/eco2/cut.txt`` says: the allocation loop's loads
of each room register, through the base's buffers, read the module's output;
the room registers' scan outputs keep their nets. The patched netlist is
proved register by register against the ECO netlist before the layout
(as in E2): 0 registers and 0 ports differ. ``make eco-gates-fails``
shows the same proof failing with a floor of 41 (85 registers differ).

Results of E4, from the flow's own timing (``build/eco2/final.log``,
``build/eco2/final/eco.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 2
   * - cells in the patch
     -
     - 29 gates, no flop
   * - base cells removed (buffers left without a load)
     -
     - 22
   * - cells added and moved (budget 300)
     -
     - 140 and 1
   * - cells resized in place
     -
     - 4
   * - setup at SS, after patch and after repair
     - +49.7 ps
     - -8.3, +19.5 ps
   * - allocation loop at SS
     - +51.4 ps
     - +19.5 ps (-8.3 ps before repair)
   * - hold at SS and FF
     - +34.7, +12.1 ps
     - +34.7, +12.1 ps
   * - setup at FF
     - +249.8 ps
     - +249.7 ps

The router left no violation. ``make eq-layout-eco2`` proved the routed
netlist: 0 registers and 0 ports differ. Own checks (``make
own-checks-eco2``): scan shift PASS through all 20 chains (unchanged
lengths); four-state PASS for the patched RTL and its netlist; flat timing
PASS (func SS setup +21.0 ps, hold +32.5 ps; func FF setup +249.1 ps, hold
+11.9 ps; shift SS and FF pass); level targets PASS.

Sign-off of ECO 2's gate patch: the first whole run (``signoff run
signoff/prf_top_eco2.toml -j 12 --record``, commit b8db786) passed every
check but ``goals``, which failed only on ``signoff/pending``'s row for the
cell budget that the earlier patch had missed::

    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/eco_cells_added_or_moved: nothing fails under the pending row prf_top_eco2:goals:eco_cells_added_or_moved: remove the row
    SIGNOFF FAIL prf_top_eco2 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

The row went (commit ab5feac) and the same run again gave (excerpt in
``runs/signoff-eco2.txt``, figures in ``runs/signoff.csv``)::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... setup_slack_ns=0.0139 hold_slack_ns=0.010102 ... power_mw=133.02 ... eco_cells_added_or_moved=141
    SIGNOFF PASS prf_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

ECO 1's budget (E2 and E4)
--------------------------

Up to E4, ECO 1 kept its E2 layout and missed its budget. Its new arbitration order
alone, as a gate module (``eco/eco1/order_estimate.sv``, ``make
eco1-order-estimate``), synthesizes to 306 cells with the block's cells and
rules (314 with a 20 ns clock), before its 17 loss flops, their update, the
bank-port multiplexers that must serve port 0 second, and any repair. A cut
such as ECO 2's was looked for in the base netlist by random simulation (a
scratch script, not committed): base nets that are functions of one port's
lower-port count, its valid bit, reset and its tag. Driving those nets with
the ECO's counts put 29 of the 96 arbitration registers right; the rest
stay wrong because in the base port 0 never loses or comes second, and
ports 1 to 3 never wait behind two, so the base has no gate that the new
order could drive for them (its bank-port multiplexers have no term for
port 0 at an odd bank port). No patch of ECO 1 within 300 cells was found
then. E5 below found one; the estimate's module and its make target were
taken out with it.

ECO 1's whole run on its E2 layout
----------------------------------

A whole run of ECO 1 on its E2 layout (``signoff run
signoff/prf_top_eco1.toml -j 14 --record``, commit 0aa5969) took 92
minutes, most of it in the timing audit of ``constrained`` (an earlier
whole run at 58b1315 was stopped after 73 minutes in that audit, with 24
checks passed, so that ECO 2's run could go first; a second one, with 24 passed, after 20
minutes in it). Excerpt in ``runs/signoff-eco1.txt``, figures in
``runs/signoff.csv``::

    OPEN  goals        4 of 5 items passed, 0 s
            fail eco_cells_added_or_moved: 1290 (at most 300) [open: ...]
    figures: ... setup_slack_ns=0.029563 hold_slack_ns=0.0049 ... power_mw=133.56 ...
    SIGNOFF OPEN prf_top_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Every other check passed, among them ``equiv``, ``rtl``, ``frozen`` (452
removed base cells excepted), ``slack``, ``clocks``, ``drc``, ``lvs`` and
``levels``.

E5: ECO 1 as a gate patch (commit a1d3d34)
------------------------------------------

The ECO 1 RTL patch changed in one respect that the pins do not see: the two
ports that the new order serves first in a bank win, and they take bank
ports ``2b`` and ``2b+1`` in port order, as in the base (``doc/spec.rst``,
Late changes). Both are read in the same cycle. The patched arbiter first
finds the ports that still contend (valid, and behind fewer than two valid
ports of the same bank that the new order serves first) and runs the base's
own arbitration on them in place of the valid bits. ``make bench-eco1``
passed its 13 runs on the new patch.

That leaves the base's bank-port selection and row multiplexers as they
are, so the patch only has to compute the contending ports, the replay and
the loss bits' next state. ``eco/eco1/arb_gates.py`` writes it as a gate
netlist with its cut (``build/eco1/gates``), by query on the routed base's
netlist:

* each valid and bank bit is read where the base's buffer tree meets the
  arbitration's cone, beside the arbitration, and each port's winner bit at
  the driver of its ``read_won`` register;
* 29 of the 56 bank-bit comparisons of two ports already stand in the base
  as XNOR functions of the two tag registers (found by their truth table),
  and the patch reads them; it builds the other 27;
* each pair of ports takes one AND4 (same bank, both valid), one OA22 (which
  of the two goes first) and an inverter, and each port a tree of 12 gates
  that finds two or more ports ahead of it;
* the loss bits' next state and the replay are built from the base's winner
  bits, so that they hold for every register state and not only reachable
  ones (a first version that used the contending bits failed the proof on
  18 registers, in states where the loss bits read lost twice but not once).

``flow/eco_gates.py`` now takes flops in the gate netlist (they keep the ECO
netlist's register names and become scan flops in the layout) and an output
that drives one named base pin (the replay registers' data pins). The proof
of the patched base netlist against the ECO netlist gave 0 registers and 0
ports differing.

Four layouts were made on the way (``build/eco1/final.log`` of each):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS after patch
     - Setup at SS final
     - Cells added
     - Moved
   * - valid and bank bits read at the registers, timing-driven spread
     - -116.1 ps
     - +18.3 ps
     - 587
     - 14
   * - read beside the arbitration, spread by wire length
     - -285.5 ps
     - +22.5 ps
     - 327
     - 19
   * - drive strengths set for the fan-out of each net
     - -242.0 ps
     - +11.3 ps
     - 322
     - 15
   * - repair limited to threshold swaps of base cells, electrical repair only on a miss
     - -247.8 ps
     - +22.0 ps
     - 284
     - 0

In the first layout, timing-driven global placement buffered the patch as it
spread it (271 buffers) and the cells stood between the far valid registers
(one at x = 65 um) and the arbitration (x = 300 um). Reading the inputs at
the arbitration's end of the base's buffer trees put 251 of the 266 gates
within 20 um of each other. In the second and third, electrical repair added
32 to 44 buffers on nets that met every limit (it also buffers against
coupling, as the route stage notes) and timing repair upsized base cells,
which the rows' legalization then moved. The ECO stage now has two settings
for that, used by ECO 1 only (``ECO_SPREAD=wirelength``,
``ECO_REPAIR=lean``): the cells are spread by wire length, electrical repair
runs only if a slew, load or fan-out limit is missed (none was), and timing
repair first swaps threshold voltages of any cell, then sizes only the
ECO's own cells. ECO 2 keeps its settings; its layout rebuilt with the new
script came out the same, byte for byte.

Results of the last layout, from the flow's own timing
(``build/eco1/final/eco.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
   * - cells in the patch
     -
     - 267 gates and 17 flops
   * - base cells removed (the old replay gates and what fed only them)
     -
     - 10
   * - cells added and moved (budget 300)
     -
     - 284 and 0
   * - base cells changed to another threshold voltage
     -
     - 121
   * - setup at SS, after patch and after repair
     - +49.7 ps
     - -247.8, +22.0 ps
   * - hold at SS and FF
     - +34.7, +12.1 ps
     - +34.7, +11.9 ps
   * - setup at FF
     - +249.8 ps
     - +249.6 ps

The 17 flops joined top ``clk`` chains 1 (16 flops, 1,404 to 1,420) and 2
(1 flop, 1,403 to 1,404). The router left no violation, no slew, load or
fan-out limit is missed, and ``make eq-layout-eco1`` proved the routed
netlist: 0 registers and 0 ports differ.

Sign-off of E5: a whole run (``signoff run signoff/prf_top_eco1.toml -j 10
--record``, commit a1d3d34) took 2.9 hours, nearly all of it in the ``sdc``,
``constrained``, ``exceptions`` and ``clocks`` audits, which walk the
timing paths from each port. It passed every check but one (excerpt in
``runs/signoff-eco1.txt``)::

    PASS  frozen       6 of 6 items passed, 458 s
    PASS  slack        36 of 36 items passed, 799 s
    PASS  mutants      2 of 2 items passed, 876 s
    PASS  sdc          21 of 21 items passed, 10039 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail prf_lane: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=23.642 period_ns=1.1111 setup_slack_ns=0.039252 hold_slack_ns=0.010072 ... eco_cells_added_or_moved=284
    SIGNOFF FAIL prf_top_eco1 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The build folder of this machine had been rebuilt from committed files that
morning, and the lane's own sign-off run was not made in it before this one,
so ``levels`` had no lane run to read. Without it the top also counts no
power for the lanes: 23.6 mW against 133.6 mW in the run at 0aa5969, and the
static drop was judged without the lanes' current. The figures that this run
wrote to ``runs/signoff.csv`` were therefore taken back out, and the file
keeps those of the run at 0aa5969 until ECO 1 is run again after the lane's
run. The other figures of the run stand: setup +39.3 ps, hold +10.1 ps, 284
cells added or moved, 22,217 synthesized cells.

The lane's own run was then made in the same build folder (``signoff run
signoff/prf_lane.toml -j 12`` at commit 3e38006: SIGNOFF PASS prf_lane, 29
passed, its figures within 2% of those of 120b190), and the three checks
that it bears on were run again on the same ECO 1 layout (``--only
levels,power,ir --out build/signoff/prf_top_eco1_levels``)::

    PASS  power        4 of 4 items passed, 460 s
            note: each prf_lane counts with the 27.34 mW of its own run
    PASS  ir           2 of 2 items passed, 1036 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=133.01
    SIGNOFF PARTIAL prf_top_eco1 (not signed off): 3 passed; not run: ...

So every check of ECO 1 has now passed on this layout, but in two runs: the
whole run at a1d3d34 and this partial one. Only a whole run gives SIGNOFF
PASS, so ECO 1 stays not signed off until one is made (about three hours).

Sign-off of E5, second whole run
--------------------------------

A ``make signoff SIGNOFF_FLAGS="-j 12 --record"`` from a clean clone of
commit 916bb25 with an empty build folder built every layout again (about 20
minutes; the ECO 1 and ECO 2 layouts and proofs came out as before: ``make
eq-layout-eco1`` and ``eq-layout-eco2`` 0 registers and 0 ports differ), then
ran the lane (SIGNOFF PASS prf_lane, 28 passed, its figures the same as
recorded; ``runs/signoff-lane.txt``) with every own check of the base and of
both ECO revisions beside it. All of those passed (``build/own/checks.log``
of that run)::

    # base (own-checks)
    scan_shift lane: PASS, 4 chains (build/lane/final.v)
    scan_shift top: PASS, 20 chains (build/top/final.v with build/lane/final.v)
    FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
    FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
    flat_timing final_func_SS: PASS, setup 51.5 ps, hold 32.5 ps, 0 unannotated nets
    flat_timing final_shift_SS: PASS, setup 4498.1 ps, hold 36.4 ps, 0 unannotated nets
    flat_timing final_func_FF: PASS, setup 249.1 ps, hold 11.9 ps, 0 unannotated nets
    flat_timing final_shift_FF: PASS, setup 4713.4 ps, hold 12.5 ps, 0 unannotated nets
    level_targets: PASS
    # ECO 1 (own-checks-eco1)
    scan_shift top: PASS, 20 chains (build/eco1/final.v with build/lane/final.v)
    FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
    FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
    flat_timing final_func_SS: PASS, setup 23.4 ps, hold 32.5 ps, 0 unannotated nets
    flat_timing final_shift_SS: PASS, setup 4498.1 ps, hold 36.4 ps, 0 unannotated nets
    flat_timing final_func_FF: PASS, setup 248.5 ps, hold 11.9 ps, 0 unannotated nets
    flat_timing final_shift_FF: PASS, setup 4711.1 ps, hold 12.2 ps, 0 unannotated nets
    level_targets: PASS
    # ECO 2 (own-checks-eco2)
    scan_shift top: PASS, 20 chains (build/eco2/final.v with build/lane/final.v)
    FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
    FOUR STATE PASS: 80 cycles, control outputs known from clk cycle 8 and axi_clk cycle 8
    flat_timing final_func_SS: PASS, setup 21.0 ps, hold 32.5 ps, 0 unannotated nets
    flat_timing final_shift_SS: PASS, setup 4498.1 ps, hold 36.4 ps, 0 unannotated nets
    flat_timing final_func_FF: PASS, setup 249.1 ps, hold 11.9 ps, 0 unannotated nets
    flat_timing final_shift_FF: PASS, setup 4713.7 ps, hold 12.3 ps, 0 unannotated nets
    level_targets: PASS

The ``prf_top`` run that followed was stopped 95 minutes in, with every
check but its audits passed, since the remaining runs (``prf_top``'s
audits, ECO 1's three hours, ECO 2) would not have ended in the time
left. ECO 1's run was made instead, in the same build folder after the
lane's run, at commit 757543b (the same design and layouts; the bench's
parity run gained its directed part, and the path search timer was added),
``signoff run signoff/prf_top_eco1.toml -j 12 --record`` (excerpt in
``runs/signoff-eco1.txt``)::

    PASS  frozen       6 of 6 items passed, 460 s
    PASS  slack        36 of 36 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 800 s
    PASS  power        4 of 4 items passed, 1088 s
    PASS  lvs          7 of 7 items passed, 1172 s
    PASS  ir           2 of 2 items passed, 1759 s
    PASS  drc          3 of 3 items passed, 2447 s
    PASS  exceptions   3 of 3 items passed, 9259 s
    PASS  clocks       16 of 16 items passed, 9259 s
    PASS  constrained  19 of 19 items passed, 9260 s
    PASS  sdc          21 of 21 items passed, 9265 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_read_rate=8 bench_write_rate=4 bench_alloc_rate=4 bench_cycles=1200 synth_cells=22217 die_area_um2=94225 core_area_um2=92334 cell_area_um2=4811.3 wire_length_um=5.4074e+05 power_mw=133.01 period_ns=1.1111 setup_slack_ns=0.039252 hold_slack_ns=0.010072 timed_endpoints=28122 exceptions=10 excepted_endpoints=8 max_delays_ns=13.333 eco_cells_added_or_moved=284
    SIGNOFF PASS prf_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

So ECO 1 is signed off. The run took 2.6 hours, nearly all of it in the
audits (9,265 s).

Why ECO 1's sign-off run takes three hours
------------------------------------------

The ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` checks share one
audit per mode, a single-threaded timing session that searches the paths
from and to each port. It took 10,027 s on ECO 1 at a1d3d34 and 9,265 s at 757543b, 3,976 s on the
base top (120b190, another machine) and 1,137 s on ECO 2 (ab5feac). ``make
path-search-time`` (``scripts/path_search_time.tcl``, one thread, SS, mode
func, on the layouts in this machine's build folder at commit 916bb25) times
the same kinds of search on each revision; it judges nothing:

.. list-table::
   :header-rows: 1

   * - Search
     - base top
     - ECO 1
     - ECO 2
   * - path arrivals stored after a full update
     - 6,594,451
     - 6,653,864
     - 2,523,635
   * - worst setup path of every endpoint (14,0xx paths)
     - 9.0 s
     - 8.6 s
     - 1.2 s
   * - from every input (2,101 paths)
     - 20.1 s
     - 19.2 s
     - 9.1 s
   * - ``clk`` to ``axi_clk`` (44 paths)
     - 1.2 s
     - 1.9 s
     - 0.15 s

So ECO 1 is not slower than the base: the base and ECO 1 keep 2.6 times the
path arrivals of ECO 2, and each search from a port costs them 7 to 12
times as much. Tags, tag groups and clock infos are the same in all three
(25,7xx, 17,6xx and 8,6xx), so the difference lies in how many of them
reach each pin. The figures are from one run each on a machine that was
also running a sign-off; the times vary with load, the counts do not.

Where the arrivals go
~~~~~~~~~~~~~~~~~~~~~

``make arrival-counts`` (``scripts/arrival_counts.tcl`` and
``scripts/arrival_compare.py``, one thread, SS, mode func, on the same
layouts of this machine's build folder, built at commit 916bb25; run after
commit 9daa0b5)
counts the arrivals that the timer keeps at every pin, checks that they add
up to its own total, and prints where the base keeps more than ECO 2. It
judges nothing. Its results:

- The base keeps more arrivals than ECO 2 on 8,016 pins and fewer on 2,658;
  the net difference is 4,074,127 of the 4,070,816 by which the totals
  differ. ECO 1 against ECO 2: 13,967 pins more, 3,189 fewer, 4,120,145 net.
- The difference starts at the AO221 gates of the allocation loop at level
  460, nearest the inputs first: ``_31503_/Y`` keeps 1,328 arrivals in the
  base and 72 in ECO 2, ``_31492_/Y`` 1,295 against 85, ``_31494_/Y`` 1,263
  against 64. Their inputs keep the same counts in all three revisions
  (``_31503_/A2``: 398 and 713 late arrivals, rise and fall, in the base,
  396 and 714 in ECO 2).
- At ``_31503_/Y`` the base's 391 late rising arrivals lie between 768.4
  and 817.7 ps, within 50 ps of one another. In ECO 2 the floor's path
  through the occupancy register (``eco2_cell_3``, ``eco2_cell_5`` and
  three repair buffers into ``_31489_``, ``_31491_``, ``_31503_``) arrives
  there at 849.9 ps, and 40 arrivals between 803.3 and 849.9 ps are left.

The cause, from these counts and from an excerpt of OpenSTA's arrival
search that was read (its pruning of arrivals under clock reconvergence
pessimism removal; the whole function was not read): with
propagated clocks, OpenSTA keeps at each pin one arrival for each launching
clock pin, because clock reconvergence pessimism removal credits each
launch differently. It drops an arrival only when the latest one, moved by
its largest possible credit, is still later. On the allocation loop's worst
path that credit is 39.5 ps. In the base and in ECO 1 the launches that
merge in the loop's AO221 gates arrive within about that credit of one
another, so each gate keeps one arrival per launching register, over a
thousand, and passes them on through the loop's fan-out. ECO 2's floor
adds a path that arrives 30 to 45 ps after the rest, so the timer drops
most of them at the first gate where it joins. Every search from a port
then walks 2.6 times fewer arrivals in ECO 2. Nothing in the base is wrong
by this: it is a cost of the timer's exact reconvergence credit on a wide
loop whose paths arrive close together. The base and its revisions stay as
signed off, and their audits keep the longer run time.

E6: patch search removed, proofs through the tool layer (commits b0e3a63 to c24f33a)
-------------------------------------------------------------------------------------

The ECO flow reached the gate module's synthesis and the register-by-register
proofs directly from ``flow/eco.mk`` and ``flow/eco_diff.py``. Both now go
through ``tools/`` (``$(GATE_SYNTHESIS)`` with ``tools/gates.tcl``, and
``$(REGISTER_PROOF)``, the ``registers`` mode of ``tools/equivalence.py``),
and ``flow/eco_gates.py`` takes the proof as a command. The patch search of
E2 to E4, which neither ECO used after E4 and E5, was removed; the netlist
reader, the patch records and the netlist writer that the gate patches use
are in ``flow/eco_netlist.py``. The ECO pictures are drawn by
``flow/eco_picture.py`` from each revision's DEF with the changed cells
marked (``doc/integration.rst``).

None of this was meant to move a cell. To show it, every stamp of the
working build folder was set aside and ``make gds-lane gds-top gds-eco1
gds-eco2 eq-layout-eco1 eq-layout-eco2 picture-eco1 picture-eco2`` ran from
a clean clone of commit 13c5aee into that folder (25 min 50 s, beside two
sign-off runs of the memory measurement):

.. code-block:: text

   build/lane/final.def: OK
   build/top/final.def: OK
   build/eco1/final.def: OK
   build/eco2/final.def: OK
   eco_gates: proof: 0 registers and 0 ports differ        (ECO 1 patch)
   eco_gates: 17 new registers, 267 new gates from build/eco1/gates/prf_eco1_arb.v, 29 base pins rewired
   eco_gates: proof: 0 registers and 0 ports differ        (ECO 2 patch)
   eco_gates: 0 new registers, 29 new gates from build/eco2/gates/prf_eco2_floor.v, 22 base pins rewired
   register proof: 0 registers and 0 ports differ          (ECO 1 routed)
   register proof: 0 registers and 0 ports differ          (ECO 2 routed)

The ``OK`` lines are ``sha256sum -c`` against the hashes of the four
``final.def`` files that the whole sign-off runs judged, taken before the
rebuild: each is the same byte for byte. The pictures that the rebuild drew
are the same files as those in ``doc/images``.

The same clone then ran ``make eco-gates-fails eq-layout-fails`` (1 min 19 s):
each proof, now reached through the tool layer, still rejects its wrong
input and writes no patch.

.. code-block:: text

   eco_gates: proof: 83 registers or ports differ        (ECO 2 gate module with a floor of 41)
   eco_gates: proof: 91 registers or ports differ        (ECO 1 with its first order gate an AND)
   register proof: 0 registers and 1 ports differ        (routed base against the ECO 1 netlist)
   register proof: 96 registers and 0 ports differ       (routed base against the ECO 2 netlist)

E4 had recorded 85 registers for the floor of 41; this run's report names 83,
all registers. The routed base against ECO 2's netlist gave no answer in E2,
when ECO 2 had new registers without a partner; since E4 it has none, and
the proof names the 96 registers that differ (70 in the free pool, 26 in
the checkpoint control). Against ECO 1's netlist the one difference is the
output ``iss_replay[4]``.
