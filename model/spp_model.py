# Neston-SPP reference model

from collections import deque, namedtuple

POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF
BODY_BITS = 224
BODY_MASK = (1 << BODY_BITS) - 1

VCS = 4
ROUTE_ENTRIES = 64
MAX_FLITS = 8
SKID_DEPTH = 6
LINK_PIPELINE = 4
CONTROL_RESET = 0x400

# sideband
SIDE_VC = 0x3
SIDE_HEAD = 1 << 2
SIDE_TAIL = 1 << 3
SIDE_POISON = 1 << 4

# header and tail fields of the body
DEST_MASK = 0x3F
PATCH_LSB = 8
PATCH_MASK = 0x3F << PATCH_LSB
TAIL_CRC_LSB = 192
TAIL_CRC_MASK = MASK32 << TAIL_CRC_LSB

COUNTERS = (
    "LINK_CRC_ERRORS",
    "PACKET_CRC_ERRORS",
    "FRAMING_ERRORS",
    "ROUTE_DROPS",
    "TIMEOUT_CLOSES",
    "FLITS_IN",
)
WRAPPING_COUNTERS = ("FLITS_IN",)


# CRC-32, bit by bit
def crc_bitwise(state, data, bits=BODY_BITS):
    for index in range(bits - 1, -1, -1):
        feedback = (state >> 31) ^ ((data >> index) & 1)
        state = (state << 1) & MASK32
        if feedback:
            state ^= POLY
    return state


# GF(2) matrices as column lists
def gf2_apply(columns, vector):
    result = 0
    index = 0
    while vector:
        if vector & 1:
            result ^= columns[index]
        vector >>= 1
        index += 1
    return result


def matrix_rows(columns):
    rows = []
    for row in range(32):
        bits = 0
        for index, column in enumerate(columns):
            bits |= ((column >> row) & 1) << index
        rows.append(bits)
    return rows


# Column j of DATA_MATRIX (B) is the zero-start CRC of body bit j alone, and
# column i of STATE_MATRIX (A) is state bit i carried through 224 zero bits.
DATA_MATRIX = tuple(crc_bitwise(0, 1 << index) for index in range(BODY_BITS))
STATE_MATRIX = tuple(crc_bitwise(1 << index, 0) for index in range(32))
PATCH_MATRIX = DATA_MATRIX[PATCH_LSB:PATCH_LSB + 6]


def crc_matrix(state, data):
    return gf2_apply(STATE_MATRIX, state) ^ gf2_apply(DATA_MATRIX, data)


# Flits
def make_flit(body, crc=None):
    body &= BODY_MASK
    if crc is None:
        crc = link_crc(body)
    return (crc << BODY_BITS) | body


def flit_body(flit):
    return flit & BODY_MASK


def flit_crc(flit):
    return (flit >> BODY_BITS) & MASK32


def link_crc(body):
    return crc_bitwise(CRC_INIT, body)


def link_check(flit):
    return link_crc(flit_body(flit)) == flit_crc(flit)


# End-to-end CRC
def e2e_mask(body, head, tail):
    if head:
        body &= ~PATCH_MASK
    if tail:
        body &= ~TAIL_CRC_MASK
    return body


def e2e_crc(bodies):
    state = CRC_INIT
    last = len(bodies) - 1
    for index, body in enumerate(bodies):
        state = crc_bitwise(state, e2e_mask(body, index == 0, index == last))
    return state


def e2e_step(state, body, head, tail):
    if head:
        state = CRC_INIT
    return crc_matrix(state, e2e_mask(body, head, tail))


def tail_crc_field(body):
    return (body >> TAIL_CRC_LSB) & MASK32


def seal_packet(bodies):
    bodies = list(bodies)
    bodies[-1] &= ~TAIL_CRC_MASK
    bodies[-1] |= e2e_crc(bodies) << TAIL_CRC_LSB
    return [make_flit(body) for body in bodies]


def packet_sides(vc, count, extra=0):
    sides = []
    for index in range(count):
        side = vc | extra
        if index == 0:
            side |= SIDE_HEAD
        if index == count - 1:
            side |= SIDE_TAIL
        sides.append(side)
    return sides


# Header fields
def header_fields(body):
    return body & DEST_MASK, (body >> 8) & 0xF, (body >> 12) & 0x3


def set_header(body, dest, hop, next_vc):
    body &= ~(DEST_MASK | PATCH_MASK)
    return body | dest | (hop << 8) | (next_vc << 12)


