#!/usr/bin/env python3
# =============================================================================
# cix_model.py    Joliet-CIX behavioural reference model
# =============================================================================

import argparse
import random
import sys
from collections import namedtuple

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

BANKS = 4
SETS = 256
LEAF_ENTRIES = 512
INTERIOR_ENTRIES = 256
MAX_SEGMENT_PAGES = 65536
SEGMENT_PAGES_RESET = 0xFFFF

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1
MASK56 = (1 << 56) - 1
MASK128 = (1 << 128) - 1

TKEEP_FULL = 0xFFFFFFFF
TKEEP_HALF = 0x0000FFFF

TDEST_LEAF = 0
TDEST_LEVEL1 = 1
TDEST_LEVEL2 = 2
TDEST_EVICT = 3

Beat = namedtuple("Beat", "tdata tkeep tlast segment")

# -----------------------------------------------------------------------------
# Hash
# -----------------------------------------------------------------------------


def rotl16(value, amount):
    return ((value << amount) | (value >> (16 - amount))) & MASK16


def round_keys(seed):
    low = seed & MASK16
    high = (seed >> 16) & MASK16
    return (low, high, low ^ high)


def round_function(half, key):
    x = half ^ key
    return (rotl16(x, 1) & rotl16(x, 8)) ^ rotl16(x, 2)


def cix_hash(digest, seed):
    left = (digest >> 16) & MASK16
    right = digest & MASK16
    for key in round_keys(seed):
        left, right = right, left ^ round_function(right, key)
    return (left << 16) | right


def cix_unhash(value, seed):
    left = (value >> 16) & MASK16
    right = value & MASK16
    for key in reversed(round_keys(seed)):
        left, right = right ^ round_function(left, key), left
    return (left << 16) | right


def split_hash(value):
    return value & 0x3, (value >> 2) & 0xFF, (value >> 10) & 0x3FFFFF


def join_hash(bank, set_index, tag):
    return (tag << 10) | (set_index << 2) | bank

# -----------------------------------------------------------------------------
# Word formats
# -----------------------------------------------------------------------------


def pack_descriptor(timestamp, offset, digest):
    return ((timestamp & MASK56) << 72) | ((offset & MASK40) << 32) | (digest & MASK32)


def unpack_descriptor(word):
    return (word >> 72) & MASK56, (word >> 32) & MASK40, word & MASK32


def pack_way(valid, recent, tag, offset):
    return (valid << 63) | (recent << 62) | (tag << 40) | (offset & MASK40)


def unpack_way(way):
    return (way >> 63) & 1, (way >> 62) & 1, (way >> 40) & 0x3FFFFF, way & MASK40


def pack_response(sequence, evicted, found, predecessor):
    return ((sequence & 0x3F) << 42) | (evicted << 41) | (found << 40) | (predecessor & MASK40)


def unpack_response(word):
    return (word >> 42) & 0x3F, (word >> 41) & 1, (word >> 40) & 1, word & MASK40


def pack_record(flush, segment, seed, bank, set_index, tag, offset):
    return ((flush << 120) | ((segment & MASK16) << 104) | ((seed & MASK32) << 72)
            | (set_index << 64) | (bank << 62) | (tag << 40) | (offset & MASK40))


def unpack_record(word):
    return {
        "flush": (word >> 120) & 1,
        "segment": (word >> 104) & MASK16,
        "seed": (word >> 72) & MASK32,
        "set": (word >> 64) & 0xFF,
        "bank": (word >> 62) & 0x3,
        "tag": (word >> 40) & 0x3FFFFF,
        "offset": word & MASK40,
    }


def pack_interior(first_timestamp, first_offset, child_page, child_entries):
    return (((first_timestamp & MASK56) << 72) | ((first_offset & MASK40) << 32)
            | ((child_page & MASK16) << 16) | (child_entries & MASK16))


def unpack_interior(word):
    return (word >> 72) & MASK56, (word >> 32) & MASK40, (word >> 16) & MASK16, word & MASK16


def page_beats(entries, segment):
    beats = []
    for k in range(0, len(entries), 2):
        last = k + 2 >= len(entries)
        if k + 1 < len(entries):
            beats.append(Beat((entries[k + 1] << 128) | entries[k], TKEEP_FULL, int(last), segment))
        else:
            beats.append(Beat(entries[k], TKEEP_HALF, 1, segment))
    return beats

# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------


