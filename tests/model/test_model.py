import math
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import tfm_model as model
from geometry import CORDIC_GAIN, GEOMETRIES


def point(x, y):
    return (x & 0xFFFF, y & 0xFFFF)


# cordic

def test_cordic_two_stages_by_hand():
    # X, Y, Z go (12, 16, 0), (28, 4, 8192), (30, -10, 13028)
    assert model.cordic(point(0, 0), point(3, 4), 2) == (7, 13028)


def test_cordic_left_half_plane_starts_at_half_turn():
    assert model.cordic(point(0, 0), point(-3, -4), 2) == (7, 32768 + 13028)


def test_cordic_shifts_round_down():
    # X, Y, Z go (4, -4, 0), (8, 0, -8192), (8, -4, -3356), (9, -2, -5911)
    assert model.cordic(point(0, 0), point(1, -1), 3) == (2, 59625)
    # (-2 >>> 3) is -1, so X becomes 10 and not 9
    assert model.cordic(point(0, 0), point(1, -1), 4) == (2, 58328)


def test_cordic_vertical_segment():
    # X, Y, Z go (0, 256, 0), (256, 256, 8192), (384, 128, 13028)
    assert model.cordic(point(0, 0), point(0, 64), 2) == (96, 13028)


def test_cordic_coordinates_are_signed_16_bit():
    # 0x8000 is -32768, so this segment points left over 65,535 LSB
    length, angle = model.cordic((0x7FFF, 0), (0x8000, 0), 12)
    assert length == pytest.approx(65535 * CORDIC_GAIN, rel=1e-3)
    assert abs(angle - 32768) < 8


@pytest.mark.parametrize("dx, dy", [(640, 0), (0, 640), (-300, 700), (1200, -50), (-5000, -3000), (300, 100)])
def test_cordic_twelve_stages_against_polar(dx, dy):
    length, angle = model.cordic(point(100, -200), point(100 + dx, -200 + dy), 12)
    assert length == pytest.approx(math.hypot(dx, dy) * CORDIC_GAIN, abs=2)
    expected = math.atan2(dy, dx) * 65536 / (2 * math.pi)
    assert (angle - expected + 32768) % 65536 - 32768 == pytest.approx(0, abs=20)


# segment times and slowness

def test_segment_time_truncates_and_saturates():
    assert model.segment_time(1000, 4096) == 1000
    assert model.segment_time(1000, 6000) == 1464
    assert model.segment_time((1 << 19) - 1, 65535) == 65535


def test_weld_slowness_interpolation():
    def entry(value, slope):
        return ((slope & 0xFFFF) << 16) | value

    table = [entry(1000, 0)] * 256
    table[3] = entry(1000, -256)
    table[255] = entry(2000, 512)
    assert model.weld_slowness(table, 0x0380, 0) == 872
    assert model.weld_slowness(table, 0x0390, 0x0010) == 872
    # angle below the tilt wraps to entry 255, fraction 0xF0
    assert model.weld_slowness(table, 0x0010, 0x0020) == 2000 + 480

    table[3] = entry(1000, -1)
    assert model.weld_slowness(table, 0x0301, 0) == 999

    table[3] = entry(10, -32768)
    assert model.weld_slowness(table, 0x03FF, 0) == 0
    table[3] = entry(65535, 32767)
    assert model.weld_slowness(table, 0x03FF, 0) == 65535


def test_rotation_constants():
    expected = [round(math.atan(2.0**-i) * 65536 / (2 * math.pi)) for i in range(14)]
    assert list(model.CORDIC_ANGLES) == expected


# search

def test_bracket_search_finds_valley():
    times = [abs(i - 11) + 5 for i in range(16)]
    assert model.bracket_search(times.__getitem__) == 5


def test_bracket_search_keeps_lower_half_on_tie():
    times = [9] * 15 + [1]
    assert model.bracket_search(times.__getitem__) == 9


def test_bracket_search_is_fixed_not_exhaustive():
    times = [abs(i - 5) for i in range(15)] + [-1]
    assert model.bracket_search(times.__getitem__) == 0


