--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -284,7 +284,7 @@
     kinds = [
         dict(k=5, D=0, q=1),
         dict(instance=(case.instance_id + 1) % 16, k=0, D=15, q=7, freeze=1, clear=1),
-        dict(k=6, D=0, q=1, reserved_i=3, reserved_q=0x1FF),
+        dict(k=6, D=0, q=1, reserved_i=3, reserved_q=0xFF),
         "empty",
         dict(instance=case.instance_id ^ 8, k=4, D=8, q=0, freeze=1),
         dict(k=5, D=0, q=1),
@@ -634,6 +634,75 @@
     return case, []
 
 
+def bypass():
+    case = Case("bypass", 6, 111)
+    link = Link(case.rng, coupling=0.2)
+    rng = case.rng
+    case.reset(0, 4)
+    config = defaults()
+    base = dict(k=5, D=1, q=1)
+    spans = []
+    intervals = []
+
+    def drive(start, slots, plan, source, until=None):
+        return case.stream(link, start, slots, config, plan=plan, phase=drift(700 + 9 * source // 2, 9),
+                           source=source, until=until)
+
+    # set and cleared in mid-traffic, with packets of other instances before and between
+    start = 8
+    plan = {0: base, 150: dict(instance=7, k=9, q=1, bypass=1), 300: base | dict(bypass=1),
+            340: dict(instance=7, k=9, q=1), 360: dict(instance=14, k=9, q=1, freeze=1, clear=1), 400: base}
+    source = drive(start, 500, plan, 0)
+    intervals.append((start + 6 * 300, start + 6 * 400))
+    spans += [window("converged", start, 200, 300), window("under bypass", start, 301, 400),
+              window("first 20 after bypass", start, 401, 421), window("last 50", start, 450, 500)]
+
+    # with freeze, every pair of values
+    start += 6 * 500
+    plan = {0: base | dict(bypass=1, freeze=1), 20: base | dict(freeze=1), 40: base | dict(bypass=1),
+            60: base | dict(bypass=1, freeze=1), 80: base}
+    source = drive(start, 100, plan, source)
+    intervals += [(start, start + 6 * 20), (start + 6 * 40, start + 6 * 80)]
+    spans.append(window("after bypass and freeze", start, 81, 100))
+
+    # with tap clear: set with a clear, then cleared with a clear
+    start += 6 * 100
+    plan = {0: base | dict(bypass=1, clear=1), 30: base, 130: base | dict(bypass=1), 150: base | dict(clear=1)}
+    source = drive(start, 400, plan, source)
+    intervals += [(start, start + 6 * 30), (start + 6 * 130, start + 6 * 150)]
+    spans += [window("first 20 after the clear", start, 31, 51), window("converged again", start, 100, 130),
+              window("converged after the second clear", start, 350, 400)]
+
+    # words at the limits and random words, packets in a row, and packets too close to be taken
+    start += 6 * 400
+    plan = {0: base | dict(bypass=1)}
+    limits = (-8192, 8191, -8191, 0, -1, 1)
+    for n in range(1, 60):
+        plan[n] = "empty" if n % 2 else "wild"
+    plan |= {60: base, 61: base | dict(bypass=1), 62: base, 70: base | dict(bypass=1)}
+    source = drive(start, 100, plan, source)
+    for index, n in enumerate(range(1, 60, 2)):
+        case.word(start + 6 * n, limits[index % 6], limits[index // 6], phase=rng.randrange(4096))
+    case.packet(start + 6 * 65 + 3, **base, bypass=1)
+    case.packet(start + 6 * 66 + 5, **base, bypass=1)
+    intervals += [(start, start + 6 * 60), (start + 6 * 61, start + 6 * 62), (start + 6 * 70, start + 6 * 100)]
+
+    # reset under bypass, set by a packet just before, and a symbol in the first cycle after
+    start += 6 * 100
+    fall = start + 6 * 20 + 2
+    plan = {10: base, 19: base | dict(bypass=1)}
+    drive(start, 30, plan, source, until=fall + 4)
+    intervals += [(start, start + 6 * 10), (start + 6 * 19, fall)]
+    case.reset(fall, 4)
+    start = fall + 4
+    drive(start, 120, {}, source)
+    spans.append(window("after the reset", start, 60, 120))
+
+    case.marks = {"bypass": intervals}
+    case.length = start + 6 * 120 + 30
+    return case, spans
+
+
 def corners(trace):
     top20 = (1 << 19) - 1
     counts = defaultdict(int)
@@ -671,7 +740,7 @@
     return (pulses[-1] - pulses[0]) / (len(pulses) - 1), latency
 
 
-BUILDERS = (workload, packets, reset, reset_random, shift, delay, phase, gaps, config, spacing, stress)
+BUILDERS = (workload, packets, reset, reset_random, shift, delay, phase, gaps, config, spacing, stress, bypass)
 
 
 # the tap counts that the levels' benches define
@@ -720,6 +789,12 @@
             print(f"  {case.name}: across {len(changes)} packets, 40 symbols each side: mean squared error before "
                   f"{sum(b for b, a in changes) / len(changes):.1f} dB, after {sum(a for b, a in changes) / len(changes):.1f} dB, "
                   f"largest change {max(abs(a - b) for b, a in changes):.1f} dB")
+        if case.marks.get("bypass"):
+            under = [entry for entry in xpic.trace
+                     if entry[0] == "symbol" and any(first <= entry[1] < last for first, last in case.marks["bypass"])]
+            assert all(entry[4] == entry[5] == 0 for entry in under)
+            active = sum(1 for entry in under if entry[2] or entry[3])
+            print(f"  {case.name}: {len(under)} symbols under bypass, g = 0 in all, f not 0 in {active}")
         if case.flags & FLAG_FIGURES:
             per_symbol, latency = figures(stim, out)
             print(f"  {case.name}: expected cycles_per_symbol {per_symbol:g}, xpol_to_error_cycles {latency}")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -89,9 +89,13 @@
 
 def check_packets():
     fields = m.decode_packet(*m.encode_packet(9, k=2, D=13, q=7, freeze=1, clear=1))
-    assert fields == {"id": 9, "k": 4, "D": 8, "q": 5, "freeze": 1, "clear": 1}
+    assert fields == {"id": 9, "k": 4, "D": 8, "q": 5, "freeze": 1, "clear": 1, "bypass": 0}
     word_i, word_q = m.encode_packet(3, k=15, D=8, q=0)
     assert word_i == (3 << 10) | (15 << 6) | (8 << 2) and word_q == 0
+    # bit 8 is bypass, bits 7 to 0 stay reserved
+    assert m.encode_packet(3, q=0, bypass=1) == ((3 << 10) | (12 << 6), 0x100)
+    assert m.encode_packet(3, q=0, reserved_q=0x1FF)[1] == 0xFF
+    assert m.decode_packet(0, 0x100)["bypass"] == 1 and m.decode_packet(0, 0x2FF)["bypass"] == 0
 
 
 def outputs_at(out, c):
@@ -217,6 +221,75 @@
     assert shifted.tap_r == fresh.tap_r and any(shifted.tap_r)
 
 
+def trained(events, cycles, instance=5, reset=range(0, 4)):
+    # tap 0 trained by one symbol on one sample, as in check_lms_value
+    events = [(6, sample(1024, -512)), (10, packet(instance, k=4, D=0, q=5)), (20, symbol(1000, 0, phase=0))] + events
+    model = m.XpicModel(12, instance)
+    model.trace = []
+    out = [model.step(x) for x in stimulus(cycles, events, reset)]
+    return model, out
+
+
+def writers(model):
+    return sorted({entry[2] for entry in model.trace if entry[0] == "tap"})
+
+
+def check_bypass():
+    # the trained tap gives g = (-50, 80) at phase 0, which bypass takes away, keeping the tap
+    on = [(44, packet(5, k=4, q=5, bypass=1)), (50, symbol(1000, 0, phase=0)), (56, symbol(-8192, 8191, phase=512)),
+          (62, symbol(8191, -8192, phase=3000)), (68, symbol(-7, 3, phase=1024))]
+    model, out = trained(on, 100)
+    assert [outputs_at(out, c + 14)[:2] for c in (50, 56, 62, 68)] == [(1000, 0), (-8192, 8191), (8191, -8192), (-7, 3)]
+    assert (model.tap_r[0], model.tap_i[0]) == (-18432, 11264) and writers(model) == [20]
+    assert all(entry[4:6] == (0, 0) for entry in model.trace if entry[0] == "symbol" and entry[1] >= 50)
+
+    # cleared: the kept tap acts at once and adaptation resumes
+    model, out = trained(on + [(74, packet(5, k=4, q=5)), (80, symbol(1000, 0, phase=0))], 120)
+    assert outputs_at(out, 80 + 14)[:2] == (950, 80) and writers(model) == [20, 80]
+    assert (model.tap_r[0], model.tap_i[0]) != (-18432, 11264)
+
+    # freeze and bypass are independent, and an update starts only when both are 0
+    for freeze, bypass, z, written in ((0, 0, (950, 80), [20, 50]), (1, 0, (950, 80), [20]), (0, 1, (1000, 0), [20]),
+                                       (1, 1, (1000, 0), [20])):
+        model, out = trained([(44, packet(5, k=4, q=5, freeze=freeze, bypass=bypass)), (50, symbol(1000, 0, phase=0))],
+                             90)
+        assert outputs_at(out, 64)[:2] == z and writers(model) == written, (freeze, bypass)
+        assert (model.freeze, model.bypass) == (freeze, bypass)
+
+
+def check_bypass_in_flight():
+    # symbols accepted before the packet finish their updates with their own sine and cosine; symbols from 6
+    # cycles after it start none
+    events = [(44, symbol(900, -300, phase=700)), (50, symbol(-600, 500, phase=1900))]
+    after = [(62, symbol(800, 200, phase=2900))]
+    model, out = trained(events + [(56, packet(5, k=4, q=5, bypass=1))] + after, 120)
+    plain, plain_out = trained(events, 120)
+    assert writers(model) == [20, 44, 50] and model.tap_r == plain.tap_r and model.tap_i == plain.tap_i
+    assert [outputs_at(out, c) for c in (58, 64)] == [outputs_at(plain_out, c) for c in (58, 64)]
+    assert outputs_at(out, 76)[:2] == (800, 200)
+
+    # cleared: the symbol 6 cycles after the packet adapts as if bypass had never been set
+    events = [(44, packet(5, k=4, q=5, bypass=1)), (50, symbol(900, -300, phase=700)),
+              (56, packet(5, k=4, q=5))]
+    model, out = trained(events + after, 120)
+    plain, plain_out = trained([(56, packet(5, k=4, q=5))] + after, 120)
+    assert writers(model) == [20, 62] and model.tap_r == plain.tap_r and model.tap_i == plain.tap_i
+    assert outputs_at(out, 76) == outputs_at(plain_out, 76) and outputs_at(out, 76)[:2] != (800, 200)
+
+
+def check_bypass_clear_and_reset():
+    # a tap clear in the bypass packet still clears, and cancels the write in flight
+    model, out = trained([(26, packet(5, k=4, q=5, bypass=1, clear=1)), (32, symbol(1000, 0, phase=0))], 80)
+    assert model.tap_r == [0] * 12 and model.tap_i == [0] * 12 and writers(model) == []
+    assert outputs_at(out, 46)[:2] == (1000, 0)
+
+    # reset value 0: after a reset under bypass the first symbol adapts
+    reset = list(range(0, 4)) + list(range(50, 54))
+    events = [(44, packet(5, k=4, q=5, bypass=1)), (54, sample(1024, -512)), (60, symbol(1000, 0, phase=0))]
+    model, out = trained(events, 100, reset=reset)
+    assert model.bypass == 0 and writers(model) == [20, 60] and model.tap_r[0] != 0
+
+
 def main():
     check_operators()
     worst = check_sincos()
@@ -231,6 +304,9 @@
         check_window(taps)
     check_taps_sizes()
     check_shift()
+    check_bypass()
+    check_bypass_in_flight()
+    check_bypass_clear_and_reset()
     print(f"model self-test passed, largest sin/cos error {worst:.4f} LSB")
     return 0
 
--- a/model/xpic_model.py
+++ b/model/xpic_model.py
@@ -89,18 +89,19 @@
         "q": min(constellation, 5),
         "freeze": (word_q >> 10) & 1,
         "clear": (word_q >> 9) & 1,
+        "bypass": (word_q >> 8) & 1,
     }
 
 
-def encode_packet(instance, k=DEFAULT_STEP, D=DEFAULT_DELAY, q=DEFAULT_CONSTELLATION, freeze=0, clear=0,
+def encode_packet(instance, k=DEFAULT_STEP, D=DEFAULT_DELAY, q=DEFAULT_CONSTELLATION, freeze=0, clear=0, bypass=0,
                   reserved_i=0, reserved_q=0):
     word_i = ((instance & 15) << 10) | ((k & 15) << 6) | ((D & 15) << 2) | (reserved_i & 3)
-    word_q = ((q & 7) << 11) | ((freeze & 1) << 10) | ((clear & 1) << 9) | (reserved_q & 0x1FF)
+    word_q = ((q & 7) << 11) | ((freeze & 1) << 10) | ((clear & 1) << 9) | ((bypass & 1) << 8) | (reserved_q & 0xFF)
     return word_i, word_q
 
 
 class Word:
-    __slots__ = ("start", "packet", "word_i", "word_q", "phase", "k", "D", "q", "freeze", "pointer",
+    __slots__ = ("start", "packet", "word_i", "word_q", "phase", "k", "D", "q", "freeze", "bypass", "pointer",
                  "acc_r", "acc_i", "fir_samples", "lms_samples", "rot_r", "rot_i", "cancel_from")
 
     def __init__(self, start, packet, word_i, word_q):
@@ -133,6 +134,7 @@
         self.D = DEFAULT_DELAY
         self.q = DEFAULT_CONSTELLATION
         self.freeze = 0
+        self.bypass = 0
         self.phase = 0
         self.samples = 0
         self.buffer = [(0, 0)] * self.entries
@@ -186,6 +188,7 @@
             fields = decode_packet(word.word_i, word.word_q)
             if fields["id"] == self.instance_id:
                 self.k, self.D, self.q, self.freeze = fields["k"], fields["D"], fields["q"], fields["freeze"]
+                self.bypass = fields["bypass"]
                 if fields["clear"]:
                     self.clear_at = c + 1
                     for earlier in self.words:
@@ -194,6 +197,8 @@
         else:
             word.phase = self.phase
             word.k, word.D, word.q, word.freeze = self.k, self.D, self.q, self.freeze
+            # the fold reads bypass in cycle 2, which every earlier packet has written by then
+            word.bypass = self.bypass
             word.pointer = (self.samples - 1) % self.entries
         self.words.append(word)
 
@@ -224,7 +229,7 @@
     def write_taps(self, c):
         writes = []
         for word in self.words:
-            if word.packet or word.freeze:
+            if word.packet or word.freeze or word.bypass:
                 continue
             age = c - word.start
             if not 19 <= age <= 24:
@@ -265,7 +270,8 @@
             self.finish_symbol(word)
 
     def finish_symbol(self, word):
-        cos, sin = SINCOS[word.phase]
+        # under bypass the CORDIC starts from a zero vector, so g is 0 and z = m
+        cos, sin = (0, 0) if word.bypass else SINCOS[word.phase]
         fr = sat(14, rnd(10, word.acc_r))
         fi = sat(14, rnd(10, word.acc_i))
         gr = sat(14, rnd(11, fr * cos + fi * sin))
