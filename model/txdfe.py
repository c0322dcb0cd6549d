"""Cycle model of the dsp_clk domain of txdfe, wired as rtl/txdfe.sv.

Use it to produce the expected controller outputs and DAC samples of a case:

    from txdfe import Txdfe, ADDR

    dut = Txdfe(pd_taps=2)
    dut.write_reg(ADDR["CTRL"], 1)                  # PR-ASK
    dut.write_table(ADDR["LUT"], 0, [0x40000000] * 256)
    for cycle in range(n):
        out = dut.step(ctl_cmd_valid=v, ctl_cmd_data=d, ctl_carrier_on=on,
                       adc_i=ai, adc_q=aq)
        # out: ctl_cmd_ready, ctl_frame_end, ctl_hop_pending, dac_i, dac_q

Cycle 0 is the dsp_clk cycle that ends with the first rising edge at which
the reset synchronizer samples dsp_rst_n high. srst is then still high in
cycles 0 and 1 and low from cycle 2, as in the RTL. A case that holds the reset
longer passes dsp_rst_n=0 to step(). step() takes the pin values of one cycle,
returns the outputs as they are during that cycle and then applies the rising
edge at its end, like every unit model. dac_i, dac_q, adc_i and adc_q are
signed ints.

Register and table accesses skip the APB crossing, whose timing is not
cycle-deterministic. write_reg(), read_reg(), write_table() and read_table()
act on the dsp side at once, as if the handshake had completed between two
cycles, and return or record PSLVERR as the RTL would. Table accesses are
refused unless the scheduler is in OFF. A case should therefore make its
accesses while the carrier is off, where their exact cycle does not matter.
Writes made while srst is still high, such as those right after reset(), are
kept and applied before the first cycle with srst low. Reads at that time
return 0 with PSLVERR, as the RTL answers during a dsp reset.

After each step() the outputs of every unit in that cycle are kept in
nets (a dict by instance name without u_), which helps to find where a
difference with the RTL starts.

Units are stepped in data-flow order, with regs last so that the coefficient,
hop list and table read ports, which some units drive from this cycle's
address, reach it in the same cycle. The outputs of a unit that is stepped
after one of its loads (regs, encoder and energy feed sched) are register
outputs, taken from the unit's outputs() where it has one, or else from a
copy of the unit.
"""

import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from arith import to_signed  # noqa: E402
from regs import Regs, ADDR, decode  # noqa: E402
from sched import Sched  # noqa: E402
from encoder import Encoder  # noqa: E402
from mask_fir import MaskFir  # noqa: E402
from halfband import Halfband  # noqa: E402
from cic import Cic  # noqa: E402
from nco import Nco  # noqa: E402
from mixer import Mixer  # noqa: E402
from predist import Predist  # noqa: E402
from adc_port import AdcPort  # noqa: E402
from capture import Capture  # noqa: E402
from energy import Energy  # noqa: E402

__all__ = ["Txdfe", "ADDR"]

# stepping order; regs last, so that it sees this cycle's read ports
ORDER = ("sched", "encoder", "mask_fir", "halfband", "cic", "nco", "mixer",
         "predist", "adc_port", "capture", "energy", "regs")


class _Nets(dict):
    """Outputs of this cycle by unit; a unit not yet stepped is peeked once."""

    def __init__(self, peek):
        super().__init__()
        self.peek = peek

    def __missing__(self, name):
        value = self.peek(name)
        self[name] = value
        return value


