# Crosstrees-CGRA step-level model

from collections import deque

from checker import RF_READ_DISTANCE, ScheduleError, check_program
from context import (BANK_ADVANCES, BANK_PACK0, BANK_PACK1, BANK_READ,
                     BANK_READS, BANK_WORDS, BANK_WRITE, BANK_WRITE_PACK0,
                     BANK_WRITE_PACK1, CONTEXT_WORDS, PATTERN_ENTRIES,
                     PERMUTE_UNITS, RF_DEPTH, ROWS, SRC_BANK0_LO, SRC_LINK_HI,
                     SRC_LINK_LO, SRC_RF_OTHER, SRC_RF_OWN, Context)
from datapath import (BEAT_MASK, WORD_MASK, ModelError, UndefinedValue, benes,
                      element_step)

OKAY = 0
SLVERR = 2

ID_VALUE = 0x43475241

REG_ID = 0x000
REG_RESET_STATUS = 0x004
REG_IRQ_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_SEQ_CTRL = 0x100
REG_SEQ_STATUS = 0x104
REG_SEQ_START = 0x108
REG_SEQ_LENGTH = 0x10C
REG_SEQ_REPEAT = 0x110
REG_SEQ_BANKS = 0x114
REG_BANK_OWNER = 0x118
REG_SEQ_IN_MASK = (0x120, 0x124, 0x128, 0x12C)
REG_DFE_DROP_COUNT = 0x130
REG_PERM_BASE = 0x400

IRQ_DONE = 1
IRQ_DFE_OVERFLOW = 2
IRQ_L1_CMD_ERROR = 4
IRQ_BUS_ERROR = 8
IRQ_FLAGS = 0xF

L1_LOAD = 1
L1_READ = 2

TARGET_BANK0 = 0
TARGET_BANK1 = 1
TARGET_CONTEXT = 2
TARGET_REGISTERS = 3
TARGET_WORDS = (BANK_WORDS, BANK_WORDS, CONTEXT_WORDS, 256)

TILE_AGU0 = 0
TILE_AGU1 = 1
TILE_PE0_CFG = 2
TILE_PE1_CFG = 3
TILE_REGISTER_MASKS = (0x3FFFFFF, 0x3FFFFFF, 0x71F, 0x71F)

# Sequencer registers: address, attribute, field mask
SEQUENCER_FIELDS = {
    REG_SEQ_START: ("seq_start", 0x7F),
    REG_SEQ_LENGTH: ("seq_length", 0xFF),
    REG_SEQ_REPEAT: ("seq_repeat", 0xFFFF),
    REG_SEQ_BANKS: ("seq_banks", 0xFFFF),
}


def pattern_register(unit, entry, high=False):
    return REG_PERM_BASE + 0x40 * unit + 8 * entry + (4 if high else 0)


def decode_pattern_register(address):
    offset = address - REG_PERM_BASE
    if offset < 0 or address & 3:
        return None
    unit, within = divmod(offset, 0x40)
    entry, part = divmod(within, 8)
    if unit >= PERMUTE_UNITS:
        return None
    return unit, entry, part == 4


def l1_header(command, row, target, first, count):
    return ((command & 0xF) << 60) | ((row & 7) << 40) | ((target & 3) << 32) \
        | ((first & 0xFF) << 16) | (count & 0x1FF)


