#!/usr/bin/env python3
# =============================================================================
# test_cix_model.py    Unit tests of the reference model
# =============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cix_model as cix


def descriptor(index, digest):
    return cix.pack_descriptor(0x1000 + index, 0x40 * (index + 1), digest)


def flow(bank, set_index, tag, seed=0):
    return cix.cix_unhash(cix.join_hash(bank, set_index, tag), seed)


def fill(model, count, start=0):
    for index in range(start, start + count):
        model.insert(descriptor(index, flow(index & 3, (index >> 2) & 0xFF, 0x300000 + index)))


class HashTest(unittest.TestCase):

    def test_examples(self):
        self.assertEqual(cix.cix_hash(0x12345678, 0), 0x5D6F3C64)
        self.assertEqual(cix.cix_hash(0x12345678, 0xDEADBEEF), 0x471EF013)
        self.assertEqual(cix.split_hash(0x5D6F3C64), (0, 25, 0x175BCF))

    def test_invertible(self):
        generator = random.Random(3)
        for _ in range(2000):
            digest = generator.getrandbits(32)
            seed = generator.getrandbits(32)
            self.assertEqual(cix.cix_unhash(cix.cix_hash(digest, seed), seed), digest)

    def test_collision_sets_change_with_seed(self):
        # A linear mix keeps every colliding pair together under every seed.
        generator = random.Random(5)
        together = 0
        for _ in range(200):
            tag = generator.getrandbits(22)
            first = flow(1, 0x2A, tag)
            second = flow(1, 0x2A, tag ^ 1)
            seed = generator.getrandbits(32)
            a = cix.split_hash(cix.cix_hash(first, seed))[:2]
            b = cix.split_hash(cix.cix_hash(second, seed))[:2]
            together += a == b
        self.assertLess(together, 10)


class BucketTest(unittest.TestCase):

    def setUp(self):
        self.model = cix.CixModel()
        self.flows = [flow(2, 7, 0xA01 + i) for i in range(3)]

    def insert(self, index, digest):
        response, record = self.model.insert(descriptor(index, digest))
        return cix.unpack_response(response)[1:], record

    def test_fill_hit_and_replace(self):
        f1, f2, f3 = self.flows
        self.assertEqual(self.insert(0, f1), ((0, 0, 0), None))
        self.assertEqual(self.insert(1, f1), ((0, 1, 0x40), None))
        self.assertEqual(self.insert(2, f2), ((0, 0, 0), None))
        self.assertEqual(self.insert(3, f1), ((0, 1, 0x80), None))
        result, record = self.insert(4, f3)
        self.assertEqual(result, (1, 0, 0))
        fields = cix.unpack_record(record)
        self.assertEqual((fields["bank"], fields["set"], fields["tag"], fields["offset"]),
                         (2, 7, 0xA02, 0xC0))
        result, record = self.insert(5, f2)
        self.assertEqual(result, (1, 0, 0))
        self.assertEqual(cix.unpack_record(record)["tag"], 0xA01)
        self.assertEqual(self.insert(6, f3), ((0, 1, 0x140), None))

    def test_recent_bits(self):
        f1, f2, _ = self.flows
        self.insert(0, f1)
        self.insert(1, f2)
        bucket = self.model.table[2][7]
        self.assertEqual(cix.unpack_way(bucket & ((1 << 64) - 1))[:2], (1, 0))
        self.assertEqual(cix.unpack_way(bucket >> 64)[:2], (1, 1))

    def test_sequence_wraps_and_restarts(self):
        for index in range(70):
            response, _ = self.model.insert(descriptor(index, self.flows[0]))
            self.assertEqual(cix.unpack_response(response)[0], index % 64)
        self.model.reset_line()
        response, _ = self.model.insert(descriptor(70, self.flows[0]))
        self.assertEqual(cix.unpack_response(response)[0], 0)
        self.assertEqual(cix.unpack_response(response)[2], 1)


