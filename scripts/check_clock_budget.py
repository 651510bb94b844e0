#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_clock_budget.py        Port register arrival and insertion delay
# ----------------------------------------------------------------------

import argparse
import sys
from collections import defaultdict

WINDOW_PS = 25.0
INSERTION_PS = 350.0
PARTITIONS = [f"g_strip[{index}].u_strip" for index in range(8)]
EXPECTED = ([(level, group) for level in PARTITIONS for group in ("pix", "cnv")]
            + [("top", group) for group in ("emit", "reg_in", "reg_out")])
COLUMNS = ["group", "clock", "level", "register", "early_ps", "late_ps", "arrival_ps"]


def read_arrivals(path):
    model = None
    means = {}
    insertions = {}
    registers = []
    header_seen = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if fields[0] == "# top_clock" and len(fields) == 2 and fields[1] in ("ideal", "propagated"):
                model = fields[1]
            elif fields[0] == "# mean" and len(fields) == 3:
                means[fields[1]] = float(fields[2])
            elif fields[0] == "# insertion" and len(fields) == 4:
                insertions[fields[1]] = (float(fields[2]), fields[3])
            elif fields == COLUMNS:
                header_seen = True
            elif header_seen and len(fields) == len(COLUMNS):
                row = dict(zip(COLUMNS, fields))
                for key in ("early_ps", "late_ps", "arrival_ps"):
                    row[key] = float(row[key])
                registers.append(row)
            else:
                raise ValueError(f"{where}: cannot read '{line.rstrip()}'")
    if model is None or not header_seen:
        raise ValueError(f"{path} has no clock model or no column header")
    for clock in {row["clock"] for row in registers}:
        if clock not in means or clock not in insertions:
            raise ValueError(f"{path} gives no mean or insertion delay for {clock}")
    return model, means, insertions, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals")
    args = parser.parse_args()

    try:
        model, means, insertions, registers = read_arrivals(args.arrivals)
    except (OSError, ValueError) as fault:
        print(f"check_clock_budget: FAIL, {fault}")
        return 1

    faults = []
    groups = defaultdict(list)
    for row in registers:
        row["offset_ps"] = row["arrival_ps"] - means[row["clock"]]
        groups[(row["level"], row["group"])].append(row)
    for level, group in EXPECTED:
        if (level, group) not in groups:
            faults.append(f"no {group} registers found in {level}")

    # Before the top's tree is built, its registers sit at the ideal
    # latency and only the partitions' registers can be judged
    def judged(row):
        return model == "propagated" or row["level"] != "top"

    print("Clock arrival at the port registers, SS, against the mean of each clock")
    header = ["clock", "level", "group", "registers", "earliest", "latest", "worst offset", "result"]
    table = []
    for (level, group), rows in sorted(groups.items(), key=lambda item: (item[1][0]["clock"], item[0])):
        worst = max(rows, key=lambda row: abs(row["offset_ps"]))
        if not all(judged(row) for row in rows):
            result = "ideal"
        elif abs(worst["offset_ps"]) <= WINDOW_PS:
            result = "PASS"
        else:
            result = "FAIL"
            faults.append(f"{worst['register']} is {worst['offset_ps']:+.1f} ps off the mean of {worst['clock']}")
        table.append([rows[0]["clock"], level, group, str(len(rows)),
                      f"{min(row['arrival_ps'] for row in rows):.1f}",
                      f"{max(row['arrival_ps'] for row in rows):.1f}",
                      f"{worst['offset_ps']:+.1f}", result])
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    for row in [header] + table:
        print("  ".join(cell.rjust(width) if 3 <= index <= 6 else cell.ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))

    print()
    for clock in sorted(means):
        rows = [row for row in registers if row["clock"] == clock and judged(row)]
        insertion, deepest = insertions[clock]
        if rows:
            worst = max(rows, key=lambda row: abs(row["offset_ps"]))
            spread = max(row["arrival_ps"] for row in rows) - min(row["arrival_ps"] for row in rows)
            print(f"{clock}: mean {means[clock]:.1f} ps, port registers spread over {spread:.1f} ps, "
                  f"worst {worst['register']} at {worst['offset_ps']:+.1f} ps (window {WINDOW_PS:.0f} ps)")
        else:
            print(f"{clock}: mean {means[clock]:.1f} ps, no register judged")
        scope = ", the top's part left out" if model == "ideal" else ""
        print(f"{clock}: insertion delay {insertion:.1f} ps at {deepest}{scope} (limit {INSERTION_PS:.0f} ps)")
        if insertion > INSERTION_PS:
            faults.append(f"insertion delay of {clock} is {insertion:.1f} ps")

    if model == "ideal":
        faults.append("the top's clock tree is not built, so its registers and its part of the "
                      "insertion delay are not judged")
    for fault in faults:
        print(f"check_clock_budget: {fault}")
    print(f"check_clock_budget: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
