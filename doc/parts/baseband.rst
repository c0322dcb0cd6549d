Baseband chain
--------------

The baseband chain turns command words into a real envelope at fs. The encoder
produces one 16-bit sample per 32 cycles, the mask filter shapes it at the same
rate, the halfband doubles the rate to fs/16 and the CIC interpolates by 16 to
one sample per cycle. Every unit runs on dsp_clk behind its own clock gate,
which is driven by a register that follows run_en one cycle late and is forced
on while srst is high, so the gated flip-flops see the synchronous reset.

Encoder
~~~~~~~

A 5-bit phase counter runs on the free clock from the end of reset and is
never stopped. It paces one envelope sample per period of 32 cycles, and the
rest of the encoder, the symbol engine, works behind the gate.

=====  ===========================================================
Phase  Action
=====  ===========================================================
0      the engine steps to the next sample (the tick)
1      edge table address into the macro input registers
2      the macro reads
3      read data register
4      envelope register
5      env_valid; cmd_ready in a ready slot, the word is taken here
=====  ===========================================================

A symbol of length L is high for L - PW samples and then low for PW samples.
Its falling edge starts at the first low sample, its rising edge at the first
high sample of the next symbol. For an edge the engine reads word
EDGE_BASE + k of the edge table, k = 0 to EDGE_LEN - 1, and takes bits 31:16
on a falling edge and bits 15:0 on a rising one. After the edge it holds the
last value read, so the flat low level is the last falling value and the flat
high level, which is also the CW level, is the last rising value
EDGE_TABLE[EDGE_BASE + EDGE_LEN - 1][15:0]. Table values are signed Q1.15. No
reads are made while a level is held.

A PREAMBLE sends delimiter, data-0, RTcal and TRcal, a FRAME_SYNC delimiter,
data-0 and RTcal. The delimiter is a symbol with no high part. A DATA word
sends ``count`` + 1 bits (24 for counts of 23 and more), bit ``count`` first,
with data-1 lasting DATA1 samples and data-0 lasting TARI samples. After the
last symbol of a frame the envelope returns to the CW level through one more
rising edge, the final rising edge.

In PR-ASK the sign of the envelope turns at the end of every falling edge that
runs to completion, delimiters included, so the next symbol has the opposite
polarity. The sign is carried through CW and the ramp down and is made
positive again in OFF. Negation saturates -32768 to 32767. With CTRL.PR_ASK
clear the sign stays positive.

The edge table must satisfy EDGE_LEN <= PW and EDGE_LEN <= L - PW for every
symbol, and every symbol must be at least 2 samples long. The delimiter must
be at least EDGE_LEN samples. Outside these rules the newer edge takes over at
its first sample and a cut falling edge turns no sign.

Command words and ready slots
.............................

ctl_cmd_ready is high for one cycle, at phase 5, in a ready slot:

* in a frame, in the sample before the last sample of the word's last symbol,
  as long as that word is not marked ``last``;
* in CW with no frame in progress, no word waiting, carrier_req high and
  hold_frames low, in every sample.

A word taken in a slot produces its first sample two samples later, so the
accepting edge is always 64 cycles before env_valid of the word's first
sample. In a frame this continues the envelope without a gap. A word taken in
CW starts a frame, and a DATA word then starts it without a delimiter.

If no word is valid in a frame's slot, underrun pulses for one cycle (the
cycle after the slot), the current symbol closes with the final rising edge,
and the next word taken starts a new frame.

cmd_ready also needs run_en to have been high for a whole sample period, from
one tick to the next and on to the slot, and run_en high in the cycle before
the slot, so that the gate is open on the accepting edge. The scheduler should
raise run_en when ctl_cmd_valid rises while the encoder is gated.

Carrier ramps
.............

When carrier_req is high in OFF, the engine ramps up through the rising field
of EDGE_BASE + 64 + k, k = 0 to EDGE_LEN - 1, then enters ON with one read of
the CW level. In ON with no frame and no word waiting, a low carrier_req
starts the ramp down through the falling field of EDGE_BASE + 64 + k, and
after it the envelope is 0. A ramp always completes. Table addresses wrap at
256.

Outputs
.......

===============  =========================================================
Output           Meaning
===============  =========================================================
env, env_valid   sample Q1.15, loaded at phase 4; env_valid at phase 5
cmd_ready        ready slot, one cycle at phase 5
frame_busy       a word has been taken and its frame has not yet finished
                 its final rising edge; falls at the tick after the last
                 sample of that edge
frame_last_edge  one cycle with env_valid of the first sample of the final
                 rising edge
underrun         one cycle, the cycle after a frame slot with no word
ramp_state       0 OFF, 1 ramp up, 2 ON, 3 ramp down; changes at the tick
===============  =========================================================

The edge table is an sram_256x32 instance, ``u_edge_ram``. Its input
registers take the table port on tbl_req and the engine's reads at phase 1
otherwise; tbl_rvalid follows tbl_req by three cycles. The macro input
registers, the read data register and their control sit behind a second clock
gate that opens for run_en, a table request or an access in flight, so the
table can be loaded while the encoder is gated. A_MEN is high only for the
cycle of an access.

The free clock holds 15 flip-flops: the phase counter, the gate enable, two
wake-up flags, cmd_ready, the table acknowledge pipeline and the three
one-cycle outputs. The one-cycle outputs are qualified by the gate enable, so
none of them can stay high while the gate is shut.

Mask filter
~~~~~~~~~~~

The mask filter is a 64-tap linear-phase FIR at fs/32:

  y(n) = sat16(round(sum over k = 0 to 31 of c(k) (x(n-k) + x(n-63+k)), 15 bits))

