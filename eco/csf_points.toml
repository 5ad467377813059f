prelude = """
def bank_of(path):
    # paths 1 to 3 read their own bank, every other path value reads bank 0
    return np.where((path >= 1) & (path <= 3), path, 0)

def select(path, banks):
    return (banks >> bank_of(path)) & 1

def bit(mask, index):
    return (mask >> index) & 1

def positions(first, path, counts):
    carry = np.choose(bank_of(path), counts)
    result = []
    for byte in range(4):
        position = np.where(bit(first, 3 - byte) == 1, 0, carry)
        carry = np.where(position == 4, 4, (position + 1) & 7)
        result.append(position)
    return result

def type_end(byte, used, first, path, counts):
    return (bit(used, 3 - byte) == 1) & (positions(first, path, counts)[byte] == 3)

def type_here(used, first, path, counts):
    return sum(type_end(byte, used, first, path, counts) for byte in range(4)) != 0
"""

# PLAIN WORD FROM THE DESCRAMBLER
# A vector lists its register bits most significant first. A string is the flop
# instance as the netlist names it (its Q pin is read), and "port:NAME" is an input port bit.
[variables]
path = ["u_front.u_descramble.word_out[47]$_DFF_PP0_", "u_front.u_descramble.word_out[46]$_DFF_PP0_", "u_front.u_descramble.word_out[45]$_DFF_PP0_"]
used = ["u_front.u_descramble.word_out[11]$_DFF_PP0_", "u_front.u_descramble.word_out[10]$_DFF_PP0_", "u_front.u_descramble.word_out[9]$_DFF_PP0_", "u_front.u_descramble.word_out[8]$_DFF_PP0_"]
first = ["u_front.u_descramble.word_out[7]$_DFF_PP0_", "u_front.u_descramble.word_out[6]$_DFF_PP0_", "u_front.u_descramble.word_out[5]$_DFF_PP0_", "u_front.u_descramble.word_out[4]$_DFF_PP0_"]

# PATH STATE BANKS
type_count_0 = ["u_front.u_hunt.g_bank[0].held[27]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[26]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[25]$_DFF_PP0_"]
type_count_1 = ["u_front.u_hunt.g_bank[1].held[27]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[26]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[25]$_DFF_PP0_"]
type_count_2 = ["u_front.u_hunt.g_bank[2].held[27]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[26]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[25]$_DFF_PP0_"]
type_count_3 = ["u_front.u_hunt.g_bank[3].held[27]$_DFF_PP0_", "u_front.u_hunt.g_bank[3].held[26]$_DFF_PP0_", "u_front.u_hunt.g_bank[3].held[25]$_DFF_PP0_"]

# History bit of each bank, bank 3 first
history_0 = ["u_front.u_hunt.g_bank[3].held[0]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[0]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[0]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[0]$_DFF_PP0_"]
history_1 = ["u_front.u_hunt.g_bank[3].held[1]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[1]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[1]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[1]$_DFF_PP0_"]
history_2 = ["u_front.u_hunt.g_bank[3].held[2]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[2]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[2]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[2]$_DFF_PP0_"]
history_3 = ["u_front.u_hunt.g_bank[3].held[3]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[3]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[3]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[3]$_DFF_PP0_"]
history_4 = ["u_front.u_hunt.g_bank[3].held[4]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[4]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[4]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[4]$_DFF_PP0_"]
history_5 = ["u_front.u_hunt.g_bank[3].held[5]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[5]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[5]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[5]$_DFF_PP0_"]
history_6 = ["u_front.u_hunt.g_bank[3].held[6]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[6]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[6]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[6]$_DFF_PP0_"]
history_7 = ["u_front.u_hunt.g_bank[3].held[7]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[7]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[7]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[7]$_DFF_PP0_"]
history_8 = ["u_front.u_hunt.g_bank[3].held[8]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[8]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[8]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[8]$_DFF_PP0_"]
history_9 = ["u_front.u_hunt.g_bank[3].held[9]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[9]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[9]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[9]$_DFF_PP0_"]
history_10 = ["u_front.u_hunt.g_bank[3].held[10]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[10]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[10]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[10]$_DFF_PP0_"]
history_11 = ["u_front.u_hunt.g_bank[3].held[11]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[11]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[11]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[11]$_DFF_PP0_"]
history_12 = ["u_front.u_hunt.g_bank[3].held[12]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[12]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[12]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[12]$_DFF_PP0_"]
history_13 = ["u_front.u_hunt.g_bank[3].held[13]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[13]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[13]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[13]$_DFF_PP0_"]
history_14 = ["u_front.u_hunt.g_bank[3].held[14]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[14]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[14]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[14]$_DFF_PP0_"]
history_15 = ["u_front.u_hunt.g_bank[3].held[15]$_DFF_PP0_", "u_front.u_hunt.g_bank[2].held[15]$_DFF_PP0_", "u_front.u_hunt.g_bank[1].held[15]$_DFF_PP0_", "u_front.u_hunt.g_bank[0].held[15]$_DFF_PP0_"]

