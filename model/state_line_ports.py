#!/usr/bin/env python3
import argparse
import bisect
import random
import sys
from collections import deque

WORDS = 1024
SIZE_MIN = 128
SIZE_MAX = 2048
FLUSH_WAIT = 13
LINE_MARGIN = 50
STUCK = 50000


class Frame:
    def __init__(self, width, height, base, row_base, lock_width):
        self.words = width // 2
        self.height = height
        self.base = base
        self.row_base = row_base
        self.locked = width >= lock_width


def macro_of(mapping, frame, row, column):
    if mapping == "rows":
        return (frame.row_base + row) % 2
    if mapping == "words":
        return (frame.base + row * frame.words + column) % 2
    return (frame.row_base + row + column) % 2


class Model:
    def __init__(self, frames, args, rng):
        self.args = args
        self.rng = rng
        self.frames = []
        base = 0
        row_base = 0
        for width, height in frames:
            self.frames.append(Frame(width, height, base, row_base, args.lock_width))
            base += width // 2 * height
            row_base += height
        self.total = base
        self.bases = [frame.base for frame in self.frames]

        self.cycle = 0
        self.errors = []
        self.queue = deque()
        self.pipe = deque()
        self.progress = 0
        self.allocated = [0, 0]
        self.released = [0, 0]
        self.released_early = [set(), set()]
        self.place = {}
        self.written = {}
        self.owner = [dict(), dict()]

        self.input_frame = 0
        self.input_row = 0
        self.input_column = 0
        self.produced = 0
        self.flush = 0
        self.line_start = None
        self.line_words = 0

        self.smooth_frame = 0
        self.smooth_row = 0
        self.smooth_column = 0
        self.hold = 0

        self.depth = 0
        self.queue_wait = 0
        self.live = 0
        self.distance = 0
        self.write_holds = 0
        self.refusals = 0
        self.line_overhead = 0
        self.line_overhead_at = None

    def fail(self, text):
        if len(self.errors) < 10:
            self.errors.append(f"cycle {self.cycle}: {text}")

    def index(self, frame_number, row, column):
        frame = self.frames[frame_number]
        return frame.base + row * frame.words + column

    def locate(self, word):
        number = bisect.bisect_right(self.bases, word) - 1
        frame = self.frames[number]
        row, column = divmod(word - frame.base, frame.words)
        return f"frame {number} (width {2 * frame.words}) row {row} word {column}"

    def middle_index(self):
        if self.smooth_frame >= len(self.frames):
            return self.total
        return self.index(self.smooth_frame, self.smooth_row, self.smooth_column)

    def smoother_locked_part(self):
        if self.smooth_frame >= len(self.frames):
            return False
        frame = self.frames[self.smooth_frame]
        return frame.locked and self.smooth_row <= frame.height - 2

    def smoother_rows(self, frame, row):
        if row == 0:
            return [0, 1], []
        if row == frame.height - 1:
            return [row - 1, row], [row - 1, row]
        return [row - 1, row, row + 1], [row - 1]

    # filtered stream

    def filtered_room(self):
        args = self.args
        if self.hold > 0:
            self.hold -= 1
            return False
        if args.long_hold > 0 and self.rng.random() < args.long_hold:
            self.hold = self.rng.randint(1, args.long_hold_cycles)
            return False
        return self.rng.random() >= args.filtered_hold

    # input side

    def input_try(self, room):
        args = self.args
        if self.input_frame >= len(self.frames):
            return None
        if self.flush > 0:
            self.flush -= 1
            return None
        frame = self.frames[self.input_frame]
        row = self.input_row
        column = self.input_column
        locked_row = frame.locked and row >= 1
        if args.input_gap > 0 and self.rng.random() < args.input_gap:
            return None

        if column == 0:
            if locked_row:
                if row == 1 and (self.smooth_frame, self.smooth_row, self.smooth_column) != (self.input_frame, 0, 0):
                    self.refusals += 1
                    return None
            else:
                limit = args.limit_row0 if row == 0 else args.limit_rows
                if self.produced + 1 - self.middle_index() > limit:
                    self.refusals += 1
                    return None

        if locked_row and not room:
            return None

        word = self.produced
        macro = macro_of(args.mapping, frame, row, column)
        if not locked_row and self.allocated[macro] - self.released[macro] >= WORDS:
            self.write_holds += 1
            return None

        slot = self.allocated[macro] % WORDS
        self.allocated[macro] += 1
        self.place[word] = (macro, slot, self.allocated[macro] - 1)
        self.pipe.append((word, self.cycle + self.args.write_delay))
        self.produced += 1
        self.progress = self.cycle

        if column == 0:
            if self.line_start is not None:
                overhead = self.cycle - self.line_start - self.line_words
                if overhead > self.line_overhead:
                    self.line_overhead = overhead
                    self.line_overhead_at = (self.input_frame, row)
            self.line_start = self.cycle
            self.line_words = frame.words

        self.input_column += 1
        if self.input_column == frame.words:
            self.input_column = 0
            self.input_row += 1
            if self.input_row == frame.height:
                self.input_row = 0
                self.input_frame += 1
                if frame.locked:
                    self.flush = FLUSH_WAIT
        return locked_row

    # smoother side

    def smoother_reads(self, locked):
        frame = self.frames[self.smooth_frame]
        row = self.smooth_row
        column = self.smooth_column
        if locked:
            rows = [row - 1, row] if row >= 1 else [row]
            releases = [row - 1] if row >= 1 else []
        else:
            rows, releases = self.smoother_rows(frame, row)
        reads = []
        for read_row in rows:
            word = self.index(self.smooth_frame, read_row, column)
            if word not in self.written or self.written[word] >= self.cycle:
                if locked:
                    self.fail(f"locked read of unwritten word, frame {self.smooth_frame} row {read_row}")
                return None
            reads.append(word)
        return reads, [self.index(self.smooth_frame, r, column) for r in releases]

    def smoother_advance(self):
        frame = self.frames[self.smooth_frame]
        self.smooth_column += 1
        if self.smooth_column == frame.words:
            self.smooth_column = 0
            self.smooth_row += 1
            if self.smooth_row == frame.height:
                self.smooth_row = 0
                self.smooth_frame += 1

    def release(self, word):
        macro, slot, position = self.place.pop(word)
        del self.owner[macro][slot]
        del self.written[word]
        early = self.released_early[macro]
        early.add(position)
        while self.released[macro] in early:
            early.remove(self.released[macro])
            self.released[macro] += 1

    # one cycle

    def step(self):
        args = self.args
        room = self.filtered_room()
        locked_input = self.input_try(room)

        reads = []
        releases = []
        if self.smooth_frame < len(self.frames):
            if self.smoother_locked_part():
                if locked_input:
                    result = self.smoother_reads(True)
                    if result:
                        reads, releases = result
                        self.smoother_advance()
                        self.progress = self.cycle
            elif room:
                result = self.smoother_reads(False)
                if result:
                    reads, releases = result
                    self.smoother_advance()
                    self.progress = self.cycle

        ports = [2, 2]
        for word in reads:
            macro, slot, _ = self.place[word]
            if self.owner[macro].get(slot) != word:
                self.fail(f"read of word {word} finds slot {slot} of macro {macro} not holding it")
            ports[macro] -= 1
        for macro in (0, 1):
            if ports[macro] < 0:
                self.fail(f"{-ports[macro] + 2} reads on macro {macro} (smoother frame "
                          f"{self.smooth_frame} row {self.smooth_row} word {self.smooth_column})")
                ports[macro] = 0

        while self.pipe and self.pipe[0][1] <= self.cycle:
            word, since = self.pipe.popleft()
            if len(self.queue) >= args.depth:
                self.fail(f"write queue of {args.depth} full, the state stream would wait "
                          f"for {self.locate(word)}")
            self.queue.append((word, since))
        self.depth = max(self.depth, len(self.queue))
        writes = 0
        kept = deque()
        waiting = list(self.queue)
        self.queue.clear()
        blocked = [False, False]
        for word, since in waiting:
            macro, slot, _ = self.place[word]
            can = ports[macro] > 0 and writes < args.writes and not blocked[macro]
            if args.order == "fifo" and kept:
                can = False
            if can:
                if slot in self.owner[macro]:
                    self.fail(f"write of word {word} to slot {slot} of macro {macro} not released")
                self.owner[macro][slot] = word
                self.written[word] = self.cycle
                ports[macro] -= 1
                writes += 1
                self.queue_wait = max(self.queue_wait, self.cycle - since)
            else:
                blocked[macro] = True
                kept.append((word, since))
        self.queue = kept

        for word in releases:
            self.release(word)

        live = max(self.allocated[m] - self.released[m] for m in (0, 1))
        self.live = max(self.live, live)
        self.distance = max(self.distance, self.produced - self.middle_index())
        self.cycle += 1

    def run(self):
        while self.smooth_frame < len(self.frames):
            self.step()
            if len(self.errors) >= 10:
                break
            if self.cycle - self.progress > STUCK + self.hold:
                self.fail(f"no progress for {STUCK} cycles, input frame {self.input_frame} row "
                          f"{self.input_row} word {self.input_column}, smoother frame {self.smooth_frame} "
                          f"row {self.smooth_row} word {self.smooth_column}")
                break
        if not self.errors and (self.queue or self.pipe or self.place):
            self.fail("words left in the queue or the macros at the end")
        return not self.errors


