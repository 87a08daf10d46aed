#!/usr/bin/env python3
# Crosstrees-CGRA testbench case generator

import sys

sys.dont_write_bytecode = True

import argparse
import os
import random

from context import (BANK_NONE, BANK_PACK0, BANK_PACK1, BANK_READ,
                     BANK_READ_HOLD, BANK_WRITE, BANK_WRITE_PACK0,
                     BANK_WRITE_PACK1, PERMUTE_UNITS, ROWS, SRC_BANK0_HI,
                     SRC_BANK0_LO, SRC_BANK1_HI, SRC_BANK1_LO, SRC_LINK_HI,
                     SRC_LINK_LO, SRC_RF_OTHER, SRC_RF_OWN, Context, Program,
                     agu_word, element, pe_cfg_word)
from datapath import (ACC_ADD, ACC_LOAD, ACC_NONE, ACC_SUB, LANE_W8,
                      LANE_W16, LANE_W32, OP_ABS, OP_ADD, OP_CMUL, OP_CMULC,
                      OP_MAX, OP_MUL, OP_PASS, OP_SHRA, OP_SUBS, OP_XOR,
                      WORD_MASK, benes_pattern)
from device import (ID_VALUE, IRQ_BUS_ERROR, IRQ_DONE, IRQ_L1_CMD_ERROR, OKAY,
                    REG_BANK_OWNER,
                    REG_DFE_DROP_COUNT, REG_ID, REG_IRQ_ENABLE, REG_IRQ_STATUS,
                    REG_RESET_STATUS, REG_SEQ_BANKS, REG_SEQ_CTRL,
                    REG_SEQ_IN_MASK, REG_SEQ_LENGTH, REG_SEQ_REPEAT,
                    REG_SEQ_START, REG_SEQ_STATUS, SLVERR, TARGET_BANK0,
                    TARGET_BANK1, TARGET_CONTEXT, TARGET_REGISTERS, l1_header,
                    pattern_register)
from checker import check
from script import DFE_EXPECT, Script

COMMAND = "python3 model/gen_cases.py --out tests/cases"


