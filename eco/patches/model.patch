--- a/model/btt_model.py
+++ b/model/btt_model.py
@@ -1,6 +1,8 @@
 #!/usr/bin/env python3
 
 import bisect
+import contextlib
+import io
 import math
 import os
 import sys
@@ -30,6 +32,7 @@
 REG_PERIOD_MIN = 0x005
 REG_PERIOD_MAX = 0x006
 REG_LOCK_TOLERANCE = 0x007
+LOCK_TOLERANCE_RESET = 0x03_0000   # RELATIVE 3, ABSOLUTE 0
 REG_GUARD_SHIFT = 0x008
 REG_BLADE_COUNT = 0x009
 REG_HALF_PITCH = 0x00A
@@ -250,6 +253,12 @@
 
 # INDEXER AND FIT
 
+def lock_window(register, period):
+    relative = (register >> 16) & 0xFF
+    absolute = register & 0xFFFF
+    return relative * (period >> 8) + absolute
+
+
 class Spool:
     def __init__(self):
         self.seeded = False
@@ -284,6 +293,7 @@
         self.numbered = []
         self.paths = {"held": 0, "previous to last": 0, "previous": 0, "updates": 0, "far": 0,
                       "one unit past the half pitch": 0}
+        self.decisions = []
 
     def count(self, index):
         self.counters[index] = min(0xFFFF, self.counters[index] + 1)
@@ -315,12 +325,17 @@
             spool.locked = False
             spool.last = time
             spool.phase_error = 0
+            self.decisions.append({"stage": stage, "time": time, "outcome": "seed"})
             return
         distance = min((time - spool.last) % TIME_MOD, (1 << 32) - 1)
         period = distance >> 8
-        tolerance = config["lock_tolerance"]
+        window = lock_window(config["lock_tolerance"], spool.period)
         in_window = config["period_min"] <= period <= config["period_max"]
-        if in_window and (not spool.locked or abs(period - spool.period) <= tolerance):
+        decision = {"stage": stage, "time": time, "distance": distance, "period": period,
+                    "last_period": spool.period, "window": window, "locked": spool.locked}
+        self.decisions.append(decision)
+        if in_window and (not spool.locked or abs(period - spool.period) <= window):
+            decision["outcome"] = "accept"
             self.count(REVOLUTION[stage])
             spool.previous_valid = spool.locked
             spool.closes = (time >> 8) + (period >> config["guard_shift"])
@@ -347,8 +362,10 @@
             spool.held = {}
             return
         self.count(OPR_REJECT[stage])
-        if period < config["period_min"] or (spool.locked and period < spool.period - tolerance):
+        if spool.locked and (period < config["period_min"] or period < spool.period - window):
+            decision["outcome"] = "glitch"
             return
+        decision["outcome"] = "long"
         self.discard(stage, spool)
         spool.locked = False
         spool.last = time
@@ -547,7 +564,7 @@
 def base_config(case):
     config = {
         "cfd_delay": 2, "cfd_fraction": 4, "holdoff": 32,
-        "period_min": 64_000, "period_max": 8_200_000, "lock_tolerance": 4096, "guard_shift": 8,
+        "period_min": 64_000, "period_max": 8_200_000, "lock_tolerance": LOCK_TOLERANCE_RESET, "guard_shift": 8,
         "threshold": 200, "half_pitch": None,
     }
     config.update(case.get("registers", {}))
@@ -834,6 +851,16 @@
     for path in case.get("paths", ()):
         if not sum(core.paths[path] for core in cores):
             problems.append(f"no arrival took the {path} path")
