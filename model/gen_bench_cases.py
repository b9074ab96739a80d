#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_bench_cases.py   Testbench snapshot vectors from the model
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jma_channel
import jma_model

# ======================================================================
# Layout of the vector files
# ======================================================================

MAX_BEATS = 48
CASE_WORDS = 8
BIN_WORDS = 128
HEADER_WORDS = 8

GROUP_WORKLOAD = 0
GROUP_RANDOM = 1
GROUP_MALFORMED = 2
GROUP_DIRECTED = 3

# Threshold sets whose alarms the testbench compares with its own
THRESHOLD_SETS = [
    dict(jma_model.RESET_THRESHOLDS),
    {"pdl": 0x0300, "dgd": 0x2000, "disp": 0x0004_0000, "narrow": 0x0000_4000},
    {"pdl": 0x1200, "dgd": 0x7E00, "disp": 0x0080_0000, "narrow": 0x0000_0800},
]

# No alarm can fire against these
QUIET = {"pdl": 0xFFFF, "dgd": 0xFFFF, "disp": 0xFFFF_FFFF, "narrow": 0xFFFF_FFFF}

RESET_STEP = jma_model.RESET_STEP


def nominal_step(main_tap):
    """Determinant phase step per bin for an integer main tap, mod 2^16."""
    return (-2048 * main_tap) % 65536


def pack_beat(taps_of_beat, sc, last):
    value = 0
    for e, (re, im) in enumerate(taps_of_beat):
        value |= ((im & 0x3FF) << 10 | (re & 0x3FF)) << (20 * e)
    value |= (sc & 0xF) << 80
    value |= int(last) << 84
    return value


# ======================================================================
# Framing of a beat stream
# ======================================================================

def frame(beats):
    """beats: list of (taps of the beat, sc, last). Returns effective beats and descriptor flags."""
    first_sc = beats[0][1]
    kept = []
    long_flag = False
    for n, (taps_of_beat, sc, last) in enumerate(beats):
        kept.append((taps_of_beat, sc))
        if last:
            break
        if n == 31:
            long_flag = True
            break
    short_flag = len(kept) < 32
    id_flag = any(sc != first_sc for _, sc in kept)

    # Long tail runs up to and including the next marker
    if long_flag:
        tail = beats[32:]
        assert tail and tail[-1][2] and not any(b[2] for b in tail[:-1]), "long snapshot needs a tail ending in last"
    else:
        assert len(kept) == len(beats), "beats after the marker"
    return [t for t, _ in kept], {"sc": first_sc, "long": long_flag, "short": short_flag, "id": id_flag}


class Case:
    def __init__(self, group, beats, step, label):
        self.group = group
        self.beats = beats
        self.step = step
        self.label = label
        self.twin = None
        kept, self.flags = frame(beats)
        taps = jma_model.effective_taps([[tap for tap in beat] for beat in kept])
        self.result = jma_model.analyze(taps, step)


def beats_from_sets(sets, sc, count=32, sc_of_beat=None, tail=0, tail_sc=None):
    """Beat list from four tap sets; beat n carries tap n of each set."""
    assert tail == 0 or count == 32
    beats = []
    for n in range(count):
        taps_of_beat = tuple(sets[e][n] for e in range(4))
        beat_sc = sc_of_beat(n) if sc_of_beat else sc
        beats.append((taps_of_beat, beat_sc, tail == 0 and n == count - 1))
    for n in range(tail):
        junk = tuple((((n * 37 + e * 11) % 1024) - 512, ((n * 53 + e * 7) % 1024) - 512) for e in range(4))
        beats.append((junk, sc if tail_sc is None else tail_sc, n == tail - 1))
    return beats


