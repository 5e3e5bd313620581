"""Gislaved-BTF reference model tests"""

import os
import sys
from collections import Counter

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import btf_cases as cases  # noqa: E402
import btf_model as m  # noqa: E402


def sweep(lanes, fields, turns, sampler=None, start_offset=60):
    scenario = cases.Scenario("test", 7, lanes=lanes)
    sampler = sampler or cases.Samples(3, lanes=lanes)
    scenario.power_up()
    scenario.turn(sampler)
    scenario.program(at=scenario.line - 400, **fields)
    scenario.start(at=scenario.line - 400 + start_offset)
    scenario.turns(turns, sampler)
    return scenario, scenario.simulate()


def bunch_phases(block, lanes):
    """Phase of every excited bunch, keyed by (turn after M0, bunch)."""
    phases = {}
    turn = -1
    for line, slot, step, values in block.phase_log:
        if slot == 0:
            turn += 1
        for lane in range(lanes):
            bunch = slot * lanes + lane
            if slot < m.slots_for(lanes) and bunch < m.BUCKETS:
                phases[(turn, bunch)] = (step, values[lane])
    return phases


# Table and arithmetic
def test_sine_table_steps():
    steps = [m.SINE_TABLE[i + 1] - m.SINE_TABLE[i] for i in range(64)]
    assert max(steps) <= 804
    assert m.SINE_TABLE[64] == 32767
    assert m.cosine(0) == 32767
    assert m.sine(0) == 0
    assert m.sine(1 << 31) == 0
    assert m.cosine(1 << 31) == -32767


def test_sine_is_odd_and_bounded():
    for phase in range(0, 1 << 32, 0x01234567):
        value = m.sine(phase)
        assert -32767 <= value <= 32767
        assert abs(value + m.sine((-phase) & m.MASK32)) <= 1


def test_excitation_extremes():
    assert m.excitation(-32768, 1 << 30) == -32767
    assert m.excitation(-32768, 3 << 30) == 32767
    assert m.excitation(32767, 1 << 30) == 32766


# Review finding DR2: the phase advances by 1280 f every turn at both sizes
@pytest.mark.parametrize("lanes", [3, 4])
def test_turn_advances_by_1280_f(lanes):
    increment = 0x0A3D70A4
    slots = m.slots_for(lanes)
    base = 0
    for slot in range(slots):
        base += m.beat_buckets(slot, lanes) * increment
    assert base == 1280 * increment


def test_both_sizes_give_each_bunch_the_same_phase():
    fields = cases.sweep_fields(0x0A3D70A4, 0x00123457, num_steps=2, dwell=2, settle=1, amplitude=1000)
    results = {}
    for lanes in (3, 4):
        _, block = sweep(lanes, fields, 9)
        assert len(block.packets) == 2
        results[lanes] = bunch_phases(block, lanes)
    assert len(results[3]) > 5 * m.BUCKETS
    assert results[3] == results[4]
    for (turn, bunch), (step, phase) in results[4].items():
        if step == 0:
            assert phase == (1280 * turn + bunch) * 0x0A3D70A4 & m.MASK32


def test_three_lanes_drop_lane_two_of_the_last_slot():
    fields = cases.sweep_fields(0x01000000, 0, num_steps=1, dwell=1, settle=0, amplitude=1000)
    _, block = sweep(3, fields, 4)
    packet = block.packets[0]
    last = packet.beats[-1]
    assert last >> 128 == 0
    assert packet.beats[0] >> 64 & 0xFFFF == 427
    assert packet.beats[0] >> 80 & 0xFF == 3


# Accumulator bound at dwell 256
def test_accumulator_bound_with_most_negative_sample():
    compensated = m.sat16(-32768 - 0)
    negative = sum(m.product(compensated, m.cosine(0)) for _ in range(256))
    positive = sum(m.product(compensated, m.cosine(1 << 31)) for _ in range(256))
    assert negative == -1073709056
    assert positive == 1073709056
    assert -(1 << 31) <= negative and positive < (1 << 31)


