"""Cycle model of the listen-before-talk energy detector, and stream-level functions."""

import numpy as np

from arith import round_sat, wrap

FS = 133e6
ENERGY_SETTLE = 24
CIC_ORDER = 2
CIC_WIDTH = 26
CIC_SHIFT = 10

# channel filter taps, Q1.15, symmetric about tap 9
CHFIR_HALF = [-32, -133, -266, -266, 117, 1085, 2613, 4357, 5760, 6298]
CHFIR_TAPS = CHFIR_HALF + CHFIR_HALF[-2::-1]


def u32(value):
    return int(value) & 0xFFFFFFFF


class Mult:
    """16x16 multiplier with three register stages."""

    def __init__(self):
        self.a_q = 0
        self.b_q = 0
        self.part = 0
        self.p = 0

    def clock(self, a, b):
        self.p = self.part
        self.part = self.a_q * self.b_q
        self.a_q = wrap(a, 16)
        self.b_q = wrap(b, 16)


class Energy:
    def __init__(self):
        self.reset()

    def reset(self):
        self.run_q = 0
        # decimator by 4
        self.int1 = [0, 0]
        self.int2 = [0, 0]
        self.dly1 = [0, 0]
        self.comb1 = [0, 0]
        self.dly2 = [0, 0]
        self.comb2 = [0, 0]
        # mixer
        self.phase = 0
        self.hold = [0, 0, 0, 0]
        self.mult = Mult()
        self.partial_i = 0
        self.partial_q = 0
        self.mix_i = 0
        self.mix_q = 0
        self.mix_valid = 0
        # CIC by 32
        self.cic_phase = 0
        self.tick = [0, 0]
        self.cic_valid = 0
        self.cint = [[0, 0], [0, 0]]
        self.cdly = [[0, 0], [0, 0]]
        self.ccomb = [[0, 0], [0, 0]]
        # channel filter
        self.data = [[0] * 19, [0] * 19]
        self.step_count = 0
        self.fmult = Mult()
        self.acc = [0, 0]
        self.fir = [0, 0]
        self.square_i = 0
        self.power = 0
        self.power_valid = 0
        # window
        self.mode = 0
        self.count = 0
        self.energy_sum = 0
        self.done = 0
        self.busy = 0
        self.energy_value = 0

    def _dec(self, lane):
        return round_sat(self.comb2[lane], 2, 16)

    def _cic_out(self, lane):
        return round_sat(self.ccomb[lane][1], CIC_SHIFT, 16)

    def step(self, srst=0, scan_en=0, run_en=0, adc_i=0, adc_q=0, cos_in=0, sin_in=0,
             listen_stb=0, start=0, cfg_window=0, cfg_threshold=0):
        out = {"done": self.done, "busy": self.busy, "energy_value": self.energy_value}
        adc = [wrap(adc_i, 14), wrap(adc_q, 14)]
        gate = srst or self.run_q
        mac_gate = srst or self.power_valid or (self.run_q and (self.cic_valid or self.step_count != 0))
        window_gate = srst or start or self.power_valid or self.done
        int_gate = srst or (self.run_q and self.mix_valid)
        comb_gate = self.run_q and any(self.tick)
        data_gate = self.run_q and self.cic_valid
        fir_operands = self._fir_operands()

        if data_gate:
            for lane in range(2):
                self.data[lane] = [self._cic_out(lane)] + self.data[lane][:18]

        if comb_gate:
            for lane in range(2):
                d, c, i2 = self.cdly[lane], self.ccomb[lane], self.cint[lane][1]
                nd, nc = list(d), list(c)
                if self.tick[0]:
                    nd[0] = i2
                    nc[0] = wrap(i2 - d[0], CIC_WIDTH)
                if self.tick[1]:
                    nd[1] = c[0]
                    nc[1] = wrap(c[0] - d[1], CIC_WIDTH)
                self.cdly[lane], self.ccomb[lane] = nd, nc

        if int_gate:
            if srst:
                self.cint = [[0, 0], [0, 0]]
            else:
                mix = [self.mix_i, self.mix_q]
                for lane in range(2):
                    i1, i2 = self.cint[lane]
                    self.cint[lane] = [wrap(i1 + mix[lane], CIC_WIDTH), wrap(i2 + i1, CIC_WIDTH)]

        self._clock_run(srst, adc, cos_in, sin_in, listen_stb, start, cfg_window, cfg_threshold,
                        fir_operands, gate, mac_gate, window_gate)

        self.run_q = 0 if srst else (run_en & 1)
        return out

    def _fir_operands(self):
        step = self.step_count
        if 1 <= step <= 38:
            index = step - 1
            tap = index >> 1
            return self.data[index & 1][tap], CHFIR_TAPS[tap]
        if step == 43:
            return self.fir[0], self.fir[0]
        if step == 44:
            return self.fir[1], self.fir[1]
        return 0, 0

    def _clock_run(self, srst, adc, cos_in, sin_in, listen_stb, start, cfg_window, cfg_threshold,
                   fir_operands, gate, mac_gate, window_gate):
        # channel filter sequencer and multiplier
        step = self.step_count
        mult_a, mult_b = fir_operands
        product = self.fmult.p
        new_acc = list(self.acc)
        if step == 4:
            new_acc[0] = product
        elif step == 5:
            new_acc[1] = product
        elif 6 <= step <= 41:
            lane = step & 1
            new_acc[lane] = wrap(self.acc[lane] + product, 32)
        new_fir = list(self.fir)
        new_square = self.square_i
        new_power = self.power
        if srst:
            new_fir = [0, 0]
            new_square = 0
            new_power = 0
            new_power_valid = 0
        else:
            if step == 42:
                new_fir = [round_sat(self.acc[0], 15, 16), round_sat(self.acc[1], 15, 16)]
            new_power_valid = 1 if step == 47 else 0
            if step == 46:
                new_square = product
            if step == 47:
                new_power = u32(self.square_i + product)
        if srst:
            new_step = 0
        elif self.cic_valid:
            new_step = 1
        elif step in (0, 48):
            new_step = 0
        else:
            new_step = step + 1
        if mac_gate:
            self.fmult.clock(mult_a, mult_b)

        # window control
        power_valid, power = self.power_valid, self.power
        if not window_gate:
            pass
        elif srst:
            self.mode = self.count = self.energy_sum = 0
            self.done = self.busy = self.energy_value = 0
        else:
            self.done = 0
            if start:
                self.mode, self.count, self.energy_sum = 1, 0, 0
            elif power_valid:
                if self.mode == 1:
                    if self.count == ENERGY_SETTLE - 1:
                        self.mode, self.count = 2, 0
                    else:
                        self.count += 1
                elif self.mode == 2:
                    total = min(self.energy_sum + power, 0xFFFFFFFF)
                    self.energy_sum = total
                    if self.count == ((cfg_window - 1) & 0xFFFF):
                        self.mode = 0
                        self.done = 1
                        self.busy = 1 if total >= cfg_threshold else 0
                        self.energy_value = total
                    else:
                        self.count += 1

        if mac_gate:
            self.acc, self.fir = new_acc, new_fir
            self.square_i, self.power, self.power_valid = new_square, new_power, new_power_valid
            self.step_count = new_step

        if not gate:
            return

        # CIC phase and comb ticks
        if srst:
            self.cic_phase = 0
            self.tick = [0, 0]
            self.cic_valid = 0
        else:
            new_tick0 = 1 if (self.mix_valid and self.cic_phase == 31 and not start) else 0
            if start:
                self.cic_phase = 0
            elif self.mix_valid:
                self.cic_phase = (self.cic_phase + 1) & 31
            self.cic_valid = self.tick[1]
            self.tick = [new_tick0, self.tick[0]]

        # mixer
        phase = self.phase
        hold_i, hold_q, hold_cos, hold_sin = self.hold
        operands = {2: (hold_i, hold_cos), 3: (hold_q, hold_sin), 0: (hold_q, hold_cos), 1: (hold_i, hold_sin)}
        mult_a, mult_b = operands[phase]
        product = self.mult.p
        if srst:
            self.partial_i = self.partial_q = 0
            self.mix_i = self.mix_q = 0
            self.mix_valid = 0
        else:
            self.mix_valid = 1 if phase == 0 else 0
            if phase == 1:
                self.partial_i = product
            elif phase == 2:
                self.mix_i = round_sat(self.partial_i + product, 15, 16)
            elif phase == 3:
                self.partial_q = product
            else:
                self.mix_q = round_sat(self.partial_q - product, 15, 16)
        self.mult.clock(mult_a, mult_b)
        if srst:
            self.phase = 0
            self.hold = [0, 0, 0, 0]
        else:
            self.phase = 1 if listen_stb else (phase + 1) & 3
            if phase == 1:
                self.hold = [self._dec(0), self._dec(1), wrap(cos_in, 16), wrap(sin_in, 16)]

        # decimator by 4
        if srst:
            self.int1 = [0, 0]
            self.int2 = [0, 0]
            self.dly1 = [0, 0]
            self.comb1 = [0, 0]
            self.dly2 = [0, 0]
            self.comb2 = [0, 0]
        else:
            if listen_stb:
                for lane in range(2):
                    new_comb1 = wrap(self.int2[lane] - self.dly1[lane], 18)
                    new_comb2 = wrap(self.comb1[lane] - self.dly2[lane], 18)
                    self.dly2[lane] = self.comb1[lane]
                    self.comb2[lane] = new_comb2
                    self.dly1[lane] = self.int2[lane]
                    self.comb1[lane] = new_comb1
            for lane in range(2):
                new_int2 = wrap(self.int2[lane] + self.int1[lane], 18)
                self.int1[lane] = wrap(self.int1[lane] + adc[lane], 18)
                self.int2[lane] = new_int2


