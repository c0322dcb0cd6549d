txdfe verification
==================

Top-level testbench
-------------------

The top-level testbench ``tb/txdfe_tb.sv`` drives ``txdfe`` only through its
ports. It stands the design once as ``dut``, runs dsp_clk at the period given
by ``+period_ns`` (7.518 ns) and apb_clk at 20 ns, started 3.333 ns late,
and holds both resets low from time zero. Each run is chosen with
``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog
ends a run after 3 ms of simulated time. Every run reads ID after each reset
and expects 0x7DFE04 in ID[31:8] and the metal revision of ``+metal_revision``
(hex, 0 when it is not given) in ID[7:0], so a metal-only change of the
revision runs the same bench with its own value.

The offset does not keep the clocks apart. A rising edge of apb_clk meets
one of dsp_clk every 75.18 us, the first at 21.753 us (and a falling edge of
apb_clk meets a rising one of dsp_clk 37.59 us after each). On the RTL and
on netlists without delays both edges then act in one time step, and every
flop takes the value from before that step, so a level that one clock
launches at that edge reaches the other clock's synchronizer one edge later.
In the timed runs on the routed netlist each flop's edge comes at its own
clock arrival, so a synchronizer's first stage can see its input change
inside its setup and hold window; what the timed runs do then is given
under Timed runs. Because an APB transfer can then end an edge earlier or
later than without delays, the listen run takes its ADC tone's phase from
the dsp_clk count and raises and drops each listen's carrier request on a
fixed phase of 256 cycles, so that its samples in every cycle, and the traced window,
are the same in both kinds of run (the transmit runs already start their
segments on a count of 4096). The channel filter's history has no reset, so
the first listen after power-up runs on unknown words, which a four-state
simulator keeps as X and a two-state one fills at random; the listen run's
power window therefore lies in its second listen of the reference tone.

Bench structure
~~~~~~~~~~~~~~~

The APB master drives its signals on the falling edge of apb_clk and samples
PREADY, PRDATA and PSLVERR on the rising edge. Every transfer has a timeout of
200 wait states and is reported when PSLVERR or PRDATA is unknown, or when
PRDATA changes during a wait state.

The controller model presents each command word from its release cycle and
holds it, with ctl_cmd_valid, until the edge at which ctl_cmd_ready is also
high. Controller inputs and the ADC are driven on the falling edge of dsp_clk,
and every output is sampled just before the rising edge.

The transmit runs replay a stimulus file from ``tests/cases``. Everything is
configured over APB with the carrier off. The bench then raises
ctl_carrier_on so that it is first sampled at the dsp_clk edge whose count
since the release of dsp_rst_n is a multiple of 4096. That edge is cycle 0 of
the segment, and every later word, carrier change and ADC sample happens at a
fixed cycle from it. The reference model starts its segment at the same count,
so the expected outputs are exact whatever the APB crossing did. A segment
ends only once the model is back in OFF where another follows, because the
bench waits for OFF before it writes the next segment's configuration.

``tests/gen_cases.py`` writes, for each case, ``NAME_stim.hex`` and
``NAME_exp.hex``. Each line is an opcode, a cycle (or an address) and a data
word. The stimulus may hold an ADC table, played from cycle 0 of every
segment, one entry per cycle and repeated, and a capture: the cycle at which
the bench writes CAPTURE.ARM and the DELAY. During a segment with a capture
the ADC pins carry the segment cycle (adc_q its complement), so each buffer
entry tells its own cycle. The expected file holds every
accepted word, every ctl_frame_end pulse, every change of ctl_hop_pending, the
raw outputs of the first 512 cycles of a segment, and per 256 cycles one hash
of the word ``{hop_pending, frame_end, ready, dac_i, dac_q}`` and one of
``{dac_i, dac_q}`` alone, in every cycle of the segment. The hash starts at
0x811C9DC5 in each block and takes ``h = (h ^ word) * 0x01000193`` modulo
2^32, so one wrong bit in any cycle fails its block. It also gives the
transmit window (the first and last cycle in which the model's DAC sample is
not zero) and, for some cases, the values of STATUS, EVENTS, ENERGY and FCW
read once the carrier is back in OFF, and for a segment with a capture the
model's x(n) (cap_i, cap_q) over a window of cycles around it. Entry e of
the buffer must then hold, bit for bit, x(n) of cycle t - DELAY, where t is
the cycle its ADC word names (the pins of cycle t - 1, registered at the
edge that begins t), and consecutive entries consecutive cycles.

