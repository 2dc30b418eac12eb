# ==============================================================
# test_mrt_ref.py  checks of the decoder and ordering model
# ==============================================================

import collections
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases                                      # noqa: E402
import mrt_ref as ref                                 # noqa: E402
from mrt_ref import cfgwr, ctrl_value, req, rwd       # noqa: E402

GIB = 1 << 30
MIB = 1 << 20


def one_decoder(base, size, enable=1, iw=0, ig=0, cg=0, dpa_base=0):
    return [ref.Decoder(base, size, ctrl_value(enable, iw, ig, cg, dpa_base))]


def decode_hpa(decoders, hpa):
    return ref.decode(decoders, hpa >> 6)


# ==============================================================
# Hand-computed decode examples
# ==============================================================

# The device of an N-way set receives every N-th granule of the host range.
# Its device offset is (granule number // N) * granule size + offset within
# the granule, as in the Compute Express Link Specification, HDM decoder
# capability structure, implementation note on device decode logic.

def test_three_way_256_byte():
    decoders = one_decoder(base=0x010, size=3, iw=8, ig=0)
    result   = decode_hpa(decoders, 4 * GIB + 0x5C0)
    # granule 5 of 256 B, offset 0xC0 in it, 5 // 3 = 1
    assert result.hit
    assert result.dpa       == 0x1C0
    assert result.channel   == 7
    assert result.line_addr == 0


def test_three_way_1_kib():
    decoders = one_decoder(base=0x010, size=3, iw=8, ig=2)
    result   = decode_hpa(decoders, 4 * GIB + 0x12340)
    # granule 72 of 1 KiB, offset 0x340, 72 // 3 = 24, device offset 24 * 1024 + 0x340
    assert result.dpa       == 0x6340
    assert result.channel   == 5
    assert result.line_addr == 49


def test_six_way_512_byte_cg1():
    decoders = one_decoder(base=0x010, size=6, iw=9, ig=1, cg=1)
    result   = decode_hpa(decoders, 4 * GIB + 0x712C0)
    # granule 905 of 512 B, offset 0xC0, 905 // 6 = 150, device offset 76992;
    # device line 1203, channel bits 9:7 = 1, line address 75 * 2 + 1
    assert result.dpa       == 0x12CC0
    assert result.channel   == 1
    assert result.line_addr == 151


def test_twelve_way_with_device_base():
    decoders = one_decoder(base=0x040, size=12, iw=10, ig=0, dpa_base=0x003)
    result   = decode_hpa(decoders, 16 * GIB + 0x30AC0)
    # granule 778, offset 0xC0, 778 // 12 = 64, device base 768 MiB
    assert result.dpa       == 0x3000_40C0
    assert result.channel   == 3
    assert result.line_addr == 0x18_0020


def test_eight_way_2_kib():
    decoders = one_decoder(base=0x001, size=8, iw=3, ig=3)
    result   = decode_hpa(decoders, 256 * MIB + 0x12_3440)
    # granule 582 of 2 KiB, offset 0x440, 582 // 8 = 72
    assert result.dpa == 72 * 2048 + 0x440 == 0x24440


def test_one_two_four_ways():
    hpa = 256 * MIB + 0x2340
    expected = {0: 0x2340,                   # 1 way, address unchanged
                1: 0x2340 // 512 * 256 + 0x40,
                2: 0x2340 // 1024 * 256 + 0x40}
    for iw, dpa in expected.items():
        assert decode_hpa(one_decoder(base=0x001, size=1, iw=iw), hpa).dpa == dpa


def test_channel_line_address_removes_channel_bits():
    dpa = 0x12_3456_78C0
    # cg 3: channel bits 11:9 of 0x12345678C0 are 100; line bits 8:6 are 011
    assert ref.channel_of(dpa, 3)           == 4
    assert ref.channel_line_address(dpa, 3) == 0x1234567 << 3 | 3
    assert ref.channel_of(dpa, 0)           == 3
    assert ref.channel_line_address(dpa, 0) == dpa >> 9


def test_device_address_wraps_at_40_bits():
    decoders = one_decoder(base=0x001, size=2, dpa_base=0xFFF)
    # 0xFF_F000_0000 + 0x1000_0040 = 0x100_0000_0040
    assert decode_hpa(decoders, 256 * MIB + 0x1000_0040).dpa == 0x40


def test_three_way_spreads_over_eight_channels():
    decoders = one_decoder(base=0x010, size=3, iw=8, ig=0)
    # host granules 0, 3, 6 ... hold device offsets 0, 256, 512 ...; four lines each
    channels = [decode_hpa(decoders, 4 * GIB + granule * 256 + line * 64).channel
                for granule in range(0, 12, 3) for line in range(4)]
    assert channels == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7]