def test_bracket_search_visits_eight_candidates():
    visited = []
    model.bracket_search(lambda i: visited.append(i) or abs(i - 6))
    assert visited == [7, 8, 3, 4, 5, 6, 6, 7]


def straight_down_registers():
    # one homogeneous medium, with the straight vertical path at k = 7, v = 7
    return {
        "PROBE_X0": 0, "PROBE_Y0": -64, "PROBE_DX": 0, "PROBE_DY": 0,
        "WEDGE_OFFSET": -7 * 64, "WEDGE_PITCH": 64,
        "FUSION_X0": -7 * 64, "FUSION_Y0": 320, "FUSION_DX": 64, "FUSION_DY": 0,
        "PIXEL_X0": 0, "PIXEL_Y0": 640, "PIXEL_DX": 16, "PIXEL_DY": 16,
        "WEDGE_SLOWNESS": 4096, "PARENT_SLOWNESS": 4096, "GRAIN_TILT": 0,
    }


def test_delay_on_straight_path():
    solver = model.Solver(straight_down_registers(), [4096] * 256, 12)
    assert solver.wedge_time(0, 7) == 106
    assert solver.parent_time(0, 7, 7) == 527
    assert solver.weld_time(7, 0) == 527
    assert solver.delay(0, 0) == 106 + 527 + 527
    exhaustive = min(solver.path_time(0, 0, k, v) for k in range(16) for v in range(16))
    assert solver.delay(0, 0) == exhaustive


def test_delay_follows_the_weld_slowness():
    table = [4096] * 256
    table[0x40] = 8192
    registers = straight_down_registers()
    solver = model.Solver(registers, table, 12)
    # the vertical weld ray sits just above a quarter turn, entry 0x40
    assert solver.weld_time(7, 0) == 2 * 527

    registers["GRAIN_TILT"] = 0x4000
    solver = model.Solver(registers, table, 12)
    assert solver.weld_time(7, 0) == 527


def test_delay_saturates():
    registers = straight_down_registers()
    registers.update(PROBE_Y0=-3000, FUSION_Y0=3000, PIXEL_Y0=6000)
    registers.update(WEDGE_SLOWNESS=65535, PARENT_SLOWNESS=65535)
    solver = model.Solver(registers, [65535] * 256, 12)
    assert solver.delay(0, 0) == 65535


# delay-and-sum

def test_sample_index_rounds_half_up():
    assert model.sample_index(0, 31) == 0
    assert model.sample_index(0, 32) == 1
    assert model.sample_index(32, 63) == 1
    assert model.sample_index(48, 48) == 2
    assert model.sample_index(65535, 65535) == 2048


def flat_delays(value, pixels=1):
    return [[[value] * 8 for _ in range(pixels)] for _ in range(4)]


def test_partial_sum_drops_indices_beyond_1023():
    def echo(sample, element):
        return sample * 32 + element

    # tx + rx = 65,503 LSB (1023.48 samples) is index 1023
    delays = flat_delays(32751)
    delays[0][0][0] = 32752
    assert model.partial_sum(delays, 1, 0, 0, echo) == sum(1023 * 32 + 8 + e for e in range(8))

    # one LSB more is index 1024, which reads as zero
    delays[1][0][5] += 1
    assert model.partial_sum(delays, 1, 0, 0, echo) == sum(1023 * 32 + 8 + e for e in range(8) if e != 5)
    delays[0][0][0] += 1
    assert model.partial_sum(delays, 2, 0, 0, echo) == 0


def test_partial_sum_uses_the_firing_element_delay():
    def echo(sample, element):
        return -sample if element == 19 else 0

    delays = flat_delays(0)
    delays[2][0][3] = 640
    delays[1][0][2] = 1280
    # shot 10 fires element 10 (partition 1, lane 2): index (1280 + 640 + 32) >> 6
    assert model.partial_sum(delays, 2, 0, 10, echo) == -30


# echo pattern