# Sample packing
def c16(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def c8(i0, q0, i1, q1):
    return (i0 & 0xFF) | ((q0 & 0xFF) << 8) | ((i1 & 0xFF) << 16) | ((q1 & 0xFF) << 24)


def beat(low, high):
    return (low & WORD_MASK) | ((high & WORD_MASK) << 32)


def random_beat(rng):
    return rng.getrandbits(64)


def pass_through(**row_fields):
    return Context(e0=element(OP_PASS, a=SRC_LINK_LO),
                   e1=element(OP_PASS, a=SRC_LINK_HI), **row_fields)


def fill_pass_through(program, rows=range(ROWS), emit=1):
    for r in rows:
        for address in program.addresses():
            program.rows[r].contexts.setdefault(address, pass_through(emit=emit))


def finish_program(program):
    program.banks = program.used_banks()
    return program


# Sustained complex multiply-accumulate
def build_cmac(name, lane, seed, shifts):
    rng = random.Random(seed)
    taps = 8
    passes = 128
    width = 16 if lane == LANE_W16 else 8
    script = Script(name, COMMAND,
                    f"every row and element runs CMUL {'W16' if width == 16 else 'W8'} "
                    f"with accumulate, {taps} taps restarted by LOAD, "
                    f"{taps * passes} steps that each take and emit one DFE beat")

    program = Program(start=16, length=taps, repeat=passes - 1)
    program.consume_all()
    coefficient_range = 1 << (width - 3)
    for r, row in enumerate(program.rows):
        base = 24 * r + 3
        row.agu0 = agu_word(base=base, stride=1, length=taps)
        row.pe0_cfg = pe_cfg_word(shift=shifts[r])
        row.pe1_cfg = pe_cfg_word(shift=shifts[r])
        for i, address in enumerate(program.addresses()):
            acc = ACC_LOAD if i == 0 else ACC_ADD
            row.contexts[address] = Context(
                e0=element(OP_CMUL, lane, SRC_LINK_LO, SRC_BANK0_LO, acc=acc),
                e1=element(OP_CMUL, lane, SRC_LINK_HI, SRC_BANK0_HI, acc=acc),
                bank0=BANK_READ, emit=1)
        for i in range(taps):
            parts = [rng.randrange(-coefficient_range, coefficient_range)
                     for _ in range(64 // width)]
            word = 0
            for j, part in enumerate(parts):
                word |= (part & ((1 << width) - 1)) << (width * j)
            row.bank_words[0][base + i] = word
    finish_program(program)

    script.comment("configure the pattern tables, sequencer, tile registers, "
                   "coefficients and context words")
    script.configure(program)
    script.start()
    beats = [random_beat(rng) for _ in range(program.steps())]
    script.comment(f"stream {len(beats)} steps, one DFE beat in and out each")
    script.mark(1)
    script.dfe_send(beats)
    script.wait_drain()
    script.mark(2)
    script.wait_idle()
    script.comment("check DONE and clear it")
    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_DONE, OKAY))
    script.axi_write(REG_IRQ_STATUS, IRQ_DONE)
    script.end()
    return script


def case_cmac16():
    return build_cmac("cmac16", LANE_W16, 16, [16, 13, 14, 13, 13, 13, 13, 14])


def case_cmac8():
    return build_cmac("cmac8", LANE_W8, 8, [8, 6, 6, 5, 5, 6, 5, 5])


# Row-to-row permutes
def random_permutation_pattern(rng):
    return benes_pattern([[rng.randrange(2) for _ in range(4)] for _ in range(5)])


def case_permute():
    rng = random.Random(7)
    script = Script("permute", COMMAND,
                    "seven permute units with eight pattern entries each, "
                    "broadcast settings included, pattern index changing every step")
    program = Program(start=100, length=8, repeat=7)
    program.consume_all()

    reverse = 0x555555
    broadcast_lane5 = 0xFFAAFF
    for unit in range(PERMUTE_UNITS):
        entries = {0: random_permutation_pattern(rng),
                   1: reverse if unit % 2 else broadcast_lane5,
                   2: random_permutation_pattern(rng),
                   3: random_permutation_pattern(rng)}
        for entry in range(4, 8):
            entries[entry] = rng.getrandbits(40)
        if unit == 3:
            entries[5] = benes_pattern([[2, 3, 2, 3]] + [[0] * 4] * 4)
        for entry, pattern in entries.items():
            program.patterns[(unit, entry)] = pattern

    # each row mixes fresh bank data into the permuted beat, so no permute error can hide
    for r, row in enumerate(program.rows):
        base = 16 * r
        row.agu0 = agu_word(base=base, stride=1, length=16)
        for i in range(16):
            row.bank_words[0][base + i] = rng.getrandbits(64)
        swap = r == 3
        for i, address in enumerate(program.addresses()):
            row.contexts[address] = Context(
                e0=element(OP_XOR, LANE_W32, SRC_LINK_HI if swap else SRC_LINK_LO,
                           SRC_BANK0_LO),
                e1=element(OP_XOR, LANE_W32, SRC_LINK_LO if swap else SRC_LINK_HI,
                           SRC_BANK0_HI),
                bank0=BANK_READ, perm=(5 * i + 3 * r) % 8, emit=1)
    finish_program(program)

    script.comment("write all 56 pattern entries over AXI while L1 loads every row's "
                   "tile registers, bank words and context words")
    configure_side_by_side(script, program)
    script.comment("read back every pattern entry, tile register and context word")
    for unit in range(PERMUTE_UNITS):
        for entry in range(8):
            script.axi_read(pattern_register(unit, entry))
            script.axi_read(pattern_register(unit, entry, True))
    for r in range(ROWS):
        script.l1_read(r, TARGET_REGISTERS, 0, 4)
        script.l1_read(r, TARGET_CONTEXT, program.start, program.length)
    script.start()
    script.comment(f"stream {program.steps()} beats")
    script.dfe_send([random_beat(rng) for _ in range(program.steps())])
    script.wait_idle()
    script.comment("read back two of the pattern entries")
    script.axi_read(pattern_register(3, 5))
    script.axi_read(pattern_register(6, 7, True))
    script.end()
    return script


# Queue each row's L1 loads, then write one permute unit's whole table while they run
def configure_side_by_side(script, program):
    check(program)
    settings = [(REG_SEQ_START, program.start),
                (REG_SEQ_LENGTH, program.length),
                (REG_SEQ_REPEAT, program.repeat),
                (REG_SEQ_BANKS, program.banks)]
    settings += [(REG_SEQ_IN_MASK[j], (program.in_mask >> (32 * j)) & WORD_MASK)
                 for j in range(4)]
    for address, value in settings:
        script.axi_write(address, value)
    for r, row in enumerate(program.rows):
        script.l1_load(r, TARGET_REGISTERS, 0, row.tile_registers())
        for first, words in runs(row.contexts, lambda c: c.encode()):
            script.l1_load(r, TARGET_CONTEXT, first, words)
        for k in range(2):
            for first, words in runs(row.bank_words[k], lambda word: word):
                script.l1_load(r, k, first, words)
        if r < PERMUTE_UNITS:
            for entry in range(8):
                pattern = program.patterns.get((r, entry), 0)
                script.axi_write(pattern_register(r, entry), pattern & WORD_MASK)
                script.axi_write(pattern_register(r, entry, True), pattern >> 32)


# Group {address: value} into runs of consecutive addresses
def runs(values, encode):
    groups = []
    for address in sorted(values):
        if groups and groups[-1][0] + len(groups[-1][1]) == address:
            groups[-1][1].append(encode(values[address]))
        else:
            groups.append((address, [encode(values[address])]))
    return groups


# L1 loads and read-backs
def case_loads():
    rng = random.Random(1)
    script = Script("loads", COMMAND,
                    "L1 loads and reads of banks, context memories and tile "
                    "registers, read after load, packed bank writes, bad command")

    script.comment("full bank load and read-back, count 256")
    words = [rng.getrandbits(64) for _ in range(256)]
    script.l1_load(0, TARGET_BANK0, 0, words)
    script.l1_read(0, TARGET_BANK0, 0, 256)

    script.comment("wrap within a bank, empty read")
    script.l1_load(3, TARGET_BANK1, 250, [rng.getrandbits(64) for _ in range(10)])
    script.l1_read(3, TARGET_BANK1, 252, 6)
    script.l1_read(3, TARGET_BANK1, 0, 0)
    script.l1_read(3, TARGET_BANK1, 255, 1)

    script.comment("read after load of one word, across rows")
    for _ in range(3):
        script.l1_load(5, TARGET_BANK0, 7, [rng.getrandbits(64)])
        script.l1_read(5, TARGET_BANK0, 7, 1)
    script.l1_load(6, TARGET_BANK1, 0, [rng.getrandbits(64) for _ in range(3)])
    script.l1_read(5, TARGET_BANK0, 7, 1)
    script.l1_read(6, TARGET_BANK1, 0, 3)
    script.l1_load(6, TARGET_BANK1, 1, [rng.getrandbits(64)])
    script.l1_read(6, TARGET_BANK1, 0, 3)

    script.comment("context memory load with wrap, and read-back")
    script.l1_load(1, TARGET_CONTEXT, 124, [rng.getrandbits(64) for _ in range(8)])
    script.l1_read(1, TARGET_CONTEXT, 124, 8)
    script.l1_load(7, TARGET_CONTEXT, 64, [rng.getrandbits(64) for _ in range(4)])
    script.l1_read(7, TARGET_CONTEXT, 64, 4)

    script.comment("tile registers, reserved bits and unused words read 0")
    script.l1_load(4, TARGET_REGISTERS, 0, [(1 << 64) - 1, 0x0000_0001_0203_0405,
                                            (1 << 64) - 1, 0x0000_0000_0000_0A0B])
    script.l1_read(4, TARGET_REGISTERS, 0, 6)
    script.l1_load(2, TARGET_REGISTERS, 254, [0x11, 0x22, agu_word(9, 8, 7),
                                              pe_cfg_word(6, 5)])
    script.l1_read(2, TARGET_REGISTERS, 254, 4)
    script.l1_load(2, TARGET_REGISTERS, 200, [0x1234])
    script.l1_read(2, TARGET_REGISTERS, 200, 1)

    script.comment("a bad command is consumed alone and flags L1_CMD_ERROR")
    script.l1_send(l1_header(0xF, 0, TARGET_BANK0, 5, 2))
    script.l1_read(0, TARGET_BANK0, 5, 1)
    script.wait_idle()
    script.wait_cycles(32)
    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_L1_CMD_ERROR, OKAY))
    script.axi_write(REG_IRQ_STATUS, IRQ_L1_CMD_ERROR)
    script.axi_read(REG_IRQ_STATUS, expect=(0, OKAY))

    # Packed writes: row 2 fills the halves of one word from element 0 and then element 1
    program = Program(start=0, length=4)
    program.consume_all()
    row2 = program.rows[2]
    row2.agu1 = agu_word(base=40, stride=1, length=0)
    row2.bank_words[1] = {40: rng.getrandbits(64), 41: rng.getrandbits(64)}
    for i, address in enumerate(program.addresses()):
        row2.contexts[address] = pass_through(
            bank1=BANK_PACK0 if i % 2 == 0 else BANK_WRITE_PACK1, emit=1)
    row5 = program.rows[5]
    row5.agu0 = agu_word(base=200, stride=2, length=256)
    row5.bank_words[0] = {200 + k: rng.getrandbits(64) for k in range(7)}
    for address in program.addresses():
        row5.contexts[address] = pass_through(bank0=BANK_WRITE, emit=1)
    row6 = program.rows[6]
    row6.agu1 = agu_word(base=7, stride=1, length=256)
    for i, address in enumerate(program.addresses()):
        row6.contexts[address] = pass_through(
            bank1=BANK_PACK1 if i % 2 == 0 else BANK_WRITE_PACK0, emit=1)
    program.patterns[(1, 0)] = 0x555555
    fill_pass_through(program)
    finish_program(program)

    script.comment("program that packs bank words in two steps")
    script.run(program, [random_beat(rng) for _ in range(program.steps())])
    script.comment("read the packed and written words, the contexts and registers")
    script.l1_read(2, TARGET_BANK1, 40, 2)
    script.l1_read(5, TARGET_BANK0, 200, 7)
    script.l1_read(6, TARGET_BANK1, 7, 2)
    script.l1_read(2, TARGET_CONTEXT, 0, 4)
    script.l1_read(2, TARGET_REGISTERS, 0, 4)
    script.wait_idle()
    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_DONE, OKAY))
    script.end()
    return script


