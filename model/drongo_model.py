from dataclasses import dataclass, field, replace

TABLE_ENTRIES = 512
PULSES = 4
DAC_LATENCY = 7
PHASE_MASK = (1 << 32) - 1
ENTRY_SHIFT = 23
FRACTION_SHIFT = 7
LENGTH_MAX = 512
COUNT_MAX = 511
SUM_BITS = 22
ADC_BITS = 14
GAIN_BITS = 12
DRIVE_BITS = 24
SAMPLE_BITS = 16
K_MAX = 8

# REGISTER ADDRESSES
COMMAND = 0x002
PULSE_BASE = 0x010
PULSE_STRIDE = 8
TABLE_BASE = 0x200

COMMIT_PULSES = 1 << 0
COMMIT_FILTER = 1 << 1
COMMIT_CAPTURE = 1 << 2
SWAP = 1 << 3
PUBLISH = 1 << 4


# ARITHMETIC

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside [{low}, {high}]")


# TABLE ENTRIES

def table_entry(low_sample, high_sample):
    return unsigned(high_sample, 16) << 16 | unsigned(low_sample, 16)


def entry_samples(entry):
    return signed(entry, 16), signed(entry >> 16, 16)


# PLAYBACK

@dataclass
class Pulse:
    enable: bool = False
    capture: bool = False
    start: int = 0
    length: int = 0
    amplitude: int = 0
    increment: int = 0
    position: int = 0


@dataclass(frozen=True)
class Point:
    pulse: int | None      # winning pulse, None when no pulse is live
    address: int
    fraction: int
    s0: int
    s1: int
    interp: int
    sample: int


def offset(phase, pulse):
    return (phase - pulse.position) & PHASE_MASK


def live(phase, pulse):
    return bool(pulse.enable) and offset(phase, pulse) < pulse.length << ENTRY_SHIFT


def winner(phase, pulses):
    for index, pulse in enumerate(pulses):
        if live(phase, pulse):
            return index
    return None


def interpolate(s0, s1, fraction):
    return s0 + rnd(fraction * (s1 - s0), 16)


def scale(interp, amplitude):
    return sat(rnd(interp * amplitude, 15), SAMPLE_BITS)


def locate(phase, pulses, table):
    index = winner(phase, pulses)
    if index is None:
        return Point(None, 0, 0, 0, 0, 0, 0)

    pulse = pulses[index]
    distance = offset(phase, pulse)
    address = (pulse.start + (distance >> ENTRY_SHIFT)) % TABLE_ENTRIES
    fraction = (distance >> FRACTION_SHIFT) & 0xFFFF
    s0, s1 = entry_samples(table[address])
    interp = interpolate(s0, s1, fraction)
    return Point(index, address, fraction, s0, s1, interp, scale(interp, pulse.amplitude))


def sample(phase, pulses, table):
    return locate(phase, pulses, table).sample


# REGISTER FIELDS

def window_word(start, length):
    return (length & 0x3FF) << 16 | (start & 0x1FF)


def pulse_words(pulse):
    return [
        pulse.position & PHASE_MASK,
        pulse.increment & PHASE_MASK,
        window_word(pulse.start, pulse.length),
        pulse.amplitude & 0xFFFF,
        int(bool(pulse.enable)) | int(bool(pulse.capture)) << 1,
    ]


# PIN MODEL OF THE PLAYBACK PATH

class Playback:
    """Scheduler and playback seen at the pins.

    Cycle 0 is the first cycle whose sample is formed after rst_dsp_n. Register
    writes given for cycle c are executed before the marker of cycle c is
    processed, so a commit or swap written for cycle c takes effect at a marker
    in cycle c. The testbench must map this to its own port timing, keeping its
    writes clear of the markers. A marker in a cycle listed in pass_running
    leaves a pending swap pending, so list the cycles from the first memory read
    of a pass to its last table write.
    """

    def __init__(self, tables=None):
        self.tables = [list(table) for table in tables] if tables else [[0] * TABLE_ENTRIES for _ in range(2)]
        self.active_table = 0
        self.swap_pending = False
        self.shadow = [Pulse() for _ in range(PULSES)]
        self.active = [Pulse() for _ in range(PULSES)]
        self.position_written = [False] * PULSES
        self.pulse_pending = False
        self.phase = 0

    @property
    def idle_table(self):
        return 1 - self.active_table

    def write(self, address, data):
        data &= 0xFFFFFFFF

        if address == COMMAND:
            if data & (COMMIT_FILTER | COMMIT_CAPTURE | PUBLISH):
                raise ValueError("filter, capture and publish commands are not part of the playback model")
            if data & COMMIT_PULSES:
                self.pulse_pending = True
            if data & SWAP:
                self.swap_pending = True
            return

        if TABLE_BASE <= address < TABLE_BASE + TABLE_ENTRIES:
            self.tables[self.idle_table][address - TABLE_BASE] = data
            return

        pulse_index, register = divmod(address - PULSE_BASE, PULSE_STRIDE)
        if not (0 <= pulse_index < PULSES and 0 <= register <= 4):
            raise ValueError(f"register 0x{address:03x} is not part of the playback model")
        shadow = self.shadow[pulse_index]
        if register == 0:
            shadow.position = data
            self.position_written[pulse_index] = True
        elif register == 1:
            shadow.increment = data
        elif register == 2:
            shadow.start = data & 0x1FF
            shadow.length = min((data >> 16) & 0x3FF, LENGTH_MAX)
        elif register == 3:
            shadow.amplitude = data & 0xFFFF
        else:
            shadow.enable = bool(data & 1)
            shadow.capture = bool(data & 2)

    def apply_marker(self, pass_running):
        loaded = [False] * PULSES

        # pulse commit
        if self.pulse_pending:
            for index in range(PULSES):
                position = self.active[index].position
                if self.position_written[index]:
                    position = self.shadow[index].position
                    loaded[index] = True
                self.active[index] = replace(self.shadow[index], position=position)
            self.position_written = [False] * PULSES
            self.pulse_pending = False

        # position step
        for index, pulse in enumerate(self.active):
            if not loaded[index]:
                pulse.position = (pulse.position + pulse.increment) & PHASE_MASK

        # table swap
        if self.swap_pending and not pass_running:
            self.active_table = self.idle_table
            self.swap_pending = False

    def step(self, marker, freq, pass_running=False):
        if marker:
            self.phase = 0
            self.apply_marker(pass_running)
        else:
            self.phase = (self.phase + freq) & PHASE_MASK
        return locate(self.phase, self.active, self.tables[self.active_table])

    def run(self, markers, freqs, writes=None, pass_running=()):
        """Return dac_data for cycles 0 to len(markers) + 6 and the points of each cycle."""
        writes = writes or {}
        points = []
        for cycle, (marker, freq) in enumerate(zip(markers, freqs, strict=True)):
            for address, data in writes.get(cycle, ()):
                self.write(address, data)
            points.append(self.step(marker, freq, cycle in pass_running))
        dac_data = [0] * DAC_LATENCY + [point.sample for point in points]
        return dac_data, points


