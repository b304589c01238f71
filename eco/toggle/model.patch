--- a/model/balsas_model.py
+++ b/model/balsas_model.py
@@ -38,7 +38,7 @@
 BUFFER_WORDS = 2048
 START_WORDS = 683
 TAG_DESCRIPTOR = 0x8
-VERSION = 2
+VERSION = 3
 
 # Register map
 ID = 0x000
@@ -89,6 +89,7 @@
 STATUS_COMMIT_PENDING = 2
 STATUS_CORE_RESET = 4
 STATUS_STOPPING = 8
+STATUS_SF_TOGGLE = 0x10
 SPECTRUM_INVERT = 1
 
 # Timing bounds that keep the stimulus out of the tolerance windows.  Times are
@@ -99,6 +100,8 @@
 STOP_WINDOW = 64         # stop and commit act on frames 64 symbols past lane 1's base
 POSITION_MARGIN = 16
 WAIT_PAIRS_SPREAD = 24   # NCO cycle when the bench has seen N pairs: N to N + 24
+MARK_LEAD = 40           # port cycles from a STATUS read at a pair to its planned sampling cycle
+MARK_SPAN = 16           # that read's sampling cycle is planned within 16 cycles
 ACCESS_MIN = 2
 ACCESS_MAX = 40          # core cycles of one register access, response included
 ENABLE_LATENCY = 64      # pair 0 leaves the port at most 64 cycles after the enable write
@@ -860,6 +863,9 @@
         self.session = None
         self.next_session = None
         self.time = None
+        self.port = None
+        self.sampling = None
+        self.toggle = 0
         self.stream_idle = True
         self.prescan = False
         self.commit_cursor = 0
@@ -886,6 +892,7 @@
     def advance(self, low, high):
         if self.time is not None:
             self.time = (self.time[0] + low, self.time[1] + high)
+            self.port = (self.port[0] + low, self.port[1] + high)
 
     def in_run(self):
         return self.session is not None and self.time is not None
@@ -920,6 +927,25 @@
         raise ModelError(f"access in cycles {self.time} meets the start of the committed superframe "
                          f"(cycles {window[0]}..{window[1]})")
 
+    def toggle_now(self):
+        """SF_TOGGLE for a read whose sampling cycle starts in port cycles self.sampling of the run.
+
+        Port cycle n is the cycle in which the port shows pair n, and a marked pair counts for a read if
+        it is shown in the first clk_core cycle of the read's sampling cycle or before.
+        """
+        if self.core_reset:
+            return 0
+        if self.prescan or not self.in_run():
+            return self.toggle
+        low, high = self.sampling
+        counted = 0
+        for mark in self.session.marks:
+            if mark <= low:
+                counted += 1
+            elif mark <= high:
+                raise ModelError(f"STATUS read sampled in port cycles {low}..{high} meets the marked pair {mark}")
+        return self.toggle ^ (counted & 1)
+
     def active_now(self):
         if not self.in_run():
             return dict(self.active)
@@ -1025,6 +1051,8 @@
                 value |= STATUS_COMMIT_PENDING
             if running and not self.enable:
                 value |= STATUS_STOPPING
+            if self.toggle_now():
+                value |= STATUS_SF_TOGGLE
             return OKAY, value
         if addr in CONFIG_MASKS:
             return OKAY, self.shadow[addr]
@@ -1092,6 +1120,7 @@
         self.active = dict(self.shadow)
         self.session = session
         self.time = (-ENABLE_LATENCY, ACCESS_MAX)
+        self.port = self.time
         self.commit_cursor = 0
         if not self.prescan:
             self.sessions.append(session)
@@ -1118,6 +1147,7 @@
             self.commit_pending = False
         last = session.timeline.sf_config[session.stop_superframe]
         self.active = dict(last)
+        self.toggle ^= len(session.marks) & 1
         self.stream_idle = write.settled == len(write.words)
 
     # the walk
