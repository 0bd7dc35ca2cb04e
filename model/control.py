# ==========================================================================
# control.py  Tracker discriminators and Kalman filter arithmetic
# ==========================================================================
"""Bit-exact integer arithmetic of the tracker and the Kalman filter.

Every function works on plain Python integers and returns exactly the values
that ``tracker`` and ``kalman_filter`` compute, including saturation and the
wrap of offsets and phases. Right shifts of negative values are arithmetic,
as Python's ``>>`` is.
"""

from collections import namedtuple

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

OFFSETS       = 9600
PHASE_PERIOD  = OFFSETS * 256
PHASE_HALF    = PHASE_PERIOD // 2
QDIV_LIMIT    = (1 << 15) - 1
QDIV32_LIMIT  = (1 << 23) - 1
STATE_MIN     = -(1 << 23)
STATE_MAX     = (1 << 23) - 1
MAGNITUDE_MAX = 65535
DAC_MAX       = 16383
STEP_LIMIT    = 8
WEAK_LIMIT    = 4
PROMOTE_RANGE = 20

Discriminators = namedtuple("Discriminators", "m_early m_prompt m_late et ef quality")
Measurement = namedtuple("Measurement", "phase freq quality")
KalmanResult = namedtuple("KalmanResult", "phi omega dac step sent")

# --------------------------------------------------------------------------
# Integer helpers
# --------------------------------------------------------------------------