# Schedule rules, operand sources and arithmetic corners
RF_INIT_CONSTANTS_ROW4 = {
    0: (c16(0x4000, 0), c16(0x4000, 0)),
    4: (4472432, -4472432),
    5: (122921, 122921),
    6: (c16(-32768, -32768), c16(-32768, -32768)),
    7: (c16(-32768, 32767), c16(-32768, 32767)),
}
RF_INIT_CONSTANTS_ROW5 = {
    0: (c16(16, 0), c8(-128, -128, -128, -128)),
    1: (c16(32767, 0), c8(-128, 127, 127, -128)),
    2: (c8(-128, -128, -128, -128), None),
    3: (c8(-128, 127, 127, -128), None),
}


def register_file_program(rng):
    """Eight steps that fill every register-file entry of every row."""
    program = Program(start=0, length=8)
    program.consume_all()
    sources = {4: (TARGET_BANK0, RF_INIT_CONSTANTS_ROW4),
               5: (TARGET_BANK0, RF_INIT_CONSTANTS_ROW5),
               6: (TARGET_BANK1, {})}
    for r, row in enumerate(program.rows):
        bank, constants = sources.get(r, (None, None))
        if bank is not None:
            setattr(row, f"agu{bank}", agu_word(base=0, stride=1, length=8))
            for k in range(8):
                low, high = constants.get(k, (None, None))
                low = rng.getrandbits(32) if low is None else low
                high = rng.getrandbits(32) if high is None else high
                row.bank_words[bank][k] = beat(low, high)
        for k, address in enumerate(program.addresses()):
            if bank is None:
                a0, a1, operation = SRC_LINK_LO, SRC_LINK_HI, BANK_NONE
            else:
                a0 = SRC_BANK0_LO if bank == 0 else SRC_BANK1_LO
                a1 = SRC_BANK0_HI if bank == 0 else SRC_BANK1_HI
                operation = BANK_READ
            row.contexts[address] = Context(
                e0=element(OP_PASS, a=a0, wa=k), e1=element(OP_PASS, a=a1, wa=k),
                bank0=operation if bank == 0 else BANK_NONE,
                bank1=operation if bank == 1 else BANK_NONE, emit=1)
    return finish_program(program)


ALU_CYCLE = (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 0)
LOG_BASE = 100


