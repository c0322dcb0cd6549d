# babirusa-txdfe

`txdfe` is the transmit digital front end of a dense-reader-mode UHF RFID
reader chip on IHP SG13G2. It takes 32-bit command words from the protocol
controller, encodes them into PIE symbols (DSB-ASK or PR-ASK), shapes and
filters them, interpolates to one complex sample per clock at 133 MHz, mixes
them onto the hop channel, predistorts them through per-tap LUTs and drives a
14-bit I/Q DAC. Feedback ADC samples come back for capture and for
listen-before-talk, and a host loads tables and registers over APB3. The block
is flat, with four SRAM macros (PD_TAPS = 2).

![Routed layout](runs/route-03.png)

*Routed layout of run route-03 (commit 25dd2f9): edge table (north-west),
LUT 0 (north-east), capture buffer and LUT 1 (south); controller pins west,
DAC and ADC east, APB north, test pins south.*

## Status

The figures below come from commit 25dd2f9 (runs route-03 and signoff-02,
sign-off command version 1.6d) unless a row names another run. The power
figures are estimates on the placed netlist, with wires estimated from
placement and the SRAMs' power from their Liberty only; run power-04
repeats them on the routed netlist with sign-off's parasitics.

**Not signed off.** Every sign-off check but DRC passes on the routed layout;
DRC has not finished, and the listening power misses its target on the routed
netlist by 0.6 points (both in `tb/pending`). RTL freeze is not declared yet.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| dsp_clk, apb_clk | 7.518 ns, 20 ns | met at every corner, both modes | signoff-02 |
| setup slack, slow corner (func / shift) | at least 0 | +0.747 ns / +5.879 ns, TNS 0 | signoff-02 |
| hold slack, fast corner | at least 0 | +0.137 ns | signoff-02 |
| placed setup WNS / TNS, slow corner (func) | within about 5% (-0.38 ns) | +0.465 / 0.000 ns | route-03 (placement) |
| placed setup WNS / TNS, slow corner (shift) | within about 5% | +5.920 / 0.000 ns | route-03 (placement) |
| synthesized cells, PD_TAPS | about 31,000 planned, at most 93,000 | 50,937 (49,696 without buffers and ties), PD_TAPS 2 (53,686 with 3) | size-01, route-03 |
| placed cells | about 31,000 planned | 55,668, of which 1,506 tie cells | route-03 |
| utilization, routed | 52% | 51.8% | route-03 |
| outline | 1.6:1, west to east | core 1,940.64 x 1,213.38 um, die 1,959.84 x 1,236.06 um | route-03 |
| outline at 52% (for the limits at freeze) | 1.6:1 | core 1,938.24 x 1,213.38 um | signoff-02 (own checks) |
| DAC samples per cycle (workload) | at least 1.0 | 1.0 | signoff-02 |
| mixer to DAC latency | at most 9 cycles | 7 | signoff-02 (own checks) |
| command word to DAC (L_CMD) | constant, documented | 1,287 cycles for every word | signoff-02 (own checks), bench |
| static IR drop per rail | at most 3% | 0.099% VDD, 0.076% VSS | signoff-02 |
| power, full load (workload) | reference | 30.57 mW placed; 36.95 mW routed; 35.88 mW at sign-off (typical) | power-03, power-04, signoff-02 |
| power, carrier held (CW) | at most 55% | 39.7% placed, 40.3% routed | power-03, power-04 |
| power, carrier off, listening | at most 15% | 13.3% placed, **15.6% routed (miss)** | power-03, power-04 |
| flops behind clock gates | at least 85% | 98.9% | power-04 |
| coverage, lines / branches | at least 90% | 98.9% / 97.7% | signoff-02 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff-02 |
| DRC | clean | open: not finished | tb/pending |

Closed: the specification, interface and review table; the reference model
and the RTL, bit-exact with each other; the testbench (nine runs, about 3 s in
the simulator); constraints for both modes; the flow from synthesis through
scan stitching, clock tree and routing to GDS; equivalence of the placed
netlist with the RTL; timing, electrical, clock, placement, routing, grid,
IR, LVS, gate-level, crossing, structure, coverage and mutant checks of the
sign-off; the project's own scan, reset, latency, utilization and power
scripts.

Open: DRC has not finished at this size; listening power is 15.6% of full
load on the routed netlist against 15%, because the clock tree's buffers
ahead of the unit gates run in every state (`make own-checks` fails on it); the design is about 1.8 times the
planned 31,000 placed cells (the predistorter's multipliers and the NCO's CORDIC are
the largest units); RTL freeze and the outline in the limits wait for a clean
DRC. The sign-off command's checks are the project's sign-off; the scripts
under `scripts/` cover only what it does not measure.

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
and the mutant check.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole sign-off; it runs outside CI.