def test_dwell_256_case_reaches_the_bound():
    scenario = cases.build("dwell256")
    packet = scenario.block.packets[0]
    first = packet.beats[1]
    assert m.signed(first & m.MASK32, 32) == -1073709056
    assert m.signed(first >> 32 & m.MASK32, 32) == 0
    assert packet.beats[0] >> 48 & 0xFFFF == 256


# Drift recursion against the floating-point filter
def test_drift_matches_floating_point_filter():
    coeffs = m.DEFAULT_COEFFS
    b0, b1, b2, a1, a2 = (value / 16384 for value in coeffs)
    drift = m.DriftFilter(coeffs)
    x1 = x2 = y1 = y2 = 0.0
    worst = 0.0
    for turn in range(600):
        mean = 8000 if turn < 300 else -5000 + (turn % 50) * 40
        total = mean * m.BUCKETS
        drift.update(total)
        exact = b0 * mean + b1 * x1 + b2 * x2 - a1 * y1 - a2 * y2
        x2, x1 = x1, mean
        y2, y1 = y1, exact
        worst = max(worst, abs(drift.y - exact))
    assert worst <= 4.0


def test_drift_steady_state_gain():
    drift = m.DriftFilter()
    for _ in range(2000):
        drift.update(10000 * m.BUCKETS)
    assert abs(drift.y - 10000 * 16 / 17) <= 4


def test_mean_rounding():
    assert m.DriftFilter.mean(639) == 0
    assert m.DriftFilter.mean(640) == 1
    assert m.DriftFilter.mean(-640) == 0
    assert m.DriftFilter.mean(-641) == -1


def test_drift_state_saturates():
    drift = m.DriftFilter((0x3FFF, 0, 0, -16384, 0))
    flags = [drift.update(20000 * m.BUCKETS) for _ in range(4)]
    assert any(flags)
    assert drift.y == 32767


# Coefficient switch at M0 (mean 10,000, pass-through set to the 0.01, 1.8, -0.81 set)
def test_coefficient_switch_keeps_the_mean():
    flat = cases.Constant(10000)
    scenario = cases.Scenario("switch", 5)
    scenario.power_up()
    scenario.turn(flat)
    scenario.program(at=scenario.line - 400, **cases.sweep_fields(
        0x00800000, 0, num_steps=1, dwell=1, settle=0, amplitude=0, coeffs=(0x4000, 0, 0, 0, 0)))
    scenario.start(at=scenario.line - 200)
    scenario.turns(4, flat)
    base = scenario.line
    scenario.program(at=base + 10, **cases.sweep_fields(
        0x00900000, 0, num_steps=1, dwell=2, settle=1, amplitude=0, coeffs=(164, 0, 0, -29491, 13271)))
    start = scenario.start(at=base + 245)
    scenario.turns(8, flat)
    block = scenario.simulate()
    after = [y for line, y, _ in block.drift_log if line > start.take]
    assert len(after) >= 6
    assert after == [10000] * len(after)
    for packet in block.packets[1:]:
        assert all(beat == 0 for beat in packet.beats[1:])


def test_mixed_coefficient_sets_would_drop_to_100():
    drift = m.DriftFilter((0x4000, 0, 0, 0, 0))
    for _ in range(3):
        drift.update(10000 * m.BUCKETS)
    drift.coeffs = (164, 0, 0, 0, 0)
    drift.update(10000 * m.BUCKETS)
    assert drift.y == 100


# Sweep sequencing
def test_settle_zero_waits_for_the_drain():
    fields = cases.sweep_fields(0x01000000, 0x00100000, num_steps=3, dwell=1, settle=0, amplitude=100)
    _, block = sweep(cases.LANES, fields, 8)
    hops = [packet.hop for packet in block.packets]
    assert len(hops) == 3
    assert hops[1] - hops[0] == 2 * cases.RING_LINES
    assert hops[2] - hops[1] == 2 * cases.RING_LINES


