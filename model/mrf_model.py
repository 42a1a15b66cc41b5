# MRF engine reference model

from collections import deque, namedtuple

LAYERS = 6
BINS = 32
SLOTS = 4
LANES = 8
QUEUE_DEPTH = 2
WINDOW = 504
GUARD = 16
RZ = (8, 12, 16, 22, 28, 36)

TABLE_READS = {2: (11, 19), 3: (11, 19, 28), 4: (11, 19, 28, 36)}
LATENCIES = {2: 29, 3: 38, 4: 46}

FIELD_TABLE = 0
COEF_TABLE_0 = 1
COEF_TABLE_1 = 2
CONFIG_REGISTER = 3
DATA_BEATS = (2, 8, 8, 1)
WRITE_DELAY = (2, 11, 19, 7)

Settings = namedtuple("Settings", "phi_window z_window refit_threshold min_hits")
Fit = namedtuple("Fit", "dphi0 dcurv qmax next_mask")
EMPTY_FIT = Fit(0, 0, 0, 0)


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return min(max(value, -32768), 32767)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def bin_requests(phi, edge_window):
    phi_bin = phi >> 8
    offset = phi & 255
    if offset < edge_window and phi_bin > 0:
        return [phi_bin, phi_bin - 1]
    if offset > 255 - edge_window and phi_bin < BINS - 1:
        return [phi_bin, phi_bin + 1]
    return [phi_bin]


class Sram:
    def __init__(self, depth):
        self.words = [None] * depth
        self.writes = {}

    def write(self, address, value):
        self.writes[address] = value

    def read(self, address):
        # Return unknown data for a word written at the same edge, so that a collision shows in the result
        if address in self.writes:
            return None
        return self.words[address]

    def clock(self):
        for address, value in self.writes.items():
            self.words[address] = value
        self.writes.clear()


class StubBank(Sram):
    def __init__(self):
        super().__init__(2 * 64)
        self.words = [[None, None] for _ in range(2 * 64)]

    def write(self, address, side, stub):
        self.writes[(address, side)] = stub

    def read(self, address):
        word = list(self.words[address])
        for side in (0, 1):
            if (address, side) in self.writes:
                word[side] = None
        return word

    def clock(self):
        for (address, side), stub in self.writes.items():
            self.words[address][side] = stub
        self.writes.clear()


class ConfigRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.phi_window = [256] * LAYERS
        self.z_window = [2048] * LAYERS
        self.refit_threshold = 64
        self.min_hits = 4
        self.edge_window = 8

    def write(self, address, payload):
        if address < LAYERS:
            self.phi_window[address] = payload & 0xfff
        elif 8 <= address < 8 + LAYERS:
            self.z_window[address - 8] = payload & 0xfff
        elif address == 16:
            self.refit_threshold = payload & 0xffff
        elif address == 17:
            self.min_hits = payload & 0x7
        elif address == 18:
            self.edge_window = payload & 0x7f

    def sample(self):
        return Settings(tuple(self.phi_window), tuple(self.z_window), self.refit_threshold, self.min_hits)


class Packet:
    def __init__(self, target, address):
        self.target = target
        self.address = address
        self.beats = 0
        self.word = 0


class ConfigSlot:
    def __init__(self, cycle, target, address, word):
        self.target = target
        self.address = address
        self.word = word
        self.write_cycle = cycle + WRITE_DELAY[target]


class LinkReceiver:
    def __init__(self, shared_targets):
        self.shared_targets = shared_targets
        self.reset()

    def reset(self):
        self.grid_start = None
        self.packet = None
        self.history = deque()

    def decode(self, cycle, data):
        """Return (error, is_candidate, config_slot) for a beat presented in cycle."""
        if self.grid_start is None:
            self.grid_start = cycle
        if (cycle - self.grid_start) & 1:
            return True, False, None

        # keep the candidates of the guard span
        while self.history and self.history[0] < cycle - GUARD:
            self.history.popleft()

        kind = data >> 62
        if kind == 0:
            self.history.append(cycle)
            return False, True, None

        if kind == 1:
            error = self.packet is not None
            target = field(data, 60, 2)
            address = field(data, 53, 6 if target in (COEF_TABLE_0, COEF_TABLE_1) else 7)
            self.packet = Packet(target, address)
            return error, False, None

        if kind == 2 and self.packet is not None:
            packet = self.packet
            packet.word |= (data & 0xffffffff) << (32 * packet.beats)
            packet.beats += 1
            if packet.beats < DATA_BEATS[packet.target]:
                return False, False, None
            self.packet = None
            if packet.target in self.shared_targets and self.history:
                return True, False, None
            return False, False, ConfigSlot(cycle, packet.target, packet.address, packet.word)

        return True, False, None


