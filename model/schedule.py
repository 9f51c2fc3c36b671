import sys
from collections import defaultdict

import numpy as np

import coef_tables
from bfi_model import BEATS_PER_BLOCK, GROUPS, bank_of, coef_halves, inverse_slots, range_slots, spatial_slots
from coef_tables import bitrev

BLOCK_CYCLE_LIMIT = 24000
FILTER_ROW_INTERVAL = 4
FILTER_WRITE_DELAY = 13
READER_FIRST_BEAT = 4
ROW_BUFFERS = 2
OUTPUT_ROWS = 24
PROBE_TOLERANCE = 0.02


class Replay:
    def __init__(self, units, bank_function=bank_of, stage_gap=None, twiddle_reads_per_slot=1,
                 image=None, slot_order=None):
        self.units = units
        self.step = 2 if units == 2 else 4
        self.delays = (9, 9) if units == 2 else (9, 11)
        self.stage_gap = stage_gap if stage_gap is not None else max(self.delays) + 1
        self.twiddle_reads_per_slot = twiddle_reads_per_slot
        self.slot_order = slot_order or (lambda kind, stage, slots: slots)
        e, rr, w = np.meshgrid(np.arange(16), np.arange(32), np.arange(4), indexing="ij")
        self.banks = np.asarray(bank_function(e, rr, w)).tolist()
        image = coef_tables.build_image("main") if image is None else image
        halves = coef_halves(image)
        self.coef = (halves[..., 0] + 1j * halves[..., 1]) / 32768

        self.issues = []
        self.coef_reads = defaultdict(int)
        self.butterfly_windows = []
        self.violations = []
        self.passes = []
        self.beats = []

    # issue list

    def add_slot(self, cycle, slot, kind, stage, dit=False, within=False):
        x0, y0, x1, y1, address = slot
        self.issues.append({"cycle": cycle, "kind": kind, "stage": stage, "words": [x0, y0, x1, y1],
                            "writes": [(cycle + self.delays[0], [0, 1]), (cycle + self.delays[1], [2, 3])],
                            "twiddle": address, "dit": dit, "within": within})
        for extra in range(self.twiddle_reads_per_slot):
            self.coef_reads[cycle + extra] += 1

    def butterfly_stage(self, cycle, slots, kind, stage, **mode):
        first = cycle
        for slot in self.slot_order(kind, stage, slots):
            self.add_slot(cycle, slot, kind, stage, **mode)
            cycle += self.step
        last = cycle - self.step
        self.butterfly_windows.append((first, last))
        return last + self.stage_gap

    def matched_filter(self, cycle):
        # replica words of the first rows are read in the gap, those of the next rows beside the shading reads
        for j in range(4):
            self.coef_reads[cycle - 7 + 2 * j] += 1
        for rr in range(32):
            for e in range(16):
                words = [(e, rr, w) for w in range(4)]
                self.issues.append({"cycle": cycle, "kind": "filter", "stage": 0, "words": words,
                                    "writes": [(cycle + FILTER_WRITE_DELAY, [0, 1, 2, 3])],
                                    "replica": [4 * rr + w for w in range(4)], "shading": 128 + e})
                self.coef_reads[cycle] += 1
                if rr < 31 and e < 4:
                    self.coef_reads[cycle + 1] += 1
                cycle += FILTER_ROW_INTERVAL
        return cycle - FILTER_ROW_INTERVAL + FILTER_WRITE_DELAY + 1

    def inverse_and_output(self, cycle):
        queue = []
        for pair in range(0, GROUPS, 2):
            for u in range(7):
                for g in (pair, pair + 1):
                    for slot in self.slot_order("inverse", (g, u), inverse_slots(g, u)):
                        queue.append((slot, g, u))
        rows = [(e, rr) for g in range(GROUPS) for e in (2 * g, 2 * g + 1) for rr in range(OUTPUT_ROWS)]
        remaining = {g: 7 * 64 for g in range(GROUPS)}
        ready = {}
        held = []
        last_beat = -1
        first = cycle
        last_slot = cycle

        while queue or rows:
            held = [end for end in held if end >= cycle]
            group = rows[0][0] // 2 if rows else None
            if rows and ready.get(group, float("inf")) <= cycle and len(held) < ROW_BUFFERS:
                e, rr = rows.pop(0)
                self.issues.append({"cycle": cycle, "kind": "reader", "stage": 0,
                                    "words": [(e, rr, w) for w in range(4)], "writes": []})
                start = max(cycle + READER_FIRST_BEAT, last_beat + 1)
                for w in range(4):
                    for h in range(2):
                        self.beats.append((start + 2 * w + h, e, rr, w, h))
                last_beat = start + 7
                held.append(last_beat)
            elif queue:
                slot, g, u = queue.pop(0)
                self.add_slot(cycle, slot, "inverse", (g, u), dit=True)
                last_slot = cycle
                remaining[g] -= 1
                if remaining[g] == 0:
                    ready[g] = cycle + max(self.delays) + 1
            cycle += self.step
        self.butterfly_windows.append((first, last_slot))
        return last_beat

    def build(self):
        cycle = 0
        for s in range(8):
            cycle = self.butterfly_stage(cycle, range_slots(s), "range", s, within=(s == 7))
        cycle = self.matched_filter(cycle)
        for t in range(4):
            cycle = self.butterfly_stage(cycle, spatial_slots(t), "spatial", t)
        self.last_beat = self.inverse_and_output(cycle)
        self.block_cycles = self.last_beat + 1

    # replay of every access in cycle order

    def locate(self, word):
        e, rr, w = word
        return self.banks[e][rr][w], 32 * e + rr

    def run(self):
        self.build()
        accesses = defaultdict(list)
        last_write = defaultdict(int)
        first_read = {}
        for issue in self.issues:
            key = self.stage_key(issue)
            first_read.setdefault(key, issue["cycle"])
            for cycle, _ in issue["writes"]:
                last_write[key] = max(last_write[key], cycle)

        self.check_stage_order(first_read, last_write)

        writes = defaultdict(list)
        for index, issue in enumerate(self.issues):
            for word in issue["words"]:
                accesses[issue["cycle"]].append((self.locate(word)[0], "read"))
            for cycle, roles in issue["writes"]:
                writes[cycle].append((index, roles))
                for role in roles:
                    accesses[cycle].append((self.locate(issue["words"][role])[0], "write"))

        self.same_bank_cycles = sum(1 for items in accesses.values()
                                    if len({bank for bank, _ in items}) < len(items))
        self.max_coef_per_cycle = max(self.coef_reads.values())
        self.max_coef_per_two_cycles = 0
        for first, last in self.butterfly_windows:
            for cycle in range(first, last + 1):
                count = self.coef_reads.get(cycle, 0) + self.coef_reads.get(cycle + 1, 0)
                self.max_coef_per_two_cycles = max(self.max_coef_per_two_cycles, count)

        self.replay_data(writes)
        self.check_limits()
        return self

    def stage_key(self, issue):
        if issue["kind"] == "inverse":
            return ("inverse",) + issue["stage"]
        return (issue["kind"], issue["stage"])

    def check_stage_order(self, first_read, last_write):
        # a stage takes its shift from every result of the stage before
        order = [("range", s) for s in range(8)] + [("filter", 0)] + [("spatial", t) for t in range(4)]
        for before, after in zip(order, order[1:]):
            if first_read[after] <= last_write[before]:
                self.violations.append(f"{after[0]} stage {after[1]} reads at {first_read[after]} before the "
                                       f"last write-back of {before[0]} stage {before[1]} at {last_write[before]}")
        for g in range(GROUPS):
            chain = [("spatial", 3)] + [("inverse", g, u) for u in range(7)]
            for before, after in zip(chain, chain[1:]):
                if first_read[after] <= last_write[before]:
                    self.violations.append(f"inverse group {g} stage {after[2]} reads before its shift is known")

    # data replay with probe inputs, one probe set per pass

    def replay_data(self, writes):
        events = defaultdict(list)
        for index, issue in enumerate(self.issues):
            events[issue["cycle"]].append(index)
        cycles = sorted(set(events) | set(writes))

        in_flight = {}
        results = {}
        self.memory = None
        self.labels = {}
        self.filter_matched = 0
        self.read_counts = defaultdict(lambda: defaultdict(int))
        self.write_counts = defaultdict(lambda: defaultdict(int))
        current_pass = None

        for cycle in cycles:
            for index, roles in writes.get(cycle, []):
                issue = self.issues[index]
                for role in roles:
                    word = issue["words"][role]
                    bank, row = self.locate(word)
                    if results[index][role].shape == self.memory[bank, row].shape:
                        self.memory[bank, row] = results[index][role]
                    self.write_counts[self.pass_of(issue)][word] += 1
                    if in_flight.get(word) == cycle:
                        del in_flight[word]

            for index in events.get(cycle, []):
                issue = self.issues[index]
                name = self.pass_of(issue)
                if name != current_pass:
                    self.end_pass(current_pass, in_flight)
                    current_pass = name
                    self.start_pass(name)
                values = []
                for word in issue["words"]:
                    if word in in_flight:
                        self.violations.append(f"{issue['kind']} read of {word} at {cycle} while its write-back "
                                               f"lands at {in_flight[word]}")
                    self.read_counts[name][word] += 1
                    bank, row = self.locate(word)
                    values.append(self.memory[bank, row].copy())
                results[index] = self.compute(issue, values)
                for write_cycle, roles in issue["writes"]:
                    for role in roles:
                        in_flight[issue["words"][role]] = write_cycle
        self.end_pass(current_pass, in_flight)

    def pass_of(self, issue):
        return {"range": "range", "filter": "matched filter", "spatial": "spatial",
                "inverse": "inverse", "reader": "inverse"}[issue["kind"]]

    def compute(self, issue, values):
        kind = issue["kind"]
        if kind in ("reader", "filter"):
            if kind == "filter":
                self.check_filter(issue)
            return values
        twiddle = self.coef[issue["twiddle"]]
        x0, y0, x1, y1 = values
        if issue["within"]:
            for word in (x0, y0, x1, y1):
                word[0], word[1] = self.butterfly(word[0], word[1], twiddle[0], issue["dit"])
        else:
            for x, y in ((x0, y0), (x1, y1)):
                for h in range(2):
                    x[h], y[h] = self.butterfly(x[h], y[h], twiddle[h], issue["dit"])
        return [x0, y0, x1, y1]

    @staticmethod
    def butterfly(a, b, w, dit):
        if dit:
            t = b * w
            return a + t, a - t
        return a + b, (a - b) * w

    def start_pass(self, name):
        e, p = np.meshgrid(np.arange(16), np.arange(256), indexing="ij")
        if name == "range":
            probe = np.arange(256)
            values = np.exp(2j * np.pi * np.outer(p.ravel(), probe) / 256)
        elif name == "spatial":
            probe = np.arange(16)
            values = np.exp(2j * np.pi * np.outer(e.ravel(), probe) / 16)
        elif name == "inverse":
            probe = np.arange(128)
            in_band_bin = np.array([bitrev(q, 7) for q in range(128)])[(p >> 1).ravel()]
            values = np.exp(-2j * np.pi * np.outer(in_band_bin, probe) / 128)
        else:
            return
        self.memory = np.zeros((4, 512, 2, len(probe)), dtype=complex)
        for (element, position), value in zip(zip(e.ravel(), p.ravel()), values):
            bank, row = self.locate((element, position >> 3, (position >> 1) & 3))
            self.memory[bank, row, position & 1] = value

    def identify(self, size):
        # probe held by each half, or -1 unless exactly one probe stands at full gain
        found = np.full((16, 256), -1)
        for e in range(16):
            for p in range(256):
                bank, row = self.locate((e, p >> 3, (p >> 1) & 3))
                values = np.abs(self.memory[bank, row, p & 1])
                index = int(np.argmax(values))
                rest = np.delete(values, index)
                if abs(values[index] - size) < PROBE_TOLERANCE * size and rest.max() < PROBE_TOLERANCE * size:
                    found[e, p] = index
        return found

    def end_pass(self, name, in_flight):
        if name is None:
            return
        if in_flight:
            self.violations.append(f"{name} pass ends with {len(in_flight)} write-backs in flight")
            return
        e, p = np.meshgrid(np.arange(16), np.arange(256), indexing="ij")
        if name == "range":
            found = self.identify(256)
            expected = np.array([bitrev(q, 8) for q in range(256)])[p]
            self.labels["bin"] = found
            statement = "position p holds bin bitrev8(p), so half h holds band h"
        elif name == "spatial":
            found = self.identify(16)
            expected = np.array([bitrev(q, 4) for q in range(16)])[e]
            statement = "beam position e holds beam bitrev4(e)"
        elif name == "inverse":
            found = self.identify(128)
            expected = p >> 1
            statement = "word w of row rr holds range sample 4rr+w of band h in half h"
        else:
            found = expected = self.labels.get("bin", np.full((16, 256), -1))
            statement = "each half meets the replica of its bin and the shading of its element"
        matched = int(np.sum(found == expected)) if name != "matched filter" else self.filter_matched
        if matched != found.size:
            self.violations.append(f"{name} pass: {found.size - matched} halves break the layout ({statement})")
        self.check_counts(name)
        self.passes.append((name, matched, found.size, statement, found))

    def check_counts(self, name):
        reads = self.read_counts[name]
        writes = self.write_counts[name]
        stages = {"range": 8, "matched filter": 1, "spatial": 4, "inverse": 7}[name]
        everything = [(e, rr, w) for e in range(16) for rr in range(32) for w in range(4)]
        for word in everything:
            output_read = 1 if name == "inverse" and word[1] < OUTPUT_ROWS else 0
            if reads.get(word, 0) != stages + output_read or writes.get(word, 0) != stages:
                self.violations.append(f"{name} pass: word {word} read {reads.get(word, 0)} and written "
                                       f"{writes.get(word, 0)} times")
                break

    def check_filter(self, issue):
        bins = self.labels.get("bin")
        e, rr, _ = issue["words"][0]
        for w, address in enumerate(issue["replica"]):
            j = address - coef_tables.REPLICA_BASE
            for h in range(2):
                replica_bin = bitrev(8 * (j >> 2) + 2 * (j & 3), 8) + 128 * h
                if (bins is not None and bins[e, 8 * rr + 2 * w + h] == replica_bin
                        and issue["shading"] == coef_tables.SHADING_BASE + e):
                    self.filter_matched += 1

    def check_limits(self):
        if self.same_bank_cycles:
            self.violations.append(f"{self.same_bank_cycles} cycles with two accesses on one bank")
        if self.max_coef_per_cycle > 1:
            self.violations.append(f"{self.max_coef_per_cycle} coefficient reads in one cycle")
        if self.max_coef_per_two_cycles > 1:
            self.violations.append(f"{self.max_coef_per_two_cycles} coefficient reads in two cycles "
                                   f"of a butterfly pass")
        if len(self.beats) != BEATS_PER_BLOCK:
            self.violations.append(f"{len(self.beats)} beats instead of {BEATS_PER_BLOCK}")
        order = [(e, rr, w, h) for _, e, rr, w, h in self.beats]
        expected = [(e, rr, w, h) for e in range(16) for rr in range(OUTPUT_ROWS) for w in range(4) for h in range(2)]
        if order != expected:
            self.violations.append("beats leave out of port order")
        if self.units == 2 and self.block_cycles > BLOCK_CYCLE_LIMIT:
            self.violations.append(f"{self.block_cycles} block cycles exceed {BLOCK_CYCLE_LIMIT}")


