Verification
------------

The top-level testbench ``tb/txdfe_tb.sv`` drives ``txdfe`` only through its
ports. It stands the design once as ``dut``, runs dsp_clk at the period given
by ``+period_ns`` (7.518 ns) and apb_clk at 20 ns, started 3.333 ns late so
that the two clocks never share an edge, and holds both resets low from time
zero. Each run is chosen with ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run after 3 ms of simulated time.

Bench structure
~~~~~~~~~~~~~~~

The APB master drives its signals on the falling edge of apb_clk and samples
PREADY, PRDATA and PSLVERR on the rising edge. Every transfer has a timeout of
200 wait states and is reported when PSLVERR or PRDATA is unknown.

The controller model presents each command word from its release cycle and
holds it, with ctl_cmd_valid, until the edge at which ctl_cmd_ready is also
high. Controller inputs and the ADC are driven on the falling edge of dsp_clk,
and every output is sampled just before the rising edge.

The transmit runs replay a stimulus file from ``tests/cases``. Everything is
configured over APB with the carrier off. The bench then raises
ctl_carrier_on so that it is first sampled at the dsp_clk edge whose count
since the release of dsp_rst_n is a multiple of 4096. That edge is cycle 0 of
the segment, and every later word and carrier change happens at a fixed cycle
from it. The reference model starts its segment at the same count, so the
expected outputs are exact whatever the APB crossing did.

``tests/gen_cases.py`` writes, for each case, ``NAME_stim.hex`` and
``NAME_exp.hex``. Each line is an opcode, a cycle (or an address) and a data
word. The expected file holds every accepted word, every ctl_frame_end pulse,
every change of ctl_hop_pending, the raw outputs of the first 512 cycles of a
segment, and one hash per 256 cycles of the word
``{hop_pending, frame_end, ready, dac_i, dac_q}`` in every cycle of the
segment. The hash starts at 0x811C9DC5 in each block and takes
``h = (h ^ word) * 0x01000193`` modulo 2^32, so one wrong bit in any cycle
fails its block.

Checks that need no model
~~~~~~~~~~~~~~~~~~~~~~~~~

Most checks follow from the specification alone and run in every transmit
run beside the reference comparison.

========================  ==================================================
Check                     Rule
========================  ==================================================
Reset window              From the third dsp_clk edge after dsp_rst_n falls
                          until registers leave reset, DAC port zero and
                          ctl_cmd_ready, ctl_frame_end, ctl_hop_pending low
Known outputs             No unknown bit on a dsp output once reset has acted
Ready slots               ctl_cmd_ready never high two cycles running, and
                          always at the same phase of 32 since the reset
Word spacing              Inside a frame, word k+1 is taken exactly
                          32 times the PIE length of word k after word k
Frame end                 ctl_frame_end comes L_CMD + 32 times the length of
                          the last word after that word was taken
Symbol edges at the DAC   Every rising and falling edge of every symbol
                          crosses mid level at the DAC at a fixed offset from
                          its first sample, taken as acceptance + L_CMD +
                          the symbol's position. The offset must lie within
                          EDGE_LEN + 2 samples, and no other edge may appear
CW level                  In CW the DAC magnitude is within 1% of
                          \|G\| times the CW level / 4, with G formed from the
                          LUT words the bench wrote
Phase steps               Every step of the DAC phase, where the magnitude
                          exceeds 1000, equals the increment of a listed
                          channel within 0.002 + 2 / magnitude rad
========================  ==================================================

The edge check needs the same waveform around every edge, so the transmit
cases use a mask filter with four non-zero coefficients on each side and an
NCO increment of 2^27 (one turn in 32 cycles). With those, every symbol start
sees the same envelope and the same NCO phase, and a latency error of a single
cycle moves a crossing.

Runs
~~~~

=========  ==================================================  ==============  ==========
Run        What it checks                                      Findings        Time (s)
=========  ==================================================  ==============  ==========
workload   PR-ASK at Tari 6.25 us (26 samples), three frames   R3              0.3
           of three or four words (PREAMBLE or FRAME_SYNC,
           then DATA) each after about 40 samples of CW.
           DAC stream and controller outputs against the
           reference, latency of every word and symbol,
           ctl_frame_end, phase steps. Prints
           ``FIGURE dac_samples_per_cycle``: bit-exact samples
           per dsp_clk cycle over the segment
dsb25      DSB-ASK at Tari 25 us (104 samples), FRAME_SYNC     R3              0.3
           and two DATA words, with the same checks
cw         CW as the first transmission after reset, the CW    R4, R5, S2      0.3
           fold, a frame and the return to the fold. Then the
           carrier is dropped, LUT0 words around the CW index
           are rewritten and CW at the same level must use the
           new gain
hop        HOP_EN with DWELL 8000 and four list entries,       S2              0.3
           DSB-ASK, a frame across the second expiry.
           ctl_hop_pending, no ready slot while it is high,
           retune in list order, no retune at the DAC before
           the frame's closing edge, phase continuity at each
           step, STATUS.CHANNEL, FCW and EVENTS.HOP_DONE
listen     LBT_EN with WINDOW 64. An on-channel tone gives the R1, S1, S3      0.6
           reference energy E; THRESH is set to E / 1000.
           Tones of the same amplitude at +200 kHz and -500 kHz
           must read clear with at most E / 10^4, and a tone
           24 dB down on the channel must read busy with E / 256
           within 1 dB
tables     Reset value of every register, read-back with       R7, S4          0.6
           reserved bits, paddr[1:0] ignored, PSLVERR for
           unmapped addresses, writes to read-only registers
           and table access with the carrier on. Load and
           read-back of the edge table and every LUT. Two
           captures in CW with DELAY 0 and 5 against an ADC
           count. Twelve dsp resets in mid table write, then
           every table word read back
resets     dsp reset alone in a frame with APB traffic, an     R10, S5         0.7
           access and a carrier request in the first cycle
           after it, APB reset alone eight times during a
           write with a frame running, both resets together at
           their minimum, dsp reset at each of 26 offsets into
           an APB transfer, and an access with dsp_rst_n held
           and dsp_clk stopped (PSLVERR within 3 wait states)
=========  ==================================================  ==============  ==========

Run times are for the simulator's two-state build on one core. The bench
judges nothing before the reset has acted, so it also serves the random-start
runs.

Regenerating the cases
~~~~~~~~~~~~~~~~~~~~~~

Run ``python3 tests/gen_cases.py`` from the project root after any change to
the reference model or to a case. Without the model the expected files hold a
single marker, and every transmit run then fails with "no reference vectors".
