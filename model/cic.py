"""CIC interpolator, cycle-accurate against rtl/cic.sv.

step() takes the input ports of one dsp_clk cycle, returns the output ports
as they are during that cycle, and then applies the rising edge at its end.
Samples are signed ints.
"""

try:
    from .arith import round_sat, to_signed, wrap
except ImportError:
    from arith import round_sat, to_signed, wrap

STAGES = 4
RATIO = 16
WIDTH = 28
SHIFT = 12

# din_valid cycle to the first dout cycle that the input reaches
LATENCY = 9
# impulse response length at fs; its centre is (LENGTH - 1) / 2 cycles later
LENGTH = STAGES * (RATIO - 1) + 1

INPUTS = ("srst", "scan_en", "run_en", "din", "din_valid")


class Cic:
    def __init__(self):
        self.reset()

    def reset(self):
        self.run_q = 0
        self.comb = [0] * (STAGES + 1)
        self.comb_delay = [0] * STAGES
        self.comb_valid = [0] * STAGES
        self.integ = [0] * STAGES
        self.dout = 0

    def step(self, **inputs):
        i = {name: int(inputs.get(name, 0)) for name in INPUTS}
        srst = i["srst"]
        out = {"dout": self.dout}

        if self.run_q:
            if srst:
                self.reset_state()
            else:
                self.dout = round_sat(self.integ[3], SHIFT, 16)
                stuffed = self.comb[4] if self.comb_valid[3] else 0
                self.integ = [
                    wrap(self.integ[0] + stuffed, WIDTH),
                    wrap(self.integ[1] + self.integ[0], WIDTH),
                    wrap(self.integ[2] + self.integ[1], WIDTH),
                    wrap(self.integ[3] + self.integ[2], WIDTH),
                ]
                # comb k fires one cycle after comb k - 1
                fire = [i["din_valid"]] + self.comb_valid[:3]
                comb_in = [to_signed(i["din"], 16)] + self.comb[1:4]
                for k in reversed(range(STAGES)):
                    if fire[k]:
                        self.comb[k + 1] = comb_in[k] - self.comb_delay[k]
                        self.comb_delay[k] = comb_in[k]
                self.comb_valid = [i["din_valid"]] + self.comb_valid[:3]

        self.run_q = int(i["run_en"] or srst)
        return out

    def reset_state(self):
        self.comb = [0] * (STAGES + 1)
        self.comb_delay = [0] * STAGES
        self.comb_valid = [0] * STAGES
        self.integ = [0] * STAGES
        self.dout = 0


def interpolate_stream(samples):
    """Sixteen outputs per input, the stream's own zero-stuffed CIC."""
    combs = [0] * STAGES
    integ = [0] * STAGES
    result = []
    for x in samples:
        value = to_signed(x, 16)
        for k in range(STAGES):
            value, combs[k] = value - combs[k], value
        for n in range(RATIO):
            u = value if n == 0 else 0
            for k in range(STAGES):
                integ[k] = wrap(integ[k] + u, WIDTH)
                u = integ[k]
            result.append(round_sat(u, SHIFT, 16))
    return result