def test_header_fields():
    fields = cases.sweep_fields(0x12345678, 0x00010000, num_steps=2, dwell=3, settle=0, amplitude=100)
    _, block = sweep(cases.LANES, fields, 10)
    header = block.packets[1].beats[0]
    assert header & m.MASK32 == 0x12355678
    assert header >> 32 & 0xFFFF == 1
    assert header >> 48 & 0xFFFF == 3
    assert header >> 64 & 0xFFFF == 427
    assert header >> 80 & 0xFF == 3
    assert header >> 96 == 0


# Reset: the outputs are checked from the edge at which the synchronized reset acts
def test_reset_leaves_no_cycle_unchecked():
    scenario = cases.Scenario("reset", 9)
    sampler = cases.Samples(4)
    scenario.power_up()
    scenario.turns(2, sampler)
    cases.core_reset_at(scenario, 600)
    cases.bus_reset_at(scenario, 700)
    block = scenario.simulate()
    assert block.core_quiet[601] == 0
    assert all(block.core_quiet[line] for line in range(602, 618))
    assert block.bus_unchecked[700:704] == [1, 1, 1, 1]
    assert block.bus_unchecked[704] == 0


# Interpolation ties: half a table step exactly, sine and cosine negative
def tie_count(block, after):
    ties = set()
    for line, slot, step, phases in block.phase_log:
        if line < after:
            continue
        for lane, phase in enumerate(phases):
            for name, value in (("sine", phase), ("cosine", (phase + m.QUARTER) & m.MASK32)):
                quadrant = value >> 30
                fraction = value & (m.QUARTER - 1)
                if quadrant in (1, 3):
                    fraction ^= m.QUARTER - 1
                index = fraction >> 24
                product = (m.SINE_TABLE[index + 1] - m.SINE_TABLE[index]) * (fraction >> 8 & 0xFFFF)
                if product & 0xFFFF == 0x8000 and quadrant >= 2:
                    ties.add((name, lane, line))
    return ties


def test_drain_case_puts_every_lane_on_the_rounding_tie():
    scenario = cases.build("drain")
    block = scenario.block
    ties = tie_count(block, block.start_lines[-1])
    for name in ("sine", "cosine"):
        for lane in range(cases.LANES):
            assert len([item for item in ties if item[:2] == (name, lane)]) >= 500
    headers = [packet.beats[0] for packet in block.packets]
    assert [header >> 48 & 0xFFFF for header in headers[-3:]] == [11, 11, 11]


def test_drain_case_stalls_after_long_ready_stretches():
    scenario = cases.build("drain")
    ready = scenario.stim.ready
    hop = scenario.block.packets[-1].hop
    stretch = 0
    stalls = []
    for line in range(hop, hop + 700):
        if ready[line]:
            stretch += 1
        elif stretch:
            stalls.append(stretch)
            stretch = 0
    assert len(stalls) >= 20
    assert min(stalls[1:]) >= 20


# Revision A1: ERRORS bit 3 and REVISION
def flag_reads(scenario):
    reads = [op for op in scenario.stim.reads if op.note.startswith("aborted=")]
    return [(op, int(op.note[len("aborted=")])) for op in reads]


@pytest.mark.parametrize("name", ["abort", "abort_flag"])
def test_aborted_flag_reads(name):
    scenario = cases.build(name, revision=1)
    reads = flag_reads(scenario)
    assert len(reads) >= 10
    assert {expected for _, expected in reads} == {0, 1}
    for op, expected in reads:
        assert op.response == m.OKAY, op.note
        assert op.alternate is None, op.note
        assert op.read_data >> 3 == expected, op.note


