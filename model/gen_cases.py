#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Generator of the testbench case files
# =============================================================================
"""Writes tests/cases/RUN/{commands,fill,store}.hex, with every expected value
taken from mxu_model."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from mxu_model import (CONFLICT, CTRL, ILLEGAL, LOAD, MOVE, NREG, OPA, OPCOUNT, ROWS, STALL, STATUS, STORE,
                       WORD_MASK, ZERO, Engine, Op, decode)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# =============================================================================
# Command words read by tb/mxu_tb.sv
# =============================================================================
# word[7:0] code, [31:8] p, [63:32] a, [95:64] b, [127:96] c; a store line is
# the known mask of the eight words, then the beat. An op's b holds the gap
# (15:0), the fill latency (29:16), no queue entry (30) and an early beat (31).

CMD_OP = 0x01
CMD_IDLE = 0x02
CMD_WRITE = 0x03
CMD_READ = 0x04
CMD_DELAY = 0x05
CMD_STORE_READY = 0x06
CMD_RESET = 0x07
CMD_REG_RESET = 0x08
CMD_STALL_MARK = 0x09
CMD_STALL_CHECK = 0x0A
CMD_MEASURE = 0x0B
CMD_FIGURE = 0x0C
CMD_DRAIN_MARK = 0x0D
CMD_DRAIN_CHECK = 0x0E
CMD_WATCHDOG = 0x0F
CMD_END = 0x10
CMD_BEATS_WITHIN = 0x11
CMD_REPEAT = 0x12
CMD_RATE_MARK = 0x13
CMD_RATE_CHECK = 0x14
CMD_FILL_MARK = 0x15
CMD_FILLS_WITHIN = 0x16
CMD_REQUEST_HOLD = 0x17

READY_ALWAYS = 0
READY_RANDOM = 1
READY_HOLD = 2

# interface specification, section 7.1: 8 cfg_clk cycles of 5 ns
RESET_NS = 40.0
UNMAPPED = (0x018, 0x01C, 0x020, 0x040, 0x100, 0x7FC, 0x800, 0xFFC)
MISALIGNED = (0x001, 0x002, 0x003, 0x009, 0x00E, 0x013)


# =============================================================================
# Case builder
# =============================================================================

class Case:
    def __init__(self, name, seed, watchdog):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = Engine()
        self.commands = []
        self.fills = []
        self.stores = []
        self.since_idle = []
        self.writers_since_idle = False
        self.stall_marked = True
        self.word(CMD_WATCHDOG, a=watchdog)

    def word(self, code, p=0, a=0, b=0, c=0):
        self.commands.append((code & 0xFF) | (p & 0xFFFFFF) << 8 | (a & WORD_MASK) << 32
                             | (b & WORD_MASK) << 64 | (c & WORD_MASK) << 96)

    # -------------------------------------------------------------------------
    # Ops
    # -------------------------------------------------------------------------

    def op(self, op, gap=0, latency=0, early=False, fill=None, predicted=False):
        if isinstance(op, Op) and op.tag == 0 and op.unused == 0:
            op = Op(op.opcode, self.rng.getrandbits(8), op.tile, op.row, op.ra, op.rb, op.src, self.rng.getrandbits(12))
        word = op.encode() if isinstance(op, Op) else op
        decoded = decode(word)
        if decoded.opcode == LOAD:
            fill = self.rng.getrandbits(256) if fill is None else fill
            self.fills.append(fill)
        result = self.engine.execute(word, fill)
        if result.beat is not None:
            self.stores.append((result.beat, result.beat_known))

        # A one-row read behind a row write in flight may meet a conflict
        # bubble. OPA rows never do: rows r and r-2 of a stream of eight-row
        # ops always lie in different banks.
        reads_row = self.engine.row_slots(decoded) == 1 and (decoded.opcode == MOVE or decoded.src == 0)
        if reads_row and self.writers_since_idle and not predicted:
            self.engine.counter_known[CONFLICT] = False
        if decoded.opcode in (OPA, ZERO):
            self.writers_since_idle = True

        self.since_idle.append(word)
        latency = max(0, min(latency, 0x3FFF))
        unqueued = not self.engine.queued(decoded)
        self.word(CMD_OP, p=word >> 32, a=word,
                  b=(gap & 0xFFFF) | latency << 16 | int(unqueued) << 30 | int(early) << 31)
        return result

    def repeat(self, op, count, **options):
        """The same op count times, back to back; a LOAD would need a beat each."""
        assert op.opcode != LOAD and 0 < count < 1 << 24
        self.word(CMD_REPEAT, p=count)
        self.op(op, **options)
        for _ in range(count - 1):
            self.engine.execute(self.commands[-1] >> 32 & 0xFFFFFFFFFF)

    def opa(self, tile, ra, rb, **options):
        return self.op(Op(OPA, tile=tile, ra=ra, rb=rb, row=self.rng.randrange(8), src=self.rng.randrange(2)), **options)

    def zero(self, tile, **options):
        return self.op(Op(ZERO, tile=tile, ra=self.rng.randrange(16), rb=self.rng.randrange(16)), **options)

    def load(self, register, **options):
        return self.op(Op(LOAD, ra=register, tile=self.rng.randrange(32), rb=self.rng.randrange(16)), **options)

    def store_row(self, tile, row, **options):
        return self.op(Op(STORE, tile=tile, row=row, ra=self.rng.randrange(16), src=0), **options)

    def store_register(self, register, **options):
        return self.op(Op(STORE, ra=register, tile=self.rng.randrange(32), row=self.rng.randrange(8), src=1), **options)

    def move(self, tile, row, register, **options):
        return self.op(Op(MOVE, tile=tile, row=row, ra=register, rb=self.rng.randrange(16)), **options)

    def reserved(self, opcode, **options):
        return self.op(Op(opcode, tile=self.rng.randrange(32), row=self.rng.randrange(8), ra=self.rng.randrange(16),
                          rb=self.rng.randrange(16), src=self.rng.randrange(2)), **options)

    # -------------------------------------------------------------------------
    # Bursts whose conflict bubbles are known
    # -------------------------------------------------------------------------

    def burst(self, ops):
        """Ops sent back to back from idle, with CONFLICT predicted.

        The prediction follows the row schedule of the specification. Ops are
        accepted one per cycle while fewer than four queued ops wait, and an
        op accepted at edge k starts at edge k+1 at the earliest. Rows are
        picked one per cycle in order, and a row that reads a bank is held one
        cycle while the row picked two edges earlier writes that bank. An op
        that uses a register starts two edges after an older LOAD to it, and
        six after an older MOVE to it. A LOAD starts one at a time, once older
        ops have read its register (OPA A on its last row, B on its first)
        and older MOVEs to it have written. LOADs in a burst have their beat
        buffered early, or wait far longer than the burst. An entry is an Op
        or a pair of an Op and its options.
        """
        assert not self.since_idle, "a burst starts from idle"
        entries = [entry if isinstance(entry, tuple) else (entry, {}) for entry in ops]
        assert len(entries) <= 8, "a burst fits the completion tracker"
        assert sum(op.opcode == STORE for op, _ in entries) <= 6, "a burst fits the store credits"
        never = float("inf")
        picks = {}
        row_free = 1
        load_free = 1
        accepted = []
        leaves = []
        load_starts = {}
        move_picks = {}
        read_ends = {}
        late = False
        early_loads = 0
        bubbles = 0
        for op, options in entries:
            edge = accepted[-1] + 1 if accepted else 0
            while sum(1 for taken, left in zip(accepted, leaves) if taken < edge <= left) >= 4:
                edge += 1
                assert edge < 1000, "a burst whose queue never drains"
            accepted.append(edge)
            reads, writes = self.engine.operands(op)

            # LOAD lane
            if op.opcode == LOAD:
                if options.get("early") and options.get("latency", 0) == 0 and not late:
                    early_loads += 1
                    assert early_loads <= 2, "a burst buffers two beats"
                    start = max(edge + 1, load_free, *(read_ends.get(register, 0) for register in writes))
                else:
                    assert options.get("latency", 0) >= 100, "a LOAD in a burst has its beat early or very late"
                    late = True
                    start = never
                for register in writes:
                    load_starts[register] = start
                load_free = start + 2
                leaves.append(start)
                continue

            # row path
            slots = self.engine.row_slots(op)
            if slots == 0:
                leaves.append(-1)
                continue
            earliest = max(row_free, edge + 1)
            for register in reads + writes:
                earliest = max(earliest, load_starts.get(register, -2) + 2, move_picks.get(register, -6) + 6)
            assert earliest < never, "a burst op waits for a late beat"
            if slots == ROWS:
                rows = [(row % 4, op.opcode == OPA, True) for row in range(ROWS)]
            elif op.opcode == STORE and op.src == 1:
                rows = [(None, False, False)]
            else:
                rows = [(op.row % 4, True, False)]
            edge = earliest
            first = None
            for bank, reads_bank, writes_bank in rows:
                while reads_bank and picks.get(edge - 2, (None, False, False))[2] and picks[edge - 2][0] == bank:
                    bubbles += 1
                    edge += 1
                picks[edge] = (bank, reads_bank, writes_bank)
                first = edge if first is None else first
                edge += 1
            row_free = edge
            leaves.append(first)

            # when a LOAD to each register of the op may start
            if op.opcode == OPA:
                if op.ra in reads:
                    read_ends[op.ra] = max(read_ends.get(op.ra, 0), first + ROWS)
                if op.rb in reads:
                    read_ends[op.rb] = max(read_ends.get(op.rb, 0), first + 1)
            elif op.opcode == STORE:
                for register in reads:
                    read_ends[register] = never
            else:
                for register in writes:
                    move_picks[register] = first
                    read_ends[register] = max(read_ends.get(register, 0), first + 6)

        # a register number out of range is never shared with a LOAD here
        numbers = [{op.ra, op.rb} if op.opcode == OPA else {op.ra} for op, _ in entries]
        for index, (op, _) in enumerate(entries):
            if op.opcode == LOAD and op.ra >= self.engine.nreg:
                assert all(op.ra not in other for position, other in enumerate(numbers) if position != index)

        for op, options in entries:
            self.op(op, predicted=True, **options)
        if self.engine.counter_known[CONFLICT]:
            self.engine.count(CONFLICT, bubbles)
        return bubbles

    # -------------------------------------------------------------------------
    # Control
    # -------------------------------------------------------------------------

    def idle(self, timeout=20000):
        self.word(CMD_IDLE, a=timeout)
        self.since_idle = []
        self.writers_since_idle = False

    def delay(self, cycles):
        self.word(CMD_DELAY, a=cycles)

    def store_ready(self, mode, percent=100, hold=0):
        self.word(CMD_STORE_READY, p=mode, a=percent, b=hold)

    def write(self, address, data):
        self.word(CMD_WRITE, p=address, a=data)
        self.engine.write(address, data)

        # ops in flight count on top of the written value, or are lost with it
        if self.since_idle and address in (OPCOUNT, ILLEGAL, CONFLICT, STALL):
            self.engine.counter_known[address] = False

        # the testbench counts stall cycles from the write on
        if address == STALL:
            self.stall_marked = not self.since_idle
            if self.stall_marked:
                self.word(CMD_STALL_MARK, a=data)

    def read(self, address, expected=None, mask=None, busy=0):
        value, known = self.engine.read(address, busy)
        if self.since_idle and address in (OPCOUNT, ILLEGAL, CONFLICT, STALL):
            moving = {OPCOUNT: True,
                      ILLEGAL: any(self.engine.is_illegal(decode(word)) for word in self.since_idle),
                      CONFLICT: self.writers_since_idle,
                      STALL: True}
            if moving[address]:
                known = 0
        expected = value if expected is None else expected
        mask = known if mask is None else mask
        self.word(CMD_READ, p=address, a=expected, b=mask)

    def read_either(self, address, expected, other, only_if_not_acknowledged=False):
        self.word(CMD_READ, p=address | 1 << 16 | int(only_if_not_acknowledged) << 17, a=expected, b=WORD_MASK, c=other)

    def reset(self, compute=True, config=False, delay=0, stagger=0, compute_ns=RESET_NS, config_ns=RESET_NS):
        """Reset pulse after delay cycles; stagger > 0 starts the configuration reset later."""
        self.word(CMD_RESET, p=int(compute) | int(config) << 1 | (stagger & 0xFFFF) << 8, a=delay,
                  b=int(compute_ns * 1000), c=int(config_ns * 1000))
        if compute:
            self.engine.compute_reset(self.since_idle)
            self.since_idle = []
            self.writers_since_idle = False
            self.stall_marked = True

    def reg_reset(self, compute, config, offset, write, address, data=0, reset_value=0, before_value=0):
        """A register access with a reset starting offset clk cycles after reg_req rises."""
        self.word(CMD_REG_RESET, p=int(compute) | int(config) << 1 | (offset & 0xFFFF) << 8,
                  a=address | int(write) << 12, b=data if write else reset_value, c=before_value)
        if compute:
            self.engine.compute_reset(self.since_idle)
            self.since_idle = []
            self.writers_since_idle = False
            self.stall_marked = True

    def request_hold(self, cycles):
        """cfg_clk cycles for which reg_req stays high after reg_ack is seen."""
        self.word(CMD_REQUEST_HOLD, a=cycles)

    def stall_mark(self, base):
        assert not self.since_idle
        self.write(STALL, base)

    def stall_check(self, minimum=0):
        """STALL against the port; minimum is the least the case must cause."""
        assert self.stall_marked
        self.word(CMD_STALL_CHECK, a=minimum)

    def beats_within(self, count, cycles):
        """count beats after the drain mark within cycles, while a LOAD still waits."""
        self.word(CMD_BEATS_WITHIN, a=count, b=cycles)

    def measure(self):
        self.word(CMD_MEASURE)

    def figure(self, limit):
        self.word(CMD_FIGURE, a=int(limit * 100))

    def drain_mark(self):
        assert not any(decode(word).opcode == STORE for word in self.since_idle)
        self.word(CMD_DRAIN_MARK)

    def drain_check(self, limit):
        self.word(CMD_DRAIN_CHECK, a=limit)

    def rate_mark(self):
        assert not self.since_idle
        self.word(CMD_RATE_MARK)

    def rate_check(self, count, cycles):
        """The count completions after the rate mark, first to last within cycles."""
        self.word(CMD_RATE_CHECK, a=count, b=cycles)

    def fill_mark(self):
        """Marks the acceptance of the next LOAD."""
        self.word(CMD_FILL_MARK)

    def fills_within(self, count, cycles):
        """count fill beats taken after the marked LOAD, within cycles of its acceptance."""
        self.word(CMD_FILLS_WITHIN, a=count, b=cycles)

    def end(self):
        self.word(CMD_END)

    # -------------------------------------------------------------------------
    # Common sequences
    # -------------------------------------------------------------------------

    def gap(self):
        roll = self.rng.random()
        if roll < 0.6:
            return 0
        if roll < 0.9:
            return self.rng.randrange(1, 4)
        return self.rng.randrange(4, 20)

    def latency(self, late=0.05):
        roll = self.rng.random()
        if roll < late:
            return self.rng.randrange(80, 300)
        return self.rng.randrange(0, 24)

    def load_all(self, registers=None, **options):
        for register in range(self.engine.nreg) if registers is None else registers:
            self.load(register, **options)

    def zero_all(self, tiles):
        for tile in tiles:
            self.zero(tile)

    def check_tile(self, tile, rows=range(ROWS), **options):
        for row in rows:
            self.store_row(tile, row, **options)

    def check_registers(self, registers=None, **options):
        for register in range(self.engine.nreg) if registers is None else registers:
            self.store_register(register, **options)

    def check_counters(self):
        for address in (CTRL, STATUS, OPCOUNT, ILLEGAL, CONFLICT):
            self.read(address)
        if self.stall_marked:
            self.stall_check()

    def random_op(self, tiles, illegal=0.05, late=0.05):
        nreg = self.engine.nreg
        roll = self.rng.random()
        options = {"gap": self.gap()}
        if roll < illegal:
            kind = self.rng.randrange(6)
            if kind == 0:
                return self.reserved(self.rng.choice((0, 6, 7)), **options)
            if kind == 1:
                return self.opa(self.rng.choice(tiles), self.rng.randrange(nreg, 16), self.rng.randrange(16), **options)
            if kind == 2:
                return self.opa(self.rng.choice(tiles), self.rng.randrange(nreg), self.rng.randrange(nreg, 16), **options)
            if kind == 3:
                return self.load(self.rng.randrange(nreg, 16), latency=self.latency(late), **options)
            if kind == 4:
                return self.store_register(self.rng.randrange(nreg, 16), **options)
            return self.move(self.rng.choice(tiles), self.rng.randrange(8), self.rng.randrange(nreg, 16), **options)
        roll = self.rng.random()
        if roll < 0.34:
            return self.opa(self.rng.choice(tiles), self.rng.randrange(nreg), self.rng.randrange(nreg), **options)
        if roll < 0.56:
            return self.load(self.rng.randrange(nreg), latency=self.latency(late), **options)
        if roll < 0.72:
            return self.store_row(self.rng.choice(tiles), self.rng.randrange(8), **options)
        if roll < 0.80:
            return self.store_register(self.rng.randrange(nreg), **options)
        if roll < 0.90:
            return self.move(self.rng.choice(tiles), self.rng.randrange(8), self.rng.randrange(nreg), **options)
        return self.zero(self.rng.choice(tiles), **options)

    def random_state(self, tiles):
        """Defined registers and tiles with random contents."""
        self.load_all(latency=2)
        self.zero_all(tiles)
        for _ in range(len(tiles) * 2):
            self.opa(self.rng.choice(tiles), self.rng.randrange(NREG), self.rng.randrange(NREG))
        self.load_all(latency=2)
        self.idle()

    # -------------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------------

    def save(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        banner = f"// generated by model/gen_cases.py for the run test={self.name}; do not edit"
        self._write(folder / "commands.hex", banner, (f"{word:x}" for word in self.commands))
        self._write(folder / "fill.hex", banner, (f"{value:064x}" for value in self.fills))
        self._write(folder / "store.hex", banner, (f"{known:02x}{value:064x}" for value, known in self.stores))

    @staticmethod
    def _write(path, banner, lines):
        lines = list(lines)
        path.write_text("\n".join([banner, *lines]) + "\n")


# =============================================================================
# Runs
# =============================================================================

def run_workload():
    """Tile jobs of ZERO, 32 back-to-back OPAs into the tile and 8 row STOREs,
    with operand LOADs overlapping; gives the cycles per OPA."""
    case = Case("workload", 101, 40000)
    case.store_ready(READY_RANDOM, percent=95)
    case.load_all(latency=1)
    case.idle()

    case.measure()
    pairs = NREG // 2
    job = 0
    for tile in (3, 17, 8, 30, 21, 12):
        case.zero(tile)
        for step in range(32):
            pair = job % pairs
            case.opa(tile, 2 * pair, 2 * pair + 1)
            case.load(2 * pair + (job // pairs & 1), latency=case.rng.randrange(1, 7))
            job += 1
        case.check_tile(tile)
    case.idle()
    case.figure(9.0)

    case.check_counters()
    case.end()
    return case


def run_ops():
    """Every op kind, every illegal form, and a random mix."""
    case = Case("ops", 202, 60000)
    nreg = case.engine.nreg
    case.store_ready(READY_ALWAYS)

    # registers and tiles undefined after power-up
    case.store_register(0)
    case.store_row(5, 3)
    case.idle()
    case.check_counters()

    case.load_all(latency=3)
    case.zero_all(range(0, 32, 2))
    for tile in (0, 2, 4):
        for _ in range(3):
            case.opa(tile, case.rng.randrange(nreg), case.rng.randrange(nreg))
    case.check_tile(0)
    case.check_tile(1)
    case.check_registers()
    case.idle()
    case.check_counters()

    # extreme operands: -128 x -128 in every lane, wrap of the accumulator
    case.load(0, fill=int("80" * 32, 16))
    case.load(1, fill=int("7f" * 32, 16))
    case.zero(6)
    for _ in range(20):
        case.opa(6, 0, 0)
        case.opa(6, 0, 1)
    case.check_tile(6)
    case.idle()

    # MOVE and STORE of every row, into the upper registers too
    for row in range(8):
        case.move(2, row, nreg - 1 - row)
        case.store_register(nreg - 1 - row)
    case.check_registers()
    case.idle()

    # the last legal register in every role
    top = nreg - 1
    case.load(top, latency=2)
    case.opa(4, top, 0)
    case.opa(4, 1, top)
    case.move(4, 5, top)
    case.store_register(top)
    case.opa(2, top, top)
    case.check_tile(4)
    case.check_tile(2)
    case.idle()
    case.check_counters()

    # reserved opcodes, and every out-of-range register in every role
    for opcode in (0, 6, 7):
        case.reserved(opcode)
    for register in range(nreg, 16):
        case.opa(4, register, case.rng.randrange(nreg))
        case.opa(4, case.rng.randrange(nreg), register)
        case.load(register, latency=case.rng.randrange(0, 6))
        case.store_register(register)
        case.move(4, register % 8, register)
    case.opa(4, 15, 15)
    case.check_tile(4)
    case.check_registers()
    case.idle()
    case.check_counters()

    # illegal LOADs and register STOREs among legal ones keep the streams paired
    for step in range(24):
        register = case.rng.randrange(16)
        if case.rng.random() < 0.5:
            case.load(register, latency=case.rng.randrange(0, 12), gap=case.rng.randrange(3))
        else:
            case.store_register(register, gap=case.rng.randrange(3))
    case.check_registers()
    case.idle()
    case.check_counters()

    # a row STORE ignores ra
    for register in range(nreg, 16):
        case.op(Op(STORE, tile=0, row=register % 8, ra=register, src=0))
    case.idle()
    case.check_counters()

    # random mix with back-pressure
    case.store_ready(READY_RANDOM, percent=60)
    tiles = list(range(0, 32, 3))
    case.zero_all(tiles)
    for _ in range(320):
        case.random_op(tiles, illegal=0.08)
    case.idle()
    case.check_counters()
    for tile in tiles[:4]:
        case.check_tile(tile)
    case.check_registers()
    case.idle()
    case.check_counters()
    case.end()
    return case


def run_hazards():
    """Forwarding, bank conflicts, back-to-back OPAs and register hazards."""
    case = Case("hazards", 303, 60000)
    case.store_ready(READY_ALWAYS)
    tiles = (1, 9, 14, 22, 27)
    case.random_state(list(tiles))
    case.write(CONFLICT, 0)

    # STORE or MOVE of each row right behind an OPA or ZERO of its tile
    for writer in (OPA, ZERO):
        for reader in (STORE, MOVE):
            for row in range(8):
                tile = case.rng.choice(tiles)
                first = Op(writer, tag=case.rng.getrandbits(8), tile=tile, ra=case.rng.randrange(NREG), rb=case.rng.randrange(NREG))
                if reader == STORE:
                    second = Op(STORE, tag=case.rng.getrandbits(8), tile=tile, row=row, src=0)
                    case.burst([first, second])
                else:
                    register = case.rng.randrange(NREG)
                    second = Op(MOVE, tag=case.rng.getrandbits(8), tile=tile, row=row, ra=register)
                    third = Op(STORE, tag=case.rng.getrandbits(8), ra=register, src=1)
                    case.burst([first, second, third])
                case.idle()
            if writer == ZERO:
                case.burst([Op(OPA, tag=case.rng.getrandbits(8), tile=tile, ra=case.rng.randrange(NREG),
                               rb=case.rng.randrange(NREG)) for tile in tiles])
                case.idle()
        case.read(CONFLICT)

    # a reader of another tile in the same bank, and several readers in a row
    for rows in ((6,), (2, 6), (6, 7, 2), (7, 6), (3, 2, 1, 0)):
        writer = Op(OPA, tag=case.rng.getrandbits(8), tile=9, ra=1, rb=2)
        readers = [Op(STORE, tag=case.rng.getrandbits(8), tile=22, row=row, src=0) for row in rows]
        case.burst([writer, *readers])
        case.idle()
        case.burst([Op(ZERO, tag=7, tile=27), Op(OPA, tag=8, tile=27, ra=3, rb=4),
                    *[Op(STORE, tag=9, tile=27, row=row, src=0) for row in rows]])
        case.idle()
    case.read(CONFLICT)

    # back-to-back OPAs into one tile, then into alternating tiles
    case.burst([Op(ZERO, tag=1, tile=14)] + [Op(OPA, tag=2 + step, tile=14, ra=step + 8, rb=(step + 3) % NREG) for step in range(3)])
    case.idle()
    case.rate_mark()
    for step in range(12):
        case.opa(14, step % NREG, (5 * step + 1) % NREG)
    case.idle()
    case.rate_check(12, 11 * 8)
    case.check_tile(14)
    case.idle()
    case.rate_mark()
    for step in range(8):
        case.opa((1, 22)[step % 2], (step + 6) % NREG, step + 4)
    case.idle()
    case.rate_check(8, 7 * 8)
    case.check_tile(1)
    case.check_tile(22)
    case.idle()

    # row STORE then register STORE back to back, and the reverse
    case.store_ready(READY_RANDOM, percent=50)
    for step in range(16):
        tile = case.rng.choice(tiles)
        register = case.rng.randrange(NREG)
        if step % 2:
            case.store_row(tile, case.rng.randrange(8))
            case.store_register(register)
        else:
            case.store_register(register)
            case.store_row(tile, case.rng.randrange(8))
    case.idle()
    case.store_ready(READY_ALWAYS)
    case.opa(1, 0, 1)
    case.store_row(1, 7)
    case.store_register(10)
    case.store_row(1, 6)
    case.store_register(3)
    case.idle()

    # MOVE r, then LOAD r with its beat buffered early, then OPA reading r
    for register in range(NREG):
        tile = case.rng.choice(tiles)
        case.move(tile, case.rng.randrange(8), register)
        case.load(register, early=True, latency=0)
        case.opa(tile, register, register)
        case.store_register(register)
        case.check_tile(tile)
        case.idle()
    for register in (0, 5, 8, 11):
        case.load(register, early=True, latency=0)
        case.move(27, register % 8, register, gap=2)
        case.load(register, latency=0)
        case.opa(9, register, (register + 1) % NREG)
        case.check_tile(9)
        case.idle()

    # LOAD r while an older OPA reads r, and OPA after LOAD r
    for register in range(NREG):
        other = (register + 5) % NREG
        case.opa(22, register, other)
        case.load(register, latency=case.rng.randrange(0, 3))
        case.load(other, latency=case.rng.randrange(0, 3))
        case.opa(22, register, other)
        case.store_register(register)
        case.check_tile(22, rows=(0, 7))
        case.idle()

    # LOAD r behind a queued op that reads or writes r, with its beat buffered
    for register in range(NREG):
        other = (register + 3) % NREG
        for reader in range(4):
            case.opa(9, other, other)
            if reader == 0:
                case.opa(1, register, other)
            elif reader == 1:
                case.opa(1, other, register)
            elif reader == 2:
                case.store_register(register)
            else:
                case.move(14, register % 8, register)
            case.load(register, early=True, latency=0)
            case.load(other, early=True, latency=0)
            case.opa(27, register, other)
            case.store_register(register)
            case.check_tile(1, rows=(0, 5))
            case.check_tile(27, rows=(register % 8,))
            case.idle()

    # LOADs waiting for a late beat hold no unrelated op back
    for waiting in (1, 2, 3):
        for variant in range(4):
            registers = case.rng.sample(range(NREG), 8)
            loads = registers[:waiting]
            free = registers[waiting:]
            case.drain_mark()
            for index, register in enumerate(loads):
                case.load(register, latency=(260 if index == 0 else 1))
            beats = 0
            for step in range(8 - waiting):
                kind = (step + variant) % 5
                if kind == 0:
                    case.op(Op(STORE, tile=case.rng.choice(tiles), row=case.rng.randrange(8), ra=case.rng.choice(loads), src=0))
                    beats += 1
                elif kind == 1:
                    case.store_register(case.rng.choice(free))
                    beats += 1
                elif kind == 2:
                    case.opa(case.rng.choice(tiles), case.rng.choice(free), case.rng.choice(free))
                elif kind == 3:
                    case.op(Op(ZERO, tile=case.rng.choice(tiles), ra=case.rng.choice(loads), rb=case.rng.choice(loads)))
                else:
                    case.move(case.rng.choice(tiles), case.rng.randrange(8), case.rng.choice(free))
            case.beats_within(beats, 150)
            case.check_tile(tiles[variant], rows=(variant,))
            case.idle()

    # an op that uses r behind queued LOADs, the last one to r
    for waiting in (1, 2, 3):
        for reader in range(4):
            registers = case.rng.sample(range(NREG), 5)
            loads = registers[:waiting]
            target = loads[-1]
            other = registers[4]
            for index, register in enumerate(loads):
                case.load(register, latency=(case.rng.randrange(40, 90) if index == 0 else 1))
            tile = case.rng.choice(tiles)
            if reader == 0:
                case.opa(tile, target, other)
            elif reader == 1:
                case.opa(tile, other, target)
            elif reader == 2:
                case.store_register(target)
            else:
                case.move(tile, case.rng.randrange(8), target)
            case.store_register(target)
            case.check_tile(tile, rows=(0, 7))
            case.idle()

    # bubbles only for ops that read a bank, with LOADs queued ahead; a
    # register STORE and a ZERO carry a row field of the conflicting bank
    case.write(CONFLICT, 0)
    for waiting in (0, 1, 2, 3):
        for follower in range(4):
            registers = case.rng.sample(range(NREG), 5)
            entries = [(Op(LOAD, tag=case.rng.getrandbits(8), ra=registers[index]), {"latency": 120 + index})
                       for index in range(waiting)]
            entries.append(Op(OPA, tag=case.rng.getrandbits(8), tile=14, ra=registers[3], rb=registers[4]))
            if follower == 0:
                entries.append(Op(ZERO, tag=case.rng.getrandbits(8), tile=1, row=6))
            elif follower == 1:
                entries.append(Op(STORE, tag=case.rng.getrandbits(8), tile=9, row=2, ra=registers[4], src=1))
                entries.append(Op(STORE, tag=case.rng.getrandbits(8), tile=9, row=7, ra=registers[3], src=1))
            elif follower == 2:
                entries.append(Op(STORE, tag=case.rng.getrandbits(8), tile=9, row=6, ra=registers[3], src=1))
                entries.append(Op(STORE, tag=case.rng.getrandbits(8), tile=9, row=3, ra=registers[4], src=1))
            else:
                entries.append(Op(STORE, tag=case.rng.getrandbits(8), tile=1, row=6, src=0))
            entries.append(Op(STORE, tag=case.rng.getrandbits(8), tile=14, row=(7, 3, 2, 6)[follower], src=0))
            case.burst(entries)
            case.idle()
    case.read(CONFLICT)

    # A LOAD behind an OPA that reads its register as A starts after the
    # last row, as B after the first. A MOVE to the register starts two edges
    # after the LOAD, and an unrelated row STORE does not wait for it.
    case.write(CONFLICT, 0)
    for role in range(4):
        for step in range(NREG if role == 0 else 4):
            row = (2, 3, 6, 7)[step % 4]
            target = step if role == 0 else case.rng.randrange(NREG)
            other, spare = case.rng.sample([number for number in range(NREG) if number != target], 2)
            operands = (other, target) if role == 1 else (target, other)
            first = Op(OPA, tag=case.rng.getrandbits(8), tile=9, ra=operands[0], rb=operands[1])
            load = (Op(LOAD, tag=case.rng.getrandbits(8), ra=target), {"early": True})
            if role < 2:
                rest = [Op(MOVE, tag=case.rng.getrandbits(8), tile=22, row=row, ra=target),
                        Op(STORE, tag=case.rng.getrandbits(8), ra=target, src=1)]
            elif role == 2:
                rest = [Op(STORE, tag=case.rng.getrandbits(8), tile=22, row=row, ra=target, src=0)]
            else:
                rest = [Op(OPA, tag=case.rng.getrandbits(8), tile=14, ra=spare, rb=target),
                        Op(STORE, tag=case.rng.getrandbits(8), tile=14, row=row, src=0)]
            case.burst([first, load, *rest])
            case.idle()
    case.read(CONFLICT)

    # Reserved ops and MOVEs to a missing register take no row slot, while
    # an illegal OPA keeps its eight, so the bubble in front of a reader of
    # row 6 or 7 tells where the slots fell.
    case.write(CONFLICT, 0)
    for middle in range(6):
        for row in (6, 7):
            registers = case.rng.sample(range(NREG), 2)
            writer = Op(OPA, tag=case.rng.getrandbits(8), tile=9, ra=registers[0], rb=registers[1])
            if middle == 0:
                between = [Op(case.rng.choice((0, 6, 7)), tag=case.rng.getrandbits(8), tile=22, row=row,
                              ra=registers[0], src=case.rng.randrange(2))]
            elif middle == 1:
                between = [Op(MOVE, tag=case.rng.getrandbits(8), tile=22, row=row, ra=case.rng.randrange(NREG, 16))]
            elif middle == 2:
                between = [Op(case.rng.choice((0, 6, 7)), tag=case.rng.getrandbits(8)),
                           Op(MOVE, tag=case.rng.getrandbits(8), tile=9, row=7 - row, ra=case.rng.randrange(NREG, 16))]
            elif middle == 3:
                between = [(Op(LOAD, tag=case.rng.getrandbits(8), ra=case.rng.randrange(NREG, 16)), {"early": True})]
            elif middle == 4:
                writer = Op(OPA, tag=case.rng.getrandbits(8), tile=9, ra=case.rng.randrange(NREG, 16), rb=registers[1])
                between = []
            else:
                writer = Op(OPA, tag=case.rng.getrandbits(8), tile=9, ra=registers[0], rb=case.rng.randrange(NREG, 16))
                between = [Op(STORE, tag=case.rng.getrandbits(8), tile=22, row=row, ra=case.rng.randrange(NREG, 16), src=1)]
            if case.rng.random() < 0.5:
                reader = Op(STORE, tag=case.rng.getrandbits(8), tile=22, row=row, src=0)
                case.burst([writer, *between, reader])
            else:
                register = case.rng.randrange(NREG)
                reader = Op(MOVE, tag=case.rng.getrandbits(8), tile=22, row=row, ra=register)
                case.burst([writer, *between, reader, Op(STORE, tag=case.rng.getrandbits(8), ra=register, src=1)])
            case.idle()
    case.read(CONFLICT)

    # a register STORE of r, then a LOAD of r whose beat arrives in each
    # cycle around the STORE's read
    for latency in range(18):
        register = latency % NREG
        other = (register + 1) % NREG
        case.opa(22, other, other)
        case.store_register(register)
        case.load(register, latency=latency)
        case.store_register(register)
        case.idle()

    # LOAD r then MOVE r, STORE r then LOAD r, LOAD r then STORE r
    for register in range(NREG):
        case.load(register, latency=case.rng.randrange(0, 30))
        case.move(1, register % 8, register)
        case.store_register(register)
        case.load(register, latency=case.rng.randrange(0, 30))
        case.store_register(register)
        case.idle()

    # MOVE r then OPA reading r as A and as B
    for register in range(NREG):
        case.move(14, register % 8, register)
        case.opa(27, register, (register + 1) % NREG)
        case.move(27, 7 - register % 8, (register + 1) % NREG)
        case.opa(27, (register + 2) % NREG, (register + 1) % NREG)
        case.check_tile(27)
        case.idle()

    ordering_counterexamples(case, tiles)

    case.check_registers()
    case.idle()
    case.check_counters()
    case.end()
    return case


def ordering_counterexamples(case, tiles):
    """Every counterexample that the ordering models found, on defined tiles."""

    # Fresh operands and tile rows, so that a stale or shifted value differs
    # from the right one.
    case.load_all(latency=1)
    for tile in tiles:
        case.opa(tile, case.rng.randrange(NREG), case.rng.randrange(NREG))
    case.idle()

    # OPA on a tile, then at once a STORE or MOVE of its row 7 (forwarded),
    # of row 6 or 2 (bank conflict bubble) or of row 3 (neither)
    case.write(CONFLICT, 0)
    for row in (7, 6, 2, 3):
        case.burst([Op(OPA, tag=case.rng.getrandbits(8), tile=27, ra=1, rb=0),
                    Op(STORE, tag=case.rng.getrandbits(8), tile=27, row=row, src=0)])
        case.idle()
        case.burst([Op(OPA, tag=case.rng.getrandbits(8), tile=27, ra=0, rb=1),
                    Op(MOVE, tag=case.rng.getrandbits(8), tile=27, row=row, ra=2),
                    Op(STORE, tag=case.rng.getrandbits(8), ra=2, src=1)])
        case.idle()
    case.read(CONFLICT)

    # back-to-back OPAs that differ only in B, into one tile and into two
    for step in range(4):
        case.opa(27, 1, (0, 2, 3, 4)[step])
    for step in range(4):
        case.opa((27, 22)[step % 2], 1, (4, 3, 2, 0)[step])
    case.check_tile(27)
    case.check_tile(22)
    case.idle()

    # LOAD r1 then LOAD r0 back to back, the second beat zero to three cycles
    # behind the first, or both beats buffered early
    for first_latency in range(4):
        for behind in range(4):
            case.load(1, latency=first_latency)
            case.load(0, latency=first_latency + behind)
            case.opa(27, 1, 0)
            case.store_register(1)
            case.store_register(0)
            case.check_tile(27, rows=(0, 7))
            case.idle()
    case.load(1, early=True, latency=0)
    case.load(0, early=True, latency=0)
    case.opa(27, 0, 1)
    case.check_registers((0, 1))
    case.check_tile(27, rows=(0, 7))
    case.idle()

    # LOAD r1, MOVE r1 in the next cycle as the beat arrives, then an OPA
    # reading r1, also behind an older OPA that still reads r1 as A
    for older in (False, True):
        for latency in range(4):
            for operands in ((1, 0), (0, 1)):
                if older:
                    case.opa(22, 1, 0)
                case.load(1, latency=latency)
                case.move(14, case.rng.randrange(8), 1)
                case.opa(27, *operands)
                case.store_register(1)
                case.check_tile(27)
                case.idle()

    # MOVE r1, a second MOVE r1 up to seven cycles later, then an OPA reading r1
    for gap in range(7):
        for operands in ((1, 0), (0, 1)):
            rows = [case.rng.randrange(8) for _ in range(2)]
            assert case.engine.tile_row(14, rows[0]) != case.engine.tile_row(9, rows[1])
            case.move(14, rows[0], 1)
            case.move(9, rows[1], 1, gap=gap)
            case.opa(27, *operands)
            case.store_register(1)
            case.check_tile(27)
            case.idle()

    # OPA with A and B both r1, then LOAD r1 with its beat ready
    for ahead in range(2):
        for options in ({"early": True, "latency": 0}, {"latency": 0}, {"latency": 1}):
            if ahead:
                case.opa(22, 2, 3)
            case.opa(27, 1, 1)
            case.load(1, **options)
            case.store_register(1)
            case.check_tile(27)
            case.idle()

    # register STORE r1, then LOAD r1 with its beat buffered
    for ahead in range(2):
        if ahead:
            case.opa(22, 2, 3)
        case.store_register(1)
        case.load(1, early=True, latency=0)
        case.store_register(1)
        case.idle()


def run_stalls():
    """Drain rate, long back-pressure, late fills, full queue and full tracker."""
    case = Case("stalls", 404, 60000)
    case.store_ready(READY_ALWAYS)
    tiles = [4, 5, 11, 19]
    case.random_state(tiles)

    # 8 row STOREs of a tile from idle and right behind an OPA
    case.drain_mark()
    case.check_tile(4)
    case.idle()
    case.drain_check(10)
    case.opa(5, 2, 3)
    case.drain_mark()
    case.check_tile(5)
    case.idle()
    case.drain_check(10)
    case.zero(11)
    case.opa(11, 4, 5)
    case.drain_mark()
    case.check_tile(11)
    case.check_tile(19)
    case.idle()
    case.drain_check(10)

    # A MOVE among the row STOREs takes one slot. The STOREs behind it wait
    # for nothing, although their unused ra names the register it writes.
    for register in (3, NREG - 1):
        case.drain_mark()
        for row in range(8):
            if row == 4:
                case.move(11, register % 8, register)
            case.op(Op(STORE, tile=19, row=row, ra=register, src=0))
        case.idle()
        case.drain_check(10)

    # STORE held 100 cycles: completion only after its beat
    case.stall_mark(0)
    case.store_ready(READY_HOLD, percent=100, hold=100)
    case.store_row(19, 5)
    case.opa(19, 1, 1)
    case.store_row(19, 5)
    case.idle()
    case.stall_check()

    # STATUS.BUSY while a STORE waits for the store port
    case.store_ready(READY_HOLD, percent=100, hold=400)
    case.store_register(2)
    case.delay(20)
    case.read(STATUS, busy=1)
    case.idle()
    case.read(STATUS, busy=0)

    # a full tracker of younger LOADs behind an older STORE
    case.stall_mark(0x12345678)
    case.store_ready(READY_HOLD, percent=100, hold=500)
    case.store_row(11, 3)
    for register in range(7):
        case.load(register, latency=case.rng.randrange(0, 4))
    case.load(7)
    case.opa(4, 0, 7)
    case.store_register(7)
    case.delay(100)
    case.read(STATUS, busy=1)
    case.idle()
    case.stall_check(minimum=100)
    case.check_tile(4)
    case.idle()

    # more STOREs than store credits behind a long hold
    case.store_ready(READY_HOLD, percent=100, hold=300)
    for row in range(8):
        case.store_row(19, row)
    case.check_registers(range(4))
    case.load(5)
    case.opa(19, 5, 5)
    case.check_tile(19)
    case.idle()

    # late fill data behind a LOAD, with a full op queue behind it
    case.stall_mark(0xFFFFFFF0)
    case.load(3, latency=250)
    case.opa(5, 3, 2)
    case.zero(4)
    case.load(6, latency=1)
    case.store_row(11, 0)
    case.opa(4, 6, 3)
    case.store_register(3)
    case.check_tile(5, rows=(0, 7))
    case.idle()
    case.stall_check(minimum=100)
    case.check_tile(4)
    case.idle()

    # A LOAD whose beat is the head starts in the next cycle, also from the
    # last queue slot behind row ops that wait for an OPA, and frees its
    # place one edge later. The beat waiting behind a full buffer is then
    # taken at the third edge after the LOAD's acceptance.
    for waiting in range(4):
        registers = case.rng.sample(range(NREG), 5)
        case.opa(case.rng.choice(tiles), registers[3], registers[4])
        for _ in range(waiting):
            case.op(Op(STORE, tile=case.rng.choice(tiles), row=case.rng.randrange(8), ra=registers[3], src=0))
        case.fill_mark()
        for register in registers[:3]:
            case.load(register, early=True, latency=0)
        case.fills_within(1, 3)
        case.idle()

    # Ops with no queue entry pass a LOAD that waits for its beat, so four
    # of them do not fill the queue, and seven fill the tracker.
    for count in (4, 7):
        case.load(case.rng.randrange(NREG), latency=150)
        for step in range(count):
            if step % 2:
                case.reserved(case.rng.choice((0, 6, 7)))
            else:
                case.move(case.rng.choice(tiles), case.rng.randrange(8), case.rng.randrange(NREG, 16))
        case.opa(case.rng.choice(tiles), case.rng.randrange(NREG), case.rng.randrange(NREG))
        case.store_register(case.rng.randrange(NREG))
        case.idle()

    # beats offered while no LOAD can be accepted: two are taken, no more
    for count in (1, 2, 3, 5):
        case.write(CTRL, 0)
        for register in range(count):
            case.load(register, early=True, latency=0)
        case.delay(40)
        case.write(CTRL, 1)
        case.store_register(count - 1)
        case.idle()

    # two late fills back to back, the second beat waiting behind a full buffer
    for late in (120, 200):
        case.load(1, latency=late)
        case.load(2, latency=2)
        case.load(3, latency=2)
        case.load(4, latency=2)
        case.opa(11, 1, 4)
        case.check_tile(11, rows=(2, 5))
    case.idle()

    # random back-pressure and latency
    case.store_ready(READY_RANDOM, percent=30)
    for _ in range(200):
        case.random_op(tiles, illegal=0.05, late=0.08)
    case.idle(60000)
    case.store_ready(READY_ALWAYS)
    for tile in tiles:
        case.check_tile(tile)
    case.check_registers()
    case.idle()
    case.check_counters()
    case.end()
    return case


def run_regs():
    """Every register, counter wrap, unmapped addresses and ENABLE."""
    case = Case("regs", 505, 60000)
    case.store_ready(READY_ALWAYS)

    # reset values
    for address in (CTRL, STATUS, OPCOUNT, ILLEGAL, CONFLICT, STALL):
        case.read(address)

    # read and write every register
    for address in (OPCOUNT, ILLEGAL, CONFLICT, STALL):
        for value in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000001, 0x80000000, 0):
            case.write(address, value)
            case.read(address)
    case.write(CTRL, 0xFFFFFFFE)
    case.read(CTRL)
    case.write(CTRL, 0xFFFFFFFF)
    case.read(CTRL)
    case.write(STATUS, 0xFFFFFFFF)
    case.read(STATUS)
    case.write(OPCOUNT, 0x13572468)
    for address in UNMAPPED:
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.read(OPCOUNT)
    for address in MISALIGNED:
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.read(CTRL)
    case.read(OPCOUNT)
    case.read(ILLEGAL)

    # no register answers at an address with one more bit set
    case.write(CONFLICT, 0x2468ACE0)
    case.write(STALL, 0x13579BDF)
    for address in (CTRL, STATUS, OPCOUNT, ILLEGAL, CONFLICT, STALL):
        for bit in range(12):
            alias = address | 1 << bit
            if alias in (CTRL, STATUS, OPCOUNT, ILLEGAL, CONFLICT, STALL):
                continue
            case.read(alias)
            case.write(alias, 0)
    for address in (CTRL, STATUS, OPCOUNT, ILLEGAL, CONFLICT, STALL):
        case.read(address)

    # counters wrap
    case.write(OPCOUNT, 0xFFFFFFFF)
    case.write(ILLEGAL, 0xFFFFFFFF)
    case.load_all(latency=1)
    case.zero(0)
    case.idle()
    case.read(OPCOUNT)
    case.read(ILLEGAL)
    case.write(OPCOUNT, 0xFFFFFFFE)
    case.reserved(6)
    case.reserved(0)
    case.idle()
    case.read(OPCOUNT)
    case.read(ILLEGAL)
    case.write(CONFLICT, 0xFFFFFFFF)
    case.burst([Op(OPA, tag=1, tile=0, ra=1, rb=2), Op(STORE, tag=2, tile=0, row=6, src=0)])
    case.idle()
    case.read(CONFLICT)
    case.burst([Op(OPA, tag=3, tile=0, ra=1, rb=2), Op(STORE, tag=4, tile=0, row=2, src=0)])
    case.idle()
    case.read(CONFLICT)

    # STALL wraps too
    case.stall_mark(0xFFFFFFFA)
    case.store_ready(READY_HOLD, percent=100, hold=200)
    case.store_row(0, 1)
    for register in range(4, NREG):
        case.load(register, latency=1)
    case.opa(0, 1, 2)
    case.idle()
    case.stall_check(minimum=50)

    # register reads and writes in mid-traffic, by a requester that holds
    # reg_req up to 12 cfg_clk cycles after the acknowledge
    case.store_ready(READY_RANDOM, percent=70)
    case.zero_all(range(8))
    for _ in range(60):
        case.random_op(list(range(8)))
    case.request_hold(2)
    case.read(CTRL)
    case.read(STATUS, mask=0xFFFFFFFE)
    case.request_hold(5)
    case.write(0x024, 0xFFFFFFFF)
    case.read(0x024)
    case.request_hold(12)
    case.read(OPCOUNT)
    case.write(CONFLICT, 0x00C0FFEE)
    for _ in range(60):
        case.random_op(list(range(8)))
    case.read(STATUS, mask=0xFFFFFFFE)
    case.read(STALL)
    case.idle()
    case.read(OPCOUNT)
    case.read(ILLEGAL)
    case.request_hold(0)

    # ENABLE cleared while ops are outstanding, then set again
    case.store_ready(READY_ALWAYS)
    for cleared_after in (0, 3, 10, 40):
        case.write(OPCOUNT, 0)
        for step in range(24):
            case.opa(case.rng.randrange(8), case.rng.randrange(NREG), case.rng.randrange(NREG))
            case.load(case.rng.randrange(NREG), latency=case.rng.randrange(4))
        case.delay(cleared_after)
        case.write(CTRL, 0)
        case.delay(150)
        case.read(CTRL)
        case.read(STATUS)
        case.read(STATUS)
        case.write(CTRL, 1)
        case.read(CTRL)
        case.idle()
        case.read(OPCOUNT)

    # ENABLE cleared with nothing offered, STALL stays still
    case.stall_mark(100)
    case.write(CTRL, 0)
    for step in range(6):
        case.store_row(step, 0)
    case.delay(80)
    case.read(STATUS, busy=0)
    case.write(CTRL, 1)
    case.idle()
    case.stall_check()
    for tile in range(4):
        case.check_tile(tile)
    case.check_registers()
    case.idle()
    case.check_counters()
    case.end()
    return case


def run_reset_compute():
    """Compute reset alone in mid-traffic, at the minimum length."""
    case = Case("reset_compute", 606, 80000)
    tiles = [0, 7, 13, 26]
    spare = [2, 31]
    case.store_ready(READY_ALWAYS)
    case.random_state(tiles + spare)

    for round_number, delay in enumerate((0, 3, 9, 17, 30, 55, 90, 140)):
        case.store_ready(READY_RANDOM, percent=(40, 90)[round_number % 2])

        # traffic on part of the state, then the reset in the middle of it
        busy_tiles = case.rng.sample(tiles, 2)
        busy_registers = case.rng.sample(range(NREG), 3)
        for _ in range(30):
            roll = case.rng.random()
            if roll < 0.4:
                case.opa(case.rng.choice(busy_tiles), case.rng.choice(busy_registers), case.rng.randrange(NREG), gap=case.gap())
            elif roll < 0.65:
                case.load(case.rng.choice(busy_registers), latency=case.latency(0.2), gap=case.gap())
            elif roll < 0.8:
                case.store_row(case.rng.choice(tiles), case.rng.randrange(8), gap=case.gap())
            elif roll < 0.9:
                case.move(case.rng.choice(busy_tiles), case.rng.randrange(8), case.rng.choice(busy_registers), gap=case.gap())
            else:
                case.store_register(case.rng.randrange(NREG), gap=case.gap())
        if round_number % 2:
            case.write(CTRL, 1)
        case.reset(compute=True, delay=delay)

        # an op and a register read in the first cycle after the reset, or
        # later, where STALL must then stay at 0
        if round_number % 2:
            case.delay(12)
        case.store_ready(READY_ALWAYS)
        case.store_row(spare[0], round_number % 8)
        case.read(CTRL)
        case.read(ILLEGAL)
        case.idle()
        case.read(OPCOUNT)
        case.read(CONFLICT)

        # untouched state keeps its contents
        for tile in tiles + spare:
            case.check_tile(tile, rows=range(round_number % 2, 8, 2))
        case.check_registers()
        case.idle()

        # the discarded destinations are defined again
        for register in busy_registers:
            case.load(register, latency=1)
        for tile in busy_tiles:
            case.zero(tile)
            case.opa(tile, case.rng.randrange(NREG), case.rng.randrange(NREG))
        case.idle()
        case.check_counters()

    # a reset in each cycle of a stream of fill and store beats, so that
    # beats, ops and completions meet the first edges of the reset
    streamed = case.rng.sample(range(NREG), 4)
    for delay in range(16):
        case.store_ready(READY_RANDOM, percent=(50, 85)[delay % 2])
        for step in range(6):
            case.load(case.rng.choice(streamed), latency=case.rng.randrange(0, 3))
            case.store_register(case.rng.randrange(NREG))
            case.store_row(case.rng.choice(tiles), case.rng.randrange(8))
        case.reset(compute=True, delay=delay)
        case.store_ready(READY_ALWAYS)
        case.store_register(streamed[delay % 4])
        case.idle()
        case.read(OPCOUNT)
    case.load_all(streamed, latency=1)
    case.check_registers()
    case.idle()
    case.check_counters()

    # ENABLE returns to 1 in a compute reset
    case.write(CTRL, 0)
    case.reset(compute=True, delay=2)
    case.read(CTRL)
    case.zero(tiles[1])
    case.idle()

    # a reset while a register request is waiting for the compute side
    for offset in (2, 9, 15, 24):
        for _ in range(12):
            case.opa(tiles[0], 1, 2)
        case.reg_reset(True, False, offset, False, CTRL, reset_value=1, before_value=1)
        case.read(OPCOUNT)
        for _ in range(12):
            case.opa(tiles[0], 1, 2)
        case.reg_reset(True, False, offset, True, CONFLICT, data=0x0BADF00D)
        case.read_either(CONFLICT, 0, 0x0BADF00D, only_if_not_acknowledged=True)
        case.write(CONFLICT, 0)
        case.zero(tiles[0])
        case.idle()
    case.check_tile(tiles[1])
    case.idle()
    case.check_counters()
    case.end()
    return case


def run_reset_config():
    """Configuration reset alone, with the compute side running."""
    case = Case("reset_config", 707, 60000)
    tiles = [3, 10, 16, 29]
    case.store_ready(READY_ALWAYS)
    case.random_state(tiles)
    case.write(OPCOUNT, 0)
    case.write(ILLEGAL, 0)
    case.idle()

    for round_number, delay in enumerate((0, 4, 11, 25, 47, 80)):
        case.store_ready(READY_RANDOM, percent=70)
        for _ in range(40):
            case.random_op(tiles, illegal=0.1)
        case.read(STATUS, mask=0xFFFFFFFE)
        case.reset(compute=False, config=True, delay=delay)

        # a read in the first configuration cycle after the reset
        case.read(CTRL)
        case.read(STATUS, mask=0xFFFFFFFE)
        for _ in range(10):
            case.random_op(tiles)
        case.idle()
        case.read(OPCOUNT)
        case.read(ILLEGAL)
        for tile in case.rng.sample(tiles, 2):
            case.check_tile(tile)
        case.check_registers()
        case.idle()

    # ENABLE lives in the compute domain and keeps its value
    case.write(CTRL, 0)
    case.reset(compute=False, config=True, delay=1)
    case.read(CTRL)
    case.write(CTRL, 1)

    # configuration reset across a request, with ops flowing
    for offset in (1, 4, 8, 14, 20, 30):
        for _ in range(20):
            case.random_op(tiles)
        case.reg_reset(False, True, offset, False, CTRL, before_value=1)
        case.read(CTRL)
        for _ in range(10):
            case.random_op(tiles)
        case.reg_reset(False, True, offset, True, CTRL, data=1)
        case.write(CTRL, 1)
        case.idle()
        case.read(STATUS)
        case.read(OPCOUNT)
    for tile in tiles:
        case.check_tile(tile)
    case.check_registers()
    case.idle()
    case.check_counters()
    case.end()
    return case


def run_reset_both():
    """Both resets together, in either order and overlap, in mid-traffic."""
    case = Case("reset_both", 808, 60000)
    tiles = [6, 15, 20, 24]
    case.store_ready(READY_ALWAYS)
    case.random_state(tiles)

    for round_number, stagger in enumerate((0, 5, -5, 20, -20, 36, -36, 1)):
        case.store_ready(READY_RANDOM, percent=60)
        busy_tiles = case.rng.sample(tiles, 2)
        busy_registers = case.rng.sample(range(NREG), 4)
        for _ in range(30):
            roll = case.rng.random()
            if roll < 0.45:
                case.opa(case.rng.choice(busy_tiles), case.rng.choice(busy_registers), case.rng.randrange(NREG), gap=case.gap())
            elif roll < 0.7:
                case.load(case.rng.choice(busy_registers), latency=case.latency(0.2), gap=case.gap())
            elif roll < 0.9:
                case.store_row(case.rng.choice(tiles), case.rng.randrange(8), gap=case.gap())
            else:
                case.move(case.rng.choice(busy_tiles), case.rng.randrange(8), case.rng.choice(busy_registers), gap=case.gap())
        case.reset(compute=True, config=True, delay=5 + 7 * round_number, stagger=stagger)
        if round_number % 3 == 2:
            case.delay(30)

        # an op and a register access in the first cycle after the resets
        case.store_ready(READY_ALWAYS)
        case.store_register(round_number % NREG)
        case.read(CTRL)
        case.idle()
        case.check_counters()
        for tile in tiles:
            case.check_tile(tile, rows=(0, 3, 6))
        case.check_registers()
        case.idle()
        for register in busy_registers:
            case.load(register, latency=1)
        for tile in busy_tiles:
            case.zero(tile)
            case.opa(tile, 0, 1)
        case.idle()

    # longer resets, and a compute reset inside a configuration reset
    case.reset(compute=True, config=True, delay=3, stagger=-4, compute_ns=100.0, config_ns=41.0)
    case.read(OPCOUNT)
    case.reset(compute=True, config=True, delay=3, stagger=12, compute_ns=40.0, config_ns=120.0)
    case.read(CTRL)
    case.check_tile(tiles[0])
    case.idle()
    case.check_counters()
    case.end()
    return case


def run_reset_sweep():
    """Each reset started in every clk cycle of a register-port transfer."""
    case = Case("reset_sweep", 909, 120000)
    case.store_ready(READY_ALWAYS)
    case.load_all(latency=1)
    case.zero(0)
    case.idle()

    for offset in range(0, 48):
        value = case.rng.getrandbits(32)
        other = case.rng.getrandbits(32)

        # compute reset alone: the request completes after it
        case.write(OPCOUNT, value)
        case.reg_reset(True, False, offset, False, OPCOUNT, reset_value=0, before_value=value)
        case.read(OPCOUNT)
        case.reg_reset(True, False, offset, True, OPCOUNT, data=other)
        case.read_either(OPCOUNT, 0, other, only_if_not_acknowledged=True)
        case.write(OPCOUNT, 0)

        # configuration reset alone: a write is whole or not at all
        case.write(ILLEGAL, value)
        case.reg_reset(False, True, offset, True, ILLEGAL, data=~value & WORD_MASK)
        case.read_either(ILLEGAL, ~value & WORD_MASK, value, only_if_not_acknowledged=True)
        case.write(ILLEGAL, other)
        case.reg_reset(False, True, offset, False, ILLEGAL, before_value=other)
        case.write(CONFLICT, value)
        case.read(ILLEGAL)

        # both together
        case.reg_reset(True, True, offset, True, ILLEGAL, data=value)
        case.read_either(ILLEGAL, 0, value, only_if_not_acknowledged=True)
        case.write(ILLEGAL, 0)
        if offset % 4 == 0:
            case.reg_reset(True, False, offset, True, CTRL, data=0)
            case.read_either(CTRL, 1, 0, only_if_not_acknowledged=True)
            case.write(CTRL, 1)

        # the op port works after each round
        if offset % 8 == 0:
            case.load(offset % NREG, latency=1)
            case.zero(1)
            case.opa(1, offset % NREG, 3)
            case.store_row(1, offset % 8)
            case.idle()
            case.read(OPCOUNT)
    case.check_counters()
    case.end()
    return case


def run_wrap():
    """Accumulators past 2^31 in both directions."""
    case = Case("wrap", 1111, 320000)
    case.store_ready(READY_ALWAYS)
    case.load(0, fill=int("80" * 32, 16))
    case.load(1, fill=int("7f7f7f7f80808080" * 4, 16))
    case.load(2, fill=int("81" * 32, 16))
    case.zero(20)
    case.idle()

    # +65536 and -65024 per OPA: the first crosses 2^31 at OPA 32768
    case.repeat(Op(OPA, tag=0x5A, tile=20, ra=0, rb=1), 32767)
    case.store_row(20, 0)
    case.opa(20, 0, 1)
    case.store_row(20, 1)
    case.repeat(Op(OPA, tag=0xA5, tile=20, ra=0, rb=1), 300)
    case.opa(20, 2, 1)
    case.check_tile(20)
    case.idle(300000)
    case.check_counters()
    case.end()
    return case


def run_mixed():
    """Long random traffic with random gaps, latency and back-pressure."""
    case = Case("mixed", 1010, 100000)
    tiles = list(range(32))
    case.store_ready(READY_RANDOM, percent=80)
    case.load_all(latency=1)
    case.zero_all(tiles)
    case.idle()
    for block in range(4):
        case.store_ready(READY_RANDOM, percent=(90, 50, 20, 75)[block])
        working = case.rng.sample(tiles, 6)
        for _ in range(150):
            case.random_op(working, illegal=0.04, late=0.03)
        if block % 2:
            case.read(STATUS, mask=0xFFFFFFFE)
        case.idle(40000)
        case.check_counters()
    for tile in case.rng.sample(tiles, 6):
        case.check_tile(tile)
    case.check_registers()
    case.idle()
    case.check_counters()
    case.end()
    return case


RUNS = (run_workload, run_ops, run_hazards, run_stalls, run_regs, run_reset_compute, run_reset_config,
        run_reset_both, run_reset_sweep, run_mixed, run_wrap)


def main():
    total = 0
    for build in RUNS:
        case = build()
        case.save()
        size = sum(path.stat().st_size for path in (CASES / case.name).iterdir())
        total += size
        print(f"{case.name:14s} {len(case.commands):5d} commands {len(case.fills):4d} fills "
              f"{len(case.stores):4d} stores {size // 1024:4d} KB")
    print(f"total {total // 1024} KB")


if __name__ == "__main__":
    main()