class StubWriter:
    def __init__(self, banks):
        self.banks = banks
        self.counts = [[[None] * BINS for _ in range(2)] for _ in range(LAYERS)]
        self.port = (0, 0, 0, 0)
        self.reset()

    def reset(self):
        self.window = None
        self.half_event = [0, 0]
        self.half_start = [None, None]
        self.complete = [False, False]
        self.binned = []
        self.queues = [[deque() for _ in range(LANES)] for _ in range(LAYERS)]
        self.queued = [0, 0]
        self.writes = []

    def schedule_writes(self):
        for bank, address, side, stub in self.writes:
            self.banks[bank].write(address, side, stub)

    def bin_stubs(self, valid, data, half, edge_window):
        binned = []
        for lane in range(LANES):
            if not (valid >> lane) & 1:
                continue
            stub = (data >> (32 * lane)) & 0xffffffff
            layer = stub >> 29
            if layer >= LAYERS:
                continue
            phi = field(stub, 16, 13)
            entries = [[stub, phi_bin, half, False] for phi_bin in bin_requests(phi, edge_window)]
            binned.append((layer, lane, entries))
        return binned

    def advance(self, cycle, edge_window):
        """Run cycle `cycle` and return the layers that dropped a request."""
        drops = 0

        # check complete halves on the state of this cycle
        binned_halves = {entries[0][2] for _, _, entries in self.binned}
        completed = []
        for half in (0, 1):
            start = self.half_start[half]
            if start is None or self.complete[half]:
                continue
            ended = cycle >= start + WINDOW + 1 or self.window[0] != start
            if ended and half not in binned_halves and not self.queued[half]:
                completed.append(half)

        # measure room before the drain
        rooms = [[QUEUE_DEPTH - len(queue) for queue in bank_queues] for bank_queues in self.queues]

        # Drain one entry per bank. A stale head, or a head of the other half than the last stub_sof, goes
        # first, which bounds the drain of an ended window.
        valid, data, sof, event = self.port
        window_half = self.window[1] if self.window is not None else 0
        writes = []
        for bank, bank_queues in enumerate(self.queues):
            held = [queue for queue in bank_queues if queue]
            if not held:
                continue
            ended = [queue for queue in held if queue[0][2] != window_half or queue[0][3]]
            stub, phi_bin, half, stale = (ended or held)[0].popleft()
            if stale:
                drops |= 1 << bank
                continue
            self.queued[half] -= 1

            # Drop an entry of a half whose stub_sof is captured in this cycle
            if sof and half == event & 1:
                drops |= 1 << bank
                continue
            count = self.counts[bank][half][phi_bin]
            if count >= SLOTS:
                drops |= 1 << bank
            else:
                self.counts[bank][half][phi_bin] = count + 1
                writes.append((bank, 64 * half + 2 * phi_bin + (count >> 1), count & 1, stub))
        self.writes = writes

        # push binned requests
        for layer, lane, entries in self.binned:
            queue = self.queues[layer][lane]
            room = rooms[layer][lane]
            for entry in entries:
                if room > 0:
                    queue.append(entry)
                    self.queued[entry[2]] += 1
                    room -= 1
                else:
                    drops |= 1 << layer

        # bin the stubs of the previous cycle
        stub_cycle = cycle - 1
        if sof:
            self.window = (stub_cycle, event & 1, edge_window)
        window = self.window
        if window is not None and stub_cycle <= window[0] + WINDOW - 1:
            self.binned = self.bin_stubs(valid, data, window[1], window[2])
        else:
            self.binned = []

        # Reset the half of a captured stub_sof last, so that the capture wins over a completion or a count
        # increment in the same cycle.
        for half in completed:
            self.complete[half] = True
        if sof:
            half = event & 1
            for bank in range(LAYERS):
                self.counts[bank][half] = [0] * BINS

            # Mark the entries of the half stale, the pushes of this cycle included
            for bank_queues in self.queues:
                for queue in bank_queues:
                    for entry in queue:
                        if entry[2] == half:
                            entry[3] = True
            self.queued[half] = 0
            self.half_event[half] = event
            self.half_start[half] = stub_cycle
            self.complete[half] = False

        return drops


