#!/usr/bin/env python3
"""Gokyo-CLIC model check

Runs the reference model on synthetic signals and prints its figures:

    python3 model/check_model.py

It exits with status 1 when a figure misses its limit: the CRC check value,
the deadline of a reference sample, the cancellation depth of every antenna,
the search for a planted offset, and the tracking of a drifting delay with
phase wraps in both directions.
"""

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.clic_model import run_enabled  # noqa: E402
from model.packets import CRC_CHECK_STRING, CRC_CHECK_VALUE, crc16  # noqa: E402
from model.signals import (Waveform, make_uplink, ramp, random_channels, reference_stream,  # noqa: E402
                           residual_db)

LANES = 16
DEPTH_LIMIT_DB = 20.0
TRACK_SPREAD_LIMIT = 0.35

failures = []


def report(name, passed, figure):
    print(f"  {'PASS' if passed else 'FAIL'}  {name}: {figure}", flush=True)
    if not passed:
        failures.append(name)


def registers(**values):
    regs = dict(LEAD=16, D_NOM=200, SEARCH=0, ANT_SEL=0, MU_SHIFT=8, TRK_SHIFT=12, MU_INIT=0)
    regs.update(values)
    return regs


def wraps(result):
    up = down = 0
    for before, after in zip(result.words, result.words[1:]):
        if after["word"] > result.track_start:
            up += after["D"] == before["D"] + 1
            down += after["D"] == before["D"] - 1
    return up, down


def check_crc():
    print("CRC-16/CCITT-FALSE", flush=True)
    value = crc16(CRC_CHECK_STRING)
    report("check value of '123456789'", value == CRC_CHECK_VALUE, f"{value:#06x}")


def check_deadline():
    print("reference deadline", flush=True)
    rounds = 300
    wave = Waveform(first=-400, last=2 * rounds + 50, seed=11)
    uplink = make_uplink(wave, rounds, ramp([(0, 200.25)]), seed=12)
    words, _ = reference_stream(wave, first=0, count=2 * rounds, block_length=120)
    regs = registers(MU_INIT=256)
    base = run_enabled(LANES, regs, uplink.beats, words)

    # delay the first needed sample of one window by 8 and by 9 cycles
    sample = next(n for n, (_, order) in sorted(base.sample_windows.items()) if n >= 60 and order == 0)
    position = next(e["word"] for e in base.stream if e.get("index") == sample)
    for cycles, fate in ((8, "used"), (9, "late")):
        result = run_enabled(LANES, regs, uplink.beats, words, {position: cycles})
        seen = next(e["fate"] for e in result.stream if e.get("index") == sample)
        empty = [w["word"] for w in result.words if sample in w["anchors"]
                 and w["empty"][w["anchors"].index(sample)]]
        passed = seen == fate and bool(empty) == (fate == "late")
        report(f"sample {sample} presented in cycle {cycles} of its window", passed,
               f"{seen}, LATE {result.counters['LATE']}, empty positions anchored on it {len(empty)}")


def check_cancellation():
    print(f"cancellation, LANES {LANES}, constant delay 200.3", flush=True)
    rounds = 6000
    start = time.time()
    wave = Waveform(first=-400, last=2 * rounds + 50, seed=1)
    uplink = make_uplink(wave, rounds, ramp([(0, 200.3)]), seed=2)
    words, _ = reference_stream(wave, first=0, count=2 * rounds, block_length=256)
    made = time.time()
    result = run_enabled(LANES, registers(MU_INIT=307), uplink.beats, words)
    print(f"  {rounds} rounds: signals {made - start:.1f} s, model {time.time() - made:.1f} s", flush=True)
    for antenna in range(8):
        depth = residual_db(uplink, result.cleaned, antenna, rounds - 1000, rounds)
        report(f"antenna {antenna} depth over the last 1000 rounds", depth >= DEPTH_LIMIT_DB,
               f"{depth:.1f} dB (limit {DEPTH_LIMIT_DB:.0f} dB)")
    report("counters", result.counters["LATE"] == 0 and result.counters["PKT_ERR"] == 0,
           str(result.counters))


