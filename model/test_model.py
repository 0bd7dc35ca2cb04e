#!/usr/bin/env python3
# ==========================================================================
# test_model.py  Self-test of the Polcalock-NLS reference model
# ==========================================================================

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import polcalock_model as model
import stimulus

# --------------------------------------------------------------------------
# Integer helpers
# --------------------------------------------------------------------------


def test_qdiv_truncates_toward_zero():
    assert model.qdiv(7, 2) == 3
    assert model.qdiv(-7, 2) == -3
    assert model.qdiv(0, 5) == 0
    assert model.qdiv(-1, 2) == 0
    assert model.qdiv(5, 0) == 32767
    assert model.qdiv(-5, 0) == -32767


def test_qdiv_saturates():
    assert model.qdiv(10 ** 9, 1) == 32767
    assert model.qdiv(-10 ** 9, 3) == -32767
    assert model.qdiv32(10 ** 12, 1) == 8388607
    assert model.qdiv32(-10 ** 12, 1) == -8388607


def test_wrap_phase():
    assert model.wrap_phase(4800 * 256) == -4800 * 256
    assert model.wrap_phase(-4800 * 256) == -4800 * 256
    assert model.wrap_phase(4800 * 256 - 1) == 4800 * 256 - 1
    assert model.wrap_phase((7000 - 832) * 256) == (7000 - 832 - 9600) * 256


def test_circular_distance():
    assert model.circular_distance(10, 9590) == 20
    assert model.circular_distance(9599, 0) == 1
    assert model.circular_distance(4800, 0) == 4800

# --------------------------------------------------------------------------
# Decimator
# --------------------------------------------------------------------------


def test_product_truncation():
    assert model.fir_product(-32768, 32767) == -32767
    assert model.fir_product(-1, 1) == -1
    assert model.fir_product(1, 1) == 0
    assert model.fir_product(32767, 32767) == 32766


def test_sum_saturates_in_tap_order():
    samples = [32767] * 5 + [-32768] * 4
    coefficients = [32767] * 9
    assert model.fir_sum(samples, coefficients) == 131071 - 4 * 32767
    assert model.fir_sum([32767] * 4, [32767] * 4) == 32767
    assert model.fir_sum([-32768] * 4, [32767] * 4) == -32768


def test_dc_gain():
    raw = np.full(16 * 64, 100, dtype=np.int64)
    dec_i, dec_q = model.decimate_periodic(raw, -raw)
    gain = np.prod([sum(c) / 32768 for c, _ in model.STAGES])
    assert abs(int(dec_i[0]) - 25600 * gain) < 64
    assert abs(int(dec_q[0]) + 25600 * gain) < 64
    assert np.all(dec_i == dec_i[0])


def streamed(raw_i, raw_q, start, periods):
    decimator = model.Decimator()
    period = len(raw_i)
    outputs = []
    for n in range(start, start + periods * period):
        index = n % period
        result = decimator.push(int(raw_i[index]), int(raw_q[index]), index == 0)
        if result is not None:
            outputs.append(result)
    return outputs


def test_stream_matches_periodic_steady_state():
    rng = np.random.default_rng(7)
    raw_i = rng.integers(-128, 128, 16 * 80)
    raw_q = rng.integers(-128, 128, 16 * 80)
    dec_i, dec_q = model.decimate_periodic(raw_i, raw_q)

    outputs = streamed(raw_i, raw_q, 0, 3)
    last = outputs[-80:]
    assert [o[2] for o in last] == [True] + [False] * 79
    assert [o[0] for o in last] == [int(v) for v in dec_i]
    assert [o[1] for o in last] == [int(v) for v in dec_q]


def test_mark_restarts_phase():
    rng = np.random.default_rng(8)
    raw_i = rng.integers(-128, 128, 16 * 80)
    raw_q = rng.integers(-128, 128, 16 * 80)
    dec_i, _ = model.decimate_periodic(raw_i, raw_q)

    outputs = streamed(raw_i, raw_q, 16 * 80 - 16 * 40 + 5, 2)
    marks = [n for n, o in enumerate(outputs) if o[2]]
    first = outputs[marks[0]:marks[0] + 80]
    different = [n for n in range(80) if first[n][0] != dec_i[n]]
    assert different and max(different) <= 18
    second = outputs[marks[1]:marks[1] + 40]
    assert [o[0] for o in second] == [int(v) for v in dec_i[:40]]


