Navigatrix-PRF design review
============================

The plan was read by engineers who had no part in it, with only the
statement of work and the plan in hand. They worked concrete cases through it
and recomputed its budgets. DR-01 to DR-12 are their findings. SR-01 to SR-06
came from a second reading of the fixed plan. Bench runs are named by their
``+test=`` argument. "Planned" marks a check that has not run yet, and the
reference model's self-test is the only one that has.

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
     - reference model self-test (run); ``+test=refusal`` and ``make model``
       (planned)
   * - DR-02
     - A create had no place in the rename group. Behind a refused slot its
       row misses an older register, and taken after all grants it holds a
       younger one.
     - function
     - The create names the slot that it follows. Its row holds the grants of
       the earlier slots only.
     - reference model self-test (run); ``+test=refusal``, ``make model`` with
       a create in every slot (planned)
   * - DR-03
     - With refusal in order across threads, a capped and miss-stalled thread
       0 ahead of thread 1 in a group refuses thread 1 for the whole miss.
     - function
     - Refusal is per thread. A refused slot takes no bank and does not hold
       up the other thread.
     - reference model self-test (run); ``+test=caps`` (planned)
   * - DR-04
     - The cap compare used only the registered occupancy. Thread 0 at 127 of
       128 sent four requests and ended at 131, and a cap lowered below the
       occupancy was never enforced.
     - function
     - Grant only while occupancy plus earlier grants of the thread in the
       cycle is below the cap.
     - reference model invariant (run); ``+test=caps`` with the bench's
       occupancy assertion (planned)
   * - DR-05
     - A writeback with ``m = n+1`` commits at the read's address edge and
       writes the parity flops there. The check compared old data with new
       parity and flagged a good operand.
     - function
     - Parity is registered at the address edge and checked only when the
       merge takes the memory word.
     - reference model self-test (run); ``+test=parity`` with reads at
       ``m = n+1`` and drains at the read edge (planned)
   * - DR-06
     - A read of a register never written checked arbitrary data against reset
       parity, raising ``opd_perr`` and leaving it unknown in a four-state run.
     - function
     - A 256-bit written-since-reset vector in the top enables the check.
     - reference model self-test (run); ``+test=parity``, four-state
       simulation after reset (planned)
   * - DR-07
     - With ``rst_n`` alone low the AXI slave took a write and answered OKAY
       while the register file dropped it. In the first cycle after release a
       read tag was lost and reported as taken.
     - function
     - Each interface refuses while its logic is in reset. Port input
       registers are not reset.
     - ``+test=reset_core``, ``reset_axi``, ``reset_both``, ``axi``
       (planned)
   * - DR-08
     - A registered per-bus ready could not sustain four writes a cycle (2 to
       3.5 at depths 4 to 6), and a write held back after its consumer was
       woken returned stale data.
     - function, throughput
     - Per-bank credits, ``WB_DEPTH``\ +1 each, one returned a bank a cycle.
       The visibility rule counts from the port register.
     - reference model self-test (run: rate 4.00, no overflow, and
       ``--extra-credit`` overflows); ``+test=workload``, ``random``,
       ``make model`` (planned)
   * - DR-09
     - The north ports met lane pins directly with no room for about 3,650
       port buffers, and the top crosses a lane only on M7.
     - sign-off
     - Lanes 5 um below the north edge, top about 725 x 126 um, buffers in
       that strip in line with the lane pins.
     - CI floorplan check, top sign-off electrical (planned)
   * - DR-10
     - The kit's macro views carry clock energy of their own, so IR and power
       would run at about four times the specified macro power.
     - margin
     - The flow makes run-time views without internal power.
     - lane and top power and IR sign-off runs (planned)
   * - DR-11
     - Goals at 99% of the rates let a design that loses one allocation cycle
       in a hundred pass, and the periods were rounded below 900 and 450 MHz.
     - margin
     - Goals at 8.0, 4.0 and 4.0, periods 1.111111 and 2.222222 ns.
     - ``+test=workload`` figures (planned)
   * - DR-12
     - The cell ceilings are twice the estimates, so the size check no longer
       bounds the outline.
     - none
     - Not changed. Synthesis settings alone move the count by half. The
       outline is bounded by a die-area goal locked at RTL freeze.
     - die-area goal from RTL freeze (planned)
   * - SR-01
     - A second flush to an older checkpoint leaks a register that the first
       flush freed through a younger row and the new path was granted again,
       since every older row has it set.
     - function
     - The walk reads row ``c`` last and holds ``row_c & ~restored`` back from
       the thread until its next create.
     - reference model self-test (run, and ``--wrong-walk-order`` reports the
       leak); ``+test=random``, ``make model`` (planned)
   * - SR-02
     - Credits cannot sustain four writes a cycle if the core cannot stall a
       result whose bank has no credit.
     - integration
     - None in the block. Its drain is deterministic, one commit a bank a
       cycle in buffer order, so the core can reserve buffer space at issue
       for the result's arrival cycle. The reservation is an open item to
       agree with the core.
     - ``+test=workload``, which holds results until a credit returns
       (planned)
   * - SR-03
     - An asynchronous reset assertion reached synchronous logic at any point
       of the clock period.
     - function
     - Both edges pass through the two-flop synchronizer. Its latency is
       counted in the minimum lengths.
     - ``+test=reset_core``, ``reset_axi``, ``reset_both`` at the minimum
       length from a random start state; clock-domain check in sign-off
       (planned)
   * - SR-04
     - Writebacks sent around the reset release were lost with their credits.
     - function
     - The core starts with no credit, and the block returns ``WB_DEPTH``\ +1 a
       bank, one a cycle, only after release.
     - reference model self-test (run); ``+test=reset_core`` (planned)
   * - SR-05
     - The top's IR analysis had no load for the lanes, so its 0.8% said
       nothing about the straps that feed them.
     - sign-off
     - Each hardened lane's power from its own run is drawn at its supply pins
       in the top's analysis, and the M7 straps are sized for 0.8% with that
       load.
     - top IR sign-off run (planned)
   * - SR-06
     - Under ECO 1, ties between ports at count 2 in port order starve ports 6
       and 7 when eight ports read one bank.
     - function
     - Settled in the specification: saturating count, higher count first,
       ports at count 2 in port order and reverse order on alternate cycles.
       At most 5 losses in a row. The ECO is not built yet.
     - reference model self-test and ``--eco1-bound`` search (run, and both
       fail with ``--eco1-port-order``); ECO 1 bench and sign-off runs
       (planned)
