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

*Routed layout of release 1.1 (run route-07), which release 1.2 keeps in
every cell and front-end layer: edge table (north-west), LUT 0 (north-east),
capture buffer and LUT 1 (south); controller pins west, DAC and ADC east,
APB north, test pins south. Run eco1-01 draws the rewired spare cells of
release 1.2.*

## Release 1.2

**Release 1.2 is commit 9b67ef1**: release 1.1 with change eco1 made in
metal only. Release 1.1's RTL (commit 2ac026b), bench, model, layout
stages and sign-off configuration stay as they are, and `make` still builds
its layout byte for byte (DEF md5 703bf382); the timing ECO stage gained a
comment, the view scripts a setting that names the layout, and the power
script an option for an opened spare group. The change is:

- **STATUS[6] LBT_LAST**: the result of the last completed listen (1 busy,
  0 clear), set with that listen's EVENTS bit and cleared by a dsp reset,
  so that the host can tell which of two listens came last; **ID**
  0x7DFE0101, whose [7:0] is the metal revision (the interface document,
  Registers).
- **As a patch and a stage**: the RTL, model, bench (a tenth run,
  lbt_last) and vectors are `eco/eco1.patch`, applied to a copy in
  `build/eco1/src` and synthesized with the base's script; `make eco1` wires
  26 spare cells of groups spare_g16, spare_g17 and spare_g23 on release
  1.1's final database, opens spare_g23's clock gate, and routes only the
  64 nets whose pins changed, with no cell added, removed, moved or resized
  and the fill kept (specification, section Metal-only change eco1).
- **Masks**: Via1 to Via4 and Metal2 to Metal5 changed; Metal1, TopVia1,
  TopMetal1 and every front-end layer are release 1.1's, and TopMetal2 is
  empty in both (layer
  comparison of the two GDS, run release-1.2). The integration notes say
  what the chip team needs: new GDS, netlists, SPEF, SDC and timing models,
  ATPG again for the used spare flop, and the ID value.

The figures below come from runs eco1-01, signoff-06, power-08, drc-04 and
release-1.2 (sign-off command 1.6d), unless a row names another run;
`runs/release-1.2.rst` records the release. The commits after 9b67ef1 change
records and documents only. `make signoff` passed end to end on a clean
clone of commit 9b67ef1 in 61 minutes, with both final DEF files byte for
byte those of the release runs, and CI (`.ci/run`) passed on a clean clone
of commit 5f431a8 in 346 seconds, with the benches of both releases.

To build release 1.1 or 1.0 again, check out its commit in a clean clone
and run `make signoff` there (`git clone REPO txdfe-1.1 && cd txdfe-1.1 &&
git checkout 1c95ac9 && make signoff`, or `4f12277` for release 1.0); each
commit holds its flow, constraints and sign-off record. The present commit
also builds release 1.1's layout and signs it off with `signoff/txdfe.toml`.

**Signed off: SIGNOFF PASS** for the change in run signoff-06, the whole
sign-off of its layout in both modes at every corner with the
specification's locked limits, the [frozen] table against release 1.1's
final DEF included, recorded with `--record` under the name txdfe_eco1,
and again with `--release` (run release-1.2). `tb/pending` is empty.

