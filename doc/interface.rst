Navigatrix-PRF interface
========================

This is what the core sees at the ports of ``prf_top`` and what each lane
partition sees at the ports of ``prf_lane``. It is written so that a bench can
be built from it alone. The sizes come from ``rtl/prf_pkg.sv``: 256 registers
in 4 banks of 64, 4 lanes of 64 bits, 4 allocation slots, 8 read ports,
6 writeback buses, 64 checkpoints per thread and ``WB_DEPTH`` write-buffer
entries per bank (6).

Conventions
-----------

Every input is sampled at a rising edge of its clock into a port register. The
cycle in which a request sits in its port register is called its *port
cycle*. Outputs come straight from registers. Port
input registers are not reset, so a request driven in the first cycle after
a reset ends is seen.

A register tag is 8 bits. Its bank is ``tag[1:0]`` and its row inside the bank
is ``tag[7:2]``. Lane ``L`` holds bits ``64L`` to ``64L+63`` of every register.
Buses that carry one field per slot, port or bus pack slot ``i`` at
``[W*i +: W]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz (1.111 ns).
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 450 MHz. Its rising edges coincide with every other
       rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. At least 16 ``clk``
       cycles long.
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, asynchronous at the pin. At least 8 ``axi_clk``
       cycles long.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - Scan chains. Bits 0 to 3 are the top's own chains (0 to 2 on ``clk``,
       3 on ``axi_clk``), bits ``4+4L`` to ``7+4L`` pass through to lane
       ``L``. ``scan_out`` is 0 in the RTL, before scan insertion.

