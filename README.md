# babirusa-txdfe

`txdfe` is the transmit digital front end of a dense-reader-mode UHF RFID
reader chip on IHP SG13G2. It takes 32-bit command words from the protocol
controller, encodes them into PIE symbols (DSB-ASK or PR-ASK), shapes and
filters them, interpolates to one complex sample per clock at 133 MHz, mixes
them onto the hop channel, predistorts them through per-tap LUTs and drives a
14-bit I/Q DAC. Feedback ADC samples come back for capture and for
listen-before-talk, and a host loads tables and registers over APB3. The block
is flat, with four SRAM macros (PD_TAPS = 2).

![Routed layout](runs/route-09.png)

*Routed layout of release 2.0 (run route-09): edge table (north-west),
LUT 0 (north-east), capture buffer and LUT 1 (south); controller pins west,
DAC, ADC and dsp_clk east, APB north, test pins south, at release 1.2's
places.*

## Where the project stands

**Release 2.0 is the layout built from commit c53c73e** (its sources, flow,
constraints and scripts; the commits after it add records and documents
only). It is revision 2: release 1.2's function written into the sources,
ID 0x7DFE0200 with a metal-programmable metal revision in ID[7:0], and the
listening-power recovery: the transmit units clocked from one region gate
beside the dsp_clk pin, so that only a branch to the energy detector, ADC
port, scheduler, register file and the encoder's phase counter runs in OFF
and LISTEN (runs region-01, tree-01), and four changes in the energy
detector that keep its integrators' and registers' D pins still between
their clocks (run energy-01). The pins are release 1.2's, from the
committed pin table. `runs/release-2.0.rst` records the release.

**Earlier releases**: 1.2 at commit `9b67ef1` (release 1.1 with change eco1
in metal), 1.1 at `1c95ac9`, 1.0 at `4f12277`. To build a release again,
clone the repository, check out its commit and run `make signoff` there;
each commit holds its flow, constraints, change files and sign-off record.

The figures below come from commit c53c73e and runs route-09 (layout),
signoff-08 (sign-off with `--record`), release-2.0 (sign-off with
`--release`), power-10 (power on timed and zero-delay activity), timing-02
(timer correlation), drill-02 (metal revision drill) and drc-05 (the kit's
extra-rule decks), sign-off command 1.6d, unless a row names another run.

**Signed off: SIGNOFF PASS** for release 2.0's layout with `--record`
(signoff-08) and with `--release` (release-2.0), the whole sign-off in both
modes at every corner with the specification's locked limits. `tb/pending`
is empty, and `signoff lock` passes.

**Power on timed activity**: listening draws 6.108 mW, 12.2% of full load
(step 1 of revision 2: 7.425 mW, 14.9%), inside the aim of 13.5% and the
specification's 15%; CW 43.7%. Full load is 50.244 mW, **0.373 mW above
step 1's 49.871 mW**, which the plan of the recovery does not allow: the
listening branch and the region gate's trunk both span the die and draw
1.266 mW at full load where step 1's one tree drew 0.908 mW (run power-10).

