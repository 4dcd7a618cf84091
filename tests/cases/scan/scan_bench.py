#!/usr/bin/env python3
# =============================================================================
# scan_bench.py    Scan flush testbench from a stitched netlist
# =============================================================================

import argparse
import re
import sys

CHAIN_COUNT = 16
CHAIN_LIMIT = 700
MARKER = [1, 1, 1, 1, 1, 0, 0, 0]
FILL = [0, 0, 1, 1]
TAIL = 48

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

def net_name(token):
    return token[1:] if token.startswith("\\") else token


def instance_name(name):
    # Stage reports escape brackets, netlists escape the whole name
    return net_name(name).replace("\\[", "[").replace("\\]", "]")


def parse_expression(tokens):
    # A single net or bit, or None for constants and concatenations
    if len(tokens) == 1 and re.match(r"[A-Za-z_\\]", tokens[0]):
        return net_name(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return "%s[%s]" % (net_name(tokens[0]), tokens[2])
    return None


class Netlist:

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)

        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.alias = {}
        self.module = None

        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "module":
                self.module = net_name(tokens[1])
            elif keyword in ("input", "output", "inout"):
                self.read_port(keyword, tokens[1:])
            elif keyword in ("wire", "reg", "endmodule", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                self.read_assign(tokens[1:])
            elif len(tokens) > 2 and self.module:
                self.read_instance(tokens)

    def read_port(self, direction, tokens):
        low = high = None
        if tokens and tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = net_name(token)
            bit = re.match(r"^(.*)\[(\d+)\]$", name)
            if high is not None:
                self.add_port(name, direction, max(high, low) + 1, "bus")
            elif bit:
                self.add_port(bit.group(1), direction, int(bit.group(2)) + 1, "split")
            else:
                self.add_port(name, direction, 1, "scalar")

    def add_port(self, name, direction, width, style):
        if name not in self.ports:
            self.ports[name] = {"direction": direction, "width": width, "style": style}
            self.port_order.append(name)
        else:
            self.ports[name]["width"] = max(self.ports[name]["width"], width)

    def read_assign(self, tokens):
        if "=" not in tokens:
            return
        split = tokens.index("=")
        left = parse_expression(tokens[:split])
        right = parse_expression(tokens[split + 1:])
        if left and right:
            self.alias[left] = right

    def read_instance(self, tokens):
        cell = tokens[0]
        position = 1
        if tokens[position] == "#":
            return
        name = instance_name(tokens[position])
        pins = {}
        index = position + 2
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = parse_expression(tokens[start:end])
                index = end + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

def drivers(netlist):
    table = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is not None and pin in OUTPUT_PINS:
                table[netlist.resolve(net)] = (name, cell, pin)
    return table


def trace_chain(netlist, driver_table, index):
    # Walk back from scan_out to scan_in through scan flops, buffers and inverters
    start = netlist.resolve("scan_out[%d]" % index)
    target = netlist.resolve("scan_in[%d]" % index)
    flops = []
    inverters = 0
    net = start
    seen = set()
    while net != target:
        if net in seen:
            return flops, inverters, "loop at net %s" % net
        seen.add(net)
        if net not in driver_table:
            return flops, inverters, "net %s has no cell driver" % net
        name, cell, pin = driver_table[net]
        pins = netlist.instances[name][1]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inverters += 1
            next_pin = "SI"
        elif BUFFER.match(cell):
            next_pin = "A"
        elif INVERTER.match(cell):
            inverters += 1
            next_pin = "A"
        else:
            return flops, inverters, "driven by %s %s/%s" % (cell, name, pin)
        if pins.get(next_pin) is None:
            return flops, inverters, "%s/%s is tied or open" % (name, next_pin)
        net = netlist.resolve(pins[next_pin])
    flops.reverse()
    return flops, inverters, None


def read_report(path):
    chains = {}
    if not path:
        return chains
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
                chains[int(fields[0])] = {"domain": fields[1], "length": int(fields[2])}
    return chains


def read_order(path):
    order = {}
    if not path:
        return order
    chain = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                chain = int(fields[1])
                order[chain] = []
            elif chain is not None:
                order[chain].append(instance_name(fields[0]))
    return order


# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------

def stimulus(index, cycles):
    identity = []
    for bit in range(3, -1, -1):
        identity += [(index >> bit) & 1] * 2
    bits = MARKER + identity
    while len(bits) < cycles:
        bits += FILL
    return bits[:cycles]


def literal(bits):
    # Bit k of the vector is the value shifted in at cycle k
    return "%d'b%s" % (len(bits), "".join(str(bit) for bit in reversed(bits)))


def port_connections(netlist):
    lines = []
    for name in netlist.port_order:
        port = netlist.ports[name]
        if port["style"] == "split":
            for bit in range(port["width"]):
                lines.append("        .\\%s[%d] (%s[%d])" % (name, bit, name, bit))
        else:
            lines.append("        .%s (%s)" % (name, name))
    return ",\n".join(lines)


def declarations(netlist):
    lines = []
    for name in netlist.port_order:
        port = netlist.ports[name]
        kind = "reg " if port["direction"] == "input" else "wire"
        width = "[%d:0]" % (port["width"] - 1) if port["width"] > 1 else ""
        lines.append("    %s %-9s %s;" % (kind, width, name))
    return "\n".join(lines)


def input_defaults(netlist):
    # Shift mode with the resets released, every other input low
    released = {"rst_core_n", "rst_line_n", "hresetn", "hready", "test_mode", "scan_en"}
    lines = []
    for name in netlist.port_order:
        port = netlist.ports[name]
        if port["direction"] != "input":
            continue
        value = "1'b1" if name in released else "'0"
        lines.append("        %s = %s;" % (name, value))
    return "\n".join(lines)


def chain_table(chains, cycles):
    lines = []
    for index in range(CHAIN_COUNT):
        chain = chains[index]
        lines.append("        expected_length[%d] = %d;" % (index, chain["length"]))
        lines.append("        inversion[%d] = 1'b%d;" % (index, chain["inversions"] % 2))
        lines.append("        trace_fault[%d] = 1'b%d;" % (index, 1 if chain["fault"] else 0))
        lines.append("        domain[%d] = \"%s\";" % (index, chain["domain"]))
        lines.append("        stimulus[%d] = %s;" % (index, literal(stimulus(index, cycles))))
    return "\n".join(lines)


def write_bench(template_path, netlist, chains, cycles):
    with open(template_path) as handle:
        text = handle.read()
    for key, value in (
        ("CHAINS", str(CHAIN_COUNT)),
        ("CYCLES", str(cycles)),
        ("LIMIT", str(CHAIN_LIMIT)),
        ("MARKER_BITS", str(len(MARKER))),
        ("MARKER", literal(MARKER)),
        ("DECLARATIONS", declarations(netlist)),
        ("INPUT_DEFAULTS", input_defaults(netlist)),
        ("CHAIN_TABLE", chain_table(chains, cycles)),
        ("CONNECTIONS", port_connections(netlist)),
    ):
        text = text.replace("@%s@" % key, value)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="chain report of the stitch stage")
    parser.add_argument("--order", help="flop order of the stitch stage")
    parser.add_argument("--template", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    for name in ("scan_in", "scan_out", "tclk", "test_mode", "scan_en"):
        if name not in netlist.ports:
            sys.exit("scan_bench: port %s is missing from %s" % (name, arguments.netlist))

    report = read_report(arguments.report)
    order = read_order(arguments.order)
    driver_table = drivers(netlist)

    # Trace
    chains = {}
    for index in range(CHAIN_COUNT):
        flops, inverters, fault = trace_chain(netlist, driver_table, index)
        listed = report.get(index)
        length = listed["length"] if listed else len(flops)
        domain = listed["domain"] if listed else "unknown"
        notes = []
        if fault:
            notes.append("trace stops after %d flops: %s" % (len(flops), fault))
        elif listed and len(flops) != listed["length"]:
            fault = True
            notes.append("netlist has %d flops, report %d" % (len(flops), listed["length"]))
        if not fault and index in order and order[index] != flops:
            fault = True
            notes.append("flop order differs from the stitch list")
        if not listed:
            notes.append("not in the chain report")
        # A chain that does not trace takes the parity of its reported length
        if fault and listed:
            inverters = listed["length"]
        chains[index] = {"length": length, "inversions": inverters, "domain": domain,
                         "fault": bool(fault)}
        print("chain %2d %-9s %4d flops %4d inversions%s"
              % (index, domain, length, inverters, ("  " + "; ".join(notes)) if notes else ""))

    cycles = max(chain["length"] for chain in chains.values()) + len(MARKER) + TAIL
    with open(arguments.output, "w") as handle:
        handle.write(write_bench(arguments.template, netlist, chains, cycles))
    print("scan_bench: %d shift cycles, bench written to %s" % (cycles, arguments.output))


if __name__ == "__main__":
    main()