def test_abort_flag_case_covers_every_state_and_reset():
    notes = " | ".join(op.note for op, _ in flag_reads(cases.build("abort_flag", revision=1)))
    for what in ("abort while idle", "abort in ARMED", "abort marker in SETTLE", "abort marker in DWELL",
                 "abort in DRAIN", "too late for the last hop", "after a start", "in core reset",
                 "after a core reset", "bus reset alone while idle", "bus reset alone after an aborted sweep",
                 "bus reset alone in DWELL", "bus reset alone in ARMED", "after both resets"):
        assert what in notes


def test_revision_zero_never_sets_bit_3():
    scenario = cases.build("abort_flag", revision=1)
    scenario.revision = 0
    scenario.fresh_block().run()
    reads = flag_reads(scenario)
    assert len(reads) >= 10
    for op, _ in reads:
        assert op.read_data >> 3 == 0, op.note
    for op in scenario.stim.reads:
        if op.address & 0xFC == m.REVISION:
            assert (op.response, op.read_data) == (m.SLVERR, 0)


def test_abort_leaves_the_packets_as_they_were():
    before = cases.build("abort", revision=0).block.packets
    after = cases.build("abort", revision=1).block.packets
    assert [packet.beats for packet in after] == [packet.beats for packet in before]
    for packet in after:
        assert packet.beats[0] >> 91 == 0


def register_traffic(revision):
    scenario = cases.Scenario("registers", 11, revision=revision)
    scenario.power_up()
    scenario.idle(40)
    for address in (m.ID, m.REVISION, m.REVISION + 2, m.REVISION + 4, 0xFC):
        scenario.read(address)
    for address in (m.ID, m.REVISION, m.REVISION + 4):
        scenario.write(address, 0xFFFFFFFF)
    scenario.read(m.REVISION, at=scenario.write_free + 4)
    scenario.idle(scenario.read_free - scenario.line + 20)
    scenario.simulate()
    reads = [(op.address, op.response, op.read_data) for op in scenario.stim.reads[1:]]
    writes = [(op.address, op.response) for op in scenario.stim.writes]
    return reads, writes


def test_revision_register_on_a1():
    reads, writes = register_traffic(1)
    assert reads == [(m.ID, m.OKAY, 0x42544603), (m.REVISION, m.OKAY, 1), (m.REVISION + 2, m.OKAY, 1),
                     (m.REVISION + 4, m.SLVERR, 0), (0xFC, m.SLVERR, 0), (m.REVISION, m.OKAY, 1)]
    assert writes == [(m.ID, m.SLVERR), (m.REVISION, m.SLVERR), (m.REVISION + 4, m.SLVERR)]


def test_revision_register_is_unmapped_on_a0():
    reads, writes = register_traffic(0)
    assert reads == [(m.ID, m.OKAY, 0x42544603), (m.REVISION, m.SLVERR, 0), (m.REVISION + 2, m.SLVERR, 0),
                     (m.REVISION + 4, m.SLVERR, 0), (0xFC, m.SLVERR, 0), (m.REVISION, m.SLVERR, 0)]
    assert writes == [(m.ID, m.SLVERR), (m.REVISION, m.SLVERR), (m.REVISION + 4, m.SLVERR)]


def test_bus_case_reads_revision_by_revision():
    for revision, expected in ((0, (m.SLVERR, 0)), (1, (m.OKAY, 1))):
        scenario = cases.build("bus", revision=revision)
        found = [(op.response, op.read_data) for op in scenario.stim.reads if op.address & 0xFC == m.REVISION]
        assert found and set(found) == {expected}


# Four-lane derivative: revision A1's function at LANES = 4
def test_four_lanes_have_no_partial_last_beat():
    assert m.slots_for(4) == 320
    assert {m.beat_buckets(slot, 4) for slot in range(320)} == {4}
    fields = cases.sweep_fields(0x01000000, 0, num_steps=1, dwell=1, settle=0, amplitude=1000)
    _, block = sweep(4, fields, 4)
    packet = block.packets[0]
    assert len(packet.beats) == 321
    assert packet.beats[0] >> 64 & 0xFFFF == 320
    assert packet.beats[0] >> 80 & 0xFF == 4
    last = packet.beats[-1]
    for lane in range(4):
        assert last >> (64 * lane) & m.MASK32
        assert last >> (64 * lane + 32) & m.MASK32


