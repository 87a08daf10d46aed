#!/usr/bin/env python3
# Crosstrees-CGRA model self-test

import sys

sys.dont_write_bytecode = True

import traceback

from checker import ScheduleError, check
from context import (BANK_PACK0, BANK_READ, BANK_WRITE, BANK_WRITE_PACK1,
                     SRC_BANK0_LO, SRC_LINK_HI, SRC_RF_OTHER, SRC_RF_OWN,
                     Context, Element, Program, agu_word, element)
from datapath import *  # noqa: F401,F403
from device import (IRQ_BUS_ERROR, IRQ_DONE, IRQ_L1_CMD_ERROR, L1_LOAD,
                    L1_READ, OKAY, REG_BANK_OWNER, REG_ID, REG_IRQ_ENABLE,
                    REG_IRQ_STATUS, REG_SEQ_BANKS,
                    REG_SEQ_CTRL, REG_SEQ_IN_MASK, REG_SEQ_LENGTH,
                    REG_SEQ_START, REG_SEQ_STATUS, SLVERR, TARGET_BANK1,
                    TARGET_CONTEXT, TARGET_REGISTERS, Cgra, Row, l1_header,
                    pattern_register)

failures = []


def expect(name, got, want):
    if got != want:
        raise AssertionError(f"{name}: got {fmt(got)}, expected {fmt(want)}")


def fmt(value):
    if isinstance(value, int):
        return f"0x{value & ((1 << 80) - 1):X}" if value >= 0 else str(value)
    return repr(value)


def raises(name, rule, function):
    try:
        function()
    except ScheduleError as error:
        if not error.rule.startswith(rule):
            raise AssertionError(f"{name}: raised {error.rule!r}, expected {rule!r}")
        print(f"    rejected as expected: {error}")
        return
    raise AssertionError(f"{name}: accepted a program that breaks {rule!r}")


def test(function):
    name = function.__name__
    print(f"selftest {name} ...", flush=True)
    try:
        function()
    except Exception:
        failures.append(name)
        print(f"selftest {name} FAILED")
        traceback.print_exc(file=sys.stdout)
    else:
        print(f"selftest {name} ok")
    return function


def step(op, lane, a, b, acc_control=ACC_NONE, acc=None, shift=0, shuffle_code=0):
    return element_step(op, lane, acc_control, a, b, acc, shift, shuffle_code)


# Multiplier operations
@test
def complex_multiply_w16():
    # a = 3 + 4j, b = 5 - 2j
    a = 0x00040003
    b = 0xFFFE0005
    expect("CMUL", step(OP_CMUL, LANE_W16, a, b)[0], 0x000E0017)
    expect("CMULC", step(OP_CMULC, LANE_W16, a, b)[0], 0x001A0007)


@test
def complex_multiply_w8():
    # samples a = (2 - 3j, 10 + 1j), b = (4 + 5j, -1 + 2j)
    a = 0x010AFD02
    b = 0x02FF0504
    expect("CMUL W8", step(OP_CMUL, LANE_W8, a, b)[0], 0x13F4FE17)


@test
def real_multiply_and_rounding():
    # -3 * 8 = -24 at s = 4 gives floor(-16 / 16) = -1
    expect("MUL W32 s4", step(OP_MUL, LANE_W32, 0xFFFFFFFD, 8, shift=4)[0],
           0xFFFFFFFF)
    # lanes -25 and -8 at s = 4 give -2 and 0
    expect("MUL W16 s4", step(OP_MUL, LANE_W16, 0xFFF8FFE7, 0x00010001, shift=4)[0],
           0x0000FFFE)
    # 0x7FFF * 0x7FFF at s = 0 saturates to 0x7FFF
    expect("MUL W16 sat", step(OP_MUL, LANE_W16, 0x00007FFF, 0x00007FFF)[0],
           0x00007FFF)


@test
def saturating_accumulate_20_bits():
    # (-128 - 128j)(-128 + 127j) = 32640 + 128j, (-128 - 128j)(127 - 128j) = -32640 + 128j
    a = 0x80808080
    b = 0x807F7F80
    word, acc = step(OP_CMUL, LANE_W8, a, b, ACC_LOAD, None, 13)
    for _ in range(16):
        word, acc = step(OP_CMUL, LANE_W8, a, b, ACC_ADD, acc, 13)
    expect("acc lanes", acc_lanes(acc, LANE_W8), [524287, 2176, -524288, 2176])
    expect("read-out s13", word, 0x00C00040)


