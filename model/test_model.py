# ==========================================================================
# test_model.py
# Checks of the reference model against direct computation
# ==========================================================================

import filecmp
import math
import random
import tempfile
import unittest
from pathlib import Path

import numpy as np

import bonito_model as model
import make_cases

REPOSITORY = Path(__file__).resolve().parent.parent

# --------------------------------------------------------------------------
# Scalar reference, written from the arithmetic rules alone
# --------------------------------------------------------------------------

def ref_rnd(value, shift):
    if shift == 0:
        return value
    return math.floor((value + 2 ** (shift - 1)) / 2 ** shift)


def ref_sat(value):
    return max(-32768, min(32767, value))


def ref_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ref_twiddle(k):
    return round(16384 * math.cos(2 * math.pi * k / 32)), round(-16384 * math.sin(2 * math.pi * k / 32))


def ref_chip(code, chip):
    return -1 if (code[chip // 16] >> (chip % 16)) & 1 else 1


def ref_sample(smp_data, pulse, n):
    word = smp_data[pulse * 2048 + n // 2]
    if n % 2:
        word >>= 12
    return ref_signed(word >> 6, 6), ref_signed(word, 6)


def ref_partial_sums(samples, code, delay):
    sums = []
    for block in range(8):
        total_i = 0
        total_q = 0
        for n in range(512 * block, 512 * block + 512):
            chip = ref_chip(code, (n - delay) % 4096)
            total_i += samples[n][0] * chip
            total_q += samples[n][1] * chip
        sums.append((total_i, total_q))
    return sums


def ref_profile(sums, phasors, hypothesis, derot_shift):
    total_i = 0
    total_q = 0
    for block, (a_i, a_q) in enumerate(sums):
        w_i, w_q = phasors[8 * hypothesis + block]
        total_i += a_i * w_i - a_q * w_q
        total_q += a_i * w_q + a_q * w_i
    shift = 8 + derot_shift
    return ref_sat(ref_rnd(total_i, shift)), ref_sat(ref_rnd(total_q, shift))


def ref_fft(points, fft_mask):
    data = [tuple(point) for point in points]
    for stage in range(5):
        span = 16 >> stage
        e = (fft_mask >> stage) & 1
        for group in range(0, 32, 2 * span):
            for i in range(group, group + span):
                a_i, a_q = data[i]
                b_i, b_q = data[i + span]
                t_i, t_q = ref_twiddle((i % span) << stage)
                d_i = a_i - b_i
                d_q = a_q - b_q
                data[i] = (ref_sat(ref_rnd(a_i + b_i, e)), ref_sat(ref_rnd(a_q + b_q, e)))
                data[i + span] = (ref_sat(ref_rnd(d_i * t_i - d_q * t_q, 14 + e)),
                                  ref_sat(ref_rnd(d_i * t_q + d_q * t_i, 14 + e)))
    bins = [None] * 32
    for position in range(32):
        bins[int(format(position, "05b")[::-1], 2)] = data[position]
    return bins


def ref_gate(smp_data, config, gate):
    delay = (config.range_start + gate) % 4096
    profiles = []
    for pulse in range(32):
        samples = [ref_sample(smp_data, pulse, n) for n in range(4096)]
        sums = ref_partial_sums(samples, config.code, delay)
        profiles.append([ref_profile(sums, config.phasors, h, config.derot_shift) for h in range(4)])
    transforms = [ref_fft([profiles[pulse][h] for pulse in range(32)], config.fft_mask) for h in range(4)]
    return [transforms[m // 8][m] for m in range(32)]


def model_fft(points, fft_mask):
    data = np.asarray(points, dtype=np.int64)
    bin_i, bin_q = model.doppler_fft(data[:, 0], data[:, 1], fft_mask)
    return [(int(i), int(q)) for i, q in zip(bin_i, bin_q)]


# --------------------------------------------------------------------------
# Rounding and limits
# --------------------------------------------------------------------------

class RoundingTest(unittest.TestCase):

    def test_half_values(self):
        self.assertEqual(model.rnd(1, 1), 1)
        self.assertEqual(model.rnd(-1, 1), 0)
        self.assertEqual(model.rnd(3, 1), 2)
        self.assertEqual(model.rnd(-3, 1), -1)
        self.assertEqual(model.rnd(-5, 2), -1)
        self.assertEqual(model.rnd(-6, 2), -1)
        self.assertEqual(model.rnd(-7, 2), -2)
        self.assertEqual(model.rnd(7, 0), 7)

    def test_against_reference(self):
        generator = random.Random(11)
        for _ in range(2000):
            value = generator.randint(-(1 << 40), 1 << 40)
            shift = generator.randint(0, 24)
            self.assertEqual(int(model.rnd(value, shift)), ref_rnd(value, shift))
        values = np.arange(-70000, 70000, dtype=np.int64)
        for shift in (0, 1, 2, 13, 15):
            expected = [ref_rnd(int(value), shift) for value in values[::97]]
            self.assertEqual(model.rnd(values, shift)[::97].tolist(), expected)

    def test_limits(self):
        self.assertEqual(int(model.sat16(32767)), 32767)
        self.assertEqual(int(model.sat16(32768)), 32767)
        self.assertEqual(int(model.sat16(-32768)), -32768)
        self.assertEqual(int(model.sat16(-32769)), -32768)
        self.assertEqual(int(model.sat16(65535)), 32767)
        self.assertEqual(int(model.sat16(-65536)), -32768)

    def test_saturation_count(self):
        counts = model.new_counts()
        model.sat16_counted(np.array([32767, 32768, -32768, -32769, 0]), counts, "derotator")
        self.assertEqual(counts["derotator"], 2)


# --------------------------------------------------------------------------
# Tables and formats
# --------------------------------------------------------------------------

class FormatTest(unittest.TestCase):

    def test_twiddle_table(self):
        for k in range(16):
            self.assertEqual(model.TWIDDLE[k], ref_twiddle(k), f"k = {k}")

    def test_bit_reversal(self):
        self.assertEqual([model.bitrev5(i) for i in (0, 1, 2, 3, 16, 31)], [0, 16, 8, 24, 1, 31])
        self.assertEqual(sorted(model.bitrev5(i) for i in range(32)), list(range(32)))

    def test_sample_fields(self):
        word = (0x3F << 0) | (0x1F << 6) | (0x20 << 12) | (0x01 << 18)
        smp_data = [0] * 2048
        smp_data[5] = word
        sample_i, sample_q = model.unpack_samples(smp_data)
        self.assertEqual((int(sample_i[0, 10]), int(sample_q[0, 10])), (31, -1))
        self.assertEqual((int(sample_i[0, 11]), int(sample_q[0, 11])), (1, -32))
        self.assertEqual(int(model.pack_samples(sample_i, sample_q)[5]), word)

    def test_sample_round_trip(self):
        generator = np.random.RandomState(5)
        smp_data = generator.randint(0, 1 << 24, 2 * 2048)
        sample_i, sample_q = model.unpack_samples(smp_data)
        self.assertEqual(sample_i.shape, (2, 4096))
        self.assertEqual(model.pack_samples(sample_i, sample_q).tolist(), smp_data.tolist())
        for pulse, n in ((0, 0), (0, 1), (1, 4094), (1, 4095), (1, 777)):
            expected = ref_sample(smp_data.tolist(), pulse, n)
            self.assertEqual((int(sample_i[pulse, n]), int(sample_q[pulse, n])), expected)

    def test_code_chips(self):
        code = [0] * 256
        code[0] = 0x0001
        code[1] = 0x8000
        code[255] = 0x4000
        chips = model.code_chips(code)
        self.assertEqual(chips[0], -1)
        self.assertEqual(chips[1], 1)
        self.assertEqual(chips[31], -1)
        self.assertEqual(chips[16 * 255 + 14], -1)
        self.assertEqual(int(np.count_nonzero(chips == -1)), 3)

    def test_register_words(self):
        config = model.Config()
        words = config.register_words()
        self.assertEqual(len(words), 290)
        self.assertEqual(words[1], 0x00001F05)
        self.assertEqual(words[2], 0x07FF0000)
        config = model.Config(range_start=4070, derot_shift=4, fft_mask=0x1B,
                              phasors=[(-2048, 2047)] + [(5, -7)] * 31, code=list(range(256)))
        words = config.register_words()
        self.assertEqual(words[0], 4070)
        self.assertEqual(words[1], 0x1B04)
        self.assertEqual(words[2], 0x080007FF)
        self.assertEqual(words[3], 0x00050FF9)
        self.assertEqual(words[34 + 255], 255)
        self.assertEqual(model.Config.from_register_words(words), config)


# --------------------------------------------------------------------------
# Correlation and derotation
# --------------------------------------------------------------------------

class CorrelationTest(unittest.TestCase):

    def test_against_loop(self):
        generator = np.random.RandomState(21)
        code = generator.randint(0, 1 << 16, 256).tolist()
        sample_i = generator.randint(-32, 32, (2, 4096))
        sample_q = generator.randint(-32, 32, (2, 4096))
        range_start = 4093
        sums_i, sums_q = model.correlate(sample_i, sample_q, model.code_chips(code), range_start, 6)
        for pulse in range(2):
            samples = list(zip(sample_i[pulse].tolist(), sample_q[pulse].tolist()))
            for gate in (0, 2, 3, 5):
                expected = ref_partial_sums(samples, code, (range_start + gate) % 4096)
                computed = list(zip(sums_i[pulse, gate].tolist(), sums_q[pulse, gate].tolist()))
                self.assertEqual(computed, expected, f"pulse {pulse} gate {gate}")

    def test_range_start_wrap(self):
        generator = np.random.RandomState(22)
        code = generator.randint(0, 1 << 16, 256).tolist()
        chips = model.code_chips(code)
        delay = 5
        echo = np.array([ref_chip(code, (n - delay) % 4096) for n in range(4096)])[None, :]
        sums_i, sums_q = model.correlate(3 * echo, -2 * echo, chips, 4090, 16)
        self.assertEqual(model.gate_delay(4090, 11), 5)
        self.assertEqual(sums_i[0, 11].tolist(), [1536] * 8)
        self.assertEqual(sums_q[0, 11].tolist(), [-1024] * 8)
        others = np.delete(np.abs(sums_i[0]), 11, axis=0)
        self.assertLess(int(others.max()), 1536)

    def test_largest_partial_sum(self):
        code = [0] * 256
        sample = np.full((1, 4096), -32)
        sums_i, _ = model.correlate(sample, sample, model.code_chips(code), 0, 1)
        self.assertEqual(sums_i[0, 0].tolist(), [-16384] * 8)
        code = [0xFFFF] * 256
        sums_i, _ = model.correlate(sample, sample, model.code_chips(code), 0, 1)
        self.assertEqual(sums_i[0, 0].tolist(), [16384] * 8)


class DerotationTest(unittest.TestCase):

    def test_against_loop(self):
        generator = random.Random(31)
        phasors = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(32)]
        sums_i = np.array([[[generator.randint(-16384, 16384) for _ in range(8)] for _ in range(3)]])
        sums_q = np.array([[[generator.randint(-16384, 16384) for _ in range(8)] for _ in range(3)]])
        for derot_shift in (0, 2, 5, 15):
            profile_i, profile_q = model.derotate(sums_i, sums_q, phasors, derot_shift)
            for gate in range(3):
                sums = list(zip(sums_i[0, gate].tolist(), sums_q[0, gate].tolist()))
                for h in range(4):
                    expected = ref_profile(sums, phasors, h, derot_shift)
                    self.assertEqual((int(profile_i[0, gate, h]), int(profile_q[0, gate, h])), expected)

    def test_rounding_and_limit(self):
        phasors = [(1, 0)] + [(0, 0)] * 7 + [(2047, 0)] * 8 + [(0, 0)] * 16
        sums_i = np.array([[[384] + [0] * 7, [-384] + [0] * 7, [16384] * 8]])
        sums_q = np.array([[[128] + [0] * 7, [-128] + [0] * 7, [-16384] * 8]])
        counts = model.new_counts()
        profile_i, profile_q = model.derotate(sums_i, sums_q, phasors, 0, counts)
        self.assertEqual(profile_i[0, :, 0].tolist(), [2, -1, 64])
        self.assertEqual(profile_q[0, :, 0].tolist(), [1, 0, -64])
        self.assertEqual(profile_i[0, 2, 1], 32767)
        self.assertEqual(profile_q[0, 2, 1], -32768)
        self.assertEqual(counts["derotator"], 2)


# --------------------------------------------------------------------------
# Doppler FFT
# --------------------------------------------------------------------------

class FftTest(unittest.TestCase):

    def test_impulse_and_constant(self):
        impulse = [(1000, -1000)] + [(0, 0)] * 31
        self.assertEqual(model_fft(impulse, 0x1F), [(32, -31)] * 32)
        constant = [(100, -7)] * 32
        expected = [(100, -7)] + [(0, 0)] * 31
        self.assertEqual(model_fft(constant, 0x1F), expected)

    def test_first_stages_by_hand(self):
        data = np.zeros(32, dtype=np.int64)
        data[0] = 101
        data[1] = 1000
        data[2] = -101
        data_i, data_q = model.fft_positions(data, np.zeros(32, dtype=np.int64), 0x01, stages=1)
        self.assertEqual(data_i[[0, 16, 2, 18]].tolist(), [51, 51, -50, -47])
        self.assertEqual(int(data_q[18]), 19)
        self.assertEqual((int(data_i[1]), int(data_q[1])), (500, 0))
        self.assertEqual((int(data_i[17]), int(data_q[17])), (490, -98))

        data_i, data_q = model.fft_positions(data, np.zeros(32, dtype=np.int64), 0x00, stages=2)
        self.assertEqual((int(data_i[0]), int(data_q[0])), (101, 0))
        self.assertEqual((int(data_i[8]), int(data_q[8])), (101, 0))
        self.assertEqual((int(data_i[17]), int(data_q[17])), (981, -195))
        self.assertEqual((int(data_i[25]), int(data_q[25])), (832, -556))

    def test_against_numpy(self):
        generator = np.random.RandomState(41)
        worst = 0.0
        for _ in range(200):
            points = generator.randint(-16000, 16000, (32, 2))
            expected = np.fft.fft(points[:, 0] + 1j * points[:, 1]) / 32
            computed = np.array(model_fft(points.tolist(), 0x1F))
            error = np.abs(computed[:, 0] - expected.real).max()
            error = max(error, np.abs(computed[:, 1] - expected.imag).max())
            worst = max(worst, error)
        self.assertLess(worst, 3.0)

    def test_tone_bin(self):
        for tone in (0, 3, 8, 17, 31):
            points = [(round(8000 * math.cos(2 * math.pi * tone * p / 32)),
                       round(8000 * math.sin(2 * math.pi * tone * p / 32))) for p in range(32)]
            magnitudes = [abs(complex(*value)) for value in model_fft(points, 0x1F)]
            self.assertEqual(magnitudes.index(max(magnitudes)), tone)
            self.assertGreater(max(magnitudes), 7900)

    def test_against_loop_with_masks(self):
        generator = random.Random(42)
        for trial in range(120):
            limit = 32767 if trial % 2 else 2000
            points = [(generator.randint(-limit - 1, limit), generator.randint(-limit - 1, limit)) for _ in range(32)]
            fft_mask = generator.randint(0, 31)
            self.assertEqual(model_fft(points, fft_mask), ref_fft(points, fft_mask), f"mask {fft_mask:#x}")

    def test_stage_saturation_counts(self):
        points = [(30000, -30000)] * 32
        counts = model.new_counts()
        data = np.asarray(points, dtype=np.int64)
        model.doppler_fft(data[:, 0], data[:, 1], 0x00, counts)
        self.assertEqual(counts["fft stage 0"], 32)
        self.assertGreater(counts["fft stage 1"], 0)


# --------------------------------------------------------------------------
# Bin selection and tags
# --------------------------------------------------------------------------

class SelectionTest(unittest.TestCase):

    def test_hypothesis_of_bin(self):
        gates = 3
        bin_i = np.zeros((gates, 4, 32), dtype=np.int64)
        bin_q = np.zeros((gates, 4, 32), dtype=np.int64)
        for gate in range(gates):
            for h in range(4):
                for m in range(32):
                    bin_i[gate, h, m] = 1000 * gate + 100 * h + m
                    bin_q[gate, h, m] = -(1000 * gate + 100 * h + m)
        map_i, map_q = model.select_bins(bin_i, bin_q)
        for gate in range(gates):
            for m in range(32):
                self.assertEqual(int(map_i[gate, m]), 1000 * gate + 100 * (m // 8) + m)
                self.assertEqual(int(map_q[gate, m]), -int(map_i[gate, m]))

    def test_map_words_and_order(self):
        map_i = np.array([[1, -1] + [0] * 30, [-32768] + [0] * 30 + [32767]])
        map_q = np.array([[-2, 3] + [0] * 30, [32767] + [0] * 30 + [-32768]])
        words = model.map_words(map_i, map_q).tolist()
        self.assertEqual(len(words), 64)
        self.assertEqual(words[0], 0x0001FFFE)
        self.assertEqual(words[1], 0xFFFF0003)
        self.assertEqual(words[32], 0x80007FFF)
        self.assertEqual(words[63], 0x7FFF8000)
        beats = model.map_beats(map_i, map_q)
        self.assertEqual(beats[33], (1, 1, 0, 0))
        self.assertEqual(beats[63], (1, 31, 32767, -32768))


# --------------------------------------------------------------------------
# Window size
# --------------------------------------------------------------------------

class WindowTest(unittest.TestCase):

    def test_gates_extend_the_map(self):
        folder = REPOSITORY / make_cases.case_root(48) / "targets"
        config = model.Config.from_register_words(model.read_hex(folder / "config.hex"))
        smp_data = model.read_hex(folder / "samples_0.hex")
        maps = {gates: model.process_frame(smp_data, config, gates) for gates in (8, 40, 48)}
        for gates, (map_i, map_q) in maps.items():
            self.assertEqual(map_i.shape, (gates, 32))
            self.assertEqual(map_q.shape, (gates, 32))
        for gates in (8, 40):
            self.assertEqual(maps[48][0][:gates].tolist(), maps[gates][0].tolist())
            self.assertEqual(maps[48][1][:gates].tolist(), maps[gates][1].tolist())

    def test_case_roots(self):
        self.assertEqual(make_cases.case_root(40), Path("tests/cases"))
        self.assertEqual(make_cases.case_root(48), Path("tests/cases/gates48"))


# --------------------------------------------------------------------------
# Case files
# --------------------------------------------------------------------------

# Run once for each gate count below, on the cases of its own folder.
class CaseChecks:

    def root(self):
        return REPOSITORY / make_cases.case_root(self.gates)

    def load(self, name, frame):
        folder = self.root() / name
        config = model.Config.from_register_words(model.read_hex(folder / "config.hex"))
        smp_data = model.read_hex(folder / f"samples_{frame}.hex")
        expected = model.read_hex(folder / f"map_{frame}.hex")
        return config, smp_data, expected

    def test_file_shapes(self):
        for name, frames in (("targets", 3), ("wrap", 2), ("saturate", 1), ("mixed", 1)):
            folder = self.root() / name
            info = model.read_case_text(folder / "case.txt")
            self.assertEqual(int(info["frames"]), frames)
            self.assertEqual(int(info["gates"]), self.gates)
            self.assertIn(f"--gates {self.gates},", info["origin"])
            lines = (folder / "config.hex").read_text().splitlines()
            self.assertEqual(len(lines), 290)
            self.assertTrue(all(len(line) == 8 and line == line.lower() for line in lines))
            for frame in range(frames):
                lines = (folder / f"samples_{frame}.hex").read_text().splitlines()
                self.assertEqual(len(lines), 65536)
                self.assertTrue(all(len(line) == 6 for line in lines))
                lines = (folder / f"map_{frame}.hex").read_text().splitlines()
                self.assertEqual(len(lines), self.gates * 32)
                self.assertTrue(all(len(line) == 8 for line in lines))

    def test_case_settings(self):
        settings = {"targets": (100, 5, 0x1F), "wrap": (4070, 4, 0x1B),
                    "saturate": (0, 0, 0x00), "mixed": (2000, 2, 0x15)}
        for name, (range_start, derot_shift, fft_mask) in settings.items():
            config, smp_data, _ = self.load(name, 0)
            self.assertEqual((config.range_start, config.derot_shift, config.fft_mask),
                             (range_start, derot_shift, fft_mask))
            info = model.read_case_text(self.root() / name / "case.txt")
            self.assertEqual(int(info["range_start"]), range_start)
            self.assertEqual(int(info["derot_shift"]), derot_shift)
            self.assertEqual(int(info["fft_mask"]), fft_mask)

    def test_gates_against_loop(self):
        for name, frame, gates in (("targets", 0, (3, self.gates - 1)), ("wrap", 1, (25, 26)), ("saturate", 0, (5,))):
            config, smp_data, expected = self.load(name, frame)
            for gate in gates:
                beats = ref_gate(smp_data, config, gate)
                for m, (value_i, value_q) in enumerate(beats):
                    word = ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)
                    self.assertEqual(expected[gate * 32 + m], word, f"{name} gate {gate} bin {m}")

    # The fourth target sits at gate 40, or at gate GATES - 4 where the
    # window ends before it.
    def test_targets_visible(self):
        config, smp_data, expected = self.load("targets", 0)
        magnitude = {}
        for line, word in enumerate(expected):
            magnitude[line] = abs(complex(ref_signed(word >> 16, 16), ref_signed(word, 16)))
        strongest = sorted(magnitude, key=magnitude.get, reverse=True)[:4]
        self.assertEqual(sorted((line // 32, line % 32) for line in strongest[:3]), [(3, 10), (17, 3), (31, 27)])
        self.assertEqual(strongest[3] // 32, min(40, self.gates - 4))

    def test_saturate_counts(self):
        config, smp_data, _ = self.load("saturate", 0)
        counts = model.new_counts()
        model.process_frame(smp_data, config, self.gates, counts)
        self.assertGreater(counts["derotator"], 0)
        stages = [stage for stage in range(5) if counts[f"fft stage {stage}"] > 0]
        self.assertGreaterEqual(len(stages), 2)

    def test_mixed_counts(self):
        config, smp_data, expected = self.load("mixed", 0)
        counts = model.new_counts()
        model.process_frame(smp_data, config, self.gates, counts)
        self.assertGreater(sum(counts.values()), 0)
        limited = sum(1 for word in expected
                      if ref_signed(word >> 16, 16) in (-32768, 32767) or ref_signed(word, 16) in (-32768, 32767))
        self.assertGreater(limited, 0)
        self.assertLess(limited, len(expected) // 10)

    def test_regenerated_files_identical(self):
        with tempfile.TemporaryDirectory() as folder:
            for case in make_cases.CASES:
                make_cases.write_case(case, self.gates, folder)
                names = sorted(path.name for path in (self.root() / case.name).iterdir())
                fresh = sorted(path.name for path in (Path(folder) / case.name).iterdir())
                self.assertEqual(names, fresh)
                match, mismatch, errors = filecmp.cmpfiles(self.root() / case.name, Path(folder) / case.name,
                                                           names, shallow=False)
                self.assertEqual(mismatch + errors, [], case.name)


class Cases40Test(CaseChecks, unittest.TestCase):
    gates = 40


class Cases48Test(CaseChecks, unittest.TestCase):
    gates = 48


if __name__ == "__main__":
    unittest.main()