def test_four_lanes_reach_three_f():
    increment = 0x0A3D70A4
    fields = cases.sweep_fields(increment, 0x00123457, num_steps=2, dwell=1, settle=1, amplitude=1000)
    _, block = sweep(4, fields, 6)
    assert len(block.phase_log) > 2 * 320
    for line, slot, step, phases in block.phase_log:
        f = m.step_increment(increment, 0x00123457, step)
        assert phases == tuple((phases[0] + lane * f) & m.MASK32 for lane in range(4))


def test_four_lane_turn_sum_takes_lane_three():
    scenario = cases.Scenario("sum", 5, lanes=4)
    scenario.power_up()
    scenario.turns(3, lambda turn, slot: (0, 0, 0, 4000), full=True)
    block = scenario.simulate()
    assert block.drift.x1 == (320 * 4000 + 640) // 1280


def test_four_lane_workload_rate_and_drain_bits():
    scenario = cases.build("workload", revision=1, lanes=4)
    block = scenario.block
    stim = scenario.stim
    beats = sum(stim.valid)
    assert 4 * beats * 1000 / (stim.lines * 8.695) > 450
    high = low = 0
    for packet in block.packets:
        for beat in packet.beats[1:]:
            high |= beat
            low |= ~beat
    assert high & low & ((1 << 256) - 1) == (1 << 256) - 1
    lane_three = {values[3] for values in block.exc_data if values is not None}
    assert len(lane_three) > 100


def test_four_lane_drain_case_puts_every_lane_on_the_rounding_tie():
    scenario = cases.build("drain", revision=1, lanes=4)
    ties = tie_count(scenario.block, scenario.block.start_lines[-1])
    for name in ("sine", "cosine"):
        for lane in range(4):
            assert len([item for item in ties if item[:2] == (name, lane)]) >= 400


def reset_shapes(scenario):
    stim = scenario.stim
    core = m.reset_windows(stim.rst_n)
    bus = m.reset_windows(stim.aresetn)
    shapes = []
    for low, high in core:
        shapes.append(("core", high - low, (low, high) in bus, stim.valid[high + 2] and stim.turn[high + 2]))
    for low, high in bus:
        taken = [op for op in stim.writes + stim.reads if high <= op.start <= high + 5]
        shapes.append(("bus", high - low, (low, high) in core, bool(taken)))
    return sorted(shapes)


# Minimum lengths alone and together, and a marker or transfer in the first cycle after the reset
@pytest.mark.parametrize("name, shapes", [
    ("reset_core", [("core", 16, False, False), ("core", 40, False, True)]),
    ("reset_bus", [("bus", 16, False, True)]),
    ("reset_both", [("core", 16, True, False), ("bus", 16, True, True)]),
])
def test_four_lane_resets_match_three_lanes(name, shapes):
    scenario = cases.build(name, revision=1, lanes=4)
    four = reset_shapes(scenario)
    three = reset_shapes(cases.build(name, revision=0))
    assert not Counter(three) - Counter(four)
    assert len(four) - len(three) == (1 if name == "reset_core" else 0)
    for shape in shapes:
        assert shape in four
    if name == "reset_core":
        assert any(packet.cut for packet in scenario.block.packets)


def test_four_lane_bus_case_reads_busy_right_after_a_start():
    scenario = cases.build("bus", revision=1, lanes=4)
    starts = [op for op in scenario.stim.writes if op.note == "start" and op.response == m.OKAY]
    busy = [op for op in scenario.stim.reads if op.note.startswith("busy")]
    assert len(busy) == 2
    for op in busy:
        assert any(op.take == start.take + 4 for start in starts)
        assert (op.read_mask, op.response, op.read_data, op.alternate) == (1, m.OKAY, 1, None)


