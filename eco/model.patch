--- a/model/trr_model.py
+++ b/model/trr_model.py
@@ -13,6 +13,7 @@
 LINE_PITCH = 0x02
 ALONG_CLAMP = 0x03
 CROSS_CLAMP = 0x04
+LINE_COUNT = 0x05
 ZONE_OFFSET = 0x08
 
 # STATUS BITS
@@ -207,6 +208,7 @@
         self.active = Registers(zones)
         self.live_status = 0
         self.active_status = 0
+        self.line_count = MASK24  # reset value, never read
         self.framed = False
         self.swath_start = True
         self.requests = []
@@ -239,7 +241,7 @@
 
     # Configuration
     def known(self, address):
-        if address in (CONTROL, STATUS, LINE_PITCH, ALONG_CLAMP, CROSS_CLAMP):
+        if address in (CONTROL, STATUS, LINE_PITCH, ALONG_CLAMP, CROSS_CLAMP, LINE_COUNT):
             return True
         return ZONE_OFFSET <= address < ZONE_OFFSET + self.zones
 
@@ -271,7 +273,7 @@
             self.shadow.along_clamp = data & 0x3FF
         elif address == CROSS_CLAMP:
             self.shadow.cross_clamp = data & 0x3FF
-        elif self.known(address):
+        elif ZONE_OFFSET <= address < ZONE_OFFSET + self.zones:
             self.shadow.zone_offsets[address - ZONE_OFFSET] = data & 0xFFFF
 
     def readback_value(self, address):
@@ -283,6 +285,8 @@
             return self.active.along_clamp
         if address == CROSS_CLAMP:
             return self.active.cross_clamp
+        if address == LINE_COUNT:
+            return self.line_count
         if ZONE_OFFSET <= address < ZONE_OFFSET + self.zones:
             return self.active.zone_offsets[address - ZONE_OFFSET]
         return 0
@@ -302,6 +306,7 @@
             self.swath_kernels = []
         self.active = self.shadow.copy()
         self.active_status = self.live_status
+        self.line_count = (self.line_count + 1) & MASK24
         for word in self.requests:
             value = self.readback_value((word >> 24) & 0x7F)
             self.output.append((1, 1, (word & 0xFF000000) | value))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -170,6 +170,25 @@
         out = model.render(ref, on_path(3), 4)
         self.assertEqual(out, [(1, 1, 0x81000001), (1, 1, 0x81000000), (1, 1, 0x81000000)])
 
+    def test_line_count(self):
+        # a dropped pixel packet is not a line, and SWATH_START does not restart the count
+        ref = pixel_line(self.lines[5]) + config([wr(model.CONTROL, 1), rd(model.LINE_COUNT)])
+        ref += pixel_line(self.lines[0]) + pixel_line(self.lines[1])
+        ref += config([wr(model.LINE_COUNT, 0x123456), rd(model.LINE_COUNT), rd(model.STATUS)])
+        ref += pixel_line(self.lines[2])
+        ref += config([wr(model.CONTROL, 1), rd(model.LINE_COUNT, 0xFFFFFF)]) + pixel_line(self.lines[3])
+        out = model.render(ref, on_path(4), 4)
+        self.assertEqual(out, [(1, 1, 0x85000000), (1, 1, 0x85000002), (1, 1, 0x81000000), (1, 1, 0x85000003)])
+
+    def test_line_count_wrap(self):
+        renderer = model.Renderer(on_path(2), 4)
+        renderer.line_count = 0xFFFFFE
+        ref = config([rd(model.LINE_COUNT)]) + pixel_line(self.lines[0])
+        ref += config([rd(model.LINE_COUNT)]) + pixel_line(self.lines[1])
+        for beat in ref:
+            renderer.beat(*beat)
+        self.assertEqual(renderer.finish(), [(1, 1, 0x85FFFFFF), (1, 1, 0x85000000)])
+
     def test_framing_and_records(self):
         # a pixel packet before the first configuration packet takes no record
         ref = pixel_line(self.lines[5]) + config([wr(model.CONTROL, 1)])
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,7 +10,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 import trr_model as model  # noqa: E402
 from trr_model import (  # noqa: E402
-    ALONG_CLAMP, CONTROL, CROSS_CLAMP, LINE_PITCH, STATUS, ZONE_OFFSET,
+    ALONG_CLAMP, CONTROL, CROSS_CLAMP, LINE_COUNT, LINE_PITCH, STATUS, ZONE_OFFSET,
     read_command as rd, write_command as wr,
 )
 