@test
def saturating_accumulate_40_bits():
    expect("preload factors", 4472432 * 122921, (1 << 39) - 16)
    _, acc = step(OP_MUL, LANE_W32, 4472432, 122921, ACC_LOAD)
    expect("preload", acc, (1 << 39) - 16)
    word, acc = step(OP_CMUL, LANE_W16, 0x80008000, 0x7FFF8000, ACC_ADD, acc, 25)
    expect("acc lanes", acc_lanes(acc, LANE_W16), [(1 << 39) - 1, 32768])
    expect("read-out s25", word, 0x00004000)
    word, acc = step(OP_MUL, LANE_W16, 0x00004000, 0x00004000, ACC_SUB, acc, 25)
    expect("after SUB", word, 0x00003FF8)


# ALU operations
@test
def alu_lanes():
    expect("ADDS W8", alu(OP_ADDS, LANE_W8, 0x7F01FF80, 0x01010180), 0x7F020080)
    expect("SUBS W16", alu(OP_SUBS, LANE_W16, 0x80000005, 0x00010003), 0x80000002)
    expect("ABS W8", alu(OP_ABS, LANE_W8, 0x80FF0102, 0), 0x7F010102)
    expect("SHRA W16", alu(OP_SHRA, LANE_W16, 0x8000F000, 0x00110004), 0xC000FF00)
    expect("SHL W8", alu(OP_SHL, LANE_W8, 0x01010101, 0x09030100), 0x02080201)
    expect("MIN W16", alu(OP_MIN, LANE_W16, 0x7FFF8000, 0x00010002), 0x00018000)
    expect("MAX W16", alu(OP_MAX, LANE_W16, 0x7FFF8000, 0x00010002), 0x7FFF0002)
    expect("ADD W32", alu(OP_ADD, LANE_W32, 0xFFFFFFFF, 2), 0x00000001)
    expect("SUB W8", alu(OP_SUB, LANE_W8, 0x00000080, 0x00000001), 0x0000007F)
    expect("XOR", alu(OP_XOR, LANE_W8, 0xF0F0FFFF, 0x0FF000FF), 0xFF00FF00)


@test
def byte_shuffle():
    expect("code 1", shuffle(0x44332211, 1), 0x22114433)
    expect("code 3", shuffle(0x44332211, 3), 0x11223344)
    expect("code 6", shuffle(0x44332211, 6), 0x11111111)
    expect("code 7", shuffle(0x44332211, 7), 0x44223311)


# Permute network
@test
def benes_patterns():
    lanes = 0x0706050403020100
    expect("identity", benes(lanes, 0), lanes)
    expect("reverse", benes(lanes, 0x555555), 0x0001020304050607)
    expect("broadcast lane 5", benes(lanes, 0xFFAAFF), 0x0505050505050505)
    # stage 1 switch 2 pairs lanes 4 and 6
    expect("one switch", benes(lanes, 0x1000), 0x0704050603020100)


# Address generator
@test
def address_generator_wrap():
    row = Row(0)
    row.write_register(0, agu_word(base=250, stride=3, length=5))
    addresses = []
    for _ in range(6):
        addresses.append(row.address(0))
        row.advance(0)
    expect("addresses", addresses, [250, 253, 251, 254, 252, 250])
    row.write_register(0, agu_word(base=254, stride=3, length=0))
    row.advance(0)
    expect("base plus offset wraps", row.address(0), 1)


@test
def address_generator_hold():
    row = Row(0)
    row.write_register(1, agu_word(base=100, stride=3, length=7, hold=1))
    expect("read-back", row.read_register(1), 0x2070364)
    addresses = []
    for _ in range(5):
        addresses.append(row.address(1))
        row.advance(1)
    expect("stays on its last address", addresses, [100, 103, 106, 106, 106])
    row.write_register(1, agu_word(base=100, stride=3, length=7))
    addresses = []
    for _ in range(4):
        addresses.append(row.address(1))
        row.advance(1)
    expect("wraps without hold", addresses, [100, 103, 106, 102])


# Context word layout
@test
def context_encoding():
    el = Element(op=14, lane=1, src_a=0, src_b=4, rf_ra=3, rf_rb=5, rf_we=1,
                 rf_wa=7, acc=2)
    expect("element", el.encode(), 0x4F5381E)
    word = Context(e0=el, bank0=BANK_READ, emit=1).encode()
    expect("context", word, 0x8040000004F5381E)
    expect("element 1", Context(e1=Element(op=1)).encode(), 1 << 27)
    expect("decode", Context.decode(word), Context(e0=el, bank0=BANK_READ, emit=1))


