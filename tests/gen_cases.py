#!/usr/bin/env python3
# Testbench case generator

import argparse
import pathlib
import random
import re
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.mrf_model import Engine  # noqa: E402

CASES = ROOT / "tests" / "cases"
TOP = ROOT / "rtl" / "mrf_engine.sv"

# Pass count, latency and the tables that two passes read, set by set_passes
LATENCIES = {2: 29, 3: 38, 4: 46}
N_PASSES = None
LATENCY = None
SHARED_TABLES = None

WINDOW = 504
LANES = 8
QUEUE_DEPTH = 2
LAYERS = 6
BINS = 32
RZ = (8, 12, 16, 22, 28, 36)
ALL_LAYERS = range(LAYERS)

# Initial reset and first beat
RESET_CYCLES = 5
FIRST_BEAT = 6

# Link targets and register addresses
FIELD_TABLE = 0
COEF_TABLE_0 = 1
COEF_TABLE_1 = 2
REGISTER = 3
DATA_BEATS = {FIELD_TABLE: 2, COEF_TABLE_0: 8, COEF_TABLE_1: 8, REGISTER: 1}
PHI_WINDOW = 0
Z_WINDOW = 8
REFIT_THRESHOLD = 16
MIN_HITS = 17
EDGE_WINDOW = 18

FULL_MASK = 0b111111

# Refined candidate fields
NO_DATA_BIT = 73
HIT_MASK_LOW = 67
FIT_MASK_LOW = 61


def set_passes(passes):
    global N_PASSES, LATENCY, SHARED_TABLES
    N_PASSES = passes
    LATENCY = LATENCIES[passes]
    readers = [(number - 1) % 2 for number in range(1, passes + 1)]
    SHARED_TABLES = tuple(COEF_TABLE_0 + table for table in (0, 1) if readers.count(table) > 1)


def default_passes():
    # Read the parameter declaration of the top
    found = re.search(r"parameter\s+int\s+N_PASSES\s*=\s*(\d+)", TOP.read_text())
    if not found:
        raise SystemExit(f"no default of N_PASSES found in {TOP.relative_to(ROOT)}")
    return int(found.group(1))


def clamp(value, low, high):
    return max(low, min(high, value))


def popcount(value):
    return bin(value).count("1")


def mask_bits(mask):
    return [layer for layer in ALL_LAYERS if mask >> layer & 1]


# Beat and word encoding

def stub_word(layer, phi, z):
    return (layer & 7) << 29 | (phi & 0x1FFF) << 16 | (z & 0xFFFF)


def candidate_beat(event, track):
    return ((event & 7) << 59 | track.eta << 52 | track.identifier << 40 | track.phi0 << 27
            | (track.curv & 0x1FFF) << 14 | (track.z0 & 0x3FFF))


def header_beat(target, address, junk=0):
    # Junk also goes into bit 59, which no coefficient-table address uses.
    spare = 0x1F_FFFF_FFFF_FFFF
    if target in (COEF_TABLE_0, COEF_TABLE_1):
        spare |= 1 << 59
    return 1 << 62 | target << 60 | address << 53 | (junk & spare)


def data_beat(payload, junk=0):
    return 2 << 62 | (junk & 0x3FFF_FFFF) << 32 | (payload & 0xFFFF_FFFF)


def field_word(deflections, junk=0):
    word = sum((k & 0x3FF) << 10 * layer for layer, k in enumerate(deflections))
    return word | (junk & 0xF) << 60


def coef_word(coefficients, junk=0):
    cphi, ccurv, weight = coefficients
    word = 0
    for layer in ALL_LAYERS:
        word |= (cphi[layer] & 0xFFF) << 12 * layer
        word |= (ccurv[layer] & 0xFFF) << 72 + 12 * layer
        word |= (weight[layer] & 0xFF) << 144 + 8 * layer
    return word | (junk & (2**64 - 1)) << 192


def split_words(value, count):
    return [value >> 32 * index & 0xFFFF_FFFF for index in range(count)]


class Track:
    def __init__(self, identifier, eta, phi0, curv, z0):
        self.identifier = identifier & 0xFFF
        self.eta = eta
        self.phi0 = phi0
        self.curv = curv
        self.z0 = z0


def predict(deflections, track):
    phi = [track.phi0 + ((track.curv * k + 128) >> 8) for k in deflections]
    z = [track.z0 + (track.eta - 64) * RZ[layer] for layer in ALL_LAYERS]
    bins = [clamp(value, 0, 8191) >> 8 for value in phi]
    return phi, z, bins


# Table contents

class Contents:
    def __init__(self, name, seed, style):
        self.prefix = f"{name}:{seed}"
        self.style = style
        self.fields = {}
        self.coefs = {}

    def field(self, eta):
        if eta not in self.fields:
            rng = random.Random(f"{self.prefix}:field:{eta}")
            if self.style == "extreme":
                self.fields[eta] = [rng.choice((-512, -511, -1, 0, 1, 255, 511)) for _ in ALL_LAYERS]
            else:
                scale = rng.uniform(4.0, 12.0)
                self.fields[eta] = [clamp(round(scale * RZ[layer] * rng.uniform(0.9, 1.1)), -512, 511)
                                    for layer in ALL_LAYERS]
        return self.fields[eta]

    def coef(self, table, mask):
        key = (table, mask)
        if key not in self.coefs:
            rng = random.Random(f"{self.prefix}:coef:{table}:{mask}")
            if self.style == "extreme":
                cphi = [rng.choice((-2048, -2047, -1, 0, 1, 512, 2047)) for _ in ALL_LAYERS]
                ccurv = [rng.choice((-2048, -1, 0, 1, 2047)) for _ in ALL_LAYERS]
                weight = [rng.choice((0, 1, 128, 255)) for _ in ALL_LAYERS]
            else:
                share = 1024 // max(popcount(mask), 1)
                cphi = [rng.randint(-200, 200) + (share if mask >> layer & 1 else 0) for layer in ALL_LAYERS]
                ccurv = [rng.randint(-700, 700) for _ in ALL_LAYERS]
                weight = [rng.randint(16, 255) for _ in ALL_LAYERS]
            self.coefs[key] = (cphi, ccurv, weight)
        return self.coefs[key]


# Port values by cycle

class Stimulus:
    def __init__(self, junk_seed, junk):
        self.low = set()
        self.lanes = {}
        self.sof = {}
        self.link = {}
        self.junk = junk
        self.junk_rng = random.Random(junk_seed)
        self.filler = {}

    def hold_reset(self, first, count):
        self.low.update(range(first, first + count))
        return first + count + 1

    def finish(self):
        # Fill idle lanes and event numbers
        for cycle in sorted(set(self.lanes) | set(self.sof)):
            lanes = self.lanes.get(cycle, [None] * LANES)
            if self.junk:
                words = [self.junk_rng.getrandbits(32) for _ in range(LANES)]
                event = self.junk_rng.getrandbits(3)
            else:
                words = [0] * LANES
                event = 0
            self.filler[cycle] = (words, event)
            self.lanes.setdefault(cycle, lanes)

    def inputs(self, cycle):
        valid = 0
        data = 0
        event = 0
        if cycle in self.filler:
            words, event = self.filler[cycle]
            for lane, word in enumerate(self.lanes[cycle]):
                if word is None:
                    word = words[lane]
                else:
                    valid |= 1 << lane
                data |= word << 32 * lane
        beat = self.link.get(cycle)
        return {
            "rst_n": 0 if cycle in self.low else 1,
            "stub_valid": valid,
            "stub_data": data,
            "stub_sof": int(cycle in self.sof),
            "stub_event": self.sof.get(cycle, event),
            "cand_valid": int(beat is not None),
            "cand_data": beat or 0,
        }

    def last_cycle(self):
        return max([*self.lanes, *self.sof, *self.link, *self.low, 0])


class Sender:
    def __init__(self, stimulus, origin, junk_rng=None):
        self.stimulus = stimulus
        self.origin = origin
        self.junk_rng = junk_rng

    def junk(self):
        return self.junk_rng.getrandbits(64) if self.junk_rng else 0

    def slot(self, cycle):
        if (cycle - self.origin) % 2:
            cycle += 1
        while cycle in self.stimulus.link:
            cycle += 2
        return cycle

    def send(self, cycle, beat):
        cycle = self.slot(cycle)
        self.stimulus.link[cycle] = beat
        return cycle

    def packet(self, cycle, target, address, value, spacing=1):
        first = self.send(cycle, header_beat(target, address, self.junk()))
        last = first
        for word in split_words(value, DATA_BEATS[target]):
            last = self.send(last + 2 * spacing, data_beat(word, self.junk()))
        return first, last


# Scenario interface

