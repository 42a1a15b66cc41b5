# Reference model cases

import sys
from collections import defaultdict
from pathlib import Path

import pytest

# import the model from the repository root
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.mrf_model import DATA_BEATS, Engine, bin_requests, round_shift, sat16

IDLE = dict(rst_n=1, stub_valid=0, stub_data=0, stub_sof=0, stub_event=0, cand_valid=0, cand_data=0)
FIELD_TABLE, COEF_TABLE_0, COEF_TABLE_1, CONFIG_REGISTER = range(4)
PHI_WINDOW, Z_WINDOW, REFIT_THRESHOLD, MIN_HITS, EDGE_WINDOW = 0, 8, 16, 17, 18


def candidate(event=0, eta=64, track=0, phi0=1000, curv=0, z0=0):
    return event << 59 | eta << 52 | track << 40 | phi0 << 27 | (curv & 0x1fff) << 14 | (z0 & 0x3fff)


def header(target, address):
    return 1 << 62 | target << 60 | address << 53


def data_beat(payload):
    return 2 << 62 | payload


def stub(layer, phi, z=0):
    return layer << 29 | phi << 16 | (z & 0xffff)


def field_word(deflections):
    return sum((k & 0x3ff) << (10 * layer) for layer, k in enumerate(deflections))


def coef_word(cphi, ccurv, weights):
    word = 0
    for layer in range(6):
        word |= (cphi[layer] & 0xfff) << (12 * layer)
        word |= (ccurv[layer] & 0xfff) << (72 + 12 * layer)
        word |= weights[layer] << (144 + 8 * layer)
    return word


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def unpack(rc_data):
    return dict(
        track=rc_data >> 84 & 0xfff,
        event=rc_data >> 81 & 0x7,
        eta=rc_data >> 74 & 0x7f,
        no_data=rc_data >> 73 & 1,
        hit_mask=rc_data >> 67 & 0x3f,
        fit_mask=rc_data >> 61 & 0x3f,
        phi0_fit=signed16(rc_data >> 45 & 0xffff),
        curv_fit=signed16(rc_data >> 29 & 0xffff),
        quality=rc_data >> 14 & 0x7fff,
        z0=rc_data & 0x3fff,
    )


class Bench:
    def __init__(self, n_passes=3):
        self.engine = Engine(n_passes)
        self.inputs = defaultdict(dict)
        self.outputs = []
        self.reset(0)
        self.reset(1)

    def reset(self, cycle):
        self.inputs[cycle]["rst_n"] = 0

    def busy(self, cycle):
        return "cand_data" in self.inputs.get(cycle, {})

    def beat(self, cycle, data):
        assert not self.busy(cycle), f"two beats in cycle {cycle}"
        self.inputs[cycle].update(cand_valid=1, cand_data=data)

    def packet(self, cycle, target, address, word, avoid=()):
        """Send a packet from cycle on, one beat a slot, and return its last beat cycle."""
        beats = [header(target, address)]
        beats += [data_beat(word >> (32 * index) & 0xffffffff) for index in range(DATA_BEATS[target])]
        for data in beats:
            while cycle in avoid or self.busy(cycle):
                cycle += 2
            self.beat(cycle, data)
            last = cycle
            cycle += 2
        return last

    def configure(self, cycle, fields=(), tables=(), registers=()):
        """Load tables and registers from cycle on and return the next free slot."""
        for eta, word in fields:
            cycle = self.packet(cycle, FIELD_TABLE, eta, word) + 2
        for target, mask, word in tables:
            cycle = self.packet(cycle, target, mask, word) + 2
        for address, value in registers:
            cycle = self.packet(cycle, CONFIG_REGISTER, address, value) + 2
        return cycle

    def sof(self, cycle, event):
        self.inputs[cycle].update(stub_sof=1, stub_event=event)

    def stub(self, cycle, lane, word):
        values = self.inputs[cycle]
        values["stub_valid"] = values.get("stub_valid", 0) | 1 << lane
        values["stub_data"] = values.get("stub_data", 0) | word << (32 * lane)

    def run(self, cycles):
        while self.engine.cycle < cycles:
            values = dict(IDLE)
            values.update(self.inputs.get(self.engine.cycle, {}))
            self.outputs.append(self.engine.step(values))

    def result(self, cycle):
        matches = [entry for entry in self.engine.results if entry[0] == cycle]
        assert len(matches) == 1, f"candidate of cycle {cycle} gave {len(matches)} results"
        _, output_cycle, rc_data = matches[0]
        assert output_cycle == cycle + self.engine.latency
        assert rc_data is not None
        return unpack(rc_data)

    def output_cycles(self, name):
        return [cycle for cycle, values in enumerate(self.outputs) if values[name]]


