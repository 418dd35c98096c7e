import numpy as np

PIXEL_MAX = 65535
STATE_MAX = (1 << 20) - 1
SIZE_MIN = 128
SIZE_MAX = 2048
SEARCH = 32
TABLE_SIZE = 32


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


class Config:
    def __init__(self, width=2048, height=2048, motion_shift=0, c0=1024, c1=0, c2=0,
                 gains=None, weights=None):
        self.width = width
        self.height = height
        self.motion_shift = motion_shift
        self.c0 = c0
        self.c1 = c1
        self.c2 = c2
        self.gains = list(gains) if gains is not None else [4096] * TABLE_SIZE
        self.weights = list(weights) if weights is not None else [256] * TABLE_SIZE

    def copy(self):
        return Config(self.width, self.height, self.motion_shift, self.c0, self.c1, self.c2,
                      self.gains, self.weights)

    def check(self):
        if not (SIZE_MIN <= self.width <= SIZE_MAX and self.width % 2 == 0):
            raise ValueError(f"width {self.width} refused by the register")
        if not SIZE_MIN <= self.height <= SIZE_MAX:
            raise ValueError(f"height {self.height} refused by the register")
        fields = [(self.motion_shift, 4), (self.c0, 12), (self.c1, 12), (self.c2, 12)]
        fields += [(gain, 16) for gain in self.gains] + [(weight, 9) for weight in self.weights]
        if len(self.gains) != TABLE_SIZE or len(self.weights) != TABLE_SIZE:
            raise ValueError("tables must have 32 entries")
        for value, bits in fields:
            if not 0 <= value < (1 << bits):
                raise ValueError(f"register value {value} exceeds {bits} bits")


class FrameResult:
    def __init__(self, state, valid, filtered, shift):
        self.state = state
        self.valid = valid
        self.filtered = filtered
        self.shift = shift


def scaled_difference(pixel, ref, ref_valid, gains):
    difference = np.abs(16 * pixel - ref)
    gain = np.asarray(gains, dtype=np.int64)[pixel >> 11]
    scaled = np.minimum(PIXEL_MAX, rnd(difference * gain, 16))
    return np.where(ref_valid, scaled, PIXEL_MAX)


def motion_measure(scaled):
    # rows above the frame repeat row 0, so the window is causal in y
    above1 = np.concatenate([scaled[:1], scaled[:-1]])
    above2 = np.concatenate([scaled[:1], above1[:-1]])
    column = scaled + above1 + above2
    left = np.concatenate([column[:, :1], column[:, :-1]], axis=1)
    right = np.concatenate([column[:, 1:], column[:, -1:]], axis=1)
    return left + column + right


def weight(motion, ref_valid, motion_shift, weights):
    index = np.minimum(31, motion >> motion_shift)
    table = np.minimum(256, np.asarray(weights, dtype=np.int64))
    return np.where(ref_valid, table[index], 256)


def recursion(pixel, ref, ref_valid, weights):
    base = np.where(ref_valid, ref, 0)
    delta = 16 * pixel - base
    return np.clip(base + rnd(weights * delta, 8), 0, STATE_MAX)


def round_state(state):
    return np.minimum(PIXEL_MAX, rnd(state, 4))


def smooth(rounded, c0, c1, c2):
    height, width = rounded.shape
    padded = np.pad(rounded, 1, mode="edge")
    total = np.zeros_like(rounded)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            taps = abs(dy) + abs(dx)
            coefficient = (c0, c1, c2)[taps]
            window = padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
            total += rnd(window * coefficient, 10)
    return np.minimum(PIXEL_MAX, total)


def profiles(pixel):
    height, width = pixel.shape
    upper = pixel >> 8
    rows = height >> 3
    row0 = (height - rows) >> 1
    columns = width >> 3
    column0 = (width - columns) >> 1
    column_profile = upper[row0:row0 + rows].sum(axis=0)
    row_profile = upper[:, column0:column0 + columns].sum(axis=1)
    return column_profile, row_profile


def search_order():
    order = [0]
    for magnitude in range(1, SEARCH + 1):
        order += [-magnitude, magnitude]
    return order


def sums_of_differences(current, previous):
    length = len(current)
    sums = {}
    for shift in range(-SEARCH, SEARCH + 1):
        window = current[SEARCH:length - SEARCH]
        moved = previous[SEARCH - shift:length - SEARCH - shift]
        sums[shift] = int(np.abs(window - moved).sum())
    return sums


def best_shift(sums):
    # ties go to the smaller magnitude, and to the negative shift between -s and +s
    winner = 0
    for shift in search_order():
        if sums[shift] < sums[winner]:
            winner = shift
    return winner


def match(current, previous):
    if previous is None:
        return 0, 0
    if current["width"] != previous["width"] or current["height"] != previous["height"]:
        return 0, 0
    shift_x = best_shift(sums_of_differences(current["columns"], previous["columns"]))
    shift_y = best_shift(sums_of_differences(current["rows"], previous["rows"]))
    return shift_x, shift_y


def filter_frame(pixel, ref, ref_valid, config, first):
    pixel = np.asarray(pixel, dtype=np.int64)
    ref = np.asarray(ref, dtype=np.int64)
    ref_valid = np.asarray(ref_valid, dtype=bool) & (not first)

    scaled = scaled_difference(pixel, ref, ref_valid, config.gains)
    motion = motion_measure(scaled)
    weights_used = weight(motion, ref_valid, config.motion_shift, config.weights)
    state = recursion(pixel, ref, ref_valid, weights_used)

    filtered = smooth(round_state(state), config.c0, config.c1, config.c2)
    return state, filtered


class Model:
    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = Config()
        self.active = Config()
        self.enable()

    def enable(self):
        self.first = True
        self.previous = None

    def frame(self, shadow, commit, pixel, ref, ref_valid):
        shadow.check()
        self.shadow = shadow.copy()
        if commit:
            self.active = self.shadow.copy()
        config = self.active

        pixel = np.asarray(pixel, dtype=np.int64)
        if pixel.shape != (config.height, config.width):
            raise ValueError(f"frame is {pixel.shape[1]} x {pixel.shape[0]}, "
                             f"active size is {config.width} x {config.height}")
        if pixel.min() < 0 or pixel.max() > PIXEL_MAX:
            raise ValueError("pixel outside 16 bits")

        state, filtered = filter_frame(pixel, ref, ref_valid, config, self.first)

        columns, rows = profiles(pixel)
        current = {"width": config.width, "height": config.height, "columns": columns, "rows": rows}
        shift = match(current, self.previous)
        self.previous = current
        self.first = False

        valid = np.ones(state.shape, dtype=bool)
        return FrameResult(state, valid, filtered, shift)


def run(frames):
    model = Model()
    results = []
    for frame in frames:
        if frame.get("restart"):
            model.enable()
        results.append(model.frame(frame["config"], frame["commit"], frame["pixel"],
                                   frame["ref"], frame["ref_valid"]))
    return results


def state_beats(state, valid):
    words = np.asarray(state, dtype=np.uint64) | (np.asarray(valid, dtype=np.uint64) << np.uint64(20))
    pairs = words.reshape(-1, 2)
    return pairs[:, 0] | (pairs[:, 1] << np.uint64(24))


def filtered_beats(filtered):
    pairs = np.asarray(filtered, dtype=np.uint64).reshape(-1, 2)
    return pairs[:, 0] | (pairs[:, 1] << np.uint64(16))
