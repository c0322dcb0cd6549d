# babirusa-txdfe

`txdfe` is the transmit digital front end of a dense-reader-mode UHF RFID
reader chip on IHP SG13G2. It takes 32-bit command words from the protocol
controller, encodes them into PIE symbols (DSB-ASK or PR-ASK), shapes and
filters them, interpolates to one complex sample per clock at 133 MHz, mixes
them onto the hop channel, predistorts them through per-tap LUTs and drives a
14-bit I/Q DAC. Feedback ADC samples come back for capture and for
listen-before-talk, and a host loads tables and registers over APB3. The block
is flat, with four SRAM macros (PD_TAPS = 2).

![Routed layout](runs/route-07.png)

*Routed layout of release 1.1 (run route-07): edge table (north-west), LUT 0
(north-east), capture buffer and LUT 1 (south); controller pins west, DAC and
ADC east, APB north, test pins south.*

## Release 1.1

**Release 1.1 is commit 1c95ac9**: the RTL of commit 2ac026b (frozen, as in
release 1.0), the bench of commit 4f12277, and the flow of commit 1c95ac9,
which builds the layout of run route-07 (its stages are those of commit
251cf93; the last commit changes the read-back of the views), with that
layout's sign-off figures in `runs/signoff.csv`. Later commits change
records and documents only. The figures below come from runs route-07,
signoff-05, power-07, drc-03 and release-1.1 (sign-off command 1.6d),
unless a row names another run; `runs/release-1.1.rst` records the release.
CI (`.ci/run`) passed on a clean clone of commit 1c95ac9 in 381 seconds, and
`make signoff` passed end to end on a clean clone of the same commit in 39
minutes with the same layout, byte for byte.

Release 1.1 is the base for changes after tape-out. It has the function of
release 1.0 and rebuilds every layer with two changes to the flow:

- **Spare cells**: 28 groups of 29 cells (812 cells, 1.4% of the cells, 140
  of them scan flops), placed among the logic after the first global
  placement and fixed there, so that a later change can be made in metal
  alone. The spare flops shift in the dsp_clk chains and are clocked through
  a spare clock gate for each group that stays shut in every functional
  state. The specification (section Spare cells) gives the mix and the
  derivation, the integration notes list the groups.
- **Timing ECO stage** (`make eco`, `flow/eco.tcl`): after routing, on
  sign-off's own parasitics, it repairs only what misses the flow's margins,
  routes again only the nets that it touched and tables every changed cell
  by endpoint class. It replaces the routing stage's last hold repair, which
  ran on the layout tool's own extraction (run eco-01).

To build release 1.0 again, check out its commit in a clean clone and run
`make signoff` there (`git clone REPO txdfe-1.0 && cd txdfe-1.0 && git
checkout 4f12277 && make signoff`); its flow, constraints and sign-off
record are all in that commit.

**Signed off: SIGNOFF PASS** in run signoff-05, the whole sign-off of the
final layout in both modes at every corner, with the specification's locked
limits and their outline goal, recorded with `--record`, and again with
`--release` (run release-1.1). `tb/pending` is empty. The project's own
checks (`make own-checks`) pass on the same layout (run power-07).