**Outline, frozen at RTL freeze**: core 1,930.56 x 1,209.60 um, die
1,949.76 x 1,232.28 um (2,402,650 um2), long axis west to east.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| dsp_clk, apb_clk | 7.518 ns, 20 ns | met at every corner, both modes | signoff-06 |
| setup slack, slow corner (func / shift) | at least 0 | +0.757 ns / +6.059 ns, TNS 0 | signoff-06 |
| hold slack, fast corner | at least 0 | +0.065 ns | signoff-06 |
| DAC output setup, slow corner | at least 0 | +1.014 ns | signoff-06 |
| dsp_clk insertion, slow corner | under about 2.5 ns | mean 1.64 ns (0.71 ns fast) | signoff-06 |
| port registers against the mean arrival | within 500 ps | 140 ps | signoff-06 |
| clock slew at registers, typical | at most 150 ps | 118 ps | signoff-06 |
| outline | 1.6:1, west to east, die at most 2,403,000 um2 | core 1,930.56 x 1,209.60 um, die 2,402,650 um2 | signoff-06 |
| utilization, routed | 52% | 52.6% | signoff-06, power-08 (own checks) |
| synthesized cells, PD_TAPS | about 31,000 planned, at most 93,000 | 51,111 (49,951 without buffers and ties), PD_TAPS 2 | size-01, signoff-06 |
| placed cells | about 31,000 planned | 58,910 routed (fill aside), 812 of them spares, 26 in use | route-07, eco1-01 |
| spare cells | about 1 to 2% of the cells, a group within about 100 um of every unit | 812 cells (1.4%) in 28 groups; a group within 17 um of a register of every dsp_clk unit, 76 um of the APB bridge | route-07 |
| metal-only change eco1 | no cell added, removed, moved or resized; base layers, pins and outline kept; TopVia1 and up kept | 0, 0, 0, 0; 70 nets rerouted; [frozen] passes | signoff-06 |
| global route overflow, router violations | 0 | 0, 0 | route-07, signoff-06 |
| DAC samples per cycle (workload) | at least 1.0 | 1.0 | signoff-06 |
| mixer to DAC latency | at most 9 cycles | 7 (routed netlist) | power-08 (own checks) |
| command word to DAC (L_CMD) | constant, documented | 1,287 cycles for every word (routed netlist) | power-08 (own checks), bench |
| last edge to ctl_frame_end | documented | 1,223 cycles (routed netlist) | power-08 (own checks) |
| static IR drop per rail | at most 3% | 0.065% VDD, 0.053% VSS (ideal supplies at the pins) | signoff-06 |
| IR drop, one feed at one end of each strap | at most 3% | 2.7% (design figure) | specification, Power grid |
| power, full load (workload) | reference | 36.17 mW (own script); 35.00 mW at sign-off (typical) | power-07, signoff-05 |
| power, carrier held (CW) | at most 55% | 39.3% | power-07 |
| power, carrier off, listening | at most 15% | 14.5% | power-07 |
| flops behind clock gates | at least 85% | 98.9% (the same without the spares) | power-07 |
| power-state rules (macro accesses, unit and spare clock gates) | as specified | every rule met in all three states | power-07 |
| coverage, lines / branches | at least 90% | 98.9% / 97.7% | signoff-06 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff-06 |
| DRC | clean | 0 markers (main deck); 0 with the extra rules | signoff-06, drc-04 |
| LVS | clean | 0 opens, 0 shorts, 355,976 instances | signoff-06 |

Release 1.1 (commit 1c95ac9, layout route-07) added the spare cells (28
groups of 29 cells, placed after the first global placement and fixed, their
flops in the scan chains behind a shut spare clock gate for each group) and
the timing ECO stage (`make eco`, on sign-off's parasitics, repairing only
what misses), and had the same figures as release 1.2 but for the rows
of the change (runs signoff-05, power-07, drc-03, release-1.1). Release 1.0
(commit 4f12277, layout route-06) had setup +0.667 ns, hold +0.094 ns, 57,773
cells, 51.8% utilization, listening 14.6% and CW 39.5% (runs signoff-04,
power-06).

Closed: the specification, interface, integration notes and review table;
the reference model and the RTL, bit-exact with each other; the testbench
(ten runs with the change, about 8 s in the simulator); constraints for both
modes; the flow from synthesis through spare cells, scan stitching, clock
tree, routing and the timing ECO stage to GDS at the frozen outline; the
metal-only stage and change eco1 on spare cells; every check of the
sign-off on both releases' layouts (timing, electrical, clocks, sdc,
placement, routing, antenna, grid, IR, power, DRC, LVS, equivalence, rtl,
gate-level simulation, crossings, structure, coverage, mutants, goals,
record, and frozen for the change); the project's own scan shift, reset
from X, latency, utilization, power and power-state rule scripts on the
change's layout; the hand-off views, each read back by its tool.

