import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from isolation_model import (  # noqa: E402
    BEATS, FRAME_CYCLES, GROUPS, RINGS, SUM_MAX,
    Beat, Configuration, IsolationUnit, RegisterRing, Result, Seed,
    decode_frame, density, empty_cells, event_results, isolation_sum,
    density_table, result_cycle, run_case, stream_beats,
)


def configuration(cone=0, core=0, absolute=SUM_MAX - 1, relative=255):
    return Configuration((cone,) * GROUPS, (core,) * GROUPS, absolute, relative)


def one_group(group, cone, core, absolute=SUM_MAX - 1, relative=255):
    cones = [0] * GROUPS
    cores = [0] * GROUPS
    cones[group] = cone
    cores[group] = core
    return Configuration(tuple(cones), tuple(cores), absolute, relative)


def window_cells(ring, phi, energy=1, groups=range(GROUPS)):
    cells = empty_cells()
    for group in groups:
        for row in range(max(0, ring - 3), min(RINGS, ring + 4)):
            for column in range(phi - 3, phi + 4):
                cells[group][row][column] = energy
    return cells


def single(cells, seed, config, event=0):
    results = event_results(cells, [seed.word], config, event)
    assert len(results) == 1
    return results[0][1]


# density

def test_density_counts_equal_values_separately():
    assert density([3, 7] * 7 + [3, 3]) == 3
    assert density([7] * 7 + [3] * 9) == 3
    assert density([3] * 8 + [7] * 8) == 3
    assert density(list(range(16))) == 7


def test_density_limits_energies_to_ten_bits():
    assert density([5000] * 16) == 1023
    assert density([5000] * 9 + [1] * 7) == 1023
    assert density([5000] * 8 + [1] * 8) == 1


def test_density_is_subtracted_per_group_and_ring():
    cells = empty_cells()
    cells[2][5] = [10] * 9 + [0] * 7
    cells[2][5][8] = 50
    densities = density_table(cells)
    assert densities[2][5] == 10
    assert densities[2][4] == 0
    seed = Seed.make(energy=100, phi=7, ring=5, index=0)
    assert isolation_sum(cells, densities, seed, one_group(2, 1, 0)) == 40
    assert isolation_sum(cells, densities, seed, one_group(3, 1, 0)) == 0


# annulus

def test_radius_zero_gives_empty_annulus():
    cells = window_cells(5, 7)
    assert single(cells, Seed.make(100, 7, 5, 0), configuration(0, 0)).sum == 0


def test_radius_three_counts_twenty_eight_cells_per_group():
    cells = window_cells(5, 7)
    seed = Seed.make(100, 7, 5, 0)
    assert single(cells, seed, one_group(4, 3, 0)).sum == 28
    assert single(cells, seed, configuration(3, 0)).sum == 28 * GROUPS


def test_annulus_counts_by_radius():
    cells = window_cells(5, 7)
    seed = Seed.make(100, 7, 5, 0)
    expected = {(1, 0): 4, (2, 0): 12, (2, 1): 8, (3, 2): 16, (3, 1): 24}
    for (cone, core), count in expected.items():
        assert single(cells, seed, one_group(0, cone, core)).sum == count


def test_core_not_below_cone_gives_zero():
    cells = window_cells(5, 7, energy=500)
    seed = Seed.make(100, 7, 5, 0)
    for cone, core in ((3, 3), (1, 3), (2, 2), (0, 1)):
        result = single(cells, seed, configuration(cone, core))
        assert result.sum == 0
        assert not result.saturated


def test_seed_cell_is_never_counted():
    cells = empty_cells()
    cells[0][5][7] = 1000
    assert single(cells, Seed.make(100, 7, 5, 0), configuration(3, 0)).sum == 0


def test_seeds_at_wedge_edges():
    for ring, phi, count in ((0, 3, 17), (11, 3, 17), (0, 12, 17), (11, 12, 17), (5, 3, 28), (5, 12, 28)):
        cells = window_cells(ring, phi)
        result = single(cells, Seed.make(100, phi, ring, 0), one_group(1, 3, 0))
        assert result.sum == count, (ring, phi)
        assert not result.seed_error