**Outline, frozen at RTL freeze**: core 1,930.56 x 1,209.60 um, die
1,949.76 x 1,232.28 um (2,402,650 um2), long axis west to east.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| dsp_clk, apb_clk | 7.518 ns, 20 ns | met at every corner, both modes | signoff-08 |
| setup slack, slow corner (func / shift) | at least 0 | +0.212 ns at the DAC output, +0.442 ns register to register / +5.957 ns, TNS 0 | signoff-08 |
| hold slack, fast corner | at least 0 | +0.052 ns | signoff-08 |
| DAC output setup, slow corner | at least 0 | +0.212 ns | signoff-08 |
| dsp_clk insertion, slow corner | under about 2.5 ns | mean 2.105 ns (0.859 ns fast) | signoff-08 |
| port registers against the mean arrival | within 500 ps | 128 ps | signoff-08 |
| clock slew at registers, typical | at most 150 ps | 118 ps | signoff-08 |
| outline | 1.6:1, west to east, die at most 2,403,000 um2 | core 1,930.56 x 1,209.60 um, die 2,402,650 um2 | signoff-08 |
| utilization, routed | 52% | 52.8% | route-09 (own check) |
| synthesized cells, PD_TAPS | about 31,000 planned, at most 62,000 | 50,795 at sign-off's count, PD_TAPS 2 | signoff-08 |
| placed cells | about 31,000 planned | 59,045 routed (fill aside), 812 of them spares (none in use) and 16 the metal revision's tie cells | route-09 |
| signal pins | release 1.2's, from the pin table | all 198 equal in the final DEF and the abstract | route-09 (own check) |
| global route overflow, router violations | 0 | 0 on every layer, 0 | route-09 |
| hold buffers | counted against step 1's 692 | 837 | route-09 (own check) |
| flow's final timing against sign-off | within about 10 ps | every worst slack within 1 ps, mean under 1 ps | timing-02 |
| hand-off views, read back | pass | pass, ADC input hold +0.052 ns with ideal drivers | route-09 (`make views`) |
| DAC samples per cycle (workload) | at least 1.0 | 1.0 | signoff-08 |
| mixer to DAC latency | at most 9 cycles | 7 (routed netlist) | route-09 (own check) |
| command word to DAC (L_CMD) | constant, documented | 1,287 cycles for every word (routed netlist) | route-09 (own check), bench |
| last edge to ctl_frame_end | documented | 1,223 cycles (routed netlist) | route-09 (own check) |
| static IR drop per rail | at most 3% | 0.067% VDD, 0.053% VSS (ideal supplies at the pins) | signoff-08 |
| IR drop, one feed at one end of each strap | at most 3% | 2.7% (design figure) | specification, Power grid |
| power, full load (workload) | no higher than step 1's 49.871 mW timed | **50.244 mW timed (miss)**, 36.860 mW zero-delay (own script, typical); 35.67 mW at sign-off (zero-delay) | power-10, signoff-08 |
| power, carrier held (CW) | at most 55% | 43.7% timed (39.9% zero-delay) | power-10 |
| power, carrier off, listening | at most 15%, aim 13.5% | 12.2% timed (11.7% zero-delay) | power-10 |
| flops behind clock gates | at least 85% | 99.1% | power-10 |
| power-state rules (macro accesses, unit and spare clock gates) | as specified | every rule met in all three states (zero-delay traces) | power-10 |
| flop toggles, timed against zero-delay windows | equal | equal in all three states (7,870 outputs) | power-10 |
| coverage, lines / branches | at least 90% | 98.9% / 97.7% | signoff-08 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff-08 |
| DRC | clean | 0 markers (main deck); 0 in the kit's extra-rule decks | signoff-08, drc-05 |
| LVS | clean | 0 opens, 0 shorts, 355,025 instances | signoff-08 |
| metal revision | each bit's net at most about 20 um | 1.7 to 3.7 um routed | route-09 (own check) |
| metal revision drill | ID[0] flipped and back in metal, each equal to its own RTL | both proved; 2 and 1 nets rerouted, 0 cells changed | drill-02 |
| region gate | no register changes while it is shut | proved on the RTL by induction | region-01 (`make region-proof`) |

Closed: the specification, interface, integration notes and review table
(H1 to H5 and J1 to J3 of the revision 2 plans covered, J3's full-load rise
stated as open below); the reference model and the RTL, bit-exact with each
other; the locked testbench (ten runs, also passing in the three timed runs
on the final netlist); constraints for both modes; the flow from synthesis
through the pins of the table, spare cells, the metal revision's pairs,
scan stitching, the region gate, clock tree, routing and the timing ECO
stage to GDS at the frozen outline, timing with sign-off's cell Liberty in
every stage; every check of the sign-off; the own scan shift, reset from X,
latency, utilization, pin, metal revision, hold-buffer, power and
power-state rule scripts; the region gate's proof; the views with their
read-back; the drill of the metal revision; the table of where each
state's power goes (run power-10).

Open, stated plainly:

- Full load on timed activity is 50.244 mW, 0.373 mW (0.75%) above step
  1's 49.871 mW; the plan keeps a candidate only if full load does not
  rise. The tree by power state causes it: at full load the listening
  branch (51 cells, 0.569 mW) and the region gate's trunk (65 cells, 0.697
  mW) both run, where step 1's tree ahead of the gates drew 0.908 mW, and
  the units' gated trees draw 0.215 mW more; the transmit datapaths read
  0.28 mW less, inside the spread of about 0.5 mW between layouts of one
  transmit RTL (run tree-01). The candidates were judged on clock-tree
  layouts, where the tree's layout read 0.107 mW above step 1's, inside
  that spread, and the tree was kept. A tree that costs no full load would
  need the listening set placed together near the clock pin; that was not
  tried. A clock-tree layout of the detector's changes without the region
  gate, run after this layout was signed off, reads full load 0.056 mW
  below step 1's on that stage and listening 13.0% (against 12.0% with
  the gate, run tree-01): by the plan's rule it is the better candidate,
  but its routed layout was not finished (its one try stopped at the
  global-route gate on one Metal2 edge), so release 2.0 keeps the gate.
