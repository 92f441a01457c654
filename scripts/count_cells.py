import argparse
import re
import sys
from collections import Counter, defaultdict


class CountError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CountError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.lstrip("\\").replace("\\", "")


# LEF
# Class, size and pin directions of every master.
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "area": 0.0, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise CountError("no MACRO in the LEF files")
    return masters


# SYNTHESIZED NETLIST
# One flat module a level: every statement "MASTER NAME (" is a cell.
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def read_netlist(path, masters):
    cells = {}
    for master, name in INSTANCE.findall(read_text(path)):
        if master in KEYWORDS:
            continue
        if master not in masters:
            raise CountError(f"{path}: instance {name} of unknown master {master}")
        cells[plain(name)] = master
    if not cells:
        raise CountError(f"{path}: no cell instances")
    return cells


# DEF
# Components and their places, ports and the connections of each net
# (routing is skipped).
def def_section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CountError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path, masters, connections=False):
    text = read_text(path)
    cells = {}
    places = {}
    for statement in def_section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = plain(words[1]), words[2]
        if master not in masters:
            raise CountError(f"{path}: component {name} of unknown master {master}")
        cells[name] = master
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place:
            places[name] = (int(place.group(1)), int(place.group(2)))
    if not cells:
        raise CountError(f"{path}: no components")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CountError(f"{path}: no UNITS DISTANCE MICRONS")
    design = {"cells": cells, "ports": {}, "nets": {}, "places": places, "units": int(units.group(1))}
    if not connections:
        return design
    for statement in def_section(text, "PINS", path).split(";"):
        port = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        if port and direction:
            design["ports"][plain(port.group(1))] = (plain(port.group(2)), direction.group(1))
    for statement in def_section(text, "NETS", path).split(";"):
        head = statement.split("+", 1)[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if not match:
            continue
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][plain(match.group(1))] = pins
    return design


# KINDS OF CELL
def physical_kind(master, masters):
    if masters[master]["class"].startswith("BLOCK"):
        return "slice" if master == "rde_slice" else "sram"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


COLUMNS = ["logic", "tie", "tap", "fill", "decap", "sram", "slice"]


def tally(cells, masters):
    counts = Counter(physical_kind(master, masters) for master in cells.values())
    return [counts[column] for column in COLUMNS]


# Cells the layout added, by name.  The order matters: the scripted clock
# branches are named before the tree builder's clkbuf_ cells.
ADDED_KINDS = [
    ("hold", r"hold\d+$"),
    ("port", r"(input|output)\d+$"),
    ("scan", r"(scan_en|test_mode)_port\d*$"),
    ("clock scripted", r"(clk_htree_|clk_core_|clk_bank_|clkbuf_macro_)"),
    ("clock builder", r"(clkbuf_|clkload)"),
    ("repair", r"(rebuffer|split|load_slew|max_length|wire)\d+$"),
    ("remap", r"remap\d+$"),
]
BUFFERS = re.compile(r"(BUF|INV|HB)")


def added_kind(name, master, masters):
    kind = physical_kind(master, masters)
    if kind == "tie":
        return "tie"
    if kind != "logic":
        return None
    for label, pattern in ADDED_KINDS:
        if re.match(pattern, name):
            return label
    raise CountError(f"cannot classify added cell {name} ({master})")


def direction(design, masters, inst, pin):
    master = design["cells"].get(inst)
    if master is None:
        raise CountError(f"net pin on unknown component {inst}")
    found = masters[master]["pins"].get(pin)
    if found is None:
        raise CountError(f"{master} has no pin {pin}")
    return found


def net_index(design, masters):
    drivers = {}
    loads = defaultdict(list)
    inputs = {inst: {} for inst in design["cells"]}
    outputs = {inst: [] for inst in design["cells"]}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_direction = design["ports"].get(pin, (None, None))[1]
                if port_direction == "INPUT":
                    drivers[net] = ("port", pin)
                elif port_direction == "OUTPUT":
                    loads[net].append(("port", pin))
                continue
            if direction(design, masters, inst, pin) == "OUTPUT":
                drivers[net] = (inst, pin)
                outputs[inst].append(net)
            else:
                loads[net].append((inst, pin))
                inputs[inst][pin] = net
    return drivers, loads, inputs, outputs


