import math

import numpy

SAMPLE_BITS = 10
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))


def quantise(value):
    return min(SAMPLE_MAX, max(SAMPLE_MIN, math.floor(value + 0.5)))


def impair(symbols, seed, phase_rad=0.0, freq_cycles_per_symbol=0.0, amplitude=160.0,
           snr_db=None):
    signal = numpy.asarray(symbols, dtype=complex)
    index = numpy.arange(len(signal))
    phase = phase_rad + 2.0 * math.pi * freq_cycles_per_symbol * index
    received = amplitude * signal * numpy.exp(1j * phase)

    # es/n0 against a unit energy symbol, noise split evenly over i and q
    if snr_db is not None:
        generator = numpy.random.default_rng(seed)
        sigma = amplitude * math.sqrt(0.5 * 10.0 ** (-snr_db / 10.0))
        received = received + sigma * (generator.standard_normal(len(signal))
                                       + 1j * generator.standard_normal(len(signal)))

    return [(quantise(value.real), quantise(value.imag)) for value in received]
