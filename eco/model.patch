diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 09:56:03.812105654 +0000
+++ b/model/gen_cases.py	2026-12-26 10:31:40.910475956 +0000
@@ -286,6 +286,33 @@
     return seen
 
 
+def saturation_sets(run):
+    """(cycle, path) from which each saturated residual holds the alarm high."""
+    return {(event[1] + model.SATURATION_ALARM_AFTER_SLOT, event[2])
+            for event in run.events if event[0] == "saturate"}
+
+
+def alarm_rises(trace):
+    rises = set()
+    previous = 0
+    for cycle, _, alarm, _ in trace:
+        alarm = alarm or 0
+        for path in range(model.PATHS):
+            if (alarm & ~previous) >> path & 1:
+                rises.add((cycle, path))
+        previous = alarm
+    return rises
+
+
+def saturation_alarms_only(run, trace, name):
+    """In a case that none of the other alarm causes may hit, every rise of
+    an alarm is the set of a saturated residual."""
+    for key in ("missing_entry", "dropped_ref", "dropped_rx", "refused"):
+        require(run.stats[key] == 0, "%s: unexpected alarm (%s)" % (name, key))
+    require(alarm_rises(trace) <= saturation_sets(run),
+            "%s: alarm rises without a saturated residual" % name)
+
+
 def residual_values(trace):
     return [(cycle, residual) for cycle, residuals, _, _ in trace for residual in residuals]
 
@@ -439,8 +466,13 @@
     def check(run, trace):
         stats = run.stats
         clear = middle + RESET_MINIMUM
-        alarms = {cycle: alarm for cycle, _, alarm, _ in trace if alarm}
+        _, other_causes = model.run(case.rows_for_model(), case.end, taps=TAPS, saturation_alarm=None)
+        alarms = {cycle: alarm for cycle, _, alarm, _ in other_causes if alarm}
         require(alarms == {clear - 1: 1 << 3}, "reset: alarms other than the refused DELAY")
