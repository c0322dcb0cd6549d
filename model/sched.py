"""Cycle model of the carrier scheduler, hop list and gate enables."""

CHAIN_SETTLE = 2560
FLUSH_CYCLES = 2576
FRAME_END_DELAY = 1223
WAKE_CYCLES = 40
TX_LAG = 4

S_OFF, S_LTUNE, S_LRUN, S_UTUNE, S_RAMP, S_CW, S_MOD, S_DOWN, S_FLUSH = range(9)
CW_RUN, CW_WAKE, CW_TUNE = 0, 1, 2
VISIBLE = {S_OFF: 0, S_LTUNE: 1, S_LRUN: 1, S_UTUNE: 2, S_RAMP: 2, S_CW: 3, S_MOD: 4,
           S_DOWN: 5, S_FLUSH: 5}
TX_STATES = (S_UTUNE, S_RAMP, S_CW, S_MOD, S_DOWN, S_FLUSH)
LISTEN_STATES = (S_LTUNE, S_LRUN)

OUTPUTS = ("hop_rdata", "state", "carrier_off", "channel", "fcw_now", "en_encoder", "en_chain",
           "en_nco", "en_mixer", "en_predist", "en_adc", "en_capture", "en_energy",
           "carrier_req", "hold_frames", "nco_fcw", "nco_fcw_load", "nco_phase_clear",
           "listen_stb", "energy_start", "cw_hold", "tx_on", "lut_clear",
           "retune", "hop_pending", "frame_end", "lbt_busy", "lbt_clear", "hop_done")

PULSES = ("nco_fcw_load", "nco_phase_clear", "energy_start", "retune", "hop_done",
          "lbt_busy", "lbt_clear")
LEVELS = ("tx_on", "lut_clear", "en_encoder", "en_chain", "en_nco", "en_mixer", "en_predist",
          "en_adc", "en_capture", "en_energy", "carrier_req", "cw_hold", "listen_stb")


def channel_fcw(channel, ch_base, ch_step):
    """Phase increment of a channel number, modulo 2^32."""
    return (ch_base + channel * ch_step) & 0xFFFFFFFF


