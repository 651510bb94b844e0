# ----------------------------------------------------------------------
# model_test.py               Properties of the reference model
# ----------------------------------------------------------------------

import filecmp
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import genk_model as model
import make_cases


def truncating_update(mean, count, shift):
    return (mean + (((count << 8) - mean) >> shift)) & 0xFFFF


def reaches_target(update):
    for shift in range(8):
        for count in (0, 1, 5, 128, 255):
            for start in (0x0000, 0xFFFF, (count << 8) ^ 0x0155):
                if model.updates_to_reach(start, count, shift, update) is None:
                    return False
    return True


def feed_refresh(strip, counts, cycle=0, first_at=0, beats=256, amb_open=True):
    reports = []
    for beat in range(beats):
        data = counts(beat)
        _, _, got = strip.cycle(cycle, amb_open=amb_open,
                                beat=(True, beat == first_at, data))
        reports += got
        cycle += 1
    return reports, cycle


# ----------------------------------------------------------------------
# Running mean
# ----------------------------------------------------------------------

@pytest.mark.parametrize("shift", range(8))
@pytest.mark.parametrize("count", [0, 1, 5, 100, 255])
def test_mean_reaches_target_from_both_sides(shift, count):
    target = count << 8
    for start in (0x0000, 0xFFFF, max(0, target - 1), min(0xFFFF, target + 1)):
        mean = start
        for _ in range(2000):
            previous = mean
            mean = model.mean_update(mean, count, shift)
            assert abs(target - mean) <= abs(target - previous)
            assert (mean - target) * (previous - target) >= 0
            if mean == target:
                break
        assert mean == target
        assert model.mean_update(mean, count, shift) == target


def test_mean_review_example():
    # Truncation stops at 1,273 for shift 3 and count 5
    assert model.updates_to_reach(0, 5, 3) == 43
    assert model.updates_to_reach(0, 5, 3, truncating_update) is None
    mean = 0
    for _ in range(200):
        mean = truncating_update(mean, 5, 3)
    assert mean == 1273


def test_truncating_model_is_rejected():
    assert reaches_target(model.mean_update)
    assert not reaches_target(truncating_update)


def test_shift_zero_loads_target():
    for mean in (0, 0x1234, 0xFFFF):
        assert model.mean_update(mean, 0x42, 0) == 0x4200


# ----------------------------------------------------------------------
# Threshold
# ----------------------------------------------------------------------

def test_threshold_counts_breakpoints_not_above():
    breakpoints = [0x500, 0x100, 0x500, 0xFFFF, 0x0000] + [0x9000] * 10
    assert model.threshold(0x0000, breakpoints) == 1
    assert model.threshold(0x00FF, breakpoints) == 1
    assert model.threshold(0x0100, breakpoints) == 2
    assert model.threshold(0x04FF, breakpoints) == 2
    assert model.threshold(0x0500, breakpoints) == 4
    assert model.threshold(0x9000, breakpoints) == 14
    assert model.threshold(0xFFFF, breakpoints) == 15
    assert model.threshold(0xFFFE, [0xFFFF] * 15) == 0


# ----------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------

def test_ranking_with_ties():
    loads = [5, 9, 9, 1, 5, 0, 9, 2]
    assert model.ranking(loads) == [1, 2, 6, 0, 4, 7, 3, 5]
    assert model.firing_order(loads) == [1, 5, 2, 3, 6, 7, 0, 4]
    assert model.firing_word([1, 5, 2, 3, 6, 7, 0, 4]) == 0o40763251


def test_all_equal_loads_fire_in_pairs():
    assert model.firing_order([7] * 8) == [0, 7, 1, 6, 2, 5, 3, 4]


