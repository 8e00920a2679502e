# ----------------------------------------------------------------------------
# lauter_model.py
# Bit-exact reference model of lauter
# ----------------------------------------------------------------------------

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

SUBCARRIERS_RESET = 3276
SHIFT_RESET       = 0
ID_VALUE          = 0x4C550100 | LANES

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


def combine(weights, samples, shift):
    """weights[port] and samples[port] are (I, Q) pairs of one layer."""
    real = 0
    imag = 0
    for port in range(PORTS):
        wr, wi = weights[port]
        xr, xi = samples[port]
        real += wr * xr - wi * xi
        imag += wr * xi + wi * xr
    return (clip(round_shift(real, shift), -(1 << 19), (1 << 19) - 1),
            clip(round_shift(imag, shift), -(1 << 19), (1 << 19) - 1))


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
    counted = [False] * len(records)
    opened = set()
    last_pair = None
    last_lane = None
    crossed = False
    breaks = 0
    for lane in range(LANES):
        lane_has_counted = False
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
            elif pair not in opened:
                opened.add(pair)
                crossed = False
            else:
                breaks += 1
                continue
            counted[index] = True
            last_pair = pair
            last_lane = lane
            lane_has_counted = True
    return counted, breaks


# ----------------------------------------------------------------------------
# Symbol expansion
# ----------------------------------------------------------------------------


class PreparedSymbol:
    def __init__(self, slot, symbol, records, table, subcarriers, shift):
        self.slot = slot
        self.symbol = symbol
        self.subcarriers = subcarriers
        self.shift = shift
        counted, self.breaks = mark_runs(records)
        self.taps = []
        for record, use in zip(records, counted):
            if use:
                self.taps.append([record.pair, load_value(record.coefficient), table[record.delay]])
        self.subcarrier = 0

    def next_weights(self):
        """Weights of the current subcarrier as {pair: (I, Q)}, then advance every tap."""
        totals = {}
        for tap in self.taps:
            pair, value, step = tap
            total = totals.get(pair, (0, 0))
            totals[pair] = (total[0] + value[0], total[1] + value[1])
            tap[1] = recursion(value, step)
        self.subcarrier += 1
        return {pair: weight_of_sum(total) for pair, total in totals.items()}


def layer_sums(weights, samples, shift):
    sums = []
    for layer in range(LAYERS):
        row = [weights.get((layer, port), (0, 0)) for port in range(PORTS)]
        sums.append(combine(row, samples, shift))
    return sums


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


@dataclass
class Lauter:
    table: dict = field(default_factory=dict)
    store: list = field(default_factory=lambda: [[PADDING] * SLOT_RECORDS for _ in range(2)])
    subcarriers_register: int = SUBCARRIERS_RESET
    shift_register: int = SHIFT_RESET

    def __post_init__(self):
        self.pending_taps = []
        self.reset_core()

    # resets

    def reset_core(self):
        self.slot_full = [False, False]
        self.writer_slot = 0
        self.writer_record = 0
        self.writer_discarding = False
        self.position = (0, 0)
        self.load_requested = True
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
            self.flags &= ~(data & 0x3F)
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
        if self.open is not None:
            value |= 1 << 2 | 1 << 3 | self.open.symbol << 4
        elif self.prepared is not None:
            value |= 1 << 3 | self.prepared.symbol << 4
        value |= self.position[0] << 8 | self.position[1] << 9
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
        """Run the writer and loader until neither can move."""
        moved = True
        while moved:
            moved = False
            while self.pending_taps and not self.slot_full[self.writer_slot]:
                self._write_tap(*self.pending_taps.pop(0))
                moved = True
            if self.load_requested and self.slot_full[self.position[0]]:
                self._load()
                moved = True

    def _load(self):
        slot, symbol = self.position
        base = symbol * SYMBOL_RECORDS
        records = self.store[slot][base:base + SYMBOL_RECORDS]
        subcarriers = self.subcarriers_register or 4096
        self.prepared = PreparedSymbol(slot, symbol, records, self.table, subcarriers,
                                       self.shift_register)
        if self.prepared.breaks:
            self.flags |= PAIR_ORDER
        self.load_requested = False
        if symbol == SYMBOLS - 1:
            self.slot_full[slot] = False
            self.position = (slot ^ 1, 0)
        else:
            self.position = (slot, symbol + 1)

    def _abandon(self, symbol):
        self.prepared = None
        slot = self.position[0]
        if symbol >= SYMBOLS - 1:
            self.slot_full[slot] = False
            self.position = (slot ^ 1, 0)
        else:
            self.position = (slot, symbol + 1)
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
            if symbol.subcarrier == symbol.subcarriers:
                closes = True
                self.open = None
                self.load_requested = True
        if bool(last) != closes:
            self.flags |= LAST_MISMATCH
        sums = layer_sums(weights, samples, shift) if not zero else [(0, 0)] * LAYERS
        self.settle()
        return SumBeat(pack_sums(sums), int(closes), zero, note)
