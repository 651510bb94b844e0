#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py               Testbench case tables from the model
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import genk_model as model

HEADER = "// Written by model/make_cases.py from model/genk_model.py: {}\n"

# Table sizes, also fixed in tb/genk_tb_pkg.sv
MEAN_STEP_ROWS = 640
APPROACH_SHIFTS = 8
BREAKPOINT_SETS = 6
THRESHOLD_ROWS = 192
RANKING_CASES = 6
RANKING_WORDS = 56
ALLOCATION_SHOT_LEN = 20
ALLOCATION_CYCLES = 8 * (ALLOCATION_SHOT_LEN + 4)
ALLOCATION_QUOTAS = (5, 40)

# Breakpoint sets
WORKLOAD_SET = 0
UNSORTED_SET = 1
MEAN_SET = 2
ZERO_SET = 3
RESET_SET = 4
DENSE_SET = 5

APPROACH_COUNT = 5
APPROACH_STARTS = (0x0000, 0x0600)


def write_table(path, title, lines):
    with open(path, "w") as handle:
        handle.write(HEADER.format(title))
        for line in lines:
            handle.write(line + "\n")


# ----------------------------------------------------------------------
# Mean update steps
# ----------------------------------------------------------------------

def mean_steps(rng):
    corners = [0x0000, 0x0001, 0x00FF, 0x0100, 0x04FF, 0x0500, 0x0501,
               0x7FFF, 0x8000, 0xFEFF, 0xFF00, 0xFF01, 0xFFFF]
    counts = [0x00, 0x01, 0x05, 0x7F, 0x80, 0xFF]
    rows = []
    for shift in range(8):
        for mean in corners:
            for count in counts:
                rows.append((shift, mean, count))
    while len(rows) < MEAN_STEP_ROWS:
        shift = rng.randrange(8)
        count = rng.randrange(256)
        mean = (count << 8) + rng.randrange(-300, 300)
        if rng.random() < 0.5:
            mean = rng.randrange(0x10000)
        rows.append((shift, max(0, min(0xFFFF, mean)), count))
    return ["{:01x}{:04x}{:02x}{:04x}".format(shift, mean, count,
                                              model.mean_update(mean, count, shift))
            for shift, mean, count in rows[:MEAN_STEP_ROWS]]


def mean_approach():
    lines = []
    for shift in range(APPROACH_SHIFTS):
        for start in APPROACH_STARTS:
            updates = model.updates_to_reach(start, APPROACH_COUNT, shift)
            lines.append("{:01x}{:04x}{:02x}{:04x}".format(shift, start, APPROACH_COUNT, updates))
    return lines


# ----------------------------------------------------------------------
# Breakpoints and thresholds
# ----------------------------------------------------------------------

def breakpoint_sets(rng):
    sets = [None] * BREAKPOINT_SETS
    sets[WORKLOAD_SET] = [0x0400 + 0x0A00 * index for index in range(model.NUM_BREAKPOINTS)]
    unsorted = [rng.randrange(0x0000, 0x8000) for _ in range(model.NUM_BREAKPOINTS - 4)]
    unsorted += [unsorted[0], unsorted[3], 0x0000, 0xFFFF]
    rng.shuffle(unsorted)
    sets[UNSORTED_SET] = unsorted
    mean_set = [0xFFFF] * model.NUM_BREAKPOINTS
    mean_set[0] = APPROACH_COUNT << 8
    mean_set[1] = (APPROACH_COUNT << 8) + 1
    sets[MEAN_SET] = mean_set
    sets[ZERO_SET] = [0x0000] * model.NUM_BREAKPOINTS
    sets[RESET_SET] = [model.RESET_BREAKPOINT] * model.NUM_BREAKPOINTS
    sets[DENSE_SET] = [0x2000 + 0x0180 * index for index in range(model.NUM_BREAKPOINTS)]
    return sets


def threshold_queries(rng, sets):
    rows = []
    for index, values in enumerate(sets):
        for value in values[:6]:
            for mean in (value - 1, value, value + 1):
                if 0 <= mean <= 0xFFFF:
                    rows.append((index, mean))
        rows.append((index, 0x0000))
        rows.append((index, 0xFFFF))
    while len(rows) < THRESHOLD_ROWS:
        rows.append((rng.randrange(BREAKPOINT_SETS), rng.randrange(0x10000)))
    return ["{:01x}{:04x}{:01x}".format(index, mean, model.threshold(mean, sets[index]))
            for index, mean in rows[:THRESHOLD_ROWS]]


# ----------------------------------------------------------------------
# Ranking, firing order and quotas
# ----------------------------------------------------------------------

