# ============================================================================
# test_model.py : checks of the Malawi-BF reference model
# ============================================================================

import functools
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
from gen_cases import encode_line, packet_words
from malawi_bf_model import (PACKET_MODE, PACKET_PATTERN, PACKET_STEERING, PACKET_TAPER, STATUS_BEAMS_INVALID,
                             STATUS_EMPTY, STATUS_LOW_POWER, STATUS_ORDER_ERROR, WINDOW_SLOTS, MalawiBfModel,
                             beam_output, monopulse_ratio, to_signed)

# ----------------------------------------------------------------------------
# Stream helpers
# ----------------------------------------------------------------------------


def play(model, lines):
    for line in lines:
        model.cycle(*gen_cases.decode_line(line))


def sample_slot(values, strobe=False):
    lines = gen_cases.slot_lines([(int(value.real), int(value.imag)) for value in values], 0)
    if strobe:
        lines[0] |= 1
    return lines


def packet_slot(words):
    return gen_cases.slot_lines(words, 1)


def random_snapshot(generator, amplitude=400):
    return generator.integers(-amplitude, amplitude, 16) + 1j * generator.integers(-amplitude, amplitude, 16)


def numpy_beam(weights, snapshot):
    weight_i = np.array([value[0] for value in weights], np.int64)
    weight_q = np.array([value[1] for value in weights], np.int64)
    sample_i = snapshot.real.astype(np.int64)
    sample_q = snapshot.imag.astype(np.int64)
    acc_i = np.sum(weight_i * sample_i - weight_q * sample_q)
    acc_q = np.sum(weight_i * sample_q + weight_q * sample_i)
    return tuple(int(np.clip(np.right_shift(acc + (1 << 13), 14), -32768, 32767)) for acc in (acc_i, acc_q))


def numpy_weights(steering, taper):
    steering = np.array(steering, np.int64)
    taper = np.array(taper, np.int64)
    real = steering[:, 0] * taper[:, 0] - steering[:, 1] * taper[:, 1]
    imag = steering[:, 0] * taper[:, 1] + steering[:, 1] * taper[:, 0]
    return [tuple(int(v) for v in pair)
            for pair in np.clip(np.right_shift(np.stack([real, imag], 1) + (1 << 14), 15), -32768, 32767)]


def configured_model(generator, direction=5, mode=None):
    """Model with random steering and tapers, a pattern and a commanded direction."""
    model = MalawiBfModel()
    steering = [(int(a), int(b)) for a, b in generator.integers(-32768, 32768, (16, 2))]
    tapers = [[(int(a), int(b)) for a, b in generator.integers(-32768, 32768, (16, 2))] for _ in range(3)]
    lines = []
    for words in gen_cases.value_packets(PACKET_STEERING, direction, steering):
        lines += packet_slot(words)
    for beam, taper in enumerate(tapers):
        for words in gen_cases.value_packets(PACKET_TAPER, beam, taper):
            lines += packet_slot(words)
    lines += packet_slot(packet_words(PACKET_PATTERN, 39, {word: 0x1234 * word for word in range(1, 9)}))
    if mode:
        lines += packet_slot(packet_words(PACKET_MODE, 0, mode))
    play(model, lines)
    model.command_direction(direction)
    play(model, packet_slot(packet_words(0, 0, {})))
    return model, steering, tapers


@functools.lru_cache(maxsize=1)
def model_case():
    setup_lines, sample_lines, snapshots, symbols, pattern_bits = gen_cases.build_case()
    model = gen_cases.run_model(setup_lines, sample_lines)
    return model, snapshots, symbols, pattern_bits


# ----------------------------------------------------------------------------
# Arithmetic against numpy
# ----------------------------------------------------------------------------


def test_beam_arithmetic():
    generator = np.random.default_rng(1)
    for _ in range(200):
        weights = [(int(a), int(b)) for a, b in generator.integers(-32768, 32768, (16, 2))]
        snapshot = random_snapshot(generator, 512)
        assert beam_output(weights, [(int(v.real), int(v.imag)) for v in snapshot]) == numpy_beam(weights, snapshot)


def test_beams_of_stream():
    generator = np.random.default_rng(2)
    model, steering, tapers = configured_model(generator)
    snapshots = [random_snapshot(generator) for _ in range(20)]
    play(model, [line for snapshot in snapshots for line in sample_slot(snapshot)])
    pages = [numpy_weights(steering, taper) for taper in tapers]
    assert len(model.beams) == len(snapshots)
    for beam, snapshot in zip(model.beams, snapshots):
        assert (beam.sum, beam.azimuth, beam.elevation) == tuple(numpy_beam(page, snapshot) for page in pages)
        assert beam.mmse_newest == (0, 0) and beam.mmse_previous == (0, 0)


