"""Stimulus and expected traces of one testbench run, built by running the reference model."""

from scp_model import (Block, CONTROL_DEBUG, CONTROL_ENABLE, CONTROL_HALT, CONTROL_INVALIDATE, MASK32,
                       REG_BLOCK_FAULT, REG_CONTROL, REG_COUNTER, REG_CREDIT_INIT, REG_CREDITS, REG_ID,
                       REG_QUEUE_HEAD_PC, REG_QUEUE_HEAD_TAG, REG_STATUS, REG_WINDOW, REG_FAULT_CAUSE, signed)

# record kinds, as tb/scp_tb.sv reads them
HEADER, BUNDLE, IDLE, SYNC, AHB, LMEM, CREDIT, CORE_RESET, AHB_RESET, POKE, NOISE, GAPS, END, WAIT, RESET_RACE, \
    RATE = range(16)

# flags of an AHB record
AHB_WRITE, AHB_EXPECT_ERROR, AHB_STALL_COUNT, AHB_SUM_START, AHB_SUM_CHECK, AHB_CHAIN = 1, 2, 4, 8, 16, 32
AHB_EITHER, AHB_HEAD = 64, 128

# flags of a bundle record
BUNDLE_LATENCY, BUNDLE_WINDOW_START, BUNDLE_WINDOW_END = 1 << 23, 1 << 22, 1 << 21

CREDIT_RETURN, CREDIT_HOLD, CREDIT_RELEASE, CREDIT_RELEASE_IDLE = range(4)

STORE_DISTANCE = 1 << 14
NO_VECTOR = (1 << 21) - 1


class TraceError(ValueError):
    pass


