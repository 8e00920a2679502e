# ----------------------------------------------------------------------------
# test_model.py
# Tests of the lauter reference model
# ----------------------------------------------------------------------------

import cmath
import math
import random

import pytest

import lauter_model as lm
from lauter_model import Record, PADDING


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def unit_step(delay):
    angle = -2 * math.pi * delay / 4096
    real = lm.clip(round(math.cos(angle) * (1 << 19)), -(1 << 19), (1 << 19) - 1)
    imag = lm.clip(round(math.sin(angle) * (1 << 19)), -(1 << 19), (1 << 19) - 1)
    return (real, imag)


def full_table():
    return {delay: unit_step(delay) for delay in range(256)}


def symbol_records(taps):
    records = list(taps) + [PADDING] * (lm.SYMBOL_RECORDS - len(taps))
    return records[:lm.SYMBOL_RECORDS]


def slot_words(symbols):
    words = []
    for records in symbols:
        words.extend(record.encode() for record in records)
    words += [PADDING.encode()] * (lm.SLOT_RECORDS - len(words))
    return [(word, int(index == lm.SLOT_RECORDS - 1)) for index, word in enumerate(words)]


CORNERS = [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767)]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_load_is_half_coefficient():
    assert lm.load_value((-32768, 32767)) == (-32768 * 8, 32767 * 8)


def test_recursion_rounds_half_up_and_saturates():
    one = (1 << 19) - 1
    assert lm.recursion((1 << 18, 0), (1 << 18, 0)) == (1 << 17, 0)
    assert lm.recursion((1, 0), (1 << 18, 0)) == (1, 0)
    assert lm.recursion((-1, 0), (1 << 18, 0)) == (0, 0)
    assert lm.recursion((-(1 << 19), -(1 << 19)), (one, one)) == (0, -(1 << 19))
    assert lm.recursion(((1 << 19) - 1, (1 << 19) - 1), (one, -one))[0] == (1 << 19) - 1


def test_weight_rounds_and_saturates():
    assert lm.weight_of_sum((8, -8)) == (1, 0)
    assert lm.weight_of_sum((7, -9)) == (0, -1)
    assert lm.weight_of_sum((1 << 30, -(1 << 30))) == (32767, -32768)


def test_output_shift_round_saturate():
    weights = [(1 << 14, 0)] + [(0, 0)] * 3
    samples = [(3, -3)] + [(0, 0)] * 3
    assert lm.combine(weights, samples, 15) == (2, -1)
    assert lm.combine(weights, samples, 0) == (3 << 14, -3 << 14)
    big = [(32767, 32767)] * 4
    corner = [(-32768, -32768)] * 4
    assert lm.combine(big, corner, 0) == (0, -(1 << 19))
    assert lm.combine(big, corner, 31) == (0, -4)


def test_sample_hash_is_stable():
    assert lm.mix32(0) == 0
    assert lm.mix32(1) == 0x514E28B7
    assert lm.beat_samples(5, 15)[0][0] in (32767, -32768)


# ----------------------------------------------------------------------------
# R9: weights against the exact product over a full symbol
# ----------------------------------------------------------------------------

def exact_weight_error(records, table, weights_of, count):
    """Largest distance of each pair's weight from 2 x sum of c/2 x s^k, and the bound."""
    worst = 0.0
    worst_margin = math.inf
    counted, _ = lm.mark_runs(records)
    pairs = {}
    for record, use in zip(records, counted):
        if use:
            pairs.setdefault(record.pair, []).append(record)
    for pair, taps in pairs.items():
        values = []
        for record in taps:
            step = complex(*table[record.delay]) / (1 << 19)
            values.append([complex(*record.coefficient) / (1 << 16), step, 0.0])
        for k in range(count):
            exact = 2 * sum(value for value, _, _ in values)
            model = complex(*weights_of[k].get(pair, (0, 0))) / (1 << 14)
            bound = 2 * sum(error for _, _, error in values) + math.sqrt(2) * 2 ** -15
            distance = abs(model - exact)
            worst = max(worst, distance)
            worst_margin = min(worst_margin, bound - distance)
            for tap in values:
                tap[2] = abs(tap[1]) * tap[2] + math.sqrt(2) * 2 ** -20
                tap[0] *= tap[1]
    return worst, worst_margin


