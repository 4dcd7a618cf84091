# ==============================================================================
# clock_route_report.py    Routed length and layers of the clock tree nets
# ==============================================================================
"""Reports how the clock tree nets of the final database are routed.

Run in OpenROAD's Python (openroad -python). Each net that a tree cell
drives is classed by its driver: the root buffer, the trunk of the
registers, the trunk of the macro clock pins, the macro leaf buffers, the
register leaf buffers, the clock gates and the delay buffers. For each
domain and class the report gives the nets, their routed length against
the half perimeter of their pins and the share of each layer. The root and
every net of the macro branch are listed one by one.

The report judges nothing. It stops with FAIL when it cannot measure: a
missing database, a domain without tree cells, or a tree net without
routed wires.

    CLOCK_DB=build/joliet_cix/final/joliet_cix.odb \
        openroad -python -no_init -no_splash -exit scripts/clock_route_report.py
"""

import os
import re
import sys

import odb

DOMAINS = ("clk_core", "clk_line", "hclk")
CLASSES = ("root", "trunk", "macro trunk", "macro leaf", "register leaf", "clock gate", "delay")
DATABASE = os.environ.get("CLOCK_DB", "build/joliet_cix/final/joliet_cix.odb")
REPORT = os.environ.get("CLOCK_ROUTE_REPORT", "build/checks/clock_routes.rpt")


def fail(message):
    print(f"FAIL  clock routes: {message}")
    sys.exit(1)


def classify(inst):
    """Class and domain of a tree cell, or None for any other cell."""
    name = inst.getName()
    master = inst.getMaster().getName()
    for domain in DOMAINS:
        if name == f"clock_root_{domain}":
            return "root", domain
        if re.fullmatch(rf"clock_trunk_\d+_\d+_{domain}_macro", name):
            return "macro trunk", domain
        if re.fullmatch(rf"clock_trunk_\d+_\d+_{domain}", name):
            return "trunk", domain
        if re.fullmatch(rf"clock_macro_\d+_{domain}", name):
            return "macro leaf", domain
        if re.fullmatch(rf"clock_leaf_\d+_{domain}", name):
            return "register leaf", domain
        if re.fullmatch(rf"clock_pad_\d+_{domain}", name):
            return "delay", domain
        if re.fullmatch(rf"clock_gate_clone_\d+_{domain}", name):
            return "clock gate", domain
    return None


def gate_domain(inst):
    """Domain of a clock gate kept under its synthesized name, from the tree
    cell that drives its clock pin."""
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or not iterm.isClocked() or iterm.getNet() is None:
            continue
        for other in iterm.getNet().getITerms():
            if other.isOutputSignal():
                kind = classify(other.getInst())
                if kind is not None:
                    return kind[1]
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def routed_layers(net):
    """Length of the routed wire per layer in dbu, vias left out."""
    wire = net.getWire()
    if wire is None:
        return None
    layers = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            length = max(shape.shape.getDX(), shape.shape.getDY())
            layer = shape.layer.getName()
            layers[layer] = layers.get(layer, 0) + length
    return layers


def main():
    if not os.path.exists(DATABASE):
        fail(f"{DATABASE} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, DATABASE)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    nets = []
    unrouted = []
    for inst in block.getInsts():
        kind = classify(inst)
        if kind is None and inst.getMaster().getName().startswith("ICG"):
            domain = gate_domain(inst)
            kind = None if domain is None else ("clock gate", domain)
        if kind is None:
            continue
        net = output_net(inst)
        if net is None:
            fail(f"tree cell {inst.getName()} drives no net")
        layers = routed_layers(net)
        if not layers:
            unrouted.append(net.getName())
            continue
        box = net.getTermBBox()
        nets.append({
            "class": kind[0],
            "domain": kind[1],
            "driver": inst.getName(),
            "master": inst.getMaster().getName(),
            "net": net.getName(),
            "loads": sum(1 for iterm in net.getITerms() if iterm.isInputSignal()),
            "hpwl": (box.dx() + box.dy()) / dbu,
            "routed": sum(layers.values()) / dbu,
            "layers": {name: length / dbu for name, length in layers.items()},
        })
    if unrouted:
        fail(f"{len(unrouted)} of {len(unrouted) + len(nets)} tree nets have no routed wire, "
             f"the first {unrouted[0]}")
    for domain in DOMAINS:
        if not any(net["domain"] == domain for net in nets):
            fail(f"no tree cell of {domain} in {DATABASE}")

    lines = [f"Clock tree routes of {DATABASE}", ""]
    lines.append(f"{'domain':9s} {'class':14s} {'nets':>5s} {'HPWL um':>9s} {'routed um':>10s} "
                 f"{'ratio':>6s} {'worst':>6s}  layers (share of routed length)")
    for domain in DOMAINS:
        for kind in CLASSES:
            group = [net for net in nets if net["domain"] == domain and net["class"] == kind]
            if not group:
                continue
            hpwl = sum(net["hpwl"] for net in group)
            routed = sum(net["routed"] for net in group)
            worst = max(net["routed"] / net["hpwl"] for net in group if net["hpwl"] > 0)
            layers = {}
            for net in group:
                for name, length in net["layers"].items():
                    layers[name] = layers.get(name, 0.0) + length
            split = " ".join(f"{name} {100.0 * length / routed:.0f}%"
                             for name, length in sorted(layers.items()))
            lines.append(f"{domain:9s} {kind:14s} {len(group):5d} {hpwl:9.1f} {routed:10.1f} "
                         f"{routed / hpwl:6.2f} {worst:6.2f}  {split}")

    lines += ["", "Root and macro branch nets, one by one", ""]
    lines.append(f"{'driver':34s} {'master':22s} {'loads':>5s} {'HPWL um':>9s} {'routed um':>10s} "
                 f"{'ratio':>6s}  layers (um)")
    for net in sorted(nets, key=lambda net: (DOMAINS.index(net["domain"]), net["driver"])):
        if net["class"] not in ("root", "macro trunk", "macro leaf"):
            continue
        split = " ".join(f"{name} {length:.1f}" for name, length in sorted(net["layers"].items()))
        ratio = net["routed"] / net["hpwl"] if net["hpwl"] > 0 else 0.0
        lines.append(f"{net['driver']:34s} {net['master']:22s} {net['loads']:5d} {net['hpwl']:9.1f} "
                     f"{net['routed']:10.1f} {ratio:6.2f}  {split}")

    text = "\n".join(lines)
    print(text)
    os.makedirs(os.path.dirname(REPORT) or ".", exist_ok=True)
    with open(REPORT, "w") as handle:
        handle.write(text + "\n")
    print(f"\nclock routes: {len(nets)} tree nets of {len(DOMAINS)} domains measured, written to {REPORT}")


main()