# REGISTER BLOCK AND HUNT WORD
request_addr = ["u_regs.request_addr[7]$_DFF_PP0_", "u_regs.request_addr[6]$_DFF_PP0_", "u_regs.request_addr[5]$_DFF_PP0_", "u_regs.request_addr[4]$_DFF_PP0_", "u_regs.request_addr[3]$_DFF_PP0_", "u_regs.request_addr[2]$_DFF_PP0_", "u_regs.request_addr[1]$_DFF_PP0_", "u_regs.request_addr[0]$_DFF_PP0_"]
request_addr_high = ["u_regs.request_addr[7]$_DFF_PP0_", "u_regs.request_addr[6]$_DFF_PP0_", "u_regs.request_addr[5]$_DFF_PP0_", "u_regs.request_addr[4]$_DFF_PP0_", "u_regs.request_addr[3]$_DFF_PP0_", "u_regs.request_addr[2]$_DFF_PP0_"]
hunt_path_low = ["u_front.u_hunt.hunt_word[55]$_DFF_PP0_", "u_front.u_hunt.hunt_word[54]$_DFF_PP0_"]

# TYPE HEADER END
[[target]]
name = "type_end_0"
required = true
support = ["used", "first", "path", "type_count_0", "type_count_1", "type_count_2", "type_count_3"]
function = "type_end(0, used, first, path, [type_count_0, type_count_1, type_count_2, type_count_3])"

[[target]]
name = "type_end_1"
required = true
support = ["used", "first", "path", "type_count_0", "type_count_1", "type_count_2", "type_count_3"]
function = "type_end(1, used, first, path, [type_count_0, type_count_1, type_count_2, type_count_3])"

[[target]]
name = "type_end_2"
required = false
support = ["used", "first", "path", "type_count_0", "type_count_1", "type_count_2", "type_count_3"]
function = "type_end(2, used, first, path, [type_count_0, type_count_1, type_count_2, type_count_3])"

# The netlist holds this one only inverted, and the new logic reads it so.
[[target]]
name = "type_end_2_n"
required = true
support = ["used", "first", "path", "type_count_0", "type_count_1", "type_count_2", "type_count_3"]
function = "~type_end(2, used, first, path, [type_count_0, type_count_1, type_count_2, type_count_3]) & 1"

[[target]]
name = "type_end_3"
required = true
support = ["used", "first", "path", "type_count_0", "type_count_1", "type_count_2", "type_count_3"]
function = "type_end(3, used, first, path, [type_count_0, type_count_1, type_count_2, type_count_3])"

[[target]]
name = "type_here"
required = false
support = ["used", "first", "path", "type_count_0", "type_count_1", "type_count_2", "type_count_3"]
function = "type_here(used, first, path, [type_count_0, type_count_1, type_count_2, type_count_3])"

# The netlist holds this one only inverted, and the new logic reads it so.
[[target]]
name = "type_here_n"
required = true
support = ["used", "first", "path", "type_count_0", "type_count_1", "type_count_2", "type_count_3"]
function = "~type_here(used, first, path, [type_count_0, type_count_1, type_count_2, type_count_3]) & 1"

# HISTORY OF THE SELECTED PATH
[[target]]
name = "history_w1_b0"
required = true
support = ["history_8", "path"]
function = "select(path, history_8)"

[[target]]
name = "history_w1_b1"
required = true
support = ["history_9", "path"]
function = "select(path, history_9)"

[[target]]
name = "history_w1_b2"
required = true
support = ["history_10", "path"]
function = "select(path, history_10)"

[[target]]
name = "history_w1_b3"
required = true
support = ["history_11", "path"]
function = "select(path, history_11)"

[[target]]
name = "history_w1_b4"
required = true
support = ["history_12", "path"]
function = "select(path, history_12)"

[[target]]
name = "history_w1_b5"
required = true
support = ["history_13", "path"]
function = "select(path, history_13)"

[[target]]
name = "history_w1_b6"
required = true
support = ["history_14", "path"]
function = "select(path, history_14)"

[[target]]
name = "history_w1_b7"
required = true
support = ["history_15", "path"]
function = "select(path, history_15)"

[[target]]
name = "history_w2_b0"
required = true
support = ["history_0", "path"]
function = "select(path, history_0)"

[[target]]
name = "history_w2_b1"
required = true
support = ["history_1", "path"]
function = "select(path, history_1)"

[[target]]
name = "history_w2_b2"
required = true
support = ["history_2", "path"]
function = "select(path, history_2)"

[[target]]
name = "history_w2_b3"
required = true
support = ["history_3", "path"]
function = "select(path, history_3)"

[[target]]
name = "history_w2_b4"
required = true
support = ["history_4", "path"]
function = "select(path, history_4)"

[[target]]
name = "history_w2_b5"
required = true
support = ["history_5", "path"]
function = "select(path, history_5)"

[[target]]
name = "history_w2_b6"
required = true
support = ["history_6", "path"]
function = "select(path, history_6)"

[[target]]
name = "history_w2_b7"
required = true
support = ["history_7", "path"]
function = "select(path, history_7)"

# STATUS REGISTER DECODE
[[target]]
name = "status_sel"
support = ["request_addr_high"]
function = "request_addr_high == 0b000100"

[[target]]
name = "status_p0"
support = ["request_addr"]
function = "request_addr == 0x10"

[[target]]
name = "status_p1"
support = ["request_addr"]
function = "request_addr == 0x11"

[[target]]
name = "status_p2"
support = ["request_addr"]
function = "request_addr == 0x12"

[[target]]
name = "status_p3"
support = ["request_addr"]
function = "request_addr == 0x13"

# PATH OF THE HUNT WORD

[[target]]
name = "mine_0"
support = ["hunt_path_low"]
function = "hunt_path_low == 0"

[[target]]
name = "mine_1"
support = ["hunt_path_low"]
function = "hunt_path_low == 1"

[[target]]
name = "mine_2"
support = ["hunt_path_low"]
function = "hunt_path_low == 2"

[[target]]
name = "mine_3"
support = ["hunt_path_low"]
function = "hunt_path_low == 3"
