#!/usr/bin/env python3
# ==============================================================================
# ir_report.py    Static drop of the flow beside the sign-off figure
# ==============================================================================

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0

FIELDS = {
    "Net": "net",
    "Corner": "corner",
    "Total power": "power_w",
    "Supply voltage": "supply_v",
    "Worstcase voltage": "worst_v",
    "Average voltage": "average_v",
    "Average IR drop": "average_drop_v",
    "Worstcase IR drop": "drop_v",
    "Percentage drop": "drop_pct",
}


def read_flow_log(path):
    blocks = []
    block = None
    with open(path) as log:
        for line in log:
            line = line.rstrip()
            if line.startswith("########## IR report"):
                block = {}
                continue
            if block is None:
                continue
            if line.startswith("######"):
                blocks.append(block)
                block = None
                continue
            match = re.match(r"^([A-Za-z ]+?)\s*:\s*(\S+)", line)
            if not match or match.group(1) not in FIELDS:
                raise ValueError(f"{path}: unparsed line in an IR report: {line!r}")
            key = FIELDS[match.group(1)]
            value = match.group(2)
            block[key] = value if key in ("net", "corner") else float(value)
    if block is not None:
        raise ValueError(f"{path}: IR report without its closing line")
    return {block["net"]: block for block in blocks}


def read_signoff(path):
    with open(path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: no ir check in the sign-off report")
    return check


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-log", required=True, help="log of the finish stage")
    parser.add_argument("--signoff", help="report.json of a sign-off run")
    args = parser.parse_args()

    failures = 0
    try:
        flow = read_flow_log(args.flow_log)
    except (OSError, ValueError) as error:
        print(f"FAIL  flow drop: {error}")
        return 1

    # Flow figures
    print(f"Flow analysis ({args.flow_log})")
    print(f"{'net':6} {'corner':10} {'power (mW)':>11} {'drop (mV)':>10} {'drop (%)':>9}")
    for net in ("VDD", "VSS"):
        if net not in flow:
            print(f"FAIL  {net}: no IR report in the flow log")
            failures += 1
            continue
        block = flow[net]
        missing = [key for key in FIELDS.values() if key not in block]
        if missing:
            print(f"FAIL  {net}: IR report lacks {', '.join(missing)}")
            failures += 1
            continue
        print(f"{net:6} {block['corner']:10} {1e3 * block['power_w']:11.2f} "
              f"{1e3 * block['drop_v']:10.2f} {block['drop_pct']:9.2f}")
        if block["drop_pct"] > LIMIT_PCT:
            print(f"FAIL  {net}: flow drop {block['drop_pct']:.2f}% is over {LIMIT_PCT}%")
            failures += 1

    # Sign-off figures
    if args.signoff:
        print()
        print(f"Sign-off ir check ({args.signoff})")
        try:
            check = read_signoff(args.signoff)
        except (OSError, ValueError) as error:
            print(f"FAIL  sign-off drop: {error}")
            return 1
        print(f"status {check.get('status')}")
        for name in ("ir_drop_pct", "ir_drop_mv"):
            figure = check.get("figures", {}).get(name)
            if isinstance(figure, dict):
                figure = figure.get("value")
            if figure is not None:
                print(f"{name:12} {figure:.3f}")
        for item in check.get("items", []):
            print(f"{item.get('status', '?'):5} {item.get('name', '?'):16} {item.get('text', '')}")
        if check.get("status") != "pass":
            failures += 1

    print()
    print("IR PASS" if failures == 0 else f"IR FAIL: {failures} failures")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