def test_start_from_reset_settles():
    rng = np.random.default_rng(9)
    raw_i = rng.integers(-128, 128, 16 * 80)
    raw_q = rng.integers(-128, 128, 16 * 80)
    dec_i, dec_q = model.decimate_periodic(raw_i, raw_q)
    reset_i, reset_q = model.decimate_from_reset(raw_i, raw_q, 40)
    assert len(reset_i) == 40
    different = [n for n in range(40) if reset_i[n] != dec_i[n] or reset_q[n] != dec_q[n]]
    assert different and max(different) <= 18
    zero_i, zero_q = model.decimate_from_reset(np.zeros(640, dtype=np.int64), np.zeros(640, dtype=np.int64), 40)
    assert zero_i == [0] * 40 and zero_q == [0] * 40

# --------------------------------------------------------------------------
# AGC
# --------------------------------------------------------------------------


def test_agc_scale():
    assert int(model.agc_scale(32767, 4095)) == 127
    assert int(model.agc_scale(-32768, 4095)) == -128
    assert int(model.agc_scale(-1, 256)) == -1
    assert int(model.agc_scale(255, 256)) == 0
    assert int(model.agc_scale(256, 256)) == 1


def test_agc_steps():
    assert model.agc_next_gain(256, 49 << 13) == 224
    assert model.agc_next_gain(256, (49 << 13) - 1) == 256
    assert model.agc_next_gain(256, 32 << 13) == 256
    assert model.agc_next_gain(256, (32 << 13) - 1) == 289
    assert model.agc_next_gain(4095, 0) == 4095
    assert model.agc_next_gain(16, 10 ** 9) == 16

# --------------------------------------------------------------------------
# Lanes and peak detector
# --------------------------------------------------------------------------


def test_lane_on_its_reference():
    sign_i, sign_q = model.reference_values(1)
    stored_i = np.concatenate([np.zeros(3, np.int64), 100 * sign_i, np.zeros(3, np.int64)])
    stored_q = np.concatenate([np.zeros(3, np.int64), 100 * sign_q, np.zeros(3, np.int64)])
    a1re, a1im, a2re, a2im = model.correlate(stored_i, stored_q, 1, [3])
    assert (int(a1re[0]), int(a1im[0]), int(a2re[0]), int(a2im[0])) == (12800, 0, 12800, 0)
    assert int(model.result_magnitude((a1re, a1im, a2re, a2im))[0]) == 25600


def test_lane_conjugates_reference():
    sign_i, sign_q = model.reference_values(0)
    stored_i = -100 * sign_q
    stored_q = 100 * sign_i
    a1re, a1im, a2re, a2im = model.correlate(stored_i, stored_q, 0, [0])
    assert (int(a1re[0]), int(a1im[0])) == (0, 12800)


def test_magnitude():
    assert int(model.magnitude(3, -4)) == 5
    assert int(model.magnitude(-32768, -32768)) == 49152
    assert int(model.magnitude(np.int64(60000), np.int64(20000))) == 65535


def test_trace_ties_and_candidates():
    magnitudes = np.zeros((3, model.HALF_FRAME), dtype=np.int64)
    magnitudes[1, 43] = 3000
    magnitudes[0, 45] = 3000
    magnitudes[2, 41] = 2999
    magnitudes[2, 200] = 3000
    magnitudes[0, 9599] = 2048
    magnitudes[1, 500] = 2047
    words, candidates = model.peak_trace(magnitudes, 2048)
    assert words[2] == 3000 | (5 << 16) | (0 << 21)
    assert words[10] == 3000 | (0 << 16) | (2 << 21)
    assert words[3] == 0
    assert candidates == [(3000, 45, 0), (3000, 200, 2), (2048, 9599, 0)]
    assert words[480] == 3000 | (45 << 16)
    assert words[482] == 2048 | (9599 << 16)
    assert words[483:488] == [0] * 5
    assert words[490:] == [0] * 22

# --------------------------------------------------------------------------
# Cell state, promotion and filter
# --------------------------------------------------------------------------


def test_row_packing():
    row = model.CellRow(offset=832, root=2, valid=True, weak=3, quality=0x1234, et=-1, ef=-32)
    expected = 832 | (2 << 14) | (1 << 16) | (3 << 17) | (0x1234 << 20) | (0xFFFF << 36) | (0xFFE << 52)
    assert row.word() == expected


