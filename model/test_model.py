import random
import sys
import tempfile
import unittest
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases                                                     # noqa: E402
from cgp_model import (Settings, Tracker, extract_edges, lookup_ray, make_entry,  # noqa: E402
                       match, pack_record, unpack_record, registers)
from cgp_model.block import Block, run_block                         # noqa: E402
from cgp_model.edge import strongest                                 # noqa: E402
from cgp_model.matcher import merge, triangulate                     # noqa: E402
from cgp_model.phase import CameraLine, line_groups                  # noqa: E402
from cgp_model.ray import split_entry                                # noqa: E402
from cgp_model.scene import CAMERAS, Wire, geometry_settings, ray_tables, render  # noqa: E402


class EdgeTest(unittest.TestCase):

    def test_step_lies_between_pixels(self):
        line = [200] * 500 + [40] * 524
        self.assertEqual(extract_edges(line, line, line, 64, 16), [(0, 640, 16 * 499 + 8)])

    def test_threshold(self):
        line = [100] * 500 + [84] * 524
        self.assertEqual(extract_edges(line, line, line, 64, 16), [(0, 64, 16 * 499 + 8)])
        self.assertEqual(extract_edges(line, line, line, 65, 16), [])

    def test_reset_threshold(self):
        # A step of 13 grey levels is an edge at the reset value of 48 and none at 64, the value up to release 1.5.
        line = [100] * 500 + [87] * 524
        self.assertEqual(Settings().edge_threshold, 48)
        self.assertEqual(extract_edges(line, line, line, Settings().edge_threshold, 16), [(0, 52, 16 * 499 + 8)])
        self.assertEqual(extract_edges(line, line, line, 64, 16), [])

    def test_list_matches_streaming_insertion(self):
        # A full list takes a candidate only if it is stronger than the weakest
        # entry, and evicts the weakest entry with the highest position.
        rng = random.Random(5)
        for _ in range(500):
            positions = sorted(rng.sample(range(2, 1022), rng.randint(0, 40)))
            edges = [(rng.randint(0, 1), rng.randint(60, 66), 16 * x) for x in positions]
            size = rng.randint(12, 24)
            held = []
            for edge in edges:
                if len(held) < size:
                    held.append(edge)
                    continue
                weakest = min(held, key=lambda e: (e[1], -e[2]))
                if edge[1] > weakest[1]:
                    held.remove(weakest)
                    held.append(edge)
            self.assertEqual(sorted(held, key=lambda e: e[2]), strongest(edges, size))


class RayTest(unittest.TestCase):

    def test_interpolation(self):
        table = [make_entry(-1000, -64)] + [make_entry(0, 0)] * 255
        self.assertEqual(lookup_ray((1, 7, 0), table), (1, 7, -1000))
        self.assertEqual(lookup_ray((1, 7, 32), table), (1, 7, -1032))
        self.assertEqual(lookup_ray((0, 7, 1), table), (0, 7, -1001))

    def test_tables_meet_the_next_entry(self):
        for table in ray_tables():
            for k in range(255):
                base, step = split_entry(table[k])
                self.assertEqual(base + step, split_entry(table[k + 1])[0])


