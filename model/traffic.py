"""Random bundles for the testbench runs."""

from assembler import assemble

ALU_R = ["add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and"]
ALU_I = ["addi", "slti", "sltiu", "xori", "ori", "andi"]
SHIFTS = ["slli", "srli", "srai"]
MULTIPLY = ["mul", "mulh", "mulhsu", "mulhu"]
DIVIDE = ["div", "divu", "rem", "remu"]
LOADS = {"lb": 1, "lbu": 1, "lh": 2, "lhu": 2, "lw": 4}
STORES = {"sb": 1, "sh": 2, "sw": 4}
BRANCHES = ["beq", "bne", "blt", "bge", "bltu", "bgeu"]

ILLEGAL_WORDS = [
    0x00000073,  # ecall
    0x00100073,  # ebreak
    0x34029073,  # csrrw x0, mscratch, x5
    0x4000D013,  # srai with a bad funct7 bit
    0x02001013,  # slli with funct7 1
    0x40006033,  # or with funct7 0x20
    0x08000033,  # add with funct7 4
    0x00001067,  # jalr with funct3 1
    0x00002063,  # branch funct3 2
    0x00003003,  # load funct3 3
    0x00006003,  # load funct3 6
    0x00003023,  # store funct3 3
    0x0000200F,  # misc-mem funct3 2
    0x0000300B,  # custom-0 funct3 3
    0x0060100B,  # gen.read of generator 6
    0x0070200B,  # gen.next of generator 7
    0x0280100B,  # gen.read field 5 of an address generator
    0x0140100B,  # gen.read field 2 of a loop generator
    0x00000000,
    0xFFFFFFFF,
    0x00000057,  # vector opcode
    0x0000007F,
    0x00000013 & ~3,
]

# every unused major opcode, with fields that would make a word access through x1 valid
UNUSED_OPCODES = [0x07, 0x1B, 0x1F, 0x27, 0x2B, 0x2F, 0x3B, 0x3F, 0x43, 0x47, 0x4B, 0x4F, 0x53, 0x57, 0x5B, 0x5F,
                  0x6B, 0x77, 0x7B, 0x7F]
ILLEGAL_WORDS += [(5 << 20) | (1 << 15) | (2 << 12) | (8 << 7) | opcode for opcode in UNUSED_OPCODES]


def set_register(trace, context, register, value, vector=0):
    value &= 0xFFFFFFFF
    low = value & 0xFFF
    low = low - 4096 if low & 0x800 else low
    high = ((value - low) >> 12) & 0xFFFFF
    trace.bundle(context, assemble(f"lui x{register}, {high:#x}"), vector)
    trace.bundle(context, assemble(f"addi x{register}, x{register}, {low}"))


