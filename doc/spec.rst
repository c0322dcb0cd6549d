txdfe specification
===================

The transmit digital front end ``txdfe`` is the whole transmit path of a
dense-reader-mode UHF RFID reader. Command words from the protocol controller
enter on the west edge, are encoded into PIE symbols, shaped, filtered and
interpolated to one sample per clock, mixed onto the hop channel, predistorted
and leave on the east edge as 14-bit I/Q for the DAC. The feedback ADC enters on
the east edge for capture and for listen-before-talk. A host loads tables and
registers over APB3 on the north edge.

The block is implemented flat as one level, ``txdfe``, on IHP SG13G2 with four
SRAM macros at ``PD_TAPS`` = 2 (five with 3). It was planned at about 31,000
placed cells, and the netlist of release 2.1's final layout holds 58,796
instances, fill aside, 812 of them spare cells and 16 the tie cells of the
metal revision (run route-10); a figure below that names an earlier run was
measured on that run's layout. Ports and registers are specified in the interface document; this
document covers the architecture, rates, arithmetic, latencies, power states,
resets, floorplan and clocking.

Clocks and modes
----------------

========  ==================  ============================  ======================
Clock     Frequency           Source pin                    Logic
========  ==================  ============================  ======================
dsp_clk   133 MHz (7.518 ns)  east edge, beside the DAC     everything but the
                                                            APB slave
apb_clk   50 MHz (20 ns)      north edge                    APB slave and its half
                                                            of the handshake
========  ==================  ============================  ======================

The two clocks are asynchronous. There are no generated clocks. Every lower
sample rate runs on dsp_clk with a clock enable and a clock gate, and every
path inside dsp_clk is single-cycle.

Timing modes are ``func`` and ``shift``. In ``func`` test_mode and scan_en are
0 by case analysis. In ``shift`` only test_mode is 1 by case analysis, and
scan_en stays free with its 16 ns tester budget, so the shift paths, the
scan-enable tree and the clock gates' test enables are all timed. Both clocks
run at 25 MHz (40 ns) in ``shift``. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps. The slow corner is slow_1p08V_125C; hold is also closed
at fast_1p32V_m40C.

Data path and rates
-------------------

fs is 133 MHz. The baseband envelope is real (DSB-ASK and PR-ASK are both
amplitude modulations), so one lane runs up to the mixer, which produces the
complex sample.

==========  ================  ==============================================
Unit        Rate              Function
==========  ================  ==============================================
encoder     fs/32             PIE symbols from 32-bit command words, 16-bit
                              envelope, edge shapes from the edge table
mask_fir    fs/32             64-tap symmetric FIR, 32 programmable 16-bit
                              coefficients, one time-shared multiplier
halfband    fs/32 to fs/16    fixed-coefficient halfband, interpolation by 2
cic         fs/16 to fs       four-stage CIC, interpolation by 16
nco         fs                32-bit phase accumulator, 16-bit cos and sin
mixer       fs                real envelope times cos and sin
predist     fs                PD_TAPS memory taps, one 256x32 LUT each
capture     fs                aligned transmit and ADC pairs into 256x64
energy      fs/4, fs/128      own phasor, channel mixer, CIC, channel filter,
                              I^2+Q^2
sched       fs                carrier state machine, hop list, timers, gates
regs        dsp_clk           register file and table access
apb_bridge  apb_clk           APB3 slave and the request/acknowledge handshake
==========  ================  ==============================================

Arithmetic
~~~~~~~~~~

Arithmetic is two's complement. Every width reduction rounds to nearest with
ties away from zero and then saturates to the output width. For a value ``v``
shifted right by ``s`` bits this is ``floor((|v| + 2^(s-1)) / 2^s)`` with the
sign of ``v`` restored. Saturation clamps to the most positive and most
negative codes of the output width. The reference model in ``model/`` applies
the same rules at the same points, so the DAC samples are bit-exact.

Samples are signed fractions: a 16-bit sample is Q1.15, a 14-bit DAC sample
Q1.13, and a predistorter gain Q2.14 (range -2 to just under 2).

Fixed latencies
~~~~~~~~~~~~~~~

