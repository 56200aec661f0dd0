#!/usr/bin/env python3
# ============================================================================
# unreset_control_output.py  Top netlist copy with one output never reset
# ============================================================================

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Leave the register of one sf_core output without reset.")
    parser.add_argument("--core", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--port", default="ing_ready[5]")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    models = netlist.read(options.models, ports_only=True)
    models["sf_slice"] = netlist.read([options.slice])["sf_slice"]
    level = scan_chains.Level(netlist.read([options.core])["sf_core"], models)

    # Back from the port through assigns, buffers and inverters
    net = options.port
    while True:
        found = level.driver.get(net)
        if found is None or found[0] == "port":
            print(f"{options.port} is not driven by a register")
            return 1
        if found[0] == "assign":
            net = found[1]
            continue
        instance, pin = found[1], found[2]
        if scan_chains.SCAN_FLOP.match(instance.master) and pin == "QN":
            break
        if scan_chains.BUFFER.match(instance.master) or scan_chains.INVERTER.match(instance.master):
            net = instance.pins["A"][0]
            continue
        print(f"{options.port} comes from {instance.master} {instance.name}, not from a register")
        return 1

    # The flop loads its own output, so an unknown start stays unknown.
    with open(options.core) as source:
        text = source.read()
    with open(options.output, "w") as output:
        output.write(netlist.copy_connection(text, instance.name, "D", "QN"))
    print(f"{options.port} register {instance.name} now loads its own QN")
    return 0


if __name__ == "__main__":
    sys.exit(main())
