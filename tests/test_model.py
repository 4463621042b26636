# ============================================================================
# test_model.py
# Checks of the bit-exact model and its vectors
# ============================================================================

import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT_FOLDER = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT_FOLDER))

from model import block, cordic, detector, gen_cases, preamble, refinement  # noqa: E402
from model import registers as reg  # noqa: E402
from model import scenario as sc  # noqa: E402
from model.period import process_period, split_samples  # noqa: E402

DEFAULT_STEPS = [reg.default_step(entry) for entry in range(reg.ROOT_ENTRIES)]


def angle_error(measured, expected):
    return (measured - expected + 32768) % 65536 - 32768


def beam_words(seed, components, sigma):
    generator = np.random.default_rng(seed)
    return gen_cases.mixture(generator, components, sigma)


# ----------------------------------------------------------------------------
# CORDIC units
# ----------------------------------------------------------------------------

def test_vector_angle_accuracy():
    generator = np.random.default_rng(11)
    for _ in range(2000):
        radius = generator.uniform(2 ** 12, 2 ** 23 - 1)
        theta = generator.uniform(-math.pi, math.pi)
        x = int(radius * math.cos(theta))
        y = int(radius * math.sin(theta))
        expected = math.atan2(y, x) / (2 * math.pi) * 65536
        assert abs(angle_error(cordic.vector_angle(x, y), expected)) <= 12


def test_vector_angle_quadrants():
    assert cordic.vector_angle(8191, 0) in (65535, 0, 1)
    assert abs(angle_error(cordic.vector_angle(0, 8191), 16384)) <= 2
    assert abs(angle_error(cordic.vector_angle(-8192, 0), 32768)) <= 2
    assert abs(angle_error(cordic.vector_angle(0, -(1 << 23)), 49152)) <= 2


def test_rotate_gain_and_range():
    generator = np.random.default_rng(12)
    in_phase = generator.integers(-128, 128, 50000)
    quadrature = generator.integers(-128, 128, 50000)
    angle = generator.integers(0, 65536, 50000)
    x, y = cordic.rotate(in_phase, quadrature, angle)
    gain = np.prod([math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(14)])
    ideal = (in_phase + 1j * quadrature) * 64 * gain * np.exp(2j * np.pi * angle / 65536)
    assert abs(gain - 1.6468) < 1e-4
    assert np.max(np.abs(x + 1j * y - ideal)) < 16
    angles = np.repeat(np.arange(65536), 4)
    x, y = cordic.rotate(np.tile([-128, -128, 127, 127], 65536), np.tile([-128, 127, -128, 127], 65536), angles)
    assert max(np.abs(x).max(), np.abs(y).max()) <= 19085


# ----------------------------------------------------------------------------
# Detector arithmetic
# ----------------------------------------------------------------------------

def test_energy_scaling_of_saturated_beam():
    full = np.full(detector.PERIOD, -128)
    assert detector.energy(full, full) == 1 << 23
    assert detector.energy(np.full(detector.PERIOD, 64), np.full(detector.PERIOD, -64)) == 1 << 21


def test_differential_product_rounding_and_saturation():
    in_phase = np.zeros(detector.PERIOD, dtype=np.int64)
    quadrature = np.zeros(detector.PERIOD, dtype=np.int64)
    in_phase[:4] = [-128, -128, 100, 3]
    quadrature[:4] = [-128, -128, -7, 5]
    real, imaginary = detector.differential_products(in_phase, quadrature, 1)
    assert (real[0], imaginary[0]) == (511, 0)
    assert (real[1], imaginary[1]) == (-186, 214)
    assert real[2] == (300 - 35 + 32) >> 6
    real, imaginary = detector.differential_products(in_phase, quadrature, 2)
    assert real[detector.PERIOD - 2] == 0 and real[detector.PERIOD - 1] == 0