# Schedule rules
def small_program(row0_steps, repeat=0):
    program = Program(start=10, length=len(row0_steps), repeat=repeat)
    for r, row in enumerate(program.rows):
        for i, address in enumerate(program.addresses()):
            row.contexts[address] = row0_steps[i] if r == 0 else Context(
                e0=element(OP_PASS), e1=element(OP_PASS, a=SRC_LINK_HI))
    return program


def rf_write(entry):
    return Context(e0=element(OP_PASS, wa=entry), e1=element(OP_PASS))


def rf_read(entry, own=True):
    if own:
        return Context(e0=element(OP_ADD, a=SRC_RF_OWN, ra=entry), e1=element(OP_PASS))
    return Context(e0=element(OP_PASS, ra=entry), e1=element(OP_ADD, a=SRC_RF_OTHER))


@test
def schedule_rule_rejections():
    idle = Context()
    good = [rf_write(2)] + [idle] * 5 + [rf_read(2)]
    check(small_program(good))
    check(small_program(good + [idle] * 3, repeat=3))
    raises("read 3 steps after write", "rule 1",
           lambda: check(small_program([rf_write(2), idle, idle, rf_read(2)])))
    raises("own element reads 5 steps after write", "rule 1",
           lambda: check(small_program([rf_write(2)] + [idle] * 4 + [rf_read(2)])))
    raises("other element reads 5 steps after write", "rule 1",
           lambda: check(small_program([rf_write(4)] + [idle] * 4 + [rf_read(4, False)])))
    across = [rf_read(1), idle, idle, rf_write(1)]
    check(small_program(across, repeat=0))
    raises("read across a pass boundary", "rule 1",
           lambda: check(small_program(across, repeat=1)))

    read_then_pack = [Context(bank0=BANK_READ), Context(bank0=BANK_PACK0)]
    raises("bank read and packed", "rule 2",
           lambda: check(small_program(read_then_pack)))
    check(small_program([Context(bank0=BANK_READ), Context(bank1=BANK_PACK0)]))

    no_read = [Context(e0=element(OP_PASS, a=SRC_BANK0_LO), bank0=BANK_WRITE)]
    raises("bank source without read", "rule 3", lambda: check(small_program(no_read)))
    check(small_program([Context(e0=element(OP_PASS, a=SRC_BANK0_LO), bank0=BANK_READ)]))

    raises("lane code 3", "reserved lane code",
           lambda: check(small_program([Context(e1=Element(lane=3))])))
    raises("CMUL in W32", "complex operation in W32",
           lambda: check(small_program([Context(e0=element(OP_CMUL, LANE_W32))])))
    raises("RF address 8", "register-file address",
           lambda: check(small_program([Context(e0=element(OP_PASS, wa=8))])))


# L1 port and register map
@test
def l1_load_and_read():
    device = Cgra()
    device.l1_send(l1_header(L1_LOAD, 3, TARGET_BANK1, 255, 2))
    device.l1_send(0x1111)
    device.l1_send(0x2222)
    device.l1_send(l1_header(L1_READ, 3, TARGET_BANK1, 255, 2))
    expect("bank wrap", device.l1_out, [0x1111, 0x2222])
    device.l1_send(l1_header(L1_LOAD, 6, TARGET_REGISTERS, 2, 3))
    for value in (0xFFFF_FFFF_FFFF_FFFF, 0x0000_0000_0000_0305, 0x77):
        device.l1_send(value)
    device.l1_send(l1_header(L1_READ, 6, TARGET_REGISTERS, 2, 3))
    expect("tile registers", device.l1_out[2:], [0x71F, 0x305, 0])
    device.l1_send(l1_header(5, 0, 0, 0, 3))
    expect("bad command flag", device.irq_status, IRQ_L1_CMD_ERROR)
    device.l1_send(l1_header(L1_LOAD, 1, TARGET_CONTEXT, 127, 2))
    device.l1_send(0xA)
    device.l1_send(0xB)
    expect("context wrap", device.rows[1].context[0], 0xB)