# Scan buffers that the repairs added: every load, through further buffers,
# is a scan input, a scan enable or a scan output.
def scan_buffers(design, masters, names, index):
    drivers, loads, inputs, outputs = index
    memo = {}

    def scan_only(net):
        if net in memo:
            return memo[net]
        memo[net] = False
        result = bool(loads.get(net))
        for inst, pin in loads.get(net, []):
            if inst == "port":
                result = result and pin.startswith("scan_out")
            elif pin in ("SI", "SE"):
                continue
            elif inst in names and BUFFERS.match(design["cells"][inst]):
                result = result and all(scan_only(out) for out in outputs[inst])
            else:
                result = False
        memo[net] = result
        return result

    return {name for name in names if BUFFERS.match(design["cells"][name])
            and all(scan_only(net) for net in outputs[name]) and outputs[name]}


def added_cells(design, synthesized, masters, index=None):
    kinds = {}
    for name, master in design["cells"].items():
        if name in synthesized:
            continue
        kind = added_kind(name, master, masters)
        if kind is not None:
            kinds[name] = kind
    if index is not None:
        repair = {name for name, kind in kinds.items() if kind == "repair"}
        for name in scan_buffers(design, masters, repair, index):
            kinds[name] = "scan"
    return kinds


# HOLD CHAINS BY PATH CLASS
# A chain is a run of hold cells.  Its start is traced back through the
# logic to the timing startpoints, and its end forward to the endpoints.
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def port_group(port):
    for prefix, group in (("host_", "host"), ("ack_", "ack"), ("scan_in", "scan"), ("scan_en", "scan"),
                          ("test_mode", "scan")):
        if port.startswith(prefix):
            return group
    return "other"


def hold_classes(design, masters, index):
    drivers, loads, inputs, outputs = index
    cells = design["cells"]
    holds = {name for name in cells if re.match(r"hold\d+$", name)}
    memo_start = {}
    memo_end = {}

    def starts(net):
        if net in memo_start:
            return memo_start[net]
        memo_start[net] = frozenset()
        driver = drivers.get(net)
        if driver is None:
            found = frozenset(["none"])
        elif driver[0] == "port":
            found = frozenset(["port:" + port_group(driver[1])])
        else:
            inst = driver[0]
            master = cells[inst]
            kind = physical_kind(master, masters)
            if kind == "slice":
                found = frozenset(["slice"])
            elif kind == "sram":
                found = frozenset(["sram"])
            elif kind == "tie":
                found = frozenset(["tie"])
            elif SEQUENTIAL.match(master):
                found = frozenset(["register"])
            else:
                found = frozenset().union(*(starts(n) for n in inputs[inst].values())) if inputs[inst] else frozenset()
        memo_start[net] = found
        return found

    def ends(net):
        if net in memo_end:
            return memo_end[net]
        memo_end[net] = frozenset()
        found = set()
        for inst, pin in loads.get(net, []):
            if inst == "port":
                found.add("port:" + ("scan" if pin.startswith("scan_out") else "out"))
                continue
            master = cells[inst]
            kind = physical_kind(master, masters)
            if kind in ("slice", "sram"):
                found.add(kind)
            elif SEQUENTIAL.match(master):
                found.add("scan" if pin == "SI" else "register")
            else:
                for out in outputs[inst]:
                    found |= ends(out)
        memo_end[net] = frozenset(found)
        return memo_end[net]

    # Chains: a hold cell whose input is not driven by another hold cell
    # heads one; the rest follow its outputs.
    chains = []
    for name in holds:
        net = next(iter(inputs[name].values()), None)
        driver = drivers.get(net)
        if driver and driver[0] in holds:
            continue
        members = []
        pending = [name]
        tail_nets = []
        while pending:
            inst = pending.pop()
            members.append(inst)
            for out in outputs[inst]:
                for load, pin in loads.get(out, []):
                    if load in holds:
                        pending.append(load)
                tail_nets.append(out)
        chains.append((net, members, tail_nets))
    if sum(len(members) for _, members, _ in chains) != len(holds):
        raise CountError("hold cells outside every chain (a loop of hold cells)")

    records = []
    for net, members, tail_nets in chains:
        start = starts(net) if net else frozenset(["none"])
        end = frozenset().union(*(ends(n) for n in tail_nets))
        records.append((path_class(start, end), members, " ".join(sorted(start)), " ".join(sorted(end))))
    return records


