#!/usr/bin/env python3
# ==========================================================================
# make_cases.py
# Generator of the testbench case files
# ==========================================================================

import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bonito_model as model

GENERATOR = "model/make_cases.py"
CASES_ROOT = Path("tests/cases")

# --------------------------------------------------------------------------
# Scenario description
# --------------------------------------------------------------------------

@dataclass
class Target:
    offset:     int
    amplitude:  float
    hypothesis: int
    doppler:    float


@dataclass
class Case:
    name:           str
    description:    str
    seed:           int
    range_start:    int
    derot_shift:    int
    fft_mask:       int
    noise:          float
    random_phasors: bool
    frames:         list


def hypothesis_slope(hypothesis):
    return (hypothesis - 1.5) * math.pi / 16


CASES = [
    Case(
        name="targets",
        description="Point targets in noise at default scaling, three frames",
        seed=1001,
        range_start=100,
        derot_shift=5,
        fft_mask=0x1F,
        noise=2.0,
        random_phasors=False,
        frames=[
            [Target(3, 8.0, 1, 10.0), Target(17, 5.0, 0, 3.0),
             Target(31, 6.0, 3, 27.0), Target(40, 3.0, 2, 19.5)],
            [Target(4, 8.0, 1, 10.0), Target(17, 5.0, 0, 3.0),
             Target(31, 6.0, 3, 28.0)],
            [Target(5, 8.0, 1, 10.0), Target(17, 7.0, 0, 3.0),
             Target(30, 6.0, 3, 28.0), Target(44, 4.0, 2, 20.0)],
        ],
    ),
    Case(
        name="wrap",
        description="Window across the end of the code, stage 2 unscaled, two frames",
        seed=2002,
        range_start=4070,
        derot_shift=4,
        fft_mask=0x1B,
        noise=2.0,
        random_phasors=True,
        frames=[
            [Target(5, 4.0, 0, 2.0), Target(24, 3.0, 1, 12.0),
             Target(27, 5.0, 2, 18.0), Target(44, 2.5, 3, 29.0)],
            [Target(18, 3.5, 1, 9.5), Target(25, 4.0, 3, 25.0),
             Target(26, 3.0, 0, 6.0), Target(38, 5.0, 2, 21.0)],
        ],
    ),
    Case(
        name="saturate",
        description="Full-scale targets with no scaling, saturating derotator and FFT",
        seed=3003,
        range_start=0,
        derot_shift=0,
        fft_mask=0x00,
        noise=2.0,
        random_phasors=False,
        frames=[
            [Target(5, 40.0, 1, 9.0), Target(30, 24.0, 2, 17.0)],
        ],
    ),
    Case(
        name="mixed",
        description="Moderate targets with partial scaling, some values saturate",
        seed=4004,
        range_start=2000,
        derot_shift=2,
        fft_mask=0x15,
        noise=2.0,
        random_phasors=True,
        frames=[
            [Target(6, 3.5, 0, 5.0), Target(19, 2.5, 2, 22.0),
             Target(33, 1.5, 1, 13.5), Target(41, 6.0, 3, 30.0)],
        ],
    ),
]


# --------------------------------------------------------------------------
# Configuration
# --------------------------------------------------------------------------

def make_phasors(case, rng):
    if case.random_phasors:
        slopes = rng.uniform(-math.pi / 8, math.pi / 8, model.HYPOTHESES)
        magnitudes = rng.uniform(1200.0, 2047.0, model.HYPOTHESES)
        offsets = rng.uniform(-math.pi, math.pi, model.HYPOTHESES)
    else:
        slopes = [hypothesis_slope(h) for h in range(model.HYPOTHESES)]
        magnitudes = [2047.0] * model.HYPOTHESES
        offsets = [0.0] * model.HYPOTHESES

    phasors = []
    for h in range(model.HYPOTHESES):
        for b in range(model.BLOCKS):
            angle = -(slopes[h] * b + offsets[h])
            phasors.append((round(magnitudes[h] * math.cos(angle)),
                            round(magnitudes[h] * math.sin(angle))))
    return phasors, list(slopes)


