#!/usr/bin/env python3
# ==============================================================
# gen_cases.py  writes the directed decoder and ordering cases
# ==============================================================

from __future__ import annotations

import argparse
import json
import random
import sys
from pathlib import Path

import mrt_ref as ref
from mrt_ref import cfgwr, ctrl_value, req, rwd

ROOT         = Path(__file__).resolve().parents[1]
DECODE_OUT   = ROOT / "tests" / "cases" / "decode_cases.memh"
ORDER_OUT    = ROOT / "tests" / "cases" / "order_cases.json"
SEED         = 20260052
RANDOM_CASES = 200

# ==============================================================
# Decoder case word
# ==============================================================

# name: (low bit, width)
FIELDS = {
    "base":      (168, 24),
    "size":      (144, 24),
    "ctrl":      (121, 23),
    "addr":      (75,  46),
    "hit":       (74,  1),
    "channel":   (71,  3),
    "line_addr": (40,  31),
    "dpa":       (0,   40),
}
WORD_BITS = 192


def pack_case(base: int, size: int, ctrl: int, addr: int) -> int:
    decoder = ref.Decoder(base, size, ctrl)
    result  = ref.decode([decoder], addr)
    values  = {"base": base, "size": size, "ctrl": ctrl, "addr": addr,
               "hit": int(result.hit), "channel": result.channel,
               "line_addr": result.line_addr, "dpa": result.dpa}
    word = 0
    for name, (low, width) in FIELDS.items():
        if values[name] >> width:
            raise ValueError(f"{name} {values[name]:#x} does not fit {width} bits")
        word |= values[name] << low
    return word


def unpack_case(word: int) -> dict[str, int]:
    return {name: (word >> low) & ref.mask(width) for name, (low, width) in FIELDS.items()}


# ==============================================================
# Decoder cases
# ==============================================================

def line_of(hpa: int) -> int:
    return hpa >> ref.LINE_SHIFT


def edge_addresses(base: int, size: int) -> list[int]:
    first = base << ref.UNIT_SHIFT
    past  = min((base + size) << ref.UNIT_SHIFT, 1 << ref.HPA_BITS)
    hpas  = [first, past - 64]
    if first > 0:
        hpas.append(first - 64)
    if past < 1 << ref.HPA_BITS:
        hpas.append(past)
    return [line_of(h) for h in hpas]


def inner_addresses(base: int, size: int, count: int, rng: random.Random) -> list[int]:
    first = base << ref.UNIT_SHIFT
    span  = max(min(size << ref.UNIT_SHIFT, (1 << ref.HPA_BITS) - first), 64)
    return [line_of(first + rng.randrange(0, span, 64)) for _ in range(count)]


