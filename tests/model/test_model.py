import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import birch_sau_model as model  # noqa: E402
import gen_cases  # noqa: E402
import gen_part_cases  # noqa: E402


def full_window(**geometry):
    window = model.Window(first=0, last=255, empty=False, **geometry)
    window.samples = [(0, 0)] * model.WINDOW_SAMPLES
    return window


def active(pixel, window=0, last_use=False):
    return model.Operation(pixel=pixel, window=window, active=True, last_use=last_use)


# lane arithmetic

def test_quarter_wave_ends():
    assert len(model.QUARTER_WAVE) == 64
    assert model.QUARTER_WAVE[0] == 402
    assert model.QUARTER_WAVE[63] == 32765


def test_quadrants_turn_by_a_quarter():
    for step in range(256):
        c, s = model.rotation(step << 8)
        turned = model.rotation(((step + 64) & 255) << 8)
        assert turned == (-s, c)


def test_rotation_ignores_low_phase_bits():
    assert model.rotation(0x4000) == model.rotation(0x40FF) == (-402, 32765)
    assert model.rotation(0xFFFF) == (32765, -402)


def test_lane_worked_by_hand():
    # dx 3000 and dz -300 give S = 9,090,000 and R = 3014, and r0 2998 gives D = 16
    window = full_window(bx=3000, by=0, bz=-300, r0=2998, k=0)
    window.samples[1] = (1000, 0)
    result = model.LaneArithmetic(pitch=16).evaluate(window, 0)
    assert (result.R, result.D, result.n, result.f) == (3014, 16, 1, 0)
    assert (result.c, result.s) == (32765, 402)
    # 32,765,000 / 32768 = 999.9 and 402,000 / 32768 = 12.3
    assert (result.cI, result.cQ) == (999, 12)


def test_negative_products_round_down():
    window = full_window(bx=3000, by=0, bz=-300, r0=2998, k=0)
    window.samples[1] = (-1000, 0)
    result = model.LaneArithmetic().evaluate(window, 0)
    assert (result.cI, result.cQ) == (-1000, -13)


def test_interpolation_floors_negative_steps():
    window = full_window(bx=3000, by=0, bz=-300, r0=2997, k=0)
    window.samples[1] = (0, 5)
    window.samples[2] = (-1, 5 + 16)
    result = model.LaneArithmetic().evaluate(window, 0)
    assert (result.n, result.f) == (1, 1)
    assert (result.vI, result.vQ) == (-1, 6)


def test_pixel_offsets_use_pitch():
    window = full_window(bx=-100, by=200, bz=0)
    dx, dy, dz = model.LaneArithmetic(pitch=23).distance(window, 32 * 3 + 5)
    assert (dx, dy, dz) == (-100 + 5 * 23, 200 + 3 * 23, 0)


def test_range_before_r0_is_invalid():
    window = full_window(bx=3000, by=0, bz=-300, r0=3015, k=0)
    result = model.LaneArithmetic().evaluate(window, 0)
    assert (result.D, result.n, result.f, result.valid) == (-1, -1, 15, False)
    assert (result.cI, result.cQ) == (0, 0)


@pytest.mark.parametrize("n, valid", [(0, True), (253, True), (254, True), (255, False)])
def test_window_ends(n, valid):
    window = full_window(bx=5000, by=0, bz=0, r0=5000 - 16 * n)
    assert model.LaneArithmetic().evaluate(window, 0).valid == valid


@pytest.mark.parametrize("bz, valid", [((1 << 20) - 1, True), (1 << 20, False), (-(1 << 20), False)])
def test_range_limit(bz, valid):
    window = full_window(bx=0, by=0, bz=bz, r0=abs(bz) - 40)
    assert model.LaneArithmetic().evaluate(window, 0).valid == valid


