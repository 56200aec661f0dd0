#!/usr/bin/env python3
# ============================================================================
# ir_sum.py  Static IR drop of top and slice added
# ============================================================================

import hashlib
import json
import re
import sys
from pathlib import Path

SUPPLY_MV = 630.0
LIMIT_PCT = 3.0
SHARE_PCT = {"sf_core": 2.5, "sf_slice": 0.5}
RAILS = ("VDD", "VSS")

ITEM = re.compile(r"^(?P<pct>\S+) % \(at most (?P<bar>\S+)\), (?P<mv>\S+) mV at (?P<where>.+)$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def drops(level, path, root):
    """Worst drop in mV per rail, or the reason there is none."""
    if not path.is_file():
        return None, f"{level} has no report at {path}"
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        return None, f"{path} is not readable JSON ({error})"
    if report.get("top") != level:
        return None, f"{path} is the report of {report.get('top')}, not {level}"
    if report.get("early"):
        return None, f"{path} is an early run, without ir"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, f"{level} has no ir figure in {path}"

    # A report of an older database than the one in the build is stale
    for name, digest in report.get("inputs", {}).items():
        if name.endswith(".odb") and (root / name).is_file() and sha256(root / name) != digest:
            return None, f"{path} was made from an older {name}"

    found = {}
    for item in check.get("items", []):
        rail = item["name"].removeprefix("drop/")
        if rail not in RAILS:
            continue
        match = ITEM.match(item["text"])
        if item["status"] == "error" or not match:
            return None, f"{level} {rail}: {item['text']}"
        found[rail] = (float(match["mv"]), float(match["pct"]), match["where"])
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        return None, f"{level} has no ir figure for {', '.join(missing)} in {path}"
    return found, None


def main():
    if len(sys.argv) != 3:
        print("usage: ir_sum.py TOP_REPORT SLICE_REPORT")
        return 2
    root = Path.cwd()
    levels = {"sf_core": Path(sys.argv[1]), "sf_slice": Path(sys.argv[2])}

    figures, problems = {}, []
    for level, path in levels.items():
        found, problem = drops(level, path, root)
        if problem:
            problems.append(problem)
            continue
        figures[level] = found
        for rail, (mv, pct, where) in found.items():
            share = 100 * mv / SUPPLY_MV
            verdict = "within" if share <= SHARE_PCT[level] else "over"
            print(f"INFO {level:8s} {rail} {mv:7.3f} mV, {share:5.2f} % of 0.63 V, {verdict} its share of "
                  f"{SHARE_PCT[level]} % ({pct:.3f} % at the supply of the run), at {where}")

    if problems:
        print(f"FAIL IR drop over both levels: cannot add; {'; '.join(problems)}")
        return 1

    limit_mv = SUPPLY_MV * LIMIT_PCT / 100
    totals, over = [], []
    for rail in RAILS:
        total = figures["sf_core"][rail][0] + figures["sf_slice"][rail][0]
        totals.append(f"{rail} {total:.2f} mV ({100 * total / SUPPLY_MV:.2f} %)")
        if total > limit_mv:
            over.append(f"{rail} over by {total - limit_mv:.2f} mV")
    line = f"{', '.join(totals)} (limit {LIMIT_PCT} % of 0.63 V, {limit_mv:.1f} mV per rail)"
    if over:
        print(f"FAIL IR drop over both levels: {line}; {'; '.join(over)}")
        return 1
    print(f"PASS IR drop over both levels: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
