#!/usr/bin/env python3
"""Reference model of the register file block at its ports, one call per clk cycle."""

import argparse
import random
import sys
from dataclasses import dataclass, field

NUM_REGS = 256
NUM_BANKS = 4
ROWS = 64
NUM_LANES = 4
NUM_SLOTS = 4
NUM_READ = 8
NUM_WB = 6
NUM_CKPT = 64
ALL_ONES = (1 << NUM_REGS) - 1
LANE_MASK = (1 << 64) - 1
INJECT_BITS = sum(1 << (64 * lane) for lane in range(NUM_LANES))

ECO1_MAX_LOSSES = 5
ECO2_FLOOR = 40

REG_ID = 0x000
REG_CAP0 = 0x004
REG_CAP1 = 0x008
REG_CAP_MIN = 0x00C
REG_CAP_MAX = 0x010
REG_CAP_STEP = 0x014
REG_INTERVAL = 0x018
REG_STALL_THRESH = 0x01C
REG_OCC0 = 0x020
REG_OCC1 = 0x024
REG_STALL0 = 0x028
REG_STALL1 = 0x02C
REG_STATUS = 0x040
REG_CONFIG = 0x044
ID_VALUE = 0x50524601


class ProtocolError(Exception):
    """The stimulus broke a rule that the core must keep."""


class InvariantError(Exception):
    """The block broke one of its own guarantees."""


def bank_of(tag):
    return tag & 3


def row_of(tag):
    return tag >> 2


def bank_mask(bank):
    return sum(1 << (4 * row + bank) for row in range(ROWS))


BANK_MASKS = [bank_mask(bank) for bank in range(NUM_BANKS)]


def lowest_bit(vector):
    return (vector & -vector).bit_length() - 1


def popcount(vector):
    return bin(vector).count("1")


def lane_slice(value, lane):
    return (value >> (64 * lane)) & LANE_MASK


def slice_parity(word):
    low = popcount(word & 0xFFFFFFFF) & 1
    high = popcount(word >> 32) & 1
    return low | (high << 1)


def value_parity(value):
    return [slice_parity(lane_slice(value, lane)) for lane in range(NUM_LANES)]


def eco1_key(port, count, reverse):
    """Arbitration order under ECO 1: higher loss count first, ports at count 2
    in reverse order on alternate cycles."""
    if count == 2 and reverse:
        return (-count, NUM_READ - 1 - port)
    return (-count, port)


def eco1_bound(port_order):
    """Longest run of losses of a port that sends every cycle, over every
    reachable count state and every pattern of the other ports on one bank."""
    patterns = [tuple(p >> i & 1 for i in range(NUM_READ)) for p in range(1 << NUM_READ)]

    def step(state, valid):
        counts, reverse = state
        ports = sorted((p for p in range(NUM_READ) if valid[p]),
                       key=lambda p: eco1_key(p, counts[p], reverse and not port_order))
        winners = set(ports[:2])
        new = list(counts)
        for p in ports:
            new[p] = 0 if p in winners else min(2, counts[p] + 1)
        return (tuple(new), not reverse), winners

    start = ((0,) * NUM_READ, False)
    reachable = {start}
    frontier = [start]
    while frontier:
        following = []
        for state in frontier:
            for valid in patterns:
                successor, _ = step(state, valid)
                if successor not in reachable:
                    reachable.add(successor)
                    following.append(successor)
        frontier = following

    sys.setrecursionlimit(100000)
    bounds = []
    for port in range(NUM_READ):
        memo = {}
        open_states = set()

        def longest(state):
            if state in memo:
                return memo[state]
            if state in open_states:
                return float("inf")
            open_states.add(state)
            best = 0
            for valid in patterns:
                if not valid[port]:
                    continue
                successor, winners = step(state, valid)
                if port not in winners:
                    best = max(best, 1 + longest(successor))
                    if best == float("inf"):
                        break
            open_states.discard(state)
            memo[state] = best
            return best

        bounds.append(max(longest(state) for state in reachable))
    return len(reachable), bounds


@dataclass
class Inputs:
    """Port registers of one cycle, plus the domain reset and bench controls."""
    rst: bool = False
    req_valid: list = field(default_factory=lambda: [0] * NUM_SLOTS)
    req_thread: list = field(default_factory=lambda: [0] * NUM_SLOTS)
    req_retry: list = field(default_factory=lambda: [0] * NUM_SLOTS)
    rel_valid: list = field(default_factory=lambda: [0] * NUM_SLOTS)
    rel_thread: list = field(default_factory=lambda: [0] * NUM_SLOTS)
    rel_tag: list = field(default_factory=lambda: [0] * NUM_SLOTS)
    ckpt_valid: int = 0
    ckpt_thread: int = 0
    ckpt_slot: int = 0
    ckpt_id: int = 0
    ckpt_free: list = field(default_factory=lambda: [0, 0])
    flush_valid: list = field(default_factory=lambda: [0, 0])
    flush_id: list = field(default_factory=lambda: [0, 0])
    miss_stall: list = field(default_factory=lambda: [0, 0])
    rd_valid: list = field(default_factory=lambda: [0] * NUM_READ)
    rd_tag: list = field(default_factory=lambda: [0] * NUM_READ)
    wb_valid: list = field(default_factory=lambda: [0] * NUM_WB)
    wb_tag: list = field(default_factory=lambda: [0] * NUM_WB)
    wb_data: list = field(default_factory=lambda: [0] * NUM_WB)
    reg_write: tuple = None
    inject_armed: bool = False
    inject_row: int = 0


@dataclass
class Operand:
    valid: bool = False
    data: int = None
    perr: list = field(default_factory=lambda: [False] * NUM_LANES)


@dataclass
class Outputs:
    gnt_valid: list = field(default_factory=lambda: [0] * NUM_SLOTS)
    gnt_refused: list = field(default_factory=lambda: [0] * NUM_SLOTS)
    gnt_tag: list = field(default_factory=lambda: [0] * NUM_SLOTS)
    ckpt_dropped: int = 0
    busy: list = field(default_factory=lambda: [1, 1])
    replay: list = field(default_factory=lambda: [0] * NUM_READ)
    opd: list = field(default_factory=lambda: [Operand() for _ in range(NUM_READ)])
    credit: list = field(default_factory=lambda: [0] * NUM_BANKS)
    lane: dict = field(default_factory=dict)


@dataclass
class Options:
    """The interface bounds the walk (W+6 busy cycles) and leaves the interval
    move's cycle open. The defaults follow the RTL: row i of a walk read at
    the end of k+1+i, registered, ANDed at the end of k+3+i, occupancy exact
    two cycles after the last row, and the move landing two cycles after the
    interval's last cycle. A cap write before the landing cycle cancels the
    move, and one in the landing cycle wins for its cap."""
    wb_depth: int = 4
    walk_and_delay: int = 3
    walk_recount: int = 2
    cap_move_delay: int = 2
    eco1: bool = False
    eco1_port_order: bool = False
    eco2: bool = False
    wrong_walk_order: bool = False
    extra_credit: bool = False


