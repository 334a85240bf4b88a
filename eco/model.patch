--- a/model/bonito_model.py
+++ b/model/bonito_model.py
@@ -31,6 +31,9 @@
 
 TWIDDLE_SHIFT = 14
 
+ID_PREFIX   = 0x5244
+REVISION    = {1: 0x01, 2: 0x02}
+
 # (TI, TQ) for k = 0..15
 TWIDDLE = [
     (16384,      0), (16069,  -3196), (15137,  -6270), (13623,  -9102),
@@ -127,18 +130,22 @@
     return 1 - 2 * bits.reshape(CHIPS)
 
 
-def unpack_samples(smp_data):
+def unpack_samples(smp_data, iq_swap=False):
     data = np.asarray(smp_data, dtype=np.int64).reshape(-1, PAIRS)
     even_q = signed(data, 6)
     even_i = signed(data >> 6, 6)
     odd_q = signed(data >> 12, 6)
     odd_i = signed(data >> 18, 6)
+    if iq_swap:
+        even_i, even_q, odd_i, odd_q = even_q, even_i, odd_q, odd_i
     sample_i = np.stack([even_i, odd_i], axis=-1).reshape(-1, CHIPS)
     sample_q = np.stack([even_q, odd_q], axis=-1).reshape(-1, CHIPS)
     return sample_i, sample_q
 
 
-def pack_samples(sample_i, sample_q):
+def pack_samples(sample_i, sample_q, iq_swap=False):
+    if iq_swap:
+        sample_i, sample_q = sample_q, sample_i
     sample_i = np.asarray(sample_i, dtype=np.int64).reshape(-1, PAIRS, 2) & 0x3F
     sample_q = np.asarray(sample_q, dtype=np.int64).reshape(-1, PAIRS, 2) & 0x3F
     data = (sample_q[..., 0]
@@ -148,6 +155,24 @@
     return data.reshape(-1)
 
 
+def exchange_iq(smp_data):
+    """Pairs with the I and Q fields of both samples exchanged."""
+    data = np.asarray(smp_data, dtype=np.int64)
+    return ((data & 0x03F03F) << 6) | ((data >> 6) & 0x03F03F)
+
+
+# --------------------------------------------------------------------------
+# Identity
+# --------------------------------------------------------------------------
+
+def id_word(gates=GATES, stepping=1):
+    if stepping not in REVISION:
+        raise ValueError(f"no stepping {stepping}")
+    if stepping != 1 and gates != GATES:
+        raise ValueError(f"stepping {stepping} exists for {GATES} gates only")
+    return (ID_PREFIX << 16) | (REVISION[stepping] << 8) | (gates & 0xFF)
+
+
 # --------------------------------------------------------------------------
 # Correlation
 # --------------------------------------------------------------------------
@@ -269,8 +294,8 @@
 # Frame
 # --------------------------------------------------------------------------
 
-def process_frame(smp_data, config, gates=GATES, counts=None):
-    sample_i, sample_q = unpack_samples(smp_data)
+def process_frame(smp_data, config, gates=GATES, counts=None, iq_swap=False):
+    sample_i, sample_q = unpack_samples(smp_data, iq_swap)
     if sample_i.shape[0] != PULSES:
         raise ValueError(f"frame has {sample_i.shape[0]} pulses")
     chips = code_chips(config.code)
@@ -308,11 +333,12 @@
     folder = Path(folder)
     info = read_case_text(folder / "case.txt")
     gates = int(info["gates"])
+    iq_swap = bool(int(info.get("iq_swap", "0")))
     config = Config.from_register_words(read_hex(folder / "config.hex"))
     failures = 0
     for frame in range(int(info["frames"])):
         smp_data = read_hex(folder / f"samples_{frame}.hex")
-        map_i, map_q = process_frame(smp_data, config, gates)
+        map_i, map_q = process_frame(smp_data, config, gates, iq_swap=iq_swap)
         expected = read_hex(folder / f"map_{frame}.hex")
         computed = [int(word) for word in map_words(map_i, map_q)]
         wrong = sum(1 for a, b in zip(expected, computed) if a != b)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,7 +3,10 @@
 # Checks of the reference model against direct computation
 # ==========================================================================
 
+import contextlib
 import filecmp
+import importlib.util
+import io
 import math
 import random
 import tempfile
@@ -15,7 +18,17 @@
 import bonito_model as model
 import make_cases
 
-REPOSITORY = Path(__file__).resolve().parent.parent
+
+# A copy of the model in a build folder finds the case files through the
+# working directory, so run its tests from the repository root.
+def repository_root():
+    for folder in (Path(__file__).resolve().parent.parent, Path.cwd()):
+        if (folder / "tests" / "cases").is_dir():
+            return folder
+    raise RuntimeError("tests/cases is neither beside the model nor in the working directory")
+
+
+REPOSITORY = repository_root()
 
 # --------------------------------------------------------------------------
 # Scalar reference, written from the arithmetic rules alone
@@ -44,10 +57,12 @@
     return -1 if (code[chip // 16] >> (chip % 16)) & 1 else 1
 
 
-def ref_sample(smp_data, pulse, n):
+def ref_sample(smp_data, pulse, n, iq_swap=False):
     word = smp_data[pulse * 2048 + n // 2]
     if n % 2:
         word >>= 12
+    if iq_swap:
+        return ref_signed(word, 6), ref_signed(word >> 6, 6)
     return ref_signed(word >> 6, 6), ref_signed(word, 6)
 
 
@@ -96,11 +111,11 @@
     return bins
 
 
-def ref_gate(smp_data, config, gate):
+def ref_gate(smp_data, config, gate, iq_swap=False):
     delay = (config.range_start + gate) % 4096
     profiles = []
     for pulse in range(32):
-        samples = [ref_sample(smp_data, pulse, n) for n in range(4096)]
+        samples = [ref_sample(smp_data, pulse, n, iq_swap) for n in range(4096)]
         sums = ref_partial_sums(samples, config.code, delay)
         profiles.append([ref_profile(sums, config.phasors, h, config.derot_shift) for h in range(4)])
     transforms = [ref_fft([profiles[pulse][h] for pulse in range(32)], config.fft_mask) for h in range(4)]
@@ -517,5 +532,141 @@
     gates = 48
 
 
+# --------------------------------------------------------------------------
+# Stepping 2: ID revision and INPUT.IQ_SWAP
+# --------------------------------------------------------------------------
+
+# Long sequences are compared by their count of differing values, since a
+# failing list comparison spends minutes on its report.
+def differing(first, second):
+    first = np.asarray(first, dtype=np.int64)
+    second = np.asarray(second, dtype=np.int64)
+    if first.shape != second.shape:
+        return max(first.size, second.size)
+    return int(np.count_nonzero(first != second))
+
+
+class SteppingTest(unittest.TestCase):
+
+    def test_id_words(self):
+        self.assertEqual(model.id_word(), 0x52440128)
+        self.assertEqual(model.id_word(48), 0x52440130)
+        self.assertEqual(model.id_word(40, 2), 0x52440228)
+        with self.assertRaises(ValueError):
+            model.id_word(48, 2)
+        with self.assertRaises(ValueError):
+            model.id_word(40, 3)
+
+    def test_swapped_fields(self):
+        word = (0x3F << 0) | (0x1F << 6) | (0x20 << 12) | (0x01 << 18)
+        smp_data = [0] * 2048
+        smp_data[5] = word
+        sample_i, sample_q = model.unpack_samples(smp_data, iq_swap=True)
+        self.assertEqual((int(sample_i[0, 10]), int(sample_q[0, 10])), (-1, 31))
+        self.assertEqual((int(sample_i[0, 11]), int(sample_q[0, 11])), (-32, 1))
+        self.assertEqual(int(model.pack_samples(sample_i, sample_q, iq_swap=True)[5]), word)
+
+    def test_reading_against_reference(self):
+        generator = np.random.RandomState(7)
+        smp_data = generator.randint(0, 1 << 24, 2 * 2048)
+        normal_i, normal_q = model.unpack_samples(smp_data)
+        plain_i, plain_q = model.unpack_samples(smp_data, iq_swap=False)
+        swapped_i, swapped_q = model.unpack_samples(smp_data, iq_swap=True)
+        self.assertEqual(differing(plain_i, normal_i), 0)
+        self.assertEqual(differing(plain_q, normal_q), 0)
+        self.assertEqual(differing(swapped_i, normal_q), 0)
+        self.assertEqual(differing(swapped_q, normal_i), 0)
+        for pulse, n in ((0, 0), (0, 1), (1, 4094), (1, 4095), (0, 2049)):
+            expected = ref_sample(smp_data.tolist(), pulse, n, iq_swap=True)
+            self.assertEqual((int(swapped_i[pulse, n]), int(swapped_q[pulse, n])), expected)
+
+    def test_exchange(self):
+        generator = np.random.RandomState(8)
+        smp_data = generator.randint(0, 1 << 24, 2 * 2048)
+        exchanged = model.exchange_iq(smp_data)
+        self.assertEqual(int(model.exchange_iq([0x03F03F])[0]), 0xFC0FC0)
+        self.assertEqual(int(model.exchange_iq([0x123456])[0]), 0x8C4591)
+        self.assertEqual(differing(model.exchange_iq(exchanged), smp_data), 0)
+        sample_i, sample_q = model.unpack_samples(smp_data)
+        self.assertEqual(differing(model.pack_samples(sample_i, sample_q, iq_swap=True), exchanged), 0)
+        restored_i, restored_q = model.unpack_samples(exchanged, iq_swap=True)
+        self.assertEqual(differing(restored_i, sample_i), 0)
+        self.assertEqual(differing(restored_q, sample_q), 0)
+
+    def test_frame_reading(self):
+        folder = REPOSITORY / "tests/cases/targets"
+        config = model.Config.from_register_words(model.read_hex(folder / "config.hex"))
+        smp_data = model.read_hex(folder / "samples_0.hex")
+        released = model.read_hex(folder / "map_0.hex")
+        normal = model.map_words(*model.process_frame(smp_data, config))
+        plain = model.map_words(*model.process_frame(smp_data, config, iq_swap=False))
+        swapped = model.map_words(*model.process_frame(smp_data, config, iq_swap=True))
+        restored = model.map_words(*model.process_frame(model.exchange_iq(smp_data), config, iq_swap=True))
+        self.assertEqual(differing(normal, released), 0)
+        self.assertEqual(differing(plain, released), 0)
+        self.assertEqual(differing(restored, released), 0)
+        self.assertGreater(differing(swapped, released), len(released) // 2)
+
+
+class Eco1CaseTest(unittest.TestCase):
+
+    root = REPOSITORY / "tests/cases/eco1"
+    names = ("targets_swapped", "targets_iq_swap")
+
+    def test_file_shapes(self):
+        for name in self.names:
+            folder = self.root / name
+            info = model.read_case_text(folder / "case.txt")
+            self.assertEqual((info["gates"], info["frames"], info["iq_swap"]), ("40", "3", "1"))
+            self.assertIn("eco/make_cases.py", info["origin"])
+            self.assertEqual((folder / "config.hex").read_text(),
+                             (REPOSITORY / "tests/cases/targets/config.hex").read_text())
+            for frame in range(3):
+                lines = (folder / f"samples_{frame}.hex").read_text().splitlines()
+                self.assertEqual(len(lines), 65536)
+                self.assertTrue(all(len(line) == 6 for line in lines))
+                lines = (folder / f"map_{frame}.hex").read_text().splitlines()
+                self.assertEqual(len(lines), 40 * 32)
+
+    def test_against_released_case(self):
+        released = REPOSITORY / "tests/cases/targets"
+        for frame in range(3):
+            samples = model.read_hex(released / f"samples_{frame}.hex")
+            swapped = model.read_hex(self.root / "targets_swapped" / f"samples_{frame}.hex")
+            self.assertEqual(differing(model.exchange_iq(samples), swapped), 0)
+            self.assertEqual(differing(model.read_hex(self.root / "targets_iq_swap" / f"samples_{frame}.hex"), samples), 0)
+            self.assertEqual(differing(model.read_hex(self.root / "targets_swapped" / f"map_{frame}.hex"),
+                                       model.read_hex(released / f"map_{frame}.hex")), 0)
+
+    def test_gates_against_loop(self):
+        folder = self.root / "targets_iq_swap"
+        config = model.Config.from_register_words(model.read_hex(folder / "config.hex"))
+        smp_data = model.read_hex(folder / "samples_1.hex")
+        expected = model.read_hex(folder / "map_1.hex")
+        for gate in (4, 39):
+            for m, (value_i, value_q) in enumerate(ref_gate(smp_data, config, gate, iq_swap=True)):
+                word = ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)
+                self.assertEqual(expected[gate * 32 + m], word, f"gate {gate} bin {m}")
+
+    def test_model_check(self):
+        with contextlib.redirect_stdout(io.StringIO()):
+            failures = [model.check_case(self.root / name) for name in self.names]
+        self.assertEqual(failures, [0, 0])
+
+    def test_regenerated_files_identical(self):
+        spec = importlib.util.spec_from_file_location("eco_make_cases", REPOSITORY / "eco/make_cases.py")
+        generator = importlib.util.module_from_spec(spec)
+        spec.loader.exec_module(generator)
+        with tempfile.TemporaryDirectory() as folder:
+            generator.write_cases(model, folder, REPOSITORY / "tests/cases/targets")
+            for name in self.names:
+                names = sorted(path.name for path in (self.root / name).iterdir())
+                fresh = sorted(path.name for path in (Path(folder) / name).iterdir())
+                self.assertEqual(names, fresh)
+                match, mismatch, errors = filecmp.cmpfiles(self.root / name, Path(folder) / name,
+                                                           names, shallow=False)
+                self.assertEqual(mismatch + errors, [], name)
+
+
 if __name__ == "__main__":
     unittest.main()