def corner_symbol():
    taps = []
    delays = [128, 255, 1, 0, 64, 200, 17, 99, 31, 250, 130, 77]
    for index, delay in enumerate(delays):
        layer, port = divmod(index, 4)
        taps.append(Record(CORNERS[index % 4], delay, port, layer))
    return symbol_records(taps[:12]) if len(taps) >= 12 else symbol_records(taps)


def test_r9_corner_weights_within_rounding_bound():
    table = full_table()
    records = corner_symbol()
    weights = lm.symbol_weights(records, table, 3276)
    worst, margin = exact_weight_error(records, table, weights, 3276)
    assert margin >= 0, f"weight off the exact product by {worst}"
    assert worst > 0


def clipping_weights(records, table, count):
    """The fault of R9: value starts at c and is clipped to Q1.19, no doubling."""
    counted, _ = lm.mark_runs(records)
    taps = [[r.pair, (r.coefficient[0] << 4, r.coefficient[1] << 4), table[r.delay]]
            for r, use in zip(records, counted) if use]
    taps = [[p, (lm.clip(v[0], -(1 << 19), (1 << 19) - 1), lm.clip(v[1], -(1 << 19), (1 << 19) - 1)), s]
            for p, v, s in taps]
    result = []
    for _ in range(count):
        totals = {}
        for tap in taps:
            total = totals.get(tap[0], (0, 0))
            totals[tap[0]] = (total[0] + tap[1][0], total[1] + tap[1][1])
            tap[1] = lm.recursion(tap[1], tap[2])
        result.append({p: (lm.clip((t[0] + 16) >> 5, -32768, 32767),
                           lm.clip((t[1] + 16) >> 5, -32768, 32767)) for p, t in totals.items()})
    return result


def test_r9_bound_catches_clipped_values():
    table = full_table()
    records = corner_symbol()
    weights = clipping_weights(records, table, 300)
    _, margin = exact_weight_error(records, table, weights, 300)
    assert margin < 0


# ----------------------------------------------------------------------------
# Pair runs
# ----------------------------------------------------------------------------

def lanes(lane0, lane1):
    return symbol_records(list(lane0) + [PADDING] * (12 - len(lane0))) [:12] + \
        (list(lane1) + [PADDING] * (12 - len(lane1)))[:12]


def test_padding_belongs_to_no_pair():
    records = [PADDING] * 24
    records[0] = Record((100, 0), 0, 0, 0)
    records[23] = Record((50, 0), 0, 0, 0)
    counted, breaks = lm.mark_runs(records)
    assert counted[0] and counted[23] and breaks == 0
    records[5] = Record((1, 1), 0, 3, 3)
    counted, breaks = lm.mark_runs(records)
    assert counted[5] and not counted[23] and breaks == 1


@pytest.mark.parametrize("split", range(1, 8))
def test_split_pair_sums_exactly(split):
    table = full_table()
    tap = Record((20000, -12000), 3, 2, 1)
    lane0 = [Record((1000, 0), 9, 0, 0)] * (12 - split) + [tap] * split
    lane1 = [tap] * (8 - split) + [Record((300, 5), 4, 1, 3)] * 2
    records = lanes(lane0, lane1)
    counted, breaks = lm.mark_runs(records)
    assert breaks == 0 and all(counted[:12]) and all(counted[12:22 - split])
    weights = lm.symbol_weights(records, table, 3)
    assert weights[0][(1, 2)] == lm.weight_of_sum((8 * 20000 * 8, 8 * -12000 * 8))


def test_run_crosses_lanes_once_only():
    a = Record((1, 0), 0, 0, 0)
    b = Record((1, 0), 0, 1, 0)
    records = lanes([a] * 3 + [b] * 2, [b] * 2 + [a])
    counted, breaks = lm.mark_runs(records)
    assert breaks == 1 and counted[12] and counted[13] and not counted[14]


def test_pair_may_not_reopen():
    a = Record((1, 0), 0, 0, 0)
    b = Record((1, 0), 0, 1, 0)
    records = lanes([a, b, a, b], [])
    counted, breaks = lm.mark_runs(records)
    assert counted[:4] == [True, True, False, True] and breaks == 1