def decode_cases() -> list[tuple[int, int, int, int]]:
    rng   = random.Random(SEED)
    cases = []

    # every interleave code, range edges and interior
    for iw in (0, 1, 2, 3, 8, 9, 10):
        base, size = 0x010 + iw, 0x030
        ctrl = ctrl_value(1, iw, 1, 0, 0x005)
        for addr in edge_addresses(base, size) + inner_addresses(base, size, 4, rng):
            cases.append((base, size, ctrl, addr))

    # codes that match nothing
    for iw in (4, 5, 6, 7, 11, 12, 13, 14, 15):
        base, size = 0x020, 0x008
        ctrl = ctrl_value(1, iw, 0, 0, 0)
        for addr in inner_addresses(base, size, 2, rng):
            cases.append((base, size, ctrl, addr))

    # host granularity, 0 to 6 and the invalid 7
    for ig in range(8):
        for iw in (2, 8, 10):
            base, size = 0x100, 0x0C0
            ctrl = ctrl_value(1, iw, ig, 2, 0x040)
            first = base << ref.UNIT_SHIFT
            granule = 256 << min(ig, 6)
            hpas = [first + granule * 5 - 64, first + granule * 5, first + granule * 37 + 0x1C0]
            for hpa in hpas:
                cases.append((base, size, ctrl, line_of(hpa)))

    # channel granularity 0 to 7
    for cg in range(8):
        for iw in (0, 8):
            base, size = 0x200, 0x010
            ctrl = ctrl_value(1, iw, 3, cg, 0x100)
            first = base << ref.UNIT_SHIFT
            step  = 64 << cg
            hpas  = [first + step * n for n in (1, 7, 8, 9)]
            for hpa in hpas:
                cases.append((base, size, ctrl, line_of(hpa)))

    # device address base, including the 40-bit wrap
    for dpa_base in (0x001, 0x123, 0x7FF, 0xFFE, 0xFFF):
        for iw in (1, 9):
            base, size = 0x300, 0x020
            ctrl = ctrl_value(1, iw, 0, 1, dpa_base)
            for addr in edge_addresses(base, size)[:2]:
                cases.append((base, size, ctrl, addr))

    # host addresses near 2^52, ranges that end at or beyond the top
    for base, size, iw, ig, cg in ((0xFFFFFF, 0x000001, 0, 0, 0),
                                   (0xFFFFF0, 0x000020, 8, 6, 7),
                                   (0xFFFF00, 0x000100, 10, 2, 3),
                                   (0xFFFFFE, 0xFFFFFF, 3, 4, 5),
                                   (0xFFFF80, 0x00007F, 9, 5, 6)):
        ctrl = ctrl_value(1, iw, ig, cg, 0xABC)
        for addr in edge_addresses(base, size) + inner_addresses(base, size, 2, rng):
            cases.append((base, size, ctrl, addr))

    # whole address space in one decoder
    for iw in (0, 8):
        base, size = 0x000000, 0xFFFFFF
        ctrl = ctrl_value(1, iw, 0, 0, 0)
        for addr in edge_addresses(base, size) + [0, 1, 2, 3, 4]:
            cases.append((base, size, ctrl, addr))

    # disabled and empty decoders
    for base, size, enable in ((0x040, 0x010, 0), (0x040, 0x000, 1), (0x000, 0x000, 1),
                               (0x000, 0x000, 0), (0xFFFFFF, 0x000000, 1)):
        ctrl = ctrl_value(enable, 8, 0, 0, 0x010)
        hpas = [(base << ref.UNIT_SHIFT) + off for off in (0, 0x1000, 0x0FFFFFC0)]
        for hpa in hpas:
            cases.append((base, size, ctrl, line_of(hpa & ref.mask(ref.HPA_BITS))))

    # random
    valid_iw = list(ref.INTERLEAVE)
    for _ in range(RANDOM_CASES):
        iw = rng.choice(valid_iw) if rng.random() < 0.9 else rng.choice((4, 5, 6, 7, 11, 12, 13, 14, 15))
        ig = rng.randrange(7) if rng.random() < 0.95 else 7
        ctrl = ctrl_value(int(rng.random() < 0.95), iw, ig, rng.randrange(8), rng.randrange(1 << 12))
        base = rng.randrange(1 << 24)
        size = rng.choice((rng.randrange(1, 16), rng.randrange(1, 1 << 12), rng.randrange(1 << 24)))
        where = rng.random()
        if where < 0.75:
            addr = inner_addresses(base, size, 1, rng)[0]
        elif where < 0.9:
            addr = rng.choice(edge_addresses(base, size))
        else:
            addr = rng.randrange(1 << ref.ADDR_BITS)
        cases.append((base, size, ctrl, addr))

    return cases


def decode_lines() -> list[str]:
    digits = WORD_BITS // 4
    lines  = ["// generated by model/gen_cases.py, do not edit"]
    for case in decode_cases():
        lines.append(f"{pack_case(*case):0{digits}x}")
    return lines


# ==============================================================
# Ordering scenarios
# ==============================================================

# Decoder 2 maps its 256 MiB onto decoder 0's first 256 MiB of device
# addresses, so that two host addresses reach one line.
BASE_0  = 0x001
BASE_1  = 0x010
BASE_2  = 0x020
CFG_TAG = 0x8000


def setup() -> list[ref.Transfer]:
    writes = [(0, ref.REG_BASE, BASE_0),
              (0, ref.REG_SIZE, 4),
              (0, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 0x000)),
              (1, ref.REG_BASE, BASE_1),
              (1, ref.REG_SIZE, 3),
              (1, ref.REG_CTRL, ctrl_value(1, 8, 0, 0, 0x008)),
              (2, ref.REG_BASE, BASE_2),
              (2, ref.REG_SIZE, 1),
              (2, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 0x000))]
    return [cfgwr(cycle, d, r, v, CFG_TAG + cycle) for cycle, (d, r, v) in enumerate(writes)]


