"""Cycle model of the listen-before-talk energy detector, and stream-level functions."""

import math

import numpy as np

from arith import sat, wrap

FS = 133e6
ENERGY_SETTLE = 16
PHASOR_BITS = 12
# the phasor: amplitude, phase bits after rounding, and the first octant's
# table of (round(A cos), round(A sin)) at k x 2 pi / 2^PHASOR_PHASE_BITS
PHASOR_AMPLITUDE = 2047
PHASOR_PHASE_BITS = 10
OCTANT = 1 << (PHASOR_PHASE_BITS - 3)
PHASOR_TABLE = [(int(math.floor(PHASOR_AMPLITUDE * math.cos(2 * math.pi * k / (8 * OCTANT)) + 0.5)),
                 int(math.floor(PHASOR_AMPLITUDE * math.sin(2 * math.pi * k / (8 * OCTANT)) + 0.5)))
                for k in range(OCTANT + 1)]
CIC_ORDER = 2
CIC_LAST = 31
# Mixer products (Q1.15 by Q1.(PHASOR_BITS - 1)) enter the CIC with
# PRODUCT_DROP bits dropped, 4 bits below the 16-bit mixer scale. Integrator 1
# holds 31 bits; the later stages drop the bits below their share of the
# output rounding.
PRODUCT_DROP = 7
CIC_WIDTH = 31
CIC_INT2_DROP = 9
CIC_COMB1_DROP = 11
CIC_COMB2_DROP = 12
CIC_SHIFT = 14

# channel filter taps over 2^10, symmetric, sum 2^10
CHFIR_TAPS = [9, 34, 77, 128, 170, 188, 170, 128, 77, 34, 9]
CHFIR_SHIFT = 10
TAPS = len(CHFIR_TAPS)

# filter sequencer steps
STEP_COMB_I = 1
STEP_COMB_Q = 3
STEP_MAC_I = 2
STEP_MAC_Q = STEP_MAC_I + TAPS
STEP_SQUARE = STEP_MAC_Q + TAPS
STEP_POWER = STEP_SQUARE + 4

MODE_IDLE = 0
MODE_SETTLE = 1
MODE_SUM = 2


def u32(value):
    return int(value) & 0xFFFFFFFF


def phasor(phase):
    """cos and sin (Q1.11) of a 32-bit phase: rounded to PHASOR_PHASE_BITS, the
    first octant's table mirrored into the octant of the phase."""
    shift = 32 - PHASOR_PHASE_BITS
    index = ((u32(phase) + (1 << (shift - 1))) >> shift) & ((1 << PHASOR_PHASE_BITS) - 1)
    octant = index // OCTANT
    rest = index % OCTANT
    near, far = PHASOR_TABLE[OCTANT - rest if octant & 1 else rest]
    if (octant ^ (octant >> 1)) & 1:
        near, far = far, near
    cos = -near if ((octant >> 1) ^ (octant >> 2)) & 1 else near
    sin = -far if (octant >> 2) & 1 else far
    return cos, sin


