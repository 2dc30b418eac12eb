# ==============================================================
# mrt_ref.py  Altona-MRT decoder and ordering reference model
# ==============================================================

from __future__ import annotations

import collections
import dataclasses
import random
from typing import Callable, Iterable, Sequence

# ==============================================================
# Constants
# ==============================================================

HPA_BITS       = 52
ADDR_BITS      = 46
LINE_SHIFT     = 6
UNIT_SHIFT     = 28
UNIT_BITS      = 24
DPA_BITS       = 40
LINE_ADDR_BITS = 31
CTRL_BITS      = 23
DATA_BITS      = 512
NUM_CHAN       = 8
NUM_DECODERS   = 4

REQ_MEMRD      = 0
REQ_MEMRDDATA  = 1
REQ_CFGWR      = 7
RWD_MEMWR      = 0
RWD_MEMWRPTL   = 1

REG_BASE       = 0
REG_SIZE       = 1
REG_CTRL       = 2
REG_RESERVED   = 3

SOURCE_TOP     = 8

ERR_READ_MISS     = 1
ERR_WRITE_MISS    = 2
ERR_PARTIAL_WRITE = 3
ERR_RESERVED_OP   = 4
ERR_STRAY_ID      = 5
ERR_FLUSHED_WRITE = 6
ERR_KIND_MISMATCH = 9
ERR_READ_POISON   = 10
ERR_LOST          = 15

# iw code: (k, divisor), ways = divisor << k
INTERLEAVE = {
    0:  (0, 1),
    1:  (1, 1),
    2:  (2, 1),
    3:  (3, 1),
    8:  (0, 3),
    9:  (1, 3),
    10: (2, 3),
}


def mask(bits: int) -> int:
    return (1 << bits) - 1


# ==============================================================
# Decoder registers and configuration packets
# ==============================================================

@dataclasses.dataclass(frozen=True)
class Ctrl:
    enable:   int
    iw:       int
    ig:       int
    cg:       int
    dpa_base: int


def ctrl_value(enable: int, iw: int, ig: int, cg: int, dpa_base: int) -> int:
    return ((enable & 1)
            | (iw & 0xF) << 1
            | (ig & 0x7) << 5
            | (cg & 0x7) << 8
            | (dpa_base & 0xFFF) << 11)


def ctrl_fields(value: int) -> Ctrl:
    return Ctrl(enable   = value & 1,
                iw       = (value >> 1) & 0xF,
                ig       = (value >> 5) & 0x7,
                cg       = (value >> 8) & 0x7,
                dpa_base = (value >> 11) & 0xFFF)


def ways(iw: int) -> int:
    k, divisor = INTERLEAVE[iw]
    return divisor << k


def cfg_payload(decoder: int, register: int, value: int) -> int:
    """Request address bits 51:6 of a CfgWr packet."""
    return (decoder & 0x3) << 44 | (register & 0x3) << 42 | (value & mask(UNIT_BITS))


def cfg_fields(payload: int) -> tuple[int, int, int]:
    """Decoder index, register and value of a CfgWr payload.

    Bits 41:24 are ignored. A CTRL write keeps value bits 22:0 only.
    """
    decoder  = (payload >> 44) & 0x3
    register = (payload >> 42) & 0x3
    value    = payload & mask(UNIT_BITS)
    if register == REG_CTRL:
        value &= mask(CTRL_BITS)
    return decoder, register, value


@dataclasses.dataclass
class Decoder:
    base: int = 0
    size: int = 0
    ctrl: int = 0

    def write(self, register: int, value: int) -> None:
        if register == REG_BASE:
            self.base = value & mask(UNIT_BITS)
        elif register == REG_SIZE:
            self.size = value & mask(UNIT_BITS)
        elif register == REG_CTRL:
            self.ctrl = value & mask(CTRL_BITS)

    def copy(self) -> "Decoder":
        return dataclasses.replace(self)


# ==============================================================
# Decode
# ==============================================================

