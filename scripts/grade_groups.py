#!/usr/bin/env python3
"""Setup endpoints of a layout (the failing ones, or those under a slack), grouped by the register family that
starts and ends each path (bit index and synthesis suffix dropped).

Reads the list that scripts/grade_endpoints.tcl writes, one line per endpoint:
slack_ps start_pin end_pin start_clock end_clock. Every line must parse.
"""
import argparse
import re
import sys
from collections import defaultdict


def family(pin):
    """u_calendar.drain_q[55]$_SDFFE_PP0P_/D -> u_calendar.drain_q"""
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    inst = pin.rsplit("/", 1)[0]
    inst = re.sub(r"\$.*$", "", inst)
    inst = re.sub(r"\[\d+\]", "", inst)
    inst = re.sub(r"_reg$", "", inst)
    return inst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints")
    parser.add_argument("--by", choices=["pair", "end", "start"], default="pair")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()
    groups = defaultdict(list)
    total = 0
    with open(args.endpoints) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"grade groups: line {number} does not parse: {line.strip()}")
            slack = float(fields[0])
            start, end = family(fields[1]), family(fields[2])
            key = {"pair": f"{start} -> {end}", "end": end, "start": start}[args.by]
            groups[key].append(slack)
            total += 1
    if total == 0:
        sys.exit("grade groups: no endpoints in the list")
    print(f"{total} endpoints in {len(groups)} groups (by {args.by})")
    print(f"{'worst ps':>9} {'count':>6} {'sum ns':>8}  group")
    ordered = sorted(groups.items(), key=lambda item: min(item[1]))
    for key, slacks in ordered[: args.top]:
        print(f"{min(slacks):9.1f} {len(slacks):6d} {sum(slacks) / 1000:8.2f}  {key}")
    if len(ordered) > args.top:
        rest = [s for _, slacks in ordered[args.top:] for s in slacks]
        print(f"{min(rest):9.1f} {len(rest):6d} {sum(rest) / 1000:8.2f}  ({len(ordered) - args.top} more groups)")


if __name__ == "__main__":
    main()