class Case:
    def __init__(self, run, stimulus, contents, t0):
        self.name = run.name
        self.stimulus = stimulus
        self.contents = contents
        self.t0 = t0
        self.rng = random.Random(f"{run.name}:{run.seed}:scenario")
        junk_rng = random.Random(f"{run.name}:{run.seed}:beats") if run.junk else None
        self.link = Sender(stimulus, t0, junk_rng)
        self.track_count = 0
        self.expectations = []
        self.rejected_beats = set()
        self.strict_errors = True
        self.drop_rules = []
        self.observations = []
        self.changes = []
        self.blocked = set()
        self.needed = {FIELD_TABLE: set(), COEF_TABLE_0: set(), COEF_TABLE_1: set()}
        self.traffic_start = None
        self.end = None
        self.epochs = None
        self.schedules = []

    # Tracks and stubs

    def track(self, eta, phi0=None, curv=None, z0=None):
        self.track_count += 1
        rng = self.rng
        if phi0 is None:
            phi0 = rng.randint(0, 8191)
        if curv is None:
            curv = clamp(int(rng.gauss(0, 900)), -4096, 4095)
        if z0 is None:
            z0 = rng.randint(-4000, 4000)
        return Track(self.track_count, eta, phi0, curv, z0)

    def aimed_stubs(self, track, layers=ALL_LAYERS, deflections=None, phi_spread=12, z_spread=200,
                    probability=1.0, offsets=None):
        if deflections is None:
            deflections = self.contents.field(track.eta)
        phi, z, _ = predict(deflections, track)
        words = []
        for layer in layers:
            if self.rng.random() >= probability:
                continue
            if offsets is None:
                dphi = self.rng.randint(-phi_spread, phi_spread)
                dz = self.rng.randint(-z_spread, z_spread)
            else:
                dphi, dz = offsets[layer]
            value = phi[layer] + dphi
            if 0 <= value <= 8191:
                words.append(stub_word(layer, value, clamp(z[layer] + dz, -32768, 32767)))
        return words

    def noise_stub(self, layer):
        return stub_word(layer, self.rng.randint(0, 8191), self.rng.randint(-6000, 6000))

    def stub(self, cycle, word, lane=None):
        lanes = self.stimulus.lanes.setdefault(cycle, [None] * LANES)
        if lane is None:
            free = [index for index, value in enumerate(lanes) if value is None]
            if not free:
                return False
            lane = self.rng.choice(free)
        if lanes[lane] is not None:
            raise ValueError(f"{self.name}: lane {lane} of cycle {cycle} is taken")
        lanes[lane] = word
        return True

    def scatter(self, words, first, last):
        for word in words:
            while not self.stub(self.rng.randint(first, last), word):
                pass

    def event(self, cycle, number):
        self.stimulus.sof[cycle] = number & 7

    def realistic_event(self, start, number, tracks, noise, length=470, probability=0.92):
        self.event(start, number)
        words = []
        for track in tracks:
            words += self.aimed_stubs(track, probability=probability)
        for layer in ALL_LAYERS:
            words += [self.noise_stub(layer) for _ in range(noise)]
        self.scatter(words, start, start + length)

    # Link beats

    def beat(self, cycle, value):
        if cycle in self.stimulus.link:
            raise ValueError(f"{self.name}: link cycle {cycle} is taken")
        self.stimulus.link[cycle] = value

    def candidate(self, cycle, track, event):
        return self.link.send(cycle, candidate_beat(event, track))

    def stream(self, first, last, choose):
        cycle = self.link.slot(first)
        while cycle <= last:
            choice = None if cycle in self.blocked else choose(cycle)
            if choice is not None:
                self.candidate(cycle, *choice)
            cycle = self.link.slot(cycle + 2)

    def guard(self, last_beat, table):
        # Keep candidates out of the guard of a shared-table packet
        if table in SHARED_TABLES:
            self.blocked.update(range(last_beat - 16, last_beat - 1))

    def write_register(self, cycle, address, value, spacing=1):
        return self.link.packet(cycle, REGISTER, address, value, spacing)[1]

    def write_field(self, cycle, eta, deflections, spacing=1):
        self.needed[FIELD_TABLE].add(eta)
        return self.link.packet(cycle, FIELD_TABLE, eta, field_word(deflections, self.link.junk()), spacing)[1]

    def write_coef(self, cycle, table, mask, coefficients, spacing=1):
        self.needed[table].add(mask)
        word = coef_word(coefficients, self.link.junk())
        return self.link.packet(cycle, table, mask, word, spacing)[1]

    def reset(self, first, count):
        return self.stimulus.hold_reset(first, count)

    # Scenario intent

    def expect(self, cycle, **fields):
        self.expectations.append((cycle, fields))

    def candidates(self, first=None, last=None):
        first = self.t0 if first is None else first
        last = max(self.stimulus.link, default=first) if last is None else last
        return [cycle for cycle in range(first, last + 1)
                if cycle in self.stimulus.link and self.stimulus.link[cycle] >> 62 == 0]

    def rejected(self, cycle):
        self.rejected_beats.add(cycle)

    def observe(self, text, test):
        self.observations.append((text, test))

    def drops(self, first, last, layers=0x3F, present=True, every=False):
        self.drop_rules.append((first, last, layers, present, every))


class Trace:
    def __init__(self, outputs, results):
        self.outputs = outputs
        self.results = results

    def result_map(self):
        return {source: data for source, _, data in self.results}

    def error_beats(self):
        return {cycle - 2 for cycle, out in enumerate(self.outputs) if out["mon_link_error"]}

    def drop_cycles(self):
        return {cycle: out["mon_stub_drop"] for cycle, out in enumerate(self.outputs) if out["mon_stub_drop"]}


def simulate(stimulus, length):
    engine = Engine(n_passes=N_PASSES)
    if engine.latency != LATENCY:
        raise SystemExit(f"the model gives a latency of {engine.latency} for {N_PASSES} passes, not {LATENCY}")
    outputs = [engine.step(stimulus.inputs(cycle)) for cycle in range(length)]
    return Trace(outputs, list(engine.results))


class Run:
    def __init__(self, name, scenario, seed, junk=True, style="realistic", tables=None):
        self.name = name
        self.scenario = scenario
        self.seed = seed
        self.junk = junk
        self.style = style
        self.tables = tables


def build(run, fields, masks_0, masks_1):
    stimulus = Stimulus(f"{run.name}:{run.seed}:idle", run.junk)
    contents = Contents(run.name, run.seed, run.style)
    if run.tables:
        run.tables(contents)
    rng = random.Random(f"{run.name}:{run.seed}:reset")
    stimulus.hold_reset(0, RESET_CYCLES)

    # Offer traffic during the reset
    if run.junk:
        for cycle in range(FIRST_BEAT):
            stimulus.link[cycle] = rng.getrandbits(64)
            stimulus.lanes[cycle] = [rng.getrandbits(32) for _ in range(LANES)]
        stimulus.sof[1] = 2
        stimulus.sof[FIRST_BEAT - 1] = 3

    # Load the tables
    junk_rng = random.Random(f"{run.name}:{run.seed}:load") if run.junk else None
    loader = Sender(stimulus, FIRST_BEAT, junk_rng)
    cycle = FIRST_BEAT
    for eta in sorted(fields):
        cycle = loader.packet(cycle, FIELD_TABLE, eta, field_word(contents.field(eta), loader.junk()))[1] + 2
    for table, masks in ((COEF_TABLE_0, masks_0), (COEF_TABLE_1, masks_1)):
        for mask in sorted(masks):
            word = coef_word(contents.coef(table, mask), loader.junk())
            cycle = loader.packet(cycle, table, mask, word)[1] + 2

    case = Case(run, stimulus, contents, cycle + 2)
    beats = set(stimulus.link)
    stubs = set(stimulus.lanes) | set(stimulus.sof)
    run.scenario(case)

    # Mark candidates lost to a reset
    lows = sorted(cycle for cycle in stimulus.low if cycle >= RESET_CYCLES)
    for first in (cycle for cycle in lows if cycle - 1 not in stimulus.low):
        last = first
        while last + 1 in stimulus.low:
            last += 1
        lost = {cycle for cycle, beat in stimulus.link.items()
                if beat >> 62 == 0 and first + 3 - LATENCY <= cycle <= last + 1}
        case.expectations = [item for item in case.expectations if item[0] not in lost]
        for cycle in sorted(lost):
            case.expect(cycle, output=False)

    # Check the first scenario cycles
    if min(set(stimulus.link) - beats, default=case.t0) < case.t0:
        raise ValueError(f"{run.name}: a beat of the scenario falls into the table load")
    if min((set(stimulus.lanes) | set(stimulus.sof)) - stubs, default=FIRST_BEAT) < FIRST_BEAT:
        raise ValueError(f"{run.name}: a stub of the scenario falls into the initial reset")
    stimulus.finish()
    length = case.end or stimulus.last_cycle() + LATENCY + 8
    return stimulus, case, length


def tables_needed(stimulus, case, trace):
    fields = set(case.needed[FIELD_TABLE])
    for beat in stimulus.link.values():
        if beat >> 62 == 0:
            fields.add(beat >> 52 & 0x7F)
    masks = {COEF_TABLE_0: {0} | case.needed[COEF_TABLE_0], COEF_TABLE_1: {0} | case.needed[COEF_TABLE_1]}

    # Add every mask that pass p can hold: k of the dropped layers gone, k < p, the rest dropped later
    for _, _, data in trace.results:
        hit = data >> HIT_MASK_LOW & 0x3F
        fit = data >> FIT_MASK_LOW & 0x3F
        dropped = hit & ~fit
        for mask in range(64):
            if mask & ~hit or fit & ~mask:
                continue
            gone = popcount(dropped & ~mask)
            for number in range(1, N_PASSES + 1):
                if gone < number and popcount(dropped) - gone <= N_PASSES - number:
                    masks[COEF_TABLE_0 + (number - 1) % 2].add(mask)
    return fields, masks[COEF_TABLE_0], masks[COEF_TABLE_1]


def relative(trace, t0):
    results = [(source - t0, output - t0, data) for source, output, data in trace.results]
    errors = sorted(cycle - t0 for cycle in trace.error_beats())
    drops = sorted((cycle - t0, value) for cycle, value in trace.drop_cycles().items())
    return results, errors, drops


def check_intent(case, trace):
    problems = []
    results = trace.result_map()
    for cycle, fields in case.expectations:
        data = results.get(cycle)
        if "output" in fields and (data is not None) != fields["output"]:
            problems.append(f"candidate of cycle {cycle}: output {data is not None}, intended {fields['output']}")
            continue
        if data is None:
            if any(key != "output" for key in fields):
                problems.append(f"candidate of cycle {cycle}: no output")
            continue
        found = {
            "no_data": bool(data >> NO_DATA_BIT & 1),
            "hit_mask": data >> HIT_MASK_LOW & 0x3F,
            "fit_mask": data >> FIT_MASK_LOW & 0x3F,
        }
        for key, value in fields.items():
            if key in found and found[key] != value:
                problems.append(f"candidate of cycle {cycle}: {key} {found[key]}, intended {value}")

    errors = trace.error_beats()
    if case.strict_errors and errors != case.rejected_beats:
        extra = sorted(errors - case.rejected_beats)
        missing = sorted(case.rejected_beats - errors)
        problems.append(f"rejected beats differ: unplanned {extra}, missing {missing}")

    # Expect one result per track between two writes, as link order requires
    if case.epochs is not None:
        seen = {}
        for source, _, data in trace.results:
            beat = case.stimulus.link[source]
            epoch = sum(1 for cycle in case.epochs if cycle < source)
            key = (beat >> 40 & 0xFFF, beat >> 59, epoch)
            if seen.setdefault(key, data) != data:
                problems.append(f"candidate of cycle {source}: result differs from its track's before it")

    # Expect each listed write to change its track's result
    for cycle, identifier, number in case.changes:
        sequence = []
        for source, _, data in trace.results:
            beat = case.stimulus.link[source]
            if (beat >> 40 & 0xFFF, beat >> 59) == (identifier, number):
                sequence.append((source, data))
        before = [data for source, data in sequence if source < cycle]
        after = [data for source, data in sequence if source > cycle]
        if not before or not after or before[-1] == after[0]:
            problems.append(f"the write of cycle {cycle} does not change the result of track {identifier}")

    for text, test in case.observations:
        if not any(test(data) for _, _, data in trace.results):
            problems.append(f"no result shows {text}")

    drops = trace.drop_cycles()
    for first, last, layers, present, every in case.drop_rules:
        found = [bool(drops.get(cycle, 0) & layers) for cycle in range(first + 1, last + 2)]
        seen = all(found) if every else any(found)
        if seen != present:
            scope = "every cycle" if every else "cycles"
            problems.append(f"drops of layers {layers:#04x} in {scope} {first} to {last}: {seen}, "
                            f"intended {present}")
    return problems