def test_round_shift_rounds_half_up():
    assert round_shift(-384, 8) == -1
    assert round_shift(-640, 8) == -2
    assert round_shift(-448, 8) == -2
    assert round_shift(-1536, 10) == -1
    assert round_shift(-512, 10) == 0
    assert round_shift(384, 8) == 2


def test_sat16_clamps_both_ends():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768


def test_bin_requests_at_edges():
    assert bin_requests(3, 8) == [0]
    assert bin_requests(8189, 8) == [31]
    assert bin_requests(259, 8) == [1, 0]
    assert bin_requests(264, 8) == [1]
    assert bin_requests(7935, 8) == [30, 31]
    assert bin_requests(503, 8) == [1]
    assert bin_requests(504, 8) == [1, 2]
    assert bin_requests(256, 0) == [1]
    assert bin_requests(511, 0) == [1]


def test_power_up_outputs_unknown_until_reset():
    bench = Bench()
    bench.run(6)
    assert all(value is None for values in bench.outputs[:3] for value in values.values())
    assert bench.outputs[3] == dict(rc_valid=0, rc_data=None, mon_stub_drop=0, mon_link_error=0)

    bench = Bench()
    bench.inputs.clear()
    bench.run(50)
    assert all(value is None for values in bench.outputs for value in values.values())


def test_negative_half_rounds_up():
    # phi_pred = 1000 + round(-384 / 256) = 999, r = 3 and pphi = round(-1536 / 1024) = -1
    bench = Bench()
    word = coef_word([-512, 0, 0, 0, 0, 0], [0] * 6, [255, 0, 0, 0, 0, 0])
    start = bench.configure(10, fields=[(64, field_word([3, 0, 0, 0, 0, 0]))],
                            tables=[(COEF_TABLE_0, 1, word), (COEF_TABLE_1, 1, word)])
    bench.sof(start, 0)
    bench.stub(start, 0, stub(0, 1002))
    first = start + 520 + (start & 1)
    bench.beat(first, candidate(curv=-128))
    bench.run(first + 50)

    result = bench.result(first)
    assert result["hit_mask"] == 0b000001
    assert result["phi0_fit"] == 999
    assert result["curv_fit"] == -128
    assert result["quality"] == 3


def test_saturation_at_both_ends():
    # phi_pred = -4080 in bin 0, r = 4090, six pphi of 8176 and six pcurv of -8180
    bench = Bench()
    word = coef_word([2047] * 6, [-2048] * 6, [0] * 6)
    start = bench.configure(10, fields=[(64, field_word([255] * 6))],
                            tables=[(COEF_TABLE_0, 63, word), (COEF_TABLE_1, 63, word)],
                            registers=[(PHI_WINDOW + layer, 4095) for layer in range(6)])
    bench.sof(start, 0)
    for layer in range(6):
        bench.stub(start, layer, stub(layer, 10))
    first = start + 520 + (start & 1)
    bench.beat(first, candidate(phi0=0, curv=-4096))
    bench.run(first + 50)

    result = bench.result(first)
    assert result["hit_mask"] == 0b111111
    assert result["fit_mask"] == 0b111111
    assert result["phi0_fit"] == 32767
    assert result["curv_fit"] == -32768
    assert result["quality"] == 0