def test_three_pairs_of_eight():
    table = full_table()
    pairs = [Record((5000, 1), 7, 0, 0), Record((-3000, 2), 8, 1, 1), Record((1, -9), 9, 2, 2)]
    flat = [pairs[0]] * 8 + [pairs[1]] * 8 + [pairs[2]] * 8
    records = flat[:12] + flat[12:]
    counted, breaks = lm.mark_runs(records)
    assert all(counted) and breaks == 0
    weights = lm.symbol_weights(records, table, 1)[0]
    assert weights[(1, 1)] == lm.weight_of_sum((8 * -3000 * 8, 8 * 2 * 8))


# ----------------------------------------------------------------------------
# Slots, framing and flags
# ----------------------------------------------------------------------------

def simple_slot(seed=1):
    rng = random.Random(seed)
    symbols = []
    for _ in range(lm.SYMBOLS):
        taps = [Record((rng.randrange(-9000, 9000), rng.randrange(-9000, 9000)), rng.randrange(4),
                       port, layer) for layer in range(4) for port in range(4)]
        symbols.append(symbol_records(taps))
    return symbols


def model_with_slot():
    model = lm.Lauter(table={d: unit_step(d) for d in range(4)})
    model.send_taps(slot_words(simple_slot()))
    return model


def test_slot_fills_and_symbol_opens():
    model = model_with_slot()
    assert model.slot_full == [True, False] and model.prepared.symbol == 0
    out = model.beat(1, 0, lm.beat_samples(1, 0))
    assert not out.zero and model.open is not None
    assert model.state() & 0x1FFF == (1 | 1 << 2 | 1 << 3 | 1 << 9)


def test_symbol_closes_at_n_and_next_loads():
    model = model_with_slot()
    model.subcarriers_register = 3
    model.send_taps([])
    model.prepared.subcarriers = 3
    outs = [model.beat(1 if k == 0 else 0, int(k == 2), lm.beat_samples(k, 0)) for k in range(3)]
    assert [o.last for o in outs] == [0, 0, 1] and model.flags == lm.OUTPUT_CLIP
    assert model.prepared.symbol == 1 and model.prepared.subcarriers == 3


def test_framing_rows_and_flags():
    model = model_with_slot()
    samples = lm.beat_samples(0, 0)
    assert model.beat(0, 0, samples).zero and model.flags == lm.OUTSIDE
    assert model.beat(1 | 3 << 1, 0, samples).zero and model.flags & lm.SYMBOL_SKIP
    assert model.position == (0, 5) and model.prepared.symbol == 4
    assert not model.beat(1 | 4 << 1, 0, samples).zero
    assert model.beat(1 | 6 << 1, 1, samples).zero
    assert model.flags & lm.EARLY_START and model.flags & lm.LAST_MISMATCH
    assert model.prepared.symbol == 7


def test_skip_past_thirteen_releases_slot():
    model = model_with_slot()
    model.beat(1 | 13 << 1, 0, lm.beat_samples(0, 0))
    assert model.slot_full == [False, False] and model.position == (1, 0)
    assert model.prepared is None


def test_tap_framing_rules():
    model = lm.Lauter(table={d: unit_step(d) for d in range(4)})
    words = slot_words(simple_slot())
    model.send_taps(words[:10] + [(words[10][0], 1)])
    assert model.flags & lm.TAP_FRAMING and model.slot_full == [False, False]
    model.flags = 0
    model.send_taps([(w, 0) for w, _ in words] + [(0, 0), (0, 1)])
    assert model.flags & lm.TAP_FRAMING and model.slot_full == [False, False]
    model.send_taps(words)
    assert model.slot_full == [True, False] and model.writer_slot == 1


def test_core_reset_resyncs_by_symbol_number():
    model = model_with_slot()
    model.beat(1, 0, lm.beat_samples(0, 0))
    model.reset_core()
    model.send_taps(slot_words(simple_slot()))
    assert model.beat(1 | 2 << 1, 0, lm.beat_samples(0, 0)).zero
    assert model.prepared.symbol == 3


