# babirusa-txdfe

`txdfe` is the transmit digital front end of a dense-reader-mode UHF RFID
reader chip on IHP SG13G2. It takes 32-bit command words from the protocol
controller, encodes them into PIE symbols (DSB-ASK or PR-ASK), shapes and
filters them, interpolates to one complex sample per clock at 133 MHz, mixes
them onto the hop channel, predistorts them through per-tap LUTs and drives a
14-bit I/Q DAC. Feedback ADC samples come back for capture and for
listen-before-talk, and a host loads tables and registers over APB3. The block
is flat, with four SRAM macros (PD_TAPS = 2).

![Routed layout](runs/route-10.png)

*Routed layout of release 2.1 (run route-10): edge table (north-west),
LUT 0 (north-east), capture buffer and LUT 1 (south); controller pins west,
DAC, ADC and dsp_clk east, APB north, test pins south, at release 1.2's
places.*

## Where the project stands

**Release 2.1 is the layout built from commit c5f10a0** (its sources, flow,
constraints and scripts; the commits after it add the sign-off record, the
drill's comparison of the flip back with the flip's layout, records and
documents, and none changes the layout). It is revision 2 with release 2.0's function,
bench, vectors and pins, and these changes to release 2.0: the transmit
units' region gate is taken out again (with its clock requests and proof),
because on routed layouts the tree by power state drew more at full load
than one tree, cost the DAC output a nanosecond and the routing stage 169
extra hold buffers (runs tree-02, route-10, power-11, dac-01, hold-01); the
NCO's mode-line bits are placed with their CORDIC stage's flops, which
brings the NCO's gated trees below step 1's; and every `a22oi` cell is padded
by two sites, which clears the single Metal2 edges that global routing had
left over among them. The energy detector's four changes of release 2.0
stay. `runs/release-2.1.rst` records the release.

**Earlier releases**: 2.0 at commit `c53c73e` (the region gate), 1.2 at
`9b67ef1` (release 1.1 with change eco1 in metal), 1.1 at `1c95ac9`, 1.0 at
`4f12277`. To build a release again, clone the repository, check out its
commit and run `make signoff` there; each commit holds its flow,
constraints, change files and sign-off record.

The figures below come from commit c5f10a0 and runs route-10 (layout),
signoff-09 (sign-off with `--record`), release-2.1 (sign-off with
`--release`), power-11 (power on timed and zero-delay activity), timing-03
(timer correlation), drill-03 (metal revision drill) and drc-06 (the kit's
extra-rule decks), sign-off command 1.6d, unless a row names another run.

**Signed off: SIGNOFF PASS** for release 2.1's layout with `--record`
(signoff-09) and with `--release` (release-2.1), the whole sign-off in both
modes at every corner with the specification's locked limits. `tb/pending`
is empty, and `signoff lock` passes.

**Power on timed activity**: full load is 49.647 mW, 0.224 mW below step 1's
49.871 mW (release 2.0: 50.244 mW); listening draws 6.544 mW, 13.2% of full
load (step 1: 14.9%, release 2.0: 12.2%), inside the aim of 13.5% and the
specification's 15%; CW 42.6%. The clock network and hold cells draw 6.024
mW at full load, **0.037 mW above step 1's 5.987 mW** (release 2.0: 6.613
mW), the lowest of the routed candidates (run power-11).

