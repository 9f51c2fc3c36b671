import numpy as np

WORDS = 512
FFT_POINTS = 256
ELEMENTS = 16

REPLICA_BASE = 0
SHADING_BASE = 128
RANGE_TWIDDLE_BASE = 144
SPATIAL_TWIDDLE_BASE = 272
INVERSE_TWIDDLE_BASE = 287
UNUSED_BASE = 414

RANGE_OFFSETS = (0, 64, 96, 112, 120, 124, 126, 127)
SPATIAL_OFFSETS = (0, 8, 12, 14)
INVERSE_OFFSETS = (0, 1, 3, 7, 15, 31, 63)


def twiddle(points, k):
    return np.exp(-2j * np.pi * k / points)


def quantize(value):
    value = np.asarray(value, dtype=complex)
    real = np.clip(np.rint(value.real * 32768), -32768, 32767).astype(np.int64)
    imag = np.clip(np.rint(value.imag * 32768), -32768, 32767).astype(np.int64)
    return real, imag


def pack_half(real, imag):
    return ((int(imag) & 0xFFFF) << 16) | (int(real) & 0xFFFF)


def pack_word(half0, half1):
    return (pack_half(*half1) << 32) | pack_half(*half0)


def signed16(value):
    value = int(value) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_word(word):
    word = int(word)
    return [(signed16(word >> (32 * h)), signed16(word >> (32 * h + 16))) for h in (0, 1)]


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def chirp(length, start_frequency, stop_frequency, taper=0.2):
    n = np.arange(length)
    rate = (stop_frequency - start_frequency) / length
    phase = 2 * np.pi * (start_frequency * n + 0.5 * rate * n * n)
    window = np.ones(length)
    edge = max(1, int(round(taper * length / 2)))
    ramp = 0.5 - 0.5 * np.cos(np.pi * (np.arange(edge) + 0.5) / edge)
    window[:edge] = ramp
    window[-edge:] = ramp[::-1]
    return window * np.exp(1j * phase)


# (length, start and stop frequency in cycles per sample) of the low and high band chirps
CHIRPS = {
    "main": ((64, 0.06, 0.44), (48, 0.56, 0.94)),
    "alt": ((40, 0.40, 0.10), (60, 0.92, 0.60)),
}


def shading_weights(variant):
    element = np.arange(ELEMENTS)
    if variant == "main":
        low = 0.54 - 0.46 * np.cos(2 * np.pi * (element + 0.5) / ELEMENTS)
        high = 0.42 - 0.5 * np.cos(2 * np.pi * (element + 0.5) / ELEMENTS) + 0.08 * np.cos(4 * np.pi * (element + 0.5) / ELEMENTS)
    else:
        low = np.ones(ELEMENTS)
        high = 0.5 - 0.5 * np.cos(2 * np.pi * (element + 0.5) / ELEMENTS)
    scale = 32767 / 32768
    return np.stack([low / low.max(), high / high.max()]) * scale


def replica_spectrum(variant):
    spectrum = np.zeros(FFT_POINTS, dtype=complex)
    for band, (length, start, stop) in enumerate(CHIRPS[variant]):
        full = np.fft.fft(chirp(length, start, stop), FFT_POINTS)
        part = full[128 * band:128 * band + 128]
        spectrum[128 * band:128 * band + 128] = part * (0.98 / np.abs(part).max())
    return spectrum


def chirp_samples(variant, band):
    length, start, stop = CHIRPS[variant][band]
    return chirp(length, start, stop)


def build_image(variant="main"):
    image = [0] * WORDS

    # replica, one word per row and word of the matched filter
    real, imag = quantize(replica_spectrum(variant))
    for rr in range(32):
        for w in range(4):
            low = bitrev(8 * rr + 2 * w, 8)
            image[REPLICA_BASE + 4 * rr + w] = pack_word((real[low], imag[low]), (real[low + 128], imag[low + 128]))

    # shading, real weights in the I fields
    weights, _ = quantize(shading_weights(variant))
    for e in range(ELEMENTS):
        image[SHADING_BASE + e] = pack_word((weights[0, e], 0), (weights[1, e], 0))

    # range twiddles
    for s, offset in enumerate(RANGE_OFFSETS):
        stride = 2 ** (7 - s)
        for j in range(max(1, stride // 2)):
            if s == 7:
                pair = (twiddle(2, 0), twiddle(2, 0))
            else:
                pair = (twiddle(2 * stride, 2 * j), twiddle(2 * stride, 2 * j + 1))
            image[RANGE_TWIDDLE_BASE + offset + j] = pack_word(quantize(pair[0]), quantize(pair[1]))

    # spatial twiddles
    for t, offset in enumerate(SPATIAL_OFFSETS):
        stride = 2 ** (3 - t)
        for j in range(stride):
            value = quantize(twiddle(2 * stride, j))
            image[SPATIAL_TWIDDLE_BASE + offset + j] = pack_word(value, value)

    # inverse twiddles
    for u, offset in enumerate(INVERSE_OFFSETS):
        stride = 2 ** u
        for j in range(stride):
            value = quantize(twiddle(2 * stride, -j))
            image[INVERSE_TWIDDLE_BASE + offset + j] = pack_word(value, value)

    # rounding may lift a twiddle above magnitude 1 by less than one lsb, which the shifts absorb
    for word in image[REPLICA_BASE:UNUSED_BASE]:
        for real_part, imag_part in unpack_word(word):
            assert real_part * real_part + imag_part * imag_part <= 32769 * 32769
    return np.array(image, dtype=np.uint64)