class CixModel:

    def __init__(self):
        self.reset_all()

    # Resets

    def reset_all(self):
        self.reset_hclk()
        self.reset_core()

    def reset_core(self):
        self.table = [[0] * SETS for _ in range(BANKS)]
        self.seed = 0
        self.seed_new = None
        self.segment_pages = SEGMENT_PAGES_RESET
        self.segment = 0
        self.sequence = 0
        self.counters = {name: 0 for name in
                         ("DESCRIPTORS", "HITS", "EVICTIONS", "LEAF_PAGES", "SEGMENTS")}
        self.streams = {tdest: [] for tdest in range(4)}
        self.responses = []
        self.records = []
        self.registers = {"SEED": 0, "SEGMENT_PAGES": SEGMENT_PAGES_RESET}
        self._open_segment()

    def reset_line(self):
        self.sequence = 0

    def reset_hclk(self):
        self.registers = {"SEED": 0, "SEGMENT_PAGES": SEGMENT_PAGES_RESET}

    def _open_segment(self):
        self.leaf_entries = []
        self.leaf_page = 0
        self.level1_entries = []
        self.level1_page = 0
        self.level2_entries = []
        self.held_record = None
        self.held_beat = None

    # Configuration

    def write_seed(self, value):
        self.registers["SEED"] = value & MASK32
        self.seed_new = value & MASK32

    def write_segment_pages(self, value):
        self.registers["SEGMENT_PAGES"] = value & MASK16
        self.segment_pages = value & MASK16

    def rollover(self):
        self.end_segment()

    def read_counter(self, name):
        return self.counters[name] & MASK32

    # Insert

    def insert(self, descriptor):
        timestamp, offset, digest = unpack_descriptor(descriptor)
        bank, set_index, tag = split_hash(cix_hash(digest, self.seed))
        bucket = self.table[bank][set_index]
        ways = [bucket & ((1 << 64) - 1), bucket >> 64]
        fields = [unpack_way(way) for way in ways]
        new_way = pack_way(1, 1, tag, offset)
        found = 0
        evicted = 0
        predecessor = 0
        record = None

        hit = [w for w in (0, 1) if fields[w][0] and fields[w][2] == tag]
        if hit:
            target = hit[0]
            found = 1
            predecessor = fields[target][3]
        elif not fields[0][0]:
            target = 0
        elif not fields[1][0]:
            target = 1
        else:
            target = 1 if fields[0][1] and not fields[1][1] else 0
            evicted = 1
            old_tag, old_offset = fields[target][2], fields[target][3]
            record = pack_record(0, self.segment, self.seed, bank, set_index, old_tag, old_offset)

        # Merge
        other = 1 - target
        valid, _, other_tag, other_offset = fields[other]
        ways[other] = pack_way(valid, 0, other_tag, other_offset)
        ways[target] = new_way
        self.table[bank][set_index] = (ways[1] << 64) | ways[0]

        # Results
        response = pack_response(self.sequence, evicted, found, predecessor)
        self.sequence = (self.sequence + 1) & 0x3F
        self.responses.append(response)
        self.counters["DESCRIPTORS"] += 1
        self.counters["HITS"] += found
        if record is not None:
            self._issue_record(record)
        self._append_leaf(descriptor)
        return response, record

    # Eviction stream

    def _issue_record(self, record):
        self.records.append(record)
        self.counters["EVICTIONS"] += 1
        if self.held_record is None:
            self.held_record = record
            return
        beat = Beat((record << 128) | self.held_record, TKEEP_FULL, 0, self.segment)
        self.held_record = None
        if self.held_beat is not None:
            self.streams[TDEST_EVICT].append(self.held_beat)
        self.held_beat = beat

    def _close_evictions(self):
        if self.held_record is not None:
            if self.held_beat is not None:
                self.streams[TDEST_EVICT].append(self.held_beat)
            self.streams[TDEST_EVICT].append(Beat(self.held_record, TKEEP_HALF, 1, self.segment))
        elif self.held_beat is not None:
            self.streams[TDEST_EVICT].append(self.held_beat._replace(tlast=1))
        self.held_record = None
        self.held_beat = None

    # Leaf pages

    def _append_leaf(self, descriptor):
        self.leaf_entries.append(descriptor)
        if len(self.leaf_entries) == LEAF_ENTRIES:
            ends_segment = self.leaf_page >= self.segment_pages
            self._seal_leaf()
            if ends_segment:
                self.end_segment()

    def _seal_leaf(self):
        entries = self.leaf_entries
        self.streams[TDEST_LEAF].extend(page_beats(entries, self.segment))
        timestamp, offset, _ = unpack_descriptor(entries[0])
        self.level1_entries.append(pack_interior(timestamp, offset, self.leaf_page, len(entries)))
        self.counters["LEAF_PAGES"] += 1
        self.leaf_page += 1
        self.leaf_entries = []
        if len(self.level1_entries) == INTERIOR_ENTRIES:
            self._seal_level1()

    def _seal_level1(self):
        entries = self.level1_entries
        self.streams[TDEST_LEVEL1].extend(page_beats(entries, self.segment))
        timestamp, offset, _, _ = unpack_interior(entries[0])
        self.level2_entries.append(pack_interior(timestamp, offset, self.level1_page, len(entries)))
        assert len(self.level2_entries) <= INTERIOR_ENTRIES, "level-2 page overflow"
        self.level1_page += 1
        self.level1_entries = []

    # Segment end

    def end_segment(self):
        if self.leaf_entries:
            self._seal_leaf()
        if self.seed_new is not None:
            self._flush()
        self._close_evictions()
        if self.level1_entries:
            self._seal_level1()
        if self.level2_entries:
            self.streams[TDEST_LEVEL2].extend(page_beats(self.level2_entries, self.segment))
        if self.seed_new is not None:
            self.seed = self.seed_new
            self.seed_new = None
        self.segment = (self.segment + 1) & MASK16
        self.counters["SEGMENTS"] += 1
        self._open_segment()

    def _flush(self):
        for set_index in range(SETS):
            for bank in range(BANKS):
                bucket = self.table[bank][set_index]
                for way_index in (0, 1):
                    valid, _, tag, offset = unpack_way((bucket >> (64 * way_index)) & ((1 << 64) - 1))
                    if valid:
                        self._issue_record(pack_record(1, self.segment, self.seed,
                                                       bank, set_index, tag, offset))
                self.table[bank][set_index] = 0

    # Views

    def valid_heads(self):
        count = 0
        for bank in range(BANKS):
            for bucket in self.table[bank]:
                count += (bucket >> 63) & 1
                count += (bucket >> 127) & 1
        return count

    def segment_beats(self, segment):
        return {tdest: [b for b in beats if b.segment == segment]
                for tdest, beats in self.streams.items()}

