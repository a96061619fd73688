--- a/model/acs_model.py
+++ b/model/acs_model.py
@@ -17,7 +17,7 @@
 COUNT_LATENCY = 7
 QUEUE_DEPTH = 16
 PAIRS = 2
-VERSION = 1
+VERSION = 2
 COUNTER_MAX = 0xFFFF
 
 # Register addresses
@@ -143,6 +143,12 @@
         self.status = {address: 0 for address in STATUS_NAMES}
 
     def write(self, word, address, data):
+        if address in self.status:
+            # Release 1.2: a write to a counter clears it in the packet's word, whatever its DATA.
+            # It is no staged register, so it leaves the 128-word rule alone. The events of the
+            # same word are counted after it (Core.step takes the packet first).
+            self.status[address] = 0
+            return
         if address < 8:
             value = data & 0x7FF
         elif address == INT_LENGTH:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,9 +11,12 @@
 from model.acs_coeff import COEFF_I, COEFF_Q
 from model.acs_model import (
     BAND_ENABLE,
+    DISCARDED,
     DROPPED,
     ID,
     INT_LENGTH,
+    LINK_DROPS,
+    RB_REJECTED,
     BandFilter,
     Core,
     Correlator,
@@ -130,7 +133,7 @@
     assert record.seq == 0 and not record.discarded
     assert bank_word(record, 34) == (94, 1)
     assert core.counts[0].samples == 125 and core.counts[0].edge == 327 + 7
-    assert core.replies == [(ID, 0x120, 250)]
+    assert core.replies == [(ID, 0x220, 250)]
 
 
 def test_alternate_valid_integrates_nothing():
@@ -350,6 +353,147 @@
     assert len(core.replies) == 17 and core.replies[-1][2] == 1242
 
 
+# Status counter clear (release 1.2)
+
+def test_id_reads_version_2_and_ignores_writes():
+    core = Core()
+    readback(core, ID)
+    write(core, ID, 0x7FFFF)
+    readback(core, ID)
+    write(core, 0xF, 0x7FFFF)
+    readback(core, 0xF)
+    assert core.replies == [(ID, 0x220, 0), (ID, 0x220, 2), (0xF, 0, 4)]
+
+
+def stalled_core():
+    # Both pairs stay full, so every later integration start finds no free pair
+    return Core(readout=lambda start, words: 10**9)
+
+
+def test_clear_sets_counter_to_0_whatever_data():
+    # the third integration starts at word 2,048 and finds no free pair
+    core = stalled_core()
+    start_tag(core)
+    until(core, 2 * 8 * 128 + 5)
+    readback(core, DROPPED)
+    write(core, DROPPED, 0x7FFFF)
+    readback(core, DROPPED)
+    write(core, DROPPED, 0)
+    readback(core, DROPPED)
+    assert [value for _, value, _ in core.replies] == [1, 0, 0]
+
+
+def test_clear_and_drop_in_one_word():
+    # Drops at the automatic start of word 2,048 and at a tag at 2,078; the integration that the tag
+    # starts ends at 3,101, and the next one starts automatically at 3,102 with no free pair. A clear
+    # taken in that word or the word before leaves that drop counted, a clear in the word after does not.
+    outcomes = []
+    for offset in (-1, 0, 1):
+        core = stalled_core()
+        start_tag(core)
+        until(core, 2 * 8 * 128 + 30)
+        start_tag(core)
+        assert core.status["DROPPED"] == 2
+        until(core, 3102 + offset)
+        write(core, DROPPED, 0x5A5A5)
+        until(core, 3105)
+        readback(core, DROPPED)
+        outcomes.append(core.replies[-1][1])
+        assert [i["start_edge"] for i in core.integrations][-1] == 3102 and core.integrations[-1]["dropped"]
+    assert outcomes == [1, 1, 0], outcomes
+
+
+def test_clear_at_limit_counts_on():
+    # A clear at 0xFFFF in the word of a drop reads 1, a clear at 0xFFFF without one reads 0
+    core = stalled_core()
+    core.config.status[DROPPED] = 0xFFFF
+    start_tag(core)
+    until(core, 2 * 8 * 128)
+    write(core, DROPPED, 0)
+    readback(core, DROPPED)
+    until(core, 2 * 8 * 128 + 20)
+    start_tag(core)
+    readback(core, DROPPED)
+    core.config.status[DROPPED] = 0xFFFF
+    write(core, DROPPED, 0x7FFFF)
+    readback(core, DROPPED)
+    assert [value for _, value, _ in core.replies] == [1, 2, 0]
+
+
+def test_clear_and_discard():
+    # The frame cut at word 300 is discarded in the tag's word: a clear on the frame's last word comes
+    # before it, a clear on the word after the tag after it
+    values = []
+    for clear in (299, 301):
+        core = Core()
+        until(core, 100)
+        start_tag(core)
+        until(core, 228)
+        start_tag(core)
+        until(core, clear if clear < 300 else 300)
+        if clear < 300:
+            write(core, DISCARDED, 0x7FFFF)
+        start_tag(core)
+        if clear > 300:
+            write(core, DISCARDED, 0x7FFFF)
+        readback(core, DISCARDED)
+        values.append(core.replies[-1][1])
+    assert values == [1, 0], values
+
+
+def test_link_drops_added_in_clear_word():
+    core = Core()
+    core.link_reset(dropped=5)
+    readback(core, LINK_DROPS)
+    write(core, LINK_DROPS, 0x12345)
+    core.link_reset(dropped=3)
+    readback(core, LINK_DROPS)
+    write(core, LINK_DROPS, 0)
+    readback(core, LINK_DROPS)
+    assert [value for _, value, _ in core.replies] == [5, 3, 0]
+
+
+def test_rejected_readback_next_to_clear():
+    core = Core()
+    start_tag(core)
+    until(core, 1100)
+    for _ in range(18):
+        readback(core, ID)
+    write(core, RB_REJECTED, 0x7FFFF)
+    readback(core, ID)
+    assert core.status["RB_REJECTED"] == 1
+    until(core, 1300)
+    readback(core, RB_REJECTED)
+    assert core.replies[-1][1] == 1
+
+
+def test_clear_leaves_the_128_word_rule():
+    # The latest staged write is 200 words before the start; clears and writes to 0xE and 0xF in the
+    # 127 words before it, one in the start word itself, hold nothing back
+    core = Core()
+    until(core, 10)
+    write(core, BAND_ENABLE, 0x3)
+    until(core, 10 + 200 - 127)
+    for address in (DROPPED, LINK_DROPS, RB_REJECTED, DISCARDED, ID, 0xF):
+        write(core, address, 0x7FFFF)
+        samples(core, 5)
+    until(core, 10 + 200)
+    start_tag(core)
+    until(core, 10 + 200 + 8 * 128)
+    write(core, DROPPED, 0)
+    until(core, 10 + 200 + 16 * 128 + 100)
+    assert [i["enables"] for i in core.integrations][:2] == [0x3, 0x3]
+
+
+def test_core_reset_clears_counters():
+    core = stalled_core()
+    start_tag(core)
+    until(core, 2 * 8 * 128 + 5)
+    assert core.status["DROPPED"] == 1
+    core.core_reset()
+    assert core.status == {"DROPPED": 0, "LINK_DROPS": 0, "RB_REJECTED": 0, "DISCARDED": 0}
+
+
 def test_record_layout():
     core = Core()
     start_tag(core)