# Very short turns in dwell: every slot that arrives is summed exactly
def lane_words(beat, lane):
    word = beat >> (64 * lane)
    return m.signed(word & m.MASK32, 32), m.signed(word >> 32 & m.MASK32, 32)


def expected_sums(scenario, first, last, slot):
    """I and Q of one slot summed from the stimulus between two marker lines."""
    block = scenario.block
    lanes = scenario.lanes
    sums = [[0, 0] for _ in range(lanes)]
    for line, beat_slot, _, phases in block.phase_log:
        if not first <= line < last or beat_slot != slot:
            continue
        y = [value for update, value, _ in block.drift_log if update <= line][-1]
        for lane in range(lanes):
            compensated = m.sat16(scenario.stim.data[line][lane] - y)
            sums[lane][0] += m.product(compensated, m.cosine(phases[lane]))
            sums[lane][1] += m.product(compensated, m.sine(phases[lane]))
    return sums


@pytest.mark.parametrize("lanes, revision", [(3, 0), (3, 1), (4, 1)])
def test_back_to_back_very_short_dwell_turns(lanes, revision):
    scenario = cases.build("malformed", revision=revision, lanes=lanes)
    block = scenario.block
    packets = [packet for packet in block.packets if packet.beats[0] >> 48 & 0xFFFF == 12]
    assert len(packets) == 6
    for beats, packet in zip((1, 2, 3), packets[:3]):
        first = [line for line in block.markers if line < packet.hop][-12]
        assert all(block.markers[block.markers.index(first) + turn] == first + turn * beats
                   for turn in range(13))
        assert packet.defined[1:beats + 1] == [True] * beats
        assert not any(packet.defined[beats + 1:])
        for slot in range(beats):
            sums = expected_sums(scenario, first, packet.hop, slot)
            for lane in range(lanes):
                assert lane_words(packet.beats[1 + slot], lane) == tuple(sums[lane])


@pytest.mark.parametrize("lanes, revision", [(3, 0), (3, 1), (4, 1)])
def test_short_dwell_turns_with_gaps(lanes, revision):
    scenario = cases.build("malformed", revision=revision, lanes=lanes)
    block = scenario.block
    packets = [packet for packet in block.packets if packet.beats[0] >> 48 & 0xFFFF == 12][3:]
    assert len(packets) == 3
    gapped = 0
    for (beats, lines), packet in zip(((2, 3), (3, 4), (2, 4)), packets):
        first = [line for line in block.markers if line < packet.hop][-12]
        assert all(block.markers[block.markers.index(first) + turn] == first + turn * lines
                   for turn in range(13))
        valid = [line for line, beat_slot, _, _ in block.phase_log if first <= line < packet.hop]
        assert len(valid) == 12 * beats
        # a turn whose last beat leaves an idle line before the next marker
        gapped += sum(1 for turn in range(12) if first + turn * lines + beats - 1 in valid
                      and first + turn * lines + beats not in valid)
        assert packet.defined[1:beats + 1] == [True] * beats
        assert not any(packet.defined[beats + 1:])
        for slot in range(beats):
            sums = expected_sums(scenario, first, packet.hop, slot)
            for lane in range(lanes):
                assert lane_words(packet.beats[1 + slot], lane) == tuple(sums[lane])
    assert gapped >= 6


