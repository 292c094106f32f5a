"""Reference model of Schwerin-SCP, from the interface manual (doc/interface.rst)."""

from dataclasses import dataclass, field

from assembler import BRANCH, CUSTOM0, JAL, JALR, LOAD, LUI, AUIPC, MISC_MEM, OP, OP_IMM, STORE

# the one place to change when the block is built with three contexts
NUM_CONTEXTS = 3

MASK32 = 0xFFFFFFFF
MASK21 = (1 << 21) - 1
MASK16 = 0xFFFF

CAUSE_ILLEGAL, CAUSE_TARGET, CAUSE_RANGE, CAUSE_ALIGNMENT, CAUSE_CONTEXT = 1, 2, 3, 4, 5

REG_ID, REG_CONTROL, REG_STATUS, REG_CREDIT_INIT, REG_CREDITS = 0x000, 0x004, 0x008, 0x00C, 0x010
REG_QUEUE_HEAD_PC, REG_QUEUE_HEAD_TAG, REG_BLOCK_FAULT, REG_BLOCK_FAULT_PC = 0x014, 0x018, 0x020, 0x024
REG_FAULT_CAUSE, REG_COUNTER, REG_WINDOW = 0x040, 0x080, 0x200

CONTROL_ENABLE, CONTROL_DEBUG, CONTROL_HALT, CONTROL_RESUME, CONTROL_INVALIDATE = 1, 2, 4, 8, 16


def initial_word(word_address):
    """Content of local memory before the block's stores; the testbench computes the same hash."""
    value = (word_address * 0x9E3779B1 + 0x7F4A7C15) & MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


