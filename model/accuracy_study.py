# ============================================================================
# accuracy_study.py : MMSE page error against double precision
# ============================================================================

import argparse
import itertools
import multiprocessing
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import solver

# ----------------------------------------------------------------------------
# Study settings
# ----------------------------------------------------------------------------

SEED              = 4040
BOUND             = 64
FULL_SCALE        = 511

# plane waves, amplitude per wave
GRID_WAVES        = (1, 2)
GRID_AMPLITUDES   = (20, 60, 140, 210, 280, 360, 390, 420, 460, 500, 511)
GRID_NOISES       = (1.0, 2.0)
GRID_CAPTURES     = 101
GRID_SYMBOLS      = 30
GRID_WINDOWS      = 100
GRID_LOADINGS     = (0x0010, 0x0020, 0x0040, 0x0080, 0x0100, 0x0200, 0x0400, 0x1000)

# one wave driven past full scale, and noise below 1 LSB
WIDE_AMPLITUDES   = (511, 575, 655, 690, 723)
WIDE_NOISES       = (0.0, 0.3, 1.0)
WIDE_CAPTURES     = 102
WIDE_SYMBOLS      = (17, 21, 33, 46, 65, 90)
WIDE_WINDOWS      = 60
WIDE_LOADINGS     = (0x0080, 0x00C0, 0x0100, 0x0180, 0x01C0, 0x0200, 0x0300, 0x0400, 0x1000)

# random windows over the whole legal range
RANDOM_CHUNKS     = 40
RANDOM_WINDOWS    = 150
RANDOM_LOADINGS   = (0x0100, 0x0180, 0x0200, 0x0400, 0x1000, 0xFFFF)

ARRANGEMENTS      = ("separate", "shared")

UPPER_ROWS, UPPER_COLUMNS = np.triu_indices(solver.ELEMENTS)

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------


def quantize(values):
    real = np.clip(np.round(values.real), -512, 511).astype(np.int64)
    imag = np.clip(np.round(values.imag), -512, 511).astype(np.int64)
    return real, imag


def snapshots(rng, sources, amplitude, noise, count, first_symbols=None):
    """count 10-bit snapshots of QPSK plane waves, the first wave carrying first_symbols where given."""
    signals = (rng.choice([-1, 1], size=(count, len(sources)))
               + 1j * rng.choice([-1, 1], size=(count, len(sources)))) / np.sqrt(2)
    if first_symbols is not None:
        signals[:len(first_symbols), 0] = first_symbols / np.sqrt(2)
    values = amplitude * signals @ np.array(sources)
    values = values + noise * (rng.standard_normal(values.shape) + 1j * rng.standard_normal(values.shape))
    return quantize(values)


def covariance_words(real, imag):
    """Upper triangle of R in the solver's order, R[i][j] = sum of x_i * conj(x_j)."""
    product_re = real.T @ real + imag.T @ imag
    product_im = imag.T @ real - real.T @ imag
    return product_re[UPPER_ROWS, UPPER_COLUMNS], product_im[UPPER_ROWS, UPPER_COLUMNS]


def cross_words(real, imag, symbols):
    """p[i] = sum of x_i * conj(s_k)."""
    symbol_re = symbols.real.astype(np.int64)
    symbol_im = symbols.imag.astype(np.int64)
    return real.T @ symbol_re + imag.T @ symbol_im, imag.T @ symbol_re - real.T @ symbol_im


def window(rng, waves, amplitude, noise, arrangement, captures, symbol_captures):
    """Covariance and cross-correlation words of one window.

    With the shared arrangement the symbol captures are the first captures of
    the window, as when a frame-sync sequence starts on a capture slot.
    Otherwise they are snapshots of their own."""
    sources = [solver.steering(rng) for _ in range(waves)]
    symbols = rng.choice([-1, 1], size=symbol_captures) + 1j * rng.choice([-1, 1], size=symbol_captures)
    if arrangement == "shared":
        real, imag = snapshots(rng, sources, amplitude, noise, captures, symbols)
        symbol_real, symbol_imag = real[:symbol_captures], imag[:symbol_captures]
    else:
        real, imag = snapshots(rng, sources, amplitude, noise, captures)
        symbol_real, symbol_imag = snapshots(rng, sources, amplitude, noise, symbol_captures, symbols)
    cov_re, cov_im = covariance_words(real, imag)
    cross_re, cross_im = cross_words(symbol_real, symbol_imag, symbols)
    return ([int(v) for v in cov_re] + [int(v) for v in cross_re],
            [int(v) for v in cov_im] + [int(v) for v in cross_im])

# ----------------------------------------------------------------------------
# Error of one page
# ----------------------------------------------------------------------------


