#!/usr/bin/env python3
# ==============================================================
# cell_kinds.py  placed cells of a DEF counted by kind
# ==============================================================

import argparse
import re
import sys
from collections import Counter

# Kinds in the order the table gives them; the first rule that matches
# an instance decides its kind
KINDS = ("logic", "registers", "clock", "repeaters", "hold buffers", "taps")

MASTER_RULES = (
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("taps", re.compile(r"^TAPCELL")),
    ("registers", re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")),
)

NAME_RULES = (
    ("hold buffers", re.compile(r"^hold\d")),
    ("clock", re.compile(r"^(clkbuf_|clkload|clock_|scan_lockup_|\w+_clk_driver$)")),
    ("repeaters", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|input|output|"
                             r"place\d|gate_|scan_\w*buffer)")),
)


class ReadError(Exception):
    pass


def components(path):
    """(instance, master) of every component of a DEF"""
    found = []
    inside = False
    declared = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise ReadError(f"unparsed component line: {line.strip()}")
                found.append((words[1], words[2]))
    if declared is None:
        raise ReadError(f"{path}: no COMPONENTS section")
    if len(found) != declared:
        raise ReadError(f"{path}: {len(found)} components read, {declared} declared")
    return found


def kind_of(instance, master, macros):
    if master in macros:
        return "macros"
    for kind, rule in MASTER_RULES:
        if rule.match(master):
            return kind
    leaf = instance.replace("\\", "").split("/")[-1]
    for kind, rule in NAME_RULES:
        if rule.match(leaf):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="count a DEF's cells by kind")
    parser.add_argument("def_file")
    parser.add_argument("--macros", nargs="*", default=[], help="masters counted as macros")
    args = parser.parse_args()

    try:
        counts = Counter(kind_of(name, master, set(args.macros)) for name, master in components(args.def_file))
    except (OSError, ReadError) as error:
        print(f"FAIL cell kinds: {error}")
        return 1

    placed = sum(counts[kind] for kind in KINDS)
    print(f"{'kind':<14} {'cells':>8} {'share':>7}")
    for kind in KINDS:
        print(f"{kind:<14} {counts[kind]:>8} {100.0 * counts[kind] / placed:>6.1f}%")
    print(f"{'placed':<14} {placed:>8}")
    print(f"{'macros':<14} {counts['macros']:>8}")
    print(f"{'fill':<14} {counts['fill']:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
