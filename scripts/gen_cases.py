#!/usr/bin/env python3
import argparse
import functools
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from kdpd_model import Window, block_beats, process_block  # noqa: E402
from kdpd_model import (accumulate, bin_stream, bin_words, block_terms,  # noqa: E402
                        decode_stream, mirror_bin, own_bin, pack_word,
                        response_word, slice_taps, solve_pair, tap_words)
from kdpd_model import stimulus  # noqa: E402
from kdpd_model.fixed import br7, rnd, sat, twiddle  # noqa: E402
from kdpd_model.pairs import PAIRS  # noqa: E402
from kdpd_model.samples import BLOCK  # noqa: E402
from kdpd_model.transform import POINTS, transform128  # noqa: E402

WORKLOAD_SEED = 1001
WINDOW4_SEED = 1002
SEQUENCE_SEED = 1003
SPECIAL_SEED = 1004
SINGULAR_SEED = 1005
FULLSCALE_SEED = 1006
RAILS_SEED = 1007
ROUNDING_SEED = 1008
SATURATION_SEED = 1009

RMS = 45.0
SLICE_IDS = (0, 3, 5)
SLICE_WINDOW_LOG2 = 1
RAILS_SLICE = 6
RAILS_WINDOW_LOG2 = 2

# complex DAC tones (channel, bin, amplitude in codes) over a weak excitation.
# X falls in pair 40 of slice 6 and Y in pair 17 of slice 2, and in a window
# of 32 blocks a tone saturates its diagonal sums from 64 codes.
SATURATION_WINDOW_LOG2 = 5
SATURATION_TONES = ((0, 808, 100), (1, 273, 80))
SATURATION_RMS = 6.0
COUNT_LIMIT = 0xFFFF

# capture samples of slice_s6 aimed at the rounding of the transform's twiddle
# products: an exact sum x of cmul14 is near its rounding point when a change
# of at most ROUNDING_NEAR carries it across a step of rnd(x, 14), which lies
# between 8191 and 8192 modulo 2**14 (so x is 8190 to 8193 modulo 2**14)
ROUNDING_NEAR = 2
ROUNDING_POOL = 128
# stages 5 and 6 use only W(128, 0) and W(128, 32) = -j, whose sums are exact
ROUNDING_STAGES = 5
ROUNDING_MINIMUM = 16


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def hex_lines(values, digits):
    return [format(value, f"0{digits}x") for value in values]


def workload_blocks(count):
    return stimulus.stationary_blocks(WORKLOAD_SEED, count, rms=RMS)


def window4_blocks():
    return stimulus.stationary_blocks(WINDOW4_SEED, 4, rms=RMS)


def sequence_blocks():
    response = stimulus.known_response(skew=(-0.35, 0.25),
                                       imbalance=((-0.06, 0.04), (0.03, -0.07)),
                                       crosstalk=(0.3, -1.1))
    return stimulus.stationary_blocks(SEQUENCE_SEED, 3, response, rms=RMS)


def special_blocks():
    rng = np.random.default_rng(SPECIAL_SEED)
    coefficients = (rng.normal(size=(16, 2)) + 1j * rng.normal(size=(16, 2)))
    period = np.fft.ifft(coefficients, axis=0)
    period *= 100 / np.abs(period).max()
    dac = np.zeros((16, 4))
    dac[:, 0::2] = period.real
    dac[:, 1::2] = period.imag
    return stimulus.periodic_blocks(stimulus.quantize(dac),
                                    stimulus.known_response())


def singular_blocks():
    rng = np.random.default_rng(SINGULAR_SEED)
    period = np.zeros((128, 4), dtype=int)
    period[:, 0:2] = stimulus.excitation(rng, 128, RMS)[:, 0:2]
    return stimulus.periodic_blocks(period, stimulus.known_response(), rng,
                                    noise=2.0)


