CORE_MASK = 0xB6AB31E0
MAX_FRAME = 16383
RUNT_POS = 8

HUNT, PRESYNC, SYNC = 0, 1, 2
R_FCS, R_ABORT, R_RUNT, R_REGION, R_QUEUE, R_HEADER, R_TRUNCATED, R_OVERSIZE = range(8)


def hec16(data16):
    crc = 0
    for i in range(15, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((data16 >> i) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def core_header(pli):
    """The four core-header bytes of a PLI as sent, masked."""
    word = ((pli << 16) | hec16(pli)) ^ CORE_MASK
    return list(word.to_bytes(4, "big"))


def type_header(pti, pfi, exi, upi):
    first = (pti << 5) | (pfi << 4) | exi
    two = (first << 8) | upi
    return [first, upi] + list(hec16(two).to_bytes(2, "big"))


class Scrambler:
    """x^43 + 1 self-synchronous scrambler (send side) or descrambler (receive side)."""

    def __init__(self):
        self.history = 0  # last 43 line bits, newest in bit 0

    def _step(self, byte, send):
        out = 0
        for bit in range(7, -1, -1):
            line_in = (byte >> bit) & 1
            old = (self.history >> 42) & 1
            result = line_in ^ old
            line_bit = result if send else line_in
            self.history = ((self.history << 1) | line_bit) & ((1 << 43) - 1)
            out = (out << 1) | result
        return out

    def scramble(self, byte):
        return self._step(byte, True)

    def descramble(self, byte):
        return self._step(byte, False)


class PosPath:
    """RFC 1662 framing on the descrambled bytes of a POS path."""

    def __init__(self, events, coverage):
        self.events = events
        self.coverage = coverage
        self.in_frame = False
        self.escape = False
        self.dropping = False
        self.frame = []
        self.closed_at = None

    def _add(self, value):
        if not self.in_frame or self.dropping:
            return
        if len(self.frame) == MAX_FRAME:
            self.events.append(("oversize", bytes(self.frame)))
            self.coverage.add("pos_oversize")
            self.dropping = True
            return
        self.frame.append(value)

    def _flag(self, aborted, offset):
        if self.in_frame and not self.dropping:
            if aborted:
                self.events.append(("drop", R_ABORT))
                self.coverage.add("pos_abort")
            elif len(self.frame) == 0:
                pass
            elif len(self.frame) < RUNT_POS:
                self.events.append(("drop", R_RUNT))
                self.coverage.add("pos_runt")
            else:
                self.events.append(("frame", bytes(self.frame), 1))
                self.closed_at = offset
        self.in_frame = True
        self.dropping = False
        self.frame = []

    def byte(self, value, offset):
        closed_at, self.closed_at = self.closed_at, None
        if closed_at is not None and value != 0x7E:
            self.coverage.add(f"pos_shared_flag_{closed_at}")
        if self.escape:
            self.escape = False
            if value == 0x7E:
                self._flag(True, offset)
            else:
                self._add(value ^ 0x20)
        elif value == 0x7E:
            self._flag(False, offset)
        elif value == 0x7D:
            self.escape = True
        else:
            self._add(value)

    def open_bytes(self):
        if self.in_frame and not self.dropping:
            return bytes(self.frame)
        return b""


class GfpArea:
    """Type header and client data of one used GFP payload area."""

    def __init__(self, events, coverage):
        self.events = events
        self.coverage = coverage
        self.header = []
        self.status = "type"
        self.pfi = 0
        self.frame = []

    def byte(self, value):
        if self.status == "type":
            self.header.append(value)
            if len(self.header) == 4:
                first, upi, check_hi, check_lo = self.header
                good = hec16((first << 8) | upi) == (check_hi << 8) | check_lo
                pti = first >> 5
                exi = first & 0xF
                if not good or exi != 0 or pti not in (0, 4):
                    self.events.append(("drop", R_HEADER))
                    self.coverage.add("gfp_thec_error" if not good else "gfp_exi" if exi else "gfp_pti_other")
                    self.status = "discard"
                elif pti == 4:
                    self.coverage.add("gfp_management")
                    self.status = "discard"
                else:
                    self.status = "client"
                    self.pfi = (first >> 4) & 1
        elif self.status == "client":
            if len(self.frame) == MAX_FRAME:
                self.events.append(("oversize", bytes(self.frame)))
                self.coverage.add("gfp_oversize")
                self.status = "discard"
            else:
                self.frame.append(value)

    def end(self):
        if self.status == "type":
            self.events.append(("drop", R_HEADER))
            self.coverage.add("gfp_control")
        elif self.status == "client":
            length = len(self.frame)
            if (self.pfi and length <= 4) or length == 0:
                self.events.append(("drop", R_RUNT))
                self.coverage.add("gfp_runt")
            else:
                self.events.append(("frame", bytes(self.frame), self.pfi))

    def open_bytes(self):
        if self.status == "client":
            return bytes(self.frame)
        return b""


class GfpPath:
    """G.7041 core-header delineation with delta 1, on the raw bytes of a GFP path."""

    def __init__(self, events, coverage, descrambler, scramble):
        self.events = events
        self.coverage = coverage
        self.descrambler = descrambler
        self.scramble = scramble
        self.mode = HUNT
        self.raw = []
        self.hunt_from = 3          # lowest byte index at which a hunted header may end
        self.next_end = None
        self.area = None            # (first, last, used)
        self.client = None
        self.corrected = 0
        self.lost = 0

    def _check(self, n):
        word = int.from_bytes(bytes(self.raw[n - 3:n + 1]), "big") ^ CORE_MASK
        pli = word >> 16
        syndrome = hec16(pli) ^ (word & 0xFFFF)
        if syndrome == 0:
            return pli, 0
        for bit in range(32):
            trial = word ^ (1 << bit)
            if hec16(trial >> 16) == trial & 0xFFFF:
                return trial >> 16, 1
        return pli, 2

    def _open(self, n, pli, used):
        self.next_end = n + pli + 4
        self.area = (n + 1, n + pli, used) if pli > 0 else None
        self.client = GfpArea(self.events, self.coverage) if used and pli > 0 else None

    def word(self, data):
        """Takes one word of the path; returns the bytes that the descrambler stage marks."""
        base = len(self.raw)
        for i, value in enumerate(data):
            n = base + i
            self.raw.append(value)
            if self.mode == HUNT:
                if n >= self.hunt_from:
                    pli, errors = self._check(n)
                    if errors == 0:
                        self.mode = PRESYNC
                        self._open(n, pli, False)
                        self.coverage.add(f"gfp_hunt_{i}")
                continue
            if n == self.next_end:
                pli, errors = self._check(n)
                if self.mode == SYNC:
                    kind = "idle" if pli == 0 else "control" if pli < 4 else "frame"
                    self.coverage.add(f"gfp_{kind}_{i}_{('clean', 'corrected', 'lost')[errors]}")
                elif errors:
                    self.coverage.add("gfp_presync_fail")
                if errors == 0 or (errors == 1 and self.mode == SYNC):
                    if errors == 1:
                        self.corrected += 1
                    self.mode = SYNC
                    self._open(n, pli, True)
                else:
                    if self.mode == SYNC:
                        self.lost += 1
                    self.mode = HUNT
                    self.area = None
                    self.client = None
                    self.hunt_from = base + 4
                continue
            if self.area and self.area[0] <= n <= self.area[1]:
                plain = self.descrambler.descramble(value) if self.scramble else value
                if self.area[2]:
                    self.client.byte(plain)
                    if n == self.area[1]:
                        self.client.end()
                        self.client = None

    def open_bytes(self):
        if self.client:
            return self.client.open_bytes()
        return b""


class FrontReference:
    """All paths of one lane, word by word, as the lane delivers them."""

    def __init__(self, paths):
        self.paths = paths
        self.events = [[] for _ in range(paths)]
        self.gfp = [False] * paths
        self.scramble = [True] * paths
        self.state = [None] * paths
        self.coverage = set()
        for p in range(paths):
            self.restart(p, False, True)

    def restart(self, path, gfp, scramble):
        self.gfp[path] = gfp
        self.scramble[path] = scramble
        descrambler = Scrambler()
        if gfp:
            self.state[path] = GfpPath(self.events[path], self.coverage, descrambler, scramble)
        else:
            self.state[path] = (PosPath(self.events[path], self.coverage), descrambler)

    def word(self, path, data):
        """Returns (gfp mode after the word, corrected, lost, POS in frame after the word)."""
        if self.gfp[path]:
            gfp = self.state[path]
            corrected, lost = gfp.corrected, gfp.lost
            gfp.word(data)
            return gfp.mode, gfp.corrected - corrected, gfp.lost - lost, False
        pos, descrambler = self.state[path]
        for offset, value in enumerate(data):
            pos.byte(descrambler.descramble(value) if self.scramble[path] else value, offset)
        if pos.escape:
            self.coverage.add("pos_escape_split")
        return HUNT, 0, 0, pos.in_frame

    def open_bytes(self, path):
        if self.gfp[path]:
            return self.state[path].open_bytes()
        return self.state[path][0].open_bytes()
