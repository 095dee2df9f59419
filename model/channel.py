"""Synthetic upstream symbols for the tests and the vectors."""

import numpy as np

from model import inc_model

N = inc_model.N
DC = N // 2


def class_map(guard_low=96, guard_high=96, pilot_period=32, pilot_offset=16, dc_excluded=True):
    """Subcarrier classes in stream order, lowest frequency first and DC at 1024."""
    classes = np.full(N, inc_model.DATA, dtype=int)
    classes[:guard_low] = inc_model.NULL
    if guard_high:
        classes[N - guard_high:] = inc_model.NULL
    if pilot_period:
        for index in range(pilot_offset % pilot_period, N, pilot_period):
            if classes[index] == inc_model.DATA:
                classes[index] = inc_model.PILOT
    if dc_excluded:
        classes[DC] = inc_model.EXCLUDED
    return classes


def constellation(rng, count, order, rms):
    """Random QPSK (order 4) or 16-QAM (order 16) points at the given RMS magnitude."""
    if order == 4:
        levels = np.array([-1.0, 1.0])
    else:
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
    points = rng.choice(levels, count) + 1j * rng.choice(levels, count)
    return points * rms / np.sqrt(np.mean(np.abs(levels) ** 2) * 2)


def quantize(values):
    """Q1.15 with round to nearest and saturation, as a list of (I, Q) ints."""
    scaled = np.asarray(values) * 32768.0
    re = np.clip(np.round(scaled.real), -32768, 32767).astype(int)
    im = np.clip(np.round(scaled.imag), -32768, 32767).astype(int)
    return list(zip(re.tolist(), im.tolist()))


def make_symbol(rng, classes, impulses=(), order=16, data_rms=0.25, pilot_rms=0.25, noise=0.0,
                data_fixed=None):
    """One received symbol. Returns (samples, classes, pilots, clean).

    impulses is a list of (time position, complex amplitude in full-scale
    units). An impulse of amplitude a adds a * exp(-2 pi j k n / N) to every
    subcarrier k. noise is the standard deviation of each component, added
    on every subcarrier. clean is the quantized symbol without impulses or
    noise, for judging the cancellation.
    """
    classes = np.asarray(classes)
    spectrum = np.zeros(N, dtype=complex)
    data = classes == inc_model.DATA
    pilot = classes == inc_model.PILOT
    if data_fixed is not None:
        spectrum[data] = data_fixed
    else:
        spectrum[data] = constellation(rng, int(data.sum()), order, data_rms)
    spectrum[pilot] = constellation(rng, int(pilot.sum()), 4, pilot_rms)
    clean = spectrum.copy()

    # Impulses in the time domain
    time = np.fft.ifft(spectrum)
    for position, amplitude in impulses:
        time[position % N] += amplitude
    received = np.fft.fft(time)
    if noise:
        received = received + noise * (rng.standard_normal(N) + 1j * rng.standard_normal(N))

    pilots = np.where(pilot, spectrum, 0)
    return quantize(received), [int(c) for c in classes], quantize(pilots), quantize(clean)
