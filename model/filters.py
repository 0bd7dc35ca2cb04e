#!/usr/bin/env python3
# ==========================================================================
# filters.py  Decimator and AGC design and bit-exact models
# ==========================================================================
"""Decimator and AGC models. Run as a script, it writes the coefficient include."""

import sys
from pathlib import Path

import numpy as np

# --------------------------------------------------------------------------
# Stage designs
# --------------------------------------------------------------------------

RAW_RATE = 30.72e6
STAGE_GAIN = 0.999

# name, taps, factor, input rate, cutoff, window
DESIGNS = (
    ("A", 12, 4, RAW_RATE,      1.50e6, ("kaiser", 6.0)),
    ("B", 16, 2, RAW_RATE / 4,  1.30e6, ("hamming", None)),
    ("C", 32, 2, RAW_RATE / 8,  0.72e6, ("hamming", None)),
)

Q15_ONE = 1 << 15
ACCUMULATOR_BITS = 18
OUTPUT_BITS = 16


def lowpass(taps, cutoff, rate, window):
    """Symmetric windowed-sinc low-pass in Q15 with a DC gain of STAGE_GAIN.

    Rounding keeps the symmetry, and no coefficient reaches -32,768.
    """
    n = np.arange(taps) - (taps - 1) / 2
    ideal = 2 * cutoff / rate * np.sinc(2 * cutoff / rate * n)
    kind, beta = window
    shape = np.kaiser(taps, beta) if kind == "kaiser" else np.hamming(taps)
    response = ideal * shape
    response *= STAGE_GAIN / response.sum()
    coefficients = [int(c) for c in np.round(response * Q15_ONE)]
    if coefficients != coefficients[::-1]:
        raise ValueError("coefficients lost their symmetry")
    if min(coefficients) <= -Q15_ONE or max(coefficients) >= Q15_ONE:
        raise ValueError("coefficient outside the Q15 range without -32768")
    return coefficients


STAGE_A, STAGE_B, STAGE_C = (lowpass(taps, cutoff, rate, window)
                             for _, taps, _, rate, cutoff, window in DESIGNS)
FACTORS = tuple(factor for _, _, factor, _, _, _ in DESIGNS)

# --------------------------------------------------------------------------
# Integer helpers
# --------------------------------------------------------------------------


def saturate(value, bits):
    """Clamp an integer to the range of a two's complement word."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def fir_output(newest_first, coefficients):
    """One stage output from its delay line, newest input first.

    Products are truncated to bits [30:15] and summed in tap order into an
    18-bit saturating accumulator, which is then saturated to 16 bits.
    """
    accumulator = 0
    for sample, coefficient in zip(newest_first, coefficients):
        accumulator = saturate(accumulator + ((sample * coefficient) >> 15), ACCUMULATOR_BITS)
    return saturate(accumulator, OUTPUT_BITS)

# --------------------------------------------------------------------------
# Decimator
# --------------------------------------------------------------------------


class _Stage:
    """One FIR stage on I and Q with its phase counter."""

    def __init__(self, coefficients, factor):
        self.coefficients = coefficients
        self.factor = factor
        self.lines = ([0] * len(coefficients), [0] * len(coefficients))
        self.phase = 0
        self.group_restart = False

    def push(self, sample_i, sample_q, restart):
        """Shift one input in; return (I, Q, restart) after the group's last."""
        for line, sample in zip(self.lines, (sample_i, sample_q)):
            line.insert(0, sample)
            line.pop()
        phase = 0 if restart else self.phase
        if phase == 0:
            self.group_restart = bool(restart)
        if phase < self.factor - 1:
            self.phase = phase + 1
            return None
        self.phase = 0
        return (fir_output(self.lines[0], self.coefficients),
                fir_output(self.lines[1], self.coefficients),
                self.group_restart)


class Decimator:
    """Bit-exact streaming model of the decimator.

    A raw word with mark = 1 restarts the phase of every stage, so that it is
    the first of the 16 raw words of a new output. The restart travels with
    the data: each stage marks the output of a group that began with a
    restart, and the last stage's flag is the output mark. Delay lines are
    never cleared, which is the state after engine reset.
    """

    def __init__(self):
        self.stages = [_Stage(c, f) for c, f in zip((STAGE_A, STAGE_B, STAGE_C), FACTORS)]

    def push(self, sample_i, sample_q, mark=False):
        """Take one raw word (8-bit I and Q); return (I, Q, mark) or None."""
        value = (int(sample_i) << 8, int(sample_q) << 8, bool(mark))
        for stage in self.stages:
            value = stage.push(*value)
            if value is None:
                return None
        return value


def decimate(raw_iq_with_marks):
    """Decimator outputs of a sequence of raw (I, Q, mark) words.

    I and Q are signed 8-bit integers. Returns a list of (I, Q, mark) with
    16-bit I and Q and mark as 0 or 1, one entry per output in order.
    """
    decimator = Decimator()
    outputs = []
    for sample_i, sample_q, mark in raw_iq_with_marks:
        result = decimator.push(sample_i, sample_q, mark)
        if result is not None:
            outputs.append((result[0], result[1], int(result[2])))
    return outputs

