#!/usr/bin/env python3
import unittest

import spb_model as model
from spb_model import Hit, Snapshot

DEFAULT = Snapshot(16, 40, 2, 40)


def hit(plane, crossing, strip, band=False, charge=1):
    return Hit(plane, band, crossing, strip, charge)


def block_after_reset():
    block = model.Block()
    for _ in range(2):
        block.step(0, 0, 0)
    for _ in range(2):
        block.step(1, 0, 0)
    return block


def present(block, words):
    valid = 0
    packed = 0
    for plane, word in words.items():
        valid |= 1 << plane
        packed |= word << (32 * plane)
    return block.step(1, valid, packed)


class Pairing(unittest.TestCase):
    def test_worked_example(self):
        self.assertEqual(model.scaled_strip(8000), 127957)
        d_u = model.difference(8000, 8023)
        d_v = model.difference(8000, 7971)
        self.assertEqual((d_u, d_v), (411, -421))
        self.assertEqual(model.estimate_u(d_u), 981)
        self.assertEqual(model.estimate_v(d_v), 1005)
        entry_u = model.Entry(8023, 3, 0)
        entry_v = model.Entry(7971, 4, 0)
        self.assertEqual(model.pair_hit(8000, [entry_u], [entry_v], 31, 40), (0, 0, 981, 1005))
        self.assertIsNone(model.pair_hit(8000, [entry_u], [entry_v], 16, 40))
        self.assertIsNone(model.pair_hit(8000, [entry_u], [entry_v], 31, 23))

    def test_point_of_worked_example(self):
        partition = model.Partition(1)
        for plane, strip in ((0, 8000), (4, 8023), (6, 7971)):
            partition.port({plane: hit(plane, 5, strip, charge=plane + 1)})
        points = partition.release(5, Snapshot(31, 40, 2, 40))
        self.assertEqual(points, [model.Point(5, 8000, 993, 1 + 5 + 7)])

    def test_same_side_hits_do_not_pair(self):
        entry_u = model.Entry(8023, 1, 0)
        entry_v = model.Entry(8023, 1, 0)
        self.assertIsNone(model.pair_hit(8000, [entry_u], [entry_v], 31, 255))

    def test_tie_goes_to_lowest_entries(self):
        u_entries = [model.Entry(8023, 1, 0), model.Entry(8023, 2, 0)]
        v_entries = [model.Entry(7971, 1, 0), model.Entry(7971, 2, 0)]
        self.assertEqual(model.pair_hit(8000, u_entries, v_entries, 31, 40)[:2], (0, 0))


class Window(unittest.TestCase):
    def test_offsets(self):
        expected = {0: "late", 5: "late", 6: "accepted", 127: "accepted", 128: "early",
                    2047: "early", 2048: "late", 4095: "late"}
        for offset, verdict in expected.items():
            self.assertEqual(model.window_class(offset), verdict, offset)

    def test_offset_uses_counter_of_check_cycle(self):
        self.assertEqual(model.window_offset(4090, 5, 16), 5)
        self.assertEqual(model.window_offset(10, 4090, 16), 32)

    def test_skew_at_the_ports(self):
        block = block_after_reset()
        counters = []
        for lag in (10, 11):
            while not (block.counter == 20 + lag and block.phase == 1):
                present(block, {})
            present(block, {0: model.hit_word(20, 1000, 1)})
            present(block, {})
            counters.append(len(block.drops[model.LATE]))
        self.assertEqual(counters, [0, 1])


