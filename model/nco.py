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

# quarter turn of (a, b) = (x - y, x + y) after the first micro-rotation, by
# quadrant and by the sign of the residual angle (non-negative, negative)
FIRST_TURN = ((0, 1), (2, 0), (3, 2), (1, 3))

# phase register to cos_out/sin_out, in cycles
LATENCY = 10
# iterations per pipeline stage
PER_STAGE = 2

INPUTS = ("srst", "scan_en", "run_en", "fcw", "fcw_load", "phase_clear",
          "fold", "fold_vec")

# guard bits dropped from a folded sample, and its width
FOLD_SHIFT = GUARD_BITS + 1
FOLD_BITS = 14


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


def fold_start_vector(quadrant, vec_x, vec_y):
    """The fold vector turned by the quadrant of the phase."""
    return [(vec_x, vec_y), (-vec_y, vec_x), (-vec_x, -vec_y), (vec_y, -vec_x)][quadrant]


def fold_output(x, y):
    """A folded DAC sample: the rotation rounded by 5 bits and saturated to 14."""
    return (sat(round_shift(x, FOLD_SHIFT), FOLD_BITS), sat(round_shift(y, FOLD_SHIFT), FOLD_BITS))


def fold_rotate(phase, vec_x, vec_y):
    """Bit-exact folded sample (i, q) of the fold vector at a 32-bit phase."""
    quadrant, z = cordic_start(int(phase) & 0xFFFFFFFF)
    x, y = fold_start_vector(quadrant, vec_x, vec_y)
    for i in range(ITERATIONS):
        x, y, z = cordic_step(x, y, z, i)
    return fold_output(x, y)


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
        # mode[j] set: stage j + 1 holds a folded phase; mode[STAGES] is fold_out
        self.mode = [0] * (self.STAGES + 1)
        self.vec_turns = (0, 0, 0, 0)
        for j in range(2, self.STAGES + 1):
            self.stage[j] = (0, 0, 0)
        self.cos_out = 0
        self.sin_out = 0

    def step(self, **inputs):
        i = {name: int(inputs.get(name, 0)) for name in INPUTS}
        srst = i["srst"]
        out = {"cos_out": self.cos_out, "sin_out": self.sin_out,
               "fold_out": self.mode[self.STAGES]}
        vec = int(inputs.get("fold_vec", 0))
        vec_x = wrap(vec >> 20, XY_BITS)
        vec_y = wrap(vec, XY_BITS)

        advance = self.run_q
        load = [srst | self.token[j] for j in range(self.STAGES + 1)]

        keep = 1 - srst

        # output stage
        if load[self.STAGES]:
            x, y, _ = self.stage[self.STAGES]
            if self.mode[self.STAGES - 1]:
                self.cos_out, self.sin_out = fold_output(x, y)
            else:
                self.cos_out, self.sin_out = cordic_output(x, y)
            self.mode[self.STAGES] = self.mode[self.STAGES - 1] & keep

        # rotation stages
        for j in range(self.STAGES, 1, -1):
            if load[j - 1]:
                first = (j - 2) * PER_STAGE
                if j == 2:
                    # the first micro-rotation selects a quarter turn of (a, b)
                    quadrant, z = self.stage[1]
                    a, b, na, nb = self.vec_turns if self.mode[0] else (START, START, -START, -START)
                    turn = FIRST_TURN[quadrant][1 if z < 0 else 0]
                    x, y = [(a, b), (b, na), (nb, a), (na, nb)][turn]
                    z = wrap(z + ANGLES[0] if z < 0 else z - ANGLES[0], Z_BITS)
                    first += 1
                else:
                    x, y, z = self.stage[j - 1]
                for k in range(first, (j - 1) * PER_STAGE):
                    x, y, z = cordic_step(x, y, z, k)
                self.stage[j] = (x, y, z)
                self.mode[j - 1] = self.mode[j - 2] & keep

        # quarter turns of the fold vector after the first micro-rotation,
        # loaded on the first folded phase
        fold = i["fold"]
        if fold and not self.mode[0]:
            self.vec_turns = (wrap(vec_x - vec_y, XY_BITS), wrap(vec_x + vec_y, XY_BITS),
                              wrap(vec_y - vec_x, XY_BITS), wrap(-vec_x - vec_y, XY_BITS))

        if load[0]:
            self.stage[1] = cordic_start(self.phase)
            self.mode[0] = fold & keep

        # accumulator and increment
        if srst or i["phase_clear"]:
            self.phase = 0
        elif advance:
            self.phase = (self.phase + self.increment) & 0xFFFFFFFF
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
