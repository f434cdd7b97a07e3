diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -28,27 +28,36 @@
     return word
 
 
-def write_lines(folder, name, lines):
+def write_lines(folder, name, lines, header=None):
+    if header is not None:
+        lines = [f"// {header}"] + list(lines)
     with open(os.path.join(folder, name), "w", newline="\n") as handle:
         handle.write("\n".join(lines) + "\n")
 
 
 def write_top_case(folder, rows, valids, delays, control, outputs=None,
-                   acc_list=(), delay_list=()):
+                   acc_list=(), delay_list=(), limit_list=(), header=None):
     os.makedirs(folder, exist_ok=True)
     write_lines(folder, "input.hex",
                 [f"{(int(valid) << 512) | pack(row, 8):0129x}"
-                 for row, valid in zip(rows, valids)])
-    write_lines(folder, "delays.hex", [f"{int(d) & 0x3FF:03x}" for d in delays])
-    write_lines(folder, "control.hex", [f"{value:08x}" for value in control])
+                 for row, valid in zip(rows, valids)], header)
+    write_lines(folder, "delays.hex", [f"{int(d) & 0x3FF:03x}" for d in delays],
+                header)
+    write_lines(folder, "control.hex", [f"{value:08x}" for value in control],
+                header)
     if outputs is not None:
         write_lines(folder, "output.hex",
-                    [f"{pack(row, 10):0160x}" for row in outputs])
+                    [f"{pack(row, 10):0160x}" for row in outputs], header)
     if acc_list:
         write_lines(folder, "acc.hex",
-                    [f"{int(a) & 0xFFFFFFFF:08x}" for acc in acc_list for a in acc])
+                    [f"{int(a) & 0xFFFFFFFF:08x}" for acc in acc_list for a in acc],
+                    header)
         write_lines(folder, "delays_after.hex",
-                    [f"{int(d) & 0x3FF:03x}" for ds in delay_list for d in ds])
+                    [f"{int(d) & 0x3FF:03x}" for ds in delay_list for d in ds],
+                    header)
+    if limit_list:
+        write_lines(folder, "limit.hex", [f"{value:02x}" for value in limit_list],
+                    header)
 
 
 def control_words(run, adapt, step, updates):
@@ -61,11 +70,12 @@
 # -----------------------------------------------------------------------------
 
 def run_top(rows, valids, delays, run=False, adapt=False, step=1, updates=0,
-            order=None):
+            order=None, limit_list=None):
     """Presents one line per cycle, then idles with adc_valid low.
 
     Idling continues until the pipeline has drained and the given number
-    of updates has completed.
+    of updates has completed. LIMIT after each update is appended to
+    limit_list when one is given.
     """
     top = model.Top(delays, run=run, adapt=adapt, step=step, order=order)
     outputs = []
@@ -80,6 +90,8 @@
         if top.updates > len(acc_list):
             acc_list.append(top.acc.copy())
             delay_list.append(top.delays.copy())
+            if limit_list is not None:
+                limit_list.append(top.limit)
 
     for row, valid in zip(rows, valids):
         step_once(row, valid)
@@ -242,12 +254,115 @@
     return f"{count} input rows, {len(outputs)} output rows"
 
 
