import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pgd_model import (  # noqa: E402
    CFG_ENABLE, CFG_GFP, CFG_SCRAMBLE, CORE_HEADER_MASK, Descrambler, ESCAPE, Expected, FCS_RESIDUE,
    FLAG, GfpSender, HUNT, PFCS_RESIDUE, PosSender, PRESYNC, R_ABORT, R_FCS, R_HEADER, R_OVERSIZE,
    R_QUEUE, R_REGION, R_RUNT, Receiver, Scrambler, SINGLE_ERRORS, SYNC, core_header, crc16,
    fcs32, fcs32_bytes, header_syndrome, pfcs32, pfcs32_bytes, word_bytes,
)

results = {"passed": 0, "failed": 0}


def check(name, condition):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL", name)


def feed(receiver, lane, path, line, start=0):
    assert len(line) % 4 == 0
    for index in range(0, len(line), 4):
        receiver.word(lane, 1, path, int.from_bytes(bytes(line[index:index + 4]), "big"), start + index // 4)


def delivered(receiver, lane=0, path=0):
    return [item for item in receiver.expected if item.lane == lane and item.path == path]


# KNOWN ANSWERS
check_string = b"123456789"
check("fcs32 check value", fcs32(check_string) ^ 0xFFFFFFFF == 0xCBF43926)
check("pfcs32 check value", pfcs32(check_string) ^ 0xFFFFFFFF == 0xFC891918)
check("crc16 check value", crc16(check_string) == 0x31C3)
check("idle core header", core_header(0) == CORE_HEADER_MASK)
check("idle core header bytes", word_bytes(core_header(0)) == [0xB6, 0xAB, 0x31, 0xE0])

random.seed(1)
for length in (1, 4, 61, 300):
    data = [random.randrange(256) for _ in range(length)]
    check("fcs32 residue %d" % length, fcs32(data + fcs32_bytes(data)) == FCS_RESIDUE)
    check("pfcs32 residue %d" % length, pfcs32(data + pfcs32_bytes(data)) == PFCS_RESIDUE)

# single-error correction covers all 32 bits, and no double error looks like a single one
check("single syndromes distinct", len(SINGLE_ERRORS) == 32 and 0 not in SINGLE_ERRORS)
doubles = [header_syndrome((1 << a) | (1 << b)) for a in range(32) for b in range(a + 1, 32)]
check("double errors detected", all(value and value not in SINGLE_ERRORS for value in doubles))

# SCRAMBLING
scrambler = Scrambler()
out = [scrambler.byte(value) for value in [0x80] + [0] * 15]
bits = "".join(format(value, "08b") for value in out)
check("scrambler taps at 43", [i for i, bit in enumerate(bits) if bit == "1"] == [0, 43, 86])
scrambler = Scrambler()
descrambler = Descrambler()
data = [random.randrange(256) for _ in range(200)]
check("scramble round trip", [descrambler.byte(scrambler.byte(v)) for v in data] == data)
scrambler = Scrambler()
for _ in range(9):
    scrambler.byte(random.randrange(256))
descrambler = Descrambler()
recovered = [descrambler.byte(scrambler.byte(v)) for v in data]
check("descrambler resynchronizes after 43 bits", recovered[6:] == data[6:] and recovered[:5] != data[:5])

# POS
receiver = Receiver()
sender = PosSender(scramble=True)
sender.raw([0x11, 0x22, 0x33])
sender.flags(3)
payloads = [[random.randrange(256) for _ in range(n)] for n in (4, 17, 60)]
payloads.append([FLAG, ESCAPE, 0x00, FLAG, 0x20, 0x5E])
for payload in payloads:
    sender.frame(payload)
sender.frame([1, 2, 3, 4, 5], abort_at=6)
sender.flags()
sender.frame([9, 9])
sender.frame([7] * 20, bad_fcs=True)
sender.frame([5] * 12, extra_escapes=(0, 3, 15))
sender.pad_to_word()
feed(receiver, 0, 0, sender.line)
got = [item.data for item in delivered(receiver)]
check("pos frames delivered", got == payloads + [[5] * 12])
check("pos abort count", receiver.discards[0][0][R_ABORT] == 1)
check("pos runt count", receiver.discards[0][0][R_RUNT] == 1)
check("pos fcs count", receiver.discards[0][0][R_FCS] == 1)
check("pos in frame", receiver.status(0, 0) == 4)

# two drops in one word, and an abort split across words
receiver = Receiver()
receiver.write_cfg(0, 0, CFG_ENABLE)
feed(receiver, 0, 0, [FLAG, FLAG, FLAG, FLAG, ESCAPE, FLAG, ESCAPE, FLAG, 0x31, FLAG, 0x32, FLAG,
                      0x33, FLAG, ESCAPE, FLAG, FLAG, FLAG, 0x34, ESCAPE, FLAG, FLAG, FLAG, FLAG])
check("two aborts, two runts, runt and abort in words", receiver.discards[0][0][R_ABORT] == 4
      and receiver.discards[0][0][R_RUNT] == 3 and receiver.expected == [])

# shared flags at every offset: with unscrambled bytes the flag sits where the frame ends
for offset in range(4):
    receiver = Receiver()
    receiver.write_cfg(0, 1, CFG_ENABLE)
    sender = PosSender(scramble=False)
    sender.flags(4)
    sizes = [8 + offset + 4 * k for k in range(4)]
    for size in sizes:
        sender.frame([0x40 + size] * (size - 4))
    sender.pad_to_word()
    feed(receiver, 0, 1, sender.line)
    check("shared flag offset %d" % offset, [len(item.data) for item in delivered(receiver, 0, 1)] == [s - 4 for s in sizes])

# BADTAG and a disabled path
receiver = Receiver()
receiver.write_cfg(1, 2, CFG_SCRAMBLE)
receiver.word(1, 1, 5, 0x7E7E7E7E, 0)
receiver.word(1, 1, 7, 0x7E7E7E7E, 1)
receiver.word(1, 0, 6, 0x7E7E7E7E, 2)
sender = PosSender()
sender.flags()
sender.frame([1] * 30)
sender.pad_to_word()
feed(receiver, 1, 2, sender.line)
check("badtag", receiver.badtag == [0, 2, 0, 0])
check("disabled path drops", receiver.expected == [] and receiver.status(1, 2) == 0)

# GFP
receiver = Receiver()
receiver.write_cfg(0, 0, CFG_ENABLE | CFG_GFP | CFG_SCRAMBLE)
sender = GfpSender(scramble=True)
sender.raw([0x00, 0x01, 0x02])
sender.idle()
client_first = [random.randrange(256) for _ in range(20)]
sender.frame(client_first)
sender.idle()
client_a = [random.randrange(256) for _ in range(33)]
client_b = [random.randrange(256) for _ in range(9)]
sender.frame(client_a, pfi=1)
sender.idle(flip=(3,))
sender.frame(client_b, pfi=0, flip=(20,))
sender.control(2)
sender.frame([1] * 10, bad_thec=True)
sender.frame([1] * 10, exi=1)
sender.frame([1] * 10, pti=2)
sender.frame([1] * 10, pti=4)
sender.frame([2] * 10, bad_pfcs=True)
sender.frame([], pfi=1)
sender.frame([], pfi=0)
sender.pad_to_word()
feed(receiver, 0, 0, sender.line)
got = [item.data for item in delivered(receiver)]
check("gfp frames delivered", got == [client_first, client_a, client_b])
check("gfp header discards", receiver.discards[0][0][R_HEADER] == 4)
check("gfp fcs discard", receiver.discards[0][0][R_FCS] == 1)
check("gfp runts", receiver.discards[0][0][R_RUNT] == 2)
check("gfp corrections", receiver.counts(0, 0) == (2, 0))
check("gfp in sync", receiver.status(0, 0) == SYNC)

# loss of sync, then a decoy header that ends in the failed header's word must be skipped
receiver = Receiver()
receiver.write_cfg(0, 0, CFG_ENABLE | CFG_GFP)
sender = GfpSender(scramble=False)
sender.idle()
sender.idle()
sender.frame([2] * 5, pfi=0)
failed = word_bytes(core_header(40))[:3] + [0xB6]
syndrome = header_syndrome(int.from_bytes(bytes(failed), "big") ^ CORE_HEADER_MASK)
check("failed header uncorrectable", syndrome != 0 and syndrome not in SINGLE_ERRORS)
sender.raw(failed)
check("failed header ends a word", len(sender.line) % 4 == 1)
sender.raw(word_bytes(core_header(8))[1:])
sender.raw([0x55] * 8)
sender.frame([3] * 12, pfi=0)
sender.frame([4] * 12, pfi=0)
sender.frame([5] * 12, pfi=0)
sender.pad_to_word()
feed(receiver, 0, 0, sender.line)
check("loss counted", receiver.counts(0, 0) == (0, 1))
check("hunt skips the decoy", [item.data for item in delivered(receiver)] == [[2] * 5, [4] * 12, [5] * 12])

# presync failure returns to hunt
receiver = Receiver()
receiver.write_cfg(0, 0, CFG_ENABLE | CFG_GFP)
sender = GfpSender(scramble=False)
sender.idle()
sender.idle(flip=(4,))
assert receiver.status(0, 0) == HUNT
feed(receiver, 0, 0, sender.line)
check("presync failure", receiver.status(0, 0) == HUNT and receiver.counts(0, 0) == (0, 0))
receiver = Receiver()
receiver.write_cfg(0, 0, CFG_ENABLE | CFG_GFP)
feed(receiver, 0, 0, word_bytes(core_header(0)))
check("presync state", receiver.status(0, 0) == PRESYNC)

# CUT-THROUGH AND HOLD SPACE
receiver = Receiver()
sender = PosSender()
sender.flags()
for size in (2044, 2048, 2049, 2068, 3000):
    sender.frame([random.randrange(256) for _ in range(size - 4)])
sender.pad_to_word()
feed(receiver, 0, 0, sender.line)
kinds = [(item.kind, len(item.data), item.deliver) for item in delivered(receiver)]
check("cut-through kinds", kinds == [(0, 2040, 2040), (0, 2044, 2044), (1, 2049, 2045),
                                     (1, 2068, 2064), (1, 3000, 2996)])
check("truncation lengths", delivered(receiver)[3].truncations() == [2048, 2064])

receiver = Receiver()
sender = PosSender()
sender.flags()
sender.frame([random.randrange(256) for _ in range(16500)])
sender.pad_to_word()
feed(receiver, 0, 0, sender.line)
item = delivered(receiver)[0]
check("oversize", item.kind == Expected.CUT and len(item.data) == 16383 and item.reason == R_OVERSIZE)

# with pkt_ready low, 10 lines of a lone path leave its region (8 in the FIFO, 2 in the output buffer)
receiver = Receiver()
receiver.hold = True
sender = PosSender()
sender.flags()
for _ in range(30):
    sender.frame([random.randrange(256) for _ in range(12)])
sender.pad_to_word()
feed(receiver, 0, 0, sender.line)
check("queue fills at 10 out and 16 held", len(delivered(receiver)) == 26 and receiver.discards[0][0][R_QUEUE] == 4)

# a descriptor is freed only when its frame's last line has left
receiver = Receiver()
receiver.hold = True
sender = PosSender()
sender.flags()
for _ in range(20):
    sender.frame([random.randrange(256) for _ in range(44)])
sender.pad_to_word()
feed(receiver, 0, 0, sender.line)
check("queue counts partly read frames", len(delivered(receiver)) == 19 and receiver.discards[0][0][R_QUEUE] == 1)

receiver = Receiver()
receiver.hold = True
sender = PosSender()
sender.flags()
for _ in range(3):
    sender.frame([random.randrange(256) for _ in range(996)])
sender.pad_to_word()
feed(receiver, 0, 1, sender.line)
check("region full", len(delivered(receiver, 0, 1)) == 2 and receiver.discards[0][1][R_REGION] == 1)

# two 63-line frames leave 116 lines held, then 7, 3 and 2 lines fit exactly and one more does not
receiver = Receiver()
receiver.hold = True
sender = PosSender()
sender.flags()
for size in (1000, 1000, 112, 48, 32, 16):
    sender.frame([random.randrange(256) for _ in range(size - 4)])
sender.pad_to_word()
feed(receiver, 0, 2, sender.line)
check("region boundary", [len(item.data) for item in delivered(receiver, 0, 2)] == [996, 996, 108, 44, 28]
      and receiver.discards[0][2][R_REGION] == 1)

# a second path of the lane shares the FIFO, so a decision at the boundary is refused
receiver = Receiver()
receiver.hold = True
first = PosSender()
first.flags()
first.frame([random.randrange(256) for _ in range(12)])
first.pad_to_word()
feed(receiver, 0, 0, first.line)
sender = PosSender()
sender.flags()
for _ in range(20):
    sender.frame([random.randrange(256) for _ in range(12)])
sender.pad_to_word()
try:
    feed(receiver, 0, 1, sender.line)
    check("shared read-out refused", False)
except ValueError:
    check("shared read-out refused", True)

# a second lane finds the output buffer full: 8 lines leave
receiver = Receiver()
receiver.hold = True
for lane in (0, 1):
    sender = PosSender()
    sender.flags()
    for _ in range(30):
        sender.frame([random.randrange(256) for _ in range(12)])
    sender.pad_to_word()
    feed(receiver, lane, 3, sender.line)
check("second lane keeps 24", len(delivered(receiver, 1, 3)) == 24 and receiver.discards[1][3][R_QUEUE] == 6)

# READ-AHEAD WITH PKT_READY LOW
def held_region(sizes, lane=0, path=0):
    """Ten one-line frames fill the FIFO and output buffer, then frames of the given sizes."""
    receiver = Receiver()
    receiver.hold = True
    sender = PosSender()
    sender.flags()
    for _ in range(10):
        sender.frame([random.randrange(256) for _ in range(12)])
    for size in sizes:
        sender.frame([random.randrange(256) for _ in range(size - 4)])
    sender.pad_to_word()
    feed(receiver, lane, path, sender.line)
    return receiver


# a frame short of the read-ahead point leaves exactly one line for the frames behind it
receiver = held_region([2024, 16, 16])
check("no read-ahead below 127 lines", len(delivered(receiver)) == 12 and receiver.discards[0][0][R_REGION] == 1)

# from 2,032 bytes the holding line may or may not have the first line, so the line it frees is refused
for sizes in ([2032, 16, 16], [2033, 16], [2040, 16], [2048, 16]):
    try:
        held_region(sizes)
        check("read-ahead of %d bytes refused" % sizes[0], False)
    except ValueError:
        check("read-ahead of %d bytes refused" % sizes[0], True)

# two more lines are too many either way, so the outcome is certain
receiver = held_region([2040, 32])
check("read-ahead cannot free two lines", len(delivered(receiver)) == 11 and receiver.discards[0][0][R_REGION] == 1)

# a frame that shares its region is never read ahead
receiver = held_region([16, 2032, 16])
check("shared region not read ahead", len(delivered(receiver)) == 12 and receiver.discards[0][0][R_REGION] == 1)

# with room at the merge the first line leaves anyway, so the read-ahead does not matter
receiver = Receiver()
receiver.hold = True
sender = PosSender()
sender.flags()
for size in (2040, 160, 16):
    sender.frame([random.randrange(256) for _ in range(size - 4)])
sender.pad_to_word()
feed(receiver, 0, 0, sender.line)
check("read-ahead hidden by read-out", len(delivered(receiver)) == 2 and receiver.discards[0][0][R_REGION] == 1)

# a lone lane delivers its cut-through frames whole, and refuses words on other lanes
receiver = Receiver()
receiver.lone = 2
sender = PosSender()
sender.flags()
for size in (2049, 3000):
    sender.frame([random.randrange(256) for _ in range(size - 4)])
sender.frame([random.randrange(256) for _ in range(2600)], abort_at=2500)
sender.flags()
sender.pad_to_word()
feed(receiver, 2, 1, sender.line)
items = delivered(receiver, 2, 1)
check("lone lane cuts through whole", [item.kind for item in items] == [Expected.CUT_WHOLE] * 3
      and [item.outcomes() for item in items] == [[(2045, None)], [(2996, None)], [(2500, R_ABORT)]]
      and all(item.truncations() == [] for item in items))
try:
    receiver.word(0, 1, 0, 0x7E7E7E7E, 0)
    check("lone lane refuses other lanes", False)
except ValueError:
    check("lone lane refuses other lanes", True)

# restart closes a frame in progress as an abort
receiver = Receiver()
sender = PosSender()
sender.flags()
sender.frame([1] * 40)
sender.raw([2] * (4 + (-len(sender.line)) % 4))
feed(receiver, 0, 3, sender.line)
receiver.write_cfg(0, 3, CFG_ENABLE | CFG_SCRAMBLE)
check("restart abort", receiver.discards[0][3][R_ABORT] == 1 and receiver.status(0, 3) == 0)

# a restart discards an open frame of 127 lines, and closes one that cuts through after its last whole group of four
receiver = Receiver()
receiver.lone = 1
sender = PosSender()
sender.flags(4)
sender.raw([0x11] * 2040)
feed(receiver, 1, 2, sender.line)
receiver.write_cfg(1, 2, CFG_ENABLE | CFG_SCRAMBLE)
sender = PosSender()
sender.flags(4)
sender.raw([0x22] * 2100)
feed(receiver, 1, 0, sender.line)
receiver.write_cfg(1, 0, CFG_ENABLE | CFG_SCRAMBLE)
items = delivered(receiver, 1, 0)
check("restart before the region", receiver.discards[1][2][R_ABORT] == 1 and delivered(receiver, 1, 2) == [])
check("restart of a cut-through frame", len(items) == 1 and items[0].kind == Expected.CUT_WHOLE
      and items[0].outcomes() == [(2100, R_ABORT)] and receiver.discards[1][0][R_ABORT] == 0)
for extra in range(1, 4):
    receiver = Receiver()
    receiver.lone = 3
    sender = PosSender()
    sender.flags(4 - extra)
    sender.raw([0x33] * (2100 + extra))
    feed(receiver, 3, 1, sender.line)
    receiver.write_cfg(3, 1, CFG_ENABLE | CFG_SCRAMBLE)
    items = delivered(receiver, 3, 1)
    check("restart of a cut-through frame %d bytes past a group of four" % extra,
          len(items) == 1 and len(items[0].data) == 2100 + extra and items[0].outcomes() == [(2100, R_ABORT)])

# scrambled GFP descrambles payload areas only
receiver = Receiver()
receiver.write_cfg(2, 1, CFG_ENABLE | CFG_GFP | CFG_SCRAMBLE)
sender = GfpSender(scramble=True)
sender.raw([0xAA] * 5)
for _ in range(3):
    sender.frame([6] * 30, pfi=1)
sender.pad_to_word()
feed(receiver, 2, 1, sender.line)
check("gfp scrambled payloads", [item.data for item in delivered(receiver, 2, 1)] == [[6] * 30] * 2)

print("%d passed, %d failed" % (results["passed"], results["failed"]))
sys.exit(1 if results["failed"] else 0)