+    locked = [decision for core in cores for decision in core.decisions if decision.get("locked")]
+    for stage, sign, extra, outcome in case.get("window_edges", ()):
+        if not any(decision["stage"] == stage and decision["outcome"] == outcome
+                   and decision["period"] - decision["last_period"] == sign * decision["window"] + extra
+                   for decision in locked):
+            problems.append(f"stage {stage} has no {outcome} at a period change of {sign:+d} W {extra:+d}")
+    for stage in case.get("wide_window", ()):
+        if not any(decision["stage"] == stage and decision["outcome"] == "accept"
+                   and decision["period"] < decision["last_period"] < decision["window"] for decision in locked):
+            problems.append(f"stage {stage} accepts no shorter turn while the window exceeds the period")
     flagged = sum(word >> 63 for word, _ in records)
     if "flagged" in case and flagged != case["flagged"]:
         problems.append(f"{flagged} of {len(records)} records flagged")
@@ -928,6 +955,13 @@
     fits = report_fit(case, [sweep for sweep in sweeps if sweep["finish"] < sweep["end"]])
     if "paths" in case:
         print("  arrivals by path: " + ", ".join(f"{path} {count}" for path, count in core.paths.items()))
+    if "window_edges" in case:
+        for decision in core.decisions:
+            change = decision.get("period", 0) - decision.get("last_period", 0)
+            if decision.get("locked") and (decision["outcome"] != "accept" or abs(change) > 1):
+                print(f"  stage {decision['stage']} OPR at {decision['time'] >> 8}: period {decision['period']}, "
+                      f"last {decision['last_period']}, change {change:+d}, W {decision['window']}, "
+                      f"{decision['outcome']}")
     # The model must find the order put in, with the amplitude within four units of its scale, or within the
     # case's deflection limit where that is wider.
     limit = case.get("deflection_limit")
@@ -981,6 +1015,12 @@
     # probes off the 16-bit steps those blades show what angle rounding leaves in the amplitude. ADC noise
     # is no part of the specified floor, so the quiet blades give full-height pulses, which keeps the noise's
     # share of their amplitude near 20 units.
+    # LOCK_TOLERANCE is written with its reset value, a window of 906 samples here, and spool 1 gives a
+    # reference glitch 1,000 samples ahead of its third pulse (window_glitch_60k). The glitch must be counted
+    # and ignored, so the swept revolution keeps its period and every blade its number. The value is written
+    # because in a two-state simulation the registers behind the configuration clock gate can miss the first
+    # reset and keep their start values. The glitch is on spool 1 because the bench times the stage 0 sweep
+    # from the reference pulses it sees, and it takes every crossing for one.
     blades = 128
     period = 77_500                     # 60,000 rpm at 77.5 MS/s
     return {
@@ -993,6 +1033,7 @@
                                            3 + (blade * 7 + stage) % 26, 0.05 * blade, 0.0),
         "quiet": quiet_blade,
         "pulse_height": lambda stage, blade: 900 if quiet_blade(stage, blade) else 560 + 16 * (blade % 12),
