txdfe interface
===============

This is what the chip sees at the ports of ``txdfe`` and what the host sees in
its registers, in enough detail to verify the block from.

Ports
-----

=====================  ====  =====  =========  =====================================
Port                   Dir   Width  Clock      Function
=====================  ====  =====  =========  =====================================
dsp_clk                in    1      -          133 MHz sample clock, east edge
dsp_rst_n              in    1      async      dsp domain reset, active low
apb_clk                in    1      -          50 MHz host clock, north edge
apb_rst_n              in    1      async      APB domain reset, active low
ctl_cmd_valid          in    1      dsp_clk    command word valid
ctl_cmd_ready          out   1      dsp_clk    command word accepted when both high
ctl_cmd_data           in    32     dsp_clk    command word
ctl_carrier_on         in    1      dsp_clk    carrier request, level
ctl_frame_end          out   1      dsp_clk    one-cycle pulse, last edge of a frame
                                               at the DAC port
ctl_hop_pending        out   1      dsp_clk    dwell time expired, hop waiting
dac_i, dac_q           out   14     dsp_clk    DAC samples, Q1.13
adc_i, adc_q           in    14     dsp_clk    feedback ADC samples, Q1.13
apb_psel               in    1      apb_clk    APB3
apb_penable            in    1      apb_clk    APB3
apb_pwrite             in    1      apb_clk    APB3
apb_paddr              in    14     apb_clk    APB3 byte address
apb_pwdata             in    32     apb_clk    APB3
apb_prdata             out   32     apb_clk    APB3
apb_pready             out   1      apb_clk    APB3
apb_pslverr            out   1      apb_clk    APB3
test_mode              in    1      static     1 in scan test
scan_en                in    1      dsp/apb    scan shift enable
scan_in                in    8      dsp/apb    chain inputs (chain 7 on apb_clk)
scan_out               out   8      dsp/apb    chain outputs
=====================  ====  =====  =========  =====================================

The ``ctl_`` and ``adc_`` inputs are sampled on the rising edge of dsp_clk, and the
``ctl_`` and ``dac_`` outputs change after it. The controller ports are timed against
the mean clock arrival inside the block, and the DAC and ADC ports against the
clock at the block's pin.

Command words
-------------

A word moves when ctl_cmd_valid and ctl_cmd_ready are both high on a rising
edge of dsp_clk. The controller holds a word and its valid until it is taken.

=======  ======  ==========================================================
Bits     Field   Meaning
=======  ======  ==========================================================
31:30    kind    0 DATA, 1 PREAMBLE, 2 FRAME_SYNC, 3 is taken as DATA
29       last    the frame ends after this word
28:24    count   DATA: number of bits minus 1; 23 to 31 all mean 24 bits
23:0     bits    DATA: sent from bit ``count`` down to bit 0, 1 as data-1
=======  ======  ==========================================================

A PREAMBLE word sends delimiter, data-0, RTcal and TRcal. A FRAME_SYNC word
sends delimiter, data-0 and RTcal. Both ignore ``count`` and ``bits``. The first
word of a frame must be a PREAMBLE or FRAME_SYNC, and only the first word of a
frame may be one. A DATA word taken while no frame is in progress starts a
frame with no delimiter.

ctl_cmd_ready is high for exactly one cycle in a ready slot, at a fixed phase
of the encoder's 32-cycle sample counter. While a frame is in progress there is
one ready slot per word, one sample before the last sample of the word's last
symbol. With no frame in progress and the carrier on (state CW), every sample
has a ready slot, unless a hop is pending or the chain is held. Once CW has
lasted 2,560 cycles with no word waiting, the chain is held (gated) for power.
A rising ctl_cmd_valid then releases it, and the encoder offers its first ready
slot after it has run for a whole sample again, so the first word of a frame
can wait up to about 96 cycles for ready; its latency from the accepting edge
is still L_CMD. There is no ready slot in any other state, or during dsp
reset.

Every accepted word reaches the DAC port a fixed number of cycles after the
edge that accepted it. Because the interpolators spread each fs/32 envelope
sample over many output samples, a sample's arrival is taken as the centre of
its impulse response at the DAC port. L_CMD is 1,287 cycles from the accepting
edge to the centre of the first envelope sample of the word's first symbol,
for every word of a frame: 64 cycles to the encoder output, 1,215 through
mask_fir, halfband and cic to the centre of the response at the cic output, and
8 from there to the DAC port (mixer input register and the mixer-to-DAC
window).