# ==============================================================
# Range match
# ==============================================================

def test_range_edges():
    decoders = one_decoder(base=0x020, size=0x010)
    first    = 0x020 << 28
    past     = 0x030 << 28
    assert not decode_hpa(decoders, first - 64).hit
    assert decode_hpa(decoders, first).hit
    assert decode_hpa(decoders, past - 64).hit
    assert not decode_hpa(decoders, past).hit


def test_range_reaching_top_of_address_space():
    decoders = one_decoder(base=0xFFFFFF, size=0x10)
    top      = (1 << 52) - 64
    assert decode_hpa(decoders, top).hit
    assert decode_hpa(decoders, top).dpa == 0x0FFF_FFC0
    assert not decode_hpa(decoders, top - 256 * MIB).hit


@pytest.mark.parametrize("field", [
    {"enable": 0}, {"iw": 4}, {"iw": 7}, {"iw": 11}, {"iw": 15}, {"ig": 7},
])
def test_match_nothing(field):
    settings = {"enable": 1, "iw": 0, "ig": 0, "cg": 0, "dpa_base": 0} | field
    decoders = one_decoder(base=0x001, size=1, **settings)
    assert not decode_hpa(decoders, 256 * MIB).hit


def test_empty_decoder():
    assert not decode_hpa(one_decoder(base=0x001, size=0), 256 * MIB).hit
    assert not decode_hpa(one_decoder(base=0x000, size=0), 0).hit


def test_lowest_decoder_wins():
    decoders = [ref.Decoder(0x001, 1, ctrl_value(0, 0, 0, 0, 0x100)),
                ref.Decoder(0x001, 1, ctrl_value(1, 0, 0, 0, 0x200)),
                ref.Decoder(0x001, 1, ctrl_value(1, 0, 0, 0, 0x300))]
    result = decode_hpa(decoders, 256 * MIB)
    assert result.decoder == 1
    assert result.dpa     == 0x200 << 28


# ==============================================================
# Configuration packets
# ==============================================================

def test_ctrl_encoding():
    assert ctrl_value(1, 8, 2, 3, 0xABC) == 0x55E351
    fields = ref.ctrl_fields(0x55E351)
    assert (fields.enable, fields.iw, fields.ig, fields.cg, fields.dpa_base) == (1, 8, 2, 3, 0xABC)


def test_cfg_payload():
    assert ref.cfg_payload(2, ref.REG_CTRL, 0x1234) == 0x2800_0000_1234
    assert ref.cfg_fields(0x2800_0000_1234) == (2, ref.REG_CTRL, 0x1234)
    assert ref.cfg_fields(0x3FFF_FFFF_FFFF) == (3, 3, 0xFFFFFF)
    assert ref.cfg_fields(0x2BFF_FFFF_FFFF) == (2, ref.REG_CTRL, 0x7FFFFF)


def test_cfg_write_sets_registers():
    stream = [cfgwr(0, 1, ref.REG_BASE, 0x0AB, 10),
              cfgwr(1, 1, ref.REG_SIZE, 0x002, 11),
              cfgwr(2, 1, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 0x007), 12),
              req(3, ref.REQ_MEMRD, (0x0AB << 22) + 1, 13)]
    last = ref.accept(stream)[-1]
    assert last.decode.decoder == 1
    assert last.decode.dpa     == (0x007 << 28) + 64


