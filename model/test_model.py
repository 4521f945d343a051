# ============================================================================
# test_model.py             Property tests of the rcb reference model
# ============================================================================

import random
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from rcb_model import (BUSY, CHIPS, CORE_RESET, CTRL, DRAIN_DELAY, FRAME_ERR, OVERRUN, READ_AHEAD, READY, READY_HALF,
                       READY_HIGH, READY_LOW, SEGMENT, STROBE, Event, ReadyPattern, Model, chips_from_seq, check_range, frame_results, hadamard, lane_sums, pack_sample,
                       period_words, read_gates, sample_columns, seq_from_chips, to_unsigned, unpack_sample)

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "rcb_pkg.sv"
GATES   = 8
START   = 100
ZERO    = (0,) * 8

ALL_ZEROS   = [0] * 16
ALL_ONES    = [0xFFFFFFFF] * 16
ALTERNATING = [0xAAAAAAAA] * 16


def stream(length, values=ZERO):
    return [values] * length


def enable(cycle=0, rx_en=0xF):
    return Event(cycle, CTRL, (rx_en << 4) | 1)


def run(seq, samples, events, gates=GATES):
    return Model(seq, samples, events, gates)


def result_map(frame):
    return {(gate, rx, tx): (y_i, y_q) for gate, rx, tx, y_i, y_q in frame.results}


def impulse(length, cycle, index, value):
    samples = stream(length)
    values = [0] * 8
    values[index] = value
    samples[cycle] = tuple(values)
    return samples


# ----------------------------------------------------------------------------
# Package and formats
# ----------------------------------------------------------------------------


def test_gates_read_from_package():
    gates = read_gates(PACKAGE)
    assert 48 <= gates <= 64


def test_sample_packing_order():
    word = pack_sample((1, -1, 0, 0, 0, 0, 0, -32))
    assert word & 0x3F == 0x01
    assert (word >> 6) & 0x3F == 0x3F
    assert word >> 42 == 0x20
    values = (-32, 31, -1, 0, 5, -7, 12, -13)
    assert unpack_sample(pack_sample(values)) == values


def test_sample_out_of_range_rejected():
    with pytest.raises(ValueError):
        pack_sample((32, 0, 0, 0, 0, 0, 0, 0))


def test_seq_bit_order():
    chips = chips_from_seq([0x1] + [0] * 14 + [0x80000000])
    assert chips[0] == 1 and chips[1] == 0 and chips[511] == 1
    assert sum(chips) == 2
    words = [random.Random(3).getrandbits(32) for _ in range(16)]
    assert seq_from_chips(chips_from_seq(words)) == words


def test_field_limits():
    assert check_range(4095, 13, "lane") == 4095
    assert check_range(-4096, 13, "lane") == -4096
    with pytest.raises(ValueError):
        check_range(4096, 13, "lane")
    with pytest.raises(ValueError):
        check_range(-131073, 18, "result")
    assert to_unsigned(-65536, 18) == 0x30000
    assert to_unsigned(65536, 18) == 0x10000


# ----------------------------------------------------------------------------
# Datapath
# ----------------------------------------------------------------------------


def test_single_impulse_all_zero_seq():
    model = run(ALL_ZEROS, impulse(3000, START + 700, 2, 5), [enable(), Event(START, STROBE)])
    results = result_map(model.drained()[0])
    for gate in range(GATES):
        for rx in range(4):
            for tx in range(4):
                expected_i = 5 * hadamard(tx, 1) if rx == 1 else 0
                assert results[(gate, rx, tx)] == (expected_i, 0)
    assert results[(0, 1, 1)] == (-5, 0)


def test_single_impulse_follows_code():
    words = [random.Random(11).getrandbits(32) for _ in range(16)]
    chips = chips_from_seq(words)
    model = run(words, impulse(3000, START + 1300, 7, -3), [enable(), Event(START, STROBE)])
    results = result_map(model.drained()[0])
    for gate in range(GATES):
        chip = chips[(1300 - gate) % 512]
        sign = -1 if chip else 1
        for tx in range(4):
            assert results[(gate, 3, tx)] == (0, -3 * sign * hadamard(tx, 2))


