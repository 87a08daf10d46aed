# Crosstrees-CGRA context words and programs

from dataclasses import dataclass, field

from datapath import ModelError

SRC_LINK_LO = 0
SRC_LINK_HI = 1
SRC_RF_OWN = 2
SRC_RF_OTHER = 3
SRC_BANK0_LO = 4
SRC_BANK0_HI = 5
SRC_BANK1_LO = 6
SRC_BANK1_HI = 7

BANK_NONE = 0
BANK_READ = 1
BANK_READ_HOLD = 2
BANK_WRITE = 3
BANK_PACK0 = 4
BANK_PACK1 = 5
BANK_WRITE_PACK0 = 6
BANK_WRITE_PACK1 = 7

BANK_READS = (BANK_READ, BANK_READ_HOLD)
BANK_WRITES = (BANK_WRITE, BANK_PACK0, BANK_PACK1, BANK_WRITE_PACK0,
               BANK_WRITE_PACK1)
BANK_ADVANCES = (BANK_READ, BANK_WRITE, BANK_WRITE_PACK0, BANK_WRITE_PACK1)

BANK_NAMES = ("NONE", "READ", "READ_HOLD", "WRITE", "PACK0", "PACK1",
              "WRITE_PACK0", "WRITE_PACK1")

RF_DEPTH = 8
ROWS = 8
PERMUTE_UNITS = 7
PATTERN_ENTRIES = 8
CONTEXT_WORDS = 128
BANK_WORDS = 256

# Element field positions relative to the element's first bit
ELEMENT_FIELDS = (
    ("op", 0, 4),
    ("lane", 4, 2),
    ("src_a", 6, 3),
    ("src_b", 9, 3),
    ("rf_ra", 12, 4),
    ("rf_rb", 16, 4),
    ("rf_we", 20, 1),
    ("rf_wa", 21, 4),
    ("acc", 25, 2),
)
ELEMENT_BITS = 27

ROW_FIELDS = (
    ("bank0", 54, 3),
    ("bank1", 57, 3),
    ("perm", 60, 3),
    ("emit", 63, 1),
)


def _put(word, value, position, width, name):
    if not 0 <= value < (1 << width):
        raise ModelError(f"field {name} = {value} does not fit {width} bits")
    return word | (value << position)


@dataclass
class Element:
    op: int = 0
    lane: int = 0
    src_a: int = 0
    src_b: int = 0
    rf_ra: int = 0
    rf_rb: int = 0
    rf_we: int = 0
    rf_wa: int = 0
    acc: int = 0

    def encode(self):
        word = 0
        for name, position, width in ELEMENT_FIELDS:
            word = _put(word, getattr(self, name), position, width, name)
        return word

    @classmethod
    def decode(cls, word):
        values = {name: (word >> position) & ((1 << width) - 1)
                  for name, position, width in ELEMENT_FIELDS}
        return cls(**values)


@dataclass
class Context:
    e0: Element = field(default_factory=Element)
    e1: Element = field(default_factory=Element)
    bank0: int = 0
    bank1: int = 0
    perm: int = 0
    emit: int = 0

    @property
    def elements(self):
        return (self.e0, self.e1)

    def bank(self, k):
        return self.bank1 if k else self.bank0

    def encode(self):
        word = self.e0.encode() | (self.e1.encode() << ELEMENT_BITS)
        for name, position, width in ROW_FIELDS:
            word = _put(word, getattr(self, name), position, width, name)
        return word

    @classmethod
    def decode(cls, word):
        e0 = Element.decode(word & ((1 << ELEMENT_BITS) - 1))
        e1 = Element.decode((word >> ELEMENT_BITS) & ((1 << ELEMENT_BITS) - 1))
        values = {name: (word >> position) & ((1 << width) - 1)
                  for name, position, width in ROW_FIELDS}
        return cls(e0=e0, e1=e1, **values)


def element(op, lane=0, a=SRC_LINK_LO, b=SRC_LINK_LO, ra=0, rb=0, wa=None,
            acc=0):
    """Short form: wa given means the result is written to that entry."""
    return Element(op=op, lane=lane, src_a=a, src_b=b, rf_ra=ra, rf_rb=rb,
                   rf_we=0 if wa is None else 1,
                   rf_wa=0 if wa is None else wa, acc=acc)


# Tile register words
def agu_word(base=0, stride=0, length=0, hold=0):
    word = _put(0, base, 0, 8, "base")
    word = _put(word, stride, 8, 8, "stride")
    word = _put(word, length, 16, 9, "length")
    return _put(word, hold, 25, 1, "hold")


def pe_cfg_word(shift=0, shuffle=0):
    word = _put(0, shift, 0, 5, "rounding shift")
    return _put(word, shuffle, 8, 3, "shuffle")


@dataclass
class RowProgram:
    contexts: dict = field(default_factory=dict)
    bank_words: list = field(default_factory=lambda: [{}, {}])
    agu0: int = 0
    agu1: int = 0
    pe0_cfg: int = 0
    pe1_cfg: int = 0

    def tile_registers(self):
        return [self.agu0, self.agu1, self.pe0_cfg, self.pe1_cfg]


@dataclass
class Program:
    """Everything that the host sets up before a start."""
    start: int = 0
    length: int = 1
    repeat: int = 0
    in_mask: int = 0
    banks: int = 0
    rows: list = field(default_factory=lambda: [RowProgram() for _ in range(ROWS)])
    patterns: dict = field(default_factory=dict)

    def addresses(self):
        return [(self.start + i) % CONTEXT_WORDS for i in range(self.length)]

    def consume_all(self):
        for address in self.addresses():
            self.in_mask |= 1 << address

    def steps(self):
        return self.length * (self.repeat + 1)

    def context_memories(self):
        memories = []
        for row in self.rows:
            memory = [None] * CONTEXT_WORDS
            for address, context in row.contexts.items():
                memory[address] = context.encode()
            memories.append(memory)
        return memories

    def used_banks(self):
        banks = 0
        for r, row in enumerate(self.rows):
            for address in self.addresses():
                context = row.contexts.get(address)
                if context is None:
                    continue
                for k in range(2):
                    if context.bank(k) != BANK_NONE:
                        banks |= 1 << (2 * r + k)
        return banks

