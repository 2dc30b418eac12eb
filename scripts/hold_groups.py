#!/usr/bin/env python3
# ==============================================================
# hold_groups.py  hold buffers counted by the ends they serve
# ==============================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_kinds import MASTER_RULES, ReadError, components, kind_of  # noqa: E402

GROUPS = ("link inputs", "link outputs", "write data", "return data", "dispatch, other partition pins",
          "reorder buffer", "SRAM pins", "scan", "other")

LINK_PORT = re.compile(r"^(m2s|s2m)_")
SCAN_PORT = re.compile(r"^scan_")
SCAN_PIN = ("SI", "SE")
CLOCK_PIN = ("CLK",)
REGISTER = dict(MASTER_RULES)["registers"]
SRAM = re.compile(r"^fake(ram|regfile)")
PARTITION = "mrt_chan"

# Gates passed going forward from a chain to its ends, and backward from
# its head to the registers and ports that start its paths
FORWARD_DEPTH = 6
BACKWARD_DEPTH = 8


# ==============================================================
# Inputs
# ==============================================================
def read_lef_directions(paths):
    """(master, pin) -> INPUT, OUTPUT or INOUT"""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[(master, pin)] = words[1]
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    if not directions:
        raise ReadError("no pin directions in the LEF files")
    return directions


def read_connections(path):
    """ports {name: direction} and nets {name: [(instance or PIN, pin)]}"""
    ports = {}
    nets = {}
    section = None
    port = None
    net = None
    in_pins = False
    declared = {}
    ended = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "NETS") and len(words) == 3:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                ended.add(section)
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    port = words[1]
                    ports[port] = None
                match = re.search(r"\+ DIRECTION (\w+)", line)
                if match and port:
                    ports[port] = match.group(1)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    in_pins = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if in_pins and net:
                    head = re.split(r"[+;]", line)[0]
                    if head != line:
                        in_pins = False
                    nets[net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    for section, found in (("PINS", ports), ("NETS", nets)):
        if section not in ended:
            raise ReadError(f"{path}: no whole {section} section")
        if len(found) != declared[section]:
            raise ReadError(f"{path}: {len(found)} {section.lower()} read, {declared[section]} declared")
    return ports, nets


# ==============================================================
# Netlist graph
# ==============================================================
class Graph:
    def __init__(self, masters, ports, nets, directions):
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.output = {}
        self.inputs = defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    if ports.get(pin) is None:
                        raise ReadError(f"port {pin} has no direction")
                    if ports[pin] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = masters.get(instance)
                direction = directions.get((master, pin.replace("\\", "")))
                if direction is None:
                    raise ReadError(f"no direction for pin {pin} of {master} ({instance})")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    self.output[instance] = net
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)

    def is_end(self, instance):
        master = self.masters[instance]
        return master == PARTITION or SRAM.match(master) or REGISTER.match(master)

    def ends(self, net):
        """Register, macro and port pins that a net reaches through gates"""
        found = set()
        front = [net]
        seen = set()
        for depth in range(FORWARD_DEPTH + 1):
            following = []
            for current in front:
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in self.loads.get(current, ()):
                    if instance == "PIN" or self.is_end(instance):
                        found.add((instance, pin))
                    elif instance in self.output:
                        following.append(self.output[instance])
            front = following
        if front:
            found.add(("LOGIC", ""))
        return found

    def starts(self, net):
        """Register, macro and port pins whose paths reach a net through gates"""
        found = set()
        front = [net]
        seen = set()
        for depth in range(BACKWARD_DEPTH + 1):
            following = []
            for current in front:
                if current in seen:
                    continue
                seen.add(current)
                driver = self.driver.get(current)
                if driver is None:
                    continue
                instance, pin = driver
                if instance == "PIN" or self.is_end(instance):
                    found.add(driver)
                else:
                    following.extend(self.inputs[instance])
            front = following
        if front:
            found.add(("LOGIC", ""))
        return found


# ==============================================================
# Groups
# ==============================================================
def bus(pin):
    return re.sub(r"\\?\[.*", "", pin)


def end_group(graph, instance, pin):
    """Group of an end, or 'register' for a register's data pin"""
    if instance == "PIN":
        if LINK_PORT.match(pin):
            return "link outputs"
        return "scan" if SCAN_PORT.match(pin) else "other"
    if instance == "LOGIC":
        return "other"
    master = graph.masters[instance]
    if master == PARTITION:
        if bus(pin).startswith("scan_"):
            return "scan"
        return "write data" if bus(pin).startswith("wd_") else "dispatch, other partition pins"
    if SRAM.match(master):
        return "SRAM pins"
    if pin in CLOCK_PIN:
        return "other"
    return "scan" if pin in SCAN_PIN else "register"


def start_group(graph, instance, pin):
    if instance == "PIN":
        if LINK_PORT.match(pin):
            return "link inputs"
        return "scan" if SCAN_PORT.match(pin) else None
    if instance == "LOGIC":
        return None
    master = graph.masters[instance]
    if master == PARTITION:
        if bus(pin).startswith("scan_"):
            return "scan"
        return "return data" if bus(pin).startswith("rd_") else "dispatch, other partition pins"
    if SRAM.match(master):
        return "SRAM pins"
    return None


