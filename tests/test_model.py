import importlib.util
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.drongo_model import (  # noqa: E402
    COMMAND, COMMIT_PULSES, SWAP, TABLE_BASE, Playback, Pulse, Tag, accumulate, accumulator,
    build_table, capture, capture_word, dac_valid, drive_sample, entry_samples, error, interpolate,
    locate, publish, pulse_words, rnd, sample, sat, scale, signed, table_entry, update, word_fields,
)


def load_generator():
    spec = importlib.util.spec_from_file_location("make_cases", ROOT / "scripts" / "make_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def position_register(pulse):
    return 0x010 + 8 * pulse


# NOTATION

@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 3),
    (-5, 1, -2),
    (-1, 1, 0),
    (-3, 1, -1),
    (-6, 2, -1),
    (-7, 2, -2),
    (-10, 2, -2),
    (6, 2, 2),
    (-4096, 13, 0),
    (-4097, 13, -1),
    (-12288, 13, -1),
    (12288, 13, 2),
    (123, 0, 123),
    (-123, 0, -123),
])
def test_rnd_rounds_half_up(value, shift, expected):
    assert rnd(value, shift) == expected


@pytest.mark.parametrize("value, bits, expected", [
    (32767, 16, 32767),
    (32768, 16, 32767),
    (-32768, 16, -32768),
    (-32769, 16, -32768),
    (1 << 40, 16, 32767),
    (8388608, 24, 8388607),
    (-8388609, 24, -8388608),
    (0, 24, 0),
])
def test_sat_clamps(value, bits, expected):
    assert sat(value, bits) == expected


def test_signed_and_entry_packing():
    assert signed(0x2000, 14) == -8192
    assert signed(0x1FFF, 14) == 8191
    assert signed(0x3FFFFF, 22) == -1
    entry = table_entry(-32768, 32767)
    assert entry == 0x7FFF8000
    assert entry_samples(entry) == (-32768, 32767)


# PLAYBACK ARITHMETIC

@pytest.mark.parametrize("s0, s1, fraction, expected", [
    (100, -100, 0, 100),
    (-32768, 32767, 0xFFFF, 32766),
    (32767, -32768, 0xFFFF, -32767),
    (0, 1, 0x8000, 1),
    (0, -1, 0x8000, 0),
    (1, 0, 0x8000, 1),
    (-3, -4, 0x8000, -3),
    (0, 3, 0x5555, 1),
    (7, 7, 0xFFFF, 7),
])
def test_interpolate(s0, s1, fraction, expected):
    assert interpolate(s0, s1, fraction) == expected


@pytest.mark.parametrize("interp, amplitude, expected", [
    (1234, 0x8000, 1234),
    (-1234, 0x8000, -1234),
    (32767, 0xFFFF, 32767),
    (-32768, 0xFFFF, -32768),
    (20000, 0xC000, 30000),
    (-22000, 0xC000, -32768),
    (22000, 0xC000, 32767),
    (1, 0x4000, 1),
    (-1, 0x4000, 0),
    (-3, 0x4000, -1),
    (32767, 0, 0),
    (-32768, 1, -1),
])
def test_scale(interp, amplitude, expected):
    assert scale(interp, amplitude) == expected


def test_interpolation_stays_between_samples():
    generator = random.Random(7)
    extremes = [-32768, -32767, -1, 0, 1, 32766, 32767]
    fractions = [0, 1, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF]
    cases = [(a, b, f) for a in extremes for b in extremes for f in fractions]
    cases += [
        (generator.randrange(-32768, 32768), generator.randrange(-32768, 32768), generator.randrange(65536))
        for _ in range(20000)
    ]
    for s0, s1, fraction in cases:
        assert min(s0, s1) <= interpolate(s0, s1, fraction) <= max(s0, s1)


def make_table():
    table = [table_entry(10 * index, 10 * index + 5) for index in range(512)]
    table[1] = table_entry(-100, 300)
    table[511] = table_entry(-32768, 32767)
    return table