@dataclasses.dataclass(frozen=True)
class Decode:
    hit:       bool
    decoder:   int = -1
    dpa:       int = 0
    channel:   int = 0
    line_addr: int = 0


def in_range(decoder: Decoder, hpa: int) -> bool:
    unit = (hpa >> UNIT_SHIFT) & mask(UNIT_BITS)
    return decoder.base <= unit < decoder.base + decoder.size


def matches(decoder: Decoder, hpa: int) -> bool:
    fields = ctrl_fields(decoder.ctrl)
    return (fields.enable == 1
            and fields.iw in INTERLEAVE
            and fields.ig <= 6
            and decoder.size != 0
            and in_range(decoder, hpa))


def device_address(decoder: Decoder, hpa: int) -> int:
    """Device address of a matching host address, kept to 40 bits."""
    fields     = ctrl_fields(decoder.ctrl)
    k, divisor = INTERLEAVE[fields.iw]
    g          = 8 + fields.ig
    offset     = hpa - (decoder.base << UNIT_SHIFT)
    upper      = (offset >> (g + k)) // divisor
    dpa_offset = (upper << g) | (offset & mask(g))
    return (dpa_offset + (fields.dpa_base << UNIT_SHIFT)) & mask(DPA_BITS)


def channel_of(dpa: int, cg: int) -> int:
    return (dpa >> (6 + cg)) & 0x7


def channel_line_address(dpa: int, cg: int) -> int:
    line  = dpa >> LINE_SHIFT
    low   = line & mask(cg)
    high  = line >> (cg + 3)
    return (high << cg | low) & mask(LINE_ADDR_BITS)


def decode(decoders: Sequence[Decoder], addr: int) -> Decode:
    """Decode request address bits 51:6; the lowest matching decoder wins."""
    hpa = (addr & mask(ADDR_BITS)) << LINE_SHIFT
    for index, decoder in enumerate(decoders):
        if matches(decoder, hpa):
            cg  = ctrl_fields(decoder.ctrl).cg
            dpa = device_address(decoder, hpa)
            return Decode(hit       = True,
                          decoder   = index,
                          dpa       = dpa,
                          channel   = channel_of(dpa, cg),
                          line_addr = channel_line_address(dpa, cg))
    return Decode(hit=False)


# ==============================================================
# Transfers and accept order
# ==============================================================

@dataclasses.dataclass(frozen=True)
class Transfer:
    cycle:  int
    port:   str
    opcode: int
    addr:   int
    tag:    int
    data:   int = 0
    poison: int = 0


def req(cycle: int, opcode: int, addr: int, tag: int) -> Transfer:
    return Transfer(cycle, "req", opcode, addr, tag)


def rwd(cycle: int, opcode: int, addr: int, tag: int, data: int, poison: int = 0) -> Transfer:
    return Transfer(cycle, "rwd", opcode, addr, tag, data, poison)


def cfgwr(cycle: int, decoder: int, register: int, value: int, tag: int) -> Transfer:
    return req(cycle, REQ_CFGWR, cfg_payload(decoder, register, value), tag)


def accept_order(transfers: Iterable[Transfer]) -> list[Transfer]:
    """Arrival order; a Req and an RwD of one cycle take the Req first."""
    ordered = sorted(transfers, key=lambda t: (t.cycle, 0 if t.port == "req" else 1))
    seen = set()
    for transfer in ordered:
        if transfer.port not in ("req", "rwd"):
            raise ValueError(f"unknown port {transfer.port!r}")
        key = (transfer.cycle, transfer.port)
        if key in seen:
            raise ValueError(f"two {transfer.port} transfers in cycle {transfer.cycle}")
        seen.add(key)
    return ordered


@dataclasses.dataclass(frozen=True)
class Request:
    index:    int
    transfer: Transfer
    kind:     str
    decode:   Decode

    @property
    def dispatched(self) -> bool:
        return self.kind in ("read", "write", "partial") and self.decode.hit

    @property
    def line(self) -> tuple[int, int]:
        return (self.decode.channel, self.decode.line_addr)

    @property
    def is_write(self) -> bool:
        return self.kind in ("write", "partial")