class PrfModel:
    def __init__(self, options=None):
        self.options = options or Options()
        self.cycle = 0
        self.memory = {}
        self.wb_history = {}
        self.registers_power_up()
        self.reset_state()

    # Reset

    def registers_power_up(self):
        self.cap_min = 32
        self.cap_max = 224
        self.cap_step = 8
        self.interval = 0
        self.stall_thresh = 64

    def reset_state(self):
        self.registers_power_up()
        self.alloc = [0, 0]
        self.held = [0, 0]
        self.cap = [128, 128]
        self.pending = [False, False]
        self.rotation = 0
        self.ckpt_mem = [[0] * NUM_CKPT, [0] * NUM_CKPT]
        self.live = [0, 0]
        self.oldest = [0, 0]
        self.youngest = [None, None]
        self.walk = [None, None]
        self.busy_until = [-1, -1]
        self.stall_count = [0, 0]
        self.stall_snapshot = [0, 0]
        self.interval_count = 0
        self.moves = {}
        self.status_perr = False
        self.written = set()
        self.plan = [[] for _ in range(NUM_BANKS)]
        self.lane_buffer = [[None] * self.options.wb_depth for _ in range(NUM_BANKS)]
        self.pending_edges = {}
        self.read_queue = {}
        self.fetch_queue = {}
        self.opd_pipe = {}
        self.lane_pipe = {}
        self.last_wb = []
        self.bypass = [None] * NUM_WB
        self.arrived = {}
        self.arriving_now = []
        extra = 2 if self.options.extra_credit else 1
        self.credit_count = [self.options.wb_depth + extra] * NUM_BANKS
        self.credit_reg = [0] * NUM_BANKS
        self.core_credit = [0] * NUM_BANKS
        self.loss = [0] * NUM_READ
        self.loss_run = [0] * NUM_READ
        self.eco1_reverse = False
        self.out_grant = ([0] * NUM_SLOTS, [0] * NUM_SLOTS, [0] * NUM_SLOTS)
        self.out_dropped = 0
        self.out_replay = [0] * NUM_READ
        self.max_losses = 0

    # Register file on clk

    def reg_read(self, offset):
        table = {
            REG_ID: ID_VALUE,
            REG_CAP0: self.cap[0],
            REG_CAP1: self.cap[1],
            REG_CAP_MIN: self.cap_min,
            REG_CAP_MAX: self.cap_max,
            REG_CAP_STEP: self.cap_step,
            REG_INTERVAL: self.interval,
            REG_STALL_THRESH: self.stall_thresh,
            REG_OCC0: popcount(self.alloc[0]),
            REG_OCC1: popcount(self.alloc[1]),
            REG_STALL0: self.stall_snapshot[0],
            REG_STALL1: self.stall_snapshot[1],
            REG_STATUS: int(self.status_perr),
            REG_CONFIG: self.options.wb_depth,
        }
        return table.get(offset, 0)

    @staticmethod
    def merge_strobes(old, data, strobe, width):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        mask &= (1 << width) - 1
        return (old & ~mask) | (data & mask)

    def apply_reg_write(self, offset, data, strobe):
        """Returns the caps that the write set, so the interval move leaves them."""
        written_caps = set()
        if offset == REG_CAP0:
            self.cap[0] = self.merge_strobes(self.cap[0], data, strobe, 9)
            written_caps.add(0)
        elif offset == REG_CAP1:
            self.cap[1] = self.merge_strobes(self.cap[1], data, strobe, 9)
            written_caps.add(1)
        elif offset == REG_CAP_MIN:
            self.cap_min = self.merge_strobes(self.cap_min, data, strobe, 9)
        elif offset == REG_CAP_MAX:
            self.cap_max = self.merge_strobes(self.cap_max, data, strobe, 9)
        elif offset == REG_CAP_STEP:
            self.cap_step = self.merge_strobes(self.cap_step, data, strobe, 8)
        elif offset == REG_INTERVAL:
            self.interval = self.merge_strobes(self.interval, data, strobe, 16)
            self.interval_count = 0
            self.stall_count = [0, 0]
        elif offset == REG_STALL_THRESH:
            self.stall_thresh = self.merge_strobes(self.stall_thresh, data, strobe, 16)
        elif offset == REG_STATUS:
            if strobe & 1 and data & 1:
                self.status_perr = False
        return written_caps

    # One cycle

    def step(self, inputs):
        """Takes the port registers of cycle x and the domain's reset in x, and
        returns what the outputs show in x. A cycle in reset shows the values
        that the interface gives for reset, and drops every transfer in flight."""
        x = self.cycle
        out = Outputs()

        # outputs of registers loaded before this cycle
        out.gnt_valid, out.gnt_refused, out.gnt_tag = [list(v) for v in self.out_grant]
        out.ckpt_dropped = self.out_dropped
        out.replay = list(self.out_replay)
        out.credit = list(self.credit_reg)
        out.busy = [int(inputs.rst or x <= self.busy_until[t]) for t in range(2)]
        out.opd = self.opd_pipe.pop(x, [Operand() for _ in range(NUM_READ)])
        out.lane = self.lane_pipe.pop(x, {})
        for port in range(NUM_READ):
            operand = out.opd[port]
            if operand.valid and any(operand.perr):
                self.status_perr = True

        if inputs.rst:
            out.gnt_valid = [0] * NUM_SLOTS
            out.gnt_refused = [0] * NUM_SLOTS
            out.gnt_tag = [0] * NUM_SLOTS
            out.ckpt_dropped = 0
            out.credit = [0] * NUM_BANKS
            out.opd = [Operand() for _ in range(NUM_READ)]
            self.reset_cycle()
            self.out_replay = list(inputs.rd_valid)
            self.cycle += 1
            return out

        # credits seen before this port cycle
        self.check_credits(inputs)
        for bank in range(NUM_BANKS):
            self.core_credit[bank] += out.credit[bank]

        self.resolve_reads(x)
        self.fetch_reads(x)

        busy = [out.busy[t] for t in range(2)]
        self.allocate(inputs, busy)
        self.arbitrate_reads(inputs)
        schedule = self.schedule_writes(inputs)
        self.end_of_cycle(inputs, schedule)
        self.cycle += 1
        return out

    def reset_cycle(self):
        memory = self.memory
        self.reset_state()
        self.memory = memory
        self.wb_history = {}

    # Allocation

    def allocate(self, inputs, busy):
        x = self.cycle
        free = [~self.alloc[0] & ~self.alloc[1] & ~self.held[t] & ALL_ONES for t in range(2)]
        grant_valid = [0] * NUM_SLOTS
        grant_refused = [0] * NUM_SLOTS
        grant_tag = [0] * NUM_SLOTS
        taken = set()
        earlier = [0, 0]
        granted = [0, 0]
        pending_before = []

        # request slots in program order
        for slot in range(NUM_SLOTS):
            pending_before.append(list(self.pending))
            if not inputs.req_valid[slot]:
                continue
            thread = inputs.req_thread[slot]
            if busy[thread] or inputs.flush_valid[thread]:
                continue
            if self.pending[thread]:
                if not inputs.req_retry[slot]:
                    grant_refused[slot] = 1
                    continue
                self.pending[thread] = False
            occupancy = popcount(self.alloc[thread]) + earlier[thread]
            floor = self.options.eco2 and occupancy < ECO2_FLOOR
            if not floor and occupancy >= self.cap[thread]:
                grant_refused[slot] = 1
                self.pending[thread] = True
                continue
            choice = None
            for offset in range(NUM_BANKS):
                bank = (self.rotation + offset) % NUM_BANKS
                if bank in taken:
                    continue
                if free[thread] & BANK_MASKS[bank]:
                    choice = bank
                    break
            if choice is None:
                grant_refused[slot] = 1
                self.pending[thread] = True
                continue
            taken.add(choice)
            tag = lowest_bit(free[thread] & BANK_MASKS[choice])
            if (self.alloc[0] | self.alloc[1]) >> tag & 1:
                raise InvariantError(f"cycle {x}: tag {tag} granted while allocated")
            grant_valid[slot] = 1
            grant_tag[slot] = tag
            granted[thread] |= 1 << tag
            earlier[thread] += 1
        pending_before.append(list(self.pending))

        # releases
        released = [0, 0]
        for slot in range(NUM_SLOTS):
            if not inputs.rel_valid[slot]:
                continue
            thread = inputs.rel_thread[slot]
            tag = inputs.rel_tag[slot]
            if not self.alloc[thread] >> tag & 1 or released[thread] >> tag & 1:
                raise ProtocolError(f"cycle {x}: release of tag {tag} not held by thread {thread}")
            released[thread] |= 1 << tag

        # checkpoint create and frees
        created = [False, False]
        self.out_dropped = 0
        if inputs.ckpt_valid:
            thread = inputs.ckpt_thread
            slot = inputs.ckpt_slot
            if not busy[thread]:
                if inputs.flush_valid[thread] or pending_before[slot][thread]:
                    self.out_dropped = 1
                else:
                    self.create_checkpoint(thread, slot, inputs, released, grant_valid, grant_tag)
                    created[thread] = True

        for thread in range(2):
            if inputs.ckpt_free[thread]:
                if busy[thread] or self.live[thread] == 0:
                    raise ProtocolError(f"cycle {x}: free of thread {thread} with no live checkpoint")
                self.oldest[thread] = (self.oldest[thread] + 1) % NUM_CKPT
                self.live[thread] -= 1

        # vectors at the end of the cycle
        for thread in range(2):
            live_before = self.live[thread] - int(created[thread]) + inputs.ckpt_free[thread]
            self.alloc[thread] = (self.alloc[thread] & ~released[thread]) | granted[thread]
            if created[thread] or self.live[thread] == 0:
                self.held[thread] = 0
            elif live_before > 0:
                self.held[thread] |= released[thread]

        # flush start and walk steps
        for thread in range(2):
            if inputs.flush_valid[thread]:
                if busy[thread]:
                    raise ProtocolError(f"cycle {self.cycle}: flush of busy thread {thread}")
                self.pending[thread] = False
                self.start_walk(thread, inputs.flush_id[thread])

        self.advance_walks()

        # invariants
        for thread in range(2):
            occupancy = popcount(self.alloc[thread])
            if earlier[thread] and occupancy > max(self.cap[thread], ECO2_FLOOR if self.options.eco2 else 0):
                raise InvariantError(f"cycle {x}: thread {thread} passed its cap by allocation")
        if self.alloc[0] & self.alloc[1]:
            raise InvariantError(f"cycle {x}: a tag is allocated to both threads")

        self.out_grant = (grant_valid, grant_refused, grant_tag)
        self.rotation = (self.rotation + 1) % NUM_BANKS

    def create_checkpoint(self, thread, slot, inputs, released, grant_valid, grant_tag):
        x = self.cycle
        expected = 0 if self.youngest[thread] is None else (self.youngest[thread] + 1) % NUM_CKPT
        if inputs.ckpt_id != expected:
            raise ProtocolError(f"cycle {x}: checkpoint id {inputs.ckpt_id}, expected {expected}")
        if self.live[thread] == NUM_CKPT:
            raise ProtocolError(f"cycle {x}: thread {thread} has 64 live checkpoints")
        row = self.alloc[thread] & ~released[thread]
        for earlier_slot in range(slot):
            if grant_valid[earlier_slot] and inputs.req_thread[earlier_slot] == thread:
                row |= 1 << grant_tag[earlier_slot]
        self.ckpt_mem[thread][inputs.ckpt_id] = row
        if self.live[thread] == 0:
            self.oldest[thread] = inputs.ckpt_id
        self.youngest[thread] = inputs.ckpt_id
        self.live[thread] += 1

    def is_live(self, thread, checkpoint):
        if self.live[thread] == 0:
            return False
        return (checkpoint - self.oldest[thread]) % NUM_CKPT < self.live[thread]

    def start_walk(self, thread, checkpoint):
        x = self.cycle
        if not self.is_live(thread, checkpoint):
            raise ProtocolError(f"cycle {x}: flush of thread {thread} to checkpoint {checkpoint} not live")
        count = (self.youngest[thread] - checkpoint) % NUM_CKPT
        younger = [(checkpoint + 1 + i) % NUM_CKPT for i in range(count)]
        if self.options.wrong_walk_order:
            rows = [checkpoint] + younger
        else:
            rows = younger + [checkpoint]
        self.walk[thread] = {"start": x, "rows": rows, "target": checkpoint}
        last_and = x + self.options.walk_and_delay + len(rows) - 1
        self.busy_until[thread] = last_and + self.options.walk_recount
        if self.busy_until[thread] - x > len(rows) + 6:
            raise InvariantError(f"cycle {x}: walk busy longer than W+6")

    def advance_walks(self):
        x = self.cycle
        for thread in range(2):
            walk = self.walk[thread]
            if walk is None:
                continue
            index = x - walk["start"] - self.options.walk_and_delay
            if index < 0 or index >= len(walk["rows"]):
                continue
            row_id = walk["rows"][index]
            row = self.ckpt_mem[thread][row_id]
            self.alloc[thread] &= row
            if row_id == walk["target"]:
                self.held[thread] |= row & ~self.alloc[thread]
            if index == len(walk["rows"]) - 1:
                target = walk["target"]
                self.youngest[thread] = target
                self.live[thread] = (target - self.oldest[thread]) % NUM_CKPT + 1
                self.walk[thread] = None

    # Reads

    def arbitrate_reads(self, inputs):
        x = self.cycle
        replay = [0] * NUM_READ
        winners = []
        for bank in range(NUM_BANKS):
            ports = [p for p in range(NUM_READ) if inputs.rd_valid[p] and bank_of(inputs.rd_tag[p]) == bank]
            if self.options.eco1:
                ports.sort(key=self.eco1_priority)
            for position, port in enumerate(ports):
                if position < 2:
                    winners.append((port, inputs.rd_tag[port], 2 * bank + position))
                else:
                    replay[port] = 1
        won = {port for port, _, _ in winners}
        for port in range(NUM_READ):
            if not inputs.rd_valid[port]:
                continue
            if port in won:
                self.loss[port] = 0
                self.loss_run[port] = 0
            else:
                self.loss[port] = min(2, self.loss[port] + 1)
                self.loss_run[port] += 1
                self.max_losses = max(self.max_losses, self.loss_run[port])
        if self.options.eco1 and self.max_losses > ECO1_MAX_LOSSES:
            raise InvariantError(f"cycle {x}: a read port lost {self.max_losses} times in a row")
        self.eco1_reverse = not self.eco1_reverse
        self.out_replay = replay
        self.read_queue[x] = winners
        self.lane_pipe.setdefault(x + 1, {})["rd"] = [(q, row_of(tag)) for _, tag, q in winners]

    def eco1_priority(self, port):
        return eco1_key(port, self.loss[port], self.eco1_reverse and not self.options.eco1_port_order)

    def visible_value(self, tag, n):
        latest = None
        for m, value in self.wb_history.get(tag, []):
            if m <= n + 1:
                latest = value
        return latest

    def resolve_reads(self, x):
        """Forwarding compare of the reads of n = x-2, in cycle n+2."""
        n = x - 2
        winners = self.read_queue.pop(n, None)
        if winners is None:
            return
        controls = []
        fetches = []
        for port, tag, q in winners:
            bank = bank_of(tag)
            row = row_of(tag)
            bus = None
            for j, wb_tag in self.last_wb:
                if wb_tag == tag:
                    bus = j
            entry = None
            for index, slot in enumerate(self.lane_buffer[bank]):
                if slot is not None and slot["valid"] and slot["row"] == row:
                    if entry is not None:
                        raise ProtocolError(f"cycle {x}: tag {tag} written again while its last write is buffered")
                    entry = index
            if bus is not None:
                source = ("bypass", bus)
                controls.append((port, 8 + bus, None, 0))
            elif entry is not None:
                source = ("buffer", bank, entry)
                controls.append((port, q, (q, entry + 1), 0))
            else:
                stored = self.memory.get(tag)
                source = ("memory", stored)
                controls.append((port, q, (q, 0), int(tag in self.written)))
            fetches.append((port, tag, source, tag in self.written))
        self.fetch_queue[n] = fetches
        self.lane_pipe.setdefault(n + 3, {})["opd"] = controls

    def fetch_reads(self, x):
        """Merge and crossbar of the reads of n = x-3, in cycle n+3."""
        n = x - 3
        fetches = self.fetch_queue.pop(n, None)
        if fetches is None:
            return
        operands = [Operand() for _ in range(NUM_READ)]
        for port, tag, source, written in fetches:
            expected = self.visible_value(tag, n)
            perr = [False] * NUM_LANES
            if source[0] == "bypass":
                data = self.bypass[source[1]]
                clean = data
            elif source[0] == "buffer":
                slot = self.lane_buffer[source[1]][source[2]]
                data = slot["value"]
                clean = data
            else:
                stored = source[1]
                if stored is None:
                    data = None
                    clean = None
                else:
                    data = stored["data"]
                    clean = stored["clean"]
                    if written:
                        perr = [slice_parity(lane_slice(data, lane)) != stored["parity"][lane]
                                for lane in range(NUM_LANES)]
            if expected is not None and clean != expected:
                raise InvariantError(f"cycle {x}: read of tag {tag} at n={n} returned a stale value")
            operands[port] = Operand(True, data if expected is not None else None, perr)
        self.opd_pipe[n + 4] = operands

    # Writes

    def check_credits(self, inputs):
        x = self.cycle
        for j in range(NUM_WB):
            if not inputs.wb_valid[j]:
                continue
            bank = bank_of(inputs.wb_tag[j])
            if self.core_credit[bank] == 0:
                raise ProtocolError(f"cycle {x}: writeback to bank {bank} without a credit")
            self.core_credit[bank] -= 1

    def schedule_writes(self, inputs):
        """Schedule of port cycle m, carried out at the end of m+1."""
        x = self.cycle
        new = [(j, inputs.wb_tag[j], inputs.wb_data[j]) for j in range(NUM_WB) if inputs.wb_valid[j]]
        for j, tag, value in new:
            self.wb_history.setdefault(tag, []).append((x, value))
        schedule = {"commits": [], "loads": []}
        wr_controls = {}
        ld_controls = {}
        for bank in range(NUM_BANKS):
            arriving = [item for item in new if bank_of(item[1]) == bank]
            in_use = {entry["index"] for entry in self.plan[bank]}
            if self.plan[bank]:
                drain = self.plan[bank].pop(0)
                schedule["commits"].append((bank, drain["tag"], drain["value"], ("buffer", drain["index"])))
                wr_controls[bank] = (row_of(drain["tag"]), 8 + drain["index"])
                loading = arriving
            elif arriving:
                j, tag, value = arriving[0]
                schedule["commits"].append((bank, tag, value, ("bus", j)))
                wr_controls[bank] = (row_of(tag), j)
                loading = arriving[1:]
            else:
                loading = []
            for j, tag, value in loading:
                free = [e for e in range(self.options.wb_depth) if e not in in_use]
                if not free:
                    raise InvariantError(f"cycle {x}: write buffer of bank {bank} overflows")
                index = free[0]
                in_use.add(index)
                self.plan[bank].append({"index": index, "tag": tag, "value": value})
                schedule["loads"].append((bank, index, tag, value))
                ld_controls[j] = (bank, index)
        self.lane_pipe.setdefault(x + 1, {})["wr"] = wr_controls
        self.lane_pipe[x + 1]["ld"] = ld_controls
        self.pending_edges[x + 1] = schedule
        self.arriving_now = new
        return schedule

    def end_of_cycle(self, inputs, schedule):
        x = self.cycle

        # commits and loads scheduled in x-1 take place at this edge
        due = self.pending_edges.pop(x, None)
        if due is not None:
            for bank, tag, value, source in due["commits"]:
                stored = value
                if inputs.inject_armed and row_of(tag) == inputs.inject_row:
                    stored = value ^ INJECT_BITS
                self.memory[tag] = {"data": stored, "clean": value, "parity": value_parity(value)}
                if source[0] == "buffer":
                    self.lane_buffer[bank][source[1]]["valid"] = False
            for bank, index, tag, value in due["loads"]:
                slot = self.lane_buffer[bank][index]
                if slot is not None and slot["valid"]:
                    raise InvariantError(f"cycle {x}: buffer entry {index} of bank {bank} reloaded while valid")
                self.lane_buffer[bank][index] = {"valid": True, "row": row_of(tag), "value": value}
        self.bypass = [None] * NUM_WB
        for j, tag, value in self.arrived.get(x - 1, []):
            self.bypass[j] = value

        # schedule of this cycle
        for _, tag, _ in self.arriving_now:
            self.written.add(tag)
        self.last_wb = [(j, tag) for j, tag, _ in self.arriving_now]
        self.arrived = {x: self.arriving_now}

        # credits
        committed = {bank for bank, _, _, _ in schedule["commits"]}
        for bank in range(NUM_BANKS):
            pending = self.credit_count[bank] + int(bank in committed)
            self.credit_reg[bank] = int(pending > 0)
            self.credit_count[bank] = pending - int(pending > 0)

        # caps and registers. An interval that ends in the cycle of an
        # INTERVAL write still moves, and the write restarts the counts.
        self.stall_count = [self.stall_count[t] + inputs.miss_stall[t] for t in range(2)]
        if self.interval:
            self.interval_count += 1
            if self.interval_count >= self.interval:
                self.moves[x + self.options.cap_move_delay] = self.interval_end()
        written_caps = set()
        if inputs.reg_write is not None:
            written_caps = self.apply_reg_write(*inputs.reg_write)
        if written_caps:
            for landing in [cycle for cycle in self.moves if cycle > x]:
                del self.moves[landing]
        for thread, amount in self.moves.pop(x, None) or []:
            if thread not in written_caps:
                self.cap[thread] += amount

    def interval_end(self):
        """Move of one interval end, from the caps before any write of this
        cycle with every move still under way added, so that with INTERVAL 1
        or 2 the moves add up as if each had landed before the next began."""
        self.interval_count = 0
        stalled = [self.stall_count[t] >= self.stall_thresh for t in range(2)]
        self.stall_snapshot = list(self.stall_count)
        self.stall_count = [0, 0]
        if stalled[0] == stalled[1]:
            return None
        cap = list(self.cap)
        for move in self.moves.values():
            for thread, amount in move or []:
                cap[thread] += amount
        source = 0 if stalled[0] else 1
        other = 1 - source
        amount = min(self.cap_step, cap[source] - self.cap_min, self.cap_max - cap[other])
        if amount <= 0:
            return None
        return [(source, -amount), (other, amount)]