def test_sample_window_address_and_fraction():
    table = make_table()
    pulse = Pulse(enable=True, start=510, length=4, amplitude=0x8000, position=0x40000000)
    phase = 0x40000000 + (3 << 23) + (0x8000 << 7) + 0x55

    point = locate(phase, [pulse], table)
    assert point.pulse == 0
    assert point.address == 1
    assert point.fraction == 0x8000
    assert (point.s0, point.s1) == (-100, 300)
    assert point.sample == 100

    point = locate(0x40000000 + (2 << 23) - 1, [pulse], table)
    assert (point.address, point.fraction, point.sample) == (511, 0xFFFF, 32766)
    point = locate(0x40000000 + (4 << 23) - 1, [pulse], table)
    assert (point.address, point.fraction, point.sample) == (1, 0xFFFF, 300)
    assert locate(0x40000000 + (4 << 23), [pulse], table).pulse is None
    assert sample(0x40000000 + (4 << 23), [pulse], table) == 0
    assert sample(0x40000000 - 1, [pulse], table) == 0


def test_window_edges():
    table = make_table()
    full = Pulse(enable=True, start=0, length=512, amplitude=0x8000, position=123)
    empty = Pulse(enable=True, start=0, length=0, amplitude=0x8000, position=0)
    assert locate(122, [full], table).address == 511
    assert locate(122, [full], table).fraction == 0xFFFF
    assert locate(0, [empty], table).pulse is None
    assert locate(0, [empty, full], table).pulse == 1

    last = Pulse(enable=True, start=3, length=2, amplitude=0x8000, position=0)
    assert locate((2 << 23) - 1, [last], table).address == 4
    assert locate(2 << 23, [last], table).pulse is None


def test_lowest_live_pulse_wins():
    table = make_table()
    first = Pulse(enable=True, start=100, length=8, amplitude=0x8000, position=0)
    second = Pulse(enable=True, start=200, length=16, amplitude=0x8000, position=0)
    assert locate(5 << 23, [first, second], table).address == 105
    assert locate(12 << 23, [first, second], table).address == 212
    first.enable = False
    assert locate(5 << 23, [first, second], table).address == 205
    assert locate(5 << 23, [Pulse(), Pulse(), Pulse(), second], table).pulse == 3


# PIN MODEL

def playback_with_table():
    table = make_table()
    return Playback(tables=[[0] * 512, table]), table


def pulse_writes(pulse_index, pulse):
    base = position_register(pulse_index)
    return [(base + register, word) for register, word in enumerate(pulse_words(pulse))]


def test_marker_latency_and_realignment():
    playback, table = playback_with_table()
    pulse = Pulse(enable=True, start=2, length=512, amplitude=0x8000, position=0)
    cycles = 40
    markers = [0] * cycles
    freqs = [1 << 23] * cycles
    markers[5] = 1
    markers[20] = 1
    writes = {0: pulse_writes(0, pulse) + [(COMMAND, COMMIT_PULSES | SWAP)]}

    dac_data, points = playback.run(markers, freqs, writes)
    assert len(dac_data) == cycles + 7
    assert all(value == 0 for value in dac_data[:12])
    assert points[5].address == 2 and points[5].fraction == 0
    assert dac_data[12] == 20
    assert dac_data[13] == 30
    assert points[19].address == 16
    assert points[20].address == 2
    assert dac_data[26] == 160
    assert dac_data[27] == 20
    assert not dac_valid(6) and dac_valid(7)


def test_phase_accumulates_and_wraps():
    playback, _ = playback_with_table()
    assert playback.step(1, 0xFFFFFFFF).address == 0
    assert playback.phase == 0
    playback.step(0, 0xFFFFFFFF)
    assert playback.phase == 0xFFFFFFFF
    playback.step(0, 2)
    assert playback.phase == 1


