#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys
import tempfile

import front_ref as ref

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
PATHS = 4
DRAIN = 8

RTL = [
    "rtl/pgd_pkg.sv",
    "rtl/pgd_front_pkg.sv",
    "rtl/pgd_clock_gate.sv",
    "rtl/pgd_lane_in.sv",
    "rtl/pgd_delineate.sv",
    "rtl/pgd_descramble.sv",
    "rtl/pgd_hunt.sv",
    "rtl/pgd_front.sv",
]
BENCH = ["tests/unit/front/sg13g2_slgcp_1.sv", "tests/unit/front/front_tb.sv"]


# POS STREAMS

class PosStream:
    """Builds the line bytes of one POS path, HDLC-encoded and optionally scrambled."""

    def __init__(self, rng, scramble):
        self.rng = rng
        self.scramble = scramble
        self.plain = []

    def payload(self, length, special=0.1):
        data = []
        for _ in range(length):
            roll = self.rng.random()
            if roll < special / 2:
                data.append(0x7E)
            elif roll < special:
                data.append(0x7D)
            else:
                data.append(self.rng.randrange(256))
        return data

    def encode(self, data):
        for value in data:
            if value in (0x7E, 0x7D) or (value ^ 0x20 not in (0x7E, 0x7D) and self.rng.random() < 0.02):
                self.plain += [0x7D, value ^ 0x20]
            else:
                self.plain.append(value)

    def flag(self, count=1):
        self.plain += [0x7E] * count

    def frame(self, length, special=0.1):
        self.encode(self.payload(length, special))
        self.flag()

    def abort(self, length):
        self.encode(self.payload(length))
        self.plain += [0x7D, 0x7E]

    def raw(self, data):
        self.plain += list(data)

    def line(self):
        while len(self.plain) % 4:
            self.plain.append(0x7E)
        if not self.scramble:
            return list(self.plain)
        scrambler = ref.Scrambler()
        return [scrambler.scramble(value) for value in self.plain]


# GFP STREAMS

class GfpStream:
    """Builds the line bytes of one GFP path, with masked core headers and scrambled payload areas."""

    def __init__(self, rng, scramble):
        self.rng = rng
        self.scramble = scramble
        self.scrambler = ref.Scrambler()
        self.bytes = []

    def _header(self, pli, flips):
        word = int.from_bytes(bytes(ref.core_header(pli)), "big")
        for bit in flips:
            word ^= 1 << bit
        self.bytes += list(word.to_bytes(4, "big"))

    def _payload(self, data):
        for value in data:
            self.bytes.append(self.scrambler.scramble(value) if self.scramble else value)

    def garbage(self, length):
        self.bytes += [self.rng.randrange(256) for _ in range(length)]

    def idle(self, flips=()):
        self._header(0, flips)

    def control(self, length, flips=()):
        self._header(length, flips)
        self._payload([self.rng.randrange(256) for _ in range(length)])

    def client(self, length, pfi=1, pti=0, exi=0, bad_thec=False, flips=()):
        header = ref.type_header(pti, pfi, exi, self.rng.randrange(256))
        if bad_thec:
            header[3] ^= 1 << self.rng.randrange(8)
        data = [self.rng.randrange(256) for _ in range(length)]
        self._header(4 + length, flips)
        self._payload(header + data)

    def line(self):
        self.garbage(-len(self.bytes) % 4)
        return list(self.bytes)


def words_of(line):
    return [line[i:i + 4] for i in range(0, len(line), 4)]


# SCHEDULE

class Segment:
    def __init__(self, gfp, scramble, words, enable=True):
        self.gfp = gfp
        self.scramble = scramble
        self.words = words
        self.enable = enable