# Directed scenarios


class Driver:
    """Core side of the self-test: keeps credits and a program-order record of
    each thread's grants, so a flush can be checked against what was live."""

    def __init__(self, options):
        self.model = PrfModel(options)
        self.credit = [0] * NUM_BANKS
        self.outputs = {}
        self.program = [[], []]

    @property
    def cycle(self):
        return self.model.cycle

    def step(self, inputs=None):
        inputs = inputs or Inputs()
        for j in range(NUM_WB):
            if inputs.wb_valid[j]:
                self.credit[bank_of(inputs.wb_tag[j])] -= 1
        out = self.model.step(inputs)
        self.outputs[self.model.cycle - 1] = out
        if inputs.rst:
            self.credit = [0] * NUM_BANKS
        for bank in range(NUM_BANKS):
            self.credit[bank] += out.credit[bank]
        return out

    def reset(self, cycles=3):
        for _ in range(cycles):
            self.step(Inputs(rst=True))
        self.program = [[], []]

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def request(self, threads, retry=None, ckpt=None, releases=(), reg_write=None):
        """One group of requests; returns the responses of the next cycle."""
        inputs = Inputs(reg_write=reg_write)
        for slot, thread in enumerate(threads):
            inputs.req_valid[slot] = 1
            inputs.req_thread[slot] = thread
            inputs.req_retry[slot] = int(bool(retry and retry[slot]))
        for slot, (thread, tag) in enumerate(releases):
            inputs.rel_valid[slot] = 1
            inputs.rel_thread[slot] = thread
            inputs.rel_tag[slot] = tag
        if ckpt is not None:
            thread, slot, ident = ckpt
            inputs.ckpt_valid = 1
            inputs.ckpt_thread = thread
            inputs.ckpt_slot = slot
            inputs.ckpt_id = ident
        self.step(inputs)
        out = self.step()
        result = []
        for slot, thread in enumerate(threads):
            if ckpt is not None and ckpt[1] == slot and not out.ckpt_dropped:
                self.program[ckpt[0]].append(("ckpt", ckpt[2]))
            if out.gnt_valid[slot]:
                self.program[thread].append(["grant", out.gnt_tag[slot], False])
                result.append(out.gnt_tag[slot])
            elif out.gnt_refused[slot]:
                result.append("refused")
            else:
                result.append(None)
        if ckpt is not None and ckpt[1] >= len(threads) and not out.ckpt_dropped:
            self.program[ckpt[0]].append(("ckpt", ckpt[2]))
        for thread, tag in releases:
            for entry in reversed(self.program[thread]):
                if entry[0] == "grant" and entry[1] == tag and not entry[2]:
                    entry[2] = True
                    break
        return result, out

    def create(self, thread, ident):
        return self.request([], ckpt=(thread, 0, ident))

    def release(self, thread, tag):
        return self.request([], releases=[(thread, tag)])

    def flush(self, thread, checkpoint):
        inputs = Inputs()
        inputs.flush_valid[thread] = 1
        inputs.flush_id[thread] = checkpoint
        start = self.cycle
        self.step(inputs)
        while self.step().busy[thread]:
            if self.cycle - start > NUM_CKPT + 8:
                raise InvariantError("flush walk does not end")
        busy_cycles = self.cycle - start - 2
        position = self.program[thread].index(("ckpt", checkpoint))
        del self.program[thread][position + 1:]
        expected = 0
        for entry in self.program[thread]:
            if entry[0] == "grant" and not entry[2]:
                expected |= 1 << entry[1]
        actual = self.model.alloc[thread]
        leaked = actual & ~expected
        lost = expected & ~actual
        if leaked or lost:
            raise InvariantError(
                f"flush of thread {thread} to {checkpoint}: leaked tags {bit_list(leaked)}, "
                f"freed live tags {bit_list(lost)}")
        return busy_cycles

    def write(self, tags_values):
        inputs = Inputs()
        for j, (tag, value) in enumerate(tags_values):
            inputs.wb_valid[j] = 1
            inputs.wb_tag[j] = tag
            inputs.wb_data[j] = value
        return inputs


