import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kdpd_model import (  # noqa: E402
    Window, block_beats, block_from_beats, mirror_bin, own_bin, pack_word,
    position, process_block, response_word, rnd, slice_spectrum, stimulus,
    twiddle, unpack_response, unpack_word, window)
from kdpd_model.accumulate import block_terms  # noqa: E402
from kdpd_model.merge import merge_sums  # noqa: E402

LSB = 1 / 4096


def random_block(rng, low=-128, high=127):
    values = rng.integers(low, high + 1, (1024, 8))
    return [tuple(int(v) for v in row) for row in values]


def to_complex(values):
    return np.array([complex(*v) for v in values])


def nmse_db(estimate, truth):
    return 10 * math.log10(((estimate - truth) ** 2).sum() / (truth ** 2).sum())


def test_twiddles():
    assert twiddle(128, 0) == (16384, 0)
    assert twiddle(1024, 256) == (0, -16384)
    for size in (128, 1024):
        for e in range(size):
            angle = 2 * math.pi * e / size
            for part in (16384 * math.cos(angle), -16384 * math.sin(angle)):
                assert abs(part - math.floor(part) - 0.5) > 1e-6


def test_order_and_packing():
    seen = sorted(position(j) for j in range(512))
    assert seen == sorted((step, c) for step in range(128) for c in range(4))

    rng = np.random.default_rng(1)
    block = random_block(rng)
    assert block_from_beats(block_beats(block)) == block

    fields = [int(v) for v in rng.integers(-(1 << 23), 1 << 23, 48)]
    word = pack_word(fields)
    assert word >> 1152 == 0
    assert unpack_word(word) == fields

    h = [[(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768)))
          for _ in range(4)] for _ in range(4)]
    assert unpack_response(response_word(h)) == h


def test_transform_matches_fft():
    # unscaled 7-stage transform: about 1.7 LSB rms per part at Y_p, so V is
    # expected near 0.85 LSB rms; bounds leave margin over the measured 4.1 max
    rng = np.random.default_rng(2)
    errors = []
    for _ in range(4):
        block = random_block(rng)
        result = process_block(block)
        data = np.array(block, dtype=float)
        for c in range(4):
            reference = np.fft.fft(data[:, 2 * c] + 1j * data[:, 2 * c + 1]) / 8
            difference = to_complex(result.bins[c]) - reference
            errors.append(np.concatenate([difference.real, difference.imag]))
    errors = np.concatenate(errors)
    assert errors.std() < 1.0, errors.std()
    assert np.abs(errors).max() < 6.0, np.abs(errors).max()

    impulse = [(0,) * 8] * 1024
    impulse[0] = (100, -50) + (0,) * 6
    bins = process_block(impulse).bins[0]
    assert all(v == (rnd(100, 3), rnd(-50, 3)) for v in bins)


def test_delivery_matches_owners():
    rng = np.random.default_rng(3)
    result = process_block(random_block(rng))
    for s in range(8):
        pairs = result.pair_values(s)
        for k, (own, mirror) in enumerate(pairs):
            f = own_bin(s, k)
            assert own == [result.bins[c][f] for c in range(4)]
            g = mirror_bin(s, k)
            if g is None:
                assert mirror is None
            else:
                assert mirror == [result.bins[c][g] for c in range(4)]
        stream = result.streams[s]
        busy = [i for i, value in enumerate(stream) if value is not None]
        low, high = (1, 512) if s < 4 else (0, 511)
        assert min(busy) >= low and max(busy) <= high
        assert len(busy) == (508 if s == 0 else 512)


def test_known_response_recovered():
    # the error is mostly the estimate itself (32 blocks, 8-bit ADC, block
    # edges), about -40 dB; the fixed point adds about -55 dB against the
    # float estimate with seed 1
    response = stimulus.known_response()
    truth = stimulus.without_nyquist(response)
    blocks = stimulus.stationary_blocks(1, 32, rms=45.0)
    result = Window(blocks, 5)
    estimate = np.array(result.matrices) * LSB
    reference = stimulus.float_estimate(blocks)

    error = (estimate - truth) / LSB
    nmse = nmse_db(estimate, truth)
    print(f"  recovery: nmse {nmse:.1f} dB, max {np.abs(error).max():.1f} LSB, "
          f"rms {np.sqrt((error ** 2).mean()):.2f} LSB (Q4.12)")
    print(f"  fixed point against float estimate: "
          f"nmse {nmse_db(estimate, reference):.1f} dB, "
          f"max {np.abs(estimate - reference).max() / LSB:.1f} LSB")
    nyquist = np.abs(response - truth).max() / LSB
    print(f"  taps given up with bin 512: up to {nyquist:.1f} LSB")

    assert nmse < -35.0
    assert np.abs(error).max() < 32
    assert np.sqrt((error ** 2).mean()) < 5.0
    assert nmse_db(estimate, reference) < -40.0
    assert np.abs(estimate - reference).max() < 12 * LSB
    assert sum(result.saturations) == 0


