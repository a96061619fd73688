"""Self checks of the reference model."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

import numpy as np

from model import coefficients
from model.acs_coeff import COEFF_I, COEFF_Q
from model.acs_model import (
    BAND_ENABLE,
    DISCARDED,
    DROPPED,
    ID,
    INT_LENGTH,
    LINK_DROPS,
    RB_REJECTED,
    BandFilter,
    Core,
    Correlator,
    packet_word,
    sample_word,
)

PLUS_ONE = sample_word([4] * 8)
MINUS_ONE = sample_word([3] * 8)


def samples(core, count, tag=0, sample=PLUS_ONE):
    for _ in range(count):
        core.step(1, 0, tag, sample)


def until(core, edge, tag=0, sample=PLUS_ONE):
    samples(core, edge - core.cycle, tag, sample)


def start_tag(core, tag=1):
    core.step(1, 0, tag, PLUS_ONE)


def write(core, address, data):
    core.step(1, 1, 0, packet_word(0, address, data))


def readback(core, address):
    core.step(1, 1, 0, packet_word(1, address))


def bank_word(record, index):
    return record.words[2 * index], record.words[2 * index + 1]


# Coefficients

def test_coefficients_match_generator():
    coeff_i, coeff_q = coefficients.generate()
    assert coeff_i == COEFF_I and coeff_q == COEFF_Q
    for band in range(4):
        assert max(max(abs(v) for v in COEFF_I[band]), max(abs(v) for v in COEFF_Q[band])) == 31


# Filter

def test_filter_impulse():
    # Band 0 I taps sum to 57 and Q taps to -31, and h_I[4] = -1, h_I[12] = 31, h_I[20] = 0.
    band_filter = BandFilter()
    for _ in range(3):
        y_i, y_q, valid = band_filter.push(True, PLUS_ONE)
    assert valid and y_i[0] == 14 and y_q[0] == -8

    codes = [4] * 8
    codes[3] = 7
    outputs = [band_filter.push(True, sample)[0][0] for sample in (sample_word(codes), PLUS_ONE, PLUS_ONE, PLUS_ONE)]
    assert outputs == [12, 60, 14, 14], outputs

    for _ in range(3):
        y_i, y_q, _ = band_filter.push(True, MINUS_ONE)
    assert y_i[0] == -15 and y_q[0] == 7


def test_filter_every_band_matches_formula():
    rng = np.random.default_rng(3)
    words = [int(v) for v in rng.integers(0, 1 << 24, 6)]
    x = [2 * ((w >> (3 * k)) & 7) - 7 for w in words for k in range(8)]
    band_filter = BandFilter()
    for m, word in enumerate(words):
        y_i, y_q, valid = band_filter.push(True, word)
        if m < 2:
            assert not valid
            continue
        for band in range(4):
            assert y_i[band] == sum(COEFF_I[band][n] * x[8 * m + 7 - n] for n in range(24)) // 4
            assert y_q[band] == sum(COEFF_Q[band][n] * x[8 * m + 7 - n] for n in range(24)) // 4


def test_gap_invalidates_two_more_band_samples():
    band_filter = BandFilter()
    flags = [band_filter.push(is_sample, PLUS_ONE)[2] for is_sample in [True] * 4 + [False] + [True] * 4]
    assert flags == [False, False, True, True, False, False, False, True, True]


# Correlator

def test_lag_product():
    # (1 - j)(1 + j)* = -2j at every lag k > 0, and |1 - j|^2 = 2 at lag 0
    correlator = Correlator(32)
    ones = np.ones(4, dtype=np.int64)
    for _ in range(31):
        assert not correlator.push(ones, ones, True, True)
    assert correlator.push(ones, -ones, True, True)
    real, imag, states = correlator.take_frame()
    assert list(real[2]) == [2] + [0] * 31
    assert list(imag[2]) == [0] + [-2] * 31
    assert list(states[2]) == [1, 0, 0, 1, 1]


# Frames, gaps and drain

def test_one_packet_leaves_94_product_valid_samples():
    core = Core()
    until(core, 200)
    start_tag(core)
    until(core, 250)
    readback(core, ID)
    until(core, 328)
    start_tag(core)
    until(core, 328 + 8 * 128 + 100)

    record = core.records[0]
    assert record.seq == 0 and not record.discarded
    assert bank_word(record, 34) == (94, 1)
    assert core.counts[0].samples == 125 and core.counts[0].edge == 327 + 7
    assert core.replies == [(ID, 0x220, 250)]


def test_alternate_valid_integrates_nothing():
    core = Core()
    start_tag(core)
    for edge in range(1, 300):
        core.step(edge % 2 == 0, 0, 0, PLUS_ONE)
    assert all(count.samples == 0 for count in core.counts)


def drain_boundary(tag_edge):
    core = Core()
    until(core, 100)
    start_tag(core)
    until(core, tag_edge)
    start_tag(core)
    until(core, tag_edge + 8 * 128 + 400)
    return core


def test_frame_72_words_after_drain_is_discarded():
    core = drain_boundary(300)
    first = core.integrations[0]
    assert first["end_edge"] == 299 and first["frames_drained"] == 1 and first["discarded_last"]
    assert core.status["DISCARDED"] == 1
    record = core.records[0]
    assert record.discarded and (record.header() >> 27) & 1 == 1
    assert bank_word(record, 34)[1] == 1


def test_frame_73_words_after_drain_is_drained():
    core = drain_boundary(301)
    first = core.integrations[0]
    assert first["frames_drained"] == 2 and not first["discarded_last"]
    assert core.status["DISCARDED"] == 0
    assert bank_word(core.records[0], 34) == (128 + 73, 2)


def test_integration_without_drained_frame_passes_its_pair():
    core = Core()
    until(core, 100)
    start_tag(core)
    until(core, 228)
    start_tag(core)
    until(core, 240)
    start_tag(core)
    until(core, 240 + 8 * 128 + 100)
    second, third = core.integrations[1], core.integrations[2]
    assert second["dropped"] and second["reason"] == "no drained frame"
    assert third["pair"] == second["pair"] == 1 and third["seq"] == 2
    assert core.status["DROPPED"] == 1 and core.status["DISCARDED"] == 1
    assert [record.seq for record in core.records] == [0] * 4 + [2] * 4


def test_start_tag_within_8_words_is_ignored():
    core = Core()
    start_tag(core)
    until(core, 7)
    start_tag(core)
    until(core, 20)
    start_tag(core)
    assert [i["start_edge"] for i in core.integrations] == [0, 20]
    assert [i["seq"] for i in core.integrations] == [0, 1]


def test_no_free_pair_drops_integration():
    core = Core(readout=lambda start, words: 10**9)
    start_tag(core)
    until(core, 3 * 8 * 128)
    assert [i["pair"] for i in core.integrations] == [0, 1, None]
    assert core.integrations[2]["reason"] == "no free pair"
    assert core.status["DROPPED"] == 1
    assert len(core.records) == 8


def test_lag_sums_against_direct_sum():
    # Random words with gaps and packets, summed straight from the formulas of the
    # specification for integration 0 (words 40 to 1063).
    rng = np.random.default_rng(7)
    total = 1200
    kinds = rng.choice(3, size=total, p=[0.97, 0.02, 0.01])
    words = [int(v) for v in rng.integers(0, 1 << 24, total)]
    core = Core()
    for edge in range(total):
        valid = kinds[edge] != 1
        packet = kinds[edge] == 2
        data = packet_word(1, ID) if packet else words[edge]
        core.step(valid, packet, 1 if edge == 40 else 0, data)

    is_sample = [kinds[m] == 0 for m in range(total)]
    x = [2 * ((w >> (3 * k)) & 7) - 7 for w in words for k in range(8)]
    records = {record.band: record for record in core.records if record.seq == 0}
    for band in range(4):
        codes = []
        for m in range(total):
            if m < 2:
                codes.append((0, 0))
                continue
            y_i = sum(COEFF_I[band][n] * x[8 * m + 7 - n] for n in range(24)) // 4
            y_q = sum(COEFF_Q[band][n] * x[8 * m + 7 - n] for n in range(24)) // 4
            codes.append(tuple(1 if y > 64 else -1 if y < -64 else 0 for y in (y_i, y_q)))
        real = [0] * 32
        imag = [0] * 32
        states = [0] * 5
        for m in range(40, 40 + 8 * 128):
            if not all(is_sample[m - 33:m + 1]):
                continue
            i, q = codes[m]
            for k in range(32):
                i_old, q_old = codes[m - k]
                real[k] += i * i_old + q * q_old
                imag[k] += q * i_old - i * q_old
            states = [a + b for a, b in zip(states, [i == 1, i == -1, q == 1, q == -1, 1])]
        expected = []
        for low, high in list(zip(real, imag)) + [(states[0], states[1]), (states[2], states[3]), (states[4], 8)]:
            expected += [low & 0xFFFFFFFF, high & 0xFFFFFFFF]
        assert records[band].words == expected, band


# Count windows

def test_phase_change_splits_window():
    core = Core()
    start_tag(core)
    until(core, 50)
    samples(core, 1, tag=2)
    until(core, 128, tag=2)
    samples(core, 1, tag=0)
    until(core, 300)
    windows = [(c.edge, c.phase, c.samples) for c in core.counts]
    assert windows[:3] == [(49 + 7, 0, 48), (127 + 7, 1, 78), (255 + 7, 0, 128)], windows


def test_start_tag_and_phase_change_end_one_window():
    core = Core()
    start_tag(core)
    until(core, 60)
    start_tag(core, tag=3)
    until(core, 300, tag=2)
    windows = [(c.edge, c.phase, c.samples) for c in core.counts]
    assert windows[:2] == [(59 + 7, 0, 58), (187 + 7, 1, 128)], windows
    assert [i["start_edge"] for i in core.integrations] == [0, 60]


def test_disabled_band_counts_zero_and_gives_no_record():
    core = Core()
    write(core, BAND_ENABLE, 0x5)
    write(core, 0x0, 0)
    until(core, 129)
    start_tag(core)
    until(core, 129 + 8 * 128 + 100)
    assert core.integrations[0]["enables"] == 0x5
    assert [record.band for record in core.records] == [0, 2]
    assert all(count.counts[1] == 0 and count.counts[3] == 0 for count in core.counts)
    assert all(count.counts[0] > 0 for count in core.counts)


# Configuration

def config_boundary(distance):
    core = Core()
    until(core, 10)
    write(core, BAND_ENABLE, 0x1)
    until(core, 10 + distance)
    start_tag(core)
    until(core, 10 + distance + 8)
    start_tag(core)
    return [i["enables"] for i in core.integrations]


def test_write_127_words_before_start():
    assert config_boundary(127) == [0xF, 0x1]


def test_write_128_words_before_start():
    assert config_boundary(128) == [0x1, 0x1]


def test_later_write_holds_back_earlier_one():
    # The latest write is 28 words before the first start, so neither write is in force there.
    core = Core()
    until(core, 10)
    write(core, BAND_ENABLE, 0x1)
    until(core, 110)
    write(core, 0x0, 0x100)
    until(core, 138)
    start_tag(core)
    until(core, 238)
    start_tag(core)
    assert [i["enables"] for i in core.integrations] == [0xF, 0x1]


def test_readback_after_write():
    core = Core()
    readback(core, 0x0)
    write(core, 0x0, 0x123)
    readback(core, 0x0)
    write(core, INT_LENGTH, 3)
    readback(core, INT_LENGTH)
    write(core, DROPPED, 5)
    readback(core, DROPPED)
    readback(core, 0xF)
    assert core.replies == [(0x0, 0x040, 0), (0x0, 0x123, 2), (INT_LENGTH, 8, 4), (DROPPED, 0, 6), (0xF, 0, 7)]


def test_readback_queue_holds_16():
    # Integration 0 is full at 1023 + 73 and its read-out of 284 link words runs to 1680,
    # so its first record boundary after the start is at 1242.
    core = Core()
    start_tag(core)
    until(core, 1100)
    for _ in range(17):
        readback(core, ID)
    until(core, 1242)
    readback(core, ID)
    assert core.status["RB_REJECTED"] == 1
    assert len(core.replies) == 17 and core.replies[-1][2] == 1242


# Status counter clear (release 1.2)

def test_id_reads_version_2_and_ignores_writes():
    core = Core()
    readback(core, ID)
    write(core, ID, 0x7FFFF)
    readback(core, ID)
    write(core, 0xF, 0x7FFFF)
    readback(core, 0xF)
    assert core.replies == [(ID, 0x220, 0), (ID, 0x220, 2), (0xF, 0, 4)]


def stalled_core():
    # Both pairs stay full, so every later integration start finds no free pair
    return Core(readout=lambda start, words: 10**9)


def test_clear_sets_counter_to_0_whatever_data():
    # the third integration starts at word 2,048 and finds no free pair
    core = stalled_core()
    start_tag(core)
    until(core, 2 * 8 * 128 + 5)
    readback(core, DROPPED)
    write(core, DROPPED, 0x7FFFF)
    readback(core, DROPPED)
    write(core, DROPPED, 0)
    readback(core, DROPPED)
    assert [value for _, value, _ in core.replies] == [1, 0, 0]


def test_clear_and_drop_in_one_word():
    # Drops at the automatic start of word 2,048 and at a tag at 2,078; the integration that the tag
    # starts ends at 3,101, and the next one starts automatically at 3,102 with no free pair. A clear
    # taken in that word or the word before leaves that drop counted, a clear in the word after does not.
    outcomes = []
    for offset in (-1, 0, 1):
        core = stalled_core()
        start_tag(core)
        until(core, 2 * 8 * 128 + 30)
        start_tag(core)
        assert core.status["DROPPED"] == 2
        until(core, 3102 + offset)
        write(core, DROPPED, 0x5A5A5)
        until(core, 3105)
        readback(core, DROPPED)
        outcomes.append(core.replies[-1][1])
        assert [i["start_edge"] for i in core.integrations][-1] == 3102 and core.integrations[-1]["dropped"]
    assert outcomes == [1, 1, 0], outcomes


def test_clear_at_limit_counts_on():
    # A clear at 0xFFFF in the word of a drop reads 1, a clear at 0xFFFF without one reads 0
    core = stalled_core()
    core.config.status[DROPPED] = 0xFFFF
    start_tag(core)
    until(core, 2 * 8 * 128)
    write(core, DROPPED, 0)
    readback(core, DROPPED)
    until(core, 2 * 8 * 128 + 20)
    start_tag(core)
    readback(core, DROPPED)
    core.config.status[DROPPED] = 0xFFFF
    write(core, DROPPED, 0x7FFFF)
    readback(core, DROPPED)
    assert [value for _, value, _ in core.replies] == [1, 2, 0]


def test_clear_and_discard():
    # The frame cut at word 300 is discarded in the tag's word: a clear on the frame's last word comes
    # before it, a clear on the word after the tag after it
    values = []
    for clear in (299, 301):
        core = Core()
        until(core, 100)
        start_tag(core)
        until(core, 228)
        start_tag(core)
        until(core, clear if clear < 300 else 300)
        if clear < 300:
            write(core, DISCARDED, 0x7FFFF)
        start_tag(core)
        if clear > 300:
            write(core, DISCARDED, 0x7FFFF)
        readback(core, DISCARDED)
        values.append(core.replies[-1][1])
    assert values == [1, 0], values


def test_link_drops_added_in_clear_word():
    core = Core()
    core.link_reset(replies=5)
    readback(core, LINK_DROPS)
    write(core, LINK_DROPS, 0x12345)
    core.link_reset(replies=3)
    readback(core, LINK_DROPS)
    write(core, LINK_DROPS, 0)
    readback(core, LINK_DROPS)
    assert [value for _, value, _ in core.replies] == [5, 3, 0]


# LINK_DROPS (release 2.1)

def test_link_reset_leaves_accepted_records_out():
    # Integration 0 is read out from 1,096 and its four records are taken by 1,254, 1,396, 1,538
    # and 1,680. link_rst_n falls at 1,300 and at 1,253, and the core side counts at 1,315.
    values = []
    for down in (1300, 1253):
        core = Core()
        start_tag(core)
        until(core, 1315)
        dropped = core.link_reset(down_edge=down, replies=2)
        readback(core, LINK_DROPS)
        values.append(core.replies[-1][1])
        assert all(record.link_dropped for record in dropped)
    assert values == [3 + 2, 4 + 2], values


def test_link_reset_counts_records_of_a_released_pair():
    # The pair is free 100 edges into its read-out, while its last three records are still on their
    # way to the port. The next integration's pair is not yet full, so nothing else is dropped.
    core = Core(readout=lambda start, words: start + 100)
    start_tag(core)
    until(core, 1300)
    assert core.readout.reading is None and core.readout.state[0] == "free"
    dropped = core.link_reset(down_edge=1290)
    assert [record.band for record in dropped] == [1, 2, 3] and core.status["LINK_DROPS"] == 3


def test_link_reset_leaves_a_pair_taken_after_the_fall():
    # Integration 1's pair is taken at 2,120, after link_rst_n fell at 2,110, so it is read on
    core = Core(readout=lambda start, words: start + 100)
    start_tag(core)
    until(core, 2125)
    dropped = core.link_reset(down_edge=2110)
    assert core.readout.reading is not None and core.readout.reading_edge == 2120
    assert dropped == [] and core.status["LINK_DROPS"] == 0


def test_rejected_readback_next_to_clear():
    core = Core()
    start_tag(core)
    until(core, 1100)
    for _ in range(18):
        readback(core, ID)
    write(core, RB_REJECTED, 0x7FFFF)
    readback(core, ID)
    assert core.status["RB_REJECTED"] == 1
    until(core, 1300)
    readback(core, RB_REJECTED)
    assert core.replies[-1][1] == 1


def test_clear_leaves_the_128_word_rule():
    # The latest staged write is 200 words before the start; clears and writes to 0xE and 0xF in the
    # 127 words before it, one in the start word itself, hold nothing back
    core = Core()
    until(core, 10)
    write(core, BAND_ENABLE, 0x3)
    until(core, 10 + 200 - 127)
    for address in (DROPPED, LINK_DROPS, RB_REJECTED, DISCARDED, ID, 0xF):
        write(core, address, 0x7FFFF)
        samples(core, 5)
    until(core, 10 + 200)
    start_tag(core)
    until(core, 10 + 200 + 8 * 128)
    write(core, DROPPED, 0)
    until(core, 10 + 200 + 16 * 128 + 100)
    assert [i["enables"] for i in core.integrations][:2] == [0x3, 0x3]


def test_core_reset_clears_counters():
    core = stalled_core()
    start_tag(core)
    until(core, 2 * 8 * 128 + 5)
    assert core.status["DROPPED"] == 1
    core.core_reset()
    assert core.status == {"DROPPED": 0, "LINK_DROPS": 0, "RB_REJECTED": 0, "DISCARDED": 0}


def test_record_layout():
    core = Core()
    start_tag(core)
    until(core, 8 * 128 + 10)
    assert [record.band for record in core.records] == [0, 1, 2, 3]
    record = core.records[0]
    assert len(record.link_words()) == 71
    assert record.header() == 0x40000046


def main():
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())


# Read-out order

def test_full_pairs_leave_in_the_order_they_became_full():
    # A link reset frees pair 0 in read-out while pair 1 is full. Pair 0 is taken again and becomes
    # full before the link is up, so both wait, and pair 1 is read first.
    core = Core(readout=lambda start, words: start + 10**6)
    for edge in (0, 200, 400):
        until(core, edge)
        start_tag(core)
    until(core, 500)
    assert core.readout.reading[0] == 0 and [pair for pair, _, _ in core.readout.full] == [1]
    core.link_down(down_edge=498)
    for edge in (520, 720):
        until(core, edge)
        start_tag(core)
    until(core, 900)
    assert [i["pair"] for i in core.integrations] == [0, 1, None, 0, None]
    assert core.readout.reading is None and [pair for pair, _, _ in core.readout.full] == [1, 0]
    dropped = core.link_reset(down_edge=498)
    assert dropped and {record.seq for record in dropped} == {0}
    samples(core, 1)
    assert core.readout.reading[0] == 1 and {record.seq for record in core.readout.reading[1]} == {1}
    assert [pair for pair, _, _ in core.readout.full] == [0]
