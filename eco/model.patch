diff --git a/model/bsd_model.py b/model/bsd_model.py
index 6eec19e..2af4117 100644
--- a/model/bsd_model.py
+++ b/model/bsd_model.py
@@ -17,12 +17,14 @@ USEFUL = 1024
 SEGMENT = 64
 BUFFER_SAMPLES = 1536
 HYPOTHESIS_SPAN = USEFUL + OFFSETS  # samples S .. S+1087 must be written
+LEAD_MAX = 127  # also where the sample count saturates
 
 OP_TIMING = 1
 OP_ALLOWED = 2
 OP_THRESHOLD = 3
 OP_REPLICA = 4
 OP_STOP = 5
+OP_LEAD = 6
 
 KIND_END = 0
 KIND_SAMPLE = 1
@@ -69,6 +71,7 @@ REPLAY_IN_FLIGHT = 72
 # lower bound above.
 FIRST_BEAT_MIN_NS = HYPOTHESIS_MIN_NS
 FIRST_BEAT_MAX_NS = 2300 * 0.904224
+FIRST_BEAT_MAX_B_NS = 2300 * 1.017252
 # The replay opens before its first beat, so within 2,300 cycles of the last
 # trigger at the slower core clock, unless a clock switch falls in between.
 REPLAY_OPEN_MAX_NS = 2300 * 1.017252
@@ -143,6 +146,11 @@ def config_stop():
     return OP_STOP << 124
 
 
+def config_lead(lead, ignored=0):
+    """`ignored` fills the bits that the packet does not use."""
+    return OP_LEAD << 124 | (ignored & ((1 << 124) - 1) & ~0x7F) | (lead & 0x7F)
+
+
 def replica_words(signs_i, signs_q):
     """Two-bit replica (1 means -1) -> 32 words of 64 bits."""
     words = []
@@ -404,7 +412,8 @@ class Pages:
 # THE MODEL
 
 class Model:
-    def __init__(self):
+    def __init__(self, clk_b=False):
+        self.first_beat_max_ns = FIRST_BEAT_MAX_B_NS if clk_b else FIRST_BEAT_MAX_NS
         self.packets = []
         self.notes = []
         self.core_reset()
@@ -423,6 +432,8 @@ class Model:
         self.threshold = THRESHOLD_RESET
         self.step_ratio = STEP_RATIO_RESET
         self.config_error = False
+        self.lead = 0
+        self.lead_ns = float("-inf")
         self.round = None
         self.replay = None
         self.new_epoch()
@@ -475,6 +486,19 @@ class Model:
             self.replica(entry)
         elif opcode == OP_STOP:
             self.stop(entry)
+        elif opcode == OP_LEAD:
+            self.set_lead(entry)
+
+    def set_lead(self, entry):
+        round_state = self.round
+        if round_state is not None and (
+                round_state["opened_ns"] is None
+                or entry.time_ns - round_state["opened_ns"] < RACE_NS):
+            raise ModelError("LEAD beat at %.0f ns races the arm that opens the round"
+                             % entry.time_ns)
+        self.lead = entry.data & 0x7F
+        self.lead_ns = entry.time_ns
+        self.log("%.0f ns: lead %d" % (entry.time_ns, self.lead))
 
     def check_boundaries(self, time_ns, what, symbol_only=True):
         for subband, boundary in self.last_boundary.items():
@@ -573,7 +597,7 @@ class Model:
 
     # rounds and hypotheses
 
-    def arm(self, subband, symbol, parity, start, entry_index, time_ns):
+    def arm(self, subband, symbol, parity, start, position, entry_index, time_ns):
         reason = None
         pages = self.pages[subband]
         if self.replay is not None:
@@ -593,13 +617,24 @@ class Model:
                      % (time_ns, subband, symbol, reason))
             return
         if self.round is None:
+            if time_ns - self.lead_ns < RACE_NS:
+                raise ModelError("arm at %.0f ns races the LEAD beat at %.0f ns"
+                                 % (time_ns, self.lead_ns))
+            # The arm leaves the lane only once its word is written, so the
+            # round opens with the next sample when the arming one is half 0.
+            opened = time_ns if position % 2 else None
             self.round = {"symbol": symbol, "members": {}, "trigger_time": 0.0,
-                          "trigger_entry": None}
-            self.log("%.0f ns: round for symbol %d opens" % (time_ns, symbol))
+                          "trigger_entry": None, "lead": self.lead,
+                          "opener": subband, "opened_ns": opened}
+            self.log("%.0f ns: round for symbol %d opens" % (time_ns, symbol)
+                     + (" with lead %d" % self.lead if self.lead else ""))
         page = pages.mapped(symbol)
         lanes = (self.detectors[2 * subband], self.detectors[2 * subband + 1])
         self.round["members"][subband] = {
             "start": start,
+            # Sample indices restart at every core and fe reset, so S is also the
+            # number of samples written ahead of it since then.
+            "lead_in": min(self.round["lead"], start, LEAD_MAX),
             "page": page,
             "signs": replica_signs(pages.words[page]),
             "thresholds": [lane.pending_threshold for lane in lanes],
@@ -660,7 +695,9 @@ class Model:
             "in_use": mask,
             "members": round_state["members"],
             "rewind": {s: round_state["members"][s]["start"]
-                       + round_state["members"][s]["peak_offset"] for s in in_use},
+                       + round_state["members"][s]["peak_offset"]
+                       - round_state["members"][s]["lead_in"] for s in in_use},
+            "lead": round_state["lead"],
             "samples": {s: self.samples[s] for s in in_use},
             "member_samples": {s: self.samples[s] for s in round_state["members"]},
             "trigger_entry": round_state["trigger_entry"],
@@ -678,6 +715,9 @@ class Model:
         self.replay = packet
         self.log("%.0f ns: declared symbol %d, subbands in use %s, rewind %s"
                  % (window["hi"], packet["symbol"], in_use, packet["rewind"]))