def test_quota_levels_exceeded_strictly():
    levels = [100, 200, 200, 50, 0x7FFFFFF, 150, 99]
    table = [10, 11, 12, 13, 14, 15, 16, 17]
    assert model.level_count(100, levels) == 2
    assert model.level_count(101, levels) == 3
    assert model.level_count(200, levels) == 4
    assert model.level_count(201, levels) == 6
    assert model.partition_quotas([0, 100, 201, 0x7FFFFFF], levels, table) == [10, 12, 16, 16]


def test_loads_sum_zone_reports():
    sums = [[(p + 1) * 1000 + z for z in range(8)] for p in range(8)]
    result = model.schedule(sums, [0] * 7, list(range(8)))
    assert result["zone_loads"][3] == sum((p + 1) * 1000 + 3 for p in range(8))
    assert result["part_loads"][2] == sum(3000 + z for z in range(8))
    assert result["quotas"] == [7] * 8


def test_command_fields():
    assert model.command(model.OP_FIRE, 0x1234, zone=5, shot=6) == 0x35C01234
    assert model.command(model.OP_CLOSE, 7, aborted=1) == 0x28000007


def test_frame_timing():
    assert model.shot_starts(100, 16) == [100 + 20 * shot for shot in range(8)]
    assert model.next_ambient(first_fire=100, shot_len=16) == 100 + 7 * 20 + 20
    assert model.next_ambient(close_cycle=500, aborted=True) == 532
    assert model.shot_starts(0, 0)[1] == 5


# ----------------------------------------------------------------------
# Intake, first marks and reports
# ----------------------------------------------------------------------

def test_first_refresh_loads_then_updates():
    strip = model.Strip()
    strip.means = [0x7777] * model.PIXELS
    reports, cycle = feed_refresh(strip, lambda beat: [9] * 8)
    assert set(strip.means) == {9 << 8}
    assert not strip.first_refresh
    assert [zone for zone, short, _ in reports] == list(range(8))
    assert all(total == (9 << 8) * 256 and not short for _, short, total in reports)
    strip.cycle(cycle, amb_open=False)
    feed_refresh(strip, lambda beat: [1] * 8, cycle + 1)
    assert set(strip.means) == {model.mean_update(9 << 8, 1, 3)}


def test_beats_past_255_and_before_first_mark_dropped():
    strip = model.Strip()
    strip.cycle(0, amb_open=True, beat=(True, False, [3] * 8))
    reports, cycle = feed_refresh(strip, lambda beat: [3] * 8, 1, beats=257)
    assert strip.counters[model.BEATS_ACCEPTED] == 256
    assert strip.counters[model.BEATS_DROPPED] == 2
    assert len(reports) == 8


def test_window_close_ends_refresh_short():
    strip = model.Strip()
    reports, cycle = feed_refresh(strip, lambda beat: [3] * 8, beats=255)
    assert len(reports) == 7
    _, _, late = strip.cycle(cycle, amb_open=False)
    assert late == [(7, True, 0)]
    assert strip.first_refresh and strip.ended_short
    assert strip.counters[model.FLAGS] == 3


def test_restart_reports_outstanding_zones_short():
    strip = model.Strip()
    reports, cycle = feed_refresh(strip, lambda beat: [3] * 8, beats=40)
    _, _, got = strip.cycle(cycle, amb_open=True, beat=(True, True, [4] * 8))
    assert reports == [(0, False, (3 << 8) * 256)]
    assert got == [(zone, True, 0) for zone in range(1, 8)]
    assert strip.next_beat == 1


def test_restarts_give_same_means_as_spaced_beats():
    strip = model.Strip()
    feed_refresh(strip, lambda beat: [0] * 8)
    strip.configure(shift=2)
    for cycle in range(10):
        strip.cycle(300 + cycle, amb_open=True, beat=(True, True, [200] * 8))
    mean = 0
    for _ in range(10):
        mean = model.mean_update(mean, 200, 2)
    assert strip.means[:8] == [mean] * 8