**Outline, frozen at RTL freeze**: core 1,930.56 x 1,209.60 um, die
1,949.76 x 1,232.28 um (2,402,650 um2), long axis west to east.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| dsp_clk, apb_clk | 7.518 ns, 20 ns | met at every corner, both modes | signoff-05 |
| setup slack, slow corner (func / shift) | at least 0 | +0.757 ns / +6.064 ns, TNS 0 | signoff-05 |
| hold slack, fast corner | at least 0 | +0.065 ns | signoff-05 |
| DAC output setup, slow corner | at least 0 | +1.014 ns | signoff-05 |
| dsp_clk insertion, slow corner | under about 2.5 ns | mean 1.64 ns (0.71 ns fast) | signoff-05 |
| port registers against the mean arrival | within 500 ps | 140 ps | signoff-05 |
| clock slew at registers, typical | at most 150 ps | 118 ps | signoff-05 |
| outline | 1.6:1, west to east, die at most 2,403,000 um2 | core 1,930.56 x 1,209.60 um, die 2,402,650 um2 | signoff-05 |
| utilization, routed | 52% | 52.6% | signoff-05, power-07 (own checks) |
| synthesized cells, PD_TAPS | about 31,000 planned, at most 93,000 | 50,937 (49,696 without buffers and ties), PD_TAPS 2 | size-01, signoff-05 |
| placed cells | about 31,000 planned | 58,910 routed (fill aside), 812 of them spares | route-07 |
| spare cells | about 1 to 2% of the cells, a group within about 100 um of every unit | 812 cells (1.4%) in 28 groups; a group within 17 um of a register of every dsp_clk unit, 76 um of the APB bridge | route-07 |
| global route overflow, router violations | 0 | 0, 0 | route-07 |
| DAC samples per cycle (workload) | at least 1.0 | 1.0 | signoff-05 |
| mixer to DAC latency | at most 9 cycles | 7 (routed netlist) | power-07 (own checks) |
| command word to DAC (L_CMD) | constant, documented | 1,287 cycles for every word (routed netlist) | power-07 (own checks), bench |
| last edge to ctl_frame_end | documented | 1,223 cycles (routed netlist) | power-07 (own checks) |
| static IR drop per rail | at most 3% | 0.065% VDD, 0.053% VSS (ideal supplies at the pins) | signoff-05 |
| IR drop, one feed at one end of each strap | at most 3% | 2.7% (design figure) | specification, Power grid |
| power, full load (workload) | reference | 36.17 mW (own script); 35.00 mW at sign-off (typical) | power-07, signoff-05 |
| power, carrier held (CW) | at most 55% | 39.3% | power-07 |
| power, carrier off, listening | at most 15% | 14.5% | power-07 |
| flops behind clock gates | at least 85% | 98.9% (the same without the spares) | power-07 |
| power-state rules (macro accesses, unit and spare clock gates) | as specified | every rule met in all three states | power-07 |
| coverage, lines / branches | at least 90% | 98.9% / 97.7% | signoff-05 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff-05 |
| DRC | clean | 0 markers (main deck); 0 with the extra rules | signoff-05, drc-03 |
| LVS | clean | 0 opens, 0 shorts, 355,976 instances | signoff-05 |

Release 1.0 (commit 4f12277, layout route-06) had setup +0.667 ns, hold
+0.094 ns, 57,773 cells, 51.8% utilization, listening 14.6% and CW 39.5%
(runs signoff-04, power-06).

Closed: the specification, interface, integration notes and review table;
the reference model and the RTL, bit-exact with each other; the testbench
(nine runs, about 4 s in the simulator); constraints for both modes; the flow
from synthesis through spare cells, scan stitching, clock tree, routing and
the timing ECO stage to GDS at the frozen outline; every check of the
sign-off (timing, electrical, clocks, sdc, placement, routing, antenna, grid,
IR, power, DRC, LVS, equivalence, rtl, gate-level simulation, crossings,
structure, coverage, mutants, goals, record); the project's own scan shift,
reset from X, latency, utilization, power, power-state rule and hold-buffer
scripts; the hand-off views, each read back by its tool.

Open: nothing in `tb/pending`. Stated plainly, what is left out or thin:

- The sign-off's DRC runs the kit's main deck only: `[decks] extra_rules =
  false` leaves out the extra-rule decks, as a release of a design over
  10,000 cells does. `make drc-extra` ran them apart on the released GDS
  and gave 0 markers in every deck (run drc-03). Density rules are not
  checked: the block draws no metal fill.
- No metal-only change has been made on this base yet, so the spare groups'
  use, the metal-only stage and its frozen-layout check (finding E3 of the
  review table) are not exercised.
- Listening passes with 0.5 points in hand (14.5% against 15%), on
  an estimate without glitch power, with the SRAMs' power from their Liberty
  views.
- Hold at the fast corner has 65 ps in hand: the ECO stage pads only the
  endpoints under its margin of 0.05 ns.
- The bench cannot see a surviving mutant that changes only power (LUT 0's
  A_MEN held high): the sign-off's bench rules keep a bench at the ports. The
  power script's state rules catch that change on a netlist. Two control
  mutants survive, with the arguments in the verification document, section
  Coverage.
