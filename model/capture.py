"""Cycle model of the capture unit and its 256x64 buffer."""

from arith import wrap


def capture_word(tx_i, tx_q, adc_i, adc_q):
    """64-bit buffer word: tx word in bits 63:32, sign-extended ADC word below."""
    tx_word = ((tx_i & 0xFFFF) << 16) | (tx_q & 0xFFFF)
    adc_word = ((wrap(adc_i, 14) & 0xFFFF) << 16) | (wrap(adc_q, 14) & 0xFFFF)
    return (tx_word << 32) | adc_word


def expected_buffer(tx, adc, start, delay):
    """Buffer contents for a capture whose first word is loaded in cycle start.

    tx and adc are lists of (i, q) inputs per cycle.
    """
    words = []
    for entry in range(256):
        cycle = start + entry
        tx_i, tx_q = tx[cycle - delay]
        adc_i, adc_q = adc[cycle]
        words.append(capture_word(tx_i, tx_q, adc_i, adc_q))
    return words


class Capture:
    def __init__(self):
        self.memory = [None] * 256
        self.reset()

    def reset(self):
        self.run_q = 0
        self.armed = 0
        self.writing = 0
        self.fill = 0
        self.waddr = 0
        self.last_q = 0
        self.done = 0
        self.mem_en = 0
        self.mem_we = 0
        self.mem_re = 0
        self.mem_addr = 0
        self.mem_din = 0
        self.mem_dout = 0
        self.read_pipe = [0, 0]
        self.read_sel = [0, 0]
        self.tbl_rvalid = 0
        self.tbl_rdata = 0
        self.line = [0] * 31

    def step(self, srst=0, scan_en=0, run_en=0, tx_i=0, tx_q=0, adc_i=0, adc_q=0,
             cfg_delay=0, arm=0, tx_on=0, tbl_req=0, tbl_addr=0):
        out = {
            "done": self.done,
            "busy": self.armed | self.writing | self.last_q,
            "tbl_rdata": self.tbl_rdata,
            "tbl_rvalid": self.tbl_rvalid,
        }

        # combinational terms of this cycle
        tx_word = ((tx_i & 0xFFFF) << 16) | (tx_q & 0xFFFF)
        tx_delayed = tx_word if cfg_delay == 0 else self.line[cfg_delay - 1]
        line_en = self.run_q & (self.armed | self.writing)
        gate_en = (srst | arm | tbl_req | line_en | self.writing | self.mem_en
                   | self.read_pipe[0] | self.read_pipe[1] | self.tbl_rvalid
                   | (self.armed & (self.fill != 0)))
        start_write = self.armed & self.run_q & tx_on & (self.fill >= cfg_delay)
        abort_write = self.writing & ((1 - self.run_q) | tbl_req)

        # delay line
        if line_en:
            self.line = [tx_word] + self.line[:30]

        if gate_en:
            old_dout = self.mem_dout

            # macro access with the registers of the previous edge
            if self.mem_en and self.mem_we:
                self.memory[self.mem_addr] = self.mem_din
            elif self.mem_en and self.mem_re:
                word = self.memory[self.mem_addr]
                self.mem_dout = 0 if word is None else word

            # read pipeline, with the macro output of the previous edge
            if srst:
                new_pipe = [0, 0]
                new_rvalid = 0
            else:
                new_pipe = [tbl_req, self.read_pipe[0]]
                new_rvalid = self.read_pipe[1]
            if srst:
                self.tbl_rdata = 0
            elif self.read_pipe[1]:
                self.tbl_rdata = (old_dout & 0xFFFFFFFF) if self.read_sel[1] else (old_dout >> 32)
            self.read_sel = [tbl_addr & 1, self.read_sel[0]]
            self.read_pipe = new_pipe
            self.tbl_rvalid = new_rvalid

            # macro input registers
            if srst:
                self.mem_en = self.mem_we = self.mem_re = 0
            elif tbl_req:
                self.mem_en, self.mem_we, self.mem_re = 1, 0, 1
                self.mem_addr = (tbl_addr >> 1) & 0xFF
            elif (self.writing and self.run_q) or (start_write and not self.writing):
                self.mem_en, self.mem_we, self.mem_re = 1, 1, 0
                self.mem_addr = self.waddr if self.writing else 0
                adc_word = ((wrap(adc_i, 14) & 0xFFFF) << 16) | (wrap(adc_q, 14) & 0xFFFF)
                self.mem_din = (tx_delayed << 32) | adc_word
            else:
                self.mem_en = self.mem_we = self.mem_re = 0

            # control
            if srst:
                self.armed = self.writing = 0
                self.fill = self.waddr = 0
                self.last_q = self.done = 0
            else:
                last = self.last_q
                self.last_q = 0
                if arm:
                    self.armed, self.writing = 1, 0
                    self.fill = self.waddr = 0
                    self.done = 0
                elif abort_write:
                    self.armed, self.writing = 1, 0
                    self.fill = self.waddr = 0
                elif self.writing:
                    if self.waddr == 255:
                        self.writing = 0
                        self.last_q = 1
                    self.waddr = (self.waddr + 1) & 0xFF
                elif start_write and not tbl_req:
                    self.armed, self.writing = 0, 1
                    self.waddr = 1
                elif self.armed and not self.run_q:
                    self.fill = 0
                elif line_en and self.fill != 31:
                    self.fill += 1
                if last:
                    self.done = 1

        self.run_q = 0 if srst else (run_en & 1)
        return out