def test_echo_pattern_by_hand():
    assert model.echo_sample(0, 0, 0, 0) == 0
    # h goes 0x01000193, 0xA10F88D7, 0xB6E5CA98, 0xB6E57C7D
    assert model.echo_sample(1, 0, 0, 0) == 0x7C7D
    # h goes 0x02070325, 0xB6AD3CFA, 0xDBFE11E0, 0xDBFECA1E
    assert model.echo_sample(2, 13, 1023, 31) == 0xCA1E - 0x10000


# accumulation

def shot_totals(delays, pixels, seed, shot):
    def echo(sample, element):
        return model.echo_sample(seed, shot, sample, element)

    return [sum(model.partial_sum(delays, partition, p, shot, echo) for partition in range(4))
            for p in range(pixels)]


@pytest.fixture(scope="module")
def weld_a_delays():
    registers, table = GEOMETRIES["weld_a"]()
    return model.Solver(registers, table, 12).delay_tables(2)


def test_frame_sums_every_good_shot(weld_a_delays):
    totals = [shot_totals(weld_a_delays, 2, 5, shot) for shot in range(32)]
    expected = [sum(shot[p] for shot in totals) & 0xFFFFFFFF for p in range(2)]
    assert model.frame(weld_a_delays, 2, 5) == expected


def test_first_summed_shot_overwrites(weld_a_delays):
    stale = [0x12345678, 0xFFFFFFFF]
    totals = [shot_totals(weld_a_delays, 2, 5, shot) for shot in range(32)]
    expected = [sum(totals[shot][p] for shot in range(32) if shot not in (0, 13)) & 0xFFFFFFFF
                for p in range(2)]
    assert model.frame(weld_a_delays, 2, 5, bad_shots=(0, 13), previous=stale) == expected


def test_no_summed_shot_gives_zeros(weld_a_delays):
    stale = [0x12345678, 0xFFFFFFFF]
    assert model.frame(weld_a_delays, 2, 5, bad_shots=range(32), previous=stale) == [0, 0]


def test_image_word_is_twos_complement():
    def constant_delays():
        return flat_delays(0, 1)

    image = model.frame(constant_delays(), 1, 4, bad_shots=range(1, 32))
    total = sum(model.echo_sample(4, 0, 0, g) for g in range(32))
    assert total < 0
    assert image == [total + (1 << 32)]


# generated cases

def test_package_stage_count():
    assert 10 <= model.package_cordic_stages() <= 14


@pytest.mark.parametrize("name", ["frame8", "bad8", "solve40", "zero8"])
def test_cases_are_current(name, tmp_path):
    gen_cases.generate(name, gen_cases.CASES[name], tmp_path, model.package_cordic_stages())
    stored = ROOT / "tests" / "cases" / name
    for written in sorted((tmp_path / name).iterdir()):
        assert written.read_text() == (stored / written.name).read_text(), written.name


def test_case_formats():
    directory = ROOT / "tests" / "cases" / "bad8"
    assert (directory / "case.txt").read_text().splitlines()[0] == "generated by model/gen_cases.py"
    config = (directory / "config.hex").read_text().split()
    assert len(config) == 18 and all(len(word) == 11 for word in config)
    assert config[0] == "00400000008"
    assert [int(word[:3], 16) for word in config[1:]] == list(range(0x010, 0x021))
    assert len((directory / "slowness.hex").read_text().split()) == 256
    assert len((directory / "delays.hex").read_text().split()) == 4 * 8 * 8
    assert len((directory / "image.hex").read_text().split()) == 8


def test_revision_register_holds_layout_revision():
    registers = model.read_only_registers()
    assert registers["REVISION"] == (0x008, 0x01)
    assert registers["ID"] == (0x000, 0x54464D31)


def test_revision_needs_package_field(tmp_path):
    package = tmp_path / "tfm_pkg.sv"
    package.write_text("package tfm_pkg;\n  localparam int CORDIC_STAGES = 10;\nendpackage\n")
    with pytest.raises(ValueError):
        model.package_layout_revision(package)