def test_sat22():
    assert model.sat22(1 << 21) == (1 << 21) - 1
    assert model.sat22((1 << 21) - 1) == (1 << 21) - 1
    assert model.sat22(-(1 << 21)) == -(1 << 21)
    assert model.sat22(-(1 << 21) - 1) == -(1 << 21)


# pulse records

def load(slot, beats):
    for data, last in beats:
        slot.take_beat(data, last)


def samples(count):
    return [(m, -m) for m in range(count)]


def test_record_geometry_saturates():
    slot = model.Slot(tile_x0=-1000, tile_y0=2000)
    load(slot, model.record_beats(3, 1, 0, -1000 - (1 << 22) - 5, 2000 - 40, -77, 9, 300, samples(4)))
    window = slot.windows[3][1]
    assert (window.bx, window.by, window.bz, window.k, window.r0) == ((1 << 21) - 1, 40, 77, 9, 300)
    assert (window.first, window.last, window.empty) == (0, 3, False)
    assert not slot.pulse_error


def test_record_first_word_offsets_samples():
    slot = model.Slot()
    load(slot, model.record_beats(0, 0, 10, 0, 0, 0, 0, 0, samples(6)))
    window = slot.windows[0][0]
    assert (window.first, window.last) == (20, 25)
    assert window.sample(20) == (0, 0)
    assert window.sample(25) == (5, -5)
    with pytest.raises(IndexError):
        window.sample(19)


def test_words_past_127_are_dropped():
    slot = model.Slot()
    load(slot, model.record_beats(0, 0, 126, 0, 0, 0, 0, 0, samples(8)))
    window = slot.windows[0][0]
    assert (window.first, window.last) == (252, 255)
    assert window.sample(255) == (3, -3)
    assert slot.pulse_error


def test_early_last_keeps_samples_so_far():
    slot = model.Slot()
    beats = model.record_beats(2, 0, 0, 0, 0, 0, 0, 0, samples(20))[:5]
    beats[-1] = (beats[-1][0], True)
    load(slot, beats)
    assert slot.states[2][0] == model.FULL
    assert (slot.windows[2][0].first, slot.windows[2][0].last) == (0, 3)
    assert slot.pulse_error


def test_early_last_on_header_leaves_no_sample():
    slot = model.Slot()
    load(slot, [(model.encode_header(2, 0, 0, 10), True)])
    assert slot.states[2][0] == model.FULL
    assert slot.windows[2][0].empty
    assert slot.pulse_error


def test_empty_record_is_legal():
    slot = model.Slot()
    load(slot, model.record_beats(1, 0, 7, 0, 0, 0, 0, 0, []))
    assert slot.windows[1][0].empty
    assert not slot.pulse_error


def test_missing_last_discards_to_the_next_last():
    slot = model.Slot()
    beats = model.record_beats(2, 0, 0, 0, 0, 0, 0, 0, samples(4))
    beats[-1] = (beats[-1][0], False)
    beats += model.record_beats(5, 1, 0, 0, 0, 0, 0, 0, samples(2))
    load(slot, beats)
    assert slot.states[2][0] == model.FULL
    assert slot.states[5][1] == model.EMPTY
    assert slot.pulse_error
    load(slot, model.record_beats(5, 1, 0, 0, 0, 0, 0, 0, samples(2)))
    assert slot.states[5][1] == model.FULL


# ownership, merge and accumulation

def test_records_follow_last_use():
    slot = model.Slot(pitch=0)
    first = model.record_beats(0, 0, 0, -5000, 0, 0, 0, 5000 - 16, [(100, 0)] * 4)
    second = model.record_beats(0, 0, 0, -5000, 0, 0, 0, 5000 - 16, [(7, 0)] * 4)
    bundles = [
        [active(0)] + [model.INACTIVE] * 7,
        [active(0, last_use=True)] + [model.INACTIVE] * 7,
        [active(1, last_use=True)] + [model.INACTIVE] * 7,
    ]
    slot.run([model.encode_bundle(bundle) for bundle in bundles], first + second)
    tile = slot.unload()
    assert tile[0] & 0xFFFFFFFF == 2 * ((100 * 32765) >> 15)
    assert tile[1] & 0xFFFFFFFF == (7 * 32765) >> 15


