--- a/tb/acs_core_tb.sv
+++ b/tb/acs_core_tb.sv
@@ -1,6 +1,7 @@
 `timescale 1ns/1ps
 
-// Cowrie-ACS top-level bench: replays tb/vectors/TEST.hex and checks every output against it
+// Cowrie-ACS top-level bench: replays VECTOR_DIR/TEST.hex and checks every output against it. Release
+// 1.2 (ECO status_clear) runs it on the patched copy, whose vectors make eco-patch generates there.
 module acs_core_tb;
 
   localparam int VECTOR_DEPTH = 1 << 18;
@@ -15,6 +16,7 @@
   localparam real RESET_SETTLE = 0.5;
   localparam int FIFO_WORDS = 16;
   localparam int PAIR_FREE_STALL = 100;
+  localparam string VECTOR_DIR = "build/eco/status_clear/tb/vectors/";
 
   // entry kinds of the expected streams
   localparam logic [3:0] KIND_WORD = 4'd0;
@@ -538,6 +540,7 @@
   task automatic check_reply(input logic [31:0] word);
     int segment_end;
     int found;
+    int kept;
     logic [31:0] expected;
 
     replies_received++;
@@ -549,13 +552,25 @@
 
     if (link_skip_replies) begin
       found = -1;
+      kept = -1;
       for (int i = reply_index; i < segment_end; i++) begin
         if (reply_expected[i][33] ? (reply_expected[i][31:19] == word[31:19]) : (reply_expected[i][31:0] == word)) begin
           found = i;
           break;
         end
+        // release 1.2: a reply that no link reset can drop (entry bit 35) ends the search
+        if (reply_expected[i][35]) begin
+          kept = i;
+          break;
+        end
       end
       link_skip_replies = 1'b0;
+      if (found < 0 && kept >= 0) begin
+        fail($sformatf("reply %0d: expected %h (register %h value %h), which no link reset drops, seen %h after a link reset",
+                       kept, reply_expected[kept][31:0], reply_expected[kept][22:19], reply_expected[kept][18:0], word));
+        reply_index = kept + 1;
+        return;
+      end
       if (found < 0) begin
         fail($sformatf("reply %h after a link reset matches no waiting reply", word));
         return;
@@ -898,7 +913,7 @@
       test_name = "none";
       fail("no +test=NAME given");
     end
-    path = {"tb/vectors/", test_name, ".hex"};
+    path = {VECTOR_DIR, test_name, ".hex"};
     for (int i = 0; i < HEADER_WORDS; i++) begin
       vectors[i] = '0;
     end
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -1,5 +1,9 @@
 #!/usr/bin/env python3
-"""Write the bench's stimulus and expected results into tb/vectors/ from the reference model."""
+"""Write the bench's stimulus and expected results into tb/vectors/ from the reference model.
+
+Release 1.2 (ECO status_clear): ID reads version 2, and the runs config and saturation go on after
+their release 1.1 stimulus with the cases of the status counter clear (status_clear_cases and
+saturation_clear_cases)."""
 
 import argparse
 import math
@@ -20,6 +24,7 @@
     INT_LENGTH,
     LINK_DROPS,
     RB_REJECTED,
+    VERSION,
     Core,
     packet_word,
     sample_word,
@@ -87,6 +92,10 @@
         self.idle_requests = set()
         self.estimates = []
         self.estimates_key = None
+        # LINK_DROPS replies of this segment hold the model's exact value, not the bench's range, and
+        # every reply but those in dropped_requests is marked as one that no link reset drops
+        self.exact_link_drops = False
+        self.dropped_requests = set()
 
     def readout(self, edge, words):
         # the pair is free once its last word is in the crossing FIFO
@@ -116,6 +125,9 @@
         self.hold_ready = 0
         self.ready_function = ready if ready is not None else (lambda cycle: 1)
         self.repeat = None
+        # LINK_DROPS additions of the model, by the word in which the core side counts them
+        self.link_counts = {}
+        self.counted_drops = []
 
     # Time
 
@@ -156,6 +168,9 @@
         if self.segment is not None and self.segment.end is None and index >= self.segment.base:
             assert self.core.cycle == index - self.segment.base
             self.core.step(valid, packet, tag, sample)
+            if index in self.link_counts:
+                # after the word's packet, so that a clear in the same word keeps the records added
+                self.counted_drops.append(self.core.link_reset(dropped=self.link_counts.pop(index)))
 
     def next_codes(self):
         t = (self.signal_time + np.arange(8)) / SAMPLE_RATE
@@ -261,6 +276,27 @@
         if hold is not None:
             self.hold_ready = int(hold)
 
+    def counted_link_reset(self, dropped, offset=0.5, length_ns=MIN_RESET_NS, hold=False):
+        """A link reset on the next word. The core side takes it as ended at the second core_clk
+        edge after link_rst_n rises (specification, Resets), and LINK_DROPS grows by 'dropped' in
+        the word taken at that edge, which is returned."""
+        while True:
+            _, _, released = self.reset_times(offset, length_ns)
+            position = released / CORE_PERIOD - 0.5
+            fraction = position - math.floor(position)
+            if 0.15 < fraction < 0.85:
+                break
+            offset += 0.05
+        assert offset < 1.0
+        counted = math.floor(position) + 2
+        self.link_reset(offset=offset, length_ns=length_ns, hold=hold)
+        self.link_counts[counted] = dropped
+        return counted
+
+    def reopen(self):
+        # go on after finish() in the same segment
+        self.segment.end = None
+
     def power_up(self, length_ns=100.0):
         # assert 1 ns into the run, so that the core sees a falling edge from whatever state it starts in
         self.core_reset(length_ns=length_ns, offset=1.0 / CORE_PERIOD, link=True)
@@ -359,9 +395,11 @@
                 must = final or requested + 400 < end
                 if final:
                     assert requested + 100 < end, (self.name, "reply requested too near the end")
-                flag = int(address == LINK_DROPS)
+                flag = int(address == LINK_DROPS and not segment.exact_link_drops)
                 word = (0b10 << 30) | (address << 19) | (value & 0x7FFFF)
                 entry = (KIND_HEADER << 60) | (flag << 33) | (int(must) << 32) | word
+                if segment.exact_link_drops and request not in segment.dropped_requests:
+                    entry |= 1 << 35
 
                 # a reply requested while the read-out is idle leaves before the next spectra record
                 following = [index for index, record in enumerate(records[:written]) if record.full_edge > request]
@@ -590,7 +628,7 @@
         scenario.read(address)
         scenario.gap(3)
     replies = {address: value for address, value, _ in core.replies}
-    assert replies[ID] == (1 << 8) | LAGS and replies[INT_LENGTH] == 8 and replies[BAND_ENABLE] == 0xF
+    assert VERSION == 2 and replies[ID] == (2 << 8) | LAGS and replies[INT_LENGTH] == 8 and replies[BAND_ENABLE] == 0xF
     assert all(replies[address] == 0x040 for address in range(8))
 
     # write and read back every register, read-only ones included
@@ -1046,8 +1084,277 @@
     return scenario
 
 
-SCENARIOS = [workload, latency, config, enables, tags, backpressure, gaps, reset_core, reset_link, reset_both, link_sweep,
-             saturation]
+# Release 1.2: the status counter clear. A write packet to 0xA to 0xD sets the counter to 0 in the
+# word in which it is taken, whatever its DATA, and leaves the 128-word rule alone; the events of that
+# word count after it. The cases go on after the release 1.1 stimulus of config and saturation, so
+# that every release 1.1 run stays as it was and the bench keeps its twelve runs.
+
+def last_value(core, address):
+    return [value for reply_address, value, _ in core.replies if reply_address == address][-1]
+
+
+def clear_readback(scenario, address, data, before=None):
+    """A readback, the clear and a readback in the word right after it"""
+    if before is not None:
+        scenario.read(address)
+        assert last_value(scenario.core, address) == before, (address, last_value(scenario.core, address), before)
+    scenario.write(address, data)
+    scenario.read(address)
+    assert last_value(scenario.core, address) == 0
+
+
+def set_ready_low(scenario, lows, start, stop):
+    # a new stretch of ready low; no read-out may be running or waiting when its estimate would change
+    readout = scenario.core.readout
+    assert readout.reading is None and not readout.full, scenario.now
+    lows.append((start, stop))
+    scenario.ready_function = low_between(*lows)
+
+
+def replies_link_reset(scenario, lows, addresses, clear_at=None, reads=(), data=0):
+    """Replies held in the FIFO by the receiver, then a link reset that drops them. LINK_DROPS grows by
+    their number in the word 'counted'. A clear goes on counted + clear_at, readbacks of LINK_DROPS on
+    counted + each of reads. Returns the values read."""
+    core = scenario.core
+    start = scenario.now
+    set_ready_low(scenario, lows, start, start + 60)
+    for address in addresses:
+        scenario.segment.dropped_requests.add(scenario.edge)
+        scenario.read(address)
+    scenario.signal(8)
+    counted = scenario.counted_link_reset(len(addresses), offset=0.5)
+    values = []
+    actions = sorted([(offset, "read") for offset in reads] + ([(clear_at, "clear")] if clear_at is not None else []))
+    for offset, action in actions:
+        scenario.signal_until(counted + offset)
+        if action == "read":
+            scenario.read(LINK_DROPS)
+            values.append(last_value(core, LINK_DROPS))
+        else:
+            scenario.write(LINK_DROPS, data)
+    assert scenario.now < start + 60
+    scenario.signal_until(start + 60 + 100)
+    return values
+
+
+def status_clear_cases(scenario):
+    core = scenario.core
+    lows = []
+
+    # RB_REJECTED is 1 from the burst of 17 readbacks: read, clear, read in the next word
+    scenario.reopen()
+    assert core.status["RB_REJECTED"] == 1
+    scenario.signal(20)
+    clear_readback(scenario, RB_REJECTED, 0x7FFFF, before=1)
+    scenario.signal(450)
+
+    # A segment of its own, whose LINK_DROPS replies are exact
+    scenario.core_reset(link=True, offset=0.5)
+    scenario.segment.exact_link_drops = True
+    core = scenario.core
+    scenario.signal(10)
+
+    # ID reads version 2; writes to 0xE and 0xF are ignored
+    for address, data in ((ID, 0x7FFFF), (0xF, 0x7FFFF), (ID, 0x00000)):
+        scenario.read(address)
+        scenario.write(address, data)
+        scenario.read(address)
+    assert [value for _, value, _ in core.replies] == [(2 << 8) | LAGS] * 2 + [0, 0] + [(2 << 8) | LAGS] * 2
+    scenario.signal(30)
+
+    # LINK_DROPS, with the grid idle: replies held in the FIFO and dropped by a link reset
+    assert core.current is None
+    assert replies_link_reset(scenario, lows, [0, 1, 2, 3, 4], reads=[1]) == [5]
+    # a clear in the word in which 3 records are added: reads 3 (not 0, not 8)
+    assert replies_link_reset(scenario, lows, [5, 6, 7], clear_at=0, reads=[1], data=0x7FFFF) == [3]
+    # a clear in the word before: 0 in the word of the addition, then 4
+    assert replies_link_reset(scenario, lows, [0, 2, 4, 6], clear_at=-1, reads=[0, 1], data=0x15555) == [0, 4]
+    # a clear in the word after: the 2 records added are cleared
+    assert replies_link_reset(scenario, lows, [1, 3], clear_at=1, reads=[0, 2], data=0x00000) == [4, 0]
+    assert replies_link_reset(scenario, lows, [7, 0], reads=[1]) == [2]
+
+    # Clears do not restart the 128-word rule: BAND_ENABLE 0x5 written 200 words before a start, every
+    # counter cleared and 0xE and 0xF written in the 127 words before it, so 0x5 is in force there
+    first_write = scenario.now
+    scenario.write(BAND_ENABLE, 0x5)
+    start = first_write + 200
+    plan = [(127, DROPPED, 0x7FFFF), (100, LINK_DROPS, 0x00001), (64, RB_REJECTED, 0x40000), (30, DISCARDED, 0x3FFFF),
+            (8, ID, 0x7FFFF), (1, 0xF, 0x12345)]
+    for before, address, data in plan:
+        scenario.signal_until(start - before)
+        scenario.write(address, data)
+        if address == LINK_DROPS:
+            scenario.read(LINK_DROPS)
+            assert last_value(core, LINK_DROPS) == 0
+    scenario.start()
+    assert core.current.setting.enables == 0x5
+    scenario.signal(20)
+    scenario.write(BAND_ENABLE, 0xF)
+    scenario.read(BAND_ENABLE)
+
+    # DISCARDED, the drain busy 40 words after a frame end: a clear on the last word of the cut frame
+    # comes before the discard of the tag's word, so DISCARDED reads 1
+    scenario.until_frame_position(0)
+    scenario.signal(39)
+    scenario.write(DISCARDED, 0x7FFFF)
+    scenario.start()
+    assert core.integration_log[-2].discarded_last and core.status["DISCARDED"] == 1
+    scenario.read(DISCARDED)
+    assert core.integration_log[-1].setting.enables == 0xF
+    scenario.signal(700)
+
+    # a clear in the word after a discard: the count is gone, read in the word after the clear
+    scenario.until_frame_position(0)
+    scenario.signal(40)
+    scenario.start()
+    assert core.status["DISCARDED"] == 2
+    scenario.write(DISCARDED, 0x0000F)
+    scenario.read(DISCARDED)
+    assert last_value(core, DISCARDED) == 0
+    scenario.signal(700)
+
+    # two tags 8 words apart while the drain is busy: two discards and a dropped integration
+    scenario.until_frame_position(0)
+    scenario.signal(40)
+    scenario.start()
+    scenario.signal(7)
+    scenario.start()
+    assert core.status["DISCARDED"] == 2 and core.status["DROPPED"] == 1
+    scenario.signal(700)
+
+    # DROPPED, the receiver stalled so that both pairs stay full: integration A is read out first and
+    # stalls in its first record, B fills the other pair, and C to F start automatically with no
+    # free pair. A clear in D's start word keeps D's drop, one in the word before E's start too, one in
+    # the word after F's start does not. A link reset then drops A's records and LINK_DROPS grows by
+    # their number in the word of a clear. A has bands 0 and 2 alone and B all four, so the count is
+    # that of the pair in read-out, not of the pair waiting.
+    s1 = scenario.segment.base + core.current.start_edge + 8 * FRAME
+    starts = [s1 + k * 8 * FRAME for k in range(7)]
+    assert scenario.now < starts[0] - 200
+    scenario.signal_until(starts[0] - 200)
+    scenario.write(BAND_ENABLE, 0x5)
+    scenario.signal_until(starts[0] + 10)
+    scenario.write(BAND_ENABLE, 0xF)
+    assert [integration.setting.enables for integration in core.integration_log[-2:]] == [0xF, 0x5]
+    scenario.signal_until(starts[1] - 40)
+    set_ready_low(scenario, lows, starts[1] - 20, starts[5] + 300)
+    scenario.signal_until(starts[2] + 1)
+    scenario.read(DROPPED)
+    assert last_value(core, DROPPED) == 2 and core.integration_log[-1].dropped
+    scenario.signal_until(starts[3])
+    scenario.write(DROPPED, 0x5A5A5)
+    scenario.read(DROPPED)
+    assert last_value(core, DROPPED) == 1 and core.integration_log[-1].start_edge + scenario.segment.base == starts[3]
+    scenario.signal_until(starts[4] - 1)
+    scenario.write(DROPPED, 0x00001)
+    scenario.signal(1)
+    scenario.read(DROPPED)
+    assert last_value(core, DROPPED) == 1
+    scenario.signal_until(starts[5] - 1)
+    scenario.signal(1)
+    scenario.read(DROPPED)
+    assert last_value(core, DROPPED) == 1 and core.status["DROPPED"] == 2
+    scenario.write(DROPPED, 0x7FFFF)
+    scenario.read(DROPPED)
+    assert last_value(core, DROPPED) == 0
+    assert all(integration.dropped for integration in core.integration_log[-4:])
+    reading = core.readout.reading
+    assert reading is not None and [record.band for record in reading[1]] == [0, 2]
+    assert [record.band for record in core.readout.full[0][2]] == [0, 1, 2, 3]
+    scenario.signal(60)
+    counted = scenario.counted_link_reset(2, offset=0.3)
+    scenario.signal_until(counted)
+    scenario.write(LINK_DROPS, 0x2AAAA)
+    scenario.read(LINK_DROPS)
+    assert len(scenario.counted_drops[-1]) == 2 and last_value(core, LINK_DROPS) == 2
+
+    # RB_REJECTED, the receiver stalled in the first record of a read-out: 16 readbacks fill the queue,
+    # then a rejected readback, the clear and two more rejected ones
+    j_full = starts[6] + 8 * FRAME + DRAIN - 1
+    scenario.signal_until(starts[6] + 8 * FRAME - 60)
+    set_ready_low(scenario, lows, j_full - 80, j_full + 500)
+    scenario.signal_until(j_full + 40)
+    assert core.readout.reading is not None
+    rejected = core.status["RB_REJECTED"]
+    for address in range(16):
+        scenario.read(address)
+    scenario.read(ID)
+    scenario.write(RB_REJECTED, 0x55555)
+    scenario.read(ID)
+    scenario.read(RB_REJECTED)
+    # the model lets replies leave at record boundaries that it spreads evenly over the read-out, so
+    # every readback above must come before its first boundary, while the RTL's first record stalls
+    boundary = min(edge for edge in core.readout.boundaries if edge > j_full - scenario.segment.base)
+    assert scenario.edge < boundary, (scenario.edge, sorted(core.readout.boundaries))
+    assert rejected == 0 and core.status["RB_REJECTED"] == 2 and len(core.rejected) == 3
+    scenario.signal_until(j_full + 900)
+    scenario.read(RB_REJECTED)
+    assert last_value(core, RB_REJECTED) == 2
+
+    # A core reset around a clear: every counter is above 0, DROPPED is cleared in the last word
+    # taken before core_rst_n falls, and after the reset every counter reads 0. The first tag below
+    # comes 40 words into an integration that started automatically, so that integration is dropped too.
+    scenario.until_frame_position(0)
+    scenario.signal(40)
+    scenario.start()
+    scenario.signal(7)
+    scenario.start()
+    scenario.signal(700)
+    status_readbacks(scenario)
+    assert core.status == {"DROPPED": 2, "LINK_DROPS": 2, "RB_REJECTED": 2, "DISCARDED": 4}, core.status
+    scenario.signal(450)
+    scenario.write(DROPPED, 0x7FFFF)
+    scenario.core_reset(offset=0.4)
+    scenario.segment.exact_link_drops = True
+    core = scenario.core
+
+    # the first word taken after the release is a clear
+    scenario.write(RB_REJECTED, 0x7FFFF)
+    status_readbacks(scenario)
+    scenario.read(ID)
+    assert [value for _, value, _ in core.replies] == [0, 0, 0, 0, (2 << 8) | LAGS]
+    scenario.signal(200)
+    scenario.finish()
+    return scenario
+
+
+def config_clear():
+    return status_clear_cases(config())
+
+
+def saturation_clear():
+    # DROPPED stays at 0xFFFF after the release 1.1 stimulus. With the receiver stalled from the end
+    # of the next integration on, the one after it fills the other pair, and the third starts
+    # automatically with no free pair in the word of a clear: DROPPED reads 1, then counts on
+    scenario = saturation()
+    core = scenario.core
+    scenario.reopen()
+    assert core.status["DROPPED"] == 0xFFFF
+    readout = core.readout
+    s1 = scenario.segment.base + core.current.start_edge + core.current.setting.length * FRAME
+    starts = [s1 + k * 8 * FRAME for k in range(4)]
+    assert core.current.setting.length == 8
+    scenario.signal_until(starts[1] - 60)
+    assert readout.reading is None and not readout.full
+    scenario.ready_function = low_between((starts[1] - 20, starts[2] + 300))
+    scenario.signal_until(starts[2] - 1)
+    scenario.read(DROPPED)
+    assert last_value(core, DROPPED) == 0xFFFF
+    scenario.write(DROPPED, 0x7FFFF)
+    scenario.read(DROPPED)
+    assert last_value(core, DROPPED) == 1 and core.integration_log[-1].dropped
+    scenario.signal(20)
+    scenario.start()
+    scenario.read(DROPPED)
+    assert last_value(core, DROPPED) == 2 and core.integration_log[-1].dropped
+    scenario.signal_until(starts[3] + 8 * FRAME + 400)
+    status_readbacks(scenario)
+    scenario.finish()
+    return scenario
+
+
+SCENARIOS = [workload, latency, config_clear, enables, tags, backpressure, gaps, reset_core, reset_link, reset_both,
+             link_sweep, saturation_clear]
 
 
 def generate(verbose):
