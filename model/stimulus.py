# ==========================================================================
# stimulus.py  Synthetic neighbour-cell PSS at 30.72 Msps
# ==========================================================================

import numpy as np

from polcalock_model import RAW_HALF_FRAME, RAW_PER_SAMPLE, STAGES, TAPS

PSS_ROOTS     = (25, 29, 34)
CYCLIC_PREFIX = 9
SUBCARRIERS   = np.concatenate([np.arange(-31, 0), np.arange(1, 32)])


def zadoff_chu(root_index):
    """The 62 PSS symbols of a root index, in subcarrier order -31..-1, 1..31."""
    u = PSS_ROOTS[root_index]
    n = np.arange(62)
    first = np.exp(-1j * np.pi * u * n * (n + 1) / 63)
    second = np.exp(-1j * np.pi * u * (n + 1) * (n + 2) / 63)
    return np.where(n < 31, first, second)


def decimator_delay():
    """Group delay of the three symmetric stages in raw samples."""
    delay = 0.0
    rate = 1
    for coefficients, factor in STAGES:
        delay += (len(coefficients) - 1) / 2 * rate
        rate *= factor
    return delay


def pss_waveform(root_index, offset, amplitude, phase):
    """One half-frame of a cell's PSS symbol at the raw rate, complex.

    The symbol is the continuous inverse DFT of the 62 subcarriers, taken
    over its cyclic prefix and useful part, so it is interpolated exactly.
    Its useful part starts at decimated offset p after the decimator, which
    places it at raw time 16p + 15 - delay. The half-frame is circular.
    """
    start = RAW_PER_SAMPLE * offset + (RAW_PER_SAMPLE - 1) - decimator_delay()
    raw = np.arange(RAW_HALF_FRAME)
    elapsed = (raw - start) % RAW_HALF_FRAME
    elapsed = np.where(elapsed >= RAW_HALF_FRAME // 2, elapsed - RAW_HALF_FRAME, elapsed)
    t = elapsed / RAW_PER_SAMPLE
    inside = (t >= -CYCLIC_PREFIX) & (t < TAPS)

    symbols = zadoff_chu(root_index)
    waveform = np.zeros(RAW_HALF_FRAME, dtype=complex)
    index = np.nonzero(inside)[0]
    for symbol, subcarrier in zip(symbols, SUBCARRIERS):
        waveform[index] += symbol * np.exp(2j * np.pi * subcarrier * t[index] / TAPS)
    return waveform * amplitude / np.sqrt(len(symbols)) * np.exp(1j * phase)


def synthesize(cells, noise_sigma, seed, dc=(0.0, 0.0)):
    """Raw 8-bit (I, Q) of one half-frame, index 0 being the mark sample.

    cells holds dictionaries with root, offset, fraction (a further delay in
    decimated samples), amplitude (RMS of the complex symbol in LSB) and
    phase (radians). noise_sigma is the RMS of each noise component at the
    raw rate.
    """
    signal = np.zeros(RAW_HALF_FRAME, dtype=complex)
    for cell in cells:
        offset = cell["offset"] + cell.get("fraction", 0.0)
        signal += pss_waveform(cell["root"], offset, cell["amplitude"], cell["phase"])
    rng = np.random.default_rng(seed)
    noise = rng.normal(0.0, noise_sigma, (2, RAW_HALF_FRAME))
    raw_i = np.clip(np.round(signal.real + noise[0] + dc[0]), -128, 127).astype(np.int64)
    raw_q = np.clip(np.round(signal.imag + noise[1] + dc[1]), -128, 127).astype(np.int64)
    return raw_i, raw_q


def stimulus_words(raw_i, raw_q):
    """16-bit words {I[7:0], Q[7:0]}."""
    return ((raw_i & 0xFF) << 8) | (raw_q & 0xFF)

