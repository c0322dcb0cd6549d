# babirusa-txdfe

`txdfe` is the transmit digital front end of a dense-reader-mode UHF RFID
reader chip on IHP SG13G2. It takes 32-bit command words from the protocol
controller, encodes them into PIE symbols (DSB-ASK or PR-ASK), shapes and
filters them, interpolates to one complex sample per clock at 133 MHz, mixes
them onto the hop channel, predistorts them through per-tap LUTs and drives a
14-bit I/Q DAC. Feedback ADC samples come back for capture and for
listen-before-talk, and a host loads tables and registers over APB3. The block
is flat, with four SRAM macros (PD_TAPS = 2).

![Routed layout](runs/route-06.png)

*Routed layout of release 1.0 (run route-06): edge table (north-west), LUT 0
(north-east), capture buffer and LUT 1 (south); controller pins west, DAC and
ADC east, APB north, test pins south.*

## Release 1.0

**Release 1.0 is commit 4f12277**: the RTL of commit 2ac026b, the flow of
commit b1f06f9, which builds the layout of run route-06, and the bench of
commit 4f12277. Later commits change records and documents only. The hand-off
views are what `make views` writes from that layout. The figures below come
from runs route-06, signoff-04, power-06, drc-02 and release-1.0 (sign-off
command 1.6d), unless a row names another run; `runs/release-1.0.rst`
records the release. CI (`.ci/run`) passed on a clean clone of commit
4475dbd, and `make signoff` passed end to end on a clean clone of commit
ba1da84 in 50 minutes with the same layout, byte for byte.

**Signed off: SIGNOFF PASS** in run signoff-04, the whole sign-off of the
routed layout in both modes at every corner, with the specification's locked
limits and their outline goal, and again with `--release` (run
release-1.0). `tb/pending` is empty. The project's own checks
(`make own-checks`) pass on the same layout, and the kit's extra-rule DRC
decks give 0 markers on its GDS (run drc-02).

