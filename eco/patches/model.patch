--- a/model/btt_model.py
+++ b/model/btt_model.py
@@ -30,6 +30,7 @@
 REG_PERIOD_MIN = 0x005
 REG_PERIOD_MAX = 0x006
 REG_LOCK_TOLERANCE = 0x007
+LOCK_TOLERANCE_RESET = 0x03_0000   # RELATIVE 3, ABSOLUTE 0
 REG_GUARD_SHIFT = 0x008
 REG_BLADE_COUNT = 0x009
 REG_HALF_PITCH = 0x00A
@@ -250,6 +251,12 @@
 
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
@@ -318,9 +325,9 @@
             return
         distance = min((time - spool.last) % TIME_MOD, (1 << 32) - 1)
         period = distance >> 8
-        tolerance = config["lock_tolerance"]
+        window = lock_window(config["lock_tolerance"], spool.period)
         in_window = config["period_min"] <= period <= config["period_max"]
-        if in_window and (not spool.locked or abs(period - spool.period) <= tolerance):
+        if in_window and (not spool.locked or abs(period - spool.period) <= window):
             self.count(REVOLUTION[stage])
             spool.previous_valid = spool.locked
             spool.closes = (time >> 8) + (period >> config["guard_shift"])
@@ -347,7 +354,7 @@
             spool.held = {}
             return
         self.count(OPR_REJECT[stage])
-        if period < config["period_min"] or (spool.locked and period < spool.period - tolerance):
+        if spool.locked and (period < config["period_min"] or period < spool.period - window):
             return
         self.discard(stage, spool)
         spool.locked = False
@@ -547,7 +554,7 @@
 def base_config(case):
     config = {
         "cfd_delay": 2, "cfd_fraction": 4, "holdoff": 32,
-        "period_min": 64_000, "period_max": 8_200_000, "lock_tolerance": 4096, "guard_shift": 8,
+        "period_min": 64_000, "period_max": 8_200_000, "lock_tolerance": LOCK_TOLERANCE_RESET, "guard_shift": 8,
         "threshold": 200, "half_pitch": None,
     }
     config.update(case.get("registers", {}))
@@ -981,6 +988,12 @@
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
@@ -993,6 +1006,7 @@
                                            3 + (blade * 7 + stage) % 26, 0.05 * blade, 0.0),
         "quiet": quiet_blade,
         "pulse_height": lambda stage, blade: 900 if quiet_blade(stage, blade) else 560 + 16 * (blade % 12),
+        "opr_glitch": [(1, 2 - 1000 / period)],
         "numbering": True,
         "samples": 2 * period + 1300 + 2 * (blades * 128 // LANES) + 1500,
         "baseline": 64, "noise_mask": 7, "seed": 0xACE1, "rise": 8, "fall": 12,
@@ -1066,12 +1080,16 @@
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
@@ -1151,6 +1169,10 @@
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
@@ -1161,7 +1183,7 @@
         "vibration": lambda stage, blade: (0.8 + 0.1 * (blade % 4), 1 + (7 * blade + stage) % 30,
                                            0.5 * blade, 0.0),
         "missing_opr": {(0, 10)},
-        "opr_glitch": [(0, 7.4), (0, 8.7)],
+        "opr_glitch": [(0, 4.45), (0, 7.4), (0, 8.7)],
         "samples": 47_000,
         "baseline": 64, "noise_mask": 7, "seed": 0x7A11, "rise": 8, "fall": 12,
         "actions": [(10_800, ACTION_CORE_RESET, 0)],
@@ -1238,10 +1260,10 @@
 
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
@@ -1253,7 +1275,7 @@
          [(4.01, 7_850_000, 7_850_000 + 4.01 * 30_500, "rpm")]],
         [500, 300_000],
         lambda stage, blade: (degrees(SLOW_PERIOD, 0.005), 7 - 3 * stage, 0.05 * blade, 0.2),
-        {"lock_tolerance": 31_250, "half_pitch": [256, 256]})
+        {"half_pitch": [256, 256]})
     case["blade_angles"] = [slow_blade_angles(0, ((2, 0), (7, 0), (1, -1))),
                             slow_blade_angles(1, ((4, 0), (7, 0), (0, -1)))]
     case["extra"] = [(0, 3, 2, 70, -240 / 512), (1, 6, 2, 41, -240 / 512)]
@@ -1269,8 +1291,9 @@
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
@@ -1279,7 +1302,7 @@
          [(3, 7_450_000, 7_450_000 + 3 * 117_000, "rpm"), (1.01, 7_950_000, 7_950_000)]],
         [500, 300_000],
         lambda stage, blade: (degrees(SLOW_PERIOD, 0.003), 6, 0.05 * blade, 0.2),
-        {"lock_tolerance": 130_000})
+        {"lock_tolerance": 5 << 16})
     case["missing"] = {(1, 2, blade, probe) for blade, angle in enumerate(case["blade_angles"][1]) for probe in range(PROBES)
                        if 0.30 <= ((angle * 256 + PROBE_ANGLES[1][probe]) % PROBE_TURN) / PROBE_TURN < 0.36}
     case["neighbours"] = {(1, 2), (1, 3)}