class RefitPass:
    def __init__(self, number, read_age):
        self.number = number
        self.table = (number - 1) % 2
        self.read_age = read_age

    def run(self, mask, residuals, deflections, word, min_hits, refit_threshold):
        if not mask:
            return EMPTY_FIT
        layers = [layer for layer in range(LAYERS) if (mask >> layer) & 1]

        # sum the residual products
        sum_phi = 0
        sum_curv = 0
        for layer in layers:
            cphi = signed(word >> (12 * layer), 12)
            ccurv = signed(word >> (72 + 12 * layer), 12)
            sum_phi += sat16(round_shift(residuals[layer] * cphi, 10))
            sum_curv += sat16(round_shift(residuals[layer] * ccurv, 10))
        dphi0 = sat16(sum_phi)
        dcurv = sat16(sum_curv)

        # find the worst weighted fit residual
        worst = None
        qmax = -1
        for layer in layers:
            weight = field(word, 144 + 8 * layer, 8)
            fit_residual = sat16(residuals[layer] - dphi0 - round_shift(deflections[layer] * dcurv, 8))
            q = abs(fit_residual) * weight
            if q > qmax:
                worst = layer
                qmax = q

        next_mask = mask
        if len(layers) > min_hits and (qmax >> 8) > refit_threshold:
            next_mask = mask & ~(1 << worst)
        return Fit(dphi0, dcurv, qmax, next_mask)


class Road:
    def __init__(self, cycle, data):
        self.cycle = cycle
        self.event = field(data, 59, 3)
        self.eta = field(data, 52, 7)
        self.track = field(data, 40, 12)
        self.phi0 = field(data, 27, 13)
        self.curv = signed(data >> 14, 13)
        self.z0_bits = field(data, 0, 14)
        self.z0 = signed(data, 14)
        self.half = self.event & 1
        self.unknown = False
        self.field_word = None
        self.deflections = None
        self.has_data = False
        self.hit_mask = 0
        self.residuals = [0] * LAYERS
        self.mask = 0
        self.fit_mask = 0
        self.fit = EMPTY_FIT
        self.settings = None

    def predict(self):
        word = self.field_word
        self.deflections = [signed(word >> (10 * layer), 10) for layer in range(LAYERS)]
        self.phi_pred = [self.phi0 + round_shift(self.curv * k, 8) for k in self.deflections]
        self.z_pred = [self.z0 + (self.eta - 64) * rz for rz in RZ]
        self.bins = [min(max(phi, 0), 8191) >> 8 for phi in self.phi_pred]

    def check_event(self, writer, banks):
        half = self.half
        self.has_data = writer.complete[half] and writer.half_event[half] == self.event
        if not self.has_data:
            return
        if self.field_word is None:
            self.unknown = True
            return
        self.predict()
        self.counts = [writer.counts[layer][half][self.bins[layer]] for layer in range(LAYERS)]
        self.words = [[banks[layer].read(64 * half + 2 * self.bins[layer])] for layer in range(LAYERS)]

    def read_second_word(self, banks):
        if self.has_data and not self.unknown:
            for layer in range(LAYERS):
                self.words[layer].append(banks[layer].read(64 * self.half + 2 * self.bins[layer] + 1))

    def score(self, settings):
        self.settings = settings
        if not self.has_data or self.unknown:
            return
        for layer in range(LAYERS):
            best_score = None
            for slot in range(self.counts[layer]):
                stub = self.words[layer][slot >> 1][slot & 1]
                if stub is None:
                    self.unknown = True
                    return
                dphi = field(stub, 16, 13) - self.phi_pred[layer]
                dz = sat16(signed(stub, 16) - self.z_pred[layer])
                if abs(dphi) > settings.phi_window[layer] or abs(dz) > settings.z_window[layer]:
                    continue
                score = abs(dphi) + (abs(dz) >> 2)
                if best_score is None or score < best_score:
                    best_score = score
                    self.residuals[layer] = dphi
            if best_score is not None:
                self.hit_mask |= 1 << layer
        self.mask = self.hit_mask

    def refit(self, refit_pass, word):
        if self.unknown:
            return
        if self.mask and word is None:
            self.unknown = True
            return
        settings = self.settings
        self.fit_mask = self.mask
        self.fit = refit_pass.run(self.mask, self.residuals, self.deflections, word, settings.min_hits,
                                  settings.refit_threshold)
        self.mask = self.fit.next_mask

    def result(self):
        if self.unknown:
            return None
        phi0_fit = sat16(self.phi0 + self.fit.dphi0) & 0xffff
        curv_fit = sat16(self.curv + self.fit.dcurv) & 0xffff
        quality = min(self.fit.qmax >> 8, 32767)
        return (self.track << 84 | self.event << 81 | self.eta << 74 | (0 if self.has_data else 1) << 73
                | self.hit_mask << 67 | self.fit_mask << 61 | phi0_fit << 45 | curv_fit << 29 | quality << 14
                | self.z0_bits)


