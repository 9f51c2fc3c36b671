import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

import bfi_model
import coef_tables
import gen_vectors
import schedule
from bfi_model import parity
from coef_tables import bitrev

# error bounds against the float reference, in output lsb times 2**exponent
# the shifts round toward minus infinity, and their bias collects in beam 0, band 0, range sample 0, which sets the
# scene bound for beams of small exponent
RANDOM_MAX_ERROR = 64
SCENE_MAX_ERROR = 256
RMS_ERROR = 16


@pytest.fixture(scope="module")
def image():
    return coef_tables.build_image("main")


@pytest.fixture(scope="module")
def scene():
    return gen_vectors.scene_stream()


@pytest.fixture(scope="module")
def scene_results(scene, image):
    return bfi_model.process_stream(scene, 0, image)


def float_reference(block, image):
    coef = bfi_model.coef_halves(image)
    x = block[..., 0] + 1j * block[..., 1]
    replica = np.zeros(256, dtype=complex)
    for j in range(128):
        low = bitrev(8 * (j >> 2) + 2 * (j & 3), 8)
        replica[low] = complex(*coef[coef_tables.REPLICA_BASE + j, 0])
        replica[low + 128] = complex(*coef[coef_tables.REPLICA_BASE + j, 1])
    shading = coef[coef_tables.SHADING_BASE:coef_tables.SHADING_BASE + 16, :, 0] / 32768
    band_shading = np.where(np.arange(256) < 128, shading[:, :1], shading[:, 1:])
    spectra = np.fft.fft(x, axis=1) * np.conj(replica / 32768) * band_shading
    beams = np.fft.fft(spectra, axis=0)
    return np.stack([128 * np.fft.ifft(beams[:, 128 * h:128 * h + 128], axis=1)[:, :96] for h in range(2)], axis=1)


def errors_in_lsb(block, model_image, reference_image):
    result = bfi_model.process_block(block, model_image)
    values = bfi_model.beats_to_values(result.beats)
    exponent = np.zeros((16, 2), dtype=np.int64)
    for g in range(bfi_model.GROUPS):
        for e in (2 * g, 2 * g + 1):
            exponent[bitrev(e, 4)] = result.exponents[g]
    error = np.abs(values - float_reference(block, reference_image)) / np.ldexp(1.0, exponent)[..., None]
    return error.max(), np.sqrt(np.mean(error ** 2))


def within_bound(block, image, max_error, reference_image=None):
    largest, rms = errors_in_lsb(block, image, image if reference_image is None else reference_image)
    return largest <= max_error and rms <= RMS_ERROR


# arithmetic against the float reference

@pytest.mark.parametrize("amplitude", [32767, 12000, 900, 60])
def test_random_blocks(image, amplitude):
    rng = np.random.default_rng(amplitude)
    block = rng.integers(-amplitude, amplitude + 1, (16, 256, 2))
    assert within_bound(block, image, RANDOM_MAX_ERROR)


@pytest.mark.parametrize("start", gen_vectors.STARTS)
def test_chirp_blocks(scene, image, start):
    for block in bfi_model.stream_blocks(scene, start):
        assert within_bound(block, image, SCENE_MAX_ERROR)


def test_fullscale_blocks(image):
    for block in bfi_model.stream_blocks(gen_vectors.fullscale_stream(), 0):
        result = bfi_model.process_block(block, image)
        assert result.range_shifts[0] == 2
        assert within_bound(block, image, SCENE_MAX_ERROR)


def test_float_check_fails_on_wrong_twiddle(scene, image):
    wrong = image.copy()
    start = coef_tables.RANGE_TWIDDLE_BASE + coef_tables.RANGE_OFFSETS[1]
    wrong[start:start + 32] = np.roll(wrong[start:start + 32], 1)
    block = bfi_model.stream_blocks(scene, 0)[2]
    assert within_bound(block, image, SCENE_MAX_ERROR)
    assert not within_bound(block, wrong, SCENE_MAX_ERROR, reference_image=image)


# model checks

def test_exponent_check(scene, image):
    block = bfi_model.stream_blocks(scene, 0)[4]
    assert bfi_model.process_block(block, image).exponents.max() < bfi_model.EXPONENT_LIMIT
    with pytest.raises(AssertionError):
        bfi_model.process_block(block, image, exponent_limit=8)


def test_slot_bank_check(image):
    block = np.zeros((16, 256, 2), dtype=np.int64)
    with pytest.raises(AssertionError):
        bfi_model.process_block(block, image, bank_function=lambda e, rr, w: np.asarray(w) ^ (parity(e) << 1))


def test_beat_order(scene_results):
    fields = bfi_model.beat_fields(scene_results[0].beats)
    beams = fields["beam"].reshape(16, 192)[:, 0]
    assert beams.tolist() == [bitrev(e, 4) for e in range(16)]
    assert fields["band"][:4].tolist() == [0, 1, 0, 1]


