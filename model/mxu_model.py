# =============================================================================
# mxu_model.py  Bit-exact reference model of the matrix engine
# =============================================================================
"""Executes ops one at a time in acceptance order, as the interface
specification defines them, and keeps undefined contents as masks.

Known masks are kept per 32-bit word: bit g of a register mask covers group g,
bit j of a tile row mask covers accumulator j.
"""

from dataclasses import dataclass

NREG = 12
TILES = 32
ROWS = 8
WORDS = 8
WORD_MASK = 0xFFFFFFFF
ALL_KNOWN = 0xFF

OPA = 1
ZERO = 2
LOAD = 3
STORE = 4
MOVE = 5
RESERVED = (0, 6, 7)

CTRL = 0x000
STATUS = 0x004
OPCOUNT = 0x008
ILLEGAL = 0x00C
CONFLICT = 0x010
STALL = 0x014
COUNTERS = (OPCOUNT, ILLEGAL, CONFLICT, STALL)


# =============================================================================
# Encoding
# =============================================================================

@dataclass(frozen=True)
class Op:
    opcode: int
    tag: int = 0
    tile: int = 0
    row: int = 0
    ra: int = 0
    rb: int = 0
    src: int = 0
    unused: int = 0

    def encode(self):
        word = self.opcode & 0x7
        word |= (self.tag & 0xFF) << 3
        word |= (self.tile & 0x1F) << 11
        word |= (self.row & 0x7) << 16
        word |= (self.ra & 0xF) << 19
        word |= (self.rb & 0xF) << 23
        word |= (self.src & 0x1) << 27
        word |= (self.unused & 0xFFF) << 28
        return word


def decode(word):
    return Op(opcode=word & 0x7,
              tag=(word >> 3) & 0xFF,
              tile=(word >> 11) & 0x1F,
              row=(word >> 16) & 0x7,
              ra=(word >> 19) & 0xF,
              rb=(word >> 23) & 0xF,
              src=(word >> 27) & 0x1,
              unused=(word >> 28) & 0xFFF)


# =============================================================================
# Word helpers
# =============================================================================

def words_of(value):
    return [(value >> (32 * index)) & WORD_MASK for index in range(WORDS)]


def value_of(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & WORD_MASK) << (32 * index)
    return value


def bit_mask(known):
    """Expand a per-word known mask to 256 bits."""
    mask = 0
    for index in range(WORDS):
        if known >> index & 1:
            mask |= WORD_MASK << (32 * index)
    return mask


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def elements(word):
    return [signed8(word >> (8 * k)) for k in range(4)]


def dot4(a_word, b_word):
    return sum(a * b for a, b in zip(elements(a_word), elements(b_word)))


# =============================================================================
# Engine state
# =============================================================================

@dataclass
class Result:
    op: Op
    illegal: bool
    takes_fill: bool = False
    beat: int | None = None
    beat_known: int = 0


