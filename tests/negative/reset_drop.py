#!/usr/bin/env python3
# =============================================================================
# reset_drop.py    Netlist whose output flop keeps its power-up value
# =============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--port", default="desc_ready")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    instances = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        instances.append((match, pins))

    # The port is driven by an inverter on the QN of its flop
    inverter = next((pins for match, pins in instances
                     if match.group(2).startswith("INV") and pins.get("Y") == arguments.port), None)
    if inverter is None:
        sys.exit("reset_drop: %s is not driven by an inverter" % arguments.port)
    flop = next(((match, pins) for match, pins in instances
                 if "QN" in pins and "D" in pins and pins["QN"] == inverter["A"]), None)
    if flop is None:
        sys.exit("reset_drop: no flop drives %s through its QN" % arguments.port)

    # D takes the port itself, which is the flop's true output, so the flop
    # holds whatever value it powered up with and the reset cone is cut off
    match, pins = flop
    body = match.group(4).replace(".D(%s)" % pins["D"], ".D(%s)" % arguments.port, 1)
    if body == match.group(4):
        sys.exit("reset_drop: D pin of %s not found" % match.group(3))
    text = text[:match.start(4)] + body + text[match.end(4):]

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("reset_drop: %s %s D moved from %s to %s" % (match.group(2), match.group(3), pins["D"], arguments.port))


if __name__ == "__main__":
    main()