def signed(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def divide(kind, a, b):
    if kind in ("div", "rem"):
        sa, sb = signed(a), signed(b)
        if sb == 0:
            return MASK32 if kind == "div" else a
        if sa == -(1 << 31) and sb == -1:
            return a if kind == "div" else 0
        quotient = abs(sa) // abs(sb)
        if (sa < 0) != (sb < 0):
            quotient = -quotient
        return (quotient if kind == "div" else sa - quotient * sb) & MASK32
    if b == 0:
        return MASK32 if kind == "divu" else a
    return (a // b) if kind == "divu" else (a % b)


@dataclass
class AddressGenerator:
    base: int = 0
    stride: int = 0
    outer: int = 0
    current: int = 0
    link: int = 0

    def field(self, code):
        return (self.base, self.stride, self.outer, self.current, self.link)[code]

    def write(self, code, value):
        if code == 0:
            self.base = self.current = value & MASK21
        elif code == 1:
            self.stride = value & MASK21
        elif code == 2:
            self.outer = value & MASK21
        elif code == 3:
            self.current = value & MASK21
        else:
            self.link = value & 1


@dataclass
class LoopGenerator:
    index: int = 0
    bound: int = 0

    def field(self, code):
        return (self.index, self.bound)[code]

    def write(self, code, value):
        if code == 0:
            self.index = value & MASK16
        else:
            self.bound = value & MASK16


@dataclass
class Context:
    regs: list = field(default_factory=lambda: [0] * 32)
    address: list = field(default_factory=lambda: [AddressGenerator() for _ in range(4)])
    loop: list = field(default_factory=lambda: [LoopGenerator() for _ in range(2)])
    fault_valid: bool = False
    fault_cause: int = 0
    fault_pc: int = 0
    fault_touched: bool = False

    def generator_value(self, number):
        return self.address[number].current if number < 4 else self.loop[number - 4].index


@dataclass
class Outcome:
    fault: int = 0
    rd: int = 0
    value: int = 0
    writes: bool = False
    load: tuple = None
    store: tuple = None
    invalidate: bool = False
    gen_write: tuple = None
    gen_next: int = None


@dataclass
class Effect:
    """What one bundle did, as the ports show it."""
    dropped: bool = False
    fault: int = 0
    vector: tuple = None
    store: tuple = None
    load: tuple = None
    invalidate: bool = False
    pc: int = 0


class Block:
    def __init__(self, num_contexts=NUM_CONTEXTS):
        self.num_contexts = num_contexts
        self.memory = {}
        self.reset_core()

    def reset_core(self):
        self.contexts = [Context() for _ in range(self.num_contexts)]
        self.block_fault = None
        self.block_fault_touched = False
        self.counters = [0] * 8
        self.control = CONTROL_ENABLE
        self.credit_init = 8
        self.store_count = 0

    # local memory

    def read_byte(self, address):
        word = self.memory.get(address >> 2)
        if word is None:
            word = initial_word(address >> 2)
        return (word >> (8 * (address & 3))) & 0xFF

    def read(self, address, size):
        return sum(self.read_byte(address + offset) << (8 * offset) for offset in range(size))

    def write(self, word_address, data, strobe):
        word = self.memory.get(word_address, initial_word(word_address))
        for lane in range(4):
            if strobe >> lane & 1:
                word = (word & ~(0xFF << 8 * lane)) | (data & (0xFF << 8 * lane))
        self.memory[word_address] = word & MASK32

    # scalar instructions

    def execute_scalar(self, context, instr, pc):
        opcode = instr & 0x7F
        rd = (instr >> 7) & 31
        funct3 = (instr >> 12) & 7
        funct7 = instr >> 25
        a = context.regs[(instr >> 15) & 31]
        b = context.regs[(instr >> 20) & 31]
        imm_i = signed(instr >> 20, 12)
        out = Outcome(rd=rd)

        def result(value):
            out.value = value & MASK32
            out.writes = True
            return out

        def fault(cause):
            out.fault = cause
            out.rd = 0
            out.writes = False
            out.value = 0
            return out

        if opcode == LUI:
            return result(instr & 0xFFFFF000)
        if opcode == AUIPC:
            return result(pc + (instr & 0xFFFFF000))
        if opcode == OP_IMM:
            shamt = (instr >> 20) & 31
            if funct3 == 1 and funct7 != 0 or funct3 == 5 and funct7 not in (0, 0x20):
                return fault(CAUSE_ILLEGAL)
            return result(self.alu(funct3, funct7 == 0x20 and funct3 == 5, a, imm_i & MASK32, shamt))
        if opcode == OP:
            if funct7 == 0x01:
                return result(self.muldiv(funct3, a, b))
            if funct7 == 0x20 and funct3 not in (0, 5) or funct7 not in (0, 0x20):
                return fault(CAUSE_ILLEGAL)
            if funct3 == 0 and funct7 == 0x20:
                return result(a - b)
            return result(self.alu(funct3, funct7 == 0x20, a, b, b & 31))
        if opcode == JAL:
            offset = ((instr >> 31) << 20) | (((instr >> 12) & 0xFF) << 12) | (((instr >> 20) & 1) << 11) \
                | (((instr >> 21) & 0x3FF) << 1)
            target = (pc + signed(offset, 21)) & MASK32
            return fault(CAUSE_TARGET) if target & 2 else result(pc + 4)
        if opcode == JALR:
            if funct3:
                return fault(CAUSE_ILLEGAL)
            target = (a + imm_i) & MASK32 & ~1
            return fault(CAUSE_TARGET) if target & 2 else result(pc + 4)
        if opcode == BRANCH:
            if funct3 in (2, 3):
                return fault(CAUSE_ILLEGAL)
            taken = {0: a == b, 1: a != b, 4: signed(a) < signed(b), 5: signed(a) >= signed(b),
                     6: a < b, 7: a >= b}[funct3]
            offset = ((instr >> 31) << 12) | (((instr >> 7) & 1) << 11) | (((instr >> 25) & 0x3F) << 5) \
                | (((instr >> 8) & 0xF) << 1)
            target = (pc + signed(offset, 13)) & MASK32
            if taken and target & 2:
                return fault(CAUSE_TARGET)
            out.rd = 0
            return out
        if opcode == LOAD:
            if funct3 not in (0, 1, 2, 4, 5):
                return fault(CAUSE_ILLEGAL)
            address = (a + imm_i) & MASK32
            size = 1 << (funct3 & 3)
            if address >> 21:
                return fault(CAUSE_RANGE)
            if address & (size - 1):
                return fault(CAUSE_ALIGNMENT)
            value = self.read(address, size)
            if funct3 in (0, 1):
                value = signed(value, 8 * size) & MASK32
            out.load = (address, size)
            return result(value)
        if opcode == STORE:
            if funct3 > 2:
                return fault(CAUSE_ILLEGAL)
            imm_s = signed(((instr >> 25) << 5) | ((instr >> 7) & 31), 12)
            address = (a + imm_s) & MASK32
            size = 1 << funct3
            if address >> 21:
                return fault(CAUSE_RANGE)
            if address & (size - 1):
                return fault(CAUSE_ALIGNMENT)
            lane = address & 3
            data = (b & ((1 << 8 * size) - 1)) << (8 * lane)
            strobe = ((1 << size) - 1) << lane
            out.store = (address >> 2, data & MASK32, strobe)
            out.rd = 0
            return out
        if opcode == MISC_MEM:
            if funct3 > 1:
                return fault(CAUSE_ILLEGAL)
            out.invalidate = funct3 == 1
            out.rd = 0
            return out
        if opcode == CUSTOM0:
            generator = (instr >> 20) & 7
            code = (instr >> 23) & 7
            if funct3 > 2 or generator > 5 or code > (4 if generator < 4 else 1):
                return fault(CAUSE_ILLEGAL)
            if funct3 == 0:
                out.gen_write = (generator, code, a)
                out.rd = 0
                return out
            if funct3 == 1:
                unit = context.address[generator] if generator < 4 else context.loop[generator - 4]
                return result(unit.field(code))
            out.gen_next = generator
            return result(context.generator_value(generator))
        return fault(CAUSE_ILLEGAL)

    @staticmethod
    def alu(funct3, alternate, a, b, shamt):
        if funct3 == 0:
            return a + b
        if funct3 == 1:
            return a << shamt
        if funct3 == 2:
            return int(signed(a) < signed(b))
        if funct3 == 3:
            return int(a < b)
        if funct3 == 4:
            return a ^ b
        if funct3 == 5:
            return (signed(a) >> shamt) if alternate else (a >> shamt)
        if funct3 == 6:
            return a | b
        return a & b

    @staticmethod
    def muldiv(funct3, a, b):
        if funct3 == 0:
            return a * b
        if funct3 == 1:
            return (signed(a) * signed(b)) >> 32
        if funct3 == 2:
            return (signed(a) * b) >> 32
        if funct3 == 3:
            return (a * b) >> 32
        return divide(("div", "divu", "rem", "remu")[funct3 - 4], a, b)

    # bundles

    def execute_bundle(self, word):
        """Run one taken bundle and return its Effect."""
        self.counters[0] += 1
        number = word & 3
        pc = word & 0xFFFFFFFC
        vector = (word >> 32) & ((1 << 64) - 1)
        instr = (word >> 96) & MASK32
        effect = Effect(pc=pc)
        if number >= self.num_contexts:
            effect.dropped = True
            effect.fault = CAUSE_CONTEXT
            if self.block_fault is None:
                self.block_fault = (number, CAUSE_CONTEXT, pc)
            self.block_fault_touched = True
            return effect

        context = self.contexts[number]
        rs1_value = context.regs[(instr >> 15) & 31]
        rs2_value = context.regs[(instr >> 20) & 31]
        out = self.execute_scalar(context, instr, pc)
        effect.fault = out.fault
        if out.fault:
            context.fault_touched = True
            if not context.fault_valid:
                context.fault_valid, context.fault_cause, context.fault_pc = True, out.fault, pc

        advance = set()
        if out.gen_next is not None:
            advance.add(out.gen_next)
        operands = []
        for select in ((vector >> 56) & 15, (vector >> 60) & 15):
            if select == 1:
                operands.append(rs1_value)
            elif select == 2:
                operands.append(rs2_value)
            elif select == 3:
                operands.append(out.value)
            elif 4 <= select <= 9:
                operands.append(context.generator_value(select - 4))
                advance.add(select - 4)
            else:
                operands.append(0)

        written = None
        if out.gen_write is not None:
            written = out.gen_write[0]
            advance.discard(written)
        self.step_generators(context, advance, written)
        if out.gen_write is not None:
            generator, code, value = out.gen_write
            unit = context.address[generator] if generator < 4 else context.loop[generator - 4]
            unit.write(code, value)

        if out.writes and out.rd:
            context.regs[out.rd] = out.value
        if out.load:
            self.counters[2] += 1
            effect.load = out.load
        effect.invalidate = out.invalidate
        if out.store is not None:
            self.write(*out.store)
            self.store_count += 1
            self.counters[5] += 1
            effect.store = out.store
        if vector:
            effect.vector = (vector, number, operands[0] & MASK32, operands[1] & MASK32)
        return effect

    @staticmethod
    def step_generators(context, advance, written):
        wrapped = set()
        for number in (4, 5):
            if number in advance:
                loop = context.loop[number - 4]
                index = (loop.index + 1) & MASK16
                if index == loop.bound:
                    index = 0
                    wrapped.add(number - 4)
                loop.index = index
        for number in range(4):
            if number == written:
                continue
            unit = context.address[number]
            if unit.link in wrapped:
                unit.base = (unit.base + unit.outer) & MASK21
                unit.current = unit.base
            elif number in advance:
                unit.current = (unit.current + unit.stride) & MASK21

    # registers

    @property
    def halted(self):
        return bool(self.control & CONTROL_HALT)

    def fault_any(self):
        return self.block_fault is not None or any(context.fault_valid for context in self.contexts)

    def register_error(self, address, size):
        if size != 2 or address & 3:
            return True
        if REG_WINDOW <= address < REG_WINDOW + 0x200:
            return not self.halted or (address - REG_WINDOW) >> 7 >= self.num_contexts
        return False

    def read_register(self, address, status):
        """(value, mask) of a read; status carries the bits that depend on the bench's state."""
        if address == REG_ID:
            return 0x53430100 + self.num_contexts, MASK32
        if address == REG_CONTROL:
            return self.control & 7, MASK32
        if address == REG_STATUS:
            return status, MASK32
        if address == REG_CREDIT_INIT:
            return self.credit_init, MASK32
        if address == REG_BLOCK_FAULT:
            if self.block_fault is None:
                return 0, (MASK32 if not self.block_fault_touched else 1 << 31)
            number, cause, _ = self.block_fault
            return (1 << 31) | (number << 8) | cause, MASK32
        if address == REG_BLOCK_FAULT_PC:
            if self.block_fault is None:
                return 0, (MASK32 if not self.block_fault_touched else 0)
            return self.block_fault[2], MASK32
        if REG_FAULT_CAUSE <= address < REG_FAULT_CAUSE + 8 * self.num_contexts:
            context = self.contexts[(address - REG_FAULT_CAUSE) >> 3]
            if address & 4:
                if context.fault_valid:
                    return context.fault_pc, MASK32
                return 0, (0 if context.fault_touched else MASK32)
            if context.fault_valid:
                return (1 << 31) | context.fault_cause, MASK32
            return 0, (1 << 31 if context.fault_touched else MASK32)
        if REG_COUNTER <= address < REG_COUNTER + 0x40:
            number = (address - REG_COUNTER) >> 3
            value = self.counters[number] & ((1 << 48) - 1)
            return (value >> 32 if address & 4 else value & MASK32), MASK32
        if REG_WINDOW <= address < REG_WINDOW + 0x200:
            offset = (address - REG_WINDOW) >> 2
            return self.contexts[offset >> 5].regs[offset & 31], MASK32
        return 0, MASK32

    def write_register(self, address, data):
        if address == REG_CONTROL:
            halt = (self.control | data) & CONTROL_HALT
            if data & CONTROL_RESUME:
                halt = 0
            self.control = (data & (CONTROL_ENABLE | CONTROL_DEBUG)) | halt
        elif address == REG_CREDIT_INIT:
            self.credit_init = data & 0xFF
        elif address == REG_BLOCK_FAULT:
            self.block_fault = None
            self.block_fault_touched = True
        elif REG_FAULT_CAUSE <= address < REG_FAULT_CAUSE + 8 * self.num_contexts and not address & 4:
            context = self.contexts[(address - REG_FAULT_CAUSE) >> 3]
            context.fault_valid = False
            context.fault_touched = True
        elif REG_COUNTER <= address < REG_COUNTER + 0x40:
            self.counters[(address - REG_COUNTER) >> 3] = 0
        elif REG_WINDOW <= address < REG_WINDOW + 0x200:
            offset = (address - REG_WINDOW) >> 2
            if offset & 31:
                self.contexts[offset >> 5].regs[offset & 31] = data & MASK32