# --------------------------------------------------------------------------
# AGC
# --------------------------------------------------------------------------

AGC_RESET_GAIN = 256
AGC_WINDOW = 8192
AGC_HIGH_MEAN = 48
AGC_LOW_MEAN = 32
AGC_MIN_GAIN = 16
AGC_MAX_GAIN = 4095


def agc_scale(value, gain):
    """Stored 8-bit sample of a 16-bit decimator output."""
    return saturate((value * gain) >> 16, 8)


def agc_update(gain, total):
    """Gain after a half-frame whose first 8,192 samples sum to total."""
    mean = total >> 13
    if mean > AGC_HIGH_MEAN:
        gain = gain - (gain >> 3)
    elif mean < AGC_LOW_MEAN:
        gain = gain + (gain >> 3) + 1
    return max(AGC_MIN_GAIN, min(AGC_MAX_GAIN, gain))


class Agc:
    """Bit-exact streaming model of the AGC.

    The estimate covers the mark sample and the 8,191 samples after it. At
    the next mark the gain takes, in this order of priority, a value written
    since the last mark, the held gain under freeze, the update from a
    complete estimate, or else stays as it is. The new gain already scales
    the mark sample. Before the first mark after reset no estimate runs.
    """

    def __init__(self, gain=AGC_RESET_GAIN):
        self.gain = gain
        self.written = None
        self.total = 0
        self.count = 0
        self.counting = False

    def write_gain(self, value):
        """Host write of AGC_GAIN; it takes effect at the next mark."""
        self.written = int(value) & 0xFFF

    def push(self, value_i, value_q, mark=False, freeze=False):
        """Take one decimator output; return the stored (I, Q, mark)."""
        if mark:
            if self.written is not None:
                self.gain = self.written
                self.written = None
            elif not freeze and self.counting and self.count == AGC_WINDOW:
                self.gain = agc_update(self.gain, self.total)
            self.counting = True
            self.count = 0
            self.total = 0
        stored_i = agc_scale(int(value_i), self.gain)
        stored_q = agc_scale(int(value_q), self.gain)
        if self.counting and self.count < AGC_WINDOW:
            self.total += abs(stored_i) + abs(stored_q)
            self.count += 1
        return stored_i, stored_q, int(bool(mark))


def agc(samples, freeze=False, writes=None):
    """Stored samples and gains of a sequence of decimator outputs.

    samples holds (I, Q, mark). freeze is the level of AGC_CTRL.FREEZE, one
    value for all samples or a sequence with one value per sample. writes
    maps a sample index to a gain written before that sample. Returns a list
    of (I, Q, mark, gain), gain being the value that scaled the sample.
    """
    model = Agc()
    writes = writes or {}
    outputs = []
    for index, (value_i, value_q, mark) in enumerate(samples):
        if index in writes:
            model.write_gain(writes[index])
        level = freeze[index] if isinstance(freeze, (list, tuple)) else freeze
        stored_i, stored_q, stored_mark = model.push(value_i, value_q, mark, level)
        outputs.append((stored_i, stored_q, stored_mark, model.gain))
    return outputs

# --------------------------------------------------------------------------
# Coefficient include
# --------------------------------------------------------------------------

RULE = "// " + "=" * 74
SECTION = "// " + "-" * 74
PER_LINE = 6


def header_text():
    """Text of rtl/decimator_coefficients.svh."""
    lines = [
        RULE,
        "// decimator_coefficients.svh  Decimator taps, generated by model/filters.py",
        RULE,
    ]
    for (name, taps, factor, rate, cutoff, window), coefficients in zip(
            DESIGNS, (STAGE_A, STAGE_B, STAGE_C)):
        lines += [
            "",
            SECTION,
            f"// Stage {name}, {rate / 1e6:.2f} to {rate / factor / 1e6:.2f} Msps",
            SECTION,
            f"localparam int STAGE_{name}_TAPS = {taps};",
            f"localparam int STAGE_{name}_FACTOR = {factor};",
            f"localparam logic signed [15:0] STAGE_{name}_COEFFICIENTS [STAGE_{name}_TAPS] = '{{",
        ]
        words = [f"{'-' if c < 0 else ' '}16'sd{abs(c)}".rjust(11) for c in coefficients]
        for start in range(0, taps, PER_LINE):
            row = words[start:start + PER_LINE]
            ending = "," if start + PER_LINE < taps else ""
            lines.append("  " + ", ".join(row) + ending)
        lines.append("};")
    return "\n".join(lines) + "\n"


def main(argv):
    """Write the include, to the path given or to rtl/ beside model/."""
    default = Path(__file__).resolve().parent.parent / "rtl" / "decimator_coefficients.svh"
    target = Path(argv[1]) if len(argv) > 1 else default
    target.write_text(header_text())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
