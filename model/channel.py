import math
from dataclasses import dataclass

import numpy as np

from .pawpaw_model import TURN


@dataclass(frozen=True)
class Path:
    delay: float          # grid cells, may be fractional
    amplitude: float      # LSB of the 16-bit samples
    phase: float          # turns, at subcarrier 0


def turns_per_subcarrier(path, cfg):
    return (cfg.start + path.delay * cfg.step) / TURN


def channel(cfg, paths, noise=0.0, rng=None):
    """Matched channel estimate of one antenna as 16-bit I and Q arrays."""
    k = np.arange(cfg.n)
    y = np.zeros(cfg.n, dtype=complex)
    for path in paths:
        tau = turns_per_subcarrier(path, cfg)
        y += path.amplitude * np.exp(2j * math.pi * (path.phase - k * tau))
    if noise:
        rng = rng or np.random.default_rng(0)
        y += noise * (rng.standard_normal(cfg.n) + 1j * rng.standard_normal(cfg.n)) / math.sqrt(2)
    sample_i = np.clip(np.round(y.real), -32768, 32767).astype(np.int64)
    sample_q = np.clip(np.round(y.imag), -32768, 32767).astype(np.int64)
    return sample_i, sample_q


def centre_phase(path, cfg):
    """True phase of a path at the band centre, in 2^-16 turn."""
    turns = path.phase - (cfg.n - 1) / 2 * turns_per_subcarrier(path, cfg)
    return int(round((turns % 1.0) * 65536)) % 65536


def phase_error(measured, expected):
    diff = (measured - expected) % 65536
    return diff - 65536 if diff >= 32768 else diff


def random_paths(rng, count, amplitude=6000.0, spread=(0.5, 30.5), on_grid=False, separation=2.5):
    """Paths with distinct delays at least separation cells apart, the first the strongest."""
    delays = []
    while len(delays) < count:
        d = float(rng.uniform(*spread))
        if on_grid:
            d = float(round(d))
        if all(abs(d - e) >= separation for e in delays):
            delays.append(d)
    gains = [1.0] + [float(rng.uniform(0.3, 0.8)) for _ in range(count - 1)]
    return [Path(d, amplitude * g, float(rng.uniform(0, 1))) for d, g in zip(delays, gains)]
