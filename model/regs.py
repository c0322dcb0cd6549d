"""Register file, cycle-accurate against rtl/regs.sv.

step() takes the input ports of one dsp_clk cycle, returns the output ports
as they are during that cycle, and then applies the rising edge at its end.
The req input is the raw apb_clk level; the model carries the two-flop
synchronizer. write_word() and read_word() reach the register file directly,
as if a handshake had completed, for models that skip the APB crossing.
"""

ID_VALUE = 0x7DFE0400

REG_ID = 0
REG_CTRL = 1
REG_STATUS = 2
REG_EVENTS = 3
REG_PIE0 = 4
REG_PIE1 = 5
REG_EDGE = 6
REG_CH_BASE = 8
REG_CH_STEP = 9
REG_HOP = 10
REG_DWELL = 11
REG_LISTEN = 12
REG_THRESH = 13
REG_ENERGY = 14
REG_CAPTURE = 15
REG_FCW = 16

READ_ONLY = (REG_ID, REG_STATUS, REG_ENERGY, REG_FCW)

# byte offsets of the register map
ADDR = {
    "ID": 0x000, "CTRL": 0x004, "STATUS": 0x008, "EVENTS": 0x00C,
    "PIE0": 0x010, "PIE1": 0x014, "EDGE": 0x018, "CH_BASE": 0x020,
    "CH_STEP": 0x024, "HOP": 0x028, "DWELL": 0x02C, "LISTEN": 0x030,
    "THRESH": 0x034, "ENERGY": 0x038, "CAPTURE": 0x03C, "FCW": 0x040,
    "FIR_COEF": 0x080, "HOP_LIST": 0x100, "EDGE_TABLE": 0x400,
    "CAPTURE_BUF": 0x1000, "LUT": 0x2000,
}

WAIT_LOW, IDLE, DECODE, PERFORM, TABLE, ACKED = range(6)

CONFIG_RESET = {
    "cfg_pr_ask": 0, "cfg_lbt_en": 0, "cfg_hop_en": 0,
    "cfg_tari": 0x1A, "cfg_data1": 0x34, "cfg_pw": 0x0D, "cfg_delim": 0x34,
    "cfg_rtcal": 0x04E, "cfg_trcal": 0x09C,
    "cfg_edge_len": 4, "cfg_edge_base": 0,
    "cfg_ch_base": 0, "cfg_ch_step": 0, "cfg_hop_last": 0,
    "cfg_dwell": 0xFFFFFFFF, "cfg_window": 0x100, "cfg_threshold": 0xFFFFFFFF,
    "cfg_cap_delay": 0,
}

INPUTS = (
    "srst", "scan_en", "req", "we", "addr", "wdata",
    "carrier_off", "state", "channel", "fcw_now", "hop_pending", "cap_busy",
    "underrun", "lbt_busy", "lbt_clear", "cap_done", "hop_done", "energy_value",
    "coef_rdata", "hop_rdata", "edge_rdata", "edge_rvalid",
    "lut_rdata", "lut_rvalid", "cap_rdata", "cap_rvalid",
)


def decode(word_addr, write, carrier_off, pd_taps):
    """Target of a word address (apb_paddr[13:2]) and whether it is refused.

    The target is one of "reg", "coef", "hop", "edge", "cap", "lut" or None.
    """
    word = word_addr & 31
    target = None
    if (word_addr >> 5) == 0 and word <= REG_FCW and word != 7:
        target = "reg"
    elif (word_addr >> 5) == 1:
        target = "coef"
    elif (word_addr >> 6) == 1:
        target = "hop"
    elif (word_addr >> 8) == 1:
        target = "edge"
    elif (word_addr >> 9) == 2:
        target = "cap"
    elif (word_addr >> 10) == 2 and ((word_addr >> 8) & 3) < pd_taps:
        target = "lut"
    read_only = target == "cap" or (target == "reg" and word in READ_ONLY)
    refused = (target is None
               or (write and read_only)
               or (target in ("edge", "cap", "lut") and not carrier_off))
    return target, refused


def clamp_edge_len(value):
    value &= 0x7F
    if value == 0:
        return 1
    return min(value, 64)