def write_vectors(path, run, stimulus, case, length, trace):
    lines = [
        f"# Vectors of run {run.name} for N_PASSES = {N_PASSES}, generated by tests/gen_cases.py from "
        f"model/mrf_model.py",
        f"T {length} {int(run.junk)}",
    ]
    if case.traffic_start is not None:
        lines.append(f"P {case.traffic_start}")
    records = []
    for cycle in sorted(stimulus.low):
        if cycle - 1 not in stimulus.low:
            records.append((cycle, f"R {cycle} 0"))
        if cycle + 1 not in stimulus.low:
            records.append((cycle + 1, f"R {cycle + 1} 1"))
    for cycle in stimulus.filler:
        values = stimulus.inputs(cycle)
        records.append((cycle, f"S {cycle} {values['stub_sof']} {values['stub_event']} "
                               f"{values['stub_valid']:02x} {values['stub_data']:064x}"))
    for cycle, beat in stimulus.link.items():
        records.append((cycle, f"C {cycle} {beat:016x}"))

    # Write expected outputs on change
    previous = None
    for cycle, out in enumerate(trace.outputs):
        values = (out["rc_valid"], out["rc_data"], out["mon_stub_drop"], out["mon_link_error"])
        if values == previous:
            continue
        previous = values
        known = sum(1 << index for index, value in enumerate(values) if value is not None)
        valid, data, drop, error = (value or 0 for value in values)
        records.append((cycle, f"E {cycle} {known:x} {valid} {data:024x} {drop:02x} {error}"))
    for source, _, _ in trace.results:
        records.append((source, f"A {source}"))

    records.sort(key=lambda record: record[0])
    lines += [text for _, text in records]
    path.write_text("\n".join(lines) + "\n")


def generate(run, folder):
    started = time.time()
    print(f"run {run.name}: discovery with full tables", flush=True)
    stimulus, case, length = build(run, set(range(128)), set(range(64)), set(range(64)))
    first = simulate(stimulus, length)
    fields, masks_0, masks_1 = tables_needed(stimulus, case, first)

    print(f"run {run.name}: {len(fields)} field words, {len(masks_0)} + {len(masks_1)} coefficient words",
          flush=True)
    final_stimulus, final_case, final_length = build(run, fields, masks_0, masks_1)
    trace = simulate(final_stimulus, final_length)

    # Compare with the full load
    problems = []
    if relative(first, case.t0) != relative(trace, final_case.t0):
        problems.append("the reduced table load changes the outputs")
    for source, output, data in trace.results:
        if output - source != LATENCY:
            problems.append(f"candidate of cycle {source} leaves after {output - source} cycles")
        if data is None:
            problems.append(f"candidate of cycle {source} has an unknown result")
    problems += check_intent(final_case, trace)
    if problems:
        for problem in problems[:20]:
            print(f"run {run.name}: {problem}", flush=True)
        raise SystemExit(f"run {run.name}: {len(problems)} problems")

    path = folder / f"{run.name}.vec"
    write_vectors(path, run, final_stimulus, final_case, final_length, trace)
    accepted = len(trace.results)
    no_data = sum(data >> NO_DATA_BIT & 1 for _, _, data in trace.results)
    drops = trace.drop_cycles()
    per_layer = [sum(value >> layer & 1 for value in drops.values()) for layer in ALL_LAYERS]
    print(f"run {run.name}: {final_length} cycles, {accepted} results ({no_data} without data), "
          f"{len(trace.error_beats())} rejected beats, drop cycles per layer {per_layer}, "
          f"{path.stat().st_size // 1024} kB, {time.time() - started:.1f} s", flush=True)
    for line in schedule_report(final_case, trace):
        print(f"run {run.name}: {line}", flush=True)


def schedule_report(case, trace):
    # Count the candidates of each full-rate schedule that found no data
    results = trace.result_map()
    lines = []
    for number, window_end, first, last in case.schedules:
        flags = [results[cycle] >> NO_DATA_BIT & 1 for cycle in case.candidates(first, last)]
        lead = next((index for index, flag in enumerate(flags) if not flag), len(flags))
        tail = next((index for index, flag in enumerate(reversed(flags)) if not flag), len(flags))
        lines.append(f"event {number % 8} served from window end + {first - window_end}: {len(flags)} candidates, "
                     f"{sum(flags)} without data ({lead} at the start, {tail} at the end)")
    return lines


# Scenarios

def workload(case):
    rng = case.rng
    etas = rng.sample(range(128), 24)
    numbers = [6, 7, 0, 1, 2]
    starts = [case.t0 - 480 + WINDOW * index for index in range(len(numbers))]
    events = []
    for number, start in zip(numbers, starts):
        tracks = [case.track(rng.choice(etas)) for _ in range(70)]
        case.realistic_event(start, number, tracks, noise=20)
        events.append((number, tracks))

    # Serve each event in the next window
    first = starts[1] + 16
    last = starts[-1] + WINDOW + 14
    case.traffic_start = first

    def choose(cycle):
        index = max(i for i in range(len(numbers) - 1) if starts[i + 1] + 16 <= cycle)
        number, tracks = events[index]
        if rng.random() < 0.6:
            return rng.choice(tracks), number
        return case.track(rng.choice(etas)), number

    case.stream(first, last, choose)


def serve(periods):
    # Pick by period
    def choose(cycle):
        for first, last, pick in periods:
            if first <= cycle <= last:
                return pick(cycle)
        return None
    return choose


def pick_from(case, number, tracks, etas=None, fakes=0.3):
    def pick(_cycle):
        if etas and case.rng.random() < fakes:
            return case.track(case.rng.choice(etas)), number
        return case.rng.choice(tracks), number
    return pick


def reset_slot(case):
    rng = case.rng
    t0 = case.t0
    etas = rng.sample(range(128), 10)
    numbers = [1, 2, 3, 4, 5, 6, 7]
    starts = [t0 + 1 + 300 * index for index in range(len(numbers))]
    events = []
    for number, start in zip(numbers, starts):
        tracks = [case.track(rng.choice(etas)) for _ in range(30)]
        case.realistic_event(start, number, tracks, noise=8, length=250)
        events.append((number, tracks))

    # Leave the reset values
    cycle = case.write_register(t0, PHI_WINDOW + 2, 150)
    cycle = case.write_register(cycle + 2, Z_WINDOW + 1, 700)
    cycle = case.write_register(cycle + 2, MIN_HITS, 3)
    case.write_register(cycle + 2, REFIT_THRESHOLD, 5)

    # Release reset A on an even cycle
    reset_a = starts[1] + 150
    accept_a = case.reset(reset_a, 2)

    # Send writes in flight at reset A
    # The field-table write lands before the internal reset and the table-1 write would land after it.
    for mask in (0b111111, 0b111110, 0b111101, 0b111011, 0b110111, 0b101111, 0b011111):
        case.needed[COEF_TABLE_1].add(mask)
    mask = rng.choice((0b111110, 0b111101, 0b011111))
    word = coef_word(case.contents.coef(COEF_TABLE_1, rng.randrange(64)))
    case.beat(reset_a - 27, header_beat(COEF_TABLE_1, mask))
    for index, payload in enumerate(split_words(word, 8)):
        case.beat(reset_a - 25 + 2 * index, data_beat(payload))
    case.needed[FIELD_TABLE].add(etas[1])
    word = field_word([rng.randint(-300, 300) for _ in ALL_LAYERS])
    case.beat(reset_a - 9, header_beat(FIELD_TABLE, etas[1]))
    case.beat(reset_a - 7, data_beat(word & 0xFFFF_FFFF))
    case.beat(reset_a - 5, data_beat(word >> 32))
    case.beat(reset_a - 3, header_beat(FIELD_TABLE, etas[0]))
    case.beat(accept_a - 1, 3 << 62)
    case.stub(accept_a - 1, case.noise_stub(0))
    case.stub(accept_a, case.noise_stub(1))
    case.candidate(accept_a, events[0][1][0], numbers[0])
    case.expect(accept_a, output=True, no_data=True)
    for cycle in (accept_a + 2, accept_a + 4):
        case.beat(cycle, data_beat(rng.getrandbits(32)))
        case.rejected(cycle)

    # Release reset B on an odd window start
    accept_b = starts[4]
    reset_b = accept_b - 5
    case.reset(reset_b, 4)
    case.candidate(accept_b - 1, events[2][1][0], numbers[2])
    case.stub(accept_b, case.noise_stub(2))

    # Mark the stubs binned just before reset B, and look for them in the next event
    for cycle in range(reset_b - 2, reset_b + 4):
        for lane in range(LANES):
            case.stub(cycle, stub_word(lane % LAYERS, bin_phi(9, 100 + 3 * lane), 0), lane)
    for cycle in range(starts[5] + 21, starts[5] + 120, 6):
        case.beat(cycle, candidate_beat(numbers[4], straight_track(case, bin_phi(9, 100 + rng.randint(0, 30)))))

    # Move the grid to odd cycles after reset C
    accept_c = starts[5] + 150
    reset_c = accept_c - 4
    case.reset(reset_c, 3)

    def served(index, first, last):
        return first, last, pick_from(case, *events[index], etas)

    even = serve([served(index, starts[index + 1] + 16, starts[index + 2] + 15) for index in range(4)]
                 + [served(4, starts[5] + 16, reset_c + 1)])
    case.stream(starts[1] + 16, reset_c + 1, even)

    # Follow the new grid after reset C
    case.link.origin = accept_c
    last = case.write_register(accept_c, MIN_HITS, 2)
    case.beat(last + 3, candidate_beat(numbers[4], events[4][1][1]))
    case.rejected(last + 3)
    ending = starts[6] + 300
    case.event(ending, 0)
    odd = serve([
        served(4, accept_c + 2, starts[6] + 15),
        served(5, starts[6] + 16, ending + 15),
        (ending + 16, ending + 200, pick_from(case, *events[6], etas, fakes=0.1)),
    ])
    case.stream(accept_c + 2, ending + 200, odd)

    # Expect data where no reset intervened
    for first, last in ((starts[1] + 16, reset_a + 2 - LATENCY), (starts[3] + 16, starts[4] - 5),
                        (starts[5] + 16, reset_c + 2 - LATENCY), (ending + 16, ending + 200)):
        for cycle in range(first, last + 1):
            beat = case.stimulus.link.get(cycle)
            if beat is not None and beat >> 62 == 0:
                case.expect(cycle, output=True, no_data=False)


def reset_window(case):
    rng = case.rng
    t0 = case.t0
    etas = rng.sample(range(128), 10)
    periods = []
    expectations = []
    tracks = {}

    def window(start, number, length):
        tracks[start] = [case.track(rng.choice(etas)) for _ in range(30)]
        case.realistic_event(start, number, tracks[start], noise=8, length=length)
        return start

    def serve_range(first, last, start, number, has_data=None):
        periods.append((first, last, pick_from(case, number, tracks[start], etas, fakes=0.2)))
        if has_data is not None:
            for cycle in range(first, last + 1, 2):
                expectations.append((cycle, has_data))

    # Reset at window cycle 200
    a = window(t0 + 2, 5, 120)
    b = window(a + 160, 6, 400)
    serve_range(b + 40, b + 190, a, 5, True)
    accept = case.reset(b + 200, 2)
    serve_range(accept + 1, accept + 61, a, 5, False)
    serve_range(accept + 63, b + 300, b, 6, False)

    # Reset at window cycle 503
    # The next start of window falls into the reset and is lost.
    c = window(b + 330, 7, 300)
    d = window(c + WINDOW, 0, 400)
    window(d + WINDOW, 1, 90)
    serve_range(d + 30, d + 490, c, 7, True)
    accept = case.reset(d + 503, 1)
    serve_range(accept + 1, accept + 41, c, 7, False)
    serve_range(accept + 43, accept + 81, d, 0, False)
    serve_range(accept + 83, accept + 121, d + WINDOW, 1, False)

    # Release a reset at window cycle 0
    f = window(d + WINDOW + 140, 2, 100)
    g = f + 150
    case.reset(g - 3, 2)
    window(g, 3, 100)
    serve_range(f + 130, g - 20, f, 2, None)
    serve_range(g + 1, g + 60, f, 2, False)
    i = window(g + 150, 4, 100)
    serve_range(i + 30, i + 140, g, 3, True)

    # Reset at window cycle 0
    j = window(i + 150, 5, 100)
    case.reset(j, 1)
    serve_range(j + 2, j + 60, g, 3, False)
    serve_range(j + 62, j + 120, i, 4, False)

    # Continue the event numbers
    k = window(j + 200, 6, 100)
    m = window(k + 150, 7, 40)
    serve_range(m + 30, m + 140, k, 6, True)

    case.stream(t0, m + 140, serve(periods))
    for cycle, has_data in expectations:
        beat = case.stimulus.link.get(cycle)
        if beat is not None and beat >> 62 == 0:
            case.expect(cycle, output=True, no_data=not has_data)