def random_sets(rng, scale=512):
    return [[(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(32)] for _ in range(4)]


# ======================================================================
# Case groups
# ======================================================================

def workload_cases(rng, count):
    cases = []
    for i in range(count):
        params = jma_channel.default_params(
            pdl_db=rng.uniform(0.0, 8.0),
            dgd=rng.uniform(0.0, 3.0),
            dispersion=rng.uniform(-0.003, 0.003),
            narrowing=rng.uniform(0.0, 0.0008),
            main_tap=rng.uniform(15.5, 16.5),
            noise=rng.uniform(0.0, 2.0))
        sets = jma_channel.taps(params, seed=rng.randrange(1 << 30), peak=rng.randint(250, 480))
        cases.append(Case(GROUP_WORKLOAD, beats_from_sets(sets, i % 16), RESET_STEP, f"channel {i}"))
    return cases


def random_cases(rng, count):
    cases = []
    for i in range(count):
        scale = [512, 512, 256, 64][i % 4]
        cases.append(Case(GROUP_RANDOM, beats_from_sets(random_sets(rng, scale), rng.randrange(16)), RESET_STEP,
                          f"random {i} scale {scale}"))

    # Extremes of the tap range
    extremes = {
        "all -512": [[(-512, -512)] * 32 for _ in range(4)],
        "all +511": [[(511, 511)] * 32 for _ in range(4)],
        "alternating full scale": [[(511, -512) if n % 2 else (-512, 511) for n in range(32)] for _ in range(4)],
        "impulse at tap 0": [[(400, 0) if n == 0 else (0, 0) for n in range(32)] for _ in range(4)],
        "impulse at tap 31": [[(0, -400) if n == 31 else (0, 0) for n in range(32)] for _ in range(4)],
        "zero taps": [[(0, 0)] * 32 for _ in range(4)],
    }
    for i, (label, sets) in enumerate(extremes.items()):
        cases.append(Case(GROUP_RANDOM, beats_from_sets(sets, (5 * i + 3) % 16), RESET_STEP, label))
    return cases


def malformed_cases(rng):
    cases = []

    def channel_sets():
        params = jma_channel.default_params(pdl_db=rng.uniform(0.0, 4.0), dgd=rng.uniform(0.0, 2.0),
                                            main_tap=rng.uniform(15.0, 17.0), noise=1.0)
        return jma_channel.taps(params, seed=rng.randrange(1 << 30))

    # Short, cut by an early marker
    for count in (1, 2, 8, 17, 31):
        sc = rng.randrange(16)
        cases.append(Case(GROUP_MALFORMED, beats_from_sets(channel_sets(), sc, count=count), RESET_STEP,
                          f"short {count} beats"))

    # Long, with the tail dropped up to its marker; dropped beats are not checked for their ID
    for tail in (1, 3, 16):
        sc = rng.randrange(16)
        tail_sc = (sc + 5) % 16 if tail == 3 else None
        cases.append(Case(GROUP_MALFORMED, beats_from_sets(channel_sets(), sc, tail=tail, tail_sc=tail_sc),
                          RESET_STEP, f"long, tail of {tail}" + (", tail of another ID" if tail_sc is not None else "")))

    # Mixed ID
    for where in ((5,), (31,), tuple(range(1, 32)), (0,)):
        sc = rng.randrange(16)
        other = (sc + 1 + rng.randrange(15)) % 16
        first = other if where == (0,) else sc
        cases.append(Case(GROUP_MALFORMED,
                          beats_from_sets(channel_sets(), first, sc_of_beat=lambda n: other if n in where else sc),
                          RESET_STEP, f"mixed ID at beats {where[0]}..{where[-1]}"))

    # Flags together
    sc = rng.randrange(16)
    cases.append(Case(GROUP_MALFORMED,
                      beats_from_sets(channel_sets(), sc, count=12, sc_of_beat=lambda n: sc ^ 4 if n == 11 else sc),
                      RESET_STEP, "short with mixed ID"))
    cases.append(Case(GROUP_MALFORMED,
                      beats_from_sets(channel_sets(), sc, tail=2, sc_of_beat=lambda n: sc ^ 9 if n == 20 else sc),
                      RESET_STEP, "long with mixed ID"))

    # Well framed, for contrast
    cases.append(Case(GROUP_MALFORMED, beats_from_sets(channel_sets(), rng.randrange(16)), RESET_STEP, "framed"))
    return cases


def directed_cases(rng):
    """Main tap at 15, 16 and off centre, with and without dispersion, at the reset and the nominal step."""
    cases = []
    setups = []
    for main_tap in (16, 15, 10):
        for dispersion in (0.0, 0.001):
            setups.append((f"main tap {main_tap}, dispersion {dispersion}",
                           jma_channel.default_params(main_tap=float(main_tap), dispersion=dispersion), main_tap))
    setups.append(("main tap 16, xx = yy, dispersion 0.001",
                   jma_channel.default_params(pdl_db=0.0, dgd=0.0, dispersion=0.001), 16))
    for i in range(3):
        setups.append((f"main tap 15, channel {i}",
                       jma_channel.default_params(pdl_db=rng.uniform(0.0, 5.0), dgd=rng.uniform(0.0, 2.0),
                                                  dispersion=rng.uniform(-0.002, 0.002), main_tap=15.0, noise=1.0),
                       15))
    setups.append(("main tap 20.5, dispersion 0.001", jma_channel.default_params(main_tap=20.5, dispersion=0.001), 20))

    for i, (label, params, main_tap) in enumerate(setups):
        sets = jma_channel.taps(params, seed=100 + i)
        sc = (3 * i + 1) % 16
        variants = [RESET_STEP]
        if nominal_step(main_tap) != RESET_STEP:
            variants.append(nominal_step(main_tap))
        pair = [Case(GROUP_DIRECTED, beats_from_sets(sets, sc), step, f"{label}, step {step}") for step in variants]
        pair[0].twin = pair[-1]
        pair[-1].twin = pair[0]
        cases.extend(pair)
    return cases


# ======================================================================
# Files
# ======================================================================

def threshold_words(thresholds):
    low = thresholds["pdl"] | (thresholds["dgd"] << 16) | (thresholds["disp"] << 32)
    return [low, thresholds["narrow"]]


def write_hex(path, width_digits, words, title):
    with open(path, "w") as out:
        out.write(f"// {os.path.basename(path)}   {title}\n")
        out.write("// Generated by model/gen_bench_cases.py from the reference model; do not edit.\n")
        for word in words:
            out.write(f"{word:0{width_digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--seed", type=int, default=20)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = workload_cases(rng, 48) + random_cases(rng, 26) + malformed_cases(rng) + directed_cases(rng)
    assert len(cases) <= 255

    header = [len(cases)]
    for thresholds in THRESHOLD_SETS:
        header += threshold_words(thresholds)
    header += [0] * (HEADER_WORDS - len(header))

    case_words = []
    beat_words = []
    bin_words = []
    for index, case in enumerate(cases):
        flags = case.flags
        descriptor = {"sc": flags["sc"], "seq": 0, "long": flags["long"], "short": flags["short"],
                      "id": flags["id"], "captured": False}
        beats, _ = jma_model.summary_beats(case.result, descriptor, QUIET)
        alarm_sets = [jma_model.alarms(case.result["fields"], case.result["fit"], t) for t in THRESHOLD_SETS]
        twin = cases.index(case.twin) if case.twin is not None else index

        word = len(case.beats)
        word |= int(flags["long"]) << 8
        word |= int(flags["short"]) << 9
        word |= int(flags["id"]) << 10
        word |= flags["sc"] << 12
        word |= case.step << 16
        for s, bits in enumerate(alarm_sets):
            word |= bits << (32 + 4 * s)
        word |= case.group << 48
        case_words += [word] + beats + [twin, 0, 0]

        assert len(case.beats) <= MAX_BEATS
        packed = [pack_beat(*beat) for beat in case.beats]
        beat_words += packed + [0] * (MAX_BEATS - len(packed))

        words = case.result["words"]
        for k in range(64):
            bin_words += list(words[k])

    write_hex(os.path.join(args.out, "bench_cases.hex"), 16, header + case_words,
              "Snapshot descriptors, summary beats and alarms")
    write_hex(os.path.join(args.out, "bench_beats.hex"), 22, beat_words, "Tap beats of every snapshot")
    write_hex(os.path.join(args.out, "bench_words.hex"), 16, bin_words, "Per-bin capture words of every snapshot")

    groups = ["workload", "random", "malformed", "directed"]
    for index, case in enumerate(cases):
        print(f"{index:3d} {groups[case.group]:9s} {case.label}")


if __name__ == "__main__":
    main()
