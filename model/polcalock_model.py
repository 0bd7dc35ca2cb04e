# ==========================================================================
# polcalock_model.py  Bit-exact reference model of the Polcalock-NLS core
# ==========================================================================

import numpy as np

from filters import STAGE_A, STAGE_B, STAGE_C
from pss import reference_signs

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

HALF_FRAME      = 9600
RAW_PER_SAMPLE  = 16
RAW_HALF_FRAME  = HALF_FRAME * RAW_PER_SAMPLE
TAPS            = 128
HALF_TAPS       = 64
ROOTS           = 3
BIN_WIDTH       = 20
BINS            = HALF_FRAME // BIN_WIDTH
CANDIDATES      = 8
TRACKED_SLOTS   = 8
TRACE_WORDS     = 512
AGC_WINDOW      = 8192
AGC_RESET_GAIN  = 256
WEAK_LIMIT      = 4
PROMOTE_SPACING = 20
QDIV_LIMIT      = 32767
QDIV32_LIMIT    = (1 << 23) - 1
DAC_MAX         = 16383
STEP_LIMIT      = 8

STAGES = (
    (STAGE_A, 4),
    (STAGE_B, 2),
    (STAGE_C, 2),
)

# Register reset values
THRESHOLD_RESET     = 0x800
TARGET_OFFSET_RESET = 832
KALMAN_RESET        = 0x00060402

# --------------------------------------------------------------------------
# Integer helpers
# --------------------------------------------------------------------------


def saturate(value, bits):
    """Clamp a signed value to the range of a two's complement word."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def qdiv(numerator, denominator, limit=QDIV_LIMIT):
    """Signed over positive division, truncated toward zero, saturated to +-limit.

    A zero denominator returns the limit with the numerator's sign, as a
    restoring divider does.
    """
    if denominator < 0:
        raise ValueError("qdiv needs a denominator of at least zero")
    if denominator == 0:
        return -limit if numerator < 0 else limit
    quotient = abs(numerator) // denominator
    if numerator < 0:
        quotient = -quotient
    return max(-limit, min(limit, quotient))


def qdiv32(numerator, denominator):
    """qdiv with saturation to 24 bits."""
    return qdiv(numerator, denominator, QDIV32_LIMIT)


def wrap_phase(value):
    """Wrap a phase in 1/256 sample into [-4800 * 256, 4800 * 256)."""
    period = HALF_FRAME * 256
    return (value + period // 2) % period - period // 2


def circular_distance(a, b):
    """Distance of two offsets on the circle of 9,600."""
    d = (a - b) % HALF_FRAME
    return min(d, HALF_FRAME - d)


def to_unsigned(value, bits):
    """Two's complement field of the given width."""
    return int(value) & ((1 << bits) - 1)


def kalman_fields(register):
    """Split the KALMAN register into its four shifts."""
    return {
        "phase_shift": register & 0x1F,
        "freq_shift":  (register >> 8) & 0x1F,
        "cfo_shift":   (register >> 16) & 0x1F,
        "dac_shift":   (register >> 24) & 0x1F,
    }

# --------------------------------------------------------------------------
# Decimator
# --------------------------------------------------------------------------


def fir_product(sample, coefficient):
    """Q15 product truncated to bits [30:15]."""
    return (sample * coefficient) >> 15


def fir_sum(taps_newest_first, coefficients):
    """One stage output from its delay line (newest input first)."""
    accumulator = 0
    for sample, coefficient in zip(taps_newest_first, coefficients):
        accumulator = saturate(accumulator + fir_product(sample, coefficient), 18)
    return saturate(accumulator, 16)


