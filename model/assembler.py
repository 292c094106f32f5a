"""RV32IM and custom-0 assembler for the test-case lines."""

import re

ABI_NAMES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14,
    "a5": 15, "a6": 16, "a7": 17, "s2": 18, "s3": 19, "s4": 20, "s5": 21,
    "s6": 22, "s7": 23, "s8": 24, "s9": 25, "s10": 26, "s11": 27, "t3": 28,
    "t4": 29, "t5": 30, "t6": 31,
}

OP_IMM, OP, LUI, AUIPC = 0b0010011, 0b0110011, 0b0110111, 0b0010111
JAL, JALR, BRANCH = 0b1101111, 0b1100111, 0b1100011
LOAD, STORE, MISC_MEM, SYSTEM, CUSTOM0 = 0b0000011, 0b0100011, 0b0001111, 0b1110011, 0b0001011

R_TYPE = {
    "add": (0, 0x00), "sub": (0, 0x20), "sll": (1, 0x00), "slt": (2, 0x00),
    "sltu": (3, 0x00), "xor": (4, 0x00), "srl": (5, 0x00), "sra": (5, 0x20),
    "or": (6, 0x00), "and": (7, 0x00),
    "mul": (0, 0x01), "mulh": (1, 0x01), "mulhsu": (2, 0x01), "mulhu": (3, 0x01),
    "div": (4, 0x01), "divu": (5, 0x01), "rem": (6, 0x01), "remu": (7, 0x01),
}
I_ALU = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_IMM = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
CSR = {"csrrw": 1, "csrrs": 2, "csrrc": 3, "csrrwi": 5, "csrrsi": 6, "csrrci": 7}
GENERATOR = {"gen.write": 0, "gen.read": 1, "gen.next": 2}


class AssemblyError(ValueError):
    pass


def register(text):
    name = text.strip().lower()
    if name in ABI_NAMES:
        return ABI_NAMES[name]
    match = re.fullmatch(r"x(\d+)", name)
    if not match or int(match[1]) > 31:
        raise AssemblyError(f"not a register: {text!r}")
    return int(match[1])


def number(text):
    try:
        return int(text.strip().replace("_", ""), 0)
    except ValueError:
        raise AssemblyError(f"not a number: {text!r}") from None


def signed_range(value, bits, what):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise AssemblyError(f"{what} {value} does not fit in {bits} signed bits")
    return value & ((1 << bits) - 1)


def memory_operand(text):
    match = re.fullmatch(r"\s*([^()]*)\(\s*(\w+)\s*\)\s*", text)
    if not match:
        raise AssemblyError(f"not an offset(register) operand: {text!r}")
    offset = number(match[1]) if match[1].strip() else 0
    return offset, register(match[2])