=====================================================  ========  ===========  ==============
Path                                                   Cycles    Limit        Routed netlist
=====================================================  ========  ===========  ==============
mixer input register to DAC port                       7         at most 9    7
accepting edge of a command word to the DAC port       1,287     constant     1,287
(L_CMD, to the centre of the word's first sample)
encoder output of the final rising edge's first        1,223     constant     1,223
sample to ctl_frame_end
=====================================================  ========  ===========  ==============

The last column was measured on the routed netlists of release 1.0 (run
route-06) and release 1.1 (run power-07), with the same figures, by the
project's latency script, which runs the workload and CW
benches on it. Because the interpolators spread each fs/32 envelope sample over many output
samples, a sample's arrival at the DAC port is taken as the centre of its
impulse response there. Every word of a frame has the same L_CMD, first or
not. The derivation of each number is in the unit sections below.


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
reads are made while a level is held, and EDGE_LEN or EDGE_BASE written then
applies from the next edge.

A PREAMBLE sends delimiter, data-0, RTcal and TRcal, a FRAME_SYNC delimiter,
data-0 and RTcal. The delimiter is a symbol with no high part. A DATA word
sends ``count`` + 1 bits (24 for counts of 23 and more), bit ``count`` first,
with data-1 lasting DATA1 samples and data-0 lasting TARI samples. After the
last symbol of a frame the envelope returns to the CW level through one more
rising edge, the final rising edge.

In PR-ASK the sign of the envelope turns at the end of every falling edge that
runs to completion, delimiters included, so the next symbol has the opposite
polarity. The sign is carried through CW and the ramp down and is made
positive again in OFF. Negation saturates -32768 to 32767. Clearing
CTRL.PR_ASK stops the turns, and a negative sign is kept until OFF.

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
  hold_frames low (each as it stands in phase 4), in every sample.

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

Full-rate datapath
------------------

Three units run at fs and form the complex transmit sample. The NCO turns a
32-bit phase into cos and sin, the mixer multiplies the real envelope by them,
and the predistorter applies the memory taps and drives the DAC port. The
cycle numbers below are those of the mixer-to-DAC window, where cycle 0 is the
mixer input register. Each unit registers its run_en once and drives its own
clock gates from that copy, with srst added to every gate enable so that the
gated registers reset.

NCO
~~~

The phase register advances by the increment every cycle while the unit runs.
``fcw_load`` loads a new increment without touching the phase, so a retune is
phase-continuous, and ``phase_clear`` sets the phase to 0. The NCO is gated in
LISTEN; the energy detector has a phasor of its own.

cos and sin come from a CORDIC in rotation mode. The phase is rounded to
22 bits, the nearest multiple of 90 degrees selects the start vector and the
residual angle (within 45 degrees) is removed by 16 micro-rotations, two per
pipeline stage. x and y are 20 bits with 4 guard bits and the angle is 21 bits.
The shifted terms of each micro-rotation are rounded like every other
reduction. The start vector is 318356, so the peak of cos_out and sin_out is
32766. Over all 2^22 rounded phases the error against 32766 cos(phase) is at
most 1.7 LSB and 0.5 LSB rms; note that phase 0 gives cos 32766 and sin -1.
The reference model's ``cossin(phase)`` gives these values bit-exactly and is
also used by the CW fold.

A token travels down the pipeline with every new phase and opens the clock of
the next stage only, so while the unit runs every stage is clocked every
cycle. The increment register has a gate of its own, open only for ``fcw_load``.

The first micro-rotation has no shift, so its direction, the quarter turn it
leads to and its residual angle are computed with the quadrant and registered
in the first stage; the next stage only selects one of the four quarter turns
of (a, b) = (x - y, x + y) of the start vector, (START, START) for the
constant. The results are those of ``cossin`` bit for bit.

In the CW fold the NCO forms the transmit tone itself. A phase taken while
``fold`` is high rotates the fold vector C (``fold_vec``, 20-bit x and y from
the predistorter) instead of the constant start vector; its four quarter
turns (a, b, -a, -b) are registered on the first folded phase. A mode bit
travels down the pipeline with the phase, and a folded result leaves on
cos_out/sin_out rounded by 5 bits and saturated to 14 bits, sign-extended, with
``fold_out`` high:

  fold sample = sat14(round(rot(C, phase) >> 5))

The reference model's ``fold_rotate(phase, x, y)`` gives these values
bit-exactly. With ``|Re C|`` and ``|Im C|`` at most 225,000 (``|C|`` < 318,356, the
constant's magnitude) no register of the pipeline can overflow; the largest
value seen over random phases at that limit is 523,996 of 524,287.

===============================================  ====================================
Event                                            Effect
===============================================  ====================================
phase register holds p in cycle c                cos_out, sin_out = cossin(p) in
                                                 cycle c + 10
``phase_clear`` in cycle c                       phase 0 in cycle c + 1, then
                                                 m x fcw in cycle c + 1 + m
``fcw_load`` in cycle c                          the edge ending cycle c still adds
                                                 the old increment, the new one is
                                                 added from the edge ending c + 1
``run_en`` high in cycle c                       the phase advances at the edge
                                                 ending cycle c + 1
``fold`` in cycle c                              the phase of cycle c leaves as a
                                                 folded sample in cycle c + 10, with
                                                 ``fold_out``
===============================================  ====================================

A dsp reset clears the phase and the increment. Because every stage is clocked
during reset, the pipeline holds cossin(0) = (32766, -1) when srst falls.

Mixer
~~~~~

The envelope, cos and sin are registered in cycle 0, and the registered
envelope is the ``env0`` output that indexes the LUTs. The products are formed
in cycle 1 as 16x8 partial products (cos and sin split into a signed high byte
and an unsigned low byte) because a whole 16x16 product does not fit one cycle
at the slow corner. In cycle 2 the partial products are added with the
rounding constant, shifted right by 15 and saturated:

  xi = sat16(round(env cos >> 15)),  xq = sat16(round(env sin >> 15))

The sign of each product is known from its operands, so the constant is
2^14 - 1 for a negative product and 2^14 otherwise, which gives ties away from
zero in one adder. Only -32768 x -32768 saturates. The mixer runs in MOD and
CW and is gated in LISTEN and OFF, and while the CW fold sends the NCO's
samples to the DAC port (its run_en is en_mixer and not the predistorter's
``mix_stop``); it has no reset of its own beyond the gate enable, and its
pipeline flushes during srst.

Predistorter
~~~~~~~~~~~~

Tap k multiplies x(n - k) by the gain that LUT k holds for the envelope of
sample n - k. The index and the tx_on flag of each sample travel down a short
line, so LUT k is addressed with the index of sample n - k in the cycle in
which sample n is at the mixer input, and the x operand register of tap k is
loaded from that of tap k - 1. Every tap therefore delivers p_k(n - k) in
cycle 5 and one adder forms the tap sum.

=====  ====================================================================
Cycle  Register
=====  ====================================================================
0      mixer input; LUT index ``min(255, |env0| >> 7)`` and read decision
1      macro address and enable registers of each LUT
2      macro access; mixer output x(n)
3      LUT read data (straight from A_DOUT); x operand registers, cap_i/cap_q
4      eight 16x8 partial products per tap
5      p_k(n - k), 33 bits, real and imaginary
6      tap sum bits 34:16 and the rounding carry
7      DAC port register: increment, saturation to 14 bits, tx_on
=====  ====================================================================

From the mixer input register to the DAC port the latency is 7 cycles. The
output is

  y(n) = sat14(round(sum over k of g_k(n - k) x(n - k), 16 bits))

where a tap whose sample n - k was not sent with tx_on counts as zero. tx_on
belongs to the sample whose envelope is at ``env0`` in the same cycle, and the
DAC port shows 0 for every sample sent with tx_on low. cap_i/cap_q are x(n)
in cycle 3, four cycles before y(n) reaches the DAC port.

A LUT is read in cycle 0 for a sample sent with tx_on unless its held gain is
valid and the index equals the one last read, in which case A_MEN stays low
and the read-data register keeps its value. The valid flag of LUT k is set by
a read and cleared by srst, by ``lut_clear`` (in any cycle it is high) and by
any table access to LUT k. The first sample after carrier-on, and the first
after a LUT write, therefore always reads. Each LUT has its own clock gate,
open only around an access, so the macros and their input registers are idle
while the index repeats.

The table port follows the common protocol. A request in cycle t loads the
macro input registers of LUT ``tbl_sel`` at the edge ending t, the macro
accesses at the edge ending t + 1, and ``tbl_rvalid`` is high in t + 3 with
``tbl_rdata``. For a write ``tbl_rdata`` has no meaning. A table request takes
priority over a read of the same LUT in the same cycle, which the carrier
state rules out.

CW fold
~~~~~~~

With the envelope constant the taps fold into one gain
G = sum over k of g_k e^(-jkw), where w is the phase increment given on
``fcw``, and the output becomes a pure tone y(n) = G x(n) = C p(n), with
C = G env and p(n) the NCO phasor. The NCO's CORDIC rotates any start vector,
so in the fold it rotates C and its samples go to the DAC port; the mixer, every
tap, the tap sum and the LUTs stop.

G and C are computed by a small serial datapath while all taps keep running.
For each k >= 1 it forms the phase k x fcw, runs the NCO's 16 micro-rotations
one per cycle to get cos and sin exactly as ``cossin`` gives them, and
multiplies g_k by (cos - j sin) one bit of cos and sin per cycle, most
significant bit first. The products are summed at full precision, g_0 is
added, and the sum is rounded by 15 bits to Q2.14. Each tap
takes 34 cycles and G is ready after 34 (PD_TAPS - 1) + 3 cycles. The same
bit-serial multiplier then forms, with the held envelope env0,

  E = round(env START >> 15)  (16 steps),  C = round(G E >> 15)  (20 steps)

so that the tone, rounded by 5 bits, has the amplitude of G x(n) >> 16. The
fold is taken only when both parts of the rounded G lie within Q2.14 (-2 to
2 - 2^-14) and ``|Re C|`` and ``|Im C|`` are at most 225,000, which holds for
every tone up to 1.41 times the DAC's full scale. Otherwise the hold keeps the
full tap sum, so a hotter carrier, or taps whose sum leaves Q2.14 (g_0 = 1.5
and g_1 = 0.8 at w = 0 give G = 2.3), is never folded. The whole computation takes C_F = 34 (PD_TAPS - 1) + 42 cycles
(76 for two taps, 110 for three).

The NCO marks each folded result with ``fold_out``, one cycle before the
sample's cycle 0, and a mode bit follows each sample down the predistorter's
pipeline. A folded sample waits seven cycles in a ring of seven registers, one
of which is written per cycle, and is loaded into the DAC port register in
cycle 6, so it reaches the DAC port in cycle 7 like any other sample. The
first PD_TAPS - 1 unfolded samples after a fold have no x(n - k) for k >= 1
(those samples were folded), so tap 0 takes G for them and the other taps are
left out of their sum, as in the fold before; every later sample takes the
full tap sum. The taps, the tap sum register and the x operand registers are
clocked while any unfolded sample is in cycles 2 to 5, and the mixer stops 11
cycles after the first folded phase and restarts in the cycle after the fold
request falls.

The times below count from the first cycle r in which cw_hold is high and the
first cycle f in which it is low again. "Cycle 0 in" names the cycle in which
the sample's envelope is at the mixer input register.

=======================================  ===================  ===================
Event                                    PD_TAPS = 2          PD_TAPS = 3
=======================================  ===================  ===================
G, E and C computed                      cycles r+1 to r+76   cycles r+1 to r+110
fold request to the NCO (``nco_fold``)   from r + 78          from r + 112
first folded sample, cycle 0 in          r + 89               r + 123
first folded sample at the DAC port      r + 96               r + 130
mixer stopped (last edge)                r + 89               r + 123
fold request falls                       f + 1                f + 1
last folded sample, cycle 0 in           f + 11               f + 11
first sample with G on tap 0, cycle 0    f + 12               f + 12, f + 13
first full-sum sample, cycle 0 in        f + 13               f + 14
first full-sum sample at the DAC port    f + 20               f + 21
=======================================  ===================  ===================

The gains g_k are taken from the read-data registers during the multiply
steps (from cycle r + 19) and g_0 in cycle r + 35 (r + 69), so the reads at the
constant envelope have long landed. A ``retune`` pulse, or cw_hold falling,
while G and C are being computed abandons the computation, which starts again
while cw_hold is high and retune low. A retune while folded leaves the fold as
cw_hold falling does. Because the NCO must switch back to cos and sin for the
samples after the fold, and a phase takes 11 cycles to reach the mixer input,
the folded, G-only and full-sum samples must all see the held envelope and
increment up to the first full-sum sample: the scheduler lowers cw_hold at
least 11 + PD_TAPS cycles (13 or 14) before any change of envelope or
increment reaches the mixer input. It does so by 40 cycles or more in every
case (WAKE_CYCLES, and a command word's latency).

A capture needs x(n), which the fold does not form. While capture is busy the
fold request stays low, so a capture armed during a fold leaves it as cw_hold
falling would (cw_hold stays high and G and C are kept), and the fold is taken
again in the cycle after busy falls. The capture's run_en is en_capture and
``cap_run``, which is low while the sample in cycle 3 is folded, so a capture
armed in the fold waits, with its delay line empty, until x(n) is live again:
its first word comes up to 15 cycles later than a + 1 + DELAY. The DAC
samples around such a capture therefore depend on the cycle of its arm.

The folded tone is formed with the NCO amplitude of 32766 and rounded twice
(E and C, then the rotation), so a folded sample can differ from G x(n) by one
DAC step; the full tap sum differs from G x(n) by about 10^-4 of ``|g_k|`` for
k >= 1. The reference model folds at the same cycles and rounds the same way,
so the DAC samples are bit-exact.

Power states
~~~~~~~~~~~~

===========  ==============================================================
State        Clocked
===========  ==============================================================
MOD          NCO, mixer, all taps, LUTs on every new index
CW, folded   NCO (rotating C), one register of the ring per cycle, the
             predistorter's control, mode line and DAC port; mixer, taps,
             tap sum and LUTs stopped
CW, before   NCO, mixer, all taps, no LUT reads (index repeats); the fold
the fold     datapath only while G and C are computed
LISTEN       nothing: NCO, mixer and predistorter gated
OFF          nothing, but the predistorter's control and one LUT for four
             cycles per table access
===========  ==============================================================

The predistorter's main gate stays open while run_en, tx_on or any tx_on flag
in its pipeline is high, so the DAC port reaches 0 even if run_en falls with
tx_on. The sched unit should raise en_nco, en_mixer and en_predist at least
two cycles before the first sample they carry, since run_en is registered
before it opens a gate.

Reset values
~~~~~~~~~~~~

=====================================  ======================================
Register                               After srst
=====================================  ======================================
dac_i, dac_q                           0 from the first edge with srst high
tbl_rvalid, macro enables, held-gain   0
valid flags
fold state, fold request, mode line    full tap sum, low, all unfolded
NCO phase and increment                0
cos_out, sin_out                       32766, -1 (pipeline flushed in reset)
=====================================  ======================================

The datapath registers have no reset. Their contents before the first sample
never reach the DAC port because of the tx_on flags.

Scheduler, listening and capture
--------------------------------

The scheduler ``sched`` runs the carrier. It samples ctl_carrier_on and
ctl_cmd_valid into registers, steps a state machine, times the dwell on each
channel, keeps the hop list and raises the gate enable of every other unit.
The energy detector ``energy`` measures the channel under test in LISTEN,
``adc_port`` holds the feedback ADC samples, and ``capture`` stores aligned
transmit and ADC pairs for predistortion training. All four run on dsp_clk
with the synchronous reset.

Carrier states
~~~~~~~~~~~~~~

STATUS.STATE is a decode of an internal state. LISTEN and RAMP_UP each begin
with a tuning part, in which the phase increment of the channel is computed,
and RAMP_DOWN ends with a flush of the transmit chain.

==========  =====  ===========  ==================================================
Internal    STATE  Leaves to    Condition
==========  =====  ===========  ==================================================
OFF         0      LTUNE        ctl_carrier_on high and LBT_EN set
                   UTUNE        ctl_carrier_on high and LBT_EN clear
LTUNE       1      LRUN         increment ready: load it, clear the NCO phase,
                                pulse energy_start
                   OFF          ctl_carrier_on low
LRUN        1      UTUNE        energy_done with the channel clear (lbt_clear)
                   LTUNE        energy_done with the channel busy (lbt_busy); the
                                next hop list entry when HOP_EN is set
                   OFF          ctl_carrier_on low
UTUNE       2      RAMP         increment ready: load it, clear the NCO phase
RAMP        2      CW           ramp_state = 2 (on); hop_done if a hop was pending
CW          3      MOD          frame_busy
                   DOWN         ctl_carrier_on low, or a hop pending with LBT_EN
                                set once the frame has ended at the DAC port,
                                after the wake time
MOD         4      CW           frame_busy low
DOWN        5      FLUSH        ramp_state = 0 (off)
FLUSH       5      LTUNE        FLUSH_CYCLES elapsed, a hop pending, LBT_EN set and
                                ctl_carrier_on high; the next hop list entry
                   OFF          FLUSH_CYCLES elapsed otherwise
==========  =====  ===========  ==================================================

The state machine leaves OFF on the edge after the one that samples
ctl_carrier_on high, so STATE is still 0 in the cycle in which a table request
is made against that edge. A carrier request that is high in OFF starts the
carrier, so one raised again during RAMP_DOWN restarts it once OFF is reached.
A hop with LBT_EN clear is made inside CW: the hold is released, and after the
wake time the next entry is tuned and loaded with nco_fcw_load and a retune
pulse to the predistorter, phase-continuously. A pending hop, with LBT_EN set
or clear, begins only once the frame has ended at the DAC port: frame_busy is
low and no ctl_frame_end is still to come (see the frame end below).

Every output is a register. The gate enables follow the next state:

===========  ===  ======  =======  ======  ===  =======  =========  ======
Output       OFF  LISTEN  RAMP_UP  CW      MOD  CW hold  RAMP_DOWN  TX_LAG
===========  ===  ======  =======  ======  ===  =======  =========  ======
en_encoder   0    0       1        1       1    0        1          1
en_chain     0    0       1        1       1    0        1          1
en_nco       0    0       1        1       1    1        1          1
en_mixer     0    0       1        1       1    1        1          1
en_predist   0    0       1        1       1    1        1          1
en_adc       0    1       1        1       1    1        1          1
en_capture   0    0       1        1       1    1        1          0
en_energy    0    1       0        0       0    0        0          0
tx_on        0    0       1        1       1    1        1          0
carrier_req  0    0       RAMP     1       1    1        0          0
cw_hold      0    0       0        0       0    1        0          0
===========  ===  ======  =======  ======  ===  =======  =========  ======

carrier_req rises on the entry to RAMP, after the tuning part of RAMP_UP.
The last column is the TX_LAG of 4 cycles after tx_on falls, in which the
mixer, the predistorter and the NCO keep their clocks while the DAC port
register clears. lut_clear is a one-cycle pulse in the first cycle with tx_on
low. listen_stb is high one cycle in four in LISTEN, first in the fourth cycle
of LISTEN. hold_frames and ctl_hop_pending are the same
register. carrier_off is high exactly in OFF, and fcw_now and nco_fcw are the
increment in use.

CW hold
~~~~~~~

Once CW has lasted CHAIN_SETTLE cycles with no command word waiting, the
scheduler sets cw_hold and lowers en_encoder and en_chain. The encoder's
sample counter runs on, and the CIC output holds its settled value. A rising
ctl_cmd_valid releases the hold at once: en_encoder and en_chain are high in
the second cycle after ctl_cmd_valid rises, and the encoder keeps
ctl_cmd_ready low until it has run a whole sample, so the word is taken in a
later ready slot and its envelope reaches the mixer far more than 14 cycles
after cw_hold falls. A carrier-off or a hop releases the hold and then waits
WAKE_CYCLES before carrier_req falls or the new increment is loaded.
ctl_carrier_on high again within the wake time cancels the carrier-off, and CW
goes on unless a hop is due. The hold timer restarts on every entry to CW, on
every cycle with ctl_cmd_valid high and after a retune.

Timers and constants
~~~~~~~~~~~~~~~~~~~~

The chain numbers come from the baseband latencies: 1215 cycles from
env_valid to the centre of the sample's response at the cic output, then
1 cycle into the mixer input register and 7 from there to the DAC port.

================  ======  ========================================================
Constant          Cycles  Use
================  ======  ========================================================
FRAME_END_DELAY   1223    frame_last_edge to ctl_frame_end: env_valid to the centre
                          of the sample's response at the cic output (1215), then
                          1 into the mixer input register and 7 to the DAC port
CHAIN_SETTLE      2560    CW time, with no word waiting, before the chain is gated
FLUSH_CYCLES      2576    ramp_state off to tx_on low
WAKE_CYCLES       40      hold released to carrier_req low or to the retune
TX_LAG            4       tx_on low to the transmit enables low
================  ======  ========================================================

The phase increment of channel c is CH_BASE + c * CH_STEP, computed by a
shift-and-add over the six bits of c in 8 cycles: calc_start one cycle after
the state change, six add cycles, and the result loaded on the edge after
calc_done. With ctl_carrier_on rising in cycle n, STATE leaves OFF in cycle
n + 2 and nco_fcw_load, nco_phase_clear and carrier_req (or energy_start) are
high in cycle n + 10. The scheduler acts on ramp_state and frame_busy in the
cycle in which they change. That is phase 1 of the encoder's sample for a
change at the tick, and phase 6, the cycle after the accepting edge, for
frame_busy rising on a word taken in CW.

The dwell timer counts cycles in CW and MOD from the entry to CW after a ramp,
or from a retune, and DWELL is compared with it in every cycle in which it
counts, the wake time of a carrier-off included (STATE stays 3 in it). When it
reaches DWELL with HOP_EN set, ctl_hop_pending rises, DWELL + 1 cycles after the first CW cycle after a ramp or after the
cycle in which it fell at a retune. The dwell counts as expired at or past
DWELL, so HOP_EN set, or DWELL lowered, after that raises ctl_hop_pending one
cycle after the write takes effect.

While ctl_hop_pending is high no new frame starts: hold_frames is the same
register, and the encoder gives no CW ready slot while it is high, so none
between the encoder's frame end and the frame end at the DAC port either. The
frame in progress when it rose still has its ready slot for each of its
words. The hop takes place once that frame has ended at the DAC port (at once
if there is none), and ctl_hop_pending falls with hop_done when the new
channel is in CW. Clearing HOP_EN before the hop has begun withdraws it. A
carrier-off withdraws a pending hop too, one raised in its wake time included:
ctl_hop_pending falls in the cycle after STATE reaches OFF, without HOP_DONE.
A retune in CW whose tuning cycles have begun, and a hop with LBT_EN set that
has reached RAMP_UP, complete first.

The hop list index starts at 0 after dsp reset and wraps to 0 when the index
is at or above HOP_LAST. The carrier always starts on the entry in use, and
each hop or busy channel (with HOP_EN) moves to the next one.

ctl_frame_end is high in cycle n + 1223 for a frame_last_edge in cycle n, the
centre of the first sample of the frame's final rising edge at the DAC port.
Two down-counters carry it, so two frame ends can be in flight. Consecutive
final edges are at least TARI + EDGE_LEN + 2 samples apart (a frame begun by a
DATA word after an underrun can be this short), so a third end could fall
within 1,223 cycles only with TARI + EDGE_LEN of 17 samples or less, far under
Gen2's least Tari of 26; it would take over the later counter and that
earlier pulse would be lost.

With ctl_frame_end in cycle p and LBT_EN clear, the hop goes as below. When
frame_busy falls after ctl_frame_end, p is the cycle after frame_busy falls.
With no frame in progress, p is the first cycle with ctl_hop_pending high.
When ctl_hop_pending rises in the wake time of a carrier-off and
ctl_carrier_on is high again before that wake time ends, the hop keeps the
wake time, and p is the cycle after the one in which ctl_carrier_on fell (if
no frame end is still to come).

======  ==============================================================
Cycle   Event
======  ==============================================================
p       the frame has ended at the DAC port; the hold is released
p + 1   cw_hold low (if it was high); the wake time starts
p + 42  calc_start
p + 50  nco_fcw_load, retune and hop_done; ctl_hop_pending low
p + 52  first phase advanced by the new increment
p + 63  first sample on the new increment at the mixer input
p + 70  the same at the DAC port
======  ==============================================================

cw_hold is thus low at least 62 cycles before the new increment reaches the
mixer input (the predistorter needs 11 + PD_TAPS), and en_nco, en_mixer and
en_predist stay high throughout CW. HOP_EN low in any cycle from p to p + 40
withdraws the hop, and from p + 41 on the hop completes. LBT_EN is taken at
the end of the wake time. With it set, the carrier request
falls in p + 42 and the ramp down follows the frame at the DAC port.

The chain constants follow from the response of the chain to one envelope
sample, which spans cycles 78 to 2352 after its env_valid at the cic output,
centred at 1215. The baseband needs the chain to run 2,400 cycles after the
later of ramp_state turning to 2 and frame_busy falling. The CW timer is 0
in the cycle after the scheduler sees either (the entry to CW), and en_encoder
and en_chain fall in the cycle after it reaches CHAIN_SETTLE, so the chain
runs 2,561 cycles after the one in which the scheduler saw the change; a
waiting word restarts the timer. In FLUSH the last sample of
the ramp down, whose env_valid is 27 cycles before ramp_state turns to 0,
has left the cic output 2,325 cycles after that turn, and tx_on falls
2,578 cycles after it.

The hop list is 64 six-bit registers behind a clock gate that opens only for a
host write or reset. hop_rdata is a combinational read of hop_addr.

Energy detector
~~~~~~~~~~~~~~~

The detector is gated outside LISTEN. In LISTEN each part is clocked at its
own rate behind clock gates: the decimator, the phasor, the mixer and the CIC
registers in one or two phases of the four-cycle decimated sample, and the
channel filter and the window logic only while an output is computed; only
the phase count sees every cycle.
The phase is 1 in the cycle after listen_stb and counts on from there.

==============  ============  =======  =============================================
Stage           Rate          Width    Operation
==============  ============  =======  =============================================
decimator       fs to fs/4    16       boxcar by 4 (sum of four samples) on each
                                       ADC lane, gain 4, taken as Q1.15
phasor          fs/4          12       32-bit phase stepping by 4 x the channel's
                                       increment, rounded to 10 bits; cos and sin
                                       (Q1.11, amplitude 2047) from a table of the
                                       first octant (129 pairs) mirrored into the
                                       octant of the phase
mixer           fs/4          16x12    (i + jq)(cos - j sin) with the phasor's
                                       cos and sin, four products on one 16x12
                                       multiplier, i cos, q sin, q cos and i sin in
                                       phases 2, 3, 0 and 1, each with 7 bits
                                       dropped
CIC             fs/4 to       31       second order, decimation 32; integrator 1
                fs/128                 adds the two products of its lane (the
                                       mixer sum), 31 bits; integrator 2, comb 1
                                       and comb 2 keep 22, 20 and 19 bits; gain
                                       2^10, rounded half up and saturated to Q1.15
channel filter  fs/128        32 acc   11 taps over 2^10 on I and Q with one 16x9
                                       multiplier, rounded half up by 10 bits
power           fs/128        32       I^2 + Q^2 on the same multiplier, a square
                                       as a low-byte and a high-byte product (at
                                       most 2^31)
window sum      fs/128        32       unsigned, saturating at 2^32 - 1
==============  ============  =======  =============================================

The decimator keeps the first sample of a block in phase 2, the sum of the
first two in phase 3 and the third sample in phase 0, and forms the sum of
four with the fourth sample in phase 1, when the mixer's hold registers take
it. On start the phasor loads the increment on ``fcw`` (the channel under
test, loaded in the same cycle) and clears its phase; in every phase 1 the
hold registers take cos and sin of the phase, which then advances by four
times the increment. start also clears the hold registers, so a sample
completed in the start cycle is dropped. Decimated sample 0 after start is
the one completed at the first phase 1 after the start cycle, and sample k is
mixed with the phase 4 k fcw. With the scheduler's p = 3 (see below), sample 0
is the sum of the ADC samples of cycles s + 1 to s + 4 for energy_start in
cycle s. Entry i of the octant table, i = 0 to 128, is
(round(2047 cos(2 pi i / 1024)), round(2047 sin(2 pi i / 1024))). The
table's worst spur is -58.7 dBc (phase rounding to 10 bits; the 12-bit
amplitude alone gives -64 dBc), so a reader 30 dB above THRESH is still
28 dB below it after any spur. The reference model's
``phasor(phase)`` gives the same values. The CIC integrator 1 of lane I adds i cos in phase 2
and q sin in phase 3, that of lane Q adds q cos in phase 0 and subtracts
i sin in phase 1, on one shared adder; integrator 2 steps before the first
product of a sample (phase 2 for I, 0 for Q). The bits dropped from integrator
2 and the combs reach the output only through a difference, so they add no
offset; the product bits dropped at the input leave an offset of 1/16 of an
output bit. As these truncations depend on the integrator state, start clears
the integrators, so that a result depends only on the samples since start
(with p = 3, exactly the ADC samples after the start cycle).

The channel filter taps are

  9, 34, 77, 128, 170, 188, 170, 128, 77, 34, 9

(over 2^10, sum exactly 2^10, so the filter has unit gain at DC and, the taps
being positive, its output cannot overflow). They are a Kaiser-windowed
(beta 4) low-pass with its cut-off at 60 kHz. Each lane keeps 11 samples in a
circular history: the new CIC output is written over the oldest entry, and a
read pointer steps through the entries from the oldest to the newest for the
taps, so only the written entry changes. A sequencer, started two cycles
after the 32nd decimated sample, runs one step per cycle:

=======  ===================================================================
Step     Action
=======  ===================================================================
1        comb of lane I, its output enters the lane I history
2 - 12   lane I taps; the accumulator starts from 2^9
3        comb of lane Q, its output enters the lane Q history
13 - 23  lane Q taps; lane I output (bits 25:10) into its register
24 - 27  I^2 and Q^2, low byte then high byte; lane Q output into its register
28       the accumulator holds the power, which the window logic takes
=======  ===================================================================

start returns the sequencer to rest and both pointers to entry 0, so a
sequence that the last listen left unfinished, when its run_en fell, is
abandoned.

The response of the whole chain, against the channel centre and with aliasing
at fs/4 and fs/128 included, is given below for a channel 3 MHz from the
carrier. The measured column is the model with a -20 dBFS tone; its floor is
the rounding noise at about -88 dB, and at 500 kHz the spurs of the phasor
at about -72 dB.

=============  ==========  ==========
Offset         Analytic    Measured
=============  ==========  ==========
50 kHz         -1.8 dB     -1.8 dB
100 kHz        -7.4 dB     -7.4 dB
150 kHz        -18.4 dB    -18.4 dB
200 kHz        -45.6 dB    -45.6 dB
500 kHz        -74.9 dB    -71.8 dB
1 MHz          -57.5 dB    -57.6 dB
2 MHz          -60.8 dB    -60.5 dB
=============  ==========  ==========

The worst case at 200 kHz or more from the centre, up to 8 MHz on either side,
is -45.6 dB at 200 kHz (-45.5 dB for a channel 13 MHz from the carrier); near
935 kHz, where the first CIC alias lands in the filter's transition band, it
is -46.0 dB. The decimator's droop depends on the channel offset from the
carrier (-0.1 dB at 3 MHz, -2.2 dB at 13 MHz), and is the same for the channel
and its neighbours.

On start the CIC integrators clear and its decimation count restarts, the
first
ENERGY_SETTLE = 16 filter outputs are dropped (two for the combs, eleven for
the filter history, and margin), and the next WINDOW outputs are summed
(WINDOW = 0 means 65,536; WINDOW is taken when the settling ends). done is
then a one-cycle pulse, busy is set when the sum is at or above THRESH, and
energy_value holds the sum. busy and energy_value keep their values until the
next done. done follows start by (16 + WINDOW) x 128 + 26 + ((p + 1) mod 4)
cycles in every listen, where p (0 to 3) is the number of cycles from start to the next
listen_stb. With the scheduler p is 3, so a window of 256 gives done 34,842
cycles (262 us) after energy_start.

Two review cases were run on the model and the RTL, with a WINDOW of 64 and
THRESH at half the energy of a -60 dBFS tone on the channel. A -59.5 dBFS tone
on the channel reads busy at 3.5 dB above THRESH. A reader 30 dB above THRESH
at 200 kHz, 500 kHz or 1 MHz on either side reads clear, at 200 kHz 15.5 dB
below THRESH, at 1 MHz 25.8 dB below and at 500 kHz with a sum of 0.

Of the 879 flip-flops, in LISTEN only the phase count (2) is clocked on
every cycle. The decimator's single samples (28) and the CIC's integrator 1 of
each lane (31 each) are clocked twice in four cycles; the decimator's pair
sums (30), the phasor's phase (30), the mixer's hold registers (56) and the
CIC's integrator 2 of each lane (22 each) once in four. The two histories
(176 each) are clocked once, the accumulator 26 times and the sequencer and
the history pointers (13) 29 times in 128 cycles; the combs, the filter
output registers and the window logic once per filter output, and the
phasor's increment (30) on start. That is about 100 flip-flop clock events per
cycle.

ADC port
~~~~~~~~

adc_i and adc_q are the pins registered once, behind a gate that is open in
LISTEN and while the transmit chain runs. They hold their last value while
the gate is closed and reset to 0.

Capture
~~~~~~~

An ARM write gives a one-cycle cap_arm. From the next cycle busy is high, and
a 31-stage delay line of transmit words starts to fill while en_capture is
high. The first word is loaded in the first cycle with tx_on high in which the
delay line holds at least DELAY samples taken since the arm. Words 0 to 255
are loaded in 256 consecutive cycles, and word e holds the transmit sample of
cycle c + e - DELAY and the ADC sample of cycle c + e, where c is the cycle of
word 0. With the carrier running and cap_arm in cycle a, c = a + 1 + DELAY.
Armed while tx_on is low, c = r + 2 + DELAY for tx_on rising in cycle r (the
unit registers en_capture, which follows tx_on by one cycle). Armed during the
CW fold, the unit waits until x(n) is live again (see the CW fold), up to 15
cycles more.

The transmit sample of cycle t is cap_i/cap_q of the predistorter in cycle t:
x(n) in its cycle 3, so the sample whose envelope was at the mixer input in
cycle t - 3 and whose y(n) is on dac_i/dac_q in cycle t + 4. The ADC sample of
cycle t is the adc_port register in cycle t: adc_i/adc_q as sampled by the
rising edge that begins cycle t. So word e pairs the DAC sample launched by
the edge that begins cycle c + e - DELAY + 4 with the ADC sample taken by the
edge that begins cycle c + e. DELAY = d therefore aligns a loop in which the
ADC samples the transmitted signal d - 4 edges after the DAC port launches it
(d = 4 for none), over -4 to 27 edges. With the NCO at increment w and a
constant envelope, word e + 1 has the transmit phase of word e plus w, and
raising DELAY by 1 moves every transmit phase back by w against the same ADC
sample.

=====  ==========================================================
Bits   Buffer word
=====  ==========================================================
63:48  tx_i
47:32  tx_q
31:16  adc_i, sign-extended from 14 bits
15:0   adc_q, sign-extended from 14 bits
=====  ==========================================================

The macro writes word 255 on the edge after cycle c + 255, done is high from
cycle c + 257 until the next arm, and busy stays high through cycle c + 256.
A carrier-off (en_capture low) before the last word restarts the capture from
the arm, and a pause of en_capture while armed empties the delay line count,
so a pair is never split across a pause.

The table port reads a word in 3 cycles, tbl_addr[8:1] being the entry and
tbl_addr[0] selecting bits 63:32 (0) or 31:0 (1). A table request takes the
macro over any capture write in the same cycle. The buffer macro and its input
registers share one gated clock that runs only for an arm, a capture, a table
read and the cycle after each access.

Power
~~~~~

The energy detector, the ADC port and the capture unit sit wholly behind
their gates. Of the scheduler only the state machine, the input samplers and
the enable and level registers are clocked all the time (about 30 of its 615
flip-flops). The hop list and the increment datapath have gates of their own,
and so does each timer and loaded register, open only while it counts or
loads:

===================================  ==============================================
Registers                            Clocked
===================================  ==============================================
state timer (12)                     on a state change or a waiting word, in CW
                                     until CHAIN_SETTLE and in FLUSH until
                                     FLUSH_CYCLES (it stops there, where it is
                                     compared)
dwell timer, bits 3:0 (4)            in CW and MOD while it counts, and on restart
dwell timer, bits 31:4 (28)          in the cycles where bits 3:0 carry (one in 16)
wake count (6)                       in the wake time of CW
frame-end counters, ctl_frame_end    while a frame end is in flight
(25)
increment, channel, list index (44)  when an increment is loaded or the index moves
one-cycle pulses (8)                 while a pulse is requested or high
listen strobe and its count (3)      in LISTEN
===================================  ==============================================

Every timer keeps its behaviour at the ports and in EVENTS and STATUS; the
dwell still counts dsp_clk cycles exactly.

In LISTEN the detector clocks 2 of its 879 flip-flops, the phase count, on
every cycle. The decimator, the phasor, the mixer's hold registers and the
CIC integrators are clocked one or two cycles in four, and the filter
histories and the rest once per filter output, about 100 flip-flop clock
events per cycle in all. The NCO, the mixer and the predistorter are gated.
Outside LISTEN nothing in the detector is clocked.

Host interface
--------------

The host reaches every register and table through one APB3 slave on apb_clk.
The slave (``apb_bridge``) holds the bus with pready low and hands each access
to the register file (``regs``) in the dsp domain over a four-phase
request/acknowledge handshake. Only one access is in flight at a time, so the
crossing needs two synchronizers (req into dsp_clk, ack into apb_clk) and the
address, data and response words cross as held data.

APB slave
~~~~~~~~~

The bridge starts an access on the first apb_clk edge at which psel is high
and it is idle. On that edge it loads we, addr[13:2] and wdata, and raises
req. These three registers have no reset and are only loaded when a new
request starts, so they stay still while req is high and until the dsp side
has let go of them. When the synchronized ack is seen high, the bridge loads
prdata (reads only) and pslverr, raises pready and drops req. The transfer
completes in the access phase that sees pready high, and pready falls on the
next edge. prdata and pslverr then hold their values until the next transfer
completes, and prdata changes on reads alone.

A new request is started only while the synchronized ack is low. In normal
traffic this makes a back-to-back transfer wait for the previous ack to fall.
After an APB reset it keeps an acknowledge that belongs to the old request
from ending the next one.

Register file
~~~~~~~~~~~~~

The dsp half of the handshake is a small state machine in ``regs``. It takes
req through a two-flop synchronizer and, once it sees it high, captures
we, addr and wdata into its own registers. The next cycle decodes the address
and checks the access against the register map and the carrier state, and the
cycle after that performs it.

======  ==========================================================
Edge    Action (D1 is the first dsp_clk edge that samples req high)
======  ==========================================================
D2      req_sync high
D3      we, addr and wdata captured
D4      decoded: write strobe, read select, error, or table request
D5      register written or read data loaded, ack high
D8      table access: read data loaded, ack high
======  ==========================================================

A register write takes effect at D5, so the new value is seen by the units in
the cycle after it. A write to FIR_COEF or HOP_LIST drives coef_we or hop_we
for the cycle before D5. Their read ports (coef_rdata, hop_rdata) are sampled
at D5, two cycles after the address is set, so a unit may register them once.
STATUS, ENERGY and FCW show the inputs in the cycle before D5. The ARM pulse
of CAPTURE is driven in the cycle after D5, together with the new DELAY.

After ack has risen, rdata and slverr stay still until req falls. ack falls
on the second dsp_clk edge after the first one that samples req low.

After a dsp reset the state machine first waits for req to be low. A request
that the reset cut off is therefore never performed once the reset has ended,
even if req is still high for a few cycles.

Table accesses
~~~~~~~~~~~~~~

EDGE_TABLE, LUT and CAPTURE_BUF sit in SRAM macros inside the encoder, the
predistorter and the capture unit. ``regs`` holds tbl_req high for one cycle
(from D4 to D5) with tbl_we, tbl_addr and tbl_wdata, and waits for the unit's
tbl_rvalid three cycles later. The check against the carrier state uses
carrier_off in the cycle before tbl_req (the decode cycle, before D4). The
unit loads the request into its macro input registers at D5, the macro runs
at D6 and the read data is registered at D7. A carrier request that reaches
the scheduler in the decode cycle moves the state out of OFF at D5 at the
earliest, and a unit starts its own macro accesses only after it has seen the
new state, so the table access is always done at the macro first.

Transfer timing
~~~~~~~~~~~~~~~

With apb_clk at 50 MHz and dsp_clk at 133 MHz, a transfer to an idle bridge
takes the following numbers of apb_clk cycles from the setup phase to the
completing edge. The spread comes from the phases of the two clocks.

==========================================  ==============
Access                                      apb_clk cycles
==========================================  ==============
register, FIR_COEF or HOP_LIST              6 to 7
EDGE_TABLE, LUT or CAPTURE_BUF              7 to 8
refused (register map or carrier state)     6 to 7
refused during a dsp reset                  2
first after an APB reset, register read     7
first after an APB reset, table read        8 to 9
==========================================  ==============

A register transfer that follows another without an idle cycle takes 7 to 8
cycles, because its request waits for the previous ack to fall. The first
access after an APB reset also waits for the bridge's release synchronizer,
which adds up to one cycle. The last two rows are for a read set up in the
first cycle after apb_rst_n rises. These figures were measured in simulation
over 200 clock phases.

Errors
~~~~~~

An access that the register map or the carrier state refuses still runs the
whole handshake, and ``regs`` answers it at D5, as it does a register access,
with slverr set and rdata zero. Accesses refused while the dsp domain is in
reset never reach it (see below). The cases are listed in the interface
document under errors and collisions.

Resets
~~~~~~

The apb_clk registers of the bridge are cleared asynchronously by apb_rst_n
and released through a two-flop synchronizer (``apb_reset``). In test mode the
synchronizer is bypassed. The dsp domain resets synchronously through
``dsp_reset``. The bridge also takes the raw dsp_rst_n pin through its own
two-flop synchronizer, so it sees a dsp reset without any dsp_clk edge.

dsp reset alone
  The register file returns to its reset values and the handshake state
  machine waits for req to be low. In the bridge, an access that starts while
  the synchronized pin shows the reset completes with pslverr without wait
  states, a read with prdata zero. For an access already in flight, pready
  rises with pslverr on the third or fourth apb_clk edge after the pin falls,
  and req is dropped on the same edge. This needs no dsp_clk edge. A register
  write that the dsp side has already performed is lost with the register
  file. A table write in flight may still reach the macro, so only the word
  being written is undefined.

APB reset alone
  The bridge returns to idle with req low at once. The dsp domain keeps
  running. If ``regs`` had already seen the request, it completes the access
  with the captured address and data and drops ack when it sees req low. The
  bridge then accepts no access until its synchronized ack is low.

Both together
  Both halves return to idle. The first access after the releases waits, as
  above, for the dsp side to leave reset and for ack to be low.

The minimum lengths in the specification's reset rules come from this
handshake. dsp_rst_n must be seen by the bridge, which needs two clean apb_clk
samples, so it is held for at least 4 apb_clk edges. A shorter dsp reset
could leave an access in flight with the dsp side waiting for req to fall and
the bridge waiting for ack. The 16 dsp_clk edges cover the synchronizer and
the flush of the unit pipelines. After apb_rst_n falls, ``regs`` may still
start the cut-off request for two more dsp_clk edges, and a table access then
raises and drops ack within 8 edges. Holding apb_rst_n for 16 dsp_clk edges
therefore has ack low before the bridge leaves reset, and 8 apb_clk edges
give ack_sync time to follow it. Both lengths assume dsp_clk runs during the
reset. With dsp_clk stopped and the dsp domain out of reset, an APB reset in
mid-access is not supported.

Power states
~~~~~~~~~~~~

The host interface does the same in every power state. Its registers are
clocked only when they load: the bridge's request and read-data registers and
the register file's capture, configuration and response registers each sit
behind their own clock gate, whose enable is the load condition (forced on
while srst is high). Only the handshake state, the event flags and the
synchronizers see every clock edge. With no host traffic the host interface
therefore draws almost no dynamic power in MOD, CW, LISTEN or OFF.

Power states
------------

=========================  ==========================================  ===========  ================
State                      Running                                     Target       Release 1.0
=========================  ==========================================  ===========  ================
full load (MOD)            every transmit unit, LUT reads              100%         36.17 mW
carrier held (CW)          nco rotating C (the CW fold), DAC port,     at most 55%  14.23 mW, 39.3%
                           ADC registers, sched state
carrier off, listening     ADC registers, energy (decimator, its own   at most 15%  5.25 mW, 14.5%
                           phasor at fs/4), sched state; nco gated
=========================  ==========================================  ===========  ================

The last column comes from the project's power script on the final layout of
release 1.1 with sign-off's typical parasitics (run power-07): activity from
the bench's three runs on the layout's own netlist, without glitches, and the
SRAMs' power from their Liberty views. 98.9% of the flip-flops sit behind a
clock gate there, and every power-state rule of the script holds. The spare
cells draw 0.057, 0.037 and 0.011 mW in the three states, almost all in the
clock pins of the spare gates whose unit is clocked. Release 1.0 (run
power-06) drew 36.23 mW, 39.5% and 14.6%.

In CW the encoder's symbol logic, mask_fir, halfband and cic are gated once
their output has settled, and the cic output is held. Because every stage is
then at a steady state, gating changes no sample at the DAC port. Once the
predistorter has computed the folded gain and vector, the NCO forms the tone
and the mixer and predistorter taps stop (see the CW fold). In LISTEN the
NCO, mixer and predistorter are gated, and the energy detector mixes with
its own phasor. Outside LISTEN the energy path is gated. At least 85% of the flip-flops sit behind a
clock gate.

Resets
------

Each domain has its own active-low reset input. In test mode each reset
synchronizer is bypassed so the tester drives the reset directly.

The dsp domain has no asynchronous clear. dsp_rst_n is synchronized into
dsp_clk in both assertion and release, and every dsp_clk register that needs a
reset takes it synchronously. The registers that drive the SRAM macros, and
every register in their fan-in, therefore only change on clock edges, so a dsp
reset during a table write leaves at most the word being written undefined.

The apb domain resets asynchronously with a synchronized release, except the
address and data registers that the dsp side samples, which have no reset.

Reset rules:

* dsp_rst_n must be held low for at least 16 dsp_clk rising edges and at least
  4 apb_clk rising edges. The first covers the synchronizer and the flush of
  every pipeline; the second lets the APB side see the reset.
* apb_rst_n must be held low for at least 8 apb_clk rising edges and at least
  16 dsp_clk rising edges, which covers one whole handshake.
* A dsp reset alone clears the transmit path, the register file and the
  scheduler. The DAC port reads zero from the third dsp_clk edge after
  dsp_rst_n falls. An APB access that arrives while the dsp domain is in reset,
  or is in flight when that reset asserts, completes at once with PSLVERR and
  no effect. This holds with dsp_clk stopped.
* An APB reset alone leaves the dsp domain running. A table or register access
  already handed to the dsp side completes there with the address and data
  that the host gave. After the reset the APB slave accepts no access until the
  old acknowledge has fallen.
* No port accepts a transfer while the logic behind it is in reset:
  ctl_cmd_ready is 0 and apb_pready is held by the rules above.

Floorplan, power grid, clock tree and scan
------------------------------------------

The block is laid out flat in a rectangle of aspect 1.6, long axis west to
east, so that the transmit data flow runs along its length from the controller
pins on the west edge to the DAC pins on the east edge. The SRAMs line the
north and south edges with their pins towards the centre, and the logic fills
the band between the two macro rows. The flow stages are Tcl scripts in
``flow/`` that use the layout tool's commands; ``flow/settings.tcl`` holds
every number below, arranged by stage, and ``tools/tools.mk`` the command
lines. The stages are floorplan, placement with scan stitching, clock tree,
routing and GDS; each saves its database, a DEF and a netlist in
``build/txdfe`` (``2_floorplan`` to ``5_route``, then ``6_final.gds``), and
runs again only when its own scripts, its input or the constraints change.

Outline
~~~~~~~

The outline is frozen at RTL freeze and no longer follows the netlist. The
core is 1,930.56 x 1,209.60 um (2.3352 mm2, 4,022 sites by 320 rows, aspect
1.596), long axis west to east, and sits 9.6 um (20 sites) from the die edge
in x and 11.34 um (3 rows) in y. That leaves room for pin access, and there is
no power ring. The die is therefore 1,949.76 x 1,232.28 um (2,402,650 um2),
under the limit of 2,403,000 um2 in the specification's limits.

We derived it once from the routed layout of route-04, whose cells and macros
covered about 1.211 mm2. At 52% utilization that needs 2.329 mm2, and at an
aspect of 1.6 the width is sqrt(1.6 A) rounded up to the site width (0.48 um)
and the height follows, rounded up to the row height (3.78 um). The figures
stand in ``flow/settings.tcl`` as ``core_width`` and ``core_height``, and the
floorplan stage stops when either is not a whole number of sites or rows. The
floorplan check fails when the placed layout's core, die, margins or aspect
ratio differ from these figures.

The first plan had sized the core from the post-scan area plus 15% for the
clock tree and repair, which gave about 1.98 mm2 (1,780 x 1,110 um). The
synthesized netlist came out about 1.8 times the planned 31,000 cells, so the
routed layouts before the freeze were sized from their own netlists instead.

The kit has no tap or end-cap cells, so the tap step only cuts the rows under
each macro and its halo.

Tracks are made with a pitch of 0.48 um in x and y on Metal1, Metal3 and
Metal5, and 0.42 um on Metal2 and Metal4, which matches the cells' pin grid.

Macros
~~~~~~

Every SRAM has all of its signal pins on the south edge of its R0 outline and
blocks Metal1 to Metal4. The north row therefore stays in R0 and the south row
is mirrored (MX), so that both face the core. The macros are found by master
name and instance path, so a netlist with ``PD_TAPS`` = 2 leaves the place of
LUT 2 empty.

========================================  ======  ==============  ======  ====================
Instance                                  Edge    Position        Orient  Lower left (um)
========================================  ======  ==============  ======  ====================
``u_encoder/u_edge_ram/u_macro``          north   west end        R0      (9.60, 1,099.98)
``u_predist/g_tap[0]/u_lut/u_macro``      north   east end        R0      (1,523.52, 1,099.98)
``u_predist/g_tap[2]/u_lut/u_macro``      north   west of LUT 0   R0      not built (PD_TAPS 2)
``u_predist/g_tap[1]/u_lut/u_macro``      south   east end        MX      (1,523.52, 11.34)
``u_capture/u_cap_ram/u_macro``           south   west of LUT 1   MX      (698.88, 11.34)
========================================  ======  ==============  ======  ====================

The positions are those of the frozen outline, in die coordinates. The
256x32 macros are 416.64 x 118.78 um and the 256x64 macro 784.48 x 118.78 um.
The north row stands 32 rows (120.96 um) below the core's top edge, so its pin
edge is on a row boundary. In the south row the capture buffer ends 40.16 um
west of LUT 1. The band between the two rows' halos runs from y = 150.12 to
1,079.98 um (929.86 um), and the north row leaves a gap from x = 446.24 to
1,503.52 um between the halos of the edge table and LUT 0.

Macros in one row are at least 40 um apart. Each macro has a halo of 20 um on
every side, in which the rows are cut, so no cell is placed in the channels
between macros or against their pin edges. The north macros have their pin
edge on a row boundary and the south macros stand on the core's lower edge. The
edge table and LUT 0 are close to the encoder and to the DAC end of the data
path, LUT 1 is close to the DAC pins, and the capture buffer is between the ADC
pins and the middle of the band.

The floorplan stage fails when a macro is outside the core, off the site or
manufacturing grid, in the wrong orientation, closer than 40 um to another
macro, or when the mean position of its placed signal pins is not on the edge
that faces the core centre. A macro that is not in the plan also fails.

Pins
~~~~

The pin-out is that of releases 1.1 and 1.2, because the chip routes to it
and the DAC and ADC macro abuts the east edge. The floorplan stage places
every signal pin fixed, on the layer and with the rectangle of the pin table
(``flow/pin_table.tsv``), which ``scripts/pin_table.py`` generated from
release 1.2's routed layout. The stage fails when a port of the netlist has
no row in the table or a row has no port, and no later stage moves a pin.
``scripts/pin_check.py`` holds the final DEF and the abstract to the table.

East and west pins keep to the band between the macro rows, because the
macros block the lower metals at the core's corners. Vertical pins are on
Metal2 at 1.26 um and horizontal pins on Metal3 at 1.44 um, each group
together in bus order:

=====  ===========================================  =====  ======================
Edge   Ports                                        Pins   Position (um)
=====  ===========================================  =====  ======================
west   ``ctl_*``                                    37     y 534.6 to 586.7
east   ``dac_*``                                    28     y 723.3 to 762.3
east   ``dsp_clk``, ``dsp_rst_n``                   2      y 659.9 to 661.5
east   ``adc_*``                                    28     y 177.5 to 216.6
north  ``apb_*`` with ``apb_clk``, ``apb_rst_n``    85     x 776.5 to 882.5
south  ``test_mode``, ``scan_en``, ``scan_in``,     18     x 632.8 to 654.5
       ``scan_out``
=====  ===========================================  =====  ======================

Power grid
~~~~~~~~~~

The grid has Metal1 rails (0.44 um) along the rows, horizontal Metal5 straps
1.6 um wide across the core, upright TopMetal1 straps 2.6 um wide, and Metal5
straps over every SRAM. In both strap layers VDD and VSS are 37.8 um apart
(75.6 um from one VDD strap to the next, 20 rows). The core's Metal5 straps
lie between two rails, 13.6 um above the core's edge and every 37.8 um from
there, and stop at the SRAMs' halos. The rails join each TopMetal1 strap by a
via stack where they cross, and each Metal5 strap joins every TopMetal1 strap
it crosses, so the two strap layers form a mesh. The TopMetal1 straps are the
block's supply pins, and TopMetal2 is left to the chip, which keeps its lines
at least 5 um apart. Over each SRAM, Metal5 straps 1.6 um wide at a pitch of
25.2 um cross its upright Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``) and are joined to them and to the TopMetal1 straps above.
``VDDARRAY!`` and ``VDD!`` are connected to VDD.

The first grid left the core's Metal5 straps out, because the grid generator
stopped on them with PDN-0178 and PDN-0179: it found Metal1 "channels" that it
could not repair, spanning the whole band between the macro rows and the
stretches beside the macros. The cause was the connection asked for between
Metal1 and Metal5. The rails and the Metal5 straps both run west to east, so
they never cross and no via can join them; the grid generator then takes
every rail as a channel that the next layer of its grid leaves unconnected,
and no added strap of that layer can mend it. Neither the strap pitch and
offset against the macro halos nor the channels between the macros was at
fault: with the rails joined to TopMetal1 directly (via stacks through Metal2
to Metal5 at each crossing) and the Metal5 straps joined to TopMetal1 alone,
the same straps build with no warning, and both nets pass the connectivity
check. The Metal5 straps sit between the rails, so no strap covers a via stack
of the other net. They take 2 x 1.6 um of every 75.6 um of Metal5 (about 5%
of its tracks with spacing), against the global router's 15% reserve on that
layer. Signals route on Metal2 to Metal5, and nothing but supply uses
TopMetal1 or TopMetal2.

The widths and pitches follow from a static drop of at most 3% of 1.2 V
(36 mV) on each supply net and from the DC current limits of the technology
LEF. We size for a budget of 150 mW at 1.2 V (125 mA), about twice what a block
of this size draws at 133 MHz, spread over the logic area of about 1.74 mm2,
so the current density is J = 72 mA/mm2 (7.2e-8 A/um2).

==============  =========  =====================  ============
Layer           Ohm/sq     DC limit               Width used
==============  =========  =====================  ============
Metal1          0.135      1 mA/um                0.44 um
Metal5          0.103      2 mA/um                1.6 um
TopMetal1       0.021      15 mA/um               2.6 um
Via1 to Via4    20 / cut   0.4 mA / cut           arrays
TopVia1         4 / cut    1.4 mA / cut           arrays
==============  =========  =====================  ============

*Metal5 straps.* The current reaches the rails through the TopMetal1
straps and their stacks, so a Metal5 strap only evens out the TopMetal1
straps it crosses. Between two TopMetal1 straps of its net (75.6 um) it
carries at most the current of the column it crosses, J p x 75.6 um, about
0.4 mA, against 2 mA/um x 1.6 um = 3.2 mA; its drop over that length is about
2 mV at most. The same width serves over the SRAMs (below).

*TopMetal1 straps.* The sign-off analysis feeds each net over its block pins,
which are the TopMetal1 straps themselves. To be safe against a chip that
connects them from TopMetal2 at one end only, we size the straps for that case.
A VDD strap serves a column as wide as the pitch p, so it carries
J p per um of length, and over the core height L with a feed at one end the
drop is

  dV = J p (R_sq / w) L^2 / 2

At the frozen core height L = 1,209.6 um, straps of w = 2.2 um at p = 75.6 um
(20 rows) would drop 38 mV (3.2%) with one feed, over the budget of 35.5 mV
(the 36 mV limit less the rails and stacks below). We keep the pitch, so that
the via stacks through Metal2 to Metal5 take no more signal tracks, and widen
the straps to w = 2.6 um: 32.2 mV (2.7%) with one feed and 8.0 mV (0.7%) with
feeds at both ends. The strap end carries J p L = 6.6 mA against the limit of
15 mA/um x 2.6 um = 39 mA. The current density J is kept at the figure above,
although the frozen core spreads the same budget over a larger logic area, so
these drops are upper bounds.

*Rails and stacks.* A rail (0.307 ohm/um) serves one row height of cells,
2.7e-7 A per um, and is fed every 75.6 um. Its largest drop, midway between
two feeds, is i r p^2 / 8 = 0.06 mV, and each feed carries 21 uA. A via stack
from Metal1 to TopMetal1 has about 20 ohm (arrays of five or more cuts on Via1 to
Via4 under a 2.6 um strap, and one or two TopVia1 cuts), so it drops 0.4 mV.
Both are far from their current limits (0.44 mA on the rail, 0.4 mA per cut).

*SRAM straps.* By its Liberty model, a 256x32 SRAM takes up to 38 pJ per
access and a 256x64 about twice that, so at 133 MHz one macro draws at most
about 7 mA. At a pitch of 25.2 um four or five straps of each net cross a
macro, and each is fed from TopMetal1 every 75.6 um. A strap then carries well
under 1 mA against its limit of 2 mA/um x 1.6 um = 3.2 mA, and its drop
between two feeds is about 0.2 mV.

The whole grid thus drops under 9 mV (0.7%) with feeds at both ends of the
TopMetal1 straps. The floorplan stage checks that every supply pin of every
instance is on VDD or VSS and that each net's grid is connected, and the
placement stage repeats both checks after repair.

Scan plan
~~~~~~~~~

The block has eight full-scan chains. Chains 0 to 6 share the dsp_clk flops in
balanced lengths, and chain 7 holds the apb_clk flops, so no chain crosses a
clock domain. Every chain starts at its ``scan_in`` bit and ends at its
``scan_out`` bit. No chain may end on the first stage of a synchronizer.

After the floorplan and before the power grid is built, every flop is replaced
by its scan twin under the same instance name:

=====================  ======================
Synthesized            Scan
=====================  ======================
``sg13g2_dfrbp_1``     ``sg13g2_sdfrbp_1``
``sg13g2_dfrbp_2``     ``sg13g2_sdfrbp_2``
``sg13g2_dfrbpq_1``    ``sg13g2_sdfrbpq_1``
``sg13g2_dfrbpq_2``    ``sg13g2_sdfrbpq_2``
=====================  ======================

SCE of every scan flop and of every clock gate (``sg13g2_slgcp_1``) goes to
``scan_en``. Until the chains are stitched, SCD is tied to the flop's own Q.
That adds no cell and puts on each Q the one extra load that the stitched
chain will.

The chains are stitched by location after the first global placement, so
that the timed placement sees the chain wires. The flops of each clock
are found by tracing their clock pins back through buffers, inverters and
clock gates to dsp_clk or apb_clk. Each clock's flops are ordered along a
serpentine of horizontal bands eight rows (30.24 um) high, west to east in one
band and back in the next. The dsp_clk order is cut into seven pieces of equal
length (1,111 or 1,112 flops, 140 spare flops among them), so that each chain covers one
stretch of the core, and the apb_clk flops (88) form chain 7 in the same
order. scan_in[k] feeds the first SCD through an AND with test_mode, each Q
the next SCD, and the last Q drives the buffer of scan_out[k] through another
such AND, in place of its tie cell. In functional mode the gates hold the
first SCD and the scan outputs at 0, so the scan ports toggle nothing and need
no budget. A falling-edge flop would lead its chain
(there is none). A synchronizer's first stage (the ``meta`` flops of sync_2ff,
of the reset synchronizers and of apb_reset) at either end of a chain trades
places with the nearest other flop of that chain, so none starts or ends one;
the stage stops if it can't. The chains measure about 157 mm from flop to flop
in all, some 20 um a link. Once stitched, the scan ports are live in the
functional constraints too, which time them at 0 ns against their chain's
clock at the pin; ``signoff/txdfe.toml`` states that budget for them.

