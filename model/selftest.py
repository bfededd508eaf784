import argparse
import math
import sys
import time

import numpy as np

from .channel import Path, centre_phase, channel, phase_error, random_paths
from .pawpaw_model import (ATAN, SINE, Beat, Config, cordic, estimate, run_stream, slot_beats)

failures = []


def check(name, ok, detail):
    print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def grid_step(n):
    return (1 << 24) // n


# TABLES AND CORDIC
def tables():
    check("sine table ends", SINE[0] == 101 and SINE[255] == 32767, f"T[0]={SINE[0]} T[255]={SINE[255]}")
    check("arctangent table", ATAN[0] == 131072 and ATAN[15] == 5, f"atan_0={ATAN[0]} atan_15={ATAN[15]}")
    rng = np.random.default_rng(1)
    worst = 0
    for _ in range(2000):
        ai, aq = (int(v) for v in rng.integers(-32768, 32768, 2))
        if math.hypot(ai, aq) < 4096:
            continue
        exact = (math.atan2(aq, ai) / (2 * math.pi)) % 1.0 * (1 << 20)
        diff = (cordic(ai, aq) - exact + (1 << 19)) % (1 << 20) - (1 << 19)
        worst = max(worst, abs(diff))
    check("CORDIC against atan2", worst <= 128, f"worst {worst:.1f} of 2^-20 turn")


# ONE PATH ON THE GRID
def on_grid(shift_truth=0.0):
    cfg = Config(n=64, paths=1, sweeps=1, step=grid_step(64))
    path = Path(delay=13.0 + shift_truth, amplitude=9000.0, phase=0.3)
    r = estimate(*channel(cfg, [path]), cfg)[0]
    magnitude = math.hypot(r.amp_i, r.amp_q)
    check("on-grid delay", r.delay == 13, f"index {r.delay}, expected 13")
    check("on-grid amplitude", abs(magnitude - path.amplitude) <= 4, f"|A| {magnitude:.1f} against {path.amplitude}")

    # Every phase of this grid starts a sine-table interval, and the table holds the interval centres,
    # so the reported phase carries a constant half interval (32 of 2^-16 turn).
    perr = phase_error(r.phase, centre_phase(Path(13.0, path.amplitude, path.phase), cfg))
    check("on-grid band-centre phase", abs(perr - 32) <= 8, f"error {perr} of 2^-16 turn")
    check("on-grid present and earliest", r.present and r.earliest, f"present {r.present} earliest {r.earliest}")


# OFF-GRID PATHS
def off_grid():
    for n, frac in ((64, 0.25), (64, 0.49), (64, 0.5), (256, 0.25), (256, 0.49)):
        cfg = Config(n=n, paths=1, sweeps=1, step=grid_step(n))
        worst = 0
        for phase in np.linspace(0, 1, 16, endpoint=False):
            path = Path(delay=10 + frac, amplitude=8000.0, phase=float(phase))
            r = estimate(*channel(cfg, [path]), cfg)[0]
            worst = max(worst, abs(phase_error(r.phase, centre_phase(path, cfg))))
            if r.delay not in (10, 11):
                worst = 1 << 16
        check(f"band-centre phase at {10 + frac}, N={n}", worst <= 48, f"worst error {worst} of 2^-16 turn")
    cfg = Config(n=64, paths=4, sweeps=3, step=grid_step(64))
    worst = 0
    for phase in np.linspace(0, 1, 8, endpoint=False):
        for frac in (0.25, 0.49, 0.5):
            path = Path(delay=10 + frac, amplitude=8000.0, phase=float(phase))
            results = estimate(*channel(cfg, [path]), cfg)
            first = [r for r in results if r.earliest]
            if len(first) != 1 or first[0].delay not in (10, 11):
                worst = 1 << 16
                continue
            worst = max(worst, abs(phase_error(first[0].phase, centre_phase(path, cfg))))
    check("earliest flag and phase with four paths", worst <= 400, f"worst error {worst} of 2^-16 turn")


# RANKING NEAR A PEAK
def ranking():
    for n in (64, 256):
        cfg = Config(n=n, paths=1, sweeps=1, step=(1 << 22) // n)
        chosen = set()
        for phase in np.linspace(0, 1, 16, endpoint=False):
            chosen.add(estimate(*channel(cfg, [Path(19.7, 8000.0, float(phase))]), cfg)[0].delay)
        check(f"delay 19.7 over 16 phases, N={n}", chosen == {20}, f"indices {sorted(chosen)}")


# AMPLITUDE SCALING AT N = 816
def scaling():
    for n in (816, 768, 1020):
        cfg = Config(n=n, paths=1, sweeps=1, step=grid_step(1024))
        path = Path(delay=9.0, amplitude=10000.0, phase=0.1)
        r = estimate(*channel(cfg, [path]), cfg)[0]
        ratio = math.hypot(r.amp_i, r.amp_q) / path.amplitude
        check(f"amplitude at N={n}", abs(ratio - 1) <= 0.01 and r.delay == 9, f"ratio {ratio:.4f}, index {r.delay}")
    cfg = Config(n=816, paths=2, sweeps=2, step=grid_step(1024))
    paths = [Path(4.0, 9000.0, 0.2), Path(17.0, 5000.0, 0.7)]
    results = estimate(*channel(cfg, paths), cfg)
    delays = sorted(r.delay for r in results)
    check("two paths at N=816", delays == [4, 17], f"indices {delays}")


# SAGE ON A MULTIPATH CHANNEL
def multipath():
    cfg = Config(n=1024, paths=4, sweeps=3)
    rng = np.random.default_rng(7)
    paths = random_paths(rng, 4, amplitude=7000.0, on_grid=True, separation=4)
    results = estimate(*channel(cfg, paths, noise=50.0, rng=rng), cfg)
    found = sorted(r.delay for r in results)
    true = sorted(int(p.delay) for p in paths)
    check("four on-grid paths at N=1024", found == true, f"indices {found}, channel {true}")
    first = [r.delay for r in results if r.earliest]
    check("earliest of four", first == [true[0]], f"flagged {first}")


# SLOT FRAMING
def framing():
    cfg = Config(n=8, paths=1, sweeps=1, step=grid_step(8))
    antennas = [channel(cfg, [Path(a + 1.0, 5000.0, 0.0)]) for a in range(4)]
    beats = slot_beats(antennas, cfg)
    clean, _ = run_stream([cfg] + beats)
    check("clean slot", len(clean.outputs) == 4 and clean.framing_errors == 0, f"{len(clean.outputs)} beats")
    broken = [Beat(b.data, b.last, b.user) for b in beats]
    broken[3].last = False
    result, _ = run_stream([cfg] + broken + beats)
    antennas_out = [(w >> 53) & 3 for w in result.outputs]
    check("missing tlast on antenna 1", antennas_out == [0, 0, 1, 2, 3] and result.framing_errors == 1,
          f"antennas {antennas_out}, errors {result.framing_errors}")
    result, _ = run_stream([cfg] + beats[:5] + beats)
    antennas_out = [(w >> 53) & 3 for w in result.outputs]
    check("misplaced tuser", antennas_out == [0, 1, 0, 1, 2, 3] and result.slots == 2,
          f"antennas {antennas_out}, slots {result.slots}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="feed a channel half a cell off its expected delay")
    args = parser.parse_args()
    start = time.time()
    if args.bad:
        on_grid(shift_truth=0.5)
    else:
        tables()
        on_grid()
        off_grid()
        ranking()
        scaling()
        multipath()
        framing()
    print(f"{len(failures)} failed, {time.time() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