class Traffic:
    def __init__(self, trace, rng, weights, regions, vector_rate=0.6, vector_load_rate=0.2,
                 contexts=None, sizes=None, reserved=()):
        self.trace = trace
        self.rng = rng
        self.kinds = list(weights)
        self.weights = [weights[kind] for kind in self.kinds]
        self.regions = regions
        self.vector_rate = vector_rate
        self.vector_load_rate = vector_load_rate
        self.contexts = list(range(trace.block.num_contexts)) if contexts is None else contexts
        self.sizes = sizes
        self.targets = [register for register in range(5, 32) if register not in reserved]

    # setup

    def set_register(self, context, register, value):
        set_register(self.trace, context, register, value)

    def point(self, context, register):
        start = self.rng.choice(self.regions)
        self.set_register(context, register, start + 2048)

    def setup(self, bounds=(2, 12)):
        rng = self.rng
        for context in self.contexts:
            for register in (1, 2, 3):
                self.point(context, register)
            self.set_register(context, 4, 0x00300000 + rng.randrange(0, 1 << 20, 4))
            for generator in range(4):
                for code, value in ((0, rng.randrange(1 << 21)), (1, rng.randrange(1 << 21)),
                                    (2, rng.randrange(1 << 21)), (4, rng.randrange(2))):
                    self.set_register(context, 5, value)
                    self.trace.bundle(context, assemble(f"gen.write x5, {generator}, {code}"))
            for generator in (4, 5):
                self.set_register(context, 5, rng.randrange(*bounds))
                self.trace.bundle(context, assemble(f"gen.write x5, {generator}, 1"))

    # one bundle

    def vector_word(self):
        rng = self.rng
        if rng.random() >= self.vector_rate:
            return 0
        selects = [rng.choice([0, 1, 2, 3, 3, 4, 5, 6, 7, 8, 9, 1, 2, 12]) for _ in range(2)]
        load = int(rng.random() < self.vector_load_rate)
        word = (selects[1] << 60) | (selects[0] << 56) | (load << 55) | rng.getrandbits(55)
        return word or 1

    def bundle(self, context=None, kind=None):
        rng = self.rng
        if context is None:
            context = rng.choice(self.contexts)
        if kind is None:
            kind = rng.choices(self.kinds, self.weights)[0]
        words = self.instruction(context, kind)
        for word in words:
            self.trace.bundle(context, word, self.vector_word())

    def destination(self):
        return self.rng.choice(self.targets)

    def source(self):
        return self.rng.randrange(0, 32)

    def instruction(self, context, kind):
        rng = self.rng
        rd, rs1, rs2 = self.destination(), self.source(), self.source()
        if kind == "alu":
            choice = rng.randrange(4)
            if choice == 0:
                return [assemble(f"{rng.choice(ALU_R)} x{rd}, x{rs1}, x{rs2}")]
            if choice == 1:
                return [assemble(f"{rng.choice(ALU_I)} x{rd}, x{rs1}, {rng.randrange(-2048, 2048)}")]
            if choice == 2:
                return [assemble(f"{rng.choice(SHIFTS)} x{rd}, x{rs1}, {rng.randrange(32)}")]
            return [assemble(f"{rng.choice(['lui', 'auipc'])} x{rd}, {rng.randrange(1 << 20):#x}")]
        if kind == "mul":
            return [assemble(f"{rng.choice(MULTIPLY)} x{rd}, x{rs1}, x{rs2}")]
        if kind == "div":
            if rng.random() < 0.2:
                rs2 = 0
            return [assemble(f"{rng.choice(DIVIDE)} x{rd}, x{rs1}, x{rs2}")]
        if kind in ("load", "store"):
            table = LOADS if kind == "load" else STORES
            names = [name for name in table if self.sizes is None or table[name] in self.sizes]
            name = rng.choice(names)
            size = table[name]
            base = rng.choice((1, 2, 3))
            offset = rng.randrange(-2048, 2048) & ~(size - 1)
            if kind == "load":
                return [assemble(f"{name} x{rd}, {offset}(x{base})")]
            return [assemble(f"{name} x{rs2}, {offset}(x{base})")]
        if kind == "branch":
            offset = rng.randrange(-1024, 1024) * 4
            return [assemble(f"{rng.choice(BRANCHES)} x{rs1}, x{rs2}, {offset}")]
        if kind == "jump":
            if rng.random() < 0.5:
                return [assemble(f"jal x{rd}, {rng.randrange(-4096, 4096) * 4}")]
            return [assemble(f"jalr x{rd}, {rng.randrange(-512, 512) * 4}(x0)")]
        if kind == "gen":
            generator = rng.randrange(6)
            code = rng.randrange(5 if generator < 4 else 2)
            operation = rng.choices(["gen.write", "gen.read", "gen.next"], [1, 2, 4])[0]
            register = rs1 if operation == "gen.write" else rd
            return [assemble(f"{operation} x{register}, {generator}, {code if operation != 'gen.next' else 0}")]
        if kind == "fence":
            return [assemble(rng.choice(["fence", "fence.i"]))]
        if kind == "rebase":
            register = rng.choice((1, 2, 3))
            start = rng.choice(self.regions) + 2048
            low = start & 0xFFF
            low = low - 4096 if low & 0x800 else low
            return [assemble(f"lui x{register}, {((start - low) >> 12) & 0xFFFFF:#x}"),
                    assemble(f"addi x{register}, x{register}, {low}")]
        if kind == "fault":
            return [self.faulting(rd, rs1, rs2)]
        raise ValueError(kind)

    def faulting(self, rd, rs1, rs2):
        rng = self.rng
        cause = rng.randrange(4)
        if cause == 0:
            return rng.choice(ILLEGAL_WORDS)
        if cause == 1:
            choice = rng.randrange(3)
            if choice == 0:
                return assemble(f"jal x{rd}, {rng.randrange(-1024, 1024) * 4 + 2}")
            if choice == 1:
                return assemble(f"beq x{rs1}, x{rs1}, {rng.randrange(-1024, 1024) * 4 + 2}")
            return assemble(f"jalr x{rd}, {rng.randrange(-512, 512) * 4 + 2}(x0)")
        if cause == 2:
            name = rng.choice(list(LOADS) + list(STORES))
            register = rd if name in LOADS else rs2
            return assemble(f"{name} x{register}, {rng.randrange(-2048, 2048) & ~3}(x4)")
        name = rng.choice(["lh", "lhu", "lw", "sh", "sw"])
        size = 2 if name[-1] == "h" or name == "lhu" else 4
        offset = (rng.randrange(-400, 400) * size) + rng.randrange(1, size)
        base = rng.choice((1, 2, 3))
        register = rd if name.startswith("l") else rs2
        return assemble(f"{name} x{register}, {offset}(x{base})")
