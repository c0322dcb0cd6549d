"""NCO: phase accumulator and pipelined CORDIC, cycle-accurate against rtl/nco.sv.

step() takes the input ports of one dsp_clk cycle, returns the output ports as
they are during that cycle, and then applies the rising edge at its end.
"""

import math

try:
    from .arith import round_shift, sat, wrap
except ImportError:
    from arith import round_shift, sat, wrap

# CORDIC sizes
ITERATIONS = 16
ANGLE_BITS = 22
GUARD_BITS = 4
XY_BITS = 20
Z_BITS = 21
AMPLITUDE = 32766

ANGLES = [int(round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS)))
          for i in range(ITERATIONS)]


def _cordic_gain():
    gain = 1.0
    for i in range(ITERATIONS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


START = int(round(AMPLITUDE * (1 << GUARD_BITS) / _cordic_gain()))

# phase register to cos_out/sin_out, in cycles
LATENCY = 10
# iterations per pipeline stage
PER_STAGE = 2

INPUTS = ("srst", "scan_en", "run_en", "fcw", "fcw_load", "phase_clear",
          "listen", "listen_stb")


def cordic_start(phase):
    """Quadrant and residual angle of a 32-bit phase (the first pipeline stage)."""
    shifted = ((phase + (1 << 9) + (1 << 29)) & 0xFFFFFFFF) >> 10
    quadrant = shifted >> 20
    residual = (shifted & 0xFFFFF) - (1 << 19)
    return quadrant, residual


def start_vector(quadrant):
    return [(START, 0), (0, START), (-START, 0), (0, -START)][quadrant]


def cordic_step(x, y, z, i):
    """One micro-rotation; the shifted terms round like every other reduction."""
    xs = round_shift(x, i)
    ys = round_shift(y, i)
    if z >= 0:
        return wrap(x - ys, XY_BITS), wrap(y + xs, XY_BITS), wrap(z - ANGLES[i], Z_BITS)
    return wrap(x + ys, XY_BITS), wrap(y - xs, XY_BITS), wrap(z + ANGLES[i], Z_BITS)


def cordic_output(x, y):
    return sat(round_shift(x, GUARD_BITS), 16), sat(round_shift(y, GUARD_BITS), 16)


def cossin(phase):
    """Bit-exact (cos, sin) of a 32-bit phase, as cos_out and sin_out give them."""
    quadrant, z = cordic_start(int(phase) & 0xFFFFFFFF)
    x, y = start_vector(quadrant)
    for i in range(ITERATIONS):
        x, y, z = cordic_step(x, y, z, i)
    return cordic_output(x, y)


def phase_sequence(fcw, count, start=0):
    """Phases after phase_clear with a constant increment: 0, fcw, 2 fcw, ..."""
    return [(start + n * fcw) & 0xFFFFFFFF for n in range(count)]


def tone(fcw, count):
    """cos_out/sin_out stream from the cycle in which phase 0 reaches the output."""
    return [cossin(p) for p in phase_sequence(fcw, count)]


class Nco:
    STAGES = 1 + ITERATIONS // PER_STAGE

    def __init__(self):
        self.reset()

    def reset(self):
        self.run_q = 0
        self.increment = 0
        self.phase = 0
        # token[j] set: stage j + 1 loads at the next edge
        self.token = [0] * (self.STAGES + 1)
        # stage 1 holds (quadrant, z); stages 2..9 hold (x, y, z)
        self.stage = [None] * (self.STAGES + 1)
        self.stage[1] = (0, 0)
        for j in range(2, self.STAGES + 1):
            self.stage[j] = (0, 0, 0)
        self.cos_out = 0
        self.sin_out = 0

    def step(self, **inputs):
        i = {name: int(inputs.get(name, 0)) for name in INPUTS}
        srst = i["srst"]
        out = {"cos_out": self.cos_out, "sin_out": self.sin_out}

        advance = self.run_q & ((1 - i["listen"]) | i["listen_stb"])
        stride = (self.increment << 2) if i["listen"] else self.increment
        load = [srst | self.token[j] for j in range(self.STAGES + 1)]

        # output stage
        if load[self.STAGES]:
            x, y, _ = self.stage[self.STAGES]
            self.cos_out, self.sin_out = cordic_output(x, y)

        # rotation stages
        for j in range(self.STAGES, 1, -1):
            if load[j - 1]:
                if j == 2:
                    quadrant, z = self.stage[1]
                    x, y = start_vector(quadrant)
                else:
                    x, y, z = self.stage[j - 1]
                first = (j - 2) * PER_STAGE
                for k in range(first, first + PER_STAGE):
                    x, y, z = cordic_step(x, y, z, k)
                self.stage[j] = (x, y, z)

        if load[0]:
            self.stage[1] = cordic_start(self.phase)

        # accumulator and increment
        if srst or i["phase_clear"]:
            self.phase = 0
        elif advance:
            self.phase = (self.phase + stride) & 0xFFFFFFFF
        if srst:
            self.increment = 0
        elif i["fcw_load"]:
            self.increment = i["fcw"] & 0xFFFFFFFF

        if srst:
            self.token = [0] * (self.STAGES + 1)
        else:
            self.token = [i["phase_clear"] | advance] + self.token[:self.STAGES]
        self.run_q = 0 if srst else i["run_en"]
        return out