def bit_list(vector):
    return [i for i in range(NUM_REGS) if vector >> i & 1]


def check(condition, message):
    if not condition:
        raise InvariantError(message)


def scenario_reset_rotation(options):
    driver = Driver(options)
    driver.reset()
    first = driver.cycle
    out = driver.step(Inputs())
    check(out.busy == [0, 0], "busy high in the first cycle after reset")
    depth = options.wb_depth
    driver.idle(depth + 3)
    credits = [driver.outputs[first + i].credit[0] for i in range(depth + 4)]
    check(credits == [0] + [1] * (depth + 1) + [0, 0], f"credit pulses after reset {credits}")
    driver.reset()
    tags, _ = driver.request([0, 0, 0, 0])
    check(tags == [0, 1, 2, 3], f"first grants {tags}")
    tags, _ = driver.request([1, 1, 1, 1])
    check(tags == [6, 7, 4, 5], f"second grants {tags}")
    return f"grants {[0, 1, 2, 3]} then {tags}, {options.wb_depth + 1} credits a bank after reset"


def scenario_reset_traffic(options):
    driver = Driver(options)
    driver.reset()
    driver.idle(options.wb_depth + 3)
    driver.request([0, 1, 0, 1])
    inputs = driver.write([(5, 123)])
    inputs.rd_valid[2] = 1
    inputs.rd_tag[2] = 5
    driver.step(inputs)
    held = Inputs(rst=True, rd_valid=[1] * NUM_READ, rd_tag=list(range(NUM_READ)))
    held.req_valid = [1, 1, 1, 1]
    outputs = [driver.step(held) for _ in range(16)]
    check(all(out.busy == [1, 1] and not any(out.credit) for out in outputs), "ports open in reset")
    check(all(not any(op.valid for op in out.opd) for out in outputs), "operand valid in reset")
    check(all(out.replay == [1] * NUM_READ for out in outputs[1:]), "read taken in reset")
    check(not any(any(out.gnt_valid) or any(out.gnt_refused) for out in outputs), "response in reset")
    first = driver.step(Inputs(req_valid=[1, 0, 0, 0]))
    check(first.busy == [0, 0] and first.replay == [1] * NUM_READ, "first cycle after reset")
    after = driver.step()
    check(after.gnt_valid[0] == 1 and after.gnt_tag[0] == 0, "request in the first cycle after reset lost")
    check(driver.model.alloc[1] == 0 and popcount(driver.model.alloc[0]) == 1, "allocation survived reset")
    return "ports refuse in reset, request in the first cycle after it granted tag 0"


