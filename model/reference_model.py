# ============================================================================
# reference_model.py : cell-level reference model of the reorder buffer
# ============================================================================
"""Cell-level reference model of the dequeue reorder buffer.

The model is untimed below the cell. Cycle timing, the clock crossings,
the staging registers, the pull scheduler, the landing buffers, the header
write queues and the egress skid buffer are left out. A delivered cell
reaches the window at once, and each call of ReorderBuffer.tick() is one
core cycle of the release loop. The elastic buffer is kept as a beat FIFO
whose read side the caller drains, so that its drop rule can be exercised.
"""

from collections import deque

import hsiao
from cell_format import (CONTEXTS, CSEQ_MODULO, EPOCH_MODULO, SSEQ_MODULO,
                         STACKS, WINDOW_DEPTH, Beat, Descriptor, bank_of,
                         egress_word, header_macro_of, header_row_of, row_of,
                         window_offset, cell_crc)

COUNTER_MAX = 0xFFFF
ELASTIC_ENTRIES = 64
REALIGN_AFTER = 4

# Context states
IDLE = "idle"
OPEN = "open"
DRAINING = "draining"

# Interrupt status bits
INT_OVERFLOW_DROP = 0
INT_DED_ERROR = 1
INT_CRC_ERROR = 2
INT_LOSS = 3
INT_WINDOW_DROP = 4
INT_OPEN_ERROR = 5
INT_REALIGN = 6
INT_STALE_DROP = 7

STACK_COUNTERS = ["sec_corrected", "ded_error", "crc_error", "stale_drop",
                  "seq_gap", "overflow_drop", "high_water", "realign"]


class Counters:
    """16-bit saturating counters, cleared by a write."""

    def __init__(self, names):
        self.values = {name: 0 for name in names}

    def increment(self, name):
        self.values[name] = min(self.values[name] + 1, COUNTER_MAX)

    def maximum(self, name, value):
        self.values[name] = max(self.values[name], min(value, COUNTER_MAX))

    def clear(self, name):
        self.values[name] = 0

    def __getitem__(self, name):
        return self.values[name]


# ----------------------------------------------------------------------------
# Elastic buffer
# ----------------------------------------------------------------------------
class ElasticBuffer:
    """64-beat FIFO with beat index labels and whole-cell drop."""

    def __init__(self):
        self.entries = deque()
        self.beat_counter = 0
        self.dropping = 0
        self.slip_pending = False

    def write(self, beat):
        """Store one beat, return True when a cell was dropped at this beat."""
        index = self.beat_counter
        if self.slip_pending:
            self.slip_pending = False
        else:
            self.beat_counter = (self.beat_counter + 1) % 4

        if self.dropping:
            self.dropping -= 1
            return False
        if index == 0 and ELASTIC_ENTRIES - len(self.entries) < 4:
            self.dropping = 3
            return True
        self.entries.append((index, beat))
        return False

    def read(self):
        return self.entries.popleft() if self.entries else None

    def fill_level(self):
        return len(self.entries)


# ----------------------------------------------------------------------------
# Stack channel partition
# ----------------------------------------------------------------------------
class StackChannel:
    """One partition: elastic buffer, SEC-DED, CRC, sequence check, gap timers."""

    def __init__(self, stack, clock, events):
        self.stack = stack
        self.clock = clock
        self.events = events
        self.elastic = ElasticBuffer()
        self.counters = Counters(STACK_COUNTERS)
        self.assembly = []
        self.crc_fail_run = 0
        self.gap_timeout = 4096
        self.epoch = [0] * CONTEXTS
        self.expected_sseq = [0] * CONTEXTS
        self.timer_restart = [0] * CONTEXTS

    # Return port and write side
    def push_beat(self, beat):
        if self.elastic.write(beat):
            self.counters.increment("overflow_drop")
            self.events.add(INT_OVERFLOW_DROP)
        self.counters.maximum("high_water", self.elastic.fill_level())

    # Core side
    def drain(self, beats=None):
        """Read up to `beats` beats (all when None), return accepted cells."""
        accepted = []
        while beats is None or beats > 0:
            entry = self.elastic.read()
            if entry is None:
                break
            if beats is not None:
                beats -= 1
            cell = self._assemble(*entry)
            if cell is not None:
                accepted.append(cell)
        return accepted

    def _assemble(self, index, beat):
        data, statuses = hsiao.decode_beat(beat.data, beat.check)
        if index != len(self.assembly):
            self.assembly = []
            if index != 0:
                return None
        if any(status in (hsiao.CHECK_CORRECTED, hsiao.DATA_CORRECTED) for status in statuses):
            self.counters.increment("sec_corrected")
        self.assembly.append((data, beat.header, hsiao.DOUBLE in statuses))
        if len(self.assembly) < 4:
            return None

        beats, self.assembly = self.assembly, []
        data = sum(part << (128 * number) for number, (part, _, _) in enumerate(beats))
        descriptor_word = beats[0][1] | beats[1][1] << 16
        crc = beats[2][1] | beats[3][1] << 16
        if any(double for _, _, double in beats):
            self.counters.increment("ded_error")
            self.events.add(INT_DED_ERROR)
            return None
        if crc != cell_crc(descriptor_word, data):
            self.counters.increment("crc_error")
            self.events.add(INT_CRC_ERROR)
            self._count_crc_failure()
            return None
        self.crc_fail_run = 0
        return self._sequence_check(descriptor_word, data)

    def _count_crc_failure(self):
        # Four failures in a row mean the beat framing is off by one or more
        # beats, so the write side is asked to hold its beat counter once.
        self.crc_fail_run += 1
        if self.crc_fail_run >= REALIGN_AFTER:
            self.crc_fail_run = 0
            self.elastic.slip_pending = True
            self.counters.increment("realign")
            self.events.add(INT_REALIGN)

    def _sequence_check(self, descriptor_word, data):
        descriptor = Descriptor.unpack(descriptor_word)
        context = descriptor.context
        distance = (descriptor.sseq - self.expected_sseq[context]) % SSEQ_MODULO
        if descriptor.epoch != self.epoch[context] or distance >= SSEQ_MODULO // 2:
            self.counters.increment("stale_drop")
            self.events.add(INT_STALE_DROP)
            return None
        if distance != 0:
            self.counters.increment("seq_gap")
        self.expected_sseq[context] = (descriptor.sseq + 1) % SSEQ_MODULO
        self.restart_timer(context)
        return descriptor_word, data

    # Context events
    def context_opened(self, context):
        self.epoch[context] = (self.epoch[context] + 1) % EPOCH_MODULO
        self.expected_sseq[context] = 0
        self.restart_timer(context)

    def context_closed(self, context):
        self.restart_timer(context)

    def restart_timer(self, context):
        self.timer_restart[context] = self.clock.now

    def gap_expired(self, context):
        count = min(self.clock.now - self.timer_restart[context], COUNTER_MAX)
        return count >= self.gap_timeout