def i_type(opcode, funct3, rd, rs1, imm):
    imm = signed_range(imm, 12, "immediate")
    return (imm << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def s_type(funct3, rs1, rs2, imm):
    imm = signed_range(imm, 12, "offset")
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | STORE


def b_type(funct3, rs1, rs2, offset):
    if offset & 1:
        raise AssemblyError(f"branch offset {offset} is odd")
    imm = signed_range(offset, 13, "branch offset")
    return (((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | BRANCH


def j_type(rd, offset):
    if offset & 1:
        raise AssemblyError(f"jump offset {offset} is odd")
    imm = signed_range(offset, 21, "jump offset")
    return (((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20) \
        | (((imm >> 12) & 0xFF) << 12) | (rd << 7) | JAL


def upper(value):
    if not -(1 << 19) <= value < (1 << 20):
        raise AssemblyError(f"upper immediate {value} does not fit in 20 bits")
    return value & 0xFFFFF


def assemble(line):
    """One instruction word from one line of assembler."""
    text = line.strip()
    if not text:
        raise AssemblyError("empty instruction")
    mnemonic, _, rest = text.partition(" ")
    mnemonic = mnemonic.lower()
    operands = [part.strip() for part in rest.split(",")] if rest.strip() else []

    def need(count):
        if len(operands) != count:
            raise AssemblyError(f"{mnemonic} takes {count} operands, got {len(operands)}: {text!r}")

    if mnemonic == ".word":
        need(1)
        return number(operands[0]) & 0xFFFFFFFF
    if mnemonic == "nop":
        need(0)
        return i_type(OP_IMM, 0, 0, 0, 0)
    if mnemonic == "mv":
        need(2)
        return i_type(OP_IMM, 0, register(operands[0]), register(operands[1]), 0)
    if mnemonic == "li":
        need(2)
        return i_type(OP_IMM, 0, register(operands[0]), 0, number(operands[1]))
    if mnemonic in R_TYPE:
        need(3)
        funct3, funct7 = R_TYPE[mnemonic]
        rd, rs1, rs2 = (register(name) for name in operands)
        return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | OP
    if mnemonic in I_ALU:
        need(3)
        return i_type(OP_IMM, I_ALU[mnemonic], register(operands[0]), register(operands[1]), number(operands[2]))
    if mnemonic in SHIFT_IMM:
        need(3)
        funct3, funct7 = SHIFT_IMM[mnemonic]
        shamt = number(operands[2])
        if not 0 <= shamt < 32:
            raise AssemblyError(f"shift amount {shamt} out of range")
        return (funct7 << 25) | (shamt << 20) | (register(operands[1]) << 15) | (funct3 << 12) \
            | (register(operands[0]) << 7) | OP_IMM
    if mnemonic in ("lui", "auipc"):
        need(2)
        opcode = LUI if mnemonic == "lui" else AUIPC
        return (upper(number(operands[1])) << 12) | (register(operands[0]) << 7) | opcode
    if mnemonic in LOADS:
        need(2)
        offset, base = memory_operand(operands[1])
        return i_type(LOAD, LOADS[mnemonic], register(operands[0]), base, offset)
    if mnemonic in STORES:
        need(2)
        offset, base = memory_operand(operands[1])
        return s_type(STORES[mnemonic], base, register(operands[0]), offset)
    if mnemonic in BRANCHES:
        need(3)
        return b_type(BRANCHES[mnemonic], register(operands[0]), register(operands[1]), number(operands[2]))
    if mnemonic == "jal":
        if len(operands) == 1:
            return j_type(1, number(operands[0]))
        need(2)
        return j_type(register(operands[0]), number(operands[1]))
    if mnemonic == "jalr":
        if len(operands) == 2 and "(" in operands[1]:
            offset, base = memory_operand(operands[1])
            return i_type(JALR, 0, register(operands[0]), base, offset)
        need(3)
        return i_type(JALR, 0, register(operands[0]), register(operands[1]), number(operands[2]))
    if mnemonic == "fence":
        return i_type(MISC_MEM, 0, 0, 0, 0x0FF)
    if mnemonic == "fence.i":
        need(0)
        return i_type(MISC_MEM, 1, 0, 0, 0)
    if mnemonic == "ecall":
        need(0)
        return SYSTEM
    if mnemonic == "ebreak":
        need(0)
        return (1 << 20) | SYSTEM
    if mnemonic in CSR:
        need(3)
        funct3 = CSR[mnemonic]
        source = number(operands[2]) & 0x1F if funct3 >= 5 else register(operands[2])
        return ((number(operands[1]) & 0xFFF) << 20) | (source << 15) | (funct3 << 12) \
            | (register(operands[0]) << 7) | SYSTEM
    if mnemonic in GENERATOR:
        funct3 = GENERATOR[mnemonic]
        if mnemonic == "gen.next" and len(operands) == 2:
            operands.append("0")
        need(3)
        generator, field = number(operands[1]), number(operands[2])
        if not (0 <= generator < 8 and 0 <= field < 8):
            raise AssemblyError(f"generator {generator} or field {field} out of range")
        reg = register(operands[0])
        rd, rs1 = (0, reg) if funct3 == 0 else (reg, 0)
        return ((field << 3 | generator) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | CUSTOM0
    raise AssemblyError(f"unknown mnemonic {mnemonic!r}")