# stream-level functions

def listen_fcw(offset_hz):
    """Phase increment of a channel offset, as programmed in CH_BASE and CH_STEP."""
    return int(round(offset_hz / FS * 2 ** 32)) & 0xFFFFFFFF


def nco_listen_phasor(fcw, count):
    """cos and sin (Q1.15) of an ideal NCO stepping 4 * fcw per decimated sample."""
    phase = (np.arange(count, dtype=np.int64) * ((4 * fcw) & 0xFFFFFFFF)) & 0xFFFFFFFF
    angle = 2 * np.pi * phase / 2.0 ** 32
    return np.round(32767 * np.cos(angle)).astype(int), np.round(32767 * np.sin(angle)).astype(int)


def adc_tone(freq_hz, amplitude, count, phase=0.0):
    """Complex ADC tone, 14-bit codes, amplitude as a fraction of full scale."""
    n = np.arange(count)
    angle = 2 * np.pi * freq_hz / FS * n + phase
    i = np.clip(np.round(amplitude * 8192 * np.cos(angle)), -8192, 8191).astype(int)
    q = np.clip(np.round(amplitude * 8192 * np.sin(angle)), -8192, 8191).astype(int)
    return i, q


def response_db(offset_hz, channel_hz=0.0):
    """Gain of the detector chain, in dB against the channel centre, for a tone
    offset_hz from the channel under test, aliasing at fs/4 and fs/128 included."""
    def boxcar(f, length, order, rate):
        x = np.pi * f / rate
        if abs(np.sin(x)) < 1e-12:
            return 1.0
        return abs(np.sin(length * x) / (length * np.sin(x))) ** order

    def fir(f):
        n = np.arange(19)
        return abs(np.sum(np.array(CHFIR_TAPS) / 32768.0 * np.exp(-2j * np.pi * f * n / (FS / 128))))

    def chain(f):
        return boxcar(channel_hz + f, 4, 2, FS) * boxcar(f, 32, CIC_ORDER, FS / 4) * fir(f)

    return 20 * np.log10(chain(offset_hz) / chain(0.0))


def run_stream(adc_i, adc_q, fcw, window, threshold, stb_phase=0):
    """Run the cycle model on ADC samples with an ideal NCO; return (busy, energy, done cycle)."""
    model = Energy()
    count = len(adc_i)
    cos_tab, sin_tab = nco_listen_phasor(fcw, count // 4 + 2)
    for _ in range(4):
        model.step(srst=1)
    cos_in = sin_in = 0
    result = None
    for n in range(count):
        stb = 1 if (n % 4) == stb_phase else 0
        out = model.step(run_en=1, adc_i=int(adc_i[n]), adc_q=int(adc_q[n]), cos_in=cos_in,
                         sin_in=sin_in, listen_stb=stb, start=1 if n == 8 else 0,
                         cfg_window=window, cfg_threshold=threshold)
        if stb:
            k = n // 4
            cos_in, sin_in = int(cos_tab[k]), int(sin_tab[k])
        if out["done"]:
            result = (out["busy"], out["energy_value"], n)
            break
    return result