def schedule_program(rng):
    steps = 20
    program = Program(start=40, length=steps, repeat=1)
    for i, address in enumerate(program.addresses()):
        if i % 7 != 3:
            program.in_mask |= 1 << address
    rows = program.rows
    for r in range(ROWS - 1):
        rows[r].agu1 = agu_word(base=LOG_BASE, stride=1, length=0 if r == 2 else 256)

    # Row 0: link, register-file and bank operands in turn
    row = rows[0]
    row.agu0 = agu_word(base=0, stride=1, length=16)
    row.pe0_cfg = pe_cfg_word(shuffle=0)
    row.pe1_cfg = pe_cfg_word(shuffle=1)
    row.bank_words[0] = {k: rng.getrandbits(64) for k in range(16)}
    for i, address in enumerate(program.addresses()):
        kind_a = i % 3
        kind_b = (i + 2) % 3
        e0 = element(ALU_CYCLE[i % 13], LANE_W16,
                     (SRC_LINK_LO, SRC_RF_OWN, SRC_BANK0_LO)[kind_a],
                     (SRC_LINK_HI, SRC_RF_OTHER, SRC_BANK0_HI)[kind_b],
                     ra=4 + i % 4, rb=4 + (i + 1) % 4,
                     wa=i % 4 if kind_a == 0 else None)
        e1 = element(ALU_CYCLE[(i + 5) % 13], LANE_W16,
                     (SRC_LINK_HI, SRC_RF_OTHER, SRC_BANK0_HI)[kind_a],
                     (SRC_LINK_LO, SRC_RF_OWN, SRC_BANK0_LO)[kind_b],
                     ra=4 + (i + 2) % 4, rb=4 + (i + 1) % 4,
                     wa=(i + 1) % 4 if kind_a == 1 else None)
        uses_bank = kind_a == 2 or kind_b == 2
        bank0 = BANK_NONE
        if uses_bank:
            bank0 = BANK_READ_HOLD if i % 6 == 0 else BANK_READ
        row.contexts[address] = Context(e0=e0, e1=e1, bank0=bank0, bank1=BANK_WRITE)

    # Row 1: every ALU operation in W32, reads exactly 6 steps after writes
    row = rows[1]
    row.pe0_cfg = pe_cfg_word(shift=31, shuffle=2)
    row.pe1_cfg = pe_cfg_word(shift=1, shuffle=3)
    ops = ALU_CYCLE + (OP_MUL,)
    for i, address in enumerate(program.addresses()):
        op0 = ops[i % 14]
        op1 = ops[(13 - i) % 14]
        e0 = element(op0, LANE_W32, SRC_LINK_LO, SRC_RF_OWN, ra=4 + i % 4,
                     rb=4 + (i + 1) % 4, acc=ACC_LOAD if op0 == OP_MUL else 0)
        e1 = element(op1, LANE_W32, SRC_LINK_HI, SRC_RF_OWN, ra=4 + (i + 3) % 4,
                     rb=4 + (i + 2) % 4, acc=ACC_LOAD if op1 == OP_MUL else 0)
        if i == 2:
            e0.rf_we, e0.rf_wa = 1, 1
        if i == 8:
            e0.src_a, e0.rf_ra = SRC_RF_OWN, 1
        if i == 15:
            e0.rf_we, e0.rf_wa = 1, 2
        if i == 1:
            e0.src_a, e0.rf_ra = SRC_RF_OWN, 2
        if i == 4:
            e1.rf_we, e1.rf_wa = 1, 3
        if i == 10:
            e0.src_a, e1.rf_ra = SRC_RF_OTHER, 3
            e1.src_b = SRC_RF_OTHER
        row.contexts[address] = Context(e0=e0, e1=e1, bank1=BANK_WRITE)

    # Row 2: every ALU operation in W8
    row = rows[2]
    row.pe0_cfg = pe_cfg_word(shuffle=4)
    row.pe1_cfg = pe_cfg_word(shuffle=5)
    for i, address in enumerate(program.addresses()):
        e0 = element(ALU_CYCLE[i % 13], LANE_W8, SRC_LINK_LO, SRC_RF_OWN,
                     rb=4 + i % 4)
        e1 = element(ALU_CYCLE[(5 * i + 3) % 13], LANE_W8, SRC_LINK_HI,
                     SRC_RF_OTHER if i % 2 == 0 else SRC_RF_OWN, rb=4 + (i + 1) % 4)
        row.contexts[address] = Context(e0=e0, e1=e1, bank1=BANK_WRITE)

    # Row 3: multiplier operations with every accumulator control, rounding
    row = rows[3]
    row.pe0_cfg = pe_cfg_word(shift=4, shuffle=0)
    row.pe1_cfg = pe_cfg_word(shift=9, shuffle=7)
    controls = (ACC_LOAD, ACC_ADD, ACC_SUB, ACC_ADD, ACC_NONE)
    for i, address in enumerate(program.addresses()):
        op = (OP_MUL, OP_CMUL, OP_CMULC)[i % 3]
        lane0 = LANE_W32 if i >= 16 and op == OP_MUL else LANE_W16
        e0 = element(op, lane0, SRC_RF_OWN, SRC_LINK_HI if i % 4 == 3 else SRC_RF_OWN,
                     ra=4 + i % 2, rb=5 - i % 2, acc=controls[i % 5])
        e1 = element((OP_CMULC, OP_MUL, OP_CMUL)[i % 3], LANE_W8, SRC_LINK_HI,
                     SRC_RF_OWN, rb=4 + (i + 2) % 4, acc=controls[(i + 2) % 5]
                     if i else ACC_LOAD)
        row.contexts[address] = Context(e0=e0, e1=e1, bank1=BANK_WRITE)

    # Row 4: 40-bit saturation, preloaded through a W32 product
    row = rows[4]
    row.pe0_cfg = pe_cfg_word(shift=25)
    row.pe1_cfg = pe_cfg_word(shift=25)
    sequence0 = [(OP_MUL, LANE_W32, 4, 5, ACC_LOAD),
                 (OP_CMUL, LANE_W16, 6, 7, ACC_ADD),
                 (OP_MUL, LANE_W16, 0, 0, ACC_SUB),
                 (OP_CMUL, LANE_W16, 6, 7, ACC_ADD),
                 (OP_CMUL, LANE_W16, 6, 7, ACC_SUB)]
    sequence1 = [(OP_MUL, LANE_W32, 4, 5, ACC_LOAD),
                 (OP_CMUL, LANE_W16, 6, 7, ACC_SUB),
                 (OP_MUL, LANE_W16, 0, 0, ACC_ADD),
                 (OP_CMUL, LANE_W16, 6, 7, ACC_SUB),
                 (OP_CMULC, LANE_W16, 6, 7, ACC_ADD)]
    for i, address in enumerate(program.addresses()):
        elements = []
        for e, sequence in enumerate((sequence0, sequence1)):
            if i < len(sequence):
                op, lane, ra, rb, acc = sequence[i]
                elements.append(element(op, lane, SRC_RF_OWN, SRC_RF_OWN, ra=ra,
                                        rb=rb, acc=acc))
            else:
                elements.append(element(ALU_CYCLE[(i + 7 * e) % 13], LANE_W16,
                                        SRC_LINK_HI if e else SRC_LINK_LO,
                                        SRC_RF_OWN, rb=1 + i % 3))
        row.contexts[address] = Context(e0=elements[0], e1=elements[1],
                                        bank1=BANK_WRITE)

    # Row 5: 20-bit saturation, one element preloaded through a W16 product
    row = rows[5]
    row.pe0_cfg = pe_cfg_word(shift=13, shuffle=0)
    row.pe1_cfg = pe_cfg_word(shift=13, shuffle=3)
    for i, address in enumerate(program.addresses()):
        if i == 0:
            e0 = element(OP_MUL, LANE_W16, SRC_RF_OWN, SRC_RF_OWN, ra=0, rb=1,
                         acc=ACC_LOAD)
        else:
            e0 = element(OP_CMULC if i == 19 else OP_CMUL, LANE_W8, SRC_RF_OWN,
                         SRC_RF_OWN, ra=2, rb=3, acc=ACC_SUB if i == 18 else ACC_ADD)
        e1 = element(OP_CMUL, LANE_W8, SRC_RF_OWN, SRC_RF_OWN, ra=0, rb=1,
                     acc=ACC_LOAD if i == 0 else ACC_SUB if i == 18 else ACC_ADD)
        row.contexts[address] = Context(e0=e0, e1=e1, bank1=BANK_WRITE)

    # Row 6: READ and READ_HOLD on one bank, generator wrapping past word 255
    row = rows[6]
    row.agu0 = agu_word(base=250, stride=3, length=7)
    row.pe0_cfg = pe_cfg_word(shuffle=1)
    row.pe1_cfg = pe_cfg_word(shuffle=6)
    row.bank_words[0] = {(250 + k) % 256: rng.getrandbits(64) for k in range(7)}
    for i, address in enumerate(program.addresses()):
        row.contexts[address] = Context(
            e0=element(OP_ADD, LANE_W16, SRC_LINK_LO, SRC_BANK0_LO),
            e1=element(OP_SUBS, LANE_W16, SRC_BANK0_HI, SRC_LINK_HI),
            bank0=BANK_READ_HOLD if i % 4 == 1 else BANK_READ, bank1=BANK_WRITE)

    # Row 7: rounding of signed products and the output shuffle
    row = rows[7]
    row.pe0_cfg = pe_cfg_word(shift=16, shuffle=0)
    row.pe1_cfg = pe_cfg_word(shift=15, shuffle=3)
    ops1 = ((OP_CMULC, ACC_LOAD), (OP_CMULC, ACC_ADD), (OP_SHRA, 0), (OP_ABS, 0),
            (OP_MAX, 0))
    for i, address in enumerate(program.addresses()):
        op1, acc1 = ops1[i % 5]
        row.contexts[address] = Context(
            e0=element(OP_MUL, LANE_W16, SRC_LINK_LO, SRC_RF_OWN, rb=4 + i % 4),
            e1=element(op1, LANE_W16, SRC_LINK_HI, SRC_RF_OWN, rb=4 + (i + 1) % 4,
                       acc=acc1),
            emit=0 if i % 5 == 4 else 1)
    return finish_program(program)


