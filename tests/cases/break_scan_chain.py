#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py  Top netlist copy with one scan chain cut
# ============================================================================

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Cut one top scan chain in a copy of the sf_core netlist.")
    parser.add_argument("--core", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    if not 0 <= options.chain < scan_chains.TOP_CHAINS:
        print(f"chain {options.chain} is not one of the top's own chains")
        return 1

    result, _, _, _ = scan_chains.chains(options.core, options.slice, options.models)
    flops = result[options.chain][2]
    if not flops:
        print(f"chain {options.chain} holds no flop to cut")
        return 1

    # The middle flop shifts its own output instead of its neighbour's. Its
    # functional input would not do, since that can be the inverted output of
    # a flop further up the same chain and still shift.
    victim = flops[len(flops) // 2]
    with open(options.core) as source:
        text = source.read()
    with open(options.output, "w") as output:
        output.write(netlist.copy_connection(text, victim, "SI", "QN"))
    print(f"chain {options.chain} cut at flop {len(flops) // 2} of {len(flops)}: SI of {victim} now on its own QN")
    return 0


if __name__ == "__main__":
    sys.exit(main())