def scenario_refusal(options):
    driver = Driver(options)
    driver.reset()
    driver.request([], reg_write=(REG_CAP0, 2, 0xF))
    tags, out = driver.request([0, 0, 0, 1], ckpt=(0, 3, 0))
    check(tags[2] == "refused" and isinstance(tags[3], int), f"cap refusal {tags}")
    check(out.ckpt_dropped == 1, "create after a refused slot not dropped")
    tags, out = driver.request([0, 1], ckpt=(0, 0, 0))
    check(tags[0] == "refused" and isinstance(tags[1], int), f"sticky drop {tags}")
    check(out.ckpt_dropped == 1, "create with a pending refusal not dropped")
    driver.request([], reg_write=(REG_CAP0, 8, 0xF))
    tags, out = driver.request([0, 0], retry=[1, 0], ckpt=(0, 1, 0))
    check(all(isinstance(tag, int) for tag in tags) and out.ckpt_dropped == 0, f"retry {tags}")
    row = driver.model.ckpt_mem[0][0]
    check(row >> tags[0] & 1 and not row >> tags[1] & 1, "checkpoint row misplaced")
    check(popcount(row) == 3, "checkpoint row size")
    return "cap refusal, sticky drop, dropped creates, retry and slot position of the row"


def scenario_second_flush(options):
    driver = Driver(options)
    driver.reset()
    tags, _ = driver.request([0])
    victim = tags[0]
    driver.request([0, 0])
    driver.create(0, 0)
    driver.request([0])
    driver.create(0, 1)
    driver.release(0, victim)
    driver.create(0, 2)
    for _ in range(4):
        tags, _ = driver.request([0, 0, 0, 0])
        if victim in tags:
            break
    check(victim in tags, "wrong-path grant of the released tag did not happen")
    busy = driver.flush(0, 1)
    check(busy <= 2 + 6, f"walk of two rows kept busy {busy} cycles")
    regranted = False
    for _ in range(4):
        tags, _ = driver.request([0, 0, 0, 0])
        regranted |= victim in tags
    driver.flush(0, 0)
    return f"tag {victim} held back after the first flush (granted again: {regranted}), no leak at the second"


