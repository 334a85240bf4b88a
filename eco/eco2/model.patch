--- a/model/bonito_model.py
+++ b/model/bonito_model.py
@@ -32,7 +32,10 @@
 TWIDDLE_SHIFT = 14
 
 ID_PREFIX   = 0x5244
-REVISION    = {1: 0x01, 2: 0x02}
+REVISION    = {1: 0x01, 2: 0x02, 3: 0x03}
+
+# SCALE.BIN_SHIFT of stepping 3
+BIN_SHIFT_BIT = 16
 
 # (TI, TQ) for k = 0..15
 TWIDDLE = [
@@ -90,9 +93,10 @@
     fft_mask:    int = 0x1F
     phasors:     list = field(default_factory=lambda: [(2047, 0)] * (HYPOTHESES * BLOCKS))
     code:        list = field(default_factory=lambda: [0] * CODE_WORDS)
+    bin_shift:   bool = False
 
     def scale_word(self):
-        return ((self.fft_mask & 0x1F) << 8) | (self.derot_shift & 0xF)
+        return (int(bool(self.bin_shift)) << BIN_SHIFT_BIT) | ((self.fft_mask & 0x1F) << 8) | (self.derot_shift & 0xF)
 
     def phasor_words(self):
         return [((i & 0xFFF) << 16) | (q & 0xFFF) for i, q in self.phasors]
@@ -117,6 +121,7 @@
             fft_mask=(words[1] >> 8) & 0x1F,
             phasors=phasors,
             code=[word & 0xFFFF for word in words[2 + HYPOTHESES * BLOCKS:]],
+            bin_shift=bool((words[1] >> BIN_SHIFT_BIT) & 1),
         )
 
 
@@ -284,6 +289,18 @@
     return words.reshape(-1)
 
 
