# =============================================================================
# test_nettle_ref.py : unit tests of the reference model
# =============================================================================
import random
import struct
from collections import deque
from pathlib import Path

import pytest

import gen_vectors
import nettle_ref as ref
from nettle_ref import (
    Cluster, Grant, LinkController, LinkRequest, LinkResponse, Probe, Request, Response, Slice,
)

VECTORS = Path(__file__).resolve().parent.parent / "tests" / "cases" / "atomic_vectors.hex"


# -----------------------------------------------------------------------------
# FP32 add, hand-checked
# -----------------------------------------------------------------------------
FP32_CASES = [
    # a           b           sum
    (0x3F800000, 0x3F800000, 0x40000000),   # 1 + 1
    (0x3F800000, 0xBF800000, 0x00000000),   # 1 - 1 is +0
    (0x00000000, 0x80000000, 0x00000000),   # +0 + -0
    (0x80000000, 0x80000000, 0x80000000),   # -0 + -0
    (0x00000001, 0x00000000, 0x00000000),   # denormal flushed
    (0x80000001, 0x80000001, 0x80000000),   # denormals keep their sign
    (0x80000001, 0x00000001, 0x00000000),
    (0x807FFFFF, 0x3F800000, 0x3F800000),   # denormal against a normal
    (0x7F800000, 0xFF800000, 0x7FC00000),   # inf - inf
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x3F800000, 0x7F800000, 0x7F800000),
    (0x7F800001, 0x3F800000, 0x7FC00000),   # signalling NaN
    (0xFFC00000, 0x3F800000, 0x7FC00000),   # negative quiet NaN
    (0x7F800000, 0xFFFFFFFF, 0x7FC00000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),   # overflow
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),   # half ulp of the largest, odd: up to inf
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),   # just below half ulp
    (0x7F7FFFFE, 0x73000000, 0x7F7FFFFE),   # tie, even: stays
    (0x3F800000, 0x33800000, 0x3F800000),   # 1 + 2^-24: tie, even
    (0x3F800001, 0x33800000, 0x3F800002),   # tie, odd: up
    (0x3F800000, 0x33C00000, 0x3F800001),   # above the tie
    (0x3FFFFFFF, 0x33800000, 0x40000000),   # tie that carries into the exponent
    (0x3FFFFFFF, 0x34000000, 0x40000000),   # exact carry
    (0x3F800001, 0xBF800000, 0x34000000),   # cancellation to 2^-23
    (0x40000000, 0xBFFFFFFF, 0x34000000),   # cancellation across an exponent
    (0x00C00000, 0x80800000, 0x00000000),   # exact result below the smallest normal
    (0x80C00000, 0x00800000, 0x80000000),   # the same, negative
    (0x00800001, 0x80800000, 0x00000000),
    (0x00800000, 0x00800000, 0x01000000),   # smallest normal doubled
    (0x7F7FFFFF, 0x3F800000, 0x7F7FFFFF),   # tiny against huge
    (0x3FC00000, 0x40400000, 0x40900000),   # 1.5 + 3 = 4.5
    (0xC0900000, 0x40400000, 0xBFC00000),   # -4.5 + 3 = -1.5
]


@pytest.mark.parametrize("a, b, expected", FP32_CASES)
def test_fp32_hand_cases(a, b, expected):
    assert ref.fp32_add(a, b) == expected
    assert ref.fp32_add(b, a) == expected


# -----------------------------------------------------------------------------
# FP32 add against the host's binary32 rounding
# -----------------------------------------------------------------------------
def host_fp32_add(a, b):
    """binary32 sum through struct, exact only while the operands' exponents differ by 28 or less."""
    x = struct.unpack("<f", struct.pack("<I", a))[0]
    y = struct.unpack("<f", struct.pack("<I", b))[0]
    try:
        result = struct.unpack("<I", struct.pack("<f", x + y))[0]
    except OverflowError:
        result = 0x7F800000 | (0x80000000 if x + y < 0 else 0)
    if (result >> 23) & 0xFF == 0:
        result &= 0x80000000
    return result