def check_search(lag):
    print(f"coarse search, LANES {LANES}, planted lag {lag}", flush=True)
    rounds = 6200
    nominal = 1000
    wave = Waveform(first=-1600, last=2 * rounds + 50, seed=5)
    uplink = make_uplink(wave, rounds, ramp([(0, nominal + lag)]), seed=6)
    words, _ = reference_stream(wave, first=-1470, count=2 * rounds + 1000, block_length=192)
    result = run_enabled(LANES, registers(D_NOM=nominal, SEARCH=1, TRK_SHIFT=9), uplink.beats, words)
    steps = [a for a in result.accumulations if a["kind"] == "search"]
    peak = max(max(a["magnitudes"]) for a in steps)
    others = max(m for a in steps for lane, m in enumerate(a["magnitudes"])
                 if a["D"] + lane - nominal != lag)
    report("best lag", result.best_lag == lag and len(steps) == -(-1024 // LANES),
           f"{result.best_lag} after {len(steps)} steps, peak {peak} against {others} elsewhere")
    report("state after the search", result.state == "track",
           f"{result.state} from word {result.track_start}, D - D_NOM {result.d_offset}")
    down = wraps(result)[1]
    report("skipped anchors", result.counters["SKIPPED"] == LANES * (len(steps) - 1) + down,
           f"SKIPPED {result.counters['SKIPPED']} = {LANES} x {len(steps) - 1} steps + {down} wraps")


def check_tracking():
    print("tracking of a drifting delay, 200.7 to 201.5 to 200.4", flush=True)
    rounds = 10000
    delay = ramp([(0, 200.7), (2000, 200.7), (8000, 201.5), (16000, 200.4)])
    wave = Waveform(first=-400, last=2 * rounds + 50, seed=3)

    # Weak channel tails keep the lock point near the main path, so that the
    # figures show the loop and not the multipath bias of the discriminator.
    channels = random_channels(5, tails=(0.1, 0.03, 0.01))
    uplink = make_uplink(wave, rounds, delay, seed=4, channels=channels)
    words, _ = reference_stream(wave, first=-150, count=2 * rounds + 200, block_length=256)
    result = run_enabled(LANES, registers(TRK_SHIFT=8, MU_INIT=717), uplink.beats, words)

    # estimate against the true delay after pull-in
    estimates = [w["D"] + w["MU"] / 1024 for w in result.words if w["word"] >= 1000]
    errors = sorted(e - delay(2 * w) for e, w in zip(estimates, range(1000, 1000 + len(estimates))))
    median = errors[len(errors) // 2]
    spread = max(abs(errors[0] - median), abs(errors[-1] - median))
    peak = max(estimates)
    up, down = wraps(result)
    report("wraps", up >= 1 and down >= 1, f"{up} upward, {down} downward")
    report("estimate follows the delay", spread <= TRACK_SPREAD_LIMIT,
           f"error median {median:+.3f}, within {spread:.3f} of it (limit {TRACK_SPREAD_LIMIT}), "
           f"estimate {estimates[0]:.3f} to {peak:.3f} to {estimates[-1]:.3f}")
    report("skipped anchors", result.counters["SKIPPED"] == down,
           f"SKIPPED {result.counters['SKIPPED']}, downward wraps {down}")
    depths = [residual_db(uplink, result.cleaned, a, rounds - 1000, rounds) for a in range(8)]
    print(f"  depth over the last 1000 rounds: {' '.join(f'{d:.1f}' for d in depths)} dB", flush=True)


def main():
    start = time.time()
    check_crc()
    check_deadline()
    check_cancellation()
    check_search(137)
    check_tracking()
    print(f"{len(failures)} failed, {time.time() - start:.0f} s", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