# saturation and pass bits

def test_saturated_sum_fails_absolute_at_largest_threshold():
    cells = window_cells(5, 7, energy=65535)
    result = single(cells, Seed.make(65535, 7, 5, 0), configuration(3, 0, absolute=SUM_MAX, relative=255))
    assert result.sum == SUM_MAX
    assert result.saturated
    assert not result.absolute_pass
    assert not result.relative_pass
    assert not result.isolated


def test_exact_sum_at_limit_is_flagged_saturated():
    cells = empty_cells()
    positions = [(4, 6), (4, 7), (4, 8), (5, 4), (5, 5), (5, 6), (5, 8), (5, 9), (5, 10),
                 (6, 6), (6, 7), (6, 8), (3, 7), (7, 7), (4, 5), (4, 9), (6, 5)]
    for ring, column in positions[:16]:
        cells[0][ring][column] = 65535
    ring, column = positions[16]
    cells[0][ring][column] = 15
    result = single(cells, Seed.make(100, 7, 5, 0), one_group(0, 3, 0, absolute=SUM_MAX))
    assert result.sum == SUM_MAX
    assert result.saturated
    assert not result.absolute_pass


def test_absolute_threshold_at_equality():
    cells = window_cells(5, 7)
    seed = Seed.make(65535, 7, 5, 0)
    assert single(cells, seed, one_group(0, 3, 0, absolute=28)).absolute_pass
    assert not single(cells, seed, one_group(0, 3, 0, absolute=27)).absolute_pass


def test_relative_threshold_at_equality():
    cells = window_cells(5, 7)
    passing = single(cells, Seed.make(1024, 7, 5, 0), one_group(0, 3, 0, relative=7))
    failing = single(cells, Seed.make(1023, 7, 5, 0), one_group(0, 3, 0, relative=7))
    assert passing.sum * 256 == 7 * 1024
    assert passing.relative_pass and passing.isolated
    assert not failing.relative_pass and not failing.isolated


def test_zero_sum_passes_with_zero_thresholds():
    result = single(empty_cells(), Seed.make(1, 7, 5, 0), configuration(3, 0, absolute=0, relative=0))
    assert result.absolute_pass and result.relative_pass and result.isolated
    result = single(empty_cells(), Seed.make(0, 7, 5, 0), configuration(3, 0, absolute=0, relative=0))
    assert result.absolute_pass
    assert not result.relative_pass and not result.isolated


# zero cluster energy

def test_zero_energy_fails_relative_with_zero_sum():
    result = single(empty_cells(), Seed.make(0, 7, 5, 0), configuration(3, 0, absolute=SUM_MAX - 1, relative=255))
    assert result.sum == 0
    assert result.absolute_pass
    assert not result.relative_pass and not result.isolated
    assert result.word() >> 20 & 0x7 == 0x1


def test_zero_energy_fails_relative_with_sum_above_zero():
    result = single(window_cells(5, 7), Seed.make(0, 7, 5, 0), configuration(3, 0, absolute=SUM_MAX - 1, relative=255))
    assert result.sum == 28 * GROUPS
    assert result.absolute_pass
    assert not result.relative_pass and not result.isolated


def test_smallest_and_top_bit_energies_pass_with_zero_sum():
    for energy in (1, 0x8000):
        result = single(empty_cells(), Seed.make(energy, 7, 5, 0), configuration(3, 0, absolute=0, relative=0))
        assert result.sum == 0
        assert result.absolute_pass and result.relative_pass and result.isolated, energy


def test_zero_energy_in_alternate_slots():
    energies = [0, 0x8000, 0, 1, 0, 0xFFFF, 0, 2]
    seeds = [Seed.make(energy, 7, 5, number) for number, energy in enumerate(energies)]
    results = event_results(empty_cells(), seeds, configuration(3, 0, relative=0), 12)
    assert [result.relative_pass for cycle, result in results] == [energy != 0 for energy in energies]
    assert [result.isolated for cycle, result in results] == [energy != 0 for energy in energies]