def fir_periodic(x, coefficients, factor):
    """Stage outputs of a periodic input in steady state.

    Output m is computed after input factor*m + factor-1, so index 0 of the
    input is the first input of output 0. Delay-line reads wrap around the
    period, which is the steady state of an input repeated without end.
    """
    x = np.asarray(x, dtype=np.int64)
    period = len(x)
    newest = np.arange(period // factor, dtype=np.int64) * factor + (factor - 1)
    accumulator = np.zeros(len(newest), dtype=np.int64)
    for k, coefficient in enumerate(coefficients):
        accumulator = saturate(accumulator + fir_product(x[(newest - k) % period], coefficient), 18)
    return saturate(accumulator, 16)


def decimate_periodic(raw_i, raw_q):
    """Steady-state decimator outputs for one period of raw 8-bit samples.

    Raw index 0 is the mark sample. Output n is the one produced after raw
    sample 16n + 15, so output 0 carries the mark.
    """
    outputs = []
    for raw in (raw_i, raw_q):
        signal = np.asarray(raw, dtype=np.int64) << 8
        for coefficients, factor in STAGES:
            signal = fir_periodic(signal, coefficients, factor)
        outputs.append(signal)
    return outputs[0], outputs[1]


class Decimator:
    """Streaming decimator with mark alignment, one raw word at a time."""

    def __init__(self):
        self.lines = [[[0] * len(c) for c, _ in STAGES] for _ in range(2)]
        self.counts = [0, 0, 0]
        self.mark_pending = False

    def _stage(self, stage, values):
        coefficients, factor = STAGES[stage]
        for component in range(2):
            line = self.lines[component][stage]
            line.insert(0, values[component])
            line.pop()
        self.counts[stage] += 1
        if self.counts[stage] < factor:
            return None
        self.counts[stage] = 0
        return [fir_sum(self.lines[component][stage], coefficients) for component in range(2)]

    def push(self, sample_i, sample_q, mark=False):
        """Take one raw sample; return (I, Q, mark) when an output is produced."""
        if mark:
            self.counts = [0, 0, 0]
            self.mark_pending = True
        values = [sample_i << 8, sample_q << 8]
        for stage in range(len(STAGES)):
            values = self._stage(stage, values)
            if values is None:
                return None
        carried = self.mark_pending
        self.mark_pending = False
        return values[0], values[1], carried

def decimate_from_reset(raw_i, raw_q, outputs):
    """First decimator outputs after an engine reset with no sample until a mark.

    The delay lines start from zeros and raw index 0, the mark sample, is
    the first input. Output n is the one produced after raw sample 16n + 15.
    """
    decimator = Decimator()
    result_i = []
    result_q = []
    for n in range(RAW_PER_SAMPLE * outputs):
        result = decimator.push(int(raw_i[n]), int(raw_q[n]), n == 0)
        if result is not None:
            result_i.append(result[0])
            result_q.append(result[1])
    return result_i, result_q

# --------------------------------------------------------------------------
# AGC
# --------------------------------------------------------------------------


def agc_scale(y, gain):
    """Stored 8-bit sample from a decimator output and the gain."""
    scaled = (np.asarray(y, dtype=np.int64) * gain) >> 16
    return np.clip(scaled, -128, 127)


def agc_estimate(stored_i, stored_q):
    """Sum of |sI| + |sQ| over the first 8,192 samples of a half-frame."""
    return int(np.abs(stored_i[:AGC_WINDOW]).sum() + np.abs(stored_q[:AGC_WINDOW]).sum())


def agc_next_gain(gain, estimate):
    """Gain for the next half-frame from the current gain and estimate."""
    mean = estimate >> 13
    if mean > 48:
        gain = gain - (gain >> 3)
    elif mean < 32:
        gain = gain + (gain >> 3) + 1
    return max(16, min(4095, gain))


def agc_gains(dec_i, dec_q, half_frames, first_gain=AGC_RESET_GAIN):
    """Gains in force during H0, H1, ... for a periodic decimator output.

    The mark that opens H0 is the first after engine reset and leaves the
    gain unchanged. Returns the gains and the estimates of each half-frame.
    """
    gains = [first_gain]
    estimates = []
    for _ in range(half_frames):
        gain = gains[-1]
        estimate = agc_estimate(agc_scale(dec_i, gain), agc_scale(dec_q, gain))
        estimates.append(estimate)
        gains.append(agc_next_gain(gain, estimate))
    return gains[:half_frames], estimates

# --------------------------------------------------------------------------
# History
# --------------------------------------------------------------------------


class History:
    """Stored samples of consecutive half-frames of a periodic input."""

    def __init__(self, dec_i, dec_q, gains):
        self.dec_i = np.asarray(dec_i, dtype=np.int64)
        self.dec_q = np.asarray(dec_q, dtype=np.int64)
        self.gains = list(gains)

    def window(self, half_frame, start, length):
        """Samples base + start .. base + start + length - 1 of H(half_frame)."""
        index = np.arange(start, start + length)
        frame = half_frame + index // HALF_FRAME
        if frame.min() < 0:
            raise ValueError("read before the first mark after engine reset")
        if frame.max() >= len(self.gains):
            raise ValueError("read past the modelled half-frames")
        position = index % HALF_FRAME
        gain = np.asarray(self.gains, dtype=np.int64)[frame]
        return agc_scale(self.dec_i[position], gain), agc_scale(self.dec_q[position], gain)

# --------------------------------------------------------------------------
# References and lanes
# --------------------------------------------------------------------------


def reference_values(root):
    """Reference taps of a root as +1/-1 arrays (sI, sQ)."""
    signs = np.asarray(reference_signs(root), dtype=np.int64)
    return 1 - 2 * signs[:, 0], 1 - 2 * signs[:, 1]


def correlate(stored_i, stored_q, root, offsets):
    """Lane results (A1re, A1im, A2re, A2im) at each offset of a window.

    stored_i and stored_q start at the window's first sample, and each
    offset indexes them as the start of its 128 taps.
    """
    sign_i, sign_q = reference_values(root)
    offsets = np.asarray(offsets, dtype=np.int64)
    index = offsets[:, None] + np.arange(TAPS)[None, :]
    x_i = np.asarray(stored_i, dtype=np.int64)[index]
    x_q = np.asarray(stored_q, dtype=np.int64)[index]
    re = x_i * sign_i + x_q * sign_q
    im = x_q * sign_i - x_i * sign_q
    first, second = slice(0, HALF_TAPS), slice(HALF_TAPS, TAPS)
    return (re[:, first].sum(axis=1), im[:, first].sum(axis=1),
            re[:, second].sum(axis=1), im[:, second].sum(axis=1))

# --------------------------------------------------------------------------
# Peak detector
# --------------------------------------------------------------------------


def magnitude(x, y):
    """max(|x|, |y|) + (min(|x|, |y|) >> 1), saturated to 16 bits."""
    ax, ay = np.abs(x), np.abs(y)
    value = np.maximum(ax, ay) + (np.minimum(ax, ay) >> 1)
    return np.minimum(value, 65535)


def result_magnitude(result):
    """Magnitude of a pass result over both halves."""
    a1re, a1im, a2re, a2im = result
    return magnitude(a1re + a2re, a1im + a2im)


def search_magnitudes(history, half_frame):
    """Magnitudes of every offset and root of a search, shape (3, 9600)."""
    stored_i, stored_q = history.window(half_frame, 0, HALF_FRAME + TAPS)
    offsets = np.arange(HALF_FRAME)
    return np.stack([result_magnitude(correlate(stored_i, stored_q, root, offsets))
                     for root in range(ROOTS)])


def trace_bins(magnitudes):
    """Best magnitude, offset within the bin and root of each of 480 bins.

    The order is root major and offset minor, and only a strictly larger
    magnitude replaces the kept one, which keeps the earlier root and the
    lower offset on a tie.
    """
    by_bin = magnitudes.reshape(ROOTS, BINS, BIN_WIDTH).transpose(1, 0, 2).reshape(BINS, -1)
    best = by_bin.argmax(axis=1)
    return by_bin.max(axis=1), best % BIN_WIDTH, best // BIN_WIDTH


def trace_candidates(bin_magnitude, bin_offset, bin_root, threshold):
    """Up to eight (magnitude, offset, root) at or above the threshold."""
    order = sorted(range(BINS), key=lambda b: (-int(bin_magnitude[b]), b))
    chosen = [b for b in order if bin_magnitude[b] >= threshold][:CANDIDATES]
    return [(int(bin_magnitude[b]), b * BIN_WIDTH + int(bin_offset[b]), int(bin_root[b]))
            for b in chosen]


def bin_word(mag, offset, root):
    return int(mag) | (int(offset) << 16) | (int(root) << 21)


def candidate_word(mag, offset, root):
    return int(mag) | (int(offset) << 16) | (int(root) << 30)


def peak_trace(magnitudes, threshold, search_count=1, search_cycles=0):
    """The 512 trace words after a search, and its candidates."""
    bin_magnitude, bin_offset, bin_root = trace_bins(magnitudes)
    candidates = trace_candidates(bin_magnitude, bin_offset, bin_root, threshold)
    words = [bin_word(*fields) for fields in zip(bin_magnitude, bin_offset, bin_root)]
    words += [candidate_word(*c) for c in candidates]
    words += [0] * (CANDIDATES - len(candidates))
    words += [search_count, search_cycles]
    words += [0] * (TRACE_WORDS - len(words))
    return words, candidates

# --------------------------------------------------------------------------
# Cell state rows
# --------------------------------------------------------------------------


class CellRow:
    """One tracked-cell or candidate row of the cell state."""

    def __init__(self, offset=0, root=0, valid=False, weak=0, quality=0, et=0, ef=0):
        self.offset = offset
        self.root = root
        self.valid = valid
        self.weak = weak
        self.quality = quality
        self.et = et
        self.ef = ef

    def word(self):
        """The 64-bit row."""
        return (to_unsigned(self.offset, 14)
                | (to_unsigned(self.root, 2) << 14)
                | (int(bool(self.valid)) << 16)
                | (to_unsigned(self.weak, 3) << 17)
                | (to_unsigned(self.quality, 16) << 20)
                | (to_unsigned(self.et, 16) << 36)
                | (to_unsigned(self.ef >> 4, 12) << 52))

    def copy(self):
        return CellRow(self.offset, self.root, self.valid, self.weak, self.quality, self.et, self.ef)

    @classmethod
    def from_word(cls, word):
        """The row of a 64-bit word, as the host writes it."""
        def signed(value, bits):
            return value - (1 << bits) if value >> (bits - 1) else value
        return cls(offset=word & 0x3FFF,
                   root=(word >> 14) & 0x3,
                   valid=bool((word >> 16) & 1),
                   weak=(word >> 17) & 0x7,
                   quality=(word >> 20) & 0xFFFF,
                   et=signed((word >> 36) & 0xFFFF, 16),
                   ef=signed((word >> 52) & 0xFFF, 12) << 4)


def candidate_row(candidate):
    """Candidate row of the cell state for one trace candidate."""
    mag, offset, root = candidate
    return CellRow(offset=offset, root=root, valid=True, quality=mag)

# --------------------------------------------------------------------------
# Tracker
# --------------------------------------------------------------------------


def track_cell(history, half_frame, row, threshold):
    """One tracking pass of a valid cell; returns the new row and measurement.

    The pass starts at base + p - 1, so lanes 0, 1 and 2 are early, prompt
    and late. The measurement is taken at the offset of the pass, before the
    move toward the stronger neighbour.
    """
    p = row.offset
    stored_i, stored_q = history.window(half_frame, p - 1, TAPS + 2)
    results = correlate(stored_i, stored_q, row.root, [0, 1, 2])
    m_early, m_prompt, m_late = (int(v) for v in result_magnitude(results))

    et = qdiv((m_late - m_early) * 256, m_early + m_late + 1)

    a1re, a1im, a2re, a2im = (int(v[1]) >> 4 for v in results)
    cross = a1re * a2im - a1im * a2re
    dot = a1re * a2re + a1im * a2im
    ef = qdiv(cross * 256, abs(dot) + abs(cross) + 1)

    if m_late > m_prompt:
        moved = (p + 1) % HALF_FRAME
    elif m_early > m_prompt:
        moved = (p - 1) % HALF_FRAME
    else:
        moved = p

    weak = row.weak + 1 if m_prompt < (threshold >> 1) else 0
    updated = CellRow(offset=moved, root=row.root, valid=weak < WEAK_LIMIT,
                      weak=weak, quality=m_prompt, et=et, ef=ef)
    measurement = {
        "slot_offset": p, "root": row.root,
        "m_early": m_early, "m_prompt": m_prompt, "m_late": m_late,
        "et": et, "ef": ef, "quality": m_prompt,
        "cross": cross, "dot": dot,
        "lost": weak >= WEAK_LIMIT,
    }
    return updated, measurement

# --------------------------------------------------------------------------
# Kalman filter
# --------------------------------------------------------------------------


class KalmanState:
    """Phase and frequency states and the held DAC word."""

    def __init__(self, dac=8192):
        self.phi = 0
        self.omega = 0
        self.dac = dac


def fuse(measurements, target_offset, step=0):
    """Quality-weighted phase and frequency errors (zphi, zf), or None.

    None stands for qualities that sum to zero, after which the filter only
    predicts.
    """
    weights = sum(m["quality"] for m in measurements)
    if weights == 0:
        return None
    phases = [wrap_phase((m["slot_offset"] - target_offset) * 256 + m["et"]) - step * 256
              for m in measurements]
    zphi = qdiv32(sum(m["quality"] * d for m, d in zip(measurements, phases)), weights)
    zf = qdiv32(sum(m["quality"] * m["ef"] for m in measurements), weights)
    return zphi, zf


def kalman_update(state, fused, register=KALMAN_RESET, loop_enable=False):
    """Predict, then update with fused = (zphi, zf) unless it is None.

    Returns the step sent, 0 while the loop is open. Every stored state
    saturates to 24 bits.
    """
    shifts = kalman_fields(register)
    state.phi = saturate(state.phi + state.omega, 24)
    if fused is not None:
        zphi, zf = fused
        innovation = zphi - state.phi
        state.phi = saturate(state.phi + (innovation >> shifts["phase_shift"]), 24)
        state.omega = saturate(state.omega + (innovation >> shifts["freq_shift"])
                               + (zf >> shifts["cfo_shift"]), 24)
    if not loop_enable:
        return 0
    state.dac = max(0, min(DAC_MAX, state.dac - (state.omega >> shifts["dac_shift"])))
    step = max(-STEP_LIMIT, min(STEP_LIMIT, state.phi >> 8))
    state.phi -= step * 256
    return step

# --------------------------------------------------------------------------
# Cell manager and boundary schedule
# --------------------------------------------------------------------------


def promote(tracked, candidates):
    """Move candidates, strongest first, into free tracked slots.

    A candidate is skipped when a valid tracked cell of its root lies within
    20 offsets (inclusive, circular), counting cells promoted before it.
    """
    promoted = []
    for candidate in candidates:
        mag, offset, root = candidate
        near = any(row.valid and row.root == root
                   and circular_distance(row.offset, offset) <= PROMOTE_SPACING
                   for row in tracked)
        free = [slot for slot, row in enumerate(tracked) if not row.valid]
        if near or not free:
            continue
        tracked[free[0]] = candidate_row(candidate)
        promoted.append((free[0], candidate))
    return promoted


class Engine:
    """Boundary schedule of the core on a periodic input, loop open.

    Every half-frame is valid and holds 9,600 samples. A search is run in
    the schedules listed in search_frames. The rows given as tracked are
    host writes made before the first schedule, and host_write adds more
    between schedules.

    CELLS [3:0] counts the valid rows 0 to 7 as the schedule last read them,
    at its start and again after a search with TRACK_ENABLE = 1, less the
    cells lost and plus the cells promoted since. A host write therefore
    shows only from the next schedule.
    """

    def __init__(self, dec_i, dec_q, half_frames, tracked=(), search_frames=(0,),
                 track_enable=False, threshold=THRESHOLD_RESET,
                 target_offset=TARGET_OFFSET_RESET, kalman_register=KALMAN_RESET):
        gains, estimates = agc_gains(dec_i, dec_q, half_frames + 1)
        self.gains = gains
        self.estimates = estimates
        self.history = History(dec_i, dec_q, gains)
        self.half_frames = half_frames
        self.tracked = [CellRow() for _ in range(TRACKED_SLOTS)]
        for slot, (root, offset) in enumerate(tracked):
            self.tracked[slot] = CellRow(offset=offset, root=root, valid=True)
        self.candidate_rows = [CellRow() for _ in range(CANDIDATES)]
        self.search_frames = set(search_frames)
        self.track_enable = track_enable
        self.threshold = threshold
        self.target_offset = target_offset
        self.kalman_register = kalman_register
        self.kalman = KalmanState()
        self.searches = 0
        self.tracked_count = 0
        self.log = []

    def host_write(self, slot, word):
        """Host write of a whole tracked row (slot 0 to 7)."""
        self.tracked[slot] = CellRow.from_word(word)

    def read_tracked(self):
        """The schedule's read of rows 0 to 7, which sets the CELLS count."""
        self.tracked_count = sum(1 for row in self.tracked if row.valid)

    def cells(self):
        """CELLS: [3:0] tracked cells, [11:8] candidates of the last search."""
        candidates = sum(1 for row in self.candidate_rows if row.valid)
        return self.tracked_count | (candidates << 8)

    def rows(self):
        """Cell-state rows 0 to 15 as 64-bit words."""
        return [row.word() for row in self.tracked + self.candidate_rows]

    def schedule(self, half_frame):
        """Tracking, filter update and search of one half-frame."""
        record = {"half_frame": half_frame, "gain": self.gains[half_frame],
                  "agc_estimate": self.estimates[half_frame]}

        # tracking passes
        self.read_tracked()
        measurements = []
        for slot in range(TRACKED_SLOTS):
            row = self.tracked[slot]
            if not row.valid:
                continue
            updated, measurement = track_cell(self.history, half_frame, row, self.threshold)
            measurement["slot"] = slot
            measurements.append(measurement)
            self.tracked[slot] = updated if updated.valid else CellRow()
            self.tracked_count -= int(not updated.valid)
        record["measurements"] = measurements

        # filter update
        record["kalman_update"] = bool(measurements)
        if measurements:
            fused = fuse(measurements, self.target_offset)
            kalman_update(self.kalman, fused, self.kalman_register)
            record["zphi"], record["zf"] = fused if fused is not None else (None, None)
        record["phi"], record["omega"] = self.kalman.phi, self.kalman.omega

        # search
        if half_frame in self.search_frames:
            self.searches += 1
            magnitudes = search_magnitudes(self.history, half_frame)
            words, candidates = peak_trace(magnitudes, self.threshold, self.searches)
            self.candidate_rows = [candidate_row(c) for c in candidates]
            self.candidate_rows += [CellRow() for _ in range(CANDIDATES - len(candidates))]
            record["magnitudes"] = magnitudes
            record["trace"] = words
            record["candidates"] = candidates
            record["promoted"] = []
            if self.track_enable:
                self.read_tracked()
                record["promoted"] = promote(self.tracked, candidates)
                self.tracked_count += len(record["promoted"])

        record["rows"] = self.rows()
        record["cells"] = self.cells()
        self.log.append(record)
        return record

    def run(self):
        for half_frame in range(self.half_frames):
            self.schedule(half_frame)
        return self.log