def random_normal(rng, low, high):
    return gen_vectors.fp32(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def test_fp32_against_struct():
    rng = random.Random(7)
    for _ in range(40000):
        a = random_normal(rng, 1, 254)
        exponent = (a >> 23) & 0xFF
        b = random_normal(rng, max(1, exponent - 28), min(254, exponent + 28))
        assert ref.fp32_add(a, b) == host_fp32_add(a, b), (hex(a), hex(b))


def test_fp32_far_apart_keeps_larger():
    rng = random.Random(8)
    for _ in range(5000):
        a = random_normal(rng, 30, 254)
        exponent = (a >> 23) & 0xFF
        b = random_normal(rng, 1, exponent - 26)
        assert ref.fp32_add(a, b) == a


# -----------------------------------------------------------------------------
# Integer atomics and opcode checks
# -----------------------------------------------------------------------------
W32 = ref.OP_ATOMIC
W64 = ref.OP_ATOMIC | ref.OP_WIDE

INTEGER_CASES = [
    # opcode                old                  operand              compare  new
    (W32 | ref.AMO_ADD,  0xFFFFFFFF,          0x00000001,          0, 0x00000000),
    (W64 | ref.AMO_ADD,  0x00000000FFFFFFFF,  0x0000000000000001,  0, 0x0000000100000000),
    (W64 | ref.AMO_ADD,  0xFFFFFFFFFFFFFFFF,  0x0000000000000002,  0, 0x0000000000000001),
    (W32 | ref.AMO_SMIN, 0x80000000,          0x00000001,          0, 0x80000000),
    (W32 | ref.AMO_UMIN, 0x80000000,          0x00000001,          0, 0x00000001),
    (W32 | ref.AMO_SMAX, 0xFFFFFFFF,          0x00000000,          0, 0x00000000),
    (W32 | ref.AMO_UMAX, 0xFFFFFFFF,          0x00000000,          0, 0xFFFFFFFF),
    (W64 | ref.AMO_SMIN, 0x7FFFFFFFFFFFFFFF,  0x8000000000000000,  0, 0x8000000000000000),
    (W64 | ref.AMO_UMIN, 0x7FFFFFFFFFFFFFFF,  0x8000000000000000,  0, 0x7FFFFFFFFFFFFFFF),
    (W64 | ref.AMO_SMAX, 0x00000000FFFFFFFF,  0xFFFFFFFF00000000,  0, 0x00000000FFFFFFFF),
    (W64 | ref.AMO_UMAX, 0x00000000FFFFFFFF,  0xFFFFFFFF00000000,  0, 0xFFFFFFFF00000000),
    (W32 | ref.AMO_AND,  0xF0F0F0F0,          0xFF00FF00,          0, 0xF000F000),
    (W32 | ref.AMO_OR,   0xF0F0F0F0,          0x0F000000,          0, 0xFFF0F0F0),
    (W64 | ref.AMO_XOR,  0xFFFF0000FFFF0000,  0xFFFFFFFF00000000,  0, 0x0000FFFFFFFF0000),
    (W32 | ref.AMO_EXCH, 0x12345678,          0x9ABCDEF0,          0, 0x9ABCDEF0),
    (W32 | ref.AMO_CAS,  0x00000005,          0x00000009,          5, 0x00000009),
    (W32 | ref.AMO_CAS,  0x00000005,          0x00000009,          6, 0x00000005),
    (W64 | ref.AMO_CAS,  0x0000000100000005,  0x0000000000000009,  5, 0x0000000100000005),
    (W32 | ref.AMO_CAS,  0xAAAA000000000005,  0x0000000000000009,  5, 0x00000009),
    (W32 | ref.AMO_ADD,  0x1234567800000001,  0xFFFFFFFF00000001,  0, 0x00000002),
    (W32 | ref.AMO_FADD, 0x3F800000,          0x3F800000,          0, 0x40000000),
]


@pytest.mark.parametrize("opcode, old, operand, compare, new", INTEGER_CASES)
def test_atomic_hand_cases(opcode, old, operand, compare, new):
    assert ref.atomic_new(opcode, old, operand, compare) == new


@pytest.mark.parametrize("opcode", [0x02, 0x0F, 0x10, 0x1F, 0x2B, 0x2F, 0x3A, 0x3B, 0x3F, 0x40])
def test_illegal_opcodes(opcode):
    assert ref.request_error(opcode, 0)


@pytest.mark.parametrize("opcode, offset, error", [
    (W32 | ref.AMO_ADD, 0, False), (W32 | ref.AMO_ADD, 4, False), (W32 | ref.AMO_ADD, 28, False),
    (W32 | ref.AMO_ADD, 2, True), (W32 | ref.AMO_FADD, 1, True),
    (W64 | ref.AMO_ADD, 8, False), (W64 | ref.AMO_ADD, 24, False), (W64 | ref.AMO_CAS, 4, True),
    (ref.OP_READ, 3, False), (ref.OP_WRITE, 17, False),
])
def test_alignment(opcode, offset, error):
    assert ref.request_error(opcode, 0x12340 | offset) == error


# -----------------------------------------------------------------------------
# Vector file
# -----------------------------------------------------------------------------
def read_vectors(path):
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("//"):
            continue
        fields = [int(word, 16) for word in line.split()]
        assert len(fields) == 6, line
        rows.append(fields)
    return rows


def test_vector_file_matches_model():
    rows = read_vectors(VECTORS)
    assert len(rows) > 5000
    fadd = 0
    for opcode, old, operand, compare, new, returned in rows:
        assert ref.atomic_legal(opcode), hex(opcode)
        width = ref.MASK64 if opcode & ref.OP_WIDE else ref.MASK32
        assert ref.atomic_new(opcode, old, operand, compare) == new, hex(opcode)
        assert returned == old & width
        fadd += (opcode & 0xF) == ref.AMO_FADD
    assert fadd > len(rows) // 2


def test_vector_file_is_current():
    assert VECTORS.read_text() == gen_vectors.render()


# -----------------------------------------------------------------------------
# Slice: requests, grants and probes
# -----------------------------------------------------------------------------
def sector_addr(tag, line_low, number):
    """Sector address (addr[39:5]) of sector number of the line with this tag and addr[12:7]."""
    return (tag << 8) | (line_low << 2) | number


def line_in_set(index, tag, number=0):
    return sector_addr(tag, index ^ (tag & 0x3F), number)


def pattern(sector):
    return ((sector * 0x9E3779B97F4A7C15) & ref.MASK256) | 1


def test_read_miss_then_hit():
    piece = Slice(3)
    sector = line_in_set(5, 0x123)
    out = piece.accept(Request.read(sector << 5, 17))
    assert out == [LinkRequest(3, ref.LREQ_UPGRADE_S, 0, sector, 0)]
    assert piece.state(sector) == ref.SEC_P

    out = piece.grant(ref.LGNT_S_DATA, 0, ref.beats_of(pattern(sector)))
    assert out == [
        LinkResponse(3, ref.LRSP_GRANT_ACK, 0, sector),
        Response(3, 17, ref.RSP_READ, ref.beats_of(pattern(sector))),
    ]
    assert piece.state(sector) == ref.SEC_S
    assert piece.free_entries() == ref.TRACKER_ENTRIES

    out = piece.accept(Request.read((sector << 5) | 0x1F, 18))
    assert out == [Response(3, 18, ref.RSP_READ, ref.beats_of(pattern(sector)))]


def fill(piece, sector, kind, data, ident=1000):
    request = Request.read(sector << 5, ident) if kind == ref.LGNT_S_DATA else Request.write(sector << 5, ident, 0, 0)
    out = piece.accept(request)
    upgrade = [message for message in out if isinstance(message, LinkRequest)]
    assert len(upgrade) == 1
    return upgrade[0], piece.grant(kind, upgrade[0].tag, ref.beats_of(data))


def test_write_on_shared_upgrades_with_copy():
    piece = Slice(0)
    sector = line_in_set(9, 0x4)
    fill(piece, sector, ref.LGNT_S_DATA, pattern(sector))

    data = (0xAB << 8) | (0xCD << (8 * 31))
    out = piece.accept(Request.write(sector << 5, 5, data, (1 << 1) | (1 << 31)))
    assert out == [LinkRequest(0, ref.LREQ_UPGRADE_O, 0, sector, 1)]
    assert piece.state(sector) == ref.SEC_P

    out = piece.grant(ref.LGNT_O_NODATA, 0)
    expected = ref.merge_bytes(pattern(sector), data, (1 << 1) | (1 << 31))
    assert out == [LinkResponse(0, ref.LRSP_GRANT_ACK, 0, sector), Response(0, 5, ref.RSP_WRITE, (0,))]
    assert piece.state(sector) == ref.SEC_O
    assert piece.data(sector) == expected


def test_probe_to_i_passes_upgrade_from_shared():
    events = []
    piece = Slice(2, on_event=lambda number, event: events.append(event))
    sector = line_in_set(1, 0x77)
    fill(piece, sector, ref.LGNT_S_DATA, pattern(sector))
    request = Request.atomic(W32 | ref.AMO_ADD, (sector << 5) | 8, 6, 5)
    assert piece.accept(request) == [LinkRequest(2, ref.LREQ_UPGRADE_O, 0, sector, 1)]

    assert piece.probe(ref.LPRB_TO_I, sector) == [LinkResponse(2, ref.LRSP_PROBE_ACK, 0, sector)]
    assert piece.state(sector) == ref.SEC_P

    # O_NODATA is no longer acceptable: counted, entry keeps waiting
    assert piece.grant(ref.LGNT_O_NODATA, 0) == []
    assert events[-1] == "unexpected"
    assert piece.waiting(sector) == [(0, "link")]

    fresh = pattern(sector + 1)
    out = piece.grant(ref.LGNT_O_DATA, 0, ref.beats_of(fresh))
    old = ref.read_word(fresh, 8, 4)
    assert out == [LinkResponse(2, ref.LRSP_GRANT_ACK, 0, sector), Response(2, 6, ref.RSP_ATOMIC, (old,))]
    assert ref.read_word(piece.data(sector), 8, 4) == (old + 5) & ref.MASK32


def test_probe_answers():
    piece = Slice(1)
    sector = line_in_set(2, 0x8)
    fill(piece, sector, ref.LGNT_O_DATA, pattern(sector))
    assert piece.state(sector) == ref.SEC_O

    beats = ref.beats_of(pattern(sector))
    assert piece.probe(ref.LPRB_TO_S, sector) == [LinkResponse(1, ref.LRSP_PROBE_DATA, 0, sector, beats)]
    assert piece.state(sector) == ref.SEC_S
    assert piece.probe(ref.LPRB_TO_S, sector) == [LinkResponse(1, ref.LRSP_PROBE_ACK, 0, sector)]
    assert piece.state(sector) == ref.SEC_S
    assert piece.probe(ref.LPRB_TO_I, sector) == [LinkResponse(1, ref.LRSP_PROBE_ACK, 0, sector)]
    assert piece.state(sector) == ref.SEC_I
    assert piece.probe(ref.LPRB_TO_I, sector) == [LinkResponse(1, ref.LRSP_PROBE_ACK, 0, sector)]

    fill(piece, sector, ref.LGNT_O_DATA, pattern(sector))
    assert piece.probe(ref.LPRB_TO_I, sector)[0].kind == ref.LRSP_PROBE_DATA
    assert piece.state(sector) == ref.SEC_I


def test_masked_write_and_atomics_on_owned_sector():
    piece = Slice(0)
    sector = line_in_set(3, 0x10)
    fill(piece, sector, ref.LGNT_O_DATA, 0)

    data = int.from_bytes(bytes(range(1, 33)), "little")
    out = piece.accept(Request.write(sector << 5, 1, data, 0x0000FF0F))
    assert out == [Response(0, 1, ref.RSP_WRITE, (0,))]
    assert piece.data(sector) == ref.merge_bytes(0, data, 0x0000FF0F)

    out = piece.accept(Request.atomic(W64 | ref.AMO_EXCH, (sector << 5) | 8, 2, 0x1122334455667788))
    assert out == [Response(0, 2, ref.RSP_ATOMIC, (0x100F0E0D0C0B0A09,))]
    assert ref.read_word(piece.data(sector), 8, 8) == 0x1122334455667788

    out = piece.accept(Request.atomic(W32 | ref.AMO_CAS, (sector << 5) | 12, 3, 7, 0x11223344))
    assert out == [Response(0, 3, ref.RSP_ATOMIC, (0x11223344,))]
    assert ref.read_word(piece.data(sector), 12, 4) == 7


def test_error_responses_change_nothing():
    piece = Slice(0)
    sector = line_in_set(4, 0x20)
    for ident, request in enumerate([
        Request(0x02, sector << 5, 1),
        Request.atomic(W64 | ref.AMO_FADD, sector << 5, 2, 1),
        Request.atomic(W32 | ref.AMO_ADD, (sector << 5) | 2, 3, 1),
        Request.atomic(W64 | ref.AMO_ADD, (sector << 5) | 4, 4, 1),
    ]):
        assert piece.accept(request) == [Response(0, request.id, ref.RSP_ERROR, (0,))]
    assert piece.state(sector) == ref.SEC_I
    assert piece.free_entries() == ref.TRACKER_ENTRIES


def test_requests_to_one_sector_keep_arrival_order():
    piece = Slice(0)
    sector = line_in_set(6, 0x30)
    first = Request.write(sector << 5, 1, 0x11, 0x1)
    out = piece.accept(first)
    upgrade = out[0]
    assert upgrade.kind == ref.LREQ_UPGRADE_O and upgrade.copy == 0

    assert piece.accept(Request.read(sector << 5, 2)) == []
    assert piece.accept(Request.write(sector << 5, 3, 0x22, 0x1)) == []
    assert piece.accept(Request.read(sector << 5, 4)) == []
    assert piece.waiting(sector) == [(0, "link"), (1, "order"), (2, "order"), (3, "order")]

    out = piece.grant(ref.LGNT_O_DATA, upgrade.tag, ref.beats_of(0xFF00))
    responses = [message for message in out if isinstance(message, Response)]
    assert [response.id for response in responses] == [1, 2, 3, 4]
    assert responses[1].beats == ref.beats_of(0xFF11)
    assert responses[3].beats == ref.beats_of(0xFF22)
    assert piece.free_entries() == ref.TRACKER_ENTRIES


def test_read_miss_then_write_upgrades_after_fill():
    piece = Slice(0)
    sector = line_in_set(7, 0x31)
    out = piece.accept(Request.read(sector << 5, 1))
    assert piece.accept(Request.write(sector << 5, 2, 0x5, 0x1)) == []
    out = piece.grant(ref.LGNT_S_DATA, out[0].tag, ref.beats_of(0))
    assert out[-1] == LinkRequest(0, ref.LREQ_UPGRADE_O, 1, sector, 1)
    assert piece.state(sector) == ref.SEC_P


def test_eviction_writes_back_owned_sectors():
    piece = Slice(4)
    index = 12
    sectors = [line_in_set(index, tag) for tag in range(1, 5)]
    # sector 1 of the first line is shared, and is dropped without a message
    fill(piece, sectors[0], ref.LGNT_O_DATA, pattern(sectors[0]))
    fill(piece, sectors[0] + 1, ref.LGNT_S_DATA, 0)
    for sector in sectors[1:]:
        fill(piece, sector, ref.LGNT_O_DATA, pattern(sector))

    # tree PLRU after touches of ways 0, 0, 1, 2, 3 points at way 0
    newcomer = line_in_set(index, 9)
    out = piece.accept(Request.read(newcomer << 5, 50))
    writeback = LinkResponse(4, ref.LRSP_WRITEBACK, 1, sectors[0], ref.beats_of(pattern(sectors[0])))
    assert out == [writeback, LinkRequest(4, ref.LREQ_UPGRADE_S, 0, newcomer, 0)]
    assert piece.state(sectors[0]) == ref.SEC_I

    # a probe meets the write-back in flight, and a request waits behind it
    assert piece.probe(ref.LPRB_TO_I, sectors[0]) == [LinkResponse(4, ref.LRSP_PROBE_ACK, 0, sectors[0])]
    assert piece.accept(Request.read(sectors[0] << 5, 51)) == []
    assert piece.waiting(sectors[0]) == [(1, "wb_ack"), (2, "order")]

    # the line comes back by replacing way 2, the next in PLRU order
    out = piece.grant(ref.LGNT_WB_ACK, 1)
    assert out == [
        LinkResponse(4, ref.LRSP_WRITEBACK, 1, sectors[2], ref.beats_of(pattern(sectors[2]))),
        LinkRequest(4, ref.LREQ_UPGRADE_S, 2, sectors[0], 0),
    ]


def test_victim_waits_while_every_way_is_pending():
    piece = Slice(0)
    index = 20
    upgrades = []
    for tag in range(1, 5):
        upgrades += piece.accept(Request.read(line_in_set(index, tag) << 5, tag))
    newcomer = line_in_set(index, 7)
    assert piece.accept(Request.read(newcomer << 5, 9)) == []
    assert piece.waiting(newcomer) == [(4, "victim")]

    out = piece.grant(ref.LGNT_S_DATA, upgrades[2].tag, ref.beats_of(3))
    assert out[-1] == LinkRequest(0, ref.LREQ_UPGRADE_S, 4, newcomer, 0)
    assert piece.state(line_in_set(index, 3)) == ref.SEC_I


def test_eviction_waits_for_write_back_entries():
    piece = Slice(0)
    index = 33
    for tag in range(1, 5):
        for number in range(4):
            fill(piece, line_in_set(index, tag, number), ref.LGNT_O_DATA, tag)
    # hold 29 entries with misses elsewhere, leaving 2 free after the newcomer's own
    for number in range(29):
        piece.accept(Request.read(line_in_set(40 + number % 8, 100 + number) << 5, number))
    assert piece.free_entries() == 3

    newcomer = line_in_set(index, 9)
    assert piece.accept(Request.read(newcomer << 5, 99)) == []
    assert piece.waiting(newcomer)[0][1] == "victim"
    assert piece.free_entries() == 2

    out = piece.grant(ref.LGNT_S_DATA, 0, ref.beats_of(0))
    out += piece.grant(ref.LGNT_S_DATA, 1, ref.beats_of(0))
    kinds = [(type(message).__name__, message.kind) for message in out if not isinstance(message, Response)]
    assert kinds.count(("LinkResponse", ref.LRSP_WRITEBACK)) == 4
    assert kinds[-1] == ("LinkRequest", ref.LREQ_UPGRADE_S)


def test_victim_skips_way_short_of_write_back_entries():
    piece = Slice(0)
    index = 34
    for tag in range(1, 4):
        for number in range(4):
            fill(piece, line_in_set(index, tag, number), ref.LGNT_O_DATA, tag)
    fill(piece, line_in_set(index, 4), ref.LGNT_S_DATA, 4)
    for number in range(29):
        piece.accept(Request.read(line_in_set(40 + number % 8, 100 + number) << 5, number))

    # PLRU points at way 0, whose four owned sectors need more entries than are free
    newcomer = line_in_set(index, 9)
    out = piece.accept(Request.read(newcomer << 5, 99))
    assert out == [LinkRequest(0, ref.LREQ_UPGRADE_S, 29, newcomer, 0)]
    assert piece.state(line_in_set(index, 4)) == ref.SEC_I
    assert piece.state(line_in_set(index, 1)) == ref.SEC_O


def test_tracker_full_refuses_requests():
    piece = Slice(0)
    for number in range(ref.TRACKER_ENTRIES):
        assert piece.accept(Request.read(line_in_set(number % 64, 200 + number) << 5, number)) is not None
    assert piece.accept(Request.read(0, 99)) is None


def test_grant_for_idle_entry_is_unexpected():
    events = []
    piece = Slice(0, on_event=lambda number, event: events.append(event))
    assert piece.grant(ref.LGNT_S_DATA, 3, (0, 0)) == []
    assert piece.grant(ref.LGNT_WB_ACK, 0) == []
    assert piece.grant(ref.LGNT_S_DATA, 1 << ref.ENTRY_BITS, (0, 0)) == []
    assert events == ["unexpected", "unexpected", "stale_grant"]


# -----------------------------------------------------------------------------
# Cluster: reset handshake, APB registers and counters
# -----------------------------------------------------------------------------
def ready_cluster():
    cluster = Cluster()
    assert cluster.core_reset() == [LinkRequest(0, ref.LREQ_RESET, 0, 0, 0)]
    assert cluster.grant(Grant(0, ref.LGNT_RESET_ACK)) == []
    return cluster


def test_ports_closed_until_reset_handshake():
    cluster = Cluster()
    assert cluster.grant(Grant(0, ref.LGNT_WB_ACK, 0)) is None
    cluster.core_reset()
    assert cluster.request(0, Request.read(0, 1)) is None
    assert cluster.probe(Probe(0, ref.LPRB_TO_I, 0)) is None
    assert cluster.apb_read(ref.APB_STATUS) == (0, 0)
    assert cluster.apb_read(ref.APB_STALE_GRANTS) == (0, 1)
    assert cluster.apb_write(ref.APB_REQUESTS, 5) == 1

    # grants other than RESET_ACK are taken during the handshake, dropped and counted
    assert cluster.grant(Grant(0, ref.LGNT_WB_ACK, 0)) == []
    assert cluster.grant(Grant(3, ref.LGNT_S_DATA, 0, (1, 2))) == []
    cluster.grant(Grant(0, ref.LGNT_RESET_ACK))
    assert cluster.apb_read(ref.APB_STATUS) == (1, 0)
    assert cluster.apb_read(ref.APB_STALE_GRANTS) == (2, 0)
    assert cluster.request(0, Request.read(0, 1)) is not None


def test_apb_register_map():
    cluster = ready_cluster()
    assert cluster.apb_read(ref.APB_ID) == (ref.ID_VALUE, 0)
    assert cluster.apb_read(ref.APB_SCRATCH) == (0, 0)
    assert cluster.apb_write(ref.APB_SCRATCH | 3, 0xDEADBEEF) == 0
    assert cluster.apb_read(ref.APB_SCRATCH) == (0xDEADBEEF, 0)
    assert cluster.apb_read(ref.APB_CTRL) == (1, 0)
    assert cluster.apb_write(ref.APB_CTRL, 0xFFFFFFFE) == 0
    assert cluster.apb_read(ref.APB_CTRL) == (0, 0)
    assert cluster.apb_write(ref.APB_ID, 0) == 0
    assert cluster.apb_read(ref.APB_ID) == (ref.ID_VALUE, 0)
    for unmapped in (0x018, 0x03C, 0x060, 0xFFC):
        assert cluster.apb_read(unmapped) == (0, 1)
        assert cluster.apb_write(unmapped, 1) == 1


def test_counters_follow_count_enable_and_resets():
    cluster = ready_cluster()
    cluster.request(2, Request.read(0, 1))
    cluster.request(2, Request.read(0, 2))
    cluster.request(7, Request(0x3F, 0, 3))
    cluster.grant(Grant(5, ref.LGNT_S_DATA, cluster.slices[5].epoch << ref.ENTRY_BITS | 4, (0, 0)))
    cluster.grant(Grant(5, ref.LGNT_RESET_ACK))
    assert cluster.apb_read(ref.APB_REQUESTS + 8) == (2, 0)
    assert cluster.apb_read(ref.APB_REQUESTS + 28) == (1, 0)
    assert cluster.apb_read(ref.APB_UNEXPECTED) == (2, 0)

    cluster.apb_write(ref.APB_CTRL, 0)
    cluster.request(2, Request.read(0, 4))
    assert cluster.apb_read(ref.APB_REQUESTS + 8) == (2, 0)

    # APB reset alone: COUNT_EN back to 1, counters kept
    cluster.apb_reset()
    cluster.request(2, Request.read(0, 5))
    assert cluster.apb_read(ref.APB_REQUESTS + 8) == (3, 0)
    assert cluster.apb_read(ref.APB_CTRL) == (1, 0)

    # core reset alone: counters cleared, SCRATCH kept
    cluster.apb_write(ref.APB_SCRATCH, 9)
    cluster.core_reset()
    cluster.grant(Grant(0, ref.LGNT_RESET_ACK))
    assert cluster.apb_read(ref.APB_REQUESTS + 8) == (0, 0)
    assert cluster.apb_read(ref.APB_SCRATCH) == (9, 0)


def test_grant_from_before_core_reset_is_stale():
    cluster = ready_cluster()
    sector = line_in_set(0, 0x55)
    out = cluster.request(1, Request.read(sector << 5, 1))
    old_tag = out[0].tag
    cluster.core_reset()
    cluster.grant(Grant(0, ref.LGNT_RESET_ACK))

    out = cluster.request(1, Request.read(sector << 5, 2))
    assert out[0].tag != old_tag
    assert cluster.grant(Grant(1, ref.LGNT_S_DATA, old_tag, (0, 0))) == []
    assert cluster.apb_read(ref.APB_STALE_GRANTS) == (1, 0)
    assert cluster.slices[1].state(sector) == ref.SEC_P

    out = cluster.grant(Grant(1, ref.LGNT_S_DATA, out[0].tag, ref.beats_of(7)))
    assert out[-1] == Response(1, 2, ref.RSP_READ, ref.beats_of(7))


def test_stale_counter_saturates():
    cluster = ready_cluster()
    cluster.stale_grants = ref.MASK32 - 1
    for _ in range(3):
        cluster.grant(Grant(0, ref.LGNT_WB_ACK, (cluster.slices[0].epoch ^ 1) << ref.ENTRY_BITS))
    assert cluster.apb_read(ref.APB_STALE_GRANTS) == (ref.MASK32, 0)


# -----------------------------------------------------------------------------
# Random traffic against a flat memory
# -----------------------------------------------------------------------------
class System:
    def __init__(self, seed, concentrated):
        self.rng = random.Random(seed)
        self.cluster = Cluster()
        self.link = LinkController(pattern)
        self.golden = {}
        self.channels = {name: deque() for name in ("req", "rsp", "prb", "gnt")}
        self.pending = {}
        self.next_id = 0
        self.performed = 0
        self.route(self.cluster.core_reset())
        self.step_link_request()
        self.step_grant()

        # Two sets with more lines than ways. Concentrated, each set has one home
        # slice and ways are replaced often. Spread, every sector has its own home
        # slice and probes meet upgrades more often.
        self.sectors = [line_in_set(3, tag, number) for tag in range(1, 11) for number in (0, 2)]
        self.sectors += [line_in_set(40, tag, number) for tag in range(1, 6) for number in range(4)]
        if concentrated:
            homes = {index: self.rng.randrange(ref.SLICES) for index in (3, 40)}
            self.home = {sector: homes[ref.set_of(sector)] for sector in self.sectors}
        else:
            self.home = {sector: self.rng.randrange(ref.SLICES) for sector in self.sectors}

    def value(self, sector):
        return self.golden.get(sector, pattern(sector))

    def route(self, out):
        for message in out:
            if isinstance(message, Response):
                self.check(message)
            elif isinstance(message, LinkRequest):
                self.channels["req"].append(message)
            else:
                self.channels["rsp"].append(message)

    def check(self, response):
        request, slice_number = self.pending.pop(response.id)
        assert response.slice == slice_number
        sector = request.sector
        if ref.request_error(request.opcode, request.addr):
            assert response == Response(slice_number, request.id, ref.RSP_ERROR, (0,))
            return
        data, expected = ref.perform(request, self.value(sector))
        assert response.opcode == expected.opcode and response.beats == expected.beats, request
        self.golden[sector] = data
        self.performed += 1

    def new_request(self):
        sector = self.rng.choice(self.sectors)
        base = sector << 5
        choice = self.rng.random()
        if choice < 0.35:
            request = Request.read(base | self.rng.randrange(32), self.next_id)
        elif choice < 0.65:
            mask = self.rng.choice([ref.MASK32, self.rng.getrandbits(32), 0xF << 4])
            request = Request.write(base, self.next_id, self.rng.getrandbits(256), mask)
        elif choice < 0.97:
            wide = self.rng.getrandbits(1)
            function = self.rng.randrange(ref.AMO_FADD + (0 if wide else 1))
            opcode = ref.OP_ATOMIC | (ref.OP_WIDE if wide else 0) | function
            offset = self.rng.randrange(0, 32, 8 if wide else 4)
            request = Request.atomic(opcode, base | offset, self.next_id, self.rng.getrandbits(64), self.rng.getrandbits(64))
        else:
            request = Request.atomic(ref.OP_ATOMIC | ref.AMO_ADD, base | 2, self.next_id, 1)
        out = self.cluster.request(self.home[sector], request)
        if out is not None:
            self.pending[self.next_id] = (request, self.home[sector])
            self.next_id += 1
            self.route(out)

    def host_access(self):
        sector = self.rng.choice(self.sectors)
        write = None
        if self.rng.getrandbits(1):
            write = (self.rng.getrandbits(256), self.rng.getrandbits(32))
        probes = self.link.host_access((sector, write), sector, write)
        if probes:
            self.channels["prb"].extend(probes)
        self.collect_host()

    def collect_host(self):
        for (sector, write), before in self.link.done:
            assert before == self.value(sector)
            if write is not None:
                self.golden[sector] = ref.merge_bytes(before, *write)
            self.performed += 1
        self.link.done.clear()

    def step_link_request(self):
        if self.channels["req"]:
            self.channels["gnt"].extend(self.link.receive_request(self.channels["req"].popleft()))

    def step_link_response(self):
        if self.channels["rsp"]:
            self.channels["gnt"].extend(self.link.receive_response(self.channels["rsp"].popleft()))
            self.collect_host()

    def step_probe(self):
        if self.channels["prb"]:
            out = self.cluster.probe(self.channels["prb"].popleft())
            assert out is not None and len(out) == 1
            self.route(out)

    def step_grant(self):
        if self.channels["gnt"]:
            out = self.cluster.grant(self.channels["gnt"].popleft())
            assert out is not None
            self.route(out)

    def run(self, steps):
        actions = [
            (0.34, self.new_request), (0.06, self.host_access), (0.15, self.step_link_request),
            (0.17, self.step_link_response), (0.12, self.step_probe), (0.16, self.step_grant),
        ]
        weights = [weight for weight, _ in actions]
        for _ in range(steps):
            self.rng.choices(actions, weights)[0][1]()
        while any(self.channels.values()):
            for step in (self.step_link_request, self.step_link_response, self.step_probe, self.step_grant):
                step()
        assert not self.pending
        assert not self.link.probing
        for piece in self.cluster.slices:
            assert piece.free_entries() == ref.TRACKER_ENTRIES
        assert self.cluster.unexpected == 0 and self.cluster.stale_grants == 0


@pytest.mark.parametrize("seed", range(8))
def test_random_traffic_matches_flat_memory(seed):
    system = System(seed, concentrated=seed % 2 == 1)
    system.run(6000)
    assert system.performed > 1500
