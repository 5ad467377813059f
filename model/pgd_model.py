import random

# SIZES
PATHS = 4
LANES = 4
LINE_BYTES = 16
REGION_LINES = 512 // PATHS
REGION_BYTES = REGION_LINES * LINE_BYTES
QUEUE_DEPTH = 64 // PATHS
FIFO_LINES = 8
BUFFER_LINES = 2
MAX_FRAME = 16383
READ_AHEAD_BYTES = (REGION_LINES - 1) * LINE_BYTES
RUNT_POS = 8

# CODES
FLAG = 0x7E
ESCAPE = 0x7D
CORE_HEADER_MASK = 0xB6AB31E0
FCS_RESIDUE = 0xDEBB20E3
PFCS_RESIDUE = 0xC704DD7B

REASONS = ("FCS", "ABORT", "RUNT", "REGION", "QUEUE", "HEADER", "TRUNCATED", "OVERSIZE")
R_FCS, R_ABORT, R_RUNT, R_REGION, R_QUEUE, R_HEADER, R_TRUNCATED, R_OVERSIZE = range(8)

CFG_ENABLE = 1
CFG_GFP = 2
CFG_SCRAMBLE = 4
CFG_RESET = CFG_ENABLE | CFG_SCRAMBLE

HUNT, PRESYNC, SYNC = 0, 1, 2


# CRCS

def fcs32(data, crc=0xFFFFFFFF):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc


def fcs32_bytes(data):
    value = fcs32(data) ^ 0xFFFFFFFF
    return [(value >> (8 * i)) & 0xFF for i in range(4)]


def pfcs32(data, crc=0xFFFFFFFF):
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ (0x04C11DB7 if crc & 0x80000000 else 0)) & 0xFFFFFFFF
    return crc


def pfcs32_bytes(data):
    value = pfcs32(data) ^ 0xFFFFFFFF
    return [(value >> (8 * i)) & 0xFF for i in (3, 2, 1, 0)]


def crc16(data, crc=0):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ (0x1021 if crc & 0x8000 else 0)) & 0xFFFF
    return crc


def header_syndrome(word):
    return crc16([word >> 24, (word >> 16) & 0xFF]) ^ (word & 0xFFFF)


# One syndrome for each single-bit error of the 32-bit core header.
SINGLE_ERRORS = {header_syndrome(1 << bit): bit for bit in range(32)}


def core_header(pli):
    word = (pli << 16) | crc16([pli >> 8, pli & 0xFF])
    return word ^ CORE_HEADER_MASK


def type_header(pti=0, pfi=0, exi=0, upi=1):
    first = [(pti << 5) | (pfi << 4) | exi, upi]
    return first + [crc16(first) >> 8, crc16(first) & 0xFF]