class Trace:
    def __init__(self, name, num_contexts=None):
        self.name = name
        self.block = Block() if num_contexts is None else Block(num_contexts)
        self.records = []
        self.vectors = []
        self.stores = []
        self.releases = []
        self.handshakes = 0
        self.pending = []
        self.sent = 0
        self.released = 0
        self.credits = 8
        self.engine_held = 0
        self.hold = False
        self.unknown = set()
        self.stale = set()
        self.latency = 4
        self.gap = 0
        self.ready = 100
        self.epoch_start = (0, 0, 0)
        self.vector_seen = False
        self.control_unknown = False
        self.sum_valid = True
        self.program_counter = [0x10000 + 0x1000 * number for number in range(4)]
        self.run_left = 0

    # program steps

    def bundle(self, number, instr, vector=0, pc=None, flags=0):
        if pc is None:
            pc = self.program_counter[number]
            self.program_counter[number] = (pc + 4) & MASK32
        word = ((instr & MASK32) << 96) | ((vector & ((1 << 64) - 1)) << 32) | (pc & 0xFFFFFFFC) | number
        if flags and (self.pending or not self.intake_open(word)):
            raise TraceError(f"{self.name}: a marked bundle would wait in the intake")
        vector_index = len(self.vectors) if vector and number < self.block.num_contexts else NO_VECTOR
        if flags and vector_index == NO_VECTOR:
            raise TraceError(f"{self.name}: a marked bundle needs a vector instruction")
        if self.run_left:
            if self.pending or not self.intake_open(word) or vector_index == NO_VECTOR:
                raise TraceError(f"{self.name}: a bundle of a steady run would wait or has no vector instruction")
            self.run_left -= 1
        self.records.append((BUNDLE, flags | (vector_index if flags else 0), word))
        self.pending.append(word)
        self.run_pending()

    def idle(self, cycles):
        self.no_run("an idle gap")
        if cycles > 0:
            self.records.append((IDLE, cycles, 0))

    def sync(self):
        self.no_run("a sync")
        drain = 150 + 3 * (self.latency + self.gap)
        payload = self.handshakes | (self.sent << 32) | (len(self.stores) << 64) | (self.released << 96)
        self.records.append((SYNC, drain, payload))

    def lmem(self, latency, gap=0, ready=100):
        if latency < 1:
            raise TraceError(f"{self.name}: local-memory latency must be at least 1")
        self.latency, self.gap, self.ready = latency, gap, ready
        self.records.append((LMEM, 0, latency | (gap << 16) | (ready << 32)))

    def credit_delay(self, delay):
        self.records.append((CREDIT, 0, CREDIT_RETURN | (delay << 16)))

    def credit_return(self, cycles):
        """Every credit comes back exactly cycles after its instruction left."""
        if cycles < 1:
            raise TraceError(f"{self.name}: a credit returns at the earliest in the cycle after its send")
        self.sync()
        self.records.append((CREDIT, 0, CREDIT_RETURN | (1 << 8) | ((cycles - 1) << 16)))

    def credit_hold(self):
        self.sync()
        self.hold = True
        self.records.append((CREDIT, 0, CREDIT_HOLD))

    def credit_release(self, idle_cycles=0, count=0):
        """Return count kept credits (0 for all); with idle_cycles, once the intake has stalled that long."""
        count = count or self.engine_held
        if idle_cycles:
            if not self.pending:
                raise TraceError(f"{self.name}: credits wait for a stall that cannot happen")
            stores = self.block.store_count
            self.records.append((CREDIT, 0, CREDIT_RELEASE_IDLE | (idle_cycles << 16) | (count << 32)
                                 | (stores << 64)))
        else:
            self.records.append((CREDIT, 0, CREDIT_RELEASE | (count << 32)))
        self.credits += count
        self.engine_held -= count
        self.hold = self.engine_held > 0
        self.send()
        self.run_pending()

    def steady_run(self, count):
        """The next count bundles must be taken on consecutive cycles, and their vector instructions must
        leave on consecutive cycles."""
        self.no_run("a steady run")
        if count < 2 or self.pending:
            raise TraceError(f"{self.name}: a steady run takes at least two bundles and an empty intake")
        self.records.append((RATE, count, self.handshakes | (len(self.vectors) << 32)))
        self.run_left = count

    def paced_run(self, count):
        """Each of the next count vector instructions must leave in the first cycle in which it is five cycles
        past its handshake, the one before it has left and the credit count is above 0."""
        if count < 1:
            raise TraceError(f"{self.name}: a paced run takes at least one vector instruction")
        self.records.append((RATE, count, self.handshakes | (len(self.vectors) << 32) | (1 << 64)))

    def no_run(self, what):
        if self.run_left:
            raise TraceError(f"{self.name}: {what} inside a steady run, {self.run_left} bundles before its end")

    def noise(self, on):
        self.records.append((NOISE, int(on), 0))

    def gaps(self, percent):
        self.records.append((GAPS, percent, 0))

    def wait(self, cycles):
        """Hold the sequence for some core cycles while the bundles already given run."""
        self.no_run("a wait")
        self.records.append((WAIT, cycles, 0))

    def ahb_expect(self, address, value, mask):
        """Read without a sync, for a state that the model does not keep, such as loads waiting for tokens."""
        self.records.append((AHB, 0, address | (2 << 12) | ((value & MASK32) << 64) | ((mask & MASK32) << 96)))

    def ahb_head_read(self, address):
        """Read QUEUE_HEAD_PC or QUEUE_HEAD_TAG without a sync. The bench accepts the fields of any vector
        instruction that was the head in a cycle of the transfer, or 0 if there was a cycle without one."""
        if address not in (REG_QUEUE_HEAD_PC, REG_QUEUE_HEAD_TAG):
            raise TraceError(f"{self.name}: a racing head read is only for the queue-head registers")
        self.records.append((AHB, 0, address | (2 << 12) | (AHB_HEAD << 16)))

    def ahb_read_either(self, address, before, after):
        """Read without a sync and accept either of two values, for a write that may not have been performed."""
        self.records.append((AHB, 0, address | (2 << 12) | (AHB_EITHER << 16) | ((before & MASK32) << 32)
                             | ((after & MASK32) << 64) | (MASK32 << 96)))

    def poke(self, word_address, value):
        self.sync()
        self.records.append((POKE, 0, word_address | ((value & MASK32) << 32)))
        self.block.memory[word_address] = value & MASK32
        self.stale.add(word_address)

    def ahb_read(self, address, size=2, sync=True, flags=0):
        if sync:
            self.sync()
        error = self.block.register_error(address, size)
        value, mask = (0, 0) if error else self.expected_register(address)
        if address == REG_COUNTER + 8 * 7 and not error:
            flags |= AHB_STALL_COUNT
            mask = 0 if self.pending else MASK32
        if address in (REG_COUNTER + 8 * 3, REG_COUNTER + 8 * 4) and not error:
            # hits and misses depend on timing, their sum does not
            mask = MASK32 if flags & AHB_SUM_CHECK else 0
            value = self.block.counters[2] & MASK32 if flags & AHB_SUM_CHECK else 0
        if address == REG_CONTROL and self.control_unknown:
            mask &= ~CONTROL_DEBUG
        flags |= AHB_EXPECT_ERROR if error else 0
        self.records.append((AHB, 0, address | (size << 12) | (flags << 16) | (value << 64) | (mask << 96)))

    def ahb_write(self, address, data, size=2, sync=True, flags=0):
        if sync:
            self.sync()
        error = self.block.register_error(address, size)
        flags |= AHB_WRITE | (AHB_EXPECT_ERROR if error else 0)
        self.records.append((AHB, 0, address | (size << 12) | (flags << 16) | ((data & MASK32) << 32)))
        if error:
            return
        if address == REG_CREDIT_INIT:
            # the bench accounts for sends inside the transfer only when none could use the old count
            if self.sent < len(self.vectors) and self.credits > 0:
                raise TraceError(f"{self.name}: CREDIT_INIT written while instructions can use the old count")
            # credits in flight stay counted, so the count moves by the change of CREDIT_INIT
            self.credits = signed(self.credits + (data & 0xFF) - self.block.credit_init, 9)
        if address in (REG_COUNTER + 16, REG_COUNTER + 20, REG_COUNTER + 24, REG_COUNTER + 28,
                       REG_COUNTER + 32, REG_COUNTER + 36):
            self.sum_valid = False
        if address == REG_CONTROL:
            self.control_unknown = False
            if data & CONTROL_INVALIDATE:
                self.stale.clear()
        self.block.write_register(address, data)
        self.send()
        self.run_pending()

    def read_counters(self, sync=True):
        if sync:
            self.sync()
        for number in range(8):
            address = REG_COUNTER + 8 * number
            flags = 0
            if number == 3 and self.sum_valid:
                flags = AHB_SUM_START
            if number == 4 and self.sum_valid:
                flags = AHB_SUM_CHECK
            self.ahb_read(address, sync=False, flags=flags)
            self.ahb_read(address + 4, sync=False)

    def clear_counters(self):
        self.sync()
        for number in range(8):
            self.ahb_write(REG_COUNTER + 8 * number, 0, sync=False)
        self.sum_valid = True

    def read_state(self):
        """Read every register whose value the model knows after a sync."""
        self.sync()
        for address in (REG_ID, REG_CONTROL, REG_STATUS, REG_CREDIT_INIT, REG_CREDITS, REG_QUEUE_HEAD_PC,
                        REG_QUEUE_HEAD_TAG, REG_BLOCK_FAULT, REG_BLOCK_FAULT + 4):
            self.ahb_read(address, sync=False)
        for number in range(self.block.num_contexts):
            self.ahb_read(REG_FAULT_CAUSE + 8 * number, sync=False)
            self.ahb_read(REG_FAULT_CAUSE + 8 * number + 4, sync=False)
        self.read_counters(sync=False)

    def dump_registers(self, written_only=True):
        """Halt, read the register files through the window, and resume."""
        self.ahb_write(REG_CONTROL, self.block.control | CONTROL_HALT)
        self.ahb_read(REG_STATUS)
        for number, context in enumerate(self.block.contexts):
            for index in range(32):
                if index and (context.regs[index] or not written_only):
                    self.ahb_read(REG_WINDOW + 4 * (32 * number + index), sync=False)
        self.ahb_write(REG_CONTROL, (self.block.control & ~CONTROL_HALT) | 8, sync=False)

    def core_reset(self, remaining=0, low=12, clean=True, ahb_during=False, spurious=False, lead=0):
        self.no_run("a core reset")
        if clean:
            self.sync()
        flags = int(clean) | (int(ahb_during) << 1) | (int(spurious) << 2) | (lead << 8)
        vector_base, store_base, release_base = len(self.vectors), len(self.stores), len(self.releases)
        payload = remaining | (low << 16) | (release_base << 32) | (store_base << 64) | (vector_base << 96)
        self.records.append((CORE_RESET, flags, payload))
        if clean:
            self.block.memory.clear()
            self.unknown.clear()
            self.stale.clear()
        else:
            for word_address, _, _ in self.stores[self.epoch_start[1]:]:
                self.unknown.add(word_address)
        self.block.reset_core()
        self.handshakes = 0
        self.pending = []
        self.sent = vector_base
        self.released = release_base
        self.credits = 8
        self.engine_held = 0
        self.hold = False
        self.epoch_start = (vector_base, store_base, release_base)
        self.vector_seen = False
        self.control_unknown = ahb_during
        self.sum_valid = True

    def reset_race(self, address, data, steps):
        """A register write meets a core reset of three cycles, at steps phases from its address phase on."""
        self.sync()
        if self.sent < len(self.vectors) or self.engine_held:
            raise TraceError(f"{self.name}: a reset race needs every vector instruction sent and credited")
        fresh = Block(self.block.num_contexts)
        reset_value, _ = fresh.read_register(address, 0)
        fresh.write_register(address, data)
        written_value, _ = fresh.read_register(address, 0)
        payload = address | ((data & MASK32) << 32) | (reset_value << 64) | (written_value << 96)
        self.records.append((RESET_RACE, steps, payload))
        self.block.reset_core()
        self.handshakes = 0
        self.credits = 8
        self.hold = False
        self.epoch_start = (len(self.vectors), len(self.stores), len(self.releases))
        self.vector_seen = False
        self.control_unknown = False
        self.sum_valid = True

    def ahb_reset(self, cut_address, cut_data=None, offset=0, low=1, phase=300, must_cut=False):
        """hresetn falls phase picoseconds after the hclk edge that begins data-phase cycle offset of the
        transfer. With must_cut, the run fails if the transfer has completed by then."""
        if not 0 < phase < 2500:
            raise TraceError(f"{self.name}: the fall must lie inside an hclk cycle")
        write = cut_data is not None
        payload = offset | (low << 8) | (int(write) << 16) | (int(must_cut) << 17) | (phase << 20) | (cut_address << 32) \
            | (((cut_data or 0) & MASK32) << 64)
        self.records.append((AHB_RESET, 0, payload))
        if write:
            if cut_address == REG_CREDIT_INIT:
                # a lower count than the bench keeps can only hold instructions back
                if cut_data & 0xFF > self.block.credit_init:
                    raise TraceError(f"{self.name}: a cut CREDIT_INIT write may only lower it")
            elif cut_address != REG_CONTROL:
                raise TraceError(f"{self.name}: only a CONTROL or CREDIT_INIT write may be cut by an AHB reset")
            else:
                self.control_unknown = self.control_unknown or (cut_data & 7) != (self.block.control & 7)

    def ahb_reset_write(self, address, data, offset, low, phase):
        """A write cut by an AHB reset, read back at once as before or as written, then set to its old value."""
        before, _ = self.block.read_register(address, 0)
        fresh = Block(self.block.num_contexts)
        fresh.write_register(REG_CONTROL, self.block.control)
        fresh.write_register(REG_CREDIT_INIT, self.block.credit_init)
        fresh.write_register(address, data)
        after, _ = fresh.read_register(address, 0)
        self.ahb_reset(address, data, offset, low, phase, must_cut=True)
        self.ahb_read_either(address, before, after)
        self.ahb_write(address, before, sync=False)

    def finish(self):
        self.sync()
        self.records.append((END, 0, 0))

    # model bookkeeping

    def intake_open(self, word):
        control = self.block.control
        if not control & CONTROL_ENABLE or control & CONTROL_HALT:
            return False
        if (word >> 96) & 0x7F == 0b0100011 and word & 3 < self.block.num_contexts:
            oldest = self.oldest_held_tag()
            if oldest is not None and self.block.store_count - oldest >= STORE_DISTANCE:
                return False
        return True

    def oldest_held_tag(self):
        # a sent vector load waits only for stores already taken, so its token always comes. only a
        # vector instruction kept back by credits, load or not, can hold the store bound for good
        if self.sent < len(self.vectors):
            return self.vectors[self.sent][7]
        return None

    def run_pending(self):
        while self.pending and self.intake_open(self.pending[0]):
            self.execute(self.pending.pop(0))

    def execute(self, word):
        block = self.block
        instr = (word >> 96) & MASK32
        number = word & 3
        if number < block.num_contexts and instr & 0x7F == 0b0000011:
            context = block.contexts[number]
            base = context.regs[(instr >> 15) & 31]
            offset = instr >> 20
            offset = offset - 4096 if offset & 2048 else offset
            address = (base + offset) & MASK32
            size = 1 << ((instr >> 12) & 3)
            words = {address >> 2, (address + size - 1) >> 2}
            if not address >> 21 and words & (self.unknown | self.stale):
                raise TraceError(f"{self.name}: load from {address:#x}, whose content is not known here")
        bundle_index = self.handshakes
        self.handshakes += 1
        effect = block.execute_bundle(word)
        if effect.invalidate:
            self.stale.clear()
        if effect.store is not None:
            self.stores.append(effect.store)
        if effect.vector is not None:
            vector, context, operand_a, operand_b = effect.vector
            load = (vector >> 55) & 1
            self.vectors.append((vector, context, operand_a, operand_b, bundle_index, load,
                                 effect.pc, block.store_count))
            if load:
                self.releases.append((block.store_count, len(self.vectors) - 1, bundle_index))
            self.send()
        if effect.fault and block.control & CONTROL_DEBUG:
            block.control |= CONTROL_HALT

    def send(self):
        while self.sent < len(self.vectors) and self.credits > 0:
            self.credits -= 1
            if self.hold:
                self.engine_held += 1
            else:
                self.credits += 1
            self.block.counters[1] += 1
            self.vector_seen = True
            if self.vectors[self.sent][5]:
                self.released += 1
                self.block.counters[6] += 1
            self.sent += 1

    def status(self):
        block = self.block
        empty = self.sent == len(self.vectors) and self.released == len(self.releases)
        return int(block.halted) | 2 | (int(empty) << 2) | (int(block.fault_any()) << 3)

    def expected_register(self, address):
        if address == REG_STATUS:
            return self.status(), MASK32
        if address == REG_CREDITS:
            return self.credits & MASK32, MASK32
        if address in (REG_QUEUE_HEAD_PC, REG_QUEUE_HEAD_TAG):
            if self.sent < len(self.vectors):
                vector, context, _, _, _, load, pc, tag = self.vectors[self.sent]
                if address == REG_QUEUE_HEAD_PC:
                    return pc | context, MASK32
                return (1 << 31) | (load << 16) | (tag & 0xFFFF), (MASK32 if load else 0xFFFF0000)
            return 0, (MASK32 if not self.vector_seen else 1 << 31)
        return self.block.read_register(address, 0)

    # files

    def write(self, folder, command):
        if len(self.stores) >= 1 << 16:
            raise TraceError(f"{self.name}: {len(self.stores)} stores do not fit the 16-bit tags of the vector file")
        header = len(self.records) + 1 | (len(self.vectors) << 32) | (len(self.stores) << 64) \
            | (len(self.releases) << 96)
        records = [(HEADER, 0x53430100 + self.block.num_contexts & 0xFFFFFF, header)] + self.records
        first = f"// generated by {command}; do not edit\n"
        files = {
            f"{self.name}.stim.hex": [f"{kind:02x}{aux:06x}{payload:032x}" for kind, aux, payload in records],
            f"{self.name}.vec.hex": [
                f"{vector:016x}{a:08x}{b:08x}{bundle:08x}{(tag << 16) | (load << 8) | context:08x}"
                for vector, context, a, b, bundle, load, _, tag in self.vectors],
            f"{self.name}.store.hex": [f"{strobe:x}{word:07x}{data:08x}" for word, data, strobe in self.stores],
            f"{self.name}.release.hex": [f"{bundle:08x}{vector:08x}{tag:08x}" for tag, vector, bundle in self.releases],
        }
        for file_name, lines in files.items():
            (folder / file_name).write_text(first + "".join(line + "\n" for line in lines))
        return list(files)