@@ -171,7 +171,7 @@
     # swath A for lines 0 to 9, swath B from line 10 without closing copies of swath A
     gaps = {
         0: [packet([wr(CONTROL, 1), wr(LINE_PITCH, 0x100), wr(ALONG_CLAMP, 768), wr(CROSS_CLAMP, 768)]
-                   + [wr(ZONE_OFFSET + z, centres[z]) for z in range(zones)] + [rd(LINE_PITCH)]),
+                   + [wr(ZONE_OFFSET + z, centres[z]) for z in range(zones)] + [rd(LINE_PITCH), rd(LINE_COUNT)]),
             packet([rd(STATUS)])],
         1: [packet([rd(CONTROL), rd(ALONG_CLAMP, 0x5A5A5A), rd(LINE_PITCH), wr(LINE_PITCH, 0x102),
                     rd(ZONE_OFFSET)], later_tuser=0)],
@@ -180,16 +180,22 @@
             packet([rd(CROSS_CLAMP), rd(LINE_PITCH)])],
         3: [packet([rd(STATUS), wr(CROSS_CLAMP, 0x3FF), rd(CROSS_CLAMP)])],
         4: [packet([rd(STATUS), wr(STATUS, 0x000008), rd(STATUS)])],
-        5: [packet([wr(0x05, 0x123456), rd(0x7F), wr(CONTROL, 0x000002)]),
+        5: [packet([wr(0x06, 0x123456), rd(0x7F), wr(CONTROL, 0x000002)]),
             packet([rd(bad_zone), rd(STATUS), rd(CONTROL)])],
         6: [packet([wr(STATUS, 0xFFFFFF), rd(STATUS)]),
             packet([wr(ALONG_CLAMP, 300), wr(CROSS_CLAMP, 200), rd(ALONG_CLAMP), rd(CROSS_CLAMP), rd(last_zone)])],
         7: [packet([wr(ZONE_OFFSET, 0xAB8000)] + [wr(ZONE_OFFSET + z, -100 * z) for z in range(1, zones)]
-                   + [wr(LINE_PITCH, 0xFE), rd(ZONE_OFFSET), rd(LINE_PITCH)])],
-        9: [packet([wr(ALONG_CLAMP, 768), wr(CROSS_CLAMP, 768)]
+                   + [wr(LINE_PITCH, 0xFE), rd(ZONE_OFFSET), rd(LINE_PITCH)]),
+            # LINE_COUNT is a known address, so its write is ignored and BAD_ADDRESS stays clear
+            packet([wr(LINE_COUNT, 0x5A5A5A), rd(LINE_COUNT)]),
+            packet([rd(STATUS)])],
+        # a write alone to an unknown address, cleared again before line 9
+        8: [packet([wr(bad_zone, 0x00ABCD)]),
+            packet([rd(STATUS)])],
+        9: [packet([wr(STATUS, 0x000004), wr(ALONG_CLAMP, 768), wr(CROSS_CLAMP, 768)]
                    + [wr(ZONE_OFFSET + z, centres[z]) for z in range(zones)]),
             packet([rd(LINE_PITCH)])],
-        10: [packet([wr(CONTROL, 1), rd(CONTROL), rd(STATUS)])],
+        10: [packet([wr(CONTROL, 1), rd(CONTROL), rd(STATUS), rd(LINE_COUNT)])],
         11: [packet([rd(LINE_PITCH)] + zone_reads[0:3])],
         12: [packet([rd(STATUS)] * 5)],
         13: [packet([rd(STATUS), rd(ALONG_CLAMP), rd(CROSS_CLAMP)]),
@@ -197,6 +203,8 @@
         14: [packet([wr(STATUS, 0x000003), rd(STATUS)] + zone_reads[3:6])],
         15: [packet([wr(ALONG_CLAMP, 100), wr(CROSS_CLAMP, 50), rd(ALONG_CLAMP)])],
         16: [packet([wr(LINE_PITCH, 0x100), rd(LINE_PITCH)] + zone_reads[6:8])],
+        # a readback alone of an unknown address
+        17: [packet([rd(0x7E), rd(STATUS)])],
         # after a one-beat line the packet is taken while that line's job still runs
         20: [packet([wr(LINE_PITCH, 0x0F8), wr(ALONG_CLAMP, 40), wr(CROSS_CLAMP, 10)])],
     }
@@ -295,6 +303,9 @@
         along, cross, yaw = model.record_fields(records[index])
         records[index] = model.record(along + 1536, cross - 1536, yaw)
     for n in range(300):
+        # the line count carries into bit 8 at line 256
+        if n == 256:
+            ref += packet([rd(LINE_COUNT)])
         last = line([(7 * c + 13 * n + (c * n) % 97) & 0xFFF for c in range(model.LINE_PIXELS)])
         ref += last
     closing(ref, records, last, path)
@@ -304,7 +315,7 @@
 def case_swaths(zones):
     rng = random.Random(505)
     centres = zone_centres(zones)
-    ref = setup(zones, offsets=centres, extra=[rd(STATUS)])
+    ref = setup(zones, offsets=centres, extra=[rd(STATUS), rd(LINE_COUNT)])
     path = Trajectory(rng, along=rng.randrange(1 << 24), cross=rng.randrange(1 << 24),
                       yaw=800, yaw_step=50, yaw_limit=200)
     records = path.take(10)
@@ -316,7 +327,7 @@
 
     second = [-(offset // 2) for offset in centres]
     ref += setup(zones, offsets=second, pitch=0x180, along=700, cross=500,
-                 extra=[rd(STATUS), rd(LINE_PITCH)])
+                 extra=[rd(STATUS), rd(LINE_PITCH), rd(LINE_COUNT)])
     path = Trajectory(rng, along=rng.randrange(1 << 24), cross=rng.randrange(1 << 24), pitch=0x180,
                       yaw=-2500, yaw_step=100, yaw_limit=500)
     records += path.take(10)
@@ -333,11 +344,13 @@
     segments = []
     centres = zone_centres(zones)
     plans = [
-        (setup(zones, offsets=centres, along=600, cross=700), {2: [packet([rd(STATUS), rd(ALONG_CLAMP)])]}, {5: 128}),
-        (packet([wr(CONTROL, 1), rd(LINE_PITCH), rd(ALONG_CLAMP), rd(CROSS_CLAMP), rd(STATUS)]),
-         {1: [packet([rd(ZONE_OFFSET), rd(ZONE_OFFSET + zones - 1)])]}, {}),
-        (setup(zones, offsets=[-z * 300 for z in range(zones)], pitch=0xC0), {4: [packet([rd(STATUS)])]}, {3: 300}),
-        (setup(zones, offsets=centres[::-1]), {}, {}),
+        (setup(zones, offsets=centres, along=600, cross=700, extra=[rd(LINE_COUNT)]),
+         {2: [packet([rd(STATUS), rd(ALONG_CLAMP), rd(LINE_COUNT)])]}, {5: 128}),
+        (packet([wr(CONTROL, 1), rd(LINE_COUNT), rd(ALONG_CLAMP), rd(CROSS_CLAMP), rd(STATUS)]),
+         {1: [packet([rd(ZONE_OFFSET), rd(ZONE_OFFSET + zones - 1), rd(LINE_PITCH), rd(LINE_COUNT)])]}, {}),
+        (setup(zones, offsets=[-z * 300 for z in range(zones)], pitch=0xC0, extra=[rd(LINE_COUNT)]),
+         {4: [packet([rd(STATUS), rd(LINE_COUNT)])]}, {3: 300}),
+        (setup(zones, offsets=centres[::-1], extra=[rd(LINE_COUNT)]), {}, {}),
     ]
     for first, gaps, lengths in plans:
         path = Trajectory(rng, along=rng.randrange(1 << 24), cross=rng.randrange(1 << 24),