@test
def register_map():
    device = Cgra()
    expect("ID", device.axi_read(REG_ID), (0x43475241, OKAY))
    expect("unmapped read", device.axi_read(0x11C), (0, SLVERR))
    expect("unmapped write", device.axi_write(0x5C0, 1), SLVERR)
    expect("BUS_ERROR", device.axi_read(REG_IRQ_STATUS), (IRQ_BUS_ERROR, OKAY))
    device.axi_write(REG_IRQ_ENABLE, 0xFFFFFFFF)
    expect("IRQ_ENABLE mask", device.axi_read(REG_IRQ_ENABLE), (0xF, OKAY))
    device.axi_write(REG_IRQ_STATUS, IRQ_BUS_ERROR)
    expect("BUS_ERROR cleared", device.axi_read(REG_IRQ_STATUS), (0, OKAY))
    device.axi_write(REG_SEQ_START, 0xFFFFFFFF)
    expect("SEQ_START mask", device.axi_read(REG_SEQ_START), (0x7F, OKAY))
    device.axi_write(pattern_register(6, 7, True), 0xFFFFFFFF)
    expect("pattern high mask", device.axi_read(pattern_register(6, 7, True)), (0xFF, OKAY))
    device.axi_write(REG_SEQ_LENGTH, 0)
    device.axi_write(REG_SEQ_BANKS, 0x3)
    expect("START with length 0", device.axi_write(REG_SEQ_CTRL, 1), OKAY)
    expect("DONE", device.axi_read(REG_IRQ_STATUS), (IRQ_DONE, OKAY))
    device.axi_write(REG_IRQ_STATUS, IRQ_DONE)
    expect("DONE cleared", device.axi_read(REG_IRQ_STATUS), (0, OKAY))


# Register-file ports follow the owner's address fields
@test
def register_file_ports():
    row = Row(0)
    row.rf[0] = [0x100 + k for k in range(8)]
    row.rf[1] = [0x200 + k for k in range(8)]
    context = Context(
        e0=element(OP_ADD, a=SRC_RF_OWN, b=SRC_RF_OTHER, ra=3, rb=6),
        e1=element(OP_ADD, a=SRC_RF_OTHER, b=SRC_RF_OWN, ra=5, rb=1, wa=2))
    out, _, _ = row.step(context.encode(), 0, 100, "step 0")
    # e0: own port A entry 3 plus RF1 port B entry 1; e1: RF0 port A entry 3 plus own entry 1
    expect("results", out, ((0x103 + 0x201) << 32) | (0x103 + 0x201))
    expect("write", row.rf[1][2], 0x304)


# Whole array, including packing and busy rules
@test
def array_program():
    device = Cgra()
    program = Program(start=126, length=2)
    program.consume_all()
    for r, row in enumerate(program.rows):
        for address in program.addresses():
            row.contexts[address] = Context(e0=element(OP_PASS),
                                            e1=element(OP_PASS, a=SRC_LINK_HI),
                                            perm=1 if r == 0 else 0, emit=1)
    pack = program.rows[2].contexts
    pack[126].bank0 = BANK_PACK0
    pack[127].bank0 = BANK_WRITE_PACK1
    device.patterns[0][1] = 0x555555
    for r, row in enumerate(program.rows):
        for address, context in row.contexts.items():
            device.rows[r].context[address] = context.encode()
    device.rows[2].write_register(0, agu_word(base=40, stride=1))
    device.axi_write(REG_SEQ_START, program.start)
    device.axi_write(REG_SEQ_LENGTH, program.length)
    device.axi_write(REG_SEQ_IN_MASK[3], program.in_mask >> 96)
    device.axi_write(REG_SEQ_BANKS, 1 << 4)
    device.axi_write(REG_SEQ_CTRL, 1)
    expect("busy", device.axi_read(REG_SEQ_STATUS), (1, OKAY))
    expect("owner", device.axi_read(REG_BANK_OWNER), (1 << 4, OKAY))
    expect("write while busy", device.axi_write(REG_SEQ_LENGTH, 5), SLVERR)
    device.dfe_send(0x0706050403020100)
    device.dfe_send(0x1716151413121110)
    expect("idle", device.axi_read(REG_SEQ_STATUS), (0, OKAY))
    expect("outputs", device.dfe_out, [0x0001020304050607, 0x1011121314151617])
    # row 2 packs result0 of step 0 (lanes reversed by unit 0), then writes result1 of step 1
    expect("packed word", device.rows[2].banks[0][40], 0x1011121304050607)
    expect("length unchanged", device.axi_read(REG_SEQ_LENGTH), (2, OKAY))


print(f"selftest: {len(failures)} failed" if failures else "selftest: all passed")
sys.exit(1 if failures else 0)