def test_beams_of_case():
    model, snapshots, _, _ = model_case()
    steering = gen_cases.steering_values(gen_cases.direction_angle(gen_cases.DIRECTION))
    pages = [numpy_weights(steering, taper) for taper in gen_cases.taper_values()]
    pages += [solution.page for solution in model.solutions]
    weights = np.array([[complex(*value) for value in page] for page in pages])
    slots = [beam.slot for beam in model.beams]
    samples = np.array([snapshots[slot] for slot in slots])
    products = samples @ weights.T
    expected = np.clip(np.floor((products + (1 << 13) * (1 + 1j)).real / (1 << 14)), -32768, 32767) + \
        1j * np.clip(np.floor((products + (1 << 13) * (1 + 1j)).imag / (1 << 14)), -32768, 32767)
    for row, beam in enumerate(model.beams):
        assert [complex(*value) for value in (beam.sum, beam.azimuth, beam.elevation)] == list(expected[row, :3])
        window = beam.slot // WINDOW_SLOTS
        newest = expected[row, 2 + window] if window >= 1 else 0
        previous = expected[row, 1 + window] if window >= 2 else 0
        assert (complex(*beam.mmse_newest), complex(*beam.mmse_previous)) == (newest, previous)


def test_monopulse_ratio():
    generator = np.random.default_rng(3)
    for _ in range(2000):
        sum_i, sum_q, difference_i, difference_q = (int(v) for v in generator.integers(-32768, 32768, 4))
        power = sum_i * sum_i + sum_q * sum_q
        if power == 0:
            continue
        numerator = difference_i * sum_i + difference_q * sum_q
        expected = int(np.clip(np.trunc(numerator * 8192.0 / power), -32768, 32767))
        assert monopulse_ratio(numerator, power) == expected


def test_report_averages():
    model, _, _, _ = model_case()
    beams = model.beams
    first = model.reports[0]
    window = [beam for beam in beams if beam.slot <= first.slot][-8:]
    sums = np.array([beam.sum for beam in window], np.int64)
    power = np.sum(sums * sums, 1)
    ratios = []
    for difference in ("azimuth", "elevation"):
        values = np.array([getattr(beam, difference) for beam in window], np.int64)
        numerator = np.sum(values * sums, 1)
        ratio = np.clip(np.trunc(numerator * 8192.0 / power), -32768, 32767).astype(np.int64)
        ratios.append(int(np.sum(ratio)) >> 3)
    assert (to_signed(first.azimuth, 16), to_signed(first.elevation, 16)) == tuple(ratios)
    assert first.level == int(np.sum(power >> 16)) >> 3


def test_covariance_and_cross_correlation():
    model, snapshots, symbols, pattern_bits = model_case()
    pattern = gen_cases.pattern_symbols(pattern_bits)
    bad = {gen_cases.MISORDERED_SLOT, gen_cases.STREAM_PACKET_SLOT}
    for solution in model.solutions:
        first = solution.window * WINDOW_SLOTS
        captured = [snapshots[slot] for slot in range(first, first + 1011, 10) if slot in snapshots and slot not in bad]
        covariance = sum(np.outer(x, np.conj(x)) for x in captured)
        taken = [slot for slot in range(first - 3, first + 1021)
                 if symbols.get(slot) is not None and symbols[slot] % 10 == 0 and slot in snapshots and slot not in bad]
        cross = sum(snapshots[slot] * np.conj(pattern[symbols[slot]]) for slot in taken)
        assert np.array_equal(solution.covariance, covariance)
        assert np.array_equal(solution.cross, cross)
        assert solution.has_symbol == bool(taken)


def test_solution_against_double_precision():
    model, _, _, _ = model_case()
    for solution in model.solutions:
        matrix = solution.covariance + 4096.0 * solution.loading * np.eye(16)
        weights = np.conj(np.linalg.solve(matrix, solution.cross))
        parts = np.concatenate([weights.real, weights.imag])
        exponent = 13 - int(np.floor(np.log2(np.max(np.abs(parts)))))
        expected = np.round(parts * 2.0 ** exponent)
        page = np.array(solution.page)
        assert np.max(np.abs(np.concatenate([page[:, 0], page[:, 1]]) - expected)) <= 64


