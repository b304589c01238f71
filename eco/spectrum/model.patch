diff --git a/model/balsas_model.py b/model/balsas_model.py
index aa467d2..8734db8 100644
--- a/model/balsas_model.py
+++ b/model/balsas_model.py
@@ -38,6 +38,7 @@ DUMMY_FRAME_SYMBOLS = HEADER_SYMBOLS + SLOT_SYMBOLS * DUMMY_SLOTS
 BUFFER_WORDS = 2048
 START_WORDS = 683
 TAG_DESCRIPTOR = 0x8
+VERSION = 2
 
 # Register map
 ID = 0x000
@@ -49,6 +50,7 @@ SF_FORMAT = 0x018
 SOSF_INDEX = 0x01C
 SCRAMBLE_REF = 0x020
 SCRAMBLE_DATA = 0x024
+SPECTRUM = 0x028
 FRAMES = 0x030
 DUMMIES = 0x034
 UNDERRUNS = 0x038
@@ -69,6 +71,7 @@ CONFIG_MASKS = {
     SOSF_INDEX: 0xFF,
     SCRAMBLE_REF: 0x3FFFF,
     SCRAMBLE_DATA: 0x3FFFF,
+    SPECTRUM: 0x1,
 }
 CONFIG_RESET = {
     STEP: 0x80000000,
@@ -77,6 +80,7 @@ CONFIG_RESET = {
     SOSF_INDEX: 0,
     SCRAMBLE_REF: 0x00001,
     SCRAMBLE_DATA: 0x00001,
+    SPECTRUM: 0,
 }
 COUNTERS = (FRAMES, DUMMIES, UNDERRUNS, DROPPED)
 COUNTER_NAMES = {FRAMES: "FRAMES", DUMMIES: "DUMMIES", UNDERRUNS: "UNDERRUNS", DROPPED: "DROPPED"}
@@ -85,6 +89,7 @@ STATUS_RUNNING = 1
 STATUS_COMMIT_PENDING = 2
 STATUS_CORE_RESET = 4
 STATUS_STOPPING = 8
+SPECTRUM_INVERT = 1
 
 # Timing bounds that keep the stimulus out of the tolerance windows.  Times are
 # NCO cycles of the run: pair k is made in NCO cycle k.
@@ -747,6 +752,9 @@ class Session:
             r = np.where(reference, rotation_sequence(config[SCRAMBLE_REF], length),
                          rotation_sequence(config[SCRAMBLE_DATA], length))
             rot_i, rot_q = rotate(field_i, field_q, r)
+            # conjugate, with the setting of its own superframe
+            if config[SPECTRUM] & SPECTRUM_INVERT:
+                rot_q = -rot_q
             stop = min(length, total - start)
             stream_i[start:start + stop] = rot_i[:stop]
             stream_q[start:start + stop] = rot_q[:stop]
@@ -1005,7 +1013,7 @@ class Model:
     def access_read(self, addr):
         addr &= 0xFFC
         if addr == ID:
-            return OKAY, 0xBA150100 | self.taps
+            return OKAY, 0xBA150000 | (VERSION << 8) | self.taps
         if addr == CONTROL:
             return OKAY, (1 if self.enable else 0) | (2 if self.pending_now() else 0)
         if addr == STATUS:
diff --git a/model/make_cases.py b/model/make_cases.py
index 50ecad2..a2ddc1b 100755
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -383,8 +383,8 @@ STEP_SKIP = (1 << 31) + (1 << 20)
 
 RESET_VALUES = [
     (bm.CONTROL, 0), (bm.STATUS, 0), (bm.STEP, 0x80000000), (bm.SF_BLOCKS, 415), (bm.SF_FORMAT, 0),
-    (bm.SOSF_INDEX, 0), (bm.SCRAMBLE_REF, 1), (bm.SCRAMBLE_DATA, 1), (bm.FRAMES, 0), (bm.DUMMIES, 0),
-    (bm.UNDERRUNS, 0), (bm.DROPPED, 0), (bm.COEF_ROW, 0), (bm.COEF_CMD, 0),
+    (bm.SOSF_INDEX, 0), (bm.SCRAMBLE_REF, 1), (bm.SCRAMBLE_DATA, 1), (bm.SPECTRUM, 0), (bm.FRAMES, 0),
+    (bm.DUMMIES, 0), (bm.UNDERRUNS, 0), (bm.DROPPED, 0), (bm.COEF_ROW, 0), (bm.COEF_CMD, 0),
 ] + [(bm.COEF_STAGE + 4 * i, 0) for i in range(8)] + [(bm.COEF_READBACK + 4 * i, 0) for i in range(8)]
 
 
@@ -612,7 +612,7 @@ def coef_case(taps, tables):
     and after a stop, each table then run and compared."""
     c = Case("coef", taps, tables, seed=5)
     c.read(bm.ID)
-    for addr in (0x00C, 0x028, 0x02C, 0x048, 0x07C, 0x0E0, 0x100, 0x800, 0xFFC):
+    for addr in (0x00C, 0x02C, 0x048, 0x07C, 0x0E0, 0x100, 0x800, 0xFFC):
         c.read(addr, resp=bm.DECERR)
         c.write(addr, 0x12345678, resp=bm.DECERR)
     for addr in (bm.ID, bm.STATUS, bm.FRAMES, bm.DUMMIES, bm.UNDERRUNS, bm.DROPPED, bm.COEF_READBACK,
@@ -855,12 +855,14 @@ def coef_resets_case(taps, tables):
     return c
 
 
-def workload_case(taps, tables):
-    """Sustained workload: one 415-block superframe at 0.95 of 2^32 with the mapper streaming data."""
-    c = Case("workload", taps, tables, seed=10)
+def sustained_case(name, seed, taps, tables, fields, payload_seed, invert=False):
+    """One 415-block superframe at 0.95 of 2^32, with the mapper streaming data frames while the buffer is read."""
+    c = Case(name, taps, tables, seed=seed)
     c.workload = True
     c.coef_table(0)
-    c.config(blocks=415, format=0xE, sosf=0xB4, step=STEP_095, ref=0x2F0F1, data=0x0F3C5)
+    c.config(blocks=415, **fields)
+    if invert:
+        c.write(bm.SPECTRUM, bm.SPECTRUM_INVERT)
     sizes = [200, 0, 360, 17, 1, 64, 511, 96, 3, 0, 250, 33, 1, 128]
     items = []
     symbols = 0
@@ -871,7 +873,7 @@ def workload_case(taps, tables):
         pilots = n % 3 != 1
         if symbols + bm.frame_symbol_count(slots, pilots) > capacity - 8000:
             break
-        items += frame(1000 + n, slots, (0x11 * n) & 0x7F, pilots=pilots)
+        items += frame(payload_seed + n, slots, (0x11 * n) & 0x7F, pilots=pilots)
         symbols += bm.frame_symbol_count(slots, pilots)
         n += 1
     # the first frame's start is in the buffer before the enable, and the mapper streams the rest
@@ -889,19 +891,139 @@ def workload_case(taps, tables):
     c.wait_pairs(10)
     c.stream(items)
     session = preview(c, 330000)
-    timeline = session.timeline
     last_data = max(p for p, f in frame_starts(session) if f.kind == "data")
     c.wait_pairs(stop_wait(session, position_after=last_data + 1))
     c.stop()
     c.wait_end()
     c.counters()
     c.read(bm.STATUS, 0)
+    if invert:
+        c.read(bm.SPECTRUM, bm.SPECTRUM_INVERT)
+    c.add("end")
+    return c
+
+
+def workload_case(taps, tables):
+    """Sustained workload, the activity for power."""
+    return sustained_case("workload", 10, taps, tables, dict(format=0xE, sosf=0xB4, step=STEP_095, ref=0x2F0F1, data=0x0F3C5), 1000)
+
+
+def spectrum_sustained_case(taps, tables):
+    """The sustained workload with INVERT at 1 from the enable."""
+    fields = dict(format=0x7, sosf=0x3D, step=STEP_095, ref=0x1B2A9, data=0x26E4D)
+    return sustained_case("spectrum_sustained", 12, taps, tables, fields, 3000, invert=True)
+
+
+def spectrum_case(taps, tables):
+    """SPECTRUM's reset value and read-back, ID version 2, INVERT at enable and changed by commits in
+    both directions, a write refused while a commit is pending, and each reset alone with INVERT at 1."""
+    c = Case("spectrum", taps, tables, seed=11)
+    invert = bm.SPECTRUM_INVERT
+
+    # register and map
+    c.read(bm.ID, 0xBA150200 | taps)
+    c.read(bm.SPECTRUM, 0)
+    c.read(0x02C, resp=bm.DECERR)
+    c.write(0x02C, 0xFFFFFFFF, resp=bm.DECERR)
+    c.write(bm.SPECTRUM, 0xFFFFFFFF)
+    c.read(bm.SPECTRUM, invert)
+    c.write(bm.SPECTRUM, 0xFFFFFFFE, strb=0xE)
+    c.read(bm.SPECTRUM, invert)
+    c.write(bm.SPECTRUM, 0xFFFFFFFE, strb=0x0)
+    c.read(bm.SPECTRUM, invert)
+    c.write(bm.SPECTRUM + 2, 0xFFFFFFFE)
+    c.read(bm.SPECTRUM + 3, 0)
+    c.write(bm.SPECTRUM, 0x1, strb=0x0)
+    c.read(bm.SPECTRUM, 0)
+    c.write(bm.SPECTRUM, 0x00000301, strb=0x1)
+    c.read(bm.SPECTRUM, invert)
+    c.read(0x02C, resp=bm.DECERR)
+
+    # INVERT from the enable, cleared at superframe 2 and set again at superframe 4
+    c.coef_table(1)
+    c.config(blocks=1, format=0xD, sosf=0x2E, step=STEP_06, ref=0x1D2C3, data=0x0B0B5)
+    c.stream(frame(120, 9, 0x0C, pilots=True) + frame(121, 24, 0x37, pilots=True) + frame(122, 3, 0x52)
+             + frame(123, 14, 0x66))
+    c.stream_wait()
+    c.enable()
+    c.wait_pairs(20)
+    c.read(bm.STATUS, 1)
+    c.read(bm.SPECTRUM, invert)
+    c.write(bm.SPECTRUM, 0)
+    session = preview(c, 20000)
+    c.wait_pairs(commit_wait(session, 1))
+    c.commit()
+    c.read(bm.STATUS, 3)
+    c.write(bm.SPECTRUM, invert, resp=bm.SLVERR)
+    c.read(bm.SPECTRUM, 0)
+    session = preview(c, 30000)
+    c.wait_pairs(mid_superframe_wait(session, 2))
+    c.read(bm.STATUS, 1)
+    c.write(bm.SPECTRUM, invert)
+    session = preview(c, 40000)
+    c.wait_pairs(commit_wait(session, 3))
+    c.commit()
+    c.write(bm.SPECTRUM, 0, resp=bm.SLVERR)
+    c.read(bm.SPECTRUM, invert)
+    session = preview(c, 60000)
+    c.wait_pairs(stop_wait(session, position_after=session.timeline.start(4) + 800))
+    c.stop()
+    c.wait_end()
+    c.counters()
+
+    # core reset alone in mid-traffic, then a register-port reset reloads the reset value
+    c.coef_table(2)
+    c.config(blocks=2, format=0x3, sosf=0x71, step=STEP_SKIP, ref=0x3A001, data=0x00F0F)
+    c.stream(frame(125, 20, 0x1F, pilots=True) + frame(126, 6, 0x44))
+    c.stream_wait()
+    c.enable()
+    session = preview(c, 20000)
+    c.wait_pairs(mid_superframe_wait(session, 0) + 200)
+    c.reset_assert(core=True)
+    c.wait_cycles(8)
+    c.read(bm.STATUS, bm.STATUS_CORE_RESET)
+    c.read(bm.SPECTRUM, invert)
+    c.reset_release(core=True, access=bm.FRAMES)
+    c.read(bm.SPECTRUM, invert)
+    c.read(bm.STATUS, 0)
+    c.reset_assert(axi=True)
+    c.reset_release(axi=True, access=bm.SPECTRUM)
+    shadows(c)
+
+    # register-port reset alone in mid-traffic with a commit of INVERT = 0 pending
+    c.config(blocks=2, format=0x9, sosf=0xC8, step=STEP_03, ref=0x0F00D, data=0x1CAFE)
+    c.write(bm.SPECTRUM, invert)
+    c.stream(frame(127, 18, 0x3A, pilots=True) + frame(128, 40, 0x5B, pilots=True) + frame(129, 2, 0x0E))
+    c.stream_wait()
+    c.enable()
+    c.wait_pairs(200)
+    c.write(bm.SPECTRUM, 0)
+    session = preview(c, 20000)
+    c.wait_pairs(commit_wait(session, 0))
+    c.commit()
+    c.read(bm.STATUS, 3)
+    c.reset_assert(axi=True)
+    c.reset_release(axi=True, access=bm.SPECTRUM)
+    c.read(bm.STATUS, 1)
+    c.read(bm.CONTROL, 1)
+    session = preview(c, 20000)
+    c.wait_pairs(mid_superframe_wait(session, 1))
+    c.write(bm.SPECTRUM, 0)
+    session = preview(c, 30000)
+    c.wait_pairs(commit_wait(session, 1))
+    c.commit()
+    session = preview(c, 40000)
+    c.wait_pairs(stop_wait(session, position_after=session.timeline.start(2) + 800))
+    c.stop()
+    c.wait_end()
+    c.counters()
+    c.read(bm.SPECTRUM, 0)
     c.add("end")
     return c
 
 
 CASES = [frames_case, steps_case, marker_case, underrun_case, coef_case, restart_case, core_reset_case,
-         axi_reset_case, coef_resets_case, workload_case]
+         axi_reset_case, coef_resets_case, workload_case, spectrum_case, spectrum_sustained_case]
 
 
 def design_taps():
