# ============================================================================
# malawi_bf_model.py : bit-exact port model of Malawi-BF
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

import solver

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ELEMENTS            = 16
DIRECTIONS          = 64
STEERED_BEAMS       = 3
WINDOW_SLOTS        = 1024
CAPTURE_STEP        = 10
CAPTURE_LAST        = 1010
SYMBOL_CARRY_FIRST  = 1021
SYMBOL_STEP         = 10

PACKET_STEERING     = 1
PACKET_TAPER        = 2
PACKET_PATTERN      = 3
PACKET_MODE         = 4

RESET_LOADING       = 0x0100
RESET_POWER_FLOOR   = 0x0000
RESET_AVERAGE_SHIFT = 4

STATUS_BEAMS_INVALID = 1 << 2
STATUS_MMSE_INVALID  = 1 << 3
STATUS_SOLVER_FAULT  = 1 << 4
STATUS_ORDER_ERROR   = 1 << 5
STATUS_LOW_POWER     = 1 << 6
STATUS_EMPTY         = 1 << 7

# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(values):
    return ((values + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def weight_product(steering, taper):
    steer_i, steer_q = steering
    taper_i, taper_q = taper
    real = sat16((steer_i * taper_i - steer_q * taper_q + (1 << 14)) >> 15)
    imag = sat16((steer_i * taper_q + steer_q * taper_i + (1 << 14)) >> 15)
    return (real, imag)


def beam_output(weights, snapshot):
    acc_i = 0
    acc_q = 0
    for (weight_i, weight_q), (sample_i, sample_q) in zip(weights, snapshot):
        acc_i += weight_i * sample_i - weight_q * sample_q
        acc_q += weight_i * sample_q + weight_q * sample_i
    return (sat16((acc_i + (1 << 13)) >> 14), sat16((acc_q + (1 << 13)) >> 14))


def monopulse_ratio(numerator, power):
    quotient = (abs(numerator) << 13) // power
    return sat16(quotient if numerator >= 0 else -quotient)


def pattern_symbol(pattern_bits, index):
    real = -1 if (pattern_bits >> (2 * index)) & 1 else 1
    imag = -1 if (pattern_bits >> (2 * index + 1)) & 1 else 1
    return (real, imag)


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------


def solve_weights(covariance_re, covariance_im, cross_re, cross_im, has_symbol, loading):
    """MMSE page (conj(w) as 16 (I, Q) pairs) from the fixed-point solver, or None for a fault."""
    upper = np.triu_indices(ELEMENTS)
    words_re = [int(value) for value in covariance_re[upper]] + [int(value) for value in cross_re]
    words_im = [int(value) for value in covariance_im[upper]] + [int(value) for value in cross_im]
    page, _ = solver.solve_fixed(words_re, words_im, has_symbol, loading)
    if page is None:
        return None
    return [(to_signed(word >> 16, 16), to_signed(word, 16)) for word in page]


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------


@dataclass
class BeamWord:
    slot: int
    cycle: int
    sum: tuple
    azimuth: tuple
    elevation: tuple
    mmse_newest: tuple
    mmse_previous: tuple


@dataclass
class Report:
    slot: int
    cycle: int
    azimuth: int
    elevation: int
    level: int
    status: int


@dataclass
class Solution:
    window: int
    covariance: np.ndarray
    cross: np.ndarray
    has_symbol: bool
    loading: int
    page: list
    fault: bool


@dataclass
class WindowSums:
    covariance_re: np.ndarray = field(default_factory=lambda: np.zeros((ELEMENTS, ELEMENTS), np.int64))
    covariance_im: np.ndarray = field(default_factory=lambda: np.zeros((ELEMENTS, ELEMENTS), np.int64))
    cross_re: np.ndarray = field(default_factory=lambda: np.zeros(ELEMENTS, np.int64))
    cross_im: np.ndarray = field(default_factory=lambda: np.zeros(ELEMENTS, np.int64))
    captures: int = 0
    has_symbol: bool = False

    def capture(self, sample_i, sample_q):
        self.covariance_re = wrap32(self.covariance_re + np.outer(sample_i, sample_i) + np.outer(sample_q, sample_q))
        self.covariance_im = wrap32(self.covariance_im + np.outer(sample_q, sample_i) - np.outer(sample_i, sample_q))
        self.captures += 1

    def take_symbol(self, sample_i, sample_q, symbol):
        real, imag = symbol
        self.cross_re = wrap32(self.cross_re + sample_i * real + sample_q * imag)
        self.cross_im = wrap32(self.cross_im + sample_q * real - sample_i * imag)
        self.has_symbol = True


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------


class MalawiBfModel:
    """Core-domain behaviour of Malawi-BF, fed one core cycle at a time."""

    def __init__(self, solve=solve_weights):
        self.solve = solve
        self.steering = [[(0, 0)] * ELEMENTS for _ in range(DIRECTIONS)]
        self.taper = [[(0, 0)] * ELEMENTS for _ in range(STEERED_BEAMS)]
        self.beams = []
        self.reports = []
        self.solutions = []
        self.order_error_cycles = []
        self.cycle_count = 0
        self.reset()

    def reset(self):
        """Core reset: SRAM contents stay, every flag, count and sum is cleared."""
        self.loading = RESET_LOADING
        self.power_floor = RESET_POWER_FLOOR
        self.average_shift = RESET_AVERAGE_SHIFT
        self.pattern_length = 0
        self.pattern_bits = 0
        self.strobe_pending = False
        self.symbol_index = None

        self.slot_count = 0
        self.slot_open = False
        self.slot = 0
        self.slot_config = 0
        self.slot_expected = 0
        self.slot_symbol = None
        self.slot_words = []
        self.packet_type = 0
        self.packet_header = 0
        self.packet_payload = [0] * ELEMENTS

        self.direction = None
        self.steer_pages = None
        self.steer_valid = False
        self.steer_pending = None
        self.steer_pending_slot = 0
        self.mmse_newest = None
        self.mmse_previous = None
        self.solver_fault = False
        self.windows = {}

        self.order_error = False
        self.low_power = False
        self.clear_averages()

    def clear_averages(self):
        self.report_shift = self.average_shift
        self.azimuth_sum = 0
        self.elevation_sum = 0
        self.level_sum = 0
        self.included = 0
        self.passed = 0

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    def cycle(self, valid, first, config, element, word_i, word_q, strobe=0):
        """One core cycle of the west port and the strobe (raw 10-bit fields)."""
        strobe_taken = bool(strobe and self.pattern_length)
        if strobe_taken:
            self.strobe_pending = True
        if valid:
            self.west_word(first, config, element & 15, word_i & 0x3FF, word_q & 0x3FF)

        # a strobe beside word 15 of a good pattern packet sees the new pattern
        if strobe and not strobe_taken and self.pattern_length:
            self.strobe_pending = True
        self.cycle_count += 1

    def idle(self, cycles):
        self.cycle_count += cycles

    def command_direction(self, direction):
        self.direction = direction & (DIRECTIONS - 1)
        self.generate()

    # ------------------------------------------------------------------------
    # Slot rules
    # ------------------------------------------------------------------------

    def west_word(self, first, config, element, word_i, word_q):
        if first:
            if self.slot_open:
                self.drop_slot()
            self.start_slot(config)
            if element != 0:
                self.drop_slot()
                return
        elif not self.slot_open:
            self.flag_order_error()
            return
        elif element != self.slot_expected or config != self.slot_config:
            self.drop_slot()
            return

        self.slot_words.append((word_i, word_q))
        self.slot_expected += 1
        if config:
            self.packet_word(element, (word_i << 10) | word_q)
        if element == ELEMENTS - 1:
            self.complete_slot()

    def start_slot(self, config):
        self.slot = self.slot_count
        self.slot_count += 1
        self.slot_open = True
        self.slot_config = config
        self.slot_expected = 0
        self.slot_words = []

        # frame-sync symbol of this slot
        if self.strobe_pending:
            self.symbol_index = 0
            self.strobe_pending = False
        elif self.symbol_index is not None:
            self.symbol_index += 1
            if self.symbol_index >= self.pattern_length:
                self.symbol_index = None
        self.slot_symbol = self.symbol_index

    def drop_slot(self):
        self.slot_open = False
        self.flag_order_error()
        self.end_slot()

    def complete_slot(self):
        self.slot_open = False
        if self.slot_config:
            self.packet_end()
        else:
            self.sample_snapshot()
        self.end_slot()

    def end_slot(self):
        # page swap at the end of a slot that started after the generation
        if self.steer_pending is not None and self.slot >= self.steer_pending_slot:
            self.steer_pages = self.steer_pending
            self.steer_valid = True
            self.steer_pending = None

        if self.slot % WINDOW_SLOTS == WINDOW_SLOTS - 1:
            self.close_window(self.slot // WINDOW_SLOTS)

    def flag_order_error(self):
        self.order_error = True
        self.order_error_cycles.append(self.cycle_count)

    # ------------------------------------------------------------------------
    # Configuration packets
    # ------------------------------------------------------------------------

    def packet_word(self, index, value):
        payload = value & 0xFFFF
        if index == 0:
            self.packet_type = value >> 16
            self.packet_header = payload
            self.packet_payload = [0] * ELEMENTS
            return
        self.packet_payload[index] = payload

        # values are written when their Q word arrives
        if self.packet_type in (PACKET_STEERING, PACKET_TAPER) and index <= 8 and index % 2 == 0:
            element = 4 * (self.packet_header & 3) + index // 2 - 1
            value_pair = (to_signed(self.packet_payload[index - 1], 16), to_signed(payload, 16))
            if self.packet_type == PACKET_STEERING:
                self.steering[(self.packet_header >> 8) & 0x3F][element] = value_pair
            elif (self.packet_header >> 8) & 3 < STEERED_BEAMS:
                self.taper[(self.packet_header >> 8) & 3][element] = value_pair

    def packet_end(self):
        header = self.packet_header
        payload = self.packet_payload
        if self.packet_type == PACKET_STEERING:
            if self.direction is not None and (header >> 8) & 0x3F == self.direction:
                self.generate()
        elif self.packet_type == PACKET_TAPER:
            if (header >> 8) & 3 < STEERED_BEAMS:
                self.generate()
        elif self.packet_type == PACKET_PATTERN:
            self.pattern_length = (header & 0x3F) + 1
            self.pattern_bits = sum(payload[word] << (16 * (word - 1)) for word in range(1, 9))
            self.symbol_index = None
        elif self.packet_type == PACKET_MODE:
            self.loading = payload[1]
            self.power_floor = payload[2]
            self.average_shift = min(10, max(2, payload[3] & 0xF))

    # ------------------------------------------------------------------------
    # Weight generation
    # ------------------------------------------------------------------------

    # The generation is taken as complete at its trigger. The beamformer
    # switches pages only where a slot ends, so the new pages are used from
    # the end of the first slot that starts after the trigger. The hardware
    # may take up to 512 cycles more.

    def generate(self):
        if self.direction is None:
            return
        steering = self.steering[self.direction]
        self.steer_pending_slot = self.slot_count
        self.steer_pending = [
            [weight_product(steering[element], self.taper[beam][element]) for element in range(ELEMENTS)]
            for beam in range(STEERED_BEAMS)
        ]

    # ------------------------------------------------------------------------
    # Sample snapshots
    # ------------------------------------------------------------------------

    def sample_snapshot(self):
        snapshot = [(to_signed(word_i, 10), to_signed(word_q, 10)) for word_i, word_q in self.slot_words]

        # beams
        if self.steer_valid:
            sum_beam, azimuth_beam, elevation_beam = (beam_output(page, snapshot) for page in self.steer_pages)
        else:
            sum_beam = azimuth_beam = elevation_beam = (0, 0)
        mmse_newest = beam_output(self.mmse_newest, snapshot) if self.mmse_newest else (0, 0)
        mmse_previous = beam_output(self.mmse_previous, snapshot) if self.mmse_previous else (0, 0)
        self.beams.append(BeamWord(self.slot, self.cycle_count, sum_beam, azimuth_beam, elevation_beam,
                                   mmse_newest, mmse_previous))
        self.monopulse(sum_beam, azimuth_beam, elevation_beam)

        # covariance capture
        sample_i = np.array([value[0] for value in snapshot], np.int64)
        sample_q = np.array([value[1] for value in snapshot], np.int64)
        window, position = divmod(self.slot, WINDOW_SLOTS)
        if position % CAPTURE_STEP == 0 and position <= CAPTURE_LAST:
            self.window_sums(window).capture(sample_i, sample_q)

        # cross-correlation
        if self.slot_symbol is not None and self.slot_symbol % SYMBOL_STEP == 0:
            target = window + 1 if position >= SYMBOL_CARRY_FIRST else window
            symbol = pattern_symbol(self.pattern_bits, self.slot_symbol)
            self.window_sums(target).take_symbol(sample_i, sample_q, symbol)

    def window_sums(self, window):
        if window not in self.windows:
            self.windows[window] = WindowSums()
        return self.windows[window]

    # ------------------------------------------------------------------------
    # MMSE solution
    # ------------------------------------------------------------------------

    def close_window(self, window):
        sums = self.windows.pop(window, None) or WindowSums()
        page = self.solve(sums.covariance_re, sums.covariance_im, sums.cross_re, sums.cross_im, sums.has_symbol,
                           self.loading)
        covariance = sums.covariance_re + 1j * sums.covariance_im
        cross = sums.cross_re + 1j * sums.cross_im
        self.solutions.append(Solution(window, covariance, cross, sums.has_symbol, self.loading, page,
                                       page is None))
        if page is None:
            self.solver_fault = True
            return
        self.solver_fault = False
        self.mmse_previous = self.mmse_newest
        self.mmse_newest = page

    # ------------------------------------------------------------------------
    # Monopulse reports
    # ------------------------------------------------------------------------

    def monopulse(self, sum_beam, azimuth_beam, elevation_beam):
        sum_i, sum_q = sum_beam
        power = sum_i * sum_i + sum_q * sum_q

        # a report keeps the average_shift in effect at its first beam word
        if self.passed == 0:
            self.report_shift = self.average_shift
        self.passed += 1
        if power == 0 or (power >> 16) < self.power_floor:
            self.low_power = True
        else:
            self.azimuth_sum += monopulse_ratio(azimuth_beam[0] * sum_i + azimuth_beam[1] * sum_q, power)
            self.elevation_sum += monopulse_ratio(elevation_beam[0] * sum_i + elevation_beam[1] * sum_q, power)
            self.level_sum += power >> 16
            self.included += 1

        count = 1 << self.report_shift
        if self.included >= count:
            self.report(self.azimuth_sum >> self.report_shift, self.elevation_sum >> self.report_shift,
                        self.level_sum >> self.report_shift, 0)
        elif self.passed >= 4 * count:
            self.report(0, 0, 0, STATUS_EMPTY)

    def report(self, azimuth, elevation, level, status):
        if not self.steer_valid:
            status |= STATUS_BEAMS_INVALID
        if self.mmse_newest is None:
            status |= STATUS_MMSE_INVALID
        if self.solver_fault:
            status |= STATUS_SOLVER_FAULT
        if self.order_error:
            status |= STATUS_ORDER_ERROR
        if self.low_power:
            status |= STATUS_LOW_POWER
        self.reports.append(Report(self.slot, self.cycle_count, azimuth & 0xFFFF, elevation & 0xFFFF,
                                   level & 0xFFFF, status))
        self.order_error = False
        self.low_power = False
        self.clear_averages()
