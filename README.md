# babirusa-txdfe

`txdfe` is the transmit digital front end of a dense-reader-mode UHF RFID
reader chip on IHP SG13G2. It takes 32-bit command words from the protocol
controller, encodes them into PIE symbols (DSB-ASK or PR-ASK), shapes and
filters them, interpolates to one complex sample per clock at 133 MHz, mixes
them onto the hop channel, predistorts them through per-tap LUTs and drives a
14-bit I/Q DAC. Feedback ADC samples come back for capture and for
listen-before-talk, and a host loads tables and registers over APB3. The block
is flat, with four SRAM macros (PD_TAPS = 2).

![Routed layout](runs/route-08.png)

*Routed layout of revision 2's baseline (run route-08): edge table
(north-west), LUT 0 (north-east), capture buffer and LUT 1 (south);
controller pins west, DAC and ADC east, APB north, test pins south.*

## Where the project stands

**Mainline is revision 2 in progress, and is not a release.** Revision 2 is
the next layout of every mask. Its first step is done here: release 1.2's
function (STATUS[6] LBT_LAST) is written into the RTL, model, bench and
vectors; ID reads 0x7DFE0200, whose metal revision ID[7:0] comes from 16 kit
tie cells that a metal-only change can rewire (drilled in run drill-01);
the three power states are measured on timed activity with glitches for the
first time; and the baseline layout is signed off at the frozen outline. The
second step, listening-power recovery, starts from this baseline.

**Release 1.2 (commit 9b67ef1) is the last release**: release 1.1 with
change eco1 (LBT_LAST) made in metal only. To build a release again, clone
the repository, check out its commit and run `make signoff` there
(`9b67ef1` for release 1.2, `1c95ac9` for 1.1, `4f12277` for 1.0); each
commit holds its flow, constraints, change files and sign-off record, and
`runs/release-1.2.rst` records the last release. Mainline no longer holds
the eco1 patch, its make targets or its configuration; their rows in
`runs/signoff.csv` and their records stay as release 1.2's history.

The figures below come from commit 6ff704e (the sources, flow, bench and
scripts of every run below; the commits after it change records and
documents only) and runs route-08 (layout),
signoff-07 (sign-off), power-09 (power on timed and zero-delay activity),
drill-01 (metal revision drill) and timing-01 (timer correlation), sign-off
command 1.6d, unless a row names another run.

**Signed off: SIGNOFF PASS** for revision 2's baseline layout in run
signoff-07, the whole sign-off in both modes at every corner with the
specification's locked limits, recorded with `--record` (rows `txdfe` of
`runs/signoff.csv`). `tb/pending` holds no sign-off row; it lists the one
miss of the project's own scripts below (`views_readback`).

**Power on timed activity, for the first time**: full load draws 49.871 mW
on timed activity against 35.927 mW with zero delay (glitches are 28.0% of
it), CW 43.3% and listening 14.9% of full load (39.3% and 14.3% with
zero delay). Listening passes the specification's 15% with 0.1 points in
hand, where a window in the first listen after power-up had read 15.4%. Every
flop output toggles as often with delays as without in all three states,
once the bench's listen run no longer depended on when its APB transfers
crossed the clocks or on the first listen's unknown filter history (run
power-09). Run power-09 also gives where each
state's power goes and the budget for the recovery of listening.

