"""Halfband interpolator, cycle-accurate against rtl/halfband.sv.

step() takes the input ports of one dsp_clk cycle, returns the output ports
as they are during that cycle, and then applies the rising edge at its end.
Samples are signed ints.
"""

try:
    from .arith import round_sat, to_signed
except ImportError:
    from arith import round_sat, to_signed

# midpoint coefficients over 2^11, nearest pair first
COEFFICIENTS = (1225, -245, 49, -5)
SHIFT = 11
HISTORY = 8
PASS_TAP = 4

# din_valid cycle to the two dout_valid cycles
LATENCY_FIRST = 2
LATENCY_SECOND = 18

INPUTS = ("srst", "scan_en", "run_en", "din", "din_valid")


def midpoint(history):
    """Midpoint between history[PASS_TAP] and history[PASS_TAP - 1]."""
    total = 0
    for k, c in enumerate(COEFFICIENTS):
        total += c * (history[PASS_TAP - 1 - k] + history[PASS_TAP + k])
    return total


class Halfband:
    def __init__(self):
        self.reset()

    def reset(self):
        self.run_q = 0
        self.step_count = 0
        self.history = [0] * HISTORY
        self.pairs = [0] * 4
        self.term0_high = self.term0_low = self.term1 = self.term2 = self.term3 = 0
        self.partial_a = self.partial_b = 0
        self.total = 0
        self.midpoint = 0
        self.dout = 0
        self.dout_valid = 0

    def step(self, **inputs):
        i = {name: int(inputs.get(name, 0)) for name in INPUTS}
        srst = i["srst"]
        out = {"dout": self.dout, "dout_valid": self.dout_valid}
        count = self.step_count

        dout_valid_next = 0 if srst else int(self.run_q and count in (1, 17))

        if self.run_q:
            if srst:
                self.step_count = 0
                self.history = [0] * HISTORY
                self.dout = 0
            else:
                if count == 1:
                    self.dout = self.history[PASS_TAP]
                elif count == 17:
                    self.dout = self.midpoint
                if count == 5:
                    self.midpoint = round_sat(self.total, SHIFT, 16)
                if count == 4:
                    self.total = self.partial_a + self.partial_b
                if count == 3:
                    self.partial_a = self.term0_high + self.term0_low + self.term1
                    self.partial_b = self.term2 + self.term3
                if count == 2:
                    p = self.pairs
                    self.term0_high = (p[0] << 10) + (p[0] << 7) + (p[0] << 6)
                    self.term0_low = (p[0] << 3) + p[0]
                    self.term1 = COEFFICIENTS[1] * p[1]
                    self.term2 = COEFFICIENTS[2] * p[2]
                    self.term3 = COEFFICIENTS[3] * p[3]
                if count == 1:
                    h = self.history
                    self.pairs = [h[PASS_TAP - 1 - k] + h[PASS_TAP + k] for k in range(4)]
                if i["din_valid"]:
                    self.history = [to_signed(i["din"], 16)] + self.history[:-1]
                    self.step_count = 1
                elif count == 17:
                    self.step_count = 0
                elif count != 0:
                    self.step_count = count + 1
        self.dout_valid = dout_valid_next

        self.run_q = int(i["run_en"] or srst)
        return out


def interpolate_stream(samples):
    """Two outputs per input from zero history: the sample PASS_TAP inputs
    back, then the midpoint after it."""
    history = [0] * HISTORY
    result = []
    for x in samples:
        history = [to_signed(x, 16)] + history[:-1]
        result.append(history[PASS_TAP])
        result.append(round_sat(midpoint(history), SHIFT, 16))
    return result