def schedule(rng, segments, idle=0.1, badtag=0.03, burst=1):
    """Interleaves the paths' segments into lane cycles. A path waits 4 cycles before a restart."""
    lines = []
    current = [0] * PATHS
    position = [0] * PATHS
    config = [segments[p][0] if segments[p] else Segment(False, True, [], False) for p in range(PATHS)]
    quiet = [99] * PATHS
    pending_restart = [False] * PATHS

    def cfg_masks():
        enable = sum((1 << p) for p in range(PATHS) if config[p].enable)
        gfp = sum((1 << p) for p in range(PATHS) if config[p].gfp)
        scramble = sum((1 << p) for p in range(PATHS) if config[p].scramble)
        return enable, gfp, scramble

    # The first segments apply from reset, by one restart in the first line.
    enable, gfp, scramble = cfg_masks()
    lines.append((0, 0, 0, enable, gfp, scramble, (1 << PATHS) - 1))
    active = None
    left_in_burst = 0
    while True:
        for p in range(PATHS):
            if segments[p] and position[p] >= len(config[p].words) and current[p] + 1 < len(segments[p]):
                pending_restart[p] = True
        restart = 0
        for p in range(PATHS):
            if pending_restart[p] and quiet[p] >= 4:
                current[p] += 1
                position[p] = 0
                config[p] = segments[p][current[p]]
                pending_restart[p] = False
                restart |= 1 << p
        ready = [p for p in range(PATHS) if segments[p] and not pending_restart[p] and position[p] < len(config[p].words)]
        if not ready and not any(pending_restart) and not restart:
            break
        enable, gfp, scramble = cfg_masks()
        for p in range(PATHS):
            quiet[p] += 1
        if restart:
            lines.append((0, 0, 0, enable, gfp, scramble, restart))
            continue
        if not ready or rng.random() < idle:
            if rng.random() < badtag:
                lines.append((1, rng.randrange(PATHS, 8), rng.randrange(1 << 32), enable, gfp, scramble, 0))
            else:
                lines.append((0, rng.randrange(8), rng.randrange(1 << 32), enable, gfp, scramble, 0))
            continue
        if active not in ready or left_in_burst == 0:
            active = rng.choice(ready)
            left_in_burst = rng.randint(1, burst)
        p = active
        left_in_burst -= 1
        word = config[p].words[position[p]]
        position[p] += 1
        quiet[p] = 0
        lines.append((1, p, int.from_bytes(bytes(word), "big"), enable, gfp, scramble, 0))
    return lines


# REFERENCE RUN

def expect(lines):
    """Runs the reference over the lane cycles; returns per-record expectations and the events."""
    model = ref.FrontReference(PATHS)
    records = len(lines) + DRAIN + 1
    badtag = [0] * records
    correct = [0] * records
    loss = [0] * records
    valid = [None] * records
    mode_at = {}
    frame_at = {}
    restarts = []
    enabled = [True] * PATHS
    for index, (valid_bit, path, data, enable, gfp, scramble, restart) in enumerate(lines):
        for p in range(PATHS):
            if restart >> p & 1:
                restarts.append((index, p, model.open_bytes(p)))
                model.restart(p, bool(gfp >> p & 1), bool(scramble >> p & 1))
                mode_at[(index + 1, p)] = ref.HUNT
                frame_at[(index + 1, p)] = False
            enabled[p] = bool(enable >> p & 1)
        if not valid_bit:
            continue
        if path >= PATHS:
            badtag[index + 1] = 1
            continue
        if not enabled[path]:
            continue
        mode, corrected, lost, in_frame = model.word(path, list(data.to_bytes(4, "big")))
        correct[index + 2] |= corrected << path
        loss[index + 2] |= lost << path
        mode_at[(index + 2, path)] = mode
        frame_at[(index + 4, path)] = in_frame
        valid[index + 4] = path
    return {
        "badtag": badtag,
        "correct": correct,
        "loss": loss,
        "valid": valid,
        "mode_at": mode_at,
        "frame_at": frame_at,
        "restarts": restarts,
        "events": model.events,
        "open": [model.open_bytes(p) for p in range(PATHS)],
        "coverage": model.coverage,
    }


# DUT RECORD