def test_streams_that_wait_for_each_other_deadlock():
    slot = model.Slot()
    first = model.record_beats(0, 0, 0, -5000, 0, 0, 0, 0, [])
    second = model.record_beats(0, 0, 0, -5000, 0, 0, 0, 0, [])
    bundle = model.encode_bundle([active(0)] + [model.INACTIVE] * 7)
    with pytest.raises(model.Deadlock):
        slot.run([bundle], first + second)


def test_merge_and_counters():
    slot = model.Slot(pitch=0)
    for lane in range(model.LANES):
        load(slot, model.record_beats(lane, 0, 0, -5000, 0, 0, 0, 5000 - 16, [(1000 * (lane + 1), 0)] * 4))
    bundle = [active(9), active(9), active(9), active(12)] + [model.INACTIVE] * 4
    sums = slot.admit(bundle)
    assert sums == {
        9: [(1000 * 32765 >> 15) + (2000 * 32765 >> 15) + (3000 * 32765 >> 15),
            (1000 * 402 >> 15) + (2000 * 402 >> 15) + (3000 * 402 >> 15)],
        12: [4000 * 32765 >> 15, 4000 * 402 >> 15],
    }
    slot.admit([model.INACTIVE] * 8)
    assert (slot.updates, slot.bundles, slot.bank_writes) == (4, 2, 2)


def test_accumulators_wrap():
    slot = model.Slot(pitch=0)
    load(slot, model.record_beats(0, 0, 0, -5000, 0, 0, 0, 5000 - 16, [(-1000, 0)] * 4))
    slot.image[3] = [5, 0xFFFFFFF0]
    slot.admit([active(3)] + [model.INACTIVE] * 7)
    assert slot.image[3] == [(5 + ((-1000 * 32765) >> 15)) & 0xFFFFFFFF, (0xFFFFFFF0 - 13) & 0xFFFFFFFF]
    slot.image[4] = [0xFFFFFFFF, 0x7FFFFFFF]
    load(slot, model.record_beats(1, 0, 0, -5000, 0, 0, 0, 5000 - 16, [(1000, 0)] * 4))
    slot.admit([model.INACTIVE, active(4)] + [model.INACTIVE] * 6)
    assert slot.image[4] == [998, 0x7FFFFFFF + 12]


def test_unload_order_and_clear():
    slot = model.Slot()
    slot.image[0] = [1, 2]
    slot.image[1023] = [0xFFFFFFFF, 0x80000000]
    tile = slot.unload()
    assert len(tile) == 1024
    assert tile[0] == 0x00000002_00000001
    assert tile[1023] == 0x80000000_FFFFFFFF
    assert all(beat == 0 for beat in slot.unload())


def test_bundle_fields():
    operation = model.Operation(pixel=1023, window=1, active=True, last_use=True)
    assert operation.encode() == 0x1FFF
    data = model.encode_bundle([model.INACTIVE] * 7 + [operation])
    assert data == 0x1FFF << 112
    assert model.decode_bundle(data)[7] == operation


# generated cases

def test_cases_are_reproducible(tmp_path):
    gen_cases.generate(tmp_path, quiet=True)
    committed = sorted(path.name for path in (ROOT / "tests" / "cases").glob("*.hex"))
    generated = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_bytes() == (ROOT / "tests" / "cases" / name).read_bytes(), name


def test_partition_cases_are_reproducible(tmp_path):
    for name, build in gen_part_cases.CASES.items():
        build().write(tmp_path)
    committed = sorted(path.name for path in (ROOT / "tests" / "part_cases").glob("*.hex"))
    generated = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_bytes() == (ROOT / "tests" / "part_cases" / name).read_bytes(), name