class QueueAndSlots(unittest.TestCase):
    def test_own_slots_rise_and_band_slots_fall(self):
        partition = model.Partition(1)
        partition.port({4: hit(4, 3, 5000), 5: hit(5, 3, 4090, band=True)})
        self.assertEqual(partition.counts[model.PAIR_U][3], [1, 1])
        self.assertEqual(sorted(partition.data[model.PAIR_U][3]), [0, 2])

    def test_own_hit_replaces_band_copy(self):
        partition = model.Partition(1)
        partition.port({4: hit(4, 3, 4090, band=True), 5: hit(5, 3, 4091, band=True)})
        partition.port({4: hit(4, 3, 4092, band=True)})
        drops = partition.port({5: hit(5, 3, 6000)})
        self.assertEqual(drops[model.BAND_DROP], 1)
        self.assertEqual(partition.counts[model.PAIR_U][3], [1, 2])
        self.assertEqual(partition.data[model.PAIR_U][3][0].strip, 6000)
        self.assertEqual(partition.valid_slots(model.PAIR_U, 3), [0, 1, 2])

    def test_full_rows(self):
        partition = model.Partition(1)
        for strip in (5000, 5100, 5200):
            partition.port({4: hit(4, 3, strip)})
        own = partition.port({4: hit(4, 3, 5300)})
        band = partition.port({5: hit(5, 3, 4090, band=True)})
        self.assertEqual((own[model.ROW_FULL], band[model.BAND_DROP]), (1, 1))
        for strip in (5000, 5100, 5200):
            partition.port({0: hit(0, 3, strip)})
        self.assertEqual(partition.port({1: hit(1, 3, 5300)})[model.ROW_FULL], 1)

    def test_queue_tie_and_occupancy(self):
        partition = model.Partition(0)
        dropped = []
        for cycle in range(9):
            drops = partition.port({0: hit(0, 2 * cycle, 100), 1: hit(1, 2 * cycle + 1, 200)})
            dropped.append(drops[model.QUEUE_FULL])
            if cycle == 5:
                self.assertEqual(partition.queue[model.H01], 7)
        self.assertEqual(dropped, [0, 0, 0, 0, 0, 0, 1, 1, 1])
        self.assertEqual(partition.queue[model.H01], 7)

    def test_word_without_slot_does_not_enter(self):
        partition = model.Partition(0)
        for _ in range(3):
            partition.port({0: hit(0, 4, 100)})
        self.assertEqual(partition.queue[model.H01], 1)
        partition.port({0: hit(0, 4, 100), 1: hit(1, 4, 100)})
        self.assertEqual(partition.queue[model.H01], 0)

    def test_bank_keeps_own_then_previous(self):
        partition = model.Partition(0)
        for crossing, strips in ((6, (100, 300, 500)), (7, (700, 900))):
            for strip in strips:
                partition.port({4: hit(4, crossing, strip), 6: hit(6, crossing, strip)})
        partition.release(6, DEFAULT)
        partition.release(7, DEFAULT)
        u_entries, _ = partition.banks[1]
        self.assertEqual([entry.strip for entry in u_entries], [700, 900, 100])
        partition.release(8, DEFAULT)
        u_entries, _ = partition.banks[0]
        self.assertEqual([entry.strip for entry in u_entries], [700, 900])


class Ports(unittest.TestCase):
    def test_point_leaves_at_release_plus_20(self):
        block = block_after_reset()
        k0 = block.k0
        outputs = [(0, 0)] * (k0 + 1)
        words = {0: model.hit_word(0, 8000, 1), 4: model.hit_word(0, 8023, 2),
                 6: model.hit_word(0, 7971, 3), 7: model.config_word(model.HALF_WIDTH, 31)}
        outputs[k0] = present(block, words)
        while block.cycle < k0 + 3 * 16 + 30:
            outputs.append(present(block, {}))
        release = k0 + 3 * 16
        seen = [cycle for cycle, (valid, _) in enumerate(outputs) if valid]
        self.assertEqual(seen, [release + 20])
        expected = model.point_word(model.Point(0, 8000, 993, 6))
        self.assertEqual(outputs[release + 20], (1, expected))

    def test_reset_on_a_cycle_with_points(self):
        block = block_after_reset()
        words = {0: model.hit_word(0, 8000, 1), 4: model.hit_word(0, 8023, 2),
                 6: model.hit_word(0, 7971, 3), 7: model.config_word(model.HALF_WIDTH, 31)}
        present(block, words)
        release = block.k0 + 3 * 16
        while block.cycle < release + 20:
            present(block, {})
        expected = model.point_word(model.Point(0, 8000, 993, 6))
        self.assertEqual(block.step(0, 0, 0), (1, expected))
        self.assertEqual(block.step(0, 0, 0), (0, 0))
        self.assertEqual(block.reset_races, [release + 20])

    def test_drop_counts_from_three_cycles_on(self):
        block = block_after_reset()
        present(block, {2: 0x00000001})
        check = block.cycle
        present(block, {})
        self.assertEqual(block.counter_value(model.RESERVED, check + 2), 0)
        self.assertEqual(block.counter_value(model.RESERVED, check + 3), 1)


if __name__ == "__main__":
    unittest.main()