def test_table_write_merges_bytes():
    model = lm.Lauter()
    model.write_register(0x800 + 8 * 5, 0x000ABCDE)
    model.write_register(0x804 + 8 * 5, 0xFFF80001)
    model.write_register(0x800 + 8 * 5, 0x00001200, 0b0010)
    assert model.table[5] == (lm.signed(0xA12DE, 20), lm.signed(0x80001, 20))


# ----------------------------------------------------------------------------
# Loader position, abandons and late slots
# ----------------------------------------------------------------------------

def one_beat_model(slots=2):
    """Slots of distinct taps, and symbols of one subcarrier that open and close in one beat."""
    model = lm.Lauter(table={d: unit_step(d) for d in range(4)}, subcarriers_register=1)
    for seed in range(1, slots + 1):
        model.send_taps(slot_words(simple_slot(seed)))
    return model


def play(model, numbers):
    for number in numbers:
        out = model.beat(1 | number << 1, 1, lm.beat_samples(number, 0))
        assert out.note == "open" and out.last


def skip(model, number):
    assert model.beat(1 | number << 1, 0, lm.beat_samples(number, 0)).note == "skip"


def from_slot(model, seed, symbol):
    """True when the prepared symbol holds the steps of a symbol of simple_slot(seed)."""
    records = simple_slot(seed)[symbol]
    return [tap[2] for tap in model.prepared.taps] == [model.table[r.delay] for r in records if r.valid]


def test_load_of_thirteen_moves_and_empties_slot():
    model = one_beat_model()
    play(model, range(13))
    assert model.position == (1, 0) and model.entered
    assert model.slot_full == [False, True] and model.prepared.symbol == 13


@pytest.mark.parametrize("held, number", [(True, 13), (True, 14), (True, 15), (False, 14), (False, 15)])
def test_thirteen_after_its_load_keeps_new_slot(held, number):
    model = one_beat_model()
    play(model, range(12))
    model.hold_loads = held
    play(model, [12])
    assert (model.loading is not None) == held
    skip(model, number)
    model.hold_loads = False
    model.settle()
    assert model.slot_full == [False, True] and model.late_slots == 0
    assert model.prepared.slot == 1 and model.prepared.symbol == 0 and model.position == (1, 1)
    assert model.state() & 0x1FFF == 0x30A


@pytest.mark.parametrize("number", [0, 5, 11])
def test_abandon_during_load_of_thirteen_goes_to_new_slot(number):
    model = one_beat_model()
    play(model, range(12))
    model.hold_loads = True
    play(model, [12])
    skip(model, number)
    model.hold_loads = False
    model.settle()
    assert model.slot_full == [False, True]
    assert model.prepared.slot == 1 and model.prepared.symbol == number + 1
    assert from_slot(model, 2, number + 1)


def test_load_of_the_new_slot_ends_its_hold_on_the_loader():
    model = one_beat_model()
    play(model, range(14))
    assert not model.entered and model.prepared.slot == 1 and model.prepared.symbol == 0
    skip(model, 13)
    assert model.slot_full == [False, False] and model.position == (0, 0)
    assert model.prepared is None and model.late_slots == 0


def test_thirteen_restarted_while_open_keeps_the_new_slot():
    model = one_beat_model()
    play(model, range(12))
    model.subcarriers_register = 2
    play(model, [12])
    assert model.prepared.symbol == 13 and model.entered
    assert model.beat(1 | 13 << 1, 0, lm.beat_samples(13, 0)).note == "open"
    assert model.entered
    assert model.beat(1 | 13 << 1, 0, lm.beat_samples(13, 1)).note == "early"
    assert model.slot_full == [False, True] and model.late_slots == 0
    assert model.prepared.slot == 1 and model.prepared.symbol == 0 and from_slot(model, 2, 0)
    assert model.state() & 0x1FFF == 0x30A


