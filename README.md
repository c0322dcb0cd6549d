# babirusa-txdfe

`txdfe` is the transmit digital front end of a dense-reader-mode UHF RFID
reader chip on IHP SG13G2. It takes 32-bit command words from the protocol
controller, encodes them into PIE symbols (DSB-ASK or PR-ASK), shapes and
filters them, interpolates to one complex sample per clock at 133 MHz, mixes
them onto the hop channel, predistorts them through per-tap LUTs and drives a
14-bit I/Q DAC. Feedback ADC samples come back for capture and for
listen-before-talk, and a host loads tables and registers over APB3. The block
is flat, with four SRAM macros (PD_TAPS = 2).

![Routed layout](runs/route-02.png)

*Routed layout of run route-02 (commit 892e20f): edge table (north-west),
LUT 0 (north-east), capture buffer and LUT 1 (south); controller pins west,
DAC and ADC east, APB north, test pins south.*

## Status

FIGURES_PENDING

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
