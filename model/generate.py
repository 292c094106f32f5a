#!/usr/bin/env python3
"""Write the testbench's stimulus and expected traces to tb/vectors/.

  model/generate.py           regenerate every file
  model/generate.py --check   regenerate into a scratch folder and compare, byte for byte

Case files tests/cases/fault_*.case go to the faults run, all others to the
directed run. A case file that cannot be read or assembled stops the generation
and no file is written.
"""

import argparse
import filecmp
import random
import shutil
import sys
import tempfile
from pathlib import Path

from assembler import assemble
from casefile import CaseError, run_case
from scp_model import (CONTROL_DEBUG, CONTROL_ENABLE, CONTROL_HALT, CONTROL_INVALIDATE, CONTROL_RESUME,
                       REG_BLOCK_FAULT, REG_CONTROL, REG_CREDIT_INIT, REG_CREDITS, REG_FAULT_CAUSE,
                       REG_ID, REG_QUEUE_HEAD_PC, REG_QUEUE_HEAD_TAG, REG_STATUS, REG_WINDOW)
from stimulus import (BUNDLE_LATENCY, BUNDLE_WINDOW_END, BUNDLE_WINDOW_START, STORE_DISTANCE, Trace,
                      TraceError)
from traffic import Traffic, set_register

ROOT = Path(__file__).resolve().parent.parent
COMMAND = "model/generate.py"

MIXED = {"alu": 30, "mul": 5, "div": 2, "load": 22, "store": 18, "branch": 6, "jump": 4, "gen": 8,
         "fence": 1, "rebase": 2, "fault": 2}
COMPUTE = {"alu": 34, "mul": 10, "div": 4, "load": 10, "store": 9, "branch": 7, "jump": 5, "gen": 18,
           "fence": 1, "rebase": 1, "fault": 3}
MEMORY = {"alu": 10, "load": 45, "store": 35, "gen": 3, "fence": 2, "rebase": 5}


def regions(start, count, spacing):
    return [start + spacing * index for index in range(count)]


def initial(trace):
    trace.read_state()


def closing(trace):
    trace.read_state()
    trace.dump_registers()
    trace.finish()


# workload

def workload():
    trace = Trace("workload")
    rng = random.Random(7)
    contexts = trace.block.num_contexts
    initial(trace)
    trace.lmem(2)
    trace.credit_delay(0)

    # two 2 KB regions 4 KB apart fill both ways of 64 sets
    warm = 0x8000
    for context in range(contexts):
        traffic = Traffic(trace, rng, {}, [warm])
        traffic.set_register(context, 1, warm)
        traffic.set_register(context, 2, 0x40000 + 0x800 * context)
        traffic.set_register(context, 3, warm + 0x1000)
        for generator in range(4):
            for code, value in ((0, rng.randrange(1 << 21)), (1, 4 * rng.randrange(1, 64)),
                                (2, 0x100), (4, generator & 1)):
                traffic.set_register(context, 5, value)
                trace.bundle(context, assemble(f"gen.write x5, {generator}, {code}"))
        for generator in (4, 5):
            traffic.set_register(context, 5, 5 + 4 * generator)
            trace.bundle(context, assemble(f"gen.write x5, {generator}, 1"))
    for line in range(64):
        trace.bundle(line % contexts, assemble(f"lw x6, {32 * line}(x1)"))
        trace.bundle(line % contexts, assemble(f"lw x6, {32 * line}(x3)"))
    trace.sync()

    steady = 24000
    for index in range(steady):
        context = index % contexts
        choice = rng.random()
        rd = rng.randrange(5, 32)
        rs1, rs2 = rng.randrange(4, 32), rng.randrange(4, 32)
        flags = 0
        if choice < 0.45:
            instr = assemble(f"{rng.choice(['add', 'sub', 'xor', 'or', 'and', 'sll', 'srl', 'sra', 'slt', 'sltu'])}"
                             f" x{rd}, x{rs1}, x{rs2}") if rng.random() < 0.5 else \
                assemble(f"{rng.choice(['addi', 'xori', 'ori', 'andi', 'slti'])} x{rd}, x{rs1}, "
                         f"{rng.randrange(-2048, 2048)}")
            if index % 97 == 0:
                flags = BUNDLE_LATENCY
        elif choice < 0.65:
            name, size = rng.choice([("lw", 4), ("lh", 2), ("lhu", 2), ("lb", 1), ("lbu", 1)])
            instr = assemble(f"{name} x{rd}, {rng.randrange(0, 2048) & ~(size - 1)}(x{rng.choice((1, 3))})")
        elif choice < 0.80:
            name, size = rng.choice([("sw", 4), ("sh", 2), ("sb", 1)])
            instr = assemble(f"{name} x{rs2}, {rng.randrange(0, 2048) & ~(size - 1)}(x2)")
        elif choice < 0.85:
            instr = assemble(f"{rng.choice(['mul', 'mulh', 'mulhu', 'mulhsu'])} x{rd}, x{rs1}, x{rs2}")
        elif choice < 0.95:
            generator = rng.randrange(6)
            instr = assemble(f"gen.next x{rd}, {generator}") if rng.random() < 0.7 else \
                assemble(f"gen.read x{rd}, {generator}, {rng.randrange(2)}")
        else:
            instr = assemble(rng.choice([f"lui x{rd}, {rng.randrange(1 << 20):#x}",
                                         f"auipc x{rd}, {rng.randrange(1 << 20):#x}",
                                         f"jal x{rd}, {4 * rng.randrange(-500, 500)}"]))
        selects = (rng.choice([1, 2, 3, 4, 5, 6, 7, 8, 9]), rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 8, 9]))
        vector = (selects[1] << 60) | (selects[0] << 56) | (int(rng.random() < 0.1) << 55) | rng.getrandbits(55)
        if index == 2000:
            flags |= BUNDLE_WINDOW_START
        if index == steady - 2000:
            flags |= BUNDLE_WINDOW_END
        trace.bundle(context, instr, vector, flags=flags)
    closing(trace)
    return trace