def test_error_record_fields():
    assert ref.error_record(3, 10, 0x5A, 0x0017) == 0x3A5A_0017
    assert ref.error_fields(0x8104_1234) == (8, 1, 0x04, 0x1234)


# ==============================================================
# Ordering
# ==============================================================

LINE  = (0x001 << 22) + 0x40
OTHER = (0x001 << 22) + 0x48
MISS  = 0x123 << 22
OLD   = 0x1111
NEW_1 = 0xA1
NEW_2 = 0xA2


def configured(stream):
    setup = [cfgwr(0, 0, ref.REG_BASE, 0x001, 100),
             cfgwr(1, 0, ref.REG_SIZE, 0x004, 101),
             cfgwr(2, 0, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 0), 102)]
    return setup + stream


def run(stream, **options):
    return ref.predict(configured(stream), initial=lambda channel, line: OLD, **options)


def drs_list(prediction):
    return [(d.tag, d.data, d.poison) for d in prediction.drs]


def test_req_before_rwd_in_one_cycle():
    result = run([req(5, ref.REQ_MEMRD, LINE, 1),
                  rwd(5, ref.RWD_MEMWR, LINE, 2, NEW_1),
                  req(6, ref.REQ_MEMRD, LINE, 3)])
    assert drs_list(result) == [(1, OLD, 0), (3, NEW_1, 0)]
    assert result.ndr       == collections.Counter({100: 1, 101: 1, 102: 1, 2: 1})
    assert not result.errors


def test_read_returns_last_write():
    result = run([rwd(5, ref.RWD_MEMWR, LINE, 1, NEW_1),
                  rwd(6, ref.RWD_MEMWR, LINE, 2, NEW_2),
                  req(7, ref.REQ_MEMRD, LINE, 3),
                  req(8, ref.REQ_MEMRD, OTHER, 4)])
    assert drs_list(result) == [(3, NEW_2, 0), (4, OLD, 0)]


def test_cfg_between_requests():
    result = run([rwd(5, ref.RWD_MEMWR, LINE, 1, NEW_1),
                  cfgwr(6, 0, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 1), 2),
                  req(7, ref.REQ_MEMRD, LINE, 3),
                  rwd(7, ref.RWD_MEMWR, LINE, 4, NEW_2),
                  cfgwr(8, 0, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 0), 5),
                  req(9, ref.REQ_MEMRD, LINE, 6)])
    assert drs_list(result) == [(3, OLD, 0), (6, NEW_1, 0)]
    assert result.requests[-1].decode.dpa == 0x40 << 6


def test_cfg_in_same_cycle_as_write_applies_to_it():
    result = run([cfgwr(5, 0, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 1), 1),
                  rwd(5, ref.RWD_MEMWR, LINE, 2, NEW_1),
                  cfgwr(6, 0, ref.REG_CTRL, ctrl_value(1, 0, 0, 0, 0), 3),
                  req(7, ref.REQ_MEMRD, LINE, 4)])
    assert drs_list(result) == [(4, OLD, 0)]


def test_partial_write_then_read():
    result  = run([rwd(5, ref.RWD_MEMWRPTL, LINE, 1, NEW_1),
                   req(6, ref.REQ_MEMRD, LINE, 2)])
    channel = result.requests[-1].decode.channel
    assert drs_list(result) == [(2, NEW_1, 1)]
    assert result.errors    == collections.Counter({ref.ErrorExpect(8, 3, 1): 1,
                                                    ref.ErrorExpect(channel, 10, None): 1})
    assert result.ndr[1]    == 1


def test_miss_read_between_good_reads():
    result = run([req(5, ref.REQ_MEMRD, LINE, 1),
                  req(6, ref.REQ_MEMRD, MISS, 2),
                  req(7, ref.REQ_MEMRD, OTHER, 3)])
    assert drs_list(result) == [(1, OLD, 0), (2, 0, 1), (3, OLD, 0)]
    assert result.errors    == collections.Counter({ref.ErrorExpect(8, 1, 2): 1})