+        if packet["lead"]:
+            self.log("%.0f ns: lead %d, lead-in %s" % (window["hi"], packet["lead"], {
+                s: round_state["members"][s]["lead_in"] for s in in_use}))
         lapped = self.rewind_lapped(packet)
         if lapped:
             self.log("%.0f ns: rewind word of subband %s lapped before the replay opens"
@@ -747,7 +787,7 @@ class Model:
         if "after_first" in low:
             trigger = self.replay["trigger_time"]
             low_min = trigger + FIRST_BEAT_MIN_NS + low["after_first"]
-            low_max = trigger + FIRST_BEAT_MAX_NS + low["after_first"]
+            low_max = trigger + self.first_beat_max_ns + low["after_first"]
             self.ready_low = None
         else:
             low_min = low_max = low["to"]
@@ -818,9 +858,12 @@ class Model:
             start = position - tags["position"]
             self.log("%.0f ns: subband %d lanes %s arm for symbol %d"
                      % (time_ns, subband, arms, symbol))
-            self.arm(subband, symbol, tags["parity"], start, index, time_ns)
+            self.arm(subband, symbol, tags["parity"], start, position, index, time_ns)
         if tags is not None:
             self.try_takeover(subband, time_ns)
+        if (self.round is not None and self.round["opened_ns"] is None
+                and self.round["opener"] == subband and not arms):
+            self.round["opened_ns"] = time_ns
         if self.round is not None and subband in self.round["members"]:
             member = self.round["members"][subband]
             if not member["done"] and position == member["start"] + HYPOTHESIS_SPAN - 1:
@@ -955,7 +998,7 @@ class Model:
         return result
 
 
-def simulate(entries):
-    model = Model()
+def simulate(entries, clk_b=False):
+    model = Model(clk_b)
     model.run(entries)
     return model
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 9fbe629..cf75a4e 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -391,6 +391,8 @@ def write_case(case, model, directory):
 # CASES
 
 THRESHOLD_NORMAL = 0x0500
+LEAD_LAPPED_JOIN = 330
+LEAD_IGNORED = (1 << 124) - 1 & ~0x7F  # every bit that a LEAD packet leaves unused
 RATIO_NORMAL = 0x40
 WEST = [1.0, 1.0, 0.0, 0.0]
 EAST = [0.0, 0.0, 1.0, 1.0]
@@ -419,8 +421,8 @@ def lanes_armed(model, subband):
     return armed
 
 
-def case_workload():
-    case = Case("workload", seed=101, pace=2.0, figure=True, text="""
+def case_workload(name="workload", lead=0, clk_sel=0):
+    case = Case(name, seed=101, pace=2.0, clk_sel=clk_sel, figure=not lead, text="""
 Sustained workload on all four subbands in func_a.  Each subband starts its
 slot timing one symbol ahead of allowed start symbol 2 and carries a burst
 from symbol 2 at its own timing offset (4, 37, 63 and 26 samples, two of
@@ -436,7 +438,9 @@ any block but block 7 would raise the threshold above every peak.  Configuration
 mixed in and must be ignored.  All four are declared, replayed while the
 replay follows the live samples, and stopped.  The run prints the
 hypothesis figure.""")
-    junk = [0x0 << 124 | 0x5A5A_0000_1234, 0x6 << 124 | 0xFFFF_FFFF, 0xF << 124 | (1 << 100) - 1]
+    junk = [0x0 << 124 | 0x5A5A_0000_1234, 0x7 << 124 | 0xFFFF_FFFF, 0xF << 124 | (1 << 100) - 1]
+    if lead:
+        junk.append(0xE << 124 | 0x55)
     offsets = [4, 37, 63, 26]
     early = [0, 1, 2, 3]
     snr = [10.0, 10.0, 10.0, 9.0]
@@ -448,6 +452,9 @@ hypothesis figure.""")
         case.head = []
         case.plans = {}
         common_head(case, mask(2, 5, 9), threshold=threshold)
+        if lead:
+            case.head.append(bm.Entry(bm.KIND_CONFIG, subband=3,
+                                      data=bm.config_lead(lead, LEAD_IGNORED)))
         for value in junk:
             case.head.append(bm.Entry(bm.KIND_CONFIG, subband=1, data=value))
         for s in range(4):
@@ -467,11 +474,19 @@ hypothesis figure.""")
     threshold = tight_threshold(build(THRESHOLD_NORMAL), 0, replicas, lowest_peak=True)
     build(threshold)
     case.text += "\nThe threshold is 0x%04x.\n" % threshold
+    if lead:
+        case.text = case.text.replace("The run prints the\nhypothesis figure.", "")
+        if clk_sel:
+            case.text = case.text.replace("in func_a", "in func_b")
+        case.text += ("The head sets lead %d, so each replay starts %d samples ahead of its "
+                      "rewind address, and the first beats are held to the hypothesis limit.\n"
+                      % (lead, lead))
+        case.first_beat_bound = True
     case.prebuilt = True
     case.expect = [dict(symbol=2, in_use=0xF, end=bm.END_STOP, error_first=0,
                         error_end=0)]
     case.checks.append(lambda m: [m.expected()[0]["rewind"][s]
-                                  == case.plans[s].symbol_start(2) - 0 + offsets[s]
+                                  == case.plans[s].symbol_start(2) - lead + offsets[s]
                                   or fail("rewind of subband %d" % s) for s in range(4)])
     return case
 
@@ -606,10 +621,10 @@ def copied(entries):
     return result
 
 
-def what_if_notes(entries):
+def what_if_notes(entries, clk_b=False):
     """Notes of a what-if run. A changed case may lead the model into a state that it refuses,
     which then ends the run early and leaves the notes so far."""
-    model = bm.Model()
+    model = bm.Model(clk_b)
     try:
         model.run(entries)
     except bm.ModelError:
@@ -1211,10 +1226,350 @@ hypotheses need runs at one beat a clk_fe cycle.""")
     case.expect = [dict(symbol=2, in_use=0x3, end=bm.END_STOP, error_first=0, error_end=0)]
     return case
 
+# LEAD-IN CASES
+
+
+def with_lead(entries, lead):
+    """Entries for a what-if run in which every LEAD packet carries `lead`."""
+    result = copied(entries)
+    for entry in result:
+        if entry.kind == bm.KIND_CONFIG and entry.opcode() == bm.OP_LEAD:
+            entry.data = bm.config_lead(lead)
+    return result
+
+
+def decided_notes(entries, clk_b=False):
+    """Notes of a what-if run that must decide every outcome. The stream may end with the
+    replay open, since it was written for another outcome."""
+    model = bm.Model(clk_b)
+    try:
+        model.run(entries)
+    except bm.ModelError as error:
+        if str(error) != "stream ends with the replay still open":
+            fail("what-if run refused: %s" % error)
+    return model.notes
+
+
+def head_lead(case, lead, subband=0):
+    case.head.append(bm.Entry(bm.KIND_CONFIG, subband=subband,
+                              data=bm.config_lead(lead, LEAD_IGNORED)))
+
+
+def lead_beat(plan, index, lead, note, order, subband=3):
+    return plan.foreign(index, subband, bm.config_lead(lead, LEAD_IGNORED), note, order)
+
+
+def require_rewinds(case, packet, rewinds):
+    for s, rewind in rewinds.items():
+        case.checks.append(lambda m, s=s, rewind=rewind: require(
+            m.packets[packet]["rewind"][s] == rewind,
+            "packet %d subband %d should replay from sample %d, not %d"
+            % (packet, s, rewind, m.packets[packet]["rewind"][s])))
+
+
+def case_lead_one():
+    case = Case("lead_one", seed=1313, pace=2.0, text="""
+Lead 1, the half-word step of the lead-in.  The LEAD packet is sent with
+every unused bit of its data set and on subband 2, which has no traffic.
+Subbands 0 and 1 arm at symbol 2 with their bursts at offsets 4 and 37 of
+an even symbol start, so subband 0's replay starts at half 1 of the word
+before its rewind word and subband 1's at half 0 of its rewind word.  The
+stream before the last sample that the hypotheses need runs at one beat a
+clk_fe cycle.""")
+    common_head(case, mask(2))
+    head_lead(case, 1, subband=2)
+    offsets = {0: 4, 1: 37}
+    replicas = {s: Dmrs(3000 + s, 2) for s in offsets}
+    for s, offset in offsets.items():
+        head_page(case, s, 2, 0, replicas[s])
+        plan = case.subband(s, 1096 + 1600)
+        plan.timing(0, 1, 0)
+        plan.burst(1096 + offset, plan.count, 2, replicas[s], 12.0, seed=3010 + s)
+    stop_after_wait(case.plans[1], case.plans[1].count - 20, 0)
+    case.fast_windows = [(0, 0, 1096 + bm.HYPOTHESIS_SPAN - 8)]
+    case.expect = [dict(symbol=2, in_use=0x3, end=bm.END_STOP, error_first=0, error_end=0)]
+    require_rewinds(case, 0, {s: 1096 + offset - 1 for s, offset in offsets.items()})
+    return case
+
+
+def case_lead_max():
+    case = Case("lead_max", seed=1414, pace=2.0, text="""
+Lead 127, the largest.  Subbands 2 and 3 arm at symbol 2, subband 2 on an
+even symbol start with its burst at offset 0, subband 3 on an odd one with
+its burst at offset 63.  Both have written far more than 127 samples, so both
+replays start 127 samples ahead of their rewind addresses.  The stream before
+the last sample that the hypotheses need runs at one beat a clk_fe cycle.""")
+    common_head(case, mask(2))
+    head_lead(case, 127, subband=1)
+    settings = {2: (0, 0), 3: (1, 63)}
+    replicas = {s: Dmrs(3100 + s, 2) for s in settings}
+    for s, (early, offset) in settings.items():
+        head_page(case, s, 2, 0, replicas[s])
+        plan = case.subband(s, early + 1096 + 1600)
+        plan.timing(early, 1, 0)
+        plan.burst(early + 1096 + offset, plan.count, 2, replicas[s], 12.0, seed=3110 + s)
+    stop_after_wait(case.plans[3], case.plans[3].count - 20, 0)
+    case.fast_windows = [(2, 0, 1096 + bm.HYPOTHESIS_SPAN - 8)]
+    case.expect = [dict(symbol=2, in_use=0xC, end=bm.END_STOP, error_first=0, error_end=0)]
+    require_rewinds(case, 0, {2: 1096 - 127, 3: 1097 + 63 - 127})
+    return case
+
+
+def case_lead_wrap():
+    case = Case("lead_wrap", seed=1515, pace=2.0, text="""
+Lead-in across the buffer's wrap, with lead 127.  Every subband arms at
+symbol 2 a little after its write pointer has wrapped.  Subband 0's symbol
+starts at sample address 20 of the second lap with its burst at offset 10,
+so the lead-in begins at address 1,439 of the first lap and the replay runs
+through the wrap.  Subband 1's starts at address 100 with its burst at offset
+50, so the base lies on the first lap and the replay starts at address 23 of
+the second.  Subbands 2 and 3 start at addresses 127 and 126 with their
+bursts at offsets 0 and 41, subband 2 on the second lap and subband 3 on the
+third, whose lap bit is 0 again.  Subband 2's replay starts at address 0 of
+the second lap.  Subband 3's base is address 1,535 of the second lap, and
+its replay starts at address 40 of the third.  The two replays that start
+after a forward wrap, at addresses 23 and 40, differ in each of their five
+low bits.  Subband 3 runs 1,536 samples ahead of the others from the start,
+so that all four arm together.  The stream
+before the last sample that the hypotheses need runs at one beat a clk_fe
+cycle.""")
+    common_head(case, mask(2))
+    head_lead(case, 127, subband=2)
+    settings = {0: (1, 20, 10), 1: (1, 100, 50), 2: (1, 127, 0), 3: (2, 126, 41)}
+    replicas = {s: Dmrs(3200 + s, 2) for s in settings}
+    for s, (lap, address, offset) in settings.items():
+        head_page(case, s, 2, 0, replicas[s])
+        start = lap * bm.BUFFER_SAMPLES + address
+        ahead = (lap - 1) * bm.BUFFER_SAMPLES
+        plan = case.subband(s, 3300 + ahead, begin_after=None if ahead else (3, bm.BUFFER_SAMPLES))
+        plan.timing(start - 1096, 1, 0)
+        require(plan.symbol_start(2) == start, "symbol 2 of subband %d" % s)
+        plan.burst(start + offset, plan.count, 2, replicas[s], 12.0, seed=3210 + s)
+    stop_after_wait(case.plans[2], case.plans[2].count - 20, 0)
+    case.fast_windows = [(3, 0, 2 * bm.BUFFER_SAMPLES + 127 + bm.HYPOTHESIS_SPAN)]
+    case.expect = [dict(symbol=2, in_use=0xF, end=bm.END_STOP, error_first=0, error_end=0)]
+    require_rewinds(case, 0, {s: lap * bm.BUFFER_SAMPLES + address + offset - 127
+                              for s, (lap, address, offset) in settings.items()})
+    return case
+
+
+def case_lead_lapped(join_after=LEAD_LAPPED_JOIN):
+    case = Case("lead_lapped", seed=1616, pace=3.0, text="""
+A lead-in that the writer laps before the replay opens.  With lead 127,
+subband 0 opens a round at symbol 2 and subband 1 joins it about %d samples
+later with a burst at its own symbol 2.  The round stays open until subband
+1's hypothesis ends, and by then subband 0's writer has overwritten the word
+in which its lead-in starts, though not yet its rewind word.  The replay of
+both subbands must consist of one overrun end beat and nothing else; with
+lead 0 it would be a normal one.  Every beat is three clk_fe cycles apart.""" % join_after)
+    case.steady = True
+    common_head(case, mask(2))
+    head_lead(case, 127, subband=3)
+    replicas = {s: Dmrs(3300 + s, 2) for s in range(2)}
+    for s in range(2):
+        head_page(case, s, 2, 0, replicas[s])
+    sb0 = case.subband(0, 3000)
+    sb1 = case.subband(1, 1096 + 1400, begin_after=(0, join_after))
+    sb0.timing(0, 1, 0)
+    sb0.burst(1096 + 20, sb0.count, 2, replicas[0], 12.0, seed=3310)
+    sb1.timing(0, 1, 0)
+    sb1.burst(1096 + 30, sb1.count, 2, replicas[1], 12.0, seed=3311)
+    case.expect = [dict(symbol=2, in_use=0x3, end=bm.END_OVERRUN, error_end=0)]
+    case.checks.append(lambda m: require(
+        any("rewind word of subband [0] lapped" in line for line in m.notes),
+        "subband 0 should lap its lead-in before the replay opens"))
+    case.checks.append(lambda m: require(
+        not any("lapped" in line for line in decided_notes(with_lead(case.entries, 0))),
+        "with lead 0 the replay should open normally"))
+    return case
+
+
+def case_lead_change():
+    case = Case("lead_change", seed=1717, pace=2.0, text="""
+LEAD packets outside the host rule, each used from the next round.  The head
+sets lead 40.  Subband 0 opens a round at symbol 2, a LEAD packet of 100
+follows during that round, and subband 1 joins the round after it: both
+replay with lead 40.  Subband 0's next round, at symbol 4, replays with lead
+100.  A LEAD packet of 7 is sent while that replay is open, before its STOP,
+and the round at symbol 6 replays with lead 7.""")
+    leads = (40, 100, 7)
+    common_head(case, mask(2, 4, 6))
+    head_lead(case, leads[0], subband=2)
+    replicas = {(0, k): Dmrs(3400 + k, k) for k in (2, 4, 6)}
+    replicas[(1, 2)] = Dmrs(3412, 2)
+    for (s, k), replica in sorted(replicas.items()):
+        head_page(case, s, k, 0, replica)
+    offsets = {2: 9, 4: 21, 6: 5}
+    sb0 = case.subband(0, 5480 + 1800)
+    sb0.timing(0, 1, 0)
+    starts = {k: sb0.symbol_start(k) for k in offsets}
+    for k, offset in offsets.items():
+        end = starts[k] + 1400 if k != 6 else sb0.count
+        sb0.burst(starts[k] + offset, end, k, replicas[(0, k)], 12.0, seed=3420 + k)
+    sb1 = case.subband(1, 1096 + 1800, begin_after=(0, 150))
+    sb1.timing(0, 1, 0)
+    sb1.burst(1096 + 14, 1096 + 1400, 2, replicas[(1, 2)], 12.0, seed=3431)
+    lead_beat(sb0, starts[2] + 200, leads[1], "LEAD during the open round", order=6)
+    stop_after_wait(sb0, starts[2] + 1900, 0)
+    stop_after_wait(sb0, starts[4] + 1800, 1)
+    lead_beat(sb0, starts[4] + 1800, leads[2], "LEAD during the replay", order=8.5)
+    stop_after_wait(sb0, sb0.count - 20, 2)
+    case.expect = [dict(symbol=2, in_use=0x3, end=bm.END_STOP, error_first=0, error_end=0),
+                   dict(symbol=4, in_use=0x1, end=bm.END_STOP, error_first=0, error_end=0),
+                   dict(symbol=6, in_use=0x1, end=bm.END_STOP, error_first=0, error_end=0)]
+    require_rewinds(case, 0, {0: starts[2] + offsets[2] - leads[0], 1: 1096 + 14 - leads[0]})
+    require_rewinds(case, 1, {0: starts[4] + offsets[4] - leads[1]})
+    require_rewinds(case, 2, {0: starts[6] + offsets[6] - leads[2]})
+    case.checks.append(lambda m: require(
+        any("subband 1 joins" in line for line in m.notes[m.notes.index(next(
+            line for line in m.notes if "lead %d" % leads[1] in line)):]),
+        "subband 1 should join after the LEAD packet of the open round"))
+    return case
+
+
+def short_block_round(plan, reset_at, replica, note_lead=None):
+    """TIMING symbol 0, 20 sample-times, TIMING symbol 1 and a burst from that symbol start."""
+    plan.timing(reset_at, 0, 0, order=13)
+    plan.timing(reset_at + 20, 1, 0)
+    plan.burst(reset_at + 20, reset_at + 20 + 1400, 1, replica, 12.0,
+               seed=3500 + reset_at % 97)
+
+
+def post_reset_config(case, plan, reset_at, allowed, pages, first_lead=None):
+    order = 10
+    if first_lead is not None:
+        lead_beat(plan, reset_at, first_lead, "LEAD, first beat after the reset", order=order,
+                  subband=2)
+        order += 1
+    post_reset(plan, reset_at, bm.config_allowed(allowed), "ALLOWED", order)
+    post_reset(plan, reset_at, bm.config_threshold(THRESHOLD_NORMAL, RATIO_NORMAL),
+               "THRESHOLD", order + 1)
+    for symbol, replica in pages:
+        plan.page(reset_at, symbol, 0, replica.words, "page symbol %d" % symbol, order=order + 2)
+
+
+def case_lead_reset_core():
+    case = Case("lead_reset_core", seed=1818, pace=2.0, text="""
+Lead and core resets.  The head sets lead 90.  After 300 samples a core reset
+clears it: the configuration is written again without a LEAD packet, a
+TIMING beat for symbol 0 is followed by 20 samples and a TIMING beat for
+symbol 1, and subband 0 arms there on the 20-sample block, with its burst
+at offset 0.  The replay starts at the symbol start, sample 20 after the
+reset.  A second core reset follows, and a LEAD packet of 127 is the beat
+offered as in_ready rises, so it is taken in the first cycle after the
+reset.  The same short-block sequence then gives a replay that starts with
+the first sample written since the reset, and a burst at symbol 3 with its
+offset at 30 replays with the whole lead of 127.""")
+    common_head(case, mask(1, 3))
+    head_lead(case, 90, subband=1)
+    replicas = [Dmrs(3600, 1), Dmrs(3601, 1), Dmrs(3603, 3)]
+    first_reset = 300
+    second_reset = first_reset + 20 + 2000
+    plan = case.subband(0, second_reset + 20 + 2192 + 1800)
+    event(plan, first_reset, bm.EVENT_RESET_CORE, width_ps=3000, phase_ps=1700)
+    post_reset_config(case, plan, first_reset, mask(1, 3), [(1, replicas[0])])
+    short_block_round(plan, first_reset, replicas[0])
+    stop_after_wait(plan, first_reset + 20 + 1800, 0)
+    event(plan, second_reset, bm.EVENT_RESET_CORE, width_ps=3000, phase_ps=1700)
+    post_reset_config(case, plan, second_reset, mask(1, 3),
+                      [(1, replicas[1]), (3, replicas[2])], first_lead=127)
+    short_block_round(plan, second_reset, replicas[1])
+    stop_after_wait(plan, second_reset + 20 + 1800, 1)
+    symbol_3 = plan.symbol_start(3)
+    plan.burst(symbol_3 + 30, plan.count, 3, replicas[2], 12.0, seed=3613)
+    stop_after_wait(plan, plan.count - 20, 2)
+    case.expect = [dict(symbol=1, in_use=0x1, end=bm.END_STOP, error_first=0, error_end=0),
+                   dict(symbol=1, in_use=0x1, end=bm.END_STOP, error_first=0, error_end=0),
+                   dict(symbol=3, in_use=0x1, end=bm.END_STOP, error_first=0, error_end=0)]
+    require_rewinds(case, 0, {0: 20})
+    require_rewinds(case, 1, {0: 0})
+    require_rewinds(case, 2, {0: symbol_3 - second_reset + 30 - 127})
+    return case
+
+
+def case_lead_reset_fe():
+    case = Case("lead_reset_fe", seed=1919, pace=2.0, text="""
+Lead and a fe reset.  The head sets lead 127 and maps the pages.  Subband 1
+sends 301 samples of noise, so a half word is pending, and rst_fe_n then
+pulses low.  A TIMING beat for symbol 0, 20 samples and a TIMING beat for
+symbol 1 follow, and subband 1 arms there on the 20-sample block, with its
+burst at offset 0.  The lead is kept through the reset but the replay must
+start with the first sample written after it, at half 0 of a new word, and
+no sample from before it.  A burst at symbol 3 with its offset at 25 then
+replays with the whole lead of 127.""")
+    common_head(case, mask(1, 3))
+    head_lead(case, 127, subband=0)
+    replicas = [Dmrs(3700, 1), Dmrs(3703, 3)]
+    head_page(case, 1, 1, 0, replicas[0])
+    head_page(case, 1, 3, 0, replicas[1])
+    reset_at = 301
+    plan = case.subband(1, reset_at + 20 + 2192 + 1800)
+    event(plan, reset_at, bm.EVENT_RESET_FE, width_ps=3000, phase_ps=900)
+    short_block_round(plan, reset_at, replicas[0])
+    stop_after_wait(plan, reset_at + 20 + 1800, 0)
+    symbol_3 = plan.symbol_start(3)
+    plan.burst(symbol_3 + 25, plan.count, 3, replicas[1], 12.0, seed=3713)
+    stop_after_wait(plan, plan.count - 20, 1)
+    case.expect = [dict(symbol=1, in_use=0x2, end=bm.END_STOP, error_first=0, error_end=0),
+                   dict(symbol=3, in_use=0x2, end=bm.END_STOP, error_first=0, error_end=0)]
+    require_rewinds(case, 0, {1: 0})
+    require_rewinds(case, 1, {1: symbol_3 - reset_at + 25 - 127})
+    return case
+
+
+def case_lead_ready(name, hold_ns, overrun):
+    case = Case(name, seed=2020 + overrun, pace=8.0, clk_sel=1, text="""
+rp_tready held low from the first beat at lead 127, in func_b.  Subband 0
+streams at exactly 30.72 M sample-times/s from the last sample that its
+hypothesis needs, and at one beat a clk_fe cycle before it.  It is declared
+alone at symbol 2 with its burst at offset 0, the earliest overrun there is,
+and its replay starts 127 samples ahead of its rewind address.  rp_tready is
+held low from before the declaration until %.1f us after the first beat
+appears on rp_tvalid.  The first beat must come within 2,300 core cycles of
+the last sample that the hypothesis needs.""" % (hold_ns / 1000.0))
+    case.first_beat_bound = True
+    case.steady = True
+    common_head(case, mask(2))
+    head_lead(case, 127, subband=2)
+    replica = Dmrs(3800, 2)
+    head_page(case, 0, 2, 0, replica)
+    plan = case.subband(0, 1096 + 2000)
+    plan.timing(0, 1, 0)
+    plan.burst(1096, plan.count, 2, replica, 12.0, seed=3810)
+    event(plan, 1096 + 600, bm.EVENT_READY_LOW_FIRST, duration_ns=hold_ns)
+    case.fast_windows = [(0, 0, 1096 + bm.HYPOTHESIS_SPAN - 8)]
+    require_rewinds(case, 0, {0: 1096 - 127})
+    if overrun:
+        case.text += """  The writer laps the
+first replayed word, and the packet must end with an overrun end beat after
+an unbroken prefix of the expected samples.  The same hold at lead 0 would
+give a normal replay."""
+        case.expect = [dict(symbol=2, in_use=0x1, end=bm.END_OVERRUN, error_first=0,
+                            error_end=0)]
+        case.checks.append(lambda m: require(
+            any("no overrun" in line
+                for line in decided_notes(with_lead(case.entries, 0), clk_b=True)),
+            "with lead 0 the replay should not overrun"))
+    else:
+        case.text += """  This is inside the
+acceptance bound at that lead, so the replay must be a normal one that
+catches up and ends with a STOP."""
+        stop_after_wait(plan, plan.count - 20, 0)
+        case.expect = [dict(symbol=2, in_use=0x1, end=bm.END_STOP, error_first=0, error_end=0)]
+        case.checks.append(lambda m: require(m.packets[0]["overrun_clear"] == {0},
+                                             "the replay must be checked against the overrun point"))
+    return case
+
 
 CASES = [case_workload, case_func_b, case_reset_core, case_reset_fe, case_reset_dm,
          case_replica_window, case_overrun, case_two_subbands, case_threshold,
-         case_second_burst, case_one_lane, case_clock_switch]
+         case_second_burst, case_one_lane, case_clock_switch,
+         case_lead_one, case_lead_max, case_lead_wrap, case_lead_lapped, case_lead_change,
+         case_lead_reset_core, case_lead_reset_fe,
+         lambda: case_lead_ready("lead_ready_in", 7800, overrun=False),
+         lambda: case_lead_ready("lead_ready_past", 12000, overrun=True),
+         lambda: case_workload("workload_lead", lead=77),
+         lambda: case_workload("workload_lead_b", lead=127, clk_sel=1)]
 
 
 def main():
@@ -1229,7 +1584,7 @@ def main():
             continue
         if not getattr(case, "prebuilt", False):
             case.build()
-        model = bm.simulate(case.entries)
+        model = bm.simulate(case.entries, clk_b=case.clk_sel == 1)
         write_case(case, model, options.out)
         print("%-16s %6d entries, %d packets" % (case.name, len(case.entries),
                                                  len(model.packets)))