START = len(setup())


def host(base: int, offset: int) -> int:
    return ((base << ref.UNIT_SHIFT) + offset) >> ref.LINE_SHIFT


def pattern(seed: int) -> int:
    data = 0
    for word in range(8):
        data |= (0xD0000000_00000000 | seed << 16 | word) << (64 * word)
    return data


LINE_A = host(BASE_0, 0x0000_1000)
LINE_B = host(BASE_0, 0x0000_1040)
LINE_C = host(BASE_0, 0x0000_1200)
MISS   = host(0x100, 0)
THREE  = host(BASE_1, 0x0000_05C0)


def scenarios() -> list[dict]:
    s = START
    items = []

    def add(name, text, stream, acceptance_note="", flushed=()):
        items.append({"name": name, "text": text, "transfers": setup() + stream,
                      "flushed": list(flushed), "note": acceptance_note})

    add("req_rwd_same_cycle",
        "A MemRd and a MemWr to one line arrive in one cycle. The Req is ordered first, so the read "
        "returns the line as it was, and a later read returns the new data.",
        [req(s, ref.REQ_MEMRD, LINE_A, 1),
         rwd(s, ref.RWD_MEMWR, LINE_A, 2, pattern(2)),
         req(s + 1, ref.REQ_MEMRD, LINE_A, 3)])

    add("req_rwd_same_cycle_after_write",
        "A write is followed by a MemRd and a second MemWr to the same line in one cycle. The read "
        "returns the first write's data.",
        [rwd(s, ref.RWD_MEMWR, LINE_A, 1, pattern(1)),
         req(s + 1, ref.REQ_MEMRD, LINE_A, 2),
         rwd(s + 1, ref.RWD_MEMWR, LINE_A, 3, pattern(3)),
         req(s + 2, ref.REQ_MEMRD, LINE_A, 4)])

    add("write_write_read",
        "Two writes and a read to one line. The read returns the second write's data.",
        [rwd(s, ref.RWD_MEMWR, LINE_A, 1, pattern(1)),
         rwd(s + 1, ref.RWD_MEMWR, LINE_A, 2, pattern(2)),
         req(s + 2, ref.REQ_MEMRD, LINE_A, 3)])

    add("read_passes_other_line",
        "A write to one line, then reads of a second line and of the first line in one channel. "
        "The read of the second line may be accepted by the controller before the write. "
        "The read of the first line returns the write's data. DRS follows the request order.",
        [rwd(s, ref.RWD_MEMWR, LINE_A, 1, pattern(1)),
         req(s + 1, ref.REQ_MEMRD, LINE_C, 2),
         req(s + 2, ref.REQ_MEMRD, LINE_A, 3)],
        "controller order tags 2, 1, 3 and 1, 2, 3 are both legal")

    add("cfg_between_requests",
        "A write and a read go through decoder 0, then a CfgWr moves decoder 0's device base by "
        "256 MiB, then a write and reads go to the same host address. The requests behind the "
        "CfgWr reach another device line, and a read before it reaches the old line.",
        [rwd(s, ref.RWD_MEMWR, LINE_A, 1, pattern(1)),
         req(s + 1, ref.REQ_MEMRD, LINE_A, 2),
         cfgwr(s + 2, 0, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 0x001), 3),
         req(s + 3, ref.REQ_MEMRD, LINE_A, 4),
         rwd(s + 3, ref.RWD_MEMWR, LINE_A, 5, pattern(5)),
         req(s + 4, ref.REQ_MEMRD, LINE_A, 6),
         cfgwr(s + 5, 0, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 0x000), 7),
         req(s + 6, ref.REQ_MEMRD, LINE_A, 8)])

    add("cfg_and_write_same_cycle",
        "A CfgWr on Req and a MemWr on RwD arrive in one cycle. The CfgWr is ordered first, so the "
        "write already uses the new device base.",
        [cfgwr(s, 0, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 0x001), 1),
         rwd(s, ref.RWD_MEMWR, LINE_A, 2, pattern(2)),
         cfgwr(s + 1, 0, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 0x000), 3),
         req(s + 2, ref.REQ_MEMRD, LINE_A, 4),
         cfgwr(s + 3, 0, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 0x001), 5),
         req(s + 4, ref.REQ_MEMRD, LINE_A, 6)])

    add("cfg_disable_between_reads",
        "A CfgWr disables decoder 0 between two reads of one line. The first read hits, the second "
        "misses and returns poison with data 0.",
        [req(s, ref.REQ_MEMRD, LINE_A, 1),
         cfgwr(s + 1, 0, ref.REG_CTRL, ctrl_value(0, 0, 0, 0, 0x000), 2),
         req(s + 2, ref.REQ_MEMRD, LINE_A, 3)])

    add("cfg_reserved_register",
        "A CfgWr to the reserved register 3 is answered with NDR and changes nothing.",
        [cfgwr(s, 0, ref.REG_RESERVED, 0xFFFFFF, 1),
         req(s + 1, ref.REQ_MEMRD, LINE_A, 2)])

    add("partial_write_then_read",
        "A MemWrPtl is written as a whole line with poison. The next read returns the data as sent "
        "with poison. A later MemWr clears the poison.",
        [rwd(s, ref.RWD_MEMWRPTL, LINE_A, 1, pattern(1)),
         req(s + 1, ref.REQ_MEMRD, LINE_A, 2),
         rwd(s + 2, ref.RWD_MEMWR, LINE_A, 3, pattern(3)),
         req(s + 3, ref.REQ_MEMRD, LINE_A, 4)])

    add("poisoned_write_then_read",
        "A MemWr with poison keeps the poison with the line, and the read of it returns poison.",
        [rwd(s, ref.RWD_MEMWR, LINE_B, 1, pattern(1), poison=1),
         req(s + 1, ref.REQ_MEMRDDATA, LINE_B, 2)])

    add("miss_read_between_reads",
        "A read that matches no decoder sits between two good reads. DRS follows the request order, "
        "and the miss returns data 0 with poison.",
        [rwd(s, ref.RWD_MEMWR, LINE_C, 1, pattern(1)),
         req(s + 1, ref.REQ_MEMRD, LINE_A, 2),
         req(s + 2, ref.REQ_MEMRD, MISS, 3),
         req(s + 3, ref.REQ_MEMRD, LINE_C, 4)])

    add("miss_write",
        "A write that matches no decoder changes no memory and is answered with NDR.",
        [rwd(s, ref.RWD_MEMWR, MISS, 1, pattern(1)),
         rwd(s + 1, ref.RWD_MEMWRPTL, MISS, 2, pattern(2)),
         req(s + 2, ref.REQ_MEMRD, MISS, 3)])

    add("reserved_opcodes",
        "A reserved Req opcode and a reserved RwD opcode to a live line are answered with NDR and "
        "change no memory.",
        [req(s, 3, LINE_A, 1),
         rwd(s, 2, LINE_A, 2, pattern(2)),
         rwd(s + 1, 3, LINE_A, 3, pattern(3)),
         req(s + 2, ref.REQ_MEMRD, LINE_A, 4)])

    add("two_decoders_one_line",
        "Decoder 0 and decoder 2 map two host addresses to one device line. A write through one "
        "is read back through the other.",
        [rwd(s, ref.RWD_MEMWR, host(BASE_2, 0x40), 1, pattern(1)),
         req(s + 1, ref.REQ_MEMRD, host(BASE_0, 0x40), 2),
         rwd(s + 2, ref.RWD_MEMWR, host(BASE_0, 0x40), 3, pattern(3)),
         req(s + 3, ref.REQ_MEMRD, host(BASE_2, 0x40), 4)])

    add("three_way_lines",
        "Host offsets 0x5C0 and 0x8C0 of the 3-way decoder reach device offsets 0x1C0 and 0x2C0. "
        "Each read returns the write to its own line.",
        [rwd(s, ref.RWD_MEMWR, THREE, 1, pattern(1)),
         rwd(s + 1, ref.RWD_MEMWR, THREE + 12, 2, pattern(2)),
         req(s + 2, ref.REQ_MEMRD, THREE, 3),
         req(s + 3, ref.REQ_MEMRD, THREE + 12, 4)])

    add("three_way_alias",
        "The decoder does not check the interleave position, so host offsets 0x3C0, 0x4C0 and "
        "0x5C0 of the 3-way decoder all reach device offset 0x1C0. The read returns the last write.",
        [rwd(s, ref.RWD_MEMWR, THREE - 8, 1, pattern(1)),
         rwd(s + 1, ref.RWD_MEMWR, THREE - 4, 2, pattern(2)),
         req(s + 2, ref.REQ_MEMRD, THREE, 3)])

    add("channel_reset_flush",
        "A write and a read of one line hold controller ids when the channel is reset. The write is "
        "answered with NDR and a code 6 record, the read returns data 0 with poison, and a later "
        "read of the line may see either the old or the new data.",
        [rwd(s, ref.RWD_MEMWR, LINE_B, 1, pattern(1)),
         req(s + 1, ref.REQ_MEMRD, LINE_B, 2),
         req(s + 2, ref.REQ_MEMRD, LINE_B, 3)],
        "the write and the first read are flushed by the channel reset",
        flushed=(START, START + 1))

    return items