The documented latency L_CMD = 1,287 places the centre of a word's first
envelope sample at the DAC port in cycle a + L_CMD, where a is the cycle
whose closing edge took the word (ctl_cmd_ready and ctl_cmd_valid both high
in cycle a). Symbol k of the word then starts at a + L_CMD + 32 times its
position in samples.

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
Word spacing              Inside a frame, word k+1 is taken exactly 32 times
                          the PIE length of word k after word k, if it was
                          valid by then; a word presented later is a late
                          word, which ends the frame and starts the next
Frame end                 One ctl_frame_end per frame, at the centre of the
                          first sample of the final rising edge:
                          a + L_CMD + 32 times the length of the frame's last
                          word (the last word taken, for a late word)
Late words                EVENTS.UNDERRUN set after a late word, clear
                          without one
Ready slots with a hop    While ctl_hop_pending is high, a ready slot is only
pending                   the slot of the next word of a frame in progress
Retune                    A retune reaches the DAC outside every frame: not
                          between the centre of its first sample and its
                          ctl_frame_end (hop run)
Symbol edges at the DAC   Every rising and falling edge of every symbol
                          crosses mid level at the DAC at a fixed offset from
                          the centre of its first sample. The offset must lie
                          within EDGE_LEN + 2 samples, and no other edge may
                          appear
CW level                  In CW the DAC magnitude is within 1% of
                          \|G\| times the CW level / 4, with G formed from the
                          LUT words the bench wrote
Phase steps               Every step of the DAC phase, where the magnitude
                          exceeds 1000, equals the increment of a listed
                          channel within 0.002 + 2 / magnitude rad
EVENTS W1C                Each set bit cleared alone by writing 1 to it,
                          the others kept
========================  ==================================================

The edge check needs the same waveform around every edge, so the transmit
cases use a mask filter with four non-zero coefficients on each side and an
NCO increment of 2^27 (one turn in 32 cycles). With those, every symbol start
sees the same envelope and the same NCO phase, and a latency error of a single
cycle moves a crossing.

Runs
~~~~

The run times are wall-clock seconds of one run in the simulator's two-state
build, on one core of the chip machine, with the build already made; the
first nine take about 2.3 s together and lbt_last about 2.9 s. The last five
were timed later on a busier machine, where the first nine took 5.5 s
together, so their figures are high against the others'. The simulator's
four-state engine runs each of them too, with the same verdicts.

==============  ==================================================  ==========
Run             What it checks                                      Time (s)
==============  ==================================================  ==========
workload        PR-ASK at Tari 6.25 us (26 samples), three frames   0.3
                of three or four words (PREAMBLE or FRAME_SYNC,
                then DATA) each after about 40 samples of CW. DAC
                stream and controller outputs against the
                reference, latency of every word and symbol,
                ctl_frame_end, phase steps. Prints ``FIGURE
                dac_samples_per_cycle``: the DAC samples that
                equal the reference stream (in blocks of 256 whose
                DAC-only hash matches), per cycle of the
                reference's transmit window (cycles 1,117 to
                63,488, from the first to the last non-zero
                sample). One sample is presented every cycle, so a
                correct design gives 1.0
dsb25           DSB-ASK at Tari 25 us (104 samples), FRAME_SYNC     0.2
                and two DATA words, with the same checks
cw              CW as the first transmission after reset, the CW    0.2
                fold, a frame and the return to the fold. Then the
                carrier is dropped, LUT0 words around the CW index
                are rewritten and CW at the same level must use
                the new gain. A third segment runs CW at 0x6000
                through a mask of DC gain exactly 1 at 2.3 MHz, so
                that env x sin is an exact tie whenever sin = 2
                mod 4 (ties away from zero, positive products),
                with G = 0.9 + j0.9; the DAC stream against the
                reference, and a capture with DELAY 31 (the whole
                delay line) armed at cycle 3000, every transmit
                word against the model's x(n)
hop             HOP_EN with DWELL 8000 and four list entries,       0.2
                DSB-ASK, a frame across the second expiry.
                ctl_hop_pending, ready slots only for the frame in
                progress while it is high, retune in list order,
                no retune at the DAC inside the frame, phase
                continuity at each step, STATUS.CHANNEL, FCW and
                EVENTS.HOP_DONE
protocol        Against the reference, with Tari 8 samples and      0.2
                EDGE_LEN 3 at EDGE_BASE 0xFE (table addresses
                wrap): a frame that starts with DATA, a kind-3
                word with count 31 (24 bits), a one-bit frame
                taken right behind it (two frame ends in flight),
                a late word (underrun) whose word starts the next
                frame from the CW hold, and a carrier drop inside
                a PREAMBLE frame. The low level is -32768 and the
                mask gain 1.7, so PR-ASK negation and the filters
                saturate; the crossing and phase checks are left
                out, the stream is bit-exact. STATUS, EVENTS
                (UNDERRUN) and FCW against the reference