def fullscale_blocks():
    rng = np.random.default_rng(FULLSCALE_SEED)
    t = np.arange(1024)
    angle = 2 * math.pi * 301 * t / 1024
    tone_i = np.where(np.cos(angle) >= 0, 127, -128)
    tone_q = np.where(np.sin(angle) >= 0, 127, -128)
    alternate = np.where(t % 2, -128, 127)
    extremes = rng.choice([-128, 127], (1024, 2))
    pattern = np.stack([tone_i, tone_q, extremes[:, 0], extremes[:, 1],
                        np.full(1024, -128), np.full(1024, -128),
                        alternate, -alternate - 1], axis=1)
    return [[tuple(int(v) for v in row) for row in pattern]]


def saturation_blocks():
    rng = np.random.default_rng(SATURATION_SEED)
    t = np.arange(BLOCK)
    dac = rng.normal(0.0, SATURATION_RMS, (BLOCK, 4))
    for channel, frequency, amplitude in SATURATION_TONES:
        angle = 2 * math.pi * frequency * t / BLOCK
        dac[:, 2 * channel] += amplitude * np.cos(angle)
        dac[:, 2 * channel + 1] += amplitude * np.sin(angle)
    assert np.abs(dac).max() < 127.5
    return stimulus.periodic_blocks(stimulus.quantize(dac),
                                    stimulus.known_response(), rng, noise=0.5)


def near_rounding(x):
    fraction = np.mod(x, 1 << 14)
    return ((fraction >= (1 << 13) - ROUNDING_NEAR)
            & (fraction < (1 << 13) + ROUNDING_NEAR))


def twiddle_sums(xr, xi, w):
    # the exact sums of cmul14(x, w), real and imaginary, before rnd(., 14)
    return xr * w[0] - xi * w[1], xr * w[1] + xi * w[0]


@functools.lru_cache(maxsize=None)
def near_differences(i):
    # differences of two 8-bit samples whose product with W(128, i) has a
    # real or imaginary sum near the rounding point
    d = np.arange(-255, 256)
    dr, di = (a.ravel() for a in np.meshgrid(d, d, indexing="ij"))
    re, im = twiddle_sums(dr, di, twiddle(POINTS, i))
    hit = near_rounding(re) | near_rounding(im)
    return dr[hit], di[hit]


def rounding_pool_leaf(rng, i):
    # class i modulo 64: samples i and i + 64, which meet only in butterfly i
    # of stage 0, where their difference is multiplied by W(128, i)
    dr, di = near_differences(i)
    if len(dr):
        pick = rng.integers(0, len(dr), ROUNDING_POOL)
        dr, di = dr[pick], di[pick]
    else:
        dr = rng.integers(-255, 256, ROUNDING_POOL)
        di = rng.integers(-255, 256, ROUNDING_POOL)
    # sample i + 64 is b and sample i is b + d, both within [-128, 127]
    br = rng.integers(np.maximum(-128, -128 - dr),
                      np.minimum(127, 127 - dr) + 1)
    bi = rng.integers(np.maximum(-128, -128 - di),
                      np.minimum(127, 127 - di) + 1)
    re, im = twiddle_sums(dr, di, twiddle(POINTS, i))
    hits = near_rounding(re).astype(int) + near_rounding(im)
    return {"positions": [i, i + 64],
            "samples": (np.stack([br + dr, br], 1),
                        np.stack([bi + di, bi], 1)),
            "values": (np.stack([2 * br + dr, (re + 8192) >> 14], 1),
                       np.stack([2 * bi + di, (im + 8192) >> 14], 1)),
            "score": hits.astype(float)}


