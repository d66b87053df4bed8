Navigatrix-PRF specification
============================

Navigatrix-PRF is the vector physical register file of one core. It holds 256
registers of 256 bits shared by two threads, hands out register tags to
rename, reads eight operands and takes six writebacks a cycle, and returns each
register to the pool at retire. It is built in ASAP7 for a 900 MHz core clock
as a top level with four identical hardened lane partitions in a row along its
north edge. Lane ``L`` holds bits ``64L`` to ``64L+63`` of every register, so a
lane is a complete 64-bit register file with its own crossbar, and the top
holds everything that decides which register is read, written or allocated.

What the core sees at the ports is fixed in *Navigatrix-PRF interface*. This
document explains how the block meets it, and why the sizes, budgets and
margins are what they are.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - Lane partition
     - ``prf_lane``
     - ``u_lane0`` to ``u_lane3``, hardened once
     - 25,000
     - 8 ``fakeregfile_64x64``
   * - Top
     - ``prf_top``
     - one
     - 16,000 of its own
     - 2 ``fakeram7_64x256``

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Modules
     - Contents
   * - top
     - free pool
     - ``prf_alloc``, ``prf_free_pool``
     - allocation and held-back vectors, find-first, grants, releases, occupancy
   * - top
     - checkpoint control
     - ``prf_ckpt_ctrl``, ``prf_ckpt_ram``
     - one ``fakeram7_64x256`` a thread (``u_ckpt_ram0``, ``u_ckpt_ram1``),
       checkpoint writes, flush walk
   * - top
     - cap logic
     - ``prf_cap_logic``
     - caps, interval counter, miss-stall counters and snapshots, registers
       at word offsets 0x0 to 0xF
   * - top
     - read arbitration
     - ``prf_read_arb``
     - issue port registers, bank decode, port priority, replay, read controls
       to the lanes
   * - top
     - write control
     - ``prf_write_ctrl``, ``prf_forward``
     - write-buffer tags and order (the plan), write schedule, credits,
       forwarding compare, written-since-reset vector
   * - top
     - AXI4-Lite
     - ``prf_axi_slave``, ``prf_regfile``
     - slave on ``axi_clk``, register file on ``clk``
   * - top
     - load return
     - ``prf_load_return``
     - two register stages on the 288-bit bus
   * - lane
     - bank (4)
     - ``prf_bank``, ``prf_regfile_ram``
     - two macros written together, 64 x 2 parity flops, write mux
   * - lane
     - writeback pipe
     - ``prf_wb_pipe``
     - port register, second data register, bypass register
   * - lane
     - write buffer (4)
     - ``prf_write_buffer``
     - ``WB_DEPTH`` entries of 64 bits, clock-gated per entry
   * - lane
     - crossbar
     - ``prf_crossbar``
     - merge a bank port, 14 x 64-bit inputs to 8 outputs, parity check,
       operand register

SRAMs, clock gates and synchronizers sit behind the wrappers ``prf_clock_gate``,
``prf_sync`` and ``prf_reset_sync`` and the macro instances. Every register is
reset synchronously inside its own domain, because ASAP7 has no scan flop with
an asynchronous reset.

Read pipeline
-------------

Cycle ``n`` is the port cycle of a read tag. A bank is two macros written
together, one per read port, so each bank serves two reads a cycle and the
block serves eight when the tags are spread over the banks.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Top
     - Lane
   * - ``n``
     - Bank decode at the west edge. The two lowest-numbered valid ports of
       each bank win. Replay flags, ``ctl_rd_en`` and ``ctl_rd_addr`` (bank
       port ``q = 2b+k``, ``k`` = 0 for the first winner) are registered.
     -
   * - ``n+1``
     - Read tags travel to the centre and are registered there.
     - Spine arrives. Lane input register.
   * - ``n+2``
     - Forwarding compare at the centre, registered into ``ctl_opd_valid``,
       ``ctl_opd_src``, ``ctl_merge_sel`` and ``ctl_par_en``.
     - Row address sampled by the macro. The row's two parity bits are
       registered at the same edge.
   * - ``n+3``
     -
     - Macro data (0.218 ns clock to data, typical view), merge with a buffer
       entry, 14-input crossbar, parity check, operand register.
   * - ``n+4``
     -
     - Operands and flags at the lane outputs, which are the top's outputs.

