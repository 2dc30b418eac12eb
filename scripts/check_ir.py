#!/usr/bin/env python3
# ==============================================================
# check_ir.py  IR drop of both levels added, per rail
# ==============================================================

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# ==============================================================
# Sign-off reports of one level
# ==============================================================
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(folder, layout):
    """Status and worst drop (%, mV) of the ir check of a sign-off run on this layout."""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise CheckError(f"{path} holds no ir check")

    # A check that ended has its figures, whether it passed, failed or
    # stands open on the pending list: the sum is judged here, and the
    # status against the level's own share is the sign-off's
    figures = ir.get("figures") or {}
    worst = []
    for name in ("ir_drop_pct", "ir_drop_mv"):
        figure = figures.get(name)
        value = figure.get("value") if isinstance(figure, dict) else None
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise CheckError(f"{path}: the ir check did not end (status {ir.get('status', 'none')}, "
                             f"no figure {name})")
        worst.append(float(value))
    if layout is not None:
        if not layout.is_file():
            raise CheckError(f"cannot read {layout}")
        run_layouts = {value for key, value in report.get("inputs", {}).items() if key.endswith(".def")}
        if sha256(layout) not in run_layouts:
            raise CheckError(f"{path} was made from another layout than {layout}")
    return ir.get("status", "none"), worst[0], worst[1]


def supply_volts(folder, rail):
    """The supply that the analysis of a rail took, from its log."""
    path = folder / "ir" / f"{rail}.log"
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    if not match:
        raise CheckError(f"{path} states no supply voltage")
    return float(match.group(1))