def test_z_prediction_and_field_table_order():
    # eta 100 and z0 -1000 give z_pred = -712, -568, -424, -208, 8, 296, and z windows of 0 keep exact matches only
    bench = Bench()
    word = coef_word([1024, 0, 0, 0, 0, 0], [0] * 6, [0] * 6)
    registers = [(Z_WINDOW, 40)] + [(Z_WINDOW + layer, 0) for layer in range(1, 6)]
    start = bench.configure(10, fields=[(100, 0)], tables=[(COEF_TABLE_0, 63, word), (COEF_TABLE_1, 63, word)],
                            registers=registers)
    bench.sof(start, 0)
    z_pred = [-712, -568, -424, -208, 8, 296]

    # layer 0 scores 10 + 0 against 2 + (40 >> 2)
    bench.stub(start, 0, stub(0, 1010, z_pred[0]))
    bench.stub(start, 1, stub(0, 1002, z_pred[0] + 40))
    for layer in range(1, 6):
        bench.stub(start, layer + 1, stub(layer, 1000, z_pred[layer]))

    # k[0] = 64 and curv 16 move phi_pred[0] by 4 once the new field word is in
    first = start + 520 + (start & 1)
    bench.beat(first, candidate(eta=100, curv=16, z0=-1000, track=1))
    field_beat = bench.packet(first - 4, FIELD_TABLE, 100, field_word([64, 0, 0, 0, 0, 0]), avoid=(first,))
    assert field_beat == first + 2
    bench.beat(field_beat + 2, candidate(eta=100, curv=16, z0=-1000, track=2))
    bench.run(field_beat + 50)

    ahead = bench.result(first)
    behind = bench.result(field_beat + 2)
    assert ahead["hit_mask"] == behind["hit_mask"] == 63
    assert ahead["phi0_fit"] == 1010
    assert behind["phi0_fit"] == 1006
    assert ahead["z0"] == -1000 & 0x3fff


def test_equal_scores_keep_lower_slot():
    # Layer 0 holds +5 in slot 0 and layer 1 holds -5 there, so dphi0 = 5 - 2 * 5
    bench = Bench()
    word = coef_word([1024, 2047, 0, 0, 0, 0], [0] * 6, [0] * 6)
    start = bench.configure(10, fields=[(64, 0)], tables=[(COEF_TABLE_0, 3, word), (COEF_TABLE_1, 3, word)])
    bench.sof(start, 0)
    bench.stub(start, 0, stub(0, 1005))
    bench.stub(start, 1, stub(0, 995))
    bench.stub(start, 2, stub(1, 995))
    bench.stub(start, 3, stub(1, 1005))
    first = start + 520 + (start & 1)
    bench.beat(first, candidate())
    bench.run(first + 50)

    result = bench.result(first)
    assert result["hit_mask"] == 0b000011
    assert result["phi0_fit"] == 995


def test_drop_rule_and_worst_layer_tie():
    # Residuals 1, 7, -7, 2, 3 with weight 255 give qmax = 1785 on layers 1 and 2, and qmax >> 8 = 6
    bench = Bench()
    word = coef_word([0] * 6, [0] * 6, [255] * 6)
    start = bench.configure(10, fields=[(64, 0)],
                            tables=[(target, mask, word) for target in (COEF_TABLE_0, COEF_TABLE_1)
                                    for mask in (0b11111, 0b11101, 0b11011)],
                            registers=[(REFIT_THRESHOLD, 6)])
    bench.sof(start, 0)
    for layer, residual in enumerate([1, 7, -7, 2, 3]):
        bench.stub(start, layer, stub(layer, 1000 + residual))

    # send candidates in link order around the register writes
    first = start + 520 + (start & 1)
    bench.beat(first, candidate(track=1))
    threshold_beat = bench.packet(first - 2, CONFIG_REGISTER, REFIT_THRESHOLD, 5)
    bench.beat(threshold_beat + 2, candidate(track=2))
    min_hits_beat = bench.packet(threshold_beat + 4, CONFIG_REGISTER, MIN_HITS, 5)
    bench.beat(min_hits_beat + 2, candidate(track=3))
    assert threshold_beat == first + 2
    bench.run(min_hits_beat + 50)

    # threshold 6 is not exceeded
    kept = bench.result(first)
    assert kept["hit_mask"] == 0b11111
    assert kept["fit_mask"] == 0b11111
    assert kept["quality"] == 6

    # threshold 5 drops layer 1, the lower of the two equal layers
    dropped = bench.result(threshold_beat + 2)
    assert dropped["fit_mask"] == 0b11101
    assert dropped["quality"] == 6

    # five hits are not more than min_hits 5
    minimum = bench.result(min_hits_beat + 2)
    assert minimum["fit_mask"] == 0b11111