Placement
~~~~~~~~~

Global placement runs twice at a target density of 0.50, the second time after
the scan stitching, timing and routing driven. Both passes see the pins, which
are fixed from the floorplan on. Before the second pass every port gets a
buffer of its own (sign-off asks one at each port that switches); ``scan_en``
and ``test_mode``, which the functional constraints hold constant, get theirs
(``sg13g2_buf_4``) by hand, and the repair after placement builds the
``scan_en`` tree below it, as it does for ports under case analysis when told
so. Slew, capacitance and fanout repair and legal placement follow. The stage
then checks the placement, the supplies and the constraints, reports the area
and the slack at the slow corner, and saves the layout. Its netlist
(``3_place.v``) is the one that the equivalence check proves.

The target density is close to the rows' own fill (46% of the row area after
placement, 48% after routing), so the logic spreads evenly over the core. At
0.65 the placer packed the energy detector's channel filter, whose history
arrays are read through wide multiplexers, and left holes of empty rows
elsewhere, and global routing overflowed there by one or two Metal3 tracks
(run route-05). At 0.50 single Metal2 edges were still left a track over
among rows of ``a22oi`` cells, whose four inputs need Metal2 access within
2.4 um: the channel filter's history read terms on release 2.0's first
layout, the predistorter's tap-0 multiplier terms on the first layout without
the region gate, and with one site of padding the scheduler's terms. So
every ``a22oi`` gets two sites of padding on each side during placement
(implementation document, section Global routing gate).

