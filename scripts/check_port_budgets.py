#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_port_budgets.py       Port budgets of a written SDC
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]\s*$")


def main():
    parser = argparse.ArgumentParser(
        description="Hold the maximum port delays of an SDC written by write_sdc to the budgets.")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--budget", action="append", required=True,
                        help="PATTERN:input|output:PICOSECONDS, such as 'pix_*:input:556'")
    args = parser.parse_args()

    budgets = []
    for text in args.budget:
        pattern, direction, value = text.split(":")
        if direction not in ("input", "output"):
            sys.exit(f"check_port_budgets: no direction {direction} in {text}")
        budgets.append((pattern, direction, float(value)))

    # Largest -max delay of each port and direction
    delays = {}
    unread = 0
    with open(args.sdc) as handle:
        for line in handle:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line.strip())
            if match is None:
                unread += 1
                continue
            direction, value, options, braced, bare = match.groups()
            port = braced or bare
            if "-max" not in options.split():
                continue
            key = (port.strip(), direction)
            delays[key] = max(delays.get(key, float("-inf")), float(value))
    if unread:
        sys.exit(f"check_port_budgets: {unread} delay lines of {args.sdc} not read")

    failures = 0
    for pattern, direction, budget in budgets:
        ports = [(port, value) for (port, kind), value in delays.items()
                 if kind == direction and fnmatch.fnmatchcase(port, pattern)]
        short = [(port, value) for port, value in ports if value < budget]
        if not ports:
            verdict = "FAIL"
            detail = "no port has a maximum delay"
        elif short:
            verdict = "FAIL"
            port, value = min(short, key=lambda item: item[1])
            detail = f"{len(short)} of {len(ports)} ports below, such as {port} at {value:g} ps"
        else:
            verdict = "PASS"
            detail = f"{len(ports)} ports, smallest {min(value for _, value in ports):g} ps"
        failures += verdict == "FAIL"
        print(f"{verdict}  {pattern:8s} {direction:6s} at least {budget:g} ps: {detail}")

    print(f"check_port_budgets: {'FAIL' if failures else 'PASS'}, {len(budgets)} budgets in {args.sdc}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