def scenario_write_burst(options):
    driver = Driver(options)
    driver.reset()
    driver.idle(options.wb_depth + 3)
    tags = [4 * i for i in range(6)]
    values = {tag: random.getrandbits(NUM_REGS) for tag in tags}
    waiting = list(tags)
    sent = {}
    while waiting:
        batch = waiting[:driver.credit[0]]
        waiting = waiting[len(batch):]
        sent.update({tag: driver.cycle for tag in batch})
        driver.step(driver.write([(tag, values[tag]) for tag in batch]))
    waited = max(sent.values()) > min(sent.values())
    check(waited == (len(tags) > options.wb_depth + 1), "burst not limited by the credits")

    # sustained pressure on one bank, reads of every new value at m-1 .. m+2
    history = {}
    plan = []
    stream = [4 * (8 + i % 40) for i in range(120)]
    cycle_reads = {}
    for index, tag in enumerate(stream):
        while driver.credit[0] == 0:
            driver.step(Inputs(rd_valid=[0] * 8))
        value = random.getrandbits(NUM_REGS)
        m = driver.cycle
        history.setdefault(tag, []).append((m, value))
        inputs = driver.write([(tag, value)])
        driver.step(inputs)
        plan.append((tag, m))
    driver.idle(options.wb_depth + 6)
    check(driver.credit[0] == options.wb_depth + 1, f"credits not all back: {driver.credit[0]}")

    # read around a writeback: m = n-1, n, n+1 see it, n+2 does not
    tag = 4 * 60 + 1
    old = random.getrandbits(NUM_REGS)
    new = random.getrandbits(NUM_REGS)
    driver.step(driver.write([(tag, old)]))
    driver.idle(4)
    results = {}
    for offset in (-1, 0, 1, 2):
        driver.step(driver.write([(tag, old)]))
        driver.idle(4)
        start = driver.cycle
        m = start + 1 + offset
        for cycle in range(start, start + 8):
            inputs = Inputs()
            if cycle == start + 1:
                inputs.rd_valid[0] = 1
                inputs.rd_tag[0] = tag
            if cycle == m:
                inputs.wb_valid[0] = 1
                inputs.wb_tag[0] = tag
                inputs.wb_data[0] = new
            driver.step(inputs)
        operand = driver.outputs[start + 5].opd[0]
        check(operand.valid, "operand missing")
        results[offset] = "new" if operand.data == new else "old"
        driver.idle(4)
    check(results == {-1: "new", 0: "new", 1: "new", 2: "old"}, f"visibility {results}")

    # four writes a cycle, one a bank, sustained
    sent = 0
    start = driver.cycle
    for cycle in range(200):
        batch = []
        for bank in range(NUM_BANKS):
            if driver.credit[bank] > 0:
                batch.append((4 * (cycle % 64) + bank, cycle))
        sent += len(batch)
        driver.step(driver.write(batch))
    rate = sent / 200
    check(rate >= 3.99, f"write rate {rate}")
    return f"six to one bank with {options.wb_depth + 1} credits, no overflow; m-n visibility {results}; write rate {rate:.2f}"