def test_miss_write_and_reserved_opcodes():
    result = run([rwd(5, ref.RWD_MEMWR, MISS, 1, NEW_1),
                  rwd(6, ref.RWD_MEMWRPTL, MISS, 2, NEW_1),
                  req(7, 4, LINE, 3),
                  rwd(7, 3, LINE, 4, NEW_2),
                  req(8, ref.REQ_MEMRD, LINE, 5)])
    assert drs_list(result) == [(5, OLD, 0)]
    assert result.errors    == collections.Counter({ref.ErrorExpect(8, 2, 1): 1,
                                                    ref.ErrorExpect(8, 2, 2): 1,
                                                    ref.ErrorExpect(8, 4, 3): 1,
                                                    ref.ErrorExpect(8, 4, 4): 1})
    assert sorted(result.ndr.elements()) == [1, 2, 3, 4, 100, 101, 102]


def test_channel_reset_flush():
    stream = [rwd(5, ref.RWD_MEMWR, LINE, 1, NEW_1),
              req(6, ref.REQ_MEMRD, LINE, 2),
              req(7, ref.REQ_MEMRD, LINE, 3)]
    result  = run(stream, flushed=[3, 4])
    channel = result.requests[3].decode.channel
    assert result.drs[0].options == ((0, 1),)
    assert set(result.drs[1].options) == {(OLD, 0), (NEW_1, 0)}
    assert result.errors == collections.Counter({ref.ErrorExpect(channel, 6, 1): 1})


def test_same_cycle_same_port_rejected():
    with pytest.raises(ValueError):
        ref.accept_order([req(1, 0, LINE, 1), req(1, 0, LINE, 2)])


def test_illegal_orders_rejected():
    requests = ref.accept(configured([rwd(5, ref.RWD_MEMWR, LINE, 1, NEW_1),
                                      req(6, ref.REQ_MEMRD, LINE, 2),
                                      rwd(7, ref.RWD_MEMWR, OTHER, 3, NEW_2),
                                      req(8, ref.REQ_MEMRD, OTHER + 8, 4)]))
    assert ref.order_violations(requests, [3, 4, 5, 6]) == []
    assert ref.order_violations(requests, [6, 3, 4, 5]) == []
    assert ref.order_violations(requests, [3, 6, 5, 4]) == []
    assert ref.order_violations(requests, [4, 3, 5, 6]) != []
    assert ref.order_violations(requests, [5, 3, 4, 6]) != []
    assert ref.order_violations(requests, [3, 4, 5]) != []
    requests = ref.accept(configured([rwd(5, ref.RWD_MEMWR, LINE, 1, NEW_1),
                                      rwd(6, ref.RWD_MEMWR, LINE + 1, 2, NEW_2)]))
    assert [r.decode.channel for r in requests[3:]] == [0, 1]
    assert ref.order_violations(requests, [4, 3]) == []
    with pytest.raises(ref.OrderError):
        ref.predict(configured([rwd(5, ref.RWD_MEMWR, LINE, 1, NEW_1),
                                req(6, ref.REQ_MEMRD, LINE, 2)]), acceptance=[4, 3])


def random_stream(rng, count):
    lines  = [(0x001 << 22) + rng.randrange(64) for _ in range(6)] + [MISS]
    stream = []
    for cycle in range(5, 5 + count):
        if rng.random() < 0.6:
            stream.append(req(cycle, rng.choice((0, 0, 1, 5)), rng.choice(lines), 2 * cycle))
        if rng.random() < 0.6:
            stream.append(rwd(cycle, rng.choice((0, 0, 0, 1, 2)), rng.choice(lines),
                              2 * cycle + 1, rng.getrandbits(512), int(rng.random() < 0.1)))
    return stream