def test_edge_copies_at_bins_0_and_31():
    bench = Bench()
    word = coef_word([0] * 6, [0] * 6, [0] * 6)
    start = bench.configure(10, fields=[(64, 0)],
                            tables=[(target, mask, word) for target in (COEF_TABLE_0, COEF_TABLE_1)
                                    for mask in (0b0001, 0b0010, 0b0101, 0b1110)])
    bench.sof(start, 0)
    bench.stub(start, 0, stub(0, 259))
    bench.stub(start, 1, stub(1, 7935))
    bench.stub(start, 2, stub(2, 3))
    bench.stub(start, 3, stub(3, 8189))

    # fill bin 31 of layer 2, where a wrapped copy of the bin-0 stub would be dropped
    for lane, phi in zip(range(4, 8), (8000, 8010, 8020, 8030)):
        bench.stub(start + 1, lane, stub(2, phi))

    first = start + 520 + (start & 1)
    phi0_list = (100, 300, 7800, 8100)
    for index, phi0 in enumerate(phi0_list):
        bench.beat(first + 2 * index, candidate(phi0=phi0))
    bench.run(first + 60)

    hit_masks = [bench.result(first + 2 * index)["hit_mask"] for index in range(len(phi0_list))]
    assert hit_masks == [0b0101, 0b0001, 0b0010, 0b1110]
    assert bench.output_cycles("mon_stub_drop") == []


@pytest.mark.parametrize("event_start", [101, 102])
def test_no_data_window(event_start):
    bench = Bench()
    word = coef_word([0] * 6, [0] * 6, [0] * 6)
    bench.configure(10, fields=[(64, 0)], tables=[(target, mask, word) for target in (COEF_TABLE_0, COEF_TABLE_1)
                                                  for mask in (0b0011, 0b1000)])
    second_start = event_start + 504
    third_start = second_start + 504
    bench.sof(event_start, 0)
    bench.sof(second_start, 1)
    bench.sof(third_start, 2)
    bench.stub(event_start, 0, stub(0, 1000))
    bench.stub(event_start + 503, 0, stub(1, 1000))
    bench.stub(event_start + 504, 0, stub(2, 1000))
    bench.stub(third_start, 0, stub(3, 1000))

    # The last stub is drained in s+506 and written at the end of s+507, so data starts at c = s+502
    early = [cycle for cycle in range(event_start + 496, event_start + 508) if cycle % 2 == 0]
    late = [cycle for cycle in range(third_start - 10, third_start + 2) if cycle % 2 == 0]
    for cycle in early + late:
        bench.beat(cycle, candidate())
    other_tag = event_start + 510 + (event_start & 1)
    bench.beat(other_tag, candidate(event=4))
    reused = third_start + 520 + (third_start & 1)
    bench.beat(reused, candidate(event=2))
    bench.run(reused + 50)

    for cycle in early + late:
        result = bench.result(cycle)
        has_data = event_start + 502 <= cycle <= third_start - 5
        assert result["no_data"] == (0 if has_data else 1), f"candidate of cycle {cycle}"
        assert result["hit_mask"] == (0b011 if has_data else 0)
    assert bench.result(other_tag)["no_data"] == 1

    # the reused half holds only the stub of event 2
    assert bench.result(reused)["hit_mask"] == 0b1000


def test_window_holds_504_cycles():
    bench = Bench()
    word = coef_word([0] * 6, [0] * 6, [0] * 6)
    bench.configure(10, fields=[(64, 0)], tables=[(COEF_TABLE_0, 0b0110, word), (COEF_TABLE_1, 0b0110, word)])
    bench.stub(99, 0, stub(0, 1000))
    bench.sof(100, 0)
    bench.stub(100, 0, stub(1, 1000))
    bench.stub(603, 0, stub(2, 1000))
    bench.stub(604, 0, stub(3, 1000))
    bench.beat(620, candidate())
    bench.run(670)

    assert bench.result(620)["hit_mask"] == 0b0110


