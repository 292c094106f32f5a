"""Reader of tests/cases/*.case.

A line is a context number and one instruction in assembler syntax, optionally
followed by "| vec 0x..." with the 64-bit vector instruction. Text after # is a
comment. Directives start with @:

  @lmem_latency N      cycles from an accepted request to its first beat or acknowledge
  @lmem_gap N          up to N idle cycles between the two refill beats
  @lmem_ready P        local memory takes a request in P percent of cycles
  @idle N              N cycles without a bundle
  @gaps P              the driver leaves a cycle empty with P percent probability
  @credit_delay N      the vector engine returns each credit up to N cycles late
  @credits_hold        wait until every credit is back, then keep the returned ones
  @credits_release [N] return N of the kept credits, or all of them
  @pc C ADDR           next PC of context C
  @latency             the next bundle's vector instruction must leave five cycles after its handshake
  @rate N              the next N bundles must be taken on consecutive cycles, and their vector
                       instructions must leave on consecutive cycles
  @core_reset [N]      a core reset of 8 cycles in mid-traffic, once at most N bundles wait to be taken
  @sync                wait until every earlier bundle has finished
  @wait N              hold the sequence for N core cycles, without a sync
  @ahb_expect ADDR VALUE MASK  read now, without a sync, and compare the MASK bits with VALUE
  @ahb_read ADDR [SIZE]        read after a sync; the model gives the value
  @ahb_write ADDR DATA [SIZE]  write after a sync
  @poke ADDR DATA      another agent writes a word of local memory, after a sync
  @state               read every register that the model knows
  @counters            read every counter, LO then HI
  @registers           halt, read the written registers of every context, resume
"""

from pathlib import Path

from assembler import AssemblyError, assemble, number
from stimulus import BUNDLE_LATENCY


class CaseError(ValueError):
    pass


def run_case(trace, path):
    """Add the steps of one case file to trace."""
    path = Path(path)
    mark = 0
    for line_number, raw in enumerate(path.read_text().splitlines(), 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        where = f"{path.name}:{line_number}"
        try:
            if text.startswith("@"):
                mark = directive(trace, text, mark)
                continue
            instruction, _, vector_text = text.partition("|")
            context_text, _, instruction = instruction.strip().partition(" ")
            context = number(context_text)
            if not 0 <= context <= 3:
                raise CaseError(f"context {context} out of range")
            vector = 0
            if vector_text.strip():
                keyword, _, value = vector_text.strip().partition(" ")
                if keyword != "vec":
                    raise CaseError(f"expected 'vec 0x...', got {vector_text.strip()!r}")
                vector = number(value)
                if not 0 <= vector < 1 << 64:
                    raise CaseError(f"vector instruction {vector:#x} is wider than 64 bits")
            trace.bundle(context, assemble(instruction), vector, flags=mark)
            mark = 0
        except (AssemblyError, CaseError, ValueError) as problem:
            raise CaseError(f"{where}: {problem}") from None
        except (IndexError, KeyError, TypeError) as problem:
            raise CaseError(f"{where}: {type(problem).__name__} {problem}") from None


def directive(trace, text, mark):
    name, *words = text.split()
    values = [number(word) for word in words]

    def need(low, high=None):
        if not low <= len(values) <= (low if high is None else high):
            raise CaseError(f"{name} takes {low if high is None else f'{low} to {high}'} values")

    if name == "@lmem_latency":
        need(1)
        trace.lmem(values[0], trace.gap, trace.ready)
    elif name == "@lmem_gap":
        need(1)
        trace.lmem(trace.latency, values[0], trace.ready)
    elif name == "@lmem_ready":
        need(1)
        trace.lmem(trace.latency, trace.gap, values[0])
    elif name == "@idle":
        need(1)
        trace.idle(values[0])
    elif name == "@gaps":
        need(1)
        trace.gaps(values[0])
    elif name == "@credit_delay":
        need(1)
        trace.credit_delay(values[0])
    elif name == "@credits_hold":
        need(0)
        trace.credit_hold()
    elif name == "@credits_release":
        need(0, 1)
        if values and not 0 < values[0] <= trace.engine_held:
            raise CaseError(f"{values[0]} credits to return, {trace.engine_held} kept")
        trace.credit_release(count=values[0] if values else 0)
    elif name == "@pc":
        need(2)
        trace.program_counter[values[0]] = values[1] & 0xFFFFFFFC
    elif name == "@latency":
        need(0)
        return BUNDLE_LATENCY
    elif name == "@rate":
        need(1)
        trace.steady_run(values[0])
    elif name == "@core_reset":
        need(0, 1)
        trace.core_reset(remaining=values[0] if values else 0, low=8, clean=False)
    elif name == "@sync":
        need(0)
        trace.sync()
    elif name == "@wait":
        need(1)
        trace.wait(values[0])
    elif name == "@ahb_expect":
        need(3)
        trace.ahb_expect(*values)
    elif name == "@ahb_read":
        need(1, 2)
        trace.ahb_read(values[0], *values[1:])
    elif name == "@ahb_write":
        need(2, 3)
        trace.ahb_write(values[0], values[1], *values[2:])
    elif name == "@poke":
        need(2)
        if values[0] & 3:
            raise CaseError("@poke takes a word-aligned byte address")
        trace.poke(values[0] >> 2, values[1])
    elif name == "@state":
        need(0)
        trace.read_state()
    elif name == "@counters":
        need(0)
        trace.read_counters()
    elif name == "@registers":
        need(0)
        trace.dump_registers()
    else:
        raise CaseError(f"unknown directive {name}")
    return mark