@pytest.mark.parametrize("lanes", [3, 4])
def test_very_short_turn_between_well_formed_dwell_turns(lanes):
    scenario = cases.build("malformed", revision=1, lanes=lanes)
    block = scenario.block
    packets = [packet for packet in block.packets if packet.beats[0] >> 48 & 0xFFFF == 3][-3:]
    assert len(packets) == 3
    for beats, packet in zip((1, 2, 3), packets):
        markers = [line for line in block.markers if line < packet.hop][-3:]
        assert markers[2] - markers[1] == beats
        assert packet.hop - markers[2] == scenario.slots
        assert all(packet.defined)
        for slot in range(3):
            sums = expected_sums(scenario, markers[0], packet.hop, slot)
            for lane in range(lanes):
                assert lane_words(packet.beats[1 + slot], lane) == tuple(sums[lane])


def test_missing_slots_of_a_short_first_dwell_turn_are_undefined():
    data = cases.Samples(5)
    scenario = cases.Scenario("first", 3)
    scenario.power_up()
    scenario.turn(data)
    for beats in (None, 200, None):
        scenario.program(at=scenario.line + 10, **cases.sweep_fields(0x01000000, 0, dwell=2, amplitude=100))
        scenario.start()
        scenario.turn(data)
        scenario.turn(data, beats=beats)
        scenario.turns(3, data)
    block = scenario.simulate()
    assert len(block.packets) == 3
    full, short, again = block.packets
    assert all(full.defined) and all(again.defined)
    assert short.defined[:201] == [True] * 201
    assert not any(short.defined[201:])


# A start whose valids fall before its handshake edge
def lost_start(offset):
    data = cases.Samples(6)
    scenario = cases.Scenario("lost", 4)
    scenario.power_up()
    scenario.turn(data)
    scenario.program(at=scenario.line + 10, **cases.sweep_fields(0x01000000, 0, amplitude=100))
    scenario.start()
    scenario.turn(data)
    scenario.turn(data, beats=300)
    scenario.turn(data)
    start = scenario.start(at=scenario.line + 10)
    line = start.take + offset
    scenario.idle(line + 60 - scenario.line)
    cases.bus_reset_at(scenario, line, 20)
    scenario.bus_reset_done(line + 20 + (line & 1))
    flags = cases.flags_read(scenario, line + 26, "after the bus reset")
    scenario.turn(data)
    return scenario, start, flags


@pytest.mark.parametrize("offset", [-1, 0, 1, 2])
def test_reset_before_the_handshake_edge_takes_no_start(offset):
    scenario, start, flags = lost_start(offset)
    block = scenario.simulate()
    assert start.cut and not start.taken
    assert len(block.start_lines) == 1
    assert (flags.response, flags.read_data, flags.alternate) == (m.OKAY, m.FLAG_SHORT, None)
    assert all(values is None for values in block.exc_data[start.take:])


@pytest.mark.parametrize("offset", [3, 4, 10])
def test_start_handshake_before_a_bus_reset_is_taken_and_aborted(offset):
    scenario, start, flags = lost_start(offset)
    block = scenario.simulate()
    assert start.taken
    assert block.start_lines[-1] == start.take
    assert (flags.response, flags.read_data, flags.alternate) == (m.OKAY, 0, None)


@pytest.mark.parametrize("lanes, revision", [(3, 0), (3, 1), (4, 1)])
def test_reset_bus_case_loses_every_start_it_cuts_short(lanes, revision):
    scenario = cases.build("reset_bus", revision=revision, lanes=lanes)
    block = scenario.block
    reads = [op for op in scenario.stim.reads if op.note.startswith("flags")]
    assert len(reads) == 15
    for op in reads:
        assert (op.response, op.read_data, op.alternate) == (m.OKAY, m.FLAG_SHORT, None), op.note
    first = reads[0].take
    lost = [op for op in scenario.stim.writes if op.note == "start" and not op.taken and op.take > first]
    assert len(lost) == 14
    assert not [line for line in block.start_lines if line > first]
    assert all(values is None for values in block.exc_data[first:])
    markers = [line for line in block.markers if line > first]
    offsets = sorted({min(line - op.take for op in lost if line >= op.take) for line in markers})
    assert offsets[:12] == list(range(1, 13))