def test_edge_window_write_takes_effect_at_next_event():
    # A stub at offset 20 of bin 2 is copied to bin 1 with an edge window of 32 but not with 8
    bench = Bench()
    word = coef_word([0] * 6, [0] * 6, [0] * 6)
    start = bench.configure(10, fields=[(64, 0)], tables=[(COEF_TABLE_0, 1, word), (COEF_TABLE_1, 1, word)])
    edge_beat = bench.packet(start, CONFIG_REGISTER, EDGE_WINDOW, 32)

    # the register is written at the end of cycle b+7
    bench.sof(edge_beat + 6, 0)
    bench.stub(edge_beat + 6, 0, stub(0, 532))
    bench.sof(edge_beat + 7, 1)
    bench.stub(edge_beat + 7, 1, stub(0, 532))
    bench.beat(edge_beat + 530, candidate(event=0, phi0=400))
    bench.beat(edge_beat + 532, candidate(event=1, phi0=400))
    bench.run(edge_beat + 580)

    assert bench.result(edge_beat + 530)["hit_mask"] == 0
    assert bench.result(edge_beat + 530)["no_data"] == 0
    assert bench.result(edge_beat + 532)["hit_mask"] == 1


def test_link_errors():
    bench = Bench()
    bench.beat(10, candidate())
    bench.beat(13, candidate())
    bench.beat(14, 3 << 62)
    bench.beat(16, data_beat(1))
    bench.beat(18, header(FIELD_TABLE, 5))
    bench.beat(20, data_beat(0x11))
    bench.beat(22, header(FIELD_TABLE, 6))
    bench.beat(24, data_beat(0x22))
    bench.beat(26, data_beat(0x33))
    bench.beat(28, data_beat(0x44))
    bench.run(80)

    assert bench.output_cycles("mon_link_error") == [15, 16, 18, 24, 30]
    assert bench.engine.accepted == [10]
    assert [entry[:2] for entry in bench.engine.results] == [(10, 48)]
    assert bench.engine.field_table.words[5] is None
    assert bench.engine.field_table.words[6] == 0x33_00000022


@pytest.mark.parametrize("n_passes, guarded", [(2, ()), (3, (COEF_TABLE_0,)), (4, (COEF_TABLE_0, COEF_TABLE_1))])
def test_shared_table_guard(n_passes, guarded):
    # cphi[0] of 1.0 gives phi0_fit = 1003 from the old word, and nearly 2.0 gives 1006 from the new one
    bench = Bench(n_passes)
    old_word = coef_word([1024, 0, 0, 0, 0, 0], [0] * 6, [0] * 6)
    new_word = coef_word([2047, 0, 0, 0, 0, 0], [0] * 6, [0] * 6)
    start = bench.configure(10, fields=[(64, 0)], tables=[(COEF_TABLE_0, 1, old_word), (COEF_TABLE_1, 1, old_word)])
    bench.sof(start, 0)
    bench.stub(start, 0, stub(0, 1003))
    first = start + 520 + (start & 1)
    last_table = COEF_TABLE_0 if n_passes == 3 else COEF_TABLE_1

    # a candidate 8 slots ahead of the last beat drops the packet
    bench.beat(first, candidate(track=1))
    rejected_beat = bench.packet(first - 2, last_table, 1, new_word, avoid=(first,))
    assert rejected_beat == first + 16
    bench.beat(rejected_beat + 2, candidate(track=2))

    # a candidate 9 slots ahead lets the packet through
    ahead = rejected_beat + 4
    bench.beat(ahead, candidate(track=3))
    accepted_beat = bench.packet(ahead + 2, last_table, 1, new_word)
    assert accepted_beat == ahead + 18
    bench.beat(accepted_beat + 2, candidate(track=4))
    bench.run(accepted_beat + 60)

    errors = bench.output_cycles("mon_link_error")
    shared = last_table in guarded
    assert errors == ([rejected_beat + 2] if shared else [])
    phi0_fit = [bench.result(cycle)["phi0_fit"] for cycle in (first, rejected_beat + 2, ahead, accepted_beat + 2)]
    assert phi0_fit == ([1003, 1003, 1003, 1006] if shared else [1003, 1006, 1006, 1006])