@pytest.mark.parametrize("number", [13, 14, 15])
def test_thirteen_named_in_the_load_after_its_restart(number):
    model = one_beat_model(slots=3)
    play(model, range(12))
    model.subcarriers_register = 2
    play(model, [12])
    assert model.slot_full == [True, True] and model.position == (1, 0)
    assert model.beat(1 | 13 << 1, 0, lm.beat_samples(13, 0)).note == "open"

    # the restart's clean-up starts the load of slot 1 symbol 0
    model.hold_loads = True
    assert model.beat(1 | 13 << 1, 0, lm.beat_samples(13, 1)).note == "early"
    assert model.loading.slot == 1 and model.loading.symbol == 0 and model.target is None
    assert model.beat(0, 0, lm.beat_samples(13, 2)).note == "outside"
    skip(model, number)
    assert model.target == (1, 0) and model.leaving == []
    assert model.beat(0, 1, lm.beat_samples(13, 3)).note == "outside"

    # one beat a symbol again from the next load
    model.subcarriers_register = 1
    model.hold_loads = False
    model.settle()
    assert model.slot_full == [True, True] and model.late_slots == 0
    assert model.prepared.slot == 1 and model.prepared.symbol == 0 and from_slot(model, 2, 0)
    assert model.state() & 0x1FFF == 0x30B

    # period 2 from the second slot, period 3 from the third
    play(model, range(14))
    assert model.prepared.slot == 0 and from_slot(model, 3, 0)


@pytest.mark.parametrize("number", [13, 14, 15])
def test_thirteen_named_in_its_own_load_and_the_next(number):
    model = one_beat_model()
    play(model, range(12))
    model.hold_loads = True
    play(model, [12])
    skip(model, 13)
    assert model.target == (1, 0) and model.leaving == []

    # the load of symbol 13 ends, and its clean-up starts slot 1 symbol 0
    model.finish_held_load()
    assert model.loading.slot == 1 and model.loading.symbol == 0
    assert model.slot_full == [False, True] and model.target is None
    skip(model, number)
    assert model.target == (1, 0) and model.leaving == []
    model.hold_loads = False
    model.settle()
    assert model.slot_full == [False, True] and model.late_slots == 0
    assert model.prepared.slot == 1 and model.prepared.symbol == 0 and from_slot(model, 2, 0)
    assert model.state() & 0x1FFF == 0x30A


def test_every_abandon_naming_thirteen_is_held():
    model = one_beat_model()
    play(model, range(12))
    model.hold_loads = True
    play(model, [12])
    skip(model, 13)
    skip(model, 13)
    skip(model, 14)
    assert model.target == (1, 0) and model.leaving == []
    model.hold_loads = False
    model.settle()
    assert model.slot_full == [False, True] and model.late_slots == 0
    assert model.prepared.slot == 1 and model.prepared.symbol == 0 and from_slot(model, 2, 0)
    assert model.state() & 0x1FFF == 0x30A


def test_symbol_below_thirteen_ends_the_hold():
    model = one_beat_model()
    play(model, range(12))
    model.hold_loads = True
    play(model, [12])
    skip(model, 13)
    skip(model, 4)
    skip(model, 13)
    assert model.target == (0, 0) and model.leaving == [1]
    model.hold_loads = False
    model.settle()
    assert model.slot_full == [False, False] and model.late_slots == 0


def test_pending_abandons_take_effect_in_order():
    model = one_beat_model()
    play(model, range(11))
    model.hold_loads = True
    play(model, [11])
    assert model.loading.symbol == 12
    skip(model, 13)
    assert model.target == (1, 0) and model.leaving == [0]
    skip(model, 0)
    assert model.target == (1, 1) and model.leaving == [0]
    model.hold_loads = False
    model.settle()
    assert model.slot_full == [False, True] and model.late_slots == 0
    assert model.prepared.slot == 1 and model.prepared.symbol == 1
    assert from_slot(model, 2, 1)
    assert model.state() & 0x1FFF == 0x51A


def test_slot_left_empty_drops_the_next_completed_slot():
    model = lm.Lauter(table={d: unit_step(d) for d in range(4)}, subcarriers_register=1)
    for number in range(lm.SYMBOLS):
        skip(model, number)
    assert model.late_slots == 1 and model.position == (1, 0)
    model.send_taps(slot_words(simple_slot(1)))
    assert model.slot_full == [False, False] and model.writer_slot == 1 and model.late_slots == 0
    model.send_taps(slot_words(simple_slot(2)) + slot_words(simple_slot(3)) + slot_words(simple_slot(4)))
    assert model.slot_full == [True, True] and len(model.pending_taps) == lm.SLOT_RECORDS
    assert model.prepared.slot == 1 and from_slot(model, 2, 0)
    play(model, range(14))
    assert model.prepared.slot == 0 and from_slot(model, 3, 0)
    assert model.slot_full == [True, True] and not model.pending_taps