# random mixed traffic

def random_mixed(seed):
    trace = Trace(f"random_{seed}")
    rng = random.Random(1000 + seed)
    initial(trace)
    if seed == 1:
        traffic = Traffic(trace, rng, MIXED, regions(0x10000, 6, 0x1000), 0.6, 0.2)
        trace.gaps(10)
        trace.credit_delay(6)
    else:
        traffic = Traffic(trace, rng, COMPUTE, regions(0x30000, 3, 0x2000), 0.9, 0.3)
        trace.ahb_write(REG_CREDIT_INIT, 2)
        trace.credit_delay(12)
        trace.noise(True)
    trace.lmem(3)
    traffic.setup()
    for block in range(6):
        if seed == 1:
            trace.lmem(rng.randrange(1, 30), rng.randrange(0, 8), rng.choice([60, 80, 100]))
        else:
            trace.lmem(rng.randrange(2, 10), rng.randrange(0, 3), 100)
        for _ in range(700):
            traffic.bundle()
        trace.read_state()
        if block == 3:
            trace.clear_counters()
            for number in range(trace.block.num_contexts):
                trace.ahb_write(REG_FAULT_CAUSE + 8 * number, 0, sync=False)
    trace.noise(False)
    closing(trace)
    return trace


# cache miss and refill storms

def storm():
    trace = Trace("storm")
    rng = random.Random(31)
    initial(trace)
    # lines 4 KB apart share a set, so six tags on a few sets keep both ways busy
    lines = [0x20000 + 0x1000 * tag + 0x20 * index for tag in range(6) for index in (0, 1, 5)]
    traffic = Traffic(trace, rng, MEMORY, regions(0x20000, 6, 0x1000), 0.5, 0.3, reserved={8})
    traffic.setup()
    pointer = {}
    for block in range(8):
        trace.lmem(rng.randrange(5, 60), rng.randrange(0, 20), rng.choice([30, 60, 100]))
        trace.credit_delay(rng.randrange(0, 4))
        for _ in range(300):
            choice = rng.random()
            context = rng.randrange(trace.block.num_contexts)
            if choice < 0.35:
                traffic.bundle(context)
                continue
            line = rng.choice(lines)
            name, size = rng.choice([("lw", 4), ("lh", 2), ("lbu", 1), ("sw", 4), ("sh", 2), ("sb", 1)])
            offset = rng.randrange(0, 32) & ~(size - 1)
            register = rng.choice(traffic.targets)
            if pointer.get(context) != line:
                traffic.set_register(context, 8, line)
                pointer[context] = line
            trace.bundle(context, assemble(f"{name} x{register}, {offset}(x8)"), traffic.vector_word())
        trace.read_state()
    closing(trace)
    return trace


# store ordering and release