class PageTest(unittest.TestCase):

    def segment_end_at(self, entries):
        model = cix.CixModel()
        fill(model, entries)
        model.rollover()
        return model

    def test_partial_pages(self):
        for entries, leaf_beats, last_keep in ((0, 0, None), (1, 1, cix.TKEEP_HALF),
                                              (3, 2, cix.TKEEP_HALF), (511, 256, cix.TKEEP_HALF),
                                              (512, 256, cix.TKEEP_FULL),
                                              (513, 257, cix.TKEEP_HALF)):
            model = self.segment_end_at(entries)
            leaf = model.streams[cix.TDEST_LEAF]
            self.assertEqual(len(leaf), leaf_beats, entries)
            self.assertEqual(sum(b.tlast for b in leaf), (entries + 511) // 512)
            if leaf_beats:
                self.assertEqual(leaf[-1].tkeep, last_keep)
                self.assertEqual(leaf[-1].tlast, 1)
            if last_keep == cix.TKEEP_HALF:
                self.assertEqual(leaf[-1].tdata >> 128, 0)
            level2 = model.streams[cix.TDEST_LEVEL2]
            self.assertEqual(len(level2), 1 if entries else 0)
            self.assertEqual(model.counters["SEGMENTS"], 1)

    def test_interior_entries(self):
        model = self.segment_end_at(600)
        level1 = model.streams[cix.TDEST_LEVEL1]
        self.assertEqual(len(level1), 1)
        first = cix.unpack_interior(level1[0].tdata & cix.MASK128)
        second = cix.unpack_interior(level1[0].tdata >> 128)
        self.assertEqual(first, (0x1000, 0x40, 0, 512))
        self.assertEqual(second, (0x1000 + 512, 0x40 * 513, 1, 88))
        level2 = cix.unpack_interior(model.streams[cix.TDEST_LEVEL2][0].tdata)
        self.assertEqual(level2, (0x1000, 0x40, 0, 2))

    def test_page_count_end(self):
        model = cix.CixModel()
        model.write_segment_pages(1)
        fill(model, 2048 + 5)
        self.assertEqual(model.counters["SEGMENTS"], 2)
        for segment in (0, 1):
            beats = model.segment_beats(segment)
            self.assertEqual(len(beats[cix.TDEST_LEAF]), 512)
            self.assertEqual(len(beats[cix.TDEST_LEVEL2]), 1)
        self.assertEqual(len(model.leaf_entries), 5)

    def test_level2_capacity(self):
        model = cix.CixModel()
        model.write_segment_pages(0xFFFF)
        model.leaf_page = 65535
        model.level1_page = 255
        fill(model, 512)
        self.assertEqual(model.counters["SEGMENTS"], 1)


class EvictionTest(unittest.TestCase):

    def test_odd_record_half_beat(self):
        model = cix.CixModel()
        flows = [flow(0, 3, 0x10 + i) for i in range(5)]
        for index, digest in enumerate(flows):
            model.insert(descriptor(index, digest))
        model.rollover()
        beats = model.streams[cix.TDEST_EVICT]
        self.assertEqual([(b.tkeep, b.tlast) for b in beats],
                         [(cix.TKEEP_FULL, 0), (cix.TKEEP_HALF, 1)])

    def test_seed_change_flush(self):
        model = cix.CixModel()
        for bank in range(4):
            for set_index in range(256):
                for way in range(2):
                    model.insert(descriptor(0, flow(bank, set_index, 0x1000 + way)))
        self.assertEqual(model.valid_heads(), 2048)
        model.write_seed(0x5EED5EED)
        model.rollover()
        records = [cix.unpack_record(r) for r in model.records]
        flushed = [r for r in records if r["flush"]]
        self.assertEqual(len(flushed), 2048)
        self.assertEqual({(r["seed"], r["segment"]) for r in flushed}, {(0, 0)})
        self.assertEqual([(r["set"], r["bank"]) for r in flushed[:8]],
                         [(0, b) for b in range(4) for _ in range(2)])
        self.assertEqual(model.valid_heads(), 0)
        self.assertEqual(model.seed, 0x5EED5EED)
        evict = model.streams[cix.TDEST_EVICT]
        self.assertEqual(len(evict), 1024)
        self.assertEqual(sum(b.tlast for b in evict), 1)

    def test_segment_order(self):
        model = cix.CixModel()
        fill(model, 700)
        model.rollover()
        fill(model, 10, 700)
        model.rollover()
        for segment in (0, 1):
            level2 = model.segment_beats(segment)[cix.TDEST_LEVEL2]
            self.assertEqual(level2[-1].tlast, 1)


if __name__ == "__main__":
    unittest.main()