The forwarding compare for a won read of tag ``T`` (bank ``b``, row ``r``)
picks the first of these that applies:

.. list-table::
   :header-rows: 1

   * - Case
     - Source
     - ``merge_sel``
     - ``par_en``
   * - A writeback of ``T`` with ``m = n+1`` (the top keeps a one-cycle-old
       copy of ``wb_valid`` and ``wb_tag``)
     - bypass slot ``8+j``
     - any
     - 0
   * - An entry ``e`` of bank ``b`` holds row ``r`` and is valid in the lane in
       ``n+2`` (loaded by the end of ``n+1`` and not drained by then)
     - bank port ``q``
     - ``e+1``
     - 0
   * - Otherwise
     - bank port ``q``
     - 0 (memory)
     - ``written_since_reset[T]``

The top keeps its plan of the write buffers one cycle ahead of the lanes, so
the compare uses a registered copy of the plan's valid bits to see which
entries the lane holds in ``n+2``. The rows need no copy. The plan loads an
entry's row only while the entry is free (see *Credits*), so in the next
cycle the registered valid bit is still 0, and while it is 1 the plan's row
is the one the lane holds.

Write pipeline
--------------

Cycle ``m`` is the port cycle of a writeback. The tags come in at the north
centre and the data over each lane.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Top
     - Lane
   * - ``m``
     - Schedule computed from the plan and the new tags and registered. The
       written-since-reset bits are set and the credit of the scheduled commit
       is registered.
     - Data in the port register.
   * - ``m+1``
     - Schedule at the lanes (``ctl_wr_*``, ``ctl_ld_*``).
     - Data in the second data register of each bus that holds a
       writeback. Each bank writes its source into both macros and the two
       parity flops of the row. Other writebacks load their buffer entries.
       The bypass register takes the buses that held a writeback in ``m``.
   * - ``m+2``
     -
     - Bypass register feeds the crossbar.

For each bank the schedule commits the oldest buffer entry, or when the plan
holds none for the bank, the lowest-numbered new writeback to it. Every other
new writeback to the bank loads the entry after the last one loaded, in ring
order, and in bus order within the cycle. The buffer is a ring from its
oldest entry (the head, which drains) to the next to load (the tail), so the
entry that drains in a schedule is never the one loaded in it, and a lane
entry is never loaded at the edge that drains it.

Visibility rule
~~~~~~~~~~~~~~~

A read returns the most recent writeback with ``m <= n+1``. Each case finds
the data in exactly one place:

.. list-table::
   :header-rows: 1

   * - Writeback
     - Commit (direct)
     - Read takes it from
   * - ``m <= n``, committed by the end of ``n+1``
     - end of ``m+1``
     - memory, sampled at the end of ``n+2``
   * - ``m <= n``, still buffered at the end of ``n+1``
     - later
     - buffer entry, valid in ``n+2``
   * - ``m = n+1``
     - end of ``n+2``
     - bypass register, loaded at the end of ``n+2``
   * - ``m >= n+2``
     -
     - not seen

The rule holds because the three places cover every edge without a gap. A
commit at the end of ``n+1`` is in the macro before the address edge, and the
macro model returns the old word only for a write at the address edge itself.
A buffered write whose entry drains at the end of ``n+2`` is selected by the
compare, and because that entry is not reloaded at the draining edge it still
holds the data in ``n+3``. A direct commit at the end of ``n+2`` is exactly
the ``m = n+1`` case, which the bypass register covers. The parity bits are
read at the address edge, so they always belong to the word that the macro
returns, and the check runs only when the merge takes the memory word.

Credits
~~~~~~~

Each bank has a counter of credits owed to the core, loaded with
``WB_DEPTH``\ +1 by the ``clk`` reset. In every cycle in which the counter is
above 0, the block pulses ``wb_credit[b]`` from a register and decrements it,
and each commit scheduled to the bank adds one. A credit visible in cycle
``x+1`` admits a writeback whose port cycle is ``x+2`` or later.

