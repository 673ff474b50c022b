#!/usr/bin/env python3
"""Antenna check on the GDS, with the metal and gates inside the cells and memories.

For each routing layer from li1 to met5, the layout's nets are extracted with
the layers up to that one (and the cuts between them) connected, as they are
when that layer is etched. Each net's side area on that layer (its merged
perimeter times the technology LEF's THICKNESS) is divided by the gate area
(poly over diffusion) that it joins by then, and compared with the
technology LEF's ANTENNADIFFSIDEAREARATIO at the source and drain diffusion
that it joins by then. A driver or diode therefore counts only from the
layer that joins it to the gate. Block pins count as neither gate nor
diffusion.

Nets are named from the DEF: each cell of the GDS is matched to the DEF
component of its master that has the same centre, and the DEF's pin lists
give the net. A layer without shapes, a net without a name, a limit that the
LEF lacks or a layout with no gates fails the check.

Usage:
  antenna_gds.py --gds GDS --def DEF --tech-lef LEF --lef LEF... --report FILE [--top chsim] [--jobs N]
  antenna_gds.py --strip-diodes IN OUT   (writes a copy without the diodes' diffusion, for the self-test)
"""

import argparse
import multiprocessing
import os
import queue
import re
import sys

import klayout.db as db

# sky130 GDS layers (drawing, and pin where the cells draw one)
GDS = {
    "diff": [(65, 20)], "poly": [(66, 20)], "licon": [(66, 44)],
    "li1": [(67, 20), (67, 16)], "mcon": [(67, 44)],
    "met1": [(68, 20), (68, 16)], "via": [(68, 44)],
    "met2": [(69, 20), (69, 16)], "via2": [(69, 44)],
    "met3": [(70, 20), (70, 16)], "via3": [(70, 44)],
    "met4": [(71, 20), (71, 16)], "via4": [(71, 44)],
    "met5": [(72, 20), (72, 16)],
}
STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]
DIODE_CELL = "sky130_fd_sc_hd__diode_2"
# The report also lists the nets nearest the limit that pass: those over this
# share of it, the closest few of the whole layout
NEAREST_SHARE = 0.5
NEAREST = 10


def fail(message):
    print(f"antenna_gds: FAIL: {message}", flush=True)
    sys.exit(1)


def tech_rules(path):
    """THICKNESS and the side-area PWL of each metal, from the technology LEF."""
    text = open(path).read()
    rules = {}
    for layer in METALS:
        match = re.search(r'^LAYER\s+%s\s*\n(.*?)^END\s+%s\b' % (layer, layer), text, re.S | re.M)
        if not match:
            fail(f"{path} has no layer {layer}")
        body = match.group(1)
        thickness = re.search(r'^\s*THICKNESS\s+([\d.]+)\s*;', body, re.M)
        pwl = re.search(r'^\s*ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;', body, re.M)
        if not thickness or not pwl:
            fail(f"{path}: layer {layer} has no THICKNESS or ANTENNADIFFSIDEAREARATIO PWL")
        points = [(float(a), float(b)) for a, b in re.findall(r'\(\s*([\d.]+)\s+([\d.]+)\s*\)', pwl.group(1))]
        if len(points) < 2:
            fail(f"{path}: layer {layer}: unparsed PWL {pwl.group(1)}")
        rules[layer] = {"thickness": float(thickness.group(1)), "pwl": points}
    return rules


