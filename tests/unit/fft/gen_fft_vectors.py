#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_fft_vectors.py   Frame and bin vectors for jma_fft_pipe
# ----------------------------------------------------------------------

import argparse
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import jma_fft  # noqa: E402

LOW = -(1 << (jma_fft.TAP_BITS - 1))
HIGH = (1 << (jma_fft.TAP_BITS - 1)) - 1

# Gaps between frames that exercise drain, restart and the clock gate
GAP_SET = [1, 2, 3, 5, 15, 16, 17, 31, 32, 33, 63, 64, 65, 75, 76, 77, 100, 140, 200]


def clip(value):
    return max(LOW, min(HIGH, value))


def impulse_frames():
    frames = []
    for position in range(jma_fft.TAPS):
        taps = [(0, 0)] * jma_fft.TAPS
        taps[position] = (LOW, LOW)
        frames.append(taps)
    for position in (0, 1, 15, 16, 31):
        for value in ((HIGH, HIGH), (LOW, HIGH), (HIGH, LOW)):
            taps = [(0, 0)] * jma_fft.TAPS
            taps[position] = value
            frames.append(taps)
    return frames


def constant_frames():
    frames = []
    for value in ((HIGH, HIGH), (LOW, LOW), (HIGH, LOW), (LOW, HIGH), (HIGH, 0), (0, LOW)):
        frames.append([value] * jma_fft.TAPS)
    frames.append([(HIGH, HIGH) if n % 2 == 0 else (LOW, LOW) for n in range(jma_fft.TAPS)])
    frames.append([(LOW, HIGH) if n % 2 == 0 else (HIGH, LOW) for n in range(jma_fft.TAPS)])
    return frames


def aligned_frames():
    """Taps turning against W64^kn, so bin k adds every tap in phase."""
    frames = []
    for bin_index in range(jma_fft.N):
        for phase in (0.0, math.pi / 4):
            taps = []
            for n in range(jma_fft.TAPS):
                value = 724.0 * cmath.exp(1j * (2 * math.pi * bin_index * n / jma_fft.N + phase))
                taps.append((clip(round(value.real)), clip(round(value.imag))))
            frames.append(taps)
        # Signs only, the largest component sums
        taps = []
        for n in range(jma_fft.TAPS):
            angle = 2 * math.pi * bin_index * n / jma_fft.N
            taps.append((HIGH if math.cos(angle) >= 0 else LOW,
                         HIGH if math.sin(angle) >= 0 else LOW))
        frames.append(taps)
    return frames


def random_frames(generator):
    frames = []
    for _ in range(64):
        frames.append([(generator.randint(LOW, HIGH), generator.randint(LOW, HIGH))
                       for _ in range(jma_fft.TAPS)])
    for _ in range(16):
        frames.append([(generator.choice((LOW, HIGH)), generator.choice((LOW, HIGH)))
                       for _ in range(jma_fft.TAPS)])
    return frames


def word(bin_index, value, tap):
    bin_mask = (1 << jma_fft.BIN_BITS) - 1
    tap_mask = (1 << jma_fft.TAP_BITS) - 1
    result = tap[1] & tap_mask
    result = (result << jma_fft.TAP_BITS) | (tap[0] & tap_mask)
    result |= (value[0] & bin_mask) << (2 * jma_fft.TAP_BITS)
    result |= (value[1] & bin_mask) << (2 * jma_fft.TAP_BITS + jma_fft.BIN_BITS)
    result |= bin_index << (2 * jma_fft.TAP_BITS + 2 * jma_fft.BIN_BITS)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    frames = impulse_frames() + constant_frames() + aligned_frames() + random_frames(generator)
    order = jma_fft.output_order()

    # Line n of a frame holds input sample n and output n, in stream order
    lines = []
    for taps in frames:
        bins = jma_fft.fft(taps)
        samples = list(taps) + [(0, 0)] * (jma_fft.N - jma_fft.TAPS)
        for position in range(jma_fft.N):
            bin_index = order[position]
            lines.append(f"{word(bin_index, bins[bin_index], samples[position]):014x}")

    burst = [0] * len(frames)
    mixed = [GAP_SET[index % len(GAP_SET)] if index % 3 == 0 else 0 for index in range(len(frames))]
    mixed[0] = 7

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "fft_frames.hex").write_text("\n".join(lines) + "\n")
    (out / "fft_gaps_burst.hex").write_text("\n".join(f"{gap:x}" for gap in burst) + "\n")
    (out / "fft_gaps_mixed.hex").write_text("\n".join(f"{gap:x}" for gap in mixed) + "\n")
    (out / "fft_configs.txt").write_text(
        f"burst fft_frames.hex fft_gaps_burst.hex {len(frames)} 1\n"
        f"mixed fft_frames.hex fft_gaps_mixed.hex {len(frames)} 1\n"
        f"free fft_frames.hex fft_gaps_mixed.hex {len(frames)} 0\n")


if __name__ == "__main__":
    main()
