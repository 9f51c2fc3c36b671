import numpy as np

import coef_tables
from coef_tables import bitrev

ELEMENTS = 16
BLOCK = 256
ADVANCE = 192
OVERLAP = 64
ROWS = 512
BANKS = 4
GROUPS = 8
OUTPUT_ROWS = range(0, 24)
BEATS_PER_BLOCK = 3072
EXPONENT_LIMIT = 25


def parity(value):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    while np.any(value):
        result ^= value & 1
        value = value >> 1
    return result


def bank_of(e, rr, w):
    return np.asarray(w) ^ ((parity(e) << 1) | parity(rr))


# arithmetic

def sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def sat16(value):
    return sat(value, 16)


def magnitude_code(value):
    value = np.asarray(value, dtype=np.int64)
    return np.where(value >= 0, value, -value - 1)


def peak_of(values):
    codes = magnitude_code(values).ravel()
    return int(np.bitwise_or.reduce(codes)) if codes.size else 0


def shift_from_peak(peak):
    if peak & (1 << 14):
        return 2
    if peak & (1 << 13):
        return 1
    return 0


def round15(product):
    return sat16((product + (1 << 14)) >> 15)


def cmul(a, c):
    return np.stack([round15(a[..., 0] * c[..., 0] - a[..., 1] * c[..., 1]),
                     round15(a[..., 0] * c[..., 1] + a[..., 1] * c[..., 0])], axis=-1)


def cmulconj(a, c):
    return np.stack([round15(a[..., 0] * c[..., 0] + a[..., 1] * c[..., 1]),
                     round15(a[..., 1] * c[..., 0] - a[..., 0] * c[..., 1])], axis=-1)


def rmul(a, s):
    return np.stack([round15(a[..., 0] * s), round15(a[..., 1] * s)], axis=-1)


def butterfly(a, b, c, k, dit):
    k = np.asarray(k)[..., None]
    a = a >> k
    b = b >> k
    if dit:
        t = cmul(b, c)
        return sat16(a + t), sat16(a - t)
    return sat16(a + b), cmul(sat16(a - b), c)


def output_round(value):
    return sat((value + 1) >> 1, 15)


# coefficient memory

def coef_halves(image):
    words = np.asarray(image, dtype=np.uint64)
    halves = np.zeros((len(words), 2, 2), dtype=np.int64)
    for h in range(2):
        for part in range(2):
            field = (words >> np.uint64(32 * h + 16 * part)) & np.uint64(0xFFFF)
            field = field.astype(np.int64)
            halves[:, h, part] = np.where(field >= 0x8000, field - 0x10000, field)
    return halves


# slots of every stage, words listed as X0, Y0, X1, Y1

def range_slots(s):
    slots = []
    if s <= 4:
        x = 2 ** (4 - s)
        for e in range(0, ELEMENTS, 2):
            for rr in range(32):
                if rr & x:
                    continue
                for w in range(4):
                    slots.append(((e, rr, w), (e, rr + x, w), (e + 1, rr, w), (e + 1, rr + x, w), 4 * (rr % x) + w))
    elif s == 5:
        for e in range(ELEMENTS):
            for rr in range(0, 32, 2):
                for wa in range(2):
                    slots.append(((e, rr, wa), (e, rr, wa + 2), (e, rr + 1, wa), (e, rr + 1, wa + 2), wa))
    elif s == 6:
        for e in range(0, ELEMENTS, 2):
            for rr in range(32):
                for wa in (0, 2):
                    slots.append(((e, rr, wa), (e, rr, wa + 1), (e + 1, rr, wa), (e + 1, rr, wa + 1), 0))
    else:
        for e in range(ELEMENTS):
            for rr in range(32):
                slots.append(((e, rr, 0), (e, rr, 1), (e, rr, 2), (e, rr, 3), 0))
    address = coef_tables.RANGE_TWIDDLE_BASE + coef_tables.RANGE_OFFSETS[s]
    return [(x0, y0, x1, y1, address + j) for x0, y0, x1, y1, j in slots]


def spatial_slots(t):
    stride = 2 ** (3 - t)
    address = coef_tables.SPATIAL_TWIDDLE_BASE + coef_tables.SPATIAL_OFFSETS[t]
    slots = []
    for e in range(ELEMENTS):
        if e & stride:
            continue
        for rr in range(0, 32, 2):
            for w in range(4):
                slots.append(((e, rr, w), (e + stride, rr, w), (e, rr + 1, w), (e + stride, rr + 1, w),
                              address + e % stride))
    return slots