def parse_record(path):
    rows = []
    with open(path) as handle:
        for text in handle:
            fields = [int(x, 16) for x in text.split()]
            names = ["valid", "path", "data", "keep", "tail", "close", "kind", "has_fcs", "gfp",
                     "drop", "drop_reason", "drop_second", "second_reason",
                     "badtag", "correct", "loss", "gfp_state", "pos_in_frame"]
            rows.append(dict(zip(names, fields)))
    return rows


KIND_REASON = {1: ref.R_ABORT, 2: ref.R_RUNT}


def compare(expected, rows, lines):
    errors = []

    def fail(message):
        if len(errors) < 20:
            errors.append(message)
        else:
            errors.append(None)

    if len(rows) < len(lines) + DRAIN:
        fail(f"record has {len(rows)} lines, expected {len(lines) + DRAIN}")
        return errors

    modes = [ref.HUNT] * PATHS
    frames = [False] * PATHS
    opened = [bytearray() for _ in range(PATHS)]
    events = [[] for _ in range(PATHS)]
    restart_at = {}
    for index, p, open_bytes in expected["restarts"]:
        restart_at.setdefault(index + 1, []).append((p, open_bytes))
    checked_words = 0

    for r, row in enumerate(rows):
        for p, open_bytes in restart_at.get(r, []):
            if bytes(opened[p]) != open_bytes and r > 1:
                fail(f"record {r}: path {p} open frame at restart {bytes(opened[p]).hex()} expected {open_bytes.hex()}")
            opened[p] = bytearray()
        for p in range(PATHS):
            if (r, p) in expected["mode_at"]:
                modes[p] = expected["mode_at"][(r, p)]
            if (r, p) in expected["frame_at"]:
                frames[p] = expected["frame_at"][(r, p)]
            got_mode = row["gfp_state"] >> (2 * p) & 3
            if got_mode != modes[p]:
                fail(f"record {r}: path {p} gfp_state {got_mode} expected {modes[p]}")
            got_frame = row["pos_in_frame"] >> p & 1
            if got_frame != int(frames[p]):
                fail(f"record {r}: path {p} pos_in_frame {got_frame} expected {int(frames[p])}")
        if r < len(expected["badtag"]):
            for name in ("badtag", "correct", "loss"):
                if row[name] != expected[name][r]:
                    fail(f"record {r}: {name} {row[name]:x} expected {expected[name][r]:x}")
            want = expected["valid"][r]
            if (want is None) != (row["valid"] == 0) or (want is not None and row["path"] != want):
                fail(f"record {r}: hunt word valid {row['valid']} path {row['path']} expected {want}")
        if not row["valid"]:
            continue
        checked_words += 1
        p = row["path"]
        data = row["data"].to_bytes(4, "big")
        keep = [row["keep"] >> (3 - j) & 1 for j in range(4)]
        tail = [row["tail"] >> (3 - j) & 1 for j in range(4)]
        if any(t and not k for t, k in zip(tail, keep)):
            fail(f"record {r}: tail outside keep")
        if any(tail) and not row["close"]:
            fail(f"record {r}: tail without close")
        if row["close"]:
            last_tail = max([j for j in range(4) if tail[j]], default=-1)
            first_new = min([j for j in range(4) if keep[j] and not tail[j]], default=4)
            if last_tail > first_new:
                fail(f"record {r}: a byte of the next frame before the tail")
            frame = bytes(opened[p]) + bytes(data[j] for j in range(4) if tail[j])
            if row["kind"] == 0:
                events[p].append(("frame", frame, row["has_fcs"]))
            elif row["kind"] == 3:
                events[p].append(("oversize", frame))
            else:
                events[p].append(("drop", KIND_REASON[row["kind"]]))
            opened[p] = bytearray(data[j] for j in range(4) if keep[j] and not tail[j])
        else:
            opened[p] += bytes(data[j] for j in range(4) if keep[j])
        if row["drop"]:
            events[p].append(("drop", row["drop_reason"]))
        if row["drop_second"]:
            events[p].append(("drop", row["second_reason"]))
            expected["coverage"].add("word_two_drops")
        if row["drop"] and row["close"]:
            expected["coverage"].add("word_close_and_drop")

    for p in range(PATHS):
        want = expected["events"][p]
        got = events[p]
        if got != want:
            index = next((i for i in range(min(len(got), len(want))) if got[i] != want[i]), min(len(got), len(want)))
            fail(f"path {p}: {len(got)} events, expected {len(want)}; first difference at {index}: "
                 f"got {short(got[index]) if index < len(got) else None} expected {short(want[index]) if index < len(want) else None}")
        if bytes(opened[p]) != expected["open"][p]:
            fail(f"path {p}: open frame {bytes(opened[p]).hex()} expected {expected['open'][p].hex()}")
    if checked_words == 0:
        fail("no hunt word was seen")
    return errors


