import json
import sys
from dataclasses import dataclass, field
from typing import List, Optional, Sequence, Tuple

GROUPS = 8
RINGS = 12
COLUMNS = 16
WORDS = 4
BEATS = 192
FRAME_CYCLES = 504
RING_BITS = 60

SUM_MAX = (1 << 20) - 1
DENSITY_MAX = 1023
MEDIAN_RANK = 7
RADIUS_MAX = 3

FIRST_RESULT_CYCLE = 195
ROUND_CYCLES = 168


@dataclass(frozen=True)
class Configuration:
    cone: Tuple[int, ...]
    core: Tuple[int, ...]
    absolute: int
    relative: int

    @classmethod
    def cleared(cls):
        return cls((0,) * GROUPS, (0,) * GROUPS, 0, 0)

    @classmethod
    def from_ring(cls, value):
        cone = tuple((value >> (4 * group)) & 0x3 for group in range(GROUPS))
        core = tuple((value >> (4 * group + 2)) & 0x3 for group in range(GROUPS))
        absolute = (value >> 32) & 0xFFFFF
        relative = (value >> 52) & 0xFF
        return cls(cone, core, absolute, relative)

    def to_ring(self):
        value = 0
        for group in range(GROUPS):
            value |= (self.cone[group] & 0x3) << (4 * group)
            value |= (self.core[group] & 0x3) << (4 * group + 2)
        value |= (self.absolute & 0xFFFFF) << 32
        value |= (self.relative & 0xFF) << 52
        return value

    def shift_order(self):
        value = self.to_ring()
        return [(value >> bit) & 1 for bit in range(RING_BITS)]


class RegisterRing:

    def __init__(self):
        self.reset()

    def reset(self):
        self.value = 0
        self.holding = 0
        self.holding_valid = False

    @property
    def ring_out(self):
        return self.value & 1

    def clock(self, ring_in=0, shift=False, load=False):
        before = self.value
        if shift:
            self.value = (self.value >> 1) | ((ring_in & 1) << (RING_BITS - 1))
        if load:
            self.holding = before
            self.holding_valid = True


@dataclass(frozen=True)
class Seed:
    word: int

    @classmethod
    def make(cls, energy, phi, ring, index, top=0):
        return cls((top & 0xF) << 28 | (index & 0xF) << 24 | (ring & 0xF) << 20 | (phi & 0xF) << 16 | (energy & 0xFFFF))

    @property
    def energy(self):
        return self.word & 0xFFFF

    @property
    def phi(self):
        return (self.word >> 16) & 0xF

    @property
    def ring(self):
        return (self.word >> 20) & 0xF

    @property
    def index(self):
        return (self.word >> 24) & 0xF

    @property
    def error(self):
        return not (3 <= self.phi <= 12) or self.ring > 11 or (self.word >> 28) != 0


@dataclass
class Result:
    sum: int = 0
    absolute_pass: bool = False
    relative_pass: bool = False
    saturated: bool = False
    index: int = 0
    ring: int = 0
    phi: int = 0
    energy: int = 0
    event: int = 0
    seed_overflow: bool = False
    stream_error: bool = False
    seed_error: bool = False
    no_configuration: bool = False

    @property
    def isolated(self):
        return self.absolute_pass and self.relative_pass

    def word(self):
        value = self.sum & SUM_MAX
        value |= int(self.absolute_pass) << 20
        value |= int(self.relative_pass) << 21
        value |= int(self.isolated) << 22
        value |= int(self.saturated) << 23
        value |= (self.index & 0xF) << 24
        value |= (self.ring & 0xF) << 28
        value |= (self.phi & 0xF) << 32
        value |= (self.energy & 0xFFFF) << 36
        value |= (self.event & 0xFF) << 52
        value |= int(self.seed_overflow) << 60
        value |= int(self.stream_error) << 61
        value |= int(self.seed_error) << 62
        value |= int(self.no_configuration) << 63
        return value

    def mask(self):
        # a stream error leaves the sum and saturation unspecified
        if self.stream_error:
            return ((1 << 64) - 1) & ~(SUM_MAX | 1 << 23)
        return (1 << 64) - 1

    @classmethod
    def from_word(cls, value):
        return cls(
            sum=value & SUM_MAX,
            absolute_pass=bool(value >> 20 & 1),
            relative_pass=bool(value >> 21 & 1),
            saturated=bool(value >> 23 & 1),
            index=value >> 24 & 0xF,
            ring=value >> 28 & 0xF,
            phi=value >> 32 & 0xF,
            energy=value >> 36 & 0xFFFF,
            event=value >> 52 & 0xFF,
            seed_overflow=bool(value >> 60 & 1),
            stream_error=bool(value >> 61 & 1),
            seed_error=bool(value >> 62 & 1),
            no_configuration=bool(value >> 63 & 1),
        )

    def matches(self, value):
        return (self.word() ^ value) & self.mask() == 0