+# -----------------------------------------------------------------------------
+# Limit flags
+# -----------------------------------------------------------------------------
+
+# Delay presets of the limits cases and of the testbench's LIMIT run. In
+# "low_first" lanes 1, 4 and 7 sit at -512, lanes 2 and 5 step past it, and
+# lanes 3 and 6 step exactly onto it, and it updates to "low", where every
+# lane but 0 sits at -512. In "low_partial" only lanes 1, 2 and 7 do. The
+# high presets do the same at +511.
+LIMIT_PRESETS = {
+    "low_first": (0, -512, -498, -497, -512, -498, -497, -512),
+    "low": (0, -512, -512, -512, -512, -512, -512, -512),
+    "low_partial": (0, -512, -512, -400, -300, -200, -100, -512),
+    "high_first": (0, 511, 497, 496, 511, 497, 496, 511),
+    "high": (0, 511, 511, 511, 511, 511, 511, 511),
+}
+LIMIT_LANES = {"low_first": range(1, 8), "low": range(1, 8),
+               "low_partial": (1, 2, 7), "high_first": range(1, 8),
+               "high": range(1, 8)}
+LIMIT_CASES = {
+    "limits_low": ("low_first", "low", "low_partial"),
+    "limits_high": ("high_first", "high"),
+}
+LIMIT_SEEDS = {"limits_low": 106, "limits_high": 107}
+LIMIT_FIRST = (1 << 1) | (1 << 2) | (1 << 4) | (1 << 5) | (1 << 7)
+LIMIT_STEP = 15
+LIMIT_MARGIN = 50000
+LIMIT_SEARCH = 3000
+LIMIT_ROWS = 270
+
+
+def limit_margin(row, presets):
+    """Smallest D of a constant-row stream, signed toward each lane's limit.
+
+    D is taken over one row of the periodic stream. A positive margin
+    drives every lane of LIMIT_LANES below -512 or above +511 with each of
+    the presets, away from lane 0 at delay 0.
+    """
+    margin = None
+    for name in presets:
+        delays = LIMIT_PRESETS[name]
+        y = model.output_rows(row, row, np.array(delays))[0]
+        z = model.capture(y)
+        e = z * (np.roll(z, -1) - np.roll(z, 1))
+        acc = e.reshape(-1, model.LANES).sum(axis=0)
+        for lane in LIMIT_LANES[name]:
+            toward = 1 if delays[lane] < 0 else -1
+            value = toward * int(acc[lane] - acc[0])
+            margin = value if margin is None else min(margin, value)
+    return margin
+
+
+def limit_row(name):
+    """Constant input row of a limits case, by a seeded hill climb on limit_margin()."""
+    rng = np.random.default_rng(LIMIT_SEEDS[name])
+    presets = LIMIT_CASES[name]
+    row = rng.integers(-60, 61, model.ROW_SAMPLES)
+    margin = limit_margin(row, presets)
+    for _ in range(LIMIT_SEARCH):
+        trial = row.copy()
+        k = int(rng.integers(model.ROW_SAMPLES))
+        trial[k] = np.clip(trial[k] + int(rng.integers(-40, 41)), -127, 127)
+        trial_margin = limit_margin(trial, presets)
+        if trial_margin >= margin:
+            row, margin = trial, trial_margin
+    if margin < LIMIT_MARGIN:
+        raise RuntimeError(f"{name} row reaches a margin of {margin} only")
+    return row
+
+
+def limit_case(root, name, order=None):
+    row = limit_row(name)
+    first, after = LIMIT_CASES[name][:2]
+    rows = np.tile(row, (LIMIT_ROWS, 1))
+    valids = np.ones(LIMIT_ROWS, dtype=bool)
+    delays = np.array(LIMIT_PRESETS[first])
+    limit_list = []
+    outputs, acc_list, delay_list = run_top(rows, valids, delays, run=True,
+                                            adapt=True, step=LIMIT_STEP,
+                                            updates=1, order=order,
+                                            limit_list=limit_list)
+    if (limit_list[0] != LIMIT_FIRST
+            or list(delay_list[0]) != list(LIMIT_PRESETS[after])):
+        raise RuntimeError(f"{name} case does not clamp lanes 1, 2, 4, 5 and 7")
+    write_top_case(os.path.join(root, name), rows, valids, delays,
+                   control_words(True, True, LIMIT_STEP, 1), outputs, acc_list,
+                   delay_list, limit_list,
+                   header=f"generated by model/gen_cases.py ({name}), do not edit")
+    return (f"{rows.shape[0]} input rows, {len(outputs)} output rows, margin "
+            f"{limit_margin(row, LIMIT_CASES[name])}, LIMIT {limit_list[0]:02x} "
+            f"after 1 update")
+
+
+def limits_low(root, order=None):
+    return limit_case(root, "limits_low", order)
+
+
+def limits_high(root, order=None):
+    return limit_case(root, "limits_high", order)
+
+
 CASES = {
     "farrow_a": farrow_a,
     "gaps": gaps,
     "clipped": clipped,
     "estimator": estimator,
     "lane_random": lane_random,
+    "limits_low": limits_low,
+    "limits_high": limits_high,
 }
 
 
diff -ruN a/model/skeq_model.py b/model/skeq_model.py
--- a/model/skeq_model.py
+++ b/model/skeq_model.py
@@ -181,17 +181,35 @@
     return acc
 
 
+def stepped_delays(delays, acc, step):
+    """Delays after one sign-sign step against lane 0, before the clamp."""
+    stepped = np.array(delays, dtype=np.int64)
+    for lane in range(1, LANES):
+        difference = int(acc[lane]) - int(acc[0])
+        if difference > 0:
+            stepped[lane] -= step
+        elif difference < 0:
+            stepped[lane] += step
+    return stepped
+
+
 def update(delays, acc, step, adapt):
     delays = np.array(delays, dtype=np.int64)
     if not adapt:
         return delays