@@ -1204,6 +1234,8 @@
 
     def do_read(self, command):
         self.advance(ACCESS_MIN, ACCESS_MAX)
+        if self.port is not None:
+            self.sampling = (self.port[0] - ACCESS_MIN, self.port[1])
         resp, value = self.access_read(command["addr"])
         if not self.prescan:
             self.check(command, "resp", resp)
@@ -1220,6 +1252,8 @@
 
     def do_rw_same(self, command):
         self.advance(ACCESS_MIN, ACCESS_MAX)
+        if self.port is not None:
+            self.sampling = (self.port[0] - ACCESS_MIN, self.port[1])
         resp, value = self.access_read(command["addr"])
         write_resp = self.access_write(command["addr"], command["data"], 0xF)
         if not self.prescan:
@@ -1232,6 +1266,36 @@
             raise ModelError("wait_pairs outside a run")
         n = command["n"]
         self.time = (max(self.time[0], n), max(self.time[1], n + WAIT_PAIRS_SPREAD))
+        self.port = (max(self.port[0], n), max(self.port[1], n))
+
+    def do_read_status_at(self, command):
+        """A STATUS read placed so that its sampling cycle starts `offset` port cycles after pair `pair` of
+        the run. The bench can only aim, since the register port takes a read a few cycles after it is
+        presented, so SF_TOGGLE is given for every start from offset - 16 to offset + 15."""
+        if not self.in_run():
+            raise ModelError("STATUS read at a pair outside a run")
+        target = command["pair"] + command["offset"]
+        if self.port[1] > target - MARK_LEAD:
+            raise ModelError(f"STATUS read at port cycle {target} while the port may already be at {self.port[1]}")
+        if not self.prescan and self.session.stop is not None and target + MARK_SPAN > self.session.last_pair:
+            raise ModelError(f"STATUS read at port cycle {target} too near the last pair")
+        before = self.time
+        rest = set()
+        toggles = 0
+        for n, start in enumerate(range(target - MARK_SPAN, target + MARK_SPAN)):
+            self.time = (start, start + PORT_LATENCY)
+            self.sampling = (start, start)
+            _, value = self.access_read(STATUS)
+            rest.add(value & ~STATUS_SF_TOGGLE)
+            if value & STATUS_SF_TOGGLE:
+                toggles |= 1 << n
+        if len(rest) != 1:
+            raise ModelError(f"STATUS read at port cycle {target} meets a change of another bit")
+        self.time = (max(before[0], target - MARK_SPAN + ACCESS_MIN), target + MARK_SPAN + PORT_LATENCY + ACCESS_MAX)
+        self.port = (target - MARK_SPAN + ACCESS_MIN, target + MARK_SPAN + ACCESS_MAX)
+        if not self.prescan:
+            command["data"] = rest.pop()
+            command["toggles"] = toggles
 
     def do_wait_cycles(self, command):
         self.advance(command["n"], command["n"] + 2)
@@ -1295,9 +1359,12 @@
             self.settle_session(session)
         self.session = None
         self.time = None
+        self.port = None
         self.commit_pending = False
 
     def do_reset_assert(self, command):
+        if not command.get("core"):
+            self.advance(0, 2)
         if command.get("axi"):
             self.axi_reset = True
             if self.commit_pending:
@@ -1325,6 +1392,8 @@
             elif not self.stream_idle and not self.prescan:
                 raise ModelError("core reset while stopped with stream words in flight")
             self.time = None
+            self.port = None
+            self.toggle = 0
             self.core_reset = True
             self.enable = False
             self.commit_pending = False
@@ -1335,6 +1404,8 @@
             self.shadow = dict(CONFIG_RESET)
 
     def do_reset_release(self, command):
+        length = command.get("length", 0)
+        self.advance(length, length + 2)
         if command.get("core"):
             self.core_reset = False
             self.active = dict(CONFIG_RESET)