def scenario_parity(options):
    driver = Driver(options)
    driver.reset()
    driver.idle(8)
    tag = 4 * 5 + 2
    value = random.getrandbits(NUM_REGS)
    inputs = driver.write([(tag, value)])
    driver.step(inputs)
    armed = Inputs(inject_armed=True, inject_row=5)
    driver.step(armed)
    read = Inputs()
    read.rd_valid[3] = 1
    read.rd_tag[3] = tag
    read.rd_valid[4] = 1
    read.rd_tag[4] = 4 * 9 + 2
    start = driver.cycle
    driver.step(read)
    driver.idle(5)
    operand = driver.outputs[start + 4].opd[3]
    check(operand.valid and all(operand.perr), "injected error not flagged")
    check(operand.data == value ^ INJECT_BITS, "injected data not returned")
    check(driver.outputs[start + 1].lane["rd"] == [(4, 5), (5, 9)], "lane read controls")
    check(driver.outputs[start + 3].lane["opd"] == [(3, 4, (4, 0), 1), (4, 5, (5, 0), 0)],
          "lane operand controls")
    unwritten = driver.outputs[start + 4].opd[4]
    check(unwritten.valid and not any(unwritten.perr), "unwritten register flagged")
    check(driver.model.reg_read(REG_STATUS) == 1, "STATUS.PERR not set")
    driver.step(Inputs(reg_write=(REG_STATUS, 1, 0xF)))
    check(driver.model.reg_read(REG_STATUS) == 0, "STATUS.PERR not cleared")

    # a writeback at m = n+1 under injection goes through the bypass, no flag
    start = driver.cycle
    for cycle in range(8):
        inputs = Inputs(inject_armed=True, inject_row=5)
        if cycle == 0:
            inputs.rd_valid[0] = 1
            inputs.rd_tag[0] = tag
        if cycle == 1:
            inputs.wb_valid[0] = 1
            inputs.wb_tag[0] = tag
            inputs.wb_data[0] = value
        driver.step(inputs)
    operand = driver.outputs[start + 4].opd[0]
    check(operand.data == value and not any(operand.perr), "bypass read flagged")
    return "memory read flagged in all lanes, bypass and unwritten reads clean, STATUS.PERR set and cleared"


def scenario_caps(options):
    driver = Driver(options)
    driver.reset()
    driver.step(Inputs(reg_write=(REG_STALL_THRESH, 5, 0xF)))
    driver.step(Inputs(reg_write=(REG_INTERVAL, 10, 0xF)))
    model = driver.model
    delay = options.cap_move_delay
    for step in range(1, 21 + delay):
        write = (REG_CAP1, 200, 0xF) if step == 20 + delay else None
        driver.step(Inputs(miss_stall=[1, 0], reg_write=write))
        if step == 10 + delay:
            check(model.cap == [120, 136], f"caps after one interval {model.cap}")
            check(model.reg_read(REG_STALL0) == 10, "STALL0 snapshot")
    check(model.cap == [112, 200], f"cap write against the move {model.cap}")
    return f"move of CAP_STEP at the interval end, write wins: caps {model.cap}"


def scenario_cap_overlap(options):
    def setup(caps, cap_min, cap_max, interval):
        driver = Driver(options)
        driver.reset()
        settings = [(REG_STALL_THRESH, 1), (REG_CAP_STEP, 3), (REG_CAP_MIN, cap_min), (REG_CAP_MAX, cap_max),
                    (REG_CAP0, caps[0]), (REG_CAP1, caps[1]), (REG_INTERVAL, interval)]
        for offset, value in settings:
            driver.step(Inputs(reg_write=(offset, value, 0xF)))
        return driver

    # caps after each cycle of a thread 0 stall, the first cycle being 0
    def stall(driver, cycles, stalled=None, writes=None):
        trace = []
        for step in range(cycles):
            miss = [1, 0] if stalled is None or step < stalled else [0, 0]
            driver.step(Inputs(miss_stall=miss, reg_write=(writes or {}).get(step)))
            trace.append(list(driver.model.cap))
        return trace

    # INTERVAL 2: the interval ends in cycle 1, 3, 5 and so on, and each move
    # lands two cycles later
    trace = stall(setup([128, 128], 32, 224, 2), 100)
    for step, caps in enumerate(trace):
        landed = (step - 3) // 2 + 1 if step >= 3 else 0
        cap0 = max(32, 128 - 3 * landed)
        check(caps == [cap0, 256 - cap0], f"INTERVAL 2, cycle {step}: caps {caps}, expected {[cap0, 256 - cap0]}")

    # INTERVAL 1: 3 every cycle from cycle 2 on, then a last move of 1
    trace = stall(setup([250, 250], 0, 511, 1), 100)
    for step, caps in enumerate(trace):
        cap0 = max(0, 250 - 3 * (step - 1)) if step >= 2 else 250
        check(caps == [cap0, 500 - cap0], f"INTERVAL 1, cycle {step}: caps {caps}, expected {[cap0, 500 - cap0]}")

    # INTERVAL 5 ends in cycle 4 and moves 36 to 33 at the end of cycle 6. A
    # write of INTERVAL 1 in cycle 5 makes cycle 6 an interval end, whose move
    # sees that landing and takes the last register to CAP_MIN; a write in
    # cycle 4 keeps that interval's move and makes cycle 5 an end.
    for write_cycle, expected in ((5, [36] * 6 + [33, 33] + [32] * 8), (4, [36] * 6 + [33] + [32] * 9)):
        driver = setup([36, 100], 32, 300, 5)
        trace = stall(driver, 16, writes={write_cycle: (REG_INTERVAL, 1, 0xF)})
        check([caps[0] for caps in trace] == expected,
              f"INTERVAL 1 written in cycle {write_cycle}: CAP0 {[caps[0] for caps in trace]}, expected {expected}")
        check(trace[-1] == [32, 104], f"INTERVAL 1 written in cycle {write_cycle}: caps {trace[-1]}")

    # A cap write in cycle 10 of a 30-cycle stall with INTERVAL 1 cancels the
    # moves of cycles 9 and 10 and wins over the landing of cycle 8's move
    for write, expected in (((REG_CAP0, 0, 0x0), [119, 124]), ((REG_CAP0, 150, 0xF), [93, 124]),
                            ((REG_CAP1, 60, 0xF), [116, 117])):
        trace = stall(setup([200, 40], 0, 300, 1), 36, stalled=30, writes={10: write})
        check(trace[-1] == expected, f"cap write {write} in an INTERVAL 1 stall: caps {trace[-1]}, expected {expected}")
    check(trace[9:14] == [[176, 64], [173, 60], [173, 60], [173, 60], [170, 63]], f"CAP1 write against three moves {trace[9:14]}")

    # Misses while INTERVAL is 0 are not counted, since its write restarts
    # the counts, so only thread 0 is stalled when the interval ends
    driver = setup([128, 128], 32, 224, 0)
    for _ in range(20):
        driver.step(Inputs(miss_stall=[0, 1]))
    driver.step(Inputs(reg_write=(REG_INTERVAL, 3, 0xF)))
    stall(driver, 3)
    stalls = [driver.model.reg_read(REG_STALL0), driver.model.reg_read(REG_STALL1)]
    driver.idle(2)
    check(stalls == [3, 0] and driver.model.cap == [125, 131], f"restarted counts: STALL {stalls}, caps {driver.model.cap}")
    return "INTERVAL 2 and 1 move 3 a move up to the limits, a restart and cap writes meet moves under way"


