# Reference model tests

import random
import unittest
from collections import deque

import make_vectors
import spp_model as model
from spp_model import (
    Route,
    SIDE_HEAD,
    SIDE_POISON,
    SIDE_TAIL,
    VcCredits,
    run_tile,
)

ROUTES = {
    5: Route(True, 3, 2),
    9: Route(True, 6, 1),
    17: Route(True, 0, 3),
    40: Route(False, 7, 3),
}


def byte_table():
    table = []
    for byte in range(256):
        state = byte << 24
        for _ in range(8):
            state = ((state << 1) ^ (0x04C11DB7 if state & 0x80000000 else 0)) & 0xFFFFFFFF
        table.append(state)
    return table


BYTE_TABLE = byte_table()


# Table-driven CRC-32/MPEG-2 as a second reference
def crc_bytewise(data):
    state = 0xFFFFFFFF
    for byte in data:
        state = ((state << 8) & 0xFFFFFFFF) ^ BYTE_TABLE[(state >> 24) ^ byte]
    return state


def random_packet(rng, count, dest, hop=None, next_vc=None):
    bodies = [rng.getrandbits(model.BODY_BITS) for _ in range(count)]
    hop = rng.randrange(16) if hop is None else hop
    next_vc = rng.randrange(4) if next_vc is None else next_vc
    bodies[0] = model.set_header(bodies[0], dest, hop, next_vc)
    return model.seal_packet(bodies)


def packet_events(flits, vc, extra=0):
    sides = model.packet_sides(vc, len(flits), extra)
    return [("flit", flit, side) for flit, side in zip(flits, sides)]


def open_events(flits, vc):
    sides = [vc | SIDE_HEAD] + [vc] * (len(flits) - 1)
    return [("flit", flit, side) for flit, side in zip(flits, sides)]


def counts(**values):
    result = dict.fromkeys(model.COUNTERS, 0)
    result.update(values)
    return result


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        # CRC-32/MPEG-2 check value, same parameters
        data = int.from_bytes(b"123456789", "big")
        self.assertEqual(model.crc_bitwise(model.CRC_INIT, data, 72), 0x0376E6E7)

    def test_matrix_form_matches_bitwise(self):
        rng = random.Random(1)
        for _ in range(400):
            state = rng.getrandbits(32)
            data = rng.getrandbits(model.BODY_BITS)
            self.assertEqual(model.crc_matrix(state, data), model.crc_bitwise(state, data))
        rows = model.matrix_rows(model.DATA_MATRIX)
        weights = [bin(row).count("1") for row in rows]
        print("  B rows: %d to %d inputs" % (min(weights), max(weights)), end=" ")

    def test_link_check(self):
        rng = random.Random(2)
        for _ in range(200):
            body = rng.getrandbits(model.BODY_BITS)
            self.assertEqual(model.link_crc(body), crc_bytewise(body.to_bytes(28, "big")))
            flit = model.make_flit(body)
            self.assertTrue(model.link_check(flit))
            broken = flit ^ (1 << rng.randrange(256))
            self.assertFalse(model.link_check(broken))

    def test_e2e_ignores_changed_fields(self):
        rng = random.Random(3)
        for count in (1, 2, 5, 8):
            flits = random_packet(rng, count, dest=5)
            bodies = [model.flit_body(flit) for flit in flits]
            reference = model.e2e_crc(bodies)
            self.assertEqual(reference, model.tail_crc_field(bodies[-1]))

            # change hop and VC of the head and the tail CRC field
            changed = list(bodies)
            changed[0] ^= rng.randrange(1, 64) << model.PATCH_LSB
            changed[-1] ^= rng.getrandbits(32) << model.TAIL_CRC_LSB
            self.assertEqual(model.e2e_crc(changed), reference)

            # change any other bit
            for _ in range(20):
                index = rng.randrange(count)
                bit = rng.randrange(model.BODY_BITS)
                mask = model.PATCH_MASK if index == 0 else 0
                if index == count - 1:
                    mask |= model.TAIL_CRC_MASK
                if (mask >> bit) & 1:
                    continue
                other = list(bodies)
                other[index] ^= 1 << bit
                self.assertNotEqual(model.e2e_crc(other), reference)

    def test_e2e_one_cycle_update(self):
        rng = random.Random(4)
        for _ in range(150):
            count = rng.randint(1, 8)
            bodies = [rng.getrandbits(model.BODY_BITS) for _ in range(count)]
            state = rng.getrandbits(32)
            for index, body in enumerate(bodies):
                state = model.e2e_step(state, body, index == 0, index == count - 1)
            self.assertEqual(state, model.e2e_crc(bodies))

    def test_patch_equals_recompute(self):
        rng = random.Random(5)
        for _ in range(2000):
            body = rng.getrandbits(model.BODY_BITS)
            out_vc = rng.randrange(4)
            good = model.make_flit(body)
            patched = model.patch_head(good, out_vc)
            self.assertTrue(model.link_check(patched))
            self.assertEqual(patched, model.make_flit(model.flit_body(patched)))

            # a bad head keeps its error syndrome
            error = rng.randrange(1, 1 << 32)
            bad = good ^ (error << model.BODY_BITS)
            patched_bad = model.patch_head(bad, out_vc)
            self.assertFalse(model.link_check(patched_bad))
            syndrome = model.flit_crc(patched_bad) ^ model.link_crc(model.flit_body(patched_bad))
            self.assertEqual(syndrome, error)

    def test_patch_fields(self):
        rng = random.Random(6)
        for hop in range(16):
            for out_vc in range(4):
                body = model.set_header(rng.getrandbits(model.BODY_BITS), 33, hop, rng.randrange(4))
                patched = model.flit_body(model.patch_head(model.make_flit(body), out_vc))
                self.assertEqual(model.header_fields(patched), (33, (hop + 1) % 16, out_vc))
                self.assertEqual(patched & ~model.PATCH_MASK, body & ~model.PATCH_MASK)

    def test_route_encoding(self):
        self.assertEqual(model.decode_route(0x3B), Route(True, 5, 3))
        self.assertEqual(model.decode_route(0xFFFFFFC0), Route(False, 0, 0))
        for value in range(64):
            self.assertEqual(model.encode_route(model.decode_route(value)), value)


class TileTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(self.id())

    def assert_patched(self, sent, received, route):
        body = model.flit_body(received)
        dest, hop, _ = model.header_fields(body)
        out_body = model.flit_body(sent.flit)
        self.assertEqual(model.header_fields(out_body), (dest, (hop + 1) % 16, route.vc))
        self.assertEqual(sent.flit, model.patch_head(received, route.vc))

    def test_clean_packet(self):
        flits = random_packet(self.rng, 3, dest=5, hop=7)
        tile = run_tile(packet_events(flits, vc=1), ROUTES)
        out = tile.outputs[1]
        self.assertEqual(len(out), 3)
        self.assert_patched(out[0], flits[0], ROUTES[5])
        self.assertTrue(model.link_check(out[0].flit))
        self.assertEqual([sent.flit for sent in out[1:]], flits[1:])
        self.assertEqual([sent.channel for sent in out], [3, 3, 3])
        self.assertEqual([sent.side for sent in out], model.packet_sides(2, 3))
        self.assertEqual([sent.source for sent in out], [0, 1, 2])
        self.assertEqual(tile.counters, counts(FLITS_IN=3))
        self.assertEqual(tile.drops, [])
        self.assertEqual(tile.status_open, 0)

    def test_single_flit_packet(self):
        flits = random_packet(self.rng, 1, dest=9, hop=15)
        tile = run_tile(packet_events(flits, vc=2), ROUTES)
        (sent,) = tile.outputs[2]
        self.assert_patched(sent, flits[0], ROUTES[9])
        self.assertEqual(sent.side, 1 | SIDE_HEAD | SIDE_TAIL)
        self.assertEqual(sent.channel, 6)
        self.assertEqual(tile.counters, counts(FLITS_IN=1))
        self.assertEqual(tile.status_open, 0)

    def test_link_crc_failure(self):
        flits = random_packet(self.rng, 3, dest=5)
        flits[0] ^= 1 << 230
        flits[1] ^= 1 << 255
        tile = run_tile(packet_events(flits, vc=0), ROUTES)
        out = tile.outputs[0]
        self.assertEqual([sent.poison for sent in out], [True, True, False])
        self.assertFalse(model.link_check(out[0].flit))
        self.assertEqual(out[0].flit, model.patch_head(flits[0], 2))
        self.assertEqual(out[1].flit, flits[1])
        self.assertEqual(tile.counters, counts(FLITS_IN=3, LINK_CRC_ERRORS=2))

    def test_e2e_mismatch(self):
        flits = random_packet(self.rng, 4, dest=17)
        flits[2] = model.make_flit(model.flit_body(flits[2]) ^ (1 << 100))
        single = random_packet(self.rng, 1, dest=17)
        single[0] = model.make_flit(model.flit_body(single[0]) ^ (1 << 200))
        events = packet_events(flits, vc=3) + packet_events(single, vc=3)
        tile = run_tile(events, ROUTES)
        out = tile.outputs[3]
        self.assertEqual([sent.poison for sent in out], [False, False, False, True, True])
        self.assertEqual(out[3].flit, flits[3])
        self.assertEqual(tile.counters, counts(FLITS_IN=5, PACKET_CRC_ERRORS=2))

    def test_poison_and_reserved_bits_carried(self):
        flits = random_packet(self.rng, 3, dest=5)
        events = packet_events(flits, vc=1, extra=0x5A40)
        events[1] = ("flit", flits[1], events[1][2] | SIDE_POISON)
        tile = run_tile(events, ROUTES)
        out = tile.outputs[1]
        self.assertEqual([sent.poison for sent in out], [False, True, False])
        self.assertTrue(all(sent.side & 0xFFE0 == 0x5A40 for sent in out))
        self.assertEqual(tile.counters, counts(FLITS_IN=3))

    def test_invalid_route_drops_packet(self):
        dropped = random_packet(self.rng, 4, dest=40)
        single = random_packet(self.rng, 1, dest=63)
        good = random_packet(self.rng, 2, dest=5)
        events = packet_events(dropped, 0) + packet_events(single, 0) + packet_events(good, 0)
        tile = run_tile(events, ROUTES)
        self.assertEqual([drop.source for drop in tile.drops], [0, 1, 2, 3, 4])
        self.assertTrue(all(drop.reason == "route" for drop in tile.drops))
        self.assertEqual([sent.source for sent in tile.outputs[0]], [5, 6])
        self.assertEqual(tile.counters, counts(FLITS_IN=7, ROUTE_DROPS=2))

    def test_route_write_order(self):
        first = random_packet(self.rng, 3, dest=12)
        second = random_packet(self.rng, 2, dest=12)
        events = [("route", 12, 0x21)] + packet_events(first, 0)
        events.insert(2, ("route", 12, 0x3D))
        events += packet_events(second, 0)
        tile = run_tile(events)
        out = tile.outputs[0]
        self.assertEqual([sent.channel for sent in out], [0, 0, 0, 6, 6])
        self.assertEqual([sent.vc for sent in out], [2, 2, 2, 3, 3])
        self.assertEqual(tile.counters, counts(FLITS_IN=5))

    def test_head_inside_open_packet(self):
        first = random_packet(self.rng, 4, dest=5)
        second = random_packet(self.rng, 3, dest=9)
        events = open_events(first[:2], 2) + packet_events(second, 2)
        tile = run_tile(events, ROUTES)
        out = tile.outputs[2]
        self.assertEqual(len(out), 3)
        closing = out[2]
        self.assertEqual(closing.flit, second[0])
        self.assertEqual(closing.side, 2 | SIDE_TAIL | SIDE_POISON)
        self.assertEqual(closing.channel, 3)
        self.assertEqual([drop.source for drop in tile.drops], [3, 4])
        self.assertEqual(tile.counters, counts(FLITS_IN=5, FRAMING_ERRORS=3))

    def test_ninth_flit(self):
        full = random_packet(self.rng, 8, dest=17)
        long = random_packet(self.rng, 9, dest=17)
        tile = run_tile(packet_events(full, 1) + packet_events(long, 1), ROUTES)
        out = tile.outputs[1]
        self.assertEqual(len(out), 17)
        self.assertFalse(any(sent.poison for sent in out[:16]))
        self.assertEqual(out[16].side, 3 | SIDE_TAIL | SIDE_POISON)
        self.assertEqual(out[16].flit, long[8])
        self.assertEqual(tile.counters, counts(FLITS_IN=17, FRAMING_ERRORS=1))

    def test_body_or_tail_outside_packet(self):
        flits = random_packet(self.rng, 3, dest=5)
        events = [("flit", flits[1], 0), ("flit", flits[2], SIDE_TAIL)]
        tile = run_tile(events, ROUTES)
        self.assertEqual(tile.outputs[0], [])
        self.assertEqual([drop.reason for drop in tile.drops], ["framing", "framing"])
        self.assertEqual(tile.counters, counts(FLITS_IN=2, FRAMING_ERRORS=2))

    def test_packet_being_dropped(self):
        dropped = random_packet(self.rng, 3, dest=40)
        long = random_packet(self.rng, 9, dest=40)
        good = random_packet(self.rng, 1, dest=5)

        # head, then ninth flit, then time-out in a dropped packet
        events = open_events(dropped[:2], 0)
        events += [("flit", good[0], SIDE_HEAD | SIDE_TAIL), ("flit", dropped[2], SIDE_TAIL)]
        events += packet_events(long, 0)
        events += open_events(dropped[:2], 0) + [("timeout", 0), ("flit", dropped[2], SIDE_TAIL)]
        tile = run_tile(events, ROUTES)

        self.assertEqual(tile.outputs[0], [])
        reasons = [drop.reason for drop in tile.drops]
        expected = ["route", "route", "framing", "framing"]
        expected += ["route"] * 8 + ["framing"]
        expected += ["route", "route", "framing"]
        self.assertEqual(reasons, expected)
        self.assertEqual(tile.counters, counts(FLITS_IN=16, ROUTE_DROPS=3, FRAMING_ERRORS=4))

    def test_timeout_close(self):
        flits = random_packet(self.rng, 3, dest=9)
        events = open_events(flits[:2], 3)
        events += [("timeout", 3), ("timeout", 3), ("flit", flits[2], 3 | SIDE_TAIL)]
        tile = run_tile(events, ROUTES)
        out = tile.outputs[3]
        self.assertEqual(len(out), 3)
        self.assertEqual(out[2], model.OutFlit(6, 0, 1 | SIDE_TAIL | SIDE_POISON, None))
        self.assertEqual(tile.drops, [model.Drop(3, 2, "framing")])
        self.assertEqual(tile.counters, counts(FLITS_IN=3, TIMEOUT_CLOSES=1, FRAMING_ERRORS=1))

    def test_peer_down(self):
        events = open_events(random_packet(self.rng, 2, dest=5), 0)
        events += open_events(random_packet(self.rng, 2, dest=40), 1)
        events += open_events(random_packet(self.rng, 3, dest=9), 2)
        events += open_events(random_packet(self.rng, 1, dest=17), 3)
        tile = run_tile(events + [("peer_down",)], ROUTES)
        self.assertEqual(tile.status_open, 0)
        self.assertEqual([len(out) for out in tile.outputs], [3, 0, 4, 2])
        self.assertEqual(tile.outputs[0][-1], model.OutFlit(3, 0, 2 | SIDE_TAIL | SIDE_POISON, None))
        self.assertEqual(tile.outputs[2][-1], model.OutFlit(6, 0, 1 | SIDE_TAIL | SIDE_POISON, None))
        self.assertEqual(tile.outputs[3][-1], model.OutFlit(0, 0, 3 | SIDE_TAIL | SIDE_POISON, None))
        self.assertEqual(tile.counters, counts(FLITS_IN=8, ROUTE_DROPS=1, TIMEOUT_CLOSES=3))

    def test_interleaved_vcs(self):
        pending = []
        expected = [[] for _ in range(model.VCS)]
        for vc in range(model.VCS):
            queue = deque()
            for _ in range(6):
                dest = self.rng.choice([5, 9, 17])
                flits = random_packet(self.rng, self.rng.randint(1, 8), dest)
                for flit, side in zip(flits, model.packet_sides(vc, len(flits))):
                    queue.append((flit, side, ROUTES[dest]))
            pending.append(queue)

        # interleave VCs at random
        events = []
        while any(pending):
            queue = self.rng.choice([queue for queue in pending if queue])
            flit, side, route = queue.popleft()
            events.append(("flit", flit, side))
            vc = side & model.SIDE_VC
            if side & SIDE_HEAD:
                flit = model.patch_head(flit, route.vc)
            expected[vc].append((route.channel, flit, (side & ~3) | route.vc))

        tile = run_tile(events, ROUTES)
        for vc in range(model.VCS):
            sent = [(out.channel, out.flit, out.side) for out in tile.outputs[vc]]
            self.assertEqual(sent, expected[vc])
        self.assertEqual(tile.counters, counts(FLITS_IN=len(events)))

    def test_flit_without_credit(self):
        flits = random_packet(self.rng, 2, dest=5)
        events = packet_events(flits, 1)
        events.insert(1, ("no_credit", 1))
        tile = run_tile(events, ROUTES)
        self.assertEqual(len(tile.outputs[1]), 2)
        self.assertEqual(tile.drops, [model.Drop(1, None, "no_credit")])
        self.assertEqual(tile.counters, counts(FLITS_IN=2, FRAMING_ERRORS=1))


