# ----------------------------------------------------------------------------
# lauter_model.py
# Bit-exact reference model of lauter
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and flags
# ----------------------------------------------------------------------------

LANES          = 2
ENTRIES        = 12
SYMBOLS        = 14
SYMBOL_RECORDS = ENTRIES * LANES
SLOT_RECORDS   = SYMBOLS * SYMBOL_RECORDS
BEAT_GAP       = 12
SYMBOL_GAP     = 80
LATENCY        = 16
PORTS          = 4
LAYERS         = 4

OUTSIDE        = 1 << 0
EARLY_START    = 1 << 1
SYMBOL_SKIP    = 1 << 2
LAST_MISMATCH  = 1 << 3
TAP_FRAMING    = 1 << 4
PAIR_ORDER     = 1 << 5
OUTPUT_CLIP    = 1 << 6
WEIGHT_CLIP    = 1 << 7
FLAGS          = 0xFF

LATE_LIMIT     = 255

SUBCARRIERS_RESET = 3276
SHIFT_RESET       = 0
ID_VALUE          = 0x4C550200 | LANES

ADDRESS_ID          = 0x000
ADDRESS_SUBCARRIERS = 0x004
ADDRESS_SHIFT       = 0x008
ADDRESS_STATUS      = 0x00C
ADDRESS_STATE       = 0x010
ADDRESS_TABLE       = 0x800

# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip(value, low, high):
    return low if value < low else high if value > high else value