@@ -1343,7 +1414,12 @@
             self.axi_reset = False
         access = command.get("access")
         if access is not None:
+            # the access is taken within 16 cycles of the reset's end
+            if self.port is not None:
+                self.sampling = (self.port[0], self.port[1] + 16)
+            self.advance(0, 16)
             resp, value = self.access_read(access["addr"])
+            self.advance(ACCESS_MIN, ACCESS_MAX)
             if not self.prescan:
                 self.check(access, "resp", resp)
                 self.check(access, "data", value if value is not None else 0)
@@ -1391,6 +1467,7 @@
             self.counters = {c: 0 for c in COUNTERS}
             self.write_side = WriteSide()
             self.enable = False
+            self.toggle = 0
 
     def do_session(self, command):
         pass
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -18,7 +18,7 @@
     "header": 0x00, "write": 0x01, "read": 0x02, "wait_pairs": 0x03, "wait_cycles": 0x04,
     "stream": 0x05, "stream_wait": 0x06, "session": 0x07, "wait_end": 0x08, "reset_assert": 0x09,
     "reset_release": 0x0A, "coef_table": 0x0B, "coef_check": 0x0C, "coef_trial": 0x0D, "rw_same": 0x0E,
-    "end": 0x0F,
+    "end": 0x0F, "read_status_at": 0x10,
 }
 EXACT_LIMIT = 24000         # runs longer than this are checked by block CRC
 CRC_BLOCK = 1024
@@ -85,6 +85,10 @@
             fields["mask"] = mask
         return self.add("read", **fields)
 
+    def read_status_at(self, pair, offset):
+        """A STATUS read whose sampling cycle starts `offset` cycles after the port shows pair `pair` of the run."""
+        return self.add("read_status_at", pair=int(pair), offset=int(offset))
+
     def config(self, **values):
         names = {"step": bm.STEP, "blocks": bm.SF_BLOCKS, "format": bm.SF_FORMAT, "sosf": bm.SOSF_INDEX,
                  "ref": bm.SCRAMBLE_REF, "data": bm.SCRAMBLE_DATA}
@@ -206,6 +210,10 @@
                 a = (command["addr"] & 0xFFF) | (command["resp"] << 16)
                 self.lines.append(pack("read", a=a, b=command["data"], c=command["mask"]))
                 self.cycles += 20
+            elif op == "read_status_at":
+                self.lines.append(pack("read_status_at", a=command["offset"], b=command["pair"], c=command["data"],
+                                       d=command["toggles"]))
+                self.cycles += 20
             elif op in ("wait_pairs", "wait_cycles"):
                 self.lines.append(pack(op, b=command["n"]))
                 self.cycles += command["n"] if op == "wait_cycles" else 0
@@ -319,6 +327,19 @@
     return model.sessions[-1]
 
 
+def toggle_after(case):
+    """SF_TOGGLE once the commands so far have run, with no run left going."""
+    commands = [dict(c) for c in case.commands]
+    for c in commands:
+        c.pop("words", None)
+        c.pop("starts", None)
+        c.pop("session", None)
+    commands.append({"op": "end"})
+    model = bm.Model(case.taps, case.tables)
+    model.run(commands)
+    return model.toggle
+
+
 def frame_starts(session):
     timeline = session.timeline
     return [(timeline.pl_position(f.pl_start), f) for f in session.frames]
@@ -363,6 +384,23 @@
     return timeline.time_of(middle)
 
 