class Energy:
    def __init__(self):
        self.reset()

    def reset(self):
        self.run_q = 0
        self.phase = 0
        # decimator by 4: one sample and a pair sum per lane
        self.single = [0, 0]
        self.pair = [0, 0]
        # phasor: four times the increment, and the phase
        self.increment = 0
        self.phasor_phase = 0
        # mixer
        self.hold = [0, 0, 0, 0]
        # CIC by 32
        self.count = 0
        self.cint1 = [0, 0]
        self.cint2 = [0, 0]
        self.cdly1 = [0, 0]
        self.cdly2 = [0, 0]
        # channel filter histories, written and read through pointers modulo TAPS
        self.history = [[0] * TAPS, [0] * TAPS]
        self.write_ptr = 0
        self.read_ptr = 0
        self.step_count = 0
        self.acc = 0
        self.fir = [0, 0]
        # window
        self.mode = MODE_IDLE
        self.window_count = 0
        self.energy_sum = 0
        self.done = 0
        self.busy = 0
        self.energy_value = 0

    def step(self, srst=0, scan_en=0, run_en=0, adc_i=0, adc_q=0, fcw=0,
             listen_stb=0, start=0, cfg_window=0, cfg_threshold=0):
        out = {"done": self.done, "busy": self.busy, "energy_value": self.energy_value}
        srst = bool(srst)
        start = bool(start)
        adc = [wrap(adc_i, 14), wrap(adc_q, 14)]
        run = bool(self.run_q)
        phase = self.phase
        step = self.step_count
        tick = [run and phase == k for k in range(4)]
        go = tick[2] and self.count == CIC_LAST and not start
        power_valid = run and step == STEP_POWER

        # gate enables
        en_run = srst or run
        en_tick = [srst or t for t in tick]
        en_hold = srst or start or tick[1]
        en_count = srst or start or tick[2]
        en_step = srst or start or (run and (go or step != 0))
        en_acc = run and STEP_MAC_I <= step < STEP_POWER
        en_history = [run and step == STEP_COMB_I, run and step == STEP_COMB_Q]
        en_comb = [run and step == STEP_COMB_I, run and step == STEP_COMB_Q]
        en_fir = [run and step == STEP_MAC_Q, run and step == STEP_SQUARE]
        en_window = srst or start or power_valid or self.done

        # decimator: the sum of four samples is complete at phase 1
        dec = [wrap(self.pair[k] + self.single[k] + adc[k], 16) for k in range(2)]

        # mixer: i cos, q sin, q cos, i sin in phases 2, 3, 0, 1
        hold_i, hold_q, hold_cos, hold_sin = self.hold
        mult_a = hold_i if phase in (1, 2) else hold_q
        mult_b = hold_cos if phase in (0, 2) else hold_sin
        term = (mult_a * mult_b) >> PRODUCT_DROP

        # CIC integrator 1 adds i cos and q sin to lane I in phases 2 and 3,
        # q cos and minus i sin to lane Q in phases 0 and 1; integrator 2
        # steps in phases 2 and 0
        lane = 1 if phase in (0, 1) else 0
        if phase == 1:
            cint1_next = wrap(self.cint1[lane] - term, CIC_WIDTH)
        else:
            cint1_next = wrap(self.cint1[lane] + term, CIC_WIDTH)
        cint2_next = wrap(self.cint2[lane] + (self.cint1[lane] >> CIC_INT2_DROP),
                          CIC_WIDTH - CIC_INT2_DROP)

        # CIC combs, lane I in step 1 and lane Q in step 2
        comb_lane = 0 if step == STEP_COMB_I else 1
        comb1_in = self.cint2[comb_lane] >> (CIC_COMB1_DROP - CIC_INT2_DROP)
        ccomb1 = wrap(comb1_in - self.cdly1[comb_lane], CIC_WIDTH - CIC_COMB1_DROP)
        comb2_in = ccomb1 >> (CIC_COMB2_DROP - CIC_COMB1_DROP)
        ccomb2 = wrap(comb2_in - self.cdly2[comb_lane], CIC_WIDTH - CIC_COMB2_DROP)
        out_shift = CIC_SHIFT - CIC_COMB2_DROP
        cic_out = sat((ccomb2 + (1 << (out_shift - 1))) >> out_shift, 16)

        # channel filter multiplier
        fir_i, fir_q = self.fir
        if STEP_MAC_I <= step < STEP_MAC_Q:
            fir_a, fir_b = self.history[0][self.read_ptr], CHFIR_TAPS[step - STEP_MAC_I]
        elif STEP_MAC_Q <= step < STEP_SQUARE:
            fir_a, fir_b = self.history[1][self.read_ptr], CHFIR_TAPS[step - STEP_MAC_Q]
        elif step in (STEP_SQUARE, STEP_SQUARE + 1):
            fir_a, fir_b = fir_i, (fir_i & 0xFF) if step == STEP_SQUARE else (fir_i >> 8)
        elif step in (STEP_SQUARE + 2, STEP_SQUARE + 3):
            fir_a, fir_b = fir_q, (fir_q & 0xFF) if step == STEP_SQUARE + 2 else (fir_q >> 8)
        else:
            fir_a, fir_b = 0, 0
        term = fir_a * fir_b
        if step in (STEP_SQUARE + 1, STEP_SQUARE + 3):
            term = term << 8
        # a filter sum starts from half of the output's last bit
        if step in (STEP_MAC_I, STEP_MAC_Q):
            acc_base = 1 << (CHFIR_SHIFT - 1)
        elif step == STEP_SQUARE:
            acc_base = 0
        else:
            acc_base = self.acc
        acc_next = wrap(acc_base + term, 32)
        fir_value = wrap(self.acc >> CHFIR_SHIFT, 16)
        power = u32(self.acc)

        # window
        if en_window:
            if srst:
                self.mode = MODE_IDLE
                self.window_count = 0
                self.energy_sum = 0
                self.done = 0
                self.busy = 0
                self.energy_value = 0
            else:
                self.done = 0
                if start:
                    self.mode = MODE_SETTLE
                    self.window_count = ENERGY_SETTLE
                    self.energy_sum = 0
                elif power_valid and self.mode == MODE_SETTLE:
                    if self.window_count == 1:
                        self.mode = MODE_SUM
                        self.window_count = cfg_window & 0xFFFF
                    else:
                        self.window_count = (self.window_count - 1) & 0xFFFF
                elif power_valid and self.mode == MODE_SUM:
                    total = min(self.energy_sum + power, 0xFFFFFFFF)
                    self.energy_sum = total
                    if self.window_count == 1:
                        self.mode = MODE_IDLE
                        self.window_count = cfg_window & 0xFFFF
                        self.done = 1
                        self.busy = 1 if total >= u32(cfg_threshold) else 0
                        self.energy_value = total
                    else:
                        self.window_count = (self.window_count - 1) & 0xFFFF

        # channel filter
        for k in range(2):
            if en_comb[k]:
                self.cdly1[k] = comb1_in
                self.cdly2[k] = comb2_in
            if en_history[k]:
                self.history[k][self.write_ptr] = cic_out
            if en_fir[k]:
                self.fir[k] = fir_value
        if en_acc:
            self.acc = acc_next
        if en_step:
            # start abandons a sequence that the last listen left unfinished
            if srst or start:
                self.step_count = 0
                self.write_ptr = 0
                self.read_ptr = 0
            else:
                if step == STEP_COMB_Q:
                    self.write_ptr = (self.write_ptr + 1) % TAPS
                if 0 < step < STEP_SQUARE:
                    self.read_ptr = (self.read_ptr + 1) % TAPS
                if go:
                    self.step_count = 1
                elif step == STEP_POWER:
                    self.step_count = 0
                else:
                    self.step_count = step + 1

        # CIC integrators and decimation count
        if en_count:
            self.count = 0 if (srst or start) else (self.count + 1) & 31
        # start clears the integrators: the pruned stages truncate, so their
        # state would otherwise stay in every later result
        en_int1 = [srst or start or tick[2] or tick[3], srst or start or tick[0] or tick[1]]
        en_int2 = [srst or start or tick[2], srst or start or tick[0]]
        for k in range(2):
            if en_int1[k]:
                self.cint1[k] = 0 if (srst or start) else cint1_next
            if en_int2[k]:
                self.cint2[k] = 0 if (srst or start) else cint2_next

        # mixer
        # start drops the sample completed in its own cycle, whose phase is
        # from before start
        if en_hold:
            if srst:
                self.hold = [0, 0, 0, 0]
            else:
                cos, sin = phasor(self.phasor_phase)
                sample = [0, 0] if (start or not tick[1]) else dec[:]
                self.hold = sample + [cos, sin]

        # phasor: start loads the increment and clears the phase
        if srst or start or tick[1]:
            if srst or start:
                self.phasor_phase = 0
            else:
                self.phasor_phase = u32(self.phasor_phase + self.increment)
        if srst:
            self.increment = 0
        elif start:
            self.increment = u32(int(fcw) << 2)

        # decimator: first sample in phase 2, pair in phase 3, third in phase 0
        if srst or tick[2] or tick[0]:
            self.single = [0, 0] if srst else list(adc)
        if srst or tick[3]:
            self.pair = [0, 0] if srst else [wrap(self.single[k] + adc[k], 15) for k in range(2)]

        # phase of the decimated sample
        if en_run:
            if srst:
                self.phase = 0
            else:
                self.phase = 1 if listen_stb else (phase + 1) & 3

        self.run_q = 0 if srst else (int(run_en) & 1)
        return out


