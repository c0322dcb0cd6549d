"""Mask filter, cycle-accurate against rtl/mask_fir.sv.

step() takes the input ports of one dsp_clk cycle, returns the output ports
as they are during that cycle (coef_rdata from this cycle's coef_addr), and
then applies the rising edge at its end. Samples are signed ints.
"""

try:
    from .arith import round_sat, to_signed
except ImportError:
    from arith import round_sat, to_signed

TAPS = 64
COEFFICIENTS = 32
RESET_COEFFICIENTS = [0] * 31 + [0x4000]

# din_valid cycle to dout_valid cycle of the output that includes that input
LATENCY = 38

INPUTS = ("srst", "scan_en", "run_en", "din", "din_valid",
          "coef_we", "coef_addr", "coef_wdata")


class MaskFir:
    def __init__(self):
        self.reset()

    def reset(self):
        self.run_q = 0
        self.coef = [to_signed(c, 16) for c in RESET_COEFFICIENTS]
        self.history = [0] * TAPS
        self.mac_busy = 0
        self.tap = 0
        self.pair = 0
        self.pair_coef = 0
        self.pair_valid = self.pair_first = self.pair_last = 0
        self.product_low = self.product_high = 0
        self.product_valid = self.product_first = self.product_last = 0
        self.acc_low = self.acc_high = 0
        self.acc_done = 0
        self.joined = 0
        self.joined_valid = 0
        self.rounded = 0
        self.rounded_valid = 0
        self.dout = 0
        self.dout_valid = 0

    def step(self, **inputs):
        i = {name: int(inputs.get(name, 0)) for name in INPUTS}
        srst = i["srst"]
        addr = i["coef_addr"] & 31
        out = {
            "dout": self.dout,
            "dout_valid": self.dout_valid,
            "coef_rdata": self.coef[addr] & 0xFFFF,
        }

        # free-clock valid
        dout_valid_next = 0 if srst else int(self.run_q and self.rounded_valid)

        # gated pipeline, latest stage first so that each reads old values
        if self.run_q:
            if srst:
                self.history = [0] * TAPS
                self.mac_busy = 0
                self.tap = 0
                self.pair_valid = self.pair_first = self.pair_last = 0
                self.product_valid = self.product_first = self.product_last = 0
                self.acc_done = self.joined_valid = self.rounded_valid = 0
                self.dout = 0
            else:
                if self.rounded_valid:
                    self.dout = max(-32768, min(32767, self.rounded))
                if self.joined_valid:
                    self.rounded = round_sat(self.joined, 15, 23)
                if self.acc_done:
                    self.joined = self.acc_high * 256 + self.acc_low
                if self.product_valid:
                    if self.product_first:
                        self.acc_low = self.product_low
                        self.acc_high = self.product_high
                    else:
                        self.acc_low += self.product_low
                        self.acc_high += self.product_high
                if self.pair_valid:
                    self.product_low = self.pair * (self.pair_coef & 0xFF)
                    self.product_high = self.pair * (self.pair_coef >> 8)
                if self.mac_busy:
                    self.pair = self.history[self.tap] + self.history[63 - self.tap]
                    self.pair_coef = self.coef[self.tap]
                self.rounded_valid = self.joined_valid
                self.joined_valid = self.acc_done
                self.acc_done = int(self.product_valid and self.product_last)
                self.product_valid = self.pair_valid
                self.product_first = self.pair_first
                self.product_last = self.pair_last
                self.pair_valid = self.mac_busy
                self.pair_first = int(self.mac_busy and self.tap == 0)
                self.pair_last = int(self.mac_busy and self.tap == 31)
                if i["din_valid"]:
                    self.history = [to_signed(i["din"], 16)] + self.history[:-1]
                    self.mac_busy = 1
                    self.tap = 0
                elif self.mac_busy:
                    if self.tap == 31:
                        self.mac_busy = 0
                    self.tap = (self.tap + 1) & 31
        self.dout_valid = dout_valid_next

        # coefficient registers
        if srst:
            self.coef = [to_signed(c, 16) for c in RESET_COEFFICIENTS]
        elif i["coef_we"]:
            self.coef[addr] = to_signed(i["coef_wdata"], 16)

        self.run_q = int(i["run_en"] or srst)
        return out


def filter_stream(samples, coefficients=None):
    """Mask filter outputs for a sample stream that starts from zero history.

    Output n includes input n as its newest sample.
    """
    if coefficients is None:
        coefficients = RESET_COEFFICIENTS
    coef = [to_signed(c, 16) for c in coefficients]
    history = [0] * TAPS
    result = []
    for x in samples:
        history = [to_signed(x, 16)] + history[:-1]
        acc = 0
        for k in range(COEFFICIENTS):
            acc += coef[k] * (history[k] + history[TAPS - 1 - k])
        result.append(round_sat(acc, 15, 16))
    return result