def test_position_load_and_step_order():
    playback, _ = playback_with_table()
    increment = 5 << 23
    pulse = Pulse(enable=True, start=0, length=512, amplitude=0x8000, increment=increment, position=7 << 23)

    for address, data in pulse_writes(0, pulse):
        playback.write(address, data)
    playback.write(COMMAND, COMMIT_PULSES)
    playback.step(1, 0)
    assert playback.active[0].position == 7 << 23
    assert playback.position_written == [False] * 4

    playback.step(1, 0)
    assert playback.active[0].position == 12 << 23

    # commit without a POSITION write steps with the new increment
    playback.write(position_register(0) + 1, 2 << 23)
    playback.write(COMMAND, COMMIT_PULSES)
    playback.step(1, 0)
    assert playback.active[0].position == 14 << 23

    # POSITION written, committed later: still loaded
    playback.write(position_register(0), 100 << 23)
    playback.step(1, 0)
    assert playback.active[0].position == 16 << 23
    playback.write(COMMAND, COMMIT_PULSES)
    playback.step(1, 0)
    assert playback.active[0].position == 100 << 23

    # negative increment wraps
    playback.write(position_register(0) + 1, (-(101 << 23)) & 0xFFFFFFFF)
    playback.write(COMMAND, COMMIT_PULSES)
    playback.step(1, 0)
    assert playback.active[0].position == (-(1 << 23)) & 0xFFFFFFFF


def test_shadows_reach_datapath_only_at_marker():
    playback, table = playback_with_table()
    pulse = Pulse(enable=True, start=1, length=1, amplitude=0x8000, position=0)
    for address, data in pulse_writes(0, pulse):
        playback.write(address, data)
    playback.write(COMMAND, COMMIT_PULSES | SWAP)
    assert playback.step(0, 0).pulse is None
    assert playback.step(1, 0).sample == -100

    playback.write(position_register(0) + 3, 0x4000)
    assert playback.step(0, 0).sample == -100
    playback.write(COMMAND, COMMIT_PULSES)
    playback.write(position_register(0) + 3, 0xFFFF)
    assert playback.step(1, 0).sample == -200


def test_window_length_register_saturates():
    playback, _ = playback_with_table()
    playback.write(position_register(2) + 2, 0x03FF_01FF)
    assert playback.shadow[2].start == 511
    assert playback.shadow[2].length == 512


def test_swap_waits_for_pass():
    playback, _ = playback_with_table()
    playback.write(COMMAND, SWAP)
    playback.step(1, 0, pass_running=True)
    assert playback.active_table == 0 and playback.swap_pending
    playback.step(0, 0)
    assert playback.active_table == 0
    playback.write(COMMAND, SWAP)
    playback.step(1, 0)
    assert playback.active_table == 1 and not playback.swap_pending


def test_table_write_goes_to_idle_table():
    playback, _ = playback_with_table()
    playback.write(TABLE_BASE + 3, 0x12345678)
    assert playback.tables[1][3] == 0x12345678
    playback.write(COMMAND, SWAP)
    playback.step(1, 0)
    playback.write(TABLE_BASE + 3, 0x9ABCDEF0)
    assert playback.tables[0][3] == 0x9ABCDEF0
    assert playback.tables[1][3] == 0x12345678


def test_unmodelled_register_is_refused():
    playback, _ = playback_with_table()
    with pytest.raises(ValueError):
        playback.write(0x007, 1)
    with pytest.raises(ValueError):
        playback.write(COMMAND, 1 << 4)


# CAPTURE

def test_capture_word_fields():
    word = capture_word(3, -5)
    assert word_fields(word) == (3, -5)
    assert word >> 31 == 0
    assert word_fields(accumulate(capture_word(511, 0), 7)) == (511, 7)
    assert word_fields(accumulate(capture_word(2, (1 << 21) - 1), 1)) == (3, -(1 << 21))


def test_capture_crossings_and_gaps():
    tags = [Tag()] * 3 + [Tag(True, 5, 1), Tag(True, 5, 1), Tag(True, 6, 1), Tag(False, 6, 1),
                          Tag(True, 6, 1), Tag(True, 9, 0)]
    adc_data = [0x2000, 10, 20, 30, 40, 50, 60, 70, 80, 90, 100, 0x3FFF]
    adc_valid = [1] * 12
    adc_valid[8] = 0
    result = capture(tags, adc_data, adc_valid, delay=2)

    # crossings at cycles 5 (bin 5), 7 (bin 6), 9 (bin 6 again) and 10 (bin 9, bank 0)
    assert [c[:3] for c in result.crossings] == [(5, 1, 5), (7, 1, 6), (9, 1, 6), (10, 0, 9)]
    assert word_fields(result.banks[1][5]) == (1, 50)
    assert word_fields(result.banks[1][6]) == (2, 70 + 90)
    assert word_fields(result.banks[0][9]) == (1, 100)
    assert result.gap_cycles == []

    adc_valid[9] = 0
    result = capture(tags, adc_data, adc_valid, delay=2)
    assert word_fields(result.banks[1][6]) == (2, 70 + 70)
    assert result.gap_cycles == [9]