def test_constant_input_all_zero_seq():
    samples = stream(3000, (7, -4, 0, 0, 1, 0, 0, -1))
    results = result_map(run(ALL_ZEROS, samples, [enable(), Event(START, STROBE)]).drained()[0])
    for gate in range(GATES):
        assert results[(gate, 0, 0)] == (2048 * 7, 2048 * -4)
        assert results[(gate, 2, 0)] == (2048, 0)
        assert results[(gate, 3, 0)] == (0, -2048)
        for tx in (1, 2, 3):
            assert results[(gate, 0, tx)] == (0, 0)


def test_constant_input_all_one_seq():
    samples = stream(3000, (7, -4, 0, 0, 0, 0, 0, 0))
    results = result_map(run(ALL_ONES, samples, [enable(), Event(START, STROBE)]).drained()[0])
    for gate in range(GATES):
        assert results[(gate, 0, 0)] == (-2048 * 7, 2048 * 4)


def test_alternating_seq_cancels_constant_and_matches_alternating_input():
    constant = run(ALTERNATING, stream(3000, (9,) * 8), [enable(), Event(START, STROBE)]).drained()[0]
    assert all(y_i == 0 and y_q == 0 for _, _, _, y_i, y_q in constant.results)

    # Chip k is k mod 2, so an input of +2 on even and -2 on odd cycles from
    # the strobe gives +2 for every chip at even gates and -2 at odd gates.
    samples = [((2 if (n - START) % 2 == 0 else -2),) + (0,) * 7 for n in range(3000)]
    results = result_map(run(ALTERNATING, samples, [enable(), Event(START, STROBE)]).drained()[0])
    for gate in range(GATES):
        expected = 2 * 2048 if gate % 2 == 0 else -2 * 2048
        assert results[(gate, 0, 0)] == (expected, 0)


