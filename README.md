# babirusa-txdfe

`txdfe` is the transmit digital front end of a dense-reader-mode UHF RFID
reader chip on IHP SG13G2. It takes 32-bit command words from the protocol
controller, encodes them into PIE symbols (DSB-ASK or PR-ASK), shapes and
filters them, interpolates to one complex sample per clock at 133 MHz, mixes
them onto the hop channel, predistorts them through per-tap LUTs and drives a
14-bit I/Q DAC. Feedback ADC samples come back for capture and for
listen-before-talk, and a host loads tables and registers over APB3. The block
is flat, with four SRAM macros (PD_TAPS = 2).

![Routed layout](runs/route-13.png)

*Routed layout of release 2.4 (run route-13).*

## Where the project stands

The current release is 2.4, revision 4 (ID 0x7DFE0400). Its layout is
built from commit afdb0ff (run route-13), and the commits after it add
records and documents without changing the layout. It is release 2.3's
design with one function repair: a CTRL write that clears HOP_EN in the
last cycle of a hop's wake time no longer drops ctl_hop_pending while the
hop goes on (bench run `hop_commit`, in `rules`). The flow's timing ECO
stage now also puts a buffer between a DAC port register and a scan
successor more than 60 um away (four on this layout).

Release commits: 2.4 afdb0ff, 2.3 6920fd1, 2.2 14c1a5d, 2.1 c5f10a0, 2.0 c53c73e, 1.2 9b67ef1, 1.1 1c95ac9, 1.0 4f12277.
No metal-only change was made for 2.4. Release 1.2's metal change eco1 (its patch, change list and sign-off configuration, kept in `eco/eco1/` outside the build and CI) runs at 9b67ef1.

The release is signed off. The whole sign-off (sign-off command 1.6d) gave
SIGNOFF PASS in both modes at every corner against the specification's
locked limits, with `--record` in run signoff-13 and with `--release` in run
release-2.4. `tb/pending` is empty and `signoff lock` passes. Every limit of
the specification is met; what stays open is listed below.

## Targets and results