def short(event):
    if event[0] == "drop":
        return event
    return (event[0], len(event[1]), event[1][:8].hex()) + tuple(event[2:])


def summary(events):
    counts = {}
    for path_events in events:
        for event in path_events:
            key = event[0] if event[0] != "drop" else f"drop{event[1]}"
            counts[key] = counts.get(key, 0) + 1
    return " ".join(f"{k}={counts[k]}" for k in sorted(counts))


# CASES

def case_pos_framing(rng):
    """Shared flags, fill, escapes split across words, aborts and runts on one unscrambled path."""
    stream = PosStream(rng, False)
    stream.raw([0x41, 0x7D, 0x42, 0x43, 0x7D])
    stream.flag()
    for length in list(range(1, 24)) + [rng.randrange(8, 200) for _ in range(60)]:
        choice = rng.random()
        if choice < 0.1:
            stream.abort(rng.randrange(0, 12))
        elif choice < 0.15:
            stream.flag(rng.randint(1, 3))
            stream.frame(length)
        else:
            stream.frame(length, special=0.25)
    for _ in range(40):
        if rng.random() < 0.3:
            stream.abort(rng.randrange(0, 2))
        else:
            stream.frame(rng.randint(1, 2))
    stream.raw([0x7D, 0x7E, 0x7D, 0x7E, 0x7E])
    stream.frame(3)
    stream.raw([0x55, 0x7D, 0x7E, 0x66, 0x7E])
    return [[Segment(False, False, words_of(stream.line()))], [], [], []], {}


def case_pos_interleaved(rng):
    """Four scrambled POS paths interleaved word by word."""
    segments = []
    for p in range(PATHS):
        stream = PosStream(rng, True)
        stream.raw([rng.randrange(256) for _ in range(rng.randrange(12))])
        stream.flag()
        for _ in range(60):
            if rng.random() < 0.08:
                stream.abort(rng.randrange(1, 30))
            else:
                stream.frame(rng.choice([rng.randrange(1, 12), rng.randrange(8, 120)]))
        segments.append([Segment(False, True, words_of(stream.line()))])
    return segments, {"idle": 0.05}


def case_pos_oversize(rng):
    """Frames around the 16,383-byte limit at every byte offset."""
    stream = PosStream(rng, True)
    stream.flag()
    for length in (16382, 16383, 16384, 16385, 16390, 20000):
        stream.raw([0x11] * rng.randrange(4))
        stream.flag()
        stream.frame(length, special=0.0)
        stream.frame(rng.randrange(8, 40))
    other = PosStream(rng, False)
    other.flag()
    for _ in range(200):
        other.frame(rng.randrange(1, 60))
    return [[Segment(False, True, words_of(stream.line()))], [Segment(False, False, words_of(other.line()))], [], []], {"idle": 0.02}


