"""Predistorter with its LUTs and CW fold, cycle-accurate against rtl/predist.sv.

step() takes the input ports of one dsp_clk cycle, returns the output ports as
they are during that cycle, and then applies the rising edge at its end. Each
register group is clocked only when its clock gate in the RTL is open, so
held values (LUT read data, the delayed taps in the fold) match.
"""

try:
    from .arith import round_sat, round_shift, sat, to_signed, wrap
    from .nco import cordic_output, cordic_start, cordic_step, cossin, start_vector
except ImportError:
    from arith import round_sat, round_shift, sat, to_signed, wrap
    from nco import cordic_output, cordic_start, cordic_step, cossin, start_vector

FULL, CALC, READY = 0, 1, 2

# mixer input register (cycle 0) to DAC port register (cycle 7)
LATENCY = 7
# cycle of x(n) at cap_i/cap_q
CAPTURE_CYCLE = 3
# fold steps within one tap: CORDIC load, 16 rotations, output, 16 multiply
TAP_STEPS = 34
TX_LAST = 7
MODE_LAST = 7
TONE_DEPTH = 7
MIX_STOP_AGE = 10
# after the taps: G at step 2, E = env START >> 15 in steps 3 to 19, C = G E >> 15
# in steps 20 to 40, the range check in step 41
G_DONE, E_FIRST, E_LAST, E_ROUND, C_FIRST, C_LAST, C_ROUND, C_CHECK = 2, 3, 18, 19, 20, 39, 40, 41
START = 318356
LIMIT = 225000

INPUTS = ("srst", "scan_en", "run_en", "tx_on", "cw_hold", "lut_clear", "retune",
          "fcw", "cap_busy", "env0", "xi", "xq", "tone_i", "tone_q", "tone_fold",
          "tbl_req", "tbl_we", "tbl_sel", "tbl_addr", "tbl_wdata")


def fold_cycles(taps):
    """Cycles in CALC, from the first to the one whose edge loads G."""
    return TAP_STEPS * (taps - 1) + 3


def vector_cycles(taps):
    """Cycles in CALC, from the first to the one whose edge loads the range check."""
    return TAP_STEPS * (taps - 1) + C_CHECK + 1


def fold_vector(gain, env):
    """C = G E >> 15 with E = env START >> 15, both rounded; and whether C is in
    range. The fold also needs G within Q2.14 (see fold_gain)."""
    e = wrap(round_shift(to_signed(env, 16) * START, 15), 20)
    vec_x = wrap(round_shift(gain[0] * e, 15), 20)
    vec_y = wrap(round_shift(gain[1] * e, 15), 20)
    ok = abs(vec_x) <= LIMIT and abs(vec_y) <= LIMIT
    return vec_x, vec_y, ok


def lut_index(env):
    """LUT address for a 16-bit envelope: min(255, |env| >> 7)."""
    return min(255, abs(to_signed(env, 16)) >> 7)