lbt             Against the reference, with an ADC tone from the    0.3
                stimulus (fs/64): LBT_EN and HOP_EN, WINDOW 8, the
                first list entry busy, the next clear, a frame,
                then a dwell expiry during it that ramps down,
                listens on the next entry and ramps up. A second
                segment listens 50 kHz from the tone with THRESH
                at its maximum, the same listen again, then with
                THRESH equal to the energy just read (busy: at or
                above) and above every energy read (clear). The
                DAC stream times every verdict; STATUS, EVENTS,
                ENERGY and FCW against the reference after each
                segment
listen          LBT_EN with WINDOW 64. An on-channel tone gives     0.2
                the reference energy E; THRESH is set to E / 1000.
                Tones of the same amplitude at +200 kHz and -500
                kHz must read clear with at most E / 10^4, and a
                tone 24 dB down on the channel must read busy with
                E / 256 within 1 dB
tables          Reset value of every register, read-back with       0.4
                reserved bits, paddr[1:0] ignored, PSLVERR for
                unmapped addresses, writes to read-only registers
                and table access with the carrier on; a dsp reset
                then restores every register. Load and read-back
                of the edge table and every LUT. Two captures in
                CW with DELAY 0 and 5 against an ADC count started
                with the carrier request: consecutive counts,
                transmit words turning by the NCO step, DELAY 5
                moving the pairs by exactly 5. A capture armed in
                OFF with DELAY 2 (busy in OFF, done in CW,
                transmit words 0, consecutive ADC words), and one
                with DELAY 0 armed late in RAMP_DOWN that tx_on
                cuts off (busy again in OFF, no CAP_DONE), which
                must restart and fill the whole buffer in the next
                session, word 0 with the ADC sample of the cycle
                before word 1's. Twelve dsp resets in mid table
                write, then every table word read back
resets          dsp reset alone in a frame with APB traffic, an     0.2
                access and a carrier request in the first cycle
                after it, APB reset alone eight times during a
                write with a frame running, both resets together
                at their minimum, an APB reset at its minimum
                inside a dsp reset (an access set up in the first
                cycle after apb_rst_n rises is refused after
                exactly two wait states, as the two-flop release
                gives, the next one after none), dsp reset at each
                of 26 offsets into an APB transfer, an access with
                dsp_rst_n held and dsp_clk stopped (PSLVERR within
                3 wait states), and both resets in test mode
cw_fold_gain    Edge and ramp words 10000 and CW at increment 0,    0.33
                every LUT 0 word 1.5 and every LUT 1 word 0.8, so
                that G = 2.3 lies outside Q2.14; then G = -2.3 and
                G = j2.3, and G = 2.3 from 1.5 and j0.8 at a
                quarter turn per cycle. From the settled CW level
                through the hold and the fold, every DAC sample
                within one step of the sample of the same NCO
                phase before the hold (two at the turning
                increment), and no ready slot once the chain is
                held
edge_length     PIE0 0x34145A32, PIE1 0x012C008C, EDGE_LEN 8 at     0.38
                EDGE_BASE 10, rising edge words 1000 (k + 1).
                EDGE_LEN 14 written 300 to 1,000 cycles into CW:
                from cycle 2,400 to 5,000 of CW the DAC stays
                within one step of the CW envelope's 8000 / 4.
                Then random edge
                words whose CW level is the same with EDGE_LEN 8
                and 14, EDGE_LEN 14 written 2,700 to 4,500 cycles
                into CW (in the hold) and a FRAME_SYNC word: its
                DAC samples from the accepting edge must equal,
                bit for bit, those of the same frame sent with
                EDGE_LEN 14 from OFF, and the delimiter's low
                level must be the last falling value
listen_restart  LBT_EN, WINDOW 1 to 8, THRESH at its maximum, the   0.20
                ADC at zero. The first ready slot after a listen,
                counted from the carrier request, must come in the
                same cycle after a listen whose request fell 0, 8
                and 0 to 16 cycles past a multiple of 128 cycles
                after energy_start as after an uninterrupted one,
                since done follows energy_start by (16 + WINDOW) x
                128 + 26 cycles in every listen
energy_start    LBT_EN, WINDOW 8 to 31, at the ADC a tone 14 to 33  0.47
                dB below full scale within 60 kHz of the channel
                and one of half its amplitude 250 kHz from it,
                both with their phases counted from the carrier
                request. Six clear listens from OFF, the second
                and the fifth after a busy listen on another
                channel, must read the same ENERGY