**Outline, frozen at RTL freeze**: core 1,930.56 x 1,209.60 um, die
1,949.76 x 1,232.28 um (2,402,650 um2), long axis west to east.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| dsp_clk, apb_clk | 7.518 ns, 20 ns | met at every corner, both modes | signoff-07 |
| setup slack, slow corner (func / shift) | at least 0 | +0.617 ns / +5.910 ns, TNS 0 | signoff-07 |
| hold slack, fast corner | at least 0 | +0.062 ns | signoff-07 |
| DAC output setup, slow corner | at least 0 | +1.204 ns | signoff-07 |
| dsp_clk insertion, slow corner | under about 2.5 ns | mean 1.58 ns (0.67 ns fast) | signoff-07 |
| port registers against the mean arrival | within 500 ps | 82 ps | signoff-07 |
| clock slew at registers, typical | at most 150 ps | 116 ps | signoff-07 |
| outline | 1.6:1, west to east, die at most 2,403,000 um2 | core 1,930.56 x 1,209.60 um, die 2,402,650 um2 | signoff-07 |
| utilization, routed | 52% | 52.5% | route-08 (own check) |
| synthesized cells, PD_TAPS | about 31,000 planned, at most 93,000 | 51,001 at sign-off's count, PD_TAPS 2 | signoff-07 |
| placed cells | about 31,000 planned | 58,932 routed (fill aside), 812 of them spares (none in use) and 16 the metal revision's tie cells | route-08 |
| global route overflow, router violations | 0 | 1 gcell edge on Metal2 at the last global route, 0 router violations | route-08 |
| DAC samples per cycle (workload) | at least 1.0 | 1.0 | signoff-07 |
| mixer to DAC latency | at most 9 cycles | 7 (routed netlist) | route-08 (own check) |
| command word to DAC (L_CMD) | constant, documented | 1,287 cycles for every word (routed netlist) | route-08 (own check), bench |
| last edge to ctl_frame_end | documented | 1,223 cycles (routed netlist) | route-08 (own check) |
| static IR drop per rail | at most 3% | 0.060% VDD, 0.054% VSS (ideal supplies at the pins) | signoff-07 |
| IR drop, one feed at one end of each strap | at most 3% | 2.7% (design figure) | specification, Power grid |
| power, full load (workload) | reference | 49.87 mW timed, 35.93 mW zero-delay (own script, typical); 34.76 mW at sign-off (zero-delay) | power-09, signoff-07 |
| power, carrier held (CW) | at most 55% | 43.3% timed (39.3% zero-delay) | power-09 |
| power, carrier off, listening | at most 15% | 14.9% timed (14.3% zero-delay) | power-09 |
| flops behind clock gates | at least 85% | 98.9% | power-09 |
| power-state rules (macro accesses, unit and spare clock gates) | as specified | every rule met in all three states (zero-delay traces) | power-09 |
| flop toggles, timed against zero-delay windows | equal | equal in all three states (7,870 outputs) | power-09 |
| coverage, lines / branches | at least 90% | 98.9% / 97.7% | signoff-07 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff-07 |
| DRC | clean | 0 markers (main deck) | signoff-07 |
| LVS | clean | 0 opens, 0 shorts, 356,900 instances | signoff-07 |
| metal revision drill | ID[0] flipped and back in metal, each equal to its own RTL | both proved; 2 and 1 nets rerouted, 0 cells changed | drill-01 |

Closed: the specification, interface (with the table of revisions, told by
ID[15:0]), integration notes and review table (H2 to H4 of the revision 2
plan covered; H1 and H5 open for the recovery); the reference model and the
RTL, bit-exact with each other; the testbench (ten runs, 62 s with the
sign-off's build, also passing in the three timed runs on the final netlist);
constraints for both modes; the flow from synthesis through spare cells, the
tie group, scan stitching, clock tree, routing and the timing ECO stage to
GDS at the frozen outline; every check of the sign-off (timing, electrical,
clocks, sdc, placement, routing, antenna, grid, IR, power, DRC, LVS,
equivalence, rtl, gate-level simulation, crossings, structure, coverage,
mutants, goals, record); the own scan shift, reset from X, latency,
utilization, hold-buffer, power and power-state rule scripts; the metal-only
stage with spare-cell, rewire and move entries, and the drill of the metal
revision; the table of where each state's power goes and the listening
budget (run power-09); the correlation of the flow's timer with sign-off's
and its cause (run timing-01).

Open, stated plainly:

- Listening has only 0.1 points in hand on timed activity (14.9%); the
  recovery step aims at 1.5 points, which the budget of run power-09 finds
  only in the energy datapath's glitch power.
- The hand-off views are written, but their read-back (`make views`, part of
  `make signoff`) stops on one finding: with the views' constraints, which
  leave the port drivers to the chip, the flow's timer reads the hold of
  `adc_q[13]` at the fast corner as -0.008 ns (sign-off, with the block's
  `sg13g2_buf_2` drivers: +0.109 ns). So `make signoff` ends with exit 1
  after the sign-off passes; the integration notes
  say what the ADC macro's driver must meet. Release 1.1 had +0.424 ns there, and this
  step leaves the flow as it was.
- The flow's timer reads setup 0.285 ns and hold 13 to 16 ps below sign-off
  on the same layout, because it reads the kit's newer cell Liberty with
  capacitance ranges (run timing-01); the flow is not changed in this step.
- The flow now places every signal pin fixed from the pin table of release
  1.2 (`flow/pin_table.tsv`), so a new layout has the releases' pin-out,
  which `make views` and `make own-checks` compare. The signed-off layout of
  run route-08 still has the DAC pins 44.64 um and the ADC pins 73.44 um
  further north than releases 1.1 and 1.2, and a layout with the table's
  pins has not been signed off yet.
- Each metal revision bit's net runs about 250 um from its tie pair to the
  read term's gate; a flip moves the connection at the pair, but the router
  lays the whole net again (run drill-01).
- The DRC runs the kit's main deck only (`[decks] extra_rules = false`, as a
  design over 10,000 cells leaves them out); `make drc-extra` was not run on
  revision 2. Density rules are not checked: the block draws no metal fill.
