"""Datapath arithmetic"""

import math
import os
import re

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(REPO, "rtl", "prx_pkg.sv")


def package_value(name):
    with open(PACKAGE) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if match is None:
        raise RuntimeError("%s not found in %s" % (name, PACKAGE))
    return int(match.group(1))


# sizing from the package
LANES = package_value("LANES")
OSC_LATENCY = package_value("OSC_LATENCY")
PARTS = 4
ELECTRODES = 64
BINS = 4
RANKS = 4
BURST_LEN = 8
LANE_ELECTRODES = ELECTRODES // LANES
SWEEP_CYCLES = LANE_ELECTRODES * BURST_LEN

# widths
BURST_SHIFT = 6
ACC_W = 24
BASE_SHIFT = 8
ANGLE_W = 16
CORDIC_ITER = 12
CORDIC_W = 27

# pipeline depths in cycles
TRK_LATENCY = 7
PORT_REGISTER = 1
LOOP_LOAD = 12
GROUP_BINS = 2
FRAME_LOAD = 5
FIRST_SAMPLE = 2

CLK_SMP_MHZ = 153.6
MASK32 = (1 << 32) - 1

# quarter-wave table and full sine and cosine
QUARTER = [round(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)]


def table_sine(index):
    quadrant = (index >> 8) & 3
    position = index & 255
    if quadrant == 0:
        return QUARTER[position]
    if quadrant == 1:
        return QUARTER[255 - position]
    if quadrant == 2:
        return -QUARTER[position]
    return -QUARTER[255 - position]


SINE = [table_sine(p) for p in range(1024)]
COSINE = [table_sine((p + 256) & 1023) for p in range(1024)]

CORDIC_ANGLES = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(CORDIC_ITER)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits=ACC_W):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def hex_signed(value, bits):
    return "%0*x" % ((bits + 3) // 4, value & ((1 << bits) - 1))


def magnitude(i_value, q_value):
    a = abs(i_value)
    b = abs(q_value)
    return max(a, b) + ((3 * min(a, b)) >> 3)


def contribution(burst_sum):
    return burst_sum >> BURST_SHIFT


def cordic_angle(i_value, q_value):
    i_value = wrap(i_value, CORDIC_W)
    q_value = wrap(q_value, CORDIC_W)
    z = 0
    if i_value < 0:
        i_value = -i_value
        q_value = -q_value
        z = 0x8000
    for step in range(CORDIC_ITER):
        if q_value >= 0:
            i_value, q_value = i_value + (q_value >> step), q_value - (i_value >> step)
            z += CORDIC_ANGLES[step]
        else:
            i_value, q_value = i_value - (q_value >> step), q_value + (i_value >> step)
            z -= CORDIC_ANGLES[step]
    return z & 0xFFFF


def frequency_error(angle_before, angle_now, window_code, lanes=LANES):
    advance = wrap(angle_before - angle_now, ANGLE_W)
    shift = (8 if lanes == 2 else 7) - window_code
    return wrap(advance << shift, 32)


def loop_filter(integrator, error, kp, ki):
    integrator = (integrator + (error >> ki)) & MASK32
    word = (integrator + (error >> kp)) & MASK32
    return integrator, word


def frequency_word(hertz):
    return round(hertz / (CLK_SMP_MHZ * 1e6) * 2 ** 32) & MASK32


def word_hertz(word):
    return wrap(word, 32) * CLK_SMP_MHZ * 1e6 / 2 ** 32