def event_edge(case):
    rng = case.rng
    t0 = case.t0
    etas = rng.sample(range(128), 10)
    numbers = [3, 4, 5, 6, 7]
    a = t0 + 2
    starts = [a, a + WINDOW, a + 2 * WINDOW, a + 3 * WINDOW + 1]
    starts.append(starts[3] + 300)
    lengths = [470, 480, 480, 280, 200]
    tracks = []
    for number, start, length in zip(numbers, starts, lengths):
        group = [case.track(rng.choice(etas)) for _ in range(30)]
        case.realistic_event(start, number, group, noise=8, length=length)
        tracks.append(group)

    # Back up the queues at the end of one window
    for cycle in range(starts[1] + 496, starts[1] + 504):
        while case.stub(cycle, case.noise_stub(2)):
            pass

    # Put stubs around each window start
    for index in (1, 2, 3, 4):
        start = starts[index]
        for track in rng.sample(tracks[index - 1], 3):
            for word in case.aimed_stubs(track, layers=[rng.randrange(LAYERS)]):
                case.stub(start - 1, word)
        for track in rng.sample(tracks[index], 3):
            for word in case.aimed_stubs(track, layers=[rng.randrange(LAYERS)]):
                case.stub(start, word)
    for track in rng.sample(tracks[2], 4):
        for word in case.aimed_stubs(track):
            case.stub(starts[3] - 1, word)

    c = starts[2]
    d = starts[3]
    f = starts[4]
    expectations = []
    periods = []

    def period(first, last, index, number=None, has_data=None):
        periods.append((first, last, pick_from(case, numbers[index] if number is None else number,
                                               tracks[index])))
        if has_data is not None:
            expectations.append((first, last, has_data))

    period(starts[1] + 30, c - 14, 0, has_data=True)
    period(c - 12, c - 6, 0, has_data=True)
    period(c - 4, c + 2, 0, has_data=False)
    period(c + 4, c + 70, 1)
    period(c + 72, c + 200, 1, has_data=True)
    period(c + 202, c + 220, 1, number=0, has_data=False)
    period(c + 222, d - 13, 1, has_data=True)
    period(d - 11, d - 5, 1, has_data=True)
    period(d - 3, d + 1, 1, has_data=False)
    period(d + 3, f - 14, 2, has_data=True)
    period(f - 12, f + 40, 3)
    period(f + 42, f + 150, 3, has_data=True)
    period(f + 152, f + 180, 4, has_data=False)
    case.stream(starts[1] + 30, f + 180, serve(periods))

    for first, last, has_data in expectations:
        for cycle in case.candidates(first, last):
            case.expect(cycle, no_data=not has_data)

    # Probe the complete bit per lane queue
    # Each short window ends with entries in one lane queue, and the candidates around its end show
    # the cycle in which the event becomes complete.
    g = f + 220
    number = numbers[-1]
    for index in range(2 * LAYERS * LANES):
        layer, lane = divmod(index % (LAYERS * LANES), LANES)
        start = g + 25 * index

        # Skip one event number between the rounds, so each queue is probed in both halves
        number = (number + (2 if index == LAYERS * LANES else 1)) % 8
        case.event(start, number)
        bins = []
        for cycle in range(start + 19, start + 24):
            bins.append(rng.randrange(1, 30))
            case.stub(cycle, stub_word(layer, bin_phi(bins[-1], 250), 0), lane)

        def pick(_cycle, number=number, bins=bins):
            return straight_track(case, bin_phi(rng.choice(bins), 250 + rng.randint(-3, 9))), number
        case.stream(start + 16, start + 38, pick)
    case.event(g + 50 * LAYERS * LANES, (number + 1) % 8)

    # Follow the last write of an event, then serve events at the full rate
    cycle, number = completion_probes(case, g + 50 * LAYERS * LANES + 100, number + 2)
    full_rate(case, cycle, number)


def completion_probes(case, start, number):
    # Each probe writes the last request of event k into slot 0 of a bin whose word 0 still holds a stub
    # of event k-2. The old stub scores and the new one lies outside the z window, so a candidate that
    # took the old word for event k would show a hit.
    rng = case.rng
    length = 60
    for probe, (backlog, shift) in enumerate(((False, 0), (False, 1), (True, 0), (True, 1))):
        layer = rng.randrange(LAYERS)
        target = 5 + 8 * probe
        centre = bin_phi(target, 128)
        track = straight_track(case, centre)
        windows = [start, start + length, start + 2 * length, start + 3 * length + shift]
        for index, window in enumerate(windows):
            case.event(window, number + index)
        end = windows[3]

        # Leave a scoring stub of event k-2 in slot 0
        case.stub(windows[0] + 10, stub_word(layer, centre + 3, 0))
        old_reads = case.candidates()
        case.stream(windows[1] + 20, windows[1] + 40, lambda _cycle: (track, number))
        for cycle in set(case.candidates()) - set(old_reads):
            case.expect(cycle, no_data=False, hit_mask=1 << layer)

        # Send the last request of event k
        # The backlog fills every lane queue of the bank with a stub and its copy in the last window cycle.
        # The copy of lane 7 is the target's slot 0 and drains last, in cycle e+17 after the window end e, while
        # stubs of event k+1 arrive on the lower lanes behind the old entries.
        if backlog:
            pairs = rng.sample([bin_index for bin_index in range(0, BINS - 1, 2) if bin_index != target - 1], 7)
            for lane, bin_index in enumerate(pairs):
                case.stub(end - 1, stub_word(layer, bin_phi(bin_index, rng.randint(248, 254)), 0), lane)
            case.stub(end - 1, stub_word(layer, bin_phi(target - 1, 250), 3000), 7)
            for cycle in range(end, end + 6):
                for lane in range(7):
                    phi = bin_phi(rng.randrange(BINS), rng.randint(20, 235))
                    case.stub(cycle, stub_word(layer, phi, 0), lane)
            complete = end + 18
        else:
            case.stub(end - 1, stub_word(layer, centre - 5, 3000))
            complete = end + 3

        # Read the target around the completion
        old_reads = case.candidates()
        case.stream(end - 12, end + 30, lambda _cycle: (track, number + 2))
        for cycle in set(case.candidates()) - set(old_reads):
            if cycle + 6 <= complete:
                case.expect(cycle, no_data=True)
            else:
                case.expect(cycle, no_data=False, hit_mask=0)
        start = end + length
        number += 4
    return start, number


def full_rate(case, start, number):
    # Serve each event in the 504 cycles after its window, one candidate every slot. The stubs come at
    # the workload's rate, with bursts across some window ends that leave entries of both halves in the
    # lane queues.
    rng = case.rng
    etas = rng.sample(range(128), 12)
    lengths = [WINDOW, WINDOW, WINDOW + 1, WINDOW, WINDOW, WINDOW]
    starts = [start]
    for length in lengths:
        starts.append(starts[-1] + length)
    tracks = []
    for index, window in enumerate(starts[:-1]):
        group = [case.track(rng.choice(etas)) for _ in range(70)]
        case.realistic_event(window, number + index, group, noise=20)
        tracks.append(group)
    case.event(starts[-1], number + len(lengths))

    # Burst aimed stubs over the window ends
    def burst(index, first, last, lanes, layers=ALL_LAYERS):
        group = [case.track(rng.choice(etas)) for _ in range(40)]
        words = []
        for track in group:
            words += case.aimed_stubs(track, layers=layers)
        rng.shuffle(words)
        for cycle in range(first, last + 1):
            for lane in lanes:
                if case.stimulus.lanes.get(cycle, [None] * LANES)[lane] is None:
                    case.stub(cycle, words.pop() if words else case.noise_stub(rng.choice(layers)), lane)
        tracks[index] += group

    ends = [window + WINDOW for window in starts[:-1]]
    burst(1, ends[1] - 8, ends[1] - 1, range(LANES))
    burst(2, starts[2], starts[2] + 23, range(LANES))
    burst(2, ends[2] - 6, ends[2] - 1, range(LANES))
    burst(3, starts[3], starts[3] + 11, range(4))
    burst(3, ends[3] - 4, ends[3] - 1, range(LANES), layers=[2])
    burst(4, starts[4], starts[4] + 15, range(7), layers=[2])
    burst(4, ends[4] - 8, ends[4] - 1, range(LANES))
    burst(5, starts[5], starts[5] + 59, range(LANES))

    # Expect data from 13 cycles after the window end until 5 cycles before the half is reused
    periods = []
    for index in range(len(lengths) - 1):
        first = starts[index + 1]
        last = first + WINDOW - 1
        periods.append((first, last, pick_from(case, number + index, tracks[index], etas, fakes=0.2)))
        case.schedules.append((number + index, ends[index], first, last))
    case.stream(starts[1], starts[-1] - 1, serve(periods))
    for index in range(len(lengths) - 1):
        for cycle in case.candidates(starts[index + 1], starts[index + 1] + WINDOW - 1):
            if cycle > starts[index + 2] - 5:
                case.expect(cycle, no_data=True)
            elif cycle >= ends[index] + 13:
                case.expect(cycle, no_data=False)


def bin_phi(bin_index, offset):
    return bin_index * 256 + offset


def straight_track(case, phi, z0=0, eta=64):
    # A track without curvature predicts the same phi in every layer.
    return case.track(eta, phi0=clamp(phi, 0, 8191), curv=0, z0=z0)


def flood(case, start, per_bin, bins=range(BINS), offsets=(2, 253)):
    # Fill bins at one stub per bank and cycle
    rng = case.rng
    aims = []
    cycle = start
    for _ in range(per_bin):
        for bin_index in bins:
            lanes = rng.sample(range(LANES), LAYERS)
            for layer in ALL_LAYERS:
                phi = bin_phi(bin_index, rng.randint(*offsets))
                z = rng.randint(-300, 300)
                case.stub(cycle, stub_word(layer, phi, z), lanes[layer])
                aims.append((phi, z))
            cycle += 1
    return aims, cycle