+# Offsets of the reads at marked pairs. A read starts on a clk_axi edge, so it lands on the offset or one
+# cycle before it, and the phase of clk_axi at a marked pair follows the pair's parity. Pairs of each
+# parity take every offset, so that both halves of the sampling cycle meet a marked pair.
+MARK_OFFSETS = {0: (-2, 2, 1, 0, -1), 1: (0, -2, 2, -1, 1)}
+
+
+def reads_at_marks(c, marks, used):
+    """A STATUS read well before each marked pair, then one whose sampling cycle meets the pair."""
+    for mark in marks:
+        parity = mark & 1
+        offset = MARK_OFFSETS[parity][used[parity] % len(MARK_OFFSETS[parity])]
+        used[parity] += 1
+        c.wait_pairs(mark - 400)
+        c.read(bm.STATUS)
+        c.read_status_at(mark, offset)
+
+
 def after_frame_start(session, position_after, kind=None):
     """A pair count just past the decision window of the first frame (of kind) that starts after position_after."""
     for position, entry in frame_starts(session):
@@ -382,7 +420,7 @@
 STEP_SKIP = (1 << 31) + (1 << 20)
 
 RESET_VALUES = [
-    (bm.CONTROL, 0), (bm.STATUS, 0), (bm.STEP, 0x80000000), (bm.SF_BLOCKS, 415), (bm.SF_FORMAT, 0),
+    (bm.CONTROL, 0), (bm.STATUS, None), (bm.STEP, 0x80000000), (bm.SF_BLOCKS, 415), (bm.SF_FORMAT, 0),
     (bm.SOSF_INDEX, 0), (bm.SCRAMBLE_REF, 1), (bm.SCRAMBLE_DATA, 1), (bm.SPECTRUM, 0), (bm.FRAMES, 0),
     (bm.DUMMIES, 0), (bm.UNDERRUNS, 0), (bm.DROPPED, 0), (bm.COEF_ROW, 0), (bm.COEF_CMD, 0),
 ] + [(bm.COEF_STAGE + 4 * i, 0) for i in range(8)] + [(bm.COEF_READBACK + 4 * i, 0) for i in range(8)]
@@ -420,14 +458,14 @@
     c.read(bm.DROPPED, 3)
     c.enable()
     c.wait_pairs(16)
-    c.read(bm.STATUS, 1)
+    c.read(bm.STATUS)
     c.read(bm.CONTROL, 1)
     c.wait_pairs(600)
     c.config(blocks=2, format=9, sosf=0x3C, ref=0x0F0F0, data=0x3FFFF)
     session = preview(c, 20000)
     c.wait_pairs(commit_wait(session, 2))
     c.commit()
-    c.read(bm.STATUS, 3)
+    c.read(bm.STATUS)
     c.read(bm.CONTROL, 3)
     c.write(bm.STEP, 0x40000000, resp=bm.SLVERR)
     c.write(bm.SF_FORMAT, 1, resp=bm.SLVERR)
@@ -435,7 +473,7 @@
     c.read(bm.SF_FORMAT, 9)
     session = preview(c, 30000)
     c.wait_pairs(mid_superframe_wait(session, 3))
-    c.read(bm.STATUS, 1)
+    c.read(bm.STATUS)
     c.read(bm.FRAMES)
     c.read(bm.DUMMIES)
     release, _, _ = after_frame_start(session, session.timeline.start(3), kind="dummy")
@@ -445,12 +483,12 @@
     timeline = session.timeline
     c.wait_pairs(stop_wait(session, position_after=timeline.base1(release) + 9000, kind="dummy"))
     c.stop()
-    c.read(bm.STATUS, 9)
+    c.read(bm.STATUS)
     c.read(bm.CONTROL, 0)
     c.write(bm.CONTROL, 1, resp=bm.SLVERR)
     c.wait_end()
     c.counters()
-    c.read(bm.STATUS, 0)
+    c.read(bm.STATUS)
     shadows(c)
     c.add("end")
     return c
@@ -498,7 +536,8 @@
 
 
 def marker_case(taps, tables):
-    """Lane 0 skipping tap TAPS/2 at a marked pair, step changes at m + 8, refused writes."""
+    """Lane 0 skipping tap TAPS/2 at a marked pair, step changes at m + 8, refused writes, and SF_TOGGLE
+    read before and against the marked pairs of one-block superframes."""
     c = Case("marker", taps, tables, seed=3)
     c.coef_table(0)
     c.config(blocks=1, format=2, sosf=0x81)
