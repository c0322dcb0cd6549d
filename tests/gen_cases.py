#!/usr/bin/env python3
"""Stimulus and expected outputs of the top-level testbench.

Run from the project root: python3 tests/gen_cases.py
"""

import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 tests/gen_cases.py"

FS = 1.0e9 / 7.518

# register map
ID = 0x000
CTRL = 0x004
STATUS = 0x008
EVENTS = 0x00C
PIE0 = 0x010
PIE1 = 0x014
EDGE = 0x018
CH_BASE = 0x020
CH_STEP = 0x024
HOP = 0x028
DWELL = 0x02C
LISTEN = 0x030
THRESH = 0x034
ENERGY = 0x038
CAPTURE = 0x03C
FCW = 0x040
FIR_COEF = 0x080
HOP_LIST = 0x100
EDGE_TABLE = 0x400
LUT = 0x2000

# stimulus opcodes
OP_END = 0x00
OP_APB_WRITE = 0x01
OP_SEGMENT = 0x02
OP_WORD = 0x03
OP_CARRIER = 0x04
OP_SEGMENT_END = 0x05
OP_ADC = 0x06
OP_CAPTURE = 0x07

# expected-output opcodes
EXP_END = 0x00
EXP_SEGMENT = 0x10
EXP_ACCEPT = 0x11
EXP_FRAME_END = 0x12
EXP_HOP_PENDING = 0x13
EXP_HASH = 0x14
EXP_SAMPLE = 0x15
EXP_BLOCKS = 0x16
EXP_DAC_HASH = 0x17
EXP_WINDOW = 0x18
EXP_READ = 0x19
EXP_TX = 0x1A
EXP_NO_REFERENCE = 0x1F

BLOCK = 256
RAW_SAMPLES = 512
ALIGN = 4096

KIND_DATA = 0
KIND_PREAMBLE = 1
KIND_FRAME_SYNC = 2


# command words

def data_word(bits, last=False):
    count = len(bits) - 1
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return (KIND_DATA << 30) | (int(last) << 29) | (count << 24) | value


def preamble_word(last=False):
    return (KIND_PREAMBLE << 30) | (int(last) << 29)


def frame_sync_word(last=False):
    return (KIND_FRAME_SYNC << 30) | (int(last) << 29)


def word_samples(word, pie):
    kind = (word >> 30) & 3
    if kind == KIND_PREAMBLE:
        return pie["delim"] + pie["tari"] + pie["rtcal"] + pie["trcal"]
    if kind == KIND_FRAME_SYNC:
        return pie["delim"] + pie["tari"] + pie["rtcal"]
    count = (word >> 24) & 31
    nbits = 24 if count >= 23 else count + 1
    total = 0
    for position in range(nbits - 1, -1, -1):
        total += pie["data1"] if (word >> position) & 1 else pie["tari"]
    return total


# register values

def pie_regs(pie):
    pie0 = pie["tari"] | (pie["data1"] << 8) | (pie["pw"] << 16) | (pie["delim"] << 24)
    pie1 = pie["rtcal"] | (pie["trcal"] << 16)
    return [(PIE0, pie0), (PIE1, pie1)]


def q15(value):
    return max(-32768, min(32767, int(round(value * 32768)))) & 0xFFFF


def q14(value):
    return max(-32768, min(32767, int(round(value * 16384)))) & 0xFFFF


def edge_writes(high, low, edge_len, base):
    """Symbol edges at base + k, carrier ramps at base + 64 + k."""
    writes = []
    for k in range(edge_len):
        shape = 0.5 - 0.5 * math.cos(math.pi * (k + 1) / edge_len)
        falling = int(round(high - (high - low) * shape))
        rising = int(round(low + (high - low) * shape))
        writes.append((EDGE_TABLE + 4 * ((base + k) % 256), ((falling & 0xFFFF) << 16) | (rising & 0xFFFF)))
    for k in range(edge_len):
        shape = 0.5 - 0.5 * math.cos(math.pi * (k + 1) / edge_len)
        up = int(round(high * shape))
        down = int(round(high * (1.0 - shape)))
        writes.append((EDGE_TABLE + 4 * ((base + 64 + k) % 256), (down << 16) | up))
    return writes