def stub_burst(case):
    rng = case.rng
    t0 = case.t0
    case.write_register(t0, EDGE_WINDOW, 0)
    starts = [t0 + 20, t0 + 320, t0 + 620, t0 + 1090, t0 + 1390]
    for number, start in enumerate(starts):
        case.event(start, number)

    # Leave four stubs in every bin of both halves
    flood(case, starts[0] + 2, 4)

    # Burst eight same-layer stubs into empty bins
    a = starts[1]
    aims = {a: []}
    for layer in ALL_LAYERS:
        cycle = a + 2 + 8 * layer
        for lane, bin_index in enumerate(range(24, 32)):
            phi = bin_phi(bin_index, rng.randint(20, 235))
            z = rng.randint(-300, 300)
            case.stub(cycle, stub_word(layer, phi, z), lane)
            aims[a].append((phi, z))
    more, cycle = flood(case, a + 60, 3, bins=range(24, 32))
    aims[a] += more
    more, _ = flood(case, cycle, 4, bins=range(24))
    aims[a] += more

    # Send a layer-sorted event
    # Each burst fills every lane queue of the bank, and the next burst comes exactly when the bank has
    # drained them, so the event arrives at the full rate that the queues take without a drop.
    b = starts[2]
    aims[b] = []
    drain = LANES * QUEUE_DEPTH
    for layer in ALL_LAYERS:
        offsets = [rng.sample(range(4, 252), 2) for _ in range(BINS)]
        for index in range(2 * BINS // LANES):
            copy, group = divmod(index, BINS // LANES)
            cycle = b + 4 + 76 * layer + drain * (index // QUEUE_DEPTH) + index % QUEUE_DEPTH
            for lane in range(LANES):
                bin_index = group * LANES + lane
                phi = bin_phi(bin_index, offsets[bin_index][copy])
                z = rng.randint(-300, 300)
                case.stub(cycle, stub_word(layer, phi, z), lane)
                aims[b].append((phi, z))

    # Cover stale slots with single stubs
    c = starts[3]
    case.write_register(c - 40, EDGE_WINDOW, 40)
    aims[c], cycle = flood(case, c + 2, 1, offsets=(44, 211))

    # Burst stubs that each give a copy
    for layer in ALL_LAYERS:
        cycle += 6
        bins = rng.sample(range(1, BINS - 1), LANES)
        for lane, bin_index in enumerate(bins):
            offset = rng.choice((rng.randint(0, 30), rng.randint(226, 255)))
            phi = bin_phi(bin_index, offset)
            z = rng.randint(-300, 300)
            case.stub(cycle, stub_word(layer, phi, z), lane)
            aims[c].append((phi, z))
            aims[c].append((phi + (-20 if offset < 128 else 20), z))

    # Read every bin back
    def picker(start):
        number = starts.index(start)

        def pick(_cycle):
            phi, z = rng.choice(aims[start])
            return straight_track(case, phi + rng.randint(-6, 6), z + rng.randint(-50, 50)), number
        return pick

    case.stream(b + 20, c - 10, picker(a))
    case.stream(c + 20, starts[4] - 10, picker(b))
    case.stream(starts[4] + 20, starts[4] + 300, picker(c))
    case.drops(t0, starts[4] + 300, present=False)


def full_bins(case):
    rng = case.rng
    t0 = case.t0
    a = t0 + 2
    b = a + WINDOW
    c = b + WINDOW
    reads = {a: [], b: []}

    case.event(a, 4)
    case.event(b, 5)
    case.event(c, 6)

    # Overfill one bin
    for index in range(6):
        phi = bin_phi(7, 30 + 35 * index)
        case.stub(a + 10 + index, stub_word(0, phi, rng.randint(-100, 100)), 3)
        reads[a].append((phi, 0))
    case.drops(a + 10, a + 40, layers=0x01)

    # Tie two stubs in both orders
    for number, start in ((0, a), (1, b)):
        for bin_index, order in ((12, 1), (20, -1)):
            centre = bin_phi(bin_index, 128)
            cycle = start + 20 + bin_index
            case.stub(cycle, stub_word(1, centre - 30 * order, 4), 0)
            case.stub(cycle, stub_word(1, centre + 30 * order, -7), 1)
            case.stub(cycle, stub_word(3, centre + 50 * order, 0), 2)
            case.stub(cycle, stub_word(3, centre - 50 * order, 0), 5)
            reads[start].append((centre, 0))

    # Overflow two layers at once
    for start, layers in ((a, (2, 4)), (b, (0, 5))):
        for step in range(8):
            cycle = start + 60 + step
            for lane in range(LANES):
                layer = layers[lane % 2]
                bin_index = (lane * 4 + step) % BINS
                offset = rng.choice((rng.randint(1, 6), rng.randint(250, 254), rng.randint(40, 200)))
                phi = bin_phi(bin_index, offset)
                case.stub(cycle, stub_word(layer, phi, rng.randint(-200, 200)), lane)
                reads[start].append((phi, 0))
        case.drops(start + 60, start + 80, layers=(1 << layers[0]) | (1 << layers[1]))

    # Fill the end bins
    for start in (a, b):
        for index in range(4):
            phi = bin_phi(31, 60 + 40 * index)
            case.stub(start + 120 + index, stub_word(3, phi, 0), 6)
            reads[start].append((phi, 0))
        for index in range(5):
            phi = bin_phi(0, 20 + 45 * index)
            case.stub(start + 130 + index, stub_word(5, phi, 0), 7)
            reads[start].append((phi, 0))

    # Add background stubs
    for start in (a, b):
        words = [case.noise_stub(layer) for layer in ALL_LAYERS for _ in range(12)]
        case.scatter(words, start + 150, start + 480)

    # Back up a queue past the window end
    for cycle in range(b - 6, b):
        for lane in range(LANES):
            if case.stimulus.lanes.get(cycle, [None] * LANES)[lane] is None:
                phi = bin_phi(rng.randrange(BINS), rng.randint(20, 235))
                case.stub(cycle, stub_word(5, phi, 0), lane)
                reads[a].append((phi, 0))
    case.drops(b - 6, b + 10, layers=0x20)

    # Overflow every lane queue in turn
    # A stub and its copy fill the queue, both requests of the next cycle find no room, and of the third
    # cycle only the stub fits. Three entries a round move every queue pointer to the other position.
    def queue_round(start, steps=LANES, drops=True):
        for step in range(steps):
            first = start + 8 * step
            for cycle_index in range(3):
                for lane in range(LANES):
                    layer = (lane + step) % LANES
                    bin_index = (4 * lane + cycle_index) % 30
                    word = stub_word(layer, bin_phi(bin_index, 250), rng.randint(-200, 200))
                    case.stub(first + cycle_index, word, lane)
            if drops:
                for layer in ALL_LAYERS:
                    case.drops(first + 2, first + 2, layers=1 << layer, present=False)
                    case.drops(first + 3, first + 4, layers=1 << layer, every=True)
                    case.drops(first + 5, first + 9, layers=1 << layer, present=False)

    queue_round(c + 20)
    for index, number in enumerate((7, 0, 1)):
        start = c + 310 + 90 * index
        case.event(start, number)
        queue_round(start + 10)

    # Overflow each layer from both lane parities
    for index, layers in enumerate(((1, 3), (4, 2), (5, 0), (3, 1))):
        start = c + 100 + 40 * index
        for step in range(8):
            cycle = start + step
            for lane in range(LANES):
                layer = layers[lane % 2]
                phi = bin_phi((lane * 4 + step) % BINS, rng.choice((rng.randint(1, 6), rng.randint(250, 254))))
                case.stub(cycle, stub_word(layer, phi, rng.randint(-200, 200)), lane)
        case.drops(start, start + 20, layers=(1 << layers[0]) | (1 << layers[1]))

    # Reset with full queues
    case.event(c + 580, 2)
    queue_round(c + 590, steps=2, drops=False)
    case.reset(c + 592, 2)
    case.event(c + 620, 3)
    queue_round(c + 630, steps=2)

    def picker(start, number):
        def pick(_cycle):
            phi, z = rng.choice(reads[start])
            return straight_track(case, phi + rng.randint(-4, 4), z), number
        return pick

    case.stream(b + 40, c - 10, serve([(b + 40, c - 10, picker(a, 4))]))
    case.stream(c + 40, c + 300, serve([(c + 40, c + 300, picker(b, 5))]))

    # Rank slot 0 over a far slot 3
    # Layer-0 predictions about 4000 beyond either end of the range read bin 0 or 31. There the slot-3 stub
    # scores 4096 or more and still loses to slot 0 by less than 4096, so bit 12 of its score decides.
    d = c + 700
    far_eta = 100
    deflections = [256, 0, 0, 0, 0, 0]
    last = case.write_field(d - 40, far_eta, deflections)
    case.write_register(last + 2, PHI_WINDOW, 4095)
    far = [case.track(far_eta, phi0=0, curv=curv, z0=0) for curv in (-3990, -4000, -4020, -4045)]
    far += [case.track(far_eta, phi0=8191, curv=curv, z0=0) for curv in (3940, 4000, 4050)]
    slots = {
        0: [(bin_phi(0, 50), 0), (bin_phi(0, 180), 0), (bin_phi(0, 60), 1600), (bin_phi(0, 10), 400)],
        31: [(bin_phi(31, 214), 0), (bin_phi(31, 64), 0), (bin_phi(31, 184), 2000), (bin_phi(31, 244), -600)],
    }

    # Check that every far track turns on bit 12
    for track in far:
        phi, z, bins = predict(deflections, track)
        scores = []
        for stub_phi, dz in slots[bins[0]]:
            dphi = stub_phi - phi[0]
            inside = abs(dphi) <= 4095 and abs(dz) <= 2048
            scores.append(abs(dphi) + (abs(dz) >> 2) if inside else None)
        first, second, third, fourth = scores
        if (first is None or fourth is None or not fourth - 4096 < first <= fourth or fourth < 4096
                or any(score is not None and score <= fourth for score in (second, third))):
            raise ValueError(f"far track {track.identifier}: slot scores {scores} leave bit 12 unused")

    # Fill both end bins in slot order
    z_far = predict(deflections, far[0])[1][0]
    case.event(d, 4)
    for index, bin_index in enumerate(slots):
        for slot, (stub_phi, dz) in enumerate(slots[bin_index]):
            case.stub(d + 10 + 10 * index + slot, stub_word(0, stub_phi, z_far + dz), 0)
    case.event(d + 40, 5)

    # Read each far track three times
    first = case.link.slot(d + 60)
    case.stream(first, first + 6 * len(far) - 2, lambda beat: (far[(beat - first) // 2 % len(far)], 4))
    for cycle in case.candidates(first):
        case.expect(cycle, hit_mask=0b000001)
    for cycle in case.candidates():
        case.expect(cycle, no_data=False)


def edge_copies(case):
    rng = case.rng
    t0 = case.t0
    etas = rng.sample(range(128), 4)
    spacing = 261
    starts = [t0 + 40 + spacing * index for index in range(5)]
    numbers = [0, 1, 2, 3, 4]

    # Change the edge window between events
    # The second write lands one cycle too late for its event, which keeps 127.
    windows = [8, 127, 127, 0, 1]
    early = case.write_register(starts[1] - 9, EDGE_WINDOW, 127)
    late = case.write_register(starts[2] - 8, EDGE_WINDOW, 0)
    if (early, late) != (starts[1] - 7, starts[2] - 6):
        raise ValueError("edge window writes are not at their planned cycles")
    case.write_register(starts[4] - 40, EDGE_WINDOW, 0xFFFF_FF81)
    case.write_register(t0, PHI_WINDOW + 4, 4095)
    case.write_register(t0 + 4, PHI_WINDOW + 5, 4095)

    aims = {start: [] for start in starts}
    for start, number, edge in zip(starts, numbers, windows):
        case.event(start, number)
        cycle = start + 2
        for bin_index in (0, 1, 15, 30, 31):
            for offset in sorted({0, 1, max(edge - 1, 0), edge, 127, 128, 255 - edge, 256 - edge, 254, 255}):
                if offset > 255:
                    continue
                layer = rng.randrange(LAYERS)
                phi = bin_phi(bin_index, offset)
                if not case.stub(cycle, stub_word(layer, phi, 0)):
                    cycle += 1
                    case.stub(cycle, stub_word(layer, phi, 0))
                aims[start] += [phi - 4, phi + 4]
                if rng.random() < 0.5:
                    cycle += 1

        # Add stubs of layers 6 and 7
        for _ in range(6):
            phi = rng.randint(0, 8191)
            case.stub(start + 150, stub_word(rng.choice((6, 7)), phi, 0))
            aims[start].append(phi)

    # Predict beyond both ends
    clamped = []
    for eta in etas:
        clamped.append(case.track(eta, phi0=rng.randint(0, 300), curv=-4096, z0=0))
        clamped.append(case.track(eta, phi0=rng.randint(7900, 8191), curv=4095, z0=0))
        clamped.append(case.track(eta, phi0=rng.randint(0, 8191), curv=0, z0=0))
    for start in starts:
        for track in clamped:
            phi, z, bins = predict(case.contents.field(track.eta), track)
            for layer in (4, 5):
                edge_phi = bin_phi(bins[layer], rng.randint(0, 255))
                case.stub(start + 160 + layer, stub_word(layer, edge_phi, clamp(z[layer], -32768, 32767)))

    def picker(start, number):
        def pick(_cycle):
            if rng.random() < 0.2:
                return rng.choice(clamped), number
            return straight_track(case, rng.choice(aims[start])), number
        return pick

    periods = []
    for index, (start, number) in enumerate(zip(starts, numbers)):
        first = start + spacing + 20
        periods.append((first, first + 200, picker(start, number)))
    case.stream(starts[1] + 20, starts[4] + spacing + 220, serve(periods))


def saturation_tables(contents):
    # Set far and rounding deflections
    contents.fields[0] = [511] * 6
    contents.fields[127] = [-512] * 6
    contents.fields[1] = [511, -512, 511, -512, 1, -1]
    contents.fields[64] = [128, -128, 129, -129, 1, 0]
    contents.fields[100] = [200, 300, 300, 100, 100, 50]

    # Deflect every layer alike
    # A deflection of -478 has a radix-4 digit of -2 at every even position and 136 at every odd one,
    # which 511 never has.
    contents.fields[2] = [-478] * 6
    contents.fields[3] = [136] * 6

    # Set full-scale and half-step coefficients
    # Both tables hold the five-hit words, so the last pass reads them whichever table it uses.
    contents.coefs[(COEF_TABLE_0, FULL_MASK)] = ([2047] * 6, [-2048] * 6, [255] * 6)
    for mask in range(64):
        for table in (COEF_TABLE_0, COEF_TABLE_1):
            if popcount(mask) == 5:
                contents.coefs[(table, mask)] = ([-2048] * 6, [-2048] * 6, [255] * 6)
            if popcount(mask) <= 2:
                contents.coefs[(table, mask)] = ([512] * 6, [-512] * 6, [255] * 6)

    # Weight layers 1 and 2 equally
    # Zero weights after the drop keep later passes from dropping again.
    contents.coefs[(COEF_TABLE_0, 0b001111)] = ([2047, 1024, 1024, -2048, 1, 1], [0, 100, -100, 0, 0, 0],
                                                [0, 255, 255, 0, 0, 0])
    for mask in (0b001101, 0b001011):
        for table in (COEF_TABLE_0, COEF_TABLE_1):
            contents.coefs[(table, mask)] = ([700] * 6, [-300] * 6, [0] * 6)


def saturation(case):
    rng = case.rng
    t0 = case.t0
    fields = case.contents.field

    # Open the windows fully
    cycle = t0
    for layer in ALL_LAYERS:
        cycle = case.write_register(cycle, PHI_WINDOW + layer, 4095) + 2
        cycle = case.write_register(cycle, Z_WINDOW + layer, 4095) + 2
    cycle = case.write_register(cycle, REFIT_THRESHOLD, 0) + 2
    cycle = case.write_register(cycle, MIN_HITS, 5) + 2
    a = cycle + 10
    b = a + 300
    c = b + 300
    case.event(a, 0)
    case.event(b, 1)
    case.event(c, 2)

    # Aim about 3900 outside the range
    far = []
    for curv, phi0s, low, high in ((-1954, (0, 1, 7, 15, 40, 90), 0, 190),
                                   (1954, (8191, 8150, 8100), 8000, 8191)):
        for phi0 in phi0s:
            track = case.track(0, phi0=phi0, curv=curv, z0=rng.randint(-2000, 2000))
            far.append(track)
            _, z, _ = predict(fields(0), track)
            for layer in ALL_LAYERS:
                word = stub_word(layer, rng.randint(low, high), z[layer] + rng.randint(-40, 40))
                case.stub(a + 10 + 10 * len(far) + layer, word)

    # Add unreachable and random extremes
    beyond = [case.track(rng.choice((0, 127, 1)), phi0=rng.randint(0, 8191), curv=rng.choice((-4096, 4095)),
                        z0=rng.choice((-8192, 8191))) for _ in range(8)]
    mixed = []
    while len(mixed) < 16:
        track = case.track(rng.choice((1, 127, 64)), phi0=rng.randint(0, 8191), curv=rng.randint(-600, 600),
                          z0=rng.choice((-8192, 8191, rng.randint(-8192, 8191))))
        _, _, bins = predict(fields(track.eta), track)
        if all(1 <= value <= 6 or 24 <= value <= 30 for value in bins):
            mixed.append(track)
            words = case.aimed_stubs(track, phi_spread=200, z_spread=3000, probability=0.7)
            words.append(stub_word(rng.randrange(LAYERS), rng.randint(0, 8191), rng.choice((-32768, 32767))))
            case.scatter(words, a + 100, a + 250)

    # Round at exactly one half
    rounding = []
    for index, curv in enumerate((-1, 1, -2, 2, 3, -3)):
        track = case.track(64, phi0=bin_phi(8 + 2 * index, 128), curv=curv, z0=100)
        rounding.append(track)
        layers = rng.sample(range(LAYERS), 1 + index % 2)
        offsets = [(rng.choice((-3, -1, 1, 3)), rng.choice((0, 1, -2))) for _ in ALL_LAYERS]
        for word in case.aimed_stubs(track, layers=layers, offsets=offsets):
            case.stub(b + 10 + index, word)

    # Tie the worst layer
    ties = []
    for index in range(4):
        track = case.track(100, phi0=bin_phi(20 + 2 * index, 128), curv=index, z0=-50)
        ties.append(track)
        residual = 20 + 3 * index
        offsets = [(5, 0), (residual, 0), (residual, 0), (-9, 0), (0, 0), (0, 0)]
        for word in case.aimed_stubs(track, layers=range(4), offsets=offsets):
            case.stub(b + 30 + index, word)

    # Tie every layer exactly or nearly
    # Etas 0, 2 and 3 deflect every layer alike, so equal residuals give equal fit residuals, where a unit
    # more in any layer above the lowest moves the worst layer. A small spread leaves it to a few units.
    # Four tracks share a bin, apart in z, and their stubs stay clear of the bin edges.
    near = []
    for bin_index in (*range(8), *range(28, 32)):
        for z0 in (-6000, -2000, 2000, 6000):
            common = rng.choice((-1, 1)) * rng.randint(40, 100)
            spread = 0 if len(near) // 3 % 2 == 0 else 12
            track = straight_track(case, bin_phi(bin_index, 128), z0=z0, eta=(0, 2, 3)[len(near) % 3])
            offsets = [(common + rng.randint(-spread, spread), rng.randint(-20, 20)) for _ in ALL_LAYERS]
            words = case.aimed_stubs(track, offsets=offsets)
            if len(words) == LAYERS:
                near.append(track)
                case.scatter(words, b + 50, b + 250)

    def pick(group, number):
        return lambda _cycle: (rng.choice(group), number)

    case.stream(b + 30, c - 10, pick(far + beyond + mixed + far, 0))
    for cycle in case.candidates(b + 30, c - 10):
        track_beat = case.stimulus.link[cycle]
        if track_beat >> 40 & 0xFFF in {track.identifier for track in far}:
            case.expect(cycle, hit_mask=0x3F)

    # Disable drops
    cycle = case.write_register(c + 20, REFIT_THRESHOLD, 65535) + 2
    cycle = case.write_register(cycle, MIN_HITS, 7) + 2
    case.stream(cycle, cycle + 160, pick(rounding + ties, 1))
    cycle += 162

    # Drop whenever allowed
    cycle = case.write_register(cycle, REFIT_THRESHOLD, 0) + 2
    cycle = case.write_register(cycle, MIN_HITS, 0) + 2
    first = cycle
    case.stream(cycle, cycle + 120, pick(ties, 1))
    for beat_cycle in case.candidates(first, cycle + 120):
        case.expect(beat_cycle, hit_mask=0b001111, fit_mask=0b001101)
    cycle += 122

    # Drop from near ties
    for threshold in (0, 30):
        cycle = case.write_register(cycle, REFIT_THRESHOLD, threshold) + 2
        case.stream(cycle, cycle + 2 * len(near), lambda beat: (near[(beat - cycle) // 2 % len(near)], 1))
        for beat_cycle in case.candidates(cycle, cycle + 2 * len(near)):
            case.expect(beat_cycle, hit_mask=FULL_MASK)
        cycle += 2 * len(near) + 2

    # Close the windows
    for layer in ALL_LAYERS:
        cycle = case.write_register(cycle, PHI_WINDOW + layer, 0) + 2
        cycle = case.write_register(cycle, Z_WINDOW + layer, 0) + 2
    case.stream(cycle, cycle + 120, pick(rounding + ties, 1))
    cycle += 122
    cycle = case.write_register(cycle, MIN_HITS, 2) + 2
    cycle = case.write_register(cycle, REFIT_THRESHOLD, 1) + 2
    for layer in ALL_LAYERS:
        cycle = case.write_register(cycle, PHI_WINDOW + layer, 2 + layer) + 2
        cycle = case.write_register(cycle, Z_WINDOW + layer, 0 if layer == 2 else 4095) + 2
    case.stream(cycle, cycle + 120, pick(rounding + ties, 1))

    # Require each saturated field
    case.observe("phi0_fit at 32767", lambda data: data >> 45 & 0xFFFF == 0x7FFF)
    case.observe("phi0_fit just above -32768", lambda data: 0x8001 <= data >> 45 & 0xFFFF <= 0x800F)
    case.observe("curv_fit at 32767", lambda data: data >> 29 & 0xFFFF == 0x7FFF)
    case.observe("curv_fit at -32768", lambda data: data >> 29 & 0xFFFF == 0x8000)
    case.observe("largest quality", lambda data: data >> 14 & 0x7FFF == 32640)


def link_errors(case):
    rng = case.rng
    t0 = case.t0
    etas = rng.sample(range(128), 6)
    tracks = [case.track(rng.choice(etas)) for _ in range(20)]
    a = t0 + 2
    case.realistic_event(a, 1, tracks, noise=4, length=150)
    case.event(a + 200, 2)
    base = a + 230

    def reject(cycle, value):
        case.beat(cycle, value)
        case.rejected(cycle)

    # Reject malformed beats
    reject(base + 11, candidate_beat(1, tracks[0]))
    case.expect(base + 11, output=False)
    reject(base + 20, 3 << 62 | rng.getrandbits(62))
    reject(base + 23, 3 << 62 | rng.getrandbits(62))
    reject(base + 30, data_beat(rng.getrandbits(32)))

    # Interrupt an open packet
    mask = 0b111111
    case.beat(base + 40, header_beat(FIELD_TABLE, etas[0]))
    case.beat(base + 44, data_beat(0x12345))
    case.beat(base + 50, header_beat(REGISTER, PHI_WINDOW + 0))
    case.rejected(base + 50)
    case.beat(base + 54, data_beat(60))

    # Reject beats inside a packet
    word = coef_word(case.contents.coef(COEF_TABLE_1, mask ^ 1), rng.getrandbits(64))
    case.needed[COEF_TABLE_1].add(mask)
    case.beat(base + 70, header_beat(COEF_TABLE_1, mask))
    cycle = base + 72
    for index, payload in enumerate(split_words(word, 8)):
        case.beat(cycle, data_beat(payload))
        if index == 2:
            reject(cycle + 1, data_beat(rng.getrandbits(32)))
        if index == 4:
            reject(cycle + 2, 3 << 62)
            cycle += 2
        if index == 5:
            reject(cycle + 1, header_beat(FIELD_TABLE, etas[1]))
        cycle += 4
    case.guard(cycle - 4, COEF_TABLE_1)

    # Send an off-grid header
    reject(base + 121, header_beat(REGISTER, Z_WINDOW + 1))
    reject(base + 124, data_beat(100))
    case.write_register(base + 130, MIN_HITS, 3)
    reject(base + 136, data_beat(7))

    # Reject consecutive beats
    reject(base + 151, candidate_beat(1, tracks[1]))
    reject(base + 152, 3 << 62)
    reject(base + 153, data_beat(1))
    case.expect(base + 151, output=False)

    case.stream(base, base + 200, serve([(base, base + 200, pick_from(case, 1, tracks))]))

    # Start the grid with a rejected beat
    accept = case.reset(base + 220, 2)
    reject(accept, 3 << 62 | rng.getrandbits(62))
    case.link.origin = accept
    reject(accept + 5, candidate_beat(1, tracks[2]))
    case.expect(accept + 5, output=False)
    case.stream(accept + 2, accept + 60, serve([(accept + 2, accept + 60, pick_from(case, 1, tracks))]))

    # Start the grid with a data beat
    accept = case.reset(accept + 62, 1)
    reject(accept + 1, data_beat(rng.getrandbits(32)))
    case.link.origin = accept + 1
    b = accept + 20
    tracks_b = [case.track(rng.choice(etas)) for _ in range(20)]
    case.realistic_event(b, 3, tracks_b, noise=4, length=100)
    case.event(b + 150, 4)
    case.stream(accept + 3, b + 400, serve([(accept + 3, b + 400, pick_from(case, 3, tracks_b, etas))]))
    for cycle in case.candidates(b + 180, b + 400):
        case.expect(cycle, no_data=False)


def guarded_tracks(case, start, number):
    # Plan tracks with private bins
    rng = case.rng
    masks = [0b111111, 0b010111, 0b101010, 0b001111, 0b110011]
    planned = []
    used = set()
    for mask in masks:
        while True:
            track = case.track(rng.choice([10, 20, 30]), curv=rng.randint(-300, 300), z0=rng.randint(-500, 500))
            phi, _, bins = predict(case.contents.field(track.eta), track)
            keys = {(layer, bins[layer]) for layer in ALL_LAYERS}
            if keys & used or min(phi) < 40 or max(phi) > 8150:
                continue
            used |= keys
            break
        for word in case.aimed_stubs(track, layers=mask_bits(mask), phi_spread=5, z_spread=50):
            case.stub(start + 10 + rng.randrange(100), word)
        planned.append((track, mask))
    case.event(start, number)
    return planned


def probe_word(case, table, heavy):
    # Weights of 255 make a pass drop its worst layer, and weights of 0 keep its mask.
    cphi, ccurv, _ = case.contents.coef(table, case.rng.randrange(64))
    return coef_word((cphi, ccurv, [255 if heavy else 0] * LAYERS), case.rng.getrandbits(64))


def shared_guard_tables(contents):
    # Keep the full mask through every pass until a probe word lands
    for table in (COEF_TABLE_0, COEF_TABLE_1):
        cphi, ccurv, _ = contents.coef(table, FULL_MASK)
        contents.coefs[(table, FULL_MASK)] = (cphi, ccurv, [0] * LAYERS)


def shared_guard(case):
    rng = case.rng
    t0 = case.t0
    cycle = case.write_register(t0, MIN_HITS, 0)
    case.write_register(cycle + 2, REFIT_THRESHOLD, 0)
    a = t0 + 10
    planned = guarded_tracks(case, a, 1)
    case.event(a + 200, 2)
    track, mask = planned[0]
    if mask != FULL_MASK:
        raise ValueError("the probed track must hit every layer")

    def candidate(cycle, choice=None, number=1):
        chosen_track, chosen_mask = choice or rng.choice(planned)
        case.beat(cycle, candidate_beat(number, chosen_track))
        if number == 1:
            case.expect(cycle, hit_mask=chosen_mask)

    def fill(first, last):
        for cycle in range(first, last + 1, 2):
            if cycle not in case.stimulus.link:
                candidate(cycle)

    def packet(last_beat, table, address, value, slots):
        case.beat(slots[0], header_beat(table, address))
        for cycle, payload in zip(slots[1:] + [last_beat], split_words(value, DATA_BEATS[table])):
            case.beat(cycle, data_beat(payload))

    cycle = a + 230
    epochs = []
    fill(cycle, cycle + 20)
    cycle += 22

    # Probe both coefficient tables
    # Every probe word flips the full-mask word between heavy and light, so an applied write changes
    # the probed track's result whichever pass reads the table, and a dropped one changes nothing.
    heavy = {COEF_TABLE_0: False, COEF_TABLE_1: False}
    for table in (COEF_TABLE_0, COEF_TABLE_1):
        case.needed[table].add(mask)

        # Place a candidate one to nine slots ahead
        for distance in range(1, 10):
            last_beat = cycle + 20
            ahead = last_beat - 2 * distance
            slots = [last_beat - 2 * index for index in range(10, 0, -1) if last_beat - 2 * index != ahead]
            slots = slots[-8:]
            packet(last_beat, table, mask, probe_word(case, table, not heavy[table]), slots)
            candidate(ahead, (track, mask), number=5 if distance == 4 else 1)
            if table in SHARED_TABLES and distance <= 8:
                case.rejected(last_beat)
            else:
                epochs.append(last_beat)
                case.changes.append((last_beat, track.identifier, 1))
                heavy[table] = not heavy[table]
            fill(cycle, last_beat + 12)
            for behind in (last_beat + 2, last_beat + 6):
                case.stimulus.link.pop(behind, None)
                case.expectations = [item for item in case.expectations if item[0] != behind]
                candidate(behind, (track, mask))
            cycle = last_beat + 14

        # Put an off-grid candidate in the guard
        last_beat = cycle + 20
        slots = [last_beat - 2 * index for index in range(8, 0, -1)]
        packet(last_beat, table, mask, probe_word(case, table, not heavy[table]), slots)
        heavy[table] = not heavy[table]
        case.beat(last_beat - 3, candidate_beat(1, track))
        case.rejected(last_beat - 3)
        epochs.append(last_beat)
        case.changes.append((last_beat, track.identifier, 1))
        case.expect(last_beat - 3, output=False)
        fill(cycle, last_beat + 10)
        cycle = last_beat + 12
        if heavy[table]:
            raise ValueError(f"table {table - COEF_TABLE_0} is left heavy for the next probe")

    # Write unguarded targets
    for table, address, value in (
        (FIELD_TABLE, 40, field_word([rng.randint(-300, 300) for _ in ALL_LAYERS])),
        (REGISTER, PHI_WINDOW + 1, 200),
    ):
        beats = DATA_BEATS[table]
        last_beat = cycle + 2 * beats + 2
        slots = [last_beat - 2 * index for index in range(beats + 1, 1, -1)]
        packet(last_beat, table, address, value, slots)
        epochs.append(last_beat)
        candidate(last_beat - 2, (track, mask))
        fill(cycle, last_beat + 20)
        cycle = last_beat + 22
    case.expectations = [item for item in case.expectations if item[0] < last_beat - 2]
    case.end = cycle + LATENCY + 8
    case.epochs = epochs


def config_order(case):
    rng = case.rng
    t0 = case.t0
    a = t0 + 2
    etas = rng.sample(range(128), 4)
    tracks = [case.track(rng.choice(etas)) for _ in range(16)]
    case.realistic_event(a, 1, tracks, noise=6, length=150)
    case.event(a + 200, 2)
    cycle = a + 230
    epochs = []

    # Add tracks with wide residuals
    # Their weighted fit residuals reach the upper product bits and lie close together, so the worst
    # layer and the drop of each pass turn on small differences.
    spread = [case.track(rng.choice(etas)) for _ in range(12)]
    words = []
    for track in spread:
        words += case.aimed_stubs(track, phi_spread=150, z_spread=250)
    case.scatter(words, a, a + 150)

    # Surround each last beat
    def around(last_beat, chosen):
        for offset in (-6, -4, -2, 2, 4, 6):
            if last_beat + offset not in case.stimulus.link:
                case.beat(last_beat + offset, candidate_beat(1, rng.choice(chosen)))

    def fill(first, last):
        case.stream(first, last, lambda _cycle: (rng.choice(tracks), 1))

    fill(cycle, cycle + 40)
    cycle += 42

    # Write the coefficient tables
    # A packet to a table that two passes read sends its beats back to back, which keeps candidates out
    # of its guard slots. The candidate just before its header is 18 cycles ahead of the last beat.
    cycle = case.write_register(cycle, REFIT_THRESHOLD, 65535) + 2
    epochs.append(cycle - 2)
    fill(cycle, cycle + 50)
    cycle += 52
    for table in (COEF_TABLE_1, COEF_TABLE_0):
        spacing = 1 if table in SHARED_TABLES else 2
        for mask in (0b111111, 0b011111, 0b111110):
            value = case.contents.coef(table, rng.randrange(64))
            last = case.write_coef(cycle, table, mask, value, spacing=spacing)
            epochs.append(last)
            around(last, tracks)
            fill(cycle, last + 10)
            cycle = last + 12

    # Write the field table
    for eta in etas[:2]:
        deflections = [rng.randint(-400, 400) for _ in ALL_LAYERS]
        last = case.write_field(cycle, eta, deflections, spacing=3)
        epochs.append(last)
        around(last, [track for track in tracks if track.eta == eta] or tracks)
        fill(cycle, last + 10)
        cycle = last + 12

    # Write the registers
    for address, value in ((PHI_WINDOW + 3, 40), (Z_WINDOW + 2, 100), (PHI_WINDOW + 0, 0xFFFF_F12C),
                           (Z_WINDOW + 5, 0xABCD_E000 | 300), (REFIT_THRESHOLD, 0), (MIN_HITS, 2),
                           (REFIT_THRESHOLD, 0xFFFF_0003), (MIN_HITS, 0xFFFF_FFF9), (PHI_WINDOW + 1, 4095),
                           (MIN_HITS, 4)):
        last = case.write_register(cycle, address, value, spacing=2)
        epochs.append(last)
        around(last, tracks)
        fill(cycle, last + 10)
        cycle = last + 12

    # Let every pass drop a layer
    cycle = case.write_register(cycle, MIN_HITS, 1) + 2
    epochs.append(cycle - 2)
    for threshold in (0, 2, 6, 20, 50, 100):
        cycle = case.write_register(cycle, REFIT_THRESHOLD, threshold) + 2
        epochs.append(cycle - 2)
        case.stream(cycle, cycle + 80, lambda _cycle: (rng.choice(tracks + spread), 1))
        cycle += 82

    # Write unused addresses
    for address in (6, 7, 14, 15, 19, 24, 32, 34, 40, 48, 50, 80, 82, 127):
        last = case.write_register(cycle, address, rng.choice((0, 1, 0xFFFF_FFFF)))
        around(last, tracks)
        fill(cycle, last + 6)
        cycle = last + 8
    case.end = cycle + LATENCY + 8
    case.epochs = epochs
    for cycle in case.candidates():
        case.expect(cycle, no_data=False)


def random_mix(case):
    rng = case.rng
    t0 = case.t0
    etas = rng.sample(range(128), 16)
    case.strict_errors = False
    end = t0 + 3000

    # Send windows of random length
    events = []
    cycle = t0 + 2
    number = rng.randrange(8)
    while cycle < end - 300:
        length = rng.choice((120, 160, 200, 260, WINDOW))
        tracks = [case.track(rng.choice(etas)) for _ in range(rng.randint(10, 40))]
        case.realistic_event(cycle, number, tracks, noise=rng.randint(2, 20), length=length - 20)
        events.append((cycle, min(length, WINDOW + 1), number, tracks))
        cycle += length + rng.choice((0, 0, 1, 7))
        number = (number + 1) % 8

    # Reset twice
    for _ in range(2):
        case.reset(rng.randint(t0 + 600, end - 300), rng.randint(1, 4))

    # Scatter configuration and bad beats
    for _ in range(40):
        cycle = rng.randint(t0 + 100, end - 100)
        kind = rng.random()
        if kind < 0.3:
            address = rng.choice((PHI_WINDOW + rng.randrange(6), Z_WINDOW + rng.randrange(6),
                                  REFIT_THRESHOLD, MIN_HITS, EDGE_WINDOW, rng.randrange(128)))
            case.write_register(cycle, address, rng.getrandbits(rng.choice((3, 8, 12, 16, 32))),
                               spacing=rng.randint(1, 3))
        elif kind < 0.45:
            case.write_field(cycle, rng.choice(etas), case.contents.field(rng.choice(etas)), spacing=rng.randint(1, 2))
        elif kind < 0.65:
            table = rng.choice((COEF_TABLE_0, COEF_TABLE_1))
            case.write_coef(cycle, table, rng.randrange(64), case.contents.coef(table, rng.randrange(64)),
                           spacing=rng.randint(1, 2))
        elif cycle not in case.stimulus.link:
            case.beat(cycle, rng.choice((3 << 62 | rng.getrandbits(62), data_beat(rng.getrandbits(32)),
                                        header_beat(rng.randrange(4), rng.randrange(128)),
                                        candidate_beat(rng.randrange(8), case.track(rng.choice(etas))))))

    # Lower the drop limits
    for _ in range(10):
        cycle = rng.randint(t0 + 100, end - 100)
        if rng.random() < 0.5:
            case.write_register(cycle, REFIT_THRESHOLD, rng.randint(0, 120))
        else:
            case.write_register(cycle, MIN_HITS, rng.randint(1, 4))

    # Pick mostly ready events
    def pick(cycle):
        ready = [event for index, event in enumerate(events)
                 if index + 1 < len(events) and events[index + 1][0] + 30 <= cycle
                 and (index + 2 >= len(events) or cycle <= events[index + 2][0] - 5)]
        if rng.random() < 0.05:
            return None
        if ready and rng.random() < 0.85:
            _, _, event_number, tracks = rng.choice(ready)
            return rng.choice(tracks), event_number
        return case.track(rng.choice(etas)), rng.randrange(8)

    case.stream(t0, end, pick)


def half_reuse_tables(contents):
    # Give straight predictions at eta 64
    contents.fields[64] = [0] * 6


def half_reuse(case):
    # A stub_sof of the half that an earlier event still holds in the writer marks that event's entries
    # stale. They drain first, are dropped with a drop report, and never reach the new event's bins or hold
    # back its complete bit.
    cycle = case.t0
    for layer in ALL_LAYERS:
        cycle = case.write_register(cycle, PHI_WINDOW + layer, 30) + 2
        cycle = case.write_register(cycle, Z_WINDOW + layer, 4095) + 2
    cycle = case.write_register(cycle, MIN_HITS, 7) + 2
    cycle = case.write_register(cycle, EDGE_WINDOW, 0) + 2
    aims = [(1000 + 256 * lane, 100 + lane) for lane in range(LANES)]

    def last_stubs(start):
        for lane, (phi, z) in enumerate(aims):
            case.stub(start + 29, stub_word(0, phi, z), lane)

    def serve_reused(first, number):
        # Expect empty bins for the event that took the half over
        tracks = [straight_track(case, phi, z) for phi, z in aims]
        for track in tracks:
            first = case.candidate(first, track, number) + 2
        for beat in case.candidates(first - 2 * LANES, first):
            case.expect(beat, no_data=False, hit_mask=0, fit_mask=0)

    # Follow event 1 with event 3 in the same half
    # The stubs of s+29 are pushed in the capture cycle of event 3, so all eight are stale and dropped.
    s = cycle + 20
    case.event(s, 1)
    last_stubs(s)
    case.event(s + 30, 3)
    case.event(s + 50, 4)
    case.drops(s, s + 31, present=False)
    case.drops(s + 32, s + 39, layers=0x01, every=True)
    case.drops(s + 40, s + 79, present=False)
    serve_reused(s + 80, 3)

    # Put event 2 between them
    # Four entries drain into event 1 before the capture of event 3, one is dropped in the capture cycle and
    # the last three are dropped as stale.
    s += 150
    case.event(s, 1)
    last_stubs(s)
    case.event(s + 30, 2)
    case.event(s + 35, 3)
    case.event(s + 55, 4)
    case.drops(s, s + 35, present=False)
    case.drops(s + 36, s + 39, layers=0x01, every=True)
    case.drops(s + 40, s + 79, present=False)
    serve_reused(s + 80, 3)

    # Drain stale heads before the new event's entries
    # The stale entries sit in lanes 4 to 7 and event 7 pushes into lanes 0 to 3 behind them in the bank order,
    # so the drops come in eight cycles in a row and event 7 keeps its own stubs.
    s += 150
    case.event(s, 5)
    for cycle in (s + 18, s + 19):
        for lane in range(4, LANES):
            case.stub(cycle, stub_word(0, bin_phi(16 + lane + 4 * (cycle - s - 18), 128), 0), lane)
    case.event(s + 20, 7)
    kept = [bin_phi(10 + lane, 128) for lane in range(4)]
    for lane, phi in enumerate(kept):
        case.stub(s + 21, stub_word(0, phi, 0), lane)
    case.event(s + 40, 0)
    case.drops(s + 21, s + 28, layers=0x01, every=True)
    case.drops(s + 29, s + 79, present=False)
    first = s + 80
    for phi in kept:
        first = case.candidate(first, straight_track(case, phi), 7) + 2
    for beat in case.candidates(s + 80, first):
        case.expect(beat, no_data=False, hit_mask=0b1, fit_mask=0b1)

    # Complete the new event while stale entries still drain
    # In the first round event 5 owns half 1 for one cycle and ends with the stub_sof of event 6. Sixteen stale
    # entries of event 3 take until s+36 to drain, but event 5 is complete at the end of s+23. The rounds go
    # through every layer, with stale entries in both entries of every lane queue, in alternate halves.
    s += 50
    for layer in ALL_LAYERS:
        s += 100
        number = 3 + 5 * layer
        case.event(s, number)
        for cycle in (s + 18, s + 19):
            for lane in range(LANES):
                case.stub(cycle, stub_word(layer, bin_phi(lane + 8 * (cycle - s - 18), 128), 0), lane)
        case.event(s + 20, number + 2)
        case.event(s + 21, number + 3)
        case.drops(s + 21, s + 36, layers=1 << layer, every=True)
        case.drops(s + 37, s + 79, present=False)
        track = straight_track(case, bin_phi(20, 128))
        case.stream(s + 12, s + 40, lambda _cycle, track=track, number=number: (track, number + 2))
        for beat in case.candidates(s + 12, s + 40):
            case.expect(beat, no_data=beat + 6 <= s + 23, hit_mask=0)


RUNS = [
    Run("workload", workload, 1, junk=False),
    Run("reset_slot", reset_slot, 2),
    Run("reset_window", reset_window, 3),
    Run("config_order", config_order, 4),
    Run("shared_guard", shared_guard, 5, tables=shared_guard_tables),
    Run("event_edge", event_edge, 6),
    Run("stub_burst", stub_burst, 7),
    Run("full_bins", full_bins, 8),
    Run("edge_copies", edge_copies, 9),
    Run("saturation", saturation, 10, style="extreme", tables=saturation_tables),
    Run("link_errors", link_errors, 11),
    Run("random_mix", random_mix, 12),
    Run("half_reuse", half_reuse, 13, tables=half_reuse_tables),
]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the reference model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--passes", type=int, choices=sorted(LATENCIES),
                        help="N_PASSES of the design (default: the default of rtl/mrf_engine.sv)")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder of the vector files")
    arguments = parser.parse_args()
    names = [run.name for run in RUNS]
    for name in arguments.runs:
        if name not in names:
            raise SystemExit(f"unknown run {name}; runs are {', '.join(names)}")

    # Take the pass count
    if arguments.passes is None:
        set_passes(default_passes())
        origin = f"the default of {TOP.relative_to(ROOT)}"
    else:
        set_passes(arguments.passes)
        origin = "--passes"
    shared = ", ".join(f"table {table - COEF_TABLE_0}" for table in SHARED_TABLES) or "none"
    print(f"N_PASSES = {N_PASSES} ({origin}): latency {LATENCY} cycles, shared coefficient tables: {shared}",
          flush=True)

    arguments.out.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        if not arguments.runs or run.name in arguments.runs:
            generate(run, arguments.out)


if __name__ == "__main__":
    main()
