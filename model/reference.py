import math
import pathlib
import random
import re
import zlib
from collections import deque

# CODES
IDLE = 0x07
START = 0xFB
TERMINATE = 0xFD
ERROR = 0xFE
HEADER = 0x5C
EPAM = 0x9C
PREAMBLE = (0x55,) * 6 + (0xD5,)
IDLE_QUANTUM = (0x0707070707070707, 0xFF, 0)

# CORE CLOCK
# The period and the times behind the cycle counts are read from the RTL package, so the
# model and the RTL share one period constant; the counts are derived as the RTL derives
# them, rounded up.
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "mcrs_pkg.sv"


def package_time(name):
    match = re.search(r"localparam\s+longint\s+%s\s*=\s*64'd([0-9_]+)\s*;" % name, PACKAGE.read_text())
    if not match:
        raise SystemExit("reference: %s not found in %s" % (name, PACKAGE))
    return int(match.group(1).replace("_", ""))


def cycles_of_time(time_fs):
    return -(-time_fs // CORE_PERIOD_FS)


CORE_PERIOD_FS = package_time("CORE_PERIOD_FS")

# SIZES
RX_PERIOD_FS = 2_560_000
DATA_DELAY_FS = 1_150_000
BLOCKS = 256
BLOCK_WORDS = 8
WORD_BYTES = 16
DESKEW_DEPTH = 256
DESCRIPTORS = 128
JOIN_WAIT = cycles_of_time(package_time("HOLD_TIME_FS"))
STOP_TIMEOUT = cycles_of_time(package_time("STALL_TIME_FS"))
MISSING_MARGIN = 16

# ENTRY KINDS
PAYLOAD = 0
EPAM_ENTRY = 1
LOSS_OPEN = 2
LOSS_CLOSE = 3

# REGISTERS
ID_VALUE = 0x4D435253
REG_ID = 0x000
REG_CONTROL = 0x001
REG_MAX_FRAME = 0x002
REG_MAX_ENVELOPE = 0x003
REG_EPAM_PERIOD = 0x004
REG_STATUS = 0x005
REG_FREE_BLOCKS = 0x006
REG_HIGH_WATER = 0x007
REG_DUPLICATE = 0x008
REG_REVISION = 0x00E
REG_COUNTERS = 0x010
COUNTER_NAMES = ("header_errors0", "header_errors1", "epam_errors0", "epam_errors1",
                 "uncorrectable0", "uncorrectable1", "delivered_good", "delivered_error",
                 "dropped_loss", "dropped_no_block", "dropped_queue_full", "dropped_empty_or_disable")
REG_CTX_TAG = 0x100
REG_CTX_CONTROL = 0x140
STATUS_OK = 0
STATUS_BUSY = 1
STATUS_NO_REGISTER = 2

# REVISION
BASE_LAYER_REVISION = 3
METAL_REVISION = 0
REVISION_VALUE = BASE_LAYER_REVISION << 8 | METAL_REVISION


def crc8(values):
    crc = 0
    for value in values:
        crc ^= value
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def crc32(values):
    return zlib.crc32(bytes(values)) & 0xFFFFFFFF


def pack(lanes):
    data = 0
    ctrl = 0
    for lane, (value, is_ctrl) in enumerate(lanes):
        data |= value << (8 * lane)
        ctrl |= int(is_ctrl) << lane
    return data, ctrl


def lane_bytes(data):
    return [(data >> (8 * lane)) & 0xFF for lane in range(8)]


def header_quantum(llid, position, length, crc_flip=0):
    fields = [llid & 0xFF, llid >> 8, position & 0xFF, (position >> 8) & 0xFF, length & 0xFF, length >> 8]
    lanes = [HEADER] + fields + [crc8(fields) ^ crc_flip]
    return sum(value << (8 * lane) for lane, value in enumerate(lanes)), 0x01, 0


def epam_quantum(sequence, crc_flip=0):
    fields = [sequence & 0xFF, sequence >> 8]
    lanes = [EPAM] + fields + [crc8(fields) ^ crc_flip, 0, 0, 0, 0]
    return sum(value << (8 * lane) for lane, value in enumerate(lanes)), 0x01, 0


def seq_after(a, b):
    """True when sequence a is later than b, modulo 2^16."""
    return a != b and ((a - b) & 0xFFFF) < 0x8000


# SENDER SIDE
class Frame:
    def __init__(self, ident, llid, data, errors=(), terminated=True):
        self.ident = ident
        self.llid = llid
        self.data = list(data)
        self.errors = set(errors)
        self.terminated = terminated
        self.start_quantum = None
        self.end_quantum = None
        self.start_lane = None

    def sent_good(self):
        return not self.errors


def frame_payload(ident, llid, length):
    generator = random.Random(ident * 7919 + llid)
    head = [ident & 0xFF, (ident >> 8) & 0xFF, llid & 0xFF, (llid >> 8) & 0xFF]
    body = [generator.randrange(256) for _ in range(max(0, length - 4))]
    return (head + body)[:length]


class LlidStream:
    """Payload lanes of one LLID, as the OLT hands them to its envelopes."""

    def __init__(self, llid):
        self.llid = llid
        self.lanes = []
        self.frames = []

    def close_quantum(self):
        while len(self.lanes) % 8:
            self.lanes.append((IDLE, 1))

    def gap(self, quanta):
        self.close_quantum()
        self.lanes.extend([(IDLE, 1)] * (8 * quanta))

    def add(self, frame, lane=0):
        self.close_quantum()
        if lane == 4:
            self.lanes.extend([(IDLE, 1)] * 4)
        frame.start_lane = lane
        frame.start_quantum = len(self.lanes) // 8
        self.lanes.append((START, 1))
        self.lanes.extend((value, 0) for value in PREAMBLE)
        for offset, value in enumerate(frame.data):
            self.lanes.append((ERROR, 1) if offset in frame.errors else (value, 0))
        if frame.terminated:
            self.lanes.append((TERMINATE, 1))
        frame.end_quantum = (len(self.lanes) - 1) // 8
        self.frames.append(frame)
        return frame

    def quantum_count(self):
        return (len(self.lanes) + 7) // 8

    def quantum(self, index):
        lanes = self.lanes[8 * index:8 * index + 8]
        lanes = lanes + [(IDLE, 1)] * (8 - len(lanes))
        data, ctrl = pack(lanes)
        return data, ctrl, 0


class Envelope:
    def __init__(self, channel, epoch, position, llid, length):
        self.channel = channel
        self.epoch = epoch
        self.position = position
        self.llid = llid
        self.length = length
        self.stream_indices = []


class Timeline:
    """Both channels of the OLT, built from one time base."""

    def __init__(self, epochs, first_sequence=0, epam_period=1024, periods_fs=(RX_PERIOD_FS, RX_PERIOD_FS)):
        self.epochs = epochs
        self.first_sequence = first_sequence
        self.epam_period = epam_period
        self.periods_fs = tuple(periods_fs)
        self.starts = []
        for channel in (0, 1):
            ratio = RX_PERIOD_FS / self.periods_fs[channel]
            self.starts.append([int(math.floor(n * epam_period * ratio + 0.5)) for n in range(epochs + 1)])
        self.slots = [[None] * self.starts[c][epochs] for c in (0, 1)]
        self.overrides = [dict() for _ in (0, 1)]
        self.envelopes = []
        self.streams = {}

    def sequence(self, epoch):
        return (self.first_sequence + epoch) & 0xFFFF

    def length(self, channel, epoch):
        return self.starts[channel][epoch + 1] - self.starts[channel][epoch]

    def index(self, channel, epoch, position):
        return self.starts[channel][epoch] + position

    def locate(self, channel, index):
        for epoch in range(self.epochs):
            if index < self.starts[channel][epoch + 1]:
                return epoch, index - self.starts[channel][epoch]
        raise ValueError("index beyond the timeline")

    def is_free(self, channel, epoch, position, count):
        if position < 1 or position + count > self.length(channel, epoch):
            return False
        base = self.index(channel, epoch, position)
        return all(self.slots[channel][base + k] is None for k in range(count))

    def stream(self, llid):
        if llid not in self.streams:
            self.streams[llid] = LlidStream(llid)
        return self.streams[llid]

    def envelope(self, channel, epoch, position, llid, length):
        if not self.is_free(channel, epoch, position, length + 1):
            raise ValueError("envelope on ch%d epoch %d at %d does not fit" % (channel, epoch, position))
        envelope = Envelope(channel, epoch, position, llid, length)
        base = self.index(channel, epoch, position)
        self.slots[channel][base] = ("header", envelope)
        for k in range(length):
            self.slots[channel][base + 1 + k] = ("payload", envelope, k)
        self.envelopes.append(envelope)
        return envelope

    def fill(self):
        """Hands each LLID's quanta to its payload slots in merge order (epoch, position, channel)."""
        slots = []
        for channel in (0, 1):
            for epoch in range(self.epochs):
                base = self.starts[channel][epoch]
                for position in range(1, self.length(channel, epoch)):
                    slot = self.slots[channel][base + position]
                    if slot is not None and slot[0] == "payload":
                        slots.append((epoch, position, channel, slot[1]))
        slots.sort(key=lambda item: (item[0], item[1], item[2]))
        used = {}
        for epoch, position, channel, envelope in slots:
            k = used.get(envelope.llid, 0)
            used[envelope.llid] = k + 1
            envelope.stream_indices.append(k)
        self.stream_used = used
        for llid, stream in self.streams.items():
            if stream.quantum_count() > used.get(llid, 0):
                raise ValueError("LLID %04x has %d quanta for %d payload slots" %
                                 (llid, stream.quantum_count(), used.get(llid, 0)))

    def where(self, llid, stream_index):
        """Channel and OLT index that carry quantum stream_index of an LLID."""
        for envelope in self.envelopes:
            if envelope.llid == llid and stream_index in envelope.stream_indices:
                k = envelope.stream_indices.index(stream_index)
                return envelope.channel, self.index(envelope.channel, envelope.epoch, envelope.position) + 1 + k
        return None

    def override(self, channel, index, quantum):
        self.overrides[channel][index] = quantum

    def quanta(self, channel, only=None):
        result = []
        for index, slot in enumerate(self.slots[channel]):
            if only is not None and index != only:
                continue
            if index in self.overrides[channel]:
                change = self.overrides[channel][index]
                if callable(change):
                    self.overrides[channel].pop(index)
                    original = self.quanta_at(channel, index)
                    self.overrides[channel][index] = change
                    change = change(original)
                result.append(change)
                continue
            epoch, position = self.locate(channel, index)
            if position == 0:
                result.append(epam_quantum(self.sequence(epoch)))
            elif slot is None:
                result.append(IDLE_QUANTUM)
            elif slot[0] == "header":
                envelope = slot[1]
                result.append(header_quantum(envelope.llid, envelope.position, envelope.length))
            else:
                envelope, k = slot[1], slot[2]
                stream = self.streams.get(envelope.llid)
                if stream is None:
                    result.append(IDLE_QUANTUM)
                else:
                    result.append(stream.quantum(envelope.stream_indices[k]))
        return result

    def quanta_at(self, channel, index):
        return self.quanta(channel, index)[0]

    def start_table(self):
        """Maps (channel, OLT index, lane) of each /S/ to the frame it opens."""
        table = {}
        for llid, stream in self.streams.items():
            for frame in stream.frames:
                place = self.where(llid, frame.start_quantum)
                if place is not None:
                    table[(place[0], place[1], frame.start_lane)] = frame.ident
        return table

    def frames(self):
        return [frame for stream in self.streams.values() for frame in stream.frames]


# RUN DESCRIPTION
class Run:
    """One bench run: channel streams at the pins, clocks, resets and the register script."""

    def __init__(self, name):
        self.name = name
        self.contexts = 48
        self.periods_fs = [RX_PERIOD_FS, RX_PERIOD_FS]
        self.phases_fs = [400_000, 1_300_000]
        self.first_edge = [0, 0]
        self.quanta = [[], []]
        self.start_table = {}
        self.frames = []
        self.stops = []
        self.period_changes = []
        self.script = []
        self.end_ps = 0

    def edge_times(self, channel, count):
        """Rising edge times in fs of edges 0..count-1 and the set of suppressed edges."""
        period = self.periods_fs[channel]
        changes = sorted((edge, value) for c, edge, value in self.period_changes if c == channel)
        suppressed = set()
        for c, edge, number in self.stops:
            if c == channel:
                suppressed.update(range(edge, edge + number))
        times = []
        time = self.phases_fs[channel]
        pointer = 0
        for edge in range(count):
            while pointer < len(changes) and changes[pointer][0] <= edge:
                period = changes[pointer][1]
                pointer += 1
            times.append(time)
            time += period
        return times, suppressed

    def pin_quanta(self, channel):
        """Quantum driven after each rx edge, idle before the first."""
        return [IDLE_QUANTUM] * self.first_edge[channel] + self.quanta[channel]


class Variant:
    def __init__(self, name, ingress, deskew, finish, output, sync, restart, access, reclaim):
        self.name = name
        self.ingress = ingress
        self.deskew = deskew
        self.finish = finish
        self.output = output
        self.sync = sync
        self.restart = restart
        self.access = access
        self.reclaim = reclaim


VARIANTS = (
    Variant("early", ingress=5, deskew=2, finish=2, output=5, sync=2, restart=0, access=2, reclaim=1),
    Variant("nominal", ingress=9, deskew=3, finish=3, output=8, sync=3, restart=3, access=5, reclaim=6),
    Variant("late", ingress=14, deskew=5, finish=5, output=12, sync=5, restart=6, access=10, reclaim=24),
)


def cycle_of(time_fs):
    return int(math.ceil(time_fs / CORE_PERIOD_FS - 0.5))


# BLOCK MODEL
class Entry:
    __slots__ = ("kind", "context", "sequence", "position", "data", "ctrl", "uncorr", "channel", "index", "ready",
                 "written")

    def __init__(self, kind, context, sequence, position, data, ctrl, uncorr, channel, index, ready):
        self.kind = kind
        self.context = context
        self.sequence = sequence
        self.position = position
        self.data = data
        self.ctrl = ctrl
        self.uncorr = uncorr
        self.channel = channel
        self.index = index
        self.ready = ready
        self.written = ready - 1    # cycle of the write into the deskew buffer


class Context:
    def __init__(self):
        self.tag = 0
        self.requested = False
        self.enabled = False
        self.outstanding = 0
        self.idle()

    def idle(self):
        self.in_frame = False
        self.poisoned = False
        self.skip = 0
        self.bytes = []
        self.error = False
        self.blocks = 0
        self.frame = None


class Parser:
    def __init__(self, block, channel):
        self.block = block
        self.channel = channel
        self.reset()

    def reset(self):
        self.locked = False
        self.sequence = 0
        self.position = 0
        self.remaining = 0
        self.context = None
        self.loss = False
        self.view = set()
        self.channel_view = False
        self.applied = True
        self.activation = None

    def unlock(self, cycle):
        if self.locked:
            self.locked = False
            self.remaining = 0
            self.block.count(2 + self.channel)
            self.block.parser_unlocked(self.channel, cycle)

    def apply_config(self):
        if not self.applied:
            self.view = self.block.requested_view()
            self.channel_view = bool(self.block.control_requested >> self.channel & 1)
            self.applied = True

    def write(self, kind, context, data, ctrl, uncorr, index, cycle):
        if not self.channel_view:
            return
        ready = cycle + self.block.variant.deskew
        self.block.deskew_write(self.channel, Entry(kind, context, self.sequence, self.position, data, ctrl,
                                                    uncorr, self.channel, index, ready))

    def handle(self, quantum, index, cycle):
        data, ctrl, uncorr = quantum
        block = self.block
        if uncorr:
            block.count(4 + self.channel)
        lane0 = data & 0xFF
        coded = (ctrl & 0xFF) == 0x01 and self.remaining == 0
        is_epam = coded and lane0 == EPAM
        epam_good = is_epam and not uncorr and crc8(lane_bytes(data)[1:3]) == (data >> 24) & 0xFF
        sequence = (data >> 8) & 0xFFFF

        if not self.locked:
            if epam_good:
                self.locked = True
                self.sequence = sequence
                self.position = 0
                self.loss = False
                self.write(EPAM_ENTRY, None, data, ctrl, uncorr, index, cycle)
                block.progress_update(self.channel, self.sequence, 0, cycle)
            return

        if is_epam:
            if epam_good and sequence == (self.sequence + 1) & 0xFFFF:
                self.sequence = sequence
                self.position = 0
                self.loss = False
                # EPAM A itself is written under the old view, so that a change which disables a
                # joined channel still reaches the merger on that channel.
                self.write(EPAM_ENTRY, None, data, ctrl, uncorr, index, cycle)
                if not self.applied and self.activation == sequence:
                    self.apply_config()
                block.progress_update(self.channel, self.sequence, 0, cycle)
            else:
                self.unlock(cycle)
            return

        self.position = (self.position + 1) & 0xFFFF
        if self.position >= block.epam_period + MISSING_MARGIN:
            self.unlock(cycle)
            return

        if self.remaining:
            self.remaining -= 1
            if self.context is not None:
                self.write(PAYLOAD, self.context, data, ctrl, uncorr, index, cycle)
        elif coded and lane0 == HEADER:
            lanes = lane_bytes(data)
            llid = lanes[1] | (lanes[2] << 8)
            position = lanes[3] | (lanes[4] << 8)
            length = lanes[5] | (lanes[6] << 8)
            good = (not uncorr and crc8(lanes[1:7]) == lanes[7] and position == self.position
                    and 1 <= length <= block.max_envelope)
            if not good:
                block.count(self.channel)
                self.loss = True
                self.write(LOSS_OPEN, None, data, ctrl, uncorr, index, cycle)
            else:
                if self.loss:
                    self.loss = False
                    self.write(LOSS_CLOSE, None, data, ctrl, uncorr, index, cycle)
                self.remaining = length
                matches = block.matches(llid, self.view)
                if len(matches) > 1:
                    block.duplicate |= 1 << self.channel
                self.context = matches[0] if matches else None
        elif uncorr:
            self.loss = True
            self.write(LOSS_OPEN, None, data, ctrl, uncorr, index, cycle)
        block.progress_update(self.channel, self.sequence, self.position, cycle)


class Block:
    """Cycle model of Grayling-MCRS as seen at its ports."""

    def __init__(self, run, variant):
        self.run = run
        self.variant = variant
        self.contexts_count = run.contexts
        self.reset_core_state()
        self.outcome = {}
        self.reads = []
        self.statuses = []
        self.log = []
        self.out_ready_mode = ("high",)

    # STATE
    def reset_core_state(self):
        self.control_requested = 0
        self.control = 0
        self.max_frame = 1518
        self.max_envelope = 2048
        self.epam_period = 1024
        self.counters = [0] * len(COUNTER_NAMES)
        self.contexts = [Context() for _ in range(self.contexts_count)]
        self.parsers = [Parser(self, 0), Parser(self, 1)]
        self.deskew = [deque(), deque()]
        self.high_water = [0, 0]
        self.duplicate = 0
        self.progress = [None, None]
        self.progress_queue = [deque(), deque()]
        self.progress_changed = [0, 0]
        self.joined = [False, False]
        self.merger_sequence = None
        self.loss_flags = [False, False]
        self.loss_was = False
        self.free = BLOCKS
        self.reclaim = 0
        self.reclaim_queue = deque()
        self.queue = deque()
        self.current = None
        self.merger_applied = True
        self.activation = None
        self.in_reset = False
        self.pending_finish = deque()

    def count(self, number):
        self.counters[number] = (self.counters[number] + 1) & 0xFFFFFFFF

    def requested_view(self):
        return {i for i, context in enumerate(self.contexts) if context.requested}

    def matches(self, llid, view):
        """Contexts of the view that hold the LLID, lowest first; the lowest takes the envelope."""
        return [i for i in sorted(view) if self.contexts[i].tag == llid]

    def channel_enabled(self, channel):
        return bool(self.control >> channel & 1)

    # DESKEW
    def deskew_write(self, channel, entry):
        if not self.channel_enabled(channel):
            return
        if len(self.deskew[channel]) >= DESKEW_DEPTH:
            self.log.append((self.cycle, "overflow", channel))
            self.overflowed = True
            self.leave(0, "overflow")
            self.leave(1, "overflow")
            return
        self.deskew[channel].append(entry)
        self.high_water[channel] = max(self.high_water[channel], len(self.deskew[channel]))

    def progress_update(self, channel, sequence, position, cycle):
        self.progress_queue[channel].append((cycle + self.variant.deskew, sequence, position))

    def parser_unlocked(self, channel, cycle):
        self.leave(channel, "unlock")

    def head(self, channel):
        queue = self.deskew[channel]
        if queue and queue[0].ready <= self.cycle:
            return queue[0]
        return None

    def key(self, sequence, position):
        delta = (sequence - self.merger_sequence) & 0xFFFF
        if delta >= 0x8000:
            delta -= 0x10000
        return delta, position

    # JOINING
    def leave(self, channel, reason):
        self.deskew[channel].clear()
        self.parsers[channel].apply_config()
        if self.joined[channel]:
            self.joined[channel] = False
            self.log.append((self.cycle, "leave", channel, reason))
            if not any(self.joined):
                self.apply_merger_config()
        self.loss_flags[channel] = False
        self.update_loss()

    def join(self, channel, sequence):
        if not any(self.joined):
            self.merger_sequence = (sequence - 1) & 0xFFFF
        self.joined[channel] = True
        self.progress_changed[channel] = self.cycle
        self.log.append((self.cycle, "join", channel, sequence))

    def loss_open(self):
        if self.loss_flags[0] or self.loss_flags[1]:
            return True
        return any(self.channel_enabled(c) and not self.joined[c] for c in (0, 1))

    def update_loss(self):
        now = self.loss_open()
        if now and not self.loss_was:
            for context in self.contexts:
                if context.in_frame:
                    self.poison(context, 8)
        self.loss_was = now

    # CONFIGURATION
    def config_write(self, address, value):
        if address == REG_CONTROL or REG_CTX_CONTROL <= address < REG_CTX_CONTROL + self.contexts_count:
            if self.pending():
                return STATUS_BUSY
            if address == REG_CONTROL:
                if value & 3 == self.control_requested:
                    return STATUS_OK
                self.control_requested = value & 3
            else:
                context = self.contexts[address - REG_CTX_CONTROL]
                if bool(value & 1) == context.requested:
                    return STATUS_OK
                context.requested = bool(value & 1)
            locked = [p.sequence for p in self.parsers if p.locked]
            if locked:
                highest = locked[0]
                for sequence in locked[1:]:
                    if seq_after(sequence, highest):
                        highest = sequence
                self.activation = (highest + 2) & 0xFFFF
            else:
                self.activation = None
            for parser in self.parsers:
                parser.applied = False
                parser.activation = self.activation
                if not self.joined[parser.channel]:
                    parser.apply_config()
            self.merger_applied = False
            if not any(self.joined):
                self.apply_merger_config()
            return STATUS_OK
        if REG_CTX_TAG <= address < REG_CTX_TAG + self.contexts_count:
            context = self.contexts[address - REG_CTX_TAG]
            if context.enabled or context.requested or context.in_frame or context.outstanding:
                return STATUS_BUSY
            context.tag = value & 0xFFFF
            return STATUS_OK
        if address == REG_MAX_FRAME:
            self.max_frame = value & 0x7FF
            return STATUS_OK
        if address == REG_MAX_ENVELOPE:
            self.max_envelope = value & 0xFFFF
            return STATUS_OK
        if address == REG_EPAM_PERIOD:
            self.epam_period = value & 0x7FFF
            return STATUS_OK
        if address == REG_HIGH_WATER:
            self.high_water = [0, 0]
            return STATUS_OK
        # A header checked in the same cycle is handled after this write, so its set wins over the clear.
        if address == REG_DUPLICATE:
            self.duplicate &= ~value & 3
            return STATUS_OK
        if REG_COUNTERS <= address < REG_COUNTERS + len(COUNTER_NAMES):
            self.counters[address - REG_COUNTERS] = value & 0xFFFFFFFF
            return STATUS_OK
        if address in (REG_ID, REG_STATUS, REG_FREE_BLOCKS, REG_REVISION):
            return STATUS_OK
        return STATUS_NO_REGISTER

    def pending(self):
        return not (self.merger_applied and all(p.applied for p in self.parsers))

    def apply_merger_config(self):
        if self.merger_applied:
            return
        self.merger_applied = True
        self.control = self.control_requested
        for channel in (0, 1):
            if not self.channel_enabled(channel):
                self.deskew[channel].clear()
                if self.joined[channel]:
                    self.joined[channel] = False
                    self.log.append((self.cycle, "leave", channel, "disable"))
        for context in self.contexts:
            if context.enabled and not context.requested:
                if context.in_frame and not context.poisoned:
                    self.poison(context, 11)
                context.idle()
            context.enabled = context.requested
        self.update_loss()

    def config_read(self, address):
        if address == REG_ID:
            return STATUS_OK, ID_VALUE
        if address == REG_CONTROL:
            return STATUS_OK, self.control_requested
        if address == REG_MAX_FRAME:
            return STATUS_OK, self.max_frame
        if address == REG_MAX_ENVELOPE:
            return STATUS_OK, self.max_envelope
        if address == REG_EPAM_PERIOD:
            return STATUS_OK, self.epam_period
        if address == REG_STATUS:
            value = (int(self.parsers[0].locked) | int(self.parsers[1].locked) << 1
                     | int(self.joined[0]) << 2 | int(self.joined[1]) << 3
                     | int(self.loss_open()) << 4 | int(self.pending()) << 5
                     | int(self.buffer_running(0)) << 6 | int(self.buffer_running(1)) << 7)
            return STATUS_OK, value
        if address == REG_FREE_BLOCKS:
            return STATUS_OK, self.free
        if address == REG_HIGH_WATER:
            return STATUS_OK, self.high_water[0] | self.high_water[1] << 16
        if address == REG_DUPLICATE:
            return STATUS_OK, self.duplicate
        if address == REG_REVISION:
            return STATUS_OK, REVISION_VALUE
        if REG_COUNTERS <= address < REG_COUNTERS + len(COUNTER_NAMES):
            return STATUS_OK, self.counters[address - REG_COUNTERS]
        if REG_CTX_TAG <= address < REG_CTX_TAG + self.contexts_count:
            return STATUS_OK, self.contexts[address - REG_CTX_TAG].tag
        if REG_CTX_CONTROL <= address < REG_CTX_CONTROL + self.contexts_count:
            context = self.contexts[address - REG_CTX_CONTROL]
            drained = not (context.in_frame or context.outstanding)
            return STATUS_OK, int(context.requested) | int(context.enabled) << 1 | int(drained) << 2
        return STATUS_NO_REGISTER, 0

    def buffer_running(self, channel):
        return not self.in_reset and not self.rx_in_reset[channel]

    # FRAMES
    # A frame counts once, under the cause that poisoned it first, even if a disable drops it later.
    def poison(self, context, counter):
        if context.poisoned:
            return
        context.poisoned = True
        self.count(counter)
        self.reclaim_queue.append((self.cycle + self.variant.reclaim, context.blocks))
        context.blocks = 0
        if context.frame is not None:
            self.outcome[context.frame] = ("dropped", COUNTER_NAMES[counter], self.cycle)

    def allocate(self, context):
        if self.free == 0:
            self.poison(context, 9)
            return
        self.free -= 1
        context.blocks += 1

    def add_byte(self, context, value):
        if len(context.bytes) >= self.max_frame:
            context.error = True
            return
        context.bytes.append(value)
        if not context.poisoned and len(context.bytes) % (WORD_BYTES * BLOCK_WORDS) == WORD_BYTES:
            self.allocate(context)

    def start_frame(self, context, entry, lane):
        context.idle()
        context.in_frame = True
        context.skip = 7
        context.frame = self.run.start_table.get((entry.channel, entry.index, lane))
        if self.loss_open():
            self.poison(context, 8)

    def end_frame(self, number, context, error):
        context.error = context.error or error
        if not context.poisoned:
            length = len(context.bytes)
            if length == 0:
                self.count(11)
                if context.frame is not None:
                    self.outcome[context.frame] = ("dropped", "empty", self.cycle)
            else:
                if length % (WORD_BYTES * BLOCK_WORDS) and length % (WORD_BYTES * BLOCK_WORDS) < WORD_BYTES:
                    self.allocate(context)
                if not context.poisoned:
                    if len(self.queue) >= DESCRIPTORS:
                        self.poison(context, 10)
                    else:
                        words = (length + WORD_BYTES - 1) // WORD_BYTES
                        self.pending_finish.append((self.cycle + self.variant.finish, {
                            "context": number, "frame": context.frame, "bytes": list(context.bytes),
                            "error": context.error, "words": words, "blocks": context.blocks}))
                        self.queue.append(None)
                        context.outstanding += 1
        context.idle()

    def apply_payload(self, entry):
        number = entry.context
        context = self.contexts[number]
        if not context.enabled:
            return
        if entry.uncorr and context.in_frame:
            self.poison(context, 8)
        for lane in range(8):
            value = (entry.data >> (8 * lane)) & 0xFF
            is_ctrl = (entry.ctrl >> lane) & 1
            if is_ctrl and value == START and lane in (0, 4):
                if context.in_frame:
                    self.end_frame(number, context, True)
                self.start_frame(context, entry, lane)
                if entry.uncorr:
                    self.poison(context, 8)
                continue
            if not context.in_frame:
                continue
            if context.skip:
                context.skip -= 1
                continue
            if is_ctrl and value == TERMINATE:
                self.end_frame(number, context, False)
                break
            if is_ctrl:
                context.error = True
                continue
            if context.poisoned:
                if len(context.bytes) < self.max_frame:
                    context.bytes.append(value)
                continue
            self.add_byte(context, value)

    def pass_entry(self, channel):
        entry = self.deskew[channel].popleft()
        if entry.kind == EPAM_ENTRY:
            self.merger_sequence = entry.sequence
            self.loss_flags[channel] = False
            if not self.merger_applied and self.activation == entry.sequence:
                self.apply_merger_config()
        elif entry.kind == LOSS_OPEN:
            self.loss_flags[channel] = True
        elif entry.kind == LOSS_CLOSE:
            self.loss_flags[channel] = False
        else:
            self.update_loss()
            self.apply_payload(entry)
        self.update_loss()

    # MERGER
    def merger_step(self):
        enabled = [self.channel_enabled(c) for c in (0, 1)]
        for channel in (0, 1):
            if self.joined[channel]:
                continue
            queue = self.deskew[channel]
            pending = self.pending() or not enabled[channel]
            while queue and queue[0].ready <= self.cycle:
                entry = queue[0]
                if entry.kind != EPAM_ENTRY or pending:
                    queue.popleft()
                elif any(self.joined) and not seq_after(entry.sequence, self.merger_sequence):
                    queue.popleft()
                else:
                    break

        if not any(self.joined):
            if self.pending():
                return
            heads = [self.head(c) if enabled[c] else None for c in (0, 1)]
            if enabled[0] and enabled[1]:
                if heads[0] is not None and heads[1] is not None:
                    if heads[0].sequence == heads[1].sequence:
                        self.join(0, heads[0].sequence)
                        self.join(1, heads[1].sequence)
                        self.update_loss()
                        self.pass_entry(0)
                    elif seq_after(heads[0].sequence, heads[1].sequence):
                        self.deskew[1].popleft()
                    else:
                        self.deskew[0].popleft()
                    return
                if heads[0] is not None or heads[1] is not None:
                    channel = 0 if heads[0] is not None else 1
                    if self.cycle - heads[channel].written >= JOIN_WAIT:
                        self.join(channel, heads[channel].sequence)
                        self.update_loss()
                        self.pass_entry(channel)
                return
            else:
                for channel in (0, 1):
                    if enabled[channel] and heads[channel] is not None:
                        self.join(channel, heads[channel].sequence)
                        self.update_loss()
                        self.pass_entry(channel)
                return

        for channel in (0, 1):
            if self.joined[channel] and self.cycle - self.progress_changed[channel] >= STOP_TIMEOUT:
                self.leave(channel, "stopped")
        if not any(self.joined):
            return

        heads = [self.head(c) if self.joined[c] else None for c in (0, 1)]
        if self.joined[0] and self.joined[1]:
            first = self.choose(heads)
            if first is not None:
                self.pass_entry(first)
            return

        channel = 0 if self.joined[0] else 1
        other = 1 - channel
        entry = heads[channel]
        if entry is None:
            return
        if entry.kind == EPAM_ENTRY and enabled[other] and not self.pending():
            waiting = self.head(other)
            expected = (self.merger_sequence + 1) & 0xFFFF
            if waiting is not None and waiting.kind == EPAM_ENTRY and waiting.sequence == entry.sequence:
                self.join(other, entry.sequence)
                self.update_loss()
                first = self.choose([self.head(0), self.head(1)])
                self.pass_entry(first)
                return
            # The hold is timed from the EPAM's write into the deskew buffer, so the entries written
            # behind it while both were joined count against the same budget.
            if entry.sequence == expected and self.cycle - entry.written < JOIN_WAIT:
                return
        self.pass_entry(channel)

    def choose(self, heads):
        keys = [None, None]
        for c in (0, 1):
            if heads[c] is not None:
                keys[c] = self.key(heads[c].sequence, heads[c].position)
        progress = [self.key(*self.progress[c]) if self.progress[c] is not None else None for c in (0, 1)]
        if keys[0] is not None:
            if keys[1] is not None and keys[0] <= keys[1]:
                return 0
            if keys[1] is None and progress[1] is not None and progress[1] >= keys[0]:
                return 0
        if keys[1] is not None:
            if keys[0] is not None and keys[1] < keys[0]:
                return 1
            if keys[0] is None and progress[0] is not None and progress[0] >= keys[1]:
                return 1
        return None

    # OUTPUT
    def out_ready(self):
        mode = self.out_ready_mode
        if mode[0] == "high":
            return True
        if mode[0] == "low":
            return False
        return self.random.randrange(100) < mode[1]

    def output_step(self):
        while self.pending_finish and self.pending_finish[0][0] <= self.cycle:
            _, descriptor = self.pending_finish.popleft()
            descriptor["ready"] = self.cycle + self.variant.output
            for k, item in enumerate(self.queue):
                if item is None:
                    self.queue[k] = descriptor
                    break
        while self.reclaim_queue and self.reclaim_queue[0][0] <= self.cycle:
            self.reclaim += self.reclaim_queue.popleft()[1]
        if self.reclaim:
            self.reclaim -= 1
            self.free += 1
        if self.current is None:
            if self.queue and self.queue[0] is not None and self.queue[0]["ready"] <= self.cycle:
                self.current = self.queue.popleft()
                self.current["sent"] = 0
            else:
                return
        current = self.current
        if not self.out_ready():
            return
        word = current["sent"]
        current["sent"] += 1
        if word == 0:
            current["first_cycle"] = self.cycle
        if word % BLOCK_WORDS == BLOCK_WORDS - 1 or current["sent"] == current["words"]:
            self.free += 1
            current["blocks"] -= 1
        if current["sent"] == current["words"]:
            self.free += current["blocks"]
            context = self.contexts[current["context"]]
            context.outstanding -= 1
            self.count(7 if current["error"] else 6)
            if current["frame"] is not None:
                self.outcome[current["frame"]] = ("delivered", current["bytes"], current["error"],
                                                  current["first_cycle"], context.tag)
            self.current = None

    # RESETS
    def core_reset(self):
        lost = [d for d in self.queue if d is not None] + [d for _, d in self.pending_finish]
        if self.current is not None:
            lost.append(self.current)
        for descriptor in lost:
            if descriptor["frame"] is not None:
                self.outcome[descriptor["frame"]] = ("dropped", "core reset", self.cycle)
        for context in self.contexts:
            if context.in_frame and context.frame is not None and context.frame not in self.outcome:
                self.outcome[context.frame] = ("dropped", "core reset", self.cycle)
        rx_in_reset = self.rx_in_reset
        self.reset_core_state()
        self.rx_in_reset = rx_in_reset
        self.in_reset = True

    # MAIN LOOP
    def arrivals(self, channel, end_cycle):
        quanta = self.run.pin_quanta(channel)
        count = len(quanta) + 2
        times, suppressed = self.run.edge_times(channel, count + 64)
        active = [edge for edge in range(len(times)) if edge not in suppressed]
        result = []
        for n in range(len(active) - 1):
            edge = active[n]
            if edge >= len(quanta):
                break
            if edge < self.run.first_edge[channel]:
                continue
            sample = times[active[n + 1]]
            cycle = cycle_of(sample) + self.variant.ingress
            if cycle > end_cycle:
                break
            result.append((cycle, sample, edge - self.run.first_edge[channel], quanta[edge]))
        return deque(result)

    def simulate(self):
        run = self.run
        variant = self.variant
        self.random = random.Random(7)
        end_cycle = cycle_of(run.end_ps * 1000)
        self.rx_in_reset = [False, False]
        streams = [self.arrivals(c, end_cycle) for c in (0, 1)]
        windows = [[], []]
        events = []
        for when_ps, command in run.script:
            events.append((cycle_of(when_ps * 1000), command))
        events.sort(key=lambda item: item[0])
        events = deque(events)
        timed = []
        self.overflowed = False

        for cycle in range(end_cycle + 1):
            self.cycle = cycle
            while timed and timed[0][0] <= cycle:
                _, action = timed.pop(0)
                action()
            while events and events[0][0] <= cycle:
                _, command = events.popleft()
                self.command(command, cycle, windows, timed)
                timed.sort(key=lambda item: item[0])

            for channel in (0, 1):
                stream = streams[channel]
                while stream and stream[0][0] <= cycle:
                    _, sample, index, quantum = stream.popleft()
                    if self.in_reset or any(start <= sample <= stop for start, stop in windows[channel]):
                        continue
                    self.parsers[channel].handle(quantum, index, cycle)
                queue = self.progress_queue[channel]
                while queue and queue[0][0] <= cycle:
                    _, sequence, position = queue.popleft()
                    if self.progress[channel] != (sequence, position):
                        self.progress[channel] = (sequence, position)
                        self.progress_changed[channel] = cycle
            if self.in_reset:
                continue
            self.merger_step()
            self.output_step()
        return self

    def command(self, command, cycle, windows, timed):
        variant = self.variant
        op = command[0]
        if op == "write":
            address, value = command[1], command[2]

            def act(address=address, value=value, command=command):
                if self.in_reset:
                    self.statuses.append((command, None))
                    return
                self.statuses.append((command, self.config_write(address, value)))
            timed.append((cycle + variant.access, act))
        elif op == "read":
            address = command[1]

            def act(address=address, command=command):
                if self.in_reset:
                    self.reads.append((command, None))
                    return
                self.reads.append((command, self.config_read(address)))
            timed.append((cycle + variant.access, act))
        elif op == "reset":
            name, length_ps = command[1], command[2]
            start_fs = cycle * CORE_PERIOD_FS
            stop_fs = start_fs + length_ps * 1000
            if name in ("core", "all"):
                self.core_reset()
                restart_fs = stop_fs + (variant.restart + 1) * RX_PERIOD_FS

                def release():
                    self.in_reset = False
                timed.append((cycle_of(stop_fs) + 2 * variant.sync, release))
                for channel in (0, 1):
                    windows[channel].append((start_fs - variant.ingress * CORE_PERIOD_FS, restart_fs))
            if name in ("rx0", "rx1", "all"):
                channels = (0, 1) if name == "all" else (int(name[2]),)
                for channel in channels:
                    windows[channel].append((start_fs - variant.ingress * CORE_PERIOD_FS,
                                             stop_fs + variant.restart * RX_PERIOD_FS))

                    def assert_rx(channel=channel):
                        self.rx_in_reset[channel] = True
                        if not self.in_reset:
                            self.parsers[channel].locked = False
                            self.parsers[channel].remaining = 0
                            self.leave(channel, "reset")

                    def release_rx(channel=channel):
                        self.rx_in_reset[channel] = False
                    timed.append((cycle + variant.sync, assert_rx))
                    timed.append((cycle_of(stop_fs + variant.restart * RX_PERIOD_FS), release_rx))
        elif op == "ready":
            self.out_ready_mode = command[1:]
        elif op in ("at", "cfgready", "tally", "figure", "dropped", "show", "status"):
            pass
        else:
            raise ValueError("unknown command %r" % (command,))


def simulate(run, variant):
    return Block(run, variant).simulate()


# EXPECTATIONS
def expectations(run, variants=VARIANTS):
    """Runs every variant and folds their results into must, never and maybe."""
    results = [simulate(run, variant) for variant in variants]
    frames = []
    for frame in run.frames:
        fates = [result.outcome.get(frame.ident, ("dropped", "never started", None)) for result in results]
        delivered = [fate for fate in fates if fate[0] == "delivered"]
        if len(delivered) == len(fates):
            status = "must"
        elif not delivered:
            status = "never"
        else:
            status = "maybe"
        content = {(tuple(fate[1]), fate[2], fate[4]) for fate in delivered}
        if len(content) > 1:
            raise ValueError("frame %d is delivered differently across variants" % frame.ident)
        if content:
            data, error, tag = content.pop()
        else:
            data, error, tag = (), frame.errors != set(), frame.llid
        frames.append({"frame": frame, "status": status, "data": list(data), "error": error, "llid": tag,
                       "reasons": sorted({str(fate[1]) for fate in fates if fate[0] == "dropped"})})
    statuses = []
    for k in range(len(results[0].statuses)):
        values = {result.statuses[k][1] for result in results}
        statuses.append((results[0].statuses[k][0], values))
    reads = []
    for k in range(len(results[0].reads)):
        values = [result.reads[k][1] for result in results]
        reads.append((results[0].reads[k][0], values))
    return frames, statuses, reads, results


def summary(frames):
    counts = {"must": 0, "never": 0, "maybe": 0}
    for item in frames:
        counts[item["status"]] += 1
    return counts


if __name__ == "__main__":
    timeline = Timeline(epochs=3, first_sequence=0xFFFE)
    stream = timeline.stream(0x0123)
    for ident in range(6):
        stream.add(Frame(ident, 0x0123, frame_payload(ident, 0x0123, 60 + 40 * ident)), lane=4 * (ident % 2))
    timeline.envelope(0, 0, 10, 0x0123, 60)
    timeline.envelope(1, 0, 30, 0x0123, 60)
    timeline.envelope(0, 1, 5, 0x0123, 40)
    timeline.fill()
    run = Run("selftest")
    run.contexts = 4
    for channel in (0, 1):
        run.quanta[channel] = timeline.quanta(channel)
        run.first_edge[channel] = 100
    run.start_table = timeline.start_table()
    run.frames = timeline.frames()
    run.script = [(100_000, ("write", REG_CTX_TAG, 0x0123)), (120_000, ("write", REG_CTX_CONTROL, 1)),
                  (140_000, ("write", REG_CONTROL, 3))]
    run.end_ps = 9_000_000
    frames, statuses, reads, results = expectations(run)
    for item in frames:
        print(item["frame"].ident, item["status"], len(item["data"]), item["error"], item["reasons"])
    assert all(item["status"] == "must" for item in frames), "self test lost frames"
    print("reference model self test passed")