- The DAC output is now the worst setup (+0.212 ns, against +1.204 ns at
  step 1): the region gate and the longer trunk behind it delay every
  transmit register's clock (mean arrival 2.105 ns against 1.579 ns).
- The layout holds 837 hold buffers against step 1's 692: 38 more on the
  ADC inputs for ideal drivers, and 169 more register to register, all
  from the routing stage's repair on the global routes, whose paths now
  hold 0.208 ns or more at the fast corner; that margin was not changed.
- The DRC runs the kit's main deck only (`[decks] extra_rules = false`, as a
  design over 10,000 cells leaves them out); `make drc-extra` ran the
  extra-rule decks on release 2.0's GDS in run drc-05 (0 markers). Density rules are
  not checked: the block draws no metal fill.
- Hold at the fast corner has 52 ps in hand.
- The bench cannot see a surviving mutant that changes only power (LUT 0's
  A_MEN held high); the power script's state rules catch that change on a
  netlist. Two control mutants survive, with the arguments in the
  verification document, section Coverage.
- The block is about 1.9 times the planned 31,000 placed cells (the
  predistorter's multipliers and the NCO's CORDIC are the largest units).
- The rtl check rests on random cycles for 764 of 7,734 registers' next
  states; LVS and DRC take the kit's SRAMs as black boxes; the IR figure
  uses ideal supplies at the block's TopMetal1 pins, and the one-feed
  figure is a calculation, not a run. The SRAMs' power comes from their
  Liberty views.
- The design is flat, one level named `txdfe`, so flat timing across a
  hierarchy does not apply. The SDC sets no `set_max_transition
  -clock_path`, so no own clock-pin slew script applies; sign-off's clocks
  check reads the slew at every register clock pin.
- The region gate's proof assumes free host-bus values and free SRAM read
  data, and does not cover the gate latch's setup timing, which sign-off
  times.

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
| `flow/` | the layout stages: floorplan, macros, pins from the pin table (`flow/pin_table.tsv`), grid, scan, placement, spare cells, the metal revision's pairs, the region gate, clock tree, routing, timing ECO, metal-only changes, SDF, timer correlation, GDS |
| `scripts/` | the project's own checks: floorplan and scan targets, macro-input drivers, scan shift, reset from X, latencies, utilization, the pin table and pin check, the metal revision table, the region gate's proof model, power on zero-delay and timed activity, gating share and power-state rules, where the power goes, hold-buffer table, DEF wiring comparison, timer correlation |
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

`make signoff` rebuilds release 2.0 from a clean checkout: every stage to
GDS, then the whole sign-off, the own checks (`make own-checks`: scan shift,
reset from X, latencies, utilization, the pin check, the metal revision
table, hold buffers, and `make power`) and the hand-off views
(`make views`). It runs outside CI (61 minutes on a clean clone of
c53c73e beside other runs, exit 0, run release-2.0). `make power` runs the three power states on
zero-delay and timed activity side by side and tables where the power goes
(about 32 minutes); `make power-cts` does the same on the clock-tree
layout with estimated wires, to judge a change before routing. `make drill` runs the metal revision drill in
`build/drill`; `make timing-correlation` compares the flow's final timing
with sign-off's (both need a sign-off run on the layout). `make eco` runs
the flow up to the timing ECO stage, whose table of changed cells is
`build/txdfe/6_eco_cells.txt`; `make hold-buffers` tables the hold buffers
by endpoint class and stage; `make picture` draws the layout and its spare
groups; `make clock-branches` tables the clock sinks of the synthesized
netlist ahead of the region gate and below it. `make drc-extra` runs the kit's extra-rule DRC decks, which the
sign-off leaves out at this size (about two hours).

The commands `signoff` (sign-off 1.6d), `openroad`, `klayout` and `yosys`
(the region gate's proof, part of `make check`, and the power script's cell
models) are needed beside the four tools of `tools/README.rst`; the sign-off command is the
project's sign-off, and only its SIGNOFF PASS is signed off.
