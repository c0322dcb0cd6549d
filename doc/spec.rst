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
SRAM macros (three with ``PD_TAPS`` = 2, five with 3) and about 31,000 placed
cells. Ports and registers are specified in the interface document; this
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

=========  ================  ==============================================
Unit       Rate              Function
=========  ================  ==============================================
encoder    fs/32             PIE symbols from 32-bit command words, 16-bit
                             envelope, edge shapes from the edge table
mask_fir   fs/32             64-tap symmetric FIR, 32 programmable 16-bit
                             coefficients, one time-shared multiplier
halfband   fs/32 to fs/16    fixed-coefficient halfband, interpolation by 2
cic        fs/16 to fs       four-stage CIC, interpolation by 16
nco        fs (fs/4 listen)  32-bit phase accumulator, 16-bit cos and sin
mixer      fs                real envelope times cos and sin
predist    fs                PD_TAPS memory taps, one 256x32 LUT each
capture    fs                aligned transmit and ADC pairs into 256x64
energy     fs/4, then fs/128 channel mixer, CIC, channel filter, I^2+Q^2
sched      fs                carrier state machine, hop list, timers, gates
regs       dsp_clk           register file and table access
apb_bridge apb_clk           APB3 slave and the request/acknowledge handshake
=========  ================  ==============================================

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

Encoder
~~~~~~~

Every PIE duration is a whole number of fs/32 samples (one sample is
240.6 ns): Tari 6.25 us is 26 samples and 25 us is 104 samples. The host
programs Tari, the data-1 length, the pulse width PW, RTcal, TRcal and the
delimiter in samples. A symbol of length L is high for L - PW samples and low
for PW samples. The falling edge starts at the first low sample and the rising
edge at the first high sample of the next symbol, each EDGE_LEN samples long,
taken from the edge table at EDGE_BASE + k (falling profile in bits 31:16,
rising profile in bits 15:0). The table holds absolute envelope values, so the
modulation depth is set by its contents. The carrier ramps use the words at
EDGE_BASE + 64 + k: the rising field from zero up to the CW level when the
carrier starts, and the falling field down to zero when it stops.

In PR-ASK the envelope changes sign at the end of each falling edge, so each
symbol has the opposite polarity to the one before. In DSB-ASK the polarity
stays positive.

The encoder raises ctl_cmd_ready for one cycle, at a fixed phase of its fs/32
sample counter, one sample before it needs the next word. Its sample counter
runs from the end of dsp reset and is never stopped, so every ready slot, and
every word boundary, has the same phase. The command word format, the
behaviour when the next word is late, and ctl_frame_end are given in the
interface document.

Mixer-to-DAC window
~~~~~~~~~~~~~~~~~~~

The LUT index is taken from the magnitude of the real envelope at the mixer
input. Because the NCO phasor has unit magnitude this equals the magnitude of
the mixer output, so the SRAM access runs in parallel with the mixer.

=====  ==========================================================
Cycle  Register
=====  ==========================================================
0      mixer input (envelope, cos, sin)
1      LUT index at each macro's address pins; first mixer stage
2      SRAM samples the index; mixer output x(n)
3      LUT read-data register beside each macro; x(n) delayed
4      complex multiply, partial products
5      complex multiply, sums p_k(n) = g_k(n) x(n)
6      tap sum y(n) = sum of p_k(n-k), rounding, saturation
7      DAC port register
=====  ==========================================================

The mixer-to-DAC latency is 7 cycles against the limit of 9. The SRAM
clock-to-output is 5.19 ns at the slow corner, so DOUT goes straight into the
read-data register with no logic between them. The predistorter is isolated by
gating the clocks of its operand registers and clearing the DAC port register,
never by gates on the multiplier inputs.

Predistorter
~~~~~~~~~~~~

The index is ``min(255, |e| >> 7)`` where ``e`` is the 16-bit envelope at the
mixer input. Each LUT word holds a Q2.14 gain, real part in bits 31:16 and
imaginary part in bits 15:0. With x(n) = xi + j xq (Q1.15) and
g_k = gr + j gi, p_k(n) = g_k(n) x(n) is kept at full precision, and

  y(n) = sat14(round(sum over k of p_k(n - k), 16 bits))

A LUT read is skipped, with the macro disabled, only when the held gain is
valid and the index equals the index last read. The valid flag is cleared by
dsp reset, by any write to that LUT and at carrier-off, so the first sample
after carrier-on always reads.

CW fold
~~~~~~~

With the carrier held unmodulated the envelope is constant, so
y(n) = G x(n) with G = sum over k of g_k e^(-jkw), where w is the NCO
increment. On entry to CW, and again after every retune, the predistorter
keeps every tap running while a small sequential datapath of its own computes
G, rounded to Q2.14 with saturation. Only when G is ready does it switch to one
complex multiplier and gate the other taps and the LUT reads. Any change of the
envelope, and any retune, returns it to the full tap sum in the same cycle. The
reference model switches at the same cycles and rounds G the same way.

Energy detector
~~~~~~~~~~~~~~~

In LISTEN the ADC samples are first decimated by 4 with an adder-only filter,
then mixed down by the channel under test with the NCO running at fs/4 (the
phase increment shifted left by 2), decimated by a CIC to fs/128
(1.04 MS/s), and filtered by a low-pass channel filter on I and Q whose
passband is the channel. I^2 + Q^2 is summed over a programmable number of
samples and compared with a threshold. A signal 200 kHz or more from the
channel under test is attenuated by at least 40 dB before squaring.

Power states
------------

=========================  ==========================================  ==========
State                      Running                                     Target
=========================  ==========================================  ==========
full load (MOD)            every transmit unit, LUT reads              100%
carrier held (CW)          nco, mixer, one complex multiplier, sched   at most 55%
carrier off, listening     ADC registers, decimator, nco at fs/4,      at most 15%
                           energy, sched timers
=========================  ==========================================  ==========

In CW the encoder's symbol logic, mask_fir, halfband and cic are gated once
their output has settled, and the cic output is held. Because every stage is
then at a steady state, gating changes no sample at the DAC port. Outside
LISTEN the energy path is gated. At least 85% of the flip-flops sit behind a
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
