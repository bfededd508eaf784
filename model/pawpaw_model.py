import math
from dataclasses import dataclass, field

import numpy as np

TURN = 1 << 24
GRID = 32
MAX_PATHS = 4

# SINE AND ARCTANGENT TABLES
SINE = np.array([int(math.floor(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5)) for i in range(256)],
                dtype=np.int64)
ATAN = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 20) + 0.5)) for i in range(16)]


@dataclass(frozen=True)
class Config:
    n: int = 1024
    paths: int = 4
    sweeps: int = 3
    start: int = 0
    step: int = 0x004000
    shift: int = 4
    guard: int = 2

    def valid(self):
        return self.n % 4 == 0 and 4 <= self.n <= 1024 and 1 <= self.paths <= 4 and 1 <= self.sweeps <= 3

    @property
    def log2n(self):
        return self.n.bit_length() - 1

    @property
    def scale(self):
        return (1 << (self.log2n + 16)) // self.n

    def increment(self, delay):
        return (self.start + delay * self.step) % TURN


@dataclass
class PathResult:
    delay: int = 0
    power: int = 0
    amp_i: int = 0
    amp_q: int = 0
    present: bool = False
    earliest: bool = False
    phase: int = 0


# INTEGER HELPERS
def sat16(x):
    return np.clip(x, -32768, 32767)


def round15(x):
    return (x + (1 << 14)) >> 15


def cos_sin(theta):
    theta = np.asarray(theta, dtype=np.int64)
    t = (theta >> 14) & 1023
    quadrant = t >> 8
    i = t & 255
    low = SINE[i]
    high = SINE[255 - i]
    c = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [high, -low, -high], low)
    s = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [low, high, -low], -high)
    return c, s


# ONE PATH UPDATE
def correlate(res_i, res_q, cfg):
    k = np.arange(cfg.n, dtype=np.int64)
    inc = np.array([cfg.increment(d) for d in range(GRID)], dtype=np.int64)
    theta = (np.outer(inc, k)) % TURN
    c, s = cos_sin(theta)
    prod_i = round15(res_i * c - res_q * s)
    prod_q = round15(res_i * s + res_q * c)
    acc_i = prod_i.sum(axis=1)
    acc_q = prod_q.sum(axis=1)
    return acc_i, acc_q


def peak(acc_i, acc_q, cfg):
    shifted_i = acc_i >> cfg.log2n
    shifted_q = acc_q >> cfg.log2n
    score = shifted_i * shifted_i + shifted_q * shifted_q
    best = int(np.argmax(score))
    amp_i = int(sat16((int(shifted_i[best]) * cfg.scale + (1 << 15)) >> 16))
    amp_q = int(sat16((int(shifted_q[best]) * cfg.scale + (1 << 15)) >> 16))
    return best, int(score[best]), amp_i, amp_q


def replica(delay, amp_i, amp_q, cfg):
    k = np.arange(cfg.n, dtype=np.int64)
    c, s = cos_sin((k * cfg.increment(delay)) % TURN)
    rep_i = sat16(round15(amp_i * c + amp_q * s))
    rep_q = sat16(round15(amp_q * c - amp_i * s))
    return rep_i, rep_q


def estimate(sample_i, sample_q, cfg):
    """SAGE sweeps of one antenna; returns the path results of the last sweep."""
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    replicas = [None] * cfg.paths
    results = [PathResult() for _ in range(cfg.paths)]
    for _ in range(cfg.sweeps):
        for p in range(cfg.paths):
            sum_i = np.zeros(cfg.n, dtype=np.int64)
            sum_q = np.zeros(cfg.n, dtype=np.int64)
            for q in range(cfg.paths):
                if q != p and replicas[q] is not None:
                    sum_i += replicas[q][0]
                    sum_q += replicas[q][1]
            res_i = sat16(sample_i - sum_i)
            res_q = sat16(sample_q - sum_q)
            acc_i, acc_q = correlate(res_i, res_q, cfg)
            delay, power, amp_i, amp_q = peak(acc_i, acc_q, cfg)
            results[p] = PathResult(delay, power, amp_i, amp_q)
            replicas[p] = replica(delay, amp_i, amp_q, cfg)
    detect(results, cfg)
    for r in results:
        r.phase = band_phase(cordic(r.amp_i, r.amp_q), r.delay, cfg)
    return results


# DETECTION AND EARLIEST PATH
def detect(results, cfg):
    strongest = max(r.power for r in results)
    for r in results:
        r.present = r.power != 0 and r.power >= (strongest >> cfg.shift)
        r.earliest = False
    candidates = []
    for p, r in enumerate(results):
        if not r.present:
            continue
        masked = False
        for q, o in enumerate(results):
            stronger = o.power > r.power or (o.power == r.power and q < p)
            if stronger and abs(o.delay - r.delay) <= cfg.guard:
                masked = True
        if not masked:
            candidates.append((r.delay, p))
    if candidates:
        results[min(candidates)[1]].earliest = True
    return results