def gfp_traffic(stream, rng, count, errors=0.0, idles=0.3):
    for _ in range(count):
        roll = rng.random()
        flips = ()
        if rng.random() < errors:
            flips = (rng.randrange(32),)
        if roll < idles:
            stream.idle(flips)
        elif roll < idles + 0.08:
            stream.control(rng.randint(1, 3), flips)
        elif roll < idles + 0.12:
            stream.client(rng.randrange(0, 9), pfi=rng.randrange(2), flips=flips)
        else:
            stream.client(rng.randrange(1, 90), pfi=rng.randrange(2), flips=flips)


def case_gfp_hunt(rng):
    """Hunting at every byte offset, idle and control frames, client frames with and without pFCS."""
    segments = []
    for p in range(PATHS):
        stream = GfpStream(rng, p % 2 == 1)
        stream.garbage(p + 4 * rng.randrange(3))
        gfp_traffic(stream, rng, 120)
        segments.append([Segment(True, p % 2 == 1, words_of(stream.line()))])
    return segments, {"idle": 0.05}


def case_gfp_idle_errors(rng):
    """Idle frames at all four offsets in sync, with single-bit core-header errors corrected."""
    segments = []
    for p in range(PATHS):
        stream = GfpStream(rng, True)
        stream.garbage(p)
        for _ in range(6):
            stream.idle()
        for n in range(160):
            stream.client(5 + n % 8, pfi=0)
            for m in range(1 + n % 3):
                flips = ((n * 7 + m * 13 + p) % 32,) if (n + m) % 2 else ()
                stream.idle(flips)
            if n % 5 == 0:
                stream.client(rng.randrange(4, 40), pfi=1, flips=(rng.randrange(16, 32),))
        segments.append([Segment(True, True, words_of(stream.line()))])
    return segments, {"idle": 0.0}


def case_gfp_fresh(rng):
    """A restart clears the history, so a header that would need bytes from before it is never taken."""
    segments = []
    for p in range(PATHS):
        path_segments = []
        for n in range(3):
            stream = GfpStream(rng, False)
            if (p + n) % 2 == 0:
                stream.bytes += ref.core_header(0xB600 | rng.randrange(256))[1:]
            else:
                stream.bytes += ref.core_header(0xB6AB)[2:]
            stream.garbage(4 - len(stream.bytes) % 4 + rng.randrange(4))
            for _ in range(3):
                stream.idle()
            gfp_traffic(stream, rng, 10)
            path_segments.append(Segment(True, False, words_of(stream.line())))
        segments.append(path_segments)
    return segments, {"idle": 0.05}


def case_gfp_errors(rng):
    """tHEC, EXI and PTI errors, management frames, runts, double-bit errors and loss of sync."""
    segments = []
    for p in range(PATHS):
        stream = GfpStream(rng, p != 3)
        stream.garbage(rng.randrange(7))
        for _ in range(40):
            roll = rng.random()
            if roll < 0.1:
                stream.client(rng.randrange(1, 40), bad_thec=True)
            elif roll < 0.15:
                stream.client(rng.randrange(1, 40), exi=rng.randrange(1, 16))
            elif roll < 0.22:
                stream.client(rng.randrange(0, 40), pti=4)
            elif roll < 0.28:
                stream.client(rng.randrange(1, 40), pti=rng.choice([1, 2, 3, 5, 6, 7]))
            elif roll < 0.35:
                stream.client(rng.randrange(0, 6), pfi=rng.randrange(2))
            elif roll < 0.42:
                bits = rng.sample(range(32), 2)
                stream.client(rng.randrange(1, 40), flips=bits)
            elif roll < 0.46:
                stream.garbage(rng.randrange(1, 9))
            elif roll < 0.55:
                stream.idle((rng.randrange(32),))
            elif roll < 0.6:
                stream.control(rng.randint(1, 3))
            else:
                stream.client(rng.randrange(1, 60), pfi=rng.randrange(2))
        segments.append([Segment(True, p != 3, words_of(stream.line()))])
    return segments, {"idle": 0.1}


