--- a/model/bonito_model.py
+++ b/model/bonito_model.py
@@ -32,7 +32,7 @@
 TWIDDLE_SHIFT = 14
 
 ID_PREFIX   = 0x5244
-REVISION    = {1: 0x01, 2: 0x02, 3: 0x03}
+REVISION    = {1: 0x01, 2: 0x02, 3: 0x03, 4: 0x06}
 
 # SCALE.BIN_SHIFT of stepping 3
 BIN_SHIFT_BIT = 16
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -555,7 +555,7 @@
         with self.assertRaises(ValueError):
             model.id_word(48, 2)
         with self.assertRaises(ValueError):
-            model.id_word(40, 4)
+            model.id_word(40, 5)
 
     def test_swapped_fields(self):
         word = (0x3F << 0) | (0x1F << 6) | (0x20 << 12) | (0x01 << 18)
@@ -691,8 +691,11 @@
     def test_id_words(self):
         self.assertEqual(model.id_word(40, 3), 0x52440328)
         self.assertEqual(model.id_word(40, 3) >> 8 & 0xFF, 3)
+        self.assertEqual(model.id_word(40, 4), 0x52440628)
         with self.assertRaises(ValueError):
             model.id_word(48, 3)
+        with self.assertRaises(ValueError):
+            model.id_word(48, 4)
 
     def test_scale_word(self):
         self.assertEqual(model.Config(bin_shift=True).scale_word(), 0x00011F05)
