#!/usr/bin/env python3
"""Window of the workload run's sustained rates, for the power check.

insert: copy a bench and make its workload run print the start and end of the
window over which it measures its rates, as the 1.5 bench does; a bench that
prints them already is copied as it is.
compare: read those figures from a run's log and hold the [power] window of a
sign-off configuration to them.
"""
import argparse
import re
import sys
import tomllib

WINDOW = """      window_start = cycle;
      cycles(1000);
"""
PRINTED = """      window_start = cycle;
      $display("FIGURE rate_window_start_ns %0d", $time);
      cycles(1000);
      $display("FIGURE rate_window_end_ns %0d", $time);
"""


def insert(bench, out):
    text = open(bench).read()
    if text.count(PRINTED) == 1:
        with open(out, "w") as handle:
            handle.write(text)
        return
    if text.count(WINDOW) != 1:
        sys.exit(f"{bench}: the rate window of the workload run is not found once")
    with open(out, "w") as handle:
        handle.write(text.replace(WINDOW, PRINTED))


def compare(log, config):
    figures = {}
    for line in open(log):
        match = re.match(r"FIGURE (rate_window_(start|end)_ns) (\d+)$", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(3))
    if set(figures) != {"rate_window_start_ns", "rate_window_end_ns"}:
        sys.exit(f"{log}: window figures missing ({sorted(figures)})")
    with open(config, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    window = (power.get("from_ns"), power.get("to_ns"))
    wanted = (figures["rate_window_start_ns"], figures["rate_window_end_ns"])
    if window != wanted:
        sys.exit(f"FAIL {config}: [power] window {window[0]} to {window[1]} ns, the run's is {wanted[0]} to {wanted[1]} ns")
    print(f"pass {config}: [power] window {window[0]} to {window[1]} ns, as the run prints")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("insert")
    one.add_argument("bench")
    one.add_argument("out")
    two = sub.add_parser("compare")
    two.add_argument("log")
    two.add_argument("config")
    args = parser.parse_args()
    if args.command == "insert":
        insert(args.bench, args.out)
    else:
        compare(args.log, args.config)


if __name__ == "__main__":
    main()