def lut_writes(taps, gain):
    """gain(tap, index) -> complex Q2.14 gain."""
    writes = []
    for tap in range(taps):
        for index in range(256):
            value = gain(tap, index)
            word = (q14(value.real) << 16) | q14(value.imag)
            writes.append((LUT + 0x400 * tap + 4 * index, word))
    return writes


def fir_writes(centre):
    """Coefficients 31, 30, ... from centre; the rest zero."""
    writes = []
    for n in range(32):
        position = 31 - n
        value = centre[position] if position < len(centre) else 0.0
        writes.append((FIR_COEF + 4 * n, q15(value)))
    return writes


def fcw(frequency):
    return int(round(frequency / FS * 2 ** 32)) & 0xFFFFFFFF


def soft_gain(tap, index):
    level = index / 255.0
    if tap == 0:
        return complex(1.0 + 0.15 * level * level, 0.04 * level)
    if tap == 1:
        return complex(-0.06, 0.02 * level)
    return complex(0.01, -0.01)


def flat_gain(tap, index):
    if tap == 0:
        return complex(0.9, 0.1)
    return complex(0.0, 0.0)


SHORT_MASK = [0.18, 0.15, 0.12, 0.05]
CW_LEVEL = 0x5040
PD_TAPS = 2


# scenarios

def workload():
    pie = dict(tari=26, data1=45, pw=13, delim=52, rtcal=71, trcal=85)
    cfg = [(CTRL, 0x1)] + pie_regs(pie) + [(EDGE, 4 | (0x10 << 8)), (CH_BASE, 0x08000000)]
    cfg += fir_writes(SHORT_MASK)
    cfg += edge_writes(CW_LEVEL, 0, 4, 0x10)
    cfg += lut_writes(PD_TAPS, soft_gain)
    frame_a = [preamble_word(), data_word([1, 0, 1, 1, 0, 0]), data_word([1, 0, 0, 1, 1], last=True)]
    frame_b = [frame_sync_word(), data_word([1, 0, 1, 0]), data_word([1, 1, 1, 0, 0, 0, 1]),
               data_word([0, 1, 1], last=True)]
    frame_c = [frame_sync_word(), data_word([0, 1]), data_word([1, 1, 0], last=True)]
    events = [(OP_CARRIER, 0, 1)]
    for word in frame_a:
        events.append((OP_WORD, 3000, word))
    for word in frame_b:
        events.append((OP_WORD, 25000, word))
    # each frame follows about 40 samples of CW after the last one
    for word in frame_c:
        events.append((OP_WORD, 48000, word))
    events.append((OP_CARRIER, 62000, 0))
    return dict(name="workload", pie=pie, segments=[dict(cfg=cfg, events=events, end=64000)])