def test_capture_sign_extends_and_holds_last_valid():
    tags = [Tag(True, index, 0) for index in range(4)]
    result = capture(tags, [0x2000, 0x3FFF, 5, 6], [1, 1, 0, 0], delay=0)
    assert [c[3] for c in result.crossings] == [-8192, -1, -1, -1]
    assert result.gap_cycles == [2, 3]
    assert capture(tags, [5, 6], [0, 1], delay=0).crossings[0][3] == 0


def test_capture_of_one_turn_fills_each_bin_once():
    table = [table_entry(index, index + 1) for index in range(512)]
    playback = Playback(tables=[[0] * 512, table])
    pulse = Pulse(enable=True, capture=True, start=500, length=20, amplitude=0x8000, position=1 << 30)
    writes = {0: pulse_writes(0, pulse) + [(COMMAND, COMMIT_PULSES | SWAP)]}
    freq = (1 << 23) - 12345
    cycles = 300
    markers = [1] + [0] * (cycles - 1)
    dac_data, points = playback.run(markers, [freq] * cycles, writes)

    tags = [Tag()] * 7 + [Tag(p.pulse is not None and pulse.capture, p.address, 0) for p in points]
    delay = 9
    adc_data = [0] * delay + [value & 0x3FFF for value in dac_data[:len(dac_data) - delay]]
    result = capture(tags, adc_data, [1] * len(adc_data), delay)

    window = [(500 + index) % 512 for index in range(20)]
    for address in range(512):
        count, total = word_fields(result.banks[0][address])
        assert count == (1 if address in window else 0)
    assert word_fields(result.banks[1][0]) == (0, 0)


# CORRECTOR

@pytest.mark.parametrize("count, total, target, k, expected", [
    (4, -6, 5, 2, 6),
    (4, -10, 5, 2, 7),
    (4, 6, 5, 2, 3),
    (3, -6, 5, 2, 0),
    (5, -6, 5, 2, 0),
    (0, 0, 5, 0, 0),
    (1, -8192, 0, 0, 8192),
    (1, -8192, 32767, 0, 32767),
    (1, 8191, -32768, 0, -32768),
    (256, -128, 0, 8, 0),
    (256, -129, 0, 8, 1),
    (256, 128, 0, 8, -1),
    (256, -8192 * 256, -32768, 8, -24576),
    (511, 0, 7, 8, 0),
])
def test_error(count, total, target, k, expected):
    assert error(capture_word(count, total), target, k) == expected


def test_accumulator_wraps_around():
    errors = [0] * 512
    errors[0] = 3
    taps = [1, 2, 3, 4, 5, 6, 7, 8]
    acc = accumulator(errors, taps, centre=3)
    assert acc[509] == 3 * 1
    assert acc[510] == 3 * 2
    assert acc[511] == 3 * 3
    assert acc[0] == 3 * 4
    assert acc[4] == 3 * 8
    assert sum(1 for value in acc if value) == 8

    errors[511] = -1
    acc = accumulator(errors, taps, centre=0)
    assert acc[0] == 3 * 1 + -1 * 2
    assert acc[7] == 3 * 8
    assert acc[511] == -1


@pytest.mark.parametrize("value, expected", [
    (8388479, 32767),
    (8388480, 32767),
    (8388607, 32767),
    (8388224, 32767),
    (8388223, 32766),
    (-128, 0),
    (-129, -1),
    (128, 1),
    (127, 0),
    (-8388608, -32768),
])
def test_drive_sample(value, expected):
    assert drive_sample(value) == expected


