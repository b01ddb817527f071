# =============================================================================
# nettle_ref.py : reference model of the cluster at its ports
# =============================================================================
from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
SLICES          = 8
TRACKER_ENTRIES = 32
ENTRY_BITS      = 5
SECTOR_BITS     = 35
SETS            = 64
WAYS            = 4
SECTOR_BYTES    = 32

MASK32          = (1 << 32) - 1
MASK64          = (1 << 64) - 1
MASK128         = (1 << 128) - 1
MASK256         = (1 << 256) - 1
SECTOR_MASK     = (1 << SECTOR_BITS) - 1

# -----------------------------------------------------------------------------
# Request and response opcodes
# -----------------------------------------------------------------------------
OP_READ         = 0x00
OP_WRITE        = 0x01
OP_ATOMIC       = 0x20
OP_WIDE         = 0x10

AMO_ADD         = 0x0
AMO_SMIN        = 0x1
AMO_SMAX        = 0x2
AMO_UMIN        = 0x3
AMO_UMAX        = 0x4
AMO_AND         = 0x5
AMO_OR          = 0x6
AMO_XOR         = 0x7
AMO_EXCH        = 0x8
AMO_CAS         = 0x9
AMO_FADD        = 0xA

RSP_READ        = 0
RSP_WRITE       = 1
RSP_ATOMIC      = 2
RSP_ERROR       = 3

# -----------------------------------------------------------------------------
# Link message kinds
# -----------------------------------------------------------------------------
LREQ_UPGRADE_S  = 0
LREQ_UPGRADE_O  = 1
LREQ_RESET      = 2

LRSP_PROBE_ACK  = 0
LRSP_PROBE_DATA = 1
LRSP_WRITEBACK  = 2
LRSP_GRANT_ACK  = 3

LPRB_TO_S       = 0
LPRB_TO_I       = 1

LGNT_S_DATA     = 0
LGNT_O_DATA     = 1
LGNT_O_NODATA   = 2
LGNT_WB_ACK     = 3
LGNT_RESET_ACK  = 4

# -----------------------------------------------------------------------------
# Sector states
# -----------------------------------------------------------------------------
SEC_I           = 0
SEC_S           = 1
SEC_O           = 2
SEC_P           = 3

# -----------------------------------------------------------------------------
# APB register map
# -----------------------------------------------------------------------------
APB_ID           = 0x000
APB_SCRATCH      = 0x004
APB_CTRL         = 0x008
APB_STATUS       = 0x00C
APB_STALE_GRANTS = 0x010
APB_UNEXPECTED   = 0x014
APB_REQUESTS     = 0x040

ID_VALUE         = 0x4E544C32


# -----------------------------------------------------------------------------
# FP32 add
# -----------------------------------------------------------------------------
FP32_QNAN       = 0x7FC00000
FP32_INF        = 0x7F800000


def fp32_add(a: int, b: int) -> int:
    a &= MASK32
    b &= MASK32
    sign_a, exp_a, frac_a = a >> 31, (a >> 23) & 0xFF, a & 0x7FFFFF
    sign_b, exp_b, frac_b = b >> 31, (b >> 23) & 0xFF, b & 0x7FFFFF

    # NaN and infinity
    if (exp_a == 0xFF and frac_a) or (exp_b == 0xFF and frac_b):
        return FP32_QNAN
    if exp_a == 0xFF and exp_b == 0xFF:
        return a if sign_a == sign_b else FP32_QNAN
    if exp_a == 0xFF:
        return a
    if exp_b == 0xFF:
        return b

    # Denormal inputs become zeros of their own sign before anything else,
    # so -denormal + +denormal is +0 and -denormal + -denormal is -0.
    if exp_a == 0 and exp_b == 0:
        return (sign_a & sign_b) << 31
    if exp_a == 0:
        return b
    if exp_b == 0:
        return a

    # exact sum in units of 2^(low exponent - 150)
    low = min(exp_a, exp_b)
    value_a = ((1 << 23) | frac_a) << (exp_a - low)
    value_b = ((1 << 23) | frac_b) << (exp_b - low)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    # round to 24 bits, nearest even
    width = magnitude.bit_length()
    exponent = low + width - 24
    if width > 24:
        drop = width - 24
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                exponent += 1
    else:
        kept = magnitude << (24 - width)

    # Two normal inputs are multiples of 2^-149, so a result below the
    # smallest normal is exact and the flush needs no rounding decision.
    if exponent >= 0xFF:
        return (sign << 31) | FP32_INF
    if exponent <= 0:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