def make_config(case, rng):
    phasors, slopes = make_phasors(case, rng)
    code = [int(word) for word in rng.randint(0, 1 << 16, model.CODE_WORDS)]
    config = model.Config(
        range_start=case.range_start,
        derot_shift=case.derot_shift,
        fft_mask=case.fft_mask,
        phasors=phasors,
        code=code,
    )
    return config, slopes


# --------------------------------------------------------------------------
# Samples
# --------------------------------------------------------------------------

def synthesize(case, targets, chips, slopes, gates, rng):
    chip_index = np.arange(model.CHIPS)
    pulse_index = np.arange(model.PULSES)[:, None]
    signal = np.zeros((model.PULSES, model.CHIPS), dtype=complex)

    for item in targets:
        offset = min(item.offset, gates - 4)
        delay = model.gate_delay(case.range_start, offset)
        slope = slopes[item.hypothesis]
        start_phase = rng.uniform(-math.pi, math.pi)
        phase = (start_phase
                 + 2 * math.pi * item.doppler * pulse_index / model.PULSES
                 + slope * chip_index / model.BLOCK_CHIPS)
        signal += item.amplitude * np.roll(chips, delay) * np.exp(1j * phase)

    noise_i = rng.normal(0.0, case.noise, signal.shape)
    noise_q = rng.normal(0.0, case.noise, signal.shape)
    sample_i = np.clip(np.round(signal.real + noise_i), model.SAMPLE_MIN, model.SAMPLE_MAX)
    sample_q = np.clip(np.round(signal.imag + noise_q), model.SAMPLE_MIN, model.SAMPLE_MAX)
    return model.pack_samples(sample_i.astype(np.int64), sample_q.astype(np.int64))


# --------------------------------------------------------------------------
# Case folder
# --------------------------------------------------------------------------

def case_root(gates):
    """Folder of the cases for a gate count, relative to the repository root."""
    if gates == model.GATES:
        return CASES_ROOT
    return CASES_ROOT / f"gates{gates}"


def case_text(case, gates):
    lines = [
        f"gates {gates}",
        f"frames {len(case.frames)}",
        f"range_start {case.range_start}",
        f"derot_shift {case.derot_shift}",
        f"fft_mask {case.fft_mask}",
        f"description {case.description}",
        f"generator {GENERATOR}",
        f"origin generated by {GENERATOR} --gates {gates}, not to be edited by hand",
    ]
    return "\n".join(lines) + "\n"


def write_case(case, gates, root):
    folder = Path(root) / case.name
    folder.mkdir(parents=True, exist_ok=True)

    # RandomState streams are frozen across numpy releases, so the files stay reproducible
    rng = np.random.RandomState(case.seed)
    config, slopes = make_config(case, rng)
    chips = model.code_chips(config.code)
    model.write_hex(folder / "config.hex", config.register_words(), 8)

    counts_by_frame = []
    for frame, targets in enumerate(case.frames):
        smp_data = synthesize(case, targets, chips, slopes, gates, rng)
        counts = model.new_counts()
        map_i, map_q = model.process_frame(smp_data, config, gates, counts)
        model.write_hex(folder / f"samples_{frame}.hex", smp_data, 6)
        model.write_hex(folder / f"map_{frame}.hex", model.map_words(map_i, map_q), 8)
        counts_by_frame.append(counts)

    (folder / "case.txt").write_text(case_text(case, gates))
    return counts_by_frame


def report(case, counts_by_frame):
    for frame, counts in enumerate(counts_by_frame):
        figures = ", ".join(f"{step} {counts[step]}" for step in model.SATURATION_STEPS)
        print(f"{case.name} frame {frame} saturated values: {figures}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--gates", type=int, default=model.GATES)
    parser.add_argument("--out", help="case folder, tests/cases or tests/cases/gatesN by default")
    parser.add_argument("--case", action="append", help="case name, all when omitted")
    args = parser.parse_args()

    if args.gates % 8 or not 8 <= args.gates <= 56:
        sys.exit(f"gates {args.gates} is not a multiple of 8 from 8 to 56")
    out = args.out or case_root(args.gates)

    names = [case.name for case in CASES]
    selected = args.case or names
    for name in selected:
        if name not in names:
            sys.exit(f"unknown case {name}")

    for case in CASES:
        if case.name in selected:
            report(case, write_case(case, args.gates, out))


if __name__ == "__main__":
    main()
