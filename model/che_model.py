"""Rouen-CHE reference model"""

import argparse
from dataclasses import dataclass

TAPS = 128
POSITIONS = 2 * TAPS
WINDOW_CHIPS = 208
FIRST_MIDAMBLE_CHIP = 80
REGIONS = 4
PHASES = 2
ANTENNAS = 2
MAX_CODES = 16
CODE_CHIPS = 16
CHANNEL_TAPS = 16
RESPONSE_CHIPS = 31
LAG1_FIRST_CHIP = 16

RESPONSE_BITS = 12
BLOCK_BITS = 16
SAMPLE_BITS = 8

JD_WORDS = 1024
LAG0_BASE = 0x200
LAG1_BASE = 0x300

REG_WINDOW = 0x0004
REG_SHIFTS = 0x0005
REG_CODES = 0x0006
REG_TRACK = 0x0007
REG_MIDAMBLE = 0x0010
REG_CODE = 0x0020
REG_WSTART = 0x0030


# Two's complement fields

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Complex values as (re, im) integer pairs

def rotate(value, power):
    """Multiply by j**power."""
    re, im = value
    power %= 4
    if power == 0:
        return (re, im)
    if power == 1:
        return (-im, re)
    if power == 2:
        return (-re, -im)
    return (im, -re)