dwell_wake      HOP_EN with four list entries, DWELL 1000 to 1099.  0.20
                A session with the carrier held gives the cycle of
                ctl_hop_pending, counted from the carrier request
                (DWELL + 1 after the first CW cycle, held to the
                first ready slot). Three sessions drop the request
                2 to 39 cycles before that cycle: ctl_hop_pending
                must rise in it and be low again in OFF, and a
                DATA word marked last, raised in that cycle in the
                first session, must not be taken
hop_commit      HOP_EN with four list entries, DWELL 1013, LISTEN   2.2
                1 to 4, THRESH at its maximum, the ADC at zero.
                With p the first cycle with ctl_hop_pending high,
                a CTRL write clearing HOP_EN is timed from the
                bench's clocks so that its value is seen from
                p + 40 or from p + 41 (req at least 2 ns from
                either dsp_clk edge of D1's cycle). From p + 40:
                ctl_hop_pending low from p + 41, no HOP_DONE,
                channel kept. From p + 41: with LBT_EN clear
                ctl_hop_pending high until p + 50, HOP_DONE, the
                next entry's channel and FCW, no ready slot while
                it is high, a waiting FRAME_SYNC word taken only
                after p + 50; with LBT_EN set it stays high
                through the ramp down and the flush, and a listen
                and the ramp up follow on the next entry
==============  ==================================================  ==========

The bench judges nothing before the reset has acted, so it also serves the
random-start runs.

The last six runs each hold one rule that an earlier release broke. The
first five ended in BENCH FAIL on release 2.2's RTL and pass on the repaired
RTL, in both simulators, and in the two-state build with PD_TAPS = 3 as well;
hop_commit ends in BENCH FAIL with 12 failed checks on release 2.3's RTL in
both simulators and in the two-state build with PD_TAPS = 3, and passes on
release 2.4's RTL in the same three builds. Its time was taken with
sign-off and the CI checks running beside it, where dwell_wake took 0.93 s.
Sign-off takes at most twelve runs, so its list (``design.json``) has the six
as one run, ``rules``, which takes them in turn with a dsp reset between
them. On release 2.2's RTL that run ended in BENCH FAIL with 17 failed
checks, each of the five rules then in it among them, and on the repaired
RTL in BENCH PASS. They take no
reference vectors. Where a
rule gives no figure that the ports show, a run compares two sessions that
differ only in the case under test, each started from OFF with the carrier
request on a dsp_clk count that is a multiple of 256, so that the encoder's
sample phase is the same in both. Their drawn values (WINDOW, DWELL, table
words, tone and cycles of a write or a carrier drop) come from ``+seed``, 34
when it is not given, through a generator of the bench's own, so that both
simulators draw the same values.

Run lbt_last
~~~~~~~~~~~~

The tenth run tests STATUS[6] LBT_LAST, which release 1.2 added in metal only
and revision 2 has in its RTL. It uses a one-sample listen window with the
ADC at zero, so that THRESH 0 gives a busy listen and 0xFFFFFFFF a clear one,
and takes about 2.9 s.

======================  ======================================================
Part of run lbt_last    What it checks
======================  ======================================================
Order of listens        STATUS[6] is 0 after power-on, 1 after a busy listen,
                        0 after a clear one (EVENTS then shows LBT_CLEAR
                        only), stays 0 through CW and back to OFF, is 1 after
                        clear then busy, and holds when a listen is cut off
                        by the carrier request falling
Two listens unread      busy then clear and clear then busy with no read in
                        between: both EVENTS bits set, STATUS[6] the last
EVENTS write meets      32 attempts step the write of EVENTS (0x6) by about
the event               2.5 ns over eight dsp_clk cycles around the end of a
                        busy and of a clear listen. Each must show STATUS[6]
                        of the last listen and the other LBT bit cleared; the
                        kept and cleared outcomes must split at one point
                        less than a cycle wide, so that one attempt met the
                        event's own cycle
dsp reset mid-listen    a dsp reset alone at its minimum length (16 dsp_clk
                        and 4 apb_clk edges) while STATUS[6] is 1; reads of
                        STATUS from the first cycle after it (the first is
                        refused) show bit 6 at 0, and it is 1 again only once
                        EVENTS.LBT_BUSY shows the next listen
Register read-back      with LBT_LAST at 0 and at 1, two complementary passes
                        write every RW register, the 32 FIR_COEF and the 64
                        HOP_LIST words and read every register and word back
                        against the register map, so that bits 0 and 6 of
                        FIR_COEF[0] and [2] and HOP_LIST[0], [2], [32] and
                        [34] take both values
======================  ======================================================

The sweep's start times are set from the listen timing (the busy result
2,213 dsp_clk cycles after the carrier request); if that timing changes,
the run fails with "the sweep missed the listen end". Every run reads its
vectors from ``tests/cases``, or from the folder that ``+cases`` names, so
that a patched copy of the sources runs its own. On release 1.1's netlists,
which lack LBT_LAST, four runs of this bench with release 1.2's ID failed
(lbt_last, tables, resets and lbt), as they must (run eco1-02).