def inverse_slots(g, u):
    address = coef_tables.INVERSE_TWIDDLE_BASE + coef_tables.INVERSE_OFFSETS[u]
    beam0, beam1 = 2 * g, 2 * g + 1
    slots = []
    if u == 0:
        for rr in range(32):
            for wa in (0, 2):
                slots.append(((beam0, rr, wa), (beam0, rr, wa + 1), (beam1, rr, wa), (beam1, rr, wa + 1), address))
    elif u == 1:
        for e in (beam0, beam1):
            for rr in range(0, 32, 2):
                for wa in range(2):
                    slots.append(((e, rr, wa), (e, rr, wa + 2), (e, rr + 1, wa), (e, rr + 1, wa + 2), address + wa))
    else:
        x = 2 ** (u - 2)
        for rr in range(32):
            if rr & x:
                continue
            for w in range(4):
                slots.append(((beam0, rr, w), (beam0, rr + x, w), (beam1, rr, w), (beam1, rr + x, w),
                              address + 4 * (rr % x) + w))
    return slots


def slot_arrays(slots):
    words = np.array([slot[:4] for slot in slots], dtype=np.int64)
    twiddles = np.array([slot[4] for slot in slots], dtype=np.int64)
    return words, twiddles


# spectra set as four banks of 512 words, each word two halves of (i, q)

class SpectraSet:
    def __init__(self, bank_function=bank_of):
        self.bank_function = bank_function
        self.data = np.zeros((BANKS, ROWS, 2, 2), dtype=np.int64)

    def locate(self, words):
        e, rr, w = words[..., 0], words[..., 1], words[..., 2]
        return np.asarray(self.bank_function(e, rr, w)), 32 * e + rr

    def read(self, words):
        bank, row = self.locate(words)
        return self.data[bank, row]

    def write(self, words, values):
        bank, row = self.locate(words)
        self.data[bank, row] = values

    def load_samples(self, samples):
        e, n = np.meshgrid(np.arange(ELEMENTS), np.arange(BLOCK), indexing="ij")
        words = np.stack([e, n >> 3, (n >> 1) & 3], axis=-1)
        bank, row = self.locate(words)
        self.data[bank, row, n & 1] = samples


def check_slots(spectra, words):
    bank, _ = spectra.locate(words)
    if np.any(np.sort(bank, axis=1) != np.arange(BANKS)):
        raise AssertionError("a slot reads two words from one bank")
    flat = words[..., 0] * 128 + words[..., 1] * 4 + words[..., 2]
    if len(np.unique(flat)) != flat.size:
        raise AssertionError("a stage touches one word twice")


def run_stage(spectra, slots, coef, shifts, dit=False, within=False):
    words, twiddles = slot_arrays(slots)
    check_slots(spectra, words)
    values = spectra.read(words)
    twiddle = coef[twiddles]
    shifts = np.asarray(shifts)
    peaks = [0, 0]

    for unit in range(2):
        x_words, y_words = words[:, 2 * unit], words[:, 2 * unit + 1]
        x, y = values[:, 2 * unit].copy(), values[:, 2 * unit + 1].copy()
        if within:
            for word in (x, y):
                word[:, 0], word[:, 1] = butterfly(word[:, 0], word[:, 1], twiddle[:, 0], shifts[0], dit)
        else:
            for h in range(2):
                x[:, h], y[:, h] = butterfly(x[:, h], y[:, h], twiddle[:, h], shifts[h], dit)
        spectra.write(x_words, x)
        spectra.write(y_words, y)
        for h in range(2):
            peaks[h] |= peak_of(x[:, h]) | peak_of(y[:, h])
    return peaks


def run_matched_filter(spectra, coef, shift):
    e, rr, w = np.meshgrid(np.arange(ELEMENTS), np.arange(32), np.arange(4), indexing="ij")
    words = np.stack([e, rr, w], axis=-1).reshape(-1, 3)
    values = spectra.read(words)
    replica = coef[coef_tables.REPLICA_BASE + 4 * words[:, 1] + words[:, 2]]
    shading = coef[coef_tables.SHADING_BASE + words[:, 0]][:, :, 0]
    result = rmul(cmulconj(values >> shift, replica), shading)
    spectra.write(words, result)
    return [peak_of(result[:, h]) for h in range(2)]


class BlockResult:
    def __init__(self):
        self.range_shifts = []
        self.matched_filter_shift = 0
        self.spatial_shifts = [[], []]
        self.inverse_shifts = [[[], []] for _ in range(GROUPS)]
        self.exponents = np.zeros((GROUPS, 2), dtype=np.int64)
        self.beats = None