def test_new_window_waits_for_first_mark():
    strip = model.Strip()
    feed_refresh(strip, lambda beat: [3] * 8, beats=10)
    strip.cycle(20, amb_open=False)
    strip.cycle(21, amb_open=True, beat=(True, False, [3] * 8))
    assert strip.counters[model.BEATS_DROPPED] == 1


# ----------------------------------------------------------------------
# Converter allocation
# ----------------------------------------------------------------------

def lanes(*valid):
    return [(1 if lane in valid else 0, 15, 8 * lane) for lane in range(4)]


def test_quota_runs_out_in_rotation_order():
    strip = model.Strip()
    strip.load_quota(5)
    grants, outcomes = strip.allocate(0, True, lanes(0, 1, 2, 3))
    assert [converter for converter, _ in grants] == [0, 4, 8, 12]
    assert strip.rotation == 1
    grants, outcomes = strip.allocate(1, True, lanes(0, 2, 3))
    assert [code for code, _ in outcomes] == [model.QUOTA, model.NONE, model.GRANT, model.QUOTA]
    assert strip.rotation == 2
    strip.load_quota(2)
    strip.rotation = 3
    grants, outcomes = strip.allocate(2, True, lanes(0, 1, 2, 3))
    assert [code for code, _ in outcomes] == [model.GRANT, model.QUOTA, model.QUOTA, model.GRANT]


def test_busy_converters_free_after_20_cycles():
    strip = model.Strip()
    strip.load_quota(100)
    for cycle in range(4):
        grants, _ = strip.allocate(cycle, True, lanes(1))
        assert grants == [(4 + cycle, 8)]
    _, outcomes = strip.allocate(19, True, lanes(1))
    assert outcomes[1] == (model.BUSY, 0)
    assert strip.counters[model.DROPPED_BUSY] == 1
    grants, _ = strip.allocate(20, True, lanes(1))
    assert grants == [(4, 8)]
    grants, _ = strip.allocate(21, True, lanes(1))
    assert grants == [(5, 8)]


def test_zero_quota_drops_for_quota_and_busy_wins():
    strip = model.Strip()
    strip.load_quota(4)
    for cycle in range(4):
        strip.allocate(cycle, True, lanes(0))
    strip.load_quota(0)
    _, outcomes = strip.allocate(4, True, lanes(0, 1))
    assert outcomes[0] == (model.BUSY, 0)
    assert outcomes[1] == (model.QUOTA, 0)


def test_threshold_qualification_and_outside():
    strip = model.Strip()
    strip.thresholds[5] = 7
    strip.load_quota(10)
    strip.allocate(0, True, [(1, 6, 5), (1, 7, 5), (0, 15, 5), (1, 15, 0)])
    strip.allocate(1, False, [(1, 15, 5), (0, 0, 0), (0, 0, 0), (0, 0, 0)])
    counters = strip.counters
    assert counters[model.CHECKED] == 3
    assert counters[model.QUALIFIED] == 2
    assert counters[model.GRANTED] == 2
    assert counters[model.OUTSIDE] == 1


# ----------------------------------------------------------------------
# Case tables
# ----------------------------------------------------------------------

def test_generator_reproduces_cases(tmp_path):
    make_cases.generate(str(tmp_path))
    folder = os.path.join(ROOT, "tests", "cases")
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(folder) if name.endswith(".hex"))
    for name in names:
        assert filecmp.cmp(os.path.join(tmp_path, name), os.path.join(folder, name), shallow=False), name


def test_case_tables_match_model():
    folder = os.path.join(ROOT, "tests", "cases")
    with open(os.path.join(folder, "mean_steps.hex")) as handle:
        rows = [line.strip() for line in handle if not line.startswith("//")]
    assert len(rows) == make_cases.MEAN_STEP_ROWS
    for row in rows:
        shift, mean, count, result = int(row[0], 16), int(row[1:5], 16), int(row[5:7], 16), int(row[7:], 16)
        assert model.mean_update(mean, count, shift) == result