def test_fullness_is_judged_at_the_clean_up():
    # Slot 1 is left while empty, and filled before the abandons take effect.
    model = one_beat_model(slots=1)
    play(model, range(11))
    model.hold_loads = True
    play(model, [11])
    skip(model, 13)
    skip(model, 5)
    skip(model, 13)
    assert model.leaving == [0, 1] and not model.slot_full[1]
    model.send_taps(slot_words(simple_slot(2)))
    assert model.slot_full == [True, True]
    model.hold_loads = False
    model.settle()
    assert model.slot_full == [False, False] and model.late_slots == 0
    assert model.position == (0, 0) and model.writer_slot == 0


def test_late_slots_count_up_to_255():
    model = lm.Lauter(table={d: unit_step(d) for d in range(4)})
    for _ in range(300):
        for number in range(lm.SYMBOLS):
            skip(model, number)
    assert model.late_slots == lm.LATE_LIMIT == 255
    model.send_taps(slot_words(simple_slot(1)) * 255 + slot_words(simple_slot(2)))
    assert model.late_slots == 0 and model.slot_full == [False, True]


def test_core_reset_clears_late_slots_and_pending_abandons():
    model = one_beat_model()
    play(model, range(11))
    model.hold_loads = True
    play(model, [11])
    skip(model, 13)
    model.reset_core()
    assert model.late_slots == 0 and model.target is None and model.leaving == []
    assert model.loading is None and model.position == (0, 0) and not model.entered


def test_state_symbol_is_the_last_load_when_none_is_prepared():
    model = lm.Lauter(table={d: unit_step(d) for d in range(4)}, subcarriers_register=1)
    assert model.state() == 0
    model.send_taps(slot_words(simple_slot(1)))
    play(model, range(14))
    assert model.prepared is None and model.open is None
    assert model.state() == 13 << 4 | 1 << 8

    # An abandon with no slot to load keeps the number of the last load.
    skip(model, 4)
    assert model.loading is None and model.position == (1, 5)
    assert model.state() == 13 << 4 | 1 << 8 | 5 << 9

    # The number changes as the load starts, before the symbol is prepared.
    model.hold_loads = True
    model.send_taps(slot_words(simple_slot(2)))
    assert model.loading.symbol == 5 and model.prepared is None
    assert model.state() == 0b10 | 5 << 4 | 1 << 8 | 6 << 9
    model.hold_loads = False
    model.settle()
    assert model.state() == 0b10 | 1 << 3 | 5 << 4 | 1 << 8 | 6 << 9

    model.reset_core()
    assert model.state() == 0


# ----------------------------------------------------------------------------
# Clipping flags
# ----------------------------------------------------------------------------

HOLD_STEP = ((1 << 19) - 1, 0)
QUARTER   = (0, (1 << 19) - 1)
TOP       = 32767
BOTTOM    = -32768
HIGH      = (1 << 19) - 1
LOW       = -(1 << 19)


def held(layer, port, real=0, imag=0, count=1, delay=0):
    return [Record((real, imag), delay, port, layer)] * count


def clips_of(records, passes=3, table=None):
    symbol = lm.PreparedSymbol(0, 0, records, table or {0: HOLD_STEP, 1: QUARTER}, passes, 0)
    return [symbol.run_pass() for _ in range(passes)]


def test_id_is_version_2():
    assert lm.ID_VALUE == 0x4C550202


@pytest.mark.parametrize("part", [0, 1])
def test_output_at_the_limits_is_not_a_clip(part):
    def sample(value):
        return (value, 0) if part == 0 else (0, value)

    high = lm.combine_flagged([(1, 0), (-15, 0), (0, 0), (0, 0)], [sample(TOP), sample(BOTTOM)] + [(0, 0)] * 2, 0)
    low = lm.combine_flagged([(16, 0)] + [(0, 0)] * 3, [sample(BOTTOM)] + [(0, 0)] * 3, 0)
    assert high == (sample(HIGH), False)
    assert low == (sample(LOW), False)