def last_write_before(requests, read):
    """Spec rule written directly: the last write accepted at the port before the read."""
    for request in reversed(requests[:read.index]):
        if request.dispatched and request.is_write and request.line == read.line:
            poison = 1 if request.kind == "partial" else request.transfer.poison
            return (request.transfer.data, poison)
    return (OLD, 0)


def test_every_legal_order_gives_the_same_result():
    rng = random.Random(7)
    for _ in range(40):
        stream   = configured(random_stream(rng, 30))
        baseline = ref.predict(stream, initial=lambda c, a: OLD)
        for read, drs in zip([r for r in baseline.requests if r.kind == "read"], baseline.drs):
            if read.dispatched:
                assert drs.options == (last_write_before(baseline.requests, read),)
        for _ in range(5):
            order = ref.random_legal_order(baseline.requests, rng)
            other = ref.predict(stream, acceptance=order, initial=lambda c, a: OLD)
            assert other.drs    == baseline.drs
            assert other.ndr    == baseline.ndr
            assert other.errors == baseline.errors


# ==============================================================
# Committed case files
# ==============================================================

def granule_decode(base, size, ctrl, addr):
    """Decode written with whole-granule division, independent of the model."""
    fields = ref.ctrl_fields(ctrl)
    hpa    = addr * 64
    ways   = {0: 1, 1: 2, 2: 4, 3: 8, 8: 3, 9: 6, 10: 12}.get(fields.iw)
    inside = base * 2**28 <= hpa < (base + size) * 2**28
    if not (fields.enable and ways and fields.ig < 7 and size and inside):
        return (0, 0, 0, 0)
    granule = 256 * 2**fields.ig
    offset  = hpa - base * 2**28
    dpa     = (offset // granule // ways * granule + offset % granule + fields.dpa_base * 2**28) % 2**40
    stripe  = 64 * 2**fields.cg
    channel = dpa // stripe % 8
    line    = dpa // (8 * stripe) * 2**fields.cg + dpa // 64 % 2**fields.cg
    return (1, channel, line, dpa)


def committed_cases():
    lines = (ROOT / "tests" / "cases" / "decode_cases.memh").read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [gen_cases.unpack_case(int(line, 16)) for line in lines[1:]]


def test_case_file_is_current():
    expected = "\n".join(gen_cases.decode_lines()) + "\n"
    assert (ROOT / "tests" / "cases" / "decode_cases.memh").read_text() == expected
    assert (ROOT / "tests" / "cases" / "order_cases.json").read_text() == gen_cases.order_text()


def test_case_file_matches_granule_decode():
    for case in committed_cases():
        expected = granule_decode(case["base"], case["size"], case["ctrl"], case["addr"])
        assert (case["hit"], case["channel"], case["line_addr"], case["dpa"]) == expected, case


def test_case_file_coverage():
    cases  = committed_cases()
    fields = [ref.ctrl_fields(c["ctrl"]) for c in cases]
    hits   = [c for c in cases if c["hit"]]
    assert 400 <= len(cases) <= 600
    assert {f.iw for f in fields} >= {0, 1, 2, 3, 8, 9, 10, 4, 15}
    assert {f.ig for f in fields} == set(range(8))
    assert {f.cg for f in fields} == set(range(8))
    assert {c["channel"] for c in hits} == set(range(8))
    assert any(f.dpa_base == 0xFFF for f in fields)
    assert any(c["addr"] == (1 << 46) - 1 and c["hit"] for c in cases)
    assert any(c["size"] == 0 for c in cases)
    assert any(f.enable == 0 for f in fields)
    for c in hits:
        assert c["addr"] >> 22 >= c["base"]
    first_lines = [c for c in cases if c["addr"] == c["base"] << 22 and c["size"]]
    past_lines  = [c for c in cases if c["addr"] == (c["base"] + c["size"]) << 22]
    below_lines = [c for c in cases if c["addr"] == (c["base"] << 22) - 1]
    assert first_lines and past_lines and below_lines
    assert not any(c["hit"] for c in past_lines + below_lines)
