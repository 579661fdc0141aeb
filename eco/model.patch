diff --git a/model/micromesh_model.py b/model/micromesh_model.py
index 962d22e..73707e0 100644
--- a/model/micromesh_model.py
+++ b/model/micromesh_model.py
@@ -556,7 +556,7 @@ def _depth_mode(depth_modes, number):
     return depth_modes[number] if number < len(depth_modes) else 3
 
 
-def process_stream(beats, depth_modes=None, hold=None):
+def process_stream(beats, depth_modes=None, hold=None, clears=None):
     """Output beats and counters for input beats in the order they are accepted.
 
     beats is a list of (data, kind, last). depth_modes gives MODE.DEPTH per
@@ -566,21 +566,28 @@ def process_stream(beats, depth_modes=None, hold=None):
     of (data, last) and counters a dict with malformed, dropped and triangles
     (ERRORS and TRIANGLES as the registers read them).
 
+    clears lists ERRORS writes as (position, data): the core takes the write
+    after the first position beats, so bit 0 and bit 16 of data clear the
+    counts of those beats, and the counts of later beats remain. A clear never
+    changes what is sent.
+
     Only triangles that have ended are sent. A triangle still open at the end
     of the list produces no group, though a fault already seen in it is counted.
     """
     output = []
-    malformed = 0
-    dropped = 0
+    counts = ErrorCounts()
     sent = 0
     records = 0
     current = None
+    pending = {}
+    for position, data in clears or ():
+        position = min(position, len(beats))
+        pending[position] = pending.get(position, 0) | data
 
     def fault(triangle):
-        nonlocal malformed
         if not triangle.faulty:
             triangle.faulty = True
-            malformed += 1
+            counts.count(malformed=1)
 
     def finish(triangle):
         nonlocal sent
@@ -595,7 +602,8 @@ def process_stream(beats, depth_modes=None, hold=None):
             fault(triangle)
         return triangle
 
-    for data, kind, last in beats:
+    for position, (data, kind, last) in enumerate(beats):
+        counts.clear(pending.get(position, 0))
         data &= MASK256
         kind &= 1
         last &= 1
@@ -603,7 +611,7 @@ def process_stream(beats, depth_modes=None, hold=None):
         # no triangle open
         if current is None:
             if kind:
-                dropped += 1
+                counts.count(dropped=1)
             else:
                 current = open_record(data, last)
             continue
@@ -619,7 +627,7 @@ def process_stream(beats, depth_modes=None, hold=None):
                 continue
             fault(current)
             current.broken = True
-            dropped += 1
+            counts.count(dropped=1)
             if last:
                 finish(current)
                 current = None
@@ -633,7 +641,7 @@ def process_stream(beats, depth_modes=None, hold=None):
             continue
 
         if current.faulty:
-            dropped += 1
+            counts.count(dropped=1)
             if last:
                 finish(current)
                 current = None
@@ -642,7 +650,7 @@ def process_stream(beats, depth_modes=None, hold=None):
         final = len(current.blocks) == current.expected - 1
         if last != final:
             fault(current)
-            dropped += 1
+            counts.count(dropped=1)
             if last:
                 finish(current)
                 current = None
@@ -652,9 +660,92 @@ def process_stream(beats, depth_modes=None, hold=None):
             finish(current)
             current = None
 
+    counts.clear(pending.get(len(beats), 0))
     counters = {
-        "malformed": min(malformed, 0xFFFF),
-        "dropped": min(dropped, 0xFFFF),
+        "malformed": counts.malformed,
+        "dropped": counts.dropped,
         "triangles": sent & 0xFFFFFFFF,
     }
     return output, counters