@@ -527,7 +566,7 @@
     c.write(bm.STEP, STEP_06, resp=bm.SLVERR)
     c.write(bm.SOSF_INDEX, 7, resp=bm.SLVERR)
     c.read(bm.STEP, STEP_SKIP)
-    c.read(bm.STATUS, 3)
+    c.read(bm.STATUS)
     # the first step sets the NCO phase so that a later marker falls on a skip of lane 0
     probe = preview(c, 3000)
     window = (probe.commit_log[0].t_min, probe.commit_log[0].t_max)
@@ -536,8 +575,12 @@
     session = preview(c, 30000)
     if session.timeline.sf_config[1][bm.STEP] != STEP_SKIP:
         raise bm.ModelError("the commit of the skip step missed superframe 1")
-    c.wait_pairs(mid_superframe_wait(session, superframe + 1))
-    c.read(bm.STATUS, 1)
+    middle = mid_superframe_wait(session, superframe + 1)
+    used = {0: 0, 1: 0}
+    # from superframe 2 on, once the commit of the skip step has taken effect
+    reads_at_marks(c, [m for m in session.marks[2:] if m < middle - 500], used)
+    c.wait_pairs(middle)
+    c.read(bm.STATUS)
     c.write(bm.STEP, STEP_06)
     c.write(bm.SOSF_INDEX, 0x42)
     session = preview(c, 40000)
@@ -545,9 +588,13 @@
     c.commit()
     c.read(bm.CONTROL, 3)
     session = preview(c, 60000)
-    c.wait_pairs(stop_wait(session, position_after=session.timeline.start(superframe + 3) + 400))
+    stop = stop_wait(session, position_after=session.timeline.start(superframe + 3) + 400)
+    reads_at_marks(c, [m for m in session.marks[superframe + 3:] if m < stop - 100], used)
+    c.wait_pairs(stop)
     c.stop()
+    c.read(bm.STATUS)
     c.wait_end()
+    c.read(bm.STATUS)
     c.read(bm.STEP, STEP_06)
     c.read(bm.SCRAMBLE_REF, 0x5)
     c.counters()
@@ -619,7 +666,7 @@
                  bm.COEF_READBACK + 28):
         c.write(addr, 0xFFFFFFFF, resp=bm.SLVERR)
     c.read(bm.ID)
-    c.read(bm.STATUS, 0)
+    c.read(bm.STATUS)
     c.write(bm.STEP + 3, 0x9ABCDEF0)
     c.read(bm.STEP + 1, 0x9ABCDEF0)
     c.write(bm.STEP, 0x00110000, strb=0x4)
@@ -692,10 +739,20 @@
 
 
 def restart_case(taps, tables):
-    """A stop whose last data frame spans the superframe end, then a restart with the frames left."""
+    """A stop whose last data frame spans the superframe end, then a restart with the frames left.
+    SF_TOGGLE is 1 from a run of dummy frames before, held through the stop and not cleared by the start."""
     c = Case("restart", taps, tables, seed=6)
     c.coef_table(0)
     c.config(blocks=1, format=1, sosf=0x18, step=STEP_HALF, ref=0x0ABCD, data=0x10001)
+    # dummy frames alone over three superframes leave SF_TOGGLE at 1 for the stop and restart below
+    c.enable()
+    session = preview(c, 20000)
+    c.wait_pairs(stop_wait(session, position_after=bm.FIRST_PL))
+    c.stop()
+    c.wait_end()
+    if toggle_after(c) != 1:
+        raise bm.ModelError("the run of dummy frames leaves SF_TOGGLE at 0")
+    c.read(bm.STATUS)
     c.stream(frame(80, 4, 0x0F) + frame(81, 20, 0x4E, pilots=True) + frame(82, 8, 0x71)
              + frame(83, 6, 0x22) + frame(84, 3, 0x35))
     c.stream_wait()