class MatcherTest(unittest.TestCase):

    def test_one_wire(self):
        settings = Settings(baseline_a=900, disp_min=1, disp_max=0xFFFFF, ratio_1=0x8000,
                            ratio_3=0x18000, slope_tol=4)
        # A wire 1,000 mm above camera 0 and 300 mm to its right.
        d = 900 * 65536 // 1000
        s0 = 300 * 65536 // 1000
        lists = [[(0, 100, s0)], [(0, 100, s0 - d // 2)], [(0, 100, s0 - d)],
                 [(0, 100, s0 - 3 * d // 2)]]
        self.assertEqual(match(lists, settings, 16), ([(0, 299, 1000)], 0))
        lists[3] = [(1, 100, s0 - 3 * d // 2)]
        self.assertEqual(match(lists, settings, 16), ([], 0))

    def test_saturation(self):
        settings = Settings(baseline_a=65535, x_offset=32767, h_offset=65535)
        self.assertEqual(triangulate(1 << 19, 1, settings), (32767, 65535))

    def test_merge_takes_first_later_partner(self):
        settings = Settings(merge_width=20, merge_height=20)
        points = [(0, 100, 5000), (0, 110, 5000), (1, 112, 5004), (1, 300, 5000)]
        self.assertEqual(merge(points, settings),
                         [(1, 106, 5002), (0, 110, 5000), (0, 300, 5000)])


class TrackerTest(unittest.TestCase):

    def test_ties_and_new_slots(self):
        settings = Settings(gate_x=60, gate_h=60, max_miss=0)
        tracker = Tracker()
        tracker.update(0, [(0, 0, 5000), (0, 200, 5000), (0, 400, 5000)], settings)

        # Slot 1 misses and is dropped; its slot stays closed until the next line.
        records = tracker.update(1, [(0, 10, 5000), (0, 390, 5000), (1, -10, 5000), (0, 700, 5000)],
                                 settings)
        self.assertEqual([(r.wire, r.x, r.matched, r.new) for r in records],
                         [(0, 5, 1, 0), (2, 395, 1, 0), (3, -10, 0, 1), (4, 700, 0, 1)])
        self.assertEqual(records[0].count, 4)

        # Two hypotheses at equal cost: the lower slot takes the point, the other coasts.
        tracker = Tracker()
        tracker.update(0, [(0, 0, 5000), (0, 20, 5000)], Settings(max_miss=3))
        records = tracker.update(1, [(0, 10, 5000)], Settings(max_miss=3))
        self.assertEqual([(r.wire, r.matched) for r in records], [(0, 1), (1, 0)])

    def test_full_tracker(self):
        tracker = Tracker()
        settings = Settings(gate_x=0, gate_h=0)
        for line in range(5):
            tracker.update(line, [(0, 1000 * line + 10 * k, 5000) for k in range(16)], settings)
        self.assertEqual(tracker.active_wires, 64)
        self.assertEqual(tracker.tracker_full, 16)

    def test_record_fields(self):
        settings = Settings()
        records = Tracker().update(0x1234, [(1, -5, 6000)], settings)
        word = pack_record(records[0])
        self.assertEqual(word >> 48, 0x1234)
        self.assertEqual(unpack_record(word), records[0])


class PhaseTest(unittest.TestCase):

    def test_late_camera_opens_its_own_group(self):
        groups = line_groups(CameraLine(delays=(0, 70, 1, 2)), 85)
        self.assertEqual([(g.cameras, g.accepted) for g in groups],
                         [((0, 2, 3), False), ((1,), False)])

    def test_edge_of_window_joins(self):
        self.assertTrue(line_groups(CameraLine(delays=(60, 0, 0, 0)), 85)[0].accepted)
        with self.assertRaises(ValueError):
            line_groups(CameraLine(delays=(64, 0, 0, 0)), 85)

    def test_cut_line_is_dropped(self):
        groups = line_groups(CameraLine(counts=(1024, 1024, 600, 1024)), 85)
        self.assertEqual([(g.cameras, g.accepted) for g in groups], [((0, 1, 2, 3), False)])


class SceneTest(unittest.TestCase):

    def test_two_wires_through_the_block(self):
        # Each list describes the previous line, so line n is checked against scene n-1.
        lines = 24
        scene = [[Wire(200 + 2 * n, 5200 + 0.5 * n), Wire(-150 - n, 6300)] for n in range(lines)]
        pixels = render(scene, np.random.default_rng(11))
        epochs, status = run_block([CameraLine() for _ in range(lines)], pixels,
                                   geometry_settings(), ray_tables(), 16)
        records = epochs[0]
        self.assertEqual(len(records), 2 * (lines - 2))
        for record in records:
            truth = min(scene[record.line - 1], key=lambda w: abs(w.x - record.x))
            limit = 12 if record.line < 8 else 6
            self.assertLessEqual(abs(record.x - truth.x), limit, record)
            self.assertLessEqual(abs(record.h - truth.height), 6, record)
        self.assertIn((registers.ACTIVE_WIRES, 2), status)

    def test_cleared_counters_count_from_zero(self):
        # A clear after line 7 leaves each counter at its count since then, which is what
        # the testbench takes from the snapshots of counts.hex.
        lines = [CameraLine() for _ in range(16)]
        lines[10] = CameraLine(delays=(0, 70, 1, 2))
        scene = [[Wire(200 + 2 * n, 5200), Wire(-150 - n, 6300)] for n in range(len(lines))]
        pixels = render(scene, np.random.default_rng(11))
        settings = Settings(**vars(geometry_settings()))
        snapshots = []
        reference = Block(settings, ray_tables(), 16)
        cleared = Block(settings, ray_tables(), 16)
        for index, line in enumerate(lines):
            reference.run_line(line, pixels[index], index * line.gap)
            cleared.run_line(line, pixels[index], index * line.gap)
            snapshots.append(dict(reference.status()))
            if index == 7:
                for address in range(registers.ID, registers.ACTIVE_WIRES + 1):
                    cleared.clear_counter(address)
        status = dict(cleared.status())
        for address in (registers.LINES_ACCEPTED, registers.LINES_DROPPED, registers.POINTS_DROPPED,
                        registers.TRACKER_FULL):
            self.assertEqual(status[address], snapshots[-1][address] - snapshots[7][address], hex(address))
        self.assertEqual(status[registers.LINES_ACCEPTED], 7)
        self.assertEqual(status[registers.LINES_DROPPED], 2)
        self.assertEqual(status[registers.LINE_NUMBER], 16)
        self.assertEqual(status[registers.ACTIVE_WIRES], snapshots[-1][registers.ACTIVE_WIRES])

    def test_box_is_in_every_view(self):
        for camera in CAMERAS:
            for x in (-606, 606):
                for height in (600, 2600):
                    coordinate = camera.coordinate(np.arctan2(x - camera.x, height))
                    self.assertTrue(8 <= coordinate <= 1016, (camera, x, height))


def read_words(path):
    return [int(text, 16) for text in path.read_text().split("\n")[1:] if text]


def read_case(folder):
    """Line table, pixels, settings, ray tables and writes read back as the testbench reads them."""
    count, _, _, _, _ = read_words(folder / "scene.hex")
    words = read_words(folder / "lines.hex")
    lines = []
    for l in range(count):
        gap, delays, counts01, counts23, reset = words[5 * l:5 * l + 5]
        lines.append(CameraLine(gap=gap,
                                delays=tuple((delays >> (8 * k)) & 0xFF for k in range(4)),
                                counts=(counts01 & 0x7FF, counts01 >> 16, counts23 & 0x7FF, counts23 >> 16),
                                reset=reset & 3, reset_pixel=(reset >> 16) & 0x3FF))
    pixels = np.zeros((count, 4, 1024), dtype=np.uint8)
    for index, word in enumerate(read_words(folder / "pixels.hex")):
        l, k, w = index // 1024, (index // 256) % 4, index % 256
        for i in range(4):
            pixels[l, k, 4 * w + i] = (word >> (8 * i)) & 0xFF
    regs = read_words(folder / "regs.hex")
    pairs = list(zip(regs[0::2], regs[1::2]))
    settings = registers.settings_from_writes([p for p in pairs if p[0] < 0x10])
    tables = [[None] * 256 for _ in range(4)]
    address = 0
    for reg, data in pairs:
        if reg == registers.RAY_ADDR:
            address = data
        elif reg == registers.RAY_DATA:
            tables[address >> 8][address & 0xFF] = data
    writes = []
    if (folder / "writes.hex").exists():
        words = read_words(folder / "writes.hex")
        writes = [(words[1 + 4 * i], words[3 + 4 * i], words[4 + 4 * i]) for i in range(words[0])]
    return lines, pixels, settings, tables, writes


class CaseTest(unittest.TestCase):

    def test_files_give_back_the_case(self):
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.generate(gen_cases.resets, 16, Path(scratch))
            folder = Path(scratch) / "resets"
            lines, pixels, settings, tables, writes = read_case(folder)
            epochs, status = run_block(lines, pixels, settings, tables, 16, writes)
            expected = []
            for records in epochs:
                expected += [gen_cases.EPOCH_MARKER] + [pack_record(r) for r in records]
            self.assertEqual(read_words(folder / "expected.hex"), expected)
            self.assertEqual(read_words(folder / "status.hex"), [w for pair in status for w in pair])
            sizes = read_words(folder / "scene.hex")
            self.assertEqual(sizes[1:], [len(read_words(folder / f"{name}.hex"))
                                         for name in ("expected", "regs", "status", "pixels")])

    def test_resets_case_keeps_the_reset_threshold(self):
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.generate(gen_cases.resets, 12, Path(scratch))
            folder = Path(scratch) / "resets"
            regs = read_words(folder / "regs.hex")
            self.assertNotIn(registers.EDGE_THRESHOLD, regs[0::2])
            self.assertEqual(read_words(folder / "reset.hex"),
                             [registers.ID, 0x43475035, registers.EDGE_THRESHOLD, 48])
            lines, pixels, settings, tables, writes = read_case(folder)
            self.assertEqual(settings.edge_threshold, registers.EDGE_THRESHOLD_RESET)
            self.assertEqual(writes, [(11, registers.EDGE_THRESHOLD, 64)])

            # Every epoch has records that the threshold of release 1.5 would not give
            at_reset, _ = run_block(lines, pixels, settings, tables, 12)
            at_old_value, _ = run_block(lines, pixels, replace(settings, edge_threshold=64), tables, 12)
            self.assertEqual(len(at_reset), 4)
            for new, old in zip(at_reset, at_old_value):
                self.assertNotEqual(new, old)

            # The write changes only its own epoch, since the core reset at line 23 undoes it
            written, _ = run_block(lines, pixels, settings, tables, 12, writes)
            self.assertNotEqual(written[1], at_reset[1])
            for epoch in (0, 2, 3):
                self.assertEqual(written[epoch], at_reset[epoch])

    def test_generation_is_repeatable(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            for folder in (first, second):
                gen_cases.generate(gen_cases.skew, 16, Path(folder))
            for name in ("scene", "regs", "lines", "pixels", "expected", "status", "reset"):
                left = (Path(first) / "skew" / f"{name}.hex").read_text()
                right = (Path(second) / "skew" / f"{name}.hex").read_text()
                self.assertEqual(left, right, name)


if __name__ == "__main__":
    unittest.main()
