Navigatrix-PRF design review
============================

The plan was read by engineers who had no part in it, with only the
statement of work and the plan in hand. They worked concrete cases through it
and recomputed its budgets. DR-01 to DR-12 are their findings. SR-01 to SR-06
came from a second reading of the fixed plan. Bench runs are named by their
``+test=`` argument. Every bench run, the Murphi models and the reference
model's self-test have run and pass on the frozen RTL. "Planned" marks what
has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - A refused request comes back after rename has sent younger groups. A
       younger request of the same thread is granted first, and a checkpoint
       between them holds the younger register and not the older one, so a
       flush frees a register still in use.
     - function
     - Refusal is sticky per thread until the refused request is resent with
       ``ren_req_retry``. Later requests and creates of the thread are dropped.
     - ``+test=refusal``; ``make model`` (the variant without sticky refusal
       fails with a younger grant ahead of an older request); reference model
       self-test
   * - DR-02
     - A create had no place in the rename group. Behind a refused slot its
       row misses an older register, and taken after all grants it holds a
       younger one.
     - function
     - The create names the slot that it follows. Its row holds the grants of
       the earlier slots only.
     - ``+test=refusal`` with a create in every slot position; ``make model``
       (the variant that takes the row before the cycle's grants fails);
       reference model self-test
   * - DR-03
     - With refusal in order across threads, a capped and miss-stalled thread
       0 ahead of thread 1 in a group refuses thread 1 for the whole miss.
     - function
     - Refusal is per thread. A refused slot takes no bank and does not hold
       up the other thread.
     - ``+test=refusal`` (one thread capped and miss-stalled while the other
       allocates); reference model self-test
   * - DR-04
     - The cap compare used only the registered occupancy. Thread 0 at 127 of
       128 sent four requests and ended at 131, and a cap lowered below the
       occupancy was never enforced.
     - function
     - Grant only while occupancy plus earlier grants of the thread in the
       cycle is below the cap.
     - ``+test=refusal`` and ``+test=caps`` (cap edge, and a cap lowered below
       the occupancy); reference model invariant
   * - DR-05
     - A writeback with ``m = n+1`` commits at the read's address edge and
       writes the parity flops there. The check compared old data with new
       parity and flagged a good operand.
     - function
     - Parity is registered at the address edge and checked only when the
       merge takes the memory word.
     - ``+test=parity`` with reads at ``m = n+1`` and drains at the read
       edge, ``opd_perr`` required low; ``make model`` (reload at the draining
       edge fails); reference model self-test
   * - DR-06
     - A read of a register never written checked arbitrary data against reset
       parity, raising ``opd_perr`` and leaving it unknown in a four-state run.
     - function
     - A 256-bit written-since-reset vector in the top enables the check.
     - ``+test=parity`` (reads of never-written registers, and a read of
       every register after each of two core resets with half of the rows
       written again with an error, in a checkerboard of row group and row
       offset: 128 errors are required, and none from a row that memory still
       holds bad from before the reset); four-state simulation of the RTL and
       the synthesized netlist after reset (``make own-four-state``)
   * - DR-07
     - With ``rst_n`` alone low the AXI slave took a write and answered OKAY
       while the register file dropped it. In the first cycle after release a
       read tag was lost and reported as taken.
     - function
     - Each interface refuses while its logic is in reset. Port input
       registers are not reset.
     - ``+test=reset_core``, ``reset_axi``, ``reset_both``, ``axi``. These
       runs also found that the AXI slave could take an access two cycles into
       the core reset; the slave now hears of the reset two cycles before the
       register file enters it.
   * - DR-08
     - A registered per-bus ready could not sustain four writes a cycle (2 to
       3.5 at depths 4 to 6), and a write held back after its consumer was
       woken returned stale data.
     - function, throughput
     - Per-bank credits, ``WB_DEPTH``\ +1 each, one returned a bank a cycle.
       The visibility rule counts from the port register.
     - ``+test=workload`` (``FIGURE write_rate`` 4.0); ``+test=random`` with
       a burst of ``WB_DEPTH``\ +1 writebacks to one bank; ``make model`` (one
       credit too many overflows); reference model self-test
   * - DR-09
     - The north ports met lane pins directly with no room for about 3,650
       port buffers, and the top crosses a lane only on M7.
     - sign-off
     - Lanes 5 um below the north edge, top about 725 x 126 um, buffers in
       that strip in line with the lane pins.
     - CI floorplan check; top sign-off electrical, whose port-buffer item
       caught a repair pass that had removed the buffer on ``rst_n``
   * - DR-10
     - The kit's macro views carry clock energy of their own, so IR and power
       would run at about four times the specified macro power.
     - margin
     - The flow makes run-time views without internal power.
     - lane and top power and IR sign-off runs. The run-time views drop the
       internal power and set the leakage to 0, as the specification's Power
       section says, so each macro counts exactly its specified power (1.5 mW
       for ``fakeregfile_64x64``, 3 mW for ``fakeram7_64x256``).
   * - DR-11
     - Goals at 99% of the rates let a design that loses one allocation cycle
       in a hundred pass, and the periods were rounded below 900 and 450 MHz.
     - margin
     - Goals at 8.0, 4.0 and 4.0, periods 1.111111 and 2.222222 ns.
     - ``+test=workload`` figures 8.0, 4.0 and 4.0 over a 1,200-cycle window;
       sign-off goals
   * - DR-12
     - The cell ceilings are twice the estimates, so the size check no longer
       bounds the outline.
     - none
     - Not changed. Synthesis settings alone move the count by half. The
       outline is bounded by die-area goals in the limits: 13,000 to
       14,000 um² for the lane and at most 100,000 um² for the top.
     - sign-off goals on ``die_area_um2`` (lane 13,616 um², top 94,225 um²);
       ``scripts/level_targets.py`` holds the lane's final stage to 46%
       within 2 points
   * - SR-01
     - A second flush to an older checkpoint leaks a register that the first
       flush freed through a younger row and the new path was granted again,
       since every older row has it set.
     - function
     - The walk reads row ``c`` last and holds ``row_c & ~restored`` back from
       the thread until its next create.
     - ``make model`` (row ``c`` first without the final hold-back leaks);
       reference model self-test (``--wrong-walk-order`` leaks); the bench's
       flushes in ``+test=refusal`` and ``random`` and its pool sweep, which
       grants all 256 tags to each thread
   * - SR-02
     - Credits cannot sustain four writes a cycle if the core cannot stall a
       result whose bank has no credit.
     - integration
     - None in the block. Its drain is deterministic, one commit a bank a
       cycle in buffer order, so the core reserves buffer space at issue for
       the result's arrival cycle. The rule is in the interface document
       ("Reserving write-buffer space at issue"), with a worked example.
     - ``+test=workload``: its core fixes each result's bank and arrival
       cycle at issue, books the slot by the rule and never holds a result.
       The bench asserts a credit at every writeback and the predicted credit
       return each cycle. Write rate 4.0 over the workload window; a directed
       phase fills a bank with six results in one cycle and a seventh in the
       next.
   * - SR-03
     - An asynchronous reset assertion reached synchronous logic at any point
       of the clock period.
     - function
     - Both edges pass through the two-flop synchronizer. Its latency is
       counted in the minimum lengths.
     - ``+test=reset_core``, ``reset_axi``, ``reset_both`` at the minimum
       length from a random start state; sign-off's crossing check (reset
       scheme on both pins)
   * - SR-04
     - Writebacks sent around the reset release were lost with their credits.
     - function
     - The core starts with no credit, and the block returns ``WB_DEPTH``\ +1 a
       bank, one a cycle, only after release.
     - ``+test=reset_core`` (credits restart from zero in the bench's core
       model); reference model self-test
   * - SR-05
     - The top's IR analysis had no load for the lanes, so its 0.8% said
       nothing about the straps that feed them.
     - sign-off
     - Each hardened lane's power from its own run is drawn at its supply pins
       in the top's analysis, and the M7 straps are sized for 0.8% with that
       load.
     - The top's sign-off takes each lane's power from the lane's own run.
       On the 46% outline, M7 pairs over the lanes every 10.8, 8.1 and
       5.4 um gave 1.26%, 1.00% and 0.68% on the top's rails, so they stay at
       5.4 um (``runs/closure.rst``).
   * - SR-06
     - Under ECO 1, ties between ports at count 2 in port order starve ports 6
       and 7 when eight ports read one bank.
     - function
     - Settled in the specification: saturating count, higher count first,
       ports at count 2 in port order and reverse order on alternate cycles.
       At most 5 losses in a row. Built as ``eco/eco1``.
     - reference model self-test and ``--eco1-bound`` search (run, and both
       fail with ``--eco1-port-order``); ``+test=eco1`` on the patched RTL
       (eight ports on one bank, bounds of 5 and 3 asserted), which fails on
       the frozen RTL (``make bench-eco-fails``: port 6 loses 4 times in a
       row); ECO 1's whole sign-off run at 757543b: "SIGNOFF PASS
       prf_top_eco1: 30 passed" (``runs/eco.rst``, E5); release run of
       release 1.0 at 603e4c3: "SIGNOFF PASS prf_top_eco1: 31 passed; not
       applicable: antenna, rebuilt, faults" (``runs/release-1.0.rst``)