class Engine:
    def __init__(self, n_passes=3):
        if n_passes not in LATENCIES:
            raise ValueError(f"N_PASSES must be 2, 3 or 4, not {n_passes}")
        self.n_passes = n_passes
        self.latency = LATENCIES[n_passes]
        self.passes = [RefitPass(number, age) for number, age in enumerate(TABLE_READS[n_passes], start=1)]
        self.pass_at_age = {refit_pass.read_age: refit_pass for refit_pass in self.passes}
        tables_read = [refit_pass.table for refit_pass in self.passes]
        shared = {COEF_TABLE_0 + table for table in (0, 1) if tables_read.count(table) > 1}

        # memories keep their contents through reset
        self.field_table = Sram(128)
        self.coef_tables = [Sram(64), Sram(64)]
        self.banks = [StubBank() for _ in range(LAYERS)]
        self.memories = [self.field_table, *self.coef_tables, *self.banks]

        self.registers = ConfigRegisters()
        self.link = LinkReceiver(shared)
        self.writer = StubWriter(self.banks)
        self.roads = []
        self.slots = []

        # every register is unknown until the first internal reset
        self.cycle = 0
        self.known = False
        self.reset_port = None
        self.reset_region = None
        self.link_port = (0, 0)
        self.rc_valid = None
        self.rc_data = None
        self.rc_source = None
        self.mon_stub_drop = None
        self.mon_link_error = None

        self.accepted = []
        self.results = []

    def clear(self):
        self.link.reset()
        self.writer.reset()
        self.registers.reset()
        self.roads = []
        self.slots = []
        self.rc_valid = 0
        self.mon_stub_drop = 0
        self.mon_link_error = 0
        self.known = True

    def step(self, inputs):
        cycle = self.cycle
        outputs = {
            "rc_valid": self.rc_valid,
            "rc_data": self.rc_data,
            "mon_stub_drop": self.mon_stub_drop,
            "mon_link_error": self.mon_link_error,
        }
        if self.rc_valid:
            self.results.append((self.rc_source, cycle, self.rc_data))

        reset = self.reset_region == 0
        if self.known:
            self.run_cycle(cycle, reset)
        if reset:
            self.clear()

        # capture the input ports
        self.reset_region = self.reset_port
        self.reset_port = inputs["rst_n"] & 1
        self.link_port = (inputs.get("cand_valid", 0) & 1, inputs.get("cand_data", 0) & (2**64 - 1))
        self.writer.port = (inputs.get("stub_valid", 0) & 0xff, inputs.get("stub_data", 0) & (2**256 - 1),
                            inputs.get("stub_sof", 0) & 1, inputs.get("stub_event", 0) & 0x7)
        self.cycle = cycle + 1
        return outputs

    def run_cycle(self, cycle, reset):
        # schedule the memory writes of this clock edge
        register_writes = []
        for slot in self.slots:
            if slot.write_cycle != cycle:
                continue
            if slot.target == FIELD_TABLE:
                self.field_table.write(slot.address, slot.word)
            elif slot.target == CONFIG_REGISTER:
                register_writes.append(slot)
            else:
                self.coef_tables[slot.target - COEF_TABLE_0].write(slot.address, slot.word)
        self.slots = [slot for slot in self.slots if slot.write_cycle > cycle]
        self.writer.schedule_writes()

        # A memory write lands even in a reset cycle, because its enable comes from the stage register of this
        # cycle. Registers and the rest of the cycle's work are cleared by the reset.
        if reset:
            for memory in self.memories:
                memory.clock()
            return

        # advance the candidates in flight
        rc_valid = 0
        for road in self.roads:
            age = cycle - road.cycle
            if age == 2:
                road.field_word = self.field_table.read(road.eta)
            elif age == 6:
                road.check_event(self.writer, self.banks)
            elif age == 7:
                road.read_second_word(self.banks)
                road.score(self.registers.sample())
            elif age in self.pass_at_age:
                refit_pass = self.pass_at_age[age]
                word = self.coef_tables[refit_pass.table].read(road.mask) if road.mask else None
                road.refit(refit_pass, word)
            elif age == self.latency - 1:
                rc_valid = 1
                self.rc_data = road.result()
                self.rc_source = road.cycle
        self.roads = [road for road in self.roads if cycle - road.cycle < self.latency - 1]
        self.rc_valid = rc_valid

        # decode the beat of the previous cycle
        error = 0
        valid, data = self.link_port
        if valid:
            beat_cycle = cycle - 1
            error, is_candidate, slot = self.link.decode(beat_cycle, data)
            if is_candidate:
                self.accepted.append(beat_cycle)
                self.roads.append(Road(beat_cycle, data))
            if slot is not None:
                self.slots.append(slot)
        self.mon_link_error = int(error)

        self.mon_stub_drop = self.writer.advance(cycle, self.registers.edge_window)

        for memory in self.memories:
            memory.clock()
        for slot in register_writes:
            self.registers.write(slot.address, slot.word)
