#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from bfi_model import butterfly, cmulconj, magnitude_code, rmul  # noqa: E402

BUTTERFLY_FIELDS = (
    ("bank_word", 256), ("x_select", 4), ("y_select", 4), ("mode", 4), ("shift", 4), ("twiddle", 64),
    ("gap", 8), ("x_result", 128), ("y_result", 128), ("level", 8),
)

MF_FIELDS = (
    ("bank_word", 256), ("word_bank", 8), ("shift", 4), ("replica", 256), ("shading", 64), ("gap", 8),
    ("out_row", 256), ("level", 4),
)


def pack(fields, values):
    record = 0
    for name, width in fields:
        value = int(values[name])
        assert 0 <= value < (1 << width), name
        record = (record << width) | value
    return f"{record:0{sum(width for _, width in fields) // 4}x}"


def to_field(value):
    return int(value) & 0xFFFF


def from_field(field):
    field &= 0xFFFF
    return field - 0x10000 if field & 0x8000 else field


def pack_half(value):
    return (to_field(value[1]) << 16) | to_field(value[0])


def unpack_half(word, half):
    return np.array([from_field(word >> (32 * half)), from_field(word >> (32 * half + 16))], dtype=np.int64)


def pack_word(half0, half1):
    return (pack_half(half1) << 32) | pack_half(half0)


def join_words(words):
    joined = 0
    for index, word in enumerate(words):
        joined |= word << (64 * index)
    return joined


def level(words, half):
    peak = 0
    for word in words:
        peak |= int(np.bitwise_or.reduce(magnitude_code(unpack_half(word, half))))
    return (peak >> 13) & 3


def component(rng, shift):
    # components that the shift rule allows for this shift, with the ends drawn often
    low, high = -(1 << (13 + shift)), (1 << (13 + shift)) - 1
    if rng.random() < 0.1:
        return int(rng.choice([low, high, 0, -1]))
    return int(rng.integers(low, high + 1))


def coefficient(rng):
    choice = rng.random()
    if choice < 0.7:
        angle = rng.uniform(0, 2 * np.pi)
        return np.clip(np.rint(32768 * np.array([np.cos(angle), np.sin(angle)])), -32768, 32767).astype(np.int64)
    if choice < 0.9:
        return rng.integers(-32768, 32768, size=2)
    return rng.choice([-32768, 32767, 0, 1, -1], size=2)


def gap(rng):
    choice = rng.random()
    if choice < 0.6:
        return 0
    if choice < 0.85:
        return int(rng.integers(1, 4))
    return int(rng.integers(4, 21))


def butterfly_slot(rng, within, dit, shifts, override=None):
    half_shift = [shifts[0], shifts[0]] if within else list(shifts)
    banks = [[np.array([component(rng, half_shift[h]), component(rng, half_shift[h])]) for h in range(2)]
             for _ in range(4)]
    x_select = [int(rng.integers(0, 4)) for _ in range(2)]
    y_select = [int(rng.integers(0, 4)) for _ in range(2)]
    twiddles = [coefficient(rng), coefficient(rng)]
    if override:
        override(banks, x_select, y_select, twiddles)

    x_results, y_results, levels = [], [], []
    for pair in range(2):
        x = [value.copy() for value in banks[x_select[pair]]]
        y = [value.copy() for value in banks[y_select[pair]]]
        if within:
            for word in (x, y):
                word[0], word[1] = butterfly(word[0], word[1], twiddles[0], shifts[0], dit)
        else:
            for h in range(2):
                x[h], y[h] = butterfly(x[h], y[h], twiddles[h], shifts[h], dit)
        x_word, y_word = pack_word(*x), pack_word(*y)
        x_results.append(x_word)
        y_results.append(y_word)
        levels.append(level([x_word, y_word], 0) | (level([x_word, y_word], 1) << 2))

    return {
        "bank_word": join_words([pack_word(*bank) for bank in banks]),
        "x_select": x_select[0] | (x_select[1] << 2),
        "y_select": y_select[0] | (y_select[1] << 2),
        "mode": (int(dit) << 1) | int(within),
        "shift": shifts[0] | (shifts[1] << 2),
        "twiddle": pack_word(*twiddles),
        "gap": gap(rng),
        "x_result": join_words(x_results),
        "y_result": join_words(y_results),
        "level": levels[0] | (levels[1] << 4),
    }