+# With BIN_SHIFT = 1 the beat of bin m carries map_bin (m + 16) mod 32,
+# which is m with bit 4 inverted. A shifted map is held in map_bin order,
+# so that column b holds the values of bin (b + 16) mod 32.
+def port_bin(m, bin_shift=False):
+    return (m + BINS // 2) % BINS if bin_shift else m
+
+
+def shift_bins(map_i, map_q):
+    order = [port_bin(b, True) for b in range(BINS)]
+    return np.asarray(map_i)[:, order], np.asarray(map_q)[:, order]
+
+
 def map_beats(map_i, map_q):
     gates = map_i.shape[0]
     return [(gate, m, int(map_i[gate, m]), int(map_q[gate, m]))
@@ -303,7 +320,10 @@
     profile_i, profile_q = derotate(sums_i, sums_q, config.phasors, config.derot_shift, counts)
     data_i, data_q = corner_turn(profile_i, profile_q)
     bin_i, bin_q = doppler_fft(data_i, data_q, config.fft_mask, counts)
-    return select_bins(bin_i, bin_q)
+    map_i, map_q = select_bins(bin_i, bin_q)
+    if config.bin_shift:
+        return shift_bins(map_i, map_q)
+    return map_i, map_q
 
 
 # --------------------------------------------------------------------------
@@ -335,6 +355,8 @@
     gates = int(info["gates"])
     iq_swap = bool(int(info.get("iq_swap", "0")))
     config = Config.from_register_words(read_hex(folder / "config.hex"))
+    if bool(int(info.get("bin_shift", "0"))) != config.bin_shift:
+        raise ValueError(f"{folder}: case.txt and SCALE bit {BIN_SHIFT_BIT} of config.hex disagree on BIN_SHIFT")
     failures = 0
     for frame in range(int(info["frames"])):
         smp_data = read_hex(folder / f"samples_{frame}.hex")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -555,7 +555,7 @@
         with self.assertRaises(ValueError):
             model.id_word(48, 2)
         with self.assertRaises(ValueError):
-            model.id_word(40, 3)
+            model.id_word(40, 4)
 
     def test_swapped_fields(self):
         word = (0x3F << 0) | (0x1F << 6) | (0x20 << 12) | (0x01 << 18)
@@ -668,5 +668,174 @@
                 self.assertEqual(mismatch + errors, [], name)
 
 
+# --------------------------------------------------------------------------
+# Stepping 3: ID revision and SCALE.BIN_SHIFT
+# --------------------------------------------------------------------------
+
+# Line of the map file that holds gate g and bin m, from the rule of the
+# interface specification: map_bin carries (m + 16) mod 32.
+def shifted_line(gate, m):
+    return gate * 32 + (m + 16) % 32
+
+
+def release_case_folders():
+    root = REPOSITORY / "tests/cases"
+    folders = [root / name for name in ("targets", "wrap", "saturate", "mixed")]
+    folders += [root / "gates48" / name for name in ("targets", "wrap", "saturate", "mixed")]
+    folders += [root / "eco1" / name for name in ("targets_swapped", "targets_iq_swap")]
+    return folders
+
+
+class SteppingThreeTest(unittest.TestCase):
+
+    def test_id_words(self):
+        self.assertEqual(model.id_word(40, 3), 0x52440328)
+        self.assertEqual(model.id_word(40, 3) >> 8 & 0xFF, 3)
+        with self.assertRaises(ValueError):
+            model.id_word(48, 3)
+
+    def test_scale_word(self):
+        self.assertEqual(model.Config(bin_shift=True).scale_word(), 0x00011F05)
+        self.assertEqual(model.Config().scale_word(), 0x00001F05)
+        words = model.Config().register_words()
+        for scale, fields in ((0xFFFFFFFF, (15, 0x1F, True)), (0xFFFEFFFF, (15, 0x1F, False)),
+                              (0x00010000, (0, 0, True)), (0x00020A03, (3, 0x0A, False))):
+            words[1] = scale
+            config = model.Config.from_register_words(words)
+            self.assertEqual((config.derot_shift, config.fft_mask, config.bin_shift), fields)
+            self.assertEqual(config.scale_word(), scale & 0x00011F0F)
+        config = model.Config(range_start=7, derot_shift=2, fft_mask=0x15, bin_shift=True)
+        self.assertEqual(model.Config.from_register_words(config.register_words()), config)
+
+    def test_release_configurations(self):
+        for folder in release_case_folders():
+            words = model.read_hex(folder / "config.hex")
+            config = model.Config.from_register_words(words)
+            self.assertFalse(config.bin_shift, folder)
+            self.assertEqual(config.register_words(), words, folder)
+
+    def test_shift_bins(self):
+        self.assertEqual([model.port_bin(m, True) for m in range(32)], [m ^ 16 for m in range(32)])
+        self.assertEqual([model.port_bin(m) for m in range(32)], list(range(32)))
+        generator = np.random.RandomState(9)
+        map_i = generator.randint(-32768, 32768, (3, 32))
+        map_q = generator.randint(-32768, 32768, (3, 32))
+        shifted_i, shifted_q = model.shift_bins(map_i, map_q)
+        for gate in range(3):
+            for m in range(32):
+                self.assertEqual(int(shifted_i[gate, (m + 16) % 32]), int(map_i[gate, m]))
+                self.assertEqual(int(shifted_q[gate, (m + 16) % 32]), int(map_q[gate, m]))
+        back_i, back_q = model.shift_bins(shifted_i, shifted_q)
+        self.assertEqual(differing(back_i, map_i) + differing(back_q, map_q), 0)
+
+    def test_frame_bin_shift(self):
+        folder = REPOSITORY / "tests/cases/targets"
+        config = model.Config.from_register_words(model.read_hex(folder / "config.hex"))
+        shifted_config = model.Config.from_register_words(model.read_hex(folder / "config.hex"))
+        shifted_config.bin_shift = True
+        smp_data = model.read_hex(folder / "samples_1.hex")
+        released = model.read_hex(folder / "map_1.hex")
+        plain = model.map_words(*model.process_frame(smp_data, config))
+        shifted = model.map_words(*model.process_frame(smp_data, shifted_config))
+        exchanged = model.exchange_iq(smp_data)
+        both = model.map_words(*model.process_frame(exchanged, shifted_config, iq_swap=True))
+        self.assertEqual(differing(plain, released), 0)
+        expected = [None] * len(released)
+        for line, word in enumerate(released):
+            expected[shifted_line(line // 32, line % 32)] = word
+        self.assertEqual(differing(shifted, expected), 0)
+        self.assertEqual(differing(both, expected), 0)
+        self.assertGreater(differing(shifted, released), len(released) // 2)
+
+    def test_release_cases_unchanged(self):
+        with contextlib.redirect_stdout(io.StringIO()):
+            failures = [model.check_case(folder) for folder in release_case_folders()]
+        self.assertEqual(failures, [0] * len(failures))
+
+    def test_case_text_must_agree(self):
+        with tempfile.TemporaryDirectory() as folder:
+            source = REPOSITORY / "tests/cases/targets"
+            text = (source / "case.txt").read_text()
+            (Path(folder) / "case.txt").write_text(text + "bin_shift 1\n")
+            (Path(folder) / "config.hex").write_text((source / "config.hex").read_text())
+            with self.assertRaises(ValueError):
+                model.check_case(folder)
+
+
+class Eco2CaseTest(unittest.TestCase):
+
+    root = REPOSITORY / "tests/cases/eco2"
+    released = REPOSITORY / "tests/cases/targets"
+    name = "targets_bin_shift"
+
+    def test_file_shapes(self):
+        folder = self.root / self.name
+        info = model.read_case_text(folder / "case.txt")
+        self.assertEqual((info["gates"], info["frames"], info["bin_shift"]), ("40", "3", "1"))
+        self.assertNotIn("iq_swap", info)
+        self.assertIn("eco/eco2/make_cases.py", info["origin"])
+        lines = (folder / "config.hex").read_text().splitlines()
+        released = (self.released / "config.hex").read_text().splitlines()
+        self.assertEqual((lines[1], released[1]), ("00011f05", "00001f05"))
+        self.assertEqual(lines[:1] + lines[2:], released[:1] + released[2:])
+        for frame in range(3):
+            lines = (folder / f"samples_{frame}.hex").read_text().splitlines()
+            self.assertEqual(len(lines), 65536)
+            self.assertTrue(all(len(line) == 6 for line in lines))
+            lines = (folder / f"map_{frame}.hex").read_text().splitlines()
+            self.assertEqual(len(lines), 40 * 32)
+            self.assertTrue(all(len(line) == 8 for line in lines))
+
+    def test_against_released_case(self):
+        folder = self.root / self.name
+        for frame in range(3):
+            self.assertEqual(differing(model.read_hex(folder / f"samples_{frame}.hex"),
+                                       model.read_hex(self.released / f"samples_{frame}.hex")), 0)
+            shifted = model.read_hex(folder / f"map_{frame}.hex")
+            released = model.read_hex(self.released / f"map_{frame}.hex")
+            wrong = sum(1 for line, word in enumerate(released)
+                        if shifted[shifted_line(line // 32, line % 32)] != word)
+            self.assertEqual(wrong, 0, f"frame {frame}")
+            self.assertGreater(differing(shifted, released), len(released) // 2)
+
+    def test_exchanged_samples(self):
+        folder = self.root / self.name
+        config = model.Config.from_register_words(model.read_hex(folder / "config.hex"))
+        swapped = REPOSITORY / "tests/cases/eco1/targets_swapped"
+        for frame in range(3):
+            smp_data = model.read_hex(swapped / f"samples_{frame}.hex")
+            both = model.map_words(*model.process_frame(smp_data, config, iq_swap=True))
+            self.assertEqual(differing(both, model.read_hex(folder / f"map_{frame}.hex")), 0)
+
+    def test_gates_against_loop(self):
+        folder = self.root / self.name
+        config = model.Config.from_register_words(model.read_hex(folder / "config.hex"))
+        smp_data = model.read_hex(folder / "samples_2.hex")
+        expected = model.read_hex(folder / "map_2.hex")
+        for gate in (3, 39):
+            for m, (value_i, value_q) in enumerate(ref_gate(smp_data, config, gate)):
+                word = ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)
+                self.assertEqual(expected[shifted_line(gate, m)], word, f"gate {gate} bin {m}")
+
+    def test_model_check(self):
+        with contextlib.redirect_stdout(io.StringIO()):
+            failures = model.check_case(self.root / self.name)
+        self.assertEqual(failures, 0)
+
+    def test_regenerated_files_identical(self):
+        spec = importlib.util.spec_from_file_location("eco2_make_cases", REPOSITORY / "eco/eco2/make_cases.py")
+        generator = importlib.util.module_from_spec(spec)
+        spec.loader.exec_module(generator)
+        with tempfile.TemporaryDirectory() as folder:
+            generator.write_cases(model, folder, REPOSITORY / "tests/cases/targets",
+                                  REPOSITORY / "tests/cases/eco1/targets_swapped")
+            names = sorted(path.name for path in (self.root / self.name).iterdir())
+            fresh = sorted(path.name for path in (Path(folder) / self.name).iterdir())
+            self.assertEqual(names, fresh)
+            match, mismatch, errors = filecmp.cmpfiles(self.root / self.name, Path(folder) / self.name,
+                                                       names, shallow=False)
+            self.assertEqual(mismatch + errors, [])
+
+
 if __name__ == "__main__":
     unittest.main()