def ranking_counts(rng):
    cases = []
    # Every zone and partition equal
    cases.append([[20] * 8 for _ in range(8)])
    # Pairs of equal zones, partitions spread
    cases.append([[(10 + 3 * (z // 2) + p) for z in range(8)] for p in range(8)])
    # Ascending zones, one heavy partition
    cases.append([[(5 + 4 * z + (100 if p == 3 else 0)) for z in range(8)] for p in range(8)])
    # Descending zones with a tie at the top and at the bottom
    tied = [60, 60, 50, 40, 30, 20, 10, 10]
    cases.append([[tied[z] + (p % 2) for z in range(8)] for p in range(8)])
    # Random with forced ties on three zones
    counts = [[rng.randrange(0, 256) for _ in range(8)] for _ in range(8)]
    for p in range(8):
        counts[p][5] = counts[p][1]
        counts[p][6] = counts[p][1]
    cases.append(counts)
    # Random, saturated corners
    counts = [[rng.choice([0, 1, 254, 255, rng.randrange(256)]) for _ in range(8)] for _ in range(8)]
    cases.append(counts)
    return cases


def ranking_levels(rng, part_loads, case):
    loads = sorted(set(part_loads))
    levels = []
    # Exactly at a load, one below and one above
    levels.append(loads[len(loads) // 2])
    levels.append(loads[0] - 1 if loads[0] > 0 else 0)
    levels.append(loads[-1] + 1)
    levels.append(loads[-1])
    levels.append(loads[len(loads) // 3] + 1)
    levels.append(loads[(2 * len(loads)) // 3] - 1 if loads[(2 * len(loads)) // 3] > 0 else 0)
    levels.append(rng.randrange(0, model.LOAD_MASK + 1) if case % 2 else loads[0])
    return [level & model.LOAD_MASK for level in levels]


def ranking_cases(rng):
    lines = []
    for case, counts in enumerate(ranking_counts(rng)):
        # SHIFT 0 makes every new mean equal to its count << 8
        zone_sums = [[(counts[p][z] << 8) * model.BEATS_PER_ZONE * model.PIXELS_PER_BEAT
                      for z in range(8)] for p in range(8)]
        part_loads = model.partition_loads(zone_sums)
        levels = ranking_levels(rng, part_loads, case)
        quota_table = [rng.randrange(0, 17) for _ in range(8)]
        quota_table[0] = 16
        result = model.schedule(zone_sums, levels, quota_table)
        words = []
        for p in range(8):
            words.append(counts[p][0] | counts[p][1] << 8 | counts[p][2] << 16 | counts[p][3] << 24)
            words.append(counts[p][4] | counts[p][5] << 8 | counts[p][6] << 16 | counts[p][7] << 24)
        words += levels
        words += quota_table
        words += result["zone_loads"]
        words += result["part_loads"]
        words.append(result["firing_word"])
        words += result["quotas"]
        assert len(words) == RANKING_WORDS
        lines += ["{:08x}".format(word) for word in words]
    return lines


# ----------------------------------------------------------------------
# Converter allocation over the eight shots of a frame
# ----------------------------------------------------------------------

def allocation_events(rng, pattern, length):
    events = []
    window = ALLOCATION_SHOT_LEN + 4
    for cycle in range(length):
        offset = cycle % window
        shot = cycle // window
        lanes = []
        for lane in range(model.NUM_LANES):
            if pattern == 0:
                # Quota pressure: many lanes at once, rotation decides
                if shot == 0:
                    valid = offset in (0, 1, 2, 3) and (offset != 1 or lane != 1)
                elif shot == 1:
                    valid = offset in (0, 5, 6, 7)
                else:
                    valid = rng.random() < 0.55
            else:
                # Busy converters: lanes saturate and free after 20 cycles
                if lane == 0:
                    valid = True
                elif lane == 1:
                    valid = offset in (0, 1, 2, 3, 19, 20, 21)
                elif lane == 2:
                    valid = offset in (0, 1, 19, 20, 21, 22)
                else:
                    valid = rng.random() < 0.35
            if offset >= ALLOCATION_SHOT_LEN and rng.random() < 0.5:
                valid = rng.random() < 0.5
            address = rng.randrange(model.PIXELS)
            count = rng.randrange(16)
            lanes.append((int(valid), count, address))
        events.append(lanes)
    return events


def allocation_cases(rng):
    lines = []
    window = ALLOCATION_SHOT_LEN + 4
    for pattern, quota in enumerate(ALLOCATION_QUOTAS):
        strip = model.Strip()
        strip.thresholds = [0] * model.PIXELS
        events = allocation_events(rng, pattern, ALLOCATION_CYCLES)
        lines.append("{:04x}{:04x}{:04x}{:012x}".format(quota, ALLOCATION_SHOT_LEN,
                                                       ALLOCATION_CYCLES, 0))
        for cycle, lanes in enumerate(events):
            offset = cycle % window
            shot_open = offset < ALLOCATION_SHOT_LEN
            if offset == 0:
                strip.load_quota(quota)
            _, outcomes = strip.allocate(cycle, shot_open, lanes)
            word = 0
            for lane, (valid, count, address) in enumerate(lanes):
                word |= ((valid << 15) | (count << 11) | address) << (16 * lane)
            result = 0
            for lane, (code, converter) in enumerate(outcomes):
                result |= ((code << 6) | (converter << 4)) << (8 * lane)
            lines.append("{:016x}{:08x}".format(word, result))
    return lines


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def generate(folder):
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(0x6E4B)
    write_table(os.path.join(folder, "mean_steps.hex"),
                "{shift, mean, count, new mean}", mean_steps(rng))
    write_table(os.path.join(folder, "mean_approach.hex"),
                "{shift, start mean, count, updates to reach count << 8}", mean_approach())
    sets = breakpoint_sets(rng)
    write_table(os.path.join(folder, "breakpoints.hex"),
                "15 breakpoints per set", ["{:04x}".format(value) for values in sets for value in values])
    write_table(os.path.join(folder, "thresholds.hex"),
                "{set, mean, threshold}", threshold_queries(rng, sets))
    write_table(os.path.join(folder, "ranking.hex"),
                "56 words per case (counts, levels, quota table, zone loads, "
                "partition loads, firing order, quotas)", ranking_cases(rng))
    write_table(os.path.join(folder, "allocation.hex"),
                "per pattern {quota, shot length, cycles} then {lanes, outcomes} per cycle",
                allocation_cases(rng))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case tables.")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    arguments = parser.parse_args()
    generate(arguments.out)


if __name__ == "__main__":
    main()