@pytest.mark.parametrize("part", [0, 1])
def test_output_one_past_the_limits_clips(part):
    def sample(value):
        return (value, 0) if part == 0 else (0, value)

    high = lm.combine_flagged([(1, 0), (-16, 0), (0, 0), (0, 0)], [sample(TOP), sample(BOTTOM)] + [(0, 0)] * 2, 0)
    low = lm.combine_flagged([(16, 0), (-1, 0), (0, 0), (0, 0)], [sample(BOTTOM), sample(1)] + [(0, 0)] * 2, 0)
    assert high == (sample(HIGH), True)
    assert low == (sample(LOW), True)


def test_output_rounding_decides_the_clip():
    samples = [(TOP, 0), (BOTTOM, 0), (0, 0), (0, 0)]
    # 2^20 - 2 rounds to 0x7FFFF, 2^20 - 1 to 2^19
    assert lm.combine_flagged([(2, 0), (-30, 0)] + [(0, 0)] * 2, samples, 1) == ((HIGH, 0), False)
    assert lm.combine_flagged([(1, 0), (-31, 0)] + [(0, 0)] * 2, samples, 1) == ((HIGH, 0), True)
    # -2^20 - 1 rounds to 0x80000, -2^20 - 2 below it
    negative = [(BOTTOM, 0), (1, 0), (0, 0), (0, 0)]
    assert lm.combine_flagged([(32, 0), (-1, 0)] + [(0, 0)] * 2, negative, 1) == ((LOW, 0), False)
    assert lm.combine_flagged([(32, 0), (-2, 0)] + [(0, 0)] * 2, negative, 1) == ((LOW, 0), True)


@pytest.mark.parametrize("part", [0, 1])
def test_weight_limits(part):
    def total(value):
        return (value, 0) if part == 0 else (0, value)

    # 0x7FFF from sums up to 0x7FFF.7 and 0x8000 from -0x8000.8
    assert not lm.weight_clips(total(524279)) and lm.weight_of_sum(total(524279)) == total(32767)
    assert lm.weight_clips(total(524280))
    assert not lm.weight_clips(total(-524296)) and lm.weight_of_sum(total(-524296)) == total(-32768)
    assert lm.weight_clips(total(-524297))


def test_each_lane_part_and_sign_clips_at_its_entry():
    for lane in (0, 1):
        for part in (0, 1):
            for value in (TOP, BOTTOM):
                coefficient = (value, 0) if part == 0 else (0, value)
                busy = held(0, 1, 100, 100, 2) + held(2, 3, *coefficient, 3) + held(3, 0, 50, 0)
                records = lanes(busy, []) if lane == 0 else lanes([], busy)
                assert clips_of(records) == [[(lane, 4)]] * 3


def test_exact_weights_are_not_clips():
    lane0 = held(0, 0, TOP, 0, 2) + held(1, 1, BOTTOM, 0, 2) + held(2, 2, 0, TOP, 2) + held(3, 3, 0, BOTTOM, 2)
    lane1 = held(0, 1, TOP, 0) + held(0, 1, TOP - 1, 0) + held(0, 1, 1, 0)
    lane1 += held(1, 2, 0, BOTTOM, 2) + held(1, 2, 0, -1)
    assert clips_of(lanes(lane0, lane1)) == [[]] * 3
    weights = lm.symbol_weights(lanes(lane0, lane1), {0: HOLD_STEP}, 1)[0]
    assert weights[(0, 1)] == (TOP, 0) and weights[(1, 2)] == (0, BOTTOM)


def test_running_weight_clips_when_final_does_not():
    records = lanes(held(1, 1, TOP, 0, 3) + held(1, 1, BOTTOM, 0, 2) + held(2, 0, 10, 10), [])
    assert clips_of(records) == [[(0, 2)]] * 3
    weights = lm.symbol_weights(records, {0: HOLD_STEP}, 1)[0]
    assert weights[(1, 1)] == lm.weight_of_sum((3 * TOP * 8 + 2 * BOTTOM * 8, 0))
    assert not lm.weight_clips((3 * TOP * 8 + 2 * BOTTOM * 8, 0))