def drops(folder, rail, supply):
    """Worst drop in mV at each instance terminal of a rail: {instance: (mV, x, y)}."""
    path = folder / "ir" / f"{rail}.voltage.csv"
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    found = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != header:
                raise CheckError(f"{path} does not begin with the header {','.join(header)}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(header):
                    raise CheckError(f"{path} line {number} has {len(row)} fields")
                try:
                    volts = float(row[5])
                except ValueError:
                    raise CheckError(f"{path} line {number}: no voltage in {row[5]!r}")
                drop = 1000.0 * abs(supply - volts)
                if row[0] not in found or drop > found[row[0]][0]:
                    found[row[0]] = (drop, row[3], row[4])
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not found:
        raise CheckError(f"{path} holds no terminal")
    return found


def macro_powers(folder, masters):
    """Power in mW that the top's analysis took at each instance of the named masters."""
    path = folder / "power" / "instances.tsv"
    found = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.DictReader(stream, delimiter="\t")
            for row in rows:
                if row.get("cell") in masters:
                    found[row["instance"]] = (row["cell"], 1000.0 * float(row["total_w"]))
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise CheckError(f"cannot read the instance powers in {path}: {error}")
    return found


# ==============================================================
# Check
# ==============================================================
def main():
    parser = argparse.ArgumentParser(description="IR drop of a partition and the top, added per rail")
    parser.add_argument("--partition", type=Path, required=True, help="sign-off output folder of the partition")
    parser.add_argument("--partition-def", type=Path, help="the partition's layout that the report must be of")
    parser.add_argument("--top", type=Path, help="sign-off output folder of the top; without it the partition is held to its share")
    parser.add_argument("--top-def", type=Path, help="the top's layout that the report must be of")
    parser.add_argument("--instances", default=r"u_chan_\d+", help="pattern of the partition instances at the top")
    parser.add_argument("--count", type=int, default=8, help="partition instances expected at the top")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.63, help="supply of the limit (V)")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit of the levels added (%% of --supply)")
    parser.add_argument("--share-pct", type=float, default=1.0, help="limit of the partition alone (%% of --supply)")
    parser.add_argument("--sram-mw", nargs="*", default=[], metavar="MASTER=MW",
                        help="least power that the top's analysis must take at each instance of a master")
    args = parser.parse_args()

    faults = []
    rows = []
    limit_mv = 10.0 * args.supply * (args.limit_pct if args.top else args.share_pct)
    ended = []
    try:
        ended.append(("partition", *read_report(args.partition, args.partition_def)))
        if args.top:
            ended.append(("top", *read_report(args.top, args.top_def)))
        for rail in args.rails:
            supply = supply_volts(args.partition, rail)
            own = drops(args.partition, rail, supply)
            worst_own = max(own, key=lambda name: own[name][0])
            own_mv, x, y = own[worst_own]
            own_place = f"{worst_own} ({x}, {y})"
            if not args.top:
                rows.append((rail, "partition", None, own_mv, own_mv, supply, own_place))
                continue
            top_supply = supply_volts(args.top, rail)
            at_top = drops(args.top, rail, top_supply)
            instances = sorted((name for name in at_top if re.fullmatch(args.instances, name)),
                               key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
            if len(instances) != args.count:
                raise CheckError(f"the top's {rail} analysis has {len(instances)} partition terminals, "
                                 f"not {args.count}")
            for instance in instances:
                top_mv = at_top[instance][0]
                rows.append((rail, instance, top_mv, own_mv, top_mv + own_mv, supply, own_place))
            worst_top = max(at_top, key=lambda name: at_top[name][0])
            top_mv, x, y = at_top[worst_top]
            rows.append((rail, "top cells", top_mv, None, top_mv, top_supply, f"{worst_top} ({x}, {y})"))

        if args.top and args.sram_mw:
            required = dict((entry.split("=")[0], float(entry.split("=")[1])) for entry in args.sram_mw)
            powers = macro_powers(args.top, required)
            if not powers:
                raise CheckError(f"the top's power report names no instance of {', '.join(required)}")
            for instance, (master, milliwatts) in sorted(powers.items()):
                if milliwatts < required[master]:
                    faults.append(f"the top's analysis takes {milliwatts:.2f} mW at {instance} ({master}), "
                                  f"below the {required[master]:g} mW of the specification")
    except CheckError as error:
        print(f"FAIL IR drop: {error}")
        return 1

    # ==============================================================
    # Report
    # ==============================================================
    scope = "added over both levels" if args.top else "of the partition alone"
    analysed = max(row[5] for row in rows)
    print(f"IR drop {scope}, limit {limit_mv:.1f} mV on each rail "
          f"({args.limit_pct if args.top else args.share_pct:g}% of {args.supply:g} V)")
    print(f"  analysis supply {analysed:g} V; the columns give mV, the last the sum as a share of {analysed:g} V")
    for level, status, percent, millivolts in ended:
        print(f"  the {level}'s ir check ended {status}, worst {percent:.3f}% ({millivolts:g} mV)")
    print(f"  {'rail':<5} {'where':<16} {'top':>9} {'partition':>9} {'sum':>9} {'share':>9}  verdict")
    verdicts = []
    for rail, where, top, own, total, supply, worst in rows:
        verdict = "PASS" if total <= limit_mv else "FAIL"
        verdicts.append(verdict)
        print(f"  {rail:<5} {where:<16} {'' if top is None else f'{top:9.3f}':>9} "
              f"{'' if own is None else f'{own:9.3f}':>9} {total:9.3f} {100.0 * total / (1000.0 * analysed):8.3f}%  {verdict}")
    for rail in args.rails:
        worst = [row for row in rows if row[0] == rail and row[1] != "top cells"]
        if worst:
            print(f"  {rail:<5} the partition's worst drop is at {worst[0][6]}")
        top = [row for row in rows if row[0] == rail and row[1] == "top cells"]
        if top:
            print(f"  {rail:<5} the top's worst drop is at {top[0][6]}")
    for fault in faults:
        print(f"  fault: {fault}")
    verdict = "PASS" if verdicts and "FAIL" not in verdicts and not faults else "FAIL"
    print(f"{verdict} IR drop {scope}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