def page_error(cov_re, cov_im, loading):
    """Largest part difference in LSB between the page and 2^k times the double solution.

    k is the page's own scale, so a page whose largest part sits next to an
    octave boundary is compared at the k that the block chose."""
    page, info = solver.solve_fixed(cov_re, cov_im, True, loading)
    if page is None:
        return np.inf
    scale = info["vector_shift"] + info["back_shift"] - info["matrix_shift"] + info["output_shift"]
    matrix, vector = solver.unpack(cov_re, cov_im, loading)
    reference = np.conj(np.linalg.solve(matrix, vector)) * 2.0 ** scale
    fixed = solver.page_parts(page)
    return max(np.max(np.abs(fixed.real - reference.real)), np.max(np.abs(fixed.imag - reference.imag)))

# ----------------------------------------------------------------------------
# Points and random windows
# ----------------------------------------------------------------------------


def measure_point(task):
    """Worst error at each loading over the windows of one point."""
    part, point, windows, loadings = task
    waves, amplitude, noise, arrangement, captures, symbol_captures = point

    # one seed per point keeps each figure independent of the grid and the process count
    key = (part, waves, int(round(amplitude * 100)), int(round(noise * 100)), ARRANGEMENTS.index(arrangement),
           captures, symbol_captures)
    rng = np.random.default_rng([SEED, *key])
    worst = [0.0] * len(loadings)
    for _ in range(windows):
        cov_re, cov_im = window(rng, waves, amplitude, noise, arrangement, captures, symbol_captures)
        for index, loading in enumerate(loadings):
            worst[index] = max(worst[index], page_error(cov_re, cov_im, loading))
    return point, worst


def within_full_scale(waves, amplitude):
    return waves * amplitude <= FULL_SCALE


def measure_random(task):
    """Worst error at each loading over random legal windows, within and past full scale."""
    chunk, windows, loadings = task
    rng = np.random.default_rng([SEED, 3, chunk])
    worst = {}
    for _ in range(windows):
        waves = int(rng.integers(1, 4))
        amplitude = float(rng.uniform(20, FULL_SCALE * np.sqrt(2)))
        noise = float(rng.choice([0.0, 0.3, 0.5, 1.0, 2.0, 5.0, 20.0, 50.0]))
        captures = int(rng.integers(1, 103))
        symbol_captures = int(rng.integers(1, 121))
        arrangement = "shared" if symbol_captures <= captures and rng.random() < 0.5 else "separate"
        cov_re, cov_im = window(rng, waves, amplitude, noise, arrangement, captures, symbol_captures)
        within = within_full_scale(waves, amplitude)
        for loading in loadings:
            key = (within, loading)
            worst[key] = max(worst.get(key, 0.0), page_error(cov_re, cov_im, loading))
    return worst


def run(function, tasks, processes):
    if processes > 1:
        with multiprocessing.Pool(processes) as pool:
            return pool.map(function, tasks, chunksize=1)
    return [function(task) for task in tasks]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def figure(value):
    return "fault" if not np.isfinite(value) else "%.0f" % value


def merge(results, key):
    """Worst error at each loading over the points that share a key."""
    rows = {}
    for point, worst in results:
        row = key(point)
        rows[row] = [max(a, b) for a, b in zip(rows.get(row, [0.0] * len(worst)), worst)]
    return rows


def print_table(title, headings, rows, loadings):
    print(title)
    print()
    line = "".join("%-11s" % heading for heading in headings)
    line += "".join("%8s" % ("0x%04X" % loading) for loading in loadings)
    print(line)
    print("-" * len(line))
    for row in sorted(rows):
        text = "".join("%-11s" % ("%g" % cell if isinstance(cell, float) else cell) for cell in row)
        print(text + "".join("%8s" % figure(value) for value in rows[row]))
    worst = [max(values[index] for values in rows.values()) for index in range(len(loadings))]
    print("-" * len(line))
    print("%-*s" % (11 * len(headings), "Worst") + "".join("%8s" % figure(value) for value in worst))
    print()


def loading_range(loading):
    low = 1 << (loading.bit_length() - 1)
    return low, 2 * low - 1


def range_name(loadings):
    low, high = min(loadings), max(loadings)
    return "0x%04X" % low if low == high else "0x%04X to 0x%04X" % (low, high)


def collect(summary, within, loadings, worst):
    for loading, value in zip(loadings, worst):
        octave = loading_range(loading)
        summary["worst"][(within, octave)] = max(summary["worst"].get((within, octave), 0.0), value)
        summary["tested"].setdefault(octave, set()).add(loading)