def single_bin_update(error_value, tap, gain, drive_value):
    target = [0] * 512
    bank = [0] * 512
    target[0] = error_value
    bank[0] = capture_word(1, 0)
    drive = [0] * 512
    drive[0] = drive_value
    return update(drive, target, bank, [tap] + [0] * 7, gain, centre=0, k=0)


@pytest.mark.parametrize("error_value, tap, gain, drive_value, y, delta, drive", [
    (1000, 8191, 4095, 0, 1000, 255938, 255938),
    (-3, 4096, 16, 0, -1, -1, -1),
    (-1, 4096, 16, 0, 0, 0, 0),
    (-24, -8192, 1, 0, 24, 2, 2),
    (24, -8192, 1, 0, -24, -1, -1),
    (8, -8192, 1, 0, -8, 0, 0),
    (32767, -8192, 4095, 0, -32767, -8386304, -8386304),
    (-32768, -8192, 4095, 0, 32767, 8386304, 8386304),
    (32767, 8191, 4095, 3328, 32763, 8385280, 8388607),
    (32767, 8191, 4095, 3327, 32763, 8385280, 8388607),
    (-32768, 8191, 4095, -8388608 + 100, -32764, -8385536, -8388608),
    (-32768, 8191, 4095, -3072, -32764, -8385536, -8388608),
    (-32768, 8191, 4095, -3071, -32764, -8385536, -8388607),
    (1, 1, 4095, 5, 0, 0, 5),
])
def test_update_single_bin(error_value, tap, gain, drive_value, y, delta, drive):
    result = single_bin_update(error_value, tap, gain, drive_value)
    assert result.errors[0] == error_value
    assert result.y[0] == y
    assert result.delta[0] == delta
    assert result.drive[0] == drive
    assert all(value == 0 for value in result.drive[1:])


def test_filter_output_saturates():
    target = [32767] * 512
    bank = [capture_word(1, 0)] * 512
    result = update([0] * 512, target, bank, [8191] * 8, 1, 0, 0)
    assert result.acc[0] == 8 * 8191 * 32767
    assert result.y[0] == 32767
    result = update([0] * 512, target, bank, [-8192] * 8, 1, 0, 0)
    assert result.y[0] == -32768
    assert result.delta[0] == -2048


def test_table_holds_pairs_of_new_drive():
    drive = [index * 256 for index in range(512)]
    drive[511] = 8388607
    drive[0] = -8388608
    table = build_table(drive)
    assert entry_samples(table[0]) == (-32768, 1)
    assert entry_samples(table[510]) == (510, 32767)
    assert entry_samples(table[511]) == (32767, -32768)


def test_update_writes_table_from_updated_drive():
    target = [0] * 512
    bank = [0] * 512
    target[0] = 100
    bank[0] = capture_word(1, 0)
    result = update([0] * 512, target, bank, [8191] * 8, 4095, 0, 0)
    assert result.y[0] == 100
    assert result.drive[0] == rnd(4095 * 100, 4)
    assert entry_samples(result.table[511]) == (0, drive_sample(result.drive[0]))
    assert entry_samples(result.table[0])[0] == drive_sample(result.drive[0])


def test_update_rejects_out_of_range_inputs():
    zeros = [0] * 512
    with pytest.raises(ValueError):
        update(zeros, zeros, zeros, [8192], 0, 0, 0)
    with pytest.raises(ValueError):
        update(zeros, zeros, zeros, [0], 4096, 0, 0)
    with pytest.raises(ValueError):
        update(zeros, zeros, zeros, [0], 0, 0, 9)


def test_publish_gives_sample_of_drive():
    generator = random.Random(11)
    drive = [generator.randrange(-(1 << 23), 1 << 23) for _ in range(512)]
    drive[:4] = [8388607, -8388608, 8388480, -129]
    result = publish(drive, taps=[8191] * 16, gain=4095, centre=17)
    assert result.drive == drive
    for index in range(512):
        assert entry_samples(result.table[index]) == (
            drive_sample(drive[index]), drive_sample(drive[(index + 1) % 512]))