def test_mmse_reduces_interferer():
    model, _, _, _ = model_case()
    center = gen_cases.direction_angle(gen_cases.DIRECTION)
    wanted = gen_cases.array_response(np.add(center, gen_cases.WANTED_OFFSET))
    interferer = gen_cases.array_response(np.add(center, gen_cases.INTERFERER_OFFSET))

    def interferer_to_wanted(weights):
        weights = np.array([complex(*value) for value in weights])
        return abs(np.sum(weights * interferer)) / abs(np.sum(weights * wanted))

    sum_ratio = interferer_to_wanted(model.steer_pages[0])
    for solution in model.solutions:
        assert interferer_to_wanted(solution.page) < 0.5 * sum_ratio


# ----------------------------------------------------------------------------
# Slot rules and packets
# ----------------------------------------------------------------------------


def test_slot_rules():
    generator = np.random.default_rng(4)
    model, _, _ = configured_model(generator)
    first_slot = model.slot_count
    snapshot = random_snapshot(generator)
    good = sample_slot(snapshot)
    reordered = good[:5] + [good[6], good[5]] + good[7:]
    config_change = good[:9] + [good[9] | (1 << 25)] + good[10:]
    early_first = good[:12]
    gaps = good[:3] + [0, 0] + good[3:]
    play(model, good)
    assert not model.order_error
    play(model, reordered + config_change + early_first + good + [good[3]] + gaps)
    assert [beam.slot - first_slot for beam in model.beams] == [0, 4, 5]
    assert len(set((beam.sum, beam.azimuth, beam.elevation) for beam in model.beams)) == 1
    assert model.slot_count - first_slot == 6
    assert len(model.order_error_cycles) == 1 + 10 + 1 + 6 + 1 + 1


def test_dropped_packet_keeps_complete_values():
    model = MalawiBfModel()
    values = [(100 + element, -element) for element in range(16)]
    lines = packet_slot(gen_cases.value_packets(PACKET_STEERING, 9, values)[1])
    play(model, lines[:6] + [lines[7]])
    assert model.steering[9][4:8] == [values[4], values[5], (0, 0), (0, 0)]
    assert model.order_error


def test_generation_triggers():
    generator = np.random.default_rng(12)
    model, steering, tapers = configured_model(generator, direction=5)
    slot = sample_slot(random_snapshot(generator))
    play(model, slot)
    other = [(int(a), int(b)) for a, b in generator.integers(-32768, 32768, (16, 2))]
    play(model, packet_slot(gen_cases.value_packets(PACKET_STEERING, 6, other)[0]))
    assert model.steer_pending is None
    play(model, packet_slot(gen_cases.value_packets(PACKET_TAPER, 3, other)[1]))
    assert model.steer_pending is None and model.taper[0][4:8] == tapers[0][4:8]

    # beam bits 9:8 only, bits 13:10 are not part of the taper header
    words = gen_cases.value_packets(PACKET_TAPER, 2, other)[0]
    words[0] |= 0x3C << 8
    play(model, packet_slot(words))
    assert model.steer_pending is not None
    play(model, slot)
    tapers[2][0:4] = other[0:4]
    assert model.steer_pages == [numpy_weights(steering, taper) for taper in tapers]


def test_pages_invalid_without_direction():
    generator = np.random.default_rng(5)
    model = MalawiBfModel()
    play(model, packet_slot(packet_words(PACKET_MODE, 0, {1: 0x100, 2: 0, 3: 2})))
    play(model, [line for _ in range(16) for line in sample_slot(random_snapshot(generator))])
    assert all(beam.sum == (0, 0) for beam in model.beams)
    assert len(model.reports) == 1
    assert model.reports[0].status & (STATUS_BEAMS_INVALID | STATUS_EMPTY | STATUS_LOW_POWER) == \
        STATUS_BEAMS_INVALID | STATUS_EMPTY | STATUS_LOW_POWER


def test_empty_report_after_four_n():
    generator = np.random.default_rng(6)
    model, _, _ = configured_model(generator, mode={1: 0x100, 2: 0x7FFF, 3: 1})
    first_slot = model.slot_count
    play(model, [line for _ in range(32) for line in sample_slot(random_snapshot(generator))])
    assert model.average_shift == 2
    assert [report.slot - first_slot for report in model.reports] == [15, 31]
    assert all(report.status & 0xE4 == STATUS_EMPTY | STATUS_LOW_POWER for report in model.reports)
    assert all((report.azimuth, report.elevation, report.level) == (0, 0, 0) for report in model.reports)