- The block is about 1.9 times the planned 31,000 placed cells (the
  predistorter's multipliers and the NCO's CORDIC are the largest units).
- The rtl check rests on random cycles for 799 of 23,999 compare points; LVS
  and DRC take the kit's SRAMs as black boxes; the IR figure uses ideal
  supplies at the block's TopMetal1 pins, and the one-feed figure is a
  calculation, not a run.
- The design is flat, one level named `txdfe`, so flat timing across a
  hierarchy does not apply.
- The SDC sets no `set_max_transition -clock_path`, so no own clock-pin slew
  script applies; sign-off's clocks check reads the slew at every register
  clock pin (118 ps at typical, bar 150 ps).

The sign-off command's checks are the project's sign-off; the scripts under
`scripts/` cover only what it does not measure.

## Hand-off views

`make views` writes these into `build/txdfe/views/` from the final layout
(after the ECO stage) and reads each back with the tool that uses it; `make signoff` builds them
too. They are build products and stay out of git. The integration notes
(`doc/integration.rst`) describe the outline, pins, clocks, resets, supplies,
scan and SRAM ties.

| File | View |
| --- | --- |
| `txdfe.gds` | layout, merged with the cells' and SRAMs' layouts |
| `txdfe.lef` | abstract: outline, signal pins, VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1, TopMetal2 free |
| `txdfe.v`, `txdfe_pwr.v` | final netlist, without and with supply connections (fill cells left out) |
| `txdfe_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef` | parasitics at each corner |
| `txdfe_func.sdc`, `txdfe_shift.sdc` | constraints of each mode at the block's ports |
| `txdfe_func_{slow,typ,fast}_*.lib`, `txdfe_shift_{slow,fast}_*.lib` | timing models of the routed block |

## Layout

| Path | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench; `tb/pending` is the one list of open sign-off items |
| `model/` | the bit-exact cycle model of the dsp_clk domain |
| `tests/` | `gen_cases.py` and the stimulus and expected vectors it writes into `tests/cases/` |
| `constraints/` | one SDC per timing mode (`func`, `shift`) and the clock-crossing bounds |
| `flow/` | the layout stages: floorplan, macros, pins, grid, scan, placement, spare cells, clock tree, routing, timing ECO, GDS |
| `scripts/` | the project's own checks: floorplan and scan targets, macro-input drivers, scan shift, reset from X, latencies, utilization, power, gating share and power-state rules, hold-buffer table |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, unit wiring, implementation, verification, design review |
| `runs/` | the runs table, a record of each run that decided something, pictures and report excerpts |
| `tools/` | every command line of the tools the flow uses, with their versions (`tools/README.rst`) |

## Building and testing

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` (for the platform's RC values), the sign-off command `signoff`,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Make `build/` a link to a scratch folder if you like; the
Makefile creates what it needs.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs the sign-off's lock, design and bench checks, synthesis, the floorplan
and global placement with their checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), the floorplan and
scan target script, the macro-input driver script, equivalence of the placed
netlist with the RTL, the early sign-off on the placed layout in both modes,
and the coverage (at least 90% of lines and branches) and mutant checks.

`make signoff` rebuilds everything from a clean checkout to GDS, the spare
cells and the timing ECO stage included, runs the whole sign-off, the own
checks (`make own-checks`) and the hand-off views (`make views`); it runs
outside CI and took 39 minutes on this machine from a clean clone
(run release-1.1). `make eco` runs the flow up to the timing ECO stage, whose
table of changed cells is `build/txdfe/6_eco_cells.txt`. `make views` alone
writes and reads back the hand-off views of the final layout; `make
hold-buffers` tables the hold buffers by endpoint class and stage; `make
picture` draws the layout and its spare groups. `make drc-extra` runs the
kit's extra-rule DRC decks on the GDS, which the sign-off leaves out at this
size (about two hours).

The commands `signoff` (sign-off 1.6d), `openroad` and `klayout` are needed
beside the four tools of `tools/README.rst`; the sign-off command is the
project's sign-off, and only its SIGNOFF PASS is signed off.