+        "opr_glitch": [(1, 2 - 1000 / period)],
         "numbering": True,
         "samples": 2 * period + 1300 + 2 * (blades * 128 // LANES) + 1500,
         "baseline": 64, "noise_mask": 7, "seed": 0xACE1, "rise": 8, "fall": 12,
@@ -1066,12 +1107,16 @@
 def dr_speed():
     # Spool 0 accelerates by 8 samples a revolution and spool 1 decelerates by 6. The detectors run with
     # another delay, fraction and threshold, and the host reads the tables all along.
+    # LOCK_TOLERANCE is RELATIVE 5 (W = 45 samples at spool 1's speed), and spool 1's sixth turn is 41 samples
+    # longer than its fifth. That turn must be accepted, which it is only if every RELATIVE bit is summed at
+    # its own weight: 4 * floor(P / 256) is 36.
     return {
         "blades": [16, 11],
         "blade_angles": [blade_angle_table(16, 60, 23), blade_angle_table(11, 60, 24)],
-        "profiles": [[(9.5, 3600, 3520)], [(10.5, 2500, 2560)]],
+        "profiles": [[(9.5, 3600, 3520)], [(5, 2500, 2530), (1, 2568, 2568), (4.5, 2535, 2560)]],
         "spool_start": [300, 900],
-        "registers": dict(FAST_REGISTERS, cfd_delay=3, cfd_fraction=6, holdoff=20, threshold=160),
+        "registers": dict(FAST_REGISTERS, lock_tolerance=5 << 16, cfd_delay=3, cfd_fraction=6, holdoff=20,
+                          threshold=160),
         "vibration": lambda stage, blade: (0.6 + 0.1 * (blade % 5), 2 + (5 * blade + 3 * stage) % 24,
                                            0.4 * blade, 0.3),
         "samples": 30_000,
@@ -1151,6 +1196,10 @@
 def dr_opr():
     # A core reset in mid-revolution, two reference glitches and a missing reference pulse on spool 0,
     # and spool 1 slowed below the minimum speed for about three turns. A hold-off of 10 acts as 16.
+    # A third glitch on spool 0 comes 0.45 turn after the first reference pulse after the reset, while the
+    # spool is seeded but not locked. It is shorter than PERIOD_MIN, so it re-seeds the spool, which then
+    # locks onto a period of 0.55 turn and loses the lock at the next pulse. The sweeps of turns 5 and 6 are
+    # therefore lost, where ignoring the glitch would have kept them.
     registers = dict(FAST_REGISTERS, period_max=4890, cfd_delay=4, cfd_fraction=7, holdoff=10)
     return {
         "blades": [12, 10],
@@ -1161,7 +1210,7 @@
         "vibration": lambda stage, blade: (0.8 + 0.1 * (blade % 4), 1 + (7 * blade + stage) % 30,
                                            0.5 * blade, 0.0),
         "missing_opr": {(0, 10)},
-        "opr_glitch": [(0, 7.4), (0, 8.7)],
+        "opr_glitch": [(0, 4.45), (0, 7.4), (0, 8.7)],
         "samples": 47_000,
         "baseline": 64, "noise_mask": 7, "seed": 0x7A11, "rise": 8, "fall": 12,
         "actions": [(10_800, ACTION_CORE_RESET, 0)],
@@ -1238,10 +1287,10 @@
 
 def dr_slow_ramp():
     # Spool 0 speeds up and spool 1 slows down near the lowest speed, each at a steady rpm/s that changes the
-    # period by P / 257 to P / 262 a revolution, just inside the largest tracked acceleration, with
-    # LOCK_TOLERANCE at the value that covers it. On each spool three blades have their slots less than one
-    # unit from the reference pulse on one probe each, and the vibration puts their pulses on the other side
-    # of it: early arrivals are held for the next revolution, and late ones go back to the previous
+    # period by P / 257 to P / 262 a revolution, just inside the largest tracked acceleration. LOCK_TOLERANCE
+    # holds its reset value, whose window of 3P / 256 covers that. On each spool three blades have their slots
+    # less than one unit from the reference pulse on one probe each, and the vibration puts their pulses on the
+    # other side of it: early arrivals are held for the next revolution, and late ones go back to the previous
     # revolution after its reference pulse. The held blades are flagged in the first sweep, because their
     # early pulse came before the spool locked.
     # In the third revolution one noise pulse a spool comes 240 units ahead of a blade. HALF_PITCH keeps its
@@ -1253,7 +1302,7 @@
          [(4.01, 7_850_000, 7_850_000 + 4.01 * 30_500, "rpm")]],
         [500, 300_000],
         lambda stage, blade: (degrees(SLOW_PERIOD, 0.005), 7 - 3 * stage, 0.05 * blade, 0.2),
-        {"lock_tolerance": 31_250, "half_pitch": [256, 256]})
+        {"half_pitch": [256, 256]})
     case["blade_angles"] = [slow_blade_angles(0, ((2, 0), (7, 0), (1, -1))),
                             slow_blade_angles(1, ((4, 0), (7, 0), (0, -1)))]
     case["extra"] = [(0, 3, 2, 70, -240 / 512), (1, 6, 2, 41, -240 / 512)]