def conj_product(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


# Rounding and saturation

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_half_away(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def round_half_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_response(value, shift):
    return saturate(round_half_away(value, shift), RESPONSE_BITS)


def round_block(value, shift):
    return saturate(round_half_even(value, shift), BLOCK_BITS)


# Sample words

def unpack_sample(word):
    """Return samples[antenna][phase] = (I, Q)."""
    samples = []
    for antenna in range(ANTENNAS):
        pair = []
        for phase in range(PHASES):
            field = (word >> (32 * antenna + 16 * phase)) & 0xFFFF
            pair.append((to_signed(field >> 8, SAMPLE_BITS), to_signed(field, SAMPLE_BITS)))
        samples.append(pair)
    return samples


def pack_sample(samples):
    word = 0
    for antenna in range(ANTENNAS):
        for phase in range(PHASES):
            re, im = samples[antenna][phase]
            field = to_unsigned(re, SAMPLE_BITS) << 8 | to_unsigned(im, SAMPLE_BITS)
            word |= field << (32 * antenna + 16 * phase)
    return word


# Register settings

@dataclass
class Settings:
    midamble: list
    codes: list
    wstart: list
    cr_shift: int = 0
    block_shift: int = 0
    track_target: int = 0
    track_shift: int = 0
    window_offset: int = 0

    @property
    def code_count(self):
        return len(self.codes)

    def register_writes(self):
        writes = [
            (REG_WINDOW, self.window_offset & 0x3FF),
            (REG_SHIFTS, (self.block_shift & 0x1F) << 8 | (self.cr_shift & 0xF)),
            (REG_CODES, self.code_count - 1),
            (REG_TRACK, (self.track_shift & 0xF) << 16 | (self.track_target & 0xFF)),
        ]
        for register in range(TAPS // 16):
            chips = self.midamble[16 * register:16 * register + 16]
            writes.append((REG_MIDAMBLE + register, pack_chips(chips)))
        for k, code in enumerate(self.codes):
            writes.append((REG_CODE + k, pack_chips(code)))
        for k, start in enumerate(self.wstart):
            writes.append((REG_WSTART + k, start & 0x7F))
        return writes

    @classmethod
    def from_register_writes(cls, writes):
        registers = {}
        for address, data in writes:
            registers[address] = data
        shifts = registers.get(REG_SHIFTS, 0)
        track = registers.get(REG_TRACK, 0)
        count = (registers.get(REG_CODES, 0) & 0xF) + 1
        midamble = []
        for register in range(TAPS // 16):
            midamble += unpack_chips(registers.get(REG_MIDAMBLE + register, 0))
        return cls(
            midamble=midamble,
            codes=[unpack_chips(registers.get(REG_CODE + k, 0)) for k in range(count)],
            wstart=[registers.get(REG_WSTART + k, 0) & 0x7F for k in range(count)],
            cr_shift=shifts & 0xF,
            block_shift=(shifts >> 8) & 0x1F,
            track_target=track & 0xFF,
            track_shift=(track >> 16) & 0xF,
            window_offset=registers.get(REG_WINDOW, 0) & 0x3FF,
        )


def pack_chips(chips):
    word = 0
    for index, power in enumerate(chips):
        word |= (power & 3) << (2 * index)
    return word


def unpack_chips(word):
    return [(word >> (2 * index)) & 3 for index in range(16)]


# Correlation

def correlate(window, midamble):
    """Return one IR region as region[phase][antenna][tap] = (I, Q)."""
    chips = [unpack_sample(window[FIRST_MIDAMBLE_CHIP + n]) for n in range(TAPS)]
    region = []
    for phase in range(PHASES):
        per_antenna = []
        for antenna in range(ANTENNAS):
            # Fold the conjugated code into the samples once per rotation
            samples = [chip[antenna][phase] for chip in chips]
            rotated = [[rotate(sample, -power) for sample in samples] for power in range(4)]
            taps = []
            for t in range(TAPS):
                re = im = 0
                for n in range(TAPS):
                    a, b = rotated[midamble[n]][(t + n) % TAPS]
                    re += a
                    im += b
                taps.append((re, im))
            per_antenna.append(taps)
        region.append(per_antenna)
    return region


# Timing tracker

@dataclass
class Tracking:
    tc_value: int
    peak: int
    phase: int
    tap: int
    fine: int
    energies: list


def track(regions, target, shift):
    energies = []
    for position in range(POSITIONS):
        tap, phase = divmod(position, 2)
        energy = 0
        for region in regions:
            for antenna in range(ANTENNAS):
                re, im = region[phase][antenna][tap]
                energy += re * re + im * im
        energies.append(energy)

    peak = energies.index(max(energies))
    early = energies[(peak - 1) % POSITIONS]
    late = energies[(peak + 1) % POSITIONS]
    difference = late - early
    threshold = energies[peak] >> shift
    if difference > threshold:
        fine = 1
    elif -difference > threshold:
        fine = -1
    else:
        fine = 0

    offset = (peak - target + 128) % 256 - 128
    return Tracking(4 * offset + fine, peak, peak % 2, peak // 2, fine, energies)


# Combined responses

def combined_sums(region, phase, tap, codes, wstart):
    """Return exact sums[k][antenna][n] = (I, Q)."""
    sums = []
    for code, start in zip(codes, wstart):
        per_antenna = []
        for antenna in range(ANTENNAS):
            taps = region[phase][antenna]
            window = [taps[(tap + start + i) % TAPS] for i in range(CHANNEL_TAPS)]
            response = []
            for n in range(RESPONSE_CHIPS):
                re = im = 0
                for q in range(max(0, n - CHANNEL_TAPS + 1), min(CODE_CHIPS - 1, n) + 1):
                    a, b = rotate(window[n - q], code[q])
                    re += a
                    im += b
                response.append((re, im))
            per_antenna.append(response)
        sums.append(per_antenna)
    return sums


def round_responses(sums, shift):
    return [[[(round_response(re, shift), round_response(im, shift)) for re, im in response]
             for response in per_antenna] for per_antenna in sums]


# Correlation blocks

def block_sums(responses):
    """Return exact lag-0 sums for k <= l and lag-1 sums for all k, l."""
    count = len(responses)
    lag0 = {}
    lag1 = {}
    for k in range(count):
        for l in range(count):
            lag0_re = lag0_im = lag1_re = lag1_im = 0
            for antenna in range(ANTENNAS):
                row = responses[k][antenna]
                column = responses[l][antenna]
                if k <= l:
                    for n in range(RESPONSE_CHIPS):
                        re, im = conj_product(row[n], column[n])
                        lag0_re += re
                        lag0_im += im
                for n in range(LAG1_FIRST_CHIP, RESPONSE_CHIPS):
                    re, im = conj_product(row[n], column[n - LAG1_FIRST_CHIP])
                    lag1_re += re
                    lag1_im += im
            if k <= l:
                lag0[k, l] = (lag0_re, lag0_im)
            lag1[k, l] = (lag1_re, lag1_im)
    return lag0, lag1


def round_blocks(lag0_sums, lag1_sums, shift):
    """Return lag0[k, l] and lag1[k, l] for all k, l < K."""
    lag0 = {}
    for (k, l), (re, im) in lag0_sums.items():
        lag0[k, l] = (round_block(re, shift), round_block(im, shift))
        if k < l:
            # The twin is rounded from the negated sum because saturation is not symmetric
            lag0[l, k] = (lag0[k, l][0], round_block(-im, shift))
    lag1 = {key: (round_block(re, shift), round_block(im, shift)) for key, (re, im) in lag1_sums.items()}
    return lag0, lag1


# JD address map

def response_address(k, n):
    return 32 * k + n


def lag0_address(k, l):
    return LAG0_BASE + 16 * k + l


def lag1_address(k, l):
    return LAG1_BASE + 16 * k + l


def defined_addresses(count):
    addresses = []
    for k in range(count):
        addresses += [response_address(k, n) for n in range(RESPONSE_CHIPS)]
    for k in range(count):
        addresses += [lag0_address(k, l) for l in range(count)]
    for k in range(count):
        addresses += [lag1_address(k, l) for l in range(count)]
    return sorted(addresses)


def pack_fields(values):
    """Pack 16-bit fields, most significant first, sign-extending narrower values."""
    word = 0
    for value in values:
        word = word << 16 | to_unsigned(value, 16)
    return word


def jd_words(responses, lag0, lag1):
    words = [0] * JD_WORDS
    for k, per_antenna in enumerate(responses):
        for n in range(RESPONSE_CHIPS):
            ant0 = per_antenna[0][n]
            ant1 = per_antenna[1][n]
            words[response_address(k, n)] = pack_fields([ant1[0], ant1[1], ant0[0], ant0[1]])
    for (k, l), (re, im) in lag0.items():
        words[lag0_address(k, l)] = pack_fields([re, im])
    for (k, l), (re, im) in lag1.items():
        words[lag1_address(k, l)] = pack_fields([re, im])
    return words


def compare_words(expected, actual, count):
    """Return the defined addresses at which two sets differ."""
    return [address for address in defined_addresses(count) if expected[address] != actual[address]]


# Matrix sets and scenario

@dataclass
class MatrixSet:
    region_index: int
    tracking: Tracking
    response_sums: list
    responses: list
    lag0_sums: dict
    lag1_sums: dict
    lag0: dict
    lag1: dict
    words: list


def make_set(regions, region_index, settings):
    tracking = track(regions, settings.track_target, settings.track_shift)
    region = regions[region_index]
    sums = combined_sums(region, tracking.phase, tracking.tap, settings.codes, settings.wstart)
    responses = round_responses(sums, settings.cr_shift)
    lag0_sums, lag1_sums = block_sums(responses)
    lag0, lag1 = round_blocks(lag0_sums, lag1_sums, settings.block_shift)
    words = jd_words(responses, lag0, lag1)
    return MatrixSet(region_index, tracking, sums, responses, lag0_sums, lag1_sums, lag0, lag1, words)


def run_scenario(settings, windows):
    """Warm-up over windows 0 to 3, then one set per live window."""
    regions = [correlate(window, settings.midamble) for window in windows[:REGIONS]]
    sets = [make_set(regions, REGIONS - 1, settings)]
    for live, window in enumerate(windows[REGIONS:]):
        region_index = live % REGIONS
        regions[region_index] = correlate(window, settings.midamble)
        sets.append(make_set(regions, region_index, settings))
    return sets


# Warm-up cycle budget

WAKE_CYCLES = 25
CORRELATION_FILL = 5
TIMING_FILL = 4
RESPONSE_FILL = 6


def warmup_cycles(lanes, codes):
    """Cycles per phase and in total, by the budget table of the specification."""
    passes = TAPS // lanes
    phases = {
        "wake-up": WAKE_CYCLES,
        # Each slot fills R0 to R4 and then empties the shadow chain of its last pass
        "correlation": REGIONS * (passes * TAPS + CORRELATION_FILL + lanes),
        "timing": REGIONS * POSITIONS + TIMING_FILL,
        "combined responses": codes * CHANNEL_TAPS * CODE_CHIPS + RESPONSE_FILL,
        "lag-0 block": codes * RESPONSE_CHIPS + codes * (codes + 1) // 2 * RESPONSE_CHIPS,
        "lag-1 block": codes * codes * (RESPONSE_CHIPS - LAG1_FIRST_CHIP),
    }
    phases["total"] = sum(phases.values())
    return phases


# Memory test

MBIST_WORDS = 512
MBIST_SRAMS = ("u_smp_bank0", "u_smp_bank1", "u_ir_bank0", "u_ir_bank1", "u_comb_mem", "u_corr_mem")
MBIST_WIDTHS = (64, 64, 64, 64, 64, 32)
MBIST_BACKGROUNDS = 7
MBIST_SELECT_ALL = 0x3F
MBIST_DONE = 1 << 1

# Element order and operations as (read, complement)
MARCH_ELEMENTS = (
    (True, ((False, 0),)),
    (True, ((True, 0), (False, 1))),
    (True, ((True, 1), (False, 0))),
    (False, ((True, 0), (False, 1))),
    (False, ((True, 1), (False, 0))),
    (True, ((True, 0),)),
)
BACKGROUND_CYCLES = MBIST_WORDS * sum(len(operations) for _, operations in MARCH_ELEMENTS)

# Edges counted from the START access, by the timing table of the specification
FIRST_ACCESS_EDGE = 4
COMPARE_DELAY = 2
LAST_ACCESS_EDGE = FIRST_ACCESS_EDGE + MBIST_BACKGROUNDS * BACKGROUND_CYCLES - 1
MBIST_BUSY_CYCLES = LAST_ACCESS_EDGE + COMPARE_DELAY + 1

FAULT_NONE = 0
FAULT_STUCK_AT = 1
FAULT_TRANSITION = 2
FAULT_ALIASED = 3
FAULT_COUPLING = 4
FAULT_BIT_COUPLING = 5
FAULT_LAST_READ = 6
FAULT_NAMES = ("none", "stuck-at", "transition", "aliased", "coupling", "bit coupling", "last read")


@dataclass(frozen=True)
class PlantedFault:
    kind: int
    sram: int = 0
    a1: int = 0
    i: int = 0
    a2: int = 0
    j: int = 0
    v: int = 0

    def word(self):
        return (self.kind << 60 | self.sram << 56 | self.a1 << 47 | self.i << 41 | self.a2 << 32
                | self.j << 26 | self.v << 25)

    @classmethod
    def from_word(cls, word):
        if word & ((1 << 25) - 1) or word >> 64:
            raise ValueError(f"fault word {word:x} sets bits outside its fields")
        return cls(kind=word >> 60, sram=word >> 56 & 0xF, a1=word >> 47 & 0x1FF, i=word >> 41 & 0x3F,
                   a2=word >> 32 & 0x1FF, j=word >> 26 & 0x3F, v=word >> 25 & 1)

    def check(self):
        if not 0 <= self.kind < len(FAULT_NAMES) or not 0 <= self.sram < len(MBIST_SRAMS):
            raise ValueError(f"{self}: no such fault kind or SRAM")
        width = MBIST_WIDTHS[self.sram]
        if not (0 <= self.a1 < MBIST_WORDS and 0 <= self.a2 < MBIST_WORDS and 0 <= self.i < width
                and 0 <= self.j < width and self.v in (0, 1)):
            raise ValueError(f"{self}: a field is out of range for {MBIST_SRAMS[self.sram]}")
        if self.kind in (FAULT_ALIASED, FAULT_COUPLING) and self.a1 == self.a2:
            raise ValueError(f"{self}: a1 and a2 must differ")
        if self.kind == FAULT_BIT_COUPLING and (self.a1 != self.a2 or self.i == self.j):
            raise ValueError(f"{self}: a bit coupling needs a1 = a2 and two different bits")

    def describe(self):
        if self.kind == FAULT_NONE:
            return "no fault"
        return f"{FAULT_NAMES[self.kind]} in SRAM {self.sram} ({MBIST_SRAMS[self.sram]})"


class SramArray:
    """One array as the macro sees it at its sampling edges, with at most one planted fault."""

    def __init__(self, width, fault=None):
        self.width = width
        self.fault = fault if fault is not None and fault.kind != FAULT_NONE else None
        self.words = [0] * MBIST_WORDS
        if self.fault and self.fault.kind == FAULT_STUCK_AT:
            self.words[self.fault.a1] = self.fault.v << self.fault.i

    def word_address(self, address):
        if self.fault and self.fault.kind == FAULT_ALIASED and address == self.fault.a2:
            return self.fault.a1
        return address

    def write(self, address, data):
        fault = self.fault
        address = self.word_address(address)
        old = self.words[address]
        new = data
        if fault is None or address != fault.a1:
            self.words[address] = new
            return

        # Keep the faulty cell, then let a rising aggressor set the victim
        cell = 1 << fault.i
        if fault.kind == FAULT_STUCK_AT:
            new = new & ~cell | fault.v << fault.i
        elif fault.kind == FAULT_TRANSITION:
            blocked = ~old & new if fault.v else old & ~new
            new ^= blocked & cell
        self.words[address] = new
        if fault.kind in (FAULT_COUPLING, FAULT_BIT_COUPLING) and ~old & new & cell:
            victim = self.words[fault.a2] & ~(1 << fault.j)
            self.words[fault.a2] = victim | fault.v << fault.j

    def read(self, address, last=False):
        data = self.words[self.word_address(address)]
        if last and self.fault and self.fault.kind == FAULT_LAST_READ:
            data ^= 1 << self.fault.i
        return data


@dataclass
class MarchResult:
    passed: bool
    address: int = 0
    element: int = 0
    background: int = 0

    @property
    def fail_register(self):
        if self.passed:
            return 0
        return 1 << 31 | self.background << 16 | self.element << 12 | self.address


def background_word(background, width):
    if background == 0:
        return 0
    return sum((bit >> (background - 1) & 1) << bit for bit in range(width))


def march_test(width, fault=None):
    """Run March C- over every background of one SRAM and return its first failing read."""
    sram = SramArray(width, fault)
    ones = (1 << width) - 1

    # Run backgrounds 0 to log2(W)
    backgrounds = width.bit_length()
    failure = None
    for background in range(backgrounds):
        pattern = background_word(background, width)
        for element, (up, operations) in enumerate(MARCH_ELEMENTS):
            addresses = range(MBIST_WORDS) if up else range(MBIST_WORDS - 1, -1, -1)
            final = background == backgrounds - 1 and element == len(MARCH_ELEMENTS) - 1
            for address in addresses:
                for read, complement in operations:
                    data = pattern ^ ones if complement else pattern
                    if not read:
                        sram.write(address, data)
                    elif sram.read(address, final and address == MBIST_WORDS - 1) != data and failure is None:
                        failure = MarchResult(False, address, element, background)
    return failure or MarchResult(True)


@dataclass
class MemoryTestResult:
    fail_registers: list
    status: int
    busy_cycles: int


def run_memory_test(select=MBIST_SELECT_ALL, fault=None):
    """Run the test on the SRAMs in SELECT, with one fault planted or none."""
    if select & ~MBIST_SELECT_ALL:
        raise ValueError(f"SELECT {select:#x} has more than six bits")
    if fault is not None:
        fault.check()

    registers = []
    for sram, width in enumerate(MBIST_WIDTHS):
        if select >> sram & 1:
            planted = fault if fault is not None and fault.sram == sram else None
            registers.append(march_test(width, planted).fail_register)
        else:
            registers.append(0)
    fail_bits = sum(1 << sram for sram, register in enumerate(registers) if register)
    return MemoryTestResult(registers, fail_bits << 8 | MBIST_DONE, MBIST_BUSY_CYCLES)


# Revision register

REG_REVISION = 0x000A
REVISION_MAJOR = 1
REVISION_MINOR = 4
METAL_REVISIONS = 16


def revision_word(metal):
    """REVISION as read on a release whose METAL field is the given metal revision."""
    if not 0 <= metal < METAL_REVISIONS:
        raise ValueError(f"METAL {metal} does not fit in four bits")
    return REVISION_MAJOR << 12 | REVISION_MINOR << 8 | metal


def main():
    parser = argparse.ArgumentParser(description="Print the warm-up cycle estimate for each number of lanes.")
    parser.add_argument("--codes", type=int, default=MAX_CODES, help="number of codes K")
    arguments = parser.parse_args()

    estimates = {lanes: warmup_cycles(lanes, arguments.codes) for lanes in (8, 16, 32)}
    print(f"{'phase':20}" + "".join(f"{lanes:>10} lanes" for lanes in estimates))
    for phase in estimates[16]:
        print(f"{phase:20}" + "".join(f"{estimate[phase]:>16,}" for estimate in estimates.values()))


if __name__ == "__main__":
    main()