# Head patch
def patch_delta(body, out_vc):
    old = (body & PATCH_MASK) >> PATCH_LSB
    hop = ((old & 0xF) + 1) & 0xF
    new = (out_vc << 4) | hop
    return old ^ new


def patch_head(flit, out_vc):
    body = flit_body(flit)
    delta = patch_delta(body, out_vc)
    crc = flit_crc(flit) ^ gf2_apply(PATCH_MATRIX, delta)
    return (crc << BODY_BITS) | (body ^ (delta << PATCH_LSB))


# Counter registers
def counter_next(name, value, count=False, written=None):
    """One cycle of a counter: a write wins over a count, and only FLITS_IN wraps."""
    if written is not None:
        return written & MASK32
    if not count:
        return value
    if name in WRAPPING_COUNTERS:
        return (value + 1) & MASK32
    return min(value + 1, MASK32)


# Route table
Route = namedtuple("Route", "valid channel vc")

INVALID_ROUTE = Route(False, 0, 0)


def decode_route(value):
    return Route(bool(value & 1), (value >> 1) & 0x7, (value >> 4) & 0x3)


def encode_route(route):
    return int(route.valid) | (route.channel << 1) | (route.vc << 4)


class OutFlit(namedtuple("OutFlit", "channel flit side source")):
    __slots__ = ()

    @property
    def poison(self):
        return bool(self.side & SIDE_POISON)

    @property
    def vc(self):
        return self.side & SIDE_VC


Drop = namedtuple("Drop", "vc source reason")

IDLE = "idle"
OPEN = "open"
DROP = "drop"


class VcPacket:
    __slots__ = ("mode", "count", "route", "state")

    def __init__(self):
        self.mode = IDLE
        self.count = 0
        self.route = INVALID_ROUTE
        self.state = CRC_INIT


# Tile transactions
class TileModel:
    def __init__(self, routes=None):
        self.routes = [INVALID_ROUTE] * ROUTE_ENTRIES
        if routes:
            items = routes.items() if isinstance(routes, dict) else enumerate(routes)
            for group, value in items:
                self.write_route(group, value)
        self.packets = [VcPacket() for _ in range(VCS)]
        self.outputs = [[] for _ in range(VCS)]
        self.drops = []
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.accepted = 0

    def write_route(self, group, value):
        if isinstance(value, Route):
            value = encode_route(value)
        self.routes[group] = decode_route(value)

    # A packet being dropped counts as open, since it can time out.
    @property
    def status_open(self):
        mask = 0
        for vc, packet in enumerate(self.packets):
            if packet.mode != IDLE:
                mask |= 1 << vc
        return mask

    def _count(self, name):
        self.counters[name] = counter_next(name, self.counters[name], count=True)

    # Put a count of the write's own cycle ahead of the write, since the write wins
    def write_counter(self, name, value):
        self.counters[name] = counter_next(name, self.counters[name], written=value)

    def _send(self, vc, route, flit, side, source):
        side = (side & ~SIDE_VC) | route.vc
        self.outputs[vc].append(OutFlit(route.channel, flit, side, source))

    def _drop(self, vc, source, reason):
        self.drops.append(Drop(vc, source, reason))

    def _close(self, vc):
        packet = self.packets[vc]
        if packet.mode == OPEN:
            side = packet.route.vc | SIDE_TAIL | SIDE_POISON
            self.outputs[vc].append(OutFlit(packet.route.channel, 0, side, None))
            self._count("TIMEOUT_CLOSES")
        packet.mode = IDLE

    def time_out(self, vc):
        self._close(vc)

    def peer_down(self):
        for vc in range(VCS):
            self._close(vc)

    def no_credit(self, side):
        self._count("FRAMING_ERRORS")
        self._drop(side & SIDE_VC, None, "no_credit")

    def accept(self, flit, side):
        source = self.accepted
        self.accepted += 1
        self._count("FLITS_IN")

        vc = side & SIDE_VC
        body = flit_body(flit)
        head = bool(side & SIDE_HEAD)
        tail = bool(side & SIDE_TAIL)
        packet = self.packets[vc]

        # link check
        if not link_check(flit):
            self._count("LINK_CRC_ERRORS")
            side |= SIDE_POISON

        # packet being dropped
        if packet.mode == DROP:
            packet.count += 1
            if head or packet.count > MAX_FLITS:
                self._count("FRAMING_ERRORS")
                self._drop(vc, source, "framing")
                packet.mode = IDLE
            else:
                self._drop(vc, source, "route")
                if tail:
                    packet.mode = IDLE
            return

        # open packet
        if packet.mode == OPEN:
            packet.count += 1
            if head or packet.count > MAX_FLITS:
                self._count("FRAMING_ERRORS")
                side = (side & ~SIDE_HEAD) | SIDE_TAIL | SIDE_POISON
                self._send(vc, packet.route, flit, side, source)
                packet.mode = IDLE
                return
            packet.state = e2e_step(packet.state, body, False, tail)
            if tail:
                if packet.state != tail_crc_field(body):
                    self._count("PACKET_CRC_ERRORS")
                    side |= SIDE_POISON
                packet.mode = IDLE
            self._send(vc, packet.route, flit, side, source)
            return

        # idle VC
        if not head:
            self._count("FRAMING_ERRORS")
            self._drop(vc, source, "framing")
            return

        route = self.routes[body & DEST_MASK]
        if not route.valid:
            self._count("ROUTE_DROPS")
            self._drop(vc, source, "route")
            if not tail:
                packet.mode = DROP
                packet.count = 1
            return

        packet.state = e2e_step(CRC_INIT, body, True, tail)
        if tail:
            if packet.state != tail_crc_field(body):
                self._count("PACKET_CRC_ERRORS")
                side |= SIDE_POISON
        else:
            packet.mode = OPEN
            packet.count = 1
            packet.route = route
        self._send(vc, route, patch_head(flit, route.vc), side, source)


