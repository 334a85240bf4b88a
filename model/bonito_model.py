# ==========================================================================
# bonito_model.py
# Bit-exact reference model of the range-Doppler path
# ==========================================================================

import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# --------------------------------------------------------------------------
# Sizes
# --------------------------------------------------------------------------

CHIPS       = 4096
CODE_WORDS  = 256
BLOCKS      = 8
BLOCK_CHIPS = 512
PULSES      = 32
PAIRS       = 2048
HYPOTHESES  = 4
BINS        = 32
STAGES      = 5
GATES       = 40

SAMPLE_MIN  = -32
SAMPLE_MAX  = 31
WORD_MIN    = -32768
WORD_MAX    = 32767

TWIDDLE_SHIFT = 14

# (TI, TQ) for k = 0..15
TWIDDLE = [
    (16384,      0), (16069,  -3196), (15137,  -6270), (13623,  -9102),
    (11585, -11585), ( 9102, -13623), ( 6270, -15137), ( 3196, -16069),
    (    0, -16384), (-3196, -16069), (-6270, -15137), (-9102, -13623),
    (-11585, -11585), (-13623, -9102), (-15137, -6270), (-16069, -3196),
]

SATURATION_STEPS = ["derotator"] + [f"fft stage {stage}" for stage in range(STAGES)]


# --------------------------------------------------------------------------
# Integer helpers
# --------------------------------------------------------------------------

def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return np.clip(value, WORD_MIN, WORD_MAX)


def sat16_counted(value, counts, step):
    limited = sat16(value)
    if counts is not None:
        counts[step] = counts.get(step, 0) + int(np.count_nonzero(limited != value))
    return limited


def bitrev5(index):
    return int(f"{index:05b}"[::-1], 2)


def new_counts():
    return {step: 0 for step in SATURATION_STEPS}


# --------------------------------------------------------------------------
# Configuration
# --------------------------------------------------------------------------

@dataclass
class Config:
    range_start: int = 0
    derot_shift: int = 5
    fft_mask:    int = 0x1F
    phasors:     list = field(default_factory=lambda: [(2047, 0)] * (HYPOTHESES * BLOCKS))
    code:        list = field(default_factory=lambda: [0] * CODE_WORDS)

    def scale_word(self):
        return ((self.fft_mask & 0x1F) << 8) | (self.derot_shift & 0xF)

    def phasor_words(self):
        return [((i & 0xFFF) << 16) | (q & 0xFFF) for i, q in self.phasors]

    def register_words(self):
        words = [self.range_start & 0xFFF, self.scale_word()]
        words += self.phasor_words()
        words += [word & 0xFFFF for word in self.code]
        return words

    @classmethod
    def from_register_words(cls, words):
        words = [int(word) for word in words]
        if len(words) != 2 + HYPOTHESES * BLOCKS + CODE_WORDS:
            raise ValueError(f"configuration has {len(words)} words")
        phasors = []
        for word in words[2:2 + HYPOTHESES * BLOCKS]:
            phasors.append((int(signed(word >> 16, 12)), int(signed(word, 12))))
        return cls(
            range_start=words[0] & 0xFFF,
            derot_shift=words[1] & 0xF,
            fft_mask=(words[1] >> 8) & 0x1F,
            phasors=phasors,
            code=[word & 0xFFFF for word in words[2 + HYPOTHESES * BLOCKS:]],
        )


# --------------------------------------------------------------------------
# Sample and code formats
# --------------------------------------------------------------------------

def code_chips(code):
    words = np.asarray(code, dtype=np.int64)
    bits = (words[:, None] >> np.arange(16)) & 1
    return 1 - 2 * bits.reshape(CHIPS)


def unpack_samples(smp_data):
    data = np.asarray(smp_data, dtype=np.int64).reshape(-1, PAIRS)
    even_q = signed(data, 6)
    even_i = signed(data >> 6, 6)
    odd_q = signed(data >> 12, 6)
    odd_i = signed(data >> 18, 6)
    sample_i = np.stack([even_i, odd_i], axis=-1).reshape(-1, CHIPS)
    sample_q = np.stack([even_q, odd_q], axis=-1).reshape(-1, CHIPS)
    return sample_i, sample_q


