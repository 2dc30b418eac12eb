#!/usr/bin/env python3
# ==============================================================
# check_vt.py  threshold-voltage shares of a netlist or DEF
# ==============================================================

import argparse
import os
import re
import sys
from collections import Counter

SLVT_LIMIT = 28.0

# ASAP7 cell names end in the threshold flavour of their library
FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("RVT", "_ASAP7_75t_R"), ("LVT", "_ASAP7_75t_L"))

# Physical-only cells, left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_KEYWORDS = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                    "tri", "parameter", "localparam", "defparam", "genvar", "integer")


class ReadError(Exception):
    pass


# ==============================================================
# Readers
# ==============================================================
def read_def(path):
    masters = []
    declared = None
    ended = False
    complete = False
    statement = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise ReadError(f"{path}:{number}: unparsed section start: {line.strip()}")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise ReadError(f"{path}:{start}: component without ';'")
                ended = True
                complete = handle.read().rstrip().endswith("END DESIGN")
                break
            for word in words:
                if not statement:
                    start = number
                    if word != "-":
                        raise ReadError(f"{path}:{number}: unparsed line in COMPONENTS: {line.strip()}")
                if word == ";":
                    if len(statement) < 3:
                        raise ReadError(f"{path}:{start}: component without a master")
                    masters.append(statement[2])
                    statement = []
                else:
                    statement.append(word)
    if declared is None:
        raise ReadError(f"{path}: no COMPONENTS section")
    if not ended:
        raise ReadError(f"{path}: COMPONENTS has no END, the file is cut short")
    if len(masters) != declared:
        raise ReadError(f"{path}: COMPONENTS declares {declared} instances and holds {len(masters)}")
    if not complete:
        raise ReadError(f"{path}: no END DESIGN, the file is cut short")
    return masters


def verilog_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [s.strip() for s in text.split(";")]


def read_verilog(path):
    # Hierarchical netlists: the top module's leaf cells, modules expanded
    with open(path) as handle:
        statements = verilog_statements(handle.read())
    modules = {}
    current = None
    for statement in statements:
        while statement.startswith("endmodule"):
            if current is None:
                raise ReadError(f"{path}: endmodule outside a module")
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        match = re.match(r"module\s+(\\\S+|\w+)", statement)
        if match:
            if current is not None:
                raise ReadError(f"{path}: module {match.group(1)} inside module {current}")
            current = match.group(1)
            modules[current] = []
            continue
        if current is None:
            raise ReadError(f"{path}: text outside a module: {statement[:60]}")
        first = statement.split(None, 1)[0]
        if first in VERILOG_KEYWORDS or first.startswith("`"):
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                         statement, flags=re.S)
        if not match:
            raise ReadError(f"{path}: unparsed statement in {current}: {statement[:60]}")
        modules[current].append(match.group(1))
    if current is not None:
        raise ReadError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise ReadError(f"{path}: no module")
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ReadError(f"{path}: {len(tops)} top modules ({', '.join(tops[:4])})")

    def expand(name, depth=0):
        if depth > 64:
            raise ReadError(f"{path}: module {name} instantiates itself")
        leaves = Counter()
        for master in modules[name]:
            if master in modules:
                leaves.update(expand(master, depth + 1))
            else:
                leaves[master] += 1
        return leaves

    return list(expand(tops[0]).elements())


def read_masters(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} not found")
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith((".v", ".sv")):
        return read_verilog(path)
    raise ReadError(f"{path}: neither a DEF (.def) nor a Verilog netlist (.v)")


# ==============================================================
# Counting
# ==============================================================
def flavour(master):
    for name, suffix in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


def count(masters, blocks):
    cells = Counter()
    left_out = Counter()
    for master in masters:
        if master in blocks:
            cells.update(blocks[master][0])
            left_out.update(blocks[master][1])
            left_out["block instance"] += 1
        elif PHYSICAL.match(master):
            left_out["tap, fill or decap"] += 1
        else:
            kind = flavour(master)
            if kind:
                cells[kind] += 1
            else:
                left_out[f"macro {master}"] += 1
    return cells, left_out


def judge(title, cells, left_out):
    total = sum(cells.values())
    print(f"{title}: {total} cells counted, left out: "
          + (", ".join(f"{n} {k}" for k, n in sorted(left_out.items())) or "nothing"))
    for name, _ in FLAVOURS:
        share = 100.0 * cells[name] / total if total else 0.0
        print(f"  {name:5s} {cells[name]:8d} {share:6.1f}%")
    if not total:
        print(f"FAIL  SLVT share {title}: no standard cell found")
        return False
    share = 100.0 * cells["SLVT"] / total
    passed = share <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share {title}: {share:.1f}% of {total} cells "
          f"(at most {SLVT_LIMIT:g}%)")
    return passed


# ==============================================================
# Main
# ==============================================================
def main():
    parser = argparse.ArgumentParser(description="threshold-voltage shares of a netlist or DEF")
    parser.add_argument("design", help="DEF or Verilog netlist of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=PATH",
                        help="hardened block whose own DEF or netlist counts once per instance")
    args = parser.parse_args()

    print(f"check_vt: {args.design}")
    passed = True
    try:
        masters = read_masters(args.design)
        blocks = {}
        for item in args.block:
            if "=" not in item:
                raise ReadError(f"--block {item}: expected MASTER=PATH")
            master, path = item.split("=", 1)
            blocks[master] = count(read_masters(path), {})
            if master not in masters:
                raise ReadError(f"--block {master}: {args.design} has no instance of it")
        passed &= judge("level alone", *count(masters, {}))
        if blocks:
            names = ", ".join(f"{masters.count(m)} {m}" for m in sorted(blocks))
            passed &= judge(f"with {names}", *count(masters, blocks))
    except (ReadError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  read: {error}")
        passed = False
    print(f"summary: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