Spare cells
~~~~~~~~~~~

The layout carries spare cells so that small changes after tape-out need new
metal masks only. They are sized for the changes that this kind of block
usually gets: a register decode or read multiplexer term, a control state
bit, a sign or saturation fix in a datapath. Each of the 28 groups holds 29
cells:

=============================  =====  ==========================================
Cell                           Count  Use
=============================  =====  ==========================================
``sg13g2_inv_2``               2      inversions, small buffering
``sg13g2_buf_2``               1      a long or loaded wire
``sg13g2_nand2_1``             3      decode terms
``sg13g2_nor2_1``              2      decode terms
``sg13g2_a21oi_1``             2      AND-OR terms, enables
``sg13g2_o21ai_1``             2      OR-AND terms
``sg13g2_mux2_1``              2      read multiplexer and select fixes
``sg13g2_xor2_1``              1      sign, parity and compare fixes
``sg13g2_sdfrbp_1``            4      spare flops with reset, in the scan chains
``sg13g2_sdfrbp_1`` (enable)   1      holds the spare clock gate shut
``sg13g2_slgcp_1``             1      spare clock gate of the group
``sg13g2_antennanp``           2      antenna repair without a new cell
``sg13g2_tielo``, ``tiehi``    5, 1   ties, at most 8 pins each
=============================  =====  ==========================================