def pack_samples(sample_i, sample_q):
    sample_i = np.asarray(sample_i, dtype=np.int64).reshape(-1, PAIRS, 2) & 0x3F
    sample_q = np.asarray(sample_q, dtype=np.int64).reshape(-1, PAIRS, 2) & 0x3F
    data = (sample_q[..., 0]
            | (sample_i[..., 0] << 6)
            | (sample_q[..., 1] << 12)
            | (sample_i[..., 1] << 18))
    return data.reshape(-1)


# --------------------------------------------------------------------------
# Correlation
# --------------------------------------------------------------------------

def gate_delay(range_start, gate):
    return (range_start + gate) % CHIPS


def correlate(sample_i, sample_q, chips, range_start, gates):
    pulses = sample_i.shape[0]
    sums_i = np.empty((pulses, gates, BLOCKS), dtype=np.int64)
    sums_q = np.empty((pulses, gates, BLOCKS), dtype=np.int64)
    for gate in range(gates):
        aligned = np.roll(chips, gate_delay(range_start, gate))
        sums_i[:, gate] = (sample_i * aligned).reshape(pulses, BLOCKS, BLOCK_CHIPS).sum(axis=2)
        sums_q[:, gate] = (sample_q * aligned).reshape(pulses, BLOCKS, BLOCK_CHIPS).sum(axis=2)
    return sums_i, sums_q


# --------------------------------------------------------------------------
# Derotation
# --------------------------------------------------------------------------

def phasor_table(phasors):
    table = np.asarray(phasors, dtype=np.int64).reshape(HYPOTHESES, BLOCKS, 2)
    return table[..., 0], table[..., 1]


def derotate(sums_i, sums_q, phasors, derot_shift, counts=None):
    weight_i, weight_q = phasor_table(phasors)
    profile_i = (np.einsum("pgb,hb->pgh", sums_i, weight_i)
                 - np.einsum("pgb,hb->pgh", sums_q, weight_q))
    profile_q = (np.einsum("pgb,hb->pgh", sums_i, weight_q)
                 + np.einsum("pgb,hb->pgh", sums_q, weight_i))
    shift = 8 + derot_shift
    profile_i = sat16_counted(rnd(profile_i, shift), counts, "derotator")
    profile_q = sat16_counted(rnd(profile_q, shift), counts, "derotator")
    return profile_i, profile_q


# --------------------------------------------------------------------------
# Corner turn
# --------------------------------------------------------------------------

def corner_turn(profile_i, profile_q):
    return profile_i.transpose(1, 2, 0), profile_q.transpose(1, 2, 0)


# --------------------------------------------------------------------------
# Doppler FFT
# --------------------------------------------------------------------------