def hex_data(value: int) -> str:
    return f"0x{value:0128x}"


def scenario_record(item: dict) -> dict:
    prediction = ref.predict(item["transfers"], flushed=item["flushed"])
    requests   = prediction.requests

    transfers = []
    for r in requests:
        t = r.transfer
        entry = {"cycle": t.cycle, "port": t.port, "opcode": t.opcode, "kind": r.kind,
                 "addr": f"0x{t.addr:012x}", "tag": t.tag}
        if t.port == "rwd":
            entry["data"]   = hex_data(t.data)
            entry["poison"] = t.poison
        transfers.append(entry)

    dispatch = [{"tag": r.transfer.tag, "kind": r.kind, "channel": r.decode.channel,
                 "line_addr": f"0x{r.decode.line_addr:08x}"}
                for r in requests if r.dispatched]

    lines = {}
    for r in requests:
        if r.dispatched:
            lines.setdefault(r.line, []).append(r.transfer.tag)
    same_line = [{"channel": c, "line_addr": f"0x{a:08x}", "tags": tags}
                 for (c, a), tags in lines.items() if len(tags) > 1]

    drs = []
    for d in prediction.drs:
        drs.append({"tag": d.tag,
                    "options": [{"data": hex_data(data), "poison": poison} for data, poison in d.options]})

    def record_key(item):
        record = item[0]
        return (record.source, record.code, -1 if record.info is None else record.info)

    def records(counter):
        return [{"source": e.source, "code": e.code, "info": e.info, "count": n}
                for e, n in sorted(counter.items(), key=record_key)]

    return {"name": item["name"],
            "text": item["text"],
            "note": item["note"],
            "transfers": transfers,
            "flushed_tags": [requests[i].transfer.tag for i in item["flushed"]],
            "dispatch": dispatch,
            "same_line_order": same_line,
            "drs": drs,
            "ndr": sorted(prediction.ndr.elements()),
            "errors": records(prediction.errors),
            "optional_errors": records(prediction.optional_errors)}


def order_document() -> dict:
    return {"generated_by": "model/gen_cases.py",
            "initial_line": "word w of a line never written holds {w[7:0], channel[7:0], line address[47:0]}",
            "setup": "each scenario starts from reset; its first nine transfers are the CfgWr packets "
                     "that program decoders 0 to 2",
            "info_null": "info null means any value (a controller id)",
            "drs_options": "each DRS entry lists the allowed (data, poison) pairs; there is more than "
                           "one only after a write flushed by a channel reset",
            "flushed_tags": "requests that the channel reset finds holding a controller id",
            "scenarios": [scenario_record(item) for item in scenarios()]}


def order_text() -> str:
    return json.dumps(order_document(), indent=1) + "\n"


# ==============================================================
# Main
# ==============================================================

def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    args = parser.parse_args()

    outputs = {DECODE_OUT: "\n".join(decode_lines()) + "\n", ORDER_OUT: order_text()}
    if args.check:
        stale = [path for path, text in outputs.items()
                 if not path.exists() or path.read_text() != text]
        for path in stale:
            print(f"stale: {path.relative_to(ROOT)}")
        return 1 if stale else 0

    for path, text in outputs.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