That is 812 cells (140 flops), 1.4% of the 58,910 cells of the routed layout
and 16,155 um2, 0.7% of the core (run route-07). The groups are placed after
the first global placement, before the scan chains are stitched
(``flow/spares.tcl``). The core is cut into 7 by 4 squares, and every square
with at least 200 cells gets a group at the centre of its cells, packed into
legal sites of the four nearest rows and fixed there, so that no later step
moves it. Every dsp_clk unit then has a group within 17 um of one of its
registers, 25 to 76% of a unit's registers have one within 100 um, and none
is more than 214 um from one (the placement stage prints these figures for
each unit). The APB bridge and the dsp reset synchronizer, which choose no
group's clock, have one 76 and 95 um away.

The gates, diodes and tie cells are ``dont_touch``, so no repair sizes,
buffers or removes them. Their inputs, the diodes' pins and the flops' D are
tied low and the flops' resets high, each tie cell serving at most eight pins
for the library's fanout limit. Outputs are left open. The flops are scan
flops and stay free of ``dont_touch``, since the tree builder stops on such a
flop. They are stitched into the dsp_clk chains like every other flop, which
lengthens those chains from 1,091 or 1,092 flops to 1,111 or 1,112, 20 shift
cycles more (1.8%). The chains are cut from one serpentine by length, so a
chain holds 0 to 35 spare flops.

