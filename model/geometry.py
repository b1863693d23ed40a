"""Synthetic probe, plate and A-scans for the test cases."""

import random
from dataclasses import dataclass

import numpy as np

from tfm_model import ELEMENTS, GRID, PAIRS, SAMPLES

# Steel, mm/us
SHEAR_VELOCITY = 3.23
LONGITUDINAL_VELOCITY = 5.92

ELEMENT_PITCH = 1.0
PIXEL_PITCH = 0.5
NODE_STEP = 4

PULSE_FREQUENCY = 4.0
PULSE_CYCLES = 3

ELEMENT_X = (np.arange(ELEMENTS) - (ELEMENTS - 1) / 2) * ELEMENT_PITCH
TRANSMITTER = np.arange(PAIRS) // ELEMENTS
RECEIVER = np.arange(PAIRS) % ELEMENTS


@dataclass(frozen=True)
class Setup:
    """Zone corner (pixel 0, 0), back wall depth and sample rate; lengths in mm."""

    zone_x: float
    zone_z: float
    thickness: float
    sample_rate: float

    def pixel_position(self, x, y):
        return self.zone_x + PIXEL_PITCH * x, self.zone_z + PIXEL_PITCH * y

    def leg_samples(self, px, pz):
        """Leg times in samples, indexed [leg, point..., element] for legs S, K, L."""
        px = np.asarray(px, dtype=float)[..., None]
        pz = np.asarray(pz, dtype=float)[..., None]
        direct = np.hypot(px - ELEMENT_X, pz)

        # the skip leg runs to the pixel's mirror image in the back wall
        skip = np.hypot(px - ELEMENT_X, 2 * self.thickness - pz)

        scale = self.sample_rate
        return np.stack([
            direct / SHEAR_VELOCITY * scale,
            skip / SHEAR_VELOCITY * scale,
            direct / LONGITUDINAL_VELOCITY * scale,
        ])

    def node_legs(self):
        """Leg delays at the 9 x 9 nodes in eighths of a sample, [leg, gy, gx, element]."""
        gy, gx = np.meshgrid(np.arange(GRID), np.arange(GRID), indexing="ij")
        px, pz = self.pixel_position(NODE_STEP * gx, NODE_STEP * gy)
        return np.floor(8 * self.leg_samples(px, pz) + 0.5).astype(np.int64)

    def mode_samples(self, px, pz):
        """Two-leg times of every pair in samples, [mode, pair] for modes ds, hs, mc."""
        shear, skip, longitudinal = self.leg_samples(px, pz)
        return np.stack([
            shear[TRANSMITTER] + shear[RECEIVER],
            skip[TRANSMITTER] + shear[RECEIVER],
            shear[TRANSMITTER] + longitudinal[RECEIVER],
        ])


def pulse(t, sample_rate):
    """Hann-windowed cosine burst centred on t = 0 (t in samples), peak 1."""
    time = t / sample_rate
    half_length = PULSE_CYCLES / PULSE_FREQUENCY / 2
    window = np.where(np.abs(time) < half_length,
                      0.5 + 0.5 * np.cos(np.pi * time / half_length), 0.0)
    return window * np.cos(2 * np.pi * PULSE_FREQUENCY * time)


@dataclass(frozen=True)
class Reflector:
    """Scatterer at a pixel position with one amplitude per mode (ds, hs, mc)."""

    x: float
    y: float
    amplitudes: tuple


def echo_field(setup, reflectors):
    """Noise-free A-scans [pair, sample] as floats."""
    field = np.zeros((PAIRS, SAMPLES))
    t = np.arange(SAMPLES)[None, :]
    for reflector in reflectors:
        px, pz = setup.pixel_position(reflector.x, reflector.y)
        times = setup.mode_samples(px, pz)
        for mode, amplitude in enumerate(reflector.amplitudes):
            if amplitude:
                field += amplitude * pulse(t - times[mode][:, None], setup.sample_rate)
    return field


def plate_echoes(setup, lateral, back_wall):
    """Lateral wave under the probe and the shear back-wall echo of every pair."""
    t = np.arange(SAMPLES)[None, :]
    spacing = np.abs(ELEMENT_X[TRANSMITTER] - ELEMENT_X[RECEIVER])[:, None]
    lateral_time = spacing / LONGITUDINAL_VELOCITY * setup.sample_rate
    wall_path = np.hypot(spacing, 2 * setup.thickness)
    wall_time = wall_path / SHEAR_VELOCITY * setup.sample_rate
    return (lateral * pulse(t - lateral_time, setup.sample_rate)
            + back_wall * pulse(t - wall_time, setup.sample_rate))


def noise(seed, amplitude):
    """Triangular noise [pair, sample] from Python's own generator, so reruns match anywhere."""
    generator = random.Random(seed)
    raw = np.frombuffer(generator.randbytes(2 * PAIRS * SAMPLES), dtype=np.uint8)
    raw = raw.astype(np.int64).reshape(2, PAIRS, SAMPLES)
    return (raw[0] + raw[1] - 255) * amplitude / 255


def quantize(field):
    return np.clip(np.floor(field + 0.5), -32768, 32767).astype(np.int64)
