import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "refmodel"))
sys.path.insert(0, str(ROOT / "tools"))

import gen_cases  # noqa: E402
import gen_fit_table  # noqa: E402
import kbmr_model as model  # noqa: E402


def default_fields(**changes):
    fields = model.unpack_recall_a(model.pack_recall_a(model.DEFAULT_TRACKED, model.DEFAULT_CONFIGURED))
    fields.update(changes)
    return fields


def make_recall(frame, offset, length=model.MIN_GRANT_SAMPLES, onu=1, **changes):
    return model.Recall(index=None, onu=onu, beat=model.grant_beat(onu, frame, offset, length), frame=frame,
                        offset=offset, length=length, distance=0, fields=default_fields(**changes), arrival=0,
                        quotient=offset // model.LANES, remainder=offset % model.LANES)


def word(valid=1, frame=0, frame_lane=0, frame_num=0, value=0):
    return model.InputWord(valid, frame, frame_lane, frame_num, [value] * model.LANES)


# LANE ARITHMETIC
def test_lane_arithmetic_by_hand():
    # u = 320 - 32 = 288, p = 1126 * 288 = 324288, y = 316, out = 332 >> 5 = 10
    assert model.lane_correct(10, 1126, 32, 0, 0, 0) == (316, 10)

    # w = -65536 + 43 * 100 = -61236, w >>> 11 = -30, u = -640 + 16 + 30 = -594, out = -578 >>> 5 = -19
    assert model.lane_correct(-20, 1024, -16, -65536, 100, 43) == (-594, -19)

    # product saturates y at 2047 and the output at 31
    assert model.lane_correct(31, 4095, 0, 0, 0, 0) == (2047, 31)

    assert model.lane_error(316, -16, 16) == (1, 316 - 512)
    assert model.lane_error(-594, -16, 16) == (-1, -594 + 512)
    assert model.lane_error(-594, -16, 16, known=True) == (1, -594 - 512)


def test_loop_step_by_hand():
    # preset 1 shifts (12, 16, 10, 12): 16896 >>> 12 = 4 rest 512, -16896 >>> 16 = -1 rest 48640,
    # << 11 >>> 10 = -33792, -16896 >>> 12 = -5 rest 3584; E1 is not used
    state, remainders = model.loop_step((1024, 0, 0, 0), (-16896, -363264, -16896), 1)
    assert state == (1028, -1, -33792, -5)
    assert remainders == (512, 48640, 3584)

    # the remainders carry into the next word: 512 + 3584 = 4096 gives one more gain step
    state, remainders = model.loop_step(state, (-3584, 0, -3584), 1, remainders)
    assert state == (1029, -1, -33792 - 7168, -5)
    assert remainders == (0, 45056, 0)


def test_tracked_lanes_agree_with_fit_table():
    assert model.tracked_lanes(22) == list(range(0, 22, 2)) + list(range(23, 44, 2))
    assert model.tracked_lanes(23) == sorted(model.tracked_lanes(22) + [1])
    for count in range(22, 45):
        assert model.tracked_lanes(count) == gen_fit_table.tracked_lanes(count)


def preamble_sums(track_lanes, rate, start_lane, residual):
    sums = [0, 0, 0]
    for t in gen_fit_table.summed_times(track_lanes, start_lane):
        sign = 1 if model.preamble_high(t, rate) else -1
        error = residual(t, sign)
        sums[0] += error
        sums[1] += t * error
        sums[2] += sign * error
    return sums


@pytest.mark.parametrize("track_lanes", [22, 44])
@pytest.mark.parametrize("rate", [0, 1])
def test_fit_recovers_known_residual(track_lanes, rate):
    table = gen_fit_table.table(track_lanes)
    for start_lane in (0, 17, 43):
        # offset and swing residuals come out whole, with no slope
        sums = preamble_sums(track_lanes, rate, start_lane, lambda t, sign: 40 - 20 * sign)
        a0, a1, a2 = gen_fit_table.fit_residuals(track_lanes, rate, start_lane, sums, table)
        assert abs(a0 - 40) <= 1 and abs(a1) <= 1 and abs(a2 + 20) <= 1

        # with a slope the table solves the normal equations with the slope's prior weight exactly
        sums = preamble_sums(track_lanes, rate, start_lane, lambda t, sign: 40 + 3 * t - 20 * sign)
        inverse = gen_fit_table.exact_inverse(gen_fit_table.prior_matrix(track_lanes, rate, start_lane))
        exact = [sum(inverse[i][j] * sums[j] for j in range(3)) * gen_fit_table.ROW_SCALE[i] for i in range(3)]
        fitted = gen_fit_table.fit_residuals(track_lanes, rate, start_lane, sums, table)
        assert all(abs(fitted[i] - exact[i]) <= 1 for i in range(3)), (fitted, exact)
        assert 0 < fitted[1] < 3 * 2048 // 10


def test_stored_slope_terms_by_hand():
    # row 1 entry 1 is about 2^(h1 - 8) * 0.98, so the slope term takes back 98% of S, and the offset term is
    # the stored slope's share of the offset at the preamble's centre
    table = gen_fit_table.table(22)
    rows = table["mantissa"][0][0]
    offset_term, slope_term = gen_fit_table.state_terms(22, 0, 0, 600, table)
    assert slope_term == (rows[1][1] * 600) >> (table["shift"][1] - 8)
    assert 0.97 * 600 < slope_term < 600
    assert offset_term == (rows[0][1] * 600) >> (table["shift"][0] - 8)
    assert -15 < offset_term < 0


# SEQUENCER
def test_window_compare():
    # the recall is taken with word 103 at S0; a start placed from the stored mark is checked a cycle later and
    # must lie at least two words ahead, so at word 105 or later
    cases = [
        (11, 0, "waits"),
        (25, 0, "waits"),
        (10, 44 * 5 - 5, "scheduled"),
        (10, 44 * 8, "scheduled"),
        (10, 44 * 5 - 6, "dropped"),
        (10, 44 * 2, "dropped"),
        (9, 44 * 10, "dropped"),
        (26, 0, "dropped"),
    ]
    for frame, offset, outcome in cases:
        side = model.SampleSide()
        side.have_mark = True
        side.frame = 10
        side.mark_word = 100
        side.mark_lane = 5
        side.valid_count = 103
        recall = make_recall(frame, offset)
        side.fifo.append(recall)
        side.sequencer(0, word())
        side.sequencer(1, word())
        if outcome == "waits":
            assert side.pending is recall and side.pending_start is None, (frame, offset)
        elif outcome == "scheduled":
            assert side.pending_start is not None and side.pending_start[0] >= 105, (frame, offset)
        else:
            assert recall.dropped and side.pending is None, (frame, offset)


def test_loop_latency_is_ten_cycles():
    side = model.SampleSide()
    side.fifo.append(make_recall(0, 44 * 10, length=2 * model.MIN_GRANT_SAMPLES, fit=0, preset=1))
    words = [word(valid=0), word(valid=0), word(frame=1, frame_lane=0, frame_num=0, value=4)]
    words += [word(value=4) for _ in range(60)]
    offsets = []
    for cycle, entry in enumerate(words):
        side.step(cycle, entry)
        offsets.append(side.sets[0].offset)
    burst = side.recalls[0].burst
    assert burst.start_cycle == 14
    # every lane gives y = 128, decision L1, e = -384; E0 = -16896, O += E0 >>> 16 = -1
    first_update = burst.start_cycle + model.LOOP_LATENCY - 1
    assert offsets[first_update - 1] == 0
    assert offsets[first_update] == -1


def test_dropped_grant_completes_in_order():
    words = [word(valid=0), word(valid=0), word(frame=1, frame_lane=3, frame_num=3)]
    words += [word() for _ in range(150)]
    late = model.grant_beat(9, 1, 0, model.MIN_GRANT_SAMPLES)
    beats = [(0, late), (100, model.config_read_beat(9, True))]
    result = model.run_case(words, beats)
    header, beat2 = result["reports"][0]
    assert header >> 62 == model.KIND_ERROR
    assert (header >> 52) & 0x3FF == 9
    assert (header >> 48) & 0xF == model.CODE_LATE
    # beat 2 is the tracked word written back, unchanged
    assert beat2 == model.DEFAULT_TRACKED
    assert result["reports"][1] == (model.report_header(model.KIND_READ, 9, 0, 0, 0), model.DEFAULT_TRACKED)
    assert sum(out.start for out in result["outputs"]) == 0
    assert result["outstanding"] == 0


# CORE
def test_tracked_write_to_outstanding_onu_is_rejected():
    core = model.Core()
    core.outstanding.append(7)
    written = model.pack_tracked(900, 3, -4, 5, 0)
    first, data = model.config_write_beats(7, True, written)
    core.configuration_write(first, data, 0, tuple(core.outstanding), list(core.buffer))
    last = core.reports[-1]
    assert (last.header, last.beat2) == (model.report_header(model.KIND_ERROR, 7, model.CODE_WRITE_REJECTED, 0, 1),
                                         first)

    first, data = model.config_write_beats(8, True, written)
    core.configuration_write(first, data, 1, tuple(core.outstanding), list(core.buffer))
    core.send_report_beat()
    core.send_report_beat()
    core.configuration_read(model.config_read_beat(8, True), 2, list(core.buffer), None)
    last = core.reports[-1]
    assert (last.header, last.beat2) == (model.report_header(model.KIND_READ, 8, 0, 0, 0), written)


def test_distance_counts_recalls():
    queue = (4, 5, 6, 4, 7)
    assert model.Core.distance(4, queue) == 2
    assert model.Core.distance(5, queue) == 4
    assert model.Core.distance(9, queue) == 0


def marked_words(count, lane=0, number=0):
    words = [word(valid=0), word(valid=0), word(frame=1, frame_lane=lane, frame_num=number)]
    return words + [word() for _ in range(count)]


def report_fields(header):
    return header >> 62, (header >> 52) & 0x3FF, (header >> 48) & 0xF, (header >> 40) & 0xFF, (header >> 32) & 0xFF


def test_late_grant_then_grant_loads_the_late_slot():
    # counterexample 1: grants a (long), b (late), b; the third is at distance 1 but must not copy a's set
    beats = [(0, model.grant_beat(5, 0, 44 * 40, 3 * model.MIN_GRANT_SAMPLES)),
             (1, model.grant_beat(6, 30, 0, model.MIN_GRANT_SAMPLES)),
             (2, model.grant_beat(6, 0, 44 * 60, model.MIN_GRANT_SAMPLES))]
    result = model.run_case(marked_words(200), beats)
    side = result["block"].sample_side
    third = side.recalls[2]
    assert third.distance == 1 and not third.burst.copy
    assert [report_fields(h)[:3] for h, _ in result["reports"]] == [
        (model.KIND_BURST, 5, 0), (model.KIND_ERROR, 6, model.CODE_LATE), (model.KIND_BURST, 6, 0)]


def test_late_grant_behind_a_running_burst():
    # counterexample 6: a (long), a (late, distance 1) while it runs, then a; one word for both late and done
    beats = [(0, model.grant_beat(5, 0, 44 * 40, 3 * model.MIN_GRANT_SAMPLES)),
             (1, model.grant_beat(5, 30, 0, model.MIN_GRANT_SAMPLES)),
             (2, model.grant_beat(5, 0, 44 * 80, model.MIN_GRANT_SAMPLES))]
    result = model.run_case(marked_words(200), beats)
    side = result["block"].sample_side
    assert side.recalls[1].dropped and side.recalls[1].distance == 1
    assert side.recalls[2].distance == 1 and side.recalls[2].burst.copy
    (done, first), (late, second), _ = result["reports"]
    assert report_fields(late)[2] == model.CODE_LATE
    assert second == first & ~0xFFFF


def timely_behind_late(lates, extra, late_onu=None):
    # grants a and b of 16 words, late grants, then c where b ends or a few words later, all sent 200 words ahead
    scenario = gen_cases.Scenario("timely", 7)
    scenario.mark_phase = 700
    scenario.first_frame = 31
    start = 44 * 400 + 5
    minimum = model.MIN_GRANT_SAMPLES
    scenario.burst(100, start, minimum, gen_cases.Channel(), ahead=200)
    scenario.burst(101, start + minimum, minimum, gen_cases.Channel(), ahead=216)
    for index in range(lates):
        scenario.stream.append(("late", (late_onu or 110 + index, start, 200), None))
    scenario.burst(102, start + 2 * minimum + 44 * extra, minimum, gen_cases.Channel(), ahead=232)
    return scenario.build()


@pytest.mark.parametrize("variant", range(len(gen_cases.TIMING_VARIANTS)))
@pytest.mark.parametrize("lates, extra", [(5, 0), (6, 0), (6, 3), (10, 0)])
def test_timely_grant_behind_late_grants(variant, lates, extra):
    # ten late grants behind a 16-word burst are the most that leave c in time
    words, beats = timely_behind_late(lates, extra)
    result = model.run_case(words, beats, gen_cases.TRACK_LANES, gen_cases.TIMING_VARIANTS[variant])
    side = result["block"].sample_side
    last = side.recalls[-1]
    assert last.onu == 102 and not last.dropped
    assert [recall.dropped for recall in side.recalls] == [False, False] + [True] * lates + [False]
    assert any(event[1] == "filter" for event in side.events)


def test_filter_waits_for_the_held_grant_slot():
    # late grants of b's ONU are forwarded from b's slot, which is decided only at b's start
    words, beats = timely_behind_late(2, 0, late_onu=101)
    result = model.run_case(words, beats, gen_cases.TRACK_LANES)
    side = result["block"].sample_side
    assert [recall.distance for recall in side.recalls] == [0, 0, 1, 1, 0]
    assert not any(event[1] == "filter" for event in side.events)
    assert not side.recalls[-1].dropped
    assert [report_fields(h)[2] for h, _ in result["reports"]] == [0, 0, model.CODE_LATE, model.CODE_LATE, 0]
    assert result["reports"][2][1] == result["reports"][1][1] & ~0xFFFF


def test_filter_keeps_the_held_grant_source():
    # a grant forwarded seven back waits for its frame's mark; the ninth late grant behind it would take the slot
    # that it reads, so that one waits for the sequencer
    scenario = gen_cases.Scenario("source", 11)
    scenario.mark_phase = 700
    scenario.first_frame = 31
    mark = 700 + 2 * gen_cases.FRAME_SAMPLES
    start = 700 + gen_cases.FRAME_SAMPLES + 44 * 20
    minimum = model.MIN_GRANT_SAMPLES
    for index in range(7):
        scenario.burst(300 + index, start + index * minimum, minimum, gen_cases.Channel(), ahead=200)
    scenario.burst(300, mark, minimum, gen_cases.Channel(), ahead=300)
    for index in range(9):
        scenario.stream.append(("late", (320 + index, mark, 300), None))
    words, beats = scenario.build()
    result = model.run_case(words, beats, gen_cases.TRACK_LANES)
    side = result["block"].sample_side
    held = side.recalls[7]
    assert held.onu == 300 and held.distance == 7 and not held.dropped
    filtered = [event for event in side.events if event[1] == "filter"]
    assert len(filtered) == 8 and side.recalls[-1].take_cycle > held.burst.load_cycle


@pytest.mark.parametrize("variant", range(len(gen_cases.TIMING_VARIANTS)))
def test_held_grant_behind_late_grants(variant):
    # a (60 words), five late grants, b and c of 16 words, then a 32 words after its end: forwarded eight back
    scenario = gen_cases.Scenario("held", 8)
    scenario.mark_phase = 700
    scenario.first_frame = 31
    start = 44 * 400 + 5
    minimum = model.MIN_GRANT_SAMPLES
    scenario.burst(100, start, 60 * 44, gen_cases.Channel(), ahead=200)
    for index in range(5):
        scenario.stream.append(("late", (110 + index, start, 200), None))
    scenario.burst(101, start + 60 * 44, minimum, gen_cases.Channel(), ahead=200)
    scenario.burst(102, start + 60 * 44 + minimum, minimum, gen_cases.Channel(), ahead=200)
    scenario.burst(100, start + 92 * 44, minimum, gen_cases.Channel(), ahead=200)
    words, beats = scenario.build()
    result = model.run_case(words, beats, gen_cases.TRACK_LANES, gen_cases.TIMING_VARIANTS[variant])
    last = result["block"].sample_side.recalls[-1]
    assert last.onu == 100 and last.distance == 8 and not last.dropped
    assert result["block"].core.held_grants == 0


def test_filter_is_off_behind_a_late_grant():
    # a run of late grants alone is dropped by the sequencer, one in three cycles
    beats = [(0, model.grant_beat(10 + index, 30, 0, model.MIN_GRANT_SAMPLES)) for index in range(6)]
    result = model.run_case(marked_words(200), beats)
    side = result["block"].sample_side
    drops = [event[0] for event in side.events if event[1] == "drop"]
    assert len(drops) == 6 and not any(event[1] == "filter" for event in side.events)
    assert all(later - earlier == model.DROP_TO_TAKE for earlier, later in zip(drops, drops[1:]))


@pytest.mark.parametrize("lane", [0, 17])
def test_cut_burst_is_captured_from_the_start_word(lane):
    # the cutting start word counts as the last word of the cut burst, also at lane 0
    beats = [(0, model.grant_beat(5, 0, 44 * 40 + lane, 3 * model.MIN_GRANT_SAMPLES)),
             (1, model.grant_beat(6, 0, 44 * 60 + lane, model.MIN_GRANT_SAMPLES))]
    result = model.run_case(marked_words(200), beats)
    side = result["block"].sample_side
    cut, cutting = side.recalls[0].burst, side.recalls[1].burst
    assert cut.cut
    assert cut.capture_cycle == cutting.start_cycle + model.CAPTURE_DELAY


@pytest.mark.parametrize("length, code", [(model.MAX_GRANT_SAMPLES, None), (model.MAX_GRANT_SAMPLES + 1, 2),
                                          (model.MIN_GRANT_SAMPLES - 1, 2), ((1 << 23) - 1, 2)])
def test_grant_length_range(length, code):
    beat = model.grant_beat(3, 1, 0, length)
    result = model.run_case(marked_words(20), [(0, beat)])
    if code is None:
        assert result["outstanding"] == 1 and not result["reports"]
    else:
        assert result["reports"] == [(model.report_header(model.KIND_ERROR, 3, code, 0, 0), beat)]
        assert result["outstanding"] == 0


# CORE
def core_block(outstanding=(), buffer=()):
    block = model.Block()
    block.core.outstanding.extend(outstanding)
    block.core.buffer.extend(buffer)
    return block


def test_grant_meeting_its_write_back_is_forwarded():
    # rule 1: the search uses the queue of the start of the cycle
    block = core_block([7])
    block.return_fifo.append((0, (model.STATUS_DONE, 7, model.DEFAULT_TRACKED)))
    block.core_step(0.5, [(0, model.grant_beat(7, 1, 0, model.MIN_GRANT_SAMPLES))], 0)
    assert block.recall_fifo[0].distance == 1
    assert list(block.core.outstanding) == [7]


def test_tracked_write_meeting_its_write_back_is_rejected():
    # rule 9: outstanding at the start of the cycle counts, even with the write-back in that cycle
    block = core_block([7])
    beats = [(0, beat) for beat in model.config_write_beats(7, True, model.pack_tracked(900, 0, 0, 0, 0))]
    position = block.core_step(0.5, beats, 0)
    block.return_fifo.append((0, (model.STATUS_DONE, 7, model.DEFAULT_TRACKED)))
    block.core_step(1.5, beats, position)
    header = block.core.reports[0].header
    assert report_fields(header) == (model.KIND_ERROR, 7, model.CODE_WRITE_REJECTED, 0, 1)
    assert block.core.tracked_word(7) == model.DEFAULT_TRACKED


def test_tracked_read_loses_to_a_drain_with_priority():
    # rule 10: the buffer holds 4 entries, the oldest for bank 1, so a tracked read of bank 1 is refused
    entries = [(onu, model.pack_tracked(1000 + onu, 0, 0, 0, 0)) for onu in (1, 2, 5, 3)]
    block = core_block(buffer=entries)
    read = model.config_read_beat(9, True)
    block.core_step(0.5, [(0, read)], 0)
    assert [(report_fields(e.header), e.beat2) for e in block.core.reports] == [
        ((model.KIND_ERROR, 9, model.CODE_READ_REJECTED, 0, 1), read)]
    assert block.core.tracked[1] == entries[0][1] and len(block.core.buffer) == 3

    block.core_step(1.5, [(0, model.config_read_beat(9, False))], 0)
    assert block.core.reports[-1].kind == model.KIND_READ


def test_write_back_on_the_draining_entry_stays():
    # rule 11: the drain writes the old word and the entry keeps the new one
    old = model.pack_tracked(1001, 0, 0, 0, 0)
    new = model.pack_tracked(1002, 0, 0, 0, 0)
    block = core_block([4], [(4, old)])
    block.return_fifo.append((0, (model.STATUS_DONE, 4, new)))
    block.core_step(0.5, [], 0)
    assert block.core.tracked[4] == old
    assert block.core.buffer == [(4, new)]


@pytest.mark.parametrize("counted", [True, False])
def test_rejection_count_choice(counted):
    core = model.Core(model.Choices(own_rejection_counted=counted))
    core.outstanding.append(7)
    first, data = model.config_write_beats(7, True, 0)
    core.configuration_write(first, data, 0, (7,), [])
    core.configuration_read(model.config_read_beat(8, False), 1, [], None)
    counts = [report_fields(entry.header)[4] for entry in core.reports]
    assert counts == ([1, 0] if counted else [0, 1])


def test_grants_lost_at_sample_reset():
    # counterexample 4: grant a, rst_smp_n before its burst, then a again after the flush
    beats = [(0, model.grant_beat(5, 0, 44 * 40, model.MIN_GRANT_SAMPLES)),
             (60, model.grant_beat(5, 1, 44 * 50, model.MIN_GRANT_SAMPLES))]
    words = marked_words(40) + marked_words(120, number=1)
    result = model.run_case(words, beats, smp_reset=(30, 40))
    side = result["block"].sample_side
    assert [r.distance for r in side.recalls] == [0]
    assert [report_fields(h)[:3] for h, _ in result["reports"]] == [(model.KIND_BURST, 5, 0)]
    assert result["outstanding"] == 0 and sum(out.start for out in result["outputs"]) == 1


def test_fit_timing_check_fails_past_the_limit(monkeypatch):
    monkeypatch.setattr(model, "FIT_LANDING_DELAY", model.FIT_SUMS_DELAY + model.FIT_LATENCY_LIMIT + 1)
    with pytest.raises(model.ModelError, match="limit"):
        model.SampleSide()


# CASE FILES
def test_case_check_rejects_a_wrong_output(tmp_path):
    gen_cases.generate("onu_config", gen_cases.TRACK_LANES, tmp_path, check_timing=False)
    case = tmp_path / "onu_config"
    gen_cases.verify_case(case)

    lines = (case / "smp_out.hex").read_text().splitlines()
    lines[5] = f"{int(lines[5], 16) ^ 1:071x}"
    (case / "smp_out.hex").write_text("\n".join(lines) + "\n")
    with pytest.raises(model.ModelError, match="smp_out.hex line 6"):
        gen_cases.verify_case(case)


def completion(onu, late=False):
    kind, code = (model.KIND_ERROR, model.CODE_LATE) if late else (model.KIND_BURST, model.CODE_DONE)
    return model.report_header(kind, onu, code, 0, 0), model.DEFAULT_TRACKED


def test_timely_check_names_a_dropped_grant():
    # the data beat of the write reads as a grant of 1,000 samples and must be passed over
    write = model.config_write_beats(8, True, model.pack_tracked(3, 0, 0, 0, 2000))
    short = model.grant_beat(6, 1, 0, model.MIN_GRANT_SAMPLES - 4)
    beats = [(0, model.grant_beat(5, 1, 0, model.MIN_GRANT_SAMPLES), True)]
    beats += [(0, beat, False) for beat in write]
    beats += [(0, short, False),
              (0, model.grant_beat(6, 30, 0, model.MIN_GRANT_SAMPLES), False),
              (0, model.grant_beat(7, 1, 44 * 40, model.MIN_GRANT_SAMPLES), True)]
    refused = (model.report_header(model.KIND_ERROR, 6, model.CODE_LENGTH, 0, 0), short)
    reports = [completion(5), refused, completion(6, late=True), completion(7, late=True)]
    assert gen_cases.dropped_timely_grants(beats, reports) == ["beat 5 (ONU 7, frame 1, offset 1760)"]

    with pytest.raises(model.ModelError, match="next in recall order"):
        gen_cases.dropped_timely_grants(beats, [completion(5), completion(7), completion(6, late=True)])
    with pytest.raises(model.ModelError, match="2 completion reports for 3 recalled grants"):
        gen_cases.dropped_timely_grants(beats, reports[:3])


TIMELY_ROUNDS = {
    "late_grants_ahead": gen_cases.late_grants_ahead,
    "held_behind_late_grants": gen_cases.held_behind_late_grants,
    "passed_grants_ahead": gen_cases.passed_grants_ahead,
    "far_start_in_frame": gen_cases.far_start_in_frame,
    "start_after_running_fit": gen_cases.start_after_running_fit,
    "close_starts": gen_cases.close_starts,
    "mark_word_behind_cut": gen_cases.mark_word_behind_cut,
    "mark_word_behind_running_fit": gen_cases.mark_word_behind_running_fit,
    "mark_word_behind_ended": gen_cases.mark_word_behind_ended,
}


def round_case(function):
    scenario = gen_cases.Scenario(function.__name__, 6)
    scenario.mark_phase = 700
    scenario.first_frame = 3
    function(scenario, 44 * 30, random.Random(7))
    return scenario.build()


def late_limits(words):
    """Words since the stored mark plus two, by cycle, as the filter sees them."""
    limits = {}
    valid = 0
    mark = None
    for cycle, entry in enumerate(words):
        if entry.valid and entry.frame:
            mark = valid
        if mark is not None:
            limits[cycle] = valid - mark + 2
        valid += entry.valid
    return limits


@pytest.mark.parametrize("variant", range(len(gen_cases.TIMING_VARIANTS)))
def test_filter_drops_passed_grants_on_the_low_bits(variant):
    # the limit stays 2 to 31 above a quotient that is a multiple of 64, so that bits 5 and up are equal
    words, beats = round_case(gen_cases.passed_grants_ahead)
    result = model.run_case(words, beats, gen_cases.TRACK_LANES, gen_cases.TIMING_VARIANTS[variant])
    side = result["block"].sample_side
    limits = late_limits(words)
    quotients = {recall.onu: recall.quotient for recall in side.recalls}
    filtered = [(limits[event[0]], quotients[event[2]]) for event in side.events if event[1] == "filter"]
    assert len(filtered) == 36 and not any(event[1] == "drop" for event in side.events)
    assert all(quotient % 64 == 0 and 2 <= limit - quotient <= 31 for limit, quotient in filtered)


def test_far_start_waits_at_the_head_while_a_is_placed():
    words, beats = round_case(gen_cases.far_start_in_frame)
    result = model.run_case(words, beats, gen_cases.TRACK_LANES)
    first, far = result["block"].sample_side.recalls
    mark_lane = [entry.frame_lane for entry in words[:far.take_cycle] if entry.valid and entry.frame][-1]
    assert far.quotient == 8192 and mark_lane + far.remainder < 44
    assert far.arrival < first.burst.load_cycle < far.take_cycle and not far.dropped


@pytest.mark.parametrize("track_lanes", [22, 44])
@pytest.mark.parametrize("name", list(TIMELY_ROUNDS))
def test_timely_grants_are_served(name, track_lanes):
    words, beats = round_case(TIMELY_ROUNDS[name])
    timely = sum(1 for _, _, flag in beats if flag)
    for number, timing in enumerate(gen_cases.TIMING_VARIANTS):
        result = model.run_case(words, beats, track_lanes, timing)
        dropped = gen_cases.dropped_timely_grants(beats, result["reports"])
        assert not dropped, f"timing variant {number}: timely grants dropped as late: {'; '.join(dropped)}"
        assert sum(out.start for out in result["outputs"]) == timely, f"timing variant {number}"


def test_loop_gain_saturates_at_both_ends():
    high, _ = model.loop_step((4095, 0, 0, 0), (0, 0, -512 << 10), 2)
    assert high[0] == 4095
    low, _ = model.loop_step((3, 0, 0, 0), (0, 0, 512 << 10), 2)
    assert low[0] == 0


# TRACKING LOOP ON LONG BURSTS
def tracked_burst(samples, track_lanes=22, preset=1, gain=1.0, offset=0.0, noise=0.3, fit=0, rate=0, seed=1,
                  levels=(-12, 12), start_lane=0, slope=0.0, tracked=None, preamble=None):
    """Errors of every output sample of one burst against the level that was sent, in LSB.

    The configured word matches the input (G = 1024 / gain, O = 32 * offset) unless the fit is on, which starts
    from G = 1024 and O = 0, or unless tracked gives G, O and S. The input's slope is in units of S. Symbols are
    random after the preamble, whose known pattern is sent when the fit is on or preamble is set.
    """
    rng = random.Random(seed)
    level0, level1 = levels
    if tracked is None:
        tracked = (1024, 0, 0) if fit else (round(1024 / gain), round(32 * offset), 0)
    recall = make_recall(0, 44 * 10 + start_lane, length=samples, level0=level0, level1=level1, rate=rate, fit=fit,
                         preset=preset)
    recall.fields.update(gain=tracked[0], offset=tracked[1], slope=tracked[2])
    side = model.SampleSide(track_lanes)
    side.fifo.append(recall)
    words = [word(valid=0), word(valid=0), word(frame=1)] + [word() for _ in range(9)]
    sent = []
    known = fit if preamble is None else preamble
    for t in range(samples):
        if known and t < model.PREAMBLE:
            high = model.preamble_high(t, rate)
        elif rate and t % 2:
            high = sent[-1] == level1
        else:
            high = rng.random() < 0.5
        sent.append(level1 if high else level0)
    values = [0.0] * start_lane
    values += [gain * level + offset + slope * t / 65536 + rng.gauss(0.0, noise) for t, level in enumerate(sent)]
    values += [0.0] * (-len(values) % model.LANES)
    for first in range(0, len(values), model.LANES):
        words.append(model.InputWord(1, 0, 0, 0, [max(-32, min(31, round(v))) for v in values[first:first + model.LANES]]))
    words += [word(valid=0) for _ in range(20)]
    for cycle, entry in enumerate(words):
        side.step(cycle, entry)
    outputs = side.outputs[10:]
    errors = []
    for t in range(samples):
        position = start_lane + t
        errors.append(outputs[position // model.LANES].lanes[position % model.LANES] - sent[t])
    return side, errors


def block_means(errors, size=1000):
    blocks = [errors[first:first + size] for first in range(0, len(errors), size)]
    return [sum(abs(e) for e in b) / len(b) for b in blocks], [sum(b) / len(b) for b in blocks]


@pytest.mark.parametrize("track_lanes", [22, 44])
@pytest.mark.parametrize("preset", [1, 2, 3])
def test_loop_holds_the_levels(preset, track_lanes):
    # the inputs of the loop's stability finding: gain 0.75 and 1.25 with offsets of -2 and +3 LSB, and a
    # configured word that already matches them; 0.3 LSB of noise, and 0.02 LSB where rounding removes it
    channels = [(48000, 0.75, -2.0, 0.3), (12000, 0.75, 3.0, 0.3), (12000, 1.25, -2.0, 0.3), (12000, 0.75, -2.0, 0.02)]
    for samples, gain, offset, noise in channels:
        _, errors = tracked_burst(samples, track_lanes, preset, gain, offset, noise)
        absolute, signed = block_means(errors)
        case = (samples, gain, offset, noise)
        assert max(absolute) <= 0.15, (case, absolute)
        assert max(abs(m) for m in signed) <= 0.05, (case, signed)


@pytest.mark.parametrize("track_lanes, seed, slope_step", [(22, 10, 3), (44, 2, 9)])
@pytest.mark.parametrize("preset", [1, 2, 3])
def test_loop_settles_after_a_fit(preset, track_lanes, seed, slope_step):
    # gain 1.02 at 25G with 0.3 LSB of noise and no wander, from G = 1024, O = 0 and S = 0
    side, errors = tracked_burst(48000, track_lanes, preset, gain=1.02, fit=1, rate=1, seed=seed)
    assert side.recalls[0].burst.fit_result["slope_step"] == slope_step
    absolute, signed = block_means(errors)
    assert max(abs(m) for m in signed[2:]) <= 0.1, signed
    assert max(absolute[2:]) <= 0.3, absolute


def random_fit_burst(track_lanes, preset, seed, slope_range=0.0, samples=6000):
    """One burst after a fit, and the same input with the configured word matched and the fit off."""
    rng = random.Random(seed)
    channel = dict(gain=rng.uniform(0.75, 1.25), offset=rng.uniform(-3.0, 3.0), levels=rng.choice([(-12, 12), (-16, 16)]),
                   rate=rng.randrange(2), start_lane=rng.randrange(model.LANES),
                   slope=rng.uniform(-slope_range, slope_range), seed=seed)
    side, errors = tracked_burst(samples, track_lanes, preset, fit=1, **channel)
    _, reference = tracked_burst(samples, track_lanes, preset, preamble=1, **channel)
    slip = any(abs(e) >= channel["levels"][1] for e in errors[2000:])
    return side.recalls[0].burst.fit_result["slope_step"], slip, block_means(errors)[0], block_means(reference)[0]


@pytest.mark.parametrize("track_lanes", [22, 44])
def test_fit_noise_never_slips(track_lanes):
    # 30 bursts a preset with no wander at 0.3 LSB of noise: gains 0.75 to 1.25, offsets of +-3 LSB, levels 12 and
    # 16, both rates and every start lane; a least-squares slope would spread by about 260 units of S at 22 lanes
    steps = []
    for preset in (1, 2, 3):
        for seed in range(30):
            step, slip, absolute, reference = random_fit_burst(track_lanes, preset, 100 * preset + seed)
            steps.append(step)
            assert not slip, (preset, seed)
            excess = [a - r for a, r in zip(absolute[2:], reference[2:])]
            assert max(excess) <= 0.8, (preset, seed, absolute, reference)
    assert max(abs(step) for step in steps) <= 40
    assert (sum(step * step for step in steps) / len(steps)) ** 0.5 <= 12


def test_wander_within_range_never_slips():
    # true slopes up to +-80 units of S, the most that a 12,000-sample burst of levels +-12 keeps within six bits
    for preset in (1, 2, 3):
        for seed in range(20):
            _, slip, _, _ = random_fit_burst(22, preset, 1000 + 100 * preset + seed, slope_range=80.0)
            assert not slip, (preset, seed)


def test_fit_removes_a_stored_slope():
    # a stored S of 600 against an input without wander, at the levels less 1 LSB and without noise, loop stopped
    for gain in (731, 1400):
        for start_lane in (0, 19, 43):
            side, _ = tracked_burst(2000, 22, 0, gain=1.0, offset=-1.0, noise=0.0, fit=1, levels=(-16, 16),
                                    start_lane=start_lane, tracked=(gain, 0, 600))
            state = side.sets[0]
            assert abs(state.offset + 32) <= 2, (gain, start_lane, state.offset)
            assert abs(state.slope) <= 1, (gain, start_lane, state.slope)


@pytest.mark.parametrize("cut_at, cutting_words, gap, fit", [(4, 21, 21, 0), (6, 19, 19, 0), (8, 17, 17, 0),
                                                             (20, 16, 4, 0), (20, 16, 9, 1), (20, 16, 15, 0)])
def test_start_after_a_cut_burst_is_served(cut_at, cutting_words, gap, fit):
    # a (fit on) is cut by b, and c starts gap words after b while a still drains or waits for its fit
    beats = [(0, model.grant_beat(5, 0, 44 * 40 + 3, 60 * 44)),
             (1, model.grant_beat(6, 0, 44 * (40 + cut_at) + 3, cutting_words * 44)),
             (2, model.grant_beat(7, 0, 44 * (40 + cut_at + gap) + 3, model.MIN_GRANT_SAMPLES))]
    block = model.Block()
    block.core.configured[6] = model.pack_configured(-16, 16, 0, fit, 1)
    result = block.run(marked_words(200), beats)
    side = block.sample_side
    cut, cutting, third = (recall.burst for recall in side.recalls)
    assert cut.forced and cut.captured and not cutting.forced
    assert third is not None and third.load_cycle - cut.capture_cycle == model.CAPTURE_TO_START
    assert [report_fields(h)[1:3] for h, _ in result["reports"]] == [(5, 0), (6, 0), (7, 0)]


OWN_GAIN_OFFSET = (1300, 96)    # ONU 7's stored word, far from the default one


def run_over_second_mark(beats, mark, mark_lane, fit_off=()):
    """Grants of ONUs 5, 6 and 7 over a mark of frame 1 in word `mark`."""
    block = model.Block()
    for onu in fit_off:
        block.core.configured[onu] = model.pack_configured(-16, 16, 0, 0, 1)
    block.core.tracked[7] = model.pack_tracked(*OWN_GAIN_OFFSET, 0, 0, 0)
    words = marked_words(200)
    words[2 + mark] = word(frame=1, frame_lane=mark_lane, frame_num=1)
    result = block.run(words, beats)
    return result, block.sample_side


def assert_served_from_own_state(result, side, start_word, lane, forced=True):
    assert [report_fields(h)[1:3] for h, _ in result["reports"]] == [(5, 0), (6, 0), (7, 0)]
    cut, _, last = (recall.burst for recall in side.recalls)
    assert cut.cut and last.set_index == cut.set_index
    assert cut.forced or not forced
    assert last.load_cycle - cut.capture_cycle >= model.CAPTURE_TO_START
    first = result["outputs"][start_word]
    assert (first.start, first.start_lane, first.onu) == (1, lane, 7)
    own = [model.lane_correct(0, *OWN_GAIN_OFFSET, 0, 0, k)[1] for k in range(lane, model.LANES)]
    assert first.lanes[lane:] == own


@pytest.mark.parametrize("k, after, mark_lane, lane", [(6, 0, 20, 30), (9, 0, 0, 0), (13, 0, 43, 43),
                                                       (6, 1, 20, 7), (9, 1, 0, 12), (13, 1, 20, 30)]
                         + [(k, after, 20, 7 if after and k % 2 == 0 else 30) for after in (0, 1)
                            for k in (7, 8, 10, 11, 12)])
def test_start_at_a_mark_behind_a_cut_burst_is_served(k, after, mark_lane, lane):
    # a (60 words) is cut by b (16 words) 20 words in, and c of the next frame starts k words after b, in its mark
    # word or in the word after the mark, so c cuts b and takes a's set; in the word after the mark an even k puts
    # c before the mark's lane
    start_word = 60 + k
    mark = start_word - after
    offset = after * 44 + lane - mark_lane
    beats = [(0, model.grant_beat(5, 0, 44 * 40 + 3, 60 * 44)),
             (1, model.grant_beat(6, 0, 44 * 60 + 11, model.MIN_GRANT_SAMPLES)),
             (2, model.grant_beat(7, 1, offset, model.MIN_GRANT_SAMPLES))]
    result, side = run_over_second_mark(beats, mark, mark_lane)
    assert_served_from_own_state(result, side, start_word, lane)


def run_behind_running_fit(k, d, after, mark_lane, lane, forced=True):
    """a (fit on) is cut k words in by b (fit off, d words), and c of the next frame starts where b ends, in its mark
    word or in the word after the mark."""
    start_word = 40 + k + d
    mark = start_word - after
    offset = after * 44 + lane - mark_lane
    beats = [(0, model.grant_beat(5, 0, 44 * 40 + 3, 60 * 44)),
             (1, model.grant_beat(6, 0, 44 * (40 + k) + lane, d * 44)),
             (2, model.grant_beat(7, 1, offset, model.MIN_GRANT_SAMPLES))]
    result, side = run_over_second_mark(beats, mark, mark_lane, fit_off=(6,))
    assert_served_from_own_state(result, side, start_word, lane, forced)
    return side


@pytest.mark.parametrize("k, d, after, mark_lane, lane", [(5, 16, 0, 20, 30), (8, 19, 1, 20, 7), (12, 17, 0, 43, 43),
                                                          (9, 18, 1, 0, 12), (7, 21, 1, 30, 30)])
def test_start_at_a_mark_behind_a_running_fit_is_served(k, d, after, mark_lane, lane):
    # c comes while a's fit has not landed
    side = run_behind_running_fit(k, d, after, mark_lane, lane)

    # a capture that waited for a's fit would come too late for c
    cut, _, last = (recall.burst for recall in side.recalls)
    assert cut.fit_cycle + 1 + model.CAPTURE_TO_START > last.load_cycle


@pytest.mark.parametrize("k", range(5, 13))
@pytest.mark.parametrize("d", range(16, 22))
@pytest.mark.parametrize("after", [0, 1])
def test_every_start_at_a_mark_behind_a_running_fit_is_served(k, d, after):
    # in the word after the mark an odd k + d puts c before the mark's lane; from k + d = 30 on a's own capture
    # after its fit can come in time, so the capture need not be forced
    run_behind_running_fit(k, d, after, 20, 7 if after and (k + d) % 2 else 30, forced=False)


# A START AT A MARK LONG AFTER THE BURST TWO BEFORE
# The first sample of each round puts the next mark at lane 2, or at lane 43 for a start in the word after the mark
# before the mark's lane.
ROUND_STARTS = {0: 44 * 300, 1: 44 * 300, 2: 44 * 30}


def ended_burst_case(words, fit, place, copy):
    scenario = gen_cases.Scenario("ended", 6)
    scenario.mark_phase = 700
    scenario.first_frame = 3
    onus = iter(range(680, 683))
    gen_cases.ended_burst_round(scenario, onus, ROUND_STARTS[place], words, fit, place, copy, random.Random(7))
    inputs, beats = scenario.build()
    return inputs, beats, scenario.bursts


def valid_words(words):
    return [entry for entry in words if entry.valid]


@pytest.mark.parametrize("copy", [False, True])
@pytest.mark.parametrize("place", [0, 1, 2])
@pytest.mark.parametrize("words, fit", [(20, 1), (60, 0), (60, 1)])
def test_start_at_a_mark_keeps_the_record_of_the_burst_two_before(words, fit, place, copy):
    # N, N+1 of 100 words from two words after N's end, and N+2 of the next frame in its mark word 150 words after
    # N's end or in the word after it. N's report, N+1's report and samples must be those of the run without N+2's
    # grant.
    inputs, beats, (own, cutting, later) = ended_burst_case(words, fit, place, copy)
    without = [entry for entry in beats if entry[1] >> 62 or model.decode_grant(entry[1])["onu"] != later.onu]
    assert len(without) == len(beats) - 1
    valid = valid_words(inputs)
    start_word, lane = divmod(later.start, model.LANES)
    mark_word = max(index for index in range(start_word + 1) if valid[index].frame)
    assert start_word - mark_word == min(place, 1)
    assert (later.start - mark_word * model.LANES - valid[mark_word].frame_lane) // model.LANES == (place == 1)
    stored = model.unpack_tracked(gen_cases.OWN_TRACKED)
    own_state = [model.lane_correct(valid[start_word].lanes[k], stored["gain"], stored["offset"], 0, 0, k)[1]
                 for k in range(lane, model.LANES)]

    # N's own capture holds more than its starting record, so the comparisons below can fail
    reference = model.run_case(inputs, without, gen_cases.TRACK_LANES)
    tracked = model.unpack_tracked(reference["reports"][0][1])
    assert (tracked["gain"], tracked["offset"], tracked["base"], tracked["slope"]) != (1024, 0, 0, 0)

    for number, timing in enumerate(gen_cases.TIMING_VARIANTS):
        result = model.run_case(inputs, beats, gen_cases.TRACK_LANES, timing)
        where = f"timing variant {number}"
        side = result["block"].sample_side
        assert side.recalls[1].burst.copy == copy and side.recalls[1].distance == copy, where
        assert side.recalls[2].burst.set_index == side.recalls[0].burst.set_index, where
        assert [report_fields(header)[:3] for header, _ in result["reports"]] == [
            (model.KIND_BURST, own.onu, 0), (model.KIND_BURST, cutting.onu, 0), (model.KIND_BURST, later.onu, 0)]
        assert result["reports"][0] == reference["reports"][0], f"{where}: N's report"
        assert result["reports"][1] == reference["reports"][1], f"{where}: N+1's report"
        differing = [index for index in range(start_word) if result["outputs"][index] != reference["outputs"][index]]
        assert not differing, f"{where}: output words {differing[:8]} differ"

        first = result["outputs"][start_word]
        assert (first.start, first.start_lane, first.onu) == (1, lane, later.onu), where
        assert first.lanes[lane:] == own_state, where