Each group's flops are clocked through the group's spare clock gate, whose
test enable is ``scan_en``, so the flops shift in scan. Its functional enable
comes from the group's enable flop, whose D is tied low: that flop loads 0 on
the first clock edge that it sees, after power-up or after a scan test, and
the gate is shut from then on in every functional state. A tie cell on the
enable would do the same, but the timer would then take the spare flops as
unclocked in functional mode, and sign-off's constrained check would fail on
them. The spare gate takes its clock from the main clock gate of the unit that
has the most registers within 100 um of the group, so its clock pin switches
only while that unit is clocked:

===========================  ======  ======================================
Unit clock (main gate)       Groups  Clocked in
===========================  ======  ======================================
``u_nco.u_gate_phase``       6       full load, CW
``u_energy.u_run_gate``      4       listening
``u_predist.u_gate_main``    6       full load, CW
``u_mask_fir.u_gate``        4       full load
``u_capture.u_gate``         3       captures
``u_regs.u_config_gate``     1       register writes
``u_sched.u_pulse_gate``     1       scheduler events
``u_halfband.u_gate``        1       full load
``u_cic.u_gate``             1       full load
``u_mixer.u_gate``           1       full load
===========================  ======  ======================================

In listening only the four groups on the energy detector's clock see clock
edges at their gates. The spare cells then draw 0.011 mW, 0.03 points of the
listening ratio, where release 1.0 had 0.4 points (0.15 mW) in hand; at full
load they draw 0.057 mW and in CW 0.037 mW (run power-07). The same 140
flops clocked on the ungated tree would have drawn 0.48 to 0.67 mW in every
state. In scan the spares cost 20 shift cycles in each dsp_clk chain, as
above.