# PHASE
def cordic(amp_i, amp_q):
    x, y, z = amp_i, amp_q, 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        z %= 1 << 20
    return z


def band_phase(angle, delay, cfg):
    corr = ((cfg.n - 1) * cfg.increment(delay)) % (1 << 25)
    return ((((angle - (corr >> 5)) % (1 << 20)) + 8) >> 4) % (1 << 16)


# OUTPUT BEATS
def output_beat(antenna, path, r):
    word = (r.amp_i & 0xFFFF) | ((r.amp_q & 0xFFFF) << 16) | ((r.phase & 0xFFFF) << 32)
    word |= (r.delay & 31) << 48
    word |= (antenna & 3) << 53
    word |= (path & 3) << 55
    word |= int(r.present) << 57
    word |= int(r.earliest) << 58
    return word


def antenna_beats(antenna, results):
    return [output_beat(antenna, p, r) for p, r in enumerate(results)]


# INPUT BEATS
def pack_beat(sample_i, sample_q, word):
    data = 0
    for j in range(4):
        k = 4 * word + j
        data |= (int(sample_i[k]) & 0xFFFF) << (32 * j)
        data |= (int(sample_q[k]) & 0xFFFF) << (32 * j + 16)
    return data


def unpack_beat(data):
    def s16(v):
        return v - 0x10000 if v & 0x8000 else v
    out_i = [s16((data >> (32 * j)) & 0xFFFF) for j in range(4)]
    out_q = [s16((data >> (32 * j + 16)) & 0xFFFF) for j in range(4)]
    return out_i, out_q


@dataclass
class Beat:
    data: int
    last: bool = False
    user: bool = False


def slot_beats(antennas, cfg):
    """Beats of one well-formed slot; antennas is a list of four (I, Q) sample arrays."""
    beats = []
    words = cfg.n // 4
    for a, (sample_i, sample_q) in enumerate(antennas):
        for w in range(words):
            beats.append(Beat(pack_beat(sample_i, sample_q, w), last=(w == words - 1), user=(a == 0 and w == 0)))
    return beats


# SLOT FRAMING
@dataclass
class StreamResult:
    outputs: list = field(default_factory=list)
    slots: int = 0
    framing_errors: int = 0
    slot_configs: list = field(default_factory=list)
    partial: list = field(default_factory=list)   # loaded antennas of a slot still open at the end


def run_stream(items, active=None):
    """Accepted input beats and configuration commits, in order, to output beats.

    items holds Beat and Config objects. A Config stands for a commit that completes before
    the following beat is offered; an invalid one is ignored, as the ring keeps its active set.
    """
    result = StreamResult()
    active = active or Config()
    state = {"loading": False}
    slot = {}

    def finish():
        cfg = slot["cfg"]
        for a in range(4):
            if not slot["loaded"][a]:
                break
            buf_i, buf_q = slot["samples"][a]
            results = estimate(buf_i, buf_q, cfg)
            result.outputs.extend(antenna_beats(a, results))
        state["loading"] = False

    def begin(cfg):
        result.slots += 1
        result.slot_configs.append(cfg)
        slot.clear()
        slot.update(cfg=cfg, antenna=0, word=0, loaded=[False] * 4,
                    samples=[([], []) for _ in range(4)])
        state["loading"] = True

    def error():
        result.framing_errors += 1
        finish()

    for item in items:
        if isinstance(item, Config):
            if item.valid():
                active = item
            continue
        beat = item
        if not state["loading"]:
            if beat.user:
                begin(active)
            else:
                continue
        elif beat.user:
            error()
            begin(active)
        cfg = slot["cfg"]
        words = cfg.n // 4
        w = slot["word"]
        final = w == words - 1
        if beat.last != final:
            error()
            continue
        beat_i, beat_q = unpack_beat(beat.data)
        slot["samples"][slot["antenna"]][0].extend(beat_i)
        slot["samples"][slot["antenna"]][1].extend(beat_q)
        slot["word"] += 1
        if final:
            slot["loaded"][slot["antenna"]] = True
            slot["antenna"] += 1
            slot["word"] = 0
            if slot["antenna"] == 4:
                finish()
    if state["loading"]:
        cfg = slot["cfg"]
        for a in range(4):
            if not slot["loaded"][a]:
                break
            buf_i, buf_q = slot["samples"][a]
            result.partial.extend(antenna_beats(a, estimate(buf_i, buf_q, cfg)))
    return result, active