Open items
~~~~~~~~~~

``tb/pending`` lists what still fails, each with its figure, and it is
empty on releases 2.0 to 2.4.

Coverage
~~~~~~~~

Over the nine runs of release 1.1 the simulator's line, branch and
expression points of the RTL were 96.5% hit (instances merged); this figure
was not measured again on revision 2. What is left is mostly out of reach of
any input: the positive and negative saturation of the NCO, CIC, mixer and
CW-fold rounding (the CORDIC peak is 32,766, the CIC response is all
positive), the three-tap paths with PD_TAPS = 2 and the dwell timer at
2^32 - 1. Short of that are the carrier request falling during the tuning
part of LISTEN, a hop withdrawn in the wake time of CW, and a capture armed
in the four TX_LAG cycles.

The sign-off's coverage and mutant checks were last run on release 2.4's
RTL and bench in run signoff-13. Its coverage check finds 1,832 of 1,847
lines (99.2%) and 845 of 861 branches (98.1%) hit; release 2.3's had 1,826
of 1,843 and 843 of 860, release 2.2's 1,816 of 1,836 and 840 of 860, and
release 1.0's 1,805 of 1,825 and 833 of 853.

Of 30 mutants drawn over all modules (one bit of an operator, condition,
constant or register each, inverted or stuck, or a lost reset), the bench
catches 29, in runs signoff-13, signoff-11 and signoff-10 as in runs signoff-07 and release-1.0. The one left changes
only the power:

* A_MEN of LUT 0 held high: the macro's input registers change only with
  an access, so an extra access on an open gate repeats the last one,
  rewriting the same word or reading the word already on A_DOUT, which the
  read-data register does not take. ``state_rules.py`` flags it on the
  netlist (see Power-state rules).

Mutant runs made on earlier RTL, before the freeze and before the runs
recorded under runs/, left two more survivors that the present draw does not
contain. Both stay listed:

* the carry of the stage-6 CORDIC step of the NCO (iteration 8) with the
  sign term of its y tie stuck at 1. Only 416 vectors reach that step, over
  all 2^22 rounded phases, and none has a negative y ending in 0x80, the
  one case the term decides, so no input can show it;
* the energy detector's run gate held open. Outside LISTEN it clocks only
  the phase counter, as no tick fires without run_en. In LISTEN the first
  listen_stb sets the phase, the tick after it restarts the sums, and
  energy_start, four cycles later, clears the integrators that took the
  stale values, so ENERGY, EVENTS and the verdicts are unchanged. It changes
  only power, and ``state_rules.py`` flags it on a netlist whose run gate is
  tied open (see Power-state rules).

Of the 20 mutants counted in the control draw (one operator, constant or
condition each in the control logic), the bench catches 18 (runs
release-1.0 and signoff-07, and again in signoff-13). The sign-off
also proved one more equivalent (fill[2] of the capture unit stuck at 1 in
its start branch) and set one aside by its own rule (the register write
strobe stuck at 1 in the EDGE_LEN decode).

One of the caught mutants survived the draw of signoff-04 and needed a
better test: the APB slave's read-data register loaded in every wait state
of a read (dsp_down stuck at 1 in ``dsp_down | ack_sync``). Every read still
returned the right word in its completing cycle, but apb_prdata took the new
word a cycle or two before pready rose, and after a write it showed 0 during
the next read's wait states. The interface document (APB transfers) requires
apb_prdata to hold its value until the next read completes, and the bench
had sampled it only in the completing cycle. The APB master of the bench now
fails when PRDATA changes in a wait state, and release-1.0 catches the mutant
there. Two are left:

* The encoder's held level replaced by the read-data register
  (edge_running stuck at 1 as the condition of ``sample = level``). The
  held level is by definition the last value read from the edge table
  (specification, Encoder), and the mutant takes the field of the present
  target from that same word. The two differ only if read_data or
  target_high changes while no edge runs, and neither can. read_data is
  loaded by the encoder's own reads, which are made only during an edge,
  and by table reads, which are refused outside OFF, where the sample is 0.
  Every change of target_high starts an edge, and EDGE_LEN is at least 1.
  The encoder's gate closes only in the CW hold or after the ramp down,
  never inside an edge. By this argument the mutant is equivalent at the
  ports, although the sign-off did not prove it. A table whose edges end
  short of the intended level does not help, because the held level is
  then that last entry. We checked this on the
  reference model with the same change. The expected outputs of all six
  transmit cases stayed the same with the present tables and with every
  edge and ramp ended short of its level.