def test_feed_order_gives_circular_filter():
    generator = random.Random(3)
    errors = [generator.randrange(-32768, 32768) for _ in range(512)]
    for taps_count, centre in [(8, 0), (12, 5), (16, 511), (16, 300)]:
        taps = [generator.randrange(-8192, 8192) for _ in range(taps_count)]

        # bank read order followed by the first TAPS - 1 errors again
        feed = [errors[(centre - taps_count + 1 + t) % 512] for t in range(512)]
        feed += feed[:taps_count - 1]
        assert len(feed) == 511 + taps_count

        # transposed form, output i complete once feed element i + TAPS - 1 is in
        registers = [0] * (taps_count - 1)
        outputs = []
        for t, value in enumerate(feed):
            result = taps[0] * value + registers[0]
            registers = [taps[j + 1] * value + (registers[j + 1] if j + 2 < taps_count else 0)
                         for j in range(taps_count - 1)]
            if t >= taps_count - 1:
                outputs.append(result)
        assert outputs == accumulator(errors, taps, centre)


# GENERATED CASES

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by scripts/make_cases.py")
    return [int(line, 16) for line in lines[1:]]


def test_generation_is_repeatable():
    generator = load_generator()
    assert generator.generate() == generator.generate()


def test_committed_cases_match_generator():
    generator = load_generator()
    files = generator.generate()
    cases = ROOT / "tests" / "cases"
    assert sorted(path.name for path in cases.glob("*.hex")) == sorted(files)
    for name, text in files.items():
        assert (cases / name).read_text() == text, f"{name} differs from a fresh generation"

    readme = (cases / "README.rst").read_text()
    for name in list(generator.ARITH_CASES) + list(generator.PLAYBACK_CASES):
        assert name in readme


@pytest.mark.parametrize("name", ["arith_k0", "arith_k4", "arith_k8"])
def test_arith_case_files_agree_with_model(name):
    cases = ROOT / "tests" / "cases"
    drive = [signed(word, 32) for word in read_hex(cases / f"{name}_drive.hex")]
    target = [signed(word, 32) for word in read_hex(cases / f"{name}_target.hex")]
    bank = read_hex(cases / f"{name}_bank.hex")
    taps = [signed(word, 14) for word in read_hex(cases / f"{name}_taps.hex")]
    gain, centre, k = read_hex(cases / f"{name}_settings.hex")
    errors = [signed(word, 32) for word in read_hex(cases / f"{name}_error.hex")]
    assert len(drive) == len(target) == len(bank) == len(errors) == 512
    assert len(taps) == 16

    for count in range(8, 17):
        expected = read_hex(cases / f"{name}_expect_taps{count:02d}.hex")
        result = update(drive, target, bank, taps[:count], gain, centre, k)
        assert result.errors == errors
        assert [signed(word, 32) for word in expected[:512]] == result.drive
        assert expected[512:] == result.table


@pytest.mark.parametrize("name", ["playback_a", "playback_b"])
def test_playback_case_files_agree_with_pin_model(name):
    cases = ROOT / "tests" / "cases"
    table = read_hex(cases / f"{name}_table.hex")
    words = read_hex(cases / f"{name}_pulses.hex")
    phases = read_hex(cases / f"{name}_phases.hex")
    samples = [signed(word, 16) for word in read_hex(cases / f"{name}_samples.hex")]
    assert len(table) == 512 and len(words) == 20 and len(phases) == len(samples) == 2048
    assert phases[0] == 0

    # played as the README of the cases says: one marker, then the phase steps
    playback = Playback(tables=[[0] * 512, [0] * 512])
    writes = [(TABLE_BASE + index, word) for index, word in enumerate(table)]
    writes += [(position_register(index // 5) + index % 5, word) for index, word in enumerate(words)]
    writes.append((COMMAND, COMMIT_PULSES | SWAP))
    markers = [1] + [0] * (len(phases) - 1)
    freqs = [0] + [(phases[n] - phases[n - 1]) & 0xFFFFFFFF for n in range(1, len(phases))]
    dac_data, _ = playback.run(markers, freqs, {0: writes})
    assert dac_data[7:] == samples
