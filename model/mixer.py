"""Mixer: real envelope times cos and sin, cycle-accurate against rtl/mixer.sv.

step() takes the input ports of one dsp_clk cycle, returns the output ports as
they are during that cycle, and then applies the rising edge at its end.
"""

try:
    from .arith import round_sat, to_signed
except ImportError:
    from arith import round_sat, to_signed

# env/cos_in/sin_in register (cycle 0) to xi/xq (cycle 2)
LATENCY = 2

INPUTS = ("srst", "scan_en", "run_en", "env", "cos_in", "sin_in")


def mix(env, cos_value, sin_value):
    """One complex sample x = (xi, xq) from an envelope and a phasor."""
    return (round_sat(env * cos_value, 15, 16), round_sat(env * sin_value, 15, 16))


def mix_stream(envelope, phasors):
    return [mix(e, c, s) for e, (c, s) in zip(envelope, phasors)]


class Mixer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.run_q = 0
        self.env0 = 0
        self.cos0 = 0
        self.sin0 = 0
        self.product_i = 0
        self.product_q = 0
        self.xi = 0
        self.xq = 0

    def step(self, **inputs):
        i = {name: int(inputs.get(name, 0)) for name in INPUTS}
        srst = i["srst"]
        out = {"env0": self.env0, "xi": self.xi, "xq": self.xq}

        if srst or self.run_q:
            self.xi = round_sat(self.product_i, 15, 16)
            self.xq = round_sat(self.product_q, 15, 16)
            self.product_i = self.env0 * self.cos0
            self.product_q = self.env0 * self.sin0
            self.env0 = to_signed(i["env"], 16)
            self.cos0 = to_signed(i["cos_in"], 16)
            self.sin0 = to_signed(i["sin_in"], 16)

        self.run_q = 0 if srst else i["run_en"]
        return out