+        require(alarm_rises(trace) <= saturation_sets(run) | {(clear - 1, 3)},
+                "reset: alarm rises without a saturated residual")
+        require(trace[clear - 1][2] & 1 << 3 and not trace[clear][2],
+                "reset: alarm of path 3 not high before the clear, or not cleared")
         require(trace[clear - 1][3] and not trace[clear][3], "reset: stat_ready not low after the clear")
         late = [cycle for cycle, residuals, _, _ in trace[middle:clear] if residuals]
         require(late and not any(residuals for _, residuals, _, _ in trace[clear:middle_ready]),
@@ -531,7 +563,8 @@
     cycle += 20
     for path, address in zip(range(4), (0x05, 0x07, 0x14, 0x3F)):
         cycle = case.word(cycle, path, address, 0) + 8
-        cycle = case.word(cycle, path, model.REG_ALARM_CLEAR, 0) + 8
+        last_clear = case.word(cycle, path, model.REG_ALARM_CLEAR, 0)
+        cycle = last_clear + 8
     case.finish(cycle)
 
     def check(run, trace):
@@ -539,7 +572,9 @@
         require(stats["refused"] == 4, "config: expected four refused words")
         require(stats["loads"] == 4 * model.POINTS, "config: loads refused")
         require(alarms_seen(trace) == 0xF, "config: alarms not raised")
-        require(trace[-1][2] == 0, "config: alarm left set")
+        require(trace[last_clear + 2][2] == 0, "config: alarm left set")
+        require(alarm_rises(trace[last_clear + 2:]) <= saturation_sets(run),
+                "config: alarm rises after the clears without a saturated residual")
 
         # Tap words right after each apply, with cancelled samples of path 1
         # between their slot and their write when the word lands
@@ -626,7 +661,7 @@
     def check(run, trace):
         stats = run.stats
         figures = dict(model.workload_figures(case.rows_for_model(), trace, *case.window))
-        require(alarms_seen(trace) == 0, "workload: unexpected alarm")
+        saturation_alarms_only(run, trace, "workload")
         require(float(figures["workload_msps"]) >= 245.5, "workload: rate below 245.5 Msps")
         require(figures["dropped_samples"] == "0", "workload: dropped samples")
         inside = [cycle for cycle, _ in residual_values(trace)
@@ -872,7 +907,7 @@
         require(residual_values(early) != residual_values(trace),
                 "modes: residuals do not show the load hold")
         require(stats["missing_entry"] == 0, "modes: entry missing after a mid-stream enable")
-        require(alarms_seen(trace) == 0, "modes: unexpected alarm")
+        saturation_alarms_only(run, trace, "modes")
         require(stats["before_reference"] > 0, "modes: no receive sample before the first reference")
         check_toggles(run, toggles)
         check_sweeps(case, run, trace, sweeps)
@@ -1039,11 +1074,256 @@
 # load
 # ----------------------------------------------------------------------------
 
+HOLD_DELAYS = [6, 7, 8, 9]
+HOLD_SEGMENTS = [10, 13, 16, 19]
+HOLD_ROUNDS = 3
+HOLD_ROUND_CYCLES = 150
+HOLD_KINDS = ("stage", "load", "enable")
+
+# The refused word stands at least 8 cycles after the DISABLE word, beyond
+# the latest write of a load without the 12-cycle hold (t + 5), and at least
+# 6 cycles before w, which leaves room for its clear and keeps a LOAD or
+# ENABLE word off w - 1
+HOLD_PROBE_AFTER_DISABLE = 8
+HOLD_PROBE_BEFORE_WRITE = 6
+
+
+def segment_scene(rng, count, segment, delay, gain=(0.22, 0.06), memory=0.25, noise=120.0):
+    """Scene whose reference stays in one segment, so that every update of
+    the path lands on points segment to segment + 3."""
+    scene = Scene(rng, count, delay, overdrive=0, spikes=0)
+    scene.ref = [constant_envelope(rng, 1, segment_amplitude(segment, rng.randrange(8, 120)))[0]
+                 for _ in range(count)]
+    for n in range(count):
+        value = complex(rng.gauss(0, noise), rng.gauss(0, noise))
+        if n >= delay:
+            value += Scene.distortion(scene.ref[n - delay], gain)
+        if n > delay:
+            value += memory * Scene.distortion(scene.ref[n - delay - 1], gain)
+        scene.rx[n] = (clip16(value.real), clip16(value.imag))
+    return scene
+
+
+def random_point(rng, low, high):
+    return tuple(rng.choice((-1, 1)) * rng.randrange(low, high) for _ in range(2))
+
+
+def first_free(case, cycles):
+    return next((cycle for cycle in cycles if not case.busy(cycle)), None)
+
+
+def hold_round(case, cycle, path, kind, phase):
+    """One disable, load and pair of probe words on one path.
+
+    The DISABLE word is placed so that the first slot of the path after
+    the disabling cycle comes phase cycles after it, which sets the write
+    cycle w of the load 17 + phase cycles after the DISABLE word.
+    """
+    rng = case.rng
+    point = HOLD_SEGMENTS[path] + 1
+    staged = (random_point(rng, 600, 1800), random_point(rng, 200, 900), rng.randrange(20, 200))
+    staged_direct = case.word(cycle, path, model.REG_STAGE_DIRECT, point_value(staged[0]))
+    cycle = case.words(staged_direct + 1, path, [(model.REG_STAGE_CONJ, point_value(staged[1])),
+                                                 (model.REG_STAGE_ENERGY, staged[2])])
+
+    # DISABLE, LOAD in the next cycle, refused word, clear and the word in w
+    disable = cycle + 4
+    while True:
+        settled = case.next_slot(disable + 2, path)
+        write = case.next_slot(max(disable + 3, settled + model.LOAD_AFTER_DISABLE_SLOT), (path + 3) & 3)
+        refused = first_free(case, range(write - HOLD_PROBE_BEFORE_WRITE,
+                                         disable + HOLD_PROBE_AFTER_DISABLE - 1, -1))
+        clear = None if refused is None else first_free(case, range(refused + 2, write))
+        if (settled - disable - 2 == phase and clear is not None
+                and not any(case.busy(c) for c in (disable, disable + 1, write))):
+            break
+        disable += 1
+    require(write == settled + 15 and write - disable <= 20,
+            "load: write cycle %d off the spacing table" % write)
+    case.word(disable, path, model.REG_ENABLE, 0, exact=True)
+    case.word(disable + 1, path, model.REG_LOAD, point, exact=True)
+    case.word(clear, path, model.REG_ALARM_CLEAR, 0, exact=True)
+    entry = {"path": path, "kind": kind, "disable": disable, "settled": settled, "write": write,
+             "refused": refused, "clear": clear, "second_write": None}
+
+    if kind == "stage":
+        # The refused word carries another conjugate point, and the word in
+        # w a new direct point, which a second load writes to the next point
+        wrong = random_point(rng, 200, 900)
+        fresh = random_point(rng, 600, 1800)
+        case.word(refused, path, model.REG_STAGE_CONJ, point_value(wrong), exact=True)
+        case.word(write, path, model.REG_STAGE_DIRECT, point_value(fresh), exact=True)
+        second = case.word(write + 2, path, model.REG_LOAD, point + 1)
+        entry["second_write"] = case.next_slot(
+            max(second + 2, settled + model.LOAD_AFTER_DISABLE_SLOT), (path + 3) & 3)
+        entry["stage_words"] = (refused, write)
+        enable_word = case.word(entry["second_write"] + 1, path, model.REG_ENABLE, 1)
+    elif kind == "load":
+        case.word(refused, path, model.REG_LOAD, point + 1, exact=True)
+        case.word(write, path, model.REG_LOAD, point + 1, exact=True)
+        entry["second_write"] = case.next_slot(write + 2, (path + 3) & 3)
+        enable_word = case.word(entry["second_write"] + 1, path, model.REG_ENABLE, 1)
+    else:
+        case.word(refused, path, model.REG_ENABLE, 1, exact=True)
+        enable_word = case.word(write, path, model.REG_ENABLE, 1, exact=True)
+    entry["enabled"] = enable_word + 2
+    entry["staged_direct"] = staged_direct
+    return entry
+
+
+def hold_rounds(case, cycle):
+    """Rounds of hold_round over adapting line-rate traffic on every path,
+    each path in turn. Returns the rounds and the end of the traffic."""
+    rng = case.rng
+    for path in range(4):
+        cycle = case.setup(cycle, path, HOLD_DELAYS[path], 2, 1, DIRECT_TAPS, CONJ_TAPS)
+    for path in range(4):
+        cycle = case.enable(cycle, path)
+    start = cycle + 2
+
+    # Line-rate traffic on every path through all rounds
+    first = start + 160
+    stop = first + HOLD_ROUND_CYCLES * 4 * HOLD_ROUNDS + 160
+    count = (stop - start) * RATE_DENOMINATOR // RATE_NUMERATOR
+    for path in range(4):
+        scene = segment_scene(rng, count, HOLD_SEGMENTS[path], HOLD_DELAYS[path])
+        drive_line(case, path, scene, start, count, path, path + 2)
+
+    # Rounds one after another
+    rounds = []
+    for number in range(HOLD_ROUNDS):
+        for path in range(4):
+            kind = HOLD_KINDS[(path + number) % 3]
+            phase = (3 * path + number) % 4
+            rounds.append(hold_round(case, first + HOLD_ROUND_CYCLES * len(rounds), path, kind, phase))
+    for entry in rounds:
+        later = [other["disable"] for other in rounds
+                 if other["path"] == entry["path"] and other["disable"] > entry["disable"]]
+        entry["until"] = min(later) if later else stop
+    return rounds, stop
+
+
+def reworded(rows, cycles, value):
+    """Rows with the value field of the words in cycles replaced."""
+    changed = dict(rows)
+    for cycle in cycles:
+        row = rows[cycle]
+        changed[cycle] = row[:3] + ((row[3] & ~0xFFFFFF) | value,) + row[4:]
+    return changed
+
+
+def path_residuals(trace, path, first, last):
+    return [(cycle, residual) for cycle, residuals, _, _ in trace[first:last]
+            for residual in residuals if residual[0] == path]
+
+
+def check_hold_rounds(case, run, trace, rounds, begin, counts):
+    """Checks of the hold rounds, which start after the reset in cycle
+    begin. counts holds the model counters from begin on."""
+    rows = case.rows_for_model()
+    for key in ("missing_entry", "dropped_ref", "dropped_rx", "saturated"):
+        require(counts[key] == 0, "load: unexpected %s in the hold rounds" % key)
+    kinds = [entry["kind"] for entry in rounds]
+    loads = len(rounds) + kinds.count("stage") + kinds.count("load")
+    require(counts["loads"] == loads and counts["loads_written"] == loads,
+            "load: %d loads taken and %d written in the hold rounds, not %d"
+            % (counts["loads"], counts["loads_written"], loads))
+    require(counts["refused"] == len(rounds) and counts["stage_refused"] == kinds.count("stage"),
+            "load: expected one refused word a hold round")
+    require({entry["write"] - entry["disable"] for entry in rounds} == {17, 18, 19, 20},
+            "load: the write cycles do not cover 17 to 20 cycles after the DISABLE word")
+    for path in range(4):
+        require({entry["kind"] for entry in rounds if entry["path"] == path} == set(HOLD_KINDS),
+                "load: path %d lacks a kind of probe word" % path)
+
+    # Alarm of the refused word, its clear, and none from the word in w
+    rises = {(cycle, path) for cycle, path in alarm_rises(trace) if cycle >= begin}
+    require(rises == {(entry["refused"] + 2, entry["path"]) for entry in rounds},
+            "load: alarm rises other than those of the refused words")
+    for entry in rounds:
+        path = entry["path"]
+        alarm = [(trace[cycle][2] >> path) & 1
+                 for cycle in range(entry["refused"] + 1, entry["write"] + 20)]
+        high = entry["clear"] - entry["refused"]
+        require(alarm == [0] + [1] * high + [0] * (len(alarm) - high - 1),
+                "load: alarm of path %d around the refused word in %d" % (path, entry["refused"]))
+
+    # Writes in flight at each disable that land after the write slot of
+    # a load without the hold, and the path enabled again
+    pairs = {(event[1], event[2]) for event in run.events if event[0] == "pair"}
+    enables = {(event[1], event[2]) for event in run.events if event[0] == "enable"}
+    for entry in rounds:
+        path = entry["path"]
+        in_flight = range(entry["disable"] - 8, entry["disable"] + 2)
+        require(any((slot, path) in pairs for slot in in_flight),
+                "load: no write of path %d in flight at the disable in %d" % (path, entry["disable"]))
+        require((entry["enabled"], path) in enables,
+                "load: path %d not enabled in %d" % (path, entry["enabled"]))
+        if entry["kind"] == "enable":
+            require(entry["enabled"] == entry["write"] + 2,
+                    "load: ENABLE in the write cycle %d not taken" % entry["write"])
+        cancelled = [slot for slot, other in pairs
+                     if other == path and entry["enabled"] <= slot < entry["until"]]
+        require(len(cancelled) >= 40, "load: too few samples after the enable in %d" % entry["enabled"])
+
+    # The loaded points show in the residuals after each enable, the word
+    # taken in w of a STAGE round as well, and its refused word not
+    def rerun(changed):
+        return model.run(changed, case.end, taps=TAPS)[1]
+
+    stage_rounds = [entry for entry in rounds if entry["kind"] == "stage"]
+    other_staged = rerun(reworded(rows, [entry["staged_direct"] for entry in rounds], 0))
+    other_fresh = rerun(reworded(rows, [entry["stage_words"][1] for entry in stage_rounds], 0))
+    other_wrong = rerun(reworded(rows, [entry["stage_words"][0] for entry in stage_rounds], 0))
+    for entry in rounds:
+        window = (entry["path"], entry["enabled"], entry["until"])
+        require(path_residuals(other_staged, *window) != path_residuals(trace, *window),
+                "load: residuals after the enable in %d do not show the load" % entry["enabled"])
+        if entry["kind"] == "stage":
+            require(path_residuals(other_fresh, *window) != path_residuals(trace, *window),
+                    "load: residuals do not show the STAGE word in %d" % entry["write"])
+    require(model.expected_lines(other_wrong) == model.expected_lines(trace),
+            "load: a refused STAGE word changes the outputs")
+
+    # Without the hold every probe inside it is taken, and without the
+    # refusal of STAGE words the load writes the refused conjugate point
+    def later_residuals(other):
+        return [(cycle, residual) for cycle, residual in residual_values(other) if cycle >= begin]
+
+    _, early = model.run(rows, case.end, taps=TAPS, load_hold=False)
+    for entry in rounds:
+        require(not (early[entry["refused"] + 2][2] >> entry["path"]) & 1,
+                "load: the word in %d is refused without the hold" % entry["refused"])
+    require(later_residuals(early) != later_residuals(trace),
+            "load: residuals do not show the load hold")
+    _, taken = model.run(rows, case.end, taps=TAPS, stage_refusal=False)
+    for entry in stage_rounds:
+        require(not (taken[entry["refused"] + 2][2] >> entry["path"]) & 1,
+                "load: the STAGE word in %d is refused without the refusal" % entry["refused"])
+    require(later_residuals(taken) != later_residuals(trace),
+            "load: residuals do not show the refused STAGE words")
+
+
 def case_load():
+    """Loads of path 3 at the smallest spacing and of path 1 beside the
+    workload, then, after a second reset, the load hold on every path.
+
+    Each hold round disables a path that carries adapting traffic and loads
+    one point in the next cycle. A STAGE, LOAD or ENABLE word of the path
+    then stands inside the 12-cycle hold, where it must be refused, and the
+    same kind of word stands in the write cycle w of the load, where it must
+    be taken. Every reference sample of a path lies in one segment, so the
+    writes still in flight at the disable land on the words that the load
+    writes, and the samples after the path is enabled again read the loaded
+    points.
+    """
     case = Case("load", "full control-point load of path 1 beside the path 0 workload, "
-                "loads of path 3 at the smallest spacing", 7)
+                "loads of path 3 at the smallest spacing, then after a reset a load right "
+                "after a disable on every path, with STAGE, LOAD and ENABLE words refused "
+                "inside the hold and taken in the write cycle", 7)
     rng = case.rng
     cycle = case.reset(0, 3)
+    ready = case.ready
     delays = [8, 8, 11, 9]
     gains = (0.22, 0.06)
     for path in (0, 2, 3):
@@ -1082,15 +1362,27 @@
     drive_line(case, 1, scene, begin, count - 200, 0, 3)
     case.finish(0)
 
+    # Hold rounds from a second reset, which restarts the banks and the
+    # slot counter
+    split = case.end
+    rounds, stop = hold_rounds(case, case.reset(split))
+    case.finish(stop)
+
     def check(run, trace):
-        stats = run.stats
+        # Counters and alarms of the first part come from a run of its own
+        # rows, because the hold rounds refuse words on purpose
+        rows = case.rows_for_model()
+        first, first_trace = model.run({cycle: row for cycle, row in rows.items() if cycle < split},
+                                       split - 1, taps=TAPS)
+        require(first_trace == trace[:split], "load: the first part runs differently alone")
+        stats = first.stats
         require(stats["loads"] == 2 * model.POINTS and stats["loads_written"] == 2 * model.POINTS,
                 "load: not every point loaded")
-        require(alarms_seen(trace) == 0, "load: unexpected alarm")
+        saturation_alarms_only(first, first_trace, "load")
 
         # Every word that follows a load of the stream stands in its write
-        # cycle, and each of them is refused one cycle earlier
-        rows = case.rows_for_model()
+        # cycle, and each of them is refused one cycle earlier. Slots count
+        # from the first reset here.
         stream = {cycle: row for cycle, row in rows.items() if cycle <= stream_end}
         words = [(cycle, (rows[cycle][3] >> 24) & 0x3F) for cycle in range(stream_start, stream_end + 1)
                  if cycle in rows and rows[cycle][2]]
@@ -1098,7 +1390,7 @@
         for (cycle, address), (following, _) in zip(words, words[1:]):
             if address != model.REG_LOAD:
                 continue
-            require(following == case.next_slot(cycle + 2, 2),
+            require(following == cycle + 2 + ((2 - (cycle + 2 - ready)) & 3),
                     "load: the word after the load in %d is not in its write cycle" % cycle)
             early = dict(stream)
             early[following - 1] = early.pop(following)
@@ -1107,6 +1399,10 @@
                     "load: the word after the load in %d is taken one cycle early" % cycle)
             moved += 1
         require(moved == model.POINTS, "load: stream has fewer loads than points")
+
+        counts = run.stats.copy()
+        counts.subtract(first.stats)
+        check_hold_rounds(case, run, trace, rounds, split, counts)
     return case, check
 
 
@@ -1154,7 +1450,8 @@
 
     def check(run, trace):
         stats = run.stats
-        require(alarms_seen(trace) == 0, "burst: entry missing in back-to-back slots")
+        require(stats["missing_entry"] == 0, "burst: entry missing in back-to-back slots")
+        saturation_alarms_only(run, trace, "burst")
         for tap in (1, 5, 9):
             for bank in range(4):
                 require(stats["merge_%d_bank%d" % (tap, bank)] > 0,
@@ -1235,7 +1532,7 @@
 
     def check(run, trace):
         stats = run.stats
-        require(alarms_seen(trace) == 0, "depth: unexpected alarm")
+        saturation_alarms_only(run, trace, "depth")
         require(stats["cancelled"] == sum(count - delay for delay in delays),
                 "depth: not every paired sample cancelled")
     return case, check
@@ -1338,8 +1635,423 @@
     return case, check
 
 
+# ----------------------------------------------------------------------------
+# saturate
+# ----------------------------------------------------------------------------
+
+SATURATE_DELAY = 6
+SATURATE_SEGMENTS = [16, 15, 17, 14]
+SATURATE_DIRECT = (1800, 150)
+SATURATE_CONJ = (700, -120)
+SATURATE_TAPS = ([(20, -9)], [(-6, 11)])
+RESIDUAL_MAX = 32767
+RESIDUAL_MIN = -32768
+
+# Reference directions by the side on which the residual can leave the
+# range ("I+" above 32767 in I), which is opposite to the prediction's sign
+DIRECTIONS = {"I+": (-1, 0), "I-": (1, 0), "Q+": (0, -1), "Q-": (0, 1),
+              "IQ+": (-1, -1), "IQ-": (1, 1)}
+
+# Differences 4 r - p at the edges of the range, each with whether its
+# rounded value lies outside
+EDGES = [(4 * RESIDUAL_MAX, False), (4 * RESIDUAL_MAX + 1, False), (4 * RESIDUAL_MAX + 2, True),
+         (4 * RESIDUAL_MAX + 4, True), (4 * RESIDUAL_MIN, False), (4 * RESIDUAL_MIN - 1, False),
+         (4 * RESIDUAL_MIN - 2, True), (4 * RESIDUAL_MIN - 4, True)]
+EDGE_CANDIDATES = 16
+
+
+def reference_toward(rng, segment, direction):
+    """Reference sample in the segment along one of DIRECTIONS."""
+    sign_i, sign_q = DIRECTIONS[direction]
+    while True:
+        amplitude = segment_amplitude(segment, rng.randrange(128))
+        if sign_i and sign_q:
+            amplitude = int(amplitude / math.sqrt(2))
+        sample = (sign_i * amplitude, sign_q * amplitude)
+        if model.envelope(*sample)[0] == segment:
+            return sample
+
+
+class Sample:
+    __slots__ = ("path", "cycle", "slot", "role", "direction", "fixed", "edge")
+
+    def __init__(self, role, direction=None, fixed=None):
+        self.role = role
+        self.direction = direction
+        self.fixed = fixed or {}
+        self.edge = None
+
+
+def passing(value_i, value_q):
+    return Sample("pass", fixed={0: value_i, 1: value_q})
+
+
+def quiet(direction):
+    return Sample("quiet", direction)
+
+
+def full(direction, **fixed):
+    """A full-scale receive component against a large prediction."""
+    return Sample("full", direction, fixed={("I", "Q").index(name): value
+                                            for name, value in fixed.items()})
+
+
+class SaturatePlan:
+    """Receive samples of the saturate case whose values are chosen after a
+    first model run, once the prediction of each sample is known.
+
+    Adaptation is off on every path, so the prediction does not depend on
+    the receive values and the second run sees the same prediction.
+    """
+
+    def __init__(self, case):
+        self.case = case
+        self.samples = []
+        self.edge_blocks = []
+        self.alarm_checks = []
+
+    def stream(self, path, start, rx_roles, references=None):
+        """Reference and receive sample k in the same cycle, one every four
+        cycles. Receive sample n pairs with reference n - D, so reference k
+        takes the direction of receive role k + D. Returns the samples."""
+        case = self.case
+        segment = SATURATE_SEGMENTS[path]
+        count = len(rx_roles) if references is None else references
+        placed = []
+        for k, sample in enumerate(rx_roles):
+            cycle = start + 4 * k
+            sample.path = path
+            sample.cycle = cycle
+            sample.slot = case.next_slot(cycle + 1, path)
+            if sample.role != "pass" and sample.direction is None:
+                sample.direction = case.rng.choice(sorted(DIRECTIONS))
+            case.rx(cycle, path, (0, 0))
+            placed.append(sample)
+        for k in range(count):
+            later = k + SATURATE_DELAY
+            direction = "I-"
+            if later < len(rx_roles) and rx_roles[later].direction:
+                direction = rx_roles[later].direction
+            case.ref(start + 4 * k, path, reference_toward(case.rng, segment, direction))
+        self.samples += placed
+        return placed
+
+    def edge_block(self, direction, component, difference, outside):
+        """Candidates for one difference at the range edge. After the first
+        run, the first candidate whose prediction modulo 4 is the one that
+        the difference needs takes it, and the others stay quiet. Each
+        candidate follows a sample in a random direction, whose FIR term
+        spreads the residues."""
+        samples = []
+        for _ in range(EDGE_CANDIDATES):
+            samples += [Sample("quiet", None), Sample("quiet", direction)]
+        self.edge_blocks.append((samples[1::2], component, difference, outside))
+        return samples
+
+    def expect(self, cycle, path, high):
+        self.alarm_checks.append((cycle, path, int(high)))
+
+    # ------------------------------------------------------------------------
+    # Receive values from the prediction
+    # ------------------------------------------------------------------------
+
+    def predictions(self):
+        run, _ = model.run(self.case.rows_for_model(), self.case.end, taps=TAPS)
+        found = {}
+        for event in run.events:
+            if event[0] == "residual":
+                found[(event[1], event[2])] = event[3]
+        return found
+
+    def choose(self):
+        """Sets every receive value from the predictions of a run with all
+        chosen values still zero, where 4 r - p = -p."""
+        rng = self.case.rng
+        found = self.predictions()
+        for block, component, difference, outside in self.edge_blocks:
+            chosen = None
+            for sample in block:
+                prediction = -found[(sample.slot, sample.path)][component]
+                if (difference + prediction) % 4 == 0:
+                    chosen = sample
+                    break
+            require(chosen is not None, "saturate: no candidate for the difference %d" % difference)
+            chosen.role = "edge"
+            chosen.edge = (component, difference, outside)
+        for sample in self.samples:
+            value = [0, 0]
+            cancelled = (sample.slot, sample.path) in found
+            require(cancelled == (sample.role not in ("pass", "missing")),
+                    "saturate: sample of path %d in slot %d %s" % (
+                        sample.path, sample.slot, "cancelled" if cancelled else "passed through"))
+            for component in range(2):
+                if component in sample.fixed:
+                    value[component] = sample.fixed[component]
+                    continue
+                prediction = -found[(sample.slot, sample.path)][component]
+                if sample.role == "edge" and sample.edge[0] == component:
+                    value[component] = (sample.edge[1] + prediction) // 4
+                else:
+                    value[component] = (4 * rng.randrange(-3000, 3000) + prediction) // 4
+                require(RESIDUAL_MIN <= value[component] <= RESIDUAL_MAX,
+                        "saturate: receive value out of range in slot %d" % sample.slot)
+            self.set_rx(sample, value)
+
+    def set_rx(self, sample, value):
+        row = self.case.rows[sample.cycle]
+        lane = 32 * sample.path
+        row[5] = (row[5] & ~(0xFFFFFFFF << lane)) | (model.join_sample(*value) << lane)
+
+    def saturating(self, sample):
+        if sample.role == "full":
+            return True
+        return sample.role == "edge" and sample.edge[2]
+
+
+def case_saturate():
+    """Release 1.1 alarm of a rounded residual outside the 16-bit range.
+
+    The control points of every path are loaded large while the paths are
+    disabled, so that the prediction of each sample is a large part of full
+    scale. A first model run gives the prediction of each receive
+    sample, and each receive value is then chosen for the residual that the
+    sample needs: small, at one edge of the range, or full scale against
+    the prediction.
+    """
+    case = Case("saturate", "saturated residuals raise the alarm, clear words around the set, "
+                "pass-through at full scale, disable with a sample in flight, reset", 12)
+    plan = SaturatePlan(case)
+    cycle = case.reset(0, 3)
+
+    # Large points under each path's segment, loaded while disabled
+    staged = {model.REG_STAGE_DIRECT: 0, model.REG_STAGE_CONJ: 0, model.REG_STAGE_ENERGY: 0}
+    for path in range(4):
+        segment = SATURATE_SEGMENTS[path]
+        for point in range(segment, segment + 4):
+            cycle = case.load(cycle, path, point, SATURATE_DIRECT, SATURATE_CONJ, model.CLEAR_ENERGY,
+                              staged) + 1
+    for path in range(4):
+        cycle = case.setup(cycle, path, SATURATE_DELAY, 0, 0, *SATURATE_TAPS)
+
+    # Path 0: every edge of the range in I, with disabled paths 1 to 3
+    # passing full-scale samples in the slots around it
+    start = case.enable(cycle, 0) + 2
+    roles = [passing(RESIDUAL_MIN, RESIDUAL_MIN + (k & 1)) for k in range(SATURATE_DELAY)]
+    roles += [quiet("I-") for _ in range(4)]
+    roles += [full("I-", I=RESIDUAL_MIN)] + [quiet(None) for _ in range(5)]
+    edge_blocks = []
+    for difference, outside in EDGES:
+        block = plan.edge_block("I+" if difference > 0 else "I-", 0, difference, outside)
+        edge_blocks.append(block)
+        roles += block + [quiet(None) for _ in range(3)]
+    path0 = plan.stream(0, start, roles)
+    for path in (1, 2, 3):
+        for k in range(0, len(path0) - 2, 2):
+            value = (RESIDUAL_MAX, RESIDUAL_MIN) if (k + path) & 2 else (RESIDUAL_MIN, RESIDUAL_MAX)
+            plan.samples += plan.stream(path, start + 4 * k + path, [passing(*value)], references=0)
+    cycle = case.disable(path0[-1].cycle + 12, 0)
+
+    # Path 1: saturation in Q, clear word in the cycle of the set (s + 7)
+    # with the alarm low and with it high, then a missing entry
+    start = case.enable(cycle, 1) + 2
+    roles = [passing(RESIDUAL_MAX - k, RESIDUAL_MIN) for k in range(SATURATE_DELAY)]
+    roles += [quiet("Q-") for _ in range(4)]
+    same_low = len(roles)
+    roles += [full("Q-", Q=RESIDUAL_MIN)] + [quiet(None) for _ in range(7)]
+    same_high = len(roles) + 2
+    roles += [full("Q-", Q=RESIDUAL_MIN), quiet("Q+"), full("Q-", Q=RESIDUAL_MIN)]
+    roles += [quiet(None) for _ in range(7 + (len(roles) + 1) % 2)]
+    references = len(roles) - SATURATE_DELAY
+    roles += [Sample("missing", fixed={0: RESIDUAL_MAX, 1: RESIDUAL_MIN})]
+    path1 = plan.stream(1, start, roles, references=references)
+    require(path1[-1].role == "missing", "saturate: path 1 has no sample without an entry")
+
+    slot = path1[same_low].slot
+    case.word(slot + 7, 1, model.REG_ALARM_CLEAR, 0, exact=True)
+    plan.expect(slot + 8, 1, False)
+    plan.expect(slot + 9, 1, True)
+    plan.expect(slot + 12, 1, True)
+    case.word(slot + 20, 1, model.REG_ALARM_CLEAR, 0, exact=True)
+    slot = path1[same_high].slot
+    plan.expect(slot, 1, False)
+    plan.expect(slot + 1, 1, True)
+    case.word(slot + 7, 1, model.REG_ALARM_CLEAR, 0, exact=True)
+    for offset in (8, 9, 10):
+        plan.expect(slot + offset, 1, True)
+    case.word(slot + 14, 1, model.REG_ALARM_CLEAR, 0, exact=True)
+    plan.expect(slot + 16, 1, False)
+
+    # The missing entry sets the alarm at s + 1, a clear word at s lowers
+    # it at s + 2, and nothing raises it at s + 9
+    missing = path1[-1]
+    case.word(missing.slot, 1, model.REG_ALARM_CLEAR, 0, exact=True)
+    plan.expect(missing.slot, 1, False)
+    plan.expect(missing.slot + 1, 1, True)
+    for offset in (2, 8, 9, 10, 20):
+        plan.expect(missing.slot + offset, 1, False)
+    cycle = case.disable(missing.cycle + 30, 1)
+
+    # Path 2: saturation in I at full scale, clear words one cycle after
+    # the set (s + 8) and one before (s + 6), then every edge in Q
+    start = case.enable(cycle, 2) + 2
+    roles = [passing(RESIDUAL_MAX, RESIDUAL_MAX - k) for k in range(SATURATE_DELAY)]
+    roles += [quiet("I+") for _ in range(4)]
+    late = len(roles)
+    roles += [full("I+", I=RESIDUAL_MAX)] + [quiet(None) for _ in range(5)]
+    early = len(roles) + 2
+    roles += [full("I+", I=RESIDUAL_MAX), quiet("I-"), full("I+", I=RESIDUAL_MAX)]
+    roles += [quiet(None) for _ in range(5)]
+    for difference, outside in EDGES:
+        block = plan.edge_block("Q+" if difference > 0 else "Q-", 1, difference, outside)
+        edge_blocks.append(block)
+        roles += block + [quiet(None) for _ in range(3)]
+    path2 = plan.stream(2, start, roles)
+
+    slot = path2[late].slot
+    case.word(slot + 8, 2, model.REG_ALARM_CLEAR, 0, exact=True)
+    plan.expect(slot + 8, 2, False)
+    plan.expect(slot + 9, 2, True)
+    plan.expect(slot + 10, 2, False)
+    slot = path2[early].slot
+    plan.expect(slot, 2, False)
+    plan.expect(slot + 1, 2, True)
+    case.word(slot + 6, 2, model.REG_ALARM_CLEAR, 0, exact=True)
+    plan.expect(slot + 7, 2, True)
+    plan.expect(slot + 8, 2, False)
+    plan.expect(slot + 9, 2, True)
+    case.word(slot + 14, 2, model.REG_ALARM_CLEAR, 0, exact=True)
+    plan.expect(slot + 16, 2, False)
+    cycle = case.disable(path2[-1].cycle + 12, 2)
+
+    # Path 3: saturation in I and Q. A DISABLE word in cycle t one cycle
+    # before a saturating sample's slot, ALARM_CLEAR at t + 1 and again at
+    # t + 9, the first cycle from which no sample of the old enable can set
+    # the alarm. Full-scale samples then pass through the disabled path.
+    start = case.enable(cycle, 3) + 2
+    roles = [passing(RESIDUAL_MIN + k, RESIDUAL_MIN) for k in range(SATURATE_DELAY)]
+    roles += [quiet("IQ-") for _ in range(4)]
+    flight = len(roles) + 2
+    roles += [full("IQ-", I=RESIDUAL_MIN, Q=RESIDUAL_MIN), quiet("IQ+"),
+              full("IQ-", I=RESIDUAL_MIN, Q=RESIDUAL_MIN)]
+    roles += [passing(RESIDUAL_MIN, RESIDUAL_MIN) for _ in range(12)]
+    path3 = plan.stream(3, start, roles)
+    slot = path3[flight].slot
+    disable = slot - 1
+    case.word(disable, 3, model.REG_ENABLE, 0, exact=True)
+    case.word(disable + 1, 3, model.REG_ALARM_CLEAR, 0, exact=True)
+    case.word(disable + 9, 3, model.REG_ALARM_CLEAR, 0, exact=True)
+    plan.expect(slot, 3, False)
+    plan.expect(slot + 1, 3, True)
+    plan.expect(disable + 2, 3, True)
+    plan.expect(disable + 3, 3, False)
+    plan.expect(disable + 9, 3, False)
+    plan.expect(disable + 10, 3, True)
+    for cycle in range(disable + 11, path3[-1].slot + 20):
+        plan.expect(cycle, 3, False)
+
+    # Enabled again, with full-scale samples below D, then DISABLE and
+    # ENABLE one cycle apart around a saturating sample in flight
+    start = case.enable(path3[-1].cycle + 4, 3) + 2
+    roles = [passing(RESIDUAL_MIN, RESIDUAL_MIN + k) for k in range(SATURATE_DELAY)]
+    roles += [quiet("IQ-") for _ in range(5)]
+    toggle = len(roles)
+    roles += [full("IQ-", I=RESIDUAL_MIN, Q=RESIDUAL_MIN)]
+    roles += [passing(RESIDUAL_MIN, RESIDUAL_MIN) for _ in range(SATURATE_DELAY)]
+    path3_again = plan.stream(3, start, roles, references=toggle + 1 - SATURATE_DELAY)
+    for cycle in range(start, path3_again[toggle].slot + 9):
+        plan.expect(cycle, 3, False)
+    slot = path3_again[toggle].slot
+    case.word(slot - 1, 3, model.REG_ENABLE, 0, exact=True)
+    case.word(slot, 3, model.REG_ENABLE, 1, exact=True)
+    plan.expect(slot + 9, 3, True)
+    cycle = case.word(slot + 10, 3, model.REG_ALARM_CLEAR, 0, exact=True) + 1
+    plan.expect(slot + 11, 3, True)
+    plan.expect(slot + 12, 3, False)
+
+    # Reset with saturating samples of paths 1 and 2 in flight: the set of
+    # path 1 in cycle t0 + 1 shows in t0 + 2, the last cycle before the
+    # clear, and that of path 2 in t0 + 2 never shows. A word refused in
+    # t0 shows in t0 + 2 as well.
+    cycle = case.disable(cycle + 4, 3)
+    cycle = case.enable(cycle, 1)
+    start = case.enable(cycle, 2) + 2
+    streams = {}
+    for path in (1, 2):
+        roles = [passing(RESIDUAL_MAX, RESIDUAL_MIN) for _ in range(SATURATE_DELAY)]
+        roles += [quiet("I-") for _ in range(5)]
+        roles += [full("I-", I=RESIDUAL_MIN), quiet("I-"), quiet("I-")]
+        streams[path] = plan.stream(path, start + path - 1, roles)
+    first = streams[1][-3].slot
+    require(streams[2][-3].slot == first + 1, "saturate: reset samples not in adjacent slots")
+    rst_low = first + 7
+    case.word(rst_low, 3, 0x3F, 0, exact=True)
+    ready = case.reset(rst_low)
+    require(max(streams[1][-1].cycle, streams[2][-1].cycle) <= rst_low + 1,
+            "saturate: samples after the first two cycles of the reset")
+    for cycle in range(first + 1, rst_low + 2):
+        plan.expect(cycle, 1, False)
+        plan.expect(cycle, 2, False)
+        plan.expect(cycle, 3, False)
+    plan.expect(rst_low + 2, 1, True)
+    plan.expect(rst_low + 2, 2, False)
+    plan.expect(rst_low + 2, 3, True)
+    for cycle in range(rst_low + 3, ready + 60):
+        for path in range(4):
+            plan.expect(cycle, path, False)
+
+    # Full-scale samples on every path after the reset
+    for path in range(4):
+        plan.samples += plan.stream(path, ready + 4 + path, [passing(RESIDUAL_MIN, RESIDUAL_MAX),
+                                                             passing(RESIDUAL_MAX, RESIDUAL_MIN)],
+                                    references=0)
+    case.finish(ready + 60)
+    plan.choose()
+
+    # Clear after each edge sample, whatever its outcome
+    for block in edge_blocks:
+        chosen = next(sample for sample in block if sample.role == "edge")
+        plan.expect(chosen.slot + 8, chosen.path, False)
+        plan.expect(chosen.slot + 9, chosen.path, chosen.edge[2])
+        case.word(chosen.slot + 12, chosen.path, model.REG_ALARM_CLEAR, 0)
+
+    # Clear after the full-scale sample of path 0
+    first_full = next(sample for sample in path0 if sample.role == "full")
+    plan.expect(first_full.slot + 8, 0, False)
+    plan.expect(first_full.slot + 9, 0, True)
+    case.word(first_full.slot + 12, 0, model.REG_ALARM_CLEAR, 0)
+
+    # No pass-through sample raises the alarm
+    for sample in plan.samples:
+        if sample.role == "pass":
+            plan.expect(sample.slot + 9, sample.path, False)
+
+    def check(run, trace):
+        stats = run.stats
+        saturated = {(event[1], event[2]) for event in run.events if event[0] == "saturate"}
+        planned = {(sample.slot, sample.path) for sample in plan.samples if plan.saturating(sample)}
+        require(saturated == planned, "saturate: saturated samples differ from the plan in %s"
+                % sorted(saturated ^ planned))
+        residuals = {event[1:3]: event[3] for event in run.events if event[0] == "residual"}
+        for block, component, difference, _ in plan.edge_blocks:
+            chosen = next(sample for sample in block if sample.role == "edge")
+            require(residuals[(chosen.slot, chosen.path)][component] == difference,
+                    "saturate: slot %d misses its difference %d" % (chosen.slot, difference))
+        for cycle, path, high in plan.alarm_checks:
+            require((trace[cycle][2] >> path) & 1 == high,
+                    "saturate: alarm of path %d in cycle %d is not %d" % (path, cycle, high))
+        require(stats["missing_entry"] == 1 and stats["refused"] == 1, "saturate: other alarm causes")
+        require(stats["dropped_ref"] + stats["dropped_rx"] == 0, "saturate: sample dropped")
+        for variant in (None, model.SATURATION_ALARM_AFTER_SLOT - 1,
+                        model.SATURATION_ALARM_AFTER_SLOT + 1):
+            _, other = model.run(case.rows_for_model(), case.end, taps=TAPS, saturation_alarm=variant)
+            require(model.expected_lines(other) != model.expected_lines(trace),
+                    "saturate: alarm from s + %s not told apart" % variant)
+    return case, check
+
+
 CASES = [case_reset, case_config, case_paths, case_workload, case_errors, case_modes,
-         case_load, case_burst, case_loop, case_depth, case_random]
+         case_load, case_burst, case_loop, case_depth, case_random,
+         case_saturate]
 
 
 # ----------------------------------------------------------------------------
diff -ruN a/model/pimc_model.py b/model/pimc_model.py
--- a/model/pimc_model.py	2026-12-26 09:56:03.812213245 +0000
+++ b/model/pimc_model.py	2026-12-26 09:56:03.821235180 +0000
@@ -16,6 +16,7 @@
 ENGINE_LATENCY = 16
 QUEUE_DEPTH = 6
 WRITE_AFTER_SLOT = 15
+SATURATION_ALARM_AFTER_SLOT = 9
 LOAD_AFTER_DISABLE_SLOT = 12
 DELAY_WORDS = 256
 BANK_WORDS = 64
@@ -211,8 +212,10 @@
     the loop one slot early or late, no merge, no load hold, a receive
     index counted from the enabling cycle ("enable") or from the slot of
     reference index 0 ("slot"), STAGE words taken while a load is pending,
-    APPLY swapping the shadow and working sets, and rst_n clearing the
-    block at once instead of through the synchronizer.
+    APPLY swapping the shadow and working sets, rst_n clearing the block
+    at once instead of through the synchronizer, and the alarm of a
+    saturated residual high from another cycle than s + 9, or never
+    (None, as in release 1.0).
 
     The outputs of a cycle are None until the internal reset has acted
     once. Cycle -1, before the first edge, counts as a cycle with rst_n low.
@@ -220,7 +223,7 @@
 
     def __init__(self, taps=3, write_delay=WRITE_AFTER_SLOT, merge=True, load_hold=True,
                  receive_index="accept", stage_refusal=True, apply_copies=True,
-                 reset_synchronized=True):
+                 reset_synchronized=True, saturation_alarm=SATURATION_ALARM_AFTER_SLOT):
         if not 2 <= taps <= 4:
             raise ModelError("TAPS must lie in 2 to 4")
         self.taps = taps