``WB_DEPTH``\ +1 credits never overflow a buffer. Count the ``WB_DEPTH``\ +1
tokens of a bank: each is a credit held by the core, a credit on its way
(counter or output register), or a writeback that the plan holds and has not
yet scheduled. Suppose the plan holds ``B > 0`` entries in schedule ``m``.
Then bank ``b`` scheduled a commit in ``m-1`` (a drain, or a direct commit
beside the loads), whose credit was registered at the end of ``m-1`` and can
be spent at ``m+1`` at the earliest. So at most ``WB_DEPTH - B`` credits can
be spent in ``m``, and that is exactly the number of free entries, since the
draining entry is not free. With ``B = 0`` one new writeback commits directly
and at most ``WB_DEPTH`` load. Both halves of the argument depend on the
one-cycle gap between the registered credit and its use, and on the
no-reload rule. A credit returned from the schedule logic directly, or one
extra credit after reset, overflows a buffer after a burst to one bank (the
reference model's ``--extra-credit`` run shows it).

The loop from a send to the next send on the same credit is three cycles, so
with writebacks spread over the banks any depth from 2 sustains one write a
bank a cycle. The depth only sets the burst that one bank absorbs. The block
drains deterministically, one commit a bank a cycle in buffer order, so a
core that cannot stall its results can reserve buffer space at issue for the
cycle in which the result arrives. That reservation is agreed with the core
at integration, and the testbench holds results until a credit returns.

Allocation
----------

The rules are in *Navigatrix-PRF interface*, section Allocation. The free
pool implements them as one loop in the port cycle ``k`` of the requests:

1. ``free[t] = ~alloc[0] & ~alloc[1] & ~held[t]``, split into four banks of
   64 (bank ``b`` holds bits ``b``, ``b+4``, ``b+8``, ...). Each bank has an
   any-free flag and a find-first per thread, all in parallel.
2. The cap compare for slot ``i`` of thread ``t`` is
   ``occ[t] + (earlier grants of t in k) < cap[t]``. A refusal of ``t`` drops
   every later slot of ``t``, so the count of earlier grants does not depend
   on the bank choice, and the compare runs beside the find-first.
3. A chain over slots 0 to 3 picks the bank from the rotation pointer, which
   is 0 in the first cycle after reset and rises every cycle.
4. Grant register, allocation vector and occupancy counters load at the end
   of ``k``. Grants are visible in ``k+1``.

Refusals are per thread and sticky. After a refusal the block drops every
later request and create of that thread until the refused request comes back
with ``ren_req_retry``, which keeps the checkpoint rows in program order when
rename has already sent younger groups (*Navigatrix-PRF design review*, DR-01
to DR-03). A create names the slot that it follows, and its row holds the
grants of the earlier slots only.

Hold-back
~~~~~~~~~

A checkpoint row alone cannot tell a register freed at retire and granted
again on the wrong path from one still held by an older instruction. The
block therefore holds a released register back from its own thread, not from
the other one. The ``held[t]`` bits are:

* set by a release of ``t`` while ``t`` has a live checkpoint, except in the
  cycle of an accepted create of ``t``, whose row already has them clear,
* cleared entirely by an accepted create of ``t``, or when ``t``'s live count
  drops to 0,
* or-ed with ``row_c & ~restored`` at the end of a flush to ``c``.

Checkpoints
~~~~~~~~~~~

The checkpoint row is ``alloc[t]`` at the start of ``k``, less the releases of
``k``, plus the grants to slots below the create's slot. It is registered at
the end of ``k`` and written into the thread's macro in ``k+1``, which keeps
the SRAM write out of the allocation loop. Each thread keeps its oldest and
youngest live ids and a live count of 0 to 64.

Flush walk
~~~~~~~~~~

A flush of thread ``t`` to ``c`` raises ``ren_busy[t]`` from ``k+1``. The walk
reads rows ``c+1`` to the youngest and then row ``c``, one a cycle. It
registers each row as it leaves the macro and ANDs it into ``alloc[t]`` in the
next cycle. Releases during the walk clear bits as usual. After row ``c``,
``held[t] |= row_c & ~restored``, ``c`` becomes the youngest, and a pipelined
popcount recounts ``occ[t]``. ``ren_busy[t]`` stays high until the count is
exact, at most ``W+6`` cycles for ``W`` rows. A create in the cycle before the
flush is written in ``k`` and read from ``k+1`` on, so the walk sees it.

Row ``c`` is read last because the hold-back needs the final restored vector.
Taken any earlier, it misses every tag that a younger row clears later, and
such a tag leaks. For example, take a tag ``x`` allocated before checkpoint
``a``, so set in rows ``a`` to ``c``, released after ``c`` (clear in row
``c+1``), and then granted again on the wrong path. The flush to ``c`` frees
``x`` through row ``c+1``. Unless ``x`` is held back, it can be granted to
``t`` again before the next create, and a later flush to ``a`` keeps it,
because every row from ``a`` to ``c`` has it set. With row ``c`` last, the row
is still in the walk's row register when the vector is final, so no second
256-bit copy is kept. The reference model's self-test runs this case, and with
``--wrong-walk-order`` (row ``c`` first, hold-back taken right after it) it
reports the leaked tag.

Cap logic
---------

``cap[0]`` and ``cap[1]`` start at 128. An interval counter counts ``clk``
cycles up to ``INTERVAL`` and restarts when ``INTERVAL`` is written. Each
thread's miss-stall counter counts the cycles with ``ren_miss_stall`` high.
At the interval end the counts are copied to ``STALL0`` and ``STALL1`` and
cleared, and if exactly one thread reached ``STALL_THRESH``,
``min(CAP_STEP, cap[s] - CAP_MIN, CAP_MAX - cap[o])`` registers move from the
stalled thread's cap to the other's. A move that would be 0 or less is not
made. The move takes two register stages, because the room compares, the
minimum and the cap adders in one cycle came to about 1 ns at the slow
corner. The rooms are registered at the end of the interval's last cycle,
the new caps at the end of the next, and the move lands at the end of the
cycle after that. With ``INTERVAL`` 1 or 2 the moves overlap, so the rooms
are taken from the caps after the landing in that cycle, plus or minus the
armed move's amount, and the new caps start from the caps after the landing
in their own cycle. The armed amount's minimum (three compares side by
side) and one adder then stand ahead of the room compares, a path that
placed at +66.6 ps with ideal clocks (``runs/cap-moves.rst``). A cap written over AXI4-Lite in either of the first two
cycles cancels the move. A cap written in the landing cycle keeps the
written value, and the other cap still takes its part of the move. The caps
feed the allocation loop from registers, so a new cap applies from the next
cycle.