def case_schedule():
    rng = random.Random(6)
    script = Script("schedule", COMMAND,
                    "operand sources in turn, register-file reads 6 steps after "
                    "writes, READ and READ_HOLD with wrap, every operation and lane "
                    "mode, 40- and 20-bit saturation, rounding and shuffles")

    # Entries 4 and 5 of rows 0 to 3 hold small lanes, so that row 3 rounds products in range
    script.comment("program 1 fills every register-file entry")
    beats = [random_beat(rng) for _ in range(8)]
    for k in (4, 5):
        lanes = [rng.randrange(-64, 64) for _ in range(4)]
        beats[k] = beat(c16(lanes[0], lanes[1]), c16(lanes[2], lanes[3]))
    script.run(register_file_program(rng), beats)

    program = schedule_program(rng)
    consumed = sum((program.in_mask >> a) & 1 for a in program.addresses())
    script.comment(f"program 2: {program.length} steps, 2 passes, rows 0 to 6 log "
                   f"their beats to bank 1")
    script.run(program, [random_beat(rng) for _ in range(consumed * 2)])
    script.comment("read the logs back")
    for r in range(ROWS - 1):
        script.l1_read(r, TARGET_BANK1, LOG_BASE, program.steps())
    script.wait_idle()
    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_DONE, OKAY))
    script.end()
    return script


# Accumulation with one emit, and steps that take no input
ACCUMULATE_TAPS = 16
ACCUMULATE_SKIPPED = (3, 7, 11, 12)