@@ -233,6 +236,7 @@
         self.stage_refusal = stage_refusal
         self.apply_copies = apply_copies
         self.reset_synchronized = reset_synchronized
+        self.saturation_alarm = saturation_alarm
         self.cycle = 0
         self.delay_line = [[0] * DELAY_WORDS for _ in range(PATHS)]
         self.stats = Counter()
@@ -626,10 +630,18 @@
                 predict_q += term[1]
 
         # Residual
-        ei = saturate(round_half_away(4 * ri - predict_i), 16)
-        eq = saturate(round_half_away(4 * rq - predict_q), 16)
-        if ei != round_half_away(4 * ri - predict_i) or eq != round_half_away(4 * rq - predict_q):
+        difference = (4 * ri - predict_i, 4 * rq - predict_q)
+        rounded = [round_half_away(value) for value in difference]
+        ei = saturate(rounded[0], 16)
+        eq = saturate(rounded[1], 16)
+        self.events.append(("residual", cycle, path, difference))
+
+        # Saturation alarm, set in cycle 8 of the sample
+        if (ei, eq) != tuple(rounded):
             self.stats["saturated"] += 1
+            self.events.append(("saturate", cycle, path))
+            if self.saturation_alarm is not None:
+                self._set_alarm(cycle + self.saturation_alarm, path)
         self.stats["segment_%d" % segment] += 1
         self.stats["cancelled"] += 1
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 09:56:03.812255024 +0000
+++ b/model/test_model.py	2026-12-26 09:56:03.821561682 +0000
@@ -130,6 +130,91 @@
         self.assertEqual(values[6:], [(0, -4064, 0)] * 2)
 
 