def empty_cells():
    return [[[0] * COLUMNS for ring in range(RINGS)] for group in range(GROUPS)]


def density(energies: Sequence[int]):
    if len(energies) != COLUMNS:
        raise ValueError("a ring has 16 cells")
    ordered = sorted(min(energy, DENSITY_MAX) for energy in energies)
    return ordered[MEDIAN_RANK]


def density_table(cells):
    return [[density(cells[group][ring]) for ring in range(RINGS)] for group in range(GROUPS)]


def in_annulus(ring_offset, phi_offset, core, cone):
    distance = ring_offset * ring_offset + phi_offset * phi_offset
    return core * core < distance <= cone * cone


def isolation_sum(cells, densities, seed: Seed, configuration: Configuration):
    total = 0
    for group in range(GROUPS):
        cone = configuration.cone[group]
        core = configuration.core[group]
        for ring_offset in range(-RADIUS_MAX, RADIUS_MAX + 1):
            ring = seed.ring + ring_offset
            if not 0 <= ring < RINGS:
                continue
            for column in range(COLUMNS):
                if in_annulus(ring_offset, column - seed.phi, core, cone):
                    total += max(0, cells[group][ring][column] - densities[group][ring])
    return min(total, SUM_MAX)


def result_cycle(number, engines=8):
    round_number, position = divmod(number, engines)
    return FIRST_RESULT_CYCLE + ROUND_CYCLES * round_number + position


def event_results(cells, seeds, configuration: Optional[Configuration], event_number,
                  engines=8, stream_error=False):
    limit = 2 * engines
    words = [seed.word if isinstance(seed, Seed) else seed for seed in seeds]
    overflow = len(words) > limit
    in_use = configuration if configuration is not None else Configuration.cleared()
    densities = density_table(cells)

    results = []
    for number, word in enumerate(words[:limit]):
        seed = Seed(word)
        result = Result(
            index=seed.index,
            ring=seed.ring,
            phi=seed.phi,
            energy=seed.energy,
            event=event_number & 0xFF,
            seed_overflow=overflow,
            stream_error=stream_error,
            seed_error=seed.error,
            no_configuration=configuration is None,
        )

        if not seed.error:
            result.sum = isolation_sum(cells, densities, seed, in_use)
        result.saturated = result.sum == SUM_MAX

        if not (result.seed_error or result.no_configuration or result.stream_error):
            result.absolute_pass = result.sum <= in_use.absolute and not result.saturated
            result.relative_pass = seed.energy != 0 and result.sum * 256 <= in_use.relative * seed.energy

        results.append((result_cycle(number, engines), result))
    return results


@dataclass
class Beat:
    cycle: int
    data: int
    user: int = 0
    last: bool = False


def pack_beat(energies):
    return sum((energy & 0xFFFF) << (16 * lane) for lane, energy in enumerate(energies))


def unpack_beat(data):
    return [(data >> (16 * lane)) & 0xFFFF for lane in range(WORDS)]