# ----------------------------------------------------------------------------
# Reorder window and release loop
# ----------------------------------------------------------------------------
class Clock:
    def __init__(self):
        self.now = 0


class ReorderBuffer:
    """Top level: context table, window, release loop and register file."""

    def __init__(self, banks=8):
        self.reset(banks)

    def reset(self, banks=None):
        if banks is not None:
            self.banks = banks
        self.clock = Clock()
        self.events = set()
        self.channels = [StackChannel(stack, self.clock, self.events) for stack in range(STACKS)]
        self.state = [IDLE] * CONTEXTS
        self.epoch = [0] * CONTEXTS
        self.head = [0] * CONTEXTS
        self.presence = [[False] * WINDOW_DEPTH for _ in range(CONTEXTS)]
        self.open_vector = 0
        rows = 2 * CONTEXTS * 8 // self.banks
        self.bank_memory = [[None] * rows for _ in range(self.banks)]
        self.header_memory = [[None] * (CONTEXTS * 8) for _ in range(2)]
        self.round_robin = CONTEXTS - 1
        self.counters = Counters(["loss", "window_drop", "open_error"])
        self.release_count = 0
        self.release_enable = True
        self.skip_enable = True
        self.interrupt_status = 0
        self.interrupt_mask = 0
        self.advances = []

    # Context table
    def context_command(self, open_vector):
        """Apply one ctx_open word sampled with ctx_valid."""
        rising = open_vector & ~self.open_vector
        falling = self.open_vector & ~open_vector
        self.open_vector = open_vector
        for context in range(CONTEXTS):
            if rising >> context & 1:
                if self.state[context] == IDLE:
                    self._open(context)
                else:
                    self.counters.increment("open_error")
                    self.events.add(INT_OPEN_ERROR)
            elif falling >> context & 1 and self.state[context] == OPEN:
                self.state[context] = DRAINING
                for channel in self.channels:
                    channel.context_closed(context)

    def _open(self, context):
        self.state[context] = OPEN
        self.head[context] = 0
        self.presence[context] = [False] * WINDOW_DEPTH
        self.epoch[context] = (self.epoch[context] + 1) % EPOCH_MODULO
        for channel in self.channels:
            channel.context_opened(context)

    # Stack ports
    def deliver_beat(self, stack, beat):
        self.channels[stack].push_beat(beat)

    def drain_channel(self, stack, beats=None):
        for descriptor_word, data in self.channels[stack].drain(beats):
            self._window_write(descriptor_word, data)

    def deliver_cell(self, stack, beats):
        for beat in beats:
            self.deliver_beat(stack, beat)
        self.drain_channel(stack)

    # Window write
    def _window_write(self, descriptor_word, data):
        descriptor = Descriptor.unpack(descriptor_word)
        context, cseq = descriptor.context, descriptor.cseq
        offset = window_offset(cseq, self.head[context])
        slot = cseq % WINDOW_DEPTH
        if (self.state[context] == IDLE
                or descriptor.epoch != self.epoch[context]
                or offset >= WINDOW_DEPTH):
            self.counters.increment("window_drop")
            self.events.add(INT_WINDOW_DROP)
            return
        # A second cell for a present slot only arises outside the protocol.
        # It is written over the first, and no drop is counted.
        self.bank_memory[bank_of(context, cseq, self.banks)][row_of(context, cseq, self.banks)] = data
        self.header_memory[header_macro_of(context, cseq)][header_row_of(context, cseq)] = descriptor_word
        self.presence[context][slot] = True

    # Release loop
    def _head_present(self, context):
        return self.presence[context][self.head[context] % WINDOW_DEPTH]

    def _later_present(self, context):
        head = self.head[context]
        return any(self.presence[context][(head + offset) % WINDOW_DEPTH]
                   for offset in range(1, WINDOW_DEPTH))

    def _all_expired(self, context):
        return all(channel.gap_expired(context) for channel in self.channels)

    def _can_skip(self, context):
        return (self.skip_enable
                and not self._head_present(context)
                and self._later_present(context)
                and self._all_expired(context))

    def tick(self, egress_ready=True):
        """One core cycle: idle transitions and one grant. Returns the egress word or None."""
        for context in range(CONTEXTS):
            if (self.state[context] == DRAINING
                    and not any(self.presence[context])
                    and self._all_expired(context)):
                self.state[context] = IDLE

        released = None
        if self.release_enable:
            for step in range(1, CONTEXTS + 1):
                context = (self.round_robin + step) % CONTEXTS
                if self.state[context] == IDLE:
                    continue
                if self._head_present(context) and egress_ready:
                    released = self._release(context)
                elif self._can_skip(context):
                    self.counters.increment("loss")
                    self.events.add(INT_LOSS)
                else:
                    continue
                self.presence[context][self.head[context] % WINDOW_DEPTH] = False
                self.head[context] = (self.head[context] + 1) % CSEQ_MODULO
                self.advances.append(context)
                self.round_robin = context
                break

        self._update_interrupts()
        self.clock.now += 1
        return released

    def _release(self, context):
        cseq = self.head[context]
        data = self.bank_memory[bank_of(context, cseq, self.banks)][row_of(context, cseq, self.banks)]
        descriptor_word = self.header_memory[header_macro_of(context, cseq)][header_row_of(context, cseq)]
        descriptor = Descriptor.unpack(descriptor_word)
        assert (descriptor.context, descriptor.cseq) == (context, cseq), "window returned another cell"
        self.release_count = (self.release_count + 1) % 2**32
        return egress_word(descriptor_word, data)

    def _update_interrupts(self):
        for bit in self.events:
            self.interrupt_status |= 1 << bit
        self.events.clear()

    def run(self, cycles, egress_ready=True):
        words = []
        for _ in range(cycles):
            word = self.tick(egress_ready)
            if word is not None:
                words.append(word)
        return words

    def idle_vector(self):
        return sum(1 << context for context in range(CONTEXTS) if self.state[context] == IDLE)

    def irq(self):
        self._update_interrupts()
        return bool(self.interrupt_status & self.interrupt_mask)

    # Register file
    def register_read(self, address):
        self._update_interrupts()
        if address == 0x000:
            return 0x524F4200 | self.banks
        if address == 0x004:
            return int(self.release_enable) | int(self.skip_enable) << 1
        if address == 0x008:
            return self.channels[0].gap_timeout
        if address == 0x010:
            return self.interrupt_status
        if address == 0x014:
            return self.interrupt_mask
        if address in TOP_COUNTERS:
            return self.counters[TOP_COUNTERS[address]]
        if address == 0x02C:
            return self.release_count
        if address == 0x030:
            return sum(1 << context for context in range(CONTEXTS) if self.state[context] != IDLE)
        if address == 0x034:
            return self.idle_vector()
        stack, name = _stack_register(address)
        return self.channels[stack].counters[name]

    def register_write(self, address, value):
        self._update_interrupts()
        if address == 0x004:
            self.release_enable = bool(value & 1)
            self.skip_enable = bool(value & 2)
        elif address == 0x008:
            for channel in self.channels:
                channel.gap_timeout = value & 0xFFFF
        elif address == 0x010:
            self.interrupt_status &= ~value & 0xFF
        elif address == 0x014:
            self.interrupt_mask = value & 0xFF
        elif address in TOP_COUNTERS:
            self.counters.clear(TOP_COUNTERS[address])
        elif address == 0x02C:
            self.release_count = 0
        elif address in (0x000, 0x030, 0x034):
            pass
        else:
            stack, name = _stack_register(address)
            self.channels[stack].counters.clear(name)


TOP_COUNTERS = {0x020: "loss", 0x024: "window_drop", 0x028: "open_error"}


def _stack_register(address):
    """Map a per-stack register address to (stack, counter), or raise KeyError."""
    stack, offset = divmod(address - 0x100, 0x20)
    if address < 0x100 or stack >= STACKS or offset % 4:
        raise KeyError(f"unmapped register address {address:#05x}")
    return stack, STACK_COUNTERS[offset // 4]