+class Saturation(unittest.TestCase):
+    """Path 0 predicts 4064 in I for x = 8192 + 0j, as in test_cancel_one_sample.
+    Receive samples 0 to 5 pass through at full scale. Sample 6 (-28704)
+    gives e = -32768 exactly, and sample 7 (-28705) gives -32769, which
+    saturates."""
+
+    def run_case(self, clear=None, refused=False, rst_low=None, **options):
+        bench = Bench(**options)
+        cycle = READY
+        bench.config(cycle, 0, model.REG_STAGE_DIRECT, 1024 << 12)
+        for point in range(8, 12):
+            cycle += 8
+            bench.config(cycle, 0, model.REG_LOAD, point)
+        cycle += 8
+        bench.config(cycle, 0, model.REG_ENABLE, 1)
+        start = cycle + 4
+        receives = [(-32768, -32768)] * 6 + [(-28704, 0), (-28705, 0)]
+        inputs = {}
+        for k, value in enumerate(receives):
+            inputs[start + 4 * k] = dict(ref_valid=1, ref_data=model.join_sample(8192, 0), rx_valid=1,
+                                         rx_data=model.join_sample(*value))
+        slot = bench.model.next_slot(start + 4 * 7 + 1, 0)
+        if refused:
+            inputs[start + 4 * 7 + 1] = dict(ref_valid=1, ref_tag=1, ref_data=word(0, 0x3F, 0))
+        if clear is not None:
+            inputs[slot + clear] = dict(ref_valid=1, ref_tag=1, ref_data=word(0, model.REG_ALARM_CLEAR, 0))
+        for cycle in sorted(inputs):
+            bench.run_to(cycle, **inputs[cycle])
+        if rst_low is not None:
+            for cycle in range(slot + rst_low, slot + rst_low + 3):
+                bench.run_to(cycle, rst_n=0)
+        bench.run_to(slot + 30)
+        return bench, slot
+
+    def alarm(self, bench, cycle):
+        return bench.outputs[cycle][1]
+
+    def check_set(self, bench, slot):
+        self.assertIn((slot + 8, (0, -32768, 0)), bench.residuals())
+        self.assertIn((slot + 4, (0, -32768, 0)), bench.residuals())
+        for cycle in range(READY, slot + 9):
+            self.assertEqual(self.alarm(bench, cycle), 0, cycle)
+        self.assertEqual(self.alarm(bench, slot + 9), 1)
+
+    def test_alarm_from_s_plus_9(self):
+        bench, slot = self.run_case()
+        self.check_set(bench, slot)
+        self.assertEqual(self.alarm(bench, slot + 30), 1)
+        self.assertEqual(bench.model.stats["saturated"], 1)
+
+    def test_check_rejects_other_set_cycles(self):
+        for variant in (None, model.SATURATION_ALARM_AFTER_SLOT - 1,
+                        model.SATURATION_ALARM_AFTER_SLOT + 1):
+            with self.assertRaises(AssertionError):
+                self.check_set(*self.run_case(saturation_alarm=variant))
+
+    def test_clear_in_set_cycle(self):
+        # Word in s + 7, decoded in s + 8 with the set, which wins
+        bench, slot = self.run_case(clear=7)
+        self.check_set(bench, slot)
+        self.assertEqual(self.alarm(bench, slot + 10), 1)
+
+    def test_clear_after_set(self):
+        bench, slot = self.run_case(clear=8)
+        self.check_set(bench, slot)
+        self.assertEqual(self.alarm(bench, slot + 10), 0)
+
+    def test_clear_before_set(self):
+        bench, slot = self.run_case(clear=6, refused=True)
+        self.assertEqual(self.alarm(bench, slot + 7), 1)
+        self.assertEqual(self.alarm(bench, slot + 8), 0)
+        self.assertEqual(self.alarm(bench, slot + 9), 1)
+
+    def test_reset_clears_pending_set(self):
+        # rst_n low from s + 7: the set shows in t0 + 2, the last cycle
+        # before the clear. From s + 6 the set falls in the cleared cycle.
+        bench, slot = self.run_case(rst_low=7)
+        self.assertEqual(self.alarm(bench, slot + 9), 1)
+        self.assertEqual(self.alarm(bench, slot + 10), 0)
+        bench, slot = self.run_case(rst_low=6)
+        self.assertEqual(self.alarm(bench, slot + 8), 0)
+        for cycle in range(slot + 9, slot + 31):
+            self.assertEqual(self.alarm(bench, cycle), 0, cycle)
+
+
 class Reset(unittest.TestCase):
 
     def traffic_with_reset(self, **options):