def averaged(beams, shift):
    """Azimuth, elevation and level of a report over the given beam words."""
    sums = [0, 0, 0]
    for beam in beams:
        power = beam.sum[0] * beam.sum[0] + beam.sum[1] * beam.sum[1]
        sums[0] += monopulse_ratio(beam.azimuth[0] * beam.sum[0] + beam.azimuth[1] * beam.sum[1], power)
        sums[1] += monopulse_ratio(beam.elevation[0] * beam.sum[0] + beam.elevation[1] * beam.sum[1], power)
        sums[2] += power >> 16
    return tuple((value >> shift) & 0xFFFF for value in sums)


def mode_slot(floor, shift):
    return packet_slot(packet_words(PACKET_MODE, 0, {1: 0x100, 2: floor, 3: shift}))


def test_mode_packet_keeps_report_under_way():
    generator = np.random.default_rng(12)
    model, _, _ = configured_model(generator, mode={1: 0x100, 2: 0, 3: 2})
    snapshots = [sample_slot(random_snapshot(generator)) for _ in range(12)]
    play(model, sum(snapshots[:4], []) + mode_slot(0, 3) + sum(snapshots[4:], []))
    assert [(report.azimuth, report.elevation, report.level) for report in model.reports] == \
        [averaged(model.beams[:4], 2), averaged(model.beams[4:], 3)]


def test_lower_average_shift_applies_from_next_report():
    generator = np.random.default_rng(13)
    model, _, _ = configured_model(generator, mode={1: 0x100, 2: 0, 3: 5})
    snapshots = [sample_slot(random_snapshot(generator)) for _ in range(36)]
    play(model, sum(snapshots[:20], []) + mode_slot(0, 2) + sum(snapshots[20:], []))
    assert [(report.azimuth, report.elevation, report.level) for report in model.reports] == \
        [averaged(model.beams[:32], 5), averaged(model.beams[32:], 2)]


def test_power_floor_applies_to_later_beam_words():
    generator = np.random.default_rng(14)
    model, _, _ = configured_model(generator, mode={1: 0x100, 2: 0, 3: 2})
    snapshots = [sample_slot(random_snapshot(generator)) for _ in range(20)]
    play(model, sum(snapshots[:4], []) + mode_slot(0xFFFF, 2) + sum(snapshots[4:], []))
    assert [(report.azimuth, report.elevation, report.level) for report in model.reports] == \
        [averaged(model.beams[:4], 2), (0, 0, 0)]
    assert [report.status & (STATUS_EMPTY | STATUS_LOW_POWER) for report in model.reports] == \
        [0, STATUS_EMPTY | STATUS_LOW_POWER]


# ----------------------------------------------------------------------------
# Frame-sync rules
# ----------------------------------------------------------------------------


def test_pattern_advances_on_every_slot():
    generator = np.random.default_rng(7)
    model, _, _ = configured_model(generator)
    snapshot = random_snapshot(generator)
    lines = sample_slot(snapshot, strobe=True)
    for index in range(1, 40):
        if index == 10:
            lines += packet_slot(packet_words(9, 0, {}))
        elif index == 20:
            lines += sample_slot(snapshot)[:9]
        else:
            lines += sample_slot(snapshot)
    play(model, lines)
    sums = model.windows[0]
    symbols = gen_cases.pattern_symbols(model.pattern_bits)
    expected = snapshot * np.conj(symbols[0]) + snapshot * np.conj(symbols[30])
    assert np.array_equal(sums.cross_re + 1j * sums.cross_im, expected)


def test_strobe_timing_and_restart():
    generator = np.random.default_rng(8)
    model, _, _ = configured_model(generator)
    slot = sample_slot(random_snapshot(generator))
    inside = list(slot)
    inside[4] |= 1
    play(model, inside)
    assert model.slot_symbol is None
    play(model, slot)
    assert model.slot_symbol == 0
    play(model, slot * 3)
    assert model.slot_symbol == 3
    play(model, [slot[0] | 1] + slot[1:])
    assert model.slot_symbol == 0
    play(model, slot * 2 + [1] + slot)
    assert model.slot_symbol == 0
    play(model, slot * 39)
    assert model.slot_symbol == 39
    play(model, slot)
    assert model.slot_symbol is None


def test_strobe_ignored_without_pattern():
    generator = np.random.default_rng(11)
    model = MalawiBfModel()
    slot = sample_slot(random_snapshot(generator))
    play(model, [slot[0] | 1] + slot[1:] + slot)
    assert model.slot_symbol is None