def saturation_slots(rng):
    # outside the shift rule but with the multiplier operand inside [-2**14, 2**14], and with banks 0 and 1
    # used by pair 0 alone so that the large values meet no other pairing
    def place(a, b, twiddle=None):
        def override(banks, x_select, y_select, twiddles):
            x_select[:] = [0, 2]
            y_select[:] = [1, 3]
            for h in range(2):
                banks[0][h] = np.array(a)
                banks[1][h] = np.array(b)
                if twiddle is not None:
                    twiddles[h] = np.array(twiddle)
        return override

    slots = []
    for _ in range(4):
        slots.append(butterfly_slot(rng, False, False, (0, 0), place([20000, -20000], [20000, -20000])))
        slots.append(butterfly_slot(rng, False, True, (0, 0), place([32767, -32768], [8191, -8192], [32767, 0])))
        slots.append(butterfly_slot(rng, False, False, (0, 0), place([-8192, 8192], [8192, -8192], [-32768, -32768])))
    return slots


def butterfly_vectors(rng, count):
    records = saturation_slots(rng)
    while len(records) < count:
        within = bool(rng.integers(0, 2))
        dit = bool(rng.integers(0, 2))
        shifts = (int(rng.integers(0, 3)), int(rng.integers(0, 3)))
        records.append(butterfly_slot(rng, within, dit, shifts))
    return [pack(BUTTERFLY_FIELDS, record) for record in records]


def sample(rng):
    if rng.random() < 0.1:
        return rng.choice([-32768, 32767, 0, -1], size=2)
    return rng.integers(-32768, 32768, size=2)


def weight(rng):
    if rng.random() < 0.8:
        return int(rng.integers(0, 32768))
    return int(rng.choice([-32768, 32767, int(rng.integers(-32768, 0))]))


def mf_row(rng):
    banks = [[sample(rng), sample(rng)] for _ in range(4)]
    word_bank = [int(rng.integers(0, 4)) for _ in range(4)]
    replica = [[coefficient(rng), coefficient(rng)] for _ in range(4)]
    weights = [weight(rng), weight(rng)]
    shift = int(rng.integers(0, 3))

    results = []
    for word in range(4):
        halves = [rmul(cmulconj(banks[word_bank[word]][h] >> shift, replica[word][h]), weights[h]) for h in range(2)]
        results.append(pack_word(*halves))
    unused = [int(value) for value in rng.integers(0, 1 << 16, size=2)]
    shading = ((unused[1] << 48) | (to_field(weights[1]) << 32) | (unused[0] << 16) | to_field(weights[0]))

    return {
        "bank_word": join_words([pack_word(*bank) for bank in banks]),
        "word_bank": sum(bank << (2 * word) for word, bank in enumerate(word_bank)),
        "shift": shift,
        "replica": join_words([pack_word(*value) for value in replica]),
        "shading": shading,
        "gap": gap(rng),
        "out_row": join_words(results),
        "level": level(results, 0) | (level(results, 1) << 2),
    }


def mf_vectors(rng, count):
    return [pack(MF_FIELDS, mf_row(rng)) for _ in range(count)]


def main():
    parser = argparse.ArgumentParser(description="stimulus and expected results for the datapath unit benches")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=3000)
    parser.add_argument("--rows", type=int, default=2000)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "butterfly.hex").write_text("\n".join(butterfly_vectors(rng, args.slots)) + "\n")
    (args.out / "mf_multiplier.hex").write_text("\n".join(mf_vectors(rng, args.rows)) + "\n")


if __name__ == "__main__":
    main()