+
+
+# registers
+
+ADDRESS_CAPABILITY = 0x000
+ADDRESS_MODE = 0x004
+ADDRESS_STATUS = 0x008
+ADDRESS_TRIANGLES = 0x00C
+ADDRESS_ERRORS = 0x010
+MODE_RESET = 0x003
+MODE_FIELDS = 0x103
+CLEAR_MALFORMED = 1 << 0
+CLEAR_DROPPED = 1 << 16
+COUNT_LIMIT = 0xFFFF
+
+
+class ErrorCounts:
+    """The two saturating counts of ERRORS in the core."""
+
+    def __init__(self):
+        self.malformed = 0
+        self.dropped = 0
+
+    def count(self, malformed=0, dropped=0):
+        self.malformed = min(self.malformed + malformed, COUNT_LIMIT)
+        self.dropped = min(self.dropped + dropped, COUNT_LIMIT)
+
+    def clear(self, data):
+        if data & CLEAR_MALFORMED:
+            self.malformed = 0
+        if data & CLEAR_DROPPED:
+            self.dropped = 0
+
+    def word(self):
+        return self.dropped << 16 | self.malformed
+
+
+class Registers:
+    """The APB side of the register map and the exchanges that it sends to the core.
+
+    mode is the APB copy of MODE. Each exchange is appended to sent as
+    (mode, clear), the MODE value and the two clear bits that the request
+    carries. core_in_reset stands for the synchronised core-reset flag.
+    """
+
+    def __init__(self):
+        self.mode = MODE_RESET
+        self.core_in_reset = False
+        self.sent = []
+
+    def access(self, write, address, data=0):
+        """apb_pslverr of one access, which sends an exchange to the core if it reaches the core."""
+        address &= 0xFFC
+        if address == ADDRESS_CAPABILITY:
+            return write
+        if address == ADDRESS_MODE and not write:
+            return False
+        if address not in (ADDRESS_MODE, ADDRESS_STATUS, ADDRESS_TRIANGLES, ADDRESS_ERRORS):
+            return True
+        if write and address in (ADDRESS_STATUS, ADDRESS_TRIANGLES):
+            return True
+        if self.core_in_reset:
+            return True
+
+        clear = 0
+        if write and address == ADDRESS_MODE:
+            self.mode = data & MODE_FIELDS
+        elif write:
+            clear = data & (CLEAR_MALFORMED | CLEAR_DROPPED)
+        self.sent.append((self.mode, clear))
+        return False
+
+    def core_reset(self):
+        self.core_in_reset = True
+
+    def core_reset_seen_to_end(self):
+        self.core_in_reset = False
+        self.sent.append((self.mode, 0))
+
+    def apb_reset(self):
+        self.mode = MODE_RESET
+        self.sent.append((self.mode, 0))
diff --git a/model/test_model.py b/model/test_model.py
index 75d8130..8652be9 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -759,6 +759,141 @@ def stray_and_record_boundaries():
     assert out == [] and counters["triangles"] == 0
 
 
