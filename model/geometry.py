import math

COORDINATE_SCALE = 64
SAMPLE_RATE = 50.0
DELAY_SCALE = 64
CORDIC_GAIN = 1.64676
SLOWNESS_SCALE = 4096


def coordinate(millimetres):
    return round(millimetres * COORDINATE_SCALE)


def binary_angle(degrees):
    return round(degrees * 65536 / 360) & 0xFFFF


# velocity in mm/us, with the cordic gain folded in
def slowness(velocity):
    delay_per_coordinate = SAMPLE_RATE * DELAY_SCALE / (velocity * COORDINATE_SCALE)
    word = round(delay_per_coordinate / CORDIC_GAIN * SLOWNESS_SCALE)
    assert 0 < word <= 0xFFFF
    return word


# longitudinal velocity at an angle from the grain axis, weak transverse isotropy
def weld_velocity(angle, axial, epsilon, delta):
    sine = math.sin(angle)
    cosine = math.cos(angle)
    return axial * (1 + delta * sine**2 * cosine**2 + epsilon * sine**4)


def slowness_table(axial, epsilon, delta):
    values = [slowness(weld_velocity(2 * math.pi * i / 256, axial, epsilon, delta))
              for i in range(256)]
    table = []
    for i, value in enumerate(values):
        slope = values[(i + 1) % 256] - value
        table.append(((slope & 0xFFFF) << 16) | value)
    return table


def probe_registers(element_x0, lowest_height, pitch, face_angle, wedge_velocity, parent_velocity):
    # element 0 sits at the heel, the highest point of the inclined face
    dx = coordinate(pitch * math.cos(math.radians(face_angle)))
    dy = coordinate(pitch * math.sin(math.radians(face_angle)))
    return {
        "PROBE_X0": coordinate(element_x0),
        "PROBE_Y0": -coordinate(lowest_height) - 31 * dy,
        "PROBE_DX": dx,
        "PROBE_DY": dy,
        "WEDGE_SLOWNESS": slowness(wedge_velocity),
        "PARENT_SLOWNESS": slowness(parent_velocity),
    }


def fusion_registers(centre, thickness, root_gap, bevel, top_depth, step_depth):
    # probe-side fusion line of a single-V butt weld, candidates counted downwards
    slant = math.tan(math.radians(bevel))
    top_x = centre - root_gap / 2 - (thickness - top_depth) * slant
    return {
        "FUSION_X0": coordinate(top_x),
        "FUSION_Y0": coordinate(top_depth),
        "FUSION_DX": coordinate(step_depth * slant),
        "FUSION_DY": coordinate(step_depth),
    }


def window_registers(left, top, column_pitch, row_pitch):
    return {
        "PIXEL_X0": coordinate(left),
        "PIXEL_Y0": coordinate(top),
        "PIXEL_DX": coordinate(column_pitch),
        "PIXEL_DY": coordinate(row_pitch),
    }


def weld_a():
    registers = {}
    registers.update(probe_registers(element_x0=0.0, lowest_height=2.0, pitch=0.6, face_angle=36.0,
                                     wedge_velocity=2.33, parent_velocity=5.9))
    registers["WEDGE_OFFSET"] = coordinate(-0.5)
    registers["WEDGE_PITCH"] = coordinate(0.4)
    registers.update(fusion_registers(centre=30.0, thickness=25.0, root_gap=2.0, bevel=20.0,
                                      top_depth=2.0, step_depth=1.2))
    registers.update(window_registers(left=26.5, top=10.0, column_pitch=0.22, row_pitch=0.5))
    registers["GRAIN_TILT"] = binary_angle(-30.0)
    table = slowness_table(axial=5.6, epsilon=0.05, delta=0.25)
    return registers, table


def weld_b():
    registers = {}
    registers.update(probe_registers(element_x0=0.0, lowest_height=2.0, pitch=0.6, face_angle=36.0,
                                     wedge_velocity=2.33, parent_velocity=5.9))
    registers["WEDGE_OFFSET"] = coordinate(-0.5)
    registers["WEDGE_PITCH"] = coordinate(0.4)
    registers.update(fusion_registers(centre=30.0, thickness=25.0, root_gap=2.0, bevel=20.0,
                                      top_depth=2.0, step_depth=1.2))
    registers.update(window_registers(left=26.0, top=12.0, column_pitch=0.22, row_pitch=0.3))
    registers["GRAIN_TILT"] = binary_angle(60.0)
    table = slowness_table(axial=5.4, epsilon=0.08, delta=0.2)
    return registers, table


GEOMETRIES = {"weld_a": weld_a, "weld_b": weld_b}