def path_class(start, end):
    if "scan" in end or "port:scan" in end or "port:scan" in start:
        return "scan path"
    for group, label in (("host", "host input port"), ("ack", "acknowledgment input port"),
                         ("other", "other input port")):
        if "port:" + group in start:
            return label
    if "slice" in start and "slice" in end:
        return "slice output to slice input"
    if "slice" in start:
        return "slice output into the top"
    if "slice" in end:
        return "top into slice input"
    if start & {"register", "sram"}:
        return "inside the top"
    raise CountError(f"hold chain with no known start ({sorted(start)}) or end ({sorted(end)})")


# SCAN CHAINS
# Each chain from its scan_in port through repeaters and hold cells to the
# SI pins of its flops.  A flop's gate is the ICG that its clock comes from,
# up through the tree's buffers, and its leaf is its clock net.  The hop
# length is the Manhattan distance between consecutive flops.
REPEATER = re.compile(r"(BUF|INV|HB)")


def clock_gate(design, index, flop):
    drivers, loads, inputs, outputs = index
    net = inputs[flop].get("CLK")
    for _ in range(100):
        driver = drivers.get(net)
        if driver is None or driver[0] == "port":
            return net
        master = design["cells"][driver[0]]
        if master.startswith("ICG"):
            return driver[0]
        if not REPEATER.match(master):
            return net
        net = inputs[driver[0]].get("A")
    raise CountError(f"the clock of {flop} runs through over 100 buffers")


def scan_chains(design, index):
    drivers, loads, inputs, outputs = index
    cells = design["cells"]
    places = design["places"]
    chains = []
    for port, (net, port_direction) in sorted(design["ports"].items()):
        found = re.match(r"scan_in\[(\d+)\]$", port)
        if not found or port_direction != "INPUT":
            continue
        flops, holds = [], 0
        while True:
            reached, pending, seen = [], [net], set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "port":
                        continue
                    master = cells[inst]
                    if master.startswith("SDFH") and pin == "SI":
                        # A synchronizer's first stage shifts in its own D.
                        if inputs[inst].get("D") != current:
                            reached.append(inst)
                    elif REPEATER.match(master) and pin == "A":
                        holds += inst.startswith("hold")
                        pending.extend(outputs[inst])
            if len(reached) != 1:
                break
            flops.append(reached[0])
            net = next((out for out in outputs[reached[0]]), None)
            if net is None:
                raise CountError(f"scan flop {reached[0]} drives nothing")
        if len(reached) > 1:
            raise CountError(f"chain {found.group(1)} forks after {len(flops)} flops, to {' and '.join(sorted(reached))}")
        if not flops:
            continue
        for flop in flops:
            if flop not in places:
                raise CountError(f"scan flop {flop} is not placed")
        gates = [clock_gate(design, index, flop) for flop in flops]
        leaves = [inputs[flop].get("CLK") for flop in flops]
        runs = 1 + sum(1 for a, b in zip(gates, gates[1:]) if a != b)
        leaf_runs = 1 + sum(1 for a, b in zip(leaves, leaves[1:]) if a != b)
        length = sum(abs(places[a][0] - places[b][0]) + abs(places[a][1] - places[b][1])
                     for a, b in zip(flops, flops[1:])) / design["units"]
        chains.append((int(found.group(1)), len(flops), runs, leaf_runs, length, holds))
    return sorted(chains)