def release():
    trace = Trace("release")
    rng = random.Random(41)
    initial(trace)
    traffic = Traffic(trace, rng, MIXED, regions(0x50000, 4, 0x1000), 0.7, 0.5)
    traffic.setup()

    # loads behind slow stores
    trace.lmem(80)
    for _ in range(200):
        context = rng.randrange(trace.block.num_contexts)
        if rng.random() < 0.5:
            traffic.bundle(context, "store")
        else:
            trace.bundle(context, assemble(f"addi x{rng.randrange(5, 32)}, x0, {rng.randrange(2048)}"),
                         (4 << 56) | (1 << 55) | rng.getrandbits(40))
    trace.read_state()

    # more vector loads than the address queue holds, all behind one slow store
    trace.ahb_write(REG_CREDIT_INIT, 64)
    trace.lmem(400)
    traffic.bundle(0, "store")
    for index in range(200):
        trace.bundle(index % trace.block.num_contexts, assemble("nop"), (1 << 55) | (5 << 56) | index + 1)
    trace.read_state()

    # up to 160 loads with eight different tags, over several passes through the address queue
    trace.lmem(300)
    for _ in range(3):
        for step in range(8):
            traffic.bundle(step % trace.block.num_contexts, "store")
            for index in range(20):
                trace.bundle(index % trace.block.num_contexts, assemble(f"addi x{5 + index}, x0, {step}"),
                             (1 << 55) | (3 << 56) | (step << 8) | index)
        trace.read_state()

    # random ordering traffic
    trace.ahb_write(REG_CREDIT_INIT, 8)
    for block in range(5):
        trace.lmem(rng.randrange(1, 100), rng.randrange(0, 5), rng.choice([50, 100]))
        trace.credit_delay(rng.randrange(0, 8))
        for _ in range(300):
            kind = rng.choice(["store", "store", "load", "alu", "fence"])
            traffic.bundle(kind=kind)
        trace.read_state()
    closing(trace)
    return trace


# credit starvation with more than 2^15 stores

def starve():
    trace = Trace("starve")
    rng = random.Random(51)
    initial(trace)
    trace.lmem(2)
    trace.credit_delay(0)
    traffic = Traffic(trace, rng, {}, [0x60000])
    traffic.set_register(0, 1, 0x60000)
    traffic.set_register(1, 1, 0x61000)
    trace.bundle(0, assemble("sw x1, 0(x1)"))
    trace.credit_hold()
    for index in range(8):
        trace.bundle(index % 2, assemble(f"addi x5, x0, {index}"), (3 << 56) | 0x100 + index)
    trace.bundle(0, assemble("sw x5, 4(x1)"), (1 << 55) | (1 << 56) | 0x200)
    trace.bundle(1, assemble("addi x6, x0, 9"), (3 << 56) | 0x300)
    trace.sync()
    for address in (REG_CREDITS, REG_STATUS, REG_QUEUE_HEAD_PC, REG_QUEUE_HEAD_TAG):
        trace.ahb_read(address, sync=False)

    # a second vector load joins after 5,000 stores. the first credit frees the first load, but the
    # instruction behind it has the same tag, so the bound moves only with the second credit
    total = 2 * STORE_DISTANCE + 6000
    for index in range(total):
        context = index % 2
        trace.bundle(context, assemble(f"sw x{5 + (index % 3)}, {4 * (index % 256)}(x1)"))
        if index == 5000:
            trace.bundle(1, assemble("lw x7, 8(x1)"), (1 << 55) | (3 << 56) | 0x201)
            trace.bundle(0, assemble("addi x7, x7, 1"), (3 << 56) | 0x301)
        if index == STORE_DISTANCE + 200:
            trace.credit_release(idle_cycles=200, count=1)
        if index == STORE_DISTANCE + 300:
            trace.credit_release(idle_cycles=200, count=1)
        if index == STORE_DISTANCE + 5400:
            trace.credit_release(idle_cycles=200)
        if index % 4 == 0:
            trace.bundle(context, assemble(f"addi x5, x5, {index % 7}"))
    trace.bundle(0, assemble("lw x7, 4(x1)"), (1 << 55) | (3 << 56) | (2 << 60) | 0x400)
    trace.bundle(1, assemble("lw x7, 1020(x1)"), (3 << 56) | 0x401)
    closing(trace)
    return trace


# faults in normal and debug mode

def faults(cases):
    trace = Trace("faults")
    rng = random.Random(61)
    initial(trace)
    for path in cases:
        clean_epoch(trace)
        run_case(trace, path)
        trace.read_state()
        trace.dump_registers()
    if trace.block.num_contexts < 4:
        missing_context(trace)
    clean_epoch(trace)
    trace.lmem(6)
    traffic = Traffic(trace, rng, dict(MIXED, fault=12), regions(0x70000, 3, 0x1000), 0.6, 0.1)
    traffic.setup()

    # normal mode: records, first fault only, clearing
    for block in range(4):
        for _ in range(150):
            traffic.bundle()
        trace.read_state()
        for number in rng.sample(range(trace.block.num_contexts), 2):
            trace.ahb_write(REG_FAULT_CAUSE + 8 * number, rng.getrandbits(32), sync=False)
        trace.ahb_read(REG_STATUS, sync=False)

    # debug mode: each fault halts the block
    trace.ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_DEBUG)
    halts = 0
    count = 0
    while halts < 12 and count < 3000:
        count += 1
        traffic.bundle()
        if trace.block.halted:
            halts += 1
            for _ in range(rng.randrange(0, 3)):
                traffic.bundle()
            halted_checks(trace, rng)
    trace.ahb_write(REG_CONTROL, CONTROL_ENABLE)
    closing(trace)
    return trace