@@ -709,20 +766,20 @@
                 and previous.stored.slots >= 8)
     c.wait_pairs(stop_wait(session, position_after=800, want=spans))
     c.stop()
-    c.read(bm.STATUS, 9)
+    c.read(bm.STATUS)
     c.write(bm.CONTROL, 1, resp=bm.SLVERR)
     c.write(bm.CONTROL, 0)
     c.read(bm.CONTROL, 0)
     c.wait_end()
-    c.read(bm.STATUS, 0)
+    c.read(bm.STATUS)
     c.read(bm.FRAMES)
     c.write(bm.CONTROL, 2)
-    c.read(bm.STATUS, 0)
+    c.read(bm.STATUS)
     c.read(bm.CONTROL, 0)
     c.write(bm.SF_FORMAT, 3)
     c.write(bm.CONTROL, 3)
     c.wait_pairs(20)
-    c.read(bm.STATUS, 1)
+    c.read(bm.STATUS)
     c.read(bm.CONTROL, 1)
     c.write(bm.CONTROL, 1)
     c.read(bm.SF_FORMAT, 3)
@@ -736,7 +793,8 @@
 
 
 def core_reset_case(taps, tables):
-    """The core reset alone in mid-traffic with the mapper in mid-frame, then after a stop."""
+    """The core reset alone in mid-traffic with the mapper in mid-frame, then after a stop, then in
+    mid-traffic again with STATUS in the first cycle after it. Each clears SF_TOGGLE from 1."""
     c = Case("core_reset", taps, tables, seed=7)
     c.coef_table(0)
     c.config(blocks=3, format=8, sosf=0x66, step=STEP_06, ref=0x3C3C3, data=0x05A5A)
@@ -745,11 +803,13 @@
     c.stream_wait()
     c.enable()
     session = preview(c, 20000)
+    c.wait_pairs(mid_superframe_wait(session, 0))
+    c.read(bm.STATUS)
     c.wait_pairs(mid_superframe_wait(session, 0) + 300)
     c.read(bm.FRAMES)
     c.reset_assert(core=True)
     c.wait_cycles(8)
-    c.read(bm.STATUS, bm.STATUS_CORE_RESET)
+    c.read(bm.STATUS)
     c.read(bm.FRAMES, resp=bm.SLVERR)
     c.read(bm.DROPPED, resp=bm.SLVERR)
     c.write(bm.CONTROL, 1, resp=bm.SLVERR)
@@ -763,7 +823,7 @@
     c.read(bm.DROPPED, 30 * 80 - partial)
     c.read(bm.FRAMES, 0)
     c.read(bm.CONTROL, 0)
-    c.read(bm.STATUS, 0)
+    c.read(bm.STATUS)
     shadows(c)
     c.enable()
     session = preview(c, 20000)
@@ -772,19 +832,30 @@
     c.wait_end()
     c.counters()
     # a core reset while stopped, after the lanes' clock gate has closed
+    c.read(bm.STATUS)
     c.wait_cycles(50)
     c.reset_assert(core=True)
     c.wait_cycles(10)
-    c.read(bm.STATUS, bm.STATUS_CORE_RESET)
+    c.read(bm.STATUS)
     c.reset_release(core=True, access=bm.DUMMIES)
-    c.read(bm.STATUS, 0)
+    c.read(bm.STATUS)
     c.counters()
+    # a core reset in mid-traffic once the toggle is 1, with STATUS in the first cycle after it
+    c.config(step=STEP_HALF, blocks=1)
+    c.enable()
+    session = preview(c, 20000)
+    c.wait_pairs(mid_superframe_wait(session, 0))
+    c.read(bm.STATUS)
+    c.reset_assert(core=True)
+    c.reset_release(core=True, access=bm.STATUS)
+    c.read(bm.STATUS)
     c.add("end")
     return c
 
 
 def axi_reset_case(taps, tables):