Each reset passes through a two-flop synchronizer in its own domain on both
edges. The ``axi_clk`` domain enters reset at the third ``axi_clk`` edge after
``axi_rst_n`` falls and leaves it at the third edge after it rises. The
``clk`` domain's logic enters reset at the fifth ``clk`` edge after ``rst_n``
falls and leaves it at the fifth edge after it rises, two edges after the
AXI4-Lite slave hears of the change (edges count from the first one that
samples the pin's new level). The slave's ready signals are low in every
cycle after the fifth edge until the domain has left reset, so no access is
accepted while the register file is in reset. Between a pin's fall and its domain's entry into reset the
ports still work normally. While a domain is in reset its interfaces refuse
every transfer, and since the outputs are registers they show it from the
cycle after the domain enters reset:

* ``clk`` in reset: ``ren_busy`` is 3, no grant, refusal or checkpoint
  response is given, every valid read tag is replayed, no operand is valid,
  ``wb_credit`` is 0, and the AXI4-Lite slave holds its ready signals low and
  answers SLVERR to an access that it had accepted but that the register file
  had not yet performed.
* ``axi_clk`` in reset: the AXI4-Lite slave holds its ready and valid signals
  low. A write that it had accepted may or may not take effect, and its
  response is lost. Register contents on ``clk`` are kept, and the rename,
  issue and writeback interfaces carry on.

After ``clk`` leaves reset the block returns ``WB_DEPTH``\ +1 credits for each
bank, one a cycle, and ``ren_busy`` falls after one cycle (see Further
rules). The core must clear its own
writeback credit counts while ``rst_n`` is low.

Rename interface (``ren_``)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ren_req_valid[3:0]``
     - in
     - Allocation request in slot ``i``. Slots are in program order.
   * - ``ren_req_thread[3:0]``
     - in
     - Thread of each slot.
   * - ``ren_req_retry[3:0]``
     - in
     - The slot resends the request that was last refused for its thread.
   * - ``ren_gnt_valid[3:0]``
     - out
     - The request of the previous port cycle's slot ``i`` was granted.
   * - ``ren_gnt_refused[3:0]``
     - out
     - The request of the previous port cycle's slot ``i`` was refused or
       dropped.
   * - ``ren_gnt_tag[31:0]``
     - out
     - Granted tag of slot ``i``; 0 when not granted.
   * - ``ren_rel_valid[3:0]``
     - in
     - Release of a register at retire.
   * - ``ren_rel_thread[3:0]``
     - in
     - Thread that holds the released register.
   * - ``ren_rel_tag[31:0]``
     - in
     - Released tag.
   * - ``ren_ckpt_valid``
     - in
     - Checkpoint create.
   * - ``ren_ckpt_thread``
     - in
     - Thread of the checkpoint.
   * - ``ren_ckpt_slot[2:0]``
     - in
     - Number of request slots that the checkpoint follows (0 to 4). The row
       holds the grants of slots below this number and none of the others.
   * - ``ren_ckpt_id[5:0]``
     - in
     - Checkpoint row. Must be one above the thread's youngest live checkpoint
       (modulo 64), or 0 for the first after reset.
   * - ``ren_ckpt_dropped``
     - out
     - The create of the previous port cycle was dropped.
   * - ``ren_ckpt_free[1:0]``
     - in
     - Frees the thread's oldest live checkpoint.
   * - ``ren_flush_valid[1:0]``
     - in
     - Flush of each thread to a checkpoint.
   * - ``ren_flush_id[11:0]``
     - in
     - Checkpoint of each thread's flush (6 bits a thread). Must be live.
   * - ``ren_busy[1:0]``
     - out
     - The thread is in reset or in a flush walk; rename must send it no
       request, create, free or flush.
   * - ``ren_miss_stall[1:0]``
     - in
     - The thread is stalled on a cache miss in this cycle.

Each valid request slot gets exactly one response, in the cycle after its port
cycle: ``ren_gnt_valid`` or ``ren_gnt_refused``. A create gets
``ren_ckpt_dropped`` in the cycle after its port cycle if it was dropped, and
nothing otherwise.

Allocation
~~~~~~~~~~

Each thread ``t`` has an allocation vector ``alloc[t]`` of 256 bits, an
occupancy ``occ[t]`` (the number of bits set) and a cap ``cap[t]``. A register
is free for thread ``t`` when it is set in neither allocation vector and not
held back from ``t`` (see below).

The slots of one port cycle are handled in order 0 to 3. For a valid slot of
thread ``t``:

1. If ``t`` is busy, or flushes in the same port cycle, the slot is ignored
   and gets no response. (Rename never sends such a slot.)
2. If ``t`` has a pending refusal and the slot does not have ``retry`` set, the
   slot is dropped (``refused``). A slot with ``retry`` clears the pending
   refusal and goes on.
3. If ``occ[t]`` plus the number of grants to earlier slots of ``t`` in this
   port cycle is not below ``cap[t]``, the slot is refused. A cap lowered
   below the occupancy therefore refuses at once.
4. Otherwise the slot takes the first bank, in the order ``r``, ``r+1``,
   ``r+2``, ``r+3`` (modulo 4), that no earlier slot of this port cycle has
   taken and that has a register free for ``t``. ``r`` is 0 in the first
   cycle after reset and rises by one every cycle. The slot is granted the
   lowest free row of that bank. With no such bank the slot is refused.

A refused slot takes no bank and does not affect the other thread. A refusal
of thread ``t`` sets its pending refusal, so every later slot of ``t`` in that
port cycle and in later ones is dropped until a slot with ``retry`` arrives. A
flush of ``t`` or a reset clears the pending refusal. The grant sets the bit
in ``alloc[t]`` at the end of the port cycle, so the tag is not free in the
next one.

Release
~~~~~~~

A release in port cycle ``k`` clears the tag's bit in ``alloc[t]`` at the end
of ``k``. If ``t`` has at least one live checkpoint, the tag is also held back
from ``t``: it can be granted to the other thread from ``k+1`` on, but to
``t`` only after ``t`` creates its next checkpoint or has no live checkpoint
left. A release in the port cycle that frees the last live checkpoint is
not held back. A release of a tag that ``t`` does not hold is a protocol
error.

Checkpoints
~~~~~~~~~~~

A create of thread ``t`` in port cycle ``k`` with slot number ``s`` writes row
``ren_ckpt_id`` of ``t``'s checkpoint memory with ``alloc[t]`` as it stands at
the start of ``k``, less the releases of ``k``, plus the grants of ``k`` to
slots below ``s``. The create is dropped when ``t`` has a pending refusal at
slot ``s`` (a refusal in an earlier port cycle, or in a slot below ``s``), or
when ``t`` flushes in the same port cycle. An accepted create clears every tag
held back from ``t``, because the new row has them clear. Rename keeps at most
64 live checkpoints per thread and frees the oldest first with
``ren_ckpt_free``. When the last live checkpoint is freed, the tags held back
from ``t`` are released.

Flush
~~~~~

A flush of thread ``t`` to live checkpoint ``c`` in port cycle ``k`` raises
``ren_busy[t]`` from ``k+1``. The block then reads rows ``c+1`` to the
youngest live checkpoint, and row ``c`` last, one a cycle, and ANDs each into
``alloc[t]``. Releases of ``t`` during the walk are applied as usual. When row
``c`` has been applied, every tag set in row ``c`` but clear in the restored
vector is held back from ``t``, the checkpoints younger than ``c`` are
discarded, ``c`` becomes the youngest, ``occ[t]`` is recounted, and
``ren_busy[t]`` falls. The walk of ``W`` rows keeps ``ren_busy[t]`` high for at
most ``W+6`` cycles. The two threads have their own memories and walk
independently, also at the same time. A create of ``t`` in the cycle before
the flush is in the memory before the walk reads it.

The final hold-back closes a leak on a second flush: a tag set in row ``c``,
freed by the walk, and granted again on the new path before any new
checkpoint would be set in every older row too, so a later flush to an older
checkpoint would never free it.

Caps
~~~~

``cap[0]`` and ``cap[1]`` start at 128. Every ``INTERVAL`` cycles (when
``INTERVAL`` is not 0) the cap logic compares each thread's miss-stall count
over the interval with ``STALL_THRESH``. If exactly one thread reached it,
``min(CAP_STEP, cap[s] - CAP_MIN, CAP_MAX - cap[o])`` registers move from the
stalled thread ``s``'s cap to the other thread ``o``'s. Each move is sized
from the caps with every earlier move included, so with ``INTERVAL`` 1 or 2
the moves add up as if each had landed before the next interval ended. The
counts are copied to ``STALL0`` and ``STALL1`` and restart. An AXI4-Lite
write to a cap in the same cycle wins over the interval's move.

Issue interface (``iss_``) and operands (``opd_``)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``iss_rd_valid[7:0]``
     - in
     - Read port ``p`` has a tag.
   * - ``iss_rd_tag[63:0]``
     - in
     - Tag of each read port.
   * - ``iss_replay[7:0]``
     - out
     - The read of the previous port cycle on port ``p`` was not taken and
       must be sent again.
   * - ``opd_lL_data[511:0]``
     - out
     - Lane ``L``'s 64-bit slice of each port's operand (``L`` = 0 to 3).
   * - ``opd_lL_valid[7:0]``
     - out
     - The slice of port ``p`` holds a read's result.
   * - ``opd_lL_perr[7:0]``
     - out
     - The slice of port ``p`` failed its parity check.

A read sits in its port register in cycle ``n``. Each bank serves two reads a
cycle: the two lowest-numbered valid ports whose tags fall in the bank win,
and every other valid port of that bank is replayed. Two ports reading the
same tag count as two reads. ``iss_replay[p]`` is high in ``n+1`` for a
replayed read. A winning read's operand appears in every lane in ``n+4``, with
``opd_lL_valid[p]`` high. The data of a slice whose valid is low is
undefined.

A read returns the value of the register's most recent writeback whose port
cycle ``m`` is at most ``n+1``. Writebacks with ``m >= n+2`` are not seen. A
register is written at most once between its grant and its release, so for a
tag in use there is at most one such writeback in flight. A register never
written since reset returns undefined data, with ``opd_lL_perr`` low.

Each lane keeps two parity bits for each register: bit 0 is the XOR of bits
0 to 31 of the slice, bit 1 the XOR of bits 32 to 63. They are written with
every commit. ``opd_lL_perr[p]`` is high when the read's data came from the
memory (the writeback committed by the end of ``n+1``), the register has been
written since reset, and the stored parity does not match the data read. Any
valid slice with its parity error flag high also sets ``STATUS.PERR``.

Writeback interface (``wb_``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``wb_valid[5:0]``
     - in
     - Writeback bus ``j`` carries a result.
   * - ``wb_tag[47:0]``
     - in
     - Destination tag of each bus.
   * - ``wb_lL_data[383:0]``
     - in
     - Lane ``L``'s 64-bit slice of each bus's result.
   * - ``wb_credit[3:0]``
     - out
     - One credit returned for bank ``b`` in this cycle.

The core may send a writeback to bank ``b`` only while it holds a credit for
``b``, and spends the credit with the send. It holds no credit after reset.
The block returns ``WB_DEPTH``\ +1 credits for each bank after reset, and then
one for each writeback to the bank as the writeback is scheduled to commit,
at most one a bank a cycle. Any number of the six buses may target one bank
in one cycle, within the credits held.

Each bank commits one write a cycle to its memory. In port cycle ``m`` the
block schedules, for each bank, the oldest entry of the bank's write buffer,
or if the buffer is empty the lowest-numbered new writeback to the bank. The
write commits at the end of ``m+1``. Every other new writeback enters the
bank's buffer at the end of ``m+1``, in bus order. A buffer entry that drains
at an edge is not loaded again at that edge.

Load return (``ld_``)
---------------------

``ld_in[287:0]`` appears on ``ld_out[287:0]`` two cycles later, through two
register stages that have no reset and no enable.

AXI4-Lite slave (``axi_``)
--------------------------

The slave runs on ``axi_clk`` and has the usual channels: ``axi_awvalid``,
``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``,
``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.
It takes one write and one read at a time. A write is accepted when both
``awvalid`` and ``wvalid`` are high, with ``awready`` and ``wready`` high
together for one cycle. Byte strobes apply to every writable field. Reads of
unmapped addresses return 0 with OKAY, and writes to them are ignored with
OKAY. Address bits 1:0 are ignored. Writes to read-only registers are ignored
with OKAY. Bits outside a register's field read as 0. Outside resets,
``bvalid`` or ``rvalid`` rises at most three ``axi_clk`` cycles after the
access is accepted. When a read and a write of the same register are
accepted in the same cycle, the order between them is free.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x50524601
     - Block identifier and revision.
   * - 0x004
     - ``CAP0``
     - RW
     - 128
     - Thread 0 cap, bits 8:0.
   * - 0x008
     - ``CAP1``
     - RW
     - 128
     - Thread 1 cap, bits 8:0.
   * - 0x00C
     - ``CAP_MIN``
     - RW
     - 32
     - Lowest cap that the interval move leaves, bits 8:0.
   * - 0x010
     - ``CAP_MAX``
     - RW
     - 224
     - Highest cap that the interval move makes, bits 8:0.
   * - 0x014
     - ``CAP_STEP``
     - RW
     - 8
     - Registers moved at an interval end, bits 7:0.
   * - 0x018
     - ``INTERVAL``
     - RW
     - 0
     - Interval length in ``clk`` cycles, bits 15:0; 0 stops the cap logic.
   * - 0x01C
     - ``STALL_THRESH``
     - RW
     - 64
     - Miss-stall cycles in an interval that mark a thread stalled, bits 15:0.
   * - 0x020
     - ``OCC0``
     - RO
     - 0
     - Thread 0 occupancy, bits 8:0.
   * - 0x024
     - ``OCC1``
     - RO
     - 0
     - Thread 1 occupancy, bits 8:0.
   * - 0x028
     - ``STALL0``
     - RO
     - 0
     - Thread 0 miss-stall cycles in the last complete interval, bits 15:0.
   * - 0x02C
     - ``STALL1``
     - RO
     - 0
     - Thread 1 miss-stall cycles in the last complete interval, bits 15:0.
   * - 0x040
     - ``STATUS``
     - RW1C
     - 0
     - Bit 0 ``PERR``: a parity error was seen on an operand.
   * - 0x044
     - ``CONFIG``
     - RO
     - ``WB_DEPTH``
     - Bits 3:0 hold ``WB_DEPTH``.

Requests that meet
------------------

This section gives the outcome wherever two requests meet on one register,
bank or checkpoint. Each outcome follows from the rules above.

Reads of one register
~~~~~~~~~~~~~~~~~~~~~

Two ports that read the same tag in one port cycle are two reads of its bank.
Both win if they are the two lowest-numbered valid ports of the bank, and both
get the same data and flags in ``n+4``. A third valid port on the bank is
replayed, whatever its tag.

A read and a writeback of one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read has port cycle ``n`` and the writeback port cycle ``m``. The register
held value ``A`` before the writeback, which writes ``B``.

.. list-table::
   :header-rows: 1

   * - ``m``
     - Data in ``n+4``
     - Parity checked
   * - ``n-1``
     - ``B``
     - if the write has committed by the end of ``n+1``
   * - ``n``
     - ``B``
     - if the write has committed by the end of ``n+1``
   * - ``n+1``
     - ``B``
     - no
   * - ``n+2``
     - ``A``
     - as for any read of ``A``

A write that waits in the bank's buffer past the end of ``n+1`` is returned
from the buffer, without a parity check. The data returned does not depend on
the number of other writebacks to the bank.

Several writebacks to one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writebacks to one bank in one port cycle ``m``, each spending its own credit,
are all taken. If the bank's buffer holds entries, its oldest entry commits at
the end of ``m+1`` and every new writeback enters the buffer in bus order.
Otherwise the lowest-numbered new writeback commits at the end of ``m+1`` and
the others enter the buffer in bus order. Entries then commit one a cycle,
oldest first. Each is seen by reads with ``n >= m-1``, as given above. Two
writebacks to one tag in one port cycle are a protocol error, because a
register is written at most once between its grant and its release.

Example with ``WB_DEPTH`` = 6 and an empty buffer: six writebacks to bank 0
in ``m`` commit at the ends of ``m+1`` to ``m+6``, one a cycle. Their credits
are counted at the end of ``m`` to ``m+5`` and leave on ``wb_credit[0]`` one a
cycle, so the core never holds more than seven writes to the bank that have
not been scheduled to commit.

Refusal followed by younger requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rename learns of a refusal in the cycle after the refused port cycle, so it
has sent one more group by then. Example for thread 0 with ``cap[0]`` one
above ``occ[0]`` (rows are port cycles):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Slots (thread)
     - Create
     - Outcome
   * - ``k``
     - 0: T0, 1: T0, 2: T1
     - T0 after slot 2
     - Slot 0 granted, slot 1 refused, slot 2 granted to T1. The create is
       dropped, because slot 1 of T0 was refused.
   * - ``k+1``
     - 0: T0, 1: T1, and a release of T0
     - T0 after slot 1
     - Slot 0 dropped (no retry), slot 1 granted to T1, create dropped. The
       release brings ``occ[0]`` back to one below the cap.
   * - ``k+2``
     - 0: T0 with retry, 1: T0
     - T0 after slot 1
     - Slot 0 granted, slot 1 refused by the cap. The create is accepted,
       since it precedes slot 1, and its row holds the grant of slot 0.

No grant of thread 0 is ever younger than a dropped request of thread 0, so
every accepted row holds exactly the registers of the requests that precede
it (*Navigatrix-PRF design review*, DR-01 and DR-02). Thread 1 is not affected.

Checkpoints and flushes
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Create of ``t`` in ``k-1``, flush of ``t`` in ``k``
     - The checkpoint is live in ``k`` and may be the flush target. The walk
       reads its row as written.
   * - Create and flush of ``t`` in the same port cycle
     - The create is dropped and ``ren_ckpt_dropped`` is high in ``k+1``.
   * - Create of one thread while the other flushes or walks
     - Independent, the create is taken as usual.
   * - Release of ``t`` during ``t``'s walk
     - The bit is cleared at the end of the port cycle, as usual, and the tag
       is held back from ``t``. It stays clear after the walk.
   * - Release of ``t`` in the flush's own port cycle
     - Applied as usual before the walk reads any row.
   * - Both threads flush in one port cycle, or one while the other walks
     - Each thread walks its own memory. Each ``ren_busy`` bit falls on its
       own walk's end.
   * - Requests of the other thread during a walk
     - Served as usual. A tag that the walk frees becomes free to the other
       thread at some cycle before ``ren_busy[t]`` falls.

AXI4-Lite accesses and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Access accepted, then ``clk`` enters reset before the register file
       performs it
     - Completed with SLVERR, ``rdata`` 0. A write has no effect.
   * - Access accepted and performed, then ``clk`` enters reset
     - Completed with OKAY and its data. The written register is then reset
       with the rest of the ``clk`` domain.
   * - ``awvalid``, ``wvalid`` or ``arvalid`` held while either domain is in
       reset
     - Not accepted. The access is accepted after both domains have left
       reset, and then behaves as any other.
   * - Access accepted, then ``axi_clk`` enters reset
     - A write may or may not take effect. The response is lost, and a read's
       data too.
   * - Access in the first cycle in which ready is high again after a reset
     - Accepted and performed as usual.

These outcomes hold for every address, ``STATUS``, ``CONFIG`` and unmapped
ones included.

Credits
~~~~~~~

A credit pulse on ``wb_credit[b]`` in cycle ``x`` may be spent by a writeback
whose port cycle is ``x+1`` or later, that is, one driven in ``x``. The core
counts its credits a bank, spends one with each writeback to the bank, and
may spend several on one bank in one cycle. A writeback never waits once it
is sent, so the visibility rule counts from its port cycle. With the
``WB_DEPTH``\ +1 credits in use, one writeback a bank a cycle goes on without
a gap, because each commit's credit returns in the next cycle and is spent in
the cycle after.

Reserving write-buffer space at issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core that cannot hold a finished result (design review, SR-02) books the
result's place at issue. The block's drain and credit return follow from the
writebacks alone, so the core can work out at issue whether the result will
find a credit in its arrival cycle. ``+test=workload`` runs this rule.

*What is counted.* For each bank ``b`` and port cycle ``y`` the core keeps:

* ``A_b(y)``, the results booked to arrive at bank ``b`` with port cycle ``y``.
* ``D_b(y)``, the bank's backlog after ``y``. That is the writebacks the bank
  has taken whose credit has not yet been returned, plus the reset credits
  not yet returned: ``D_b(y) = max(D_b(y-1) + A_b(y) - 1, 0)``. The block
  returns a credit on ``wb_credit[b]`` in cycle ``y+1`` exactly when
  ``D_b(y-1) + A_b(y) > 0``. After reset ``D_b`` is ``WB_DEPTH``\ +1 in the
  port cycle before the first one out of reset, so it is 0 from the cycle in
  which the core has received the ``WB_DEPTH``\ +1 credits of the bank.
* ``C_b(y) = WB_DEPTH + 1 - D_b(y-2) - A_b(y-1)``, the credits that the core
  will hold for bank ``b`` in port cycle ``y``.

*When a place is booked.* An operation issues with its operand read in port
cycle ``n``. Its operands appear in ``n+4``, it executes for its latency
``L`` (at least 1) and writes back with port cycle ``m = n + 4 + L``. It
issues in ``n`` only if, with its result added to ``A_b(m)``:

* ``A_b(y) <= C_b(y)``, that is ``D_b(y-2) + A_b(y-1) + A_b(y) <=
  WB_DEPTH + 1``, for every ``y`` from ``m`` up to one after the latest
  booked arrival, and
* at most six results of all banks are booked for ``m``, and the result
  takes one of the free buses.

Otherwise the operation is not issued in ``n`` and tries again later, with a
later ``m``. The operations of one cycle are checked one after another, each
with the earlier ones added. The result is then sent in ``m`` on its booked
bus, with no look at ``wb_credit``. A squashed result comes off ``A_b(m)``,
which cannot break the rule for any other result.

*When a place is freed.* Its credit comes back on ``wb_credit[b]`` one a
cycle in arrival order: in ``y+1`` for each ``y`` in which ``D_b`` counts
down. The core may spend it from port cycle ``y+2`` on, and ``C_b`` counts
it from then. In a steady stream of one result a bank a cycle ``D_b`` stays
at most ``WB_DEPTH``\ -1, and every bank commits every cycle.

``C_b(y)`` is exactly the core's credit count in ``y``, so every writeback
finds a credit. The buffer holds at most ``D_b`` entries, so the rule also
keeps a bank with ``s > 0`` entries at the start of ``y`` to
``s + A_b(y) <= WB_DEPTH``, and the buffer never overflows.

Example with ``WB_DEPTH`` = 6, nothing booked for bank 0 and ``D_0`` = 0
up to port cycle 18:

* Cycle 12: six operations of bank 0 issue with ``L`` = 4, so ``m`` = 20.
  Checks: ``y`` = 20 gives 0 + 0 + 6 = 6, and ``y`` = 21 gives 0 + 6 + 0 = 6.
  Both are within 7, so all six are booked.
* Cycle 13: one issues with ``L`` = 4 (``m`` = 21). Checks: ``y`` = 21 gives
  0 + 6 + 1 = 7, and ``y`` = 22 gives ``D_0(20)`` + 1 + 0 = 5 + 1 = 6. It is
  booked. A second one with ``L`` = 4 would make ``y`` = 21 give
  0 + 6 + 2 = 8, so it is not issued.
* Cycle 14: that operation tries again with ``m`` = 22. Checks: ``y`` = 22
  gives 5 + 1 + 1 = 7, and ``y`` = 23 gives 5 + 1 + 0 = 6. It is booked. An
  operation with ``L`` = 1 also issues (``m`` = 19). Checks: ``y`` = 19 to
  23 give 1, 7, 7, 7 and 6, so it is booked too.

.. list-table::
   :header-rows: 1

   * - Port cycle ``y``
     - ``A_0(y)``
     - ``C_0(y)``
     - ``D_0(y)``
     - ``wb_credit[0]`` in ``y+1``
     - Buffer entries after ``y``
   * - 18
     - 0
     - 7
     - 0
     - 0
     - 0
   * - 19
     - 1
     - 7
     - 0
     - 1
     - 0 (commits from its bus)
   * - 20
     - 6
     - 6
     - 5
     - 1
     - 5 (the lowest bus commits)
   * - 21
     - 1
     - 1
     - 5
     - 1
     - 5 (all six entries in use at the edge)
   * - 22
     - 1
     - 1
     - 5
     - 1
     - 5
   * - 23
     - 0
     - 1
     - 4
     - 1
     - 4
   * - 24
     - 0
     - 2
     - 3
     - 1
     - 3
   * - 27
     - 0
     - 5
     - 0
     - 1
     - 0
   * - 28
     - 0
     - 6
     - 0
     - 0
     - 0

In 20 the core holds six credits: the one spent in 19 comes back in 20 and
can be spent from 21. In 21, 22 and 23 it holds one each, and the
``WB_DEPTH``\ +1 are all back from 29.

Further rules
~~~~~~~~~~~~~

* Checkpoint ids. After reset the first create of a thread uses id 0. Every
  later create uses one above the thread's youngest id, which is the last id
  created or flushed to, also when no checkpoint is live.
* A free and a flush of one thread in the same port cycle are a protocol
  error. A create, free or flush of a busy thread is ignored, with no
  response. A free with no live checkpoint is ignored. A ``ren_ckpt_slot``
  above 4 acts as 4.
* A slot with ``retry`` set and no pending refusal is served as a plain
  request.
* ``ren_busy[t]`` is high in the first cycle after the domain leaves reset
  and low in the next. ``r`` is 0 in that cycle, so a request driven in the
  first cycle in which rename sees ``ren_busy[t]`` low has ``r`` = 2. That
  request is served.
* During a walk of ``W`` rows, row ``i`` (0 for the first row read) is applied
  to ``alloc[t]`` at the end of busy cycle ``i+2``, so a tag that the walk
  frees is free to the other thread from the next cycle. ``ren_busy[t]`` is
  high for ``W+5`` cycles.
* The miss-stall counts cover the ``INTERVAL`` port cycles of
  ``ren_miss_stall`` up to and including the interval's last cycle. The move
  is worked out from the caps of that cycle with every earlier move applied,
  the one or two that land at its end or in the next cycle included, and
  lands two cycles later. A
  cap write in the last cycle or the next cancels the move. A cap write in
  the cycle in which the move lands wins
  for that cap, and the other cap still moves. Every write to ``CAP0`` or
  ``CAP1`` is a cap write, whatever its strobes. The move uses
  ``STALL_THRESH``, ``CAP_MIN``, ``CAP_MAX`` and ``CAP_STEP`` as they stand
  in the interval's last cycle. The move is 0 when the stalled thread's cap
  is at or below ``CAP_MIN`` or the other cap is at or above ``CAP_MAX``. A
  write to ``INTERVAL``
  restarts the interval whatever its value and strobes, an interval that
  ends in the write's cycle still moves, and a move already under way still
  lands.
* A register is written at most once between its grant and its release, and
  a writeback to a tag follows the previous writeback to that tag by at
  least ``WB_DEPTH``\ +2 port cycles, so no tag has two writes in the
  buffers at once. The core drops the results of squashed instructions
  before ``wb_``.
* Reads in flight when the ``clk`` domain enters reset may still give valid
  operands in the first two cycles of the reset. None appear after that.

Lane partition ports
--------------------

``prf_lane`` is instantiated as ``u_lane0`` to ``u_lane3``. All four lanes
take the same ``ctl_`` inputs. Its ports other than ``clk``, ``rst_n``
(synchronous, from the top's synchronizer) and the scan ports are:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Cycle
     - Description
   * - ``wb_data[383:0]``
     - in
     - ``m-1``
     - Writeback slices, into the lane's port register.
   * - ``opd_data[511:0]``, ``opd_valid[7:0]``, ``opd_perr[7:0]``
     - out
     - ``n+4``
     - Operand slices and flags, from the operand register.
   * - ``ctl_rd_en[7:0]``, ``ctl_rd_addr[47:0]``
     - in
     - ``n+1``
     - Read of bank port ``q = 2b+k`` (bank ``b``, macro ``k``) and its row,
       into the lane's input register.
   * - ``ctl_opd_valid[7:0]``, ``ctl_opd_src[31:0]``
     - in
     - ``n+3``
     - For each output port: valid, and its source (0 to 7 bank port ``q``
       after the merge, 8 to 13 bypass slot of bus ``j = src-8``).
   * - ``ctl_merge_sel[23:0]``, ``ctl_par_en[7:0]``
     - in
     - ``n+3``
     - For each bank port: 0 takes the memory word, ``e+1`` takes entry ``e``
       of the bank's write buffer; and the parity check enable.
   * - ``ctl_wb_valid[5:0]``
     - in
     - ``m``
     - For each bus: a writeback sits in the port register. It opens the
       clock gates of the bus's second data register in ``m`` and, one
       cycle later, of its bypass slot.
   * - ``ctl_wr_en[3:0]``, ``ctl_wr_addr[23:0]``, ``ctl_wr_src[15:0]``
     - in
     - ``m+1``
     - For each bank: commit, its row, and its source (0 to 5 the second
       data register of bus ``j``, 8+``e`` buffer entry ``e``).
   * - ``ctl_ld_en[5:0]``, ``ctl_ld_bank[11:0]``, ``ctl_ld_entry[17:0]``
     - in
     - ``m+1``
     - For each bus: load into buffer entry ``ld_entry`` of bank ``ld_bank``
       at the end of the cycle.
   * - ``sts_perr``
     - out
     - ``n+4``
     - OR of ``opd_valid & opd_perr``.

The Cycle column gives the cycle in which the top drives the pins. The lane
registers ``ctl_rd_*`` at the end of ``n+1``, and uses the ``n+3`` and
``m+1`` groups straight from the pins in that cycle. ``ctl_wb_valid`` also
goes straight from the pins to the clock gates of the second data register,
and is registered at the end of ``m`` for the bypass slot's gate. The top keeps to these
rules, and the lane gives no defined result otherwise:

* ``ctl_opd_valid[p]`` with a source ``q`` below 8 follows ``ctl_rd_en[q]``
  two cycles earlier.
* ``ctl_par_en[q]`` is 0 unless ``ctl_merge_sel`` of ``q`` is 0, because the
  lane checks the raw memory word.
* No two buses load the same entry of a bank in one cycle, and an entry that
  commits in a cycle is not loaded in it.
* Unused codes (``ctl_opd_src`` 14 and 15, ``ctl_merge_sel`` above
  ``WB_DEPTH``, ``ctl_wr_src`` 6, 7 and ``8+WB_DEPTH`` up) are not driven.
  The lane gives zero data for them.
* ``ctl_wb_valid`` is 0 while the core reset is asserted. ``ctl_wr_en`` and
  ``ctl_ld_en`` can still be 1 in the first cycles of the lane's reset, for
  a drain or a load that the top scheduled before the reset cleared its
  plan. Such a drain writes a row whose written-since-reset bit the reset
  clears, so no read checks its parity, and such a load fills an entry that
  the cleared plan no longer names.
* ``ctl_wr_src`` and ``ctl_ld_en`` name the second data register of a bus
  only in the cycle after ``ctl_wb_valid`` of that bus, and ``ctl_opd_src``
  names its bypass slot only in the cycle after that.

The lane's ``rst_n`` clears its read-enable register and the ``opd_valid``
and ``opd_perr`` flags. ``opd_perr`` is 0 whenever ``opd_valid`` is 0.
``sts_perr`` is combinational from the flag registers.

The second data register of a bus loads at the end of ``m`` only when
``ctl_wb_valid`` of the bus is 1, and its bypass slot loads at the end of
``m+1`` only in the cycle after. A bus without a writeback keeps its old
word in both, so neither follows the data on an idle ``wb_data`` bus. The
bypass slot feeds the crossbar in ``m+2``. Each bank's parity flops load
only in a cycle that commits to the bank, behind one clock gate for each
group of eight rows. The memory model returns the old
word when a row is read at the edge that writes it.