def missing_context(trace):
    """Bundles that name a context the block does not have."""
    clean_epoch(trace)
    absent = trace.block.num_contexts
    trace.bundle(0, assemble("addi x5, x0, 5"), (3 << 56) | 1)
    trace.bundle(absent, assemble("sw x0, 0(x0)"), (1 << 55) | (3 << 56) | 2, pc=0x4440)
    trace.bundle(absent, assemble("addi x5, x0, 6"), (3 << 56) | 3, pc=0x5550)
    trace.bundle(0, assemble("add x6, x5, x0"), (3 << 56) | 4)
    trace.read_state()
    trace.ahb_read(REG_WINDOW + 4 * 32 * absent)
    trace.ahb_write(REG_BLOCK_FAULT, 0)
    trace.read_state()
    trace.ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_DEBUG)
    trace.bundle(absent, assemble("addi x5, x0, 7"), 0, pc=0x6660)
    trace.bundle(1, assemble("addi x5, x0, 8"), (3 << 56) | 5)
    trace.read_state()
    trace.ahb_read(REG_WINDOW + 4 * 32 * absent)
    trace.ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_RESUME)
    trace.read_state()


def halted_checks(trace, rng):
    for address in (REG_STATUS, REG_CONTROL):
        trace.ahb_read(address)
    for number in range(trace.block.num_contexts):
        trace.ahb_read(REG_FAULT_CAUSE + 8 * number, sync=False)
        trace.ahb_read(REG_FAULT_CAUSE + 8 * number + 4, sync=False)
    context = rng.randrange(trace.block.num_contexts)
    for register in rng.sample(range(32), 6):
        trace.ahb_read(REG_WINDOW + 4 * (32 * context + register), sync=False)
    register = rng.randrange(5, 32)
    trace.ahb_write(REG_WINDOW + 4 * (32 * context + register), rng.getrandbits(32), sync=False)
    trace.ahb_read(REG_WINDOW + 4 * (32 * context + register), sync=False)
    for number in range(trace.block.num_contexts):
        trace.ahb_write(REG_FAULT_CAUSE + 8 * number, 0, sync=False)
    trace.ahb_read(REG_STATUS, sync=False)
    control = trace.block.control
    trace.ahb_write(REG_CONTROL, (control & ~CONTROL_HALT) | CONTROL_RESUME | rng.choice([0, CONTROL_HALT]),
                    sync=False)


# core reset alone, in mid-traffic

def core_reset():
    trace = Trace("core_reset")
    rng = random.Random(71)
    initial(trace)
    trace.ahb_write(REG_CREDIT_INIT, 5)
    epochs = [
        dict(remaining=40, low=64, ahb=True, latency=(3, 20), credit=None),
        dict(remaining=6, low=8, ahb=False, latency=(150, 150), credit=None),
        dict(remaining=3, low=40, ahb=True, latency=(2, 6), credit="hold"),
    ]
    for number, epoch in enumerate(epochs):
        traffic = Traffic(trace, rng, MIXED, regions(0x80000 + 0x10000 * number, 4, 0x1000), 0.7, 0.3)
        trace.lmem(*epoch["latency"])
        trace.credit_delay(3)
        traffic.setup()
        if epoch["credit"] == "hold":
            trace.credit_hold()
        for _ in range(80 if epoch["credit"] else 500):
            traffic.bundle(kind=rng.choice(["alu", "load", "store", "store", "gen", "mul"]))
        trace.core_reset(remaining=epoch["remaining"], low=epoch["low"], clean=False, ahb_during=epoch["ahb"],
                         spurious=True)
        after = Traffic(trace, rng, MIXED, regions(0xC0000 + 0x10000 * number, 4, 0x1000), 0.7, 0.3)
        trace.bundle(0, assemble("addi x9, x0, 77"), (1 << 56) | (3 << 60) | 0x77)
        trace.bundle(1, assemble("sw x0, 64(x0)"), (4 << 56) | (1 << 55) | 0x78)
        trace.lmem(4)
        trace.ahb_read(REG_CONTROL)
        trace.ahb_write(REG_CONTROL, CONTROL_ENABLE)
        trace.read_state()
        after.setup()
        for _ in range(200):
            after.bundle()
        trace.read_state()

    # a CONTROL write whose address phase comes 0 to 5 hclk cycles before the fall, twice at different
    # phases of the two clocks. it is refused, performed before the reset, or performed after it
    traffic = Traffic(trace, rng, {}, [])
    trace.lmem(3)
    for number in range(12):
        for _ in range(20 + number):
            traffic.bundle(kind=rng.choice(["alu", "gen", "mul"]))
        trace.core_reset(remaining=4, low=12, clean=False, ahb_during=True, lead=number % 6)
        trace.bundle(number % 3, assemble(f"addi x9, x0, {number}"), (1 << 56) | (3 << 60) | 0x80 + number)
        trace.ahb_read(REG_CONTROL)
        trace.ahb_write(REG_CONTROL, CONTROL_ENABLE)
        trace.ahb_read(REG_CONTROL)

    # writes of HALT and of CREDIT_INIT meet the shortest core reset, its fall moved in 0.29 ns steps from
    # the address phase to past the response
    trace.reset_race(REG_CONTROL, CONTROL_ENABLE | CONTROL_HALT, 48)
    trace.reset_race(REG_CREDIT_INIT, 5, 48)
    closing(trace)
    return trace


