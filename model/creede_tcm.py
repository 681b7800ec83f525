"""Creede-TCM reference model: cycle-level slot side, transaction-level AXI side."""

from collections import deque
from dataclasses import dataclass, field

ADDRESS_MASK = 0x3FFF
WORDS = 4096
BANKS = 16
SLOTS = 4
DMA_WAIT_LIMIT = 8
LOAD_LATENCY = 5
DMA_LANES = (8, 9)

SIZE_BYTES = {0: 1, 1: 2, 2: 4, 3: 4}

BURST_FIXED = 0
BURST_INCR = 1
BURST_WRAP = 2


def bank_of(word):
    return word % BANKS


def row_of(word):
    return word // BANKS


def byte_mask_to_bits(byte_enable):
    bits = 0
    for byte in range(4):
        if byte_enable >> byte & 1:
            bits |= 0xFF << (8 * byte)
    return bits


@dataclass
class SlotAccess:
    write: bool
    size: int
    addr: int
    wdata: int = 0
    signed: bool = False


@dataclass
class Lane:
    number: int
    word: int
    byte_enable: int
    wdata: int = 0
    write: bool = False
    done: bool = False
    rdata: int = 0

    @property
    def bank(self):
        return bank_of(self.word)

    @property
    def row(self):
        return row_of(self.word)