@@ -1269,8 +1318,9 @@
     # Spool 0 speeds up at a steady rpm/s that changes the period by about P / 64 a revolution, four times the
     # tracked limit. Every blade keeps its number and no deflection saturates, but the curvature left over
     # grows to about 0.02 degree and swamps the blades' 0.003 degree. Spool 1 slows down by P / 64 for three
-    # revolutions and then by more than LOCK_TOLERANCE, so that the fourth reference pulse is rejected and the
-    # spool seeded again.
+    # revolutions and then by about P / 37, so that the fourth reference pulse is rejected and the spool seeded
+    # again. The lock window is 5P / 256 (RELATIVE 5), which takes the changes of up to 4.2P / 256 and rejects
+    # the one of 7P / 256.
     # In spool 1's third revolution no pulse comes from 0.30 to 0.36 of the turn. The drift then outgrows the
     # update window, the phase error stays behind, and from about 0.6 of the turn arrivals go to the next
     # blade up. Every record of that sweep must be flagged, including the 66 blades that lost no pulse.
@@ -1279,7 +1329,7 @@
          [(3, 7_450_000, 7_450_000 + 3 * 117_000, "rpm"), (1.01, 7_950_000, 7_950_000)]],
         [500, 300_000],
         lambda stage, blade: (degrees(SLOW_PERIOD, 0.003), 6, 0.05 * blade, 0.2),
-        {"lock_tolerance": 130_000})
+        {"lock_tolerance": 5 << 16})
     case["missing"] = {(1, 2, blade, probe) for blade, angle in enumerate(case["blade_angles"][1]) for probe in range(PROBES)
                        if 0.30 <= ((angle * 256 + PROBE_ANGLES[1][probe]) % PROBE_TURN) / PROBE_TURN < 0.36}
     case["neighbours"] = {(1, 2), (1, 3)}
@@ -1288,10 +1338,96 @@
     return case
 
 