+    return np.clip(stepped_delays(delays, acc, step), DELAY_MIN, DELAY_MAX)
+
+
+def limit_flags(delays, acc, step, adapt):
+    """LIMIT bits that an update sets, bit p for each lane p that it clamps."""
+    if not adapt:
+        return 0
+    stepped = stepped_delays(delays, acc, step)
+    flags = 0
     for lane in range(1, LANES):
-        difference = int(acc[lane]) - int(acc[0])
-        if difference > 0:
-            delays[lane] = max(delays[lane] - step, DELAY_MIN)
-        elif difference < 0:
-            delays[lane] = min(delays[lane] + step, DELAY_MAX)
-    return delays
+        if stepped[lane] < DELAY_MIN or stepped[lane] > DELAY_MAX:
+            flags |= 1 << lane
+    return flags
 
 
 def block_accumulators(input_rows, delays_old, delays_new, order=None):
@@ -259,7 +277,13 @@
     row, in the output register in cycle j + 2 + lane_pipeline(), which is
     j + 10 at order 2 and j + 12 at order 3. hold and lane_en are the
     rate-domain values of the hold and LANE_EN in that cycle. Registers
-    (delays, run, shot, adapt, step) may be written between cycles.
+    (delays, run, shot, adapt, step) may be written between cycles, and
+    take effect in the next one.
+
+    An update in cycle() changes the delays for the next cycle and sets
+    the LIMIT bits (limit) in that same next cycle. clear_limit() is a
+    write of LIMIT between cycles, so a write right after the call that
+    updated takes effect in the cycle in which the bits are set.
     """
 
     def __init__(self, delays=(0,) * LANES, run=False, adapt=False, step=1,
@@ -273,6 +297,8 @@
         self.acc = np.zeros(LANES, dtype=np.int64)
         self.updates = 0
         self.update_cycles = []
+        self.limit = 0
+        self.limit_set = 0
 
         self.input_row = np.zeros(ROW_SAMPLES, dtype=np.int64)
         self.input_valid = False
@@ -288,7 +314,13 @@
         self.block = np.zeros((BLOCK_ROWS, ROW_SAMPLES), dtype=np.int64)
         self.cycle_count = 0
 
+    def clear_limit(self, value):
+        """Write of LIMIT: a 1 clears its bit, unless this cycle's update set it."""
+        self.limit &= ~(value & 0xFE & ~self.limit_set)
+
     def cycle(self, adc_data, adc_valid, hold=False, lane_en=0xFF):
+        self.limit_set = 0
+
         # output register and the forced-low window
         blocking = hold or lane_en != 0xFF
         self.blocked.popleft()
@@ -342,6 +374,9 @@
         self.count += 1
         if self.count == ESTIMATE_CYCLES:
             self.acc = detector(self.block)
+            self.limit_set = limit_flags(self.delays, self.acc, self.step,
+                                         self.adapt)
+            self.limit |= self.limit_set
             self.delays = update(self.delays, self.acc, self.step, self.adapt)
             self.updates += 1
             self.update_cycles.append(self.cycle_count)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -316,6 +316,142 @@
     assert model.update([0, -512] + [0] * 6, [0, 1] + [0] * 6, 15, True)[1] == -512
 
 