class Regs:
    def __init__(self, pd_taps=2):
        self.pd_taps = pd_taps
        self.reset()

    def reset(self):
        self.req_meta = 0
        self.req_sync = 0
        self.access_state = WAIT_LOW
        self.ack = 0
        self.rdata = 0
        self.slverr = 0
        self.request_we = 0
        self.request_addr = 0
        self.request_wdata = 0
        self.reg_write = 0
        self.reg_read = 0
        self.error = 0
        self.coef_we = 0
        self.hop_we = 0
        self.cap_arm = 0
        self.edge_req = 0
        self.lut_req = 0
        self.cap_req = 0
        self.wait_edge = 0
        self.wait_lut = 0
        self.wait_cap = 0
        self.events = 0
        self.cap_done_last = 0
        self.lbt_last = 0
        self.arm_pending = 0
        self.cfg = dict(CONFIG_RESET)

    def outputs(self):
        addr = self.request_addr
        wdata = self.request_wdata
        out = {
            "ack": self.ack,
            "rdata": self.rdata,
            "slverr": self.slverr,
            "cap_arm": self.cap_arm | self.arm_pending,
            "coef_we": self.coef_we,
            "coef_addr": addr & 31,
            "coef_wdata": wdata & 0xFFFF,
            "hop_we": self.hop_we,
            "hop_addr": addr & 63,
            "hop_wdata": wdata & 63,
            "edge_req": self.edge_req,
            "edge_we": self.request_we,
            "edge_addr": addr & 0xFF,
            "edge_wdata": wdata,
            "lut_req": self.lut_req,
            "lut_we": self.request_we,
            "lut_sel": (addr >> 8) & 3,
            "lut_addr": addr & 0xFF,
            "lut_wdata": wdata,
            "cap_req": self.cap_req,
            "cap_addr": addr & 0x1FF,
        }
        out.update(self.cfg)
        return out

    def read_value(self, word, status):
        """Read value of register word, with the status inputs of this cycle."""
        c = self.cfg
        if word == REG_ID:
            return ID_VALUE
        if word == REG_CTRL:
            return c["cfg_pr_ask"] | (c["cfg_lbt_en"] << 1) | (c["cfg_hop_en"] << 2)
        if word == REG_STATUS:
            return ((status["state"] & 7) | ((status["hop_pending"] & 1) << 3)
                    | ((status["cap_busy"] & 1) << 4) | ((status["cap_done"] & 1) << 5)
                    | (self.lbt_last << 6) | ((status["channel"] & 63) << 8))
        if word == REG_EVENTS:
            return self.events
        if word == REG_PIE0:
            return (c["cfg_tari"] | (c["cfg_data1"] << 8) | (c["cfg_pw"] << 16)
                    | (c["cfg_delim"] << 24))
        if word == REG_PIE1:
            return c["cfg_rtcal"] | (c["cfg_trcal"] << 16)
        if word == REG_EDGE:
            return c["cfg_edge_len"] | (c["cfg_edge_base"] << 8)
        if word == REG_CH_BASE:
            return c["cfg_ch_base"]
        if word == REG_CH_STEP:
            return c["cfg_ch_step"]
        if word == REG_HOP:
            return c["cfg_hop_last"]
        if word == REG_DWELL:
            return c["cfg_dwell"]
        if word == REG_LISTEN:
            return c["cfg_window"]
        if word == REG_THRESH:
            return c["cfg_threshold"]
        if word == REG_ENERGY:
            return status["energy_value"] & 0xFFFFFFFF
        if word == REG_CAPTURE:
            return c["cfg_cap_delay"]
        if word == REG_FCW:
            return status["fcw_now"] & 0xFFFFFFFF
        return 0

    def _write_config(self, word, wdata):
        c = self.cfg
        if word == REG_CTRL:
            c["cfg_pr_ask"] = wdata & 1
            c["cfg_lbt_en"] = (wdata >> 1) & 1
            c["cfg_hop_en"] = (wdata >> 2) & 1
        elif word == REG_PIE0:
            c["cfg_tari"] = wdata & 0xFF
            c["cfg_data1"] = (wdata >> 8) & 0xFF
            c["cfg_pw"] = (wdata >> 16) & 0xFF
            c["cfg_delim"] = (wdata >> 24) & 0xFF
        elif word == REG_PIE1:
            c["cfg_rtcal"] = wdata & 0x1FF
            c["cfg_trcal"] = (wdata >> 16) & 0x3FF
        elif word == REG_EDGE:
            c["cfg_edge_len"] = clamp_edge_len(wdata)
            c["cfg_edge_base"] = (wdata >> 8) & 0xFF
        elif word == REG_CH_BASE:
            c["cfg_ch_base"] = wdata
        elif word == REG_CH_STEP:
            c["cfg_ch_step"] = wdata
        elif word == REG_HOP:
            c["cfg_hop_last"] = wdata & 63
        elif word == REG_DWELL:
            c["cfg_dwell"] = wdata
        elif word == REG_LISTEN:
            c["cfg_window"] = wdata & 0xFFFF
        elif word == REG_THRESH:
            c["cfg_threshold"] = wdata
        elif word == REG_CAPTURE:
            c["cfg_cap_delay"] = wdata & 31

    # direct access, no handshake
    def write_word(self, word, wdata):
        """Write register word (byte offset / 4) at once; returns False if refused."""
        wdata &= 0xFFFFFFFF
        if word > REG_FCW or word == 7 or word in READ_ONLY:
            return False
        if word == REG_EVENTS:
            self.events &= ~wdata & 31
        else:
            self._write_config(word, wdata)
        if word == REG_CAPTURE and (wdata >> 8) & 1:
            self.arm_pending = 1
        return True

    def read_word(self, word, status):
        return self.read_value(word, status)

    def step(self, **inputs):
        i = {name: int(inputs.get(name, 0)) for name in INPUTS}
        srst = i["srst"]
        out = self.outputs()
        self.arm_pending = 0

        word = self.request_addr & 31
        target, refused = decode(self.request_addr, self.request_we,
                                 i["carrier_off"], self.pd_taps)
        table_hit = target in ("edge", "cap", "lut")
        in_decode = self.access_state == DECODE
        table_rvalid = ((self.wait_edge and i["edge_rvalid"])
                        or (self.wait_lut and i["lut_rvalid"])
                        or (self.wait_cap and i["cap_rvalid"]))
        table_rdata = ((i["edge_rdata"] if self.wait_edge else 0)
                       | (i["lut_rdata"] if self.wait_lut else 0)
                       | (i["cap_rdata"] if self.wait_cap else 0))
        load_response = (self.access_state == PERFORM
                         or (self.access_state == TABLE and table_rvalid))

        # read mux of this cycle
        if target == "coef":
            read_value = i["coef_rdata"] & 0xFFFF
        elif target == "hop":
            read_value = i["hop_rdata"] & 63
        elif (self.request_addr >> 5) == 0:
            read_value = self.read_value(word, i)
        else:
            read_value = 0

        # request capture; the data field has no reset
        capture = self.access_state == IDLE and self.req_sync
        if capture:
            self.request_wdata = i["wdata"] & 0xFFFFFFFF
        if srst:
            self.request_we = 0
            self.request_addr = 0
        elif capture:
            self.request_we = i["we"] & 1
            self.request_addr = i["addr"] & 0xFFF

        # response, no reset
        if self.access_state == PERFORM:
            self.slverr = self.error
            self.rdata = read_value if self.reg_read else 0
        elif load_response:
            self.slverr = self.error
            self.rdata = 0 if self.request_we else table_rdata

        # configuration
        if srst:
            self.cfg = dict(CONFIG_RESET)
        elif self.reg_write:
            self._write_config(word, self.request_wdata)

        # events
        if srst:
            self.events = 0
            self.cap_done_last = 0
        else:
            clear = self.request_wdata & 31 if (self.reg_write and word == REG_EVENTS) else 0
            rise = i["cap_done"] & (1 - self.cap_done_last)
            raised = ((i["underrun"] & 1) | ((i["lbt_busy"] & 1) << 1)
                      | ((i["lbt_clear"] & 1) << 2) | ((i["hop_done"] & 1) << 3)
                      | (rise << 4))
            self.events = (self.events & ~clear & 31) | raised
            self.cap_done_last = i["cap_done"] & 1

        # result of the last listen
        if srst:
            self.lbt_last = 0
        elif i["lbt_busy"] & 1:
            self.lbt_last = 1
        elif i["lbt_clear"] & 1:
            self.lbt_last = 0

        # arm follows the CAPTURE write
        if srst:
            self.cap_arm = 0
        else:
            self.cap_arm = int(self.reg_write and word == REG_CAPTURE
                               and (self.request_wdata >> 8) & 1)

        # strobes
        if srst:
            self.reg_write = self.reg_read = self.error = 0
            self.coef_we = self.hop_we = 0
            self.edge_req = self.lut_req = self.cap_req = 0
            self.wait_edge = self.wait_lut = self.wait_cap = 0
        else:
            ok = in_decode and not refused
            we = self.request_we
            self.reg_write = int(ok and target == "reg" and we)
            self.reg_read = int(ok and not table_hit and not we)
            self.error = int(in_decode and refused)
            self.coef_we = int(ok and target == "coef" and we)
            self.hop_we = int(ok and target == "hop" and we)
            self.edge_req = int(ok and target == "edge")
            self.lut_req = int(ok and target == "lut")
            self.cap_req = int(ok and target == "cap")
            if in_decode:
                self.wait_edge = int(target == "edge")
                self.wait_lut = int(target == "lut")
                self.wait_cap = int(target == "cap")

        # handshake state
        if srst:
            self.access_state = WAIT_LOW
            self.ack = 0
        elif self.access_state == WAIT_LOW:
            if not self.req_sync:
                self.access_state = IDLE
        elif self.access_state == IDLE:
            if self.req_sync:
                self.access_state = DECODE
        elif self.access_state == DECODE:
            self.access_state = TABLE if (table_hit and not refused) else PERFORM
        elif self.access_state == PERFORM:
            self.ack = 1
            self.access_state = ACKED
        elif self.access_state == TABLE:
            if table_rvalid:
                self.ack = 1
                self.access_state = ACKED
        else:
            if not self.req_sync:
                self.ack = 0
                self.access_state = IDLE

        # req synchronizer, no reset
        self.req_sync = self.req_meta
        self.req_meta = i["req"] & 1
        return out
