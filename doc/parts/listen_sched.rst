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
en_nco       0    1       1        1       1    1        1          1
en_mixer     0    0       1        1       1    1        1          1
en_predist   0    0       1        1       1    1        1          1
en_adc       0    1       1        1       1    1        1          1
en_capture   0    0       1        1       1    1        1          0
en_energy    0    1       0        0       0    0        0          0
tx_on        0    0       1        1       1    1        1          0
carrier_req  0    0       RAMP     1       1    1        0          0
cw_hold      0    0       0        0       0    1        0          0
nco_listen   0    1       0        0       0    0        0          0
===========  ===  ======  =======  ======  ===  =======  =========  ======

carrier_req rises on the entry to RAMP, after the tuning part of RAMP_UP.
The last column is the TX_LAG of 4 cycles after tx_on falls, in which the
mixer, the predistorter and the NCO keep their clocks while the DAC port
register clears. lut_clear is a one-cycle pulse in the first cycle with tx_on
low. listen_stb is high one cycle in four while nco_listen is high, first in
the fourth cycle of LISTEN. hold_frames and ctl_hop_pending are the same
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
later ready slot and its envelope reaches the mixer far more than 8 cycles
after cw_hold falls. A carrier-off or a hop releases the hold and then waits
WAKE_CYCLES before carrier_req falls or the new increment is loaded. The hold
timer restarts on every entry to CW, on every cycle with ctl_cmd_valid high and
after a retune.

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
high in cycle n + 10.

The dwell timer counts cycles in CW and MOD from the entry to CW after a ramp,
or from a retune. When it reaches DWELL with HOP_EN set, ctl_hop_pending rises
and no new frame starts: hold_frames is the same register, and the encoder
gives no CW ready slot while it is high, so none between the encoder's frame
end and the frame end at the DAC port either. The frame in progress when it
rose still has its ready slot for each of its words. The hop takes place once
that frame has ended at the DAC port (at once if there is none), and
ctl_hop_pending falls with hop_done when the new channel is in CW. Clearing
HOP_EN before the hop has begun withdraws it. The hop list index starts at 0
after dsp reset and wraps to 0 after HOP_LAST. The carrier always starts on
the entry in use, and each hop or busy channel (with HOP_EN) moves to the
next one.

ctl_frame_end is high in cycle n + 1223 for a frame_last_edge in cycle n, the
centre of the first sample of the frame's final rising edge at the DAC port.
Two down-counters carry it, so two frame ends can be in flight. Consecutive
final edges are at least TARI + EDGE_LEN + 2 samples apart (a frame begun by a
DATA word after an underrun can be this short), so a third end could fall
within 1,223 cycles only with TARI + EDGE_LEN of 17 samples or less, far under
Gen2's least Tari of 26; it would take over the later counter and that
earlier pulse would be lost.

With ctl_frame_end in cycle p and LBT_EN clear, the hop goes:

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
mixer input (the predistorter needs 8), and en_nco, en_mixer and en_predist
stay high throughout CW. With LBT_EN set, the carrier-request falls in p + 42
and the ramp down follows the frame at the DAC port.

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
own rate behind clock gates: the decimator sums on every cycle, the mixer and
CIC registers in one or two phases of the four-cycle decimated sample, and
the channel filter and the window logic only while an output is computed.
The phase is 1 in the cycle after listen_stb and counts on from there.

==============  ============  =======  =============================================
Stage           Rate          Width    Operation
==============  ============  =======  =============================================
decimator       fs to fs/4    16       boxcar by 4 (sum of four samples) on each
                                       ADC lane, gain 4, taken as Q1.15
mixer           fs/4          16x12    (i + jq)(cos - j sin): cos and sin cut to
                                       12 bits (Q1.11), four products on one 16x12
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

The NCO runs at fs/4 in LISTEN and steps on listen_stb. The decimator sum,
cos_in and sin_in are taken in phase 1 (the cycle after listen_stb) into the
mixer's hold registers. The CIC integrator 1 of lane I adds i cos in phase 2
and q sin in phase 3, that of lane Q adds q cos in phase 0 and subtracts
i sin in phase 1, on one shared adder; integrator 2 steps before the first
product of a sample (phase 2 for I, 0 for Q). The bits dropped from integrator
2 and the combs reach the output only through a difference, so they add no
offset; the product bits dropped at the input leave an offset of 1/16 of an
output bit. As these truncations depend on the integrator state, start clears
the integrators, so that a result depends only on the samples since start.

The channel filter taps are

  9, 34, 77, 128, 170, 188, 170, 128, 77, 34, 9

(over 2^10, sum exactly 2^10, so the filter has unit gain at DC and, the taps
being positive, its output cannot overflow). They are a Kaiser-windowed
(beta 4) low-pass with its cut-off at 60 kHz. Each lane keeps 11 samples in a
rotating history: the new CIC output enters at one end, and for each tap the
history rotates once so that the multiplier always reads the other end; after
11 rotations the history is back in order. A sequencer, started two cycles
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

The response of the whole chain, against the channel centre and with aliasing
at fs/4 and fs/128 included, is given below for a channel 3 MHz from the
carrier. The measured column is the model with a -20 dBFS tone; its floor is
the rounding noise at about -88 dB, and at 500 kHz the spurs of the 12-bit
phasor at about -72 dB.

=============  ==========  ==========
Offset         Analytic    Measured
=============  ==========  ==========
50 kHz         -1.8 dB     -1.8 dB
100 kHz        -7.4 dB     -7.4 dB
150 kHz        -18.4 dB    -18.4 dB
200 kHz        -45.6 dB    -45.5 dB
500 kHz        -74.9 dB    -72.2 dB
1 MHz          -57.5 dB    -57.5 dB
2 MHz          -60.8 dB    -60.6 dB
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
cycles, where p (0 to 3) is the number of cycles from start to the next
listen_stb. With the scheduler p is 3, so a window of 256 gives done 34,842
cycles (262 us) after energy_start.

Two review cases were run on the model and the RTL, with a WINDOW of 64 and
THRESH at half the energy of a -60 dBFS tone on the channel. A -59.5 dBFS tone
on the channel reads busy at 3.6 dB above THRESH. A reader 30 dB above THRESH
at 200 kHz, 500 kHz or 1 MHz on either side reads clear, at 200 kHz 15.4 dB
below THRESH, at 1 MHz 25.7 dB below and at 500 kHz with a sum of 0.

Of the 785 flip-flops, in LISTEN the decimator sums and the phase (34) are
clocked on every cycle. The mixer's hold registers (56) and the CIC's
integrator 2 of each lane (22 each) are clocked once in four cycles, the
integrator 1 of each lane (31 each) twice in four. The two histories
(176 each) are clocked 12 times, the accumulator 26 times and the sequencer
29 times in 128 cycles; the combs, the filter output registers and the window
logic once per filter output. That is about 134 flip-flop clock events per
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
their gates. Of the scheduler only the state machine, the timers and the
enable registers are clocked all the time (about 140 of its 600 flip-flops),
because the hop list and the increment datapath have gates of their own.

In LISTEN the detector clocks about 500 flip-flops on every cycle: the
decimator (its integrators change every cycle, its combs once in four) and the
mixer with its multiplier. The CIC integrators are clocked once in four
cycles and the combs twice in 128. The channel filter's history is clocked
once in 128 cycles, its multiplier and accumulators for 49 cycles in 128, and
the window logic once per filter output. Outside LISTEN nothing in the
detector is clocked.