# A buffer that serves several ends is counted once, in the first group
# that its ends give in this order. Ends at registers go by the start of
# their paths.
END_ORDER = ("link outputs", "write data", "dispatch, other partition pins", "SRAM pins")
START_ORDER = ("link inputs", "return data", "dispatch, other partition pins", "SRAM pins", "scan")


def buffer_group(graph, ends, starts):
    kinds = {end_group(graph, *end) for end in ends}
    for group in END_ORDER:
        if group in kinds:
            return group
    if "register" in kinds:
        sources = {start_group(graph, *start) for start in starts}
        for group in START_ORDER:
            if group in sources:
                return group
        registers = [instance for instance, pin in ends
                     if end_group(graph, instance, pin) == "register"]
        if all(instance.startswith("u_rob.") for instance in registers):
            return "reorder buffer"
        return "other"
    if "scan" in kinds:
        return "scan"
    return "other"


# ==============================================================
# Chains
# ==============================================================
def hold_chains(graph, holds):
    """head -> buffers of the chain (each once, in the first chain that reaches it)"""
    chains = {}
    taken = set()
    for head in sorted(holds):
        input_net = graph.inputs[head][0] if graph.inputs[head] else None
        driver = graph.driver.get(input_net, ("", ""))[0]
        if driver in holds:
            continue
        members = []
        stack = [head]
        while stack:
            buffer = stack.pop()
            if buffer in taken:
                continue
            taken.add(buffer)
            members.append(buffer)
            for instance, pin in graph.loads.get(graph.output.get(buffer), ()):
                if instance in holds:
                    stack.append(instance)
        chains[head] = members
    if len(taken) != len(holds):
        raise ReadError(f"{len(holds) - len(taken)} hold buffers lie in a loop of hold buffers")
    return chains


def chain_ends(graph, members, holds):
    """Ends past the chain, from the loads of its buffers that are no hold buffer"""
    ends = set()
    for buffer in members:
        net = graph.output.get(buffer)
        if net is None:
            raise ReadError(f"hold buffer {buffer} drives no net")
        for instance, pin in graph.loads.get(net, ()):
            if instance in holds:
                continue
            if instance == "PIN" or graph.is_end(instance):
                ends.add((instance, pin))
            elif instance in graph.output:
                ends |= graph.ends(graph.output[instance])
    return ends


def classify(graph, chains, holds):
    """(group, buffers, ends, whether scan ends share it) of each chain"""
    records = []
    for head, members in chains.items():
        ends = chain_ends(graph, members, holds)
        starts = graph.starts(graph.inputs[head][0])
        group = buffer_group(graph, ends, starts)
        scan_too = group != "scan" and any(end_group(graph, *end) == "scan" for end in ends)
        records.append((group, members, ends, scan_too))
    return records


# ==============================================================
# Need by mode and corner
# ==============================================================
def read_slack(paths):
    """view -> buffer -> [least hold slack, least slack without the chain's delay] (ps)"""
    slacks = {}
    for path in paths:
        view = None
        rows = 0
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "view" and len(fields) == 2:
                    view = fields[1]
                    if view in slacks:
                        raise ReadError(f"{path}: view {view} is given twice")
                    slacks[view] = {}
                    continue
                if fields[0] == "end":
                    continue
                if view is None or fields[0] != "path" or len(fields) != 5:
                    raise ReadError(f"{path}: unparsed line: {line.strip()}")
                try:
                    slack, delay = float(fields[2]), float(fields[3])
                except ValueError:
                    raise ReadError(f"{path}: unparsed line: {line.strip()}")
                rows += 1
                for buffer in fields[4].split():
                    least = slacks[view].setdefault(buffer, [slack, slack - delay])
                    least[0] = min(least[0], slack)
                    least[1] = min(least[1], slack - delay)
        if view is None or not rows:
            raise ReadError(f"{path}: no paths")
    return slacks


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2] if ordered else None


