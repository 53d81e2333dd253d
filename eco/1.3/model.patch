--- a/model/isar_model.py
+++ b/model/isar_model.py
@@ -335,7 +335,7 @@
 REPLY_ENTRIES = 4
 LINK_FIFO_WORDS = 16
 MARGIN_NS = 30 * LINK_NS
-LATE_MASK = 0xFFFF
+LATE_LIMIT = 0xFFFF                 # LATE_COUNT holds here until core reset
 
 # ERROR BOUNDS OF THE ESTIMATES (ns)
 HEAD_ZONE = 2 * CORE_NS             # either count is allowed this close to the end of a cause
@@ -811,12 +811,13 @@
             snapshot = self.snapshot()
             line = self.timeline
             time = line.process("descriptor")
+            count = self.late_count
             if line.verdict == "held":
-                self.late_count = (self.late_count + 1) & LATE_MASK
-            elif line.verdict is None:
+                self.late_count = min(count + 1, LATE_LIMIT)
+            elif line.verdict is None and count != LATE_LIMIT:
                 self.late_known = False
             self.take_pulse(time)
-            self.pending = (snapshot, line.head, time, line.verdict)
+            self.pending = (snapshot, line.head, time, line.verdict, count)
             return
         time = self.timeline.process("header")
 
@@ -979,7 +980,7 @@
 
     def cut_descriptor(self, start):
         """A link reset with a descriptor as the last word sent."""
-        snapshot, head, take, verdict = self.pending
+        snapshot, head, take, verdict, count = self.pending
         self.pending = None
         assertion = self.reset_assertion(start)
         if before(take, assertion, HEAD_ZONE):
@@ -991,8 +992,8 @@
         self.restore(snapshot)
         if verdict == "held":
             if before(assertion, head - CORE_NS, HEAD_ZONE):
-                self.late_count = (self.late_count - 1) & LATE_MASK
-            elif not before(head, assertion, HEAD_ZONE):
+                self.late_count = count
+            elif not before(head, assertion, HEAD_ZONE) and self.late_count != count:
                 self.late_known = False
 
     @staticmethod
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -119,7 +119,7 @@
 
     def late(self, expected, idle=0):
         """Read of LATE_COUNT, with the count that the scenario intends."""
-        if self.model.late_known_value() != expected & isar.LATE_MASK:
+        if self.model.late_known_value() != expected:
             raise GeneratorError("LATE_COUNT is %s where the run expects %d"
                                  % (self.model.late_known_value(), expected))
         self.read(REGISTER_LATE_COUNT, idle)
@@ -416,7 +416,7 @@
     case.wait_echoes()
     case.read(REGISTER_PULSE_COUNT)
     case.read(REGISTER_ERROR_COUNT)
-    late_wrap(case)
+    late_hold(case)
     case.end()
 
 
@@ -433,25 +433,29 @@
     case.read(REGISTER_PULSE_COUNT)
 
 
-def wrap_cut(case):
+def loop_cut(case):
     """Descriptor held by the spacing, cut by a link reset once it is surely held."""
     case.packet([header(KIND_DESCRIPTOR, 0x71)])
     case.idle(3)
     case.link_reset(1)
 
 
-def wrap_pulse(case, idle):
+def loop_pulse(case, idle):
     case.packet([header(KIND_DESCRIPTOR, 0x70)], idle)
 
 
 def counts_exactly(case, steps):
+    # The trial counts from 0, because at 0xFFFF a descriptor that is not surely held
+    # leaves the count as it is.
     trial = copy.deepcopy(case)
-    start = trial.model.late_known_value()
+    if trial.model.late_known_value() is None:
+        return False
+    trial.model.late_count = 0
     try:
         held = steps(trial)
     except GeneratorError:
         return False
-    return held is not None and trial.model.late_known_value() == (start + held) & isar.LATE_MASK
+    return held is not None and trial.model.late_known_value() == held
 
 
 def least(check, limit=2048):
@@ -467,31 +471,51 @@
     return low
 
 
+def most(check, limit=2048):
+    low, high = 0, limit
+    if not check(low):
+        return None
+    while low < high:
+        middle = (low + high + 1) // 2
+        if check(middle):
+            low = middle
+        else:
+            high = middle - 1
+    return low
+
+
 def loop_steps(cuts, idle, pulses=3):
     def steps(case):
         for _ in range(pulses):
-            wrap_pulse(case, idle)
+            loop_pulse(case, idle)
             if case.model.timeline.verdict != "free":
                 return None
             for _ in range(cuts):
