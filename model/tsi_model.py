#!/usr/bin/env python3
"""Reference model of the Neap-TSI datapath, and writer of the bench's case files.

It follows the rows of an ingress word stream through the receiver, the
connection maps and the swap point, and gives every egress word, the row
latency and the alarms. Run it bare to write tests/cases/, or with --check.
"""

import argparse
import filecmp
import os
import sys
import tempfile

ROW_WORDS = 1080
PAYLOAD_WORDS = 1008
PAYLOAD_BYTES = 4 * PAYLOAD_WORDS
FRAME_ROWS = 9
MULTIFRAME_FRAMES = 4
LATENCY = 8
DELAY = ROW_WORDS + LATENCY

AU3 = 0
AU4 = 1

ALARM_BITS = {
    "PARITY": 0, "FORMAT": 1, "MAP_ERROR": 2, "UNDERFLOW": 3, "OVERFLOW": 4,
    "COLLISION": 5, "REFUSED": 6, "SWAP_DONE": 7, "MBIST_DONE": 8,
}

# REVISION of the frozen chip, the force-AIS ECO and the metal-only ECO
REVISIONS = (0x00, 0x02, 0x01)

MASK32 = 0xFFFFFFFF
CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# Line format

def is_payload(word, layout):
    if layout == AU4:
        return word >= 72
    return word >= 48 and not (384 <= word <= 395) and not (732 <= word <= 743)


PAYLOAD_INDEX = {}
for _layout in (AU3, AU4):
    _columns = [w for w in range(ROW_WORDS) if is_payload(w, _layout)]
    assert len(_columns) == PAYLOAD_WORDS
    PAYLOAD_INDEX[_layout] = {w: p for p, w in enumerate(_columns)}


def v1_word(layout):
    return 72 if layout == AU4 else 48


def odd_parity(data):
    return 0 if bin(data).count("1") % 2 else 1


# Stimulus generator, mirrored by the bench

def mix32(seed, row, index):
    """lowbias32 hash of the seed, the row and the index."""
    x = (seed ^ (row * 0x9E3779B1) ^ (index * 0x85EBCA77)) & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def ingress_payload(seed, row, index):
    return mix32(seed, row, index)


def ingress_overhead(seed, row, word):
    return mix32(seed ^ 0x0F0F0F0F, row, word)


def source_row(seed, row, layout, frame_row, with_v1):
    """One ingress row as (data, spe, marker, par) words, SPE locked."""
    words = []
    columns = PAYLOAD_INDEX[layout]
    for w in range(ROW_WORDS):
        if w in columns:
            data = ingress_payload(seed, row, columns[w])
        else:
            data = ingress_overhead(seed, row, w)
        spe = 1 if w >= 36 else 0
        marker = 0
        if frame_row == 0 and w in (24, 36):
            marker = 1
        if frame_row == 0 and with_v1 and w == v1_word(layout):
            marker = 1
        words.append((data, spe, marker, odd_parity(data)))
    return words


# Connection maps

class Random:
    """Counter-based generator, so the maps do not depend on Python's own."""

    def __init__(self, seed):
        self.seed = seed
        self.count = 0

    def below(self, limit):
        self.count += 1
        return mix32(self.seed, 0x5EED, self.count) % limit


def permutation_map(seed, idle=(), out_of_range=(), spare=False):
    """A worst-case permutation: output byte 0 comes from the last input
    byte, and no lane keeps the byte position that it reads."""
    rng = Random(seed)
    source = list(range(PAYLOAD_BYTES))
    for i in range(PAYLOAD_BYTES - 1, 0, -1):
        j = rng.below(i + 1)
        source[i], source[j] = source[j], source[i]
    last = source.index(PAYLOAD_BYTES - 1)
    source[0], source[last] = source[last], source[0]
    for out in range(1, PAYLOAD_BYTES):
        while source[out] % 4 == out % 4:
            other = 1 + rng.below(PAYLOAD_BYTES - 1)
            if source[other] % 4 != out % 4 and source[out] % 4 != other % 4:
                source[out], source[other] = source[other], source[out]
    entries = [(s, 0) for s in source]
    for out in idle:
        entries[out] = (0, 1)
    for out, value in out_of_range:
        entries[out] = (value, 0)
    words = []
    for j in range(1024):
        word = 0
        if j < PAYLOAD_WORDS:
            for k in range(4):
                s, flag = entries[4 * j + k]
                word |= ((flag << 12) | s) << (13 * k)
            if spare:
                word |= (rng.below(256) << 56)
        words.append(word)
    return words


def map_entries(word):
    return [((word >> (13 * k)) & 0xFFF, (word >> (13 * k + 12)) & 1) for k in range(4)]


def map_output(map_word, payload):
    """Output word of one map word, and the number of out-of-range entries."""
    out = 0
    errors = 0
    for k, (s, idle) in enumerate(map_entries(map_word)):
        byte = 0
        if s >= PAYLOAD_BYTES:
            errors += 1
        elif not idle:
            byte = (payload[s >> 2] >> (8 * (3 - (s & 3)))) & 0xFF
        out |= byte << (8 * (3 - k))
    return out, errors


