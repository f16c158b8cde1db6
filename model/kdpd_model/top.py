from .accumulate import accumulate, block_terms, pack_word
from .delivery import bin_stream, bin_words, decode_stream, table
from .fixed import rnd, sat, to_unsigned
from .merge import merge
from .pairs import PAIRS
from .samples import SLICES, slice_words
from .solve import response_word, solve_pair
from .taps import ENTRIES, TAPS, slice_taps, tap_words
from .transform import slice_spectrum, spec_words

_DELIVERIES = table()
_BLOCKS = {}


class Block:
    def __init__(self, block):
        self.samples = block
        self.spectra = [slice_spectrum(block, p) for p in range(SLICES)]
        self.bins = merge(self.spectra)
        self.streams = [bin_stream(self.bins, s, _DELIVERIES)
                        for s in range(SLICES)]

    def cap_words(self, slice_id):
        return slice_words(self.samples, slice_id)

    def spec_words(self, slice_id):
        return spec_words(self.spectra[slice_id])

    def bin_words(self, slice_id):
        return bin_words(self.streams[slice_id])

    def pair_values(self, slice_id):
        return decode_stream(self.streams[slice_id], slice_id)


def process_block(block):
    key = tuple(block)
    if key not in _BLOCKS:
        _BLOCKS[key] = Block(block)
    return _BLOCKS[key]


def combine_taps(slice_tap_lists):
    combined = []
    for n in range(TAPS):
        row = []
        for e in range(ENTRIES):
            re = sum(taps[n][e][0] for taps in slice_tap_lists)
            im = sum(taps[n][e][1] for taps in slice_tap_lists)
            row.append((sat(rnd(re, 3), 16), sat(rnd(im, 3), 16)))
        combined.append(row)
    return combined


def tap_matrix(row):
    m = [[0] * 4 for _ in range(4)]
    for r in range(2):
        for c in range(2):
            a = row[2 * r + c]
            b = row[4 + 2 * r + c]
            m[2 * r][2 * c] = sat(a[0] + b[0], 16)
            m[2 * r][2 * c + 1] = sat(b[1] - a[1], 16)
            m[2 * r + 1][2 * c] = sat(a[1] + b[1], 16)
            m[2 * r + 1][2 * c + 1] = sat(a[0] - b[0], 16)
    return m


def coefficient_beats(matrices):
    beats = []
    for m in matrices:
        for row in m:
            beat = 0
            for i, value in enumerate(row):
                beat |= to_unsigned(value, 16) << (16 * i)
            beats.append(beat)
    return beats


class Window:
    def __init__(self, blocks, window_log2):
        assert len(blocks) == 1 << window_log2
        self.window_log2 = window_log2
        self.blocks = [process_block(block) for block in blocks]

        self.accumulators = [[None] * PAIRS for _ in range(SLICES)]
        self.saturations = [0] * SLICES
        for index, block in enumerate(self.blocks):
            for s in range(SLICES):
                for k, (own, mirror) in enumerate(block.pair_values(s)):
                    terms = block_terms(own, mirror)
                    fields, count = accumulate(self.accumulators[s][k], terms,
                                               index == 0)
                    self.accumulators[s][k] = fields
                    self.saturations[s] += count

        self.responses = [[None] * PAIRS for _ in range(SLICES)]
        self.solve_info = [[None] * PAIRS for _ in range(SLICES)]
        for s in range(SLICES):
            for k in range(PAIRS):
                h, info = solve_pair(self.accumulators[s][k])
                self.responses[s][k] = h
                self.solve_info[s][k] = info

        self.taps = [slice_taps(self.responses[s], s) for s in range(SLICES)]
        self.combined = combine_taps(self.taps)
        self.matrices = [tap_matrix(row) for row in self.combined]
        self.beats = coefficient_beats(self.matrices)

    def acc_words(self, slice_id):
        return [pack_word(fields) for fields in self.accumulators[slice_id]]

    def response_words(self, slice_id):
        return [response_word(h) for h in self.responses[slice_id]]

    def tap_words(self, slice_id):
        return tap_words(self.taps[slice_id])

    def singular_pivots(self, slice_id):
        return sum(sum(info["singular"]) for info in self.solve_info[slice_id]
                   if not info["empty"])


def window(blocks, window_log2):
    return Window(blocks, window_log2).beats