@pytest.mark.parametrize("n_passes, latency", [(2, 29), (3, 38), (4, 46)])
def test_full_rate_latency(n_passes, latency):
    bench = Bench(n_passes)
    cycles = list(range(10, 210, 2))
    for cycle in cycles:
        bench.beat(cycle, candidate(track=cycle))
    bench.run(260)

    assert bench.engine.latency == latency
    assert bench.engine.accepted == cycles
    assert [entry[:2] for entry in bench.engine.results] == [(cycle, cycle + latency) for cycle in cycles]

    # rc_data holds the last refined candidate after the run
    last = bench.outputs[cycles[-1] + latency]
    assert all(values["rc_data"] == last["rc_data"] for values in bench.outputs[cycles[-1] + latency:])
    assert unpack(last["rc_data"])["track"] == cycles[-1]


@pytest.mark.parametrize("first_after_reset", [62, 63])
def test_reset_loses_candidates_in_flight(first_after_reset):
    bench = Bench()
    before = list(range(10, 62, 2))
    after = list(range(first_after_reset, 140, 2))
    for cycle in before + [61] + after:
        if not bench.busy(cycle):
            bench.beat(cycle, candidate(track=cycle))
    bench.reset(60)
    bench.run(200)

    # the internal reset is active in cycle 62 only
    delivered = [cycle for cycle in before if cycle + 38 <= 62] + after
    assert bench.engine.accepted == before + after
    assert [entry[0] for entry in bench.engine.results] == delivered
    assert bench.output_cycles("mon_link_error") == []


def test_reset_clears_stub_windows():
    # rst_n is 0 in cycle 300 only, so the internal reset is active in 302 and stubs are accepted from 302
    bench = Bench()
    word = coef_word([0] * 6, [0] * 6, [0] * 6)
    bench.configure(10, fields=[(64, 0)], tables=[(COEF_TABLE_0, 0b0100, word), (COEF_TABLE_1, 0b0100, word)])
    bench.sof(100, 0)
    bench.stub(100, 0, stub(0, 1000))
    bench.reset(300)
    bench.sof(301, 1)
    bench.stub(301, 0, stub(3, 1000))
    bench.sof(302, 1)
    bench.stub(302, 0, stub(2, 1000))
    bench.beat(302, candidate(event=0))
    bench.beat(820, candidate(event=0))
    bench.beat(822, candidate(event=1))
    bench.run(870)

    assert bench.result(302)["no_data"] == 1
    assert bench.result(820)["no_data"] == 1
    assert bench.result(822)["no_data"] == 0
    assert bench.result(822)["hit_mask"] == 0b0100


def test_stub_drops():
    bench = Bench()
    bench.sof(20, 0)

    # eight layer-0 stubs in eight bins are all kept
    for lane in range(8):
        bench.stub(30, lane, stub(0, 256 * (2 * lane + 1) + 100))

    # five layer-1 stubs in one bin fill it, and the fifth is dropped at the drain in cycle 47
    for lane in range(5):
        bench.stub(40, lane, stub(1, 1100 + lane))
    for lane in range(5, 8):
        bench.stub(40, lane, stub(7, 1100))

    # a stub and its copy every cycle on one lane fill the queue, so both requests of cycle 63
    # and the copy of cycle 64 are dropped
    for index, cycle in enumerate(range(60, 63)):
        bench.stub(cycle, 0, stub(2, 256 * (4 * index + 5)))
    bench.run(100)

    assert [(cycle, bench.outputs[cycle]["mon_stub_drop"]) for cycle in bench.output_cycles("mon_stub_drop")] == [
        (48, 0b000010), (64, 0b000100), (65, 0b000100)]