def test_empty_and_singular():
    rng = np.random.default_rng(4)
    response = stimulus.known_response()
    blocks = []
    for _ in range(8):
        period = np.zeros((128, 4), dtype=int)
        period[:, 0:2] = stimulus.excitation(rng, 128, 40.0)[:, 0:2]
        blocks += stimulus.periodic_blocks(period, response, rng, noise=2.0)
    result = Window(blocks, 3)

    truth = np.fft.fft(stimulus.complex_taps(response)[0], 1024, axis=0)
    occupied = 0
    for s in range(8):
        for k in range(64):
            f, g = own_bin(s, k), mirror_bin(s, k)
            h = result.responses[s][k]
            info = result.solve_info[s][k]
            if f % 8 and (g is None or g % 8):
                assert info["empty"] and all(v == (0, 0) for row in h for v in row)
                continue
            occupied += 1
            assert not info["empty"]
            expected = [False, True, g is None, True]
            assert info["singular"] == expected, (s, k, info)
            for r in range(4):
                assert h[r][1] == (0, 0) and h[r][3] == (0, 0)
            if f != 0:
                estimate = complex(*h[0][0]) * LSB
                assert abs(estimate - truth[f, 0, 0]) < 0.02, (s, k)
    assert occupied == 64
    assert result.singular_pivots(0) == 3 + 2 * 7


def test_full_scale():
    rng = np.random.default_rng(6)
    angle = 2 * math.pi * 137 * np.arange(1024) / 1024
    tone_i = np.where(np.cos(angle) >= 0, 127, -128)
    tone_q = np.where(np.sin(angle) >= 0, 127, -128)
    alternate = np.where(np.arange(1024) % 2, -128, 127)
    patterns = [
        np.full((1024, 8), -128),
        np.full((1024, 8), 127),
        np.stack([tone_i, tone_q, alternate, -alternate - 1,
                  np.full(1024, -128), tone_q, tone_i, alternate], axis=1),
        rng.choice([-128, 127], (1024, 8)),
    ]
    for pattern in patterns:
        block = [tuple(int(v) for v in row) for row in pattern]
        events = []
        spectra = [slice_spectrum(block, p, events) for p in range(8)]
        assert events == [], events[:4]

        for c in range(4):
            for step in range(128):
                for s in merge_sums([spectra[p][c][step] for p in range(8)]):
                    assert -(1 << 18) <= s[0] < (1 << 18)
                    assert -(1 << 18) <= s[1] < (1 << 18)

        result = process_block(block)
        for c in range(4):
            assert all(abs(v[0]) < 32767 and abs(v[1]) < 32767
                       for v in result.bins[c])
        for s in range(8):
            for own, mirror in result.pair_values(s):
                assert max(abs(t) for t in block_terms(own, mirror)) < 1 << 23

        result = Window([block], 0)
        assert sum(result.saturations) == 0


# the top bench's made signal: xorshift DAC codes, uniform within +-limit,
# through a four-tap response in thousandths (tap, output, input) that is
# circular within each block
SIGNAL_SEED = 0x1D872B41
RESPONSE = np.array([
    [[800, -60, 120, 40], [50, 800, -30, 110], [-100, 20, 800, 60],
     [30, -90, -50, 800]],
    [[150, 40, -30, 20], [-20, 140, 10, -40], [30, -10, 160, 50],
     [10, 30, -60, 150]],
    [[-60, 10, 20, -10], [20, -50, -10, 30], [-10, 20, -70, -20],
     [10, -30, 20, -60]],
    [[20, -5, -5, 10], [10, 25, 5, -5], [5, 10, 15, 5], [-5, 5, 10, 20]]])


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def made_blocks(count, limit, state=SIGNAL_SEED):
    blocks = []
    for _ in range(count):
        draws = []
        for _ in range(4096):
            state = xorshift(state)
            draws.append(state)
        dac = np.array(draws, dtype=np.int64).reshape(1024, 4)
        dac = dac % (2 * limit + 1) - limit
        adc = sum(np.roll(dac, k, axis=0) @ RESPONSE[k].T
                  for k in range(len(RESPONSE)))
        adc = (adc + 500) // 1000
        assert np.abs(adc).max() <= 127
        rows = np.concatenate([dac, adc], axis=1)
        blocks.append([tuple(int(v) for v in row) for row in rows])
    return blocks


def made_truth():
    taps = np.zeros((32, 4, 4))
    taps[:len(RESPONSE)] = RESPONSE / 1000
    return stimulus.without_nyquist(taps)


def test_longer_window_not_worse():
    # Windows of 2**L blocks from the start of one signal, at two levels
    # (about 35 and 20 codes rms). Bound and margin rest on the model over
    # eight seeds: worst errors of 2.7 to 3.7 LSB at L = 3 and 1.0 to 1.7 at
    # L = 7 within +-60, 5.3 to 7.8 and 1.1 to 1.7 LSB within +-34. A longer
    # window came out at most 0.46 LSB worse than a shorter one (L = 6 to 7).
    bound = 0.003
    margin = LSB
    truth = made_truth()
    misses = []
    for limit in (60, 34):
        blocks = made_blocks(128, limit)
        errors = {}
        for log2 in range(3, 8):
            result = Window(blocks[:1 << log2], log2)
            estimate = np.array(result.matrices) * LSB
            errors[log2] = np.abs(estimate - truth).max()
        print(f"  within +-{limit}: worst tap error by WINDOW_LOG2 "
              + ", ".join(f"{log2}: {e:.6f}" for log2, e in errors.items()))
        for log2, error in errors.items():
            if error > bound:
                misses.append(f"+-{limit} L={log2}: {error:.6f} over {bound}")
            for longer in range(log2 + 1, 8):
                if errors[longer] > error + margin:
                    misses.append(f"+-{limit} L={longer}: {errors[longer]:.6f}"
                                  f" against {error:.6f} at L={log2}")
    assert not misses, "; ".join(misses[:6])


def test_window_beats():
    rng = np.random.default_rng(7)
    beats = window([random_block(rng, -40, 40)], 0)
    assert len(beats) == 128
    assert all(0 <= beat < 1 << 64 for beat in beats)


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