def test_head_entries_are_not_written():
    # Three taps at the top saturate when they run first in a lane. As the
    # head entries of lane 1 they are added only to lane 0's final write,
    # which lands exactly on 0x7FFF.
    pair = (2, 1)
    assert clips_of(lanes(held(*pair, TOP, 0, 3) + held(*pair, BOTTOM, 0), [])) == [[(0, 2)]] * 3
    assert clips_of(lanes(held(*pair, BOTTOM, 0) + held(*pair, TOP, 0, 3) + held(3, 3, 5, 5), [])) == [[]] * 3
    split = lanes(held(*pair, BOTTOM, 0), held(*pair, TOP, 0, 3) + held(3, 3, 5, 5))
    assert clips_of(split) == [[]] * 3
    heads = lm.mark_heads(split)[1]
    assert heads[12:15] == [True] * 3 and not heads[15] and not heads[0]


def test_final_write_adds_the_next_lane_head():
    records = lanes(held(0, 0, 400, 0, 3) + held(3, 1, 0, BOTTOM, 2), held(3, 1, 0, BOTTOM) + held(1, 1, 9, 9))
    assert clips_of(records) == [[(0, 11)]] * 3


def test_last_pair_is_written_again_in_slot_eleven():
    records = lanes(held(0, 0, 400, 0, 2) + held(1, 2, TOP, 0, 3), [])
    assert clips_of(records) == [[(0, 4), (0, 11)]] * 3


def test_weight_clip_follows_the_pass():
    # A tap turned a quarter each pass joins two held ones: its pair saturates
    # on pass 2 only, which the first beat starts.
    lane0 = held(1, 3, TOP, 0, 2) + held(1, 3, BOTTOM, 0, delay=1) + held(0, 0, 7, 7)
    records = lanes(lane0, [])
    assert clips_of(records, 5) == [[], [], [(0, 2)], [], []]
    table = {0: HOLD_STEP, 1: QUARTER}
    model = lm.Lauter(table=dict(table), subcarriers_register=4, shift_register=31)
    model.send_taps(slot_words([records] * lm.SYMBOLS))
    assert model.flags == 0 and model.prepared.passes_run == 2
    out = model.beat(1, 0, lm.beat_samples(0, 0))
    assert out.passes == [[(0, 2)]] and model.flags == lm.WEIGHT_CLIP
    model.write_register(lm.ADDRESS_STATUS, lm.WEIGHT_CLIP)
    outs = [model.beat(0, int(k == 3), lm.beat_samples(k, 0)) for k in range(1, 4)]
    assert [out.passes for out in outs] == [[[]], [], []] and model.flags == 0


def test_status_flags_clear_and_reset():
    model = lm.Lauter(table={0: HOLD_STEP}, subcarriers_register=4, shift_register=0)
    clipping = lanes(held(0, 0, 34, 0) + held(1, 1, TOP, 0, 3) + held(2, 2, 1, 1), [])
    model.send_taps(slot_words([clipping] * lm.SYMBOLS))
    assert model.flags == lm.WEIGHT_CLIP
    out = model.beat(1, 0, [(TOP, BOTTOM)] * 4)
    assert out.clipped and model.flags == lm.WEIGHT_CLIP | lm.OUTPUT_CLIP
    model.flags |= lm.PAIR_ORDER
    model.write_register(lm.ADDRESS_STATUS, lm.OUTPUT_CLIP)
    assert model.flags == lm.WEIGHT_CLIP | lm.PAIR_ORDER
    model.write_register(lm.ADDRESS_STATUS, 0xFF, strobe=0b1110)
    assert model.flags == lm.WEIGHT_CLIP | lm.PAIR_ORDER
    model.write_register(lm.ADDRESS_STATUS, 0xFFFFFF7F)
    assert model.flags == lm.WEIGHT_CLIP
    model.reset_axil()
    assert model.flags == lm.WEIGHT_CLIP
    model.reset_core()
    assert model.flags == 0