def dsb25():
    pie = dict(tari=104, data1=182, pw=52, delim=52, rtcal=286, trcal=400)
    cfg = [(CTRL, 0x0)] + pie_regs(pie) + [(EDGE, 8 | (0xC0 << 8)), (CH_BASE, 0x08000000)]
    cfg += fir_writes(SHORT_MASK)
    cfg += edge_writes(CW_LEVEL, CW_LEVEL // 10, 8, 0xC0)
    cfg += lut_writes(PD_TAPS, soft_gain)
    frame = [frame_sync_word(), data_word([1, 0]), data_word([0, 1], last=True)]
    events = [(OP_CARRIER, 0, 1)]
    for word in frame:
        events.append((OP_WORD, 3000, word))
    events.append((OP_CARRIER, 38000, 0))
    return dict(name="dsb25", pie=pie, segments=[dict(cfg=cfg, events=events, end=40000)])


def cw():
    pie = dict(tari=26, data1=45, pw=13, delim=52, rtcal=71, trcal=85)
    cfg = [(CTRL, 0x1)] + pie_regs(pie) + [(EDGE, 4 | (0x10 << 8)), (CH_BASE, 0x08000000)]
    cfg += fir_writes(SHORT_MASK)
    cfg += edge_writes(CW_LEVEL, 0, 4, 0x10)
    cfg += lut_writes(PD_TAPS, soft_gain)
    frame = [frame_sync_word(), data_word([1, 0], last=True)]
    first = [(OP_CARRIER, 0, 1)]
    for word in frame:
        first.append((OP_WORD, 5000, word))
    first.append((OP_CARRIER, 18000, 0))
    # the segment ends once the carrier is off, as the bench waits for OFF
    # stale gain: rewrite the CW level's LUT words while the carrier is off
    index = CW_LEVEL >> 7
    rewrite = []
    for k in (index - 1, index, index + 1):
        rewrite.append((LUT + 4 * k, (q14(0.5) << 16) | q14(-0.1)))
    second = [(OP_CARRIER, 0, 1), (OP_CARRIER, 5000, 0)]
    # mixer ties: CW at 0x6000 through a mask of DC gain exactly 1, so that
    # env * sin is a tie whenever sin = 2 mod 4; G = 0.9 + j0.9 at the CW
    # index. A capture with DELAY 31 (the whole delay line) is armed at
    # cycle 3000 and compared with x(n) of the model
    level = 0x6000
    ties = fir_writes([0.5]) + edge_writes(level, 0, 4, 0x10) + [(CH_BASE, fcw(2.3e6))]
    index = level >> 7
    ties += [(LUT + 4 * index, (q14(0.9) << 16) | q14(0.9)), (LUT + 0x400 + 4 * index, 0)]
    third = [(OP_CARRIER, 0, 1), (OP_CAPTURE, 1500, 31), (OP_CARRIER, 6000, 0)]
    return dict(name="cw", pie=pie,
                segments=[dict(cfg=cfg, events=first, end=21000),
                          dict(cfg=rewrite, events=second, end=8192),
                          dict(cfg=ties, events=third, end=9000, tx_window=(1444, 1956))])


def hop():
    pie = dict(tari=26, data1=45, pw=13, delim=52, rtcal=71, trcal=85)
    step = fcw(500e3)
    cfg = [(CTRL, 0x4)] + pie_regs(pie) + [(EDGE, 4 | (0x10 << 8))]
    cfg += [(CH_BASE, fcw(-2.0e6)), (CH_STEP, step), (DWELL, 8000), (HOP, 3)]
    cfg += [(HOP_LIST + 0, 3), (HOP_LIST + 4, 7), (HOP_LIST + 8, 1), (HOP_LIST + 12, 5)]
    cfg += fir_writes(SHORT_MASK)
    cfg += edge_writes(CW_LEVEL, CW_LEVEL // 10, 4, 0x10)
    cfg += lut_writes(PD_TAPS, flat_gain)
    frame = [frame_sync_word(), data_word([1, 0, 1]), data_word([0, 1, 1, 0, 1], last=True)]
    events = [(OP_CARRIER, 0, 1)]
    for word in frame:
        events.append((OP_WORD, 12000, word))
    events.append((OP_CARRIER, 30000, 0))
    return dict(name="hop", pie=pie, segments=[dict(cfg=cfg, events=events, end=31500)])


def protocol():
    """Short PIE lengths; frames that start with DATA, kind 3, a 24-bit
    count, a late word (underrun), two frame ends in flight, a carrier drop
    inside a frame; EDGE_LEN 3 at a base that wraps; a full-scale low level
    and a mask gain above 1, so that PR-ASK negation and the filters
    saturate."""
    pie = dict(tari=8, data1=14, pw=4, delim=12, rtcal=22, trcal=30)
    cfg = [(EVENTS, 0x1F), (CTRL, 0x1)] + pie_regs(pie) + [(EDGE, 3 | (0xFE << 8)), (CH_BASE, 0x08000000)]
    cfg += fir_writes([0.3, 0.25, 0.2, 0.1])
    cfg += edge_writes(CW_LEVEL, -32768, 3, 0xFE)
    cfg += lut_writes(PD_TAPS, soft_gain)
    bits24 = [1, 0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 0, 0, 0, 1, 0, 1, 0, 0, 1, 1, 0, 1, 1]
    # a one-bit frame taken as soon as frame_a has left the encoder
    frame_a = [data_word([1, 0, 1, 1, 0]), (3 << 30) | (1 << 29) | (31 << 24) | 0x9ACE35,
               data_word([0], last=True)]
    frame_b = [frame_sync_word(), data_word([0, 1, 1])]
    late = [data_word([1, 1, 0, 1], last=True)]
    frame_c = [preamble_word(), data_word(bits24, last=True)]
    events = [(OP_CARRIER, 0, 1)]
    for word in frame_a:
        events.append((OP_WORD, 3000, word))
    for word in frame_b:
        events.append((OP_WORD, 16000, word))
    # released long after its slot: the frame ends and this word starts the next
    for word in late:
        events.append((OP_WORD, 26000, word))
    for word in frame_c:
        events.append((OP_WORD, 30000, word))
    # carrier request dropped while frame_c is still being sent
    events.append((OP_CARRIER, 32000, 0))
    reads = [STATUS, EVENTS, FCW]
    return dict(name="protocol", pie=pie, segments=[dict(cfg=cfg, events=events, end=46000, reads=reads)])


# a tone at fs/64 for the ADC, on channel number 0 of the lbt case
LBT_TONE = 3000


def lbt_adc():
    table = []
    for n in range(64):
        angle = 2.0 * math.pi * n / 64.0
        table.append((int(round(LBT_TONE * math.cos(angle))), int(round(LBT_TONE * math.sin(angle)))))
    return table


def lbt():
    """Listen before talk with hopping: the first entry is busy with the
    ADC tone, the next is clear; after the dwell the hop ramps down,
    listens on the next entry and ramps up again."""
    pie = dict(tari=26, data1=45, pw=13, delim=52, rtcal=71, trcal=85)
    cfg = [(EVENTS, 0x1F), (CTRL, 0x6)] + pie_regs(pie) + [(EDGE, 4 | (0x30 << 8))]
    cfg += [(CH_BASE, 1 << 26), (CH_STEP, 1 << 24), (DWELL, 9000), (HOP, 2), (LISTEN, 8),
            (THRESH, 4 << 20)]
    cfg += [(HOP_LIST + 0, 0), (HOP_LIST + 4, 2), (HOP_LIST + 8, 5)]
    cfg += fir_writes(SHORT_MASK)
    cfg += edge_writes(CW_LEVEL, CW_LEVEL // 10, 4, 0x30)
    cfg += lut_writes(PD_TAPS, flat_gain)
    frame = [frame_sync_word(), data_word([1, 0, 1, 1], last=True)]
    events = [(OP_CARRIER, 0, 1)]
    for word in frame:
        events.append((OP_WORD, 12000, word))
    events.append((OP_CARRIER, 36000, 0))
    reads = [STATUS, EVENTS, ENERGY, FCW]
    # the tone 50 kHz from the channel, threshold out of reach: clear, with
    # the energy of a tone in the passband
    near = [(EVENTS, 0x1F), (CTRL, 0x2), (CH_BASE, (1 << 26) - fcw(50e3)), (CH_STEP, 0),
            (THRESH, 0xFFFFFFFF)]
    listen = [(OP_CARRIER, 0, 1), (OP_CARRIER, 6000, 0)]
    # the same listen again, then with THRESH at the energy just read (busy:
    # at or above), then one above it (clear)
    seen = []

    def energy_read(model):
        seen.append(model.read_reg(ENERGY))
        return seen[-1]

    again = [(EVENTS, 0x1F), (THRESH, lambda model: energy_read(model) | 0xFFFFFFFF)]
    equal = [(EVENTS, 0x1F), (THRESH, energy_read)]
    # one above every energy read so far, which are all equal, since each
    # listen depends only on the samples since its start
    above = [(EVENTS, 0x1F), (THRESH, lambda model: max([energy_read(model)] + seen) + 1)]
    return dict(name="lbt", pie=pie, adc=lbt_adc(),
                segments=[dict(cfg=cfg, events=events, end=40000, reads=reads),
                          dict(cfg=near, events=listen, end=9000, reads=reads),
                          dict(cfg=again, events=listen, end=9000, reads=reads),
                          dict(cfg=equal, events=listen, end=9000, reads=reads),
                          dict(cfg=above, events=listen, end=9000, reads=reads)])


SCENARIOS = [workload, dsb25, cw, hop, protocol, lbt]


# reference model

def load_model():
    sys.path.insert(0, os.path.join(ROOT, "model"))
    try:
        import txdfe
    except ImportError:
        return None
    for name in ("Txdfe", "TxDfe", "TXDFE", "Top", "Model"):
        if hasattr(txdfe, name):
            return getattr(txdfe, name)
    return None


def fnv(value, word):
    return ((value ^ word) * 0x01000193) & 0xFFFFFFFF


def observed(outputs):
    return ((int(outputs["ctl_hop_pending"]) & 1) << 30
            | (int(outputs["ctl_frame_end"]) & 1) << 29
            | (int(outputs["ctl_cmd_ready"]) & 1) << 28
            | (int(outputs["dac_i"]) & 0x3FFF) << 14
            | (int(outputs["dac_q"]) & 0x3FFF))


def run_model(model_class, scenario):
    """Cycle t of a segment is the dsp_clk edge that first samples the
    carrier request; its outputs are those presented before that edge."""
    model = model_class()
    model.reset()
    expected = []
    cycle = 0
    adc = scenario.get("adc", [(0, 0)])
    for number, segment in enumerate(scenario["segments"]):
        # a value given as a function of the model is resolved here, once,
        # and written into the stimulus as a number
        for index, (address, data) in enumerate(segment["cfg"]):
            if callable(data):
                data = data(model) & 0xFFFFFFFF
                segment["cfg"][index] = (address, data)
            model.write_reg(address, data)
        while (cycle + 1) % ALIGN != 0:
            model.step(ctl_cmd_valid=0, ctl_cmd_data=0, ctl_carrier_on=0, adc_i=0, adc_q=0)
            cycle += 1
        expected.append((EXP_SEGMENT, 0, number))
        queue = [(c, d) for op, c, d in segment["events"] if op == OP_WORD]
        carrier_events = sorted((c, d) for op, c, d in segment["events"] if op == OP_CARRIER)
        carrier = 0
        pending_last = 0
        blocks = (segment["end"] + BLOCK - 1) // BLOCK
        value = 0x811C9DC5
        dac_value = 0x811C9DC5
        first_on = -1
        last_on = -1
        before = None
        for t in range(blocks * BLOCK):
            while carrier_events and carrier_events[0][0] <= t:
                carrier = carrier_events.pop(0)[1]
            valid = int(bool(queue) and queue[0][0] <= t)
            data = queue[0][1] if valid else 0
            if before is None:
                adc_i, adc_q = adc[t % len(adc)]
                before = model.step(ctl_cmd_valid=valid, ctl_cmd_data=data, ctl_carrier_on=carrier,
                                    adc_i=adc_i, adc_q=adc_q)
            outputs = before
            word = observed(outputs)
            if t < RAW_SAMPLES:
                expected.append((EXP_SAMPLE, t, word))
            # x(n) of cycle t at the predistorter's capture port
            window = segment.get("tx_window")
            if window and window[0] <= t < window[1]:
                nets = model.nets["predist"]
                expected.append((EXP_TX, t, ((nets["cap_i"] & 0xFFFF) << 16) | (nets["cap_q"] & 0xFFFF)))
            if outputs["ctl_frame_end"]:
                expected.append((EXP_FRAME_END, t, 0))
            if int(outputs["ctl_hop_pending"]) != pending_last:
                pending_last = int(outputs["ctl_hop_pending"])
                expected.append((EXP_HOP_PENDING, t, pending_last))
            if valid and outputs["ctl_cmd_ready"]:
                expected.append((EXP_ACCEPT, t, data))
                queue.pop(0)
            value = fnv(value, word)
            dac_value = fnv(dac_value, word & 0x0FFFFFFF)
            if outputs["dac_i"] or outputs["dac_q"]:
                if first_on < 0:
                    first_on = t
                last_on = t
            if t % BLOCK == BLOCK - 1:
                expected.append((EXP_HASH, t // BLOCK, value))
                expected.append((EXP_DAC_HASH, t // BLOCK, dac_value))
                value = 0x811C9DC5
                dac_value = 0x811C9DC5
            before = None
            cycle += 1
        # cycles with the carrier at the DAC port
        expected.append((EXP_WINDOW, max(first_on, 0), max(last_on, 0)))
        # registers read once the carrier is off
        if segment.get("reads"):
            while not model.nets["sched"]["carrier_off"]:
                model.step(ctl_cmd_valid=0, ctl_cmd_data=0, ctl_carrier_on=0, adc_i=0, adc_q=0)
                cycle += 1
            for address in segment["reads"]:
                expected.append((EXP_READ, address, model.read_reg(address)))
        expected.append((EXP_BLOCKS, 0, blocks))
        # the bench waits for OFF before the next segment's writes
        if number + 1 < len(scenario["segments"]) and not model.nets["sched"]["carrier_off"]:
            raise SystemExit("%s: segment %d ends before the carrier is off" % (scenario["name"], number))
    return expected


# files

def write_hex(path, entries, digits, label):
    with open(path, "w") as handle:
        handle.write("// generated by %s: %s\n" % (COMMAND, label))
        for op, cycle, data in entries:
            handle.write("%02x%08x%08x\n" % (op, cycle & 0xFFFFFFFF, data & 0xFFFFFFFF))


def stimulus(scenario):
    entries = []
    for index, (adc_i, adc_q) in enumerate(scenario.get("adc", [])):
        entries.append((OP_ADC, index, ((adc_i & 0x3FFF) << 14) | (adc_q & 0x3FFF)))
    for number, segment in enumerate(scenario["segments"]):
        for address, data in segment["cfg"]:
            entries.append((OP_APB_WRITE, address, data))
        entries.append((OP_SEGMENT, 0, number))
        for op, cycle, data in sorted(segment["events"], key=lambda event: event[1]):
            entries.append((op, cycle, data))
        entries.append((OP_SEGMENT_END, segment["end"], number))
    entries.append((OP_END, 0, 0))
    return entries


def main():
    os.makedirs(CASES, exist_ok=True)
    model_class = load_model()
    for build in SCENARIOS:
        scenario = build()
        name = scenario["name"]
        if model_class is None:
            expected = [(EXP_NO_REFERENCE, 0, 0)]
        else:
            expected = run_model(model_class, scenario)
        write_hex(os.path.join(CASES, name + "_stim.hex"), stimulus(scenario), 18,
                  "stimulus of the %s run" % name)
        expected.append((EXP_END, 0, 0))
        write_hex(os.path.join(CASES, name + "_exp.hex"), expected, 18,
                  "expected outputs of the %s run" % name)
        print("%s: %d segments, %s" % (name, len(scenario["segments"]),
                                        "no reference model" if model_class is None else "reference model"))


if __name__ == "__main__":
    main()