-    """The register-port reset alone in mid-traffic, then both resets together in mid-traffic."""
+    """The register-port reset alone in mid-traffic, again across a marked pair, then both resets
+    together in mid-traffic. SF_TOGGLE goes on through the register-port reset alone."""
     c = Case("axi_reset", taps, tables, seed=8)
     c.coef_table(0)
     c.config(blocks=2, format=10, sosf=0x90, step=STEP_HALF, ref=0x22222, data=0x13131)
@@ -799,10 +870,10 @@
     session = preview(c, 20000)
     c.wait_pairs(commit_wait(session, 0))
     c.commit()
-    c.read(bm.STATUS, 3)
+    c.read(bm.STATUS)
     c.reset_assert(axi=True)
     c.reset_release(axi=True, access=bm.SF_FORMAT)
-    c.read(bm.STATUS, 1)
+    c.read(bm.STATUS)
     c.read(bm.CONTROL, 1)
     c.read(bm.COEF_ROW, 0)
     c.read(bm.COEF_STAGE, 0)
@@ -816,9 +887,19 @@
     c.commit()
     session = preview(c, 30000)
     c.wait_pairs(mid_superframe_wait(session, 2))
-    c.read(bm.STATUS, 1)
+    c.read(bm.STATUS)
     shadows(c)
-    c.wait_pairs(stop_wait(session, position_after=session.timeline.start(2) + 800))
+    # the register-port reset again, with superframe 3's marked pair inside it and STATUS in the first
+    # cycle after it
+    stop = stop_wait(session, position_after=session.timeline.start(2) + 800)
+    mark = session.marks[3]
+    if mark + 200 > stop:
+        raise bm.ModelError("the stop comes before superframe 3's marked pair")
+    c.wait_pairs(mark - 20)
+    c.reset_assert(axi=True)
+    c.reset_release(axi=True, access=bm.STATUS)
+    c.read(bm.STATUS)
+    c.wait_pairs(stop)
     c.stop()
     c.wait_end()
     c.counters()
@@ -827,6 +908,8 @@
     c.stream(frame(103, 15, 0x4E))
     c.stream_wait()
     c.enable()
+    c.wait_pairs(600)
+    c.read(bm.STATUS)
     c.wait_pairs(700)
     c.reset_assert(core=True, axi=True)
     c.reset_release(core=True, axi=True)
@@ -855,8 +938,10 @@
     return c
 
 
-def sustained_case(name, seed, taps, tables, fields, payload_seed, invert=False):
-    """One 415-block superframe at 0.95 of 2^32, with the mapper streaming data frames while the buffer is read."""
+def sustained_case(name, seed, taps, tables, fields, payload_seed, invert=False, toggle=False):
+    """One 415-block superframe at 0.95 of 2^32, with the mapper streaming data frames while the buffer is read.
+    With toggle, the run goes on through a second superframe of dummy frames, and STATUS is read in both
+    and against the second one's marked pair."""
     c = Case(name, taps, tables, seed=seed)
     c.workload = True
     c.coef_table(0)
@@ -890,13 +975,24 @@
     c.enable()
     c.wait_pairs(10)
     c.stream(items)
-    session = preview(c, 330000)
-    last_data = max(p for p, f in frame_starts(session) if f.kind == "data")
-    c.wait_pairs(stop_wait(session, position_after=last_data + 1))
+    if toggle:
+        session = preview(c, 700000)
+        last_data = max(p for p, f in frame_starts(session) if f.kind == "data")
+        mark = session.marks[1]
+        c.wait_pairs(mid_superframe_wait(session, 0))
+        c.read(bm.STATUS)
+        c.read_status_at(mark, 0)
+        c.wait_pairs(mark + 1000)
+        c.read(bm.STATUS)
+        c.wait_pairs(stop_wait(session, position_after=max(last_data, session.timeline.start(1)) + 1000))
+    else:
+        session = preview(c, 330000)
+        last_data = max(p for p, f in frame_starts(session) if f.kind == "data")
+        c.wait_pairs(stop_wait(session, position_after=last_data + 1))
     c.stop()
     c.wait_end()
     c.counters()