**Outline, frozen at RTL freeze**: core 1,930.56 x 1,209.60 um, die
1,949.76 x 1,232.28 um (2,402,650 um2), long axis west to east. The RTL is
frozen at commit 2ac026b.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| dsp_clk, apb_clk | 7.518 ns, 20 ns | met at every corner, both modes | signoff-04 |
| setup slack, slow corner (func / shift) | at least 0 | +0.667 ns / +5.940 ns, TNS 0 | signoff-04 |
| hold slack, fast corner | at least 0 | +0.094 ns | signoff-04 |
| DAC output setup, slow corner | at least 0 | +0.934 ns | signoff-04 |
| dsp_clk insertion, slow corner | under about 2.5 ns | mean 1.71 ns (0.71 ns fast) | signoff-04 |
| port registers against the mean arrival | within 500 ps | 120 ps | signoff-04 |
| clock slew at registers, typical | at most 150 ps | 116 ps | signoff-04 |
| outline | 1.6:1, west to east, die at most 2,403,000 um2 | core 1,930.56 x 1,209.60 um, die 2,402,650 um2 | signoff-04 |
| utilization, routed | 52% | 51.8% | signoff-04 (own checks) |
| synthesized cells, PD_TAPS | about 31,000 planned, at most 93,000 | 50,937 (49,696 without buffers and ties), PD_TAPS 2 | size-01, signoff-04 |
| placed cells | about 31,000 planned | 57,773 routed (fill aside) | route-06 |
| global route overflow, router violations | 0 | 0, 0 | route-06 |
| DAC samples per cycle (workload) | at least 1.0 | 1.0 | signoff-04 |
| mixer to DAC latency | at most 9 cycles | 7 (routed netlist) | signoff-04 (own checks) |
| command word to DAC (L_CMD) | constant, documented | 1,287 cycles for every word (routed netlist) | signoff-04 (own checks), bench |
| last edge to ctl_frame_end | documented | 1,223 cycles (routed netlist) | signoff-04 (own checks) |
| static IR drop per rail | at most 3% | 0.056% VDD, 0.054% VSS (ideal supplies at the pins) | signoff-04 |
| IR drop, one feed at one end of each strap | at most 3% | 2.7% (design figure) | specification, Power grid |
| power, full load (workload) | reference | 36.23 mW (own script); 35.06 mW at sign-off (typical) | power-06, signoff-04 |
| power, carrier held (CW) | at most 55% | 39.5% | power-06 |
| power, carrier off, listening | at most 15% | 14.6% | power-06 |
| flops behind clock gates | at least 85% | 98.9% | power-06 |
| power-state rules (macro accesses, unit clock gates) | as specified | every rule met in all three states | power-06 |
| coverage, lines / branches | at least 90% | 98.9% / 97.7% | signoff-04 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | release-1.0 (17 of 20 in signoff-04, before the bench's PRDATA check) |
| DRC | clean | 0 markers (main deck); 0 with the extra rules | signoff-04, drc-02 |
| LVS | clean | 0 opens, 0 shorts, 359,924 instances | signoff-04 |

Closed: the specification, interface, integration notes and review table;
the reference model and the RTL, bit-exact with each other; the testbench
(nine runs, about 4 s in the simulator); constraints for both modes; the flow
from synthesis through scan stitching, clock tree and routing to GDS at the
frozen outline; every check of the sign-off (timing, electrical, clocks, sdc,
placement, routing, antenna, grid, IR, power, DRC, LVS, equivalence, rtl,
gate-level simulation, crossings, structure, coverage, mutants, goals); the
project's own scan shift, reset from X, latency, utilization, power,
power-state rule and hold-buffer scripts; the hand-off views, each read back
by its tool.

Open: nothing in `tb/pending`. Stated plainly, what is left out or thin:

- The sign-off's DRC runs the kit's main deck only: `[decks] extra_rules =
  false` leaves out the extra-rule decks, as a release of a design over
  10,000 cells does. They ran apart on the released GDS (`make drc-extra`'s
  configuration, run drc-02) and gave 0 markers in every deck. Density rules
  are not checked: the block draws no metal fill.
- Listening passes with 0.4 points in hand (14.6% against 15%), on
  an estimate without glitch power, with the SRAMs' power from their Liberty
  views.
- The bench cannot see a surviving mutant that changes only power (LUT 0's
  A_MEN held high): the sign-off's bench rules keep a bench at the ports. The
  power script's state rules catch that change on a netlist. Two control
  mutants survive, with the arguments in the verification document, section
  Coverage.
- The block is about 1.9 times the planned 31,000 placed cells (the
  predistorter's multipliers and the NCO's CORDIC are the largest units).
- The rtl check rests on random cycles for 801 of 23,999 compare points; LVS
  and DRC take the kit's SRAMs as black boxes; the IR figure uses ideal
  supplies at the block's TopMetal1 pins, and the one-feed figure is a
  calculation, not a run.
- Hold at the fast corner has 94 ps in hand, after the last repair's margin
  was cut to 0.05 ns on extracted wires (run route-06).
- The design is flat, one level named `txdfe`, so flat timing across a
  hierarchy does not apply.
- The SDC sets no `set_max_transition -clock_path`, so no own clock-pin slew
  script applies; sign-off's clocks check reads the slew at every register
  clock pin (116 ps at typical, bar 150 ps).

The sign-off command's checks are the project's sign-off; the scripts under
`scripts/` cover only what it does not measure.

## Hand-off views

`make views` writes these into `build/txdfe/views/` from the routed layout
and reads each back with the tool that uses it; `make signoff` builds them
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
| `flow/` | the layout stages: floorplan, macros, pins, grid, scan, placement, clock tree, routing, GDS |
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

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off, the own checks (`make own-checks`) and the hand-off views
(`make views`); it runs outside CI and took 50 minutes on this
machine from a clean clone (run release-1.0). `make views` alone writes and
reads back the hand-off views of the routed layout; `make hold-buffers`
tables the hold buffers by endpoint class. `make drc-extra` runs the kit's
extra-rule DRC decks on the GDS, which the sign-off leaves out at this size
(about two hours).

The commands `signoff` (sign-off 1.6d), `openroad` and `klayout` are needed
beside the four tools of `tools/README.rst`; the sign-off command is the
project's sign-off, and only its SIGNOFF PASS is signed off.