def kind_of(transfer: Transfer) -> str:
    if transfer.port == "req":
        if transfer.opcode in (REQ_MEMRD, REQ_MEMRDDATA):
            return "read"
        if transfer.opcode == REQ_CFGWR:
            return "cfg"
        return "reserved"
    if transfer.opcode == RWD_MEMWR:
        return "write"
    if transfer.opcode == RWD_MEMWRPTL:
        return "partial"
    return "reserved"


def accept(transfers: Iterable[Transfer], decoders: Sequence[Decoder] | None = None) -> list[Request]:
    """Decode every transfer against the decoders as left by the CfgWr ahead of it."""
    state = [d.copy() for d in decoders] if decoders else [Decoder() for _ in range(NUM_DECODERS)]
    requests = []
    for index, transfer in enumerate(accept_order(transfers)):
        kind   = kind_of(transfer)
        result = Decode(hit=False)
        if kind == "cfg":
            decoder, register, value = cfg_fields(transfer.addr)
            state[decoder].write(register, value)
        elif kind != "reserved":
            result = decode(state, transfer.addr)
        requests.append(Request(index, transfer, kind, result))
    return requests


# ==============================================================
# Controller acceptance order
# ==============================================================

class OrderError(Exception):
    pass


def order_violations(requests: Sequence[Request], acceptance: Sequence[int]) -> list[str]:
    """Rules broken by a controller acceptance order of dispatched requests.

    acceptance lists request indices. Only the order inside one channel
    matters; requests of different channels may appear in any order.
    """
    dispatched = {r.index: r for r in requests if r.dispatched}
    problems   = []

    if sorted(acceptance) != sorted(dispatched):
        missing = sorted(set(dispatched) - set(acceptance))
        extra   = sorted(set(acceptance) - set(dispatched))
        repeats = sorted(i for i, n in collections.Counter(acceptance).items() if n > 1)
        problems.append(f"acceptance set differs: missing {missing}, extra {extra}, repeated {repeats}")
        return problems

    last_on_line  = {}
    last_write_on = {}
    for index in acceptance:
        request = dispatched[index]
        earlier = last_on_line.get(request.line)
        if earlier is not None and earlier > index:
            problems.append(f"request {index} passed older request {earlier} to channel "
                            f"{request.line[0]} line {request.line[1]:#x}")
        last_on_line[request.line] = max(index, earlier if earlier is not None else -1)

        if request.is_write:
            channel = request.decode.channel
            older   = last_write_on.get(channel)
            if older is not None and older > index:
                problems.append(f"write {index} passed older write {older} in channel {channel}")
            last_write_on[channel] = max(index, older if older is not None else -1)
    return problems


def random_legal_order(requests: Sequence[Request], rng: random.Random) -> list[int]:
    """One controller acceptance order that every ordering rule allows."""
    pending = [r for r in requests if r.dispatched]
    order   = []
    while pending:
        ready = []
        for position, request in enumerate(pending):
            blocked = any(older.line == request.line
                          or (request.is_write and older.is_write
                              and older.decode.channel == request.decode.channel)
                          for older in pending[:position])
            if not blocked:
                ready.append(position)
        chosen = pending.pop(rng.choice(ready))
        order.append(chosen.index)
    return order


# ==============================================================
# Prediction
# ==============================================================

@dataclasses.dataclass(frozen=True)
class DrsExpect:
    tag:     int
    options: tuple[tuple[int, int], ...]

    @property
    def data(self) -> int | None:
        return self.options[0][0] if len(self.options) == 1 else None

    @property
    def poison(self) -> int | None:
        values = {p for _, p in self.options}
        return values.pop() if len(values) == 1 else None


@dataclasses.dataclass(frozen=True)
class ErrorExpect:
    source: int
    code:   int
    info:   int | None