# -----------------------------------------------------------------------------
# Atomic functions
# -----------------------------------------------------------------------------
def is_atomic(opcode: int) -> bool:
    return bool(opcode & OP_ATOMIC)


def atomic_bytes(opcode: int) -> int:
    return 8 if opcode & OP_WIDE else 4


def atomic_legal(opcode: int) -> bool:
    function = opcode & 0xF
    if opcode & ~0x3F or not opcode & OP_ATOMIC:
        return False
    if function > AMO_FADD:
        return False
    return not (function == AMO_FADD and opcode & OP_WIDE)


def request_error(opcode: int, addr: int) -> bool:
    if opcode in (OP_READ, OP_WRITE):
        return False
    if not atomic_legal(opcode):
        return True
    return addr % atomic_bytes(opcode) != 0


def _signed(value: int, bits: int) -> int:
    return value - (1 << bits) if value >> (bits - 1) else value


def atomic_new(opcode: int, old: int, operand: int, compare: int = 0) -> int:
    if not atomic_legal(opcode):
        raise ValueError(f"not an atomic opcode: {opcode:#04x}")
    bits = 8 * atomic_bytes(opcode)
    mask = (1 << bits) - 1
    old &= mask
    operand &= mask
    compare &= mask
    function = opcode & 0xF

    if function == AMO_ADD:
        return (old + operand) & mask
    if function == AMO_SMIN:
        return old if _signed(old, bits) <= _signed(operand, bits) else operand
    if function == AMO_SMAX:
        return old if _signed(old, bits) >= _signed(operand, bits) else operand
    if function == AMO_UMIN:
        return min(old, operand)
    if function == AMO_UMAX:
        return max(old, operand)
    if function == AMO_AND:
        return old & operand
    if function == AMO_OR:
        return old | operand
    if function == AMO_XOR:
        return old ^ operand
    if function == AMO_EXCH:
        return operand
    if function == AMO_CAS:
        return operand if old == compare else old
    return fp32_add(old, operand)


# -----------------------------------------------------------------------------
# Addresses and sector data
# -----------------------------------------------------------------------------
def sector_of(addr: int) -> int:
    return (addr >> 5) & SECTOR_MASK


def set_of(sector: int) -> int:
    line = sector >> 2
    return (line & 0x3F) ^ ((line >> 6) & 0x3F)


def tag_of(sector: int) -> int:
    return sector >> 8


def beats_of(data: int) -> tuple[int, int]:
    return data & MASK128, (data >> 128) & MASK128


def sector_from_beats(beats) -> int:
    return (beats[0] & MASK128) | ((beats[1] & MASK128) << 128)


def merge_bytes(base: int, data: int, mask: int) -> int:
    for byte in range(SECTOR_BYTES):
        if mask >> byte & 1:
            lane = 0xFF << (8 * byte)
            base = (base & ~lane) | (data & lane)
    return base & MASK256


def read_word(data: int, offset: int, size: int) -> int:
    return (data >> (8 * offset)) & ((1 << (8 * size)) - 1)


def write_word(data: int, offset: int, size: int, word: int) -> int:
    lane = ((1 << (8 * size)) - 1) << (8 * offset)
    return (data & ~lane) | ((word << (8 * offset)) & lane)