def test_rotator_constants_and_quarter_turns():
    for m in range(4):
        angle = m * math.pi / 8
        assert detector.ROTATOR_COSINE[m] == round(128 * math.cos(angle))
        assert detector.ROTATOR_SINE[m] == round(128 * math.sin(angle))
    index = np.arange(16)
    u, v = detector.rotate_sixteen(np.full(16, 500), np.full(16, 0), index)
    assert list(zip(u[::4], v[::4])) == [(500, 0), (0, 500), (-500, 0), (0, -500)]
    assert (u[2], v[2]) == ((500 * 91 + 64) >> 7, (500 * 91 + 64) >> 7)


def test_magnitude_and_select_ties():
    assert detector.magnitude(np.array([-10]), np.array([7]))[0] == 13
    metric = np.zeros(64, dtype=np.int64)
    metric[[3, 9, 40, 41, 50, 60]] = [500, 700, 700, 900, 700, 100]
    assert detector.select(metric, 100) == [(41, 900), (9, 700), (40, 700), (50, 700)]
    assert detector.select(np.zeros(64, dtype=np.int64), 0) == []


# ----------------------------------------------------------------------------
# Synthetic preambles
# ----------------------------------------------------------------------------

PREAMBLES = [
    (3, 12, -480.0),
    (11, 40, 250.0),
    (27, 5, -90.0),
    (40, 63, 410.0),
    (64, 7, 500.0),
]


@pytest.mark.parametrize("root, delay, frequency", PREAMBLES)
def test_preamble_detected_and_estimated(root, delay, frequency):
    words = beam_words(root, [(root, delay, 40, frequency)], 12)
    result = process_period(0, words, DEFAULT_STEPS, reg.THRESHOLD_RESET)
    assert result.candidates[0].root == root - 1
    assert result.candidates[0].metric > 2 * result.threshold
    assert abs(angle_error(result.frequency, preamble.expected_frequency_angle(frequency))) < 600
    timing = preamble.expected_timing_angle(reg.default_step(root - 1), delay)
    assert abs(angle_error(result.candidates[0].timing, timing)) < 600


def test_estimates_without_noise():
    for root, delay, frequency in PREAMBLES:
        step = reg.default_step(root - 1)
        timing = []
        for offset in (0.0, frequency):
            words = preamble.words(preamble.chirp(root, delay, 60, offset, 0.7))
            result = process_period(0, words, DEFAULT_STEPS, reg.THRESHOLD_RESET)
            timing.append(result.candidates[0].timing)
        assert abs(angle_error(result.frequency, preamble.expected_frequency_angle(frequency))) <= 8
        assert abs(angle_error(timing[1], preamble.expected_timing_angle(step, delay))) <= 32
        assert abs(angle_error(timing[1], timing[0])) <= 12


@pytest.mark.parametrize("seed", range(4))
def test_noise_gives_no_report(seed):
    noise = preamble.words(preamble.noise(np.random.default_rng(seed), 30))
    result = process_period(0, noise, DEFAULT_STEPS, reg.THRESHOLD_RESET)
    assert result.reports == []
    assert result.metrics.max() < result.threshold / 2


def test_edge_beams_give_no_report():
    for words in (gen_cases.constant(-128, -128), gen_cases.constant(0, 0)):
        result = process_period(0, words, DEFAULT_STEPS, reg.THRESHOLD_RESET)
        assert result.reports == []


def test_repetition_correlation_of_amplitude_100():
    words = preamble.words(preamble.chirp(9, 20, 100, 0.0))
    real, imaginary = refinement.repetition_correlation(*split_samples(words))
    assert abs(real - 1024 * 1250) < 1024 and abs(imaginary) < 1024
    assert refinement.frequency_angle(*split_samples(words)) in (65535, 0, 1)


def test_report_word_fields():
    word = refinement.report_word(5, 37, 2, 0x123456, 0xF00D, 0x1234)
    assert word >> 61 == 5 and word >> 55 & 63 == 37 and word >> 53 & 3 == 2
    assert refinement.unpack_report(word) == {"beam": 5, "root": 37, "rank": 2, "metric": 0x123450,
                                              "frequency": 0xF00D - 65536, "timing": 0x1234}


# ----------------------------------------------------------------------------
# Registers and period capture
# ----------------------------------------------------------------------------

