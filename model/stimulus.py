"""Synthetic bursts for the model tests and the testbench vectors."""

import numpy as np

import ifdfe_model as model

AMPLITUDE = 512
SAMPLE_LIMIT = 2047
CHANNEL_LIMIT = 2047

QPSK_LEVELS = np.array([-1.0, 1.0]) / np.sqrt(2.0)
QAM16_LEVELS = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(10.0)


def levels(qam16):
    return QAM16_LEVELS if qam16 else QPSK_LEVELS


def code_per_unit(qam16):
    """Loop codes per unit of symbol amplitude (one level is 32 codes)."""
    return 32.0 * np.sqrt(10.0 if qam16 else 2.0)


def beta_from_snr(snr_db):
    return 10.0 ** (-snr_db / 10.0)


def noise_code(beta):
    return int(round(65536.0 * beta))


def random_symbols(rng, count, qam16):
    axis = levels(qam16)
    return rng.choice(axis, count) + 1j * rng.choice(axis, count)


def channel_response(h):
    return np.fft.fft(np.asarray(h, dtype=complex), model.POINTS)


def quantize_channel(h):
    response = np.clip(np.rint(1024.0 * channel_response(h)), -CHANNEL_LIMIT, CHANNEL_LIMIT)
    return [(int(v.real), int(v.imag)) for v in response]


def received_block(rng, h, symbols, beta):
    """Circular convolution of h with one block, plus complex noise of variance beta."""
    clean = np.fft.ifft(np.fft.fft(symbols) * channel_response(h))
    samples = AMPLITUDE * clean
    if beta > 0:
        sigma = AMPLITUDE * np.sqrt(beta / 2.0)
        samples = samples + sigma * (rng.standard_normal(len(symbols)) + 1j * rng.standard_normal(len(symbols)))
    samples = np.clip(np.rint(samples.real), -SAMPLE_LIMIT, SAMPLE_LIMIT) \
        + 1j * np.clip(np.rint(samples.imag), -SAMPLE_LIMIT, SAMPLE_LIMIT)
    return [(int(v.real), int(v.imag)) for v in samples]


def mild_channel(rng):
    """Three taps, main tap first, echoes at most 0.35 and 0.15, unit energy."""
    taps = np.array([1.0,
                     0.35 * rng.random() * np.exp(2j * np.pi * rng.random()),
                     0.15 * rng.random() * np.exp(2j * np.pi * rng.random())])
    return taps / np.linalg.norm(taps)


def as_complex(values):
    return np.array([i + 1j * q for i, q in values])


def hard_decisions(z, qam16):
    """Nearest level index per axis of loop values z."""
    axis = levels(qam16) * code_per_unit(qam16)
    values = as_complex(z)
    real = np.argmin(np.abs(values.real[:, None] - axis[None, :]), axis=1)
    imag = np.argmin(np.abs(values.imag[:, None] - axis[None, :]), axis=1)
    return real, imag


def symbol_errors(z, symbols, qam16):
    axis = levels(qam16)
    real, imag = hard_decisions(z, qam16)
    sent_real = np.argmin(np.abs(symbols.real[:, None] - axis[None, :]), axis=1)
    sent_imag = np.argmin(np.abs(symbols.imag[:, None] - axis[None, :]), axis=1)
    return int(np.sum((real != sent_real) | (imag != sent_imag)))


def error_energy(z, symbols, qam16):
    """Signal and error energy of loop values against the sent symbols."""
    reference = symbols * code_per_unit(qam16)
    return float(np.sum(np.abs(reference) ** 2)), float(np.sum(np.abs(as_complex(z) - reference) ** 2))