# flags

def test_seed_errors():
    cells = window_cells(5, 7, energy=9)
    for seed in (Seed.make(100, 2, 5, 1), Seed.make(100, 13, 5, 1), Seed.make(100, 7, 12, 1),
                 Seed.make(100, 7, 5, 1, top=8)):
        result = single(cells, seed, configuration(3, 0))
        assert result.seed_error
        assert result.sum == 0
        assert not (result.absolute_pass or result.relative_pass or result.isolated)
        assert (result.ring, result.phi, result.index, result.energy) == (seed.ring, seed.phi, 1, 100)


def test_no_configuration_clears_pass_bits():
    result = single(window_cells(5, 7), Seed.make(100, 7, 5, 0), None)
    assert result.no_configuration
    assert result.sum == 0
    assert not (result.absolute_pass or result.relative_pass or result.isolated)


def test_seed_overflow_drops_late_seeds_and_flags_event():
    seeds = [Seed.make(100, 7, 5, number % 16) for number in range(17)]
    results = event_results(empty_cells(), seeds, configuration(1, 0), 9)
    assert len(results) == 16
    assert all(result.seed_overflow for cycle, result in results)
    exact = event_results(empty_cells(), seeds[:16], configuration(1, 0), 9)
    assert not any(result.seed_overflow for cycle, result in exact)


def test_result_word_layout():
    result = Result(sum=0x12345, absolute_pass=True, relative_pass=True, saturated=False, index=0xA,
                    ring=0xB, phi=0xC, energy=0xBEEF, event=0x5A, seed_overflow=True, stream_error=False,
                    seed_error=True, no_configuration=False)
    assert result.word() == 0x55ABEEFCBA712345
    assert Result.from_word(result.word()) == result


def test_stream_error_masks_sum_and_saturation():
    result = Result(sum=5, stream_error=True)
    assert result.matches(result.word() ^ 0x8FFFFF)
    for bit in (20, 21, 22, 52):
        assert not result.matches(result.word() ^ (1 << bit))


def test_stream_error_clears_pass_bits():
    cells = window_cells(5, 7)
    seeds = [Seed.make(65535, 7, 5, 0).word, Seed.make(65535, 4, 9, 1).word]
    config = configuration(3, 1, absolute=1000, relative=255)
    for cycle, result in event_results(cells, seeds, config, 3):
        assert result.isolated
    for cycle, result in event_results(cells, seeds, config, 3, stream_error=True):
        assert result.stream_error and result.sum > 0
        assert result.word() >> 20 & 0x7 == 0, "pass bits set in %016x" % result.word()

    unit = IsolationUnit()
    front, back = frame_of(cells, 6)
    unit.frame(front, back, seeds, config)
    results = unit.frame(front[:-1], back, seeds, config)
    assert len(results) == 2
    assert all(result.stream_error and not result.isolated for cycle, result in results)


# timing

def test_result_cycles():
    assert [result_cycle(number) for number in (0, 7, 8, 15)] == [195, 202, 363, 370]
    assert result_cycle(15) + FRAME_CYCLES == 874
    assert [result_cycle(number, engines=6) for number in (5, 6, 11)] == [200, 363, 368]


# frames and event numbers

def frame_of(cells, number, front_number=None, back_number=None):
    front = stream_beats(cells, False, number if front_number is None else front_number)
    back = stream_beats(cells, True, number if back_number is None else back_number)
    return front, back


def test_beats_round_trip_cells():
    cells = empty_cells()
    for group in range(GROUPS):
        for ring in range(RINGS):
            for column in range(16):
                cells[group][ring][column] = group * 1000 + ring * 16 + column
    front, back = frame_of(cells, 3)
    decoded = decode_frame(front, back, None)
    assert decoded.cells == cells
    assert decoded.event_number == 3
    assert not decoded.stream_error