def word_bytes(word):
    return [(word >> 24) & 0xFF, (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF]


# X^43 + 1 SCRAMBLING

MASK43 = (1 << 43) - 1


class Scrambler:
    def __init__(self):
        self.state = 0

    def byte(self, value):
        out = 0
        for bit in range(7, -1, -1):
            scrambled = ((value >> bit) & 1) ^ ((self.state >> 42) & 1)
            self.state = ((self.state << 1) | scrambled) & MASK43
            out = (out << 1) | scrambled
        return out


class Descrambler:
    def __init__(self):
        self.state = 0

    def byte(self, value):
        out = 0
        for bit in range(7, -1, -1):
            received = (value >> bit) & 1
            out = (out << 1) | (received ^ ((self.state >> 42) & 1))
            self.state = ((self.state << 1) | received) & MASK43
        return out


# TRANSMIT SIDE

class PosSender:
    """Builds the line bytes of one POS path."""

    def __init__(self, scramble=True):
        self.scramble = scramble
        self.scrambler = Scrambler()
        self.plain = []
        self.line = []

    def _emit(self, values):
        for value in values:
            self.plain.append(value)
            self.line.append(self.scrambler.byte(value) if self.scramble else value)

    def flags(self, count=1):
        self._emit([FLAG] * count)

    def raw(self, values):
        self._emit(values)

    @staticmethod
    def stuff(values, extra_escapes=()):
        out = []
        for index, value in enumerate(values):
            if value in (FLAG, ESCAPE) or index in extra_escapes:
                out += [ESCAPE, value ^ 0x20]
            else:
                out.append(value)
        return out

    def frame(self, payload, bad_fcs=False, abort_at=None, extra_escapes=(), close=True):
        """Sends payload and its FCS. abort_at sends 7D 7E after that many frame bytes."""
        body = list(payload) + fcs32_bytes(payload)
        if bad_fcs:
            body[-1] ^= 0x01
        if abort_at is not None:
            self._emit(self.stuff(body[:abort_at], extra_escapes) + [ESCAPE, FLAG])
            return body[:abort_at]
        self._emit(self.stuff(body, extra_escapes))
        if close:
            self._emit([FLAG])
        return body

    def pad_to_word(self):
        while len(self.line) % 4:
            self.flags()


class GfpSender:
    """Builds the line bytes of one GFP path."""

    def __init__(self, scramble=True):
        self.scramble = scramble
        self.scrambler = Scrambler()
        self.line = []

    def raw(self, values):
        self.line += list(values)

    def header(self, pli, flip=()):
        word = core_header(pli)
        for bit in flip:
            word ^= 1 << bit
        self.line += word_bytes(word)

    def payload(self, values):
        for value in values:
            self.line.append(self.scrambler.byte(value) if self.scramble else value)

    def idle(self, flip=()):
        self.header(0, flip)

    def control(self, pli, flip=()):
        self.header(pli, flip)
        self.payload([random.randrange(256) for _ in range(pli)])

    def frame(self, client, pfi=1, pti=0, exi=0, upi=1, bad_thec=False, bad_pfcs=False, flip=()):
        """Sends a client frame. Returns the client data area, pFCS included."""
        area = list(client)
        if pfi:
            area += pfcs32_bytes(client)
            if bad_pfcs:
                area[-2] ^= 0x40
        head = type_header(pti, pfi, exi, upi)
        if bad_thec:
            head[3] ^= 0x08
        self.header(4 + len(area), flip)
        self.payload(head + area)
        return area

    def pad_to_word(self):
        """Aligns the stream with a client management frame, which is dropped without a count."""
        if len(self.line) % 4 == 0:
            return
        need = (-(len(self.line) + 8)) % 4
        self.header(4 + need)
        self.payload(type_header(pti=4) + [random.randrange(256) for _ in range(need)])


# RECEIVE SIDE

class Close:
    """A frame as its path ends it, before the frame buffer decides."""

    def __init__(self, lane, path, stored, deliver, reason, end, hold=False, restarted=False):
        self.lane = lane
        self.path = path
        self.stored = stored          # bytes written to the buffer, FCS included
        self.deliver = deliver        # bytes delivered if it passes
        self.reason = reason          # None when it passes its checks
        self.end = end                # record index of its last byte
        self.hold = hold
        self.restarted = restarted    # closed by a restart of its path


class PosPath:
    def __init__(self, lane, path, scramble):
        self.lane = lane
        self.path = path
        self.scramble = scramble
        self.descrambler = Descrambler()
        self.in_frame = False
        self.escape = False
        self.dropping = False
        self.frame = []

    def status(self):
        return 4 if self.in_frame else 0

    def in_progress(self):
        return self.in_frame and (self.frame or self.escape) and not self.dropping

    def restart(self, sink, end):
        if self.in_progress():
            sink.close(Close(self.lane, self.path, self.frame, 0, R_ABORT, end, restarted=True))
        self.__init__(self.lane, self.path, self.scramble)

    def byte(self, value, byte_index, end, sink):
        if self.scramble:
            value = self.descrambler.byte(value)
        if not self.in_frame:
            if value == FLAG:
                self.in_frame = True
                self.frame = []
            return
        if self.escape:
            self.escape = False
            if value == FLAG:
                if not self.dropping:
                    sink.close(Close(self.lane, self.path, self.frame, 0, R_ABORT, end))
                self.frame = []
                self.dropping = False
                return
            self.store(value ^ 0x20, end, sink)
            return
        if value == ESCAPE:
            self.escape = True
        elif value == FLAG:
            if not self.dropping and self.frame:
                self.finish(end, sink)
            self.frame = []
            self.dropping = False
        else:
            self.store(value, end, sink)

    def store(self, value, end, sink):
        if self.dropping:
            return
        self.frame.append(value)
        if len(self.frame) > MAX_FRAME:
            sink.close(Close(self.lane, self.path, self.frame[:MAX_FRAME], MAX_FRAME, R_OVERSIZE, end))
            self.dropping = True

    def finish(self, end, sink):
        length = len(self.frame)
        if length < RUNT_POS:
            sink.close(Close(self.lane, self.path, self.frame, 0, R_RUNT, end))
        elif fcs32(self.frame) == FCS_RESIDUE:
            sink.close(Close(self.lane, self.path, self.frame, length - 4, None, end))
        else:
            sink.close(Close(self.lane, self.path, self.frame, length - 4, R_FCS, end))


class GfpPath:
    def __init__(self, lane, path, scramble, counts):
        self.counts = counts           # CORRECT and LOSS of this path
        self.lane = lane
        self.path = path
        self.scramble = scramble
        self.descrambler = Descrambler()
        self.state = HUNT
        self.window = []               # last four raw bytes
        self.hunt_from = 3             # lowest byte index that may end a header in HUNT
        self.header = []
        self.remaining = 0             # payload bytes left in the current area
        self.used = False
        self.area = []                 # descrambled bytes of a used area
        self.pli = 0
        self.client = None             # client bytes of a data frame
        self.pfi = 0
        self.dropping = False

    def status(self):
        return self.state

    def in_progress(self):
        return self.remaining > 0 and self.client is not None and not self.dropping

    def restart(self, sink, end):
        if self.in_progress():
            sink.close(Close(self.lane, self.path, self.client, 0, R_ABORT, end, restarted=True))
        self.__init__(self.lane, self.path, self.scramble, self.counts)

    def byte(self, value, byte_index, end, sink):
        self.window = (self.window + [value])[-4:]
        if self.remaining:
            self.payload_byte(value, end, sink)
        elif self.state == HUNT:
            if byte_index >= self.hunt_from and len(self.window) == 4:
                word = int.from_bytes(bytes(self.window), "big") ^ CORE_HEADER_MASK
                if header_syndrome(word) == 0:
                    self.state = PRESYNC
                    self.start_area(word >> 16, used=False, end=end, sink=sink)
        else:
            self.header.append(value)
            if len(self.header) == 4:
                word = int.from_bytes(bytes(self.header), "big") ^ CORE_HEADER_MASK
                self.header = []
                self.check_header(word, byte_index, end, sink)

    def check_header(self, word, byte_index, end, sink):
        syndrome = header_syndrome(word)
        if syndrome == 0:
            self.state = SYNC
        elif self.state == SYNC and syndrome in SINGLE_ERRORS:
            word ^= 1 << SINGLE_ERRORS[syndrome]
            self.counts[0] += 1
        else:
            if self.state == SYNC:
                self.counts[1] += 1
            self.state = HUNT
            self.hunt_from = (byte_index // 4 + 1) * 4
            return
        self.start_area(word >> 16, used=True, end=end, sink=sink)

    def start_area(self, pli, used, end, sink):
        self.pli = pli
        self.remaining = pli
        self.used = used
        self.area = []
        self.client = None
        self.dropping = False
        if used and 1 <= pli <= 3:
            sink.discard(self.lane, self.path, R_HEADER, end)

    def payload_byte(self, value, end, sink):
        self.remaining -= 1
        if self.scramble:
            value = self.descrambler.byte(value)
        if not self.used or self.pli < 4:
            return
        if len(self.area) < 4:
            self.area.append(value)
            if len(self.area) == 4:
                self.type_header(end, sink)
        elif self.client is not None and not self.dropping:
            self.client.append(value)
            if len(self.client) > MAX_FRAME:
                sink.close(Close(self.lane, self.path, self.client[:MAX_FRAME], MAX_FRAME, R_OVERSIZE, end))
                self.dropping = True
        if self.remaining == 0 and self.client is not None and not self.dropping:
            self.finish(end, sink)

    def type_header(self, end, sink):
        head = self.area
        pti = head[0] >> 5
        self.pfi = (head[0] >> 4) & 1
        exi = head[0] & 0xF
        if crc16(head[:2]) != (head[2] << 8 | head[3]) or exi != 0 or pti not in (0, 4):
            sink.discard(self.lane, self.path, R_HEADER, end)
            return
        if pti == 0:
            self.client = []

    def finish(self, end, sink):
        client = self.client
        length = len(client)
        if self.pfi:
            if length <= 4:
                sink.close(Close(self.lane, self.path, client, 0, R_RUNT, end))
            elif pfcs32(client) == PFCS_RESIDUE:
                sink.close(Close(self.lane, self.path, client, length - 4, None, end))
            else:
                sink.close(Close(self.lane, self.path, client, length - 4, R_FCS, end))
        elif length == 0:
            sink.close(Close(self.lane, self.path, client, 0, R_RUNT, end))
        else:
            sink.close(Close(self.lane, self.path, client, length, None, end))
        self.client = None


# FRAME BUFFER AND EXPECTED RESULTS

class Expected:
    """A frame at the packet output, or the set of outcomes that a cut-through frame allows."""

    NORMAL, CUT, CUT_HELD, CUT_WHOLE = 0, 1, 2, 3

    def __init__(self, lane, path, kind, data, deliver, reason, end, segment):
        self.lane = lane
        self.path = path
        self.kind = kind
        self.data = data              # NORMAL: delivered bytes; CUT: every byte stored
        self.deliver = deliver        # CUT: bytes delivered when not truncated
        self.reason = reason          # CUT: reason counted when not truncated
        self.end = end
        self.segment = segment
        self.measure = False

    @property
    def out_path(self):
        return self.lane * 8 + self.path

    def error(self):
        return self.kind != Expected.NORMAL

    def truncations(self):
        """Lengths that a truncation may leave: a multiple of 16, at least the region, short of the end."""
        if self.kind == Expected.CUT_WHOLE:
            return []
        return [length for length in range(REGION_BYTES, len(self.data), LINE_BYTES)]

    def outcomes(self):
        """(delivered length, reason counted) pairs that the specification allows."""
        result = [(length, R_TRUNCATED) for length in self.truncations()]
        if self.kind in (Expected.CUT, Expected.CUT_WHOLE):
            result.append((self.deliver, self.reason))
        return result


class Receiver:
    """The delineator seen at its ports: lanes in, frames and counters out.

    hold selects how the frame buffer is modelled. False means every committed frame
    leaves before its region or queue matters. True means pkt_ready is low: each lane's
    FIFO at the merge takes 8 lines and the output buffer 2, and every other line waits
    in its region. Lines leave in the order of their lane, as soon as their frame commits.

    lone names the only lane that carries words while pkt_ready is high, so that its
    cut-through frames must leave whole. It is None when other lanes may be busy.
    """

    def __init__(self):
        self.cfg = [[CFG_RESET] * PATHS for _ in range(LANES)]
        self.segment = 0
        self.expected = []
        self.discards = [[[0] * 8 for _ in range(PATHS)] for _ in range(LANES)]
        self.badtag = [0] * LANES
        self.gfp_counts = [[[0, 0] for _ in range(PATHS)] for _ in range(LANES)]
        self.hold = False
        self.lone = None
        self.reset_state()

    def reset_state(self):
        self.paths = [[self.make_path(lane, path) for path in range(PATHS)] for lane in range(LANES)]
        self.byte_count = [[0] * PATHS for _ in range(LANES)]
        self.clear_hold()

    @property
    def hold(self):
        return self._hold

    @hold.setter
    def hold(self, value):
        if value and not getattr(self, "_hold", False):
            self.clear_hold()
        self._hold = value

    def clear_hold(self):
        self.held = [[[] for _ in range(PATHS)] for _ in range(LANES)]
        self.fifo_free = [FIFO_LINES] * LANES
        self.buffer_free = BUFFER_LINES
        self.lane_users = [set() for _ in range(LANES)]
        self.buffer_users = set()
        self.uncertain = [False] * LANES

    def make_path(self, lane, path):
        cfg = self.cfg[lane][path]
        scramble = bool(cfg & CFG_SCRAMBLE)
        if cfg & CFG_GFP:
            return GfpPath(lane, path, scramble, self.gfp_counts[lane][path])
        return PosPath(lane, path, scramble)

    # register side effects

    def core_reset(self):
        self.cfg = [[CFG_RESET] * PATHS for _ in range(LANES)]
        self.discards = [[[0] * 8 for _ in range(PATHS)] for _ in range(LANES)]
        self.badtag = [0] * LANES
        self.gfp_counts = [[[0, 0] for _ in range(PATHS)] for _ in range(LANES)]
        self.reset_state()

    def write_cfg(self, lane, path, value, end=-1):
        self.paths[lane][path].restart(self, end)
        self.cfg[lane][path] = value & 7
        self.paths[lane][path] = self.make_path(lane, path)
        self.byte_count[lane][path] = 0

    def counts(self, lane, path):
        return tuple(self.gfp_counts[lane][path])

    def clear_counts(self, lane, path):
        self.gfp_counts[lane][path][0] = 0
        self.gfp_counts[lane][path][1] = 0

    def status(self, lane, path):
        return self.paths[lane][path].status()

    def release_hold(self):
        self.hold = False
        self.clear_hold()

    # lanes

    def word(self, lane, valid, path, data, index):
        if not valid:
            return
        if self.lone is not None and lane != self.lone:
            raise ValueError("lane %d carries a word while lane %d is meant to be alone" % (lane, self.lone))
        if path >= PATHS:
            self.badtag[lane] += 1
            return
        if not self.cfg[lane][path] & CFG_ENABLE:
            return
        item = self.paths[lane][path]
        for value in word_bytes(data):
            item.byte(value, self.byte_count[lane][path], index, self)
            self.byte_count[lane][path] += 1

    # frame buffer

    def discard(self, lane, path, reason, end):
        self.discards[lane][path][reason] += 1

    def close(self, frame):
        lane, path = frame.lane, frame.path
        stored = len(frame.stored)
        if stored > REGION_BYTES and frame.reason != R_RUNT:
            self.cut_through(frame)
            return
        if self.hold and self.decide(lane, path, lines_of(stored), REGION_LINES, "region"):
            self.discard(lane, path, R_REGION, frame.end)
            return
        if frame.reason is not None:
            self.discard(lane, path, frame.reason, frame.end)
            return
        if self.hold:
            if self.decide(lane, path, 1, QUEUE_DEPTH, "queue"):
                self.discard(lane, path, R_QUEUE, frame.end)
                return
            # A frame alone in its region that reached the read-ahead point may or may not
            # have had its first line moved to the holding line before it ended.
            alone = not any(left for _, left, _ in self.held[lane][path])
            ahead = None if alone and stored >= READ_AHEAD_BYTES else False
            self.held[lane][path].append([lines_of(stored), lines_of(stored), ahead])
            self.read_out(lane, path)
        self.expected.append(Expected(lane, path, Expected.NORMAL, frame.stored[:frame.deliver],
                                      frame.deliver, None, frame.end, self.segment))

    @staticmethod
    def usage(frames, name, ahead):
        """Region lines or descriptors that the path's held frames take."""
        if name == "queue":
            return sum(1 for _, left, _ in frames if left)
        total = 0
        for lines, left, early in frames:
            total += left
            if left and left == lines and (ahead if early is None else early):
                total -= 1
        return total

    def decide(self, lane, path, need, limit, name):
        """True when need more lines or descriptors overflow what the path holds.

        Where two paths or lanes have shared the FIFO or output buffer, the split is a
        matter of timing, so the answer must hold for any number of lines left, 0 to 10.
        The same goes for a first line that may or may not sit in the holding line.
        """
        held = self.held[lane][path]
        variants = [held]
        if self.uncertain[lane]:
            variants = []
            for lines in (0, FIFO_LINES + BUFFER_LINES):
                other = []
                for total, _, early in held:
                    take = min(total, lines)
                    lines -= take
                    other.append((total, total - take, early))
                variants.append(other)
        answers = {self.usage(frames, name, ahead) + need > limit for frames in variants for ahead in (False, True)}
        if len(answers) > 1:
            raise ValueError("%s outcome of lane %d path %d depends on read-out" % (name, lane, path))
        return answers.pop()

    def read_out(self, lane, path):
        """Moves the path's lines out of its region while the FIFO or output buffer has room."""
        for frame in self.held[lane][path]:
            while frame[1] and (self.buffer_free or self.fifo_free[lane]):
                if self.buffer_free:
                    self.buffer_free -= 1
                    self.buffer_users.add(lane)
                    if len(self.buffer_users) > 1:
                        for user in self.buffer_users:
                            self.uncertain[user] = True
                else:
                    self.fifo_free[lane] -= 1
                self.lane_users[lane].add(path)
                if len(self.lane_users[lane]) > 1:
                    self.uncertain[lane] = True
                frame[1] -= 1

    def cut_through(self, frame):
        lane, path = frame.lane, frame.path
        if self.hold:
            if any(left for _, left, _ in self.held[lane][path]):
                raise ValueError("cut-through behind held frames on lane %d path %d" % (lane, path))
            if self.decide(lane, path, 1, QUEUE_DEPTH, "queue"):
                self.discard(lane, path, R_QUEUE, frame.end)
                return
            kind = Expected.CUT_HELD
            # its lines fill the FIFO and output buffer as they are released, and the region after them
            self.held[lane][path].append([REGION_LINES, REGION_LINES, False])
            self.fifo_free[lane] = 0
            self.buffer_free = 0
        elif self.lone == lane:
            kind = Expected.CUT_WHOLE
        else:
            kind = Expected.CUT
        deliver = len(frame.stored) if frame.reason in (R_ABORT, R_OVERSIZE) else frame.deliver
        if frame.restarted:
            # a restart closes the frame after its last whole group of four bytes
            deliver = len(frame.stored) // 4 * 4
        self.expected.append(Expected(lane, path, kind, frame.stored, deliver, frame.reason,
                                      frame.end, self.segment))


def lines_of(length):
    return -(-length // LINE_BYTES)