ctl_frame_end is a one-cycle pulse at the centre of the first sample of the
frame's final rising edge at the DAC port, 1,223 cycles after that sample left
the encoder. A pending hop waits for that pulse. The controller need not wait
for it: the first word of the next frame can be taken before the previous
frame's pulse, and each frame still gets its own pulse.

If no word is valid in the ready slot of a frame whose last word has not yet
been taken, the word is late: the encoder ends the frame with the rising edge
that closes the current symbol, returns to the CW level, pulses ctl_frame_end
as for a normal end, and sets EVENTS.UNDERRUN. A word taken later starts a new
frame.

Carrier and hop control
-----------------------

ctl_carrier_on is the controller's carrier request. Its rising edge starts the
carrier from state OFF: through LISTEN when CTRL.LBT_EN is set, then RAMP_UP
and CW. Its falling edge, once no frame is in progress, sends the carrier
through RAMP_DOWN to OFF.

ctl_hop_pending rises when the dwell timer expires while CTRL.HOP_EN is set,
also in the wake time that follows a falling ctl_carrier_on. No
new frame is then started. When the frame in progress ends, or at once if none
is, the block moves to the next channel of the hop list: with CTRL.LBT_EN clear
it retunes phase-continuously in CW; with it set the carrier ramps down,
listens on the new channel and ramps up again. ctl_hop_pending falls when the
new channel is in CW, and the dwell timer restarts.

Registers
---------

Every register and table word is 32 bits at a word-aligned byte address;
apb_paddr[1:0] are ignored. Reserved bits read 0 and writes to them are
ignored. Reset values are those after a dsp reset.

=======  ============  ====  ===========  ================================================
Offset   Name          Type  Reset        Fields
=======  ============  ====  ===========  ================================================
0x000    ID            RO    0x7DFE0400   [31:16] 0x7DFE block identifier, [15:8]
                                          all-layer revision, [7:0] metal revision
0x004    CTRL          RW    0x00000000   [0] PR_ASK, [1] LBT_EN, [2] HOP_EN
0x008    STATUS        RO    0x00000000   [2:0] STATE, [3] HOP_PENDING, [4] CAP_BUSY,
                                          [5] CAP_DONE, [6] LBT_LAST, [13:8] CHANNEL,
                                          the channel number of the increment in use
0x00C    EVENTS        W1C   0x00000000   [0] UNDERRUN, [1] LBT_BUSY, [2] LBT_CLEAR,
                                          [3] HOP_DONE, [4] CAP_DONE (STATUS.CAP_DONE
                                          rose)
0x010    PIE0          RW    0x340D341A   [7:0] TARI, [15:8] DATA1, [23:16] PW,
                                          [31:24] DELIM, all in samples of fs/32
0x014    PIE1          RW    0x009C004E   [8:0] RTCAL, [25:16] TRCAL, in samples
0x018    EDGE          RW    0x00000004   [6:0] EDGE_LEN (1 to 64), [15:8] EDGE_BASE;
                                          a written 0 is kept as 1, above 64 as 64
0x020    CH_BASE       RW    0x00000000   phase increment of channel number 0
0x024    CH_STEP       RW    0x00000000   phase increment between channel numbers
0x028    HOP           RW    0x00000000   [5:0] HOP_LAST, last used entry of HOP_LIST
0x02C    DWELL         RW    0xFFFFFFFF   dwell time in dsp_clk cycles
0x030    LISTEN        RW    0x00000100   [15:0] WINDOW, samples of fs/128 summed
0x034    THRESH        RW    0xFFFFFFFF   energy at or above which the channel is busy
0x038    ENERGY        RO    0x00000000   last energy sum, saturating
0x03C    CAPTURE       RW    0x00000000   [4:0] DELAY, [8] ARM (write 1; reads 0)
0x040    FCW           RO    0x00000000   phase increment in use
0x080    FIR_COEF[n]   RW    see below    n = 0 to 31 at 0x080 + 4n, [15:0] Q1.15
0x100    HOP_LIST[n]   RW    0x00000000   n = 0 to 63 at 0x100 + 4n, [5:0] channel number
0x400    EDGE_TABLE    RW    undefined    256 words; [31:16] falling, [15:0] rising;
                                          symbol edges at EDGE_BASE + k, carrier ramps
                                          at EDGE_BASE + 64 + k (k < EDGE_LEN, mod 256)
0x1000   CAPTURE_BUF   RO    undefined    256 entries of two words at 0x1000 + 8e:
                                          +0 [31:16] tx_i, [15:0] tx_q;
                                          +4 [31:16] adc_i, [15:0] adc_q (sign-extended)
0x2000   LUT[k]        RW    undefined    k = 0 to PD_TAPS-1, 256 words at 0x2000 + 0x400k;
                                          [31:16] real, [15:0] imaginary, Q2.14