def saturate(value, bits):
    """Clamp a signed value to the range of a two's complement word of bits."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    """Read the low bits of value as a two's complement number."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def qdiv(numerator, denominator, limit=QDIV_LIMIT):
    """Divide a signed numerator by a positive denominator.

    The quotient is truncated toward zero and saturated to [-limit, limit].
    The hardware divider returns +limit (numerator >= 0) or -limit for a
    zero denominator, which neither unit presents to it.
    """
    if denominator < 0:
        raise ValueError("qdiv needs a denominator of at least zero")
    if denominator == 0:
        return -limit if numerator < 0 else limit
    quotient = min(abs(numerator) // denominator, limit)
    return -quotient if numerator < 0 else quotient


def qdiv32(numerator, denominator):
    """qdiv with saturation to 24 bits, [-8,388,607, 8,388,607]."""
    return qdiv(numerator, denominator, QDIV32_LIMIT)


def wrap_offset(value):
    """Bring an offset that is at most one period off back into 0 to 9,599.

    Only one correction of 9,600 is applied, as in the hardware, so a stored
    offset of 9,600 or more written by the host stays out of range.
    """
    if value < 0:
        return value + OFFSETS
    if value >= OFFSETS:
        return value - OFFSETS
    return value


def wrap_phase(value):
    """Wrap a phase in 1/256 sample into [-4800 * 256, 4800 * 256)."""
    return (value + PHASE_HALF) % PHASE_PERIOD - PHASE_HALF


def circular_distance(a, b):
    """Distance of two offsets on the circle of 9,600."""
    d = abs(a - b)
    return min(d, OFFSETS - d)

# --------------------------------------------------------------------------
# Tracker
# --------------------------------------------------------------------------


def magnitude(re, im):
    """max(|re|, |im|) + (min(|re|, |im|) >> 1), saturated to 16 bits."""
    a, b = abs(re), abs(im)
    return min(max(a, b) + (min(a, b) >> 1), MAGNITUDE_MAX)


def lane_magnitude(result):
    """Magnitude of a lane result (A1re, A1im, A2re, A2im) over both halves."""
    a1re, a1im, a2re, a2im = result
    return magnitude(a1re + a2re, a1im + a2im)


def timing_error(m_early, m_late):
    """et = qdiv((mL - mE) * 256, mE + mL + 1)."""
    return qdiv((m_late - m_early) * 256, m_early + m_late + 1)


def frequency_error(prompt):
    """ef of the prompt result, from its halves shifted right by 4.

    cross = A1re*A2im - A1im*A2re and dot = A1re*A2re + A1im*A2im, and
    ef = qdiv(cross * 256, |dot| + |cross| + 1).
    """
    a1re, a1im, a2re, a2im = (value >> 4 for value in prompt)
    cross = a1re * a2im - a1im * a2re
    dot = a1re * a2re + a1im * a2im
    return qdiv(cross * 256, abs(dot) + abs(cross) + 1)


def discriminators(early, prompt, late):
    """Magnitudes, et, ef and quality of one tracking pass.

    Each argument is a lane result (A1re, A1im, A2re, A2im) of lanes 0, 1
    and 2, as signed 16-bit integers.
    """
    m_early = lane_magnitude(early)
    m_prompt = lane_magnitude(prompt)
    m_late = lane_magnitude(late)
    return Discriminators(m_early, m_prompt, m_late,
                          timing_error(m_early, m_late),
                          frequency_error(prompt),
                          m_prompt)


def offset_move(offset, m_early, m_prompt, m_late, step=0):
    """Stored offset after a tracking pass and the step correction.

    The offset moves one toward the stronger neighbour (late first), then
    the step sent during the half-frame is subtracted, modulo 9,600.
    """
    if m_late > m_prompt:
        move = 1
    elif m_early > m_prompt:
        move = -1
    else:
        move = 0
    return wrap_offset(offset + move - step)


def weak_update(weak, m_prompt, threshold):
    """Weak count after a pass and whether the cell is dropped.

    A prompt magnitude below threshold >> 1 adds one and any other value
    clears the count. The cell is dropped when the count reaches four.
    """
    weak = weak + 1 if m_prompt < (threshold >> 1) else 0
    return weak, weak >= WEAK_LIMIT


def phase_measurement(offset, target_offset, et, step=0):
    """d_i = wrap((p - TARGET_OFFSET) * 256 + et) - s * 256."""
    return wrap_phase((offset - target_offset) * 256 + et) - step * 256

# --------------------------------------------------------------------------
# Cell-state rows
# --------------------------------------------------------------------------


def pack_row(offset=0, root=0, valid=False, weak=0, quality=0, et=0, ef=0):
    """64-bit tracked-cell or candidate row; ef is stored shifted right by 4."""
    return ((offset & 0x3FFF)
            | ((root & 0x3) << 14)
            | (int(bool(valid)) << 16)
            | ((weak & 0x7) << 17)
            | ((quality & 0xFFFF) << 20)
            | ((et & 0xFFFF) << 36)
            | (((ef >> 4) & 0xFFF) << 52))


def unpack_row(word):
    """Fields of a row as a dict; et is signed and ef is the stored ef >>> 4."""
    return {
        "offset":  word & 0x3FFF,
        "root":    (word >> 14) & 0x3,
        "valid":   bool((word >> 16) & 1),
        "weak":    (word >> 17) & 0x7,
        "quality": (word >> 20) & 0xFFFF,
        "et":      signed(word >> 36, 16),
        "ef4":     signed(word >> 52, 12),
    }


def tracker_update(word, early, prompt, late, threshold, target_offset, step=0):
    """One tracker update of a cell row.

    Returns (new_word, measurement, lost). new_word is None when the row is
    not valid, and the row is then left unwritten and the measurement has
    quality 0. A dropped cell's row is written as zero.
    """
    row = unpack_row(word)
    result = discriminators(early, prompt, late)
    phase = phase_measurement(row["offset"], target_offset, result.et, step)
    if not row["valid"]:
        return None, Measurement(phase, result.ef, 0), False
    weak, lost = weak_update(row["weak"], result.m_prompt, threshold)
    if lost:
        new_word = 0
    else:
        new_word = pack_row(offset_move(row["offset"], result.m_early, result.m_prompt,
                                        result.m_late, step),
                            row["root"], True, weak, result.quality, result.et, result.ef)
    return new_word, Measurement(phase, result.ef, result.quality), lost


def tracker_correct(word, step):
    """Row after the step correction of a broken half-frame (None: unwritten)."""
    if not (word >> 16) & 1 or step == 0:
        return None
    return (word & ~0x3FFF) | wrap_offset((word & 0x3FFF) - step)


def candidate_row(candidate_word, threshold, step=0):
    """Cell-state row of a trace candidate word, offset corrected by the step.

    A word counts as a candidate when its magnitude is at least the
    threshold; any other word gives a row of zero.
    """
    mag = candidate_word & 0xFFFF
    offset = (candidate_word >> 16) & 0x3FFF
    root = (candidate_word >> 30) & 0x3
    if mag < threshold:
        return 0
    return pack_row(wrap_offset(offset - step), root, True, 0, mag)

# --------------------------------------------------------------------------
# Kalman filter
# --------------------------------------------------------------------------


def kalman_fields(register):
    """PHASE_SHIFT, FREQ_SHIFT, CFO_SHIFT and DAC_SHIFT of the KALMAN word."""
    return (register & 0x1F, (register >> 8) & 0x1F,
            (register >> 16) & 0x1F, (register >> 24) & 0x1F)


def fuse(measurements):
    """Quality-weighted (zphi, zf) of a half-frame, or None.

    measurements is a sequence of (phase, freq, quality) with the phase
    already corrected by the step. None is returned when the qualities sum
    to zero, and the filter then only predicts.
    """
    weight = sum(m[2] for m in measurements)
    if weight == 0:
        return None
    zphi = qdiv32(sum(m[2] * m[0] for m in measurements), weight)
    zf = qdiv32(sum(m[2] * m[1] for m in measurements), weight)
    return zphi, zf


def kalman_update(phi, omega, dac, fused, register, loop_enable):
    """One filter run: predict, update when fused is not None, outputs.

    phi and omega are the signed 24-bit states, dac the held DAC word and
    fused the (zphi, zf) of fuse(). Every stored state saturates to 24 bits.
    With loop_enable the DAC word and the step s are computed and a word is
    sent (sent is True); s is already removed from phi. Without it the DAC
    word is kept and nothing is sent.
    """
    phase_shift, freq_shift, cfo_shift, dac_shift = kalman_fields(register)
    phi = saturate(phi + omega, 24)
    if fused is not None:
        zphi, zf = fused
        innovation = zphi - phi
        phi = saturate(phi + (innovation >> phase_shift), 24)
        omega = saturate(omega + (innovation >> freq_shift) + (zf >> cfo_shift), 24)
    if not loop_enable:
        return KalmanResult(phi, omega, dac, 0, False)
    dac = max(0, min(DAC_MAX, dac - (omega >> dac_shift)))
    step = max(-STEP_LIMIT, min(STEP_LIMIT, phi >> 8))
    phi -= step * 256
    return KalmanResult(phi, omega, dac, step, True)


def state_row(value):
    """Cell-state row 16 or 17: phi or omega sign-extended to 64 bits."""
    return value & ((1 << 64) - 1)
