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
                                set, after the wake time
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
pulse to the predistorter, phase-continuously.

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

The chain numbers come from the baseband latencies: mask filter 38 cycles,
halfband 2 and CIC 9 from env_valid to the first cic output that the sample
reaches, then 1 cycle into the mixer input register and 7 from there to the
DAC port.

================  ======  ========================================================
Constant          Cycles  Use
================  ======  ========================================================
FRAME_END_DELAY   57      frame_last_edge to ctl_frame_end, 38 + 2 + 9 + 1 + 7
CHAIN_SETTLE      2560    last envelope change at the encoder to a steady mixer
                          input (64 mask taps of 32 cycles, halfband history, CIC)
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
and no new frame starts. The hop takes place once no frame is in progress, and
ctl_hop_pending falls with hop_done when the new channel is in CW. Clearing
HOP_EN before the hop has begun withdraws it. The hop list index starts at 0
after dsp reset and wraps to 0 after HOP_LAST. The carrier always starts on
the entry in use, and each hop or busy channel (with HOP_EN) moves to the
next one.

ctl_frame_end is a down-counter loaded by frame_last_edge, so it is high in
cycle n + 57 for a frame_last_edge in cycle n. Frame ends are far more than 57
cycles apart.

The hop list is 64 six-bit registers behind a clock gate that opens only for a
host write or reset. hop_rdata is a combinational read of hop_addr.

Energy detector
~~~~~~~~~~~~~~~

The detector is gated outside LISTEN. In LISTEN the decimator integrators
take every ADC sample, the mixer multiplier works on every cycle for one
decimated sample per four cycles, and the rest is clocked only when a sample
of its own rate arrives.

==============  ============  =======  =============================================
Stage           Rate          Width    Operation
==============  ============  =======  =============================================
decimator       fs to fs/4    18       second-order boxcar (CIC) by 4 on each ADC
                                       lane, gain 16, rounded by 2 bits to Q1.15
mixer           fs/4          16       (i + jq)(cos - j sin), four products on one
                                       16x16 multiplier, each lane rounded by 15
                                       bits and saturated to Q1.15
CIC             fs/4 to       26       second order, decimation 32, gain 2^10,
                fs/128                 rounded by 10 bits and saturated to Q1.15
channel filter  fs/128        32 acc   19 taps, Q1.15, on I and Q with one
                                       multiplier, rounded by 15 bits and
                                       saturated to Q1.15
power           fs/128        32       I^2 + Q^2 on the same multiplier (at most
                                       2^31)
window sum      fs/128        32       unsigned, saturating at 2^32 - 1
==============  ============  =======  =============================================

The NCO runs at fs/4 in LISTEN and steps on listen_stb. cos_in and sin_in are
taken once per decimated sample, in the cycle after listen_stb, together with
the decimator output. The channel filter taps are

  -32, -133, -266, -266, 117, 1085, 2613, 4357, 5760, 6298, 5760, 4357, 2613,
  1085, 117, -266, -266, -133, -32

(over 2^15, sum exactly 2^15, so the filter has unit gain at DC). They are a
Kaiser-windowed (beta 5) low-pass with its cut-off at 100 kHz. The filter
takes 48 cycles of the 128 available per output: 38 tap products, the rounding
and two squares.

The response of the whole chain, against the channel centre and with aliasing
at fs/4 and fs/128 included, is given below for a channel 3 MHz from the
carrier. The measured column is the model with a -20 dBFS tone, whose floor is
the rounding noise at about -88 dB.

=============  ==========  ==========
Offset         Analytic    Measured
=============  ==========  ==========
50 kHz         -1.1 dB     -1.1 dB
100 kHz        -6.3 dB     -6.3 dB
150 kHz        -19.9 dB    -19.9 dB
200 kHz        -68.6 dB    -68.5 dB
500 kHz        -94.2 dB    -88.2 dB
1 MHz          -57.1 dB    -56.8 dB
2 MHz          -59.9 dB    -59.7 dB
=============  ==========  ==========

The worst case at 200 kHz or more from the centre is -45.0 dB, at 935 kHz,
where the first CIC alias lands in the filter's transition band. The
decimator's droop depends on the channel offset from the carrier (-0.2 dB at
3 MHz, -4.3 dB at 13 MHz), and is the same for the channel and its
neighbours.

On start the decimation phase of the CIC restarts, the first ENERGY_SETTLE =
24 filter outputs are dropped, and the next WINDOW outputs are summed (WINDOW
= 0 means 65,536). done is then a one-cycle pulse, busy is set when the sum is
at or above THRESH, and energy_value holds the sum. busy and energy_value keep
their values until the next done. done follows start by
(24 + WINDOW) x 128 + 49 + p cycles, where p (0 to 3) is the number of cycles
from start to the next listen_stb. With the scheduler p is 3, so a window of
256 gives done 35,892 cycles (270 us) after energy_start.

Two review cases were run on the model and the RTL, with a WINDOW of 64 and
THRESH at half the energy of a -60 dBFS tone on the channel. A -59.5 dBFS tone
on the channel reads busy at 3.5 dB above THRESH. A reader 30 dB above THRESH
at 200 kHz, 500 kHz or 1 MHz on either side reads clear, the 1 MHz one at
26 dB below THRESH and the others at 45 dB below.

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
word 0.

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