def rounding_pool_merge(rng, top, bottom, s, c):
    # classes c and c + h modulo 2h (h = 64 >> s) hold the two inputs of
    # butterfly c of stage s in every group; of all pairs of their candidates
    # keep those with the most sums near the rounding point, a hit in stage s
    # counting 4**s, as deeper stages have fewer nontrivial butterflies
    w = twiddle(POINTS, c << s)
    dr = top["values"][0][:, None, :] - bottom["values"][0][None, :, :]
    di = top["values"][1][:, None, :] - bottom["values"][1][None, :, :]
    re, im = twiddle_sums(dr, di, w)
    gain = (near_rounding(re).sum(2) + near_rounding(im).sum(2)) * 4.0 ** s
    score = (top["score"][:, None] + bottom["score"][None, :] + gain
             + rng.random(gain.shape) / 2)
    best = np.argsort(-score.ravel(), kind="stable")[:ROUNDING_POOL]
    a, b = np.unravel_index(best, score.shape)
    values = []
    for part, product in ((0, re), (1, im)):
        merged = np.empty((len(best), 2 * dr.shape[2]), dtype=np.int64)
        merged[:, 0::2] = top["values"][part][a] + bottom["values"][part][b]
        merged[:, 1::2] = (product[a, b] + 8192) >> 14
        values.append(merged)
    return {"positions": top["positions"] + bottom["positions"],
            "samples": tuple(np.concatenate([top["samples"][p][a],
                                             bottom["samples"][p][b]], 1)
                             for p in (0, 1)),
            "values": tuple(values),
            "score": score.ravel()[best]}


def rounding_samples(rng):
    # 128 complex 8-bit samples whose transform has many twiddle product sums
    # near the rounding point in every stage with a nontrivial twiddle. In the
    # decimation in frequency, butterfly i of stage s in every group takes the
    # values at positions congruent to i modulo h = 64 >> s, which depend only
    # on the samples of that class. A beam search builds the classes from the
    # pairs of stage 0 upwards, each class keeping its best candidates.
    pools = [rounding_pool_leaf(rng, i) for i in range(64)]
    for s in range(1, ROUNDING_STAGES):
        h = 64 >> s
        pools = [rounding_pool_merge(rng, pools[c], pools[c + h], s, c)
                 for c in range(h)]
    samples = [None] * POINTS
    for pool in pools:
        best = int(np.argmax(pool["score"]))
        for n, position in enumerate(pool["positions"]):
            samples[position] = (int(pool["samples"][0][best, n]),
                                 int(pool["samples"][1][best, n]))
    return samples


def rounding_counts(samples):
    # the transform of the specification, counting by stage the real and
    # imaginary product sums near the rounding point
    counts = np.zeros((ROUNDING_STAGES, 2), dtype=int)
    re = [v[0] for v in samples]
    im = [v[1] for v in samples]
    for s in range(7):
        h = 64 >> s
        for g in range(0, POINTS, 2 * h):
            for i in range(h):
                top, bottom = g + i, g + i + h
                dr = sat(re[top] - re[bottom], 16)
                di = sat(im[top] - im[bottom], 16)
                re[top] = sat(re[top] + re[bottom], 16)
                im[top] = sat(im[top] + im[bottom], 16)
                sums = twiddle_sums(dr, di, twiddle(POINTS, i << s))
                near = [bool(near_rounding(x)) for x in sums]
                if s < ROUNDING_STAGES:
                    counts[s] += near
                else:
                    assert not any(near)
                re[bottom] = sat(rnd(sums[0], 14), 16)
                im[bottom] = sat(rnd(sums[1], 14), 16)
    assert [(re[br7(k)], im[br7(k)]) for k in range(POINTS)] \
        == transform128(samples)
    return counts


def rounding_blocks(blocks, slice_id):
    # the four channels of the slice's samples in each block come from the
    # search; the other slices' samples are left as they are
    rng = np.random.default_rng(ROUNDING_SEED)
    counts = np.zeros((ROUNDING_STAGES, 2), dtype=int)
    result = []
    for block in blocks:
        channels = [rounding_samples(rng) for _ in range(4)]
        for samples in channels:
            counts += rounding_counts(samples)
        block = list(block)
        for m in range(len(channels[0])):
            block[8 * m + slice_id] = tuple(v for channel in channels
                                            for v in channel[m])
        result.append(block)
    assert counts.min() >= ROUNDING_MINIMUM, counts
    return result, counts


