"""Cycle model of the ADC port registers (samples as signed ints)."""

from arith import wrap


class AdcPort:
    def __init__(self):
        self.reset()

    def reset(self):
        self.run_q = 0
        self.adc_i = 0
        self.adc_q = 0

    def step(self, srst=0, scan_en=0, run_en=0, adc_i_pin=0, adc_q_pin=0):
        out = {"adc_i": self.adc_i, "adc_q": self.adc_q}

        # gated port registers
        if srst or self.run_q:
            if srst:
                self.adc_i = 0
                self.adc_q = 0
            else:
                self.adc_i = wrap(adc_i_pin, 14)
                self.adc_q = wrap(adc_q_pin, 14)

        self.run_q = 0 if srst else (run_en & 1)
        return out