def beat_position(beat_number, back):
    group = beat_number // 48 + (4 if back else 0)
    ring = (beat_number // 4) % RINGS
    word = beat_number % WORDS
    return group, ring, word


def stream_beats(cells, back, event_number, cycles=None):
    if cycles is None:
        cycles = range(BEATS)
    beats = []
    for beat_number, cycle in zip(range(BEATS), cycles):
        group, ring, word = beat_position(beat_number, back)
        data = pack_beat(cells[group][ring][4 * word:4 * word + 4])
        user = ((event_number & 0xFF) << 1 | 1) if beat_number == 0 else 0
        beats.append(Beat(cycle, data, user, beat_number == BEATS - 1))
    return beats


@dataclass
class Frame:
    cells: list
    event_number: int
    stream_error: bool


def decode_frame(front: List[Beat], back: List[Beat], previous_event: Optional[int]):
    cells = empty_cells()
    error = False
    numbers = {}

    for name, beats, is_back in (("front", front, False), ("back", back, True)):
        ordered = sorted(beats, key=lambda beat: beat.cycle)
        if any(not 0 <= beat.cycle < FRAME_CYCLES for beat in ordered):
            raise ValueError("a beat lies outside the frame")

        first = [beat for beat in ordered if beat.user & 1]
        if not ordered or ordered[0].cycle != 0 or not ordered[0].user & 1:
            error = True
        else:
            numbers[name] = (ordered[0].user >> 1) & 0xFF
        if any(beat.cycle != 0 for beat in first):
            error = True

        if len(ordered) != BEATS:
            error = True
        for beat_number, beat in enumerate(ordered[:BEATS]):
            if beat.last != (beat_number == BEATS - 1):
                error = True
            group, ring, word = beat_position(beat_number, is_back)
            cells[group][ring][4 * word:4 * word + 4] = unpack_beat(beat.data)

    if len(set(numbers.values())) > 1:
        error = True

    if "front" in numbers:
        event_number = numbers["front"]
    elif "back" in numbers:
        event_number = numbers["back"]
    elif previous_event is not None:
        event_number = (previous_event + 1) & 0xFF
    else:
        raise ValueError("the first frame after a core reset starts with a first beat")

    return Frame(cells, event_number, error)


@dataclass
class IsolationUnit:
    engines: int = 8
    previous_event: Optional[int] = None
    first_after_reset: bool = True
    results: list = field(default_factory=list)

    def core_reset(self):
        self.previous_event = None
        self.first_after_reset = True

    def frame(self, front, back, seeds, configuration):
        decoded = decode_frame(front, back, self.previous_event)
        self.previous_event = decoded.event_number

        # seeds held back during a reset may land in this event
        if self.first_after_reset:
            self.first_after_reset = False
            return []

        return event_results(decoded.cells, seeds, configuration, decoded.event_number,
                             self.engines, decoded.stream_error)


def read_configuration(entry):
    if entry is None:
        return None
    return Configuration(tuple(entry["cone"]), tuple(entry["core"]), entry["absolute"], entry["relative"])


def read_beats(entries):
    return [Beat(cycle, int(str(data), 0), user, bool(last)) for cycle, data, user, last in entries]


def run_case(case):
    unit = IsolationUnit(engines=case.get("engines", 8))
    lines = []
    for number, entry in enumerate(case["frames"]):
        if entry.get("core_reset", False):
            unit.core_reset()
        seeds = [int(str(word), 0) for word in entry.get("seeds", [])]
        results = unit.frame(read_beats(entry["front"]), read_beats(entry["back"]), seeds,
                             read_configuration(entry.get("configuration")))
        for cycle, result in results:
            lines.append("%d %d %016x %016x" % (number + 1, cycle, result.word(), result.mask()))
    return lines


def main(arguments):
    if len(arguments) != 1:
        print("usage: isolation_model.py CASE.json", file=sys.stderr)
        return 2
    with open(arguments[0]) as handle:
        case = json.load(handle)
    for line in run_case(case):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