def split_gain(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def pack_pair(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def complex_product(gain_word, sample_word):
    gain_re, gain_im = split_gain(gain_word)
    x_i, x_q = split_gain(sample_word)
    return gain_re * x_i - gain_im * x_q, gain_re * x_q + gain_im * x_i


def output_sample(sum_re, sum_im):
    return round_sat(sum_re, 16, 14), round_sat(sum_im, 16, 14)


def predistort(samples, envelopes, luts):
    """Full tap sum for a stream of x(n) = (xi, xq) and mixer-input envelopes.

    luts[k] is a 256-word list. History before the stream counts as zero.
    """
    taps = len(luts)
    result = []
    for n, (x_i, x_q) in enumerate(samples):
        sum_re = 0
        sum_im = 0
        for k in range(taps):
            if n - k < 0:
                continue
            word = luts[k][lut_index(envelopes[n - k])]
            past_i, past_q = samples[n - k]
            p_re, p_im = complex_product(word, pack_pair(past_i, past_q))
            sum_re += p_re
            sum_im += p_im
        result.append(output_sample(sum_re, sum_im))
    return result


def gain_fits(acc):
    """Whether a tap sum, rounded by 15 bits, lies within Q2.14."""
    return -32768 <= round_shift(acc, 15) <= 32767


def fold_gain(gain_words, fcw):
    """G = sum of g_k e^(-jkw) as Q2.14 (re, im), as the fold datapath forms it,
    and whether both parts fit Q2.14 without saturation."""
    acc_re = 0
    acc_im = 0
    for k in range(1, len(gain_words)):
        cos_value, sin_value = cossin((k * fcw) & 0xFFFFFFFF)
        gain_re, gain_im = split_gain(gain_words[k])
        acc_re += gain_re * cos_value + gain_im * sin_value
        acc_im += gain_im * cos_value - gain_re * sin_value
    gain_re, gain_im = split_gain(gain_words[0])
    acc_re += gain_re << 15
    acc_im += gain_im << 15
    return (round_sat(acc_re, 15, 16), round_sat(acc_im, 15, 16),
            gain_fits(acc_re) and gain_fits(acc_im))


def folded_sample(gain, x_i, x_q):
    """CW output y = sat14(round(G x >> 16))."""
    p_re, p_im = complex_product(pack_pair(*gain), pack_pair(x_i, x_q))
    return output_sample(p_re, p_im)


class _Cmul:
    def __init__(self):
        self.products = (0, 0, 0, 0)
        self.prod_re = 0
        self.prod_im = 0

    def clock(self, gain_word, sample_word):
        re_i, im_q, re_q, im_i = self.products
        self.prod_re = re_i - im_q
        self.prod_im = re_q + im_i
        gain_re, gain_im = split_gain(gain_word)
        x_i, x_q = split_gain(sample_word)
        self.products = (gain_re * x_i, gain_im * x_q, gain_re * x_q, gain_im * x_i)


class _Lut:
    def __init__(self):
        self.memory = [0] * 256
        self.dout = 0
        self.mem_en = 0
        self.mem_we = 0
        self.mem_re = 0
        self.mem_addr = 0
        self.mem_din = 0
        self.held = 0
        self.read_pending = 0
        self.read_data = 0


class _Fold:
    def __init__(self, taps):
        self.taps = taps
        self.step = 0
        self.tap = 1
        self.phase = 0
        self.x = 0
        self.y = 0
        self.z = 0
        self.prod_re = 0
        self.prod_im = 0
        self.acc_re = 0
        self.acc_im = 0
        self.gain_fold = 0
        self.gain_fits = False
        self.vec_x = 0
        self.vec_y = 0
        self.fold_ok = 0

    def done(self, calc):
        return calc and self.tap == self.taps and self.step == C_CHECK

    def fold_vec(self):
        return ((self.vec_x & 0xFFFFF) << 20) | (self.vec_y & 0xFFFFF)

    def clock(self, srst, start, calc, fcw, gains, env=0):
        tapping = self.tap != self.taps
        done = self.done(calc)
        step = self.step
        e_mult = (not tapping) and E_FIRST <= step <= E_LAST
        c_mult = (not tapping) and C_FIRST <= step <= C_LAST
        if tapping:
            gain_re, gain_im = split_gain(gains[self.tap])
        elif e_mult:
            gain_re, gain_im = START, 0
        else:
            gain_re, gain_im = split_gain(self.gain_fold)
        gain0_re, gain0_im = split_gain(gains[0])

        if srst or start:
            self.fold_ok = 0
        elif done:
            self.fold_ok = int(self.gain_fits and abs(self.vec_x) <= LIMIT
                               and abs(self.vec_y) <= LIMIT)
        if calc and not tapping and step == C_ROUND:
            self.vec_x = wrap(round_shift(self.prod_re, 15), 20)
            self.vec_y = wrap(round_shift(self.prod_im, 15), 20)
        if calc and not tapping and step == G_DONE:
            self.gain_fold = pack_pair(round_sat(self.acc_re, 15, 16),
                                       round_sat(self.acc_im, 15, 16))
            self.gain_fits = gain_fits(self.acc_re) and gain_fits(self.acc_im)

        if start:
            self.acc_re = 0
            self.acc_im = 0
        elif step == 0 and self.tap != 1:
            self.acc_re = wrap(self.acc_re + self.prod_re, 35)
            self.acc_im = wrap(self.acc_im + self.prod_im, 35)
        elif not tapping and step == 1:
            self.acc_re = wrap(self.acc_re + (gain0_re << 15), 35)
            self.acc_im = wrap(self.acc_im + (gain0_im << 15), 35)

        if (tapping and step >= 18) or e_mult or c_mult:
            if tapping:
                cos_bit = (self.x >> 15) & 1
                sin_bit = (self.y >> 15) & 1
            else:
                cos_bit = (self.x >> 19) & 1
                sin_bit = 0
            term_re = (gain_re if cos_bit else 0) + (gain_im if sin_bit else 0)
            term_im = (gain_im if cos_bit else 0) - (gain_re if sin_bit else 0)
            if step == (18 if tapping else (E_FIRST if e_mult else C_FIRST)):
                self.prod_re = wrap(-term_re, 35)
                self.prod_im = wrap(-term_im, 35)
            else:
                self.prod_re = wrap(2 * self.prod_re + term_re, 35)
                self.prod_im = wrap(2 * self.prod_im + term_im, 35)

        if not tapping:
            if step == G_DONE:
                self.x = wrap((env & 0xFFFF) << 4, 20)
            elif step == E_ROUND:
                self.x = wrap(round_shift(self.prod_re, 15), 20)
            elif e_mult or c_mult:
                self.x = wrap(self.x << 1, 20)
        if tapping:
            if step == 0:
                quadrant, self.z = cordic_start(self.phase)
                self.x, self.y = start_vector(quadrant)
            elif step <= 16:
                self.x, self.y, self.z = cordic_step(self.x, self.y, self.z, (step - 1) & 15)
            elif step == 17:
                self.x, self.y = cordic_output(self.x, self.y)
            else:
                self.x = wrap(self.x << 1, 20)
                self.y = wrap(self.y << 1, 20)

        if start:
            self.phase = fcw & 0xFFFFFFFF
        elif step == 18:
            self.phase = (self.phase + fcw) & 0xFFFFFFFF

        if srst or start:
            self.step = 0
            self.tap = 1
        elif tapping and step == 33:
            self.step = 0
            self.tap = (self.tap + 1) & 3
        else:
            self.step = (step + 1) & 63


class Predist:
    def __init__(self, taps=2):
        self.taps = taps
        self.luts = [_Lut() for _ in range(taps)]
        self.reset()

    def reset(self):
        """Power-up state of the registers; LUT contents are kept."""
        memories = [lut.memory for lut in self.luts]
        self.luts = [_Lut() for _ in range(self.taps)]
        for lut, memory in zip(self.luts, memories):
            lut.memory = memory
        self.run_q = 0
        self.state = FULL
        self.tx_line = [0] * (TX_LAST + 1)
        self.mode_line = [0] * (MODE_LAST + 1)
        self.nco_fold = 0
        self.fold_age = 0
        self.mix_stop = 0
        self.tone_ptr = 0
        self.tone_ring = [0] * TONE_DEPTH
        self.index_line = [0] * self.taps
        self.tbl_q1 = 0
        self.tbl_q2 = 0
        self.tbl_rvalid = 0
        self.sel = [0, 0, 0]
        self.sample = [0] * self.taps
        self.cmul = [_Cmul() for _ in range(self.taps)]
        self.fold = _Fold(self.taps)
        self.y_i = 0
        self.y_q = 0
        self.dac_i = 0
        self.dac_q = 0

    def gains(self):
        return [lut.read_data for lut in self.luts]

    def outputs(self):
        """Register outputs of the coming cycle (those the NCO and mixer take)."""
        out = {
            "dac_i": self.dac_i,
            "dac_q": self.dac_q,
            "cap_i": to_signed(self.sample[0] >> 16, 16),
            "cap_q": to_signed(self.sample[0], 16),
            "nco_fold": self.nco_fold,
            "fold_vec": self.fold.fold_vec(),
            "mix_stop": self.mix_stop,
            "cap_run": 1 - self.mode_line[2],
        }
        tbl_rdata = self.luts[0].read_data
        for k in range(1, self.taps):
            if self.sel[2] == k:
                tbl_rdata = self.luts[k].read_data
        out["tbl_rdata"] = tbl_rdata
        out["tbl_rvalid"] = self.tbl_rvalid
        return out

    def step(self, **inputs):
        i = {name: int(inputs.get(name, 0)) for name in INPUTS}
        srst = i["srst"]
        taps = self.taps

        tbl_rdata = self.luts[0].read_data
        for k in range(1, taps):
            if self.sel[2] == k:
                tbl_rdata = self.luts[k].read_data
        out = {
            "dac_i": self.dac_i,
            "dac_q": self.dac_q,
            "cap_i": to_signed(self.sample[0] >> 16, 16),
            "cap_q": to_signed(self.sample[0], 16),
            "tbl_rdata": tbl_rdata,
            "tbl_rvalid": self.tbl_rvalid,
            "nco_fold": self.nco_fold,
            "fold_vec": self.fold.fold_vec(),
            "mix_stop": self.mix_stop,
            "cap_run": 1 - self.mode_line[2],
        }

        # combinational terms of this cycle
        mode = self.mode_line
        main_en = (srst | self.run_q | i["tx_on"] | any(self.tx_line[1:])
                   | (self.state != FULL) | self.nco_fold | any(mode)
                   | i["tbl_req"] | self.tbl_q1 | self.tbl_q2 | self.tbl_rvalid)
        index0 = lut_index(i["env0"])
        tap_index = [index0] + self.index_line[1:]
        tap_tx = [i["tx_on"]] + self.tx_line[1:taps]
        # a sample takes the full sum when it and the taps - 1 before it were
        # not folded
        full3 = not any(mode[3:3 + taps])
        full5 = not any(mode[5:5 + taps])
        tap_en = srst or (main_en and not all(mode[2:6]))
        calc = self.state == CALC
        fold_start = main_en and self.state == FULL and i["cw_hold"] and not i["retune"]
        fold_done = self.fold.done(calc)
        fold_allow = int(self.state == READY and i["cw_hold"] and not i["retune"]
                         and self.fold.fold_ok and i["tx_on"] and not i["cap_busy"])
        gains = self.gains()
        gain0 = gains[0] if full3 else self.fold.gain_fold
        tone_out = self.tone_ring[self.tone_ptr]

        sum_re = self.cmul[0].prod_re
        sum_im = self.cmul[0].prod_im
        for k in range(1, taps):
            if full5 and self.tx_line[5 + k]:
                sum_re += self.cmul[k].prod_re
                sum_im += self.cmul[k].prod_im

        # LUT groups
        for k, lut in enumerate(self.luts):
            table_hit = i["tbl_req"] and i["tbl_sel"] == k
            read = tap_tx[k] and not (lut.held and tap_index[k] == lut.mem_addr)
            mem_en_next = int(bool(table_hit or read))
            if not (srst or i["lut_clear"] or mem_en_next or lut.mem_en or lut.read_pending):
                continue
            if lut.read_pending:
                lut.read_data = lut.dout
            if lut.mem_en:
                if lut.mem_we:
                    lut.memory[lut.mem_addr] = lut.mem_din
                    if lut.mem_re:
                        lut.dout = lut.mem_din
                elif lut.mem_re:
                    lut.dout = lut.memory[lut.mem_addr]
            pending = lut.mem_en & lut.mem_re
            if table_hit:
                lut.mem_addr = i["tbl_addr"] & 0xFF
                lut.mem_din = i["tbl_wdata"] & 0xFFFFFFFF
            elif read:
                lut.mem_addr = tap_index[k]
            if srst:
                lut.mem_en = lut.mem_we = lut.mem_re = 0
            else:
                lut.mem_en = mem_en_next
                if table_hit:
                    lut.mem_we = i["tbl_we"]
                    lut.mem_re = 1 - i["tbl_we"]
                elif read:
                    lut.mem_we = 0
                    lut.mem_re = 1
            if srst or i["lut_clear"] or table_hit:
                lut.held = 0
            elif read:
                lut.held = 1
            lut.read_pending = 0 if srst else pending

        # fold datapath
        if srst or fold_start or calc:
            self.fold.clock(srst, fold_start, calc, i["fcw"], gains, i["env0"])

        # ring of folded samples
        if i["tone_fold"]:
            self.tone_ring[self.tone_ptr] = (((i["tone_i"] & 0x3FFF) << 14)
                                             | (i["tone_q"] & 0x3FFF))

        # main group
        if main_en:
            if srst or not self.tx_line[6]:
                self.dac_i, self.dac_q = 0, 0
            elif mode[6]:
                self.dac_i = to_signed(tone_out >> 14, 14)
                self.dac_q = to_signed(tone_out, 14)
            else:
                self.dac_i, self.dac_q = self.y_i, self.y_q
            self.sel = [i["tbl_sel"], self.sel[0], self.sel[1]]
            for k in range(taps - 1, 0, -1):
                self.index_line[k] = tap_index[k - 1]
            if srst or self.tone_ptr == TONE_DEPTH - 1:
                self.tone_ptr = 0
            else:
                self.tone_ptr += 1
            if srst:
                self.tx_line = [0] * (TX_LAST + 1)
                self.mode_line = [0] * (MODE_LAST + 1)
                self.tbl_q1 = self.tbl_q2 = self.tbl_rvalid = 0
                self.state = FULL
                self.nco_fold = self.fold_age = self.mix_stop = 0
            else:
                self.tx_line = [0, i["tx_on"]] + self.tx_line[1:TX_LAST]
                self.mode_line = [i["tone_fold"]] + mode[:MODE_LAST]
                self.tbl_rvalid, self.tbl_q2, self.tbl_q1 = self.tbl_q2, self.tbl_q1, i["tbl_req"]
                self.state = self._next_state(i["cw_hold"], i["retune"], fold_done)
                self.mix_stop = int(fold_allow and self.nco_fold
                                    and self.fold_age >= MIX_STOP_AGE)
                if not self.nco_fold:
                    self.fold_age = 0
                elif self.fold_age != 31:
                    self.fold_age += 1
                self.nco_fold = fold_allow

        # tap registers and the tap sum, after the DAC port has taken y
        if tap_en:
            for k in range(taps - 1, 0, -1):
                self.cmul[k].clock(gains[k], self.sample[k])
                self.sample[k] = self.sample[k - 1]
            self.y_i, self.y_q = output_sample(sum_re, sum_im)
            self.cmul[0].clock(gain0, self.sample[0])
            self.sample[0] = ((i["xi"] & 0xFFFF) << 16) | (i["xq"] & 0xFFFF)

        self.run_q = 0 if srst else i["run_en"]
        return out

    def _next_state(self, cw_hold, retune, fold_done):
        if self.state == FULL:
            return CALC if (cw_hold and not retune) else FULL
        if self.state == CALC:
            if not cw_hold or retune:
                return FULL
            return READY if fold_done else CALC
        if self.state == READY:
            if not cw_hold or retune:
                return FULL
            return READY
        return FULL

    def folded(self):
        return self.nco_fold == 1