def accumulate_program(rng, lane, start, passes, base):
    width = 16 if lane == LANE_W16 else 8
    program = Program(start=start, length=ACCUMULATE_TAPS, repeat=passes - 1)
    for i, address in enumerate(program.addresses()):
        if i not in ACCUMULATE_SKIPPED:
            program.in_mask |= 1 << address
    fill_pass_through(program, rows=range(ROWS - 1), emit=0)

    # Row 7 multiplies the link by a coefficient and emits the last step of each pass
    row = program.rows[ROWS - 1]
    row.agu0 = agu_word(base=base, stride=1, length=ACCUMULATE_TAPS)
    row.pe0_cfg = pe_cfg_word(shift=17 if width == 16 else 9)
    row.pe1_cfg = pe_cfg_word(shift=16 if width == 16 else 8, shuffle=1)
    coefficient_range = 1 << (width - 4)
    for i, address in enumerate(program.addresses()):
        acc = ACC_LOAD if i == 0 else ACC_SUB if i == 9 else ACC_ADD
        row.contexts[address] = Context(
            e0=element(OP_CMUL, lane, SRC_LINK_LO, SRC_BANK0_LO, acc=acc),
            e1=element(OP_CMULC, lane, SRC_LINK_HI, SRC_BANK0_HI, acc=acc),
            bank0=BANK_READ, emit=1 if i == ACCUMULATE_TAPS - 1 else 0)
        word = 0
        for j in range(64 // width):
            part = rng.randrange(-coefficient_range, coefficient_range)
            word |= (part & ((1 << width) - 1)) << (width * j)
        row.bank_words[0][base + i] = word
    return finish_program(program)


# Write every sequencer register, so that a case played after another starts from known values
def clear_sequencer(script):
    for address in (REG_SEQ_START, REG_SEQ_LENGTH, REG_SEQ_REPEAT, REG_SEQ_BANKS) + tuple(REG_SEQ_IN_MASK):
        script.axi_write(address, 0)


# Expect the beats of steps that run at the start, on queued input or on none
def start_expecting_output(script):
    before = len(script.device.dfe_out)
    script.start()
    for value in script.device.dfe_out[before:]:
        script._word(DFE_EXPECT, 0, value)
        script.counts["dfe_expect"] += 1


def case_accumulate():
    rng = random.Random(12)
    script = Script("accumulate", COMMAND,
                    "16-step accumulations that emit on their last step only, "
                    "with four steps of each pass taking no DFE input, and input "
                    "beats that stay in the FIFO for the next program")
    skipped = len(ACCUMULATE_SKIPPED)
    clear_sequencer(script)

    for lane, start, passes, base in ((LANE_W16, 64, 4, 32), (LANE_W8, 90, 3, 64)):
        program = accumulate_program(rng, lane, start, passes, base)
        consumed = (ACCUMULATE_TAPS - skipped) * passes
        spare = 6
        beats = [random_beat(rng) for _ in range(consumed + spare)]
        script.comment(f"{'W16' if lane == LANE_W16 else 'W8'}: {passes} passes of "
                       f"{ACCUMULATE_TAPS} steps, {consumed} beats in, {passes} out, "
                       f"16 beats queued before the start")
        script.configure(program)
        script.wait_idle()
        script.dfe_send(beats[:16])
        script.wait_cycles(40)
        start_expecting_output(script)
        script.dfe_send(beats[16:])
        script.wait_idle()

        script.comment(f"the {spare} spare beats wait in the input FIFO for a "
                       f"pass-through program")
        drain = Program(start=120, length=1, repeat=spare - 1)
        drain.consume_all()
        fill_pass_through(drain)
        script.configure(finish_program(drain))
        start_expecting_output(script)
        script.wait_idle()

    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_DONE, OKAY))
    script.axi_write(REG_IRQ_STATUS, IRQ_DONE)
    script.end()
    return script


# Accumulator lanes in every row and element
LANE_LOG = 100

# Shuffles that keep every byte, so that no lane is hidden from the log
WHOLE_SHUFFLES = (0, 1, 2, 3, 7)


def preload_program(start, constants, rng):
    """Eight steps in which every row copies its bank 0 words 0 to 7 into both register files."""
    program = Program(start=start, length=8)
    for row in program.rows:
        row.agu0 = agu_word(base=0, stride=1, length=8)
        for k in range(8):
            low, high = constants.get(k, (rng.getrandbits(32), rng.getrandbits(32)))
            row.bank_words[0][k] = beat(low, high)
        for k, address in enumerate(program.addresses()):
            row.contexts[address] = Context(
                e0=element(OP_PASS, a=SRC_BANK0_LO, wa=k),
                e1=element(OP_PASS, a=SRC_BANK0_HI, wa=k), bank0=BANK_READ)
    return finish_program(program)


def lane_program(start, steps0, steps1, shift, rng, shift1=None):
    """Every row runs the same register-file products and logs each result to bank 1."""
    program = Program(start=start, length=len(steps0))
    for row in program.rows:
        row.agu1 = agu_word(base=LANE_LOG, stride=1, length=256)
        row.pe0_cfg = pe_cfg_word(shift=shift, shuffle=rng.choice(WHOLE_SHUFFLES))
        row.pe1_cfg = pe_cfg_word(shift=shift if shift1 is None else shift1,
                                  shuffle=rng.choice(WHOLE_SHUFFLES))
        for address, first, second in zip(program.addresses(), steps0, steps1):
            elements = [element(op, lane, SRC_RF_OWN, SRC_RF_OWN, ra=ra, rb=rb, acc=acc)
                        for op, lane, ra, rb, acc in (first, second)]
            row.contexts[address] = Context(e0=elements[0], e1=elements[1],
                                            bank1=BANK_WRITE, emit=1)
    return finish_program(program)


def small_lane_steps(rng, count):
    steps = []
    for i in range(count):
        if i % 4 == 0:
            lane = LANE_W16 if i % 8 == 0 else LANE_W8
        op = (OP_MUL, OP_CMUL, OP_CMULC)[rng.randrange(3)]
        acc = ACC_LOAD if i % 4 == 0 else (ACC_ADD, ACC_SUB)[rng.randrange(2)]
        steps.append((op, lane, rng.randrange(8), rng.randrange(8), acc))
    return steps


def saturating_w8_steps(ops):
    steps = []
    for op in ops:
        for acc in (ACC_ADD, ACC_SUB):
            steps += [(op, LANE_W8, 2, 3, ACC_LOAD)] + [(op, LANE_W8, 2, 3, acc)] * 19
    return steps


def ramp_steps(lane, entry):
    steps = []
    for acc in (ACC_ADD, ACC_SUB):
        steps += [(OP_MUL, lane, entry, entry, ACC_LOAD)] + [(OP_MUL, lane, entry, entry, acc)] * 15
    return steps


# Cross-lane saturation operands
CROSS_LANE_CONSTANTS = {
    0: (c8(127, -128, -128, -128), c8(127, -128, -128, -128)),
    1: (0x8000_0000, 0x8000_0000),
    2: (c16(0, -1), c16(0, -1)),
    3: (0x0080_0001, 0x0080_0001),
    4: (c16(0, 1), c16(0, 1)),
    5: (c16(16384, 0), c16(16384, 0)),
    6: (c16(-16384, 0), c16(-16384, 0)),
}


def cross_lane_steps():
    """Saturate one lane while a neighbouring lane holds the other sign."""
    # Take W8 lane 3 to its top beside a negative lane 1, then all 80 bits, and read them as W8
    steps = [(OP_CMUL, LANE_W8, 0, 0, ACC_LOAD)] + [(OP_CMUL, LANE_W8, 0, 0, ACC_ADD)] * 15
    steps += [(OP_MUL, LANE_W32, 1, 1, ACC_ADD), (OP_MUL, LANE_W8, 1, 1, ACC_ADD)]

    # Saturate W16 lane 0 up beside a lane 1 of -1, then down beside 0
    steps += [(OP_MUL, LANE_W32, 2, 3, ACC_LOAD), (OP_MUL, LANE_W16, 5, 5, ACC_ADD),
              (OP_MUL, LANE_W32, 4, 3, ACC_LOAD), (OP_MUL, LANE_W16, 5, 6, ACC_ADD)]
    return steps