class Txdfe:
    def __init__(self, pd_taps=2):
        self.pd_taps = pd_taps
        self.units = {
            "regs": Regs(pd_taps=pd_taps),
            "sched": Sched(),
            "encoder": Encoder(),
            "mask_fir": MaskFir(),
            "halfband": Halfband(),
            "cic": Cic(),
            "nco": Nco(),
            "mixer": Mixer(),
            "predist": Predist(taps=pd_taps),
            "adc_port": AdcPort(),
            "capture": Capture(),
            "energy": Energy(),
        }
        self.slverr = 0
        self.nets = {}
        self.reset()

    def reset(self):
        """State at the end of a dsp reset; table and memory contents are kept."""
        for unit in self.units.values():
            unit.reset()
        self.rst_meta = 0
        self.rst_sync = 0
        self.cycle = 0
        self.deferred = []

    # outputs of a unit in the coming cycle, before its inputs are known
    def _peek(self, name):
        unit = self.units[name]
        if hasattr(unit, "outputs"):
            return unit.outputs()
        if name == "capture":
            # register outputs only, without copying the buffer
            return {"done": unit.done, "busy": unit.armed | unit.writing | unit.last_q,
                    "tbl_rdata": unit.tbl_rdata, "tbl_rvalid": unit.tbl_rvalid}
        return copy.deepcopy(unit).step()

    def _inputs(self, name, n, srst, pins):
        """Input ports of unit name, from the nets n of this cycle."""
        if name == "regs":
            return dict(
                srst=srst, req=0, we=0, addr=0, wdata=0,
                carrier_off=n["sched"]["carrier_off"], state=n["sched"]["state"],
                channel=n["sched"]["channel"], fcw_now=n["sched"]["fcw_now"],
                hop_pending=n["sched"]["hop_pending"], cap_busy=n["capture"]["busy"],
                underrun=n["encoder"]["underrun"], lbt_busy=n["sched"]["lbt_busy"],
                lbt_clear=n["sched"]["lbt_clear"], cap_done=n["capture"]["done"],
                hop_done=n["sched"]["hop_done"], energy_value=n["energy"]["energy_value"],
                coef_rdata=n["mask_fir"]["coef_rdata"], hop_rdata=n["sched"]["hop_rdata"],
                edge_rdata=n["encoder"]["tbl_rdata"], edge_rvalid=n["encoder"]["tbl_rvalid"],
                lut_rdata=n["predist"]["tbl_rdata"], lut_rvalid=n["predist"]["tbl_rvalid"],
                cap_rdata=n["capture"]["tbl_rdata"], cap_rvalid=n["capture"]["tbl_rvalid"])
        r = n["regs"]
        if name == "sched":
            return dict(
                srst=srst, carrier_on_pin=pins["ctl_carrier_on"],
                cmd_valid_pin=pins["ctl_cmd_valid"],
                cfg_lbt_en=r["cfg_lbt_en"], cfg_hop_en=r["cfg_hop_en"],
                cfg_ch_base=r["cfg_ch_base"], cfg_ch_step=r["cfg_ch_step"],
                cfg_dwell=r["cfg_dwell"], cfg_hop_last=r["cfg_hop_last"],
                hop_we=r["hop_we"], hop_addr=r["hop_addr"], hop_wdata=r["hop_wdata"],
                ramp_state=n["encoder"]["ramp_state"], frame_busy=n["encoder"]["frame_busy"],
                frame_last_edge=n["encoder"]["frame_last_edge"],
                energy_done=n["energy"]["done"], energy_busy=n["energy"]["busy"])
        s = n["sched"]
        if name == "encoder":
            return dict(
                srst=srst, run_en=s["en_encoder"], carrier_req=s["carrier_req"],
                hold_frames=s["hold_frames"], cfg_pr_ask=r["cfg_pr_ask"],
                cfg_tari=r["cfg_tari"], cfg_data1=r["cfg_data1"], cfg_pw=r["cfg_pw"],
                cfg_delim=r["cfg_delim"], cfg_rtcal=r["cfg_rtcal"], cfg_trcal=r["cfg_trcal"],
                cfg_edge_len=r["cfg_edge_len"], cfg_edge_base=r["cfg_edge_base"],
                cmd_valid=pins["ctl_cmd_valid"], cmd_data=pins["ctl_cmd_data"],
                tbl_req=r["edge_req"], tbl_we=r["edge_we"], tbl_addr=r["edge_addr"],
                tbl_wdata=r["edge_wdata"])
        if name == "mask_fir":
            e = n["encoder"]
            return dict(
                srst=srst, run_en=s["en_chain"], din=e["env"], din_valid=e["env_valid"],
                coef_we=r["coef_we"], coef_addr=r["coef_addr"], coef_wdata=r["coef_wdata"])
        if name == "halfband":
            f = n["mask_fir"]
            return dict(srst=srst, run_en=s["en_chain"], din=f["dout"], din_valid=f["dout_valid"])
        if name == "cic":
            h = n["halfband"]
            return dict(srst=srst, run_en=s["en_chain"], din=h["dout"], din_valid=h["dout_valid"])
        if name == "nco":
            p = n["predist"]
            return dict(
                srst=srst, run_en=s["en_nco"], fcw=s["nco_fcw"], fcw_load=s["nco_fcw_load"],
                phase_clear=s["nco_phase_clear"], fold=p["nco_fold"], fold_vec=p["fold_vec"])
        if name == "mixer":
            return dict(
                srst=srst, run_en=s["en_mixer"] & (1 - n["predist"]["mix_stop"]),
                env=n["cic"]["dout"], cos_in=n["nco"]["cos_out"], sin_in=n["nco"]["sin_out"])
        if name == "predist":
            m = n["mixer"]
            return dict(
                srst=srst, run_en=s["en_predist"], tx_on=s["tx_on"], cw_hold=s["cw_hold"],
                lut_clear=s["lut_clear"], retune=s["retune"], fcw=s["fcw_now"],
                cap_busy=n["capture"]["busy"], env0=m["env0"], xi=m["xi"], xq=m["xq"],
                tone_i=n["nco"]["cos_out"], tone_q=n["nco"]["sin_out"],
                tone_fold=n["nco"]["fold_out"],
                tbl_req=r["lut_req"], tbl_we=r["lut_we"], tbl_sel=r["lut_sel"],
                tbl_addr=r["lut_addr"], tbl_wdata=r["lut_wdata"])
        if name == "adc_port":
            return dict(srst=srst, run_en=s["en_adc"], adc_i_pin=pins["adc_i"],
                        adc_q_pin=pins["adc_q"])
        if name == "capture":
            p = n["predist"]
            a = n["adc_port"]
            return dict(
                srst=srst, run_en=s["en_capture"] & p["cap_run"], tx_i=p["cap_i"],
                tx_q=p["cap_q"],
                adc_i=a["adc_i"], adc_q=a["adc_q"], cfg_delay=r["cfg_cap_delay"],
                arm=r["cap_arm"], tx_on=s["tx_on"], tbl_req=r["cap_req"],
                tbl_addr=r["cap_addr"])
        if name == "energy":
            a = n["adc_port"]
            return dict(
                srst=srst, run_en=s["en_energy"], adc_i=a["adc_i"], adc_q=a["adc_q"],
                fcw=s["nco_fcw"], listen_stb=s["listen_stb"], start=s["energy_start"],
                cfg_window=r["cfg_window"], cfg_threshold=r["cfg_threshold"])
        raise KeyError(name)

    def step(self, ctl_cmd_valid=0, ctl_cmd_data=0, ctl_carrier_on=0, adc_i=0, adc_q=0,
             dsp_rst_n=1):
        pins = dict(ctl_cmd_valid=int(ctl_cmd_valid) & 1,
                    ctl_cmd_data=int(ctl_cmd_data) & 0xFFFFFFFF,
                    ctl_carrier_on=int(ctl_carrier_on) & 1,
                    adc_i=to_signed(adc_i, 14), adc_q=to_signed(adc_q, 14))
        srst = 1 - self.rst_sync
        if not srst:
            while self.deferred:
                self.access(*self.deferred.pop(0))

        nets = _Nets(self._peek)
        for name in ORDER:
            nets[name] = self.units[name].step(**self._inputs(name, nets, srst, pins))

        self.nets = nets
        self.rst_sync = self.rst_meta
        self.rst_meta = int(dsp_rst_n) & 1
        self.cycle += 1
        return {
            "ctl_cmd_ready": nets["encoder"]["cmd_ready"],
            "ctl_frame_end": nets["sched"]["frame_end"],
            "ctl_hop_pending": nets["sched"]["hop_pending"],
            "dac_i": to_signed(nets["predist"]["dac_i"], 14),
            "dac_q": to_signed(nets["predist"]["dac_q"], 14),
        }

    # host access, without the crossing
    def _status(self):
        sched = self._peek("sched")
        capture = self._peek("capture")
        return dict(state=sched["state"], channel=sched["channel"], fcw_now=sched["fcw_now"],
                    hop_pending=sched["hop_pending"], cap_busy=capture["busy"],
                    cap_done=capture["done"], energy_value=self._peek("energy")["energy_value"])

    def access(self, addr, write, wdata=0):
        """One APB access at byte address addr; returns (rdata, slverr)."""
        word_addr = (int(addr) >> 2) & 0xFFF
        wdata = int(wdata) & 0xFFFFFFFF
        if self.rst_sync == 0:
            if write:
                self.deferred.append((addr, write, wdata))
                self.slverr = 0
                return 0, 0
            self.slverr = 1
            return 0, 1
        carrier_off = self._peek("sched")["carrier_off"]
        target, refused = decode(word_addr, write, carrier_off, self.pd_taps)
        self.slverr = int(refused)
        if refused:
            return 0, 1
        regs = self.units["regs"]
        index = word_addr & 0xFF
        rdata = 0
        if target == "reg":
            if write:
                regs.write_word(word_addr & 31, wdata)
            else:
                rdata = regs.read_word(word_addr & 31, self._status())
        elif target == "coef":
            fir = self.units["mask_fir"]
            if write:
                fir.coef[word_addr & 31] = to_signed(wdata & 0xFFFF, 16)
            else:
                rdata = fir.coef[word_addr & 31] & 0xFFFF
        elif target == "hop":
            sched = self.units["sched"]
            if write:
                sched.hop_list[word_addr & 63] = wdata & 63
            else:
                rdata = sched.hop_list[word_addr & 63]
        elif target == "edge":
            encoder = self.units["encoder"]
            if write:
                encoder.memory[index] = wdata
            else:
                rdata = encoder.memory[index] & 0xFFFFFFFF
        elif target == "lut":
            lut = self.units["predist"].luts[(word_addr >> 8) & 3]
            if write:
                lut.memory[index] = wdata
                lut.held = 0
            else:
                rdata = lut.memory[index] & 0xFFFFFFFF
        elif target == "cap":
            word = self.units["capture"].memory[(word_addr >> 1) & 0xFF]
            word = 0 if word is None else word
            rdata = (word & 0xFFFFFFFF) if word_addr & 1 else (word >> 32) & 0xFFFFFFFF
        return rdata, 0

    def write_reg(self, addr, value):
        """Write one word; returns PSLVERR."""
        return self.access(addr, True, value)[1]

    def read_reg(self, addr):
        """Read one word; PSLVERR is left in self.slverr."""
        return self.access(addr, False)[0]

    def write_table(self, base, table, words, start=0):
        """Write words into table number table (LUT k, or 0) of a table region."""
        stride = 0x400 if base == ADDR["LUT"] else 0
        errors = 0
        for offset, word in enumerate(words):
            errors += self.write_reg(base + table * stride + 4 * (start + offset), word)
        return errors

    def read_table(self, base, table=0, count=256, start=0):
        stride = 0x400 if base == ADDR["LUT"] else 0
        return [self.read_reg(base + table * stride + 4 * (start + k)) for k in range(count)]