Open: nothing in `tb/pending`. Stated plainly, what is left out or thin:

- The sign-off's DRC runs the kit's main deck only: `[decks] extra_rules =
  false` leaves out the extra-rule decks, as a release of a design over
  10,000 cells does. `make drc-extra` ran them apart on the change's GDS
  and gave 0 markers in every deck (run drc-04). Density rules are not
  checked: the block draws no metal fill.
- The mutant draw put no mutant into the change's logic; the new bench run
  and five faults made by hand in a scratch copy cover it (run eco1-02).
  Those faults are not part of the project.
- The change's read terms carry the RTL's table-hit condition as well as the
  full offset (six more spare gates), because the equivalence check compares
  the registers in states that reg_read never reaches (run eco1-01). They
  take 11 spare cells of spare_g17 and 11 of spare_g16.
- The opened spare group (spare_g23) now clocks its five flops on every
  scheduler pulse; its power is in the figures above (run power-08).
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
- The rtl check rests on random cycles for 801 of 24,002 compare points; LVS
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

`make views` writes these into `build/eco1/views/` from the layout of
release 1.2 (the change's, after the metal-only stage) and reads each back
with the tool that uses it; `make signoff` builds them too. Release 1.1's
come from `make views VIEW_FROM=build/txdfe/6_final VIEWS=build/txdfe/views`.
They are build products and stay out of git. The integration notes
(`doc/integration.rst`) describe the outline, pins, clocks, resets,
supplies, scan, SRAM ties, spare cells and the change.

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
| `flow/` | the layout stages: floorplan, macros, pins, grid, scan, placement, spare cells, clock tree, routing, timing ECO, metal-only change, GDS |
| `scripts/` | the project's own checks: floorplan and scan targets, macro-input drivers, scan shift, reset from X, latencies, utilization, power, gating share and power-state rules, hold-buffer table |
| `signoff/` | the sign-off configurations of release 1.1 (`txdfe.toml`) and of change eco1 (`txdfe_eco1.toml`), and the specification's locked limits |
| `eco/` | change eco1: the patch of its RTL, model, bench and vectors, and the spare cells that build it |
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

It runs the sign-off's lock, design and bench checks on release 1.1's
sources and on change eco1's patched copy, synthesis, the floorplan and
global placement with their checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), the floorplan and
scan target script, the macro-input driver script, equivalence of the placed
netlist with the RTL, the early sign-off on the placed layout in both modes,
and the coverage (at least 90% of lines and branches) and mutant checks.

`make signoff` rebuilds everything from a clean checkout: release 1.1's
layout to GDS, the spare cells and the timing ECO stage included, then
change eco1 (`make eco1`: the patched copy, its synthesis, the metal-only
stage, its timing and GDS); it runs the whole sign-off of both layouts, the
own checks of the change's layout (`make eco1-own-checks`) and its hand-off
views (`make views`). It runs outside CI (run release-1.2 gives its time).
`make own-checks` runs the own checks on release 1.1's layout. `make eco`
runs the flow up to the timing ECO stage, whose table of changed cells is
`build/txdfe/6_eco_cells.txt`; `make eco1` writes the change's table of
spare cells and rewired nets into `build/eco1/7_eco1_changes.txt`. `make
eco1-compare` compares the two releases' GDS layer by layer and their LEF,
and draws the rewired spares; `make eco1-on-base` runs the change's bench on
release 1.1's netlists, where its new tests must fail. `make hold-buffers`
tables the hold buffers by endpoint class and stage; `make picture` draws
the layout and its spare groups. `make drc-extra` runs the kit's extra-rule
DRC decks on the change's GDS, which the sign-off leaves out at this size
(about two hours).

The commands `signoff` (sign-off 1.6d), `openroad` and `klayout` are needed
beside the four tools of `tools/README.rst`; the sign-off command is the
project's sign-off, and only its SIGNOFF PASS is signed off.