# Ingress receiver

class Row:
    def __init__(self, start, seq, position_row, mf_first):
        self.start = start
        self.seq = seq
        self.position_row = position_row
        self.mf_first = mf_first
        self.payload = []

    @property
    def complete(self):
        return len(self.payload) == PAYLOAD_WORDS


class Receiver:
    def __init__(self, layout):
        self.layout = layout
        self.in_frame = False
        self.word = 0
        self.row = 0
        self.frame = 0
        self.seq = 0
        self.alarms = set()
        self.rows = []
        self.current = None

    def step(self, cycle, data, spe, marker, par):
        if (bin(data).count("1") + par) % 2 == 0:
            self.alarms.add("PARITY")
        c1 = marker and not spe
        if not self.in_frame:
            if c1:
                self.in_frame = True
                self.word = 24
                self.row = 0
            return

        self.word += 1
        if self.word == ROW_WORDS:
            self.word = 0
            self.row += 1
            if self.row == FRAME_ROWS:
                self.row = 0
                self.frame = (self.frame + 1) % MULTIFRAME_FRAMES
        at_c1 = self.row == 0 and self.word == 24

        # Framing
        if c1 and not at_c1:
            self.alarms.add("FORMAT")
            self.word = 24
            self.row = 0
            self.current = None
            return
        if at_c1 and not c1:
            self.alarms.add("FORMAT")
        if marker and spe:
            if self.row == 0 and self.word == v1_word(self.layout):
                self.frame = 0
            elif not (self.row == 0 and self.word == 36):
                self.alarms.add("FORMAT")
        if spe != (1 if self.word >= 36 else 0):
            self.alarms.add("FORMAT")

        # Payload and row tags
        index = PAYLOAD_INDEX[self.layout].get(self.word)
        if index is None:
            return
        if index == 0:
            self.seq = (self.seq + 1) % 16
            mf_first = self.row == 0 and self.frame == 0
            start = cycle - self.word
            self.current = Row(start, self.seq, self.row, mf_first)
            self.rows.append(self.current)
        if self.current is not None and len(self.current.payload) < PAYLOAD_WORDS:
            self.current.payload.append(data)


# Whole datapath

def egress_row(row, payload, layout):
    """The 1,080 egress words of one output row."""
    words = []
    columns = PAYLOAD_INDEX[layout]
    for w in range(ROW_WORDS):
        data = payload[columns[w]] if w in columns else 0
        spe = 1 if w >= 36 else 0
        marker = 0
        if row.position_row == 0 and w in (24, 36):
            marker = 1
        if row.mf_first and w == v1_word(layout):
            marker = 1
        words.append((data, spe, marker, odd_parity(data)))
    return words


def run(stream, maps, layout, swap_requests=()):
    """stream: ingress words from the first cycle on.
    swap_requests: indices of receiver rows before whose read a swap is
    requested. Returns the rows with their egress words and the alarms."""
    receiver = Receiver(layout)
    for cycle, word in enumerate(stream):
        receiver.step(cycle, *word)

    requests = sorted(swap_requests)
    active = 0
    pending = False
    alarms = set(receiver.alarms)
    map_errors = 0
    results = []
    for index, row in enumerate(receiver.rows):
        if not row.complete:
            continue
        while requests and requests[0] <= index:
            requests.pop(0)
            pending = True
        swapped = False
        if pending and row.mf_first:
            active ^= 1
            pending = False
            swapped = True
            alarms.add("SWAP_DONE")
        payload = []
        row_errors = 0
        for j in range(PAYLOAD_WORDS):
            out, errors = map_output(maps[active][j], row.payload)
            payload.append(out)
            row_errors += errors
        map_errors += row_errors
        if map_errors:
            alarms.add("MAP_ERROR")
        results.append({
            "index": index,
            "row": row,
            "map": active,
            "swapped": swapped,
            "map_errors": row_errors,
            "start": row.start,
            "egress_start": row.start + DELAY,
            "payload": payload,
            "words": egress_row(row, payload, layout),
        })
    alarm_word = sum(1 << ALARM_BITS[name] for name in alarms)
    return {"rows": results, "alarms": alarm_word, "map_errors": min(map_errors, 0xFFFF),
            "latency": DELAY}


# Cases for the bench

def source_stream(seed, layout, first_frame, rows, start_word, faults=(), with_v1=True):
    """Rows of a running line. Row 0 is entered at start_word and is the last
    row of a frame, so row 1 carries the first C1, in multiframe frame
    first_frame. A fault is (kind, row, word): "parity" and "spe" invert a
    bit, "marker" adds a marker pulse, "reframe" cuts the row there and
    starts a new frame at word 24."""
    stream = []
    frame = (first_frame - 1) % MULTIFRAME_FRAMES
    frame_row = FRAME_ROWS - 1
    first = start_word
    for g in range(rows):
        words = source_row(seed, g, layout, frame_row, with_v1 and frame == 0)
        last = ROW_WORDS
        for kind, row, w in faults:
            if row != g:
                continue
            data, spe, marker, par = words[w]
            if kind == "parity":
                words[w] = (data, spe, marker, par ^ 1)
            elif kind == "spe":
                words[w] = (data, spe ^ 1, marker, par)
            elif kind == "marker":
                words[w] = (data, spe, 1, par)
            elif kind == "reframe":
                last = w
        stream.extend(words[first:last])
        first = 0
        frame_row += 1
        if last < ROW_WORDS:
            frame_row = 0
            first = 24
        if frame_row == FRAME_ROWS or last < ROW_WORDS:
            frame_row = 0
            frame = (frame + 1) % MULTIFRAME_FRAMES
    return stream