# -----------------------------------------------------------------------------
# Port transfers
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Request:
    opcode: int
    addr: int
    id: int
    data: int = 0       # WRITE: beat 1 in [255:128]; atomic: one beat
    mask: int = 0       # WRITE: beat 1 mask in [31:16]

    @classmethod
    def read(cls, addr, id):
        return cls(OP_READ, addr, id)

    @classmethod
    def write(cls, addr, id, data, mask=MASK32):
        return cls(OP_WRITE, addr, id, data & MASK256, mask & MASK32)

    @classmethod
    def atomic(cls, opcode, addr, id, operand, compare=0):
        return cls(opcode, addr, id, (operand & MASK64) | ((compare & MASK64) << 64))

    @property
    def sector(self) -> int:
        return sector_of(self.addr)

    @property
    def operand(self) -> int:
        return self.data & MASK64

    @property
    def compare(self) -> int:
        return (self.data >> 64) & MASK64


@dataclass(frozen=True)
class Response:
    slice: int
    id: int
    opcode: int
    beats: tuple


@dataclass(frozen=True)
class LinkRequest:
    slice: int
    kind: int
    tag: int = 0
    addr: int = 0
    copy: int = 0


@dataclass(frozen=True)
class LinkResponse:
    slice: int
    kind: int
    tag: int = 0
    addr: int = 0
    beats: tuple = ()


@dataclass(frozen=True)
class Probe:
    slice: int
    kind: int
    addr: int


@dataclass(frozen=True)
class Grant:
    slice: int
    kind: int
    tag: int = 0
    beats: tuple = ()


def perform(request: Request, data: int) -> tuple[int, Response]:
    """Applies a legal request to sector data: (new data, response without slice)."""
    if request.opcode == OP_READ:
        return data, Response(0, request.id, RSP_READ, beats_of(data))
    if request.opcode == OP_WRITE:
        return merge_bytes(data, request.data, request.mask), Response(0, request.id, RSP_WRITE, (0,))
    size = atomic_bytes(request.opcode)
    offset = request.addr & 0x1F
    old = read_word(data, offset, size)
    new = atomic_new(request.opcode, old, request.operand, request.compare)
    return write_word(data, offset, size, new), Response(0, request.id, RSP_ATOMIC, (old,))


# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
@dataclass
class _Way:
    tag: int | None = None
    states: list = field(default_factory=lambda: [SEC_I] * 4)


@dataclass
class _Entry:
    index: int
    sector: int
    age: int
    request: Request | None          # None for a write-back entry
    wait: str | None = None          # order, victim, link, wb_ack
    upgrade: int | None = None
    copy: bool = False

    def expects(self) -> set:
        if self.request is None:
            return {LGNT_WB_ACK}
        if self.upgrade == LREQ_UPGRADE_S:
            return {LGNT_S_DATA}
        if self.copy:
            return {LGNT_O_DATA, LGNT_O_NODATA}
        return {LGNT_O_DATA}