@dataclasses.dataclass
class Prediction:
    requests:        list[Request]
    drs:             list[DrsExpect]
    ndr:             collections.Counter
    errors:          collections.Counter
    optional_errors: collections.Counter


def initial_line(channel: int, line_addr: int) -> int:
    """Content of a line never written: word w holds {w[7:0], channel[7:0], line address[47:0]}."""
    data = 0
    for word in range(DATA_BITS // 64):
        data |= (word << 56 | channel << 48 | line_addr) << (64 * word)
    return data


def predict(transfers: Iterable[Transfer],
            acceptance: Sequence[int] | None = None,
            flushed: Iterable[int] = (),
            initial: Callable[[int, int], int] = initial_line,
            decoders: Sequence[Decoder] | None = None) -> Prediction:
    """DRS stream, NDR multiset and error records of an accepted transfer stream.

    acceptance is the controllers' acceptance order as request indices
    (arrival order when omitted). flushed holds the indices of requests that
    a channel reset completed with an error while they held a controller id.
    """
    requests = accept(transfers, decoders)
    flushed  = set(flushed)
    if acceptance is None:
        acceptance = [r.index for r in requests if r.dispatched]
    problems = order_violations(requests, acceptance)
    if problems:
        raise OrderError("; ".join(problems))
    for index in flushed:
        if not requests[index].dispatched:
            raise ValueError(f"request {index} was never dispatched, so no channel reset can flush it")

    memory  = {}
    results = {}
    for index in acceptance:
        request = requests[index]
        line    = request.line
        options = memory.get(line, ((initial(*line), 0),))
        if not request.is_write:
            results[index] = options
            continue
        poison  = 1 if request.kind == "partial" else request.transfer.poison & 1
        written = ((request.transfer.data & mask(DATA_BITS), poison),)
        if index in flushed:
            written = tuple(dict.fromkeys(options + written))
        memory[line] = written

    drs      = []
    ndr      = collections.Counter()
    errors   = collections.Counter()
    optional = collections.Counter()
    for request in requests:
        transfer = request.transfer
        kind     = request.kind

        if kind == "read":
            if not request.decode.hit:
                drs.append(DrsExpect(transfer.tag, ((0, 1),)))
                errors[ErrorExpect(SOURCE_TOP, ERR_READ_MISS, transfer.tag)] += 1
            elif request.index in flushed:
                drs.append(DrsExpect(transfer.tag, ((0, 1),)))
            else:
                options = results[request.index]
                drs.append(DrsExpect(transfer.tag, options))
                poisoned = [p for _, p in options]
                record   = ErrorExpect(request.decode.channel, ERR_READ_POISON, None)
                if all(poisoned):
                    errors[record] += 1
                elif any(poisoned):
                    optional[record] += 1
            continue

        ndr[transfer.tag] += 1
        if kind == "reserved":
            errors[ErrorExpect(SOURCE_TOP, ERR_RESERVED_OP, transfer.tag)] += 1
        elif kind in ("write", "partial"):
            if not request.decode.hit:
                errors[ErrorExpect(SOURCE_TOP, ERR_WRITE_MISS, transfer.tag)] += 1
                continue
            if kind == "partial":
                errors[ErrorExpect(SOURCE_TOP, ERR_PARTIAL_WRITE, transfer.tag)] += 1
            if request.index in flushed:
                errors[ErrorExpect(request.decode.channel, ERR_FLUSHED_WRITE, transfer.tag)] += 1

    return Prediction(requests, drs, ndr, errors, optional)


# ==============================================================
# Error records
# ==============================================================

def error_record(source: int, code: int, sequence: int, info: int) -> int:
    return (source & 0xF) << 28 | (code & 0xF) << 24 | (sequence & 0xFF) << 16 | (info & 0xFFFF)


def error_fields(record: int) -> tuple[int, int, int, int]:
    return ((record >> 28) & 0xF,
            (record >> 24) & 0xF,
            (record >> 16) & 0xFF,
            record & 0xFFFF)