def test_row_from_word():
    row = model.CellRow(offset=9599, root=1, valid=True, weak=2, quality=0xBEEF, et=-300, ef=-4096)
    again = model.CellRow.from_word(row.word())
    assert again.word() == row.word()
    assert (again.offset, again.root, again.valid, again.weak) == (9599, 1, True, 2)
    assert (again.quality, again.et, again.ef) == (0xBEEF, -300, -4096)


def test_cells_follow_host_writes_at_the_schedule():
    zeros = np.zeros(model.HALF_FRAME, dtype=np.int64)
    engine = model.Engine(zeros, zeros, 6, tracked=[(0, 100)], search_frames=())
    assert engine.cells() == 0
    engine.schedule(0)
    assert engine.cells() == 1

    # a new cell counts and is tracked from the next schedule
    engine.host_write(3, model.CellRow(offset=5000, root=2, valid=True).word())
    assert engine.cells() == 1
    record = engine.schedule(1)
    assert engine.cells() == 2
    assert [m["slot"] for m in record["measurements"]] == [0, 3]

    # a cleared row is neither counted nor tracked
    engine.host_write(0, model.CellRow(offset=100, root=0).word())
    assert engine.cells() == 2
    record = engine.schedule(2)
    assert engine.cells() == 1
    assert [m["slot"] for m in record["measurements"]] == [3]
    assert record["rows"][0] == model.CellRow(offset=100, root=0).word()

    # with no signal the cell is lost after four weak half-frames
    engine.schedule(3)
    assert engine.cells() == 1
    engine.schedule(4)
    assert engine.cells() == 0 and engine.log[-1]["measurements"][0]["lost"]


def test_promotion_spacing():
    tracked = [model.CellRow() for _ in range(8)]
    tracked[0] = model.CellRow(offset=10, root=1, valid=True)
    candidates = [(5000, 9590, 1), (4000, 31, 1), (3000, 30, 1), (2500, 30, 2)]
    promoted = model.promote(tracked, candidates)
    assert promoted == [(1, (4000, 31, 1)), (2, (2500, 30, 2))]
    assert tracked[1].offset == 31 and tracked[1].quality == 4000


def test_kalman_update():
    state = model.KalmanState()
    model.kalman_update(state, (1000, 64))
    assert (state.phi, state.omega) == (250, 63)
    model.kalman_update(state, (1000, 64))
    assert (state.phi, state.omega) == (484, 106)
    model.kalman_update(state, None)
    assert (state.phi, state.omega) == (590, 106)

    state = model.KalmanState()
    model.kalman_update(state, (-1000, -64))
    assert (state.phi, state.omega) == (-250, -64)


def test_kalman_outputs_with_loop_closed():
    state = model.KalmanState(dac=8192)
    step = model.kalman_update(state, (3000, 0), loop_enable=True)
    assert (step, state.phi, state.omega, state.dac) == (2, 238, 187, 8005)
    state = model.KalmanState(dac=10)
    step = model.kalman_update(state, (-600000, 0), loop_enable=True)
    assert step == -8 and state.dac == 16383


def test_fusion_weights_by_quality():
    measurements = [
        {"slot_offset": 832, "et": 10, "ef": 8, "quality": 1000},
        {"slot_offset": 7000, "et": 0, "ef": -8, "quality": 3000},
    ]
    zphi, zf = model.fuse(measurements, 832)
    assert zphi == int((1000 * 10 + 3000 * (7000 - 832 - 9600) * 256) / 4000)
    assert zf == -4

# --------------------------------------------------------------------------
# Stimulus alignment
# --------------------------------------------------------------------------


def test_synthetic_cell_peaks_at_its_offset():
    for root, offset in ((0, 832), (1, 9550), (2, 5)):
        cell = {"root": root, "offset": offset, "amplitude": 30.0, "phase": 0.4}
        raw_i, raw_q = stimulus.synthesize([cell], 0.0, 0)
        dec_i, dec_q = model.decimate_periodic(raw_i, raw_q)
        history = model.History(dec_i, dec_q, [256, 256])
        magnitudes = model.search_magnitudes(history, 0)
        assert int(np.argmax(magnitudes[root])) == offset
        assert int(magnitudes.max()) == int(magnitudes[root, offset])
        early = int(magnitudes[root, offset - 1])
        late = int(magnitudes[root, (offset + 1) % model.HALF_FRAME])
        assert abs(late - early) < 0.05 * (late + early)

# --------------------------------------------------------------------------
# Runner
# --------------------------------------------------------------------------


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