Power gates of release 1.1
--------------------------

The clock gates added for release 1.1 change which enables clock which
registers, so each change was read again by a reviewer who had no part in
it, with the statement of work, the plan, the specification and the RTL.
PR-01 to PR-05 come from the reading of the lane's gates (commit b9c07a2),
PR-06 to PR-09 from that of the top's gates (the register gates merged at
284fecf). Neither reading found a functional fault. For the top, release
1.0's top ran beside the gated one on the same random legal traffic (361
seeds of 30,000 cycles, resets of each domain alone, AXI writes, flushes),
with every output and every gated group compared in every cycle and no
mismatch; the comparison flagged a mismatch within 35 cycles when the
release term was taken out of the allocation vectors' enable.
That reading found no functional fault: a monitor beside the bench compared
every gated register with an ungated copy whenever something read it, over
the twelve bench runs in Verilator and two in the simulator, with no
mismatch. Two wrong gate timings tried on purpose (the bypass gate a cycle
early, the second data gate a cycle late) failed both the monitor and the
bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PR-01
     - The interface said that ``ctl_wr_en`` and ``ctl_ld_en`` are 0 while
       the lane is in reset. A drain that the top schedules in the first
       cycle of its reset reaches the lane in the lane's first reset cycle
       (``+test=reset_core``, bank 3, entry 5).
     - none
     - The rule now says that those two can be 1 in the first cycles of the
       lane's reset, and why that is harmless: the written-since-reset bit of
       the row is cleared, and the cleared plan no longer names the entry.
     - ``doc/interface.rst``, lane partition ports; the reviewer's monitor in
       the reset runs (not kept in the repository)
   * - PR-02
     - The lane floorplan's pin table still gave 220 south pins and 208
       ``ctl_`` pins; the new ``ctl_wb_valid[5:0]`` makes 226 and 214.
     - none
     - Table updated.
     - The lane's LEF
   * - PR-03
     - ``ctl_wb_valid`` leaves the top through a gate (``port_valid`` and not
       ``rst``) and the schedule's buffers, and reaches lane 3 at 627 ps
       after the mean clock arrival, against the lane's late-control budget
       of 400 ps. Register-driven controls already reach 555 ps at lane 3
       (``ctl_wr_en[3]``), so the budget was optimistic before this change.
     - margin
     - Not changed in this release. The lane's own run times these inputs
       against 400 ps and so overstates their slack; flat timing, which
       the top is judged by, gives +213 ps to the gates of
       ``ctl_wb_valid``. Listed in the README's known weaknesses.
     - ``make own-flat``
   * - PR-04
     - Only the lane had been signed off again; the top and both ECO
       revisions run on a base whose lanes have new pins and nets.
     - sign-off
     - The top and both ECO revisions are rebuilt and run again on the new
       base (``runs/power.rst``).
     - ``make signoff``
   * - PR-05
     - The interface named the ``n+3`` and ``m+1`` groups as used straight
       from the pins, but not ``ctl_wb_valid``.
     - none
     - Sentence added.
     - ``doc/interface.rst``
   * - PR-06
     - The specification said a new writeback loads the lowest free entry.
       The write control loads the entry after the last one loaded, in ring
       order: after entries 0 and 1 have drained, the next load takes entry 2
       while all six are free.
     - none
     - The specification now describes the ring from head to tail. The
       behaviour is release 1.0's.
     - ``doc/spec.rst``, write pipeline; the reviewer's directed bench (not
       kept in the repository)
   * - PR-07
     - The specification said the top's gates add nothing to the allocation
       loop. They add no logic, but the deeper clock tree cost the loop 25 ps
       (+26.2 ps in the flow on the first routed gated top, +51.4 ps at
       release 1.0).
     - margin
     - Wording corrected, with the measured figure.
     - ``runs/top-clock-gating.rst``
   * - PR-08
     - ECO 2 enters the loop, and on release 1.0 it took the loop's worst
       path from +55.0 ps to -8.3 ps before repair. On the gated base the
       same patch was projected near -25 ps before repair and about +3 ps
       after.
     - sign-off
     - ECO 2 was laid out on the gated base: +11.6 ps on the loop in the
       flow after repair, and sign-off's slack check on that layout read
       +9.0 ps setup at SS over the whole revision (``runs/power.rst``).
     - ECO 2's layout and ``signoff run --only slack``; the whole run with
       ``--record`` still to come
   * - PR-09
     - The gate table left reset and a write of ``INTERVAL`` out of the
       stall counts' enable, and reset out of the move rooms'.
     - none
     - Table rows completed from the RTL.
     - ``doc/spec.rst``, clocking
