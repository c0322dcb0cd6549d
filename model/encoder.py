"""PIE encoder, cycle-accurate against rtl/encoder.sv.

step() takes the input ports of one dsp_clk cycle, returns the output ports
as they are during that cycle, and then applies the rising edge at its end.
Samples (env) are signed ints, every other port an unsigned int.
"""

try:
    from .arith import to_signed
except ImportError:
    from arith import to_signed

MODE_OFF, MODE_UP, MODE_ON, MODE_DOWN = 0, 1, 2, 3
KIND_DATA, KIND_PREAMBLE, KIND_FRAME_SYNC = 0, 1, 2

PHASE_TICK = 0
PHASE_READ = 1
PHASE_OUT = 4
# the edge counter's value once an edge has ended, above any EDGE_LEN
SINCE_DONE = 127

# from the accepting edge to env_valid of the word's first sample
LATENCY_ACCEPT_TO_ENV = 64

INPUTS = (
    "srst", "scan_en", "run_en", "carrier_req", "hold_frames", "cfg_pr_ask",
    "cfg_tari", "cfg_data1", "cfg_pw", "cfg_delim", "cfg_rtcal", "cfg_trcal",
    "cfg_edge_len", "cfg_edge_base", "cmd_valid", "cmd_data",
    "tbl_req", "tbl_we", "tbl_addr", "tbl_wdata",
)


def negate16(value):
    """Negate a signed 16-bit sample, saturating -32768 to 32767."""
    if value == -32768:
        return 32767
    return -value