def process_block(samples, coef, bank_function=bank_of, output_rows=OUTPUT_ROWS,
                  exponent_limit=EXPONENT_LIMIT):
    samples = np.asarray(samples, dtype=np.int64)
    coef = coef_halves(coef) if np.asarray(coef).ndim == 1 else coef
    spectra = SpectraSet(bank_function)
    spectra.load_samples(samples)
    result = BlockResult()

    # range fft, one shift per block
    shift = shift_from_peak(peak_of(samples))
    for s in range(8):
        result.range_shifts.append(shift)
        peaks = run_stage(spectra, range_slots(s), coef, (shift, shift), within=(s == 7))
        shift = shift_from_peak(peaks[0] | peaks[1])

    # matched filter
    result.matched_filter_shift = shift
    peaks = run_matched_filter(spectra, coef, shift)

    # spatial fft, one shift per band
    shifts = [shift_from_peak(peak) for peak in peaks]
    for t in range(4):
        for h in range(2):
            result.spatial_shifts[h].append(shifts[h])
        peaks = run_stage(spectra, spatial_slots(t), coef, shifts)
        shifts = [shift_from_peak(peak) for peak in peaks]
    spatial_out = shifts

    # inverse fft, one shift per group and band
    for g in range(GROUPS):
        shifts = spatial_out
        for u in range(7):
            for h in range(2):
                result.inverse_shifts[g][h].append(shifts[h])
            peaks = run_stage(spectra, inverse_slots(g, u), coef, shifts, dit=True)
            shifts = [shift_from_peak(peak) for peak in peaks]

    common = sum(result.range_shifts) + result.matched_filter_shift + 1
    for g in range(GROUPS):
        for h in range(2):
            exponent = common + sum(result.spatial_shifts[h]) + sum(result.inverse_shifts[g][h])
            if exponent >= exponent_limit:
                raise AssertionError(f"exponent {exponent} of group {g} band {h} out of range")
            result.exponents[g, h] = exponent

    result.beats = read_beats(spectra, result.exponents, output_rows)
    return result


def read_beats(spectra, exponents, output_rows=OUTPUT_ROWS):
    beats = []
    for g in range(GROUPS):
        for e in (2 * g, 2 * g + 1):
            beam = bitrev(e, 4)
            for rr in output_rows:
                words = np.array([[e, rr, w] for w in range(4)])
                values = output_round(spectra.read(words))
                for w in range(4):
                    for h in range(2):
                        i, q = (int(v) & 0x7FFF for v in values[w, h])
                        beats.append((int(exponents[g, h]) << 35) | (h << 34) | (beam << 30) | (q << 15) | i)
    return np.array(beats, dtype=np.uint64)


# beats and streams

def signed(value, bits):
    value = np.asarray(value, dtype=np.int64)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def beat_fields(beats):
    beats = np.asarray(beats, dtype=np.uint64).astype(np.int64)
    return {
        "exponent": (beats >> 35) & 0x1F,
        "band": (beats >> 34) & 1,
        "beam": (beats >> 30) & 0xF,
        "q": signed((beats >> 15) & 0x7FFF, 15),
        "i": signed(beats & 0x7FFF, 15),
    }


def beats_to_values(beats):
    # values in input lsb, indexed by beam, band and range sample
    fields = beat_fields(beats)
    count = len(beats) // 32
    values = np.zeros((ELEMENTS, 2, count), dtype=complex)
    scale = np.ldexp(1.0, fields["exponent"])
    complex_values = (fields["i"] + 1j * fields["q"]) * scale
    index = np.arange(len(beats))
    sample = (index // 2) % count
    values[fields["beam"], fields["band"], sample] = complex_values
    return values


class InputWriter:
    def __init__(self):
        self.overlap = np.zeros((ROWS, 2, 2), dtype=np.int64)

    def restart(self):
        self.overlap[:] = 0

    def form_block(self, new_samples):
        # overlap word 32e + m holds samples 192 + 2m and 193 + 2m of element e
        block = np.zeros((ELEMENTS, BLOCK, 2), dtype=np.int64)
        block[:, :OVERLAP] = self.overlap.reshape(ELEMENTS, OVERLAP, 2)
        block[:, OVERLAP:] = new_samples
        self.overlap[:] = block[:, BLOCK - OVERLAP:].reshape(ROWS, 2, 2)
        return block


def stream_blocks(stream, start):
    # stream holds (i, q) by time and element, and the first block starts with zero overlap
    writer = InputWriter()
    blocks = []
    first = start
    while first + ADVANCE <= stream.shape[0]:
        blocks.append(writer.form_block(stream[first:first + ADVANCE].transpose(1, 0, 2)))
        first += ADVANCE
    return blocks


def process_stream(stream, start, coef, **options):
    return [process_block(block, coef, **options) for block in stream_blocks(stream, start)]
