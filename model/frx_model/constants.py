# figures typed from ETSI EN 302 307-1 (DVB-S2), which CCSDS 131.3 adopts for its
# physical layer: clause 5.5 (PL framing), 5.4 (mapping), 5.3.1 (BCH), 5.3.3 (bit interleaver)

QPSK = 0
PSK8 = 1
APSK16 = 2
APSK32 = 3

BITS_PER_SYMBOL = {QPSK: 2, PSK8: 3, APSK16: 4, APSK32: 5}
SLOTS = {QPSK: 90, PSK8: 60, APSK16: 45, APSK32: 36}

HEADER_SYMBOLS = 90
SOF_SYMBOLS = 26
SLOT_SYMBOLS = 90
PILOT_SYMBOLS = 36
SLOTS_PER_PILOT = 16
FRAME_BITS = 16200

SOF_BITS = 0x18D2E82
PLS_SCRAMBLE = 0x719D83C953422DFA
PLS_ROWS = (0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF, 0xFFFFFFFF)

# modcod: (modulation, rate name); 29 to 31 are reserved
MODCODS = {
    1: (QPSK, "1/4"), 2: (QPSK, "1/3"), 3: (QPSK, "2/5"), 4: (QPSK, "1/2"),
    5: (QPSK, "3/5"), 6: (QPSK, "2/3"), 7: (QPSK, "3/4"), 8: (QPSK, "4/5"),
    9: (QPSK, "5/6"), 10: (QPSK, "8/9"), 11: (QPSK, "9/10"),
    12: (PSK8, "3/5"), 13: (PSK8, "2/3"), 14: (PSK8, "3/4"), 15: (PSK8, "5/6"),
    16: (PSK8, "8/9"), 17: (PSK8, "9/10"),
    18: (APSK16, "2/3"), 19: (APSK16, "3/4"), 20: (APSK16, "4/5"), 21: (APSK16, "5/6"),
    22: (APSK16, "8/9"), 23: (APSK16, "9/10"),
    24: (APSK32, "3/4"), 25: (APSK32, "4/5"), 26: (APSK32, "5/6"), 27: (APSK32, "8/9"),
    28: (APSK32, "9/10"),
}
NO_SHORT_CODE = (11, 17, 23, 28)
RESERVED = (29, 30, 31)
VALID_MODCODS = tuple(m for m in MODCODS if m not in NO_SHORT_CODE)

# reject causes, lowest number wins
REJECT_DUMMY = 0
REJECT_NO_SHORT_CODE = 1
REJECT_RESERVED = 2
REJECT_NORMAL_SIZE = 3
REJECT_NO_PILOTS = 4

# short FECFRAME BCH sizes by nominal rate: (K_bch, N_bch); N_bch is also K_ldpc
BCH_SIZES = {
    "1/4": (3072, 3240), "1/3": (5232, 5400), "2/5": (6312, 6480), "1/2": (7032, 7200),
    "3/5": (9552, 9720), "2/3": (10632, 10800), "3/4": (11712, 11880), "4/5": (12432, 12600),
    "5/6": (13152, 13320), "8/9": (14232, 14400),
}
BCH_T = 12
BCH_M = 14
BCH_PRIMITIVE = (1 << 14) | (1 << 5) | (1 << 3) | (1 << 1) | 1

# ring ratios: 16APSK gamma = R2/R1; 32APSK (gamma1, gamma2) = (R2/R1, R3/R1)
APSK16_GAMMA = {"2/3": 3.15, "3/4": 2.85, "4/5": 2.75, "5/6": 2.70, "8/9": 2.60, "9/10": 2.57}
APSK32_GAMMA = {"3/4": (2.84, 5.27), "4/5": (2.72, 4.87), "5/6": (2.64, 4.64),
                "8/9": (2.54, 4.33), "9/10": (2.53, 4.30)}

# constellation labels (MSB = label bit 0) against the point's angle in units of pi/4 (QPSK,
# 8PSK), pi/4 (16APSK inner, 32APSK ring 1), pi/12 (outer 12-point rings) and pi/8 (32APSK ring 3)
QPSK_LABELS = {0b00: 1, 0b10: 3, 0b11: 5, 0b01: 7}
PSK8_LABELS = {0b001: 0, 0b000: 1, 0b100: 2, 0b110: 3, 0b010: 4, 0b011: 5, 0b111: 6, 0b101: 7}
APSK16_INNER = {0b1100: 1, 0b1110: 3, 0b1111: 5, 0b1101: 7}
APSK16_OUTER = {0b0100: 1, 0b0000: 3, 0b1000: 5, 0b1010: 7, 0b0010: 9, 0b0110: 11,
                0b0111: 13, 0b0011: 15, 0b1011: 17, 0b1001: 19, 0b0001: 21, 0b0101: 23}
APSK32_RING1 = {0b10001: 1, 0b10101: 3, 0b10111: 5, 0b10011: 7}
APSK32_RING2 = {0b10000: 1, 0b00000: 3, 0b00001: 5, 0b00101: 7, 0b00100: 9, 0b10100: 11,
                0b10110: 13, 0b00110: 15, 0b00111: 17, 0b00011: 19, 0b00010: 21, 0b10010: 23}
APSK32_RING3 = {0b11000: 0, 0b01000: 1, 0b11001: 2, 0b01001: 3, 0b01101: 4, 0b11101: 5,
                0b01100: 6, 0b11100: 7, 0b11110: 8, 0b01110: 9, 0b11111: 10, 0b01111: 11,
                0b01011: 12, 0b11011: 13, 0b01010: 14, 0b11010: 15}

# start state of the x register for Gold code 0 (register default), clause 5.5.4
SCRAMBLE_ROOT_DEFAULT = 1

# llr right shift per modulation (register default); set with the demapper's tables
LLR_SHIFT_DEFAULT = {QPSK: 13, PSK8: 11, APSK16: 11, APSK32: 10}


def modulation(modcod):
    return MODCODS[modcod][0]


def rate(modcod):
    return MODCODS[modcod][1]


def frame_symbols(mod):
    slots = SLOTS[mod]
    return HEADER_SYMBOLS + slots * SLOT_SYMBOLS + ((slots - 1) // SLOTS_PER_PILOT) * PILOT_SYMBOLS


def bch_sizes(modcod):
    return BCH_SIZES[rate(modcod)]