+def period_shift(case, core, stage, place, target):
+    # Samples by which the OPR at this place (in turns) must move for the model to measure the target period
+    # in the middle of its sample, or 0 where it already does
+    peak = turn_time(case["profiles"][stage], case["spool_start"][stage], place) * 256
+    decision = min((decision for decision in core.decisions if decision["stage"] == stage),
+                   key=lambda decision: abs(decision["time"] - peak))
+    if "distance" not in decision:
+        raise SystemExit(f"dr_window: no period measured at turn {place:.2f} of stage {stage}")
+    if callable(target):
+        target = target(decision["last_period"], decision["window"])
+    error = target * 256 + 128 - decision["distance"]
+    return error / 256 if abs(error) > 64 else 0
+
+
+def settle_window_turns(case, plans):
+    # A plan lists the turns of one spool as (target, glitch). The target is the period that the model must
+    # measure at the OPR closing the turn, in samples or as a function of the last accepted period and its
+    # window, and a glitch within the turn is given the same way. Turns and glitches move until the model's
+    # own arrival times give exactly those periods. A turn whose closing OPR is missing keeps its length.
+    lengths = [[float(3000 if callable(target) else target) for target, _ in plan] for plan in plans]
+    glitches = {(stage, turn): 1000.0 for stage, plan in enumerate(plans) for turn, (_, glitch) in enumerate(plan)
+                if glitch}
+    for _ in range(12):
+        case["profiles"] = [[(1, length, length) for length in stage_lengths] for stage_lengths in lengths]
+        case["opr_glitch"] = [(stage, turn + offset / lengths[stage][turn])
+                              for (stage, turn), offset in sorted(glitches.items())]
+        with contextlib.redirect_stdout(io.StringIO()):
+            core = simulate(case)[4]
+        moved = False
+        for stage, plan in enumerate(plans):
+            for turn, (target, glitch) in enumerate(plan):
+                if (stage, turn + 1) not in case.get("missing_opr", ()):
+                    shift = period_shift(case, core, stage, turn + 1, target)
+                    lengths[stage][turn] += shift
+                    moved = moved or shift != 0
+                if glitch:
+                    offset = glitches[(stage, turn)]
+                    shift = period_shift(case, core, stage, turn + offset / lengths[stage][turn], glitch)
+                    glitches[(stage, turn)] += shift
+                    moved = moved or shift != 0
+        if not moved:
+            case["samples"] = int(max(turn_time(profile, start, len(profile))
+                                      for profile, start in zip(case["profiles"], case["spool_start"]))) + 800
+            return
+    raise SystemExit("dr_window: the OPR times did not settle on their periods")
+
+
+def dr_window():
+    # LOCK_TOLERANCE is RELATIVE 133 and ABSOLUTE 801, so every window takes RELATIVE bit 7 and ABSOLUTE's
+    # high byte. No probe gives a pulse, and every record is flagged.
+    # Spool 0 turns at 5,000 samples (W = 3,328). A reference glitch 1,671 samples after an OPR (P - W - 1)
+    # is counted and ignored, and the OPR of the same turn is accepted. The next turn is P - W long and is
+    # accepted, so P is 1,672 and W 1,599. The turn after it is P + W + 1 long, which is rejected and seeds
+    # the spool again. A turn of 3,000 samples locks the spool, and the next one, P + W long (5,264), is
+    # accepted and swept.
+    # Spool 1 turns at 1,560 samples, where W = 1,599 exceeds P, so P - W is negative and only PERIOD_MIN
+    # rejects a short turn. A turn of 1,540 samples is accepted, a glitch at PERIOD_MIN - 1 is ignored, and
+    # a missing OPR gives one accepted revolution of twice the period.
+    registers = dict(FAST_REGISTERS, lock_tolerance=0x85_0321)
+    shortest = registers["period_min"]
+    plans = [
+        [(5000, None), (5000, lambda period, window: period - window - 1),
+         (lambda period, window: period - window, None), (lambda period, window: period + window + 1, None),
+         (3000, None), (lambda period, window: period + window, None)],
+        [(1560, None), (1540, None), (1560, lambda period, window: shortest - 1), (1560, None), (3120, None)]
+        + [(1560, None)] * 10,
+    ]
+    case = {
+        "blades": [2, 2],
+        "blade_angles": [blade_angle_table(2, 0, 0), blade_angle_table(2, 0, 0)],
+        "spool_start": [300, 900],
+        "registers": registers,
+        "vibration": lambda stage, blade: (0.0, 1, 0.0, 0.0),
+        "missing": {(stage, turn, blade, probe) for stage in range(2) for turn in range(len(plans[stage]) + 1)
+                    for blade in range(2) for probe in range(PROBES)},
+        "missing_opr": {(1, 4)},
+        "window_edges": [(0, -1, -1, "glitch"), (0, -1, 0, "accept"), (0, 1, 1, "long"), (0, 1, 0, "accept")],
+        "wide_window": [1],
+        "samples": 30_000,
+        "baseline": 64, "noise_mask": 7, "seed": 0x3D5B, "rise": 8, "fall": 12,
+        "actions": [],
+    }
+    settle_window_turns(case, plans)
+    return case
+
+
 CASES_BY_NAME = {"full_load": full_load, "idle": idle, "dr_indexing": dr_indexing, "dr_speed": dr_speed,
                  "dr_stream": dr_stream, "dr_opr": dr_opr, "dr_mbist": dr_mbist,
                  "dr_limits": dr_limits, "dr_scale": dr_scale, "dr_slow_spool": dr_slow_spool, "dr_slow_ramp": dr_slow_ramp,
-                 "dr_slow_surge": dr_slow_surge}
+                 "dr_slow_surge": dr_slow_surge, "dr_window": dr_window}
 
 
 def main(argv):