A metal-only change uses a group as follows. Gates are reconnected from their
tie nets to the new logic. Flops get their D (and their reset, if it matters)
from the new logic, and the group's clock gate gets its functional enable from
the new enable, or from a tie-high net to pass every edge of its unit's
clock, in place of the enable flop. A net that breaks an antenna rule after the change is moved
to a higher metal over the last stretch to its gate, or gets one of the
group's two diodes.

Timing modes and corners
~~~~~~~~~~~~~~~~~~~~~~~~

From the clock tree on, each stage times both modes (``func`` and ``shift``,
each from its SDC) at the slow corner (slow_1p08V_125C, with the SRAMs' slow
view) and the fast one (fast_1p32V_m40C for the cells, the SRAMs' fast view at
-55 C), four scenes in all. Repair works on all four: setup binds at the slow
corner, hold at the fast one, and the ``shift`` scenes add the scan paths and
the ``scan_en`` tree, which the functional mode holds still. Two more scenes
at the fast corner, ``func_handoff`` and ``shift_handoff``, time each mode
without its port drivers, as the views give it to the chip, so that hold at
the inputs is repaired for ideal drivers too (implementation document,
section Hand-off hold modes).

Clock tree
~~~~~~~~~~

dsp_clk and apb_clk each get a tree of buffers of one family, sg13g2_buf_1 to
sg13g2_buf_8. IHP's fanout limit of 8 binds clock cells too, so leaf clusters
hold at most 8 sinks. The tree aims at a clock slew of 0.2 ns at the register
pins at the slow corner. The part of the dsp_clk tree ahead of the clock gates
runs in every power state, and with the tree builder's own aim (92.5 ps) it
held 19 sg13g2_buf_16 of about 20 uW each at 133 MHz, however light their load:
listening then drew 15.6% of full load on the routed layout (run power-04).
With the slower aim and no buf_16 that part of the tree fell from 85 cells to
49 and from 1.33 mW to 0.79 mW in the listening run, and listening to 14.5%
(run power-05), while sign-off's clock slew stays under its bar of 150 ps at
the typical corner. The
tree's skew is bounded at 0.25 ns, which keeps the registers at the ports well
within sign-off's bar (500 ps of the mean arrival in a block with macros) and
leaves the tree little skew to spend on data paths. The tree balances the SRAM
clock pins with the registers around them: on route-04, at the slow corner,
they were clocked at 1.60 to 1.64 ns, their read-data registers at 1.55 to
1.60 ns.

Release 2.0 put the transmit units behind one more gate near the pin, so
that their tree stopped in OFF and LISTEN. Release 2.1 takes it out again:
with the gate, the two branches from the pin drew more at full load than the
one tree without it, and the longer insertion cost the DAC output a
nanosecond of setup and the routing stage some 170 hold buffers
(implementation document, section Clock tree by power state).

After the tree, ``clock_tree_built`` is set and both SDCs are read again, so
that the port budgets of ``at_mean_arrival`` count from the mean arrival of the
built tree at each corner. Setup is then repaired, then hold with a margin of
0.1 ns at every endpoint on estimated wires, and the cells are legalized
again.

The clock tree stage of run route-07 reports:

=====================================  =================================
Figure (slow corner, estimated wires)  Value
=====================================  =================================
dsp_clk sinks, clock cells             7,785, 1,442
dsp_clk insertion delay                1.58 to 1.86 ns
dsp_clk skew by the tree               0.28 ns
apb_clk sinks, clock cells             88, 17
apb_clk insertion delay                0.47 to 0.50 ns
Largest clock slew at a register       200 ps
Hold buffers                           549
=====================================  =================================

The dsp_clk sinks include the 140 spare flops and the 28 spare clock gates.
The DAC budget asks an insertion delay under about 2.5 ns (7.518 ns less the
DAC's 3.4 ns, the clock uncertainty, the register's clock-to-output and its
port buffer). On the final layout of route-07 sign-off (run signoff-05) reads
a mean dsp_clk arrival of 1.64 ns at the slow corner and 0.71 ns at the fast
one, puts every register at a port within 140 ps of that mean, and reads the
largest clock slew at a register as 118 ps at the typical corner.

On release 2.1's final layout sign-off reads a mean dsp_clk arrival of
1.713 ns at the slow corner, 1.078 ns at the typical and 0.711 ns at the
fast one (2.105 ns at the slow corner in release 2.0, with its region gate),
every port register within 0.101 ns of that mean, and a largest clock slew
of 118.21 ps at the typical corner (run signoff-09). The DAC output keeps
+0.844 ns of setup at the slow corner.

On release 2.2's final layout, where every port register sits beside its
pin (implementation document, section Port registers), sign-off reads a mean
dsp_clk arrival of 1.618 ns at the slow corner, 1.012 ns at the typical and
0.665 ns at the fast one, every port register within 0.091 ns of it, and a
largest clock slew of 119.08 ps at the typical corner (run signoff-10). The
DAC output has +1.211 ns of setup at the slow corner (run dac-02).