ERROR_COUNTERS = model.COUNTERS[:5]


# Events on VC 1 that count once on an error counter
def error_events(rng, name):
    if name == "TIMEOUT_CLOSES":
        return open_events(random_packet(rng, 2, dest=5)[:1], 1) + [("timeout", 1)]
    flits = random_packet(rng, 1, dest=40 if name == "ROUTE_DROPS" else 5)
    if name == "LINK_CRC_ERRORS":
        flits[0] ^= 1 << 240
    elif name == "PACKET_CRC_ERRORS":
        flits[0] = model.make_flit(model.flit_body(flits[0]) ^ (1 << 200))
    elif name == "FRAMING_ERRORS":
        return [("flit", flits[0], 1 | SIDE_TAIL)]
    return packet_events(flits, 1)


class CounterTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(self.id())

    def errors(self, name, count):
        events = []
        for _ in range(count):
            events += error_events(self.rng, name)
        return events

    def test_error_counters_hold_at_all_ones(self):
        for name in ERROR_COUNTERS:
            with self.subTest(name=name):
                events = [("counter", name, 0xFFFFFFFE)] + self.errors(name, 1)
                self.assertEqual(run_tile(events, ROUTES).counters, counts(FLITS_IN=1, **{name: model.MASK32}))
                events += self.errors(name, 3)
                self.assertEqual(run_tile(events, ROUTES).counters, counts(FLITS_IN=4, **{name: model.MASK32}))

    def test_write_at_all_ones_counts_on(self):
        for name in ERROR_COUNTERS:
            with self.subTest(name=name):
                events = [("counter", name, model.MASK32)] + self.errors(name, 2)
                events += [("counter", name, 17)] + self.errors(name, 2)
                self.assertEqual(run_tile(events, ROUTES).counters, counts(FLITS_IN=4, **{name: 19}))

    def test_write_wins_over_count(self):
        for name in model.COUNTERS:
            with self.subTest(name=name):
                self.assertEqual(model.counter_next(name, model.MASK32, count=True, written=5), 5)
                self.assertEqual(model.counter_next(name, 5, count=True, written=model.MASK32), model.MASK32)
                self.assertEqual(model.counter_next(name, 0xFFFFFFFE, count=True), model.MASK32)
                self.assertEqual(model.counter_next(name, model.MASK32), model.MASK32)
        for name in ERROR_COUNTERS:
            self.assertEqual(model.counter_next(name, model.MASK32, count=True), model.MASK32)

        # the packet CRC count of a tail comes a cycle after its flit, and a write in that cycle wins
        name = "PACKET_CRC_ERRORS"
        events = [("counter", name, model.MASK32)] + self.errors(name, 1) + [("counter", name, 3)]
        self.assertEqual(run_tile(events, ROUTES).counters[name], 3)
        events += self.errors(name, 1)
        self.assertEqual(run_tile(events, ROUTES).counters[name], 4)

    def test_flits_in_wraps(self):
        self.assertEqual(model.counter_next("FLITS_IN", model.MASK32, count=True), 0)
        flits = random_packet(self.rng, 3, dest=5)
        events = [("counter", "FLITS_IN", model.MASK32)] + packet_events(flits, 0)
        self.assertEqual(run_tile(events[:2], ROUTES).counters, counts(FLITS_IN=0))
        self.assertEqual(run_tile(events, ROUTES).counters, counts(FLITS_IN=2))