def decode(slot, access):
    """Split one slot access into its lanes (lane 2s and, for a split, 2s+1)."""
    nbytes = SIZE_BYTES[access.size & 3]
    addr = access.addr & ADDRESS_MASK
    offset = addr & 3
    word = addr >> 2
    value = access.wdata & ((1 << (8 * nbytes)) - 1)
    rotated = (value << (8 * offset)) & ((1 << 64) - 1)

    enables = [0, 0]
    for byte in range(nbytes):
        position = offset + byte
        enables[position // 4] |= 1 << (position % 4)

    lanes = [Lane(2 * slot, word, enables[0], rotated & 0xFFFFFFFF, access.write)]
    if enables[1]:
        lanes.append(Lane(2 * slot + 1, (word + 1) % WORDS, enables[1], rotated >> 32, access.write))
    return lanes


def align_load(access, lanes):
    nbytes = SIZE_BYTES[access.size & 3]
    offset = access.addr & 3
    merged = lanes[0].rdata
    if len(lanes) > 1:
        merged |= lanes[1].rdata << 32
    value = (merged >> (8 * offset)) & ((1 << (8 * nbytes)) - 1)
    if access.signed and nbytes < 4 and value >> (8 * nbytes - 1) & 1:
        value |= 0xFFFFFFFF & ~((1 << (8 * nbytes)) - 1)
    return value


@dataclass
class DmaBeat:
    doubleword: int
    write: bool
    wdata: int = 0
    wstrb: int = 0xFF
    burst: object = None
    index: int = 0
    lanes: list = field(default_factory=list)

    def make_lanes(self):
        low = (2 * self.doubleword) % WORDS
        self.lanes = [
            Lane(8, low, self.wstrb & 0xF, self.wdata & 0xFFFFFFFF, self.write),
            Lane(9, low + 1, self.wstrb >> 4 & 0xF, self.wdata >> 32 & 0xFFFFFFFF, self.write),
        ]


@dataclass
class Burst:
    write: bool
    addresses: list
    data: list = field(default_factory=list)
    beats_done: int = 0

    @property
    def done(self):
        return self.beats_done == len(self.addresses)


def burst_addresses(addr, beats, size, burst):
    """Byte address of every beat of an AXI4 burst, stepping modulo 16 KB."""
    size = min(size, 3)
    nbytes = 1 << size
    addr &= ADDRESS_MASK
    aligned = addr & ~(nbytes - 1)
    if burst == BURST_WRAP and beats not in (2, 4, 8, 16):
        burst = BURST_INCR
    if burst not in (BURST_FIXED, BURST_WRAP):
        burst = BURST_INCR

    if burst == BURST_FIXED:
        return [addr] * beats

    if burst == BURST_INCR:
        return [addr] + [(aligned + i * nbytes) & ADDRESS_MASK for i in range(1, beats)]

    # wrap container
    container = nbytes * beats
    lower = aligned & ~(container - 1)
    result = [addr]
    for i in range(1, beats):
        result.append(lower + (aligned - lower + i * nbytes) % container)
    return result


@dataclass
class Outputs:
    stall: bool
    load_valid: list
    load_data: list


class CreedeTcm:
    def __init__(self):
        self.memory = [0] * WORDS
        self.write_count = [0] * WORDS
        self.bank_enable = 0xFFFF
        self.cycle_number = 0
        self.reset_core()

    def reset_core(self):
        self.held = None
        self.held_lanes = []
        self.dma_beat = None
        self.dma_wait = 0
        self.write_queue = deque()
        self.read_queue = deque()
        self.last_dma_was_read = False
        self.conflicts = [0] * SLOTS
        self.scheduled = {}
        self.load_valid = [False] * SLOTS
        self.load_data = [0] * SLOTS
        self.grant_log = []

    # memory access for tests
    def read_byte(self, addr):
        addr &= ADDRESS_MASK
        return self.memory[addr >> 2] >> (8 * (addr & 3)) & 0xFF

    def write_bytes(self, addr, data):
        for i, byte in enumerate(data):
            a = (addr + i) & ADDRESS_MASK
            shift = 8 * (a & 3)
            word = a >> 2
            self.memory[word] = self.memory[word] & ~(0xFF << shift) | (byte & 0xFF) << shift

    # AXI side
    def axi_write(self, addr, length, size, burst, beats):
        """Queue a write burst. length is AWLEN, beats are (wdata, wstrb) pairs."""
        addresses = burst_addresses(addr, length + 1, size, burst)
        if len(beats) != len(addresses):
            raise ValueError("a write burst needs AWLEN+1 data beats")
        handle = Burst(True, addresses)
        for index, (address, (wdata, wstrb)) in enumerate(zip(addresses, beats)):
            self.write_queue.append(DmaBeat(address >> 3, True, wdata, wstrb, handle, index))
        return handle

    def axi_read(self, addr, length, size, burst):
        addresses = burst_addresses(addr, length + 1, size, burst)
        handle = Burst(False, addresses, [None] * len(addresses))
        for index, address in enumerate(addresses):
            self.read_queue.append(DmaBeat(address >> 3, False, burst=handle, index=index))
        return handle

    def next_dma_beat(self):
        # Reads and writes take the DMA lanes in turn when both are waiting.
        if self.read_queue and (not self.write_queue or not self.last_dma_was_read):
            self.last_dma_was_read = True
            return self.read_queue.popleft()
        if self.write_queue:
            self.last_dma_was_read = False
            return self.write_queue.popleft()
        return None

    # one bank access
    def access(self, lane):
        enabled = self.bank_enable >> lane.bank & 1
        if lane.write:
            if enabled and lane.byte_enable:
                bits = byte_mask_to_bits(lane.byte_enable)
                self.memory[lane.word] = self.memory[lane.word] & ~bits | lane.wdata & bits
                self.write_count[lane.word] += 1
        else:
            lane.rdata = self.memory[lane.word] if enabled else 0

    def step(self, slots=None):
        """Advance one core cycle. slots holds the four slot inputs of this cycle (None for an empty slot)."""
        now = self.cycle_number

        # load output registers
        self.load_valid = [False] * SLOTS
        for slot, value in self.scheduled.pop(now, {}).items():
            self.load_valid[slot] = True
            self.load_data[slot] = value

        # requests of this cycle
        core_lanes = [lane for lane in self.held_lanes if not lane.done]
        dma_lanes = [lane for lane in self.dma_beat.lanes if not lane.done] if self.dma_beat else []
        if self.dma_wait >= DMA_WAIT_LIMIT:
            requests = dma_lanes + core_lanes
        else:
            requests = core_lanes + dma_lanes

        # per-bank fixed priority
        winners = {}
        for lane in requests:
            winners.setdefault(lane.bank, lane)
        granted = set(id(lane) for lane in winners.values())
        for lane in winners.values():
            self.access(lane)
            lane.done = True
            self.grant_log.append((now, lane.number, lane.word, lane.write))

        # stall and conflict counters
        refused = [lane for lane in requests if id(lane) not in granted]
        stall = any(lane.number < 8 for lane in refused)
        for slot in set(lane.number // 2 for lane in refused if lane.number < 8):
            self.conflicts[slot] = (self.conflicts[slot] + 1) & 0xFFFF

        # DMA wait counter and beat completion
        if any(lane.number >= 8 for lane in refused):
            self.dma_wait = min(self.dma_wait + 1, DMA_WAIT_LIMIT)
        if self.dma_beat and all(lane.done for lane in self.dma_beat.lanes):
            beat = self.dma_beat
            if not beat.write:
                beat.burst.data[beat.index] = beat.lanes[0].rdata | beat.lanes[1].rdata << 32
            beat.burst.beats_done += 1
            self.dma_beat = None
            self.dma_wait = 0

        # packet completion
        if self.held is not None and all(lane.done for lane in self.held_lanes):
            results = {}
            for slot, access in enumerate(self.held):
                if access is not None and not access.write:
                    lanes = [lane for lane in self.held_lanes if lane.number // 2 == slot]
                    results[slot] = align_load(access, lanes)
            if results:
                self.scheduled[now + LOAD_LATENCY - 1] = results
            self.held = None
            self.held_lanes = []

        # request registers
        if not stall:
            if slots is not None and any(access is not None for access in slots):
                self.held = list(slots) + [None] * (SLOTS - len(slots))
                self.held_lanes = []
                for slot, access in enumerate(self.held):
                    if access is not None:
                        self.held_lanes += decode(slot, access)

        # DMA lane registers
        if self.dma_beat is None:
            self.dma_beat = self.next_dma_beat()
            if self.dma_beat:
                self.dma_beat.make_lanes()

        self.cycle_number += 1
        return Outputs(stall, list(self.load_valid), list(self.load_data))

    def idle(self):
        return self.held is None and self.dma_beat is None and not self.write_queue and not self.read_queue

    def run(self, packets, limit=10000):
        """Issue packets as a core would, holding each while stall is high, then drain."""
        trace = []
        pending = deque(packets)
        while len(trace) < limit:
            current = pending[0] if pending else None
            outputs = self.step(current)
            trace.append(outputs)
            if not outputs.stall and pending:
                pending.popleft()
            if not pending and self.idle() and not self.scheduled:
                return trace
        raise RuntimeError("model did not drain within %d cycles" % limit)


def sequential(memory, packets):
    """Slot-order reference: apply each packet's slots one after another."""
    model = CreedeTcm()
    model.memory = list(memory)
    results = []
    for packet in packets:
        values = {}
        for slot, access in enumerate(packet):
            if access is None:
                continue
            lanes = decode(slot, access)
            for lane in lanes:
                model.access(lane)
            if not access.write:
                values[slot] = align_load(access, lanes)
        results.append(values)
    return model.memory, results

