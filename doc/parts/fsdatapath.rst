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
phase-continuous, and ``phase_clear`` sets the phase to 0. In listen mode the
phase advances by the increment shifted left by 2 (modulo 2^32) only in cycles
with ``listen_stb``, which gives the fs/4 oscillator of the energy detector.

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
the next stage only. In normal operation every stage is clocked every cycle;
in listen mode each stage is clocked once in four cycles and cos_out/sin_out
hold between strobes.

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
``listen`` and ``listen_stb`` in cycle c         phase + 4 x increment in cycle c + 1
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
CW and is gated in LISTEN and OFF; it has no reset of its own beyond the gate
enable, and its pipeline flushes during srst.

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
``fcw``. G is computed by a small serial datapath while all taps keep running.
For each k >= 1 it forms the phase k x fcw, runs the NCO's 16 micro-rotations
one per cycle to get cos and sin exactly as ``cossin`` gives them, and
multiplies g_k by (cos - j sin) one bit of cos and sin per cycle, most
significant bit first. The products are summed at full precision, g_0 is
added, and the sum is rounded by 15 bits to Q2.14 with saturation. Each tap
takes 34 cycles and the last three steps 3, so the computation takes
C = 34 (PD_TAPS - 1) + 3 cycles (37 for two taps, 71 for three).

Once G is ready, tap 0 multiplies by G instead of its LUT gain, the output
becomes y = sat14(round(G x(n) >> 16)), and the clocks of the other taps stop.
The LUT reads have already stopped by the read skip. When cw_hold falls, tap 0
returns to its LUT gain and the other taps restart. With two taps the x
operand of tap 1 is valid at once, because tap 0 never stopped. With three
taps the operand of tap 2 needs one more sample, so the first sample after
cw_hold falls is still folded.

For example, with g_0 = 0.8 and g_1 = 0.1 at -10 MHz the fold uses
G = 0.889 + j0.046, and after a retune to +10 MHz it computes
G = 0.889 - j0.046.

The times below count from the first cycle r in which cw_hold is high and the
first cycle f in which it is low again. "Cycle 0 in" names the cycle in which
the sample's envelope is at the mixer input register.

=======================================  ===================  ===================
Event                                    PD_TAPS = 2          PD_TAPS = 3
=======================================  ===================  ===================
G computed                               cycles r+1 to r+37   cycles r+1 to r+71
first folded sample, cycle 0 in          r + 36               r + 70
first folded sample at the DAC port      r + 43               r + 77
first full-sum sample, cycle 0 in        f - 1                f
first full-sum sample at the DAC port    f + 6                f + 7
=======================================  ===================  ===================

The gains g_k are taken from the read-data registers during the multiply
steps (from cycle r + 19) and g_0 in cycle r + C - 1, so the reads at the
constant envelope have long landed. A ``retune`` pulse, or cw_hold falling,
while G is being computed abandons the computation, which starts again while
cw_hold is high and retune low. A retune while folded leaves the fold as
cw_hold falling does. The scheduler lowers cw_hold at least 8 cycles before
any change of envelope or increment reaches the mixer input, which covers the
exit in every case.

G is formed with the NCO amplitude of 32766 rather than 32768, so a folded
output can differ from the full tap sum by about 10^-4 of |g_k| for
k >= 1, well under one DAC step for the usual gains. The reference model folds
at the same cycles and rounds G the same way, so the DAC samples are
bit-exact.

Power states
~~~~~~~~~~~~

===========  ==============================================================
State        Clocked
===========  ==============================================================
MOD          NCO, mixer, all taps, LUTs on every new index
CW           NCO, mixer, tap 0 with G, tap sum and DAC port; the fold
             datapath only while G is computed
LISTEN       NCO stages once in four cycles; mixer and predistorter gated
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
fold state                             full tap sum
NCO phase and increment                0
cos_out, sin_out                       32766, -1 (pipeline flushed in reset)
=====================================  ======================================

The datapath registers have no reset. Their contents before the first sample
never reach the DAC port because of the tx_on flags.