def test_register_map():
    assert reg.RegisterFile(8).read(reg.ID) == 0x5052_4402
    registers = reg.RegisterFile(8, revision=1)
    assert registers.read(reg.ID) == 0x5052_4401 and registers.read(reg.LANES) == 8
    assert registers.read(reg.root_address(63)) == 4096
    registers.write(reg.ID, 0)
    registers.write(reg.THRESHOLD + 3, 0xFFFF_0123)
    registers.write(0x500, 1)
    assert registers.read(reg.ID) == 0x5052_4401
    assert registers.read(reg.THRESHOLD) == 0x0123
    assert registers.read(0x500) == 0 and registers.read(0x004) == 0


def capture_scenario():
    run = sc.Scenario("capture")
    first = beam_words(5, [(6, 3, 40, 0)], 10)
    run.burst({0: np.concatenate([first, first[:52]])}, 600)
    run.burst({1: first[:300]}, 0)
    run.pause(1024)
    run.burst({0: first, 1: first}, 0)
    run.read_at_end(reg.drops_address(0), reg.drops_address(1), reg.COUNTS)
    return run


def test_capture_and_drop_counting():
    outcome = block.play(capture_scenario())[0][1]
    assert outcome.final_values == [(reg.drops_address(0), 2100 << 16 | 1),
                                    (reg.drops_address(1), 1), (reg.COUNTS, 2 << 16 | 2)]


def test_samples_dropped_past_bit_15_and_saturated():
    words = beam_words(7, [(6, 3, 40, 0)], 10)
    for extra, count in ((0x8100, 0x8100), (0x10010, 0xFFFF)):
        run = sc.Scenario("long")
        run.burst({4: np.resize(words, preamble.PERIOD + extra)}, 600)
        run.read_at_end(reg.drops_address(4))
        outcome = block.play(run)[0][1]
        assert outcome.final_values == [(reg.drops_address(4), count << 16)]


def test_period_near_release_is_refused():
    run = sc.Scenario("near")
    words = beam_words(6, [(6, 3, 40, 0)], 10)
    run.burst({0: words}, 600)
    run.pause(16384 + 10000)
    run.burst({0: words}, 0)
    with pytest.raises(block.ScenarioError):
        block.play(run)


def status_scenario(wait):
    run = sc.Scenario("status")
    run.burst({3: beam_words(7, [(6, 3, 40, 0)], 10)}, 600)
    run.act(sc.WAIT, argument=wait)
    run.act(sc.READ, reg.STATUS)
    run.act(sc.READ, reg.COUNTS)
    run.act(sc.READ, reg.INTERVAL)
    run.act(sc.READ_RANGE, reg.INTERVAL)
    return run


def test_status_in_mid_search():
    outcomes = block.play(status_scenario(6000))
    for _, outcome in outcomes:
        status, counts, interval, bounds = (outcome.action_values[index] for index in range(1, 5))
        assert status == 1 << 8 | 1 << 3 and counts == 0 and interval == 0
        assert decoded(bounds) == (0, 2048)


def test_status_near_a_change_is_refused():
    with pytest.raises(block.ScenarioError):
        block.play(status_scenario(0))