def case_gfp_oversize(rng):
    """GFP client frames around the 16,383-byte limit, with and without pFCS."""
    stream = GfpStream(rng, True)
    stream.garbage(2)
    for _ in range(4):
        stream.idle()
    for length in (16382, 16383, 16384, 16387, 17000):
        stream.client(length, pfi=rng.randrange(2))
        stream.client(rng.randrange(5, 30))
        stream.idle()
    return [[Segment(True, True, words_of(stream.line()))], [], [], []], {"idle": 0.02}


def case_restart(rng):
    """Configuration restarts between POS and GFP in mid-frame, disabled paths and bad tags."""
    segments = []
    for p in range(PATHS):
        path_segments = []
        for n in range(4):
            gfp = (p + n) % 2 == 1
            scramble = rng.random() < 0.5
            enable = not (p == 2 and n == 1)
            if gfp:
                stream = GfpStream(rng, scramble)
                stream.garbage(rng.randrange(5))
                gfp_traffic(stream, rng, 25, errors=0.1)
                line = stream.line()
            else:
                stream = PosStream(rng, scramble)
                stream.flag()
                for _ in range(20):
                    stream.frame(rng.randrange(1, 50))
                line = stream.line()
            cut = len(line) - 4 * rng.randrange(0, 6)
            path_segments.append(Segment(gfp, scramble, words_of(line[:max(cut, 4)]), enable))
        segments.append(path_segments)
    return segments, {"idle": 0.1, "badtag": 0.2}


def case_mixed(rng):
    """Long random traffic, POS and GFP paths mixed, with bursts of one path."""
    segments = []
    for p in range(PATHS):
        gfp = rng.random() < 0.5
        scramble = rng.random() < 0.7
        if gfp:
            stream = GfpStream(rng, scramble)
            stream.garbage(rng.randrange(9))
            gfp_traffic(stream, rng, 300, errors=0.05)
        else:
            stream = PosStream(rng, scramble)
            stream.flag()
            for _ in range(250):
                if rng.random() < 0.05:
                    stream.abort(rng.randrange(20))
                else:
                    stream.frame(rng.randrange(1, 90))
        segments.append([Segment(gfp, scramble, words_of(stream.line()))])
    return segments, {"idle": 0.05, "burst": 4}


OFFSETS = range(4)
REQUIRED = {
    "pos_framing": ["pos_escape_split", "pos_abort", "pos_runt", "word_two_drops", "word_close_and_drop"]
                   + [f"pos_shared_flag_{k}" for k in OFFSETS],
    "pos_interleaved": ["pos_escape_split", "pos_abort", "pos_runt"] + [f"pos_shared_flag_{k}" for k in OFFSETS],
    "pos_oversize": ["pos_oversize"],
    "gfp_hunt": ["gfp_control"] + [f"gfp_hunt_{k}" for k in OFFSETS] + [f"gfp_idle_{k}_clean" for k in OFFSETS],
    "gfp_idle_errors": [f"gfp_idle_{k}_corrected" for k in OFFSETS] + [f"gfp_idle_{k}_clean" for k in OFFSETS]
                       + [f"gfp_frame_{k}_corrected" for k in OFFSETS],
    "gfp_fresh": [],
    "gfp_errors": ["gfp_thec_error", "gfp_exi", "gfp_pti_other", "gfp_management", "gfp_runt", "gfp_control"]
                  + [f"gfp_frame_{k}_lost" for k in OFFSETS],
    "gfp_oversize": ["gfp_oversize"],
    "restart": ["pos_runt", "gfp_control"],
    "mixed": [],
}

CASES = {
    "pos_framing": case_pos_framing,
    "pos_interleaved": case_pos_interleaved,
    "pos_oversize": case_pos_oversize,
    "gfp_hunt": case_gfp_hunt,
    "gfp_idle_errors": case_gfp_idle_errors,
    "gfp_fresh": case_gfp_fresh,
    "gfp_errors": case_gfp_errors,
    "gfp_oversize": case_gfp_oversize,
    "restart": case_restart,
    "mixed": case_mixed,
}


# DRIVER