**Outline, frozen at RTL freeze**: core 1,930.56 x 1,209.60 um, die
1,949.76 x 1,232.28 um (2,402,650 um2), long axis west to east.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| dsp_clk, apb_clk | 7.518 ns, 20 ns | met at every corner, both modes | signoff-09 |
| setup slack, slow corner (func / shift) | at least 0 | +0.597 ns register to register, +0.844 ns at the DAC output / +6.278 ns, TNS 0 | signoff-09 |
| hold slack, fast corner | at least 0 | +0.053 ns | signoff-09 |
| DAC output setup, slow corner | at least 0 (aim +0.5 ns) | +0.844 ns | signoff-09 |
| dsp_clk insertion, slow corner | under about 2.5 ns | mean 1.713 ns (0.711 ns fast) | signoff-09 |
| port registers against the mean arrival | within 500 ps | 101 ps | signoff-09 |
| clock slew at registers, typical | at most 150 ps | 118 ps | signoff-09 |
| outline | 1.6:1, west to east, die at most 2,403,000 um2 | core 1,930.56 x 1,209.60 um, die 2,402,650 um2 | signoff-09 |
| utilization, routed | 52% | 52.5% | route-10 (own check) |
| synthesized cells, PD_TAPS | about 31,000 planned, at most 62,000 | 50,818 at sign-off's count, PD_TAPS 2 | signoff-09 |
| placed cells | about 31,000 planned | 58,796 routed (fill aside), 812 of them spares (none in use) and 16 the metal revision's tie cells | route-10 |
| signal pins | release 1.2's, from the pin table | all 198 equal in the final DEF and the abstract | route-10 (own check) |
| global route overflow, router violations | 0 | 0 on every layer, 0 | route-10 |
| hold buffers | counted against step 1's 692 | 513 (2 register to register, step 1: 75) | route-10, hold-01 (own check) |
| flow's final timing against sign-off | within about 10 ps | every worst slack within 2 ps, mean under 2 ps | timing-03 |
| hand-off views, read back | pass | pass, worst hold +0.054 ns with ideal drivers | route-10 (`make views`) |
| DAC samples per cycle (workload) | at least 1.0 | 1.0 | signoff-09 |
| mixer to DAC latency | at most 9 cycles | 7 (routed netlist) | route-10 (own check) |
| command word to DAC (L_CMD) | constant, documented | 1,287 cycles for every word (routed netlist) | route-10 (own check), bench |
| last edge to ctl_frame_end | documented | 1,223 cycles (routed netlist) | route-10 (own check) |
| static IR drop per rail | at most 3% | 0.055% VDD, 0.056% VSS (ideal supplies at the pins) | signoff-09 |
| IR drop, one feed at one end of each strap | at most 3% | 2.7% (design figure) | specification, Power grid |
| power, full load (workload) | no higher than step 1's 49.871 mW timed | 49.647 mW timed, 36.004 mW zero-delay (own script, typical); 34.82 mW at sign-off (zero-delay) | power-11, signoff-09 |
| clock network and hold cells, full load | at most step 1's 5.987 mW | **6.024 mW timed (0.037 mW over)** | power-11 |
| power, carrier held (CW) | at most 55% | 42.6% timed (38.1% zero-delay) | power-11 |
| power, carrier off, listening | at most 15%, aim 13.5% | 13.2% timed (13.1% zero-delay) | power-11 |
| flops behind clock gates | at least 85% | 98.9% | power-11 |
| power-state rules (macro accesses, unit and spare clock gates) | as specified | every rule met in all three states (zero-delay traces) | power-11 |
| flop toggles, timed against zero-delay windows | equal | equal in all three states (7,870 outputs) | power-11 |
| coverage, lines / branches | at least 90% | 98.9% / 97.7% | signoff-09 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff-09 |
| DRC | clean | 0 markers (main deck); 0 in the kit's extra-rule decks | signoff-09, drc-06 |
| LVS | clean | 0 opens, 0 shorts, 356,624 instances | signoff-09 |
| metal revision | each bit's net at most about 20 um | 2.2 to 5.7 um routed, ID[7:0] read as 0x00 | route-10 (own check) |
| metal revision drill | ID[0] flipped and back in metal, each equal to its own RTL | both proved; 0 cells changed, 2 and 2 nets rerouted; the flip back restores the final DEF byte for byte | drill-03 |

Closed: the specification, interface, integration notes and review table
(H1 to H5, J1 to J3 and K1 to K5 covered, the clock rows' miss of K3 stated
as open below); the reference model and the RTL, bit-exact with each
other; the locked testbench (ten runs, also passing in the three timed runs
on the final netlist); constraints for both modes; the flow from synthesis
through the pins of the table, spare cells, the metal revision's pairs,
scan stitching, clock tree, routing and the timing ECO stage to GDS at the
frozen outline, timing with sign-off's cell Liberty in every stage; every
check of the sign-off; the own scan shift, reset from X, latency,
utilization, pin, metal revision, hold-buffer, power and power-state rule
scripts; the views with their read-back; the drill of the metal revision;
the table of where each state's power goes (run power-11); the traces of
release 2.0's DAC loss and hold padding (runs dac-01, hold-01).

Open, stated plainly:

- The clock network and hold cells draw 6.024 mW at full load, 0.037 mW
  above step 1's 5.987 mW, which the plan of release 2.1 set as the bar.
  No routed candidate met it: the placed set (the region gate kept, the
  energy detector in a region, rarely open gates at the pin) drew 6.386
  mW, the design without the gate 6.082 mW on its first layout and 6.024
  mW with the NCO's mode line placed by its stages (run power-11). By the
  plan's rule the lowest of them that meets every limit is the release.
  The gated trees still draw 5.161 mW against step 1's 5.024, now in the
  mask filter's tree (1.241 against 1.061 mW), which moved with the
  placement; that was not traced further.
- The DAC output keeps +0.844 ns at the slow corner, over the aim of
  +0.5 ns but below the first layout without the gate (+1.373 ns): on this
  placement the DAC registers and their port buffers sit some 530 um from
  the pins and the routing stage added hold buffers on 36 DAC paths (run
  dac-01). Why the placer put them there was not traced.