The 32 coefficients are Q1.15 registers written through coef_we, coef_addr
and coef_wdata and read back combinationally on coef_rdata. After reset
c(31) is 0x4000 and all others are 0, which averages the two centre samples.
The coefficient registers have a clock gate of their own that opens only for a
write or reset, so they can be written while the filter is gated.

The 64 samples of history are registers, shifted on din_valid. Each input
starts 32 steps on one multiplier. Step k reads x(n-k) and x(n-63+k) through
two 32-way multiplexers, pre-adds the pair (17 bits), multiplies it by the
low coefficient byte (unsigned) and by the high byte (signed) as two 17x9
products, and adds both, the high product weighted by 2^8, to one 38-bit
accumulator. After the last step the sum is rounded by 15 bits and saturated
to 16 bits, and the result waits in a 16-bit register for its output cycle,
so the accumulator is free for the next input. The result is exact, so the
model's plain product sum gives the same output.

Reset does not clear the history registers. A count of the inputs since
reset, which stops at 64, makes every entry not yet written read as zero, so
the output is that of a cleared history.

dout_valid comes 38 cycles after din_valid, for the output whose newest input
is that sample. The group delay is 31.5 samples (1008 cycles).

Halfband
~~~~~~~~

The halfband interpolates by 2 with a 15-tap filter whose odd phase is 1
(a plain delay) and whose even phase has the symmetric coefficients

  1225, -245, 49, -5 (over 2^11)

applied to the pairs nearest to the midpoint outward. They are the
maximally flat (Lagrange) halfband of this length, built from shifts and adds.
Each side sums to 1024, so the DC gain is exactly 1.

At fs/16 = 8.3125 MHz the passband deviation is below 0.0001 dB up to
416 kHz and below 0.02 dB up to 831 kHz. Images of signals up to 416 kHz are
rejected by at least 98.5 dB and of signals up to 831 kHz by at least
52.8 dB.

For every input the halfband puts out two samples 16 cycles apart: first the
sample four inputs back, unchanged, then the midpoint between it and the next
newer one, rounded by 11 bits and saturated to 16 bits. dout_valid comes 2 and
18 cycles after din_valid. An input appears as a plain output with the fourth
input after it, 130 cycles after its own din_valid, which is also the group
delay (7 samples at fs/16 plus the 2-cycle pipeline).

The midpoint is built between the two outputs by one pre-adder and one 28-bit
accumulator, by Horner's rule over the 14 shift-add terms of the four
coefficients (1225 = 2^10 + 2^7 + 2^6 + 2^3 + 1, -245 = -2^8 + 2^3 + 2^1 + 1,
49 = 2^5 + 2^4 + 1, -5 = -2^2 - 1). The accumulator starts at weight 2^10
and, one cycle per term, doubles when the weight drops and adds or subtracts
one symmetric pair; 15 cycles, one of them with no term at 2^9, bring it to
weight 1. As in the mask filter, reset does not clear the eight-sample
history; a count of the inputs since reset makes the entries not yet written
read as zero.

CIC
~~~

The CIC interpolates by 16 with four combs at fs/16 and four integrators at
fs. The combs are exact (17 to 20 bits) and run one after another in the four
cycles after din_valid. Their output enters the first integrator for one cycle
in sixteen. The integrators are 28 bits wide, wrap, and each adds the
previous integrator's register, so the cascade is one adder deep per cycle.
The gain is 16^4 / 16 = 2^12, and the output is

  dout = sat16(round(integrator 4, 12 bits))

The impulse response is 61 cycles long and all positive, so the output is
bounded by the input range and 28 bits hold it. An input first reaches dout 9
cycles after its din_valid, and the centre of its response is 39 cycles after
it.

Latency
~~~~~~~

The chain is linear-phase, so its response to a sample is symmetric and has a
centre at a whole cycle. The figures below, checked on an impulse, give that
centre.

=======================================  ======  ============================
Path                                     Cycles  Remark
=======================================  ======  ============================
encoder, accepting edge to env_valid     64      first sample of the word
mask_fir, din_valid to dout_valid        38      plus 1008 group delay
halfband, din_valid to first dout_valid  2       plus 128 group delay
cic, din_valid to response centre        39      first effect after 9
env_valid to cic dout centre             1215    38 + 1008 + 130 + 39
accepting edge to cic dout centre        1279    64 + 1215
=======================================  ======  ============================

The response of the whole chain to one env sample spans cycles 78 to 2352
after its env_valid.

Power states
~~~~~~~~~~~~

===========  ============================================================
State        Baseband chain
===========  ============================================================
MOD          all four units run; the encoder reads the edge table during
             edges and ramps
CW           gated once settled; the phase counter and ready slots still
             run, and a valid word calls for run_en
LISTEN, OFF  gated; env is 0 and the chain has settled to 0; the edge
             table and the coefficients can be written
===========  ============================================================

Gating in CW changes no output sample. Once the envelope has been constant
for the length of the chain's response, every stage is at a steady state:
the mask and halfband histories hold one value, the comb outputs are 0, the
first three integrators are 0 and the fourth holds 2^12 times the input. The
clock gate freezes these registers and the CIC output register with them, so
the held output is the value the running chain would produce. A stage that
is stopped in the middle of its sequence completes it later with the same
values, and a missed input sample equals the ones held. After the gate opens
the next din_valid restarts each sequence at its normal time.

For this the scheduler must keep the chain running until the envelope has
been constant for 2,400 cycles, counted from the later of ramp_state turning
to 2 and frame_busy falling, and must run the chain whenever the encoder runs.
The four units may share one run_en.
