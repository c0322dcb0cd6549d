# babirusa-txdfe

`txdfe` is the transmit digital front end of a dense-reader-mode UHF RFID
reader chip on IHP SG13G2. It takes 32-bit command words from the protocol
controller, encodes them into PIE symbols (DSB-ASK or PR-ASK), shapes and
filters them, interpolates to one complex sample per clock at 133 MHz, mixes
them onto the hop channel, predistorts them through per-tap LUTs and drives a
14-bit I/Q DAC. Feedback ADC samples come back for capture and for
listen-before-talk, and a host loads tables and registers over APB3. The block
is flat, with four SRAM macros (PD_TAPS = 2).

![Routed layout](runs/route-11.png)

*Routed layout of release 2.2 (run route-11).*

## Where the project stands

The current release is 2.2. Its layout is built from commit 14c1a5d (run
route-11), and the commits after it add records and documents without
changing the layout. It is release 2.1's design with every port register
held beside its pin and at most eight flops behind an inferred clock gate,
which cuts the mask filter's gated trees.

Release commits: 2.2 14c1a5d, 2.1 c5f10a0, 2.0 c53c73e, 1.2 9b67ef1, 1.1 1c95ac9, 1.0 4f12277.

The release is signed off. The whole sign-off (sign-off command 1.6d) gave
SIGNOFF PASS in both modes at every corner against the specification's
locked limits, with `--record` in run signoff-10 and with `--release` in run
release-2.2. `tb/pending` is empty and `signoff lock` passes. Every
limit of the specification is met; what stays open is listed below.

## Targets and results

Every figure is the current release's, from the run named in its row. Step 1
is revision 2's first layout (run route-08).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| dsp_clk, apb_clk | 7.518 ns, 20 ns | met at every corner, both modes | signoff-10 |
| setup slack, slow (func / shift) | at least 0 | +0.563 ns register to register, +1.211 ns DAC output / +6.276 ns, TNS 0 | signoff-10 |
| hold slack, fast | at least 0 | +0.050 ns | signoff-10 |
| DAC output setup, slow | at least 0 (aim +1.2 ns) | +1.211 ns | signoff-10, dac-02 |
| dsp_clk insertion, slow | under about 2.5 ns | mean 1.618 ns (0.665 ns fast) | signoff-10 |
| port registers against the mean arrival | within 500 ps | 91 ps | signoff-10 |
| dsp_clk port registers from their pins | within 100 um | 93, at most 50 um | port-01, own check |
| clock slew at registers, typical | at most 150 ps | 119 ps | signoff-10 |
| outline | 1.6:1, west to east, die at most 2,403,000 um2 | core 1,930.56 x 1,209.60 um, die 2,402,650 um2 | signoff-10 |
| utilization, routed | 52% | 52.3% | route-11, own check |
| synthesized cells, PD_TAPS | about 31,000 planned, at most 62,000 | 50,553 (sign-off's count), PD_TAPS 2 | signoff-10 |
| placed cells | about 31,000 planned | 58,194 routed, fill aside (812 spares) | route-11 |
| signal pins | release 1.2's, from the pin table | all 198 equal in the final DEF and the abstract | route-11, own check |
| global route overflow, router violations | 0 | 0 on every layer, 0 | route-11 |
| hold buffers | at most 646 | 316, and 172 delay cells (release 2.1: 513 and 82) | port-01, own check |
| flow's final timing against sign-off | within about 10 ps | every worst slack within 1 ps | timing-04 |
| hand-off views, read back | pass | pass, worst hold +0.051 ns with ideal drivers | route-11 |
| DAC samples per cycle (workload) | at least 1.0 | 1.0 | signoff-10 |
| mixer to DAC latency | at most 9 cycles | 7 (routed netlist) | route-11, own check |
| command word to DAC (L_CMD) | constant, documented | 1,287 cycles for every word (routed netlist) | route-11, own check, bench |
| last edge to ctl_frame_end | documented | 1,223 cycles (routed netlist) | route-11, own check |
| static IR drop per rail | at most 3% | 0.096% VDD, 0.066% VSS (ideal supplies at the pins) | signoff-10 |
| IR drop, one feed at one end of each strap | at most 3% | 2.7% (design figure) | specification, Power grid |
| power, full load (workload) | no higher than step 1's 49.871 mW timed | 49.051 mW timed, 36.115 mW zero-delay; 34.96 mW at sign-off | power-12, signoff-10 |
| clock network and hold cells, full load | at most step 1's 5.987 mW | **6.183 mW timed (0.196 mW over)** | power-12 |
| power, carrier held (CW) | at most 55% | 44.2% timed (40.3% zero-delay) | power-12 |
| power, carrier off, listening | at most 15%, aim 13.5% | **13.6% timed** (13.5% zero-delay) | power-12 |
| flops behind clock gates | at least 85% | 98.9% | power-12 |
| power-state rules | as specified | every rule met in all three states | power-12 |
| flop toggles, timed against zero-delay windows | equal | equal in all three states (7,870 outputs) | power-12 |
| coverage, lines / branches | at least 90% | 98.9% / 97.7% | signoff-10 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff-10 |
| DRC | clean | 0 markers in the main deck and in the kit's extra-rule decks | signoff-10, drc-07 |
| LVS | clean | 0 opens, 0 shorts, 356,814 instances | signoff-10 |
| metal revision | each bit's net at most about 20 um | 2.8 to 10.4 um routed, ID[7:0] reads 0x00 | route-11, own check |
| metal revision drill | ID[0] flipped and back in metal, each equal to its own RTL | both proved, 2 nets rerouted, the final DEF restored byte for byte | drill-04 |

## Open items

The implementation notes (section Open items) give each in detail, and the
integration notes (section Estimates and what was not checked) list the
figures that are estimates.

- Clock network and hold cells 6.183 mW at full load, 0.196 mW over step 1's: the NCO's trees drew 1.539 mW on this placement (runs tree-03, power-12).
- Listening 13.6% of full load, over the aim of 13.5%, inside the specification's 15% (run power-12).
- The timing repair rebuilt chain 1's scan_out gate; the flow does not yet protect the chain ends (run route-11).
- One DAC register's scan successor sits 275 um away (run dac-02).
- Sign-off runs the kit's main DRC deck only (extra-rule decks apart, run drc-07); density is not checked.
- Hold at the fast corner has 50 ps in hand, the ECO stage's margin (run signoff-10).
- One mutant that changes only power, caught by the power-state rules, and two control mutants survive the bench.
- The block is about 1.9 times the planned 31,000 placed cells (run route-11).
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
the whole sign-off, the own checks and the hand-off views (25 minutes on a
clean clone in run release-2.2).

The documents are in `doc/`: the specification, the interface, the
integration notes (hand-off views, releases and how to rebuild one), the
unit interfaces, the implementation notes (repository layout, make targets,
open items), the verification and the design review. `runs/` holds the runs
table and a record of each run.
