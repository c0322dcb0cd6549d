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

# expected-output opcodes
EXP_END = 0x00
EXP_SEGMENT = 0x10
EXP_ACCEPT = 0x11
EXP_FRAME_END = 0x12
EXP_HOP_PENDING = 0x13
EXP_HASH = 0x14
EXP_SAMPLE = 0x15
EXP_BLOCKS = 0x16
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
        writes.append((EDGE_TABLE + 4 * ((base + k) % 256), (falling << 16) | rising))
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
    # stale gain: rewrite the CW level's LUT words while the carrier is off
    index = CW_LEVEL >> 7
    rewrite = []
    for k in (index - 1, index, index + 1):
        rewrite.append((LUT + 4 * k, (q14(0.5) << 16) | q14(-0.1)))
    second = [(OP_CARRIER, 0, 1), (OP_CARRIER, 5000, 0)]
    return dict(name="cw", pie=pie,
                segments=[dict(cfg=cfg, events=first, end=20000),
                          dict(cfg=rewrite, events=second, end=6000)])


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


SCENARIOS = [workload, dsb25, cw, hop]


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
    for number, segment in enumerate(scenario["segments"]):
        for address, data in segment["cfg"]:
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
        before = None
        for t in range(blocks * BLOCK):
            while carrier_events and carrier_events[0][0] <= t:
                carrier = carrier_events.pop(0)[1]
            valid = int(bool(queue) and queue[0][0] <= t)
            data = queue[0][1] if valid else 0
            if before is None:
                before = model.step(ctl_cmd_valid=valid, ctl_cmd_data=data, ctl_carrier_on=carrier,
                                    adc_i=0, adc_q=0)
            outputs = before
            word = observed(outputs)
            if t < RAW_SAMPLES:
                expected.append((EXP_SAMPLE, t, word))
            if outputs["ctl_frame_end"]:
                expected.append((EXP_FRAME_END, t, 0))
            if int(outputs["ctl_hop_pending"]) != pending_last:
                pending_last = int(outputs["ctl_hop_pending"])
                expected.append((EXP_HOP_PENDING, t, pending_last))
            if valid and outputs["ctl_cmd_ready"]:
                expected.append((EXP_ACCEPT, t, data))
                queue.pop(0)
            value = fnv(value, word)
            if t % BLOCK == BLOCK - 1:
                expected.append((EXP_HASH, t // BLOCK, value))
                value = 0x811C9DC5
            before = None
            cycle += 1
        expected.append((EXP_BLOCKS, 0, blocks))
    return expected


# files

def write_hex(path, entries, digits, label):
    with open(path, "w") as handle:
        handle.write("// generated by %s: %s\n" % (COMMAND, label))
        for op, cycle, data in entries:
            handle.write("%02x%08x%08x\n" % (op, cycle & 0xFFFFFFFF, data & 0xFFFFFFFF))


def stimulus(scenario):
    entries = []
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
        write_hex(os.path.join(CASES, name + "_stim.hex"), stimulus(scenario), 18,
                  "stimulus of the %s run" % name)
        if model_class is None:
            expected = [(EXP_NO_REFERENCE, 0, 0)]
        else:
            expected = run_model(model_class, scenario)
        expected.append((EXP_END, 0, 0))
        write_hex(os.path.join(CASES, name + "_exp.hex"), expected, 18,
                  "expected outputs of the %s run" % name)
        print("%s: %d segments, %s" % (name, len(scenario["segments"]),
                                        "no reference model" if model_class is None else "reference model"))


if __name__ == "__main__":
    main()
