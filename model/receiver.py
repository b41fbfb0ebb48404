import math

import rs
from transmitter import (BLOCK_CHIPS, DATA_CHIP_INDEX, GA64, GUARD_CHIPS, code_length, columns,
                         inner_code, modulation_bits, scramble)

ANGLE_UNITS = 1024
WORD_BYTES = 8
CODEWORD_WORDS = rs.K // WORD_BYTES

# vectoring steps in units of 2 pi / 16384
CORDIC_STEPS = [2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1]

# round(128 sin(2 pi r / 1024)) for r = 0 to 256
QUARTER_SINE = [round(128 * math.sin(2 * math.pi * r / ANGLE_UNITS)) for r in range(257)]


def guard_sum(chips, start):
    """Ga64 correlation of one guard with j^k removed, as integers."""
    real = 0
    imag = 0
    for n in range(GUARD_CHIPS):
        i, q = chips[start + n]
        i, q = quarter_turn(i, q, n % 4)
        real += i * GA64[n]
        imag += q * GA64[n]
    return real, imag


def guard_angle(chips, start):
    real, imag = guard_sum(chips, start)
    if real < 0:
        x, y, z = -real, -imag, 8192
    else:
        x, y, z = real, imag, 0
    for step, arctangent in enumerate(CORDIC_STEPS):
        if y < 0:
            x, y, z = x - (y >> step), y + (x >> step), z - arctangent
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + arctangent
    return ((z + 8) % 16384) >> 4


def wrap(units):
    return (units + ANGLE_UNITS // 2) % ANGLE_UNITS - ANGLE_UNITS // 2


def quarter_turn(i, q, quarter):
    """Multiplies i + jq by (-j)^quarter."""
    for _ in range(quarter):
        i, q = q, -i
    return i, q


def saturate(value):
    return max(-32, min(31, value))


def soft_value(component):
    """Soft bit of a component given as a real number, for planning test patterns."""
    return saturate(math.floor(component) >> 2)


def derotate(chip, angle):
    """Soft bits of the real and imaginary parts of a chip turned back by angle."""
    i, q = quarter_turn(chip[0], chip[1], angle >> 8)
    residual = angle & 255
    cosine = QUARTER_SINE[256 - residual]
    sine = QUARTER_SINE[residual]
    real = (i * cosine + q * sine) >> 9
    imag = (q * cosine - i * sine) >> 9
    return saturate(real), saturate(imag)


def chip_angle(theta, delta, k):
    """Phase that chip k of a block is turned back by, j^k included."""
    phase = (512 * theta + 256 + delta * (k - 32)) >> 9
    return (phase + 256 * k) % ANGLE_UNITS


def least_reliable(soft):
    magnitudes = [abs(value) for value in soft]
    return magnitudes.index(min(magnitudes))


def inner_decode(soft, mode):
    """Returns the data bits and the index of the least reliable bit if it was used."""
    hard = [1 if value < 0 else 0 for value in soft]
    code = inner_code(mode)
    if code == 0:
        return hard, None
    if code == 1:
        if sum(hard) % 2 == 0:
            return hard[:8], None
        m = least_reliable(soft)
        hard[m] ^= 1
        return hard[:8], m

    cols = columns(mode)
    syndrome = 0
    for i, bit in enumerate(hard):
        if bit:
            syndrome ^= cols[i]
    if syndrome == 0:
        return hard[:8], None
    if syndrome in cols:
        hard[cols.index(syndrome)] ^= 1
        return hard[:8], None
    m = least_reliable(soft)
    syndrome ^= cols[m]
    if syndrome in cols:
        hard[m] ^= 1
        hard[cols.index(syndrome)] ^= 1
    return hard[:8], m


def demodulate(chips, mode):
    """Soft bits of a packet's whole blocks, with the block that holds each."""
    blocks = max(0, (len(chips) - GUARD_CHIPS) // BLOCK_CHIPS)
    if blocks == 0:
        return 0, [], []
    angles = [guard_angle(chips, g * BLOCK_CHIPS) for g in range(blocks + 1)]
    qpsk = modulation_bits(mode) == 2
    soft = []
    owners = []
    for b in range(blocks):
        delta = wrap(angles[b + 1] - angles[b])
        for k in DATA_CHIP_INDEX:
            real, imag = derotate(chips[b * BLOCK_CHIPS + k], chip_angle(angles[b], delta, k))
            soft.append(real)
            owners.append(b)
            if qpsk:
                soft.append(imag)
                owners.append(b)
    return blocks, soft, owners


def receive_bytes(chips, mode):
    """Decoded bytes of a packet's whole codewords and the block of the last code bit of each."""
    blocks, soft, owners = demodulate(chips, mode)
    n = code_length(mode)
    used = len(soft) // n // rs.N * rs.N
    data = bytearray()
    byte_blocks = []
    for start in range(0, used * n, n):
        bits, _ = inner_decode(soft[start:start + n], mode)
        data.append(sum(bit << i for i, bit in enumerate(bits)))
        byte_blocks.append(owners[start + n - 1])
    return blocks, bytes(data), byte_blocks


class Codeword:
    def __init__(self, received, seed, first, last):
        self.received = received
        self.seed = seed
        self.first = first
        self.last = last
        corrected, count, failed = rs.decode(received)
        self.fail = failed
        self.corrected = 0 if failed else count
        if failed:
            # the data bytes leave while the search runs, so a failed codeword keeps the
            # error values at the roots found, unless the locator is longer than t
            length, values = rs.error_values(received)
            corrected = rs.apply_values(received, values) if length <= rs.T else received
        self.data = corrected[:rs.K]


def partition(chips, mode, seed):
    """Codewords that the channel delivers for one packet."""
    blocks, data, byte_blocks = receive_bytes(chips, mode)
    # a malformed packet marks no codeword as its last
    well_formed = len(chips) == blocks * BLOCK_CHIPS + GUARD_CHIPS
    codewords = []
    for index in range(len(data) // rs.N):
        received = data[index * rs.N:(index + 1) * rs.N]
        last = well_formed and byte_blocks[(index + 1) * rs.N - 1] == blocks - 1
        codewords.append(Codeword(received, seed, index == 0, last))
    return codewords


def descramble(codewords):
    """Host words of a packet's codewords, eight bytes a word, byte 0 lowest."""
    state = None
    result = []
    for codeword in codewords:
        if codeword.first or state is None:
            state = codeword.seed
        plain, state = scramble(codeword.data, state)
        result.append([int.from_bytes(plain[w * WORD_BYTES:(w + 1) * WORD_BYTES], "little")
                       for w in range(CODEWORD_WORDS)])
    return result
