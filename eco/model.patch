--- a/model/pscch_model.py
+++ b/model/pscch_model.py
@@ -366,6 +366,11 @@
     boundary_ties: int = 0
     pass_crc: list = field(default_factory=list)
 
+    # IRQ_STATUS.DECODE_FAIL: a result that failed every pass it was given, never a framing error's
+    @property
+    def decode_fail(self):
+        return not self.crc_ok and self.passes != 0
+
     @property
     def word(self):
         return self.passes << 65 | int(self.crc_ok) << 64 | self.payload
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -5,7 +5,7 @@
 import numpy as np
 
 from pscch_model import (
-    CRC24C_POLY, INFO_BITS, INTERLEAVER, INTERLEAVER_MAX, LLR_LIMIT, METRIC_LIMIT, PAYLOAD_BITS, Receiver,
+    CRC24C_POLY, INFO_BITS, INTERLEAVER, INTERLEAVER_MAX, LLR_LIMIT, METRIC_LIMIT, PAYLOAD_BITS, Receiver, Result,
     Settings, check_path, crc24c, info_positions, payload_crc, payload_word, polar_transform, rate_matching_case,
     scl_decode, subblock_index,
 )
@@ -152,6 +152,9 @@
     wrong_slot = receiver.decode(words, 13)
     check("candidate decodes with its own slot", right.crc_ok and right.payload == payload_word(payload))
     check("the same candidate fails with a wrong slot", not wrong_slot.crc_ok and wrong_slot.passes == 3)
+    check("a failed candidate raises DECODE_FAIL and a decoded one does not",
+          wrong_slot.decode_fail and not right.decode_fail)
+    check("a framing error's result does not raise DECODE_FAIL", not Result(0, False, 0, frame_error=True).decode_fail)
 
     zero = receiver.decode([0] * settings.beats, 12)
     check("all-zero candidate fails the CRC", not zero.crc_ok and zero.payload == 0,
