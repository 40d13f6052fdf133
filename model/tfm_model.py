import functools
import re
from pathlib import Path

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

REGISTER_ADDRESSES = {
    "FRAME": 0x004,
    "PROBE_X0": 0x010,
    "PROBE_Y0": 0x011,
    "PROBE_DX": 0x012,
    "PROBE_DY": 0x013,
    "WEDGE_OFFSET": 0x014,
    "WEDGE_PITCH": 0x015,
    "FUSION_X0": 0x016,
    "FUSION_Y0": 0x017,
    "FUSION_DX": 0x018,
    "FUSION_DY": 0x019,
    "PIXEL_X0": 0x01A,
    "PIXEL_Y0": 0x01B,
    "PIXEL_DX": 0x01C,
    "PIXEL_DY": 0x01D,
    "WEDGE_SLOWNESS": 0x01E,
    "PARENT_SLOWNESS": 0x01F,
    "GRAIN_TILT": 0x020,
}
GEOMETRY_REGISTERS = tuple(name for name in REGISTER_ADDRESSES if name != "FRAME")

PARTITIONS = 4
LOCAL_ELEMENTS = 8
SHOTS = 32
SAMPLES = 1024

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "tfm_pkg.sv"


def package_cordic_stages(path=PACKAGE):
    match = re.search(r"localparam\s+(?:int\s+)?CORDIC_STAGES\s*=\s*(\d+)", Path(path).read_text())
    if match is None:
        raise ValueError(f"no CORDIC_STAGES in {path}")
    return int(match.group(1))


def package_layout_revision(path=PACKAGE):
    match = re.search(r"localparam\s+logic\s*\[7:0\]\s*LAYOUT_REVISION\s*=\s*8'h([0-9A-Fa-f]{1,2})\s*;", Path(path).read_text())
    if match is None:
        raise ValueError(f"no LAYOUT_REVISION in {path}")
    return int(match.group(1), 16)


def read_only_registers(path=PACKAGE):
    return {
        "ID": (0x000, 0x54464D31),
        "REVISION": (0x008, package_layout_revision(path)),
    }


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def cordic(start, end, stages):
    dx = signed(end[0], 16) - signed(start[0], 16)
    dy = signed(end[1], 16) - signed(start[1], 16)

    # fold the left half plane
    if dx < 0:
        x, y, z = -dx, -dy, 32768
    else:
        x, y, z = dx, dy, 0

    x *= 4
    y *= 4
    for i in range(stages):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        z = wrap(z, 16)

    assert -(1 << 21) <= x < (1 << 21) and -(1 << 21) <= y < (1 << 21)
    length = x >> 2
    assert 0 <= length < (1 << 19)
    return length, z


def segment_time(length, slowness):
    return min((length * slowness) >> 12, 65535)


def weld_slowness(table, angle, tilt):
    relative = wrap(angle - tilt, 16)
    entry = table[relative >> 8]
    fraction = relative & 0xFF
    value = entry & 0xFFFF
    slope = signed(entry >> 16, 16)
    return min(max(value + ((slope * fraction) >> 8), 0), 65535)


def bracket_search(time_of):
    low = 0
    for width in (16, 8, 4, 2):
        a = low + width // 2 - 1
        b = a + 1
        time_a = time_of(a)
        time_b = time_of(b)
        if time_a > time_b:
            low += width // 2
    return min(time_a, time_b)