* The held-gain flag of LUT 0 cleared in every cycle (``srst | lut_clear |
  table_hit`` stuck at 1). LUT 0 is then read for every sample sent with
  tx_on, also while the index repeats. Its words change only through a
  table access, which clears the flag anyway, so every extra read returns
  the word already in the read-data register and the DAC stream is
  unchanged. The cost is LUT accesses. A_MEN of LUT 0 then runs through the
  CW hold, where the power-state rules expect it shut, so ``state_rules.py``
  should flag it as it flags A_MEN tied high. It has not been run on such a
  netlist.

Regenerating the cases
~~~~~~~~~~~~~~~~~~~~~~

Run ``python3 tests/gen_cases.py`` from the project root after any change to
the reference model or to a case (about 75 s). Without the model the expected files hold a
single marker, and every transmit run then fails with "no reference vectors".

Own sign-off scripts
--------------------

``make own-checks`` runs these on the routed layout, and ``make signoff`` runs
it after the sign-off command. Each exits 0 on a pass, 1 on a miss and 2 when
it cannot run (a missing input, no simulator in ``NETSIM``, a failed build or
bench run). The netlist runs start from X with the kit's cell models and take
seconds.

=========================  ==========================================  ======================  ========================================
Script                     Checks                                      Figure (route-07)       Seen to fail on
=========================  ==========================================  ======================  ========================================
``scan_shift.py``          test_mode 1, scan_en 1, both clocks at 40   chains 1,111 or 1,112   a copy whose one flop's SCE was tied low
                           ns: a random header longer than every       (dsp_clk), 88           (chain 5 delivered nothing); a copy with
                           chain, then alternating bits, into all      (apb_clk), 7,869        one SCD moved past a flop (a flop on no
                           eight chains; each scan_out must give it    flops, 140 of them      chain)
                           back after exactly the length traced in     spares
                           the netlist (SCD links, through buffers
                           and inverters), and every scan flop must
                           be on a chain
``reset_xcheck.py``        both resets held for their minimum (16      dsp outputs 0 from the  a copy whose ``u_apb_bridge.pready``
                           dsp_clk and 4 or 8 apb_clk edges), then     third dsp_clk edge,     flop has its reset tied off (apb_pready
                           400 idle cycles: ctl_cmd_ready,             APB outputs from the    unknown)
                           ctl_frame_end, ctl_hop_pending and the DAC  first apb_clk edge
                           port 0 from the third dsp_clk edge,
                           apb_pready and apb_pslverr 0, none unknown
``latency_check.py``       the workload and cw runs of the top-level   mixer to DAC 7;         before the step correction (below) it
                           bench on the netlist, with probes on the    ctl_frame_end 1,223;    read L_CMD 1,271.5 and failed
                           encoder, cic and mixer registers: mixer     L_CMD 1,287
                           input register to DAC (best fit of the DAC
                           magnitude), final rising edge at the
                           encoder to ctl_frame_end, and L_CMD as
                           accepting edge to env_valid, plus the
                           centroid of the cic output's response to
                           settled envelope steps, plus 1, plus the
                           mixer figure
``utilization.py``         cells (fill aside) and macros over the      52.6%, 97.4% with fill  a copy of the DEF with the upper half of
                           core rows, against 52%, failing outside 45                          its rows removed (97.1%)
                           to 60%; the outline that 52% at 1.6:1
                           would give for the routed area
``pin_check.py``           every signal pin of the final DEF, and of   198 pins equal to the   a copy of ``txdfe.lef`` with dsp_clk's
                           the abstract in ``make views``, against     table on the first      rectangle 1.44 um north; a copy with
                           the pin table: names, directions, layers    layout placed from it   adc_i[0] on Metal4 and 1 nm off and
                           and rectangles to the database unit, each   (not route-07, whose    apb_pwrite renamed; a placed DEF with
                           DEF pin fixed                               pins are PLACED)        one pin PLACED; a missing file
``hold_buffers.tcl``       every hold buffer and hold-sized delay      713 hold buffers: SRAM  a DEF copy with a clock buffer renamed
                           cell of the routed layout, classed by the   inputs 332, scan 208,   as a hold buffer (one cell of no class);
                           endpoint of its worst hold path on          ADC 88, register to     the placed DEF (no hold buffer); a route
                           sign-off's parasitics (SRAM inputs, ADC     register 49, other 35,  log whose counts do not add up; an ECO
                           inputs, register to register, crossings,    crossings 1; 1 from     log that counts 2 hold buffers where the
                           scan, other) and by the stage that added    the ECO stage; SRAM     final layout has 1 new
                           it (clock tree, global routes, ECO), each   clocks 13 to 100 ps
                           count held to its stage's log; SRAM clock   ahead of their
                           pins against their launching flops; fails   launching flops
                           on a cell of no class or a missing input