def test_pattern_packet_cancels_sequence():
    generator = np.random.default_rng(9)
    model, _, _ = configured_model(generator)
    snapshot = random_snapshot(generator)
    play(model, sample_slot(snapshot, strobe=True) + sample_slot(snapshot) * 3)
    assert model.slot_symbol == 3
    play(model, packet_slot(packet_words(PACKET_PATTERN, 9, {1: 0xFFFF})) + sample_slot(snapshot))
    assert model.slot_symbol is None
    assert model.pattern_length == 10


@pytest.mark.parametrize("word", [1, 7, 14, 15])
def test_waiting_strobe_kept_over_pattern_packet(word):
    generator = np.random.default_rng(15)
    model, _, _ = configured_model(generator)
    packet = packet_slot(packet_words(PACKET_PATTERN, 0, {1: 0x0003}))
    packet[word] |= 1
    play(model, packet + sample_slot(random_snapshot(generator)))
    assert model.slot_symbol == 0
    assert model.pattern_length == 1
    assert model.windows[0].has_symbol


def test_strobe_beside_first_word_of_pattern_packet_is_cancelled():
    generator = np.random.default_rng(16)
    model, _, _ = configured_model(generator)
    packet = packet_slot(packet_words(PACKET_PATTERN, 63, {1: 0x0003}))
    packet[0] |= 1
    play(model, packet + sample_slot(random_snapshot(generator)))
    assert model.slot_symbol is None


def test_strobe_beside_last_word_of_first_pattern():
    generator = np.random.default_rng(17)
    model = MalawiBfModel()
    packet = packet_slot(packet_words(PACKET_PATTERN, 0, {1: 0x0003}))
    packet[15] |= 1
    play(model, packet + sample_slot(random_snapshot(generator)))
    assert model.slot_symbol == 0


def test_symbols_at_window_end_go_to_next_window():
    generator = np.random.default_rng(10)
    model, _, _ = configured_model(generator)
    snapshot = random_snapshot(generator, 100)
    play(model, sample_slot(snapshot) * (WINDOW_SLOTS - 3 - model.slot_count))
    play(model, sample_slot(snapshot, strobe=True) + sample_slot(snapshot) * 20)
    first_window = model.solutions[0]
    assert not first_window.has_symbol and first_window.fault
    symbols = gen_cases.pattern_symbols(model.pattern_bits)
    sums = model.windows[1]
    expected = snapshot * np.conj(symbols[0]) + snapshot * np.conj(symbols[10]) + snapshot * np.conj(symbols[20])
    assert np.array_equal(sums.cross_re + 1j * sums.cross_im, expected)


# ----------------------------------------------------------------------------
# Generated case
# ----------------------------------------------------------------------------


CASE_FILES = {"model_setup.hex": 7, "model_direction.hex": 2, "model_samples.hex": 7, "model_beams.hex": 40,
              "model_reports.hex": 14, "model_counts.hex": 8}


def test_case_files_match_generator(tmp_path, monkeypatch):
    committed = gen_cases.CASES_FOLDER
    monkeypatch.setattr(gen_cases, "CASES_FOLDER", tmp_path)
    gen_cases.main()
    assert sorted(path.name for path in tmp_path.iterdir()) == sorted(CASE_FILES)
    for name in CASE_FILES:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), name
    assert sum((tmp_path / name).stat().st_size for name in CASE_FILES) < 2_000_000


@pytest.mark.parametrize("name,digits", CASE_FILES.items())
def test_case_line_widths(name, digits):
    lines = (gen_cases.CASES_FOLDER / name).read_text().splitlines()
    assert lines[0].startswith("//")
    assert all(len(line) == digits for line in lines[1:])


def test_case_fields():
    model, _, _, _ = model_case()

    def fields(name):
        return [int(line, 16) for line in (gen_cases.CASES_FOLDER / name).read_text().splitlines()[1:]]

    def pair(word):
        return (to_signed(word >> 16, 16), to_signed(word, 16))

    beams = fields("model_beams.hex")
    assert [tuple(pair(word >> shift) for shift in (128, 96, 64, 32, 0)) for word in beams] == \
        [(beam.sum, beam.azimuth, beam.elevation, beam.mmse_newest, beam.mmse_previous) for beam in model.beams]
    reports = fields("model_reports.hex")
    assert [((word >> 40) & 0xFFFF, (word >> 24) & 0xFFFF, (word >> 8) & 0xFFFF, word & 0xFF) for word in reports] == \
        [(report.azimuth, report.elevation, report.level, report.status) for report in model.reports]
    assert fields("model_counts.hex") == [len(fields(name)) for name in
                                          ("model_setup.hex", "model_samples.hex", "model_beams.hex",
                                           "model_reports.hex")]