Every figure is the current release's, from the run named in its row, on the
layout built from commit afdb0ff. Step 1 is revision 2's first layout (run
route-08).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| dsp_clk, apb_clk | 7.518 ns, 20 ns | met at every corner, both modes | signoff-13 |
| setup slack, slow (func / shift) | at least 0 | +0.669 ns register to register, +1.184 ns DAC output / +6.267 ns, TNS 0 | signoff-13 |
| hold slack, fast | at least 0 | +0.054 ns | signoff-13 |
| DAC output setup, slow | at least 0 (aim +1.2 ns) | **+1.184 ns**, 16 ps under the aim (+1.052 before the ECO stage's scan buffers, signoff-12) | signoff-13 |
| dsp_clk insertion, slow | under about 2.5 ns | mean 1.612 ns (0.676 ns fast) | signoff-13 |
| port registers against the mean arrival | within 500 ps | 116 ps | signoff-13 |
| dsp_clk port registers from their pins | within 100 um | 93, at most 50 um | route-13, own check |
| clock slew at registers, typical | at most 150 ps | 119 ps | signoff-13 |
| outline | 1.6:1, west to east, die at most 2,403,000 um2 | core 1,930.56 x 1,209.60 um, die 2,402,650 um2 | signoff-13 |
| utilization, routed | 52% | 52.4% | route-13, own check |
| synthesized cells, PD_TAPS | about 31,000 planned, at most 62,000 | 50,454 (sign-off's count), PD_TAPS 2 | signoff-13 |
| placed cells | about 31,000 planned | 58,600 routed, fill aside (812 spares) | route-13 |
| signal pins | release 1.2's, from the pin table | all 198 equal in the final DEF and the abstract | route-13, own check |
| global route overflow, router violations | 0 | 0 on every layer, 0 | route-13 |
| hold buffers | at most 646 | 416, and 193 delay cells | route-13, own check |
| flow's final timing against sign-off | within about 10 ps | every worst slack within 1.3 ps | timing-06 |
| hand-off views, read back | pass | pass, worst hold +0.054 ns with ideal drivers | route-13 |
| DAC samples per cycle (workload) | at least 1.0 | 1.0 | signoff-13 |
| mixer to DAC latency | at most 9 cycles | 7 (routed netlist) | route-13, own check |
| command word to DAC (L_CMD) | constant, documented | 1,287 cycles for every word (routed netlist) | route-13, own check, bench |
| last edge to ctl_frame_end | documented | 1,223 cycles (routed netlist) | route-13, own check |
| static IR drop per rail | at most 3% | 0.071% VDD, 0.052% VSS (ideal supplies at the pins) | signoff-13 |
| IR drop, one feed at one end of each strap | at most 3% | 2.7% (design figure) | specification, Power grid |
| power, full load (workload) | no higher than step 1's 49.871 mW timed | 48.764 mW timed, 35.679 mW zero-delay; 34.52 mW at sign-off | power-14, signoff-13 |
| clock network and hold cells, full load | at most step 1's 5.987 mW | 5.776 mW timed | power-14 |
| power, carrier held (CW) | at most 55% | 42.8% timed (39.6% zero-delay) | power-14 |
| power, carrier off, listening | at most 15%, aim 13.5% | **13.55% timed** (13.6% zero-delay) | power-14 |
| flops behind clock gates | at least 85% | 98.9% | power-14 |
| power-state rules | as specified | every rule met in all three states | power-14 |
| flop toggles, timed against zero-delay windows | equal | equal in all three states (7,871 outputs) | power-14 |
| coverage, lines / branches | at least 90% | 99.2% / 98.1% | signoff-13 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff-13 |
| DRC | clean | 0 markers in the main deck and in the kit's extra-rule decks | signoff-13, drc-09 |
| LVS | clean | 0 opens, 0 shorts, 357,035 instances | signoff-13 |
| metal revision | each bit's net at most about 20 um | 2.7 to 10.1 um routed, ID[7:0] reads 0x00 | route-13, own check |
| metal revision drill | ID[0] flipped and back in metal, each equal to its own RTL | both proved, 2 nets rerouted, no cell changed; the flip back equals the final DEF byte for byte | drill-06 |

## Open items

The implementation notes (section Open items) give each in detail, and the
integration notes (section Estimates and what was not checked) list the
figures that are estimates.

- DAC output setup +1.184 ns, 16 ps under the aim of +1.2 ns; 24 of the 28 DAC ports now carry a port hold cell (10 on 2.3), and why was not traced (runs signoff-13, route-13).
- Listening 13.55% of full load, over the aim of 13.5% by 0.025 mW, inside the specification's 15% (run power-14).
- The flow does not yet keep the timing repair off the chains' end gates (on this layout none was rebuilt).
- The scan stitch still gives DAC registers successors 98 to 458 um away; the ECO stage's buffers keep them off the port path (run route-13), and other interfaces' port registers are not checked for it.
- Sign-off runs the kit's main DRC deck only (extra-rule decks apart, run drc-09); density is not checked.
- Hold at the fast corner has 54 ps in hand, the ECO stage's margin (run signoff-13).
- One mutant that changes only power, caught by the power-state rules, and two control mutants survive the bench.
- The block is about 1.9 times the planned 31,000 placed cells (run route-13).
- Some figures are estimates: the RTL check's random cycles, the SRAMs as black boxes, the IR drop and the SRAMs' power.
- The timed power runs report timing checks before the first reset apart (none on this layout).
- The design is flat and its SDC sets no clock-path transition, so no hierarchy timing or own clock-pin slew check applies.

## Building and testing

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` (for the platform's RC values), the sign-off command `signoff`,
and `openroad`, `klayout` and `yosys` beside the synthesis, layout, simulation and equivalence tools. `tools/README.rst` gives the tool versions
and which tool runs each step. The sign-off command is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. The scripts under
`scripts/` cover what it does not measure.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs the sign-off's lock, design and bench checks, synthesis, the
floorplan and global placement with their checks, equivalence of the placed
netlist with the RTL, the early sign-off on the placed layout, and the
coverage and mutant checks.

`make signoff`, which CI does not run, builds every stage to GDS, then runs
the whole sign-off, the own checks and the hand-off views (77 minutes on a
clean clone beside other runs, in run release-2.4).

The documents are in `doc/`: the specification, the interface, the
integration notes (hand-off views, releases and how to rebuild one), the
unit interfaces, the implementation notes (repository layout, make targets,
open items), the verification and the design review. `runs/` holds the runs
table and a record of each run.
