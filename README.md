# babirusa-txdfe

`txdfe` is the transmit digital front end of a dense-reader-mode UHF RFID
reader chip on IHP SG13G2. It takes 32-bit command words from the protocol
controller, encodes them into PIE symbols (DSB-ASK or PR-ASK), shapes and
filters them, interpolates to one complex sample per clock at 133 MHz, mixes
them onto the hop channel, predistorts them through per-tap LUTs and drives a
14-bit I/Q DAC. Feedback ADC samples come back for capture and for
listen-before-talk, and a host loads tables and registers over APB3. The block
is flat, with four SRAM macros (PD_TAPS = 2).

![Routed layout](runs/route-04.png)

*Routed layout of run route-04 (commit 3203e7f): edge table (north-west),
LUT 0 (north-east), capture buffer and LUT 1 (south); controller pins west,
DAC and ADC east, APB north, test pins south.*

## Status

The figures below come from the layout of commit 3203e7f, judged with the
sign-off configuration of commit b5cd036 (runs route-04, signoff-03 and
power-05, sign-off command version 1.6d), unless a row names another run.

**Signed off: SIGNOFF PASS** in run signoff-03, the whole sign-off of the
routed layout in both modes at every corner, with no open item
(`tb/pending` is empty). The project's own checks (`make own-checks`) pass on
the same layout. `make signoff` from a clean clone of commit d51a63b rebuilt
it byte for byte and passed end to end in 42 minutes (runs/signoff-03).

**RTL freeze** is declared at the RTL of commit 2ac026b, which the layouts of
route-03 and route-04 were built from. From here on an RTL change needs a
reason from a report, a review or a failing test. The routed utilization is
51.4% (run signoff-03); 52% at 1.6:1 gives a core of
**1,930.56 x 1,209.60 um** (2.3352 mm2), the outline proposed for the
specification's limits. The layout itself keeps the core of
1,940.64 x 1,213.38 um.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| dsp_clk, apb_clk | 7.518 ns, 20 ns | met at every corner, both modes | signoff-03 |
| setup slack, slow corner (func / shift) | at least 0 | +0.663 ns / +5.897 ns, TNS 0 | signoff-03 |
| hold slack, fast corner | at least 0 | +0.140 ns | signoff-03 |
| placed setup WNS / TNS, slow corner (func) | within about 5% (-0.38 ns) | +0.465 / 0.000 ns | route-03 (same placement in route-04) |
| placed setup WNS / TNS, slow corner (shift) | within about 5% | +5.920 / 0.000 ns | route-03 (same placement in route-04) |
| dsp_clk insertion, slow corner | under about 2.5 ns | mean 1.60 ns | signoff-03 |
| port registers against the mean arrival | within 500 ps | 102 ps | signoff-03 |
| clock slew at registers, typical | at most 150 ps | 118 ps | signoff-03 |
| synthesized cells, PD_TAPS | about 31,000 planned, at most 93,000 | 50,937 (49,696 without buffers and ties), PD_TAPS 2 (53,686 with 3) | size-01, signoff-03 |
| placed cells | about 31,000 planned | 55,668 placed, 58,204 routed (fill aside) | route-03, route-04 |
| utilization, routed | 52% | 51.4% | signoff-03 (own checks) |
| outline | 1.6:1, west to east | core 1,940.64 x 1,213.38 um, die 1,959.84 x 1,236.06 um | route-04 |
| outline at 52% (proposed for the limits at freeze) | 1.6:1 | core 1,930.56 x 1,209.60 um | signoff-03 (own checks) |
| DAC samples per cycle (workload) | at least 1.0 | 1.0 | signoff-03 |
| mixer to DAC latency | at most 9 cycles | 7 | signoff-03 (own checks) |
| command word to DAC (L_CMD) | constant, documented | 1,287 cycles for every word | signoff-03 (own checks), bench |
| static IR drop per rail | at most 3% | 0.075% VDD, 0.056% VSS | signoff-03 |
| power, full load (workload) | reference | 35.29 mW (own script); 34.13 mW at sign-off (typical) | power-05, signoff-03 |
| power, carrier held (CW) | at most 55% | 39.0% | power-05 |
| power, carrier off, listening | at most 15% | 14.5% | power-05 |
| flops behind clock gates | at least 85% | 98.9% | power-05 |
| coverage, lines / branches | at least 90% | 98.9% / 97.7% | signoff-03 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff-03 |
| DRC (kit's main deck; extra rules apart) | clean | 0 markers; 0 with the extra rules | signoff-03, drc-01 |
| LVS | clean | 0 opens, 0 shorts, 364,187 instances | signoff-03 |

Closed: the specification, interface and review table; the reference model
and the RTL, bit-exact with each other; the testbench (nine runs, about 4 s in
the simulator); constraints for both modes; the flow from synthesis through
scan stitching, clock tree and routing to GDS; every check of the sign-off
(timing, electrical, clocks, sdc, placement, routing, antenna, grid, IR,
power, DRC, LVS, equivalence, rtl, gate-level simulation, crossings,
structure, coverage and mutants); the project's own scan shift, reset from
X, latency, utilization and power scripts.

Stated plainly, what is left out or thin:

- The sign-off's DRC runs the kit's main deck only: `[decks] extra_rules =
  false` leaves out the extra-rule decks, as a release of a design over
  10,000 cells does. They ran apart on the signed-off GDS (`make drc-extra`,
  the same configuration with them on and longer time-outs) and gave 0
  markers in every deck in about two hours (run drc-01). Density rules are
  not checked: the block draws no metal fill.
- Listening passes with 0.5 points in hand (14.5% against 15%), on an
  estimate without glitch power, with the SRAMs' power from their Liberty.
- The block is about 1.8 times the planned 31,000 placed cells (the
  predistorter's multipliers and the NCO's CORDIC are the largest units).
- The rtl check rests on random cycles for 798 of 23,999 compare points; LVS
  and DRC take the kit's SRAMs as black boxes; the IR figure uses ideal
  supplies at the block's TopMetal1 pins.
- The last global route of route-04 left an overflow of two tracks against
  the capacity that the flow's layer adjustments reserve, on edges that still
  had free tracks; detailed routing ended with no violation.
- The design is flat, one level named `txdfe`, so flat timing across a
  hierarchy does not apply.
- The SDC sets no `set_max_transition -clock_path`, so no own clock-pin slew
  script applies; sign-off's clocks check reads the slew at every register
  clock pin (118 ps at typical, bar 150 ps).

The sign-off command's checks are the project's sign-off; the scripts under
`scripts/` cover only what it does not measure.

## Layout

| Path | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench; `tb/pending` is the one list of open sign-off items |
| `model/` | the bit-exact cycle model of the dsp_clk domain |
| `tests/` | `gen_cases.py` and the stimulus and expected vectors it writes into `tests/cases/` |
| `constraints/` | one SDC per timing mode (`func`, `shift`) and the clock-crossing bounds |
| `flow/` | the layout stages: floorplan, macros, pins, grid, scan, placement, clock tree, routing, GDS |
| `scripts/` | the project's own checks: floorplan and scan targets, macro-input drivers, power and gating share |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, unit wiring, implementation, verification, design review |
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

`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole sign-off and the own checks (`make own-checks`); it runs outside CI and
took 42 minutes on this machine from a clean clone.
`make drc-extra` runs the kit's extra-rule DRC decks on the GDS, which the
sign-off leaves out at this size (about two hours).
