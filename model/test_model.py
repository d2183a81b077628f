"""Tests of the ifdfe reference model (pytest, or run directly)."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ifdfe_model as model
import stimulus

# Pass 2 with its own reliability must not trail pass 1 at all.
QUANTIZATION_MARGIN_DB = 0.0

# With a forced reliability, bit-exact pass 2 trails pass 1 by up to 0.1 dB
# (0.2 dB on single blocks) on h = [1, 0.9] at 30 dB with QPSK, where the
# analytic gain is about 0.1 dB. This is a known weakness, listed in the
# design review, and the bound below only keeps it from growing.
FORCED_RELIABILITY_MARGIN_DB = 0.25

F3_CHANNELS = [
    ([0.78, 0.62], 20.0),
    ([1.0, 0.9], 30.0),
    ([0.5, 0.5], 25.0),
    ([0.6, 0.5, 0.3], 20.0),
    ([1.0, 0.9], 20.0),
    ([0.407, 0.815, 0.407], 25.0),
    ([1.0, -0.5j], 15.0),
]


def run_block(rng, h, snr_db, qam16, two_pass=True, noisy=True):
    beta = stimulus.beta_from_snr(snr_db)
    symbols = stimulus.random_symbols(rng, model.POINTS, qam16)
    samples = stimulus.received_block(rng, h, symbols, beta if noisy else 0.0)
    channel = stimulus.quantize_channel(h)
    result = model.equalize_block(samples, channel, stimulus.noise_code(beta), two_pass, qam16)
    return symbols, samples, channel, result


def to_db(ratio):
    return 10.0 * math.log10(ratio)


# Layout and twiddles

def test_bank_mapping_is_conflict_free():
    for stage in range(model.STAGES):
        span = 4 ** (model.STAGES - 1 - stage)
        for region in range(4):
            for base in range(0, model.POINTS, 4 * span):
                for j in range(span):
                    banks = {model.bank_of(base + j + q * span, region) for q in range(4)}
                    assert len(banks) == 4
    for k in range(model.POINTS):
        assert model.digit_sum(model.digit_reverse(k)) == model.digit_sum(k)
    for k in range(model.POINTS):
        assert model.bank_of(k, model.REGION_A) != model.bank_of(k, model.REGION_B)


def test_twiddle_values():
    assert model.twiddle(0, False) == (16384, 0)
    assert model.twiddle(64, False) == (0, -16384)
    assert model.twiddle(64, True) == (0, 16384)
    assert model.twiddle(32, False) == (11585, -11585)
    assert model.twiddle(128, True) == (-16384, 0)


# Transforms against numpy

def error_bound(points, inverse):
    """Worst-case error of the fixed-point transform in LSB (complex magnitude)."""
    shifts = model.INVERSE_SHIFTS if inverse else model.FORWARD_SHIFTS
    twiddle_error = math.sqrt(2.0) * 0.5 / 16384.0
    rounding = math.sqrt(2.0) * 0.5
    bound = 0.0
    stage_input = points
    for stage in range(model.STAGES):
        peak = max(math.hypot(i, q) for i, q in stage_input)
        gain = 4.0 / 2 ** shifts[stage]
        bound = bound * gain + rounding + twiddle_error * peak * gain
        stage_input = model.transform_stage(stage_input, stage, inverse)
    return bound


def test_forward_transform_matches_numpy():
    rng = np.random.default_rng(11)
    for _ in range(4):
        samples = [(int(i), int(q)) for i, q in rng.integers(-2047, 2048, size=(model.POINTS, 2))]
        points = model.load_block(samples)
        result = stimulus.as_complex(model.natural_order(model.transform(points, False)))
        reference = np.fft.fft(stimulus.as_complex(points)) / 256.0
        error = np.max(np.abs(result - reference))
        bound = error_bound(points, False)
        assert bound < 8.0
        assert error <= bound, (error, bound)


def test_inverse_transform_matches_numpy():
    rng = np.random.default_rng(12)
    for _ in range(4):
        points = [(int(i), int(q)) for i, q in rng.integers(-4000, 4001, size=(model.POINTS, 2))]
        result = stimulus.as_complex(model.natural_order(model.transform(points, True)))
        reference = np.fft.ifft(stimulus.as_complex(points)) * model.POINTS / 64.0
        error = np.max(np.abs(result - reference))
        bound = error_bound(points, True)
        assert bound < 8.0
        assert error <= bound, (error, bound)


# Pass 2 against pass 1 (design review F3)

def analytic_sinr_db(channel, noise, rho):
    """SINR at z for correct past decisions, taps 1..4 cancelled in proportion to rho."""
    weights = model.coefficients(channel, noise, rho)
    response = stimulus.as_complex(channel) / 1024.0
    feedforward = stimulus.as_complex(weights) / 256.0
    taps = np.fft.ifft(feedforward * response)
    residual = np.ones(model.POINTS)
    residual[0] = 0.0
    residual[1:model.FB_TAPS + 1] = (1.0 - rho / 256.0) ** 2
    interference = np.sum(residual * np.abs(taps) ** 2)
    noise_power = noise / 65536.0 * np.mean(np.abs(feedforward) ** 2)
    return to_db(taps[0].real ** 2 / (interference + noise_power))


def test_pass2_analytic_sinr_never_below_pass1():
    for h, snr_db in F3_CHANNELS:
        channel = stimulus.quantize_channel(h)
        noise = stimulus.noise_code(stimulus.beta_from_snr(snr_db))
        first = analytic_sinr_db(channel, noise, 0)
        for rho in range(0, 256, 5):
            second = analytic_sinr_db(channel, noise, rho)
            assert second >= first - 0.005, (h, snr_db, rho, first, second)


def test_pass2_analytic_sinr_of_review_case():
    channel = stimulus.quantize_channel([0.78, 0.62])
    noise = stimulus.noise_code(stimulus.beta_from_snr(20.0))
    assert abs(analytic_sinr_db(channel, noise, 0) - 14.1) < 0.1
    assert analytic_sinr_db(channel, noise, 243) > 14.3


def test_pass2_bit_exact_not_below_pass1():
    rng = np.random.default_rng(21)
    for h, snr_db in F3_CHANNELS[:4]:
        for qam16 in (False, True):
            energy = np.zeros(3)
            errors = [0, 0]
            for _ in range(8):
                symbols, _, _, result = run_block(rng, h, snr_db, qam16)
                for index, outcome in enumerate(result.passes):
                    signal, error = stimulus.error_energy(outcome.z, symbols, qam16)
                    energy[0] += signal / 2
                    energy[1 + index] += error
                    errors[index] += stimulus.symbol_errors(outcome.z, symbols, qam16)
            first = to_db(energy[0] / energy[1])
            second = to_db(energy[0] / energy[2])
            assert second >= first - QUANTIZATION_MARGIN_DB, (h, snr_db, qam16, first, second)
            assert errors[1] <= 1.2 * errors[0] + 4, (h, snr_db, qam16, errors)


def test_pass2_bit_exact_over_forced_reliability():
    rng = np.random.default_rng(22)
    for h, snr_db in F3_CHANNELS[:2]:
        for qam16 in (False, True):
            symbols, samples, channel, result = run_block(rng, h, snr_db, qam16, two_pass=False)
            spectrum = result.spectrum
            first = result.passes[0]
            noise = stimulus.noise_code(stimulus.beta_from_snr(snr_db))
            signal, error = stimulus.error_energy(first.z, symbols, qam16)
            first_db = to_db(signal / error)
            for rho in (64, 128, 192, 255):
                second = model.run_pass(spectrum, channel, noise, rho, qam16, first.soft, first.constants)
                signal, error = stimulus.error_energy(second.z, symbols, qam16)
                assert to_db(signal / error) >= first_db - FORCED_RELIABILITY_MARGIN_DB, (h, qam16, rho)


# Constellation scale of 16QAM

def test_qam16_scale_is_fixed_across_sinr():
    rng = np.random.default_rng(31)
    for snr_db, slope_class in ((12.0, 2), (17.0, 3)):
        symbols, _, _, result = run_block(rng, [1.0], snr_db, True, two_pass=False, noisy=False)
        outcome = result.passes[0]
        assert outcome.constants.slope_class == slope_class
        soft = np.array([s[0] for s in outcome.soft])
        llr = np.array([[model.to_signed(w >> shift, 6) for shift in (0, 6)] for w in outcome.llr_words])
        level = np.rint(symbols.real * math.sqrt(10.0))
        assert np.all(np.abs(soft[level == 1] - 32) <= 2)
        assert np.all(np.abs(soft[level == 3] - 96) <= 2)
        assert np.all(np.abs(soft[level == -1] + 32) <= 2)
        assert np.all(llr[level == 1, 0] > 0) and np.all(llr[level == 1, 1] > 0)
        assert np.all(llr[level == 3, 0] > 0) and np.all(llr[level == 3, 1] < 0)

    gq = {}
    for snr_db in (12.0, 17.0):
        symbols, _, _, result = run_block(rng, [1.0], snr_db, True, two_pass=False)
        outcome = result.passes[0]
        soft = np.array([s[0] for s in outcome.soft])
        level = np.rint(symbols.real * math.sqrt(10.0))
        assert abs(np.mean(soft[level == 1]) - 32) < 6, snr_db
        assert abs(np.mean(soft[level == 3]) - 96) < 6, snr_db
        gq[snr_db] = outcome.constants.gq
    assert gq[17.0] > 2 * gq[12.0]


# Limits (design review F6)

def test_weights_bounded_at_worst_case():
    channel = [(k, 0) for k in range(128)] + [(-k, k) for k in range(128)]
    for rho in (0, 128, 255):
        weights = model.coefficients(channel, 0, rho)
        largest = max(max(abs(wr), abs(wi)) for wr, wi in weights)
        beta = model.BETA_FLOOR / 65536.0
        one_minus_a = (256 - rho * rho // 512) / 256.0
        peak = 256.0 / (2.0 * math.sqrt(beta * one_minus_a))
        assert 0.9 * peak < largest < 46 * 256, (rho, largest, peak)
        assert weights[0] == (0, 0)


def test_zero_noise_variance_decides_correctly():
    rng = np.random.default_rng(41)
    for qam16 in (False, True):
        for _ in range(2):
            h = stimulus.mild_channel(rng)
            symbols = stimulus.random_symbols(rng, model.POINTS, qam16)
            samples = stimulus.received_block(rng, h, symbols, 0.0)
            result = model.equalize_block(samples, stimulus.quantize_channel(h), 0, True, qam16)
            for outcome in result.passes:
                assert stimulus.symbol_errors(outcome.z, symbols, qam16) == 0
            assert result.passes[0].rho >= 240


def test_spectral_null():
    rng = np.random.default_rng(42)
    channel = stimulus.quantize_channel([0.5, 0.5])
    assert channel[128] == (0, 0)
    weights = model.coefficients(channel, stimulus.noise_code(stimulus.beta_from_snr(25.0)), 0)
    assert weights[128] == (0, 0)
    errors = [0, 0]
    for _ in range(3):
        symbols, _, _, result = run_block(rng, [0.5, 0.5], 25.0, False)
        for index, outcome in enumerate(result.passes):
            errors[index] += stimulus.symbol_errors(outcome.z, symbols, False)
    assert errors[0] <= 3 and errors[1] <= 3, errors


def test_full_scale_inputs():
    rng = np.random.default_rng(43)
    h = [6.0]
    symbols, samples, channel, result = run_block(rng, h, 30.0, False)
    assert all(abs(i) == 2047 and abs(q) == 2047 for i, q in samples)
    assert channel[0] == (2047, 0)
    for outcome in result.passes:
        assert stimulus.symbol_errors(outcome.z, symbols, False) == 0
        assert max(abs(s) for pair in outcome.soft for s in pair) == 32
    spectrum = stimulus.as_complex(result.spectrum)
    assert np.max(np.abs(spectrum.real)) < 32767 and np.max(np.abs(spectrum.imag)) < 32767


# Port rules

def sample_word(point, start=0, last=0):
    return (model.pack_iq(point), start, last)


def test_stream_rules():
    rng = np.random.default_rng(51)
    points = [(int(i), int(q)) for i, q in rng.integers(-600, 600, size=(1400, 2))]
    stream = [sample_word(p) for p in points[:5]]
    stream.append(sample_word(points[5], start=1))
    stream += [sample_word(p) for p in points[6:6 + 255 + 100]]
    stream.append(sample_word(points[361], last=1))
    stream.append(sample_word(points[362], start=1))
    stream += [sample_word(p) for p in points[363:363 + 40]]
    stream.append(sample_word(points[403], start=1))
    stream += [sample_word(p) for p in points[404:404 + 255]]
    stream.append(sample_word(points[659], start=1, last=1))
    configs = [(1, 0), (0, 0), (0, 1), (0, 0)]

    blocks, bursts, errors = model.split_blocks(stream, configs, 254)
    assert [len(b.samples) for b in blocks] == [256, 101, 41, 256, 1]
    assert [b.last for b in blocks] == [False, True, True, False, True]
    assert [b.burst.tag for b in blocks] == [254, 254, 255, 0, 1]
    assert (errors.unopened, errors.short, errors.nolast) == (5, 3, 1)
    assert blocks[1].samples[100] == points[361]

    channel = stimulus.quantize_channel([1.0, 0.2])
    channel_beats = [(model.pack_iq(c), 655 if k == 0 else 0xFFFF) for k, c in enumerate(channel)] * len(bursts)
    beats = model.expected_llr_beats(stream, channel_beats, configs, 254)
    assert len(beats) == 128 + 128 + 128 + 256 + 128
    assert [n for n, beat in enumerate(beats) if beat[0]] == [255, 383, 767]
    assert beats[0][1] == 254 and beats[-1][1] == 1

    single = model.equalize_block(blocks[0].samples, channel, 655, True, False)
    words = single.llr_words
    assert beats[5][2] == (words[10] & 0xFFF) | ((words[11] & 0xFFF) << 12)


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