class Encoder:
    def __init__(self):
        self.memory = [0] * 256
        self.reset()

    def reset(self):
        # free clock
        self.phase = 0
        self.run_q = 0
        self.armed = 0
        self.awake = 0
        self.cmd_ready = 0
        self.env_valid = 0
        self.frame_last_edge = 0
        self.underrun = 0
        self.tbl_stage1 = 0
        self.tbl_stage2 = 0
        self.tbl_rvalid = 0
        # engine
        self.mode = MODE_OFF
        self.target_high = 0
        self.since = 0
        self.polarity = 0
        self.level = 0
        self.frame_active = 0
        self.final_rise = 0
        self.mark_last = 0
        self.word_kind = 0
        self.word_last = 0
        self.word_bits = 0
        self.symbol_index = 0
        self.symbol_length = 0
        self.symbol_high = 0
        self.position = 0
        self.next_word = 0
        self.word_full = 0
        self.word_ready = 0
        self.env = 0
        # macro side
        self.ram_men = 0
        self.ram_wen = 0
        self.ram_ren = 0
        self.ram_addr = 0
        self.ram_din = 0
        self.ram_live = 0
        self.ram_dout = 0
        self.read_data = 0

    def outputs(self):
        return {
            "cmd_ready": self.cmd_ready,
            "env": self.env,
            "env_valid": self.env_valid,
            "frame_busy": self.frame_active | self.word_full,
            "frame_last_edge": self.frame_last_edge,
            "underrun": self.underrun,
            "ramp_state": self.mode,
            "tbl_rdata": self.read_data,
            "tbl_rvalid": self.tbl_rvalid,
        }

    def _symbol(self, i):
        """Length and high part of the next symbol."""
        if self.symbol_index != 0:
            kind = self.word_kind
            index = self.symbol_index - 1
            bits = self.word_bits
        else:
            kind = (self.next_word >> 30) & 3
            count = (self.next_word >> 24) & 31
            if kind == KIND_PREAMBLE:
                index = 3
            elif kind == KIND_FRAME_SYNC:
                index = 2
            else:
                index = min(count, 23)
            bits = self.next_word & 0xFFFFFF
        delimiter = False
        if kind in (KIND_PREAMBLE, KIND_FRAME_SYNC):
            step = ((3 if kind == KIND_PREAMBLE else 2) - index) & 31
            if step == 0:
                length = i["cfg_delim"]
                delimiter = True
            elif step == 1:
                length = i["cfg_tari"]
            elif step == 2:
                length = i["cfg_rtcal"]
            else:
                length = i["cfg_trcal"]
        elif (bits >> index) & 1:
            length = i["cfg_data1"]
        else:
            length = i["cfg_tari"]
        if delimiter:
            high = 0
        else:
            high = (length - i["cfg_pw"]) & 0x3FF
        return index, length, high

    def step(self, **inputs):
        i = {name: int(inputs.get(name, 0)) for name in INPUTS}
        out = self.outputs()
        srst = i["srst"]
        edge_len = i["cfg_edge_len"] & 0x7F
        tick = self.phase == PHASE_TICK
        out_phase = self.phase == PHASE_OUT
        gate = self.run_q
        ram_gate = self.run_q | i["tbl_req"] | self.ram_men | self.ram_live

        edge_running = self.since < edge_len
        edge_ending = self.since + 1 >= edge_len
        since_step = self.since + 1 if edge_running and not edge_ending else SINCE_DONE

        # tick
        mode_next = self.mode
        target_next = self.target_high
        since_next = since_step
        polarity_next = self.polarity
        frame_active_next = self.frame_active
        final_rise_next = self.final_rise
        mark_last_next = 0
        load_symbol = False
        load_word = False
        position_plus = (self.position + 1) & 0x3FF
        symbol = self._symbol(i)

        if self.mode == MODE_OFF:
            polarity_next = 0
            target_next = 0
            since_next = 0
            if i["carrier_req"]:
                mode_next = MODE_UP
                target_next = 1
        elif self.mode == MODE_UP:
            if edge_ending:
                mode_next = MODE_ON
                since_next = (edge_len - 1) & 0x7F
        elif self.mode == MODE_DOWN:
            if edge_ending:
                mode_next = MODE_OFF
        else:
            if self.frame_active:
                if self.final_rise:
                    if edge_ending:
                        frame_active_next = 0
                        final_rise_next = 0
                elif position_plus < self.symbol_length:
                    target_next = int(position_plus < self.symbol_high)
                elif self.symbol_index != 0 or self.word_ready:
                    load_symbol = True
                    load_word = self.symbol_index == 0
                else:
                    final_rise_next = 1
                    target_next = 1
                    mark_last_next = 1
            elif self.word_ready:
                load_symbol = True
                load_word = True
                frame_active_next = 1
            elif not i["carrier_req"] and not self.word_full:
                mode_next = MODE_DOWN
                target_next = 0
                since_next = 0
            if load_symbol:
                target_next = int(symbol[2] != 0)
            if i["cfg_pr_ask"] and not self.target_high and edge_ending and edge_running:
                polarity_next ^= 1
            if mode_next == MODE_ON and target_next != self.target_high:
                since_next = 0

        # ready slot
        cw_slot = (self.mode == MODE_ON and not self.frame_active and not self.word_full
                   and i["carrier_req"] and not i["hold_frames"])
        frame_slot = (self.frame_active and not self.final_rise and not self.word_full
                      and not self.word_last and self.symbol_index == 0
                      and ((self.position + 2) & 0x3FF) == self.symbol_length)
        slot = out_phase and (cw_slot or frame_slot)
        accept = self.cmd_ready and i["cmd_valid"]

        # table reads
        ramp_offset = 64 if self.mode in (MODE_UP, MODE_DOWN) else 0
        own_addr = (i["cfg_edge_base"] + ramp_offset + self.since) & 0xFF
        own_read = (self.phase == PHASE_READ and self.run_q and self.mode != MODE_OFF
                    and edge_running)

        # envelope sample
        if self.mode == MODE_OFF:
            sample = 0
        elif not edge_running:
            sample = self.level
        elif self.target_high:
            sample = to_signed(self.read_data & 0xFFFF, 16)
        else:
            sample = to_signed(self.read_data >> 16, 16)

        # rising edge: macro
        if self.ram_men and self.ram_wen:
            self.memory[self.ram_addr] = self.ram_din
            if self.ram_ren:
                self.ram_dout = self.ram_din
        elif self.ram_men and self.ram_ren:
            self.ram_dout = self.memory[self.ram_addr]

        # rising edge: free clock
        cmd_ready_next = int(slot and self.awake and self.run_q and i["run_en"] and not srst)
        underrun_next = int(self.cmd_ready and not i["cmd_valid"] and self.frame_active)
        env_valid_next = int(out_phase and self.run_q)
        last_edge_next = int(out_phase and self.run_q and self.mark_last)
        if srst or not self.run_q:
            armed_next, awake_next = 0, 0
        elif tick:
            armed_next, awake_next = 1, self.armed
        else:
            armed_next, awake_next = self.armed, self.awake
        if srst:
            self.phase = 0
            self.cmd_ready = 0
            self.env_valid = 0
            self.frame_last_edge = 0
            self.underrun = 0
            self.tbl_stage1 = self.tbl_stage2 = self.tbl_rvalid = 0
        else:
            self.phase = (self.phase + 1) & 31
            self.cmd_ready = cmd_ready_next
            self.env_valid = env_valid_next
            self.frame_last_edge = last_edge_next
            self.underrun = underrun_next
            self.tbl_rvalid = self.tbl_stage2
            self.tbl_stage2 = self.tbl_stage1
            self.tbl_stage1 = i["tbl_req"]
        self.armed, self.awake = armed_next, awake_next

        # rising edge: macro input registers
        if ram_gate:
            ram_live_next = 0 if srst else int(self.ram_men and self.ram_ren)
            if self.ram_live:
                self.read_data = self.ram_dout
            if i["tbl_req"]:
                self.ram_addr = i["tbl_addr"] & 0xFF
                self.ram_din = i["tbl_wdata"] & 0xFFFFFFFF
            elif own_read:
                self.ram_addr = own_addr
            if srst:
                self.ram_men = self.ram_wen = self.ram_ren = 0
            elif i["tbl_req"]:
                self.ram_men, self.ram_wen, self.ram_ren = 1, i["tbl_we"] & 1, 1 - (i["tbl_we"] & 1)
            elif own_read:
                self.ram_men, self.ram_wen, self.ram_ren = 1, 0, 1
            else:
                self.ram_men = self.ram_wen = self.ram_ren = 0
            self.ram_live = ram_live_next

        # rising edge: engine
        if gate:
            if srst:
                self.mode = MODE_OFF
                self.target_high = 0
                self.since = 0
                self.polarity = 0
                self.frame_active = 0
                self.final_rise = 0
                self.mark_last = 0
                self.word_kind = 0
                self.word_last = 0
                self.word_bits = 0
                self.symbol_index = 0
                self.symbol_length = 0
                self.symbol_high = 0
                self.position = 0
                self.word_ready = 0
                self.word_full = 0
                self.level = 0
                self.env = 0
            else:
                if out_phase:
                    self.level = sample
                    self.env = negate16(sample) if self.polarity else sample
                if tick:
                    self.mode = mode_next
                    self.target_high = target_next
                    self.since = since_next & 0x7F
                    self.polarity = polarity_next
                    self.frame_active = frame_active_next
                    self.final_rise = final_rise_next
                    self.mark_last = mark_last_next
                    if load_symbol:
                        self.symbol_index, self.symbol_length, self.symbol_high = symbol
                        self.position = 0
                    else:
                        self.position = position_plus
                    if load_word:
                        self.word_kind = (self.next_word >> 30) & 3
                        self.word_last = (self.next_word >> 29) & 1
                        self.word_bits = self.next_word & 0xFFFFFF
                        self.word_ready = 0
                    else:
                        self.word_ready = self.word_full
                if accept:
                    self.word_full = 1
                    self.next_word = i["cmd_data"] & 0xFFFFFFFF
                elif tick and load_word:
                    self.word_full = 0

        self.run_q = int(i["run_en"] or srst)
        return out