def test_range_bounds():
    assert block.value_range(None, [16384, 16484]) == (14384 // 256) << 16 | -(-18484 // 256)
    assert block.value_range(None, [1000]) == 0 << 16 | 12
    with pytest.raises(block.ScenarioError):
        block.value_range(sc.Scenario("wide"), [(1 << 24) - 100])


def test_scrambled_steps_are_distinct():
    steps = [gen_cases.scrambled_step(entry) for entry in range(reg.ROOT_ENTRIES)]
    assert len(set(steps)) == reg.ROOT_ENTRIES
    assert all(step != reg.default_step(entry) for entry, step in enumerate(steps))


def decoded(bounds):
    return (bounds >> 16) * sc.RANGE_UNIT, (bounds & 0xFFFF) * sc.RANGE_UNIT


def range_reads(run, outcome, address):
    return [decoded(outcome.action_values[index]) for index, action in enumerate(run.actions)
            if action.code == sc.READ_RANGE and action.address == address]


@pytest.fixture(scope="module")
def overrun_outcomes():
    run = gen_cases.overrun()
    return run, block.play(run)


def test_latency_range_excludes_the_last_latency(overrun_outcomes):
    run, outcomes = overrun_outcomes
    for _, outcome in outcomes:
        low, high = range_reads(run, outcome, reg.LATENCY)[0]
        latencies = [leave - start for _, start, leave in outcome.finished]
        assert low <= max(latencies) <= high
        assert latencies[-1] < low


def test_stall_leaves_a_full_region_unsearched(overrun_outcomes):
    run, outcomes = overrun_outcomes
    index = next(index for index, action in enumerate(run.actions)
                 if action.code == sc.READ and action.address == reg.STATUS)
    for corner, outcome in outcomes:
        read = outcome.action_times[index]
        status = outcome.action_values[index]
        assert status & 0x300 == 0x300 and status >> 10 == 8
        started = [start for _, start, _ in outcome.searches if start < read]
        assert [beam for beam in range(reg.BEAMS) if status >> beam & 1] == [4, 5, 6, 7]

        # A search of the waiting region, started as early as it could be,
        # would have been counted before the read.
        assert started[-1] + 2 * corner.search_cycles + block.MARGIN < read
        assert outcome.action_values[index + 1] & 0xFFFF == len(started)


def test_lone_report_latency_range_excludes_the_previous_start():
    run = gen_cases.backpressure()
    ready = next(index for index, action in enumerate(run.actions) if action.code == sc.REP_READY_HIGH)
    for _, outcome in block.play(run):
        low, high = range_reads(run, outcome, reg.LATENCY)[0]
        latencies = [leave - start for _, start, leave in outcome.finished]
        (_, previous_start, previous_leave), (_, start, leave) = outcome.finished[-2:]
        last_search = next(result for _, begin, result in outcome.searches if begin == start)
        assert low <= max(latencies) <= high
        assert len(last_search.reports) == 1
        assert outcome.action_times[ready] + block.MARGIN < leave
        assert previous_leave + block.MARGIN < leave
        assert leave - previous_start > high


def test_held_reports_are_counted_from_their_own_starts():
    run = gen_cases.held_report()
    ready = next(index for index, action in enumerate(run.actions) if action.code == sc.REP_READY_HIGH)
    for corner, outcome in block.play(run):
        low, high = range_reads(run, outcome, reg.LATENCY)[0]
        latencies = [leave - start for _, start, leave in outcome.finished]
        assert [beam for beam, _, _ in outcome.searches] == [0, 1, 2, 0]
        assert [len(result.reports) for _, _, result in outcome.searches] == [1, 4, 4, 0]
        assert [beam for beam, _, _ in outcome.finished] == [0, 1, 2]
        assert low <= max(latencies) == latencies[0] <= high

        # Beam 0's report is held past its next search start, and the reports
        # of all three beams leave after rep_ready rises.
        raised = outcome.action_times[ready]
        next_start = outcome.searches[-1][1]
        assert next_start + block.MARGIN < raised
        assert all(raised < leave for _, _, leave in outcome.finished)
        for _, start, leave in outcome.finished:
            assert leave - next_start < low and leave - start < high
        assert outcome.finished[0][2] - outcome.searches[2][1] < low

        # Beam 2's last report is ready while the eight before it fill the
        # queue of the block as built.
        assert sum(len(result.reports) for _, _, result in outcome.searches) - 1 == block.QUEUE_DEPTH
        ready_time = (outcome.searches[2][1] + corner.search_cycles + corner.select_delay
                      + corner.repetition_cycles + 4 * corner.candidate_cycles)
        if corner.extra_slots == 0:
            assert ready_time + block.MARGIN < raised


def test_root_reads_fall_in_both_searches():
    run = gen_cases.registers()
    first = max(index for index, action in enumerate(run.actions) if action.address == reg.COUNTS) + 1
    rounds = range(first, first + gen_cases.ROOT_READ_ROUNDS * reg.ROOT_ENTRIES)
    entries = [(index - first) % reg.ROOT_ENTRIES for index in rounds]
    assert [run.actions[index].address for index in rounds] == [reg.root_address(entry) for entry in entries]
    outcome = dict(block.play(run))[block.NOMINAL]
    searches = [(start, start + block.NOMINAL.search_cycles) for _, start, _ in outcome.searches]
    assert len(searches) == 2
    inside = [index for index in rounds
              if any(begin <= outcome.action_times[index] < end for begin, end in searches)]
    assert len(inside) >= len(rounds) - reg.ROOT_ENTRIES


def test_interval_after_reset():
    run = gen_cases.reset_dsp()
    for corner, outcome in block.play(run):
        low, high = range_reads(run, outcome, reg.INTERVAL)[0]
        assert low <= corner.search_cycles <= high and low > 0
        low, high = range_reads(run, outcome, reg.LATENCY)[0]
        assert low > corner.search_cycles


def exact_latency_scenario(beams, extra_samples=0):
    run = sc.Scenario("exact")
    run.write_setup(reg.THRESHOLD, 0x0800)
    periods = {beam: beam_words(20 + beam, [(4 + 9 * beam, 10, 40, 100)], 10) for beam in beams}
    run.burst(periods, 600)
    for _ in range(extra_samples):
        run.sample(beams[0], 0)
    run.act(sc.WAIT_IDLE, at_end=True)
    run.act(sc.LATENCY_EXACT, argument=block.START_EDGES, at_end=True)
    return run


def test_exact_latency_read_of_one_search():
    run = exact_latency_scenario([2])
    for _, outcome in block.play(run):
        assert outcome.action_values.get(1, block.START_EDGES) == block.START_EDGES
        assert len(outcome.searches) == 1 and outcome.reports


@pytest.mark.parametrize("beams, extra_samples", [([2, 5], 0), ([2], 3)])
def test_exact_latency_read_is_refused(beams, extra_samples):
    with pytest.raises(block.ScenarioError, match="exact LATENCY"):
        block.play(exact_latency_scenario(beams, extra_samples))


# ----------------------------------------------------------------------------
# Beam enable (revision 2)
# ----------------------------------------------------------------------------

def test_register_map_of_each_revision():
    first = reg.RegisterFile(8, revision=1)
    first.write(reg.BEAM_ENABLE, 0x0F)
    assert first.read(reg.ID) == 0x5052_4401 and first.read(reg.BEAM_ENABLE) == 0
    assert first.enabled(7)
    second = reg.RegisterFile(8, revision=2)
    assert second.read(reg.ID) == 0x5052_4402 and second.read(reg.BEAM_ENABLE) == 0xFF
    second.write(reg.BEAM_ENABLE + 1, 0xFFFF_FF5A)
    assert second.read(reg.BEAM_ENABLE) == 0x5A
    assert [second.enabled(beam) for beam in range(reg.BEAMS)] == [False, True, False, True, True, False, True, False]
    second.reset()
    assert second.read(reg.BEAM_ENABLE) == 0xFF
    with pytest.raises(ValueError):
        reg.RegisterFile(8, revision=3)


def enable_words(seed):
    return beam_words(seed, [(6 + seed % 50, 3, 40, 0)], 10)


def enable_scenario(name, mask, middle=None):
    run = sc.Scenario(name)
    run.write_setup(reg.IDLE_GAP, 0x0800)
    run.write_setup(reg.BEAM_ENABLE, mask)
    run.pause(5000)
    period = enable_words(31)
    run.burst({1: period[:1500], 2: enable_words(32)[:1500]}, 0)
    if middle is not None:
        run.act(sc.WRITE, reg.BEAM_ENABLE, middle)
    run.burst({1: period[1500:], 2: enable_words(32)[1500:]}, 0)
    run.read_at_end(reg.energy_address(1), reg.drops_address(1), reg.energy_address(2), reg.COUNTS)
    return run


def final(outcome):
    return dict(outcome.final_values)


def test_disabled_period_is_discarded_while_others_run():
    for _, outcome in block.play(enable_scenario("disabled", 0xFD), revision=2):
        values = final(outcome)
        assert values[reg.energy_address(1)] == 0 and values[reg.drops_address(1)] == 0
        assert values[reg.energy_address(2)] > 0 and values[reg.COUNTS] & 0xFFFF == 1
        assert [beam for beam, _, _ in outcome.searches] == [2]


def test_revision_1_ignores_the_enable():
    for _, outcome in block.play(enable_scenario("first", 0xFD), revision=1):
        assert [beam for beam, _, _ in outcome.searches] == [1, 2]


def test_enable_is_read_at_the_period_start():
    # set during a disabled period: the rest is still discarded
    for _, outcome in block.play(enable_scenario("set", 0xFD, 0xFF), revision=2):
        assert final(outcome)[reg.drops_address(1)] == 0
        assert [beam for beam, _, _ in outcome.searches] == [2]

    # cleared while capturing: the period is stored and searched
    for _, outcome in block.play(enable_scenario("cleared", 0xFF, 0xF9), revision=2):
        assert [beam for beam, _, _ in outcome.searches] == [1, 2]
        assert final(outcome)[reg.drops_address(1)] == 0


def capture_left_scenario():
    run = sc.Scenario("capture_left")
    run.write_setup(reg.IDLE_GAP, 0x0800)
    run.act(sc.WAIT, argument=5000)
    run.burst({3: enable_words(41)[:500]}, 0)
    run.act(sc.WAIT, argument=5000)
    run.act(sc.WRITE, reg.BEAM_ENABLE, 0xF7)
    run.act(sc.WAIT, argument=5000)
    run.burst({3: enable_words(42)}, 0)
    run.act(sc.WAIT, argument=2500)
    run.act(sc.READ, reg.drops_address(3))
    run.act(sc.READ, reg.STATUS)
    run.act(sc.WRITE, reg.BEAM_ENABLE, 0xFF)
    run.act(sc.WAIT, argument=5000)
    run.burst({3: enable_words(43)}, 0)
    run.read_at_end(reg.drops_address(3), reg.energy_address(3))
    return run


def test_disabled_period_leaves_capture_to_the_next_enabled_one():
    stored = enable_words(43)
    expected = process_period(3, stored, DEFAULT_STEPS, reg.THRESHOLD_RESET)
    for _, outcome in block.play(capture_left_scenario(), revision=2):
        assert outcome.action_values[5] == 0 and outcome.action_values[6] == 0
        assert final(outcome)[reg.drops_address(3)] == 1
        assert final(outcome)[reg.energy_address(3)] == expected.energy
        assert [beam for beam, _, _ in outcome.searches] == [3]
        assert outcome.reports == expected.reports


def test_disabled_period_of_a_busy_region_is_not_counted():
    run = sc.Scenario("busy")
    run.burst({0: enable_words(51)}, 600)
    run.act(sc.WRITE, reg.BEAM_ENABLE, 0xFE)
    run.act(sc.WAIT, argument=3000)
    run.burst({0: enable_words(52)}, 0)
    run.read_at_end(reg.drops_address(0), reg.energy_address(0))
    for revision, drops in ((1, 2048 << 16 | 1), (2, 0)):
        for _, outcome in block.play(run, revision=revision):
            assert final(outcome)[reg.drops_address(0)] == drops
            assert len(outcome.searches) == 1


def test_dsp_reset_restores_the_enable_and_cfg_reset_keeps_it():
    run = sc.Scenario("resets")
    run.write_setup(reg.BEAM_ENABLE, 0x5A)
    run.act(sc.ACCESS_AFTER_CFG_RESET, reg.BEAM_ENABLE)
    run.act(sc.ACCESS_AFTER_DSP_RESET, reg.BEAM_ENABLE)
    for _, outcome in block.play(run, revision=2):
        assert outcome.action_values == {0: 0x5A, 1: 0xFF}


def test_enable_write_near_a_period_start_is_refused():
    run = sc.Scenario("near_start")
    run.act(sc.WRITE, reg.BEAM_ENABLE, 0xFB)
    run.burst({2: enable_words(61)}, 600)
    with pytest.raises(block.ScenarioError, match="BEAM_ENABLE write"):
        block.play(run, revision=2)

    # a write that leaves the beam's bit unchanged is not near its start
    run.actions[0].argument = 0xF7
    block.play(run, revision=2)


def test_free_beam_outside_a_write_is_refused():
    run = enable_scenario("not_free", 0xFF)
    run.free_beams.add(1)
    with pytest.raises(block.ScenarioError, match="free beam 1"):
        block.play(run, revision=2)


@pytest.fixture(scope="module")
def race_outcomes():
    run = gen_cases.enable_race()
    outcomes = block.play(run, revision=2)
    stored, discarded = block.play_free(run, block.NOMINAL, outcomes, 2)
    return run, outcomes, stored, discarded


def test_race_outcomes_are_whole_periods(race_outcomes):
    run, outcomes, stored, discarded = race_outcomes
    free = run.free_beams
    assert free == set(range(1, 8))
    assert {block.report_beam(word) for word in stored.reports} == set(range(8))
    assert {block.report_beam(word) for word in discarded.reports} == {0}
    seen = set()
    for _, outcome in outcomes:
        values = final(outcome)
        reported = {block.report_beam(word) for word in outcome.reports}
        assert all(values[reg.drops_address(beam)] == 0 for beam in range(reg.BEAMS))
        for beam in free:
            assert (beam in reported) == (values[reg.energy_address(beam)] != 0)
        seen.add(frozenset(reported & free))

    # Each free beam is stored at some corner and discarded at another.
    assert all(any(beam in group for group in seen) and any(beam not in group for group in seen)
               for beam in free)


def test_race_free_file(race_outcomes):
    run, _, _, discarded = race_outcomes
    _, _, free = gen_cases.vectors(run, 2)
    assert free == [(beam, reg.energy_address(beam), 0) for beam in range(1, 8)]
    assert all(final(discarded)[reg.energy_address(beam)] == 0 for beam in range(1, 8))


# ----------------------------------------------------------------------------
# Accesses cut by a clk_dsp reset
# ----------------------------------------------------------------------------

def cut_scenario(*accesses):
    run = sc.Scenario("cut")
    run.write_setup(reg.THRESHOLD, 0x0800)
    for code, address, data, delay, length in accesses:
        run.cut_by_dsp_reset(code, address, data, delay, length)
        run.act(sc.READ, address)
    return run


def test_cut_accesses_are_served_after_the_reset():
    run = cut_scenario((sc.WRITE_CUT_BY_DSP_RESET, reg.THRESHOLD, 0x2A01, 0, 1),
                       (sc.READ_CUT_BY_DSP_RESET, reg.root_address(7), 0, 59, 0))
    for _, outcome in block.play(run, revision=2):
        assert outcome.action_values == {1: 0x2A01, 2: reg.default_step(7), 3: reg.default_step(7)}


@pytest.mark.parametrize("access, message", [
    ((sc.WRITE_CUT_BY_DSP_RESET, reg.THRESHOLD, 0x2A01, 60, 1), "between the fourth and the seventh"),
    ((sc.WRITE_CUT_BY_DSP_RESET, reg.THRESHOLD, 0x1_2A01, 0, 1), "does not read back"),
    ((sc.READ_CUT_BY_DSP_RESET, reg.ID, 0, 10, 2), "cannot tell"),
    ((sc.READ_CUT_BY_DSP_RESET, reg.STATUS, 0, 10, 2), "kept by the block"),
])
def test_cut_access_is_refused(access, message):
    with pytest.raises(block.ScenarioError, match=message):
        block.play(cut_scenario(access), revision=2)


def test_timing_of_another_action_is_refused():
    run = sc.Scenario("timed_write")
    run.act(sc.WRITE, reg.THRESHOLD, 0x2A01, timing=0x05)
    with pytest.raises(block.ScenarioError, match="takes no timing"):
        block.play(run, revision=2)


def test_cut_access_during_a_search_is_refused():
    run = sc.Scenario("cut_search")
    run.burst({2: beam_words(22, [(22, 10, 40, 100)], 10)}, 600)
    run.cut_by_dsp_reset(sc.WRITE_CUT_BY_DSP_RESET, reg.THRESHOLD, 0x2A01, 10, 2)
    with pytest.raises(block.ScenarioError, match="work in progress"):
        block.play(run, revision=2)


# The resets of reset_dsp fall from just after the fourth cfg_clk edge to
# just before the seventh, for writes and reads, with every length.
def test_cut_accesses_span_the_window():
    for accesses in (gen_cases.CUT_WRITES, gen_cases.CUT_READS):
        delays = [access[-2] for access in accesses]
        lengths = {access[-1] for access in accesses}
        assert min(delays) <= 1 and max(delays) == sc.CUT_DELAY_LIMIT
        assert lengths == set(range(sc.CUT_LENGTH_LIMIT + 1))
    run = gen_cases.runs_of(2)["reset_dsp"]()
    codes = [action.code for action in run.actions]
    assert codes.count(sc.WRITE_CUT_BY_DSP_RESET) == len(gen_cases.CUT_WRITES)
    assert codes.count(sc.READ_CUT_BY_DSP_RESET) == len(gen_cases.CUT_READS)
    assert all(action.timing == 0 for action in gen_cases.reset_dsp().actions)


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

def test_vectors_are_current(tmp_path):
    for name, build in gen_cases.RUNS.items():
        run = build()
        outcome = dict(block.play(run, revision=1))[block.NOMINAL]
        gen_cases.write_run(run, outcome, tmp_path / name)
        for path in sorted((tmp_path / name).iterdir()):
            committed = ROOT_FOLDER / "tests" / "cases" / name / path.name
            assert committed.read_text() == path.read_text(), f"{committed} is out of date"


def test_revision_2_vectors_are_current(tmp_path):
    committed_root = ROOT_FOLDER / "tests" / "cases" / gen_cases.ECO_FOLDER
    names = gen_cases.runs_of(2)
    assert sorted(folder.name for folder in committed_root.iterdir()) == sorted(names)
    for name, build in names.items():
        run = build()
        _, chosen, free = gen_cases.vectors(run, 2)
        gen_cases.write_run(run, chosen, tmp_path / name, free)
        written = sorted(path.name for path in (tmp_path / name).iterdir())
        assert written == sorted(path.name for path in (committed_root / name).iterdir())
        for file_name in written:
            committed = committed_root / name / file_name
            assert committed.read_text() == (tmp_path / name / file_name).read_text(), f"{committed} is out of date"


CUT_CODES = (sc.WRITE_CUT_BY_DSP_RESET, sc.READ_CUT_BY_DSP_RESET)


# Action lines without the accesses cut by a dsp reset, with the count
# line corrected
def without_cut_accesses(lines):
    entries = [line for line in lines[2:] if int(line[:2], 16) not in CUT_CODES]
    return lines[:1] + [f"{len(entries):020x}"] + entries


# The 1.1 runs at revision 2 differ only in their reads of ID and 0x018,
# and in the accesses cut by a dsp reset that reset_dsp adds.
def test_revision_2_changes_only_id_and_enable_reads():
    cases = ROOT_FOLDER / "tests" / "cases"
    changed = set()
    for name in gen_cases.RUNS:
        for file_name in ("setup.hex", "stimulus.hex", "actions.hex", "reports.hex", "registers.hex"):
            first = (cases / name / file_name).read_text().splitlines()
            second = (cases / gen_cases.ECO_FOLDER / name / file_name).read_text().splitlines()
            if file_name == "actions.hex":
                kept = without_cut_accesses(second)
                cut = len(second) - len(kept)
                assert cut == (len(gen_cases.CUT_WRITES) + len(gen_cases.CUT_READS) if name == "reset_dsp" else 0)
                second = kept
            assert len(first) == len(second)
            for old, new in zip(first, second):
                if old != new:
                    assert file_name in ("actions.hex", "registers.hex")
                    address = int(old[-11:-8], 16)
                    assert address in (reg.ID, reg.BEAM_ENABLE) and old[:-8] == new[:-8]
                    changed.add((name, address, int(new[-8:], 16)))
    assert (("registers", reg.BEAM_ENABLE, 0xFF)) in changed
    assert {value for _, address, value in changed if address == reg.ID} == {0x5052_4402}