@pytest.mark.parametrize("target", [0, 1, 2, 3])
def test_walsh_coded_signal_lands_on_one_transmitter(target):
    words = [random.Random(5).getrandbits(32) for _ in range(16)]
    signs = [1 - 2 * chip for chip in chips_from_seq(words)]
    samples = stream(3000)
    for k in range(CHIPS):
        samples[START + k] = (0, 0, 0, 0, 3 * signs[k % 512] * hadamard(target, k // 512), 0, 0, 0)
    results = result_map(run(words, samples, [enable(), Event(START, STROBE)]).drained()[0])
    for tx in range(4):
        assert results[(0, 2, tx)] == ((6144 if tx == target else 0), 0)
        assert results[(0, 0, tx)] == (0, 0)


def test_tail_takes_samples_after_the_frame():
    samples = impulse(3000, START + CHIPS + 5, 0, 7)
    results = result_map(run(ALL_ZEROS, samples, [enable(), Event(START, STROBE)]).drained()[0])
    for gate in range(GATES):
        for tx in range(4):
            expected = 7 * hadamard(tx, 3) if gate >= 6 else 0
            assert results[(gate, 0, tx)] == (expected, 0)


def test_extremes_of_lane_word_and_result():
    signs_zero = [1] * 512
    signs_one = [-1] * 512
    full = [-32] * 3000
    top = [31] * 3000

    assert set(lane_sums(signs_one, full, START, 0)) == {2048}
    assert set(lane_sums(signs_zero, full, START, 0)) == {-2048}
    assert set(lane_sums(signs_one, top, START, 0)) == {-1984}
    assert period_words(signs_one, full, START, 0) == [16384] * 4
    assert period_words(signs_zero, full, START, 0) == [-16384] * 4

    high = run(ALL_ONES, stream(3000, (-32,) * 8), [enable(), Event(START, STROBE)]).drained()[0]
    low = run(ALL_ZEROS, stream(3000, (-32,) * 8), [enable(), Event(START, STROBE)]).drained()[0]
    assert result_map(high)[(GATES - 1, 3, 0)] == (65536, 65536)
    assert result_map(low)[(0, 0, 0)] == (-65536, -65536)
    assert high.results[1][3:] == (0, 0)

    # Alternate the input sign by period to put the full scale on one row
    samples = stream(3000)
    for k in range(CHIPS + GATES):
        negative = hadamard(1, min(k // 512, 3)) > 0
        samples[START + k] = ((-32 if negative else 31),) + (0,) * 7
    coded = result_map(run(ALL_ONES, samples, [enable(), Event(START, STROBE)]).drained()[0])
    assert coded[(0, 0, 1)] == (2 * 16384 + 2 * 15872, 0)
    assert coded[(0, 0, 0)] == (1024, 0)


@pytest.mark.parametrize("gates", [read_gates(PACKAGE), 64])
def test_stream_order_and_tags(gates):
    columns = sample_columns(stream(10), START + CHIPS + gates)
    results = frame_results([0] * 512, columns, START, 0xF, gates)
    assert len(results) == 16 * gates
    tags = [(gate, rx, tx) for gate, rx, tx, _, _ in results]
    assert tags == [(gate, rx, tx) for gate in range(gates) for rx in range(4) for tx in range(4)]


def test_rx_enable_zeroes_disabled_receivers():
    samples = stream(3000, (3, -2, 3, -2, 3, -2, 3, -2))
    frame = run(ALL_ZEROS, samples, [enable(rx_en=0b0101), Event(START, STROBE)]).drained()[0]
    results = result_map(frame)
    assert frame.rx_en == 0b0101
    for gate in range(GATES):
        assert results[(gate, 0, 0)] == (6144, -4096)
        assert results[(gate, 2, 0)] == (6144, -4096)
        assert results[(gate, 1, 0)] == (0, 0)
        assert results[(gate, 3, 0)] == (0, 0)


def test_rx_enable_latched_at_strobe():
    events = [enable(rx_en=0xF), Event(START, STROBE), enable(1000, rx_en=0x2), Event(START + CHIPS, STROBE)]
    frames = run(ALL_ZEROS, stream(5000, (1,) * 8), events).drained()
    assert [frame.rx_en for frame in frames] == [0xF, 0x2]
    assert result_map(frames[0])[(0, 0, 0)] == (2048, 2048)
    assert result_map(frames[1])[(0, 0, 0)] == (0, 0)
    assert result_map(frames[1])[(0, 1, 0)] == (2048, 2048)


@pytest.mark.parametrize("first, second", [(0xF, 0xE), (0xE, 0xF)])
def test_rx_enable_of_late_drain_follows_own_frame(first, second):
    # Frame 0 is stalled past the strobe of frame 2, which takes the new RX_EN
    events = [enable(rx_en=first)] + [Event(START + index * CHIPS, STROBE) for index in range(3)]
    events += [enable(START + CHIPS + 1000, rx_en=second)]
    events += [Event(START + CHIPS + 100, READY, READY_LOW), Event(START + 2 * CHIPS + 80, READY, READY_HIGH)]
    frames = run(ALL_ZEROS, stream(START + 3 * CHIPS + 100, (1,) * 8), events).drained()
    assert [frame.rx_en for frame in frames] == [first, first, second]
    assert [frame.bank for frame in frames] == [0, 1, 0]
    assert frames[0].may_cut and frames[0].cut_reason == "overrun"
    for frame, rx_en in ((frames[0], first), (frames[2], second)):
        results = result_map(frame)
        for gate in (0, GATES - 1):
            assert results[(gate, 0, 0)] == ((2048, 2048) if rx_en & 1 else (0, 0))
            assert results[(gate, 1, 0)] == (2048, 2048)


# ----------------------------------------------------------------------------
# Frame control
# ----------------------------------------------------------------------------


def test_back_to_back_frames_alternate_banks():
    events = [enable()] + [Event(START + index * CHIPS, STROBE) for index in range(3)]
    model = Model(ALL_ZEROS, stream(10), events, GATES, results=False)
    assert [frame.bank for frame in model.drained()] == [0, 1, 0]
    assert [frame.number for frame in model.drained()] == [0, 1, 2]


def test_early_strobe_abandons_and_keeps_bank():
    events = [enable(), Event(START, STROBE), Event(START + CHIPS, STROBE), Event(START + CHIPS + 900, STROBE)]
    model = Model(ALL_ZEROS, stream(10), events, GATES, results=False)
    outcomes = [(frame.start, frame.bank, frame.outcome) for frame in model.frames]
    assert outcomes == [(START, 0, "completed"), (START + CHIPS, 1, "abandoned"), (START + CHIPS + 900, 1, "completed")]
    assert [frame.number for frame in model.frames] == [0, None, 1]
    assert model.status_at(START + CHIPS + 1000, FRAME_ERR) == FRAME_ERR
    assert model.status_at(START + CHIPS + 800, FRAME_ERR) == 0


def test_status_clear_removes_frame_err():
    events = [enable(), Event(START, STROBE), Event(START + 500, STROBE), Event(START + 700, 0x07, FRAME_ERR)]
    model = Model(ALL_ZEROS, stream(10), events, GATES, results=False)
    assert model.status_at(START + 600, FRAME_ERR) == FRAME_ERR
    assert model.status_at(START + 800, FRAME_ERR) == 0
    with pytest.raises(ValueError):
        model.status_at(START + 690, FRAME_ERR)


def test_enable_clear_mid_frame_abandons_without_frame_err():
    events = [enable(), Event(START, STROBE), Event(START + 1000, CTRL, 0xF0), Event(START + 1300, STROBE),
              enable(START + 1500), Event(START + 1600, STROBE)]
    model = Model(ALL_ZEROS, stream(10), events, GATES, results=False)
    assert [(frame.start, frame.outcome) for frame in model.frames] == [(START, "abandoned"),
                                                                        (START + 1600, "completed")]
    assert model.drained()[0].bank == 0
    assert model.status_at(START + 1400, FRAME_ERR | BUSY) == 0


def test_enable_clear_in_tail_still_drains():
    events = [enable(), Event(START, STROBE), Event(START + CHIPS + 5, CTRL, 0xF0)]
    model = Model(ALL_ZEROS, stream(10), events, GATES, results=False)
    assert model.frames[0].outcome == "completed"
    assert model.drained()[0].number == 0


def test_enable_clear_near_chip_2047_rejected():
    events = [enable(), Event(START, STROBE), Event(START + CHIPS - 20, CTRL, 0xF0)]
    with pytest.raises(ValueError):
        Model(ALL_ZEROS, stream(10), events, GATES, results=False)


def test_strobe_while_disabled_is_ignored():
    events = [Event(START, STROBE), enable(START + 100), Event(START + 200, STROBE)]
    model = Model(ALL_ZEROS, stream(10), events, GATES, results=False)
    assert [frame.start for frame in model.frames] == [START + 200]
    assert model.status_at(START + 1000, FRAME_ERR) == 0


def test_core_reset_mid_frame_loses_frame_and_resets_bank():
    events = [enable(), Event(START, STROBE), Event(START + CHIPS, STROBE), Event(START + 2 * CHIPS, STROBE),
              Event(START + 2 * CHIPS + 600, STROBE), Event(START + 2 * CHIPS + 1500, CORE_RESET, 8),
              enable(START + 2 * CHIPS + 1700), Event(START + 2 * CHIPS + 1800, STROBE)]
    model = Model(ALL_ZEROS, stream(10), events, GATES, results=False)
    assert [frame.outcome for frame in model.frames] == ["completed", "completed", "abandoned", "lost", "completed"]
    assert [(frame.bank, frame.may_cut) for frame in model.drained()] == [(0, False), (1, False), (0, False)]
    assert model.status_at(START + 2 * CHIPS + 1000, FRAME_ERR) == FRAME_ERR
    assert model.status_at(START + 2 * CHIPS + 1600, FRAME_ERR | BUSY) == 0


def test_core_reset_mid_drain_marks_may_cut():
    events = [enable(), Event(START, STROBE), Event(START + CHIPS + 300, CORE_RESET, 8),
              enable(START + CHIPS + 500), Event(START + CHIPS + 600, STROBE)]
    model = Model(ALL_ZEROS, stream(10), events, GATES, results=False)
    assert [(frame.may_cut, frame.bank) for frame in model.drained()] == [(True, 0), (False, 0)]


def test_ready_low_through_frame_f_plus_2_marks_overrun():
    events = [enable()] + [Event(START + index * CHIPS, STROBE) for index in range(4)]
    events += [Event(1500, READY, READY_LOW), Event(START + 2 * CHIPS + 400, READY, 0)]
    model = Model(ALL_ZEROS, stream(10), events, 64, results=False)
    assert [frame.may_cut for frame in model.drained()] == [True, False, False, False]
    assert model.status_at(START + 2 * CHIPS + 300, OVERRUN) == OVERRUN
    assert model.status_at(START + 2 * CHIPS - 200, OVERRUN) == 0


def stalled_overrun(left, gates=48):
    # Four back-to-back frames, res_ready low from the cycle that leaves
    # `left` results of frame 0 until frame 3 has cut frame 1
    drain_start = START + CHIPS - 1 + SEGMENT
    low = drain_start + 16 * gates - left
    events = [enable()] + [Event(START + index * CHIPS, STROBE) for index in range(4)]
    events += [Event(low, READY, READY_LOW), Event(START + 3 * CHIPS + 300, READY, READY_HIGH)]
    return Model(ALL_ZEROS, stream(10), events, gates, results=False)


def test_stall_near_end_of_frame_keeps_it_and_cuts_the_next():
    model = stalled_overrun(20)
    frames = model.drained()
    assert [frame.may_cut for frame in frames] == [False, True, False, False]
    assert frames[1].cut_reason == "overrun"
    assert model.status_at(START + 2 * CHIPS + 250, OVERRUN) == 0
    assert model.status_at(START + 3 * CHIPS + 200, OVERRUN) == OVERRUN
    assert model.status_at(START + 2 * CHIPS + 250, BUSY) == BUSY


def test_stall_beyond_read_ahead_cuts_frame():
    assert not stalled_overrun(READ_AHEAD).drained()[0].may_cut
    assert [frame.may_cut for frame in stalled_overrun(READ_AHEAD + 1).drained()] == [True, True, False, False]


def test_drain_after_a_cut_frame_waits_for_the_earlier_frame():
    frames = stalled_overrun(20).drained()
    assert frames[2].drain_start >= frames[0].drain_done


@pytest.mark.parametrize("gates, delay", [(48, SEGMENT), (54, SEGMENT), (56, 56 + DRAIN_DELAY), (64, 64 + DRAIN_DELAY)])
def test_drain_estimate_starts_no_earlier_than_the_first_result(gates, delay):
    # The first result leaves at most G + 10 cycles after the last sample, so
    # from G = 55 on the estimate follows that bound in place of SEGMENT
    events = [enable(), Event(START, STROBE)]
    frame = Model(ALL_ZEROS, stream(10), events, gates, results=False).drained()[0]
    assert frame.drain_start - frame.last_chip == delay
    assert frame.drain_start - frame.last_chip >= gates + DRAIN_DELAY


@pytest.mark.parametrize("left, cut", [(READ_AHEAD, False), (READ_AHEAD + 1, True)])
def test_stall_counted_from_the_first_result_at_64_gates(left, cut):
    # At G = 64 the first result leaves 74 cycles after the last sample. A
    # stall that leaves READ_AHEAD + 1 results counted from there is an
    # overrun; counted from SEGMENT cycles it would leave only 23 and pass.
    gates = 64
    first = START + CHIPS - 1 + gates + DRAIN_DELAY
    low = first + 16 * gates - left
    events = [enable()] + [Event(START + index * CHIPS, STROBE) for index in range(4)]
    events += [Event(low, READY, READY_LOW), Event(START + 3 * CHIPS + 300, READY, READY_HIGH)]
    frames = Model(ALL_ZEROS, stream(10), events, gates, results=False).drained()
    assert frames[0].drain_start == first
    assert frames[0].may_cut == cut
    assert frames[1].may_cut and frames[1].cut_reason == "overrun"


@pytest.mark.parametrize("gates", [48, 64])
def test_overrun_case_stalls_frame_0_with_10_to_30_results_left(tmp_path, monkeypatch, gates):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    case = gen_cases.Case("overrun", 3, gates)
    gen_cases.overrun(case)
    case.build()
    frames = case.model.drained()
    low = min(event.cycle for event in case.events if event.kind == READY and event.arg == READY_LOW)
    left = 16 * gates - case.model.ready.transfers(frames[0].drain_start, low)
    assert 10 <= left <= 30
    # Counted from the latest first result, the stall leaves 21 results at
    # every gate count, within the two gates that the merge holds
    assert 16 * gates - (low - gen_cases.first_result(case, frames[0].start)) == 21
    assert [frame.may_cut for frame in frames] == [False, True, False, True, False, False]
    assert [frame.bank for frame in frames] == [0, 1, 0, 1, 0, 1]

    # Frame 5 cuts frame 3: OVERRUN is read after the latest cycle of its set
    threat = frames[5].start + SEGMENT - 1
    reads = [event.cycle for event in case.events if event.kind == 0x06 and event.arg >> 12 & OVERRUN]
    assert any(threat + gates + 16 < cycle < threat + gates + 60 for cycle in reads)


def late_drain_case(tmp_path, monkeypatch, gates=None):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    case = gen_cases.Case("late_drain", 10, read_gates(PACKAGE) if gates is None else gates)
    gen_cases.late_drain(case)
    case.build()
    return case


@pytest.mark.parametrize("gates", [48, 56, 64])
def test_late_drain_case_stalls_each_frame_past_frame_f_plus_2(tmp_path, monkeypatch, gates):
    case = late_drain_case(tmp_path, monkeypatch, gates)
    per_frame = 16 * case.gates
    frames = case.model.drained()
    lows = [event.cycle for event in case.events if event.kind == READY and event.arg == READY_LOW]
    highs = [event.cycle for event in case.events if event.kind == READY and event.arg == READY_HIGH][1:]
    assert len(frames) == len(gen_cases.LATE_SWEEP) + 2
    assert len(lows) == len(highs) == len(gen_cases.LATE_SWEEP)

    offsets = []
    for index, (low, high, (left, _, _)) in enumerate(zip(lows, highs, gen_cases.LATE_SWEEP)):
        frame, later = frames[index], frames[index + 2]
        assert later.start == frame.start + 2 * CHIPS and later.bank == frame.bank
        assert (frame.rx_en ^ later.rx_en) & 1
        assert frame.drain_start < low < frame.drain_done
        assert per_frame - case.model.ready.transfers(frame.drain_start, low) == left
        assert case.model.ready.transfers(frame.drain_start, later.start) < per_frame
        offsets.append(high - later.start)
    assert offsets == case.releases
    assert min(offsets) < 0 < max(offsets) and max(offsets) >= SEGMENT - 1 + case.gates
    if gates == 48:
        assert offsets == [0, -200, 24, 70, 48, -120, 100, 112]

    # Releases tied to the deadline move with G, and the edge entries put the
    # drain's read of gate G - 1 in the last cycle allowed and one cycle after
    last = gates + gen_cases.DEADLINE_RELEASE
    for index, (left, anchor, offset) in enumerate(gen_cases.LATE_SWEEP):
        if anchor == "strobe":
            assert offsets[index] == offset
        elif anchor == "deadline":
            assert offsets[index] == last + offset
        else:
            port_left = case.port_left[index]
            assert offsets[index] + port_left == last + gen_cases.HELD_RESULTS + offset
    edges = [offset for _, anchor, offset in gen_cases.LATE_SWEEP if anchor == "edge"]
    assert edges == [0, 1]

    # Frames 0 and 2 have at most READ_AHEAD results left when frame f + 2
    # writes its first word, so they must arrive whole
    assert [frame.may_cut for frame in frames] == [False, True, False, True, True, True, True, True, False, False]
    gen_cases.check_late_drain(case)


def test_late_drain_check_rejects_a_zero_result(tmp_path, monkeypatch):
    case = late_drain_case(tmp_path, monkeypatch)
    frame = case.model.drained()[0]
    assert frame.rx_en & 1
    gate, rx, tx, y_i, y_q = frame.results[-16]
    assert rx == 0
    frame.results[-16] = (gate, rx, tx, 0, y_q)
    with pytest.raises(ValueError):
        gen_cases.check_late_drain(case)


@pytest.mark.parametrize("gates", [56, 64])
def test_every_scenario_builds_at_more_gates(tmp_path, monkeypatch, gates):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    for name, seed, scenario in gen_cases.SCENARIOS:
        case = gen_cases.Case(name, seed, gates)
        scenario(case)
        case.build()
        if name in gen_cases.CHECKS:
            gen_cases.CHECKS[name](case)
        frames = case.model.drained()
        assert frames and all(len(frame.results) == 16 * gates for frame in frames)
        assert case.model.last_activity() + gen_cases.DRAIN_SLACK <= case.length


def test_ready_transfers():
    ready = ReadyPattern([Event(100, READY, READY_LOW), Event(200, READY, READY_HALF)])
    assert ready.transfers(0, 100) == 100
    assert ready.transfers(50, 150) == 50
    assert ready.transfers(150, 250) == 25
    assert ready.transfers(300, 250) == 0
    assert ready.finish(90, 20) == 220


def test_core_reset_with_finished_frames_waiting():
    events = [enable(), Event(START, STROBE), Event(START + CHIPS, STROBE), Event(START + 1900, READY, READY_LOW),
              Event(START + 2 * CHIPS + 250, CORE_RESET, 8), Event(START + 2 * CHIPS + 300, READY, READY_HIGH),
              enable(START + 2 * CHIPS + 400), Event(START + 2 * CHIPS + 500, STROBE)]
    model = Model(ALL_ZEROS, stream(10), events, GATES, results=False)
    frames = model.drained()
    assert [(frame.may_cut, frame.cut_reason, frame.bank) for frame in frames] == [
        (True, "core reset", 0), (True, "core reset", 1), (False, "", 0)]
    assert model.status_at(START + 2 * CHIPS + 150, BUSY | OVERRUN) == BUSY
    assert model.status_at(START + 2 * CHIPS + 320, BUSY | OVERRUN | FRAME_ERR) == 0


def test_half_duty_ready_never_cuts():
    events = [enable(), Event(0, READY, READY_HALF)] + [Event(START + index * CHIPS, STROBE) for index in range(4)]
    model = Model(ALL_ZEROS, stream(10), events, 64, results=False)
    assert not any(frame.may_cut for frame in model.drained())
    assert model.status_at(START + 4 * CHIPS + 3000, OVERRUN | BUSY) == 0


def test_expected_word_fields():
    samples = stream(3000, (-32,) * 8)
    events = [enable(), Event(START, STROBE), Event(START + CHIPS, STROBE)]
    model = run(ALL_ZEROS, samples, events, gates=2)
    words = model.expected_words()
    assert len(words) == 2 * 16 * 2
    first = words[0]
    assert first >> 56 == 0
    assert (first >> 55) & 1 == 0
    assert (first >> 54) & 1 == 0
    assert (first >> 53) & 1 == 0
    assert (first >> 18) & 0x3FFFF == 0x30000
    assert first & 0x3FFFF == 0x30000
    last = words[31]
    assert (last >> 53) & 1 == 1
    assert (last >> 47) & 0x3F == 1 and (last >> 45) & 3 == 3 and (last >> 43) & 3 == 3
    second = words[32]
    assert second >> 56 == 1 and (second >> 54) & 1 == 1
    assert sum((word >> 53) & 1 for word in words) == 2
    assert all((word >> 36) & 0x7F == 0 for word in words)


def test_case_files_follow_format(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    case = gen_cases.Case("registers", 9, read_gates(PACKAGE))
    gen_cases.registers(case)
    case.build()
    case.write()
    folder = tmp_path / "registers"
    lines = {}
    for name in ("seq", "samples", "events", "expected"):
        text = (folder / f"{name}.hex").read_text().splitlines()
        assert text[0] == gen_cases.HEADER
        lines[name] = [line.split("//")[0].strip() for line in text[1:]]
    assert len(lines["seq"]) == 16 and all(re.fullmatch(r"[0-9a-f]{8}", line) for line in lines["seq"])
    assert len(lines["samples"]) == case.length
    assert all(re.fullmatch(r"[0-9a-f]{12}", line) for line in lines["samples"])
    assert lines["events"][-1][8:10] == "ff"
    cycles = [int(line[:8], 16) for line in lines["events"]]
    assert cycles == sorted(cycles)
    assert lines["expected"][-1] == "f" * 16
    assert len(lines["expected"]) == 16 * case.gates + 1


def test_registers_case_on_disk_matches_plain_sums():
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases" / "registers"

    def words(name):
        lines = (folder / f"{name}.hex").read_text().splitlines()[1:]
        return [int(line.split("//")[0], 16) for line in lines]

    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value

    chips = chips_from_seq(words("seq"))
    samples = [unpack_sample(word) for word in words("samples")]
    start = next(word >> 32 for word in words("events") if (word >> 24) & 0xFF == STROBE)
    expected = words("expected")
    assert expected[-1] == (1 << 64) - 1

    picker = random.Random(17)
    for word in picker.sample(expected[:-1], 32):
        gate, rx, tx = (word >> 47) & 0x3F, (word >> 45) & 3, (word >> 43) & 3
        for component, shift in ((0, 18), (1, 0)):
            total = 0
            for k in range(CHIPS):
                sign = -1 if chips[k % 512] else 1
                total += hadamard(tx, k // 512) * sign * samples[start + k + gate][2 * rx + component]
            assert signed((word >> shift) & 0x3FFFF, 18) == total