def write_top_case(name, blocks, window_log2, counts=False):
    folder = os.path.join(ROOT, "tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    count = len(blocks)

    beats = []
    for block in blocks:
        beats += block_beats(block)
    write_lines(os.path.join(folder, "blocks.hex"), hex_lines(beats, 128))
    write_lines(os.path.join(folder, "params.hex"),
                hex_lines([window_log2, count], 1 if count < 16 else 2))

    coefficients = []
    pivots = []
    saturations = []
    for first in range(count):
        members = [blocks[(first + b) % count] for b in range(1 << window_log2)]
        result = Window(members, window_log2)
        coefficients += result.beats
        pivots += [result.singular_pivots(s) for s in range(8)]
        saturations += [min(n, COUNT_LIMIT) for n in result.saturations]
    write_lines(os.path.join(folder, "coef.hex"), hex_lines(coefficients, 16))
    write_lines(os.path.join(folder, "pivots.hex"), hex_lines(pivots, 4))
    line = f"{name}: K={count} WINDOW_LOG2={window_log2}"
    if counts:
        write_lines(os.path.join(folder, "saturations.hex"),
                    hex_lines(saturations, 4))
        line += ", saturations by slice: " + " ".join(
            str(n) for n in saturations)
    print(line)
    return saturations


def write_slice_case(slice_id, blocks, window_log2):
    folder = os.path.join(ROOT, "tests", "cases", f"slice_s{slice_id}")
    os.makedirs(folder, exist_ok=True)
    result = Window(blocks, window_log2)

    cap, spec, bins = [], [], []
    for block in blocks:
        processed = process_block(block)
        cap += processed.cap_words(slice_id)
        spec += processed.spec_words(slice_id)
        bins += processed.bin_words(slice_id)

    write_lines(os.path.join(folder, "params.hex"),
                hex_lines([slice_id, window_log2, len(blocks)], 1))
    write_lines(os.path.join(folder, "cap.hex"), hex_lines(cap, 16))
    write_lines(os.path.join(folder, "spec.hex"), hex_lines(spec, 8))
    write_lines(os.path.join(folder, "bin.hex"), hex_lines(bins, 9))
    write_lines(os.path.join(folder, "acc.hex"),
                hex_lines(result.acc_words(slice_id), 320))
    write_lines(os.path.join(folder, "resp.hex"),
                hex_lines(result.response_words(slice_id), 128))
    write_lines(os.path.join(folder, "tap.hex"),
                hex_lines(result.tap_words(slice_id), 10))
    print(f"slice_s{slice_id}: NB={len(blocks)} WINDOW_LOG2={window_log2}")


def rails_pairs(rng, count):
    # pair k by k % 8: 3 empty, 5 every value at -32768 on both parts, 6 full
    # range, the rest moderate
    blocks = []
    for _ in range(count):
        pairs = []
        for k in range(PAIRS):
            if k % 8 == 3:
                values = [(0, 0)] * 8
            elif k % 8 == 5:
                values = [(-32768, -32768)] * 8
            elif k % 8 == 6:
                values = [tuple(int(v) for v in rng.integers(-32768, 32768, 2))
                          for _ in range(8)]
            else:
                values = [tuple(int(v) for v in np.clip(
                    np.round(rng.normal(0, 6000, 2)), -32768, 32767))
                    for _ in range(8)]
            pairs.append((values[:4], values[4:]))
        blocks.append(pairs)
    return blocks


def rails_stream(pairs, slice_id):
    bins = [[(0, 0)] * 1024 for _ in range(4)]
    for k, (own, mirror) in enumerate(pairs):
        for c in range(4):
            bins[c][own_bin(slice_id, k)] = own[c]
            if mirror_bin(slice_id, k) is not None:
                bins[c][mirror_bin(slice_id, k)] = mirror[c]
    stream = bin_stream(bins, slice_id)
    decoded = decode_stream(stream, slice_id)
    for k, (own, mirror) in enumerate(pairs):
        assert decoded[k][0] == own and decoded[k][1] in (mirror, None)
    return stream


def write_rails_case(blocks):
    # the returned spectrum is made up rather than merged from the blocks,
    # to reach the accumulator's saturation and the solver's empty pairs;
    # the capture samples are aimed at the transform's rounding
    slice_id = RAILS_SLICE
    blocks, near = rounding_blocks(blocks, slice_id)
    window_log2 = RAILS_WINDOW_LOG2
    folder = os.path.join(ROOT, "tests", "cases", f"slice_s{slice_id}")
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(RAILS_SEED)

    cap, spec, bins = [], [], []
    fields = [None] * PAIRS
    saturations = 0
    for index, (block, pairs) in enumerate(
            zip(blocks, rails_pairs(rng, len(blocks)))):
        processed = process_block(block)
        cap += processed.cap_words(slice_id)
        spec += processed.spec_words(slice_id)
        stream = rails_stream(pairs, slice_id)
        bins += bin_words(stream)
        for k, (own, mirror) in enumerate(decode_stream(stream, slice_id)):
            terms = block_terms(own, mirror)
            fields[k], count = accumulate(fields[k], terms, index == 0)
            saturations += count

    responses = [solve_pair(f)[0] for f in fields]
    write_lines(os.path.join(folder, "params.hex"),
                hex_lines([slice_id, window_log2, len(blocks)], 1))
    write_lines(os.path.join(folder, "cap.hex"), hex_lines(cap, 16))
    write_lines(os.path.join(folder, "spec.hex"), hex_lines(spec, 8))
    write_lines(os.path.join(folder, "bin.hex"), hex_lines(bins, 9))
    write_lines(os.path.join(folder, "acc.hex"),
                hex_lines([pack_word(f) for f in fields], 320))
    write_lines(os.path.join(folder, "resp.hex"),
                hex_lines([response_word(h) for h in responses], 128))
    write_lines(os.path.join(folder, "tap.hex"),
                hex_lines(tap_words(slice_taps(responses, slice_id)), 10))
    print(f"slice_s{slice_id}: NB={len(blocks)} WINDOW_LOG2={window_log2}, "
          f"{saturations} saturations, product sums within {ROUNDING_NEAR} "
          "of the rounding point by twiddle stage (real/imaginary): "
          + ", ".join(f"{re}/{im}" for re, im in near))


def main():
    parser = argparse.ArgumentParser(description="write tests/cases")
    parser.parse_args()

    # a cycle of 2**WINDOW_LOG2 blocks puts every block in every window
    workload = workload_blocks(8)
    write_top_case("workload", workload[:1], 0)
    write_top_case("workload_w1", workload[:2], 1)
    write_top_case("workload_w3", workload[:8], 3)
    write_top_case("window4", window4_blocks(), 2)
    write_top_case("sequence", sequence_blocks(), 1)
    write_top_case("special_pairs", special_blocks(), 0)
    write_top_case("singular", singular_blocks(), 0)
    write_top_case("fullscale", fullscale_blocks(), 0)
    saturations = write_top_case("saturation", saturation_blocks(),
                                 SATURATION_WINDOW_LOG2, counts=True)
    assert min(saturations) == 0 < max(saturations), saturations

    for slice_id in SLICE_IDS:
        write_slice_case(slice_id, workload[:2], SLICE_WINDOW_LOG2)
    write_rails_case(workload[2:2 + (1 << RAILS_WINDOW_LOG2)])
    return 0


if __name__ == "__main__":
    sys.exit(main())
