#!/usr/bin/env python3
# =============================================================================
# cell_models.py    Icarus models of the kit cells a netlist uses
# =============================================================================

import argparse
import os
import re
import sys

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)

CELL_PATTERN = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s+[\\A-Za-z_]")
MODULE_PATTERN = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.MULTILINE | re.DOTALL)
PRIMITIVE_PATTERN = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^`endif\b", re.MULTILINE | re.DOTALL)
OUTPUT_BUFFER = re.compile(r"^(\s*buf)\s*(\(\s*QN?\s*,\s*int_fwire_IQN?\s*\);)", re.MULTILINE)

TIMING_SECTION = re.compile(r"^\s*// Timing\b.*?^\s*endspecify\s*$\n", re.MULTILINE | re.DOTALL)
DELAYED_WIRE = re.compile(r"^\s*wire\s+(delayed_[^;]*);", re.MULTILINE)

# Physical-only cells carry no signal pins
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_kit(kit_dir):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        path = os.path.join(kit_dir, name)
        with open(path) as handle:
            text = handle.read()
        for match in MODULE_PATTERN.finditer(text):
            modules[match.group(1)] = match.group(0)
        for match in PRIMITIVE_PATTERN.finditer(text):
            guard = match.group(0).split()[1]
            primitives.setdefault(guard, match.group(0))
    return modules, primitives


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as handle:
            cells.update(CELL_PATTERN.findall(handle.read()))
    return sorted(cells)


def model_for(cell, modules, clock_to_output):
    if PHYSICAL_CELLS.match(cell):
        return "module %s;\nendmodule\n" % cell

    # The kit ships RVT models only, and LVT and SLVT cells share their function
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
    if base not in modules:
        return None
    text = modules[base]
    if cell != base:
        text = re.sub(r"^module\s+%s\b" % base, "module %s" % cell, text)

    # Timing checks and their condition gates cost most of the run time and
    # Icarus does not apply them, so the delayed inputs become plain copies
    text = TIMING_SECTION.sub("", text)
    ports = re.match(r"module\s+\w+\s*\(([^)]*)\)", text).group(1).replace(" ", "").split(",")
    delayed = []
    for declaration in DELAYED_WIRE.findall(text):
        names = [name.strip()[len("delayed_"):] for name in declaration.split(",")]
        delayed += [name for name in names if name in ports]
    if delayed:
        copies = "".join("\tassign delayed_%s = %s;\n" % (pin, pin) for pin in delayed)
        text = re.sub(r"^endmodule", copies + "endmodule", text, flags=re.MULTILINE)

    # Flops get a small clock-to-output delay, so that a flop behind a clock
    # gate or buffer samples the old value of its neighbour on a shorter
    # branch, whatever order the simulator gives zero-delay events.
    if "altos_dff" in text:
        text = OUTPUT_BUFFER.sub(r"\1 #(%s) \2" % clock_to_output, text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock-to-output", default="0.01", help="flop delay in ns")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("cell_models: FLOW_HOME is not set")
    kit_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    modules, primitives = read_kit(kit_dir)

    cells = used_cells(arguments.netlists)
    missing = []
    parts = ["`timescale 1ns/1ps\n"]
    parts.extend(primitives[guard] + "\n" for guard in sorted(primitives))
    for cell in cells:
        text = model_for(cell, modules, arguments.clock_to_output)
        if text is None:
            missing.append(cell)
        else:
            parts.append("`celldefine\n" + text + "\n`endcelldefine\n")

    if missing:
        sys.exit("cell_models: no kit model for " + ", ".join(missing))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(parts))
    print("cell_models: %d cells written to %s" % (len(cells), arguments.output))


if __name__ == "__main__":
    main()