# W8 lane 0 pushed past either end beside a lane 3 of the other sign
EDGE_W8_CONSTANTS = {
    2: (c16(16, -1), c16(16, -1)),
    3: (c16(32767, 1), c16(32767, 1)),
    4: (c16(-16, 1), c16(-16, 1)),
    5: (c8(127, 1, 1, 1), c8(127, 1, 1, 1)),
    6: (c8(-128, 1, 1, 1), c8(-128, 1, 1, 1)),
}

EDGE_W8_STEPS = [(OP_MUL, LANE_W16, 2, 3, ACC_LOAD), (OP_MUL, LANE_W8, 5, 5, ACC_ADD),
                 (OP_MUL, LANE_W16, 4, 3, ACC_LOAD), (OP_MUL, LANE_W8, 5, 6, ACC_ADD)]


def case_lanes():
    rng = random.Random(21)
    extra = random.Random(22)
    script = Script("lanes", COMMAND,
                    "the same products in every row and element: lane carries of "
                    "small sums without rounding and at shifts 1 and 3, 40-bit and "
                    "20-bit saturation in both directions in every lane and beside a "
                    "lane of the other sign, 80-bit saturation read in 20-bit lanes, "
                    "every result logged to bank 1")

    def run_and_log(program, name):
        script.comment(name)
        script.configure(program)
        start_expecting_output(script)
        script.wait_idle()
        if program.rows[0].agu1:
            for r in range(ROWS):
                script.l1_read(r, TARGET_BANK1, LANE_LOG, program.steps())
            script.wait_idle()

    clear_sequencer(script)
    small = {k: (c16(rng.randrange(-9, 10), rng.randrange(-9, 10)),
                 c8(*[rng.randrange(-6, 7) for _ in range(4)])) for k in range(8)}
    for k in range(0, 8, 2):
        small[k] = (small[k][1], small[k][0])
    run_and_log(preload_program(0, small, rng), "small lanes into every register file")
    small_steps = (small_lane_steps(rng, 32), small_lane_steps(rng, 32))
    run_and_log(lane_program(8, *small_steps, 0, rng),
                "32 steps of small products without rounding, so a lane carry shows")
    for shift0, shift1 in ((3, 1), (1, 3)):
        run_and_log(lane_program(8, *small_steps, shift0, extra, shift1),
                    f"the same products read out at shifts {shift0} and {shift1}, "
                    f"so that every low bit of the shifter shows")

    large = dict(RF_INIT_CONSTANTS_ROW4)
    large[2] = (c8(-128, -128, -128, -128), c8(-128, -128, -128, -128))
    large[3] = (c8(-128, 127, 127, -128), c8(-128, 127, 127, -128))
    run_and_log(preload_program(40, large, rng), "extreme lanes into every register file")
    sequence0 = [(OP_MUL, LANE_W32, 4, 5, ACC_LOAD), (OP_CMUL, LANE_W16, 6, 7, ACC_ADD),
                 (OP_MUL, LANE_W16, 0, 0, ACC_SUB), (OP_CMUL, LANE_W16, 6, 7, ACC_ADD),
                 (OP_CMUL, LANE_W16, 6, 7, ACC_SUB)]
    sequence1 = [(OP_MUL, LANE_W32, 4, 5, ACC_LOAD), (OP_CMUL, LANE_W16, 6, 7, ACC_SUB),
                 (OP_MUL, LANE_W16, 0, 0, ACC_ADD), (OP_CMUL, LANE_W16, 6, 7, ACC_SUB),
                 (OP_CMULC, LANE_W16, 6, 7, ACC_ADD)]
    run_and_log(lane_program(48, sequence0 + sequence1, sequence1 + sequence0, 25, rng),
                "40-bit saturation, preloaded through a W32 product")
    run_and_log(lane_program(0, saturating_w8_steps((OP_CMUL, OP_CMULC)),
                             saturating_w8_steps((OP_CMULC, OP_CMUL)), 13, rng),
                "20-bit saturation of every W8 lane, up and down")
    run_and_log(preload_program(40, CROSS_LANE_CONSTANTS, extra),
                "cross-lane operands into every register file")
    run_and_log(lane_program(48, cross_lane_steps(), cross_lane_steps(), 0, extra),
                "80-bit saturation read back in 20-bit lanes, and 40-bit saturation "
                "beside a lane of the other sign")

    # Ramp the largest products up and down, so that the read-out fit check meets every top bit
    ramps = {0: (c16(32767, 32767), c16(32767, 32767)),
             1: (c8(127, 127, 127, 127), c8(127, 127, 127, 127))}
    ramps.update(EDGE_W8_CONSTANTS)
    run_and_log(preload_program(80, ramps, rng), "largest lanes into every register file")
    run_and_log(lane_program(88, ramp_steps(LANE_W16, 0), ramp_steps(LANE_W16, 0), 16, rng, 18),
                "W16 sums from 2^30 to 2^34 and back, read out at shifts 16 and 18")
    run_and_log(lane_program(0, ramp_steps(LANE_W8, 1), ramp_steps(LANE_W8, 1), 4, rng, 7),
                "W8 sums from 2^14 to 2^18 and back, read out at shifts 4 and 7")
    run_and_log(lane_program(120, EDGE_W8_STEPS, EDGE_W8_STEPS, 0, extra),
                "20-bit saturation of W8 lane 0 beside a lane 3 of the other sign")

    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_DONE, OKAY))
    script.axi_write(REG_IRQ_STATUS, IRQ_DONE)
    script.end()
    return script


# Register map
def core_registers():
    registers = [REG_SEQ_CTRL, REG_SEQ_STATUS, REG_SEQ_START, REG_SEQ_LENGTH,
                 REG_SEQ_REPEAT, REG_SEQ_BANKS, REG_BANK_OWNER]
    return registers + list(REG_SEQ_IN_MASK) + [REG_DFE_DROP_COUNT]