``power.py``               ``--stage route``: power ratios and gating  see the implementation  (its own checks)
                           share, on sign-off's typical SPEF           document
``state_rules.py``         run by ``power.py`` on each power trace:    every rule met in all   a copy of the netlist with LUT 0's A_MEN
                           A_MEN of the four macros and GCLK of 59     three runs, every       tied high (missed in all three runs); a
                           unit clock gates and of the 28 spare clock  spare gate idle; LUT    copy with the energy run gate's GATE
                           gates, inside each run's window, against    A_MEN high 31.3 of      tied high (missed in workload and cw); a
                           the power states of the specification       135.3 us in workload,   copy with spare_g07's GATE tied high
                           (rules below)                               never in cw and listen  (missed in listen)
=========================  ==========================================  ======================  ========================================

Revision 2 added the checks below, release 2.2 the last two. The metal
revision table and the port registers run in ``make own-checks``, the routing gate in the routing stage and the
clock-tree power run on its own target. Release 2.0's region proof (``make
region-proof``, run region-01) left with the region gate in release 2.1.
The trace scripts of release 2.1 are analysis, not pass or fail checks, but
each stops with a FAIL line on a missing or unreadable input.

=========================  ==========================================  ======================  ========================================
Check                      Checks                                      Figure (release 2.1)    Seen to fail on
=========================  ==========================================  ======================  ========================================
metal revision table       ``metal_revision_table.py``, each bit of    2.88 to 5.28 um from    the first step's layout (run route-08),
                           ID[7:0] in the final DEF: its driving tie   the read term, 2.15 to  where the eight nets were 230 to 368 um
                           cell, read term, distance and routed        5.72 um routed (run
                           length; fails on a net over 20 um or a bit  route-10)
                           without exactly one read term
routing gate               the global router's final congestion        0 overflow (run         release 2.0's first layout, the
(``flow/route.tcl``)       report: detailed routing starts only with   route-10)               fallback's first try and the NCO
                           no gcell edge over its tracks on any                                mode-line layout with one site of
                           layer, and an unread total line stops the                           padding, each one Metal2 edge a track
                           stage                                                               over: the stage stopped with FLW-0038;
                                                                                               a missing total line gives FLW-0036
timing checks of the       ``power.py``: a check at a clock edge       none before or after    a report row at an edge after 7.518 ns
timed power runs           before the bench first applies dsp_rst_n    the first reset         (fails); a report without its t_ref
                           (one period in) is reported apart, any      outside the             column (error)
                           other outside a synchronizer's first stage  synchronizers (run
                           fails the run                               power-11)
``make power-cts``         ``power.py --stage cts --timed`` and the    the candidates of run   no bad input of its own; the net-toggle
                           breakdown on the clock-tree layout, the     tree-01, every timed    comparison on its traces failed on a
                           SDF from estimated wires: the same bench,   run passing its bench   trace cut short and on activity with
                           window, toggle and rule checks as on the    checks                  two extra toggles at one flop output
                           routed layout                                                       (run energy-01)
``port_registers.py``      every port register of the ``ctl_``,        93 dsp_clk port         release 2.1's layout (run port-01): 60
(``make port-registers``,  ``dac_``, ``adc_`` and ``apb_p`` ports,     registers within 50 um  of 92 over 100 um, the DAC registers
release 2.2)               found from the port through buffers and     of their pins (release  495 to 545 um and the ADC registers
                           one two-input cell, with its distance to    2.2, run port-01)       over 1,000 um from their pins
                           the pin; fails where a dsp_clk one is over
                           100 um
scan chain tracer          ``scan_shift.py`` knows a chain end's AND   release 2.2's chain 1   a copy of release 2.2's netlist whose
(release 2.2)              gate by its test_mode input, through        ends in ``remap16017``  chain-1 end gate takes another net in
                           buffers and inverter pairs, not by name     (run route-11)          place of test_mode (trace stops)
=========================  ==========================================  ======================  ========================================

No clock-pin slew script runs: the SDC sets no ``set_max_transition
-clock_path``.

