Counter clear, release 1.5: the reference model learns the clear.

A register write to LINES_ACCEPTED to MAX_LINE_CYCLES now clears that counter,
so a counter read after a clear can only be predicted from the model's count at
the moment of the clear. The model gains Block.clear_counter, a test that a
cleared block counts from zero, and the generator writes counts.hex, the status
after each line, for the two cases whose runs clear counters (crossing for the
regs run, wires64 for the backpressure run). The testbench patch 0003 reads it.

The two counts.hex files below are written by
    python3 model/gen_cases.py --case crossing --case wires64
and every other case file is unchanged (python3 model/gen_cases.py --check).

diff --git a/model/cgp_model/block.py b/model/cgp_model/block.py
index ffa0f5c..448f7b7 100644
--- a/model/cgp_model/block.py
+++ b/model/cgp_model/block.py
@@ -71,6 +71,17 @@ class Block:
             self.points_dropped = min(self.points_dropped + dropped, registers.COUNTER_MAX)
             self.records.extend(self.tracker.update(number, points, self.settings))
 
+    def clear_counter(self, address):
+        """A register write to a status counter clears it. Writes to other status addresses change nothing."""
+        if address == registers.LINES_ACCEPTED:
+            self.counters.lines_accepted = 0
+        elif address == registers.LINES_DROPPED:
+            self.counters.lines_dropped = 0
+        elif address == registers.POINTS_DROPPED:
+            self.points_dropped = 0
+        elif address == registers.TRACKER_FULL:
+            self.tracker.tracker_full = 0
+
     def status(self):
         """Status registers as (address, value) pairs, in the order of status.hex."""
         return [
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 2ec36c9..876396d 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -35,6 +35,12 @@ MATCHER_SETTINGS = (registers.DISP_MIN, registers.DISP_MAX, registers.BASELINE_A
                     registers.MERGE_WIDTH, registers.MERGE_HEIGHT, registers.X_OFFSET,
                     registers.H_OFFSET)
 
+# Cases whose runs clear counters during the traffic get a snapshot of the status
+# registers after each line (counts.hex), in the order of COUNT_ADDRESSES.
+COUNTED_CASES = ("crossing", "wires64")
+COUNT_ADDRESSES = (registers.LINE_NUMBER, registers.LINES_ACCEPTED, registers.LINES_DROPPED,
+                   registers.POINTS_DROPPED, registers.TRACKER_FULL, registers.ACTIVE_WIRES)
+
 # Register request of a write during the case, in clk_cam cycles after the last
 # pixel of its line: about 100 core cycles, when the matcher has started that
 # line and has most of its candidate scan still ahead.
@@ -345,18 +351,23 @@ def write_table(case):
 
 
 def run_case(case, pixels, edges_per_line):
-    """The model over the whole line table, with each write applied from the line after its own."""
+    """The model over the whole line table, with each write applied from the line after its own.
+
+    Returns the records of each epoch, the final status and the status after each line.
+    """
     block = Block(case.settings, case.tables, edges_per_line)
     changes = {}
     for index, address, data in case.writes:
         changes.setdefault(index, []).append((address, data))
     start = 0
+    snapshots = []
     for index, line in enumerate(case.lines):
         block.run_line(line, pixels[index], start)
         start += line.gap
         if index in changes:
             block.settings = registers.settings_from_writes(changes[index], block.settings)
-    return block.epochs, block.status()
+        snapshots.append(dict(block.status()))
+    return block.epochs, block.status(), snapshots
 
 
 def generate(builder, edges_per_line, directory):
@@ -364,7 +375,7 @@ def generate(builder, edges_per_line, directory):
     check_line_table(case.lines)
     writes = write_table(case)
     pixels = case.pixels()
-    epochs, status = run_case(case, pixels, edges_per_line)
+    epochs, status, snapshots = run_case(case, pixels, edges_per_line)
 
     expected = []
     for records in epochs:
@@ -387,6 +398,8 @@ def generate(builder, edges_per_line, directory):
     write_words(folder / "pixels.hex", pixel_words, 8)
     write_words(folder / "expected.hex", expected, 16)
     write_words(folder / "status.hex", status_words, 8)
+    if case.name in COUNTED_CASES:
+        write_words(folder / "counts.hex", [line[address] for line in snapshots for address in COUNT_ADDRESSES], 8)
     if writes:
         write_words(folder / "writes.hex", [len(writes)] + [word for write in writes for word in write], 8)
 
diff --git a/model/test_model.py b/model/test_model.py
index 1dfd8ca..507bcfe 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,7 +11,7 @@ sys.path.insert(0, str(Path(__file__).resolve().parent))
 import gen_cases                                                     # noqa: E402
 from cgp_model import (Settings, Tracker, extract_edges, lookup_ray, make_entry,  # noqa: E402
                        match, pack_record, unpack_record, registers)
-from cgp_model.block import run_block                                # noqa: E402
+from cgp_model.block import Block, run_block                         # noqa: E402
 from cgp_model.edge import strongest                                 # noqa: E402
 from cgp_model.matcher import merge, triangulate                     # noqa: E402
 from cgp_model.phase import CameraLine, line_groups                  # noqa: E402
@@ -161,6 +161,33 @@ class SceneTest(unittest.TestCase):
             self.assertLessEqual(abs(record.h - truth.height), 6, record)
         self.assertIn((registers.ACTIVE_WIRES, 2), status)
 
+    def test_cleared_counters_count_from_zero(self):
+        # A clear after line 7 leaves each counter at its count since then, which is what
+        # the testbench takes from the snapshots of counts.hex.
+        lines = [CameraLine() for _ in range(16)]
+        lines[10] = CameraLine(delays=(0, 70, 1, 2))
+        scene = [[Wire(200 + 2 * n, 5200), Wire(-150 - n, 6300)] for n in range(len(lines))]
+        pixels = render(scene, np.random.default_rng(11))
+        settings = Settings(**vars(geometry_settings()))
+        snapshots = []
+        reference = Block(settings, ray_tables(), 16)
+        cleared = Block(settings, ray_tables(), 16)
+        for index, line in enumerate(lines):
+            reference.run_line(line, pixels[index], index * line.gap)
+            cleared.run_line(line, pixels[index], index * line.gap)
+            snapshots.append(dict(reference.status()))
+            if index == 7:
+                for address in range(registers.ID, registers.ACTIVE_WIRES + 1):
+                    cleared.clear_counter(address)
+        status = dict(cleared.status())
+        for address in (registers.LINES_ACCEPTED, registers.LINES_DROPPED, registers.POINTS_DROPPED,
+                        registers.TRACKER_FULL):
+            self.assertEqual(status[address], snapshots[-1][address] - snapshots[7][address], hex(address))
+        self.assertEqual(status[registers.LINES_ACCEPTED], 7)
+        self.assertEqual(status[registers.LINES_DROPPED], 2)
+        self.assertEqual(status[registers.LINE_NUMBER], 16)
+        self.assertEqual(status[registers.ACTIVE_WIRES], snapshots[-1][registers.ACTIVE_WIRES])
+
     def test_box_is_in_every_view(self):
         for camera in CAMERAS:
             for x in (-606, 606):
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 96cb7bb..c5b465e 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -115,6 +115,12 @@ holds one word in hex.
        LINE_NUMBER, LINES_ACCEPTED, LINES_DROPPED, POINTS_DROPPED,
        TRACKER_FULL, ACTIVE_WIRES and OVERRUNS, counted since the last core
        reset.
+   * - ``counts.hex``
+     - 6 x 32 bits per line
+     - Only in ``crossing`` and ``wires64``, whose runs clear counters. The
+       status after each line, as ``status.hex`` would give it if the case
+       ended there: LINE_NUMBER, LINES_ACCEPTED, LINES_DROPPED,
+       POINTS_DROPPED, TRACKER_FULL and ACTIVE_WIRES.
    * - ``writes.hex``
      - 1 + 4 x 32 bits per write
      - Only in cases with register writes during the traffic. The number of
diff --git a/tests/cases/crossing/counts.hex b/tests/cases/crossing/counts.hex
new file mode 100644
index 0000000..bfc73bb
--- /dev/null
+++ b/tests/cases/crossing/counts.hex
@@ -0,0 +1,325 @@
+// Generated by model/gen_cases.py; do not edit.
+00000000
+00000001
+00000000
+00000000
+00000000
+00000000
+00000001
+00000002
+00000000
+00000000
+00000000
+00000000
+00000002
+00000003
+00000000
+00000000
+00000000
+00000008
+00000003
+00000004
+00000000
+00000000
+00000000
+00000009
+00000004
+00000005
+00000000
+00000000
+00000000
+00000009
+00000005
+00000006
+00000000
+00000000
+00000000
+00000009
+00000006
+00000007
+00000000
+00000000
+00000000
+0000000b
+00000007
+00000008
+00000000
+00000000
+00000000
+0000000b
+00000008
+00000009
+00000000
+00000000
+00000000
+0000000b
+00000009
+0000000a
+00000000
+00000000
+00000000
+0000000c
+0000000a
+0000000b
+00000000
+00000000
+00000000
+0000000c
+0000000b
+0000000c
+00000000
+00000000
+00000000
+0000000c
+0000000c
+0000000d
+00000000
+00000000
+00000000
+0000000c
+0000000d
+0000000e
+00000000
+00000000
+00000000
+0000000c
+0000000e
+0000000f
+00000000
+00000000
+00000000
+0000000c
+0000000f
+00000010
+00000000
+00000000
+00000000
+0000000b
+00000010
+00000011
+00000000
+00000000
+00000000
+0000000a
+00000011
+00000012
+00000000
+00000000
+00000000
+0000000a
+00000012
+00000013
+00000000
+00000000
+00000000
+0000000a
+00000013
+00000014
+00000000
+00000000
+00000000
+0000000b
+00000014
+00000015
+00000000
+00000000
+00000000
+0000000a
+00000015
+00000016
+00000000
+00000000
+00000000
+0000000a
+00000016
+00000017
+00000000
+00000000
+00000000
+0000000a
+00000017
+00000018
+00000000
+00000000
+00000000
+00000009
+00000018
+00000019
+00000000
+00000000
+00000000
+00000009
+00000019
+0000001a
+00000000
+00000000
+00000000
+00000009
+0000001a
+0000001b
+00000000
+00000000
+00000000
+00000008
+0000001b
+0000001c
+00000000
+00000000
+00000000
+00000007
+0000001c
+0000001d
+00000000
+00000000
+00000000
+00000005
+0000001d
+0000001e
+00000000
+00000000
+00000000
+00000005
+0000001e
+0000001f
+00000000
+00000000
+00000000
+00000005
+0000001f
+00000020
+00000000
+00000000
+00000000
+00000005
+00000020
+00000021
+00000000
+00000000
+00000000
+00000005
+00000021
+00000022
+00000000
+00000000
+00000000
+00000005
+00000022
+00000023
+00000000
+00000000
+00000000
+00000005
+00000023
+00000024
+00000000
+00000000
+00000000
+00000005
+00000024
+00000025
+00000000
+00000000
+00000000
+00000005
+00000025
+00000026
+00000000
+00000000
+00000000
+00000005
+00000026
+00000027
+00000000
+00000000
+00000000
+00000005
+00000027
+00000028
+00000000
+00000000
+00000000
+00000005
+00000028
+00000029
+00000000
+00000000
+00000000
+00000005
+00000029
+0000002a
+00000000
+00000000
+00000000
+00000005
+0000002a
+0000002b
+00000000
+00000000
+00000000
+00000005
+0000002b
+0000002c
+00000000
+00000000
+00000000
+00000005
+0000002c
+0000002d
+00000000
+00000000
+00000000
+00000006
+0000002d
+0000002e
+00000000
+00000000
+00000000
+00000009
+0000002e
+0000002f
+00000000
+00000000
+00000000
+0000000a
+0000002f
+00000030
+00000000
+00000000
+00000000
+0000000a
+00000030
+00000031
+00000000
+00000000
+00000000
+0000000a
+00000031
+00000032
+00000000
+00000000
+00000000
+00000009
+00000032
+00000033
+00000000
+00000000
+00000000
+00000003
+00000033
+00000034
+00000000
+00000000
+00000000
+00000003
+00000034
+00000035
+00000000
+00000000
+00000000
+00000003
+00000035
+00000036
+00000000
+00000000
+00000000
+00000003
diff --git a/tests/cases/wires64/counts.hex b/tests/cases/wires64/counts.hex
new file mode 100644
index 0000000..1ddc3da
--- /dev/null
+++ b/tests/cases/wires64/counts.hex
@@ -0,0 +1,289 @@
+// Generated by model/gen_cases.py; do not edit.
+00000000
+00000001
+00000000
+00000000
+00000000
+00000000
+00000001
+00000002
+00000000
+00000000
+00000000
+00000000
+00000002
+00000003
+00000000
+00000000
+00000000
+0000000c
+00000003
+00000004
+00000000
+00000000
+00000000
+0000000c
+00000004
+00000005
+00000000
+00000000
+00000000
+00000018
+00000005
+00000006
+00000000
+00000000
+00000000
+00000018
+00000006
+00000007
+00000000
+00000000
+00000000
+00000018
+00000007
+00000008
+00000000
+00000000
+00000000
+00000024
+00000008
+00000009
+00000000
+00000000
+00000000
+00000024
+00000009
+0000000a
+00000000
+00000000
+00000000
+00000024
+0000000a
+0000000b
+00000000
+00000000
+00000000
+00000030
+0000000b
+0000000c
+00000000
+00000000
+00000000
+00000030
+0000000c
+0000000d
+00000000
+00000000
+00000000
+00000030
+0000000d
+0000000e
+00000000
+00000000
+00000000
+0000003c
+0000000e
+0000000f
+00000000
+00000000
+00000000
+0000003c
+0000000f
+00000010
+00000000
+00000000
+00000000
+0000003c
+00000010
+00000011
+00000000
+00000004
+00000007
+00000040
+00000011
+00000012
+00000000
+00000008
+0000000e
+00000040
+00000012
+00000013
+00000000
+0000000c
+00000015
+00000040
+00000013
+00000014
+00000000
+0000000c
+00000016
+0000003d
+00000014
+00000015
+00000000
+0000000c
+00000016
+0000003e
+00000015
+00000016
+00000000
+0000000c
+00000016
+0000003e
+00000016
+00000017
+00000000
+0000000c
+00000016
+0000003c
+00000017
+00000018
+00000000
+0000000c
+00000016
+0000003c
+00000018
+00000019
+00000000
+0000000c
+00000016
+0000003c
+00000019
+0000001a
+00000000
+0000000c
+00000016
+0000003b
+0000001a
+0000001b
+00000000
+0000000c
+00000016
+0000003b
+0000001b
+0000001c
+00000000
+0000000c
+00000016
+0000003b
+0000001c
+0000001d
+00000000
+0000000c
+00000016
+00000039
+0000001d
+0000001e
+00000000
+0000000c
+00000016
+00000039
+0000001e
+0000001f
+00000000
+0000000c
+00000016
+00000039
+0000001f
+00000020
+00000000
+0000000c
+00000016
+00000038
+00000020
+00000021
+00000000
+0000000c
+00000016
+00000038
+00000021
+00000022
+00000000
+0000000c
+00000016
+00000039
+00000022
+00000023
+00000000
+0000000d
+00000017
+0000003f
+00000023
+00000024
+00000000
+0000000d
+00000018
+00000040
+00000024
+00000025
+00000000
+0000000e
+00000019
+00000040
+00000025
+00000026
+00000000
+0000000e
+00000025
+00000036
+00000026
+00000027
+00000000
+0000000e
+00000027
+00000040
+00000027
+00000028
+00000000
+0000000e
+00000029
+00000040
+00000028
+00000029
+00000000
+0000000e
+0000002d
+0000003e
+00000029
+0000002a
+00000000
+0000000e
+0000002f
+00000040
+0000002a
+0000002b
+00000000
+0000000e
+00000031
+00000040
+0000002b
+0000002c
+00000000
+0000000e
+00000036
+0000003e
+0000002c
+0000002d
+00000000
+0000000e
+00000039
+00000040
+0000002d
+0000002e
+00000000
+0000000e
+0000003c
+00000040
+0000002e
+0000002f
+00000000
+0000000e
+00000040
+0000003d
+0000002f
+00000030
+00000000
+0000000e
+00000041
+0000003f