class Sched:
    def __init__(self):
        self.reset()

    def reset(self):
        self.hop_list = [0] * 64
        self.r = {
            "carrier_on_q": 0, "cmd_valid_q": 0, "st": S_OFF, "timer": 0, "held": 0,
            "cw_step": CW_RUN, "wake_count": 0, "dwell": 0, "hop_pending": 0, "hop_index": 0,
            "channel": 0, "nco_fcw": 0, "calc_start": 0, "stb_count": 0, "tx_lag": 0,
            "frame_count_a": 0, "frame_count_b": 0, "frame_end": 0,
            "calc_busy": 0, "calc_done": 0, "calc_count": 0, "calc_bits": 0,
            "calc_channel": 0, "calc_acc": 0, "calc_addend": 0,
        }
        for name in PULSES + LEVELS:
            self.r[name] = 0

    def step(self, srst=0, scan_en=0, carrier_on_pin=0, cmd_valid_pin=0, cfg_lbt_en=0,
             cfg_hop_en=0, cfg_ch_base=0, cfg_ch_step=0, cfg_dwell=0xFFFFFFFF, cfg_hop_last=0,
             hop_we=0, hop_addr=0, hop_wdata=0, ramp_state=0, frame_busy=0, frame_last_edge=0,
             energy_done=0, energy_busy=0):
        r = self.r
        st = r["st"]
        out = {name: r[name] for name in PULSES + LEVELS}
        out.update({
            "hop_rdata": self.hop_list[hop_addr & 63],
            "state": VISIBLE[st],
            "carrier_off": 1 if st == S_OFF else 0,
            "channel": r["channel"],
            "fcw_now": r["nco_fcw"],
            "nco_fcw": r["nco_fcw"],
            "hold_frames": r["hop_pending"],
            "hop_pending": r["hop_pending"],
            "frame_end": r["frame_end"],
        })
        n = dict(r)

        # hop list and lookup
        lookup_channel = self.hop_list[r["hop_index"]]
        if srst:
            self.hop_list = [0] * 64
        elif hop_we:
            self.hop_list[hop_addr & 63] = hop_wdata & 63
        next_index = 0 if r["hop_index"] >= cfg_hop_last else r["hop_index"] + 1

        # shift-and-add
        if srst or r["calc_start"] or r["calc_busy"] or r["calc_done"]:
            if srst:
                n["calc_busy"] = n["calc_done"] = n["calc_count"] = 0
            elif r["calc_start"]:
                n["calc_busy"], n["calc_done"], n["calc_count"] = 1, 0, 6
                n["calc_bits"] = n["calc_channel"] = lookup_channel
                n["calc_acc"], n["calc_addend"] = cfg_ch_base, cfg_ch_step
            elif r["calc_busy"]:
                if r["calc_bits"] & 1:
                    n["calc_acc"] = (r["calc_acc"] + r["calc_addend"]) & 0xFFFFFFFF
                n["calc_addend"] = (r["calc_addend"] << 1) & 0xFFFFFFFF
                n["calc_bits"] = r["calc_bits"] >> 1
                n["calc_count"] = r["calc_count"] - 1
                if r["calc_count"] == 1:
                    n["calc_busy"], n["calc_done"] = 0, 1
            else:
                n["calc_done"] = 0

        # next state
        carrier_on_q = r["carrier_on_q"]
        # a pending hop starts only once the frame has ended at the DAC port
        frame_at_dac = frame_busy or r["frame_count_a"] != 0 or r["frame_count_b"] != 0
        hop_action = (not carrier_on_q) or (r["hop_pending"] and not frame_at_dac)
        st_next, held_next, cw_step_next = st, r["held"], r["cw_step"]
        wake_end = False
        want = dict(calc=0, advance=0, load=0, clear=0, start=0, retune=0, hop_done=0,
                    dwell_restart=0, busy_event=0, clear_event=0, quiet=0)
        if st == S_OFF:
            if carrier_on_q:
                st_next = S_LTUNE if cfg_lbt_en else S_UTUNE
                want["calc"] = 1
        elif st == S_LTUNE:
            if not carrier_on_q:
                st_next = S_OFF
            elif r["calc_done"]:
                st_next = S_LRUN
                want.update(load=1, clear=1, start=1)
        elif st == S_LRUN:
            if not carrier_on_q:
                st_next = S_OFF
            elif energy_done:
                want["calc"] = 1
                if energy_busy:
                    st_next = S_LTUNE
                    want["busy_event"] = 1
                    want["advance"] = cfg_hop_en
                else:
                    st_next = S_UTUNE
                    want["clear_event"] = 1
        elif st == S_UTUNE:
            if r["calc_done"]:
                st_next = S_RAMP
                want.update(load=1, clear=1)
        elif st == S_RAMP:
            if ramp_state == 2:
                st_next = S_CW
                want["dwell_restart"] = 1
                want["hop_done"] = r["hop_pending"]
        elif st == S_CW:
            if frame_busy:
                st_next, held_next, cw_step_next = S_MOD, 0, CW_RUN
            elif r["cw_step"] == CW_RUN:
                if hop_action:
                    held_next, cw_step_next = 0, CW_WAKE
                elif r["cmd_valid_q"]:
                    held_next = 0
                    want["quiet"] = 1
                elif r["timer"] >= CHAIN_SETTLE:
                    held_next = 1
            elif r["cw_step"] == CW_WAKE:
                if not hop_action:
                    cw_step_next = CW_RUN
                elif r["wake_count"] == WAKE_CYCLES:
                    wake_end = True
                    if (not carrier_on_q) or cfg_lbt_en:
                        st_next, cw_step_next = S_DOWN, CW_RUN
                    else:
                        cw_step_next = CW_TUNE
                        want.update(calc=1, advance=1)
            else:
                if r["calc_done"]:
                    cw_step_next = CW_RUN
                    want.update(load=1, retune=1, hop_done=1, dwell_restart=1, quiet=1)
        elif st == S_MOD:
            if not frame_busy:
                st_next = S_CW
        elif st == S_DOWN:
            if ramp_state == 0:
                st_next = S_FLUSH
        elif st == S_FLUSH:
            if r["timer"] >= FLUSH_CYCLES:
                if carrier_on_q and r["hop_pending"] and cfg_lbt_en:
                    st_next = S_LTUNE
                    want.update(calc=1, advance=1)
                else:
                    st_next = S_OFF

        n["st"], n["held"], n["cw_step"] = st_next, held_next, cw_step_next
        # the state timer counts only where it is compared
        if st_next != st or want["quiet"]:
            n["timer"] = 0
        elif ((st == S_CW and r["timer"] < CHAIN_SETTLE)
              or (st == S_FLUSH and r["timer"] < FLUSH_CYCLES)):
            n["timer"] = r["timer"] + 1
        n["wake_count"] = (r["wake_count"] + 1) & 63 if r["cw_step"] == CW_WAKE else 0
        if want["advance"]:
            n["hop_index"] = next_index
        if want["load"]:
            n["nco_fcw"] = r["calc_acc"]
            n["channel"] = r["calc_channel"]
        carrier_states = st in (S_CW, S_MOD)
        if want["dwell_restart"]:
            n["dwell"] = 0
        elif carrier_states and not r["hop_pending"] and r["dwell"] != 0xFFFFFFFF:
            n["dwell"] = r["dwell"] + 1
        # in the wake time's last cycle HOP_EN no longer withdraws a pending hop
        if st == S_OFF or want["hop_done"]:
            n["hop_pending"] = 0
        elif wake_end:
            n["hop_pending"] = 1 if r["hop_pending"] or (cfg_hop_en and r["dwell"] >= cfg_dwell) else 0
        elif carrier_states and r["cw_step"] in (CW_RUN, CW_WAKE):
            n["hop_pending"] = 1 if cfg_hop_en and (r["hop_pending"] or r["dwell"] >= cfg_dwell) else 0
        n["calc_start"] = want["calc"]
        n["nco_fcw_load"] = want["load"]
        n["nco_phase_clear"] = want["clear"]
        n["energy_start"] = want["start"]
        n["retune"] = want["retune"]
        n["hop_done"] = want["hop_done"]
        n["lbt_busy"] = want["busy_event"]
        n["lbt_clear"] = want["clear_event"]

        # enables and levels
        tx_next = st_next in TX_STATES
        listen_next = st_next in LISTEN_STATES
        if r["tx_on"] and not tx_next:
            tx_lag_next = TX_LAG
        else:
            tx_lag_next = r["tx_lag"] - 1 if r["tx_lag"] else 0
        run_tx = tx_next or tx_lag_next != 0
        n["tx_on"] = int(tx_next)
        n["tx_lag"] = tx_lag_next
        n["lut_clear"] = int(r["tx_on"] and not tx_next)
        n["en_encoder"] = n["en_chain"] = int(run_tx and not held_next)
        n["en_nco"] = int(run_tx)
        n["en_adc"] = int(run_tx or listen_next)
        n["en_mixer"] = n["en_predist"] = int(run_tx)
        n["en_capture"] = int(r["tx_on"])
        n["en_energy"] = int(listen_next)
        n["carrier_req"] = int(st_next in (S_RAMP, S_CW, S_MOD))
        n["cw_hold"] = held_next
        if listen_next:
            n["stb_count"] = (r["stb_count"] + 1) & 3
            n["listen_stb"] = int(r["stb_count"] == 3)
        else:
            n["stb_count"] = n["listen_stb"] = 0

        # frame end, two counters in flight
        if frame_last_edge and r["frame_count_a"] == 0:
            n["frame_count_a"] = FRAME_END_DELAY - 1
        elif r["frame_count_a"]:
            n["frame_count_a"] = r["frame_count_a"] - 1
        if frame_last_edge and r["frame_count_a"] != 0:
            n["frame_count_b"] = FRAME_END_DELAY - 1
        elif r["frame_count_b"]:
            n["frame_count_b"] = r["frame_count_b"] - 1
        n["frame_end"] = int(r["frame_count_a"] == 1 or r["frame_count_b"] == 1)

        n["carrier_on_q"] = carrier_on_pin & 1
        n["cmd_valid_q"] = cmd_valid_pin & 1

        if srst:
            keep = {k: n[k] for k in ("calc_bits", "calc_channel", "calc_acc", "calc_addend")}
            self.reset_registers()
            self.r.update(keep)
            self.r.update({k: n[k] for k in ("calc_busy", "calc_done", "calc_count")})
        else:
            self.r = n
        return out

    def reset_registers(self):
        hop_list = self.hop_list
        self.reset()
        self.hop_list = hop_list