- Hold at the fast corner has 62 ps in hand.
- The bench cannot see a surviving mutant that changes only power (LUT 0's
  A_MEN held high); the power script's state rules catch that change on a
  netlist. Two control mutants survive, with the arguments in the
  verification document, section Coverage.
- The block is about 1.9 times the planned 31,000 placed cells (the
  predistorter's multipliers and the NCO's CORDIC are the largest units).
- The rtl check rests on random cycles for 834 of 24,002 compare points; LVS
  and DRC take the kit's SRAMs as black boxes; the IR figure uses ideal
  supplies at the block's TopMetal1 pins, and the one-feed figure is a
  calculation, not a run. The SRAMs' power comes from their Liberty views.
- The design is flat, one level named `txdfe`, so flat timing across a
  hierarchy does not apply. The SDC sets no `set_max_transition
  -clock_path`, so no own clock-pin slew script applies; sign-off's clocks
  check reads the slew at every register clock pin.
- `make signoff` was not run end to end on a clean clone at this commit; its
  parts were run one by one on this checkout (runs route-08, signoff-07,
  power-09, drill-01).

The sign-off command's checks are the project's sign-off; the scripts under
`scripts/` cover only what it does not measure.

## Hand-off views

`make views` writes these into `build/txdfe/views/` from the final layout
and reads each back with the tool that uses it (on revision 2's baseline the
read-back stops on the ADC hold above); `make signoff` builds them too. They
are build products and stay out of git. The integration notes
(`doc/integration.rst`) describe the outline, pins, clocks, resets,
supplies, scan, SRAM ties, spare cells, the metal revision and the
revisions.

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
| `rtl/` | the RTL, one module per file; SRAMs, clock gates, synchronizers and the metal revision's tie cells behind wrappers |
| `tb/` | the self-checking top-level testbench; `tb/pending` is the one list of open sign-off items |
| `model/` | the bit-exact cycle model of the dsp_clk domain |
| `tests/` | `gen_cases.py` and the stimulus and expected vectors it writes into `tests/cases/`; a unit bench of the host interface |
| `constraints/` | one SDC per timing mode (`func`, `shift`) and the clock-crossing bounds |
| `flow/` | the layout stages: floorplan, macros, pins, grid, scan, placement, spare cells, tie group, clock tree, routing, timing ECO, metal-only changes, SDF, timer correlation, GDS |
| `scripts/` | the project's own checks: floorplan and scan targets, macro-input drivers, scan shift, reset from X, latencies, utilization, the pin table and pin check, power on zero-delay and timed activity, gating share and power-state rules, where the power goes, hold-buffer table, DEF wiring comparison, timer correlation |
| `signoff/` | the sign-off configuration (`txdfe.toml`), the drill's (`txdfe_drill.toml`) and the specification's locked limits |
| `eco/` | the metal revision drill: its RTL patch and its two change lists |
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

It runs the sign-off's lock, design and bench checks, the proof of the
transmit region clock gate on the RTL, synthesis, the
floorplan and global placement with their checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the
floorplan and scan target script, the macro-input driver script,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed layout in both modes, and the coverage (at least 90% of lines and
branches) and mutant checks.

`make signoff` rebuilds revision 2 from a clean checkout: every stage to
GDS, then the whole sign-off, the own checks (`make own-checks`: scan shift,
reset from X, latencies, utilization, hold buffers, and `make power`) and
the hand-off views (`make views`). It runs outside CI. `make power` runs the
three power states on zero-delay and timed activity and tables where the
power goes (about 50 minutes). `make drill` runs the metal revision drill in
`build/drill`; `make timing-correlation` compares the flow's final timing
with sign-off's (both need a sign-off run on the layout). `make eco` runs
the flow up to the timing ECO stage, whose table of changed cells is
`build/txdfe/6_eco_cells.txt`; `make hold-buffers` tables the hold buffers
by endpoint class and stage; `make picture` draws the layout and its spare
groups; `make clock-branches` tables the clock sinks of the synthesized
netlist ahead of the region gate and below it. `make drc-extra` runs the kit's extra-rule DRC decks, which the
sign-off leaves out at this size (about two hours).

The commands `signoff` (sign-off 1.6d), `openroad` and `klayout` are needed
beside the four tools of `tools/README.rst`; the sign-off command is the
project's sign-off, and only its SIGNOFF PASS is signed off.