The power tool's trace reader takes an identifier code that starts with
``#`` after a real value (``r0 #I:``) for a time stamp and stops with the
message ``stoll``. Only the bench's own real variables are real, and which
codes they get depends on the netlist: on one layout built only to choose the
clock tree's settings (slow-corner slew aim 0.18 ns, no buf_16) the bench's
``phase_w[14]`` got ``#I:`` and the script stopped with RESULT ERROR and no
figures, as a run that can't finish must. Bisecting that trace found the
line. The script now leaves such real variables out of the trace before the
power tool reads it (``drop_hash_reals``, and says so in its log); on that
trace the power tool then read every pin (35.6 mW for the workload). On
route-03 and route-04 no real variable had such a code, and nothing is left
out.

The latency script finds the centre of the chain's response from envelope
steps, not single samples. A step changes every later sample, so the
centroid of its output changes lies half a sample (16 cycles) before the
centre of its first sample's own response, and taking each difference at the
later of its two cycles adds half a cycle; the script corrects for both. An
impulse through the cycle models of mask_fir, halfband and cic puts the
centroid of the response 1,215 cycles after env_valid, as the specification
states.

Power-state rules
~~~~~~~~~~~~~~~~~

The testbench sees only the ports, so a unit that is clocked or a macro that
is accessed in the wrong state goes unnoticed there, and two of the surviving
mutants change nothing else (see Coverage). ``state_rules.py`` reads the
trace that ``power.py`` makes of each run and judges A_MEN of every SRAM
macro and GCLK of the unit clock gates against the power states of the
specification. The workload window is MOD with frames back to back, the cw
window lies in the CW hold after the fold, and the listen window in LISTEN. A
table access is refused outside OFF, so every macro access in these windows
is the unit's own.

A pin is *shut* when it never changes and is never high in the window, and
*runs* when it has at least one rising edge. *Every cycle* means as many
rising edges as the window has dsp_clk cycles, within two, and *half* at most
one rising edge in two cycles.

===================================  =====  ===========  ===========  ===========
Instances                            Pin    workload     cw           listen
===================================  =====  ===========  ===========  ===========
LUT macros (``g_tap[k].u_lut``)      A_MEN  runs         shut         shut
edge table macro                     A_MEN  runs         shut         shut
capture buffer macro                 A_MEN  shut         shut         shut
energy detector, phase count         GCLK   shut         shut         every cycle
energy detector, 21 other gates      GCLK   shut         shut         half
encoder, mask_fir, halfband, cic     GCLK   runs         shut         shut
encoder's edge table port            GCLK   runs         shut         shut
NCO phase and ten stages             GCLK   every cycle  every cycle  shut
NCO increment, vector and token      GCLK   -            -            shut
mixer                                GCLK   every cycle  shut         shut
predistorter control                 GCLK   runs         runs         shut
predistorter taps                    GCLK   runs         shut         shut
LUT ports (``g_tap[k].u_gate_lut``)  GCLK   runs         shut         shut
fold ring (seven gates)              GCLK   shut         runs         shut
fold datapath                        GCLK   shut         shut         shut
ADC port                             GCLK   every cycle  every cycle  every cycle
capture buffer and delay line        GCLK   shut         shut         shut
listen strobe (``u_sched``)          GCLK   shut         shut         every cycle
state timer (``u_sched``)            GCLK   -            shut         -
===================================  =====  ===========  ===========  ===========

The capture buffer must stay shut in all three windows only because the bench
arms no capture inside them (the cw run arms its capture after its window). A
bench that moves an arm into a window will make that rule miss. The gates of
the host interface are not judged, because the listen run polls EVENTS over
APB inside its window.

On the route-04 layout every rule holds. The windows are 18,000, 2,900 and
8,645 cycles long, and the table gives toggles and time high for some of the
pins.

===========================  ==================  ==================  ==================
Pin                          workload            cw                  listen
===========================  ==================  ==================  ==================
LUT 0 A_MEN (LUT 1 alike)    4,160, 31,275 ns    0, 0                0, 0
edge table A_MEN             210, 789 ns         0, 0                0, 0
capture buffer A_MEN         0, 0                0, 0                0, 0
energy phase count GCLK      0, 0                0, 0                17,290, 32,500 ns
mixer GCLK                   36,000, 67,660 ns   0, 0                0, 0
fold ring GCLK, each         0, 0                828 to 830,         0, 0
                                                 about 1,557 ns
===========================  ==================  ==================  ==================

The summary of ``power.py`` lists every pin. The check was seen to fail on
two copies of the netlist, each run with ``--rules-only --netlist``. With
LUT 0's A_MEN tied high, its rule missed in all three runs: high for the
whole window in cw and listen, and in workload it never rose. With the GATE
input of the energy detector's run gate tied high, so that its GCLK follows
the clock, the rule missed in workload (18,000 rising edges) and cw (2,900),
and every other gate of the detector stayed shut. Every bench run on both
copies still ended in BENCH PASS, so the bench alone would not have seen
either change.