class Row:
    def __init__(self, index):
        self.index = index
        self.banks = [[None] * BANK_WORDS for _ in range(2)]
        self.context = [None] * CONTEXT_WORDS
        self.reset()

    def reset(self):
        self.registers = [0, 0, 0, 0]
        self.offsets = [0, 0]
        self.rf = [[None] * RF_DEPTH for _ in range(2)]
        self.rf_written = [[None] * RF_DEPTH for _ in range(2)]
        self.acc = [None, None]
        self.pack = [None, None]

    # Tile registers
    def write_register(self, word, value):
        if word < len(self.registers):
            self.registers[word] = value & TILE_REGISTER_MASKS[word]
            if word in (TILE_AGU0, TILE_AGU1):
                self.offsets[word] = 0

    def read_register(self, word):
        return self.registers[word] if word < len(self.registers) else 0

    # Address generators
    def agu_fields(self, k):
        value = self.registers[TILE_AGU0 + k]
        return value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0x1FF, (value >> 25) & 1

    def address(self, k):
        base, _, _, _ = self.agu_fields(k)
        return (base + self.offsets[k]) % BANK_WORDS

    def advance(self, k):
        _, stride, length, hold = self.agu_fields(k)
        t = self.offsets[k] + stride
        if t >= length:
            if hold:
                return
            t -= length
        self.offsets[k] = t & 0x1FF

    def pe_cfg(self, e):
        value = self.registers[TILE_PE0_CFG + e]
        return value & 0x1F, (value >> 8) & 7

    # One valid step of this row
    def step(self, word, link, step_number, where):
        if word is None:
            raise UndefinedValue(f"row {self.index} {where}: context word not loaded")
        context = Context.decode(word)

        read_words = [None, None]
        read_done = [False, False]
        for k in range(2):
            operation = context.bank(k)
            if operation in BANK_READS:
                read_words[k] = self.banks[k][self.address(k)]
                read_done[k] = True
                if operation == BANK_READ:
                    self.advance(k)

        results = []
        new_acc = []
        for e, el in enumerate(context.elements):
            a = self._operand(context, e, "a", link, read_words, read_done,
                              step_number, where)
            b = self._operand(context, e, "b", link, read_words, read_done,
                              step_number, where)
            shift, shuffle_code = self.pe_cfg(e)
            try:
                result, acc = element_step(el.op, el.lane, el.acc, a, b,
                                           self.acc[e], shift, shuffle_code)
            except UndefinedValue as error:
                raise UndefinedValue(
                    f"row {self.index} element {e} {where}: {error}") from None
            results.append(result)
            new_acc.append(acc)
        self.acc = new_acc

        for e, el in enumerate(context.elements):
            if el.rf_we:
                self.rf[e][el.rf_wa] = results[e]
                self.rf_written[e][el.rf_wa] = step_number

        for k in range(2):
            self._bank_write(k, context.bank(k), results)

        beat = (results[1] << 32) | results[0]
        return beat, context.perm, context.emit

    def _operand(self, context, e, operand, link, read_words, read_done,
                 step_number, where):
        el = context.elements[e]
        source = el.src_a if operand == "a" else el.src_b
        if source == SRC_LINK_LO:
            return link & WORD_MASK
        if source == SRC_LINK_HI:
            return (link >> 32) & WORD_MASK
        if source in (SRC_RF_OWN, SRC_RF_OTHER):
            owner = e if source == SRC_RF_OWN else 1 - e
            fields = context.elements[owner]
            entry = fields.rf_ra if operand == "a" else fields.rf_rb
            written = self.rf_written[owner][entry]
            if written is not None and 0 < step_number - written < RF_READ_DISTANCE:
                raise ScheduleError(
                    "rule 1 (register-file read too soon)", self.index, where,
                    f"entry {entry} of register file {owner} was written "
                    f"{step_number - written} valid steps earlier")
            return self.rf[owner][entry]
        k = (source - SRC_BANK0_LO) >> 1
        if not read_done[k]:
            raise ScheduleError("rule 3 (bank source without a read)",
                                self.index, where, f"bank {k} is not read")
        value = read_words[k]
        if value is None:
            return None
        return (value >> (32 * ((source - SRC_BANK0_LO) & 1))) & WORD_MASK

    def _bank_write(self, k, operation, results):
        if operation == BANK_PACK0:
            self.pack[k] = results[0]
        elif operation == BANK_PACK1:
            self.pack[k] = results[1]
        elif operation in (BANK_WRITE, BANK_WRITE_PACK0, BANK_WRITE_PACK1):
            if operation == BANK_WRITE:
                word = (results[1] << 32) | results[0]
            else:
                high = results[0] if operation == BANK_WRITE_PACK0 else results[1]
                word = None if self.pack[k] is None else (high << 32) | self.pack[k]
            self.banks[k][self.address(k)] = word
        if operation in BANK_ADVANCES and operation != BANK_READ:
            self.advance(k)