Every SRAM clock pin is clocked 14 to 100 ps before the flops that launch into
it (mean 54 ps at the fast corner, run route-05), so the hold buffers in front
of the SRAM inputs come from the macros' own hold time (0.31 to 0.36 ns at the
fast corner), not from the tree. A skew bound of 0.10 ns removed only 30 of
1,281 hold buffers and raised the insertion delay by 0.3 ns, so the bound
stays at 0.25 ns.

Routing
~~~~~~~

Global routing runs on Metal2 to Metal5 with the tracks of the floorplan
(0.48 um on Metal1, Metal3 and Metal5, 0.42 um on Metal2 and Metal4) and
reserves 60% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 for what
detailed routing needs around pins and vias; at this size that took under half
the detailed routing time of a flat 20%. With 65% of Metal2 reserved, revision
3's first layout left one Metal2 edge a track over its 8 tracks (run
route-12). Setup and hold are repaired again on
the global routes' parasitics, the cells are legalized and the moved nets
routed again. Antennas are repaired on the global routes with a margin of 10%
of each ratio (diodes, ``sg13g2_antennanp``, and jumpers to higher metal), and
detailed routing cures what is left. Detailed routing starts only when the
global routes leave no gcell edge over its tracks on any layer
(implementation document, section Global routing gate). The SRAMs' LEF states the antenna gate
area of their inputs, so the router sees those nets whole. The rows are then
filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` alone, since the kit's
decap cells break rule M1.b. The stage stops on any marker of the router's
check or any antenna violation after the fill. Its netlist (``5_route.v``)
leaves the fill cells out.

Timing ECO
~~~~~~~~~~

The last stage (``flow/eco.tcl``) works on the routed database. It extracts
the routed DEF with the same extractor and rules as sign-off (the files are
equal to sign-off's) and times both modes at the slow, typical and fast
corners on them, as sign-off does. It acts only where a setup slack is below 0, a hold slack below
0.05 ns, or a slew, capacitance or fanout limit is broken, or a DAC port
register's scan successor lies more than 60 um away (x plus y), and then
runs only the repairs that those call for: limits first, then setup, then a
``buf_1`` beside each such DAC register that alone drives the far
successor's SCD, then hold to 0.05 ns. Hold repair pads only the endpoints
under the margin. The cells that
no repair changed are locked while the new and resized cells are legalized.
Every net whose pins changed or sit on a changed cell loses its wires, global
routing updates those nets alone, and detailed routing wires them again.
Antennas on them are repaired again (up to three rounds of repair and
detailed routing), the fill cells go back, and the stage stops on a marker of
the router's check, an antenna violation or a supply pin off the grid, as the
routing stage does. It writes ``6_eco_cells.txt``: every cell that it added,
resized, moved or removed, the repair that did it, and the endpoint class of
its worst path (SRAM inputs, ADC inputs, SRAM outputs, scan, crossings,
register to register, other). ``make hold-buffers`` takes this stage's hold
buffers from its log. A layout with nothing below the margins is written back
unchanged, with a line that says so.

Until release 1.0 the routing stage ended with this repair, run by the layout
tool's own command on its own extraction, which reads about 5% more
capacitance than sign-off's. On sign-off's parasitics the routed layout of
release 1.0 had 7 hold endpoints under 0.05 ns (worst +0.024 ns at the fast
corner) and nothing else to mend. The ECO stage took them to the margin with
1 hold buffer and 7 larger delay cells, where the old repair had added 94
buffers; the stage run again on its own result changed nothing (run eco-01).

Metal revision
~~~~~~~~~~~~~~

ID[7:0] is the metal revision, and it comes from cells, not from a constant
that synthesis can fold. ``rtl/metal_revision.sv`` holds, for each bit, a
kit tie-high cell (``g_bit[n].u_high``, ``sg13g2_tiehi``) and a tie-low cell
(``g_bit[n].u_low``, ``sg13g2_tielo``). The bit's value decides which of the
two drives the read data of ID; the other one's output is left open. Both
cells and their nets carry ``dont_touch``, so synthesis keeps all 16 cells
and reads the bit from the cell's net instead of folding the constant; each
low net drives one gate of the ID read term (an ``a22oi``). The equivalence
checks see the cells as constants. ID[31:8] stay constants of the RTL.

The floorplan stage marks the 16 cells and their nets dont_touch before the
scan swap, whose clean-up deletes tie cells without a load, and before the
tie repair. After the timed global placement each bit's pair (tie-high, then
tie-low) is placed fixed in the row of the read term that the bit drives,
on the nearest free span west of the term or else east of it, and in a
neighbouring row only when that row is full (``flow/metal_revision.tcl``).
The stage stops when a bit drives anything but one read term or no span is
free. The first step placed the 16 cells as one group by the ID read-data
registers, which left the bits' nets 230 to 368 um long.
``scripts/metal_revision_table.py`` tables each bit from the final DEF and
fails when a net is longer than 20 um. On release 2.1's final layout
(run route-10):

===  =====  ================  =============  ===========
Bit  Value  Read term pin     Distance (um)  Routed (um)
===  =====  ================  =============  ===========
0    0      ``_058459_/B1``   2.88           3.90
1    0      ``_058410_/A2``   5.28           4.76
2    0      ``_065260_/B2``   4.80           5.72
3    0      ``_065280_/A2``   2.88           2.78
4    0      ``_065361_/B2``   2.88           3.81
5    0      ``_065399_/B2``   2.88           3.81
6    0      ``_065418_/A2``   2.88           2.66
7    0      ``_065444_/A2``   2.88           2.15
===  =====  ================  =============  ===========

The distance is from the driving cell (``g_bit[n].u_low`` for every bit) to
its read term.

A metal-only change flips bit n by moving the bit's load from one cell's
output to the other's, one short connection beside the pair. The change
list of the metal-only stage gives it as one move entry:

.. code-block:: tcl

   set eco_moves {
     {u_regs.u_metal_revision.g_bit[0].u_low L_LO u_regs.u_metal_revision.g_bit[0].u_high L_HI}
   }

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change after a release is made in metal only where the spare cells allow
it. The stage (``flow/metal_eco.tcl``) reads the final database of the
release and a change list. Spare-cell entries build new terms from the
spare groups: a first session takes the fan-in cones of the changed
registers from a synthesis of the changed RTL, and the stage stops if a
base signal that a new term reads is not in its register's cone. Each
signal is found by query from its register's pin and taken from the nearest
copy of the net behind buffers and inverters, without passing the fanout
limit of 8. Rewire entries move one load pin onto the net of another driver
pin, and move entries move every load of a driver; both are found by name,
checked before any edit. An open driver gets a new net, and a net left with
its driver and no load keeps the driver alone, as an open tie output of the
base has a net of its own. Only nets whose pins changed lose
their wires; the incremental global router and the detailed router wire
them again. No cell is added, removed, moved or resized, and the fill
stays. A net that breaks an antenna rule gets a free spare diode within
40 um, and the stage stops when none is left; it repairs no timing, and an
antenna repair by a higher metal is not scripted. Its table
(``<stage>_changes.txt``) lists the spare cells used, every moved pin and
every net whose pins changed.

Release 1.2 used the stage on release 1.1 for change eco1 (LBT_LAST and
metal revision 1): 26 spare cells in three groups, 64 nets rewired, and 70
nets whose wiring differs from release 1.1's. The 6 beyond the 64 kept their
pins; each had a wire on or within spacing of a via or pin patch that the
change added, and the router moved a few micrometres of it aside (run
drill-01 traces them). Its patch, change list and configuration are at
release 1.2's commit; revision 2 has LBT_LAST in its RTL.

The drill on revision 4's final layout flips ID[0] and then flips it back,
each with a move entry, and checks each against a synthesis of its own RTL
(runs drill-01 and drill-06).

GDS
~~~

The final DEF (``6_final.def``, after the ECO stage) is streamed with the kit's layer map (``sg13g2.map``): wires,
vias and pins of the DEF go to their GDS layers, pins on datatype 2 with their
labels, and each cell is replaced by its layout from the kit's GDS files. The SRAMs' empty bit-cell
frames are the only cells without a layout; any other stops the stage. On IHP
the pins are drawn on the kit's own pin datatype, so no pin shapes need to be
copied to another datatype.

Results
~~~~~~~

The figures of the first routed layout (run route-01, on the RTL before the
CW fold through the NCO and the listen phasor), as the flow reports them
(timing on extracted wires, both modes), and as sign-off's slack, electrical
and clocks checks read it. The runs table has the later figures.

==========================================  ===========================
Figure                                      Value
==========================================  ===========================
Cells, fill aside (macros aside)            60,679
Registers, clock gates                      7,290, 352
Clock buffers                               1,393
Repair buffers and inverters                5,936
Antenna diodes                              51
Utilization (cells and macros over core)    48%
Global routing overflow                     0 (from 1,962 tracks at
                                            the first routes)
Router violations after detailed routing    0
Antenna violations                          0
Worst setup slack, slow corner              +0.64 ns, TNS 0
Worst hold slack, fast corner               +0.13 ns, TNS 0
Signal wire                                 2.39 m
Sign-off setup slack (func, slow)           +0.83 ns
Sign-off hold slack (fast)                  +0.126 ns
Sign-off clock skew, clock slew (typical)   0.125 ns, 56 ps
==========================================  ===========================

Run times on 8 threads, with synthesis: floorplan 2 s, placement with
stitching 12 s, clock tree and repair 42 s, routing 31 s, GDS 11 s.

Checks
~~~~~~

The stages stop on:

* a warning while the SDC is read, such as a pattern that matches nothing;
* an endpoint without a timing check, unless a ``set_max_delay`` bounds it;
* a missing clock, a loop or a register with several clocks;
* an illegal macro as listed under Macros, or an illegal placement;
* a supply pin that is not on VDD or VSS, or a supply net whose grid is not
  connected;
* a scan chain that would start or end on a synchronizer's first stage, or a
  clock that no scan flop is on;
* after routing and after the ECO stage, any marker of the router's own check
  or any antenna violation;
* in the ECO stage, a missing parasitics file for a scene.

``scripts/check_floorplan.tcl`` holds a placed layout to the plan: the placed
and the expected routed utilization, the aspect ratio, the macro edges,
orientations, pin edges, channels and halos, every signal pin against the
pin table and fixed, the routing and supply layers, and the scan flops, their enables, clock domains and chain
count. It traces every chain from its scan_out back to its scan_in, through
buffers, and fails where a chain ends elsewhere or passes a flop twice, where
a scan flop is on no chain, where a chain mixes clocks or chain 7 is not on
apb_clk, where the dsp_clk chains differ by more than one flop, and where a
chain starts or ends on a synchronizer's first stage.
``scripts/check_macro_drivers.py`` reads a netlist and fails if a register
with an asynchronous clear drives an SRAM input pin, directly or through the
combinational logic of the pin's fan-in.