def case_registers():
    rng = random.Random(3)
    script = Script("registers", COMMAND,
                    "reset values, read-back of RW registers, SLVERR cases, "
                    "START with length 0 and writes while busy")
    script.wait_cycles(16)

    script.comment("reset values")
    script.axi_read(REG_ID, expect=(ID_VALUE, OKAY))
    for address in (REG_RESET_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE):
        script.axi_read(address, expect=(0, OKAY))
    for address in core_registers():
        script.axi_read(address, expect=(0, OKAY))
    for unit in range(PERMUTE_UNITS):
        for entry in range(8):
            script.axi_read(pattern_register(unit, entry), expect=(0, OKAY))
            script.axi_read(pattern_register(unit, entry, True), expect=(0, OKAY))

    script.comment("write and read back, reserved bits read 0")
    read_write = [REG_IRQ_ENABLE, REG_SEQ_START, REG_SEQ_LENGTH, REG_SEQ_REPEAT,
                  REG_SEQ_BANKS] + list(REG_SEQ_IN_MASK)
    for address in read_write:
        for value in (0xFFFFFFFF, rng.getrandbits(32)):
            script.axi_write(address, value)
            script.axi_read(address)
    for unit in range(PERMUTE_UNITS):
        for high in (False, True):
            script.axi_write(pattern_register(unit, unit % 2 * 7, high), 0xFFFFFFFF)
            script.axi_read(pattern_register(unit, unit % 2 * 7, high))
        script.axi_write(pattern_register(unit, unit, False), rng.getrandbits(32))
        script.axi_read(pattern_register(unit, unit, False))
    script.axi_write(REG_IRQ_STATUS, 0xFFFFFFFF)
    script.axi_read(REG_IRQ_STATUS, expect=(0, OKAY))
    script.axi_read(REG_SEQ_CTRL, expect=(0, OKAY))
    script.axi_write(REG_DFE_DROP_COUNT, 0xFFFFFFFF)
    script.axi_read(REG_DFE_DROP_COUNT, expect=(0, OKAY))

    script.comment("unmapped addresses answer SLVERR with read data 0")
    unmapped = [0x010, 0x11C, 0x134, 0x3FC, 0x5C0, 0xFFC]
    for address in unmapped:
        script.axi_read(address, expect=(0, SLVERR))
        script.axi_write(address, 0xFFFFFFFF, expect=SLVERR)
    script.axi_read(REG_ID, expect=(ID_VALUE, OKAY))

    script.comment("the refusals set BUS_ERROR, which a write of one clears")
    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_BUS_ERROR, OKAY))
    script.axi_write(REG_IRQ_STATUS, IRQ_BUS_ERROR)
    script.axi_read(REG_IRQ_STATUS, expect=(0, OKAY))

    script.comment("START with length 0 runs no step and sets DONE")
    script.axi_write(REG_SEQ_LENGTH, 0)
    script.axi_write(REG_SEQ_BANKS, 0x00FF)
    script.start()
    script.wait_idle()
    script.axi_read(REG_SEQ_STATUS, expect=(0, OKAY))
    script.axi_read(REG_BANK_OWNER, expect=(0, OKAY))
    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_DONE, OKAY))
    script.axi_write(REG_IRQ_STATUS, IRQ_DONE)
    script.axi_read(REG_IRQ_STATUS, expect=(0, OKAY))

    script.comment("a program that waits for its input beat keeps the sequencer busy")
    program = Program(start=5, length=1, repeat=1)
    program.consume_all()
    fill_pass_through(program)
    program.banks = 0x8001
    script.configure(program)
    script.start()
    script.wait_cycles(64)
    script.axi_read(REG_SEQ_STATUS, expect=(1, OKAY))
    script.axi_read(REG_BANK_OWNER, expect=(0x8001, OKAY))
    script.axi_write(REG_SEQ_START, 9, expect=SLVERR)
    script.axi_write(REG_SEQ_IN_MASK[1], 0xFFFFFFFF, expect=SLVERR)
    script.axi_write(pattern_register(2, 0), 0x12345678, expect=SLVERR)
    script.axi_write(REG_SEQ_CTRL, 1, expect=SLVERR)
    script.axi_write(REG_IRQ_ENABLE, 0x5, expect=OKAY)
    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_BUS_ERROR, OKAY))
    script.comment("send the two beats, then check that nothing changed")
    script.dfe_send([random_beat(rng) for _ in range(2)])
    script.wait_idle()
    script.axi_read(REG_SEQ_START, expect=(5, OKAY))
    script.axi_read(REG_SEQ_IN_MASK[1], expect=(0, OKAY))
    script.axi_read(pattern_register(2, 0))
    script.axi_read(REG_IRQ_ENABLE, expect=(5, OKAY))
    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_DONE | IRQ_BUS_ERROR, OKAY))
    script.axi_read(REG_BANK_OWNER, expect=(0, OKAY))
    script.end()
    return script


CASES = {
    "cmac16": case_cmac16,
    "cmac8": case_cmac8,
    "permute": case_permute,
    "loads": case_loads,
    "schedule": case_schedule,
    "registers": case_registers,
    "accumulate": case_accumulate,
    "lanes": case_lanes,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case scripts.")
    parser.add_argument("--out", required=True, help="folder for NAME.hex")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}; known: {', '.join(CASES)}")
    os.makedirs(arguments.out, exist_ok=True)

    for name in names:
        print(f"case {name}: generating", flush=True)
        script = CASES[name]()
        path = os.path.join(arguments.out, f"{name}.hex")
        with open(path, "w") as handle:
            handle.write(script.text())
        counts = script.counts
        print(f"case {name}: {script.command_lines()} commands, "
              f"{script.device.steps_done} steps, "
              f"DFE {counts['dfe_send']} in {counts['dfe_expect']} out, "
              f"L1 {counts['l1_send']} in {counts['l1_expect']} out, "
              f"{counts['axi']} AXI accesses -> {path}", flush=True)


if __name__ == "__main__":
    main()
