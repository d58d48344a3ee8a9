#!/usr/bin/env python3
"""Bit-exact reference model of the Zunyite-SFA pixel path."""

import argparse
import sys
from dataclasses import dataclass, replace

import numpy as np

IMG_W = 1280
IMG_H = 960
IN_WORDS = 320
LANES = 4
ROWS_BEHIND = 20
ROWS_AHEAD = 21
SAMPLE_MAX = 4095

DT_MIN = -(1 << 20)
DT_MAX = (1 << 20) - 1
ONE = 1 << 30
W_MIN = 1 << 29
W_MAX = 1 << 31
X_MAX = (IMG_W - 1) * 256

OUT_OF_VIEW = 0x8000
SATURATED = 0x4000

FLAG_SOL = 1
FLAG_SOF = 2
FLAG_REF = 4

# register map
REG_APPLY = 0x008
REG_BIST_CTRL = 0x040
CONFIG_REGS = {
    0x010: ("fx", 16),
    0x014: ("fy", 16),
    0x018: ("cx", 16),
    0x01C: ("cy", 16),
    0x020: ("ifx", 31),
    0x024: ("ify", 31),
    0x028: ("offset", 32),
}

# event kinds of the vector files
EV_END = 0
EV_PIXEL = 1
EV_GYRO = 2
EV_WRITE = 3
EV_IDLE = 4
EV_WAIT = 5
EV_MARKER = 6

