#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import maxixe_tnr_model as tnr

failures = []


def expect(name, got, wanted):
    got = np.asarray(got).tolist()
    wanted = np.asarray(wanted).tolist()
    if got != wanted:
        failures.append(name)
        print(f"FAIL {name}: got {got}, expected {wanted}")


def frame(value, height=4, width=4):
    return np.full((height, width), value, dtype=np.int64)


# rounding half up
expect("rnd 0.5", tnr.rnd(128, 8), 1)
expect("rnd below 0.5", tnr.rnd(127, 8), 0)
expect("rnd -0.5", tnr.rnd(-128, 8), 0)
expect("rnd below -0.5", tnr.rnd(-129, 8), -1)
expect("rnd -1.5", tnr.rnd(-384, 8), -1)

# scaled difference
gains = [4096] * 32
gains[1] = 8192
gains[31] = 65535


def scaled(pixel, ref, ref_valid=True):
    return int(tnr.scaled_difference(np.array([[pixel]]), np.array([[ref]]), np.array([[ref_valid]]),
                                     gains)[0, 0])


expect("sd 0.5", scaled(1000, 15992), 1)
expect("sd below 0.5", scaled(1000, 15993), 0)
expect("sd gain index", scaled(2048, 32000), 96)
expect("sd saturates", scaled(65535, 0), 65535)
expect("sd invalid", scaled(5, 80, False), 65535)

# motion window with replicated edges
scaled = frame(0)
scaled[0, 0] = 1
motion = tnr.motion_measure(scaled)
expect("motion top left", motion[:, 0], [6, 4, 2, 0])
expect("motion top row", motion[0], [6, 3, 0, 0])
scaled = frame(0)
scaled[3, 3] = 1
motion = tnr.motion_measure(scaled)
expect("motion bottom right", [motion[3, 3], motion[3, 2], motion[2, 3]], [2, 1, 0])

# weight lookup
weights = list(range(32))
weights[25] = 300
motion = np.array([[100, 103, 1 << 19, 40]])
ref_valid = np.array([[True, True, True, False]])
expect("weight index", tnr.weight(motion, ref_valid, 2, weights), [[256, 256, 31, 256]])
expect("weight plain", tnr.weight(np.array([[96]]), np.array([[True]]), 2, weights), [[24]])

# recursion rounding and limits
def recurse(pixel, ref, weight, ref_valid=True):
    return int(tnr.recursion(np.array([[pixel]]), np.array([[ref]]), np.array([[ref_valid]]),
                             np.array([[weight]]))[0, 0])


expect("recursion +0.5", recurse(8, 0, 1), 1)
expect("recursion -0.5", recurse(0, 128, 1), 128)
expect("recursion -1.5", recurse(0, 384, 1), 383)
expect("recursion half", recurse(100, 1000, 128), 1300)
expect("recursion full", recurse(65535, 77, 256), 1048560)
expect("recursion to zero", recurse(0, (1 << 20) - 1, 256), 0)
expect("recursion hold max", recurse(0, (1 << 20) - 1, 0), (1 << 20) - 1)
expect("recursion invalid", recurse(3, 12345, 256, False), 48)

# rounded state
states = np.array([7, 8, 0xFFFE7, 0xFFFE8, 0xFFFFF])
expect("round state", tnr.round_state(states), [0, 1, 65534, 65535, 65535])

# smoother
rounded = frame(0)
rounded[0, 0] = 1024
expect("smooth corner", tnr.smooth(rounded, 0, 1024, 0)[:2, :2], [[2048, 1024], [1024, 0]])
expect("smooth 0.5", tnr.smooth(frame(1), 512, 0, 0)[0, 0], 1)
expect("smooth below 0.5", tnr.smooth(frame(1), 511, 0, 0)[0, 0], 0)
expect("smooth each product", tnr.smooth(frame(1000), 512, 96, 32)[1, 1], 1000)
expect("smooth saturates", tnr.smooth(frame(65535), 4095, 0, 0)[2, 2], 65535)

# profiles
columns, rows = tnr.profiles(frame(0x1234, 128, 256))
expect("column profile", [len(columns), columns[0]], [256, 16 * 0x12])
expect("row profile", [len(rows), rows[0]], [128, 32 * 0x12])

# matcher tie rule and range
expect("tie to smaller", tnr.best_shift({s: (0 if abs(s) in (0, 1) else 5) for s in range(-32, 33)}), 0)
expect("tie to negative", tnr.best_shift({s: (0 if abs(s) == 5 else 5) for s in range(-32, 33)}), -5)
flat = np.zeros(128, np.int64)
expect("flat profiles", tnr.best_shift(tnr.sums_of_differences(flat, flat)), 0)
period = np.array([0, 100, 0, 0, 0, 0] * 22, dtype=np.int64)[:128]
moved = np.roll(period, 3)
expect("periodic tie", tnr.best_shift(tnr.sums_of_differences(moved, period)), -3)
previous = np.random.default_rng(1).integers(0, 4000, 300)
expect("known shift", tnr.best_shift(tnr.sums_of_differences(np.roll(previous, 7), previous)), 7)
outside = previous.copy()
outside[:32] = 0
outside[-32:] = 0
expect("range 32 to N-33", tnr.sums_of_differences(outside, previous)[0], 0)

# previous profile set
current = {"width": 256, "height": 128, "columns": previous[:256], "rows": previous[:128]}
expect("no previous set", tnr.match(current, None), (0, 0))
expect("other size", tnr.match(current, dict(current, width=258)), (0, 0))

# commit and first frame
model = tnr.Model()
config = tnr.Config(128, 128, gains=[8192] * 32, weights=[128] * 32)
pixel = frame(1000, 128, 128)
ref = frame(0, 128, 128)
result = model.frame(config, True, pixel, ref, ref == 0)
expect("first frame", result.state[5, 5], 16000)
expect("first frame shift", result.shift, (0, 0))
changed = config.copy()
changed.weights = [0] * 32
result = model.frame(changed, False, pixel + 1, ref, ref == 0)
expect("no commit keeps weights", result.state[5, 5], 8008)
result = model.frame(changed, True, pixel + 1, ref, ref == 0)
expect("commit applies", result.state[5, 5], 0)
model.enable()
result = model.frame(changed, False, pixel, ref, ref == 0)
expect("first after enable", result.state[5, 5], 16000)
expect("first after enable shift", result.shift, (0, 0))

# frame list with a restart
inputs = {"config": config, "pixel": pixel, "ref": ref, "ref_valid": ref == 0}
frames = [dict(inputs, commit=True), dict(inputs, commit=False),
          dict(inputs, commit=False, restart=True)]
results = tnr.run(frames)
expect("run states", [result.state[0, 0] for result in results], [16000, 8000, 16000])
expect("run valid", results[1].valid.all(), True)

if failures:
    print(f"{len(failures)} model test(s) failed")
    sys.exit(1)
print("model tests passed")