class Solver:
    def __init__(self, registers, table, stages):
        self.registers = {name: wrap(registers[name], 16) for name in GEOMETRY_REGISTERS}
        self.table = [wrap(entry, 32) for entry in table]
        assert len(self.table) == 256
        self.stages = stages

    # points

    def element(self, g):
        r = self.registers
        return (wrap(r["PROBE_X0"] + g * r["PROBE_DX"], 16),
                wrap(r["PROBE_Y0"] + g * r["PROBE_DY"], 16))

    def wedge_point(self, g, k):
        r = self.registers
        return (wrap(self.element(g)[0] + r["WEDGE_OFFSET"] + k * r["WEDGE_PITCH"], 16), 0)

    def fusion_point(self, v):
        r = self.registers
        return (wrap(r["FUSION_X0"] + v * r["FUSION_DX"], 16),
                wrap(r["FUSION_Y0"] + v * r["FUSION_DY"], 16))

    def pixel(self, p):
        r = self.registers
        return (wrap(r["PIXEL_X0"] + (p % 32) * r["PIXEL_DX"], 16),
                wrap(r["PIXEL_Y0"] + (p // 32) * r["PIXEL_DY"], 16))

    # segment times

    @functools.lru_cache(maxsize=None)
    def wedge_time(self, g, k):
        length, _ = cordic(self.element(g), self.wedge_point(g, k), self.stages)
        return segment_time(length, self.registers["WEDGE_SLOWNESS"])

    @functools.lru_cache(maxsize=None)
    def parent_time(self, g, k, v):
        length, _ = cordic(self.wedge_point(g, k), self.fusion_point(v), self.stages)
        return segment_time(length, self.registers["PARENT_SLOWNESS"])

    @functools.lru_cache(maxsize=None)
    def weld_time(self, v, p):
        length, angle = cordic(self.fusion_point(v), self.pixel(p), self.stages)
        slowness = weld_slowness(self.table, angle, self.registers["GRAIN_TILT"])
        return segment_time(length, slowness)

    def path_time(self, g, p, k, v):
        return self.wedge_time(g, k) + self.parent_time(g, k, v) + self.weld_time(v, p)

    # search

    def best_fusion(self, g, p, k):
        return bracket_search(lambda v: self.path_time(g, p, k, v))

    def delay(self, g, p):
        return min(bracket_search(lambda k: self.best_fusion(g, p, k)), 65535)

    # delays[P][p][e] for partition P, pixel p and local element e
    def delay_tables(self, pixels):
        return [[[self.delay(LOCAL_ELEMENTS * partition + e, p) for e in range(LOCAL_ELEMENTS)]
                 for p in range(pixels)]
                for partition in range(PARTITIONS)]


def echo_sample(seed, shot, sample, element):
    h = wrap(seed * 16777619 + shot * 32768 + sample * 32 + element, 32)
    h = wrap((h ^ (h >> 16)) * 0x7FEB352D, 32)
    h = wrap((h ^ (h >> 15)) * 0x846CA68B, 32)
    h = h ^ (h >> 16)
    return signed(h, 16)


def sample_index(tx_delay, rx_delay):
    return (tx_delay + rx_delay + 32) >> 6


# echo(sample, element) gives the data of this shot
def partial_sum(delays, partition, pixel, shot, echo):
    firing = shot
    tx_delay = delays[firing // LOCAL_ELEMENTS][pixel][firing % LOCAL_ELEMENTS]
    total = 0
    for e in range(LOCAL_ELEMENTS):
        index = sample_index(tx_delay, delays[partition][pixel][e])
        if index <= SAMPLES - 1:
            total += echo(index, LOCAL_ELEMENTS * partition + e)
    assert -(1 << 18) <= total < (1 << 18)
    return total


# previous stands for the stale buffer contents that the first summed shot
# must overwrite
def frame(delays, pixels, seed, bad_shots=(), previous=None):
    image = list(previous) if previous is not None else [0] * pixels
    summed = False
    for shot in range(SHOTS):
        if shot in bad_shots:
            continue

        def echo(sample, element):
            return echo_sample(seed, shot, sample, element)

        for p in range(pixels):
            pixel_sum = sum(partial_sum(delays, partition, p, shot, echo)
                            for partition in range(PARTITIONS))
            word = wrap(pixel_sum, 32)
            image[p] = word if not summed else wrap(image[p] + word, 32)
        summed = True

    # no shot summed reads out as zeros
    if not summed:
        image = [0] * pixels
    return image