class Engine:
    def __init__(self, nreg=NREG):
        self.nreg = nreg
        self.reg_words = [[0] * WORDS for _ in range(nreg)]
        self.reg_known = [0] * nreg
        self.tile_words = [[[0] * WORDS for _ in range(ROWS)] for _ in range(TILES)]
        self.tile_known = [[0] * ROWS for _ in range(TILES)]
        self.enable = 1
        self.counters = {address: 0 for address in COUNTERS}
        self.counter_known = {OPCOUNT: True, ILLEGAL: True, CONFLICT: True, STALL: False}

    # -------------------------------------------------------------------------
    # Ops
    # -------------------------------------------------------------------------

    def is_illegal(self, op):
        if op.opcode in RESERVED:
            return True
        if op.opcode == OPA:
            return op.ra >= self.nreg or op.rb >= self.nreg
        if op.opcode in (LOAD, MOVE):
            return op.ra >= self.nreg
        if op.opcode == STORE and op.src:
            return op.ra >= self.nreg
        return False

    def execute(self, word, fill=None):
        """Run one op. A LOAD needs its fill beat as fill."""
        op = decode(word) if isinstance(word, int) else word
        illegal = self.is_illegal(op)
        result = Result(op, illegal)

        if op.opcode == OPA and not illegal:
            self._opa(op)
        elif op.opcode == ZERO:
            for row in range(ROWS):
                self.tile_words[op.tile][row] = [0] * WORDS
                self.tile_known[op.tile][row] = ALL_KNOWN
        elif op.opcode == LOAD:
            if fill is None:
                raise ValueError("LOAD needs a fill beat")
            result.takes_fill = True
            if not illegal:
                self.reg_words[op.ra] = words_of(fill)
                self.reg_known[op.ra] = ALL_KNOWN
        elif op.opcode == STORE:
            if op.src == 0:
                result.beat = value_of(self.tile_words[op.tile][op.row])
                result.beat_known = self.tile_known[op.tile][op.row]
            elif illegal:
                result.beat = 0
                result.beat_known = ALL_KNOWN
            else:
                result.beat = value_of(self.reg_words[op.ra])
                result.beat_known = self.reg_known[op.ra]
        elif op.opcode == MOVE and not illegal:
            self.reg_words[op.ra] = list(self.tile_words[op.tile][op.row])
            self.reg_known[op.ra] = self.tile_known[op.tile][op.row]

        self.count(OPCOUNT)
        if illegal:
            self.count(ILLEGAL)
        return result

    def _opa(self, op):
        a_words = self.reg_words[op.ra]
        b_words = self.reg_words[op.rb]
        a_known = self.reg_known[op.ra]
        b_known = self.reg_known[op.rb]
        for i in range(ROWS):
            row = self.tile_words[op.tile][i]
            known = self.tile_known[op.tile][i]
            for j in range(WORDS):
                row[j] = (row[j] + dot4(a_words[i], b_words[j])) & WORD_MASK
                if not (a_known >> i & 1 and b_known >> j & 1):
                    known &= ~(1 << j)
            self.tile_known[op.tile][i] = known & ALL_KNOWN

    def row_slots(self, op):
        """Row slots that the op takes on the row path."""
        if op.opcode in (OPA, ZERO):
            return ROWS
        if op.opcode == STORE or (op.opcode == MOVE and op.ra < self.nreg):
            return 1
        return 0

    def operands(self, op):
        """Legal registers that the op reads, and those that it writes."""
        def legal(*numbers):
            return [number for number in numbers if number < self.nreg]
        if op.opcode == OPA:
            return legal(op.ra, op.rb), []
        if op.opcode == STORE and op.src:
            return legal(op.ra), []
        if op.opcode in (LOAD, MOVE):
            return [], legal(op.ra)
        return [], []

    def queued(self, op):
        """Whether the op takes an op queue entry."""
        return not (op.opcode in RESERVED or (op.opcode == MOVE and op.ra >= self.nreg))

    # -------------------------------------------------------------------------
    # Destinations, for ops that a reset may discard
    # -------------------------------------------------------------------------

    def forget(self, word):
        """Make the destination of an op undefined."""
        op = decode(word) if isinstance(word, int) else word
        if self.is_illegal(op):
            return
        if op.opcode in (OPA, ZERO):
            for row in range(ROWS):
                self.tile_known[op.tile][row] = 0
        elif op.opcode in (LOAD, MOVE):
            self.reg_known[op.ra] = 0

    # -------------------------------------------------------------------------
    # Register port
    # -------------------------------------------------------------------------

    def count(self, address, amount=1):
        self.counters[address] = (self.counters[address] + amount) & WORD_MASK

    def compute_reset(self, discarded=()):
        for word in discarded:
            self.forget(word)
        self.enable = 1
        for address in COUNTERS:
            self.counters[address] = 0
        self.counter_known = {OPCOUNT: True, ILLEGAL: True, CONFLICT: True, STALL: True}

    def write(self, address, data):
        data &= WORD_MASK
        if address == CTRL:
            self.enable = data & 1
        elif address in COUNTERS:
            self.counters[address] = data
            self.counter_known[address] = True

    def read(self, address, busy=0):
        """(value, mask) that a read returns; mask 0 where timing decides."""
        if address == CTRL:
            return self.enable, WORD_MASK
        if address == STATUS:
            return (self.nreg << 8) | busy, WORD_MASK
        if address in COUNTERS:
            return self.counters[address], WORD_MASK if self.counter_known[address] else 0
        return 0, WORD_MASK

    def tile_row(self, tile, row):
        return value_of(self.tile_words[tile][row]), self.tile_known[tile][row]

    def register(self, number):
        return value_of(self.reg_words[number]), self.reg_known[number]


# =============================================================================
# Self-test
# =============================================================================

def _self_test():
    import random
    generator = random.Random(7)
    engine = Engine()
    registers = [generator.getrandbits(256) for _ in range(2)]
    for number, value in enumerate(registers):
        engine.execute(Op(LOAD, ra=number), fill=value)
    engine.execute(Op(ZERO, tile=5))
    for _ in range(3):
        engine.execute(Op(OPA, tile=5, ra=0, rb=1))

    # Reference: C = 3 * A x B^T with A and B as 8 x 4 matrices of INT8
    a_matrix = [elements(word) for word in words_of(registers[0])]
    b_matrix = [elements(word) for word in words_of(registers[1])]
    for i in range(ROWS):
        expected = [(3 * sum(a_matrix[i][k] * b_matrix[j][k] for k in range(4))) & WORD_MASK for j in range(WORDS)]
        value, known = engine.tile_row(5, i)
        assert known == ALL_KNOWN and words_of(value) == expected, f"row {i}"

    # Wrap modulo 2^32
    engine.tile_words[6][0] = [WORD_MASK] * WORDS
    engine.tile_known[6][0] = ALL_KNOWN
    ones = value_of([0x01010101] * WORDS)
    engine.execute(Op(LOAD, ra=2), fill=ones)
    engine.execute(Op(OPA, tile=6, ra=2, rb=2))
    assert words_of(engine.tile_row(6, 0)[0]) == [3] * WORDS

    # Illegal ops
    before = engine.tile_row(5, 0)
    result = engine.execute(Op(OPA, tile=5, ra=NREG, rb=1))
    assert result.illegal and engine.tile_row(5, 0) == before
    result = engine.execute(Op(STORE, ra=15, src=1))
    assert result.illegal and result.beat == 0 and result.beat_known == ALL_KNOWN
    result = engine.execute(Op(MOVE, tile=5, ra=NREG - 1))
    assert not result.illegal and engine.register(NREG - 1) == engine.tile_row(5, 0)
    assert engine.counters[ILLEGAL] == 2
    assert engine.read(STATUS)[0] == NREG << 8
    print("mxu_model self-test passed")


if __name__ == "__main__":
    _self_test()
