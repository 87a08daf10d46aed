# Crosstrees-CGRA program checker

from context import (BANK_READS, BANK_WRITES, BANK_NAMES, CONTEXT_WORDS,
                     RF_DEPTH, ROWS, SRC_BANK0_LO, SRC_RF_OTHER, SRC_RF_OWN,
                     Context)
from datapath import COMPLEX_OPS, LANE_W32, OP_NAMES, ModelError

RF_READ_DISTANCE = 6


class ScheduleError(ModelError):
    def __init__(self, rule, row, step, message):
        super().__init__(f"{rule}: row {row}, {step}: {message}")
        self.rule = rule
        self.row = row
        self.step = step


def step_name(index, start, length):
    address = (start + index % length) % CONTEXT_WORDS
    return f"pass {index // length} step {index % length} (address {address})"


def rf_reads(context):
    """(register file, entry, reader element, operand) for each register-file source."""
    reads = []
    elements = context.elements
    for e, el in enumerate(elements):
        other = elements[1 - e]
        for operand, source in (("a", el.src_a), ("b", el.src_b)):
            if source == SRC_RF_OWN:
                owner, fields = e, el
            elif source == SRC_RF_OTHER:
                owner, fields = 1 - e, other
            else:
                continue
            entry = fields.rf_ra if operand == "a" else fields.rf_rb
            reads.append((owner, entry, e, operand))
    return reads


def rf_writes(context):
    return [(e, el.rf_wa) for e, el in enumerate(context.elements) if el.rf_we]


def bank_sources(context):
    sources = []
    for e, el in enumerate(context.elements):
        for operand, source in (("a", el.src_a), ("b", el.src_b)):
            if source >= SRC_BANK0_LO:
                sources.append(((source - SRC_BANK0_LO) >> 1, e, operand))
    return sources


def check_program(memories, start, length, repeat):
    """Raise ScheduleError for the first broken rule; memories[row][address]."""
    if not 0 <= length <= CONTEXT_WORDS:
        raise ScheduleError("sequencer length", "-", "start",
                            f"length {length} is outside 0 to 128")
    if length == 0:
        return
    addresses = [(start + i) % CONTEXT_WORDS for i in range(length)]

    for row in range(ROWS):
        contexts = []
        for i, address in enumerate(addresses):
            word = memories[row][address]
            where = step_name(i, start, length)
            if word is None:
                raise ScheduleError("context word not loaded", row, where,
                                    f"address {address} was never written")
            contexts.append(Context.decode(word))
        _check_fields(row, contexts, start, length)
        _check_banks(row, contexts, start, length)
        _check_register_files(row, contexts, start, length, repeat)


# Field codes
def _check_fields(row, contexts, start, length):
    for i, context in enumerate(contexts):
        where = step_name(i, start, length)
        for e, el in enumerate(context.elements):
            if el.lane == 3:
                raise ScheduleError("reserved lane code", row, where,
                                    f"element {e} uses lane code 3")
            if el.op in COMPLEX_OPS and el.lane == LANE_W32:
                raise ScheduleError("complex operation in W32", row, where,
                                    f"element {e} uses {OP_NAMES[el.op]} in W32")
            for name in ("rf_ra", "rf_rb", "rf_wa"):
                value = getattr(el, name)
                if value >= RF_DEPTH:
                    raise ScheduleError(
                        "register-file address", row, where,
                        f"element {e} {name} = {value}, RF_DEPTH is {RF_DEPTH}")


# Rules 2 and 3
def _check_banks(row, contexts, start, length):
    for k in range(2):
        reads = [i for i, c in enumerate(contexts) if c.bank(k) in BANK_READS]
        writes = [i for i, c in enumerate(contexts) if c.bank(k) in BANK_WRITES]
        if reads and writes:
            read_step = step_name(reads[0], start, length)
            write_step = step_name(writes[0], start, length)
            operation = BANK_NAMES[contexts[writes[0]].bank(k)]
            raise ScheduleError(
                "rule 2 (bank both read and written)", row, write_step,
                f"bank {k} is written ({operation}) here and read at {read_step}")

    for i, context in enumerate(contexts):
        for bank, e, operand in bank_sources(context):
            if context.bank(bank) not in BANK_READS:
                raise ScheduleError(
                    "rule 3 (bank source without a read)", row,
                    step_name(i, start, length),
                    f"element {e} operand {operand.upper()} takes bank {bank}, "
                    f"which the step does not read ({BANK_NAMES[context.bank(bank)]})")


# Rule 1, counted over the unrolled passes
def _check_register_files(row, contexts, start, length, repeat):
    passes = min(repeat + 1, 2 + (RF_READ_DISTANCE - 1) // length)
    sequence = contexts * passes
    for j, context in enumerate(sequence):
        for owner, entry, reader, operand in rf_reads(context):
            for distance in range(1, RF_READ_DISTANCE):
                i = j - distance
                if i < 0:
                    break
                if (owner, entry) in rf_writes(sequence[i]):
                    raise ScheduleError(
                        "rule 1 (register-file read too soon)", row,
                        step_name(j, start, length),
                        f"element {reader} operand {operand.upper()} reads "
                        f"entry {entry} of register file {owner}, written "
                        f"{distance} valid steps earlier at "
                        f"{step_name(i, start, length)}; at least "
                        f"{RF_READ_DISTANCE} are needed")


def check(program):
    check_program(program.context_memories(), program.start, program.length,
                  program.repeat)
