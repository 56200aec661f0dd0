#!/usr/bin/env python3
# ============================================================================
# loop_figure.py  Loop latency from a workload log of the bench
# ============================================================================

import re
import sys


def verdict(log_path, limit):
    try:
        with open(log_path, errors="replace") as log:
            text = log.read()
    except OSError as fault:
        return False, f"cannot read {log_path} ({fault.strerror})"

    if "BENCH FAIL" in text or "BENCH PASS" not in text:
        errors = re.findall(r"^ERROR.*$", text, re.M)
        first = f", first {errors[0].strip()}" if errors else ""
        return False, f"the workload run did not pass{first}"

    figures = re.findall(r"^FIGURE loop_cycles\s+(\S+)\s*$", text, re.M)
    if len(figures) != 1:
        return False, f"{len(figures)} loop_cycles lines in {log_path}, one expected"
    if not figures[0].isdigit():
        return False, f"loop_cycles '{figures[0]}' is not a cycle count"

    cycles = int(figures[0])
    if cycles == 0 or cycles > limit:
        return False, f"{cycles} cycles, limit {limit}"
    return True, f"{cycles} cycles, limit {limit}"


def main():
    if len(sys.argv) != 3:
        print("usage: loop_figure.py LOG LIMIT")
        return 2
    passed, text = verdict(sys.argv[1], int(sys.argv[2]))
    print(f"{'PASS' if passed else 'FAIL'} loop on netlist: {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
