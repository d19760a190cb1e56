--- a/model/spp_model.py
+++ b/model/spp_model.py
@@ -36,6 +36,7 @@
     "TIMEOUT_CLOSES",
     "FLITS_IN",
 )
+WRAPPING_COUNTERS = ("FLITS_IN",)
 
 
 # CRC-32, bit by bit
@@ -176,6 +177,18 @@
     return (crc << BODY_BITS) | (body ^ (delta << PATCH_LSB))
 
 
+# Counter registers
+def counter_next(name, value, count=False, written=None):
+    """One cycle of a counter: a write wins over a count, and only FLITS_IN wraps."""
+    if written is not None:
+        return written & MASK32
+    if not count:
+        return value
+    if name in WRAPPING_COUNTERS:
+        return (value + 1) & MASK32
+    return min(value + 1, MASK32)
+
+
 # Route table
 Route = namedtuple("Route", "valid channel vc")
 
@@ -248,7 +261,11 @@
         return mask
 
     def _count(self, name):
-        self.counters[name] += 1
+        self.counters[name] = counter_next(name, self.counters[name], count=True)
+
+    # Put a count of the write's own cycle ahead of the write, since the write wins
+    def write_counter(self, name, value):
+        self.counters[name] = counter_next(name, self.counters[name], written=value)
 
     def _send(self, vc, route, flit, side, source):
         side = (side & ~SIDE_VC) | route.vc
@@ -364,6 +381,8 @@
             tile.peer_down()
         elif kind == "route":
             tile.write_route(event[1], event[2])
+        elif kind == "counter":
+            tile.write_counter(event[1], event[2])
         else:
             raise ValueError("unknown event %r" % (kind,))
     return tile
--- a/model/test_spp_model.py
+++ b/model/test_spp_model.py
@@ -374,6 +374,73 @@
         self.assertEqual(tile.counters, counts(FLITS_IN=2, FRAMING_ERRORS=1))
 
 
+ERROR_COUNTERS = model.COUNTERS[:5]
+
+
+# Events on VC 1 that count once on an error counter
+def error_events(rng, name):
+    if name == "TIMEOUT_CLOSES":
+        return open_events(random_packet(rng, 2, dest=5)[:1], 1) + [("timeout", 1)]
+    flits = random_packet(rng, 1, dest=40 if name == "ROUTE_DROPS" else 5)
+    if name == "LINK_CRC_ERRORS":
+        flits[0] ^= 1 << 240
+    elif name == "PACKET_CRC_ERRORS":
+        flits[0] = model.make_flit(model.flit_body(flits[0]) ^ (1 << 200))
+    elif name == "FRAMING_ERRORS":
+        return [("flit", flits[0], 1 | SIDE_TAIL)]
+    return packet_events(flits, 1)
+
+
+class CounterTest(unittest.TestCase):
+    def setUp(self):
+        self.rng = random.Random(self.id())
+
+    def errors(self, name, count):
+        events = []
+        for _ in range(count):
+            events += error_events(self.rng, name)
+        return events
+
+    def test_error_counters_hold_at_all_ones(self):
+        for name in ERROR_COUNTERS:
+            with self.subTest(name=name):
+                events = [("counter", name, 0xFFFFFFFE)] + self.errors(name, 1)
+                self.assertEqual(run_tile(events, ROUTES).counters, counts(FLITS_IN=1, **{name: model.MASK32}))
+                events += self.errors(name, 3)
+                self.assertEqual(run_tile(events, ROUTES).counters, counts(FLITS_IN=4, **{name: model.MASK32}))
+
+    def test_write_at_all_ones_counts_on(self):
+        for name in ERROR_COUNTERS:
+            with self.subTest(name=name):
+                events = [("counter", name, model.MASK32)] + self.errors(name, 2)
+                events += [("counter", name, 17)] + self.errors(name, 2)
+                self.assertEqual(run_tile(events, ROUTES).counters, counts(FLITS_IN=4, **{name: 19}))
+
+    def test_write_wins_over_count(self):
+        for name in model.COUNTERS:
+            with self.subTest(name=name):
+                self.assertEqual(model.counter_next(name, model.MASK32, count=True, written=5), 5)
+                self.assertEqual(model.counter_next(name, 5, count=True, written=model.MASK32), model.MASK32)
+                self.assertEqual(model.counter_next(name, 0xFFFFFFFE, count=True), model.MASK32)
+                self.assertEqual(model.counter_next(name, model.MASK32), model.MASK32)
+        for name in ERROR_COUNTERS:
+            self.assertEqual(model.counter_next(name, model.MASK32, count=True), model.MASK32)
+
+        # the packet CRC count of a tail comes a cycle after its flit, and a write in that cycle wins
+        name = "PACKET_CRC_ERRORS"
+        events = [("counter", name, model.MASK32)] + self.errors(name, 1) + [("counter", name, 3)]
+        self.assertEqual(run_tile(events, ROUTES).counters[name], 3)
+        events += self.errors(name, 1)
+        self.assertEqual(run_tile(events, ROUTES).counters[name], 4)
+
+    def test_flits_in_wraps(self):
+        self.assertEqual(model.counter_next("FLITS_IN", model.MASK32, count=True), 0)
+        flits = random_packet(self.rng, 3, dest=5)
+        events = [("counter", "FLITS_IN", model.MASK32)] + packet_events(flits, 0)
+        self.assertEqual(run_tile(events[:2], ROUTES).counters, counts(FLITS_IN=0))
+        self.assertEqual(run_tile(events, ROUTES).counters, counts(FLITS_IN=2))
+
+
 class Partner:
     """Link partner of one VC that counts its own credits."""
 