def build(work, rtl_dir):
    binary = os.path.join(work, "obj", "Vfront_tb")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "front_tb", "-Mdir", os.path.join(work, "obj"), "-o", "Vfront_tb"]
    command += [os.path.join(rtl_dir, os.path.basename(f)) for f in RTL]
    command += [os.path.join(ROOT, f) for f in BENCH]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def run_case(binary, work, name, seed):
    rng = random.Random(f"{name}:{seed}")
    segments, options = CASES[name](rng)
    lines = schedule(rng, segments, **options)
    stimulus = os.path.join(work, f"{name}_{seed}.stim")
    record = os.path.join(work, f"{name}_{seed}.rec")
    with open(stimulus, "w") as handle:
        for valid, path, data, enable, gfp, scramble, restart in lines:
            handle.write(f"{valid:x} {path:x} {data:08x} {enable:02x} {gfp:02x} {scramble:02x} {restart:02x}\n")
        for _ in range(DRAIN):
            handle.write("0 0 00000000 " + " ".join(f"{x:02x}" for x in lines[-1][3:6]) + " 00\n")
    result = subprocess.run([binary, f"+stimulus={stimulus}", f"+record={record}"], capture_output=True, text=True)
    expected = expect(lines)
    if result.returncode != 0:
        return [f"simulator exit {result.returncode}: {result.stdout[-800:]} {result.stderr[-800:]}"], expected, lines
    rows = parse_record(record)
    errors = compare(expected, rows, lines)
    missed = [bin_name for bin_name in REQUIRED[name] if bin_name not in expected["coverage"]]
    if missed:
        errors.append(f"case missed its coverage: {' '.join(missed)}")
    return errors, expected, lines


def self_check(binary, work):
    """The comparison must reject a record in which the closing bytes of a delivered frame changed."""
    rng = random.Random("self-check")
    segments, options = case_pos_framing(rng)
    lines = schedule(rng, segments, **options)
    stimulus = os.path.join(work, "self_check.stim")
    record = os.path.join(work, "self_check.rec")
    with open(stimulus, "w") as handle:
        for valid, path, data, enable, gfp, scramble, restart in lines:
            handle.write(f"{valid:x} {path:x} {data:08x} {enable:02x} {gfp:02x} {scramble:02x} {restart:02x}\n")
        for _ in range(DRAIN):
            handle.write("0 0 00000000 0f 00 00 00\n")
    result = subprocess.run([binary, f"+stimulus={stimulus}", f"+record={record}"], capture_output=True)
    if result.returncode != 0:
        return False
    rows = parse_record(record)
    expected = expect(lines)
    clean = compare(expected, rows, lines)
    target = next(r for r in rows if r["valid"] and r["close"] and r["kind"] == 0 and r["tail"])
    target["data"] ^= 0x01010101
    broken = compare(expected, rows, lines)
    return not clean and bool(broken)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=None, help="folder for the build and the records")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL under test")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    args.work = args.work or tempfile.mkdtemp(prefix="unit_front_")
    os.makedirs(args.work, exist_ok=True)
    binary = build(args.work, args.rtl)

    failures = 0
    runs = 0
    if self_check(binary, args.work):
        print("PASS self_check (a changed byte is caught)")
    else:
        print("FAIL self_check")
        failures += 1
    runs += 1
    for name in args.cases or CASES:
        for seed in range(args.seeds):
            errors, expected, lines = run_case(binary, args.work, name, seed)
            runs += 1
            if errors:
                failures += 1
                print(f"FAIL {name} seed {seed}")
                for error in errors:
                    if error:
                        print(f"  {error}")
            else:
                corrected = sum(bin(x).count("1") for x in expected["correct"])
                lost = sum(bin(x).count("1") for x in expected["loss"])
                print(f"PASS {name} seed {seed}: {len(lines)} cycles, {summary(expected['events'])} "
                      f"corrected={corrected} lost={lost}")
    print(f"{runs - failures} of {runs} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