+# ERRORS clear
+
+def short_triangle(rng):
+    return [(rng.getrandbits(256), 0, 0), (rng.getrandbits(256), 1, 1)]
+
+
+def counts_of(beats, clears=None):
+    counters = model.process_stream(beats, clears=clears)[1]
+    return counters["malformed"], counters["dropped"]
+
+
+@case
+def short_triangle_groups():
+    rng = random.Random(SEED + 13)
+    beats = [beat for _ in range(5) for beat in short_triangle(rng)]
+    out, counters = model.process_stream(beats)
+    assert counters == {"malformed": 5, "dropped": 5, "triangles": 5}, counters
+    assert out == [(tag(number, 0, 0, 0, 1), 1) for number in range(5)]
+
+
+@case
+def clear_at_every_position():
+    rng = random.Random(SEED + 14)
+    names = ["good", "field", "record_last", "early_last", "late_last", "ahead", "half_record", "stray"]
+    for _ in range(12):
+        beats = []
+        for _ in range(rng.randint(3, 8)):
+            beats += scenario(rng, rng.choice(names))[0]
+        out, _ = model.process_stream(beats)
+        total = counts_of(beats)
+        for position in range(len(beats) + 1):
+            before = counts_of(beats[:position])
+            for data in (0, model.CLEAR_MALFORMED, model.CLEAR_DROPPED, 0xFFFFFFFF, 0xFFFEFFFE):
+                expected = tuple(total[field] - before[field] if data >> (16 * field) & 1 else total[field]
+                                 for field in range(2))
+                got_out, counters = model.process_stream(beats, clears=[(position, data)])
+                assert (counters["malformed"], counters["dropped"]) == expected, (position, hex(data), counters)
+                assert got_out == out
+
+
+@case
+def clear_directed():
+    rng = random.Random(SEED + 15)
+    strays = [(rng.getrandbits(256), 1, rng.getrandbits(1)) for _ in range(3)]
+    beats = strays + short_triangle(rng)
+    assert counts_of(beats) == (1, 4)
+    assert counts_of(beats, [(3, model.CLEAR_DROPPED)]) == (1, 1)
+    assert counts_of(beats, [(3, model.CLEAR_MALFORMED)]) == (1, 4)
+    assert counts_of(beats, [(5, 0xFFFFFFFF)]) == (0, 0)
+    assert counts_of(beats, [(1, model.CLEAR_DROPPED), (4, model.CLEAR_MALFORMED)]) == (1, 3)
+
+    # one record beat ends a triangle and starts another, and both are malformed at that beat
+    fields = valid_fields(rng, 4)
+    blocks, _ = random_blocks(rng, 4)
+    record = record_pair(fields)
+    beats = framed(record, blocks)[:3] + [(record[0], 0, 1)] + framed(record, blocks)[1:]
+    out, counters = model.process_stream(beats)
+    assert [data >> 235 & 1 for data, _ in out] == [1, 1] and counters["malformed"] == 2
+    assert counts_of(beats, [(3, model.CLEAR_MALFORMED)]) == (2, 8)
+    assert counts_of(beats, [(4, model.CLEAR_MALFORMED)]) == (0, 8)
+    assert counts_of(beats, [(4, model.CLEAR_DROPPED)]) == (2, 8)
+    assert counts_of(beats, [(6, model.CLEAR_DROPPED)]) == (2, 7)
+
+    # saturated counts clear, and count again from zero
+    strays = [(0, 1, 0)] * 70000
+    assert counts_of(strays) == (0, 0xFFFF)
+    assert counts_of(strays, [(70000, model.CLEAR_DROPPED)]) == (0, 0)
+    assert counts_of(strays, [(65540, model.CLEAR_DROPPED)]) == (0, 4460)
+    assert counts_of(strays, [(4460, model.CLEAR_DROPPED)]) == (0, 0xFFFF)
+    assert counts_of(strays, [(70000, model.CLEAR_MALFORMED)]) == (0, 0xFFFF)
+    shorts = [beat for _ in range(65540) for beat in ((0, 0, 0), (0, 1, 1))]
+    assert counts_of(shorts) == (0xFFFF, 0xFFFF)
+    assert counts_of(shorts, [(len(shorts), model.CLEAR_MALFORMED)]) == (0, 0xFFFF)
+    assert counts_of(shorts + shorts[:2], [(len(shorts), model.CLEAR_MALFORMED)]) == (1, 0xFFFF)
+    assert counts_of(shorts, [(len(shorts), model.CLEAR_MALFORMED), (len(shorts), model.CLEAR_DROPPED)]) == (0, 0)
+
+    counts = model.ErrorCounts()
+    counts.count(malformed=0x10000, dropped=3)
+    assert counts.word() == 0x0003FFFF
+    counts.clear(0xFFFEFFFE)
+    assert counts.word() == 0x0003FFFF
+    counts.clear(0x00000001)
+    assert counts.word() == 0x00030000
+
+
+@case
+def register_exchanges():
+    rng = random.Random(SEED + 16)
+    registers = model.Registers()
+    assert registers.mode == 0x003
+    for address in (model.ADDRESS_STATUS, model.ADDRESS_TRIANGLES, model.ADDRESS_ERRORS):
+        assert not registers.access(False, address)
+    for data in (0xFFFFFFFF, 0x00010001, 0x00000000, 0xFFFEFFFE, rng.getrandbits(32)):
+        assert not registers.access(True, model.ADDRESS_ERRORS | rng.randrange(4), data)
+        assert registers.mode == 0x003
+    assert registers.sent == [(0x003, 0)] * 3 + [(0x003, 0x00010001), (0x003, 0x00010001), (0x003, 0),
+                                                 (0x003, 0), (0x003, registers.sent[-1][1])]
+    assert registers.sent[-1][1] & ~0x00010001 == 0
+
+    registers = model.Registers()
+    assert not registers.access(True, model.ADDRESS_MODE, 0x00010101)
+    assert not registers.access(True, model.ADDRESS_ERRORS, 0xFFFFFFFE)
+    assert not registers.access(False, model.ADDRESS_ERRORS)
+    assert registers.mode == 0x101
+    assert registers.sent == [(0x101, 0), (0x101, 0x00010000), (0x101, 0)]
+
+    # the core in reset refuses every core-domain access, and the resend carries no clear
+    registers.core_reset()
+    assert registers.access(True, model.ADDRESS_ERRORS, 0x00010001)
+    assert registers.access(True, model.ADDRESS_MODE, 0x00000002)
+    assert registers.access(False, model.ADDRESS_STATUS)
+    assert not registers.access(False, model.ADDRESS_MODE)
+    assert registers.mode == 0x101 and len(registers.sent) == 3
+    registers.core_reset_seen_to_end()
+    registers.apb_reset()
+    assert registers.sent[3:] == [(0x101, 0), (0x003, 0)]
+
+    for address in (model.ADDRESS_CAPABILITY, model.ADDRESS_STATUS, model.ADDRESS_TRIANGLES, 0x014, 0xFFC):
+        assert registers.access(True, address, 0x00010001)
+    assert not registers.access(False, model.ADDRESS_CAPABILITY)
+    assert registers.access(False, 0x014)
+    assert len(registers.sent) == 5
+
+    # only ERRORS writes clear the counts in the core
+    counts = model.ErrorCounts()
+    counts.count(malformed=4, dropped=9)
+    registers = model.Registers()
+    for write, address, data in ((True, model.ADDRESS_MODE, 0x00010001), (False, model.ADDRESS_ERRORS, 0),
+                                 (True, model.ADDRESS_ERRORS, 0x00010000)):
+        registers.access(write, address, data)
+    for _, clear in registers.sent:
+        counts.clear(clear)
+    assert counts.word() == 4
+
+
 @case
 def level_five_rate():
     rng = random.Random(SEED + 12)