# an echo that starts near the end of a block must peak in the next one

def echo_location(results, band, beam, output_rows=bfi_model.OUTPUT_ROWS):
    first = 4 * output_rows[0]
    best = (0.0, None)
    for k, result in enumerate(results):
        values = np.abs(bfi_model.beats_to_values(result.beats))
        n = int(np.argmax(values[beam, band]))
        if values[beam, band, n] > best[0]:
            strongest_beam = int(np.argmax(values[:, band, n]))
            best = (values[beam, band, n], (k, strongest_beam, first + n))
    return best[1]


def straddling_echo_found(results, output_rows=bfi_model.OUTPUT_ROWS):
    start, band, beam, _, _ = gen_vectors.STRADDLING_ECHO
    block = (start + bfi_model.OVERLAP) // bfi_model.ADVANCE
    position = start + bfi_model.OVERLAP - bfi_model.ADVANCE * block
    return echo_location(results, band, int(beam), output_rows) == (block, int(beam), position // 2)


def test_straddling_echo(scene_results):
    start = gen_vectors.STRADDLING_ECHO[0]
    assert start + bfi_model.OVERLAP - bfi_model.ADVANCE * 3 == 240
    assert straddling_echo_found(scene_results)


def test_straddling_echo_check_fails_on_wrong_discard_end(scene, image):
    wrong_rows = range(8, 32)
    results = bfi_model.process_stream(scene, 0, image, output_rows=wrong_rows)
    assert not straddling_echo_found(results, wrong_rows)


# schedule

@pytest.fixture(scope="module", params=[2, 1])
def replay(request):
    return schedule.Replay(request.param).run()


def test_schedule(replay):
    assert replay.violations == []
    assert replay.same_bank_cycles == 0
    assert replay.max_coef_per_cycle == 1
    assert replay.max_coef_per_two_cycles == 1
    if replay.units == 2:
        assert replay.block_cycles <= schedule.BLOCK_CYCLE_LIMIT


def test_schedule_bank_check_fails_on_wrong_bank_function():
    replay = schedule.Replay(2, bank_function=lambda e, rr, w: np.asarray(w) ^ (parity(e) << 1)).run()
    assert replay.same_bank_cycles > 0
    assert replay.violations


def test_schedule_coefficient_check_fails_on_two_words_per_slot():
    replay = schedule.Replay(2, twiddle_reads_per_slot=2).run()
    assert replay.max_coef_per_two_cycles == 2
    assert replay.violations


def test_schedule_any_slot_order():
    replay = schedule.Replay(2, slot_order=lambda kind, stage, slots: slots[::-1]).run()
    assert replay.violations == []


def test_schedule_shift_check_fails_on_short_gap():
    replay = schedule.Replay(1, stage_gap=10).run()
    assert any("before the last write-back" in violation for violation in replay.violations)


def test_schedule_write_back_check_fails_on_early_read():
    def reverse_last_range_stage(kind, stage, slots):
        return slots[::-1] if (kind, stage) == ("range", 7) else slots

    replay = schedule.Replay(2, stage_gap=2, slot_order=reverse_last_range_stage).run()
    assert any("while its write-back" in violation for violation in replay.violations)


def test_schedule_layout_check_fails_on_wrong_twiddles(image):
    wrong = image.copy()
    start = coef_tables.INVERSE_TWIDDLE_BASE + coef_tables.INVERSE_OFFSETS[3]
    wrong[start:start + 8] = wrong[start:start + 8][::-1]
    replay = schedule.Replay(2, image=wrong).run()
    assert any("inverse pass" in violation for violation in replay.violations)


# generated files

def first_difference(text, path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    expected = text.splitlines()
    for number, (line, wanted) in enumerate(zip(lines, expected), start=1):
        if line != wanted:
            return number
    return None if len(lines) == len(expected) else min(len(lines), len(expected)) + 1


@pytest.fixture(scope="module")
def producers():
    return gen_vectors.producers()


@pytest.mark.parametrize("name", ["coef.hex", "coef_alt.hex", "stream.hex", "expect_s0.hex", "expect_s300.hex",
                                  "expect_s600.hex", "expect_s900.hex", "fullscale_stream.hex",
                                  "fullscale_expect_s0.hex"])
def test_vector_files_current(producers, name):
    assert first_difference(producers[name](), os.path.join(gen_vectors.CASES, name)) is None


def test_vector_check_fails_on_changed_line(producers, tmp_path):
    text = producers["coef.hex"]()
    lines = text.splitlines()
    lines[100] = f"{int(lines[100], 16) ^ 1:016x}"
    path = tmp_path / "coef.hex"
    path.write_text("\n".join(lines) + "\n")
    assert first_difference(text, path) == 101