# AHB reset alone, in mid-traffic

def ahb_reset():
    trace = Trace("ahb_reset")
    rng = random.Random(81)
    initial(trace)
    # no faults here: a cut CONTROL write can leave debug mode on for a while, where a fault would halt
    traffic = Traffic(trace, rng, dict(MIXED, fault=0), regions(0xE0000, 4, 0x1000), 0.6, 0.2)
    trace.lmem(5, 2)
    traffic.setup()
    trace.gaps(40)
    for _ in range(3000):
        traffic.bundle()
    for event in range(48):
        offset = rng.randrange(16)
        low = (1, 1, 2, 5)[event % 4]
        if event % 2 == 0:
            trace.ahb_reset(REG_CONTROL, CONTROL_ENABLE | CONTROL_DEBUG, offset=offset, low=low)
            trace.ahb_write(REG_CONTROL, CONTROL_ENABLE, sync=False)
            trace.ahb_read(REG_CONTROL, sync=False)
        else:
            trace.ahb_reset(REG_ID, offset=offset, low=low)
            trace.ahb_read(REG_CREDIT_INIT, sync=False)
            trace.ahb_read(REG_ID, sync=False)

    # writes cut in their first three data-phase cycles, early, midway and late in the cycle. the master
    # drives IDLE and other write data from the fall, and each write must read back as before or as written
    cuts = ((REG_CONTROL, CONTROL_ENABLE), (REG_CONTROL, CONTROL_ENABLE | CONTROL_DEBUG), (REG_CREDIT_INIT, 6))
    for event in range(27):
        address, data = cuts[event % 3]
        trace.ahb_reset_write(address, data, offset=event // 9, low=(6, 1, 2)[event % 3],
                              phase=(300, 1250, 2200)[event // 3 % 3])
        for _ in range(20):
            traffic.bundle()
    trace.gaps(0)
    closing(trace)
    return trace


# directed cases

def directed(cases):
    trace = Trace("directed")
    rng = random.Random(91)
    initial(trace)
    clean_epoch(trace)
    miss_hazards(trace)
    clean_epoch(trace)
    store_rows(trace, rng)
    clean_epoch(trace)
    victim_refills(trace, rng)
    clean_epoch(trace)
    forwarding(trace, rng)
    clean_epoch(trace)
    stale_lines(trace, rng)
    clean_epoch(trace)
    beat_collisions(trace, rng)
    clean_epoch(trace)
    credit_reuse(trace)
    clean_epoch(trace)
    queue_head_race(trace)
    for path in cases:
        clean_epoch(trace)
        run_case(trace, path)
        trace.read_state()
        trace.dump_registers()
    closing(trace)
    return trace


def clean_epoch(trace):
    # the last write before the reset must not be repeated after it
    trace.ahb_write(REG_CREDIT_INIT, 3)
    trace.core_reset(clean=True)
    trace.ahb_read(REG_CREDIT_INIT)
    trace.ahb_read(REG_CREDITS, sync=False)
    trace.ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_INVALIDATE)
    trace.lmem(4)
    trace.credit_delay(0)


def miss_hazards(trace):
    """Miss then use and miss then overwrite, at distances 1 to 3, in one context and across contexts."""
    trace.lmem(20)
    contexts = trace.block.num_contexts
    line = 0x90000
    for distance in (1, 2, 3):
        for other in (0, 1):
            for kind in ("use_alu", "use_store", "use_vector", "overwrite", "overwrite_use"):
                line += 0x40
                user = (0 + other) % contexts
                set_register(trace, 0, 10, line)
                trace.bundle(user, assemble(f"addi x11, x0, {0x700 + 0x20 * distance}"))
                trace.sync()
                trace.bundle(0, assemble("lw x5, 0(x10)"), (3 << 56) | 0x10)
                for filler in range(distance - 1):
                    trace.bundle((filler + 2) % contexts, assemble(f"addi x12, x0, {filler}"))
                if kind == "use_alu":
                    trace.bundle(user, assemble("add x6, x5, x11"), (3 << 56) | (1 << 60) | 0x11)
                elif kind == "use_store":
                    trace.bundle(user, assemble("sw x5, 8(x11)"), (2 << 56) | 0x12)
                elif kind == "use_vector":
                    trace.bundle(user, assemble("addi x0, x5, 0"), (1 << 56) | (3 << 60) | 0x13)
                elif kind == "overwrite":
                    trace.bundle(user, assemble("addi x5, x0, 33"), (3 << 56) | 0x14)
                else:
                    trace.bundle(user, assemble("addi x5, x0, 34"), 0)
                    trace.bundle(user, assemble("sw x5, 12(x11)"), (2 << 56) | 0x15)
                trace.bundle(user, assemble("add x7, x5, x0"), (3 << 56) | 0x16)
                trace.bundle(0, assemble("sw x5, 16(x11)"), (2 << 56) | 0x17)
    trace.dump_registers()


def store_rows(trace, rng):
    """Stores close together to one macro row of a cached line, then loads."""
    trace.lmem(6)
    contexts = trace.block.num_contexts
    for case in range(24):
        line = 0xA0000 + 0x100 * case
        base = 8 * rng.randrange(4)
        for context in range(contexts):
            set_register(trace, context, 10, line)
        trace.bundle(0, assemble("lw x5, 0(x10)"))
        trace.sync()
        count = 2 + case % 3
        for index in range(count):
            name, size = rng.choice([("sw", 4), ("sh", 2), ("sb", 1)])
            offset = base + (rng.randrange(8) & ~(size - 1))
            trace.bundle(index % contexts if case % 2 else 0,
                         assemble(f"addi x{12 + index}, x0, {rng.randrange(-2048, 2048)}"))
        for index in range(count):
            name, size = rng.choice([("sw", 4), ("sh", 2), ("sb", 1)])
            offset = base + (rng.randrange(8) & ~(size - 1))
            trace.bundle(index % contexts if case % 2 else 0, assemble(f"{name} x{12 + index}, {offset}(x10)"))
        for offset in (base, base + 4):
            trace.bundle(case % contexts, assemble(f"lw x20, {offset}(x10)"), (3 << 56) | 0x20)
            trace.bundle((case + 1) % contexts, assemble(f"lbu x21, {offset + 1}(x10)"), (3 << 56) | 0x21)
        if case % 4 == 3:
            trace.idle(30)
            trace.bundle(0, assemble(f"lw x22, {base}(x10)"), (3 << 56) | 0x22)
            trace.bundle(0, assemble(f"lw x23, {base + 4}(x10)"), (3 << 56) | 0x23)
    trace.dump_registers()


def victim_refills(trace, rng):
    """Loads and stores to the victim line, the refilling line and other lines while a refill runs."""
    contexts = trace.block.num_contexts
    for case in range(16):
        trace.lmem(30, 10)
        set_offset = 0x20 * (case * 5 % 128)
        lines = [0xB0000 + 0x1000 * tag + set_offset for tag in range(3)]
        other = 0xB8000 + set_offset + 0x20
        for context in range(contexts):
            for index, address in enumerate(lines + [other]):
                set_register(trace, context, 10 + index, address)
        trace.bundle(0, assemble("lw x5, 0(x10)"))
        trace.bundle(0, assemble("lw x5, 4(x11)"))
        trace.bundle(0, assemble("lw x5, 8(x10)" if case % 2 else "lw x5, 8(x11)"))
        trace.sync()
        trace.bundle(0, assemble("lw x6, 12(x12)"), (3 << 56) | 0x30)
        steps = [
            "lw x7, 0(x10)", "sw x6, 16(x10)", "lw x8, 4(x11)", "sw x8, 20(x11)", "sw x7, 24(x12)",
            "lw x9, 24(x12)", "lw x14, 0(x13)", "sw x14, 8(x13)", "lhu x15, 16(x10)", "lb x16, 20(x11)",
        ]
        rng.shuffle(steps)
        for index, step in enumerate(steps[:6 + case % 5]):
            trace.bundle(index % contexts if case % 3 == 0 else 0, assemble(step),
                         (3 << 56) | (1 << 60) | 0x31 if index % 2 else 0)
        trace.idle(5)
        for offset in (0, 16, 20, 24):
            for base in (10, 11, 12):
                trace.bundle(0, assemble(f"lw x17, {offset}(x{base})"), (3 << 56) | 0x32)
    trace.dump_registers()


def forwarding(trace, rng):
    """Loads served from slow stores in the store buffer, wholly or in part."""
    trace.lmem(60)
    contexts = trace.block.num_contexts
    for case in range(40):
        context = case % contexts
        line = 0xC8000 + 0x20 * rng.randrange(64)
        set_register(trace, context, 10, line)
        if case % 3 == 0:
            trace.bundle(context, assemble("lw x5, 0(x10)"))
            trace.sync()
        set_register(trace, context, 11, rng.getrandbits(32))
        set_register(trace, context, 12, rng.getrandbits(32))
        offset = 4 * rng.randrange(8)
        trace.bundle(context, assemble(f"sw x11, {offset}(x10)"))
        trace.bundle(context, assemble(f"lw x13, {offset}(x10)"), (3 << 56) | 0x40)
        trace.bundle(context, assemble(f"lhu x14, {offset + 2}(x10)"), (3 << 56) | 0x41)
        trace.bundle(context, assemble(f"lb x15, {offset + rng.randrange(4)}(x10)"), (3 << 56) | 0x42)
        byte = offset + rng.randrange(4)
        trace.bundle(context, assemble(f"sb x12, {byte}(x10)"))
        trace.bundle(context, assemble(f"lbu x16, {byte}(x10)"), (3 << 56) | 0x43)
        trace.bundle(context, assemble(f"lw x17, {offset}(x10)"), (3 << 56) | 0x44)
        trace.bundle(context, assemble(f"sh x12, {offset & ~3 ^ 4}(x10)"))
        trace.bundle(context, assemble(f"lh x18, {offset & ~3 ^ 4}(x10)"), (3 << 56) | 0x45)
        trace.bundle(context, assemble(f"lw x19, {offset ^ 8}(x10)"), (3 << 56) | 0x46)
    trace.dump_registers()


def stale_lines(trace, rng):
    """Lines invalidated by FENCE.I, then written past the cache, must not hit, even when a neighbouring set
    is valid again."""
    trace.lmem(8)
    contexts = trace.block.num_contexts
    for case in range(14):
        context = case % contexts
        first = rng.randrange(128)
        sets = (first, first ^ (1 << (case % 7)))
        lines = [0xD0000 + 0x1000 * tag + 0x20 * index for index in sets for tag in range(2)]
        for number, line in enumerate(lines):
            set_register(trace, context, 10 + number, line)
        for number in range(4):
            trace.bundle(context, assemble(f"lw x5, {4 * number}(x{10 + number})"))
        trace.sync()
        trace.bundle(context, assemble("fence.i"))
        for number in (2, 3):
            trace.bundle(context, assemble(f"lw x5, {4 * number}(x{10 + number})"))
        set_register(trace, context, 20, rng.getrandbits(32))
        for number in (0, 1):
            trace.bundle(context, assemble(f"sw x20, {4 * number}(x{10 + number})"))
        trace.sync()
        for number in range(4):
            trace.bundle(context, assemble(f"lw x{21 + number}, {4 * number}(x{10 + number})"),
                         (3 << 56) | 0x50 + number)
    trace.dump_registers()


def beat_collisions(trace, rng):
    """Store hits to both ways of one set, in both halves of the line, while the beats of a refill to another
    set arrive, at each distance from the miss."""
    contexts = trace.block.num_contexts
    for case in range(16):
        context = case % contexts
        trace.lmem(4, 2 * (case // 8))
        stored = 0xE8000 + 0x20 * (2 * case + 1)
        refilled = 0xE8000 + 0x20 * (2 * case + 40)
        for number, line in enumerate((stored, stored + 0x1000, refilled, refilled + 0x1000, refilled + 0x2000)):
            set_register(trace, context, 10 + number, line)
        for number in range(4):
            set_register(trace, context, 15 + number, rng.getrandbits(32))
        for number in range(4):
            trace.bundle(context, assemble(f"lw x5, {4 * number}(x{10 + number})"))
        trace.sync()
        trace.bundle(context, assemble("lw x5, 8(x14)"))
        for filler in range(case % 8):
            trace.bundle(context, assemble(f"addi x6, x0, {filler}"))
        for index, (base, offset) in enumerate(((10, 0), (11, 0), (10, 16), (11, 16), (10, 4), (11, 4),
                                                (10, 20), (11, 20))):
            trace.bundle(context, assemble(f"sw x{15 + index % 4}, {offset}(x{base})"))
        trace.idle(20)
        for base in (10, 11, 14):
            for offset in (0, 4, 8, 16, 20, 28):
                trace.bundle(context, assemble(f"lw x7, {offset}(x{base})"), (3 << 56) | 0x60 + case)


def credit_reuse(trace):
    """Credits that come back at a fixed delay are used in the next cycle, and CREDITS counts the
    instruction that is leaving."""
    trace.lmem(4)
    for credit_init, delay, count, credits in ((1, 1, 12, None), (8, 7, 40, None), (8, 3, 80, 5)):
        trace.ahb_write(REG_CREDIT_INIT, credit_init)
        trace.credit_return(delay)
        trace.paced_run(count)
        for index in range(count):
            trace.bundle(index % trace.block.num_contexts, assemble(f"addi x5, x0, {index}"),
                         (3 << 56) | (credit_init << 12) | index)
        if credits is not None:
            # three credits are out, so the count stays at 5 while one instruction leaves every cycle
            trace.wait(25)
            trace.ahb_expect(REG_CREDITS, credits, 0xFFFFFFFF)
        trace.sync()
    trace.ahb_read(REG_CREDITS)
    trace.credit_delay(0)


def queue_head_race(trace):
    """Vector loads that reach an empty vector queue while the one ahead of them leaves on a returned credit,
    with QUEUE_HEAD_TAG and QUEUE_HEAD_PC read all the while. Two loads come back to back, then one every
    spacing cycles, so each one waits about a credit round trip behind the one before."""
    trace.lmem(4)
    contexts = trace.block.num_contexts
    for context in range(contexts):
        set_register(trace, context, 9, 0xF0000 + 0x400 * context)
    trace.ahb_write(REG_CREDIT_INIT, 1)
    number = 0
    for delay, spacing in ((2, 3), (2, 4), (1, 2), (1, 3)):
        for lead in (spacing - 2, spacing - 1, spacing):
            if lead < 1:
                continue
            trace.credit_return(delay)
            gaps = [1, lead] + [spacing] * 48
            for gap in gaps:
                context = number % contexts
                trace.bundle(context, assemble(f"sw x{number % 8 + 1}, {4 * (number % 64)}(x9)"),
                             (1 << 55) | (1 << 56) | (number & 0xFFFF))
                for filler in range(gap - 1):
                    trace.bundle((context + filler + 1) % contexts, assemble(f"addi x20, x0, {filler}"))
                number += 1
            for index in range(sum(gaps) // 18 + 1):
                trace.ahb_head_read((REG_QUEUE_HEAD_TAG, REG_QUEUE_HEAD_PC)[index % 2])
            trace.sync()
    trace.ahb_write(REG_CREDIT_INIT, 8)
    trace.credit_delay(0)


# files

def case_files(case_folder):
    if not case_folder.is_dir():
        raise CaseError(f"no case folder {case_folder}")
    cases = sorted(case_folder.glob("*.case"))
    if not cases:
        raise CaseError(f"no case files in {case_folder}")
    return cases


def build_all(case_folder):
    cases = case_files(case_folder)
    fault_cases = [path for path in cases if path.name.startswith("fault_")]
    other_cases = [path for path in cases if not path.name.startswith("fault_")]
    print(f"{len(fault_cases)} case files in the faults run, {len(other_cases)} in the directed run")
    return [workload(), random_mixed(1), random_mixed(2), storm(), release(), starve(), faults(fault_cases),
            core_reset(), ahb_reset(), directed(other_cases)]


def write_all(folder, case_folder):
    names = []
    for trace in build_all(case_folder):
        names += trace.write(folder, COMMAND)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare a fresh generation with the committed files")
    parser.add_argument("--dir", default=str(ROOT / "tb" / "vectors"), help="folder of the vector files")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder of the case files")
    options = parser.parse_args()
    folder = Path(options.dir)
    case_folder = Path(options.cases)

    # every trace is built before the folder is touched, so a failing case leaves the old files in place
    with tempfile.TemporaryDirectory() as scratch:
        try:
            names = write_all(Path(scratch), case_folder)
        except (CaseError, TraceError) as problem:
            print(f"error: {problem}", file=sys.stderr)
            print("no vector files written" if not options.check else "check failed", file=sys.stderr)
            return 1

        if not options.check:
            folder.mkdir(parents=True, exist_ok=True)
            for stale in folder.glob("*.hex"):
                stale.unlink()
            for name in names:
                shutil.copyfile(Path(scratch) / name, folder / name)
            print(f"wrote {len(names)} files to {folder}")
            return 0

        present = sorted(path.name for path in folder.glob("*.hex"))
        problems = [f"missing {name}" for name in sorted(set(names) - set(present))]
        problems += [f"not generated {name}" for name in sorted(set(present) - set(names))]
        problems += [f"differs {name}" for name in sorted(set(names) & set(present))
                     if not filecmp.cmp(Path(scratch) / name, folder / name, shallow=False)]
    for problem in problems:
        print(problem)
    print(f"{len(names)} vector files, {len(problems)} differ")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