SEED = tuple(((1 << 26) // (257 + 2 * i) + 1) // 2 for i in range(128))
SEED_TABLE = np.array(SEED, dtype=np.int64)


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def inverse_focal(f_reg):
    """round(2^38 / f) for a focal length register with 4 fraction bits."""
    return ((1 << 43) + f_reg) // (2 * f_reg)


@dataclass(frozen=True)
class Config:
    fx: int = 0x44C0
    fy: int = 0x44C0
    cx: int = 0x2800
    cy: int = 0x1E00
    ifx: int = 249889006
    ify: int = 249889006
    offset: int = 0

    @classmethod
    def from_pixels(cls, fx, fy, cx, cy, offset=0, ifx=None, ify=None):
        fx_reg = round(fx * 16)
        fy_reg = round(fy * 16)
        return cls(
            fx=fx_reg,
            fy=fy_reg,
            cx=round(cx * 16),
            cy=round(cy * 16),
            ifx=inverse_focal(fx_reg) if ifx is None else ifx,
            ify=inverse_focal(fy_reg) if ify is None else ify,
            offset=offset,
        )

    def register_writes(self):
        writes = []
        for address, (name, bits) in CONFIG_REGS.items():
            writes.append((address, getattr(self, name) & ((1 << bits) - 1)))
        return writes

    def describe(self):
        return (f"fx={self.fx / 16:g} fy={self.fy / 16:g} cx={self.cx / 16:g} "
                f"cy={self.cy / 16:g} IFX={self.ifx} IFY={self.ify} "
                f"offset={self.offset}")


DEFAULT_CONFIG = Config()


@dataclass(frozen=True)
class Entry:
    theta: tuple
    omega: tuple
    ts: int
    ref: bool
    config: Config


@dataclass(frozen=True)
class RowHomography:
    xs: int
    ys: int
    ws: int
    h00: int
    h10: int
    h20: int
    t: int
    p: tuple


class Integrator:
    def __init__(self):
        self.theta = (0, 0, 0)
        self.omega = (0, 0, 0)
        self.ts = 0
        self.active = None

    def sample(self, rates, time):
        dt = clamp(time - self.ts, DT_MIN, DT_MAX)
        self.theta = tuple(sat32(angle + ((rate * dt) >> 6))
                           for angle, rate in zip(self.theta, rates))
        self.omega = tuple(rates)
        self.ts = time

    def subframe_start(self, time, ref, received):
        if ref:
            self.active = received
            dt = clamp(time + self.active.offset - self.ts, DT_MIN, DT_MAX)
            self.theta = tuple(-((rate * dt) >> 6) for rate in self.omega)
        return Entry(self.theta, self.omega, self.ts, ref, self.active)


def build_row(entry, row_time, v):
    """Runs the builder's 25-line program for output row v."""
    cfg = entry.config

    def mul(a, b, shift):
        return sat32((a * b) >> shift)

    def add(a, b):
        return sat32(a + b)

    def sub(a, b):
        return sat32(a - b)

    t = clamp(row_time + cfg.offset - entry.ts, DT_MIN, DT_MAX)
    tx, ty, tz = entry.theta
    wx, wy, wz = entry.omega
    fx, fy, cx, cy, ifx, ify = cfg.fx, cfg.fy, cfg.cx, cfg.cy, cfg.ifx, cfg.ify

    # extrapolated rotation
    px = add(tx, mul(wx, t, 6))
    py = add(ty, mul(wy, t, 6))
    pz = add(tz, mul(wz, t, 6))

    # second-order Rodrigues
    hxx = mul(px, px, 31)
    hyy = mul(py, py, 31)
    hzz = mul(pz, pz, 31)
    hxy = mul(px, py, 31)
    hxz = mul(px, pz, 31)
    hyz = mul(py, pz, 31)
    r00 = sub(sub(ONE, hyy), hzz)
    r11 = sub(sub(ONE, hxx), hzz)
    r22 = sub(sub(ONE, hxx), hyy)
    r01 = sub(hxy, pz)
    r10 = add(hxy, pz)
    r02 = add(hxz, py)
    r20 = sub(hxz, py)
    r12 = sub(hyz, px)
    r21 = add(hyz, px)

    # third column of R K^-1
    ax = mul(cx, ifx, 12)
    ay = mul(cy, ify, 12)
    m02 = sub(sub(r02, mul(ax, r00, 30)), mul(ay, r01, 30))
    m12 = sub(sub(r12, mul(ax, r10, 30)), mul(ay, r11, 30))
    m22 = sub(sub(r22, mul(ax, r20, 30)), mul(ay, r21, 30))

    # K R K^-1
    h20 = mul(r20, ifx, 38)
    h21 = mul(r21, ify, 38)
    h00 = mul(add(mul(fx, r00, 17), mul(cx, r20, 17)), ifx, 27)
    h01 = mul(add(mul(fx, r01, 17), mul(cx, r21, 17)), ify, 27)
    h10 = mul(add(mul(fy, r10, 17), mul(cy, r20, 17)), ifx, 27)
    h11 = mul(add(mul(fy, r11, 17), mul(cy, r21, 17)), ify, 27)
    h02 = add(mul(fx, m02, 17), mul(cx, m22, 17))
    h12 = add(mul(fy, m12, 17), mul(cy, m22, 17))

    # row start values
    xs = add(h02, mul(v, h01, 11))
    ys = add(h12, mul(v, h11, 11))
    ws = add(m22, mul(v, h21, 0))
    return RowHomography(xs, ys, ws, h00, h10, h20, t, (px, py, pz))


ROW_STAT_KEYS = (
    "out_of_view", "out_w", "out_left", "out_right", "out_top", "out_bottom",
    "saturated", "x_clamped", "y_clamped", "wide_groups", "wide_rows",
    "wide_words", "issue_cycles",
)


def map_row(hom, ylo, yhi, image):
    """Maps one output row through the lanes (steps 1 to 10).

    image holds the subframe's rows as 12-bit samples. Returns the 1,280
    output pixels, the row's counts and the source positions.
    """
    u = np.arange(IMG_W, dtype=np.int64)
    X = (hom.xs << 11) + u * hom.h00
    Y = (hom.ys << 11) + u * hom.h10
    W = hom.ws + u * hom.h20

    # reciprocal
    w_ok = (W >= W_MIN) & (W < W_MAX)
    high = W >= ONE
    m = np.where(high, W >> 13, W >> 12) & 0x3FFFF
    e = np.where(high, 0, 1)
    r0 = SEED_TABLE[(m >> 10) & 0x7F]
    p = (m * r0) >> 17
    t = (1 << 18) - p
    r1 = (r0 * t) >> 17

    # divide
    x = ((X >> 16) * r1) >> (21 - e)
    y = ((Y >> 16) * r1) >> (21 - e)

    # view rules
    out_left = w_ok & (x < 0)
    out_right = w_ok & (x > X_MAX)
    x_ok = w_ok & ~out_left & ~out_right
    out_top = x_ok & (y < ylo * 256)
    out_bottom = x_ok & (y > yhi * 256)
    view = x_ok & ~out_top & ~out_bottom

    # taps and weights
    xv = np.where(view, x, 0)
    yv = np.where(view, y, ylo * 256)
    x0 = xv >> 8
    ax = xv & 0xFF
    y0 = yv >> 8
    ay = yv & 0xFF
    x1 = np.minimum(x0 + 1, IMG_W - 1)
    y1 = np.minimum(y0 + 1, yhi)
    q00 = image[y0, x0]
    q01 = image[y0, x1]
    q10 = image[y1, x0]
    q11 = image[y1, x1]

    # interpolation
    h0 = q00 * (256 - ax) + q01 * ax
    h1 = q10 * (256 - ax) + q11 * ax
    s = h0 * (256 - ay) + h1 * ay
    value = (s + 8192) >> 14
    saturated = ((q00 == SAMPLE_MAX)
                 | ((ax != 0) & (q01 == SAMPLE_MAX))
                 | ((ay != 0) & (q10 == SAMPLE_MAX))
                 | ((ax != 0) & (ay != 0) & (q11 == SAMPLE_MAX)))
    pixels = np.where(view, np.where(saturated, SATURATED, 0) | (value & 0x3FFF),
                      OUT_OF_VIEW).astype(np.uint16)

    stats = {
        "out_of_view": int(np.count_nonzero(~view)),
        "out_w": int(np.count_nonzero(~w_ok)),
        "out_left": int(np.count_nonzero(out_left)),
        "out_right": int(np.count_nonzero(out_right)),
        "out_top": int(np.count_nonzero(out_top)),
        "out_bottom": int(np.count_nonzero(out_bottom)),
        "saturated": int(np.count_nonzero(view & saturated)),
        "x_clamped": int(np.count_nonzero(view & (x0 == IMG_W - 1))),
        "y_clamped": int(np.count_nonzero(view & (y0 == yhi))),
    }
    stats.update(footprint_stats(view, x0, x1, y0, y1))
    return pixels, stats, (x, y, view)


def footprint_stats(view, x0, x1, y0, y1):
    """Counts groups of four pixels that need more than three rows or two words."""
    big = 1 << 20
    groups = (-1, LANES)
    row_low = np.where(view, y0, big).reshape(groups).min(axis=1)
    row_high = np.where(view, y1, -big).reshape(groups).max(axis=1)
    word_low = np.where(view, x0 >> 3, big).reshape(groups).min(axis=1)
    word_high = np.where(view, x1 >> 3, -big).reshape(groups).max(axis=1)
    any_view = view.reshape(groups).any(axis=1)
    wide_rows = any_view & (row_high - row_low > 2)
    wide_words = any_view & (word_high - word_low > 1)
    wide = wide_rows | wide_words

    cycles = int(np.count_nonzero(~wide))
    for group in np.flatnonzero(wide):
        lanes = range(group * LANES, (group + 1) * LANES)
        cycles += issue_cycles([(bool(view[i]), int(y0[i]), int(y1[i]),
                                 int(x0[i]) >> 3, int(x1[i]) >> 3) for i in lanes])
    return {
        "wide_groups": int(np.count_nonzero(wide)),
        "wide_rows": int(np.count_nonzero(wide_rows)),
        "wide_words": int(np.count_nonzero(wide_words)),
        "issue_cycles": cycles,
    }


def issue_cycles(lanes):
    """G1a issue cycles for one group, lanes as (view, y0, y1, w0, w1)."""
    cycles = 0
    first = 0
    while first < len(lanes):
        cycles += 1
        span = None
        lane = first
        while lane < len(lanes):
            view, row_low, row_high, word_low, word_high = lanes[lane]
            if view:
                if span is None:
                    trial = (row_low, row_high, word_low, word_high)
                else:
                    trial = (min(span[0], row_low), max(span[1], row_high),
                             min(span[2], word_low), max(span[3], word_high))
                if trial[1] - trial[0] > 2 or trial[3] - trial[2] > 1:
                    break
                span = trial
            lane += 1
        first = lane
    return cycles


class Subframe:
    def __init__(self, index, entry, base):
        self.index = index
        self.entry = entry
        self.base = base
        self.rows = []
        self.times = []
        self.pixels = None
        self.stats = None
        self.homographies = None

    @property
    def ref(self):
        return self.entry.ref

    def render(self):
        count = len(self.rows)
        image = np.stack(self.rows).astype(np.int64)
        self.pixels = np.empty((count, IMG_W), dtype=np.uint16)
        self.stats = dict.fromkeys(ROW_STAT_KEYS, 0)
        self.stats["t_clamped_rows"] = 0
        self.stats["max_shift"] = 0.0
        self.homographies = []
        for v in range(count):
            hom = build_row(self.entry, self.times[v], v)
            ylo = max(0, v - ROWS_BEHIND)
            yhi = min(count - 1, v + ROWS_AHEAD)
            pixels, stats, (x, y, view) = map_row(hom, ylo, yhi, image)
            self.pixels[v] = pixels
            self.homographies.append((hom, ylo, yhi))
            for key in ROW_STAT_KEYS:
                self.stats[key] += stats[key]
            if hom.t in (DT_MIN, DT_MAX):
                self.stats["t_clamped_rows"] += 1
            if view.any():
                u = np.flatnonzero(view)
                shift = max(np.abs(x[u] / 256 - u).max(), np.abs(y[u] / 256 - v).max())
                self.stats["max_shift"] = max(self.stats["max_shift"], float(shift))

    def words(self):
        """Output words as (flags, data) arrays in output order."""
        data = np.ascontiguousarray(self.pixels.astype("<u2")).view("<u8").reshape(-1)
        flags = np.zeros(data.shape, dtype=np.uint8)
        flags[::IN_WORDS] = FLAG_SOL
        flags[0] |= FLAG_SOF | (FLAG_REF if self.ref else 0)
        return flags, data


class Aligner:
    """Event-level model of the block as the testbench drives it.

    The core holds a set from the start when holds_set is true (a case that
    follows a core reset), and otherwise from the first wait-until-configured
    event on.
    """

    def __init__(self, applied=DEFAULT_CONFIG, registers=None, holds_set=False):
        self.registers = registers if registers is not None else applied
        self.applied = applied
        self.received = applied
        self.holds_set = holds_set
        self.pending = False
        self.integrator = Integrator()
        self.synchronised = False
        self.next_place = 0
        self.current = None
        self.row = None
        self.row_words = 0
        self.subframes = []
        self.words_dropped = 0
        self.rows_dropped = 0

    # events

    def run(self, events):
        for event in events:
            kind = event[0]
            if kind == EV_PIXEL:
                self.pixel_word(*event[1:])
            elif kind == EV_GYRO:
                self.gyro(event[1])
            elif kind == EV_WRITE:
                self.write(event[1], event[2])
            elif kind == EV_WAIT:
                self.wait_configured()
            elif kind == EV_END:
                break
        return self

    def gyro(self, data):
        rates = tuple(to_signed(data >> (16 * axis), 16) for axis in range(3))
        self.integrator.sample(rates, (data >> 48) & ((1 << 48) - 1))

    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address & 3:
            raise ValueError(f"unaligned register write at 0x{address:03x}")
        if address in CONFIG_REGS:
            name, bits = CONFIG_REGS[address]
            value = data & ((1 << bits) - 1)
            if name == "offset":
                value = to_signed(value, 32)
            self.registers = replace(self.registers, **{name: value})
        elif address == REG_APPLY and data & 1:
            self.applied = self.registers
            self.received = self.applied
            self.pending = True
        elif address == REG_BIST_CTRL and data & 1:
            raise NotImplementedError("BIST runs are outside the model")

    def wait_configured(self):
        self.received = self.applied
        self.pending = False
        self.holds_set = True

    def pixel_word(self, data, sol, sof, ref, time):
        if sof or sol:
            self._row_start(bool(sof), bool(ref), time)
        if self.row is None:
            self.words_dropped += 1
            return
        if self.row_words >= IN_WORDS:
            self.words_dropped += 1
            return
        for i in range(4):
            self.row[4 * self.row_words + i] = (data >> (16 * i)) & 0xFFF
        self.row_words += 1
        if self.row_words == IN_WORDS and len(self.current.rows) == IMG_H:
            self._end_subframe()

    def finish(self):
        """Returns every ended subframe; the one still open has no output."""
        return [sf for sf in self.subframes if sf.pixels is not None]

    # input rules

    def _row_start(self, sof, ref, time):
        self._end_row()
        if sof:
            self._end_subframe()
            if not self.synchronised:
                if not (ref and self.holds_set):
                    return
                self.synchronised = True
            if ref and self.pending:
                raise ValueError("a reference subframe starts while a set is in "
                                 "transfer; the set it takes depends on the "
                                 "crossing latency")
            entry = self.integrator.subframe_start(time, ref, self.received)
            self.current = Subframe(len(self.subframes), entry, self.next_place)
            self.subframes.append(self.current)
        elif (self.current is None or self.current.pixels is not None
              or len(self.current.rows) == IMG_H):
            if self.current is not None:
                self.rows_dropped += 1
            return
        self.row = np.zeros(IMG_W, dtype=np.uint16)
        self.row_words = 0
        self.current.rows.append(self.row)
        self.current.times.append(time)
        self.next_place = (self.next_place + 1) % 48

    def _end_row(self):
        if self.row is not None and self.row_words < IN_WORDS:
            raise ValueError(
                f"row {len(self.current.rows) - 1} of subframe {self.current.index} "
                f"has {self.row_words} words; the model does not track the older "
                "buffer contents that a short row leaves")
        self.row = None

    def _end_subframe(self):
        if self.current is not None and self.current.pixels is None:
            self._end_row()
            self.current.render()
        self.row = None

    # results

    def expected_words(self):
        parts = [sf.words() for sf in self.finish()]
        if not parts:
            return np.zeros(0, dtype=np.uint8), np.zeros(0, dtype=np.uint64)
        return (np.concatenate([flags for flags, _ in parts]),
                np.concatenate([data for _, data in parts]))


# vector files

def encode_event(event):
    kind = event[0]
    if kind == EV_PIXEL:
        data, sol, sof, ref, time = event[1:]
        return ((EV_PIXEL << 124) | (int(ref) << 114) | (int(sof) << 113)
                | (int(sol) << 112) | ((time & ((1 << 48) - 1)) << 64) | data)
    if kind == EV_GYRO:
        return (EV_GYRO << 124) | event[1]
    if kind == EV_WRITE:
        return (EV_WRITE << 124) | ((event[1] & 0xFFF) << 32) | (event[2] & 0xFFFFFFFF)
    if kind in (EV_IDLE, EV_MARKER):
        return (kind << 124) | (event[1] & 0xFFFFFFFF)
    if kind == EV_WAIT:
        return EV_WAIT << 124
    return 0


def decode_event(value):
    kind = value >> 124
    if kind == EV_PIXEL:
        return (EV_PIXEL, value & ((1 << 64) - 1), (value >> 112) & 1,
                (value >> 113) & 1, (value >> 114) & 1, (value >> 64) & ((1 << 48) - 1))
    if kind == EV_GYRO:
        return (EV_GYRO, value & ((1 << 96) - 1))
    if kind == EV_WRITE:
        return (EV_WRITE, (value >> 32) & 0xFFF, value & 0xFFFFFFFF)
    if kind in (EV_IDLE, EV_MARKER):
        return (kind, value & 0xFFFFFFFF)
    if kind == EV_WAIT:
        return (EV_WAIT,)
    if kind == EV_END:
        return (EV_END,)
    raise ValueError(f"unknown event kind {kind}")


def pack_gyro(rates, time):
    data = (time & ((1 << 48) - 1)) << 48
    for axis, rate in enumerate(rates):
        data |= (rate & 0xFFFF) << (16 * axis)
    return data


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def run_case(folder, after=None, marker_reset=False):
    """Runs a case folder; after names the case that the core reset followed.

    With marker_reset, the core reset comes at the first marker event, and the
    model restarts there with the applied set held.
    """
    if after is None:
        model = Aligner()
    else:
        previous = run_case(after)
        model = Aligner(previous.applied, previous.registers, holds_set=True)
    events = [decode_event(value) for value in read_hex(f"{folder}/events.hex")]
    if marker_reset:
        first = next(i for i, event in enumerate(events) if event[0] == EV_MARKER) + 1
        model.run(events[:first])
        model = Aligner(model.applied, model.registers, holds_set=True)
        events = events[first:]
    return model.run(events)


def main():
    parser = argparse.ArgumentParser(description="Run the model on a vector case.")
    parser.add_argument("case", help="case folder with events.hex")
    parser.add_argument("--after", help="case run before a core reset, whose applied set this case keeps")
    parser.add_argument("--marker-reset", action="store_true",
                        help="the core reset comes at the case's first marker")
    parser.add_argument("--rows", action="store_true", help="print every row's homography")
    args = parser.parse_args()

    model = run_case(args.case, args.after, args.marker_reset)
    flags, data = model.expected_words()
    for sf in model.finish():
        entry = sf.entry
        print(f"subframe {sf.index}: {'ref' if sf.ref else 'non-ref'} rows={len(sf.rows)} "
              f"base={sf.base} theta={entry.theta} omega={entry.omega} ts={entry.ts}")
        if args.rows:
            for v, (hom, ylo, yhi) in enumerate(sf.homographies):
                print(f"  v={v} T={hom.t} P={hom.p} XS={hom.xs} YS={hom.ys} WS={hom.ws} "
                      f"H00={hom.h00} H10={hom.h10} H20={hom.h20} ylo={ylo} yhi={yhi}")

    try:
        expected = read_hex(f"{args.case}/expected.hex")
    except FileNotFoundError:
        print(f"{len(data)} words")
        return 0
    model_words = [(int(f) << 64) | int(d) for f, d in zip(flags, data)]
    if len(expected) != len(model_words):
        print(f"MISMATCH: {len(model_words)} words, expected.hex has {len(expected)}")
        return 1
    for index, (got, want) in enumerate(zip(model_words, expected)):
        if got != want:
            print(f"MISMATCH at word {index}: model {got:020x}, expected.hex {want:020x}")
            return 1
    print(f"{len(data)} words match expected.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