def fft_stage(data_i, data_q, stage, scale, counts=None):
    span = 16 >> stage
    shape = data_i.shape
    grouped_i = data_i.reshape(shape[:-1] + (BINS // (2 * span), 2, span))
    grouped_q = data_q.reshape(shape[:-1] + (BINS // (2 * span), 2, span))
    a_i, b_i = grouped_i[..., 0, :], grouped_i[..., 1, :]
    a_q, b_q = grouped_q[..., 0, :], grouped_q[..., 1, :]

    k = np.arange(span) << stage
    twiddle_i = np.array([TWIDDLE[index][0] for index in k], dtype=np.int64)
    twiddle_q = np.array([TWIDDLE[index][1] for index in k], dtype=np.int64)

    step = f"fft stage {stage}"
    u_i = sat16_counted(rnd(a_i + b_i, scale), counts, step)
    u_q = sat16_counted(rnd(a_q + b_q, scale), counts, step)

    diff_i = a_i - b_i
    diff_q = a_q - b_q
    product_i = diff_i * twiddle_i - diff_q * twiddle_q
    product_q = diff_i * twiddle_q + diff_q * twiddle_i
    v_i = sat16_counted(rnd(product_i, TWIDDLE_SHIFT + scale), counts, step)
    v_q = sat16_counted(rnd(product_q, TWIDDLE_SHIFT + scale), counts, step)

    out_i = np.stack([u_i, v_i], axis=-2).reshape(shape)
    out_q = np.stack([u_q, v_q], axis=-2).reshape(shape)
    return out_i, out_q


def fft_positions(data_i, data_q, fft_mask, counts=None, stages=STAGES):
    data_i = np.asarray(data_i, dtype=np.int64)
    data_q = np.asarray(data_q, dtype=np.int64)
    for stage in range(stages):
        scale = (fft_mask >> stage) & 1
        data_i, data_q = fft_stage(data_i, data_q, stage, scale, counts)
    return data_i, data_q


BIN_POSITION = np.array([bitrev5(m) for m in range(BINS)])


def doppler_fft(data_i, data_q, fft_mask, counts=None):
    position_i, position_q = fft_positions(data_i, data_q, fft_mask, counts)
    return position_i[..., BIN_POSITION], position_q[..., BIN_POSITION]


# --------------------------------------------------------------------------
# Bin selection and tags
# --------------------------------------------------------------------------

def select_bins(bin_i, bin_q):
    bins = np.arange(BINS)
    return bin_i[:, bins >> 3, bins], bin_q[:, bins >> 3, bins]


def map_words(map_i, map_q):
    words = ((np.asarray(map_i, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(map_q, dtype=np.int64) & 0xFFFF)
    return words.reshape(-1)


def map_beats(map_i, map_q):
    gates = map_i.shape[0]
    return [(gate, m, int(map_i[gate, m]), int(map_q[gate, m]))
            for gate in range(gates) for m in range(BINS)]


# --------------------------------------------------------------------------
# Frame
# --------------------------------------------------------------------------

def process_frame(smp_data, config, gates=GATES, counts=None):
    sample_i, sample_q = unpack_samples(smp_data)
    if sample_i.shape[0] != PULSES:
        raise ValueError(f"frame has {sample_i.shape[0]} pulses")
    chips = code_chips(config.code)
    sums_i, sums_q = correlate(sample_i, sample_q, chips, config.range_start, gates)
    profile_i, profile_q = derotate(sums_i, sums_q, config.phasors, config.derot_shift, counts)
    data_i, data_q = corner_turn(profile_i, profile_q)
    bin_i, bin_q = doppler_fft(data_i, data_q, config.fft_mask, counts)
    return select_bins(bin_i, bin_q)


# --------------------------------------------------------------------------
# Case files
# --------------------------------------------------------------------------

def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    text = "".join(f"{int(value) & mask:0{digits}x}\n" for value in values)
    Path(path).write_text(text)


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case_text(path):
    info = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        if key:
            info[key] = value.strip()
    return info


def check_case(folder):
    folder = Path(folder)
    info = read_case_text(folder / "case.txt")
    gates = int(info["gates"])
    config = Config.from_register_words(read_hex(folder / "config.hex"))
    failures = 0
    for frame in range(int(info["frames"])):
        smp_data = read_hex(folder / f"samples_{frame}.hex")
        map_i, map_q = process_frame(smp_data, config, gates)
        expected = read_hex(folder / f"map_{frame}.hex")
        computed = [int(word) for word in map_words(map_i, map_q)]
        wrong = sum(1 for a, b in zip(expected, computed) if a != b)
        wrong += abs(len(expected) - len(computed))
        print(f"{folder} frame {frame}: {len(computed) - wrong} of {len(computed)} values match")
        failures += wrong
    return failures


def case_folders(paths):
    """Case folders among the paths, a folder of cases standing for its cases."""
    for path in map(Path, paths):
        if (path / "case.txt").exists():
            yield path
        else:
            yield from sorted(text.parent for text in path.glob("*/case.txt"))


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: bonito_model.py CASE_FOLDER ...")
    folders = list(case_folders(sys.argv[1:]))
    if not folders:
        sys.exit("no case folder found")
    total = sum(check_case(folder) for folder in folders)
    sys.exit(1 if total else 0)