The register map is in *Navigatrix-PRF interface*, section AXI4-Lite slave.
The register file on ``clk`` performs every address, so the rules for
accesses cut by a ``clk`` reset cover them all. Word offsets 0x0 to 0xF reach
the cap logic in the allocation unit, ``STATUS`` and ``CONFIG`` are held in
the register file itself, and every other address reads 0.

Parity
------

Each lane keeps two parity bits a register and bank row (bit 0 over data bits
0 to 31, bit 1 over 32 to 63) in flops, written with every commit. A read
registers the row's bits at its address edge and checks them in ``n+3`` only
when ``ctl_par_en`` is high, that is, when the merge takes the memory word and
the register was written since reset. The top keeps the 256-bit
written-since-reset vector, because a register never written holds arbitrary
data. A valid slice with a mismatch raises its ``opd_perr`` flag, and the OR
over the lane (``sts_perr``) sets the sticky ``STATUS.PERR``.

The testbench's macro model stores a word with bit 0 inverted while its
injection control is armed and the write row matches, which gives a mismatch
in every lane.

Reset
-----

``rst_n`` and ``axi_rst_n`` pass through ``prf_reset_sync`` in their own
domains, giving ``rst_notice`` on ``clk`` and ``axi_rst`` on ``axi_clk``.
Both edges are synchronized, so no asynchronous edge reaches synchronous
logic. The ``clk`` logic takes ``rst``, which is ``rst_notice`` two register
stages later, while the AXI4-Lite slave watches both. The slave samples on
every other ``clk`` edge, so without those two stages it could offer ready on
the edge before the register file entered reset and take the access in
reset. The ``clk`` logic therefore enters and leaves reset five ``clk`` edges
after the pin moves, and the AXI domain three ``axi_clk`` edges after. The
lanes take ``rst_n = ~rst`` from a register in the top, one cycle
later than the top.