def test_event_number_sources():
    cells = empty_cells()
    front, back = frame_of(cells, 40)
    assert decode_frame(front, back, 7).event_number == 40

    no_first = [Beat(beat.cycle, beat.data, 0, beat.last) for beat in front]
    decoded = decode_frame(no_first, back, 7)
    assert decoded.event_number == 40 and decoded.stream_error

    back_no_first = [Beat(beat.cycle, beat.data, 0, beat.last) for beat in back]
    decoded = decode_frame(no_first, back_no_first, 255)
    assert decoded.event_number == 0 and decoded.stream_error

    decoded = decode_frame(*frame_of(cells, 40, back_number=41), 7)
    assert decoded.event_number == 40 and decoded.stream_error


def test_stream_errors():
    cells = empty_cells()
    front, back = frame_of(cells, 1)

    late = stream_beats(cells, False, 1, cycles=range(1, BEATS + 1))
    assert decode_frame(late, back, 0).stream_error

    short = front[:-1]
    assert decode_frame(short, back, 0).stream_error

    extra = front + [Beat(FRAME_CYCLES - 1, 0)]
    assert decode_frame(extra, back, 0).stream_error

    early_last = [Beat(beat.cycle, beat.data, beat.user, beat.cycle == 100) for beat in front]
    assert decode_frame(early_last, back, 0).stream_error

    second_first = list(front)
    second_first[10] = Beat(second_first[10].cycle, second_first[10].data, 1, False)
    assert decode_frame(second_first, back, 0).stream_error

    paced = stream_beats(cells, False, 1, cycles=[(beat * 21) // 8 for beat in range(BEATS - 1)] + [503])
    assert not decode_frame(paced, back, 0).stream_error


def test_first_event_after_core_reset_is_suppressed():
    unit = IsolationUnit()
    cells = window_cells(5, 7)
    seeds = [Seed.make(100, 7, 5, 0).word]
    config = configuration(3, 0)

    assert unit.frame(*frame_of(cells, 20), seeds, config) == []
    second = unit.frame(*frame_of(cells, 21), seeds, config)
    assert len(second) == 1 and second[0][1].event == 21 and second[0][1].sum == 28 * GROUPS

    unit.core_reset()
    assert unit.frame(*frame_of(cells, 90), seeds, config) == []
    assert unit.frame(*frame_of(cells, 91), seeds, config)[0][1].event == 91


# register ring

def test_ring_shift_order_and_fields():
    config = Configuration((1, 2, 3, 0, 1, 2, 3, 3), (0, 1, 2, 0, 0, 1, 2, 0), 0xABCDE, 0x9F)
    ring = RegisterRing()
    for bit in config.shift_order():
        ring.clock(ring_in=bit, shift=True)
    ring.clock(load=True)
    assert ring.holding_valid
    assert Configuration.from_ring(ring.holding) == config
    assert ring.ring_out == config.to_ring() & 1


def test_ring_load_with_shift_takes_value_before_shift():
    ring = RegisterRing()
    for bit in (1, 0, 1):
        ring.clock(ring_in=bit, shift=True)
    before = ring.value
    ring.clock(ring_in=1, shift=True, load=True)
    assert ring.holding == before
    assert ring.value != before
    ring.reset()
    assert (ring.value, ring.holding, ring.holding_valid, ring.ring_out) == (0, 0, False, 0)


def test_case_runner():
    cells = window_cells(5, 7)
    front, back = frame_of(cells, 4)
    beats = [[[beat.cycle, hex(beat.data), beat.user, int(beat.last)] for beat in stream] for stream in (front, back)]
    frame = {"front": beats[0], "back": beats[1], "seeds": [hex(Seed.make(100, 7, 5, 2).word)],
             "configuration": {"cone": [3] * 8, "core": [0] * 8, "absolute": 1000, "relative": 255}}
    lines = run_case({"engines": 8, "frames": [dict(frame, core_reset=True), frame]})
    assert len(lines) == 1
    processing_frame, cycle, word, mask = lines[0].split()
    assert (processing_frame, cycle) == ("2", "195")
    assert Result.from_word(int(word, 16)).sum == 28 * GROUPS


if __name__ == "__main__":
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