-    c.read(bm.STATUS, 0)
+    c.read(bm.STATUS)
     if invert:
         c.read(bm.SPECTRUM, bm.SPECTRUM_INVERT)
     c.add("end")
@@ -909,9 +1005,9 @@
 
 
 def spectrum_sustained_case(taps, tables):
-    """The sustained workload with INVERT at 1 from the enable."""
+    """The sustained workload with INVERT at 1 from the enable, then a second superframe with SF_TOGGLE read."""
     fields = dict(format=0x7, sosf=0x3D, step=STEP_095, ref=0x1B2A9, data=0x26E4D)
-    return sustained_case("spectrum_sustained", 12, taps, tables, fields, 3000, invert=True)
+    return sustained_case("spectrum_sustained", 12, taps, tables, fields, 3000, invert=True, toggle=True)
 
 
 def spectrum_case(taps, tables):
@@ -921,7 +1017,7 @@
     invert = bm.SPECTRUM_INVERT
 
     # register and map
-    c.read(bm.ID, 0xBA150200 | taps)
+    c.read(bm.ID)
     c.read(bm.SPECTRUM, 0)
     c.read(0x02C, resp=bm.DECERR)
     c.write(0x02C, 0xFFFFFFFF, resp=bm.DECERR)
@@ -947,18 +1043,18 @@
     c.stream_wait()
     c.enable()
     c.wait_pairs(20)
-    c.read(bm.STATUS, 1)
+    c.read(bm.STATUS)
     c.read(bm.SPECTRUM, invert)
     c.write(bm.SPECTRUM, 0)
     session = preview(c, 20000)
     c.wait_pairs(commit_wait(session, 1))
     c.commit()
-    c.read(bm.STATUS, 3)
+    c.read(bm.STATUS)
     c.write(bm.SPECTRUM, invert, resp=bm.SLVERR)
     c.read(bm.SPECTRUM, 0)
     session = preview(c, 30000)
     c.wait_pairs(mid_superframe_wait(session, 2))
-    c.read(bm.STATUS, 1)
+    c.read(bm.STATUS)
     c.write(bm.SPECTRUM, invert)
     session = preview(c, 40000)
     c.wait_pairs(commit_wait(session, 3))
@@ -981,11 +1077,11 @@
     c.wait_pairs(mid_superframe_wait(session, 0) + 200)
     c.reset_assert(core=True)
     c.wait_cycles(8)
-    c.read(bm.STATUS, bm.STATUS_CORE_RESET)
+    c.read(bm.STATUS)
     c.read(bm.SPECTRUM, invert)
     c.reset_release(core=True, access=bm.FRAMES)
     c.read(bm.SPECTRUM, invert)
-    c.read(bm.STATUS, 0)
+    c.read(bm.STATUS)
     c.reset_assert(axi=True)
     c.reset_release(axi=True, access=bm.SPECTRUM)
     shadows(c)
@@ -1001,10 +1097,10 @@
     session = preview(c, 20000)
     c.wait_pairs(commit_wait(session, 0))
     c.commit()
-    c.read(bm.STATUS, 3)
+    c.read(bm.STATUS)
     c.reset_assert(axi=True)
     c.reset_release(axi=True, access=bm.SPECTRUM)
-    c.read(bm.STATUS, 1)
+    c.read(bm.STATUS)
     c.read(bm.CONTROL, 1)
     session = preview(c, 20000)
     c.wait_pairs(mid_superframe_wait(session, 1))