.. list-table::
   :header-rows: 1

   * - Reset
     - Behaviour
   * - ``rst_n`` alone
     - The ``clk`` domain clears its pipelines, allocation state, checkpoints,
       caps and registers. ``ren_busy`` is 3, no grant, refusal or create
       response is given, every valid read tag is replayed, no operand is
       valid and ``wb_credit`` is 0. The AXI slave holds its ready signals low
       and answers SLVERR to an access that it had accepted and the register
       file had not performed. After release the credit counters restart at
       ``WB_DEPTH``\ +1 a bank and ``ren_busy`` falls.
   * - ``axi_rst_n`` alone
     - The slave clears its channels and holds ready and valid low. The
       ``clk`` side clears its half of the handshake when it sees ``axi_rst``.
       A write already accepted may or may not take effect, and its response
       is lost. Registers on ``clk`` and all core interfaces carry on.
   * - both
     - Each domain behaves as when reset alone. The slave holds ready low
       until both have left reset, so the order of the releases does not
       matter.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``axi_clk``
cycles (also 16 ``clk`` cycles) for ``axi_rst_n``. Entry and release are
delayed alike (five ``clk`` edges, three ``axi_clk`` edges), so a domain is in
reset for at least its pin length less one cycle. Within that time:

* every pipeline stage is cleared in one cycle by its synchronous reset, the
  lanes one cycle after the top,
* the slave sees ``rst_notice`` or ``rst`` through ``clk`` registers read on
  ``axi_clk``, holds ready low from before the register file enters reset,
  and closes the access in flight with SLVERR,
* the ``clk`` side sees ``axi_rst`` within one ``axi_clk`` cycle and clears
  its acknowledge level, so both halves of the toggle handshake restart
  together,
* the credit counters are reloaded and the core clears its own counts.

That needs about five cycles of the domain in reset, so 16 and 8 leave a
factor of two or more. Because the core clears its credits while ``rst_n`` is
low and the block returns ``WB_DEPTH``\ +1 a bank, one a cycle, only after
``rst`` falls, no writeback can be sent around the release and lost with its
credit. Port input registers are not reset, so a request in the first cycle
after a release is seen.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.111111 ns
     - core clock, enters at the south centre
   * - ``axi_clk``
     - 2.222222 ns
     - input, rising edges coincide with every other ``clk`` rising edge
   * - both, ``shift`` mode
     - 10 ns
     - ``scan_en`` high

The two clocks are synchronous, so the crossing between the slave and the
register file is a toggle handshake on timed paths both ways with no
synchronizer, and the constraints time it as an ordinary 2:1 relation. In
``func`` mode ``scan_en`` is held at 0 by case analysis. Every register group
with an enable of 8 bits or more gets a ``prf_clock_gate``, whose test enable
is ``scan_en``, so in shift mode every gate is open.

The top also gates groups that are loaded in every cycle in the RTL's terms
but change only in some, to save clock power on the sustained workload. Each
enable covers every cycle in which its group can change and comes from
registers. None is taken from the allocation loop's grants, so the gates add
no logic to the loop. They do deepen the clock tree, and the loop's launch
and capture registers then sit on branches further apart: on the first
routed top with the gates the loop had +26.2 ps of slack in the flow, where
release 1.0 had +51.4 ps (``runs/top-clock-gating.rst``).

.. list-table::
   :header-rows: 1

   * - Group
     - Gates x bits
     - Enable
   * - held-back vectors
     - 2 x 256
     - reset, a live checkpoint, a create of the thread in its port register,
       or the last row of its walk
   * - allocation vectors
     - 32 x 16, a thread's 16 rows of a bank
     - reset, a walk of the thread, a release into the rows, or a row of
       them in last cycle's bank register for the thread
   * - written-since-reset flags
     - 16 x 16, 16 rows of a bank
     - reset, or a commit to one of the rows whose flag is clear
   * - plan rows
     - 24 x 6
     - the entry loads
   * - interval and stall counts
     - 1 x 16, 2 x 16
     - reset, a write of ``INTERVAL``, and ``INTERVAL`` not 0; a stall count
       only at reset, a write of ``INTERVAL``, the interval's end or when its
       thread stalls
   * - move rooms, step and new caps
     - 28 (with ``STALL0`` and ``STALL1``), 1 x 18
     - reset or the interval's end; ``move_armed``
   * - checkpoint ids and live count
     - 2 x 19
     - reset, a create or free of the thread in its port register, or the
       last row of its walk
   * - walk target and row address
     - 2 x 12
     - the flush starts, or rows are being read
   * - create id, recount releases
     - 1 x 6, 1 x 6
     - a create in its port register; a recount load