def test_ended_window_drains_first():
    # Sixteen requests of event 0 fill the layer-0 queues in the last window cycle, and stubs of event 1
    # keep the low lanes busy after its stub_sof. The copy of lane 7 still drains by cycle e+17, so the
    # complete bit is set at the end of e+18.
    bench = Bench()
    word = coef_word([0] * 6, [0] * 6, [0] * 6)
    bench.configure(10, fields=[(64, 0)], tables=[(COEF_TABLE_0, 0b1, word), (COEF_TABLE_1, 0b1, word)])
    start = 100
    end = start + 504
    bench.sof(start, 0)
    bench.sof(end, 1)
    for lane in range(7):
        bench.stub(end - 1, lane, stub(0, 256 * (4 * lane + 2) + 250))
    bench.stub(end - 1, 7, stub(0, 256 * 29 + 250))
    for cycle in range(end, end + 40):
        for lane in range(7):
            bench.stub(cycle, lane, stub(0, 256 * (4 * lane + 1) + 100))
    bench.beat(end + 12, candidate(phi0=256 * 30 + 100))
    bench.beat(end + 14, candidate(phi0=256 * 30 + 100))
    bench.run(end + 80)

    assert bench.result(end + 12)["no_data"] == 1
    assert bench.result(end + 14)["no_data"] == 0
    assert bench.result(end + 14)["hit_mask"] == 0b1


@pytest.mark.parametrize("between, reused, kept", [(None, 30, 0), (2, 35, 4)])
def test_reused_half_drops_stale_entries(between, reused, kept):
    # Eight layer-0 stubs of event 1 in cycle s+29 are still in the writer when the stub_sof of event 3
    # is captured. Those drained before the capture go to event 1, the rest are dropped and never reach
    # the bins of event 3, which become complete with nothing in them.
    bench = Bench(n_passes=2)
    word = coef_word([0] * 6, [0] * 6, [0] * 6)
    start = bench.configure(10, fields=[(64, 0)], tables=[(COEF_TABLE_0, 0b1, word), (COEF_TABLE_1, 0b1, word)],
                            registers=[(EDGE_WINDOW, 0)])
    s = start + 20
    bench.sof(s, 1)
    for lane in range(8):
        bench.stub(s + 29, lane, stub(0, 1000 + 256 * lane, 100 + lane))
    if between is not None:
        bench.sof(s + 30, between)
    bench.sof(s + reused, 3)
    bench.sof(s + reused + 20, 4)
    first = s + reused + 50 + (s + reused) % 2
    for lane in range(8):
        bench.beat(first + 2 * lane, candidate(event=3, phi0=1000 + 256 * lane, z0=100 + lane))
    bench.run(first + 60)

    # the drain of cycle t shows in cycle t+1
    assert bench.output_cycles("mon_stub_drop") == list(range(s + 33 + kept, s + 41))
    for lane in range(8):
        result = bench.result(first + 2 * lane)
        assert (result["no_data"], result["hit_mask"]) == (0, 0), f"candidate of lane {lane}"


def test_stale_entries_do_not_hold_back_complete():
    # Sixteen entries of event 3 fill the layer-0 queues when event 5 takes half 1 over for one cycle. They
    # drain as stale until s+36, but event 5 is complete at the end of s+23.
    bench = Bench(n_passes=2)
    word = coef_word([0] * 6, [0] * 6, [0] * 6)
    start = bench.configure(10, fields=[(64, 0)], tables=[(COEF_TABLE_0, 0b1, word), (COEF_TABLE_1, 0b1, word)])
    s = start + 20 + start % 2
    bench.sof(s, 3)
    for cycle in (s + 18, s + 19):
        for lane in range(8):
            bench.stub(cycle, lane, stub(0, 256 * (lane + 8 * (cycle - s - 18)) + 128))
    bench.sof(s + 20, 5)
    bench.sof(s + 21, 6)
    bench.beat(s + 16, candidate(event=5))
    bench.beat(s + 18, candidate(event=5))
    bench.run(s + 80)

    assert bench.output_cycles("mon_stub_drop") == list(range(s + 22, s + 38))
    assert bench.result(s + 16)["no_data"] == 1
    assert bench.result(s + 18)["no_data"] == 0