# REPORT
def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    options = parser.parse_args()

    masters = read_lefs(options.lef)
    levels = {}
    for level, netlist, layout in (("rde_slice", options.slice_netlist, options.slice_def),
                                   ("rde_top", options.top_netlist, options.top_def)):
        synthesized = read_netlist(netlist, masters)
        design = read_def(layout, masters, connections=True)
        levels[level] = (synthesized, design)

    copies = sum(1 for master in levels["rde_top"][1]["cells"].values() if master == "rde_slice")
    if copies == 0:
        raise CountError("the top holds no rde_slice")

    # COUNTS BY LEVEL
    rows = []
    block = {"synthesized": [0] * len(COLUMNS), "placed": [0] * len(COLUMNS)}
    for level, (synthesized, design) in levels.items():
        weight = copies if level == "rde_slice" else 1
        for stage, cells in (("synthesized", synthesized), ("placed", design["cells"])):
            counts = tally(cells, masters)
            rows.append([level, stage] + counts + [counts[0] + counts[1]])
            block[stage] = [total + weight * count for total, count in zip(block[stage], counts)]
    for stage in ("synthesized", "placed"):
        counts = block[stage]
        rows.append([f"block (top + {copies} slices)", stage] + counts + [counts[0] + counts[1]])
    table("COUNTS BY LEVEL", ["level", "stage"] + COLUMNS + ["logic+tie"], rows)

    # ADDED AFTER SYNTHESIS
    kinds = ["hold", "port", "repair", "clock scripted", "clock builder", "scan", "tie", "remap"]
    rows = []
    indexes = {}
    for level, (synthesized, design) in levels.items():
        index = net_index(design, masters)
        indexes[level] = index
        added = added_cells(design, synthesized, masters, index)
        counts = Counter(added.values())
        removed = [name for name in synthesized if name not in design["cells"]]
        kept = [name for name in synthesized if name in design["cells"]]
        swapped = sum(1 for name in kept if synthesized[name] != design["cells"][name]
                      and synthesized[name].startswith("DFF") and design["cells"][name].startswith("SDF"))
        resized = sum(1 for name in kept if synthesized[name] != design["cells"][name]) - swapped
        rows.append([level] + [counts[kind] for kind in kinds] + [len(added), len(removed), swapped, resized])
    table("ADDED AFTER SYNTHESIS", ["level"] + kinds + ["added", "removed", "scan swapped", "resized"], rows)

    # HOLD CELLS OF THE TOP
    synthesized, design = levels["rde_top"]
    logic_area = sum(masters[master]["area"] for master in design["cells"].values()
                     if physical_kind(master, masters) in ("logic", "tie", "decap"))
    counts, areas, chains, detail = Counter(), Counter(), Counter(), Counter()
    for label, members, start, end in hold_classes(design, masters, indexes["rde_top"]):
        counts[label] += len(members)
        areas[label] += sum(masters[design["cells"][member]]["area"] for member in members)
        chains[label] += 1
        detail[(label, start, end)] += len(members)
    order = sorted(counts, key=lambda label: -areas[label])
    rows = [[label, chains[label], counts[label], f"{areas[label]:.1f}", f"{100 * areas[label] / logic_area:.2f}"]
            for label in order]
    rows.append(["all", sum(chains.values()), sum(counts.values()), f"{sum(areas.values()):.1f}",
                 f"{100 * sum(areas.values()) / logic_area:.2f}"])
    table(f"HOLD CELLS OF rde_top BY PATH CLASS (of {logic_area:.1f} um2 of cells without taps, fill and macros)",
          ["class", "chains", "cells", "um2", "% of area"], rows)
    rows = [[label, start, end, cells] for (label, start, end), cells in
            sorted(detail.items(), key=lambda item: (order.index(item[0][0]), -item[1]))]
    table("HOLD CELLS OF rde_top BY START AND END", ["class", "starts", "ends", "cells"], rows)

    # SCAN CHAINS AND THE HOLD CELLS ON THEM
    for level, (synthesized, design) in levels.items():
        rows = [[chain, flops, runs - 1, leaf_runs - 1, f"{length:.0f}", holds]
                for chain, flops, runs, leaf_runs, length, holds in scan_chains(design, indexes[level])]
        if not rows:
            raise CountError(f"{level}: no scan chain reaches a scan flop")
        rows.append(["all", sum(row[1] for row in rows), sum(row[2] for row in rows), sum(row[3] for row in rows),
                     f"{sum(float(row[4]) for row in rows):.0f}", sum(row[5] for row in rows)])
        table(f"SCAN CHAINS OF {level}", ["chain", "flops", "gate changes", "leaf changes", "hop um", "hold cells"], rows)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        main()
    except CountError as error:
        sys.exit(f"count_cells: {error}")