The top's tree feeds each lane's clock pin early by that lane's own insertion
delay, which its timing view carries. Lane and top registers then see the
same mean arrival, and the port budgets below, all counted from that mean
arrival, add across the boundary.

Scan
----

Each level has its own chains, each on one clock, balanced to at most about
1,500 flops, so no chain crosses a partition boundary.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops (estimate)
     - Chains
     - Top scan ports
   * - lane
     - about 3,400
     - 4 on ``clk``, about 850 flops each
     - ``4+4L`` to ``7+4L``, passed through to lane ``L``
   * - top
     - about 3,600 on ``clk``, about 150 on ``axi_clk``
     - 3 on ``clk``, 1 on ``axi_clk``
     - 0 to 2 (``clk``), 3 (``axi_clk``)

The lane's flops are the writeback port, second data and bypass registers
(3 x 384), the buffers (4 x 4 x 64), the parity flops (4 x 128), the operand
register (512 and 16 flags) and about 210 control input flops. The top's are
mainly the allocation, held-back and written vectors (1,280), the load-return
stages (576), the checkpoint row register (256) and the port and pipeline
registers.

Floorplan
---------

Lane
~~~~

The eight macros are 8.36 x 28 um, 1,873 um² in all. Before the first
synthesis we sized the cells at 3,830 um² (3,400 scan flops and 21,600 gates).
The lane as first routed on that estimate measured 4,146 um² of cells at its
final stage (run L7), since taps, the clock tree, repair and hold buffers add
about 7,000 cells to the 21,454 that synthesis gives. The outline is therefore
set from the measured area. Cells and macros make 6,019 um², which at 46%
needs a core of 13,084 um². A 2:1 core of that area is 80.9 um high, which we
round to 300 rows (81.0 um), and 161.5 um wide. With the 1.08 um margin and
the die width on the 0.432 um grid that the sites and the M5 pin tracks share,
the die is 163.728 x 83.16 um (13,616 um²). The floorplan script computes
these sizes from the measured cell area, the macros' views and the target, so
the outline follows the figure when it is measured again. On this outline the
lane's final stage holds 4,089 um² of cells, 46.2% (run L8).

The macros sit along the south edge as four facing pairs. Each pair's pin
edges look into a shared channel of 8 um, so a bank's write bus serves both
macros, and the pair centres are 40.4 um apart (a quarter of the core width). The crossbar, operand registers
and writeback registers form a band along the north edge under the ``opd_``
and ``wb_`` pins, and the buffers and parity flops lie between. The lane
routes on M1 to M6 and brings its supplies out on M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Contents
   * - north
     - 912
     - ``wb_data`` (384), ``opd_data`` (512), ``opd_valid``, ``opd_perr``,
       on M5 at about 0.17 um a pin
   * - south
     - 226
     - ``ctl_`` (214) read controls west and write controls east,
       ``sts_perr``, ``clk``, ``rst_n``, scan at the centre
   * - east, west
     - 0
     -

Top
~~~

The top is 752.1 x 125.3 um (94,225 um²). Its width is the row of lanes,
four lanes of 163.7 um at a pitch of 173.76 um (channels of 10.03 um, the
least channel of 10 um rounded up to whole M5 tracks), plus 62 um at the west
end for the checkpoint macros (33.25 x 46.8 um each, stacked, pins facing
east) and the 26.6 um column of free pool and arbitration beside them, and
4.8 um at the east end for the AXI4-Lite pins' buffers. Its height follows
from the 6:1 aspect in whole rows. That leaves the 5 um north strip, the
83.2 um lanes and a south strip of 37.1 um, which holds the spine, the write
control at the centre and the AXI logic at the east, and lets the west column
stack the two checkpoint macros with their halos. The top's cells fill only
about 14% of its own area, so the outline is set by the lanes, the pins and
the wires, not by the cells. The channels carry wires only and have no rows,
because a row shorter than the tap distance needs two end caps and a tap for
almost no logic.