def saturates(value, bits):
    return not -(1 << (bits - 1)) <= value < 1 << (bits - 1)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def mix32(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & 0xFFFFFFFF
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & 0xFFFFFFFF
    value ^= value >> 16
    return value


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------


def load_value(coefficient):
    return (coefficient[0] << 3, coefficient[1] << 3)


def recursion(value, step):
    real = value[0] * step[0] - value[1] * step[1]
    imag = value[0] * step[1] + value[1] * step[0]
    return (clip((real + (1 << 18)) >> 19, -(1 << 19), (1 << 19) - 1),
            clip((imag + (1 << 18)) >> 19, -(1 << 19), (1 << 19) - 1))


def weight_of_sum(total):
    return (clip((total[0] + 8) >> 4, -(1 << 15), (1 << 15) - 1),
            clip((total[1] + 8) >> 4, -(1 << 15), (1 << 15) - 1))


def weight_clips(total):
    """True when either part of the rounded weight needs saturation."""
    return saturates((total[0] + 8) >> 4, 16) or saturates((total[1] + 8) >> 4, 16)


def combine_rounded(weights, samples, shift):
    """Sum of one layer, shifted and rounded but not yet saturated."""
    real = 0
    imag = 0
    for port in range(PORTS):
        wr, wi = weights[port]
        xr, xi = samples[port]
        real += wr * xr - wi * xi
        imag += wr * xi + wi * xr
    return (round_shift(real, shift), round_shift(imag, shift))


def combine_flagged(weights, samples, shift):
    """Sum of one layer and whether either part saturated."""
    real, imag = combine_rounded(weights, samples, shift)
    return ((clip(real, -(1 << 19), (1 << 19) - 1), clip(imag, -(1 << 19), (1 << 19) - 1)),
            saturates(real, 20) or saturates(imag, 20))


def combine(weights, samples, shift):
    """weights[port] and samples[port] are (I, Q) pairs of one layer."""
    return combine_flagged(weights, samples, shift)[0]


# ----------------------------------------------------------------------------
# Stream formats
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Record:
    coefficient: tuple = (0, 0)
    delay: int = 0
    port: int = 0
    layer: int = 0
    valid: int = 1

    @property
    def pair(self):
        return (self.layer, self.port)

    def encode(self):
        return ((self.coefficient[0] & 0xFFFF)
                | (self.coefficient[1] & 0xFFFF) << 16
                | (self.delay & 0xFF) << 32
                | (self.port & 3) << 40
                | (self.layer & 3) << 42
                | (self.valid & 1) << 44)

    @staticmethod
    def decode(word):
        return Record((signed(word, 16), signed(word >> 16, 16)), (word >> 32) & 0xFF,
                      (word >> 40) & 3, (word >> 42) & 3, (word >> 44) & 1)


PADDING = Record((0, 0), 0, 0, 0, 0)


def sample_part(word, mode):
    """One 16-bit part from hash bits: full range, shifted down, or a corner."""
    value = signed(word, 16)
    if mode == 15:
        return 32767 if word & 1 else -32768
    return value >> mode


def beat_samples(key, mode):
    samples = []
    for port in range(PORTS):
        word = mix32((key * PORTS + port) & 0xFFFFFFFF)
        samples.append((sample_part(word & 0xFFFF, mode), sample_part(word >> 16, mode)))
    return samples


def pack_samples(samples):
    data = 0
    for port, (real, imag) in enumerate(samples):
        data |= ((real & 0xFFFF) | (imag & 0xFFFF) << 16) << (32 * port)
    return data


def pack_sums(sums):
    data = 0
    for layer, (real, imag) in enumerate(sums):
        data |= ((real & 0xFFFFF) | (imag & 0xFFFFF) << 20) << (40 * layer)
    return data


def step_word(step, part):
    return step[part] & 0xFFFFF


# ----------------------------------------------------------------------------
# Pair runs
# ----------------------------------------------------------------------------


def mark_runs(records):
    """Counted flag of each record of a symbol (lane-major) and the number of rule breaks."""
    counted, _, breaks = mark_heads(records)
    return counted, breaks


def mark_heads(records):
    """Counted and head flags of each record of a symbol, and the number of rule breaks."""
    heads = [False] * len(records)
    counted = [False] * len(records)
    opened = set()
    last_pair = None
    last_lane = None
    crossed = False
    breaks = 0
    for lane in range(LANES):
        lane_has_counted = False
        lane_has_other = False
        for entry in range(ENTRIES):
            index = lane * ENTRIES + entry
            record = records[index]
            if not record.valid:
                continue
            pair = record.pair
            same_lane = last_lane == lane
            next_lane = (last_lane is not None and lane == last_lane + 1
                         and not lane_has_counted and not crossed)
            if pair == last_pair and (same_lane or next_lane):
                if not same_lane:
                    crossed = True
                heads[index] = crossed and not lane_has_other
            elif pair not in opened:
                opened.add(pair)
                crossed = False
            else:
                breaks += 1
                continue
            counted[index] = True
            lane_has_other = lane_has_other or not heads[index]
            last_pair = pair
            last_lane = lane
            lane_has_counted = True
    return counted, heads, breaks


# ----------------------------------------------------------------------------
# Symbol expansion
# ----------------------------------------------------------------------------


class PreparedSymbol:
    def __init__(self, slot, symbol, records, table, subcarriers, shift):
        self.slot = slot
        self.symbol = symbol
        self.subcarriers = subcarriers
        self.shift = shift
        counted, heads, self.breaks = mark_heads(records)
        self.taps = []
        self.lanes = [[] for _ in range(LANES)]
        for index, (record, use) in enumerate(zip(records, counted)):
            if use:
                self.lanes[index // ENTRIES].append((index % ENTRIES, len(self.taps), heads[index]))
                self.taps.append([record.pair, load_value(record.coefficient), table[record.delay]])
        self.subcarrier = 0
        self.passes_run = 0
        self.ready = deque()

    def weight_writes(self):
        """Weight writes of one pass as (lane, slot, pair, sum), in write order per lane.

        A lane writes its current pair after each counted entry that is not a
        head, and in the slot of entry 11 its last pair with the next lane's
        head entries added. A counted entry 11 shares that slot and has no
        write of its own.
        """
        writes = []
        for lane, entries in enumerate(self.lanes):
            pair = None
            total = (0, 0)
            for entry, tap, head in entries:
                if head:
                    continue
                value = self.taps[tap][1]
                if self.taps[tap][0] != pair:
                    pair = self.taps[tap][0]
                    total = (0, 0)
                total = (total[0] + value[0], total[1] + value[1])
                if entry < ENTRIES - 1:
                    writes.append((lane, entry, pair, total))
            if pair is None:
                continue
            if lane + 1 < LANES:
                for entry, tap, head in self.lanes[lane + 1]:
                    if head:
                        value = self.taps[tap][1]
                        total = (total[0] + value[0], total[1] + value[1])
            writes.append((lane, ENTRIES - 1, pair, total))
        return writes

    def run_pass(self):
        """One recursion pass: queues its weights, advances every tap and
        returns the slots (lane, entry) whose weight write saturated."""
        weights = {}
        clipped = []
        for lane, slot, pair, total in self.weight_writes():
            weights[pair] = weight_of_sum(total)
            if weight_clips(total):
                clipped.append((lane, slot))
        for tap in self.taps:
            tap[1] = recursion(tap[1], tap[2])
        self.passes_run += 1
        self.ready.append(weights)
        return clipped

    def next_weights(self):
        """Weights of the current subcarrier as {pair: (I, Q)}."""
        if not self.ready:
            self.run_pass()
        self.subcarrier += 1
        return self.ready.popleft()


def layer_sums_flagged(weights, samples, shift):
    sums = []
    clipped = False
    for layer in range(LAYERS):
        row = [weights.get((layer, port), (0, 0)) for port in range(PORTS)]
        total, saturated = combine_flagged(row, samples, shift)
        sums.append(total)
        clipped = clipped or saturated
    return sums, clipped


def layer_sums(weights, samples, shift):
    return layer_sums_flagged(weights, samples, shift)[0]


def symbol_weights(records, table, count):
    """Weights of a symbol's subcarriers 0 to count-1, for the model tests."""
    symbol = PreparedSymbol(0, 0, records, table, count, 0)
    return [symbol.next_weights() for _ in range(count)]


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------


@dataclass
class SumBeat:
    data: int
    last: int
    zero: bool
    note: str = ""
    clipped: bool = False
    passes: list = field(default_factory=list)


@dataclass
class Lauter:
    table: dict = field(default_factory=dict)
    store: list = field(default_factory=lambda: [[PADDING] * SLOT_RECORDS for _ in range(2)])
    subcarriers_register: int = SUBCARRIERS_RESET
    shift_register: int = SHIFT_RESET

    # A case sets this around beats that the testbench sends while a load
    # runs, because the model has no time. A load that starts then runs on
    # until it is cleared.
    hold_loads: bool = False

    def __post_init__(self):
        self.pending_taps = []
        self.reset_core()

    # resets

    def reset_core(self):
        self.slot_full = [False, False]
        self.writer_slot = 0
        self.writer_record = 0
        self.writer_discarding = False
        self.late_slots = 0
        self.position = (0, 0)
        self.entered = False
        self.load_requested = True
        self.loading = None
        self.last_load = 0
        self.target = None
        self.target_entered = False
        self.leaving = []
        self.prepared = None
        self.open = None
        self.flags = 0
        self.pending_taps = []

    def reset_axil(self):
        self.subcarriers_register = SUBCARRIERS_RESET
        self.shift_register = SHIFT_RESET

    # register file

    def write_register(self, address, data, strobe=0xF):
        if address == ADDRESS_SUBCARRIERS and strobe == 0xF:
            self.subcarriers_register = data & 0xFFF
        elif address == ADDRESS_SHIFT and strobe == 0xF:
            self.shift_register = data & 0x1F
        elif address == ADDRESS_STATUS and strobe & 1:
            self.flags &= ~(data & FLAGS)
        elif address >= ADDRESS_TABLE:
            delay = (address - ADDRESS_TABLE) >> 3
            part = (address >> 2) & 1
            step = list(self.table.get(delay, (0, 0)))
            word = step[part] & 0xFFFFF
            for byte in range(3):
                if strobe >> byte & 1:
                    mask = 0xFF << (8 * byte)
                    word = (word & ~mask) | (data & mask)
            step[part] = signed(word & 0xFFFFF, 20)
            self.table[delay] = tuple(step)

    def state(self):
        value = int(self.slot_full[0]) | int(self.slot_full[1]) << 1
        symbol = self.last_load
        if self.open is not None:
            value |= 1 << 2 | 1 << 3
            symbol = self.open.symbol
        elif self.prepared is not None:
            value |= 1 << 3
            symbol = self.prepared.symbol
        value |= symbol << 4 | self.position[0] << 8 | self.position[1] << 9
        return value

    # tap stream

    def send_taps(self, words_and_lasts):
        """Records offered on the tap stream; they wait while the writer's slot is full."""
        self.pending_taps.extend(words_and_lasts)
        self.settle()

    def _write_tap(self, word, last):
        slot = self.writer_slot
        if self.writer_discarding:
            if last:
                self.writer_discarding = False
                self.writer_record = 0
            return
        self.store[slot][self.writer_record] = Record.decode(word)
        if self.writer_record == SLOT_RECORDS - 1:
            if last:
                if self.late_slots:
                    self.late_slots -= 1
                else:
                    self.slot_full[slot] = True
                self.writer_slot = slot ^ 1
            else:
                self.flags |= TAP_FRAMING
                self.writer_discarding = True
            self.writer_record = 0
        elif last:
            self.flags |= TAP_FRAMING
            self.writer_record = 0
        else:
            self.writer_record += 1

    # loader

    def settle(self):
        """Run the writer, the loader and the abandon clean-up until none can move."""
        moved = True
        while moved:
            moved = False
            while self.pending_taps and not self.slot_full[self.writer_slot]:
                self._write_tap(*self.pending_taps.pop(0))
                moved = True
            if self.loading is not None and not self.hold_loads:
                self._finish_load()
                moved = True
            if self.target is not None and self.loading is None:
                self._clean_up()
                moved = True
            if (self.load_requested and self.loading is None and self.target is None
                    and self.slot_full[self.position[0]]):
                self._start_load()
                moved = True

    def _start_load(self):
        # The position moves on as the load starts, because a beat taken
        # while it runs already counts from the position after its symbol.
        slot, symbol = self.position
        base = symbol * SYMBOL_RECORDS
        records = self.store[slot][base:base + SYMBOL_RECORDS]
        subcarriers = self.subcarriers_register or 4096
        self.loading = PreparedSymbol(slot, symbol, records, self.table, subcarriers,
                                      self.shift_register)
        self.last_load = symbol
        self.load_requested = False
        if symbol == SYMBOLS - 1:
            self.position = (slot ^ 1, 0)
            self.entered = True
        else:
            self.position = (slot, symbol + 1)

    def finish_held_load(self):
        """End the held load alone, so that a load its clean-up starts is held in turn."""
        assert self.hold_loads and self.loading is not None
        self._finish_load()
        self.settle()

    def _finish_load(self):
        symbol = self.loading
        self.loading = None
        if symbol.breaks:
            self.flags |= PAIR_ORDER

        # A move by symbol 13 stays marked until a symbol of the new slot has
        # loaded, because a beat naming 13 while that load runs still belongs
        # to the slot period of symbol 13.
        if symbol.symbol == SYMBOLS - 1:
            self.slot_full[symbol.slot] = False
        else:
            self.entered = False
        self.prepared = symbol
        if self.target is None:
            self._run_passes(symbol)

    def _run_passes(self, symbol):
        """Passes into the free buffers: two after a load, then one for each
        buffer that a beat copies, up to N in all."""
        started = []
        while len(symbol.ready) < 2 and symbol.passes_run < symbol.subcarriers:
            clipped = symbol.run_pass()
            if clipped:
                self.flags |= WEIGHT_CLIP
            started.append(clipped)
        return started

    def _abandon(self, number):
        # Pending abandons chain from the target of the last one. A target
        # named by symbol 13 or more stays entered, so the period's symbol 13
        # crosses one slot boundary however many beats name it.
        self.prepared = None
        if self.target is not None:
            slot = self.target[0]
            entered = self.target_entered
        else:
            slot = self.position[0]
            entered = self.entered
        self.target_entered = number >= SYMBOLS - 1
        if number < SYMBOLS - 1:
            self.target = (slot, number + 1)
        elif entered:
            self.target = (slot, 0)
        else:
            self.leaving.append(slot)
            self.target = (slot ^ 1, 0)

    def _clean_up(self):
        self.prepared = None
        self.position = self.target
        self.entered = self.target_entered
        self.target = None
        for slot in self.leaving:
            if self.slot_full[slot]:
                self.slot_full[slot] = False
            else:
                self.late_slots = min(self.late_slots + 1, LATE_LIMIT)
        self.leaving = []
        self.load_requested = True

    # sample stream

    def beat(self, user, last, samples):
        self.settle()
        first = user & 1
        number = user >> 1
        zero = True
        closes = False
        weights = {}
        shift = 0
        note = ""
        passes = []
        if first and self.open is None:
            if self.prepared is not None and self.prepared.symbol == number:
                self.open = self.prepared
                self.prepared = None
                zero = False
                note = "open"
            else:
                self.flags |= SYMBOL_SKIP
                self._abandon(number)
                note = "skip"
        elif first:
            self.open = None
            self.flags |= EARLY_START
            self._abandon(number)
            note = "early"
        elif self.open is not None:
            zero = False
        else:
            self.flags |= OUTSIDE
            note = "outside"
        if not zero:
            symbol = self.open
            shift = symbol.shift
            weights = symbol.next_weights()
            passes = self._run_passes(symbol)
            if symbol.subcarrier == symbol.subcarriers:
                closes = True
                self.open = None
                self.load_requested = True
        if bool(last) != closes:
            self.flags |= LAST_MISMATCH
        sums = [(0, 0)] * LAYERS
        clipped = False
        if not zero:
            sums, clipped = layer_sums_flagged(weights, samples, shift)
        if clipped:
            self.flags |= OUTPUT_CLIP
        self.settle()
        return SumBeat(pack_sums(sums), int(closes), zero, note, clipped, passes)