+# -----------------------------------------------------------------------------
+# Limit flags
+# -----------------------------------------------------------------------------
+
+def test_limit_flags_mark_clamped_lanes():
+    # D > 0 on lanes 1 to 3, D < 0 on lanes 4 to 6, D = 0 on lane 7
+    acc = [0, 5, 5, 5, -5, -5, -5, 0]
+    delays = [0, -512, -498, -497, 511, 497, 496, -512]
+    flags = model.limit_flags(delays, acc, 15, adapt=True)
+    assert flags == (1 << 1) | (1 << 2) | (1 << 4) | (1 << 5)
+    assert list(model.update(delays, acc, 15, True)) == [0, -512, -512, -512,
+                                                         511, 511, 511, -512]
+
+    assert model.limit_flags(delays, acc, 15, adapt=False) == 0
+    assert model.limit_flags(delays, acc, 0, adapt=True) == 0
+    assert model.limit_flags(delays, [0] * 8, 15, adapt=True) == 0
+    assert model.limit_flags([0, -512] + [0] * 6, [0, 1] + [0] * 6, 1, True) == 2
+    assert model.limit_flags([0, 511] + [0] * 6, [0, -1] + [0] * 6, 1, True) == 2
+    assert model.limit_flags([-512] * 8, [-5] + [0] * 7, 15, True) == 0xFE
+
+
+def test_limit_flags_agree_with_update():
+    rng = np.random.default_rng(15)
+    for _ in range(2000):
+        delays = rng.integers(-512, 512, 8)
+        acc = rng.integers(-3, 4, 8)
+        step = int(rng.integers(0, 16))
+        stepped = model.stepped_delays(delays, acc, step)
+        after = model.update(delays, acc, step, True)
+        flags = model.limit_flags(delays, acc, step, True)
+        assert flags & 1 == 0
+        for lane in range(1, 8):
+            assert bool(flags >> lane & 1) == (stepped[lane] != after[lane])
+
+
+@pytest.fixture(scope="module")
+def limit_row():
+    return gen_cases.limit_row("limits_low")
+
+
+def cycles_to_update(top, row, limit=model.BLOCK_CYCLES + 40):
+    for _ in range(limit):
+        updates = top.updates
+        top.cycle(row, True)
+        if top.updates > updates:
+            return True
+    return False
+
+
+def test_limit_set_by_update_and_cleared_by_write(limit_row):
+    row = limit_row
+    delays = gen_cases.LIMIT_PRESETS["low"]
+    top = model.Top(delays, run=True, adapt=True, step=15)
+    assert cycles_to_update(top, row)
+    assert top.limit == 0xFE
+    assert list(top.delays) == list(delays)
+
+    # a write in the cycle of the update leaves the clamped bits set
+    top.clear_limit(0xFF)
+    assert top.limit == 0xFE
+    top.cycle(row, True)
+    top.clear_limit(0x00)
+    assert top.limit == 0xFE
+    top.clear_limit(0x01)
+    assert top.limit == 0xFE
+    top.clear_limit(0x0C)
+    assert top.limit == 0xF2
+    top.clear_limit(0xFFFF)
+    assert top.limit == 0
+
+    # the next update sets every bit again
+    assert cycles_to_update(top, row)
+    assert top.limit == 0xFE
+
+
+def test_limit_set_wins_over_write_of_its_cycle_only(limit_row):
+    row = limit_row
+    delays = gen_cases.LIMIT_PRESETS["low_partial"]
+    top = model.Top(delays, run=True, adapt=True, step=15)
+    top.limit = 0xFE
+    assert cycles_to_update(top, row)
+    assert top.limit_set == (1 << 1) | (1 << 2) | (1 << 7)
+    top.clear_limit(0xFE)
+    assert top.limit == top.limit_set
+    top.cycle(row, True)
+    top.clear_limit(0xFE)
+    assert top.limit == 0
+
+
+@pytest.mark.parametrize("adapt, step", [(False, 15), (True, 0)])
+def test_limit_not_set_without_adapt_or_step(limit_row, adapt, step):
+    row = limit_row
+    delays = gen_cases.LIMIT_PRESETS["low"]
+    top = model.Top(delays, run=True, adapt=adapt, step=step)
+    assert cycles_to_update(top, row)
+    assert top.limit == 0
+    assert list(top.delays) == list(delays)
+
+
+def test_limit_not_set_by_equal_accumulators():
+    top = model.Top(gen_cases.LIMIT_PRESETS["low"], run=True, adapt=True,
+                    step=15)
+    assert cycles_to_update(top, np.full(64, 37, dtype=np.int64))
+    assert not top.acc.any()
+    assert top.limit == 0
+
+
+def test_limit_not_set_by_abandoned_block(limit_row):
+    row = limit_row
+    top = model.Top(gen_cases.LIMIT_PRESETS["low"], run=True, adapt=True,
+                    step=15)
+    for cycle in range(model.BLOCK_CYCLES + 200):
+        top.cycle(row, True, lane_en=0x7F if cycle == 4000 else 0xFF)
+    assert top.updates == 0
+    assert top.limit == 0
+    assert cycles_to_update(top, row)
+    assert top.limit == 0xFE
+
+
+@pytest.mark.parametrize("case", ["limits_low", "limits_high"])
+def test_limit_rows_drive_lanes_to_their_limits(case):
+    row = gen_cases.limit_row(case)
+    step = gen_cases.LIMIT_STEP
+    presets = gen_cases.LIMIT_CASES[case]
+    assert gen_cases.limit_margin(row, presets) >= gen_cases.LIMIT_MARGIN
+    for name in presets:
+        delays = gen_cases.LIMIT_PRESETS[name]
+        acc = model.detector(model.capture(np.tile(
+            model.output_rows(row, row, np.array(delays))[0],
+            model.BLOCK_ROWS)))
+        flags = model.limit_flags(delays, acc, step, True)
+        clamped = [lane for lane in gen_cases.LIMIT_LANES[name]
+                   if delays[lane] - step < -512 or delays[lane] + step > 511]
+        assert flags == sum(1 << lane for lane in clamped), name
+
+
 def test_late_lane_steps_its_delay_down():
     rng = np.random.default_rng(5)
     skews = np.zeros(8)