class Cgra:
    def __init__(self):
        self.rows = [Row(r) for r in range(ROWS)]
        self.dfe_out = []
        self.l1_out = []
        self.step_count = 0
        self.steps_done = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.reset_core()

    def reset_core(self):
        for row in self.rows:
            row.reset()
        self.patterns = [[0] * PATTERN_ENTRIES for _ in range(PERMUTE_UNITS)]
        self.seq_start = 0
        self.seq_length = 0
        self.seq_repeat = 0
        self.seq_banks = 0
        self.in_mask = 0
        self.bank_owner = 0
        self.drop_count = 0
        self.dfe_in = deque()
        self.busy = False
        self.steps_left = 0
        self.step_index = 0
        self.l1_command = None
        # Keep hazard distances from reaching across a reset or a new program.
        self.step_count += 2 * RF_READ_DISTANCE

    # AXI4-Lite register map
    def axi_read(self, address):
        if address == REG_ID:
            return ID_VALUE, OKAY
        if address == REG_RESET_STATUS:
            return 0, OKAY
        if address == REG_IRQ_STATUS:
            return self.irq_status, OKAY
        if address == REG_IRQ_ENABLE:
            return self.irq_enable, OKAY
        if address == REG_SEQ_CTRL:
            return 0, OKAY
        if address == REG_SEQ_STATUS:
            return (1 if self.busy else 0), OKAY
        if address in SEQUENCER_FIELDS:
            return getattr(self, SEQUENCER_FIELDS[address][0]), OKAY
        if address == REG_BANK_OWNER:
            return self.bank_owner, OKAY
        if address in REG_SEQ_IN_MASK:
            j = REG_SEQ_IN_MASK.index(address)
            return (self.in_mask >> (32 * j)) & WORD_MASK, OKAY
        if address == REG_DFE_DROP_COUNT:
            return self.drop_count, OKAY
        slot = decode_pattern_register(address)
        if slot is not None:
            unit, entry, high = slot
            pattern = self.patterns[unit][entry]
            return (pattern >> 32 if high else pattern & WORD_MASK), OKAY
        return 0, self._refuse()

    # Every refused access sets BUS_ERROR
    def _refuse(self):
        self.irq_status |= IRQ_BUS_ERROR
        return SLVERR

    def axi_write(self, address, data):
        data &= WORD_MASK
        if address == REG_IRQ_STATUS:
            self.irq_status &= ~data & IRQ_FLAGS
            return OKAY
        if address == REG_IRQ_ENABLE:
            self.irq_enable = data & IRQ_FLAGS
            return OKAY
        if address == REG_DFE_DROP_COUNT:
            self.drop_count = 0
            return OKAY
        if address in (REG_ID, REG_RESET_STATUS, REG_SEQ_STATUS, REG_BANK_OWNER):
            raise ModelError(f"write to read-only register 0x{address:03X} "
                             "has no specified response")
        sequencer = address == REG_SEQ_CTRL or address in SEQUENCER_FIELDS \
            or address in REG_SEQ_IN_MASK
        slot = decode_pattern_register(address)
        if not sequencer and slot is None:
            return self._refuse()
        if self.busy:
            return self._refuse()
        if address == REG_SEQ_CTRL:
            if data & 1:
                self._start()
            return OKAY
        if address in SEQUENCER_FIELDS:
            name, field_mask = SEQUENCER_FIELDS[address]
            setattr(self, name, data & field_mask)
            return OKAY
        if address in REG_SEQ_IN_MASK:
            j = REG_SEQ_IN_MASK.index(address)
            self.in_mask &= ~(WORD_MASK << (32 * j))
            self.in_mask |= data << (32 * j)
            return OKAY
        unit, entry, high = slot
        pattern = self.patterns[unit][entry]
        if high:
            pattern = (pattern & WORD_MASK) | ((data & 0xFF) << 32)
        else:
            pattern = (pattern & ~WORD_MASK) | data
        self.patterns[unit][entry] = pattern
        return OKAY

    # Context sequencer
    def _start(self):
        if self.seq_length > CONTEXT_WORDS:
            raise ModelError(f"SEQ_LENGTH {self.seq_length} is above 128, "
                             "which has no specified behaviour")
        if self.seq_length == 0:
            self.irq_status |= IRQ_DONE
            return
        check_program([row.context for row in self.rows], self.seq_start,
                      self.seq_length, self.seq_repeat)
        self.step_count += 2 * RF_READ_DISTANCE
        self.busy = True
        self.bank_owner = self.seq_banks
        self.steps_left = self.seq_length * (self.seq_repeat + 1)
        self.step_index = 0
        self._run()

    def blocked(self):
        return self.busy and self.steps_left > 0

    def _run(self):
        while self.steps_left:
            position = self.step_index % self.seq_length
            address = (self.seq_start + position) % CONTEXT_WORDS
            consumes = (self.in_mask >> address) & 1
            if consumes and not self.dfe_in:
                return
            link = self.dfe_in.popleft() if consumes else 0
            where = (f"pass {self.step_index // self.seq_length} "
                     f"step {position} (address {address})")
            self._step(address, link, where)
            self.step_index += 1
            self.steps_left -= 1
        self.busy = False
        self.bank_owner = 0
        self.irq_status |= IRQ_DONE

    def _step(self, address, link, where):
        self.step_count += 1
        self.steps_done += 1
        beat = link
        for r, row in enumerate(self.rows):
            out, perm, emit = row.step(row.context[address], beat,
                                       self.step_count, where)
            if r < ROWS - 1:
                beat = benes(out, self.patterns[r][perm])
            elif emit:
                self.dfe_out.append(out)

    # DFE input
    def dfe_send(self, beat):
        self.dfe_in.append(beat & BEAT_MASK)
        if self.busy:
            self._run()

    # L1 port
    def l1_send(self, beat):
        if self.busy:
            raise ModelError("L1 traffic during a program is not modelled")
        beat &= BEAT_MASK
        if self.l1_command is not None:
            row, target, first, count, index = self.l1_command
            self._write_word(row, target, first + index, beat)
            index += 1
            self.l1_command = None if index == count else \
                (row, target, first, count, index)
            return

        command = (beat >> 60) & 0xF
        row = (beat >> 40) & 7
        target = (beat >> 32) & 3
        first = (beat >> 16) & 0xFF
        count = beat & 0x1FF
        if command in (L1_LOAD, L1_READ) and count > 256:
            raise ModelError(f"L1 word count {count} is above 256")
        if command == L1_LOAD:
            if count:
                self.l1_command = (row, target, first, count, 0)
        elif command == L1_READ:
            for i in range(count):
                self.l1_out.append(self._read_word(row, target, first + i))
        else:
            self.irq_status |= IRQ_L1_CMD_ERROR

    def _write_word(self, row, target, address, value):
        tile = self.rows[row]
        address %= TARGET_WORDS[target]
        if target in (TARGET_BANK0, TARGET_BANK1):
            tile.banks[target][address] = value
        elif target == TARGET_CONTEXT:
            tile.context[address] = value
        else:
            tile.write_register(address, value)

    def _read_word(self, row, target, address):
        tile = self.rows[row]
        address %= TARGET_WORDS[target]
        if target in (TARGET_BANK0, TARGET_BANK1):
            value = tile.banks[target][address]
        elif target == TARGET_CONTEXT:
            value = tile.context[address]
        else:
            value = tile.read_register(address)
        if value is None:
            raise UndefinedValue(f"L1 read of row {row} target {target} word "
                                 f"{address}, which holds no defined value")
        return value
