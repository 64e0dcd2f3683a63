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
                        offset=offset, length=length, distance=0, fields=default_fields(**changes), arrival=0)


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
    # preset 1 shifts (12, 10, 6, 14)
    state = model.loop_step((1024, 0, 0, 0), (-16896, -363264, -16896), 1)
    assert state == (1024 + 5, -17, (-16896 << 11) >> 6, (-363264 << 5) >> 14)


def test_tracked_lanes_agree_with_fit_table():
    assert model.tracked_lanes(22) == list(range(0, 22, 2)) + list(range(23, 44, 2))
    assert model.tracked_lanes(23) == sorted(model.tracked_lanes(22) + [1])
    for count in range(22, 45):
        assert model.tracked_lanes(count) == gen_fit_table.tracked_lanes(count)


@pytest.mark.parametrize("track_lanes", [22, 44])
@pytest.mark.parametrize("rate", [0, 1])
def test_fit_recovers_known_residual(track_lanes, rate):
    table = gen_fit_table.table(track_lanes)
    for start_lane in (0, 17, 43):
        sums = [0, 0, 0]
        lanes = model.tracked_lanes(track_lanes)
        for w in range(3):
            for k in lanes:
                t = 44 * w + k - start_lane
                if 0 <= t < model.PREAMBLE:
                    sign = 1 if model.preamble_high(t, rate) else -1
                    error = 40 + 3 * t - 20 * sign
                    sums[0] += error
                    sums[1] += t * error
                    sums[2] += sign * error
        a0, a1, a2 = gen_fit_table.fit_residuals(track_lanes, rate, start_lane, sums, table)
        assert abs(a0 - 40) <= 1
        assert abs(a1 - 3 * 2048) <= 2
        assert abs(a2 + 20) <= 1


# SEQUENCER
def test_window_compare():
    side = model.SampleSide()
    side.have_mark = True
    side.frame = 10
    side.mark_word = 100
    side.mark_lane = 5
    side.valid_count = 103
    # start word = 100 + (5 + offset) // 44, due no earlier than word 103, the word now at S0
    cases = [
        (11, 0, "waits"),
        (25, 0, "waits"),
        (10, 44 * 3, "scheduled"),
        (10, 44 * 2 + 39, "scheduled"),
        (10, 44 * 2 + 38, "dropped"),
        (9, 44 * 10, "dropped"),
        (26, 0, "dropped"),
    ]
    for frame, offset, outcome in cases:
        recall = make_recall(frame, offset)
        side.pending = recall
        side.pending_start = None
        side.judge(0)
        if outcome == "waits":
            assert side.pending is recall and side.pending_start is None, (frame, offset)
        elif outcome == "scheduled":
            assert side.pending_start is not None and side.pending_start[0] >= 103, (frame, offset)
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
    # every lane gives y = 128, decision L1, e = -384; E0 = -16896, O += E0 >>> 10
    first_update = burst.start_cycle + model.LOOP_LATENCY - 1
    assert offsets[first_update - 1] == 0
    assert offsets[first_update] == -17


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
    assert beat2 == late
    assert result["reports"][1] == (model.report_header(model.KIND_READ, 9, 0, 0, 0), model.DEFAULT_TRACKED)
    assert sum(out.start for out in result["outputs"]) == 0
    assert result["outstanding"] == 0


# CORE
def test_tracked_write_to_outstanding_onu_is_rejected():
    core = model.Core()
    core.outstanding.append(7)
    written = model.pack_tracked(900, 3, -4, 5, 0)
    first, data = model.config_write_beats(7, True, written)
    core.configuration_write(first, data, 0)
    assert core.reports[-1][1:] == (model.report_header(model.KIND_ERROR, 7, model.CODE_WRITE_REJECTED, 0, 1), first)

    first, data = model.config_write_beats(8, True, written)
    core.configuration_write(first, data, 1)
    core.send_report_beat()
    core.send_report_beat()
    core.configuration_read(model.config_read_beat(8, True), 2)
    assert core.reports[-1][1:] == (model.report_header(model.KIND_READ, 8, 0, 0, 0), written)


def test_distance_counts_recalls():
    core = model.Core()
    for onu in (4, 5, 6, 4, 7):
        core.outstanding.append(onu)
    assert core.distance(4) == 2
    assert core.distance(5) == 4
    assert core.distance(9) == 0


# CASE FILES
def test_case_check_rejects_a_wrong_output(tmp_path):
    gen_cases.generate("onu_config", 44, tmp_path, check_timing=False)
    case = tmp_path / "onu_config"
    gen_cases.verify_case(case)

    lines = (case / "smp_out.hex").read_text().splitlines()
    lines[5] = f"{int(lines[5], 16) ^ 1:071x}"
    (case / "smp_out.hex").write_text("\n".join(lines) + "\n")
    with pytest.raises(model.ModelError, match="smp_out.hex line 6"):
        gen_cases.verify_case(case)