=======  ============  ====  ===========  ================================================

FIR_COEF resets to 0x4000 for n = 31 and 0 elsewhere, so that the mask filter
averages the two centre samples. STATUS.CAP_DONE is set when a capture has
filled the buffer and is cleared by the next ARM. An EVENTS bit is set in the
cycle after its event, and an event in the same cycle as a write that clears
the bit leaves it set.

STATUS.LBT_LAST gives the result of the last completed listen: 1 when it found
the channel busy, 0 when it found it clear. It changes in the same cycle as
that listen's EVENTS bit (LBT_BUSY or LBT_CLEAR) is set, and a write to EVENTS
in that cycle does not hold it back. It is 0 after a dsp reset, including one
in the middle of a listen, until a listen completes. With both EVENTS bits
set, two listens have completed since the host last cleared them, and only
LBT_LAST tells which came last.

ID[15:0] is the revision of the block. Software tells features by the whole
revision, not by the metal field alone: STATUS[6] exists on revision 0x0101
and above, and reads 0 below it. The all-layer revision counts new layouts
of every mask that change the function (a new layout of the same RTL keeps
it), and the metal revision counts metal-only changes since the last one, so
it starts at 0 again on each new all-layer revision.

=========  ==========================  ========================
ID[15:0]   Layout                      STATUS[6] LBT_LAST
=========  ==========================  ========================
0x0100     releases 1.0 and 1.1        no, reads 0
0x0101     release 1.2 (metal change)  yes
0x0200     revision 2, releases 2.0    yes
           to 2.2
0x0300     revision 3, release 2.3     yes
0x0400     revision 4, release 2.4     yes
=========  ==========================  ========================

The phase increment of channel number c is
CH_BASE + c * CH_STEP, modulo 2^32, and the channel offset is
increment * fs / 2^32.

APB transfers
-------------

The slave is APB3 with wait states. Every access holds apb_pready low until
the dsp domain has performed it, and one access is in flight at a time. The
transfer lengths are given in the host interface section of the
specification. apb_pslverr is valid in the completing cycle. apb_prdata is
loaded only when a read completes, zero on an error, and holds its value
until the next read completes. An access that the dsp domain has performed
before a dsp reset is seen by the slave can still complete without
apb_pslverr, within three apb_clk cycles of the reset asserting, and then
returns the value from before the reset.

Errors and collisions
---------------------

An access completes with PSLVERR set, and has no effect, when:

* its address is not in the table above, or is a LUT of a tap that is not
  built;
* it is a write to a read-only register or to CAPTURE_BUF;
* it is a table access (EDGE_TABLE, CAPTURE_BUF, LUT) while STATE is not OFF;
* the dsp domain is in reset when it arrives, or enters reset while it is in
  flight.

Where requests meet on one resource the outcome is:

* APB against the carrier state: the table check uses carrier_off in the
  dsp_clk cycle before regs drives tbl_req. A rising ctl_carrier_on sampled in
  that cycle or later moves the state out of OFF no earlier than the edge that
  ends the tbl_req cycle, and the units start their own macro accesses only
  after they have seen the new state, so the table access reaches the macro
  first and completes.
* APB table access against capture and LUT reads: these cannot meet, because a
  table access is refused outside OFF and the predistorter, the encoder and the
  capture unit use their macros only outside OFF.
* A hop against a frame in progress: the hop waits for the end of the frame,
  and no new frame starts while it is pending.
* dsp reset against an APB transfer: as in the reset rules of the
  specification. A register write that the dsp side performed before the reset
  is lost with the rest of the register file.
* Register writes that the dsp side performs take effect in the next dsp_clk
  cycle. A write to PIE0, PIE1 or EDGE while a frame is in progress gives
  undefined symbols until the frame ends; the order of such a write against the
  frame is free.
* FIR_COEF against the mask filter: the coefficients must be written in OFF or
  LISTEN only.
* CH_BASE, CH_STEP and HOP_LIST against a tune: a tune takes CH_BASE, CH_STEP
  and its HOP_LIST entry in its calc_start cycle, which is n + 2 for
  ctl_carrier_on rising in cycle n and p + 42 in a hop with LBT_EN clear (p as
  in the hop table of the specification, section Timers and constants). A
  later write applies from the next tune.
* DWELL against the dwell timer: DWELL is compared with the timer in every
  cycle in which the timer counts, so a write applies to the dwell in
  progress.
* THRESH against a listen: THRESH is compared with the sum when the window
  ends.
* CAPTURE.DELAY against a capture: DELAY must change only with ARM, or while no
  capture is busy.