# stream-level functions

def listen_fcw(offset_hz):
    """Phase increment of a channel offset, as programmed in CH_BASE and CH_STEP."""
    return int(round(offset_hz / FS * 2 ** 32)) & 0xFFFFFFFF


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
        n = np.arange(TAPS)
        taps = np.array(CHFIR_TAPS) / float(1 << CHFIR_SHIFT)
        return abs(np.sum(taps * np.exp(-2j * np.pi * f * n / (FS / 128))))

    def chain(f):
        return boxcar(channel_hz + f, 4, 1, FS) * boxcar(f, 32, CIC_ORDER, FS / 4) * fir(f)

    return 20 * np.log10(chain(offset_hz) / chain(0.0))


def run_stream(adc_i, adc_q, fcw, window, threshold, stb_phase=0):
    """Run the cycle model on ADC samples; return (busy, energy, done cycle)."""
    model = Energy()
    count = len(adc_i)
    for _ in range(4):
        model.step(srst=1)
    result = None
    for n in range(count):
        stb = 1 if (n % 4) == stb_phase else 0
        out = model.step(run_en=1, adc_i=int(adc_i[n]), adc_q=int(adc_q[n]), fcw=fcw,
                         listen_stb=stb, start=1 if n == 8 else 0,
                         cfg_window=window, cfg_threshold=threshold)
        if out["done"]:
            result = (out["busy"], out["energy_value"], n)
            break
    return result