class Slice:
    def __init__(self, number: int = 0, epoch: int = 0, on_event=None):
        self.number = number
        self.epoch = epoch & 1
        self.on_event = on_event or (lambda slice_number, event: None)
        self._clear()
        self.enabled = True

    def _clear(self):
        self.ways = [[_Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [[0, 0, 0] for _ in range(SETS)]
        self.cache = {}
        self.entries = [None] * TRACKER_ENTRIES
        self.queues = {}
        self.age = 0

    # -------------------------------------------------------------------------
    # Core reset
    # -------------------------------------------------------------------------
    def reset(self):
        self._clear()
        self.epoch ^= 1
        self.enabled = False

    # -------------------------------------------------------------------------
    # Observation
    # -------------------------------------------------------------------------
    def state(self, sector: int) -> int:
        way = self._lookup(sector)
        if way is None:
            return SEC_I
        return self.ways[set_of(sector)][way].states[sector & 3]

    def data(self, sector: int):
        return self.cache.get(sector)

    def free_entries(self) -> int:
        return self.entries.count(None)

    def waiting(self, sector: int) -> list:
        return [(entry.index, entry.wait) for entry in self.queues.get(sector, ())]

    def tag(self, entry: _Entry) -> int:
        return (self.epoch << ENTRY_BITS) | entry.index

    # -------------------------------------------------------------------------
    # Crossbar request
    # -------------------------------------------------------------------------
    def accept(self, request: Request):
        """Returns the outputs, or None while req_ready is low."""
        if not self.enabled:
            return None
        entry = self._allocate_entry(request.sector, request)
        if entry is None:
            return None
        self.on_event(self.number, "request")

        out = []
        queue = self.queues.setdefault(entry.sector, deque())
        queue.append(entry)
        if len(queue) == 1:
            self._advance(entry.sector, out)
        else:
            entry.wait = "order"
        self._settle(out)
        return out

    # -------------------------------------------------------------------------
    # Probe from the link
    # -------------------------------------------------------------------------
    def probe(self, kind: int, sector: int):
        """Returns the probe answer, or None while lnk_prb_ready is low."""
        if not self.enabled:
            return None
        queue = self.queues.get(sector, ())

        # A sector with a write-back in flight reads I here, because its line was
        # replaced, so the probe gets PROBE_ACK and the write-back carries the data.
        state = self.state(sector)
        if state == SEC_O:
            answer = LinkResponse(self.number, LRSP_PROBE_DATA, 0, sector, beats_of(self.cache[sector]))
            self._set_state(sector, SEC_S if kind == LPRB_TO_S else SEC_I)
            return [answer]

        if kind == LPRB_TO_I:
            if state == SEC_S:
                self._set_state(sector, SEC_I)
            if state in (SEC_S, SEC_P):
                self.cache.pop(sector, None)
            if state == SEC_P:
                # The upgrade from S loses its copy and now completes only on O_DATA.
                for entry in queue:
                    if entry.wait == "link":
                        entry.copy = False
        return [LinkResponse(self.number, LRSP_PROBE_ACK, 0, sector)]

    # -------------------------------------------------------------------------
    # Grant from the link
    # -------------------------------------------------------------------------
    def grant(self, kind: int, tag: int, beats=()):
        if not self.enabled:
            return None
        out = []
        entry = self.entries[tag & (TRACKER_ENTRIES - 1)]
        if tag >> ENTRY_BITS != self.epoch:
            self.on_event(self.number, "stale_grant")
            return out
        if entry is None or entry.wait not in ("link", "wb_ack") or kind not in entry.expects():
            self.on_event(self.number, "unexpected")
            return out

        sector = entry.sector
        if kind != LGNT_WB_ACK:
            if kind == LGNT_O_NODATA:
                data = self.cache[sector]
            else:
                data = sector_from_beats(beats)
            out.append(LinkResponse(self.number, LRSP_GRANT_ACK, tag, sector))
            data, response = perform(entry.request, data)
            self.cache[sector] = data
            self._set_state(sector, SEC_S if kind == LGNT_S_DATA else SEC_O)
            self._touch(sector)
            out.append(self._from_slice(response))

        self._retire(entry)
        self._advance(sector, out)
        self._settle(out)
        return out

    # -------------------------------------------------------------------------
    # Operation at the head of its sector's order
    # -------------------------------------------------------------------------
    def _execute(self, entry: _Entry, out: list) -> bool:
        request = entry.request
        if request_error(request.opcode, request.addr):
            out.append(Response(self.number, request.id, RSP_ERROR, (0,)))
            return True

        sector = entry.sector
        state = self.state(sector)
        if state == SEC_P:
            raise AssertionError("operation reached a pending sector")

        # hit
        if state == SEC_O or (state == SEC_S and request.opcode == OP_READ):
            data, response = perform(request, self.cache[sector])
            self.cache[sector] = data
            self._touch(sector)
            out.append(self._from_slice(response))
            return True

        # miss: allocate the line if absent, then upgrade
        if self._lookup(sector) is None and not self._replace(sector, out):
            entry.wait = "victim"
            return False
        entry.upgrade = LREQ_UPGRADE_S if request.opcode == OP_READ else LREQ_UPGRADE_O
        entry.copy = state == SEC_S
        entry.wait = "link"
        self._set_state(sector, SEC_P)
        out.append(LinkRequest(self.number, entry.upgrade, self.tag(entry), sector, int(entry.copy)))
        return False

    def _advance(self, sector: int, out: list):
        queue = self.queues.get(sector)
        while queue:
            head = queue[0]
            if head.wait in ("link", "wb_ack"):
                return
            head.wait = None
            if not self._execute(head, out):
                return
            queue.popleft()
            self.entries[head.index] = None
        self.queues.pop(sector, None)

    def _settle(self, out: list):
        # Misses waiting for a victim or for write-back entries retry on any retire.
        while True:
            blocked = sorted(
                (queue[0].age, sector)
                for sector, queue in self.queues.items()
                if queue and queue[0].wait == "victim"
            )
            progress = False
            for _, sector in blocked:
                before = self.free_entries()
                self._advance(sector, out)
                head = self.queues.get(sector)
                if not head or head[0].wait != "victim" or self.free_entries() != before:
                    progress = True
            if not progress:
                return

    def _retire(self, entry: _Entry):
        queue = self.queues[entry.sector]
        if queue[0] is not entry:
            raise AssertionError("retire out of order")
        queue.popleft()
        self.entries[entry.index] = None
        entry.wait = None

    def _allocate_entry(self, sector: int, request):
        for index, slot in enumerate(self.entries):
            if slot is None:
                self.age += 1
                entry = _Entry(index, sector, self.age, request)
                self.entries[index] = entry
                return entry
        return None

    def _from_slice(self, response: Response) -> Response:
        return Response(self.number, response.id, response.opcode, response.beats)

    # -------------------------------------------------------------------------
    # Tags, victims and write-backs
    # -------------------------------------------------------------------------
    def _lookup(self, sector: int):
        for number, way in enumerate(self.ways[set_of(sector)]):
            if way.tag == tag_of(sector):
                return number
        return None

    def _set_state(self, sector: int, state: int):
        way = self._lookup(sector)
        self.ways[set_of(sector)][way].states[sector & 3] = state
        if state == SEC_I:
            self.cache.pop(sector, None)

    def _touch(self, sector: int):
        way = self._lookup(sector)
        bits = self.plru[set_of(sector)]
        bits[0] = 1 if way < 2 else 0
        if way < 2:
            bits[1] = 1 - way
        else:
            bits[2] = 3 - way

    def _victim_order(self, index: int) -> list:
        root, left, right = self.plru[index]
        pairs = [[left, 1 - left], [2 + right, 3 - right]]
        return pairs[root] + pairs[1 - root]

    def _replace(self, sector: int, out: list) -> bool:
        index = set_of(sector)
        ways = self.ways[index]

        # An empty way goes first. A way with a pending sector is never taken, nor
        # one with more owned sectors than there are free entries for write-backs.
        empty = [number for number, way in enumerate(ways) if all(s == SEC_I for s in way.states)]
        usable = [
            number for number in self._victim_order(index)
            if SEC_P not in ways[number].states and ways[number].states.count(SEC_O) <= self.free_entries()
        ]
        if empty:
            victim = empty[0]
        elif usable:
            victim = usable[0]
        else:
            return False
        owned = [number for number, s in enumerate(ways[victim].states) if s == SEC_O]

        old_tag = ways[victim].tag
        if old_tag is not None:
            # addr[12:7] of the old line is the set index with the hash undone
            old_line = index ^ (old_tag & 0x3F)
            for number in range(4):
                old_sector = (old_tag << 8) | (old_line << 2) | number
                if number in owned:
                    entry = self._allocate_entry(old_sector, None)
                    entry.wait = "wb_ack"
                    self.queues.setdefault(old_sector, deque()).append(entry)
                    beats = beats_of(self.cache[old_sector])
                    out.append(LinkResponse(self.number, LRSP_WRITEBACK, self.tag(entry), old_sector, beats))
                self.cache.pop(old_sector, None)

        ways[victim] = _Way(tag_of(sector))
        self._touch(sector)
        return True


# -----------------------------------------------------------------------------
# Cluster: eight slices, reset handshake and APB registers
# -----------------------------------------------------------------------------
class Cluster:
    def __init__(self, epoch: int = 0):
        self.slices = [Slice(number, epoch, self._count) for number in range(SLICES)]
        for piece in self.slices:
            piece.enabled = False
        self.scratch = 0
        self.count_en = 1
        self._clear_counters()
        self.core_ready = False
        self.handshake = False

    def _clear_counters(self):
        self.stale_grants = 0
        self.unexpected = 0
        self.requests = [0] * SLICES

    def _count(self, slice_number: int, event: str):
        if not self.count_en:
            return
        if event == "request":
            self.requests[slice_number] = (self.requests[slice_number] + 1) & MASK32
        elif event == "stale_grant":
            self.stale_grants = min(self.stale_grants + 1, MASK32)
        else:
            self.unexpected = min(self.unexpected + 1, MASK32)

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------
    def core_reset(self) -> list:
        """rst_n asserted and released: returns the RESET message that follows the sweep."""
        for piece in self.slices:
            piece.reset()
        self._clear_counters()
        self.core_ready = False
        self.handshake = True
        return [LinkRequest(0, LREQ_RESET, 0, 0, 0)]

    def apb_reset(self):
        self.scratch = 0
        self.count_en = 1

    # -------------------------------------------------------------------------
    # Crossbar and link ports
    # -------------------------------------------------------------------------
    def request(self, slice_number: int, request: Request):
        if not self.core_ready:
            return None
        return self.slices[slice_number].accept(request)

    def probe(self, probe: Probe):
        if not self.core_ready:
            return None
        return self.slices[probe.slice].probe(probe.kind, probe.addr)

    def grant(self, grant: Grant):
        if grant.kind == LGNT_RESET_ACK:
            if self.handshake:
                self.handshake = False
                self.core_ready = True
                for piece in self.slices:
                    piece.enabled = True
            else:
                self._count(grant.slice, "unexpected")
            return []
        if self.handshake:
            self._count(grant.slice, "stale_grant")
            return []
        if not self.core_ready:
            return None
        if grant.kind > LGNT_RESET_ACK:
            self._count(grant.slice, "unexpected")
            return []
        return self.slices[grant.slice].grant(grant.kind, grant.tag, grant.beats)

    # -------------------------------------------------------------------------
    # APB registers
    # -------------------------------------------------------------------------
    def _core_register(self, paddr: int) -> bool:
        offset = paddr & 0xFFC
        return offset in (APB_STALE_GRANTS, APB_UNEXPECTED) or APB_REQUESTS <= offset < APB_REQUESTS + 4 * SLICES

    def _mapped(self, paddr: int) -> bool:
        return (paddr & 0xFFC) in (APB_ID, APB_SCRATCH, APB_CTRL, APB_STATUS) or self._core_register(paddr)

    def apb_read(self, paddr: int) -> tuple[int, int]:
        """Returns (prdata, pslverr)."""
        offset = paddr & 0xFFC
        if not self._mapped(offset) or (self._core_register(offset) and not self.core_ready):
            return 0, 1
        if offset == APB_ID:
            return ID_VALUE, 0
        if offset == APB_SCRATCH:
            return self.scratch, 0
        if offset == APB_CTRL:
            return self.count_en, 0
        if offset == APB_STATUS:
            return int(self.core_ready), 0
        if offset == APB_STALE_GRANTS:
            return self.stale_grants, 0
        if offset == APB_UNEXPECTED:
            return self.unexpected, 0
        return self.requests[(offset - APB_REQUESTS) >> 2], 0

    def apb_write(self, paddr: int, pwdata: int) -> int:
        """Returns pslverr."""
        offset = paddr & 0xFFC
        if not self._mapped(offset) or (self._core_register(offset) and not self.core_ready):
            return 1
        if offset == APB_SCRATCH:
            self.scratch = pwdata & MASK32
        elif offset == APB_CTRL:
            self.count_en = pwdata & 1
        return 0


# -----------------------------------------------------------------------------
# Link controller: host directory and memory
# -----------------------------------------------------------------------------
class ProtocolError(Exception):
    pass


class LinkController:
    """The far side of the link, keeping the controller's obligations."""

    def __init__(self, initial=lambda sector: 0):
        self.initial = initial
        self.memory = {}
        self.directory = {}          # sector -> (slice, SEC_S or SEC_O)
        self.unacked = {}            # (slice, tag) -> sectors granted, oldest first
        self.probing = {}            # sector -> host access waiting for a probe answer
        self.held = {}               # sector -> upgrades held behind that probe
        self.done = []               # finished host accesses: (handle, data before the access)

    def data(self, sector: int) -> int:
        return self.memory.get(sector, self.initial(sector))

    # -------------------------------------------------------------------------
    # Messages from the cluster
    # -------------------------------------------------------------------------
    def receive_request(self, message: LinkRequest) -> list:
        if message.kind == LREQ_RESET:
            self.directory.clear()
            self.unacked.clear()
            self.probing.clear()
            self.held.clear()
            return [Grant(0, LGNT_RESET_ACK)]
        if message.addr in self.probing:
            self.held.setdefault(message.addr, []).append(message)
            return []
        return [self._grant(message)]

    def _grant(self, message: LinkRequest) -> Grant:
        sector = message.addr
        holder = self.directory.get(sector)
        if holder is not None and holder[1] == SEC_O:
            raise ProtocolError(f"upgrade for sector {sector:#x} that the slice owns")
        self.unacked.setdefault((message.slice, message.tag), deque()).append(sector)
        if message.kind == LREQ_UPGRADE_S:
            self.directory[sector] = (message.slice, SEC_S)
            return Grant(message.slice, LGNT_S_DATA, message.tag, beats_of(self.data(sector)))
        sharer = holder == (message.slice, SEC_S)
        self.directory[sector] = (message.slice, SEC_O)
        if message.copy and sharer:
            return Grant(message.slice, LGNT_O_NODATA, message.tag)
        return Grant(message.slice, LGNT_O_DATA, message.tag, beats_of(self.data(sector)))

    def receive_response(self, message: LinkResponse) -> list:
        sector = message.addr
        if message.kind == LRSP_GRANT_ACK:
            # A tag can be granted again before its previous acknowledge arrives.
            granted = self.unacked.get((message.slice, message.tag))
            if not granted or granted.popleft() != sector:
                raise ProtocolError(f"acknowledge of no grant: {message}")
            if not granted:
                del self.unacked[(message.slice, message.tag)]
            return []
        if message.kind == LRSP_WRITEBACK:
            if self.directory.get(sector) != (message.slice, SEC_O):
                raise ProtocolError(f"write-back of a sector the slice does not own: {message}")
            self.memory[sector] = sector_from_beats(message.beats)
            del self.directory[sector]
            return [Grant(message.slice, LGNT_WB_ACK, message.tag)]

        # probe answer
        if sector not in self.probing:
            raise ProtocolError(f"probe answer without a probe: {message}")
        if message.kind == LRSP_PROBE_DATA:
            if self.directory.get(sector, (None, None))[1] != SEC_O:
                raise ProtocolError(f"probe data from a sector the slice does not own: {message}")
            self.memory[sector] = sector_from_beats(message.beats)
        handle, kind, write = self.probing.pop(sector)
        if kind == LPRB_TO_I:
            self.directory.pop(sector, None)
        elif sector in self.directory:
            self.directory[sector] = (self.directory[sector][0], SEC_S)
        self._finish(handle, sector, write)
        return [self._grant(held) for held in self.held.pop(sector, [])]

    # -------------------------------------------------------------------------
    # Host accesses
    # -------------------------------------------------------------------------
    def host_access(self, handle, sector: int, write=None):
        """Starts a host read (write None) or a (data, mask) write.

        Returns None when the sector cannot be probed yet, else the probes to send.
        """
        if sector in self.probing or any(sector in granted for granted in self.unacked.values()):
            return None
        holder = self.directory.get(sector)
        kind = None
        if holder is not None and (write is not None or holder[1] == SEC_O):
            kind = LPRB_TO_I if write is not None else LPRB_TO_S
        if kind is None:
            self._finish(handle, sector, write)
            return []
        self.probing[sector] = (handle, kind, write)
        return [Probe(holder[0], kind, sector)]

    def _finish(self, handle, sector: int, write):
        before = self.data(sector)
        if write is not None:
            self.memory[sector] = merge_bytes(before, write[0], write[1])
        self.done.append((handle, before))