# ==============================================================
# Report
# ==============================================================
def main():
    parser = argparse.ArgumentParser(description="count a level's hold buffers by the ends they serve")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and partition LEF files")
    parser.add_argument("--stages", nargs="*", default=[], help="earlier DEF files as NAME=PATH, oldest first")
    parser.add_argument("--ends", help="write each chain's group, buffers and end pins to this file")
    parser.add_argument("--slack", nargs="*", default=[], help="hold paths of timing sessions (hold_paths.tcl)")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the repair (ps)")
    args = parser.parse_args()

    try:
        directions = read_lef_directions(args.lef)
        placed = components(args.def_file)
        masters = dict(placed)
        holds = {name for name, master in placed if kind_of(name, master, set()) == "hold buffers"}
        if not holds:
            raise ReadError(f"{args.def_file}: no hold buffers")
        ports, nets = read_connections(args.def_file)
        graph = Graph(masters, ports, nets, directions)
        chains = hold_chains(graph, holds)

        stage_of = {}
        for stage in args.stages:
            name, _, path = stage.partition("=")
            if not path:
                raise ReadError(f"stage {stage} is not NAME=PATH")
            for buffer, _ in components(path):
                if buffer in holds and buffer not in stage_of:
                    stage_of[buffer] = name
        slacks = read_slack(args.slack)
    except (OSError, ReadError) as error:
        print(f"FAIL hold groups: {error}")
        return 1

    try:
        records = classify(graph, chains, holds)
    except ReadError as error:
        print(f"FAIL hold groups: {error}")
        return 1

    stages = [stage.partition("=")[0] for stage in args.stages] + (["later"] if args.stages else [])
    views = sorted(slacks, key=lambda view: (view.split("_")[0] != "view", view))
    counts = defaultdict(Counter)
    group_of = {}
    for group, members, ends, scan_too in records:
        counts[group]["chains"] += 1
        counts[group]["ends"] += len(ends)
        counts[group]["buffers"] += len(members)
        if scan_too:
            counts[group]["scan too"] += len(members)
        for buffer in members:
            group_of[buffer] = group

    if args.ends:
        with open(args.ends, "w") as stream:
            for group, members, ends, _ in records:
                names = sorted(f"{i}/{p}" if i != "PIN" else p for i, p in ends)
                stream.write("\t".join((group, " ".join(members), " ".join(names))) + "\n")

    total = sum(counts[group]["buffers"] for group in GROUPS)
    print(f"hold buffers of {args.def_file}: {len(holds)}, in {len(chains)} chains")
    print(f"  {'group':<31} {'buffers':>8} {'share':>6} {'chains':>7} {'ends':>7} {'scan too':>9}")
    for group in GROUPS:
        row = counts[group]
        print(f"  {group:<31} {row['buffers']:>8} {100.0 * row['buffers'] / total:>5.1f}% {row['chains']:>7}"
              f" {row['ends']:>7} {row['scan too']:>9}")
    print(f"  {'all':<31} {total:>8}")

    def unneeded(buffer):
        timed = [slacks[view][buffer][1] for view in views if buffer in slacks[view]]
        return bool(timed) and min(timed) >= 0.0

    if stages:
        print("\n  buffers by the stage that added them" + (", and of them needed by no view" if views else ""))
        print(f"  {'group':<31} " + " ".join(f"{stage:>9}" for stage in stages)
              + ("   " + " ".join(f"{stage:>9}" for stage in stages) if views else ""))
        for group in GROUPS + ("all",):
            members = [b for b in holds if group in ("all", group_of[b])]
            row = Counter(stage_of.get(b, "later") for b in members)
            line = f"  {group:<31} " + " ".join(f"{row[stage]:>9}" for stage in stages)
            if views:
                spare = Counter(stage_of.get(b, "later") for b in members if unneeded(b))
                line += "   " + " ".join(f"{spare[stage]:>9}" for stage in stages)
            print(line)

    if views:
        # A buffer is needed by a view where one of its paths goes short
        # there once the delay of its chain is taken out
        print("\n  buffers whose paths go short without their chain, by view; none: in no view;"
              f" spare: {args.margin:g} ps or more in every view")
        names = [view.replace("_", " ") for view in views]
        print(f"  {'group':<31} " + " ".join(f"{name:>11}" for name in names)
              + f" {'none':>7} {'spare':>7} {'no path':>8}")
        for group in GROUPS + ("all",):
            members = [b for b in holds if group in ("all", group_of[b])]
            needed = [sum(1 for b in members if slacks[v].get(b, (0, 0.0))[1] < 0.0) for v in views]
            timed = [b for b in members if any(b in slacks[v] for v in views)]
            none = sum(1 for b in timed if unneeded(b))
            spare = sum(1 for b in timed if all(slacks[v].get(b, (0, args.margin))[1] >= args.margin
                                                for v in views))
            print(f"  {group:<31} " + " ".join(f"{n:>11}" for n in needed)
                  + f" {none:>7} {spare:>7} {len(members) - len(timed):>8}")

        # Each buffer's least slack flat less its least slack through the
        # partition's timing view, in the same mode and corner
        pairs = [(view, "flat" + view[4:]) for view in views if view.startswith("view") and "flat" + view[4:] in slacks]
        if pairs:
            print("\n  hold slack flat less through the view (ps), least and median over the buffers of a group")
            print(f"  {'group':<31} " + " ".join(f"{flat[5:].replace('_', ' '):>15}" for _, flat in pairs))
            for group in GROUPS:
                members = [b for b in holds if group_of[b] == group]
                cells = []
                for view, flat in pairs:
                    gaps = [slacks[flat][b][0] - slacks[view][b][0] for b in members
                            if b in slacks[flat] and b in slacks[view]]
                    cells.append(f"{min(gaps):>7.1f} {median(gaps):>7.1f}" if gaps else f"{'none':>15}")
                print(f"  {group:<31} " + " ".join(cells))

    if total != len(holds):
        print(f"FAIL hold groups: {total} of {len(holds)} hold buffers counted")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