def table_word(falling, rising):
    """Edge table word from a falling and a rising sample."""
    return ((falling & 0xFFFF) << 16) | (rising & 0xFFFF)


def data_word(bits, count, last=False):
    """DATA command word sending count bits, most significant first."""
    return (KIND_DATA << 30) | (int(bool(last)) << 29) | (((count - 1) & 31) << 24) | (bits & 0xFFFFFF)


def preamble_word(last=False):
    return (KIND_PREAMBLE << 30) | (int(bool(last)) << 29)


def frame_sync_word(last=False):
    return (KIND_FRAME_SYNC << 30) | (int(bool(last)) << 29)


def word_symbols(word, cfg):
    """(length, high) of each symbol of a command word, in order."""
    kind = (word >> 30) & 3
    pw = cfg["cfg_pw"]
    if kind in (KIND_PREAMBLE, KIND_FRAME_SYNC):
        lengths = [cfg["cfg_tari"], cfg["cfg_rtcal"]]
        if kind == KIND_PREAMBLE:
            lengths.append(cfg["cfg_trcal"])
        return [(cfg["cfg_delim"], 0)] + [(n, n - pw) for n in lengths]
    count = min((word >> 24) & 31, 23)
    symbols = []
    for bit in range(count, -1, -1):
        n = cfg["cfg_data1"] if (word >> bit) & 1 else cfg["cfg_tari"]
        symbols.append((n, n - pw))
    return symbols


def frame_targets(words, cfg):
    """High (1) or low (0) target of every sample of a frame, final rise included."""
    targets = []
    for word in words:
        for length, high in word_symbols(word, cfg):
            targets += [1] * high + [0] * (length - high)
    return targets + [1] * cfg["cfg_edge_len"]


def envelope(targets, table, cfg, level, polarity=0, state=False):
    """Envelope samples for a target sequence that starts from a settled high
    level; edges follow the edge table, PR-ASK turns the sign after each
    completed falling edge."""
    base = cfg["cfg_edge_base"]
    edge_len = cfg["cfg_edge_len"]
    since = edge_len
    previous = 1
    result = []
    for target in targets:
        if previous == 0 and since == edge_len - 1 and cfg.get("cfg_pr_ask", 0):
            polarity ^= 1
        since = 0 if target != previous else min(since + 1, edge_len)
        if since < edge_len:
            word = table[(base + since) & 0xFF]
            level = to_signed(word & 0xFFFF if target else word >> 16, 16)
        result.append(negate16(level) if polarity else level)
        previous = target
    if state:
        return result, level, polarity
    return result