def first_range(ranges, worst, limit):
    """Lowest loading from which the worst of every higher range is within limit."""
    holding = None
    for low, high in sorted(ranges, reverse=True):
        if worst[(low, high)] > limit:
            break
        holding = low
    return "none" if holding is None else "0x%04X" % holding


def print_summary(summary):
    worst = summary["worst"]
    ranges = sorted(summary["tested"])
    within = {r: worst.get((True, r), 0.0) for r in ranges}
    every = {r: max(worst.get((True, r), 0.0), worst.get((False, r), 0.0)) for r in ranges}
    print("Worst part error in LSB by octave of loading, over every window above")
    print()
    print("%-20s%20s%20s" % ("Loading", "Within full scale", "Past full scale"))
    print("-" * 60)
    for low, high in ranges:
        past = worst.get((False, (low, high)))
        print("%-20s%20s%20s" % (range_name(summary["tested"][(low, high)]), figure(within[(low, high)]),
                                 "." if past is None else figure(past)))
    print()
    for limit in (BOUND, BOUND // 2):
        print("Worst within %2d LSB from loading %s within full scale and from %s for every input"
              % (limit, first_range(ranges, within, limit), first_range(ranges, every, limit)))

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--processes", type=int, default=2)
    parser.add_argument("--grid-windows", type=int, default=GRID_WINDOWS)
    parser.add_argument("--wide-windows", type=int, default=WIDE_WINDOWS)
    parser.add_argument("--random-chunks", type=int, default=RANDOM_CHUNKS)
    arguments = parser.parse_args()
    start = time.time()
    summary = {"worst": {}, "tested": {}}

    # plane waves
    points = [(waves, float(amplitude), noise, arrangement, GRID_CAPTURES, GRID_SYMBOLS)
              for waves, amplitude, noise, arrangement
              in itertools.product(GRID_WAVES, GRID_AMPLITUDES, GRID_NOISES, ARRANGEMENTS)]
    results = run(measure_point, [(1, point, arguments.grid_windows, GRID_LOADINGS) for point in points],
                  arguments.processes)
    rows = merge(results, lambda point: (point[0], point[1], point[2]))
    print_table("Worst part error in LSB, plane waves, %d windows a point, %d captures, %d symbol captures, "
                "both symbol arrangements" % (arguments.grid_windows, GRID_CAPTURES, GRID_SYMBOLS),
                ["Waves", "Amplitude", "Noise"], rows, GRID_LOADINGS)
    for (waves, amplitude, _), worst in rows.items():
        collect(summary, within_full_scale(waves, amplitude), GRID_LOADINGS, worst)

    # one wave up to and past full scale, low noise
    points = [(1, float(amplitude), noise, arrangement, WIDE_CAPTURES, symbols)
              for amplitude, noise, symbols, arrangement
              in itertools.product(WIDE_AMPLITUDES, WIDE_NOISES, WIDE_SYMBOLS, ARRANGEMENTS)]
    results = run(measure_point, [(2, point, arguments.wide_windows, WIDE_LOADINGS) for point in points],
                  arguments.processes)
    rows = merge(results, lambda point: (point[1], point[2]))
    print_table("Worst part error in LSB, one wave up to and past full scale, %d windows a point, "
                "%d captures, %s symbol captures, both symbol arrangements"
                % (arguments.wide_windows, WIDE_CAPTURES, ", ".join(str(s) for s in WIDE_SYMBOLS)),
                ["Amplitude", "Noise"], rows, WIDE_LOADINGS)
    for (amplitude, _), worst in rows.items():
        collect(summary, within_full_scale(1, amplitude), WIDE_LOADINGS, worst)

    # random legal windows
    chunks = run(measure_random, [(chunk, RANDOM_WINDOWS, RANDOM_LOADINGS)
                                  for chunk in range(arguments.random_chunks)], arguments.processes)
    rows = {}
    for chunk in chunks:
        for (within, loading), value in chunk.items():
            key = ("within" if within else "past",)
            rows.setdefault(key, [0.0] * len(RANDOM_LOADINGS))
            index = RANDOM_LOADINGS.index(loading)
            rows[key][index] = max(rows[key][index], value)
    print_table("Worst part error in LSB, %d random windows of 1 to 3 waves of 20 to 723 LSB, noise 0 to 50 LSB, "
                "1 to 102 captures, 1 to 120 symbol captures" % (arguments.random_chunks * RANDOM_WINDOWS),
                ["Full scale"], rows, RANDOM_LOADINGS)
    for (name,), worst in rows.items():
        collect(summary, name == "within", RANDOM_LOADINGS, worst)

    print_summary(summary)
    print("Run time %.0f s" % (time.time() - start))


if __name__ == "__main__":
    main()
