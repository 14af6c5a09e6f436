#!/usr/bin/env python3
# Vaduz-PRS reference model

import math
import sys

LANES = 6
TONES_PER_BEAT = 8
BANKS = 12
BANK_WORDS = 128
TABLE_ENTRIES = 128
RECORD_RING = 256
MAX_PRB = 216
GOLD_ADVANCE = 1600

COMB_SIZES = [2, 4, 6, 12]
COMB_ORDER = {
    2: [0, 1],
    4: [0, 2, 1, 3],
    6: [0, 3, 1, 4, 2, 5],
    12: [0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11],
}

ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_NUM_RES = 0x0008
ADDR_STATUS = 0x000C
ADDR_OCC_COUNT = 0x0010
ADDR_OCC_STOP = 0x001C
ADDR_CFG = 0x1000
ID_VALUE = 0x50525302


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def beats_per_symbol(nprb):
    return (12 * nprb + TONES_PER_BEAT - 1) // TONES_PER_BEAT


def comb_offset(comb, re_offset, symbol):
    return (re_offset + COMB_ORDER[comb][symbol % comb]) % comb


def scale_shift(comb, nsym, nrep):
    hits = nrep * -(-nsym // comb)
    for shift in range(1, 16):
        if hits <= 1 << (shift - 1):
            return shift
    return 15


# Gold sequence

_x1_bits = [1] + [0] * 30


def gold_bits(cinit, count):
    total = GOLD_ADVANCE + count
    while len(_x1_bits) < total:
        n = len(_x1_bits) - 31
        _x1_bits.append(_x1_bits[n + 3] ^ _x1_bits[n])
    x2 = [(cinit >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [_x1_bits[n] ^ x2[n] for n in range(GOLD_ADVANCE, total)]


def gold_bits_slow(cinit, count):
    # Shift-register form, kept apart from gold_bits for the self-check.
    reg1 = 1
    reg2 = cinit & 0x7FFFFFFF
    out = []
    for n in range(GOLD_ADVANCE + count):
        if n >= GOLD_ADVANCE:
            out.append((reg1 ^ reg2) & 1)
        feed1 = ((reg1 >> 3) ^ reg1) & 1
        feed2 = ((reg2 >> 3) ^ (reg2 >> 2) ^ (reg2 >> 1) ^ reg2) & 1
        reg1 = (reg1 >> 1) | (feed1 << 30)
        reg2 = (reg2 >> 1) | (feed2 << 30)
    return out


# Phasor table

SINE_TABLE = [round(32767 * math.sin(math.pi / 2 * (i + 0.5) / 256))
              for i in range(256)]


def phasor(phase):
    quadrant = (phase >> 22) & 3
    index = (phase >> 14) & 255
    low = SINE_TABLE[index]
    high = SINE_TABLE[255 - index]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


# Bank mapping

def bank_of(subcarrier):
    return (subcarrier + subcarrier // 12) % BANKS


def word_of(subcarrier):
    return subcarrier // 24


def half_of(subcarrier):
    return (subcarrier // 12) % 2


# Resource table entry

class Resource:
    def __init__(self, enable=1, comb=2, re_offset=0, nprb=1, nsym=1,
                 nrep=1, cinit=0, mute=0, m0=0, theta0=0, alpha=0, beta=0):
        self.enable = enable
        self.comb = comb
        self.re_offset = re_offset
        self.nprb = nprb
        self.nsym = nsym
        self.nrep = nrep
        self.cinit = cinit
        self.mute = mute
        self.m0 = m0
        self.theta0 = theta0
        self.alpha = alpha
        self.beta = beta

    def words(self):
        word0 = (self.enable & 1) | (COMB_SIZES.index(self.comb) << 1)
        word0 |= (self.re_offset & 0xF) << 3
        word0 |= (self.nprb & 0xFF) << 8
        word0 |= (self.nsym & 0xF) << 16
        word0 |= (self.nrep & 0x3F) << 20
        word1 = self.cinit & 0x7FFFFFFF
        word2 = (self.mute & 0xFFFF) | ((self.m0 & 0x7FF) << 16)
        return [word0, word1, word2, self.theta0 & 0xFFFFFF,
                self.alpha & 0xFFFFFF, self.beta & 0xFFFFFF, 0, 0]

    @classmethod
    def from_words(cls, words):
        word0 = words[0]
        return cls(enable=word0 & 1,
                   comb=COMB_SIZES[(word0 >> 1) & 3],
                   re_offset=(word0 >> 3) & 0xF,
                   nprb=(word0 >> 8) & 0xFF,
                   nsym=(word0 >> 16) & 0xF,
                   nrep=(word0 >> 20) & 0x3F,
                   cinit=words[1] & 0x7FFFFFFF,
                   mute=words[2] & 0xFFFF,
                   m0=(words[2] >> 16) & 0x7FF,
                   theta0=words[3] & 0xFFFFFF,
                   alpha=words[4] & 0xFFFFFF,
                   beta=words[5] & 0xFFFFFF)

    def runs_in(self, occasion):
        return self.enable == 1 and not (self.mute >> (occasion % 16)) & 1

    def symbols(self):
        return self.nsym * self.nrep

    def shift(self):
        return scale_shift(self.comb, self.nsym, self.nrep)


# Comb tones of a symbol with Gold bits and phasors

def symbol_plan(resource, rep, symbol):
    comb = resource.comb
    offset = comb_offset(comb, resource.re_offset, symbol)
    count = 12 * resource.nprb // comb
    cinit = (resource.cinit + resource.nsym * rep + symbol) % (1 << 31)
    bits = gold_bits(cinit, 2 * (resource.m0 + count))
    plan = []
    for m in range(count):
        subcarrier = comb * m + offset
        index = 2 * (resource.m0 + m)
        phase = (resource.theta0 + subcarrier * resource.alpha
                 + rep * resource.beta) % (1 << 24)
        cos, sin = phasor(phase)
        plan.append((subcarrier, bits[index], bits[index + 1], cos, sin))
    return plan


def descramble(tone_i, tone_q, c0, c1):
    if (c0, c1) == (0, 0):
        return tone_i, tone_q
    if (c0, c1) == (1, 0):
        return tone_q, sat16(-tone_i)
    if (c0, c1) == (1, 1):
        return sat16(-tone_i), sat16(-tone_q)
    return sat16(-tone_q), tone_i


def rotate(tone_i, tone_q, cos, sin, shift):
    x_i = tone_i * cos - tone_q * sin
    x_q = tone_i * sin + tone_q * cos
    half = 1 << (14 + shift)
    raw_i = (x_i + half) >> (15 + shift)
    raw_q = (x_q + half) >> (15 + shift)
    y_i = sat16(raw_i)
    y_q = sat16(raw_q)
    return y_i, y_q, (y_i != raw_i) or (y_q != raw_q)


NEGATED = {
    (0, 0): lambda tone_i, tone_q: (),
    (1, 0): lambda tone_i, tone_q: (tone_i,),
    (1, 1): lambda tone_i, tone_q: (tone_i, tone_q),
    (0, 1): lambda tone_i, tone_q: (tone_q,),
}


class Grid:
    def __init__(self, nprb):
        self.nprb = nprb
        self.tones_i = [0] * (12 * nprb)
        self.tones_q = [0] * (12 * nprb)
        self.saturated = False
        self.rotation_saturations = 0
        self.sum_saturations = 0
        self.negation_clamps = 0

    def accumulate(self, tones, plan, shift):
        for subcarrier, c0, c1, cos, sin in plan:
            tone_i, tone_q = tones[subcarrier]
            if -32768 in NEGATED[(c0, c1)](tone_i, tone_q):
                self.negation_clamps += 1
            d_i, d_q = descramble(tone_i, tone_q, c0, c1)
            y_i, y_q, clipped = rotate(d_i, d_q, cos, sin, shift)
            if clipped:
                self.rotation_saturations += 1
            sum_i = self.tones_i[subcarrier] + y_i
            sum_q = self.tones_q[subcarrier] + y_q
            if sat16(sum_i) != sum_i or sat16(sum_q) != sum_q:
                self.sum_saturations += 1
            self.tones_i[subcarrier] = sat16(sum_i)
            self.tones_q[subcarrier] = sat16(sum_q)
        if self.rotation_saturations or self.sum_saturations:
            self.saturated = True

    def beats(self):
        count = 12 * self.nprb
        total = beats_per_symbol(self.nprb)
        out = []
        for beat in range(total):
            tones = []
            for lane in range(TONES_PER_BEAT):
                subcarrier = beat * TONES_PER_BEAT + lane
                if subcarrier < count:
                    tones.append((self.tones_i[subcarrier],
                                  self.tones_q[subcarrier]))
                else:
                    tones.append((0, 0))
            out.append((beat == total - 1, tones))
        return out


# Ingress framing

class StreamEnd(Exception):
    pass


def frame_symbol(stream, position, nprb):
    # Return the symbol's 12*nprb tones, the next stream position and the
    # short and long flags. A beat is a pair of last and eight tones.
    expected = beats_per_symbol(nprb)
    tones = []
    taken = 0
    short = False
    long = False
    while True:
        if position >= len(stream):
            raise StreamEnd()
        last, data = stream[position]
        position += 1
        if taken < expected:
            tones.extend(data)
            taken += 1
            if last:
                short = taken < expected
                break
        else:
            long = True
            if last:
                break
    count = 12 * nprb
    tones = tones[:count] + [(0, 0)] * max(0, count - len(tones))
    return tones, position, short, long


# Registers that the walk ends act on

class Registers:
    # CTRL, STATUS, OCC_COUNT and OCC_STOP edge by edge. The caller sets busy,
    # because it follows the table and the tones.

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.run = 0
        self.ant_en = 0
        self.count = 0
        self.stop_hit = 0
        self.occasions = 0
        self.busy = 0

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CTRL:
            return self.run | (self.ant_en << 4)
        if address == ADDR_STATUS:
            return self.busy | (1 << 1) | (self.stop_hit << 4)
        if address == ADDR_OCC_COUNT:
            return self.occasions
        if address == ADDR_OCC_STOP:
            return self.count
        raise ValueError("register %#06x is not modelled" % address)

    def edge(self, write=None, walk_end=False):
        # A write and a walk end may meet on one edge. A read in that cycle
        # sees the values from before the edge.
        stop_write = write is not None and write[0] == ADDR_OCC_STOP
        expire = walk_end and self.count == 1 and not stop_write
        if walk_end:
            self.occasions = (self.occasions + 1) & 0xFFFFFFFF
            if self.count and not stop_write:
                self.count -= 1
        if write is not None:
            address, value = write
            if address == ADDR_CTRL:
                self.run = value & 1
                self.ant_en = (value >> 4) & 0xF
            elif address == ADDR_OCC_STOP:
                self.count = value & 0xFFFF
                self.stop_hit = 0
        if expire:
            self.run = 0
            self.stop_hit = 1


# Whole block

class BlockResult:
    def __init__(self, antennas):
        self.records = []
        self.estimates = [[] for _ in range(antennas)]
        self.registers = Registers()
        self.notes = []


def run_block(table, num_res, ant_en, streams, occasions, antennas=4,
              stop=0):
    # Start from a core reset, arm OCC_STOP with stop, set run and walk the
    # table for the given occasions or until the count clears run. Every
    # enabled antenna must use up its stream exactly.
    result = BlockResult(antennas)
    registers = result.registers
    registers.edge(write=(ADDR_OCC_STOP, stop))
    registers.edge(write=(ADDR_CTRL, 1 | (ant_en << 4)))
    enabled = [n for n in range(antennas) if (ant_en >> n) & 1]
    positions = [0] * antennas
    for occasion in range(occasions):
        if not registers.run:
            break
        for index in range(num_res):
            resource = table[index]
            if not resource.runs_in(occasion):
                continue
            short_flags = 0
            long_flags = 0
            sat_flags = 0
            plans = [[symbol_plan(resource, rep, symbol)
                      for symbol in range(resource.nsym)]
                     for rep in range(resource.nrep)]
            shift = resource.shift()
            for antenna in enabled:
                grid = Grid(resource.nprb)
                for rep in range(resource.nrep):
                    for symbol in range(resource.nsym):
                        tones, positions[antenna], short, long = frame_symbol(
                            streams[antenna], positions[antenna],
                            resource.nprb)
                        short_flags |= short << antenna
                        long_flags |= long << antenna
                        grid.accumulate(tones, plans[rep][symbol], shift)
                sat_flags |= grid.saturated << antenna
                result.estimates[antenna].extend(grid.beats())
                result.notes.append(
                    (occasion, index, antenna, grid.rotation_saturations,
                     grid.sum_saturations, grid.negation_clamps))
            word0 = index & 0xFF
            word0 |= (occasion & 0xFFFF) << 8
            word0 |= short_flags << 24
            word0 |= long_flags << 28
            word1 = sat_flags
            result.records.append((word0, word1))
        registers.edge(walk_end=True)
    for antenna in enabled:
        if positions[antenna] != len(streams[antenna]):
            raise ValueError("antenna %d: %d of %d beats left over"
                             % (antenna, len(streams[antenna])
                                - positions[antenna],
                                len(streams[antenna])))
    return result


# Stimulus

PATTERN_GENERATED = 0
PATTERN_FULL_SCALE = 1
PATTERN_ZERO = 2


def stim_word(pattern, first, last, resource_start, beats):
    return ((pattern << 28) | (first << 27) | (last << 26)
            | (resource_start << 25) | (beats & 0xFFFF))


def generate_streams(stim, seed, antennas=4):
    streams = []
    for antenna in range(antennas):
        state = (seed ^ (antenna * 0x9E3779B9)) & 0xFFFFFFFF
        if state == 0:
            state = 1
        stream = []
        for word in stim:
            pattern = word >> 28
            last_flag = (word >> 26) & 1
            beats = word & 0xFFFF
            for beat in range(beats):
                tones = []
                for lane in range(TONES_PER_BEAT):
                    state ^= (state << 13) & 0xFFFFFFFF
                    state ^= state >> 17
                    state ^= (state << 5) & 0xFFFFFFFF
                    if pattern == PATTERN_GENERATED:
                        tones.append((signed16(state), signed16(state >> 16)))
                    elif pattern == PATTERN_FULL_SCALE:
                        tones.append((32767, -32767))
                    else:
                        tones.append((0, 0))
                stream.append((bool(last_flag) and beat == beats - 1, tones))
        streams.append(stream)
    return streams


def pack_beat(last, tones):
    value = 0
    for lane, (tone_i, tone_q) in enumerate(tones):
        value |= ((tone_i & 0xFFFF) | ((tone_q & 0xFFFF) << 16)) << (32 * lane)
    return "%01x%064x" % (int(last), value)


# Self-checks

def self_check(verbose=True):
    for cinit in [0, 1, 0x7FFFFFFF, 0x12345678, 0x5A5A5A5A & 0x7FFFFFFF]:
        if gold_bits(cinit, 6700) != gold_bits_slow(cinit, 6700):
            raise AssertionError("Gold sequence mismatch at cinit %#x" % cinit)
    if verbose:
        print("self-check: Gold sequence matches the shift-register form")

    for index in range(256):
        exact = 32767 * math.sin(math.pi / 2 * (index + 0.5) / 256)
        if abs(exact - math.floor(exact) - 0.5) < 1e-6:
            raise AssertionError("phasor table entry %d is a rounding tie"
                                 % index)
    worst_norm = 0.0
    worst_angle = 0.0
    for quadrant in range(4):
        for index in range(256):
            phase = (quadrant << 22) | (index << 14)
            cos, sin = phasor(phase)
            norm = abs(math.hypot(cos, sin) / 32767 - 1)
            worst_norm = max(worst_norm, norm)
            angle = math.atan2(sin, cos) % (2 * math.pi)
            target = math.pi / 2 * (quadrant + (index + 0.5) / 256)
            error = abs((angle - target + math.pi) % (2 * math.pi) - math.pi)
            worst_angle = max(worst_angle, error)
    if worst_norm > 1e-4 or worst_angle > 1e-4:
        raise AssertionError("phasor table off: norm %g angle %g"
                             % (worst_norm, worst_angle))
    if verbose:
        print("self-check: phasor quadrants hold, worst |C+jS|/32767-1 = "
              "%.2e, worst angle error %.2e rad" % (worst_norm, worst_angle))

    seen = set()
    for subcarrier in range(12 * MAX_PRB):
        key = (bank_of(subcarrier), word_of(subcarrier), half_of(subcarrier))
        if key in seen or key[1] >= BANK_WORDS:
            raise AssertionError("bank mapping not one-to-one at %d"
                                 % subcarrier)
        seen.add(key)
    if verbose:
        print("self-check: bank mapping is one-to-one within %d words"
              % BANK_WORDS)


def main(arguments):
    if "--table" in arguments:
        for index, value in enumerate(SINE_TABLE):
            print("%3d %04x" % (index, value))
        return 0
    self_check()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