The north strip holds the top's buffer for each north port, in line with the
lane pin that the port meets. Every top port needs a buffer, and the top can
cross a lane only on M7, so the buffers cannot sit inside the lane outline.
A lane's 912 buffers (``BUFx4``, 0.378 um wide) fill 345 um of row over its
163.7 um, so they take about 2.1 of the strip's 18 rows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Contents
   * - north
     - 3,994
     - over each lane its ``opd_`` (528) and ``wb_lL_data`` (384) pins, and
       at the centre ``wb_valid``, ``wb_tag``, ``wb_credit`` and ``ld_out``
       (346)
   * - west
     - 204
     - ``ren_`` (124), ``iss_`` (80)
   * - east
     - 108
     - AXI4-Lite (106), ``axi_clk``, ``axi_rst_n``
   * - south
     - 331
     - ``ld_in`` (288) and ``clk`` at the centre, ``rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``

The centre channel between lanes 1 and 2 carries about 350 vertical wires in
10 um (the load-return bus and the writeback tags down to write control). That
is tight on M3 and M5 beside the supply straps, so some north-centre pins go
on M7 over lanes 1 and 2. The load-return bus has its first stage near the
south pins and its second at the mouth of the centre channel, and it crosses
the spine on the vertical layers. The spine runs east along the south strip
to each lane's south edge. The top routes on M1 to M7 and crosses the lanes
on M7 only.

Power
~~~~~

The static IR-drop allowance of 2% is split 1.2% to the lane and 0.8% to the
top, since their drops add. At 0.7 V that is 8.4 mV and 5.6 mV. Analysis uses
1.5 mW for each ``fakeregfile_64x64`` (12 mW a lane) and 3 mW for each
``fakeram7_64x256`` (6 mW in the top), and cell power from the workload's
activity. The kit's views of both macros carry clock energy and leakage of their own
that would come on top of those figures, so the flow makes run-time copies of
the views without internal power and with zero leakage, and sign-off reads
those. Power and IR figures then rest on exactly the specified macro power. The top's M7 straps
feed the lanes' M6 pins. For the top's analysis, each hardened lane's power
from its own run is drawn at its supply pins, and the M7 straps are sized for
0.8% with that load.

Timing budgets
--------------

All figures are at the slow corner with a 1.111 ns period and 0.035 ns setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Allowance
   * - Allocation loop (free vector, find-first, cap compare, vector update)
     - one cycle, flop to flop
   * - Writeback tag port to schedule register and to credit register
     - 1.111 - 0.610 - 0.035 = 0.466 ns less derate, with the logic at the
       centre pins
   * - Arbitration register to the far lane's input register
     - one cycle for about 600 um of spine
   * - Macro clock to data (0.218 ns typical, derated 10%) through merge,
       crossbar and parity to the operand register
     - one cycle
   * - Operand register to ``opd_`` pin
     - 1.111 - 0.445 - 0.035 = 0.631 ns
   * - Load return, pin to first stage and second stage to pin
     - 1.111 - 0.390 - 0.035 = 0.686 ns each
   * - Scan shift
     - 10 ns

Placed timing with scan flops, clock gates, derates and uncertainty must come
within about 5% of the period before routing starts.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane's budgets follow from the top's. They are counted from the mean clock
arrival, like the top's.

.. list-table::
   :header-rows: 1

   * - Lane port
     - Budget
     - Derivation
   * - ``wb_data`` in
     - 0.660 ns
     - top's 0.610 ns plus about 50 ps for the port buffer in the north strip
   * - ``ctl_rd_*`` in
     - 0.650 ns
     - top's arbitration register at the west, up to about 600 um of spine
   * - other ``ctl_`` in
     - 0.400 ns
     - centre registers, under 400 um
   * - ``rst_n`` in
     - 0.500 ns
     - top's register at the centre, fanned out to four lanes
   * - ``opd_*`` out
     - 0.505 ns
     - top's 0.445 ns plus about 60 ps for the strip buffer and its wire
   * - ``sts_perr`` out
     - 0.600 ns
     - into the status register at the top's centre