def random_width(rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.choice([128, 130, 2014, 2016, 2018, 2046, 2048, 1024, 1026, 1022])
    return 2 * rng.randint(SIZE_MIN // 2, SIZE_MAX // 2)


def run_case(name, frames, args, rng, check_line):
    model = Model(frames, args, rng)
    ok = model.run()
    line = ""
    if check_line:
        line = f", line overhead {model.line_overhead}"
        if model.line_overhead > LINE_MARGIN:
            line += f" (frame {model.line_overhead_at[0]} row {model.line_overhead_at[1]})"
            if args.line_bound:
                model.fail(f"line period {model.line_overhead} beyond W/2 exceeds {LINE_MARGIN}")
                ok = False
    print(f"{name}: {'pass' if ok else 'FAIL'}, {len(frames)} frames, {model.cycle} cycles, "
          f"queue depth {model.depth}, queue wait {model.queue_wait}, live words per macro {model.live}, "
          f"distance {model.distance}, refusals {model.refusals}, write holds {model.write_holds}{line}")
    for text in model.errors:
        print(f"  {text}")
    if check_line and model.write_holds:
        print("  write hold without a held filtered stream")
        ok = False
    return ok


def main():
    parser = argparse.ArgumentParser(description="State line port, queue and storage model at two lanes.")
    parser.add_argument("--mapping", choices=["alternate", "rows", "words"], default="alternate")
    parser.add_argument("--depth", type=int, default=3, help="write queue entries")
    parser.add_argument("--writes", type=int, default=2, help="writes per cycle, at most one per free port")
    parser.add_argument("--order", choices=["macro", "fifo"], default="macro",
                        help="macro: oldest word of each macro, fifo: strict order")
    parser.add_argument("--write-delay", type=int, default=3,
                        help="cycles from a unit's locked reads to its word's arrival in the write queue")
    parser.add_argument("--lock-width", type=int, default=2016)
    parser.add_argument("--limit-row0", type=int, default=1024)
    parser.add_argument("--limit-rows", type=int, default=1016)
    parser.add_argument("--frames", type=int, default=60, help="frames of the random run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true", help="shorter sweep and random run")
    parser.add_argument("--no-line-bound", dest="line_bound", action="store_false",
                        help="report the line period without failing on it")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    ok = True
    flowing = dict(input_gap=0.0, filtered_hold=0.0, long_hold=0.0, long_hold_cycles=0)
    for key, value in flowing.items():
        setattr(args, key, value)

    height = 130
    sequences = [
        ("decrease 2048 to 128", [(2048, height), (128, height), (128, height)]),
        ("chain 2048 to 128", [(2048, height), (1024, height), (512, height), (256, height), (128, height), (128, height)]),
        ("decrease 2014 to 128", [(2014, height), (128, height), (130, height)]),
        ("increase 128 to 2048", [(2048, height), (128, height), (2048, height), (2014, height), (2016, height)]),
        ("odd and even words", [(130, 129), (128, 131), (1026, 129), (1024, 128), (130, 130)]),
    ]
    for name, frames in sequences:
        ok &= run_case(name, frames, args, rng, True)

    step = 16 if args.quick else 1
    widths = list(range(SIZE_MIN, SIZE_MAX + 1, 2))[::step]
    sweep = [(width, 5) for width in widths]
    sweep += [(width, 5) for width in reversed(widths)]
    shuffled = widths[:]
    rng.shuffle(shuffled)
    sweep += [(width, 5) for width in shuffled]
    ok &= run_case("every width, 5 rows, up, down and shuffled", sweep, args, rng, False)

    args.input_gap = 0.05
    args.filtered_hold = 0.05
    args.long_hold = 0.0002
    args.long_hold_cycles = 4000
    count = 8 if args.quick else args.frames
    frames = [(random_width(rng), rng.randint(SIZE_MIN, SIZE_MIN + 8)) for _ in range(count)]
    ok &= run_case(f"random gaps and holds, seed {args.seed}", frames, args, rng, False)

    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