# -----------------------------------------------------------------------------
# Sequence files
# -----------------------------------------------------------------------------


def parse_number(text):
    return int(text, 0)


def run_sequence(lines, out):
    model = CixModel()
    printed = {tdest: 0 for tdest in range(4)}
    generator = random.Random(1)
    timestamp = 0
    offset = 0

    def emit_beats():
        for tdest in range(4):
            for beat in model.streams[tdest][printed[tdest]:]:
                out.write("beat    tdest %d  seg %04x  tkeep %08x  tlast %d  tdata %064x\n"
                          % (tdest, beat.segment, beat.tkeep, beat.tlast, beat.tdata))
            printed[tdest] = len(model.streams[tdest])

    def do_insert(ts, off, digest):
        response, record = model.insert(pack_descriptor(ts, off, digest))
        out.write("resp    %012x  digest %08x\n" % (response, digest))
        if record is not None:
            out.write("record  %032x\n" % record)

    for number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        command, args = words[0], words[1:]
        if command == "insert":
            timestamp, offset, digest = (parse_number(a) for a in args)
            do_insert(timestamp, offset, digest)
        elif command == "random":
            count, flows = parse_number(args[0]), parse_number(args[1])
            digests = [generator.getrandbits(32) for _ in range(flows)]
            for _ in range(count):
                timestamp += 1
                offset += 64
                do_insert(timestamp, offset, generator.choice(digests))
        elif command == "seed":
            model.write_seed(parse_number(args[0]))
        elif command == "pages":
            model.write_segment_pages(parse_number(args[0]))
        elif command == "rollover":
            model.rollover()
        elif command == "reset":
            {"core": model.reset_core, "line": model.reset_line,
             "hclk": model.reset_hclk, "all": model.reset_all}[args[0]]()
            printed = {tdest: len(model.streams[tdest]) for tdest in range(4)}
        elif command == "counters":
            for name, value in model.counters.items():
                out.write("counter %-12s %d\n" % (name, value & MASK32))
        else:
            raise SystemExit("line %d: unknown command '%s'" % (number, command))
        emit_beats()
    return model


def main(argv=None):
    commands = (
        "commands, one per line, '#' starts a comment:\n"
        "  insert TIMESTAMP OFFSET DIGEST   one descriptor\n"
        "  random COUNT FLOWS               COUNT descriptors over FLOWS random digests\n"
        "  seed VALUE                       write SEED\n"
        "  pages VALUE                      write SEGMENT_PAGES (N - 1)\n"
        "  rollover                         write CONTROL.ROLLOVER\n"
        "  reset core|line|hclk|all         reset of one domain or all\n"
        "  counters                         print the counters\n")
    parser = argparse.ArgumentParser(description="Run a Joliet-CIX command sequence.",
                                     epilog=commands,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sequence", help="sequence file, '-' for standard input")
    options = parser.parse_args(argv)
    if options.sequence == "-":
        lines = sys.stdin.readlines()
    else:
        with open(options.sequence) as handle:
            lines = handle.readlines()
    run_sequence(lines, sys.stdout)


if __name__ == "__main__":
    main()