-                wrap_cut(case)
+                loop_cut(case)
         return pulses * cuts
     return steps
 
 
 def pulse_steps(idle):
     def steps(case):
-        wrap_pulse(case, idle)
+        loop_pulse(case, idle)
         return 0 if case.model.timeline.verdict == "free" else None
     return steps
 
 
 def cut_steps(case):
-    wrap_cut(case)
+    loop_cut(case)
     return 1
 
 
-def late_wrap(case):
+def held_steps(idle):
+    def steps(case):
+        loop_pulse(case, idle)
+        return 1 if case.model.timeline.verdict == "held" else None
+    return steps
+
+
+def late_hold(case):
     case.note("target 0 disabled, so that the pulses of the loop below give zero echoes")
     case.motion(0, CONTROL, [0])
     case.wait_echoes()
@@ -508,25 +532,65 @@
     need = 0xFFFE - case.model.late_known_value()
 
     def block():
-        wrap_pulse(case, idle)
+        loop_pulse(case, idle)
         for _ in range(cuts):
-            wrap_cut(case)
+            loop_cut(case)
+
+    def surely(steps):
+        if not counts_exactly(case, steps):
+            raise GeneratorError("the hold test needs descriptors that are surely held")
+        steps(case)
+
+    def one_more():
+        if not counts_exactly(case, cut_steps):
+            loop_pulse(case, least(lambda idle: counts_exactly(case, pulse_steps(idle))))
+        surely(cut_steps)
 
     def loop():
         case.note("loop of a descriptor taken at once, then %d descriptors held by its spacing, "
                   "each cut by a link reset" % cuts)
         case.repeat(need // cuts, block)
-        case.note("the last descriptors to 0xFFFE, then a read after each of two more")
-        wrap_pulse(case, idle)
+        case.note("the last descriptors to 0xFFFE, then a read after one more")
+        loop_pulse(case, idle)
         for _ in range(need % cuts):
-            wrap_cut(case)
-        for expected in (0xFFFE, 0xFFFF, 0x0000):
-            if expected != 0xFFFE:
-                if not counts_exactly(case, cut_steps):
-                    wrap_pulse(case, least(lambda idle: counts_exactly(case, pulse_steps(idle))))
-                wrap_cut(case)
-            case.late(expected)
-            case.wait_replies()
+            loop_cut(case)
+        case.late(0xFFFE)
+        case.wait_replies()
+        one_more()
+        case.late(0xFFFF)
+        case.wait_replies()
+
+        case.note("link reset alone with LATE_COUNT at 0xFFFF, then a read from the first cycle of link_ready")
+        case.idle(40)
+        case.link_reset(8)
+        case.at_ready()
+        case.late(0xFFFF)
+        case.wait_replies()
+
+        case.note("a descriptor taken at once and %d held by its spacing, each cut by a link reset, "
+                  "none of them counted past 0xFFFF" % cuts)
+        surely(loop_steps(cuts, least(lambda idle: counts_exactly(case, loop_steps(cuts, idle, 1))), 1))
+        case.late(0xFFFF)
+        case.wait_replies()
+
+        # A read cannot share a cycle with a count, since it is answered from its word 1,
+        # so the read goes right behind a descriptor that is held as briefly as the schedule allows.
+        case.note("a descriptor sent as late as it is still surely held by the spacing, then a read right behind it")
+        if not counts_exactly(case, held_steps(0)):
+            loop_pulse(case, least(lambda idle: counts_exactly(case, pulse_steps(idle))))
+        surely(held_steps(most(lambda idle: counts_exactly(case, held_steps(idle)))))
+        case.late(0xFFFF)
+        case.wait_echoes()
+        case.wait_replies()
+
+        case.note("core reset, then LATE_COUNT from the first cycle of link_ready, and after a descriptor "
+                  "that waits for the zeroing")
+        case.idle(100)
+        case.core_reset(24)
+        case.at_ready()
+        case.late(0)
+        surely(held_steps(0))
+        case.late(1)
 
     case.zero_echoes(loop)
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -293,14 +293,48 @@
     assert read_late(model) == 2
     assert read_late(model, 0x0000_0100 | isar.REGISTER_LATE_COUNT) == 2
 
-    # the count wraps at 16 bits
-    model.late_count = 0xFFFF
+    # the count holds at 0xFFFF, through a link reset too, until core reset
+    model.late_count = 0xFFFE
+    for tag in (10, 12):
+        model.wait_echoes(len(model.echoes))
+        model.word(header(KIND_DESCRIPTOR, tag), True, 420)
+        model.word(header(KIND_DESCRIPTOR, tag + 1), True)
+        assert model.timeline.verdict == "held"
+        assert read_late(model) == 0xFFFF
     model.wait_echoes(len(model.echoes))
-    model.word(header(KIND_DESCRIPTOR, 9), True, 420)
-    model.word(header(KIND_DESCRIPTOR, 10), True)
+    model.wait_replies(len(model.replies))
+    model.idle(40)
+    model.link_reset(4)
+    assert read_late(model) == 0xFFFF
+    model.wait_replies(len(model.replies))
+    model.idle(100)
+    model.core_reset(20)
     assert read_late(model) == 0
 
 
+def check_late_hold(model_class):
+    # At 0xFFFF a descriptor that the timing may or may not count leaves the count known.
+    for count, known in ((0xFFFE, None), (0xFFFF, 0xFFFF)):
+        model = model_class(32)
+        model.idle(600)
+        model.word(header(KIND_DESCRIPTOR, 1), True)
+        model.late_count = count
+        model.word(header(KIND_DESCRIPTOR, 2), True, 271)
+        assert model.timeline.verdict is None
+        assert model.late_known_value() == known
+
+    # So does a held descriptor that a link reset cuts as it reaches the head.
+    for count, known in ((0xFFFD, None), (0xFFFE, None), (0xFFFF, 0xFFFF)):
+        model = model_class(32)
+        model.idle(600)
+        model.word(header(KIND_DESCRIPTOR, 1), True)
+        model.late_count = count
+        model.word(header(KIND_DESCRIPTOR, 2), True, 40)
+        assert model.timeline.verdict == "held"
+        model.link_reset(4)
+        assert model.late_known_value() == known
+
+
 def check_late_replies(model_class):
     model = model_class(32)
     model.word(header(KIND_READ, 0x51, 0, 1), False)
@@ -315,6 +349,7 @@
 
 def test_late_count():
     check_late_count(isar.EchoModel)
+    check_late_hold(isar.EchoModel)
     check_late_replies(isar.EchoModel)
 
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -95,8 +95,9 @@
   end of a cause (spacing, zeroing, reply space), and not where it surely falls more than two
   core cycles after the end of all of them. Otherwise the count is open, and a read of 0x05
   stops the generator until the next core reset. A descriptor cut by a link reset counts if
-  it was surely held before the reset. The generator also checks each read against the count
-  that the run means to show.
+  it was surely held before the reset. At 0xFFFF the count is the same whether a descriptor
+  counts or not, so the generator judges the descriptors of the hold test in a trial copy that
+  counts from 0. It also checks each read against the count that the run means to show.
 - Runs whose name contains ``stall`` get random reply_ready stalls from the testbench, so
   their replies are always awaited before an op 4 window starts.
 
@@ -133,10 +134,17 @@
               echo must still come on time. A read of LATE_COUNT from the first cycle of
               link_ready, the full reload and pulses. A descriptor held by the spacing is cut
               by a second link reset and still counts in the read from the first cycle after
-              it. Last, the 16-bit wrap: with every target disabled, a loop (op 9) of one
+              it. Last, the hold at 0xFFFF: with every target disabled, a loop (op 9) of one
               descriptor taken at once and 20 descriptors held by its spacing, each cut by a
-              link reset, brings LATE_COUNT to 0xFFFE, and reads after two more descriptors
-              give 0xFFFF and 0. The loop's 3,279 pulses have zero echoes (op 10).
+              link reset, brings LATE_COUNT to 0xFFFE, and a read after one more gives 0xFFFF.
+              The count stays 0xFFFF through a link reset alone, read from the first cycle of
+              link_ready, after 20 more held descriptors, and in a read right behind a
+              descriptor that the spacing holds for about four cycles in the model's schedule.
+              A read never shares a cycle with a count, because it is answered from its word
+              1, so that read comes as close to the count as the link order allows. After a
+              core reset LATE_COUNT reads 0 from the first cycle of link_ready and 1 after a
+              descriptor that waits for the zeroing. The 3,282 pulses of this part have zero
+              echoes (op 10).
 framing       Unknown kinds with and without payload, short and long packets, a grid write one
               sample past the end and one ending exactly at it, motion writes past register 4,
               reads of undefined registers, a descriptor with a length and header length