A lane input budget leaves ``1.111 - budget - 0.035`` ns for the lane's own
path to its first register, so ``wb_data`` leaves 0.416 ns and ``ctl_rd_*``
0.426 ns. These budgets serve the lane's own runs only. The proof is flat
timing across the hierarchy with each level's parasitics, which the project's
script runs on the assembled top.

Late changes
------------

Both changes touch only the top, add at most 300 cells to existing clock-gate
leaves and scan chains, and run as scripts on the routed base database. The
units that they touch are placed with room beside them.

ECO 1: read arbitration loss bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each read port keeps two loss bits as a saturating count 0 to 2. A valid port
that wins clears its count, a valid port that loses adds one up to 2, and an
idle port keeps its count. In each bank the higher count is served first, and
ports of equal count 0 or 1 go in port order. Ports at count 2 go in port
order in one cycle and in reverse port order in the next, from a one-bit
toggle that flips every cycle and is 0 after reset.

The alternation is needed. With port order among the ports at count 2 as
well, eight ports on one bank starve ports 6 and 7, because ports 0 to 5
reach count 2 again every three cycles and always win the tie. With the
toggle, a read that is sent again every cycle loses at most 5 times in a row
and is served by its sixth attempt (ports 2 to 5; ports 0, 1, 6 and 7 at most
3 losses). These bounds come from a search over every reachable count state
and every pattern of valid ports (the reference model's ``--eco1-bound``, about a
minute), and the self-test checks them with eight ports on one bank. The same
search with port order at count 2 (``--eco1-port-order``) finds no bound for
ports 6 and 7.

The two ports that the new order serves first in a bank win, and they take
bank ports ``2b`` and ``2b+1`` in port order, as in the base. Both are read
in the same cycle, so which bank port a winner takes is not seen at the
block's pins. That keeps the base's bank-port selection and row multiplexers
as they are: the ECO only decides which ports still contend for their bank,
and feeds those to the base arbitration in place of the valid bits. The
change adds 17 flops, the count update and the new order.

The new order compares the banks of every pair of ports, as the base's count
of valid lower ports does. The base therefore keeps each pair's bank match
as a net of its own (``same_bank`` in ``prf_read_arb``, with the ``keep``
attribute), so that the patch reads the match from the routed base where it
stands instead of building it again. Without it, synthesis of the release
1.1 base folded every comparison into gates with the valid bits, which the
patch cannot read because it rewires the valid bits' loads, and the patch
grew past the cell budget.

ECO 2: cap floor
~~~~~~~~~~~~~~~~

A slot of thread ``t`` whose ``occ[t]`` plus earlier grants to ``t`` in the
cycle is below 40 skips the cap compare. Everything else stays, so a thread
under 40 can still be refused for lack of a free bank, and the refusal is
still sticky. The compare of the occupancy register with 40 less each count
of earlier grants (0 to 3) works from registers alone, early in the cycle,
and joins the registered cap room ahead of the slot's choice
(``room_open[t][n] = room[t][n] | below_floor[t][n]``), which adds one gate
to the grant condition inside the allocation loop and no register. The
floor thus reads ``occ[t]`` itself; the registered room is worked out in the
cycle before from the same count (the occupancy less the releases plus the
grants), and the two differ only in the cycle after a recount, while
``ren_busy[t]`` still holds the thread.

Status
------

The base revision is signed off at both levels. The sizes and flop counts
above were estimated for a write-buffer depth of 4, before the first
synthesis. The first synthesis set ``WB_DEPTH`` to 6, the depth nearest
25,000 cells a lane: the lane synthesizes to 21,454 cells with 3,860 flops.
The first routed lane filled 51.2% of an outline sized from the estimate, so
the outline is now sized from that lane's measured area and the routed lane
fills 46.2% of it (Floorplan). The measured areas are in the README and the
runs in ``runs/``.

Each late change is built as an RTL and bench patch under ``eco/``, applied
by make to a copy of the frozen tree, and as a layout script that runs on the
routed base top database. The two ECO revisions are therefore independent:
each holds its own change and not the other's. Their sign-off state is in the
README.