def run_tile(events, routes=None):
    tile = TileModel(routes)
    for event in events:
        kind = event[0]
        if kind == "flit":
            tile.accept(event[1], event[2])
        elif kind == "no_credit":
            tile.no_credit(event[1])
        elif kind == "timeout":
            tile.time_out(event[1])
        elif kind == "peer_down":
            tile.peer_down()
        elif kind == "route":
            tile.write_route(event[1], event[2])
        elif kind == "counter":
            tile.write_counter(event[1], event[2])
        else:
            raise ValueError("unknown event %r" % (kind,))
    return tile


# Credits and time-out of one VC
CreditStep = namedtuple("CreditStep", "pulse accepted error granted closed")


class VcCredits:
    def __init__(self, depth=SKID_DEPTH, timeout=CONTROL_RESET):
        self.depth = depth
        self.timeout = timeout
        self.cycle = 0
        self.held = 0
        self.owed = depth
        self.buffer = deque()
        self.dropping = []
        self.timer = 0
        self.open = False
        self.peer_up = True

    @property
    def occupied(self):
        return len(self.buffer) + len(self.dropping)

    def ready(self):
        return bool(self.buffer) and self.buffer[0] <= self.cycle

    def step(self, present=None, grant=True, peer_up=True):
        """Advance one core cycle.

        present is None or (head, tail, drop) for a flit on the link of this VC.
        grant permits the oldest buffered flit to leave in this cycle.
        """
        cycle = self.cycle
        closed = None

        # apply the peer-down rule
        if self.peer_up and not peer_up:
            self.held = 0
            self.owed = self.depth - self.occupied
            if self.open:
                closed = "peer_down"
            self.open = False
            self.timer = 0
        self.peer_up = peer_up
        held_before = self.held

        # accept a flit
        accepted = False
        error = False
        if peer_up and present is not None:
            if self.held > 0:
                head, tail, drop = present
                self.held -= 1
                accepted = True
                # Free a dropped flit's entry at T3, ahead of older flits.
                # Its cycle is a choice of this model, so compare drop credits by count.
                if drop:
                    self.dropping.append(cycle + LINK_PIPELINE - 1)
                else:
                    self.buffer.append(cycle + LINK_PIPELINE)
                if head:
                    self.open = not tail
                elif tail:
                    self.open = False
            else:
                error = True

        # run the idle timer
        if accepted or held_before == 0 or not self.open:
            self.timer = 0
        else:
            self.timer += 1
            if self.timer == self.timeout:
                closed = "timeout"
                self.open = False
                self.timer = 0

        # send one pulse from the owed count of earlier cycles
        pulse = False
        if peer_up and self.owed > 0:
            pulse = True
            self.owed -= 1
            self.held += 1

        # free dropped and granted entries
        for leave in [leave for leave in self.dropping if leave <= cycle]:
            self.dropping.remove(leave)
            self.owed += 1
        granted = False
        if grant and self.ready():
            self.buffer.popleft()
            self.owed += 1
            granted = True

        self.cycle += 1
        return CreditStep(pulse, accepted, error, granted, closed)