def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, v) for v in values)


def write_case(directory, name, seed, layout, first_frame, rows, maps, swap_requests=(),
               faults=()):
    """Writes the maps, the ingress and egress payload of the complete rows
    up to source row `rows`, their row tags and the run's parameters."""
    start_word = 600
    stream = source_stream(seed, layout, first_frame, rows + 3, start_word, faults)
    result = run(stream, maps, layout, swap_requests)

    # Source row g is receiver row g - 1, because source row 0 is the
    # partial row before the first C1.
    checked = [r for r in result["rows"] if r["index"] + 1 <= rows]
    ingress = []
    egress = []
    tags = []
    swap_row = 0
    for r in checked:
        g = r["index"] + 1
        assert r["row"].payload[0] == ingress_payload(seed, g, 0)
        ingress.extend(r["row"].payload)
        egress.extend(r["payload"])
        tags.append((g << 4)
                    | (1 if r["row"].position_row == 0 else 0)
                    | (2 if r["row"].mf_first else 0)
                    | (4 if r["map"] else 0))
        if r["swapped"]:
            swap_row = g

    map_errors = sum(r["map_errors"] for r in checked)
    params = [seed, layout, first_frame, start_word, len(checked),
              swap_requests[0] + 1 if swap_requests else 0, swap_row,
              result["alarms"], map_errors, result["latency"]]
    files = {
        name + "_map0.hex": hex_lines(maps[0], 16),
        name + "_map1.hex": hex_lines(maps[1], 16),
        name + "_ingress.hex": hex_lines(ingress, 8),
        name + "_egress.hex": hex_lines(egress, 8),
        name + "_rows.hex": hex_lines(tags, 4),
        name + "_params.hex": hex_lines(params, 8),
    }
    if faults:
        kinds = {"parity": 1, "marker": 2, "spe": 3, "reframe": 4}
        files[name + "_faults.hex"] = hex_lines(
            [(kinds[kind] << 24) | (row << 12) | word for kind, row, word in faults], 8)
    for file_name, text in files.items():
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write(text)
    return result, checked, swap_row


def write_cases(directory):
    summary = []

    with open(os.path.join(directory, "revision.hex"), "w") as out:
        out.write(hex_lines(REVISIONS, 8))
    summary.append("revision: " + ", ".join("0x%02x" % value for value in REVISIONS))

    # Workload: AU-3, first C1 in frame 3 so that V1 arrives one frame
    # later, swap requested before the read of row 3
    map_a = permutation_map(0xA0A0)
    map_b = permutation_map(0xB0B0, idle=(17, 2222, 4030), spare=True)
    result, checked, swap_row = write_case(directory, "workload", 0x4E545349, AU3, 3, 12,
                                           (map_a, map_b), [2])
    summary.append("workload: %d rows, swap in row %d, alarms 0x%03x, latency %d"
                   % (len(checked), swap_row, result["alarms"], result["latency"]))

    # AU-4 with its own full permutation
    map_c = permutation_map(0xC0C0)
    result, checked, _ = write_case(directory, "au4", 0x41553420, AU4, 0, 4,
                                    (map_c, map_a), [])
    summary.append("au4: %d rows, alarms 0x%03x" % (len(checked), result["alarms"]))

    # Errors: idle and out-of-range entries in words 500 to 502
    map_e = permutation_map(0xE0E0, idle=(9, 3001),
                            out_of_range=((2000, 4032), (2005, 4095), (2011, 4033)))
    faults = (("parity", 2, 10), ("parity", 2, 100), ("parity", 2, 800),
              ("marker", 3, 500), ("spe", 4, 900), ("reframe", 5, 600))
    result, checked, _ = write_case(directory, "errors", 0x45525253, AU3, 0, 8,
                                    (map_e, map_a), faults=faults)
    summary.append("errors: %d rows, alarms 0x%03x, %d map errors in them"
                   % (len(checked), result["alarms"], sum(r["map_errors"] for r in checked)))
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="regenerate the cases and compare them with tests/cases")
    args = parser.parse_args()

    if not args.check:
        os.makedirs(CASE_DIR, exist_ok=True)
        for line in write_cases(CASE_DIR):
            print(line)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        write_cases(scratch)
        names = sorted(os.listdir(scratch))
        _, mismatch, missing = filecmp.cmpfiles(scratch, CASE_DIR, names, shallow=False)
        for name in mismatch:
            print("differs: tests/cases/" + name)
        for name in missing:
            print("missing: tests/cases/" + name)
        if mismatch or missing:
            print("MODEL CHECK FAIL")
            return 1
    print("MODEL CHECK PASS (%d files)" % len(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