class Partner:
    """Link partner of one VC that counts its own credits."""

    def __init__(self, delay=1):
        self.delay = delay
        self.usable = 0
        self.arriving = deque()

    @property
    def held(self):
        return self.usable + len(self.arriving)

    def start_cycle(self, cycle):
        while self.arriving and self.arriving[0] <= cycle:
            self.arriving.popleft()
            self.usable += 1

    def spend(self):
        self.usable -= 1

    def end_cycle(self, cycle, pulse):
        if pulse:
            self.arriving.append(cycle + self.delay)

    def drop_credits(self):
        self.usable = 0
        self.arriving.clear()


def stream(depth, cycles, delay=1):
    vc = VcCredits(depth, timeout=0)
    partner = Partner(delay)
    accepted = []
    for cycle in range(cycles):
        partner.start_cycle(cycle)
        present = None
        if partner.usable:
            partner.spend()
            present = (True, True, False)
        step = vc.step(present)
        partner.end_cycle(cycle, step.pulse)
        accepted.append(step.accepted)
    return accepted


class CreditTest(unittest.TestCase):
    def assert_conserved(self, vc):
        self.assertEqual(vc.held + vc.owed + vc.occupied, vc.depth)

    def test_reset_returns_depth(self):
        vc = VcCredits()
        pulses = [vc.step(grant=False).pulse for _ in range(20)]
        self.assertEqual(pulses, [True] * model.SKID_DEPTH + [False] * (20 - model.SKID_DEPTH))
        self.assertEqual(vc.held, model.SKID_DEPTH)

    def test_conservation_random(self):
        rng = random.Random(7)
        for depth in (4, 6, 7):
            vc = VcCredits(depth, timeout=0)
            partner = Partner(rng.choice([1, 2]))
            peer_up = True
            for cycle in range(8000):
                if rng.random() < 0.003:
                    peer_up = not peer_up
                    if not peer_up:
                        partner.drop_credits()
                partner.start_cycle(cycle)
                present = None
                if peer_up and partner.usable and rng.random() < 0.8:
                    partner.spend()
                    present = (rng.random() < 0.3, rng.random() < 0.3, rng.random() < 0.1)
                step = vc.step(present, grant=rng.random() < 0.6, peer_up=peer_up)
                self.assertFalse(step.error)
                partner.end_cycle(cycle, step.pulse)
                self.assert_conserved(vc)
                self.assertEqual(vc.held, partner.held)

            # drain and count every credit home
            for cycle in range(8000, 8040):
                partner.start_cycle(cycle)
                step = vc.step(peer_up=True)
                partner.end_cycle(cycle, step.pulse)
                self.assert_conserved(vc)
            self.assertEqual((vc.held, vc.owed, vc.occupied), (depth, 0, 0))
            self.assertEqual(partner.held, depth)

    def test_owed_credits_not_merged(self):
        vc = VcCredits()
        for _ in range(model.SKID_DEPTH):
            vc.step(grant=False)
        vc.step((True, False, False))
        vc.step((True, True, True))
        pulses = [vc.step().pulse for _ in range(8)]
        self.assertEqual(pulses, [False, False, False, True, True, False, False, False])
        self.assertEqual(vc.held, model.SKID_DEPTH)

    def test_line_rate_depth_6(self):
        accepted = stream(6, 660)
        rate = sum(accepted[60:])
        print("  depth 6: %d flits in 600 cycles" % rate, end=" ")
        self.assertEqual(rate, 600)

    def test_five_sixths_depth_5(self):
        accepted = stream(5, 660)
        rate = sum(accepted[60:])
        print("  depth 5: %d flits in 600 cycles" % rate, end=" ")
        self.assertEqual(rate, 500)

    def test_registered_partner(self):
        accepted = stream(6, 770, delay=2)
        self.assertEqual(sum(accepted[70:]), 600)
        accepted = stream(7, 770, delay=2)
        self.assertEqual(sum(accepted[70:]), 700)

        # two VCs share the link
        vcs = [VcCredits(timeout=0) for _ in range(2)]
        partners = [Partner(2) for _ in range(2)]
        turn = 0
        total = 0
        for cycle in range(770):
            for partner in partners:
                partner.start_cycle(cycle)
            sender = None
            for offset in range(2):
                if partners[(turn + offset) % 2].usable:
                    sender = (turn + offset) % 2
                    break
            if sender is not None:
                partners[sender].spend()
                turn = sender + 1
            ready = [vc.ready() for vc in vcs]
            chosen = ready.index(True) if any(ready) else None
            if all(ready):
                chosen = cycle % 2
            for index, vc in enumerate(vcs):
                present = (True, True, False) if index == sender else None
                step = vc.step(present, grant=index == chosen)
                partners[index].end_cycle(cycle, step.pulse)
                if cycle >= 70:
                    total += step.accepted
        print("  one VC 600/700 at depth 6, two VCs %d/700" % total, end=" ")
        self.assertEqual(total, 700)

    def test_peer_down_rule(self):
        vc = VcCredits(timeout=0)
        for _ in range(model.SKID_DEPTH + 1):
            vc.step(grant=False)
        for _ in range(4):
            vc.step((False, False, False), grant=False)
        self.assertEqual((vc.held, vc.owed, vc.occupied), (2, 0, 4))

        # peer goes down while two flits leave
        for cycle in range(6):
            step = vc.step(grant=cycle in (2, 3), peer_up=False)
            self.assertFalse(step.pulse)
            self.assert_conserved(vc)
        self.assertEqual((vc.held, vc.owed, vc.occupied), (0, 4, 2))
        step = vc.step((True, False, False), grant=False, peer_up=False)
        self.assertFalse(step.accepted)

        # credits come back one a cycle after the peer rises
        pulses = [vc.step(grant=False).pulse for _ in range(6)]
        self.assertEqual(pulses, [True] * 4 + [False] * 2)
        pulses = [vc.step().pulse for _ in range(4)]
        self.assertEqual(pulses, [False, True, True, False])
        self.assertEqual(vc.held, model.SKID_DEPTH)

    def test_flit_without_credit(self):
        vc = VcCredits()
        step = vc.step((True, False, False))
        self.assertTrue(step.error)
        self.assertFalse(step.accepted)
        self.assert_conserved(vc)

    def test_timeout_with_idle_partner(self):
        for timeout in (1, 16, 200):
            vc = VcCredits(timeout=timeout)
            for _ in range(model.SKID_DEPTH):
                vc.step()
            vc.step((True, False, False))
            vc.step((False, False, False))
            last = vc.cycle - 1

            # partner keeps its credits and sends nothing
            closed = []
            for cycle in range(last + 1, 1000):
                if vc.step().closed:
                    closed.append(cycle)
            self.assertEqual(closed, [last + timeout])

    def test_timeout_off(self):
        vc = VcCredits(timeout=0)
        vc.step()
        vc.step((True, False, False))
        steps = [vc.step() for _ in range(70000)]
        self.assertFalse(any(step.closed for step in steps))

    def test_peer_down_closes_packet(self):
        vc = VcCredits(timeout=0)
        vc.step()
        vc.step((True, False, False))
        self.assertEqual(vc.step(peer_up=False).closed, "peer_down")

    def test_column_stall_never_times_out(self):
        for delay in (1, 2):
            vc = VcCredits(6, timeout=3)
            partner = Partner(delay)
            packet = deque([(True, False, False)] + [(False, False, False)] * 6 + [(False, True, False)])
            for cycle in range(20000):
                grant = cycle == 5000 or cycle >= 10000
                partner.start_cycle(cycle)
                present = None
                if partner.usable and packet:
                    partner.spend()
                    present = packet.popleft()
                step = vc.step(present, grant=grant)
                partner.end_cycle(cycle, step.pulse)
                self.assertIsNone(step.closed, "time-out in cycle %d" % cycle)
            self.assertFalse(packet)
            self.assertFalse(vc.open)


class VectorFileTest(unittest.TestCase):
    def test_file_is_current(self):
        lines = make_vectors.vector_lines()
        self.assertTrue(make_vectors.OUTPUT.exists(), "run model/make_vectors.py")
        self.assertEqual(make_vectors.OUTPUT.read_text().splitlines(), lines)

        # check every line against the matrix form
        packet = None
        for line in lines[1:]:
            fields = line.split()
            if fields[0] == "flit":
                body = int(fields[1], 16)
                self.assertEqual(int(fields[2], 16), model.crc_matrix(model.CRC_INIT, body))
                if packet:
                    packet[2].append(body)
            elif fields[0] == "packet":
                packet = (int(fields[1]), int(fields[2], 16), [])
            if packet and len(packet[2]) == packet[0]:
                state = model.CRC_INIT
                for index, body in enumerate(packet[2]):
                    state = model.e2e_step(state, body, index == 0, index == packet[0] - 1)
                self.assertEqual(state, packet[1])
                packet = None
        self.assertGreaterEqual(len(lines), 36)


if __name__ == "__main__":
    unittest.main(verbosity=2)