def dac_valid(cycle):
    return cycle >= DAC_LATENCY


# CAPTURE

@dataclass(frozen=True)
class Tag:
    capture: bool = False
    address: int = 0
    bank: int = 0


def word_fields(word):
    return (word >> SUM_BITS) & 0x1FF, signed(word, SUM_BITS)


def capture_word(count, total):
    return (count & 0x1FF) << SUM_BITS | unsigned(total, SUM_BITS)


def accumulate(word, value):
    count, total = word_fields(word)
    return capture_word(min(count + 1, COUNT_MAX), total + value)


@dataclass
class CaptureResult:
    banks: list = field(default_factory=list)
    crossings: list = field(default_factory=list)   # (cycle, bank, address, value)
    gap_cycles: list = field(default_factory=list)


def capture(tags, adc_data, adc_valid, delay, banks=None):
    """Tags are indexed by the cycle in which their sample is on dac_data."""
    check_range("loop delay", delay, 0, 31)
    if banks is None:
        banks = [[0] * TABLE_ENTRIES for _ in range(2)]
    result = CaptureResult(banks=[list(bank) for bank in banks])
    idle = Tag()

    def tag_at(cycle):
        return tags[cycle] if 0 <= cycle < len(tags) else idle

    last_valid = 0
    for cycle, (data, valid) in enumerate(zip(adc_data, adc_valid, strict=True)):
        if valid:
            last_valid = signed(data, ADC_BITS)

        current = tag_at(cycle - delay)
        previous = tag_at(cycle - delay - 1)
        crossing = current.capture and (not previous.capture or current.address != previous.address)
        if not crossing:
            continue

        bank = result.banks[current.bank]
        bank[current.address] = accumulate(bank[current.address], last_valid)
        result.crossings.append((cycle, current.bank, current.address, last_valid))
        if not valid:
            result.gap_cycles.append(cycle)
    return result


# CORRECTOR

def error(word, target, k):
    count, total = word_fields(word)
    if count != 1 << k:
        return 0
    return sat(target - rnd(total, k), SAMPLE_BITS)


def accumulator(errors, taps, centre):
    return [
        sum(tap * errors[(index + centre - j) % TABLE_ENTRIES] for j, tap in enumerate(taps))
        for index in range(TABLE_ENTRIES)
    ]


def drive_sample(drive):
    return sat(rnd(drive, 8), SAMPLE_BITS)


def build_table(drive):
    samples = [drive_sample(value) for value in drive]
    return [table_entry(samples[index], samples[(index + 1) % TABLE_ENTRIES]) for index in range(TABLE_ENTRIES)]


@dataclass
class Update:
    errors: list
    acc: list
    y: list
    delta: list
    drive: list
    table: list


def check_update_inputs(drive, target, bank, taps, gain, centre, k):
    if not (len(drive) == len(target) == len(bank) == TABLE_ENTRIES):
        raise ValueError("drive, target and bank must hold 512 entries")
    if not taps:
        raise ValueError("at least one tap is needed")
    for value in drive:
        check_range("drive", value, -(1 << 23), (1 << 23) - 1)
    for value in target:
        check_range("target", value, -(1 << 15), (1 << 15) - 1)
    for word in bank:
        check_range("capture word", word, 0, (1 << 31) - 1)
    for tap in taps:
        check_range("tap", tap, -(1 << 13), (1 << 13) - 1)
    check_range("gain", gain, 0, (1 << GAIN_BITS) - 1)
    check_range("centre", centre, 0, TABLE_ENTRIES - 1)
    check_range("k", k, 0, K_MAX)


def update(drive, target, bank, taps, gain, centre, k):
    check_update_inputs(drive, target, bank, taps, gain, centre, k)
    errors = [error(word, value, k) for word, value in zip(bank, target)]
    acc = accumulator(errors, taps, centre)
    y = [sat(rnd(value, 13), SAMPLE_BITS) for value in acc]
    delta = [rnd(gain * value, 4) for value in y]
    new_drive = [sat(old + step, DRIVE_BITS) for old, step in zip(drive, delta)]
    return Update(errors, acc, y, delta, new_drive, build_table(new_drive))


def publish(drive, taps=(0,), gain=0, centre=0):
    zeros = [0] * TABLE_ENTRIES
    return update(drive, zeros, zeros, list(taps), gain, centre, 0)