def scenario_eco(options):
    report = []
    for rule in ("base", "eco1"):
        eco_options = Options(**vars(options))
        eco_options.eco1 = rule == "eco1"
        driver = Driver(eco_options)
        driver.reset()
        driver.idle(2)
        driver.step(driver.write([(0, 1)]))
        wins = [0] * NUM_READ
        for cycle in range(100):
            inputs = Inputs(rd_valid=[1] * NUM_READ, rd_tag=[0] * NUM_READ)
            driver.step(inputs)
            out = driver.outputs[driver.cycle - 1]
            if cycle:
                for port in range(NUM_READ):
                    wins[port] += 1 - out.replay[port]
        report.append(f"{rule}: longest loss run {driver.model.max_losses}, wins {wins}")
    eco_options = Options(**vars(options))
    eco_options.eco2 = True
    driver = Driver(eco_options)
    driver.reset()
    driver.request([], reg_write=(REG_CAP0, 20, 0xF))
    granted = 0
    for _ in range(12):
        tags, _ = driver.request([0, 0, 0, 0])
        granted += sum(isinstance(tag, int) for tag in tags)
        if "refused" in tags:
            driver.request([0], retry=[1])
            granted += 1
    check(popcount(driver.model.alloc[0]) == ECO2_FLOOR, f"floor occupancy {popcount(driver.model.alloc[0])}")
    report.append(f"eco2: cap 20 allocates up to {ECO2_FLOOR}")
    return "; ".join(report)


def scenario_random_rename(options):
    driver = Driver(options)
    driver.reset()
    rng = random.Random(7)
    live = [[], []]
    pending = [False, False]
    flushes = 0
    groups = 0

    def youngest(thread):
        ids = [entry[1] for entry in driver.program[thread] if entry[0] == "ckpt"]
        return ids[-1] if ids else None

    def releasable(thread):
        limit = len(driver.program[thread])
        if live[thread]:
            limit = driver.program[thread].index(("ckpt", live[thread][0]))
        return [entry[1] for entry in driver.program[thread][:limit] if entry[0] == "grant" and not entry[2]]

    for _ in range(1500):
        action = rng.random()
        thread = rng.randrange(2)
        if action < 0.08 and live[thread]:
            checkpoint = rng.choice(live[thread])
            driver.flush(thread, checkpoint)
            del live[thread][live[thread].index(checkpoint) + 1:]
            pending[thread] = False
            flushes += 1
            continue
        if action < 0.12 and live[thread]:
            inputs = Inputs()
            inputs.ckpt_free[thread] = 1
            driver.step(inputs)
            live[thread].pop(0)
            continue
        if action < 0.30:
            candidates = releasable(thread)
            rng.shuffle(candidates)
            pairs = [(thread, tag) for tag in candidates[:rng.randint(1, 4)]]
            if pairs:
                driver.request([], releases=pairs)
            continue
        slots = [rng.randrange(2) for _ in range(rng.randint(1, 4))]
        retry = []
        seen = set()
        for slot_thread in slots:
            retry.append(int(pending[slot_thread] and slot_thread not in seen))
            seen.add(slot_thread)
        ckpt = None
        create_thread = rng.randrange(2)
        if rng.random() < 0.3 and len(live[create_thread]) < 60:
            last = youngest(create_thread)
            ident = 0 if last is None else (last + 1) % NUM_CKPT
            ckpt = (create_thread, rng.randint(0, len(slots)), ident)
        tags, out = driver.request(slots, retry=retry, ckpt=ckpt)
        groups += 1
        for slot_thread, tag in zip(slots, tags):
            if tag == "refused":
                pending[slot_thread] = True
            elif isinstance(tag, int):
                pending[slot_thread] = False
        if ckpt is not None and not out.ckpt_dropped:
            live[create_thread].append(ckpt[2])
    return f"{groups} groups, {flushes} flushes checked against program order"


def scenario_random_traffic(options):
    driver = Driver(options)
    driver.reset()
    rng = random.Random(11)
    reads = 0
    writes = 0
    last_write = {}
    for _ in range(3000):
        inputs = Inputs()
        budget = list(driver.credit)
        used = set()
        for j in range(NUM_WB):
            bank = rng.randrange(NUM_BANKS)
            if rng.random() < 0.7 and budget[bank] > 0:
                tag = 4 * rng.randrange(8) + bank
                if tag in used or driver.cycle - last_write.get(tag, -99) < 12:
                    continue
                last_write[tag] = driver.cycle
                used.add(tag)
                budget[bank] -= 1
                inputs.wb_valid[j] = 1
                inputs.wb_tag[j] = tag
                inputs.wb_data[j] = rng.getrandbits(NUM_REGS)
                writes += 1
        for port in range(NUM_READ):
            if rng.random() < 0.8:
                inputs.rd_valid[port] = 1
                inputs.rd_tag[port] = rng.randrange(32)
                reads += 1
        driver.step(inputs)
    return f"{writes} writebacks and {reads} reads on 32 registers, every operand matched the visibility rule"


SCENARIOS = [
    ("reset and rotation", scenario_reset_rotation),
    ("reset in traffic", scenario_reset_traffic),
    ("refusal and checkpoints", scenario_refusal),
    ("second flush", scenario_second_flush),
    ("write burst", scenario_write_burst),
    ("parity", scenario_parity),
    ("caps", scenario_caps),
    ("cap overlap", scenario_cap_overlap),
    ("late changes", scenario_eco),
    ("random rename", scenario_random_rename),
    ("random traffic", scenario_random_traffic),
]


def self_test(options):
    random.seed(1)
    failed = 0
    for name, scenario in SCENARIOS:
        try:
            summary = scenario(options)
            print(f"PASS {name}: {summary}")
        except (InvariantError, ProtocolError) as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(SCENARIOS) - failed} of {len(SCENARIOS)} scenarios passed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--wb-depth", type=int, default=4)
    parser.add_argument("--wrong-walk-order", action="store_true",
                        help="read row c first (a wrong rule, to see the checks fail)")
    parser.add_argument("--extra-credit", action="store_true",
                        help="return WB_DEPTH+2 credits after reset (a wrong rule)")
    parser.add_argument("--eco1-port-order", action="store_true",
                        help="break ties between ports at count 2 by port order every cycle (starves)")
    parser.add_argument("--eco1-bound", action="store_true",
                        help="search every ECO 1 count state for the longest loss run (about a minute)")
    arguments = parser.parse_args()
    if arguments.eco1_bound:
        states, bounds = eco1_bound(arguments.eco1_port_order)
        print(f"ECO 1 loss bound over {states} states, by port: {bounds}")
        if max(bounds) > ECO1_MAX_LOSSES:
            print(f"FAIL longest loss run above {ECO1_MAX_LOSSES}")
            return 1
        print("PASS")
        return 0
    if not arguments.self_test:
        parser.print_help()
        return 2
    options = Options(
        wb_depth=arguments.wb_depth,
        wrong_walk_order=arguments.wrong_walk_order,
        extra_credit=arguments.extra_credit,
        eco1_port_order=arguments.eco1_port_order,
    )
    return self_test(options)


if __name__ == "__main__":
    sys.exit(main())
