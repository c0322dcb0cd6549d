Runs
====

One row per run that decided something. Slack is at the slow corner
(slow_1p08V_125C) in func unless the row says otherwise; before the clock tree
the clocks are ideal and wires are estimated from placement. Area is standard
cells (macros apart) and utilization is cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area, utilization
   * - `size-01 <size-01.rst>`_
     - 3004a38, 04f0b4c
     - synthesis
     - -1.41 (synthesis estimate, before repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - 53,411 cells, then 47,374 after the area cuts (PD_TAPS 2)
   * - `place-01 <place-01.rst>`_
     - dd3a867
     - global placement, legalized
     - +0.560 (func), +5.843 (shift)
     - 0.000
     - -0.592 (ideal clocks, not repaired)
     - n/a
     - n/a
     - 935,187 um2, 47.0% placed
   * - `power-01 <power-01.rst>`_
     - 6574c26
     - power estimate, placed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full 31.66 mW, CW 67.2%, listen 22.9%, gating 97.0%
   * - `power-02 <power-02.rst>`_
     - 1f216ae
     - power estimate, placed
     - +0.50 (func)
     - 0.000
     - n/a
     - n/a
     - n/a
     - full 30.82 mW, CW 40.3%, listen 22.1%, gating 98.8%
   * - `route-01 <route-01.rst>`_
     - 6574c26 (RTL), d42e39a (flow)
     - detailed route, fill, GDS
     - +0.833 (sign-off, func), +6.127 (shift)
     - 0.000
     - +0.126 (fast corner)
     - 0
     - 0 (router)
     - 60,679 cells, 48% routed
   * - `route-02 <route-02.rst>`_
     - 892e20f
     - detailed route, fill, GDS
     - +0.808 (sign-off, func), +6.21 (shift)
     - 0.000
     - +0.138 (fast corner)
     - 0
     - 0 (router); deck open
     - 65,305 cells, 48.6% routed
   * - `signoff-01 <signoff-01.rst>`_
     - 892e20f
     - sign-off, all checks but drc
     - +0.808
     - 0.000
     - +0.138
     - 0
     - not finished
     - 28 checks pass, PARTIAL
   * - `power-03 <power-03.rst>`_
     - 2ac026b
     - power estimate, placed
     - +0.32 (func)
     - 0.000
     - n/a
     - n/a
     - n/a
     - full 30.57 mW, CW 39.7%, listen 13.3%, gating 98.9%
   * - `route-03 <route-03.rst>`_
     - 25dd2f9
     - detailed route, fill, GDS
     - +0.465 placed, +0.51 routed (flow)
     - 0.000
     - +0.13 (flow)
     - 0
     - 0 (router); deck open
     - 58,340 cells, 51.8% routed
   * - `signoff-02 <signoff-02.rst>`_
     - 25dd2f9
     - sign-off, all checks but drc
     - +0.747 (func), +5.879 (shift)
     - 0.000
     - +0.137
     - 0
     - not finished
     - 28 checks pass, PARTIAL
   * - `power-04 <power-04.rst>`_
     - 25dd2f9
     - power estimate, routed, extracted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full 36.95 mW, CW 40.3%, listen 15.6% (miss), gating 98.9%
   * - `route-04 <route-04.rst>`_
     - 3203e7f (flow), 2ac026b (RTL)
     - detailed route, fill, GDS
     - +0.44 routed (flow)
     - 0.000
     - +0.14 (flow)
     - 2 tracks (Metal3, Metal5) at the last global route
     - 0 (router)
     - 58,204 cells, 51.4% routed
   * - `signoff-03 <signoff-03.rst>`_
     - 3203e7f
     - whole sign-off, SIGNOFF PASS
     - +0.663 (func), +5.897 (shift)
     - 0.000
     - +0.140
     - 0 (routing check)
     - 0 (main deck; extra rules not run)
     - 29 checks pass
   * - `power-05 <power-05.rst>`_
     - 3203e7f
     - power estimate, routed, extracted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full 35.29 mW, CW 39.0%, listen 14.5%, gating 98.9%
   * - `drc-01 <drc-01.rst>`_
     - 3203e7f
     - DRC with the extra-rule decks
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, every deck
     - route-04 GDS
   * - `route-05 <route-05.rst>`_
     - bb15a79
     - detailed route, fill, GDS; whole sign-off on a copy of the configuration
     - +0.667 (sign-off, func), +5.94 (shift)
     - 0.000
     - +0.140
     - 0 (2 tracks at a density of 0.65)
     - 0
     - 58,402 cells, 52.0%, die 2,402,650 um2
   * - `route-06 <route-06.rst>`_
     - b1f06f9
     - detailed route, fill, GDS
     - +0.425 (flow, func), +6.006 (shift)
     - 0.000
     - +0.096 (flow)
     - 0
     - 0
     - 57,773 cells, 51.8%, die 2,402,650 um2
   * - `signoff-04 <signoff-04.rst>`_
     - b1f06f9
     - whole sign-off, SIGNOFF PASS
     - +0.667 (func), +5.940 (shift)
     - 0.000
     - +0.094
     - 0 (routing check)
     - 0 (main deck; extra rules in drc-02)
     - 29 checks pass, outline goal met
   * - `power-06 <power-06.rst>`_
     - b1f06f9
     - power estimate, routed, extracted; power-state rules
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full 36.23 mW, CW 39.5%, listen 14.6%, gating 98.9%, every state rule met
   * - `drc-02 <drc-02.rst>`_
     - b1f06f9
     - DRC with the extra-rule decks
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, every deck
     - route-06 GDS
   * - `release-1.0 <release-1.0.rst>`_
     - 4f12277
     - whole sign-off with --release, SIGNOFF PASS; views; clean clone
     - +0.667 (func), +5.940 (shift)
     - 0.000
     - +0.094
     - 0 (routing check)
     - 0 (main deck), 0 (extra rules, drc-02)
     - 30 checks pass, outline goal met
   * - `eco-01 <eco-01.rst>`_
     - 3e84fa6
     - timing ECO stage on route-06's layout before its last repair
     - +0.668 (sign-off, func)
     - 0.000
     - +0.062 (sign-off), +0.036 before
     - n/a
     - 0 (routing check)
     - 1 hold buffer, 7 resized; a second pass changes nothing
   * - `route-07 <route-07.rst>`_
     - c6b5d78
     - spare cells, detailed route, fill, timing ECO stage, GDS
     - +0.45 (flow, func), +6.05 (shift)
     - 0.000
     - +0.055 (flow)
     - 0
     - 0
     - 58,910 cells (812 spares), 52.6%, die 2,402,650 um2
   * - `signoff-05 <signoff-05.rst>`_
     - c6b5d78
     - whole sign-off with --record, SIGNOFF PASS
     - +0.757 (func), +6.064 (shift)
     - 0.000
     - +0.065
     - 0 (routing check)
     - 0 (main deck; extra rules in drc-03)
     - 29 checks pass, outline goal met
   * - `power-07 <power-07.rst>`_
     - c6b5d78
     - power estimate, routed, extracted; power-state rules; own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full 36.17 mW, CW 39.3%, listen 14.5%, gating 98.9%, every state rule met
   * - `drc-03 <drc-03.rst>`_
     - c6b5d78
     - DRC with the extra-rule decks
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, every deck
     - route-07 GDS
   * - `release-1.1 <release-1.1.rst>`_
     - 1c95ac9
     - whole sign-off with --release, SIGNOFF PASS; views; clean clone
     - +0.757 (func), +6.064 (shift)
     - 0.000
     - +0.065
     - 0 (routing check)
     - 0 (main deck), 0 (extra rules, drc-03)
     - 30 checks pass, outline goal met
   * - `eco1-01 <eco1-01.rst>`_
     - 9b67ef1
     - metal-only change eco1 on route-07's final layout: spare cells wired, changed nets routed, GDS
     - +0.45 (flow, func), +6.04 (shift)
     - 0.000
     - +0.055 (flow)
     - n/a (incremental)
     - 0 (routing check)
     - 26 spare cells used, 64 nets rewired, no cell added; 58,910 cells, 52.6%
   * - `eco1-02 <eco1-02.rst>`_
     - 9b67ef1
     - the change's bench on release 1.1's netlists (must fail)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - gatesim fails 4 of 10 runs on both netlists, as it must
   * - `signoff-06 <signoff-06.rst>`_
     - 9b67ef1
     - whole sign-off of change eco1 with --record, SIGNOFF PASS
     - +0.757 (func), +6.059 (shift)
     - 0.000
     - +0.065
     - 0 (routing check)
     - 0 (main deck; extra rules in drc-04)
     - 30 checks pass; frozen: 0 cells added, removed, resized or moved, 70 nets rerouted
   * - `power-08 <power-08.rst>`_
     - 9b67ef1
     - power estimate on the change's layout; power-state rules; own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full 36.17 mW, CW 39.3%, listen 14.5%, gating 98.9%, every state rule met
   * - `drc-04 <drc-04.rst>`_
     - 9b67ef1
     - DRC with the extra-rule decks
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, every deck
     - eco1-01 GDS
   * - `release-1.2 <release-1.2.rst>`_
     - 9b67ef1
     - change eco1: whole sign-off with --release, SIGNOFF PASS; views; layer comparison; clean clone
     - +0.757 (func), +6.059 (shift)
     - 0.000
     - +0.065
     - 0 (routing check)
     - 0 (main deck), 0 (extra rules, drc-04)
     - 31 checks pass with frozen; masks Via1 to Via4 and Metal2 to Metal5

   * - `route-08 <route-08.rst>`_
     - d5dbcc2
     - revision 2's baseline: synthesis to GDS with the metal revision's tie group
     - +0.332 (flow), +0.617 (sign-off)
     - 0.000
     - +0.049 (flow), +0.062 (sign-off)
     - 1 gcell edge (Metal2), last global route
     - 0
     - 58,932 cells, 984,631 um2, 52.5%
   * - `signoff-07 <signoff-07.rst>`_
     - 6ff704e
     - whole sign-off with --record, SIGNOFF PASS
     - +0.617 (func), +5.910 (shift)
     - 0.000
     - +0.062
     - 0 (routing check)
     - 0 (main deck)
     - 29 checks pass; 34.76 mW on zero-delay activity
   * - `timing-01 <timing-01.rst>`_
     - 72da7e2
     - the flow's final timing against sign-off's on route-08
     - flow 0.285 below sign-off
     - n/a
     - flow 13 to 16 ps below
     - n/a
     - n/a
     - cause: the kit's cell Liberty with capacitance ranges
   * - `drill-01 <drill-01.rst>`_
     - f8a1bce
     - metal revision drill: ID[0] flipped and back in metal only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations
     - equiv passes both ways; 2 and 1 nets rerouted, 0 cells changed
   * - `power-09 <power-09.rst>`_
     - 6ff704e
     - power on timed and zero-delay activity; where the power goes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - timed: full 49.87 mW, CW 43.3%, listen 14.9% (zero-delay 35.93 mW, 39.3%, 14.3%); flop toggles equal
   * - `region-01 <region-01.rst>`_
     - e5a8f1e
     - transmit region gate: RTL proof, synthesis, global placement
     - +0.47 (func, ideal clocks)
     - 0.000
     - n/a
     - n/a
     - n/a
     - 1,206,132 um2, 52%; region enable proved, low in all of the listen window
   * - `energy-01 <energy-01.rst>`_
     - 96a1047, dccd9ed to 8949463
     - energy detector by stage (power-09's layout); each change on its clock-tree layout
     - +0.524 (after the tree; base +0.414)
     - 0.000
     - +0.1 (fast, after the tree)
     - n/a
     - n/a
     - 1,224,087 um2, 52%; listen timed 7.155 to 6.280 mW on the clock-tree layouts, the detector 0.875 mW less
   * - `tree-01 <tree-01.rst>`_
     - ce76362 to c53c73e
     - the clock tree by power state: each candidate's three timed states on its clock-tree layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - listen 7.155 (flow of step 2, step 1's RTL) to 5.952 mW with both changes; full load 48.72 to 49.48 mW
   * - `route-09 <route-09.rst>`_
     - c53c73e
     - release 2.0's layout: pins of the table, region gate, ties by their read terms, synthesis to GDS
     - +0.212 (flow and sign-off, DAC output)
     - 0.000
     - +0.052 (flow and sign-off)
     - 0 (every layer, last global route)
     - 0
     - 59,045 cells, 990,305 um2, 52.8%; 837 hold buffers
   * - `signoff-08 <signoff-08.rst>`_
     - c53c73e
     - whole sign-off with --record, SIGNOFF PASS
     - +0.212 (DAC output), +0.442 (register to register), +5.957 (shift)
     - 0.000
     - +0.052
     - 0 (routing check)
     - 0 (main deck)
     - 29 checks pass; mean dsp_clk arrival 2.105 ns (slow)
   * - `timing-02 <timing-02.rst>`_
     - c53c73e
     - the flow's final timing against sign-off's on route-09
     - +0.2116 (flow), +0.2121 (sign-off)
     - n/a
     - +0.0522 (both, fast)
     - n/a
     - n/a
     - every worst slack within 1 ps, in all 12 rows
   * - `power-10 <power-10.rst>`_
     - c53c73e
     - the three power states on route-09, zero-delay and timed, by cause
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - timed: full 50.24 mW (step 1 49.87), CW 43.7%, listen 12.2% (6.11 mW); flop toggles equal
   * - `drill-02 <drill-02.rst>`_
     - c53c73e
     - metal revision drill on route-09: ID[0] flipped and back, not released
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - equiv, gatesim and [frozen] pass both ways; 2 and 1 nets rerouted, +4.32 um
   * - `drc-05 <drc-05.rst>`_
     - c53c73e
     - the kit's extra-rule DRC decks on route-09's GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (every deck)
     - 9,286 s
   * - `release-2.0 <release-2.0.rst>`_
     - c53c73e
     - release 2.0: whole sign-off with --release, SIGNOFF PASS; own checks, views, clean clone
     - +0.212 (DAC output), +5.957 (shift)
     - 0.000
     - +0.052
     - 0 (routing check)
     - 0 (main deck), 0 (extra rules, drc-05)
     - 30 checks pass; clean-clone make signoff exit 0, same layout
   * - `gate-01 <gate-01.rst>`_
     - c7438d2 (script), 3b89207 (placement)
     - open share of the listening set's 36 clock gates by power state, from release 2.0's timed runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20 gates open at most 1.25% in every state, placed by the clock pin in the placed-set candidate
   * - `tree-02 <tree-02.rst>`_
     - 38b4844, 3b89207, 95916a5, c49a61c, dde67af, 435e91f
     - release 2.1's candidates on clock-tree layouts, three timed states each, against release 2.0's RTL on the same flow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock and hold rows 4.08 to 4.70 mW; the NCO's gated trees 0.841 to 0.730 mW with the mode line by its stages
   * - `route-10 <route-10.rst>`_
     - c49a61c, 3b89207, 95916a5, c5f10a0 (435e91f)
     - release 2.1's candidates routed; release 2.1's layout (no region gate, a22oi padded by two sites, NCO mode line by its stages)
     - +0.597 (sign-off, release 2.1); +0.415 to +0.598 (candidates)
     - 0.000
     - +0.053
     - 0 (every layer, every candidate)
     - 0
     - 58,796 cells, 984,992 um2, 52.5%; 513 hold buffers (2 register to register)
   * - `dac-01 <dac-01.rst>`_
     - c7438d2
     - the DAC outputs' worst setup path piece by piece: step 1, release 2.0, candidates, release 2.1
     - +0.212 (2.0), +0.844 (2.1)
     - n/a
     - n/a
     - n/a
     - n/a
     - release 2.0's loss: 0.53 ns of region gate and trunk, 0.33 ns of port buffers sized up for hold
   * - `hold-01 <hold-01.rst>`_
     - c7438d2
     - release 2.0's 244 register-to-register hold buffers traced; correlation of hold by endpoint class
     - n/a
     - n/a
     - +0.003 (global routes, dsp_rst_n in shift hand-off)
     - n/a
     - n/a
     - cause: dsp_rst_n paths in shift against apb_clk's reference, tightened by the region gate; 2 remain in release 2.1
   * - `power-11 <power-11.rst>`_
     - c49a61c, 3b89207, 95916a5, c5f10a0 (435e91f)
     - the candidates' three power states on their routed layouts; the choice of release 2.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release 2.1: full 49.65 mW (step 1 49.87), CW 42.6%, listen 13.2%; clock and hold rows 6.024 mW (step 1 5.987)
   * - `signoff-09 <signoff-09.rst>`_
     - c5f10a0
     - whole sign-off with --record, SIGNOFF PASS
     - +0.597 (register to register), +0.844 (DAC output), +6.278 (shift)
     - 0.000
     - +0.053
     - 0 (routing check)
     - 0 (main deck)
     - 29 checks pass; mean dsp_clk arrival 1.713 ns (slow)
   * - `timing-03 <timing-03.rst>`_
     - c5f10a0
     - the flow's final timing against sign-off's on route-10
     - +0.5950 (flow), +0.5966 (sign-off)
     - n/a
     - +0.0536 (flow), +0.0534 (sign-off, fast)
     - n/a
     - n/a
     - every worst slack within 2 ps, in all 12 rows
   * - `drill-03 <drill-03.rst>`_
     - c5f10a0, 2aca889
     - metal revision drill on route-10: ID[0] flipped and back, not released
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - equiv, gatesim and [frozen] pass both ways; 2 and 2 nets rerouted, the flip back equal to the final DEF
   * - `drc-06 <drc-06.rst>`_
     - c5f10a0
     - the kit's extra-rule DRC decks on route-10's GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (every deck)
     - 11,040 s
   * - `release-2.1 <release-2.1.rst>`_
     - c5f10a0
     - release 2.1: whole sign-off with --release, SIGNOFF PASS; own checks, views, clean clone
     - +0.597 (register to register), +0.844 (DAC output), +6.278 (shift)
     - 0.000
     - +0.053
     - 0 (routing check)
     - 0 (main deck), 0 (extra rules, drc-06)
     - 30 checks pass; clean-clone make signoff exit 0, same layout
   * - `tree-03 <tree-03.rst>`_
     - c5f10a0, d5dbcc2, c49a61c; 85cc6dd (candidates M1, R1)
     - the mask filter's gated trees traced on three layouts and cut (at most eight bits behind an inferred gate), judged on two placements
     - +0.565 (M1), +0.542 (R1), sign-off slack
     - 0.000
     - +0.053 (M1), +0.052 (R1)
     - 0, 0
     - n/a
     - mask filter's gated trees 0.927 and 0.924 mW (release 2.1 1.241, step 1 1.061); clock rows 5.829 and 6.180 mW
   * - `port-01 <port-01.rst>`_
     - 14c1a5d (candidates P, P2, R1, R2)
     - port registers and port buffers held at their pins; hold at the held ports read at the clock tree and global routes
     - +0.667, +0.700, +0.542, +0.563 (sign-off slack)
     - 0.000
     - +0.056, +0.054, +0.052, +0.050
     - 0 (every candidate)
     - n/a
     - DAC output +1.127, +1.111, +1.178, +1.211 ns; dsp_clk port registers within 50 um (release 2.1: 1,101 um)
   * - `route-11 <route-11.rst>`_
     - 14c1a5d
     - release 2.2's layout (R2), with the placement by unit
     - +0.563 (sign-off)
     - 0.000
     - +0.050
     - 0 (every layer)
     - 0
     - 58,194 cells, 980,760 um2, 52.3%; 316 hold buffers and 172 delay cells
   * - `signoff-10 <signoff-10.rst>`_
     - 14c1a5d
     - whole sign-off with --record, SIGNOFF PASS
     - +0.563 (register to register), +1.211 (DAC output), +6.276 (shift)
     - 0.000
     - +0.050
     - 0 (routing check)
     - 0 (main deck)
     - 29 checks pass; mean dsp_clk arrival 1.618 ns (slow)
   * - `dac-02 <dac-02.rst>`_
     - 14c1a5d
     - the DAC outputs of release 2.2 piece by piece, beside release 2.1 and step 1 (dac-01)
     - +1.211 (DAC output)
     - n/a
     - n/a
     - n/a
     - n/a
     - port buffer 0.331 ns (release 2.1 0.642); one hold cell 0.263 ns on the worst port
   * - `power-12 <power-12.rst>`_
     - 14c1a5d
     - release 2.2's three power states on its routed layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full 49.051 mW (step 1 49.871), CW 44.2%, listen 13.6%; clock and hold rows 6.183 mW (step 1 5.987)
   * - `drill-04 <drill-04.rst>`_
     - 14c1a5d
     - metal revision drill on release 2.2's layout: flip and back proved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 cells changed, 2 nets rerouted; flip back equal to the final DEF
   * - `timing-04 <timing-04.rst>`_
     - 14c1a5d
     - the flow's final timing against sign-off's on route-11
     - +0.563 (both)
     - n/a
     - +0.050 (both)
     - n/a
     - n/a
     - every worst slack within 1 ps; DAC shift hold read 0.07 to 0.16 ns lower in the flow
   * - `drc-07 <drc-07.rst>`_
     - 14c1a5d
     - the kit's extra-rule DRC decks on route-11's GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (every deck)
     - 4,065 s
   * - `release-2.2 <release-2.2.rst>`_
     - 14c1a5d
     - release 2.2: whole sign-off with --release, SIGNOFF PASS; own checks, views, clean clone
     - +0.563 (register to register), +1.211 (DAC output), +6.276 (shift)
     - 0.000
     - +0.050
     - 0 (routing check)
     - 0 (main deck), 0 (extra rules, drc-07)
     - 30 checks pass; clean-clone make signoff exit 0 in 25 minutes, same layout
   * - `route-12 <route-12.rst>`_
     - 30e3ada
     - revision 3's RTL on release 2.2's flow: stopped at the global-route gate
     - n/a
     - n/a
     - n/a
     - 1 Metal2 edge (predistorter tap-1 multiplier terms)
     - n/a
     - first global route 0 edges over; the second, after the repair, 1
   * - `route-12 <route-12.rst>`_
     - 78d544d
     - release 2.3's layout, 40% of Metal2's tracks kept in global routing
     - +0.398 (sign-off)
     - 0.000
     - +0.056
     - 0 (every layer)
     - 0
     - 57,889 cells, 974,959 um2, 52.1%; 326 hold buffers and 186 delay cells
   * - `signoff-11 <signoff-11.rst>`_
     - 6920fd1
     - whole sign-off with --record, SIGNOFF PASS
     - +0.398 (register to register), +1.280 (DAC output), +6.244 (shift)
     - 0.000
     - +0.056
     - 0 (routing check)
     - 0 (main deck)
     - 29 checks pass; mean dsp_clk arrival 1.572 ns (slow); bench of eleven runs
   * - `power-13 <power-13.rst>`_
     - 6920fd1
     - release 2.3's three power states on its routed layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full 48.697 mW (step 1 49.871), CW 43.4%, listen 13.7%; clock and hold rows 5.471 mW (step 1 5.987)
   * - `drill-05 <drill-05.rst>`_
     - 6920fd1
     - metal revision drill on release 2.3's layout: flip and back proved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 cells changed, 2 nets rerouted and 1 moved; flip back differs from the final DEF in that one net's wiring
   * - `timing-05 <timing-05.rst>`_
     - 6920fd1
     - the flow's final timing against sign-off's on route-12
     - +0.398 (both)
     - n/a
     - +0.056 (both)
     - n/a
     - n/a
     - every worst slack within 1.1 ps
   * - `drc-08 <drc-08.rst>`_
     - 6920fd1
     - the kit's extra-rule DRC decks on route-12's GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (every deck)
     - 11,603 s
   * - `release-2.3 <release-2.3.rst>`_
     - 6920fd1
     - release 2.3: whole sign-off with --release, SIGNOFF PASS; own checks, views, clean clone
     - +0.398 (register to register), +1.280 (DAC output), +6.244 (shift)
     - 0.000
     - +0.056
     - 0 (routing check)
     - 0 (main deck), 0 (extra rules, drc-08)
     - 30 checks pass; clean-clone make signoff exit 0 in 81 minutes beside other runs, same layout
   * - `route-13 <route-13.rst>`_
     - 0f80e9c
     - revision 4's RTL on release 2.3's flow
     - +0.669 (sign-off), +1.052 (DAC output)
     - 0.000
     - +0.054
     - 0 (every layer)
     - 0
     - routed as release 2.3's flow gives it; the DAC output under its aim, a scan successor 455 um from a DAC register
   * - `signoff-12 <signoff-12.rst>`_
     - 0f80e9c
     - whole sign-off with --record of that layout, SIGNOFF PASS
     - +0.669 (register to register), +1.052 (DAC output), +6.267 (shift)
     - 0.000
     - +0.054
     - 0 (routing check)
     - 0 (main deck)
     - 29 checks pass; not released
   * - `route-13 <route-13.rst>`_
     - afdb0ff
     - release 2.4's layout: the ECO stage's buffers for far DAC scan successors
     - +0.669 (sign-off), +1.184 (DAC output)
     - 0.000
     - +0.054
     - 0 (every layer)
     - 0
     - 58,600 cells, 982,565 um2, 52.4%; 416 hold buffers and 193 delay cells; 4 scan buffers
   * - `signoff-13 <signoff-13.rst>`_
     - afdb0ff
     - whole sign-off with --record, SIGNOFF PASS
     - +0.669 (register to register), +1.184 (DAC output), +6.267 (shift)
     - 0.000
     - +0.054
     - 0 (routing check)
     - 0 (main deck)
     - 29 checks pass; mean dsp_clk arrival 1.612 ns (slow); bench of eleven runs
   * - `power-14 <power-14.rst>`_
     - bb58726
     - release 2.4's three power states on its routed layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full 48.764 mW (step 1 49.871), CW 42.8%, listen 13.55%; clock and hold rows 5.776 mW (step 1 5.987)
   * - `drill-06 <drill-06.rst>`_
     - bb58726
     - metal revision drill on release 2.4's layout: flip and back proved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 cells changed, 2 nets rerouted; flip back equals the final DEF byte for byte
   * - `timing-06 <timing-06.rst>`_
     - bb58726
     - the flow's final timing against sign-off's on route-13
     - +0.669 (both)
     - n/a
     - +0.054 (both)
     - n/a
     - n/a
     - every worst slack within 1.3 ps
   * - `drc-09 <drc-09.rst>`_
     - bb58726
     - the kit's extra-rule DRC decks on route-13's GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (every deck)
     - 11,330 s
   * - `release-2.4 <release-2.4.rst>`_
     - bb58726
     - release 2.4: whole sign-off with --release, SIGNOFF PASS; own checks, views, clean clone
     - +0.669 (register to register), +1.184 (DAC output), +6.267 (shift)
     - 0.000
     - +0.054
     - 0 (routing check)
     - 0 (main deck), 0 (extra rules, drc-09)
     - 30 checks pass; clean-clone make signoff exit 0 in 77 minutes beside other runs, same layout

``signoff.csv`` beside this page is written by ``signoff run --record`` and
holds the main figures of signoff-13 (configuration txdfe, release 2.4;
before it signoff-12, revision 4 before the DAC scan buffers, signoff-11,
release 2.3, signoff-10, release 2.2, signoff-09, release 2.1, signoff-08, release 2.0, signoff-07, revision 2's baseline, and
signoff-05, release 1.1) and of signoff-06
(configuration txdfe_eco1, release 1.2), against which later runs of each
configuration are held.