def pwl_limit(points, area):
    if area <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if area <= x1:
            return y0 + (y1 - y0) * (area - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = points[-2], points[-1]
    return y0 + (y1 - y0) * (area - x0) / (x1 - x0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r'^MACRO\s+(\S+)\s*\n.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;',
                                              open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def def_names(path):
    """Components (master, centre) -> name, and (instance, pin) -> net, from the DEF."""
    text = open(path).read()
    units = int(re.search(r'^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M).group(1))
    components = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS', text, re.S | re.M)
    nets = re.search(r'^NETS\s+\d+\s*;(.*?)^END\s+NETS', text, re.S | re.M)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    placed = []
    for entry in components.group(1).split(";"):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            placed.append((name, master, int(x) / units, int(y) / units, orient))
    pins = {}
    for entry in re.split(r'^\s*-\s+', nets.group(1), flags=re.M)[1:]:
        head = entry.split("+", 1)[0]
        net = head.split()[0]
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
            pins[(instance, pin)] = net
    return placed, pins


def extract(arguments, layer, rules, queue_result):
    """Nets over the limit on one metal, with the stack connected up to it."""
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.top}")
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.include_floating_subcircuits = True
    regions = {}
    for name, pairs in GDS.items():
        parts = []
        for number, datatype in pairs:
            index = layout.find_layer(number, datatype)
            if index is not None:
                parts.append(l2n.make_polygon_layer(index, f"{name}_{number}_{datatype}"))
        if not parts:
            fail(f"{arguments.gds} has no shapes on {name}")
        regions[name] = parts[0]
        if len(parts) > 1:
            for part in parts[1:]:
                regions[name] = regions[name] + part
            l2n.register(regions[name], name)
    gate = regions["diff"] & regions["poly"]
    sd = regions["diff"] - regions["poly"]
    l2n.register(gate, "gate")
    l2n.register(sd, "sd")
    stack = STACK[:STACK.index(layer) + 1]
    conductors = [gate, sd, regions["poly"], regions["licon"]] + [regions[name] for name in stack]
    for region in conductors:
        l2n.connect(region)
    l2n.connect(gate, regions["poly"])
    l2n.connect(regions["poly"], regions["licon"])
    l2n.connect(sd, regions["licon"])
    l2n.connect(regions["licon"], regions["li1"])
    for lower, upper in zip(stack, stack[1:]):
        l2n.connect(regions[lower], regions[upper])
    # Pin names of the cells and memories come from their labels
    for name in stack:
        if name not in METALS:
            continue
        number = GDS[name][0][0]
        for datatype in (5, 16, 20):
            index = layout.find_layer(number, datatype)
            if index is not None:
                l2n.connect(regions[name], l2n.make_text_layer(index, f"{name}_text_{datatype}"))
    l2n.extract_netlist()
    netlist = l2n.netlist()
    # Via and other helper cells of the DEF import are no cells of the design:
    # their circuits are flattened into the top
    for helper in [c for c in netlist.each_circuit() if c.name != arguments.top and c.name not in arguments.sizes]:
        netlist.flatten_circuit(helper)
    circuit = netlist.circuit_by_name(arguments.top)
    if circuit is None:
        fail(f"no circuit {arguments.top} after extraction on {layer}")
    metal = regions[layer]
    thickness = rules[layer]["thickness"]
    points = rules[layer]["pwl"]
    dbu = layout.dbu
    checked = 0
    gates_total = 0.0
    over = []
    nearest = []
    for net in circuit.each_net():
        gate_area = l2n.shapes_of_net(net, gate, True).area() * dbu * dbu
        if gate_area <= 0:
            continue
        gates_total += gate_area
        wires = l2n.shapes_of_net(net, metal, True)
        if wires.is_empty():
            continue
        checked += 1
        side = wires.merged().perimeter() * dbu * thickness
        ratio = side / gate_area
        if ratio <= points[0][1]:
            continue
        diffusion = l2n.shapes_of_net(net, sd, True).merged().area() * dbu * dbu
        limit = pwl_limit(points, diffusion)
        if ratio > limit or ratio > NEAREST_SHARE * limit:
            members = []
            for pin_ref in net.each_subcircuit_pin():
                subcircuit = pin_ref.subcircuit()
                members.append((subcircuit.circuit_ref().name, subcircuit.trans.disp.x, subcircuit.trans.disp.y,
                                str(subcircuit.trans), pin_ref.pin().name()))
            item = {"layer": layer, "ratio": ratio, "limit": limit, "side": side, "gate": gate_area,
                    "diffusion": diffusion, "members": members}
            (over if ratio > limit else nearest).append(item)
    nearest = sorted(nearest, key=lambda item: -item["ratio"] / item["limit"])[:NEAREST]
    queue_result.put({"layer": layer, "checked": checked, "gate_total": gates_total, "over": over, "nearest": nearest})


def centre_of(master, sizes, trans_text, x, y):
    """Centre of a placed cell from its GDS instance transformation."""
    width, height = sizes[master]
    trans = db.DCplxTrans.from_s(trans_text)
    point = trans * db.DPoint(width / 2, height / 2)
    return round(point.x, 3), round(point.y, 3)


def def_centre(master, sizes, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return round(x + width / 2, 3), round(y + height / 2, 3)


def strip_diodes(source, target):
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(DIODE_CELL)
    if cell is None:
        fail(f"{source} has no {DIODE_CELL}")
    index = layout.find_layer(*GDS["diff"][0])
    count = cell.shapes(index).size()
    if count == 0:
        fail(f"{DIODE_CELL} has no diffusion in {source}")
    cell.shapes(index).clear()
    layout.write(target)
    print(f"antenna_gds: wrote {target} with the diffusion of {DIODE_CELL} removed ({count} shapes)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--tech-lef")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--report")
    parser.add_argument("--top", default="chsim")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--strip-diodes", nargs=2, metavar=("IN", "OUT"))
    arguments = parser.parse_args()
    if arguments.strip_diodes:
        strip_diodes(*arguments.strip_diodes)
        return
    for name in ("gds", "def_file", "tech_lef", "report"):
        if getattr(arguments, name) is None:
            fail(f"--{name.replace('_', '-')} is missing")
    for path in [arguments.gds, arguments.def_file, arguments.tech_lef] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    rules = tech_rules(arguments.tech_lef)
    sizes = lef_sizes(arguments.lef)
    if not sizes:
        fail("no MACRO SIZE in the LEFs given")
    arguments.sizes = sizes

    # One process for each metal, a few at a time
    queue_result = multiprocessing.Queue()
    results = {}
    pending = list(METALS)
    running = []
    while pending or running:
        while pending and len(running) < arguments.jobs:
            layer = pending.pop(0)
            process = multiprocessing.Process(target=extract, args=(arguments, layer, rules, queue_result))
            process.start()
            running.append((layer, process))
        try:
            result = queue_result.get(timeout=10)
        except queue.Empty:
            result = None
        if result is not None:
            results[result["layer"]] = result
        for layer, process in list(running):
            if result is not None and layer == result["layer"]:
                process.join()
            if process.is_alive():
                continue
            running.remove((layer, process))
            if process.exitcode != 0:
                for _, other in running:
                    other.terminate()
                fail(f"the extraction on {layer} ended with status {process.exitcode}")
    # A result that arrived after its process had ended
    while len(results) < len(METALS):
        try:
            result = queue_result.get(timeout=10)
        except queue.Empty:
            break
        results[result["layer"]] = result
    missing = [layer for layer in METALS if layer not in results]
    if missing:
        fail(f"no result on {', '.join(missing)}")

    placed, pins = def_names(arguments.def_file)
    by_centre = {}
    for name, master, x, y, orient in placed:
        if master in sizes:
            by_centre[(master,) + def_centre(master, sizes, x, y, orient)] = name

    lines = [f"# Antenna check on {arguments.gds} (scripts/antenna_gds.py)",
             f"# rules: THICKNESS and ANTENNADIFFSIDEAREARATIO of {arguments.tech_lef}",
             "# layer  nets with gates and wires on the layer  nets over the limit"]
    violations = []
    nearest = []
    for layer in METALS:
        result = results[layer]
        if result["checked"] == 0 or result["gate_total"] <= 0:
            fail(f"no net with gates has wires on {layer}")
        lines.append(f"# {layer:6} {result['checked']:8d} {len(result['over']):6d}")
        nearest += result["nearest"]
        for item in result["over"] + result["nearest"]:
            named = []
            net_names = set()
            for master, _, _, trans_text, pin in item["members"]:
                if master not in sizes:
                    fail(f"no LEF size for {master}")
                instance = by_centre.get((master,) + centre_of(master, sizes, trans_text, 0, 0))
                if instance is None:
                    fail(f"no DEF component of {master} at {trans_text}")
                if (instance, pin) in pins:
                    named.append(f"{instance}/{pin}")
                    net_names.add(pins[(instance, pin)])
            if len(net_names) != 1:
                fail(f"a net over the limit on {layer} has DEF nets {sorted(net_names)} ({', '.join(named[:4])})")
            item["net"] = net_names.pop()
            item["pins"] = named
        violations += result["over"]
    def line(item):
        return (f"{item['net']} {item['layer']} {item['ratio']:.0f} {item['limit']:.0f} {item['side']:.2f} "
                f"{item['gate']:.4f} {item['diffusion']:.4f} {' '.join(sorted(item['pins']))}")

    lines.append(f"# nets nearest the limit that pass (over {NEAREST_SHARE:.0%} of it, the closest {NEAREST}):")
    for item in sorted(nearest, key=lambda item: -item["ratio"] / item["limit"])[:NEAREST]:
        lines.append("#   " + line(item))
    lines.append("# net layer ratio limit side_area_um2 gate_area_um2 diffusion_um2 pins")
    for item in sorted(violations, key=lambda item: -item["ratio"] / item["limit"]):
        lines.append(line(item))
    verdict = (f"antenna_gds: FAIL: {len(violations)} nets over the limit" if violations
               else "antenna_gds: PASS: no net over the limit on li1 to met5")
    lines.append(verdict)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[3:]))
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