- Listening is 13.2% of full load against 12.2% in release 2.0, whose
  region gate stopped the transmit units' tree in LISTEN; the
  specification's 15% and the aim of 13.5% are met.
- The DRC runs the kit's main deck only (`[decks] extra_rules = false`, as a
  design over 10,000 cells leaves them out); `make drc-extra` ran the
  extra-rule decks on release 2.1's GDS in run drc-06. Density rules are
  not checked: the block draws no metal fill.
- Hold at the fast corner has 53 ps in hand.
- The bench cannot see a surviving mutant that changes only power (LUT 0's
  A_MEN held high); the power script's state rules catch that change on a
  netlist. Two control mutants survive, with the arguments in the
  verification document, section Coverage.
- The block is about 1.9 times the planned 31,000 placed cells (the
  predistorter's multipliers and the NCO's CORDIC are the largest units).
- The rtl check rests on random cycles for 804 of 7,733 registers' next
  states; LVS and DRC take the kit's SRAMs as black boxes; the IR figure
  uses ideal supplies at the block's TopMetal1 pins, and the one-feed
  figure is a calculation, not a run. The SRAMs' power comes from their
  Liberty views.
- The timed power runs of the first layout without the gate had four setup
  checks at the first clock edge, before the bench applies dsp_rst_n; the
  power script now reports such checks apart and fails on any after it
  (release 2.1's layout had none).
- The design is flat, one level named `txdfe`, so flat timing across a
  hierarchy does not apply. The SDC sets no `set_max_transition
  -clock_path`, so no own clock-pin slew script applies; sign-off's clocks
  check reads the slew at every register clock pin.

The sign-off command's checks are the project's sign-off; the scripts under
`scripts/` cover only what it does not measure.

## Hand-off views

`make views` writes these into `build/txdfe/views/` from the final layout
and reads each back with the tool that uses it, the pins against the pin
table included; `make signoff` builds them too. They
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
| `flow/` | the layout stages: floorplan, macros, pins from the pin table (`flow/pin_table.tsv`), grid, scan, placement, spare cells, the metal revision's pairs, the NCO's mode line by its stage gates, clock tree, routing, timing ECO, metal-only changes, SDF, timer correlation, GDS |
| `scripts/` | the project's own checks: floorplan and scan targets, macro-input drivers, scan shift, reset from X, latencies, utilization, the pin table and pin check, the metal revision table, power on zero-delay and timed activity, gating share and power-state rules, where the power goes, each gate's open share, hold-buffer table and the hold paths by unit, the DAC output's path by piece, DEF wiring comparison, timer correlation |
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

It runs the sign-off's lock, design and bench checks, synthesis, the
floorplan and global placement with their checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the
floorplan and scan target script, the macro-input driver script,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed layout in both modes, and the coverage (at least 90% of lines and
branches) and mutant checks.

`make signoff` rebuilds release 2.1 from a clean checkout: every stage to
GDS, then the whole sign-off, the own checks (`make own-checks`: scan shift,
reset from X, latencies, utilization, the pin check, the metal revision
table, hold buffers, and `make power`) and the hand-off views
(`make views`). It runs outside CI (69 minutes on a clean clone of
0484216 beside other runs, exit 0, run release-2.1). `make power` runs the three power states on
zero-delay and timed activity side by side and tables where the power goes
(about 32 minutes); `make power-cts` does the same on the clock-tree
layout with estimated wires, to judge a change before routing. `make drill` runs the metal revision drill in
`build/drill`; `make timing-correlation` compares the flow's final timing
with sign-off's (both need a sign-off run on the layout). `make eco` runs
the flow up to the timing ECO stage, whose table of changed cells is
`build/txdfe/6_eco_cells.txt`; `make hold-buffers` tables the hold buffers
by endpoint class and stage; `make picture` draws the layout and its spare
groups; `make units-picture` colours the final placement by top-level unit
and tables each unit's cells, area, centre and x range
(`build/txdfe/units.txt`); `make hold-paths` tables the register-to-register hold buffers by
the units of their flops, `make dac-trace` the DAC outputs' worst paths piece
by piece, and `make gate-open` each dsp_clk gate's open share in the power
states. `make drc-extra` runs the kit's extra-rule DRC decks, which the
sign-off leaves out at this size (about two hours).

The commands `signoff` (sign-off 1.6d), `openroad`, `klayout` and `yosys`
(the power script's cell models) are needed beside the four tools of `tools/README.rst`; the sign-off command is the
project's sign-off, and only its SIGNOFF PASS is signed off.
