#!/usr/bin/env python3
"""Self-checks of the reference model."""

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sfa_model as sfa  # noqa: E402

F_PIXELS = 1100
Q30 = 1 << 30


def row_events(pixels, row_time, sof=False, ref=False, extra_words=0):
    words = np.ascontiguousarray(pixels.astype("<u2")).view("<u8").tolist()
    words += [0xFFF0_0FFF_FFF0_0FFF] * extra_words
    events = []
    for j, word in enumerate(words):
        first = j == 0
        events.append((sfa.EV_PIXEL, word, first, first and sof, first and ref, row_time))
    return events


def subframe_events(image, start, period=1000, ref=False):
    events = []
    for v in range(image.shape[0]):
        events += row_events(image[v], start + v * period, sof=v == 0, ref=ref and v == 0)
    return events


def closing_sof(row_time, ref=True):
    return [(sfa.EV_PIXEL, 0, 1, 1, int(ref), row_time)]


def gyro(rates, t):
    return (sfa.EV_GYRO, sfa.pack_gyro(rates, t))


def smooth_image(rows, seed):
    """Neighbouring samples differ by at most 3."""
    rng = np.random.default_rng(seed)
    v = np.arange(rows)[:, None]
    u = np.arange(sfa.IMG_W)[None, :]
    return (1000 + (3 * u) // 2 + 2 * v + rng.integers(0, 2, (rows, sfa.IMG_W))).astype(np.uint16)


def rendered(events, **kwargs):
    model = sfa.Aligner(holds_set=True, **kwargs).run(events)
    return model, model.finish()


# checks

def check_constants():
    """Table and reciprocal values worked out by hand from the formulas."""
    assert sfa.SEED[0] == 130562 and sfa.SEED[64] == 87154 and sfa.SEED[127] == 65664
    assert sfa.inverse_focal(0x44C0) == 249889006
    entry = sfa.Entry((0, 0, 0), (0, 0, 0), 0, True, sfa.DEFAULT_CONFIG)
    hom = sfa.build_row(entry, 0, 0)
    assert (hom.xs, hom.ys, hom.ws, hom.h00, hom.h10, hom.h20) == (0, 0, Q30, Q30 // 4 - 1, 0, 0)
    flat = np.full((1, sfa.IMG_W), 1000, dtype=np.int64)
    _, _, (x, _, _) = sfa.map_row(hom, 0, 0, flat)
    assert x[1] == 255 and x[1000] == 255996, "reciprocal of 1.0 should be 2^17 - 2"


def check_identity():
    """Zero rotation: every pixel in view, sources at most 6/256 px up and left."""
    image = smooth_image(30, 1)
    _, subframes = rendered(subframe_events(image, 5000, ref=True) + closing_sof(40000))
    assert len(subframes) == 1 and subframes[0].pixels.shape == (30, sfa.IMG_W)
    pixels = subframes[0].pixels
    assert not (pixels & sfa.OUT_OF_VIEW).any(), "pixels out of view"
    assert (pixels == 4 * image).all(), "output differs from 4 q"

    entry = subframes[0].entry
    u = np.arange(sfa.IMG_W)
    for v in (0, 1, 17, 29):
        hom = sfa.build_row(entry, 5000 + 1000 * v, v)
        assert hom.p == (0, 0, 0)
        _, _, (x, y, view) = sfa.map_row(hom, max(0, v - 20), min(29, v + 21),
                                         image.astype(np.int64))
        assert view.all()
        assert ((256 * u - x >= 0) & (256 * u - x <= 6)).all(), "x off the pixel"
        assert ((256 * v - y >= 0) & (256 * v - y <= 4)).all(), "y off the pixel"


def check_yaw():
    """A pure yaw moves the centre column by f * angle."""
    ramp = np.tile(3 * np.arange(sfa.IMG_W, dtype=np.int64), (40, 1))
    v = 10
    for angle in (0.01, -0.006, 0.0025):
        theta = (0, round(angle * Q30), 0)
        entry = sfa.Entry(theta, (0, 0, 0), 0, False, sfa.DEFAULT_CONFIG)
        hom = sfa.build_row(entry, 0, v)
        pixels, _, (x, y, view) = sfa.map_row(hom, 0, 31, ramp)
        centre = 640
        source = (int(pixels[centre]) & 0x3FFF) / 4 / 3
        shift = source - centre
        assert abs(shift - F_PIXELS * angle) < 0.5, f"shift {shift:.3f} px at {angle} rad"
        assert abs(y[centre] / 256 - v) < 0.1, "yaw moved the row"
        assert view[centre]


def check_reference_pose():
    """Row 0 of a reference subframe gets exactly zero rotation."""
    config = sfa.Config.from_pixels(1100, 1100, 640, 480, offset=12345)
    image = smooth_image(6, 2)
    for gap in (700_000, 5_000_000):
        t0 = 1000 + gap
        events = [gyro((5000, -7000, 9000), 1000)]
        events += subframe_events(image, t0, period=20_000, ref=True) + closing_sof(t0 + 200_000)
        _, subframes = rendered(events, applied=config)
        homs = [hom for hom, _, _ in subframes[0].homographies]
        assert homs[0].p == (0, 0, 0), f"row 0 rotation {homs[0].p} at gap {gap}"
        if gap < sfa.DT_MAX:
            assert all(component != 0 for component in homs[5].p), "row 5 not rotated"

        still = subframe_events(image, t0, period=20_000, ref=True) + closing_sof(t0 + 200_000)
        _, reference = rendered(still, applied=config)
        assert (subframes[0].pixels[0] == reference[0].pixels[0]).all()


def check_early_end():
    """A subframe cut at 29 rows ends there, and its last row sees yhi = 28."""
    def run(rows):
        image = smooth_image(40, 3)
        events = subframe_events(image[:3], 100, ref=True)
        events += [gyro((0, 0, 0), 2100), gyro((-31236, 0, 0), 3100), gyro((0, 0, 0), 3200)]
        events += subframe_events(image[:rows], 4000)
        events += closing_sof(100_000)
        model = sfa.Aligner(holds_set=True).run(events)
        flags, data = model.expected_words()
        return model.finish(), flags, data

    subframes, flags, data = run(29)
    assert [len(sf.rows) for sf in subframes] == [3, 29]
    assert len(data) == 32 * sfa.IN_WORDS
    assert (flags[::sfa.IN_WORDS] & sfa.FLAG_SOL).all()
    assert flags[0] == sfa.FLAG_SOL | sfa.FLAG_SOF | sfa.FLAG_REF
    assert flags[3 * sfa.IN_WORDS] == sfa.FLAG_SOL | sfa.FLAG_SOF
    assert np.count_nonzero(flags) == 32
    assert subframes[1].homographies[28][1:] == (8, 28)

    short = subframes[1].pixels
    assert (short[28] == sfa.OUT_OF_VIEW).all(), "last row should fall below yhi"
    assert not (short[27] & sfa.OUT_OF_VIEW).any()
    long_pixels = run(40)[0][1].pixels
    assert (short[:28] == long_pixels[:28]).all()
    assert not (long_pixels[28] & sfa.OUT_OF_VIEW).any()


def check_input_rules():
    """Discard until a reference sof with a set held, drop words past 320 and rows past 960."""
    image = smooth_image(3, 4)
    stored = subframe_events(image, 1000, ref=True) + closing_sof(9000)
    baseline = sfa.Aligner(holds_set=True).run(stored).expected_words()[1]

    noise = smooth_image(4, 5) ^ 0x0A5A
    early = subframe_events(noise[:2], 10, ref=True) + subframe_events(noise[2:], 500)
    after_wait = subframe_events(noise[:1], 800)
    model = sfa.Aligner().run(early + [(sfa.EV_WAIT,)] + after_wait + stored)
    assert len(model.finish()) == 1
    assert (model.expected_words()[1] == baseline).all(), "unsynchronised words reached the buffer"

    long_rows = []
    for v in range(3):
        long_rows += row_events(image[v], 1000 + 1000 * v, sof=v == 0, ref=v == 0, extra_words=9)
    model = sfa.Aligner(holds_set=True).run(long_rows + closing_sof(9000))
    assert (model.expected_words()[1] == baseline).all(), "words past 320 were stored"
    assert model.words_dropped == 27

    tall = np.vstack([smooth_image(sfa.IMG_H, 6), noise[:2]])
    events = subframe_events(tall, 0, period=10, ref=True) + closing_sof(20_000)
    model = sfa.Aligner(holds_set=True).run(events)
    subframes = model.finish()
    assert [len(sf.rows) for sf in subframes] == [sfa.IMG_H]
    assert model.rows_dropped == 2
    clean = sfa.Aligner(holds_set=True).run(
        subframe_events(tall[:sfa.IMG_H], 0, period=10, ref=True) + closing_sof(20_000))
    assert (subframes[0].pixels[-22:] == clean.finish()[0].pixels[-22:]).all()


def check_configuration():
    """Writes wait for APPLY, and an applied set waits for the next reference sof."""
    set_a = sfa.Config.from_pixels(1000, 1010, 600, 500, offset=100)
    set_b = sfa.Config.from_pixels(1200, 1190, 650, 470, offset=-300)
    image = smooth_image(2, 7)

    def configure(config, apply=True):
        events = [(sfa.EV_WRITE, address, value) for address, value in config.register_writes()]
        return events + ([(sfa.EV_WRITE, sfa.REG_APPLY, 1), (sfa.EV_WAIT,)] if apply else [])

    events = configure(set_a)
    events += subframe_events(image, 1000, ref=True)
    events += configure(set_b, apply=False)
    events += subframe_events(image, 5000)
    events += subframe_events(image, 9000, ref=True)
    events += configure(set_b)
    events += subframe_events(image, 13000)
    events += subframe_events(image, 17000, ref=True)
    events += closing_sof(30000)
    model = sfa.Aligner().run(events)
    used = [sf.entry.config for sf in model.finish()]
    assert used == [set_a, set_a, set_a, set_a, set_b], "wrong set per subframe"


CHECKS = [check_constants, check_identity, check_yaw, check_reference_pose, check_early_end,
          check_input_rules, check_configuration]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print(f"PASS {check.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc(limit=2)
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