def report(replay):
    print(f"butterfly units {replay.units}")
    print(f"  block cycles, swap to last beat      {replay.block_cycles}")
    print(f"  same-bank cycles                     {replay.same_bank_cycles}")
    print(f"  coefficient reads in one cycle       {replay.max_coef_per_cycle}")
    print(f"  in two cycles of a butterfly pass    {replay.max_coef_per_two_cycles}")
    for name in ("range", "matched filter", "spatial", "inverse"):
        cycles = [issue["cycle"] for issue in replay.issues if replay.pass_of(issue) == name]
        ends = [cycle for issue in replay.issues if replay.pass_of(issue) == name for cycle, _ in issue["writes"]]
        print(f"  {name + ' pass':<37}reads {min(cycles)} to {max(cycles)}, last write-back {max(ends)}")
    for name, matched, total, statement, found in replay.passes:
        print(f"  after {name}: {matched} of {total} halves as stated ({statement})")
        if name == "range":
            print(f"    (0, 1).w2 holds bins {found[0, 12]} and {found[0, 13]}")
        if name == "spatial":
            print(f"    beam positions 0 to 3 hold beams {', '.join(str(found[e, 0]) for e in range(4))}")
        if name == "inverse":
            print(f"    (e, 5).w3 holds sample {found[0, 46]} in half 0 and {found[0, 47]} in half 1")
    for violation in replay.violations[:20]:
        print(f"  violation: {violation}")


def main():
    failed = False
    for units in (2, 1):
        replay = Replay(units).run()
        report(replay)
        failed = failed or bool(replay.violations)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
