#!/usr/bin/env python3
# =============================================================================
# ir_raise.py    Finish log with the VDD drop raised
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--percent", type=float, default=4.5)
    arguments = parser.parse_args()

    with open(arguments.log) as handle:
        lines = handle.read().split("\n")

    # VDD report block, from its Net line to the closing rule
    start = next((index for index, line in enumerate(lines) if re.match(r"^Net\s*:\s*VDD\s*$", line)), None)
    if start is None:
        sys.exit("ir_raise: no VDD IR report in %s" % arguments.log)
    end = next((index for index in range(start, len(lines)) if lines[index].startswith("######")), len(lines))
    fields = {}
    for index in range(start, end):
        name, _, value = lines[index].partition(":")
        if value.split():
            fields[name.strip()] = (index, value.split()[0])
    for name in ("Supply voltage", "Worstcase IR drop", "Worstcase voltage", "Percentage drop"):
        if name not in fields:
            sys.exit("ir_raise: VDD IR report lacks %s" % name)

    # Worst drop, worst voltage and percentage stay consistent
    supply = float(fields["Supply voltage"][1])
    percent = arguments.percent
    drop = supply * percent / 100.0
    for name, text in (("Worstcase IR drop", "%.2e V" % drop),
                       ("Worstcase voltage", "%.2e V" % (supply - drop)),
                       ("Percentage drop", "%.2f %%" % percent)):
        lines[fields[name][0]] = "%-17s: %s" % (name, text)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print("ir_raise: VDD worst drop %.2f mV, %.2f %%" % (1e3 * drop, percent))


if __name__ == "__main__":
    main()
