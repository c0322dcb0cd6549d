Design review
=============

The architecture was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below has
the failing case, its severity, the fix (or the reason for none) and the test
or run that covers it. A second reading of the plan added findings S1 to S5,
and the first placed power estimate added S6. The plan for release 1.1 (spare
cells and a timing ECO stage, as the base of later metal-only changes) was
read once more against the requirements, the sign-off's documentation and
release 1.0, which gave E1 to E5. The plan of the first metal-only change
(eco1, release 1.2) was read once against the requirements, the released
RTL, flow and documents, and the sign-off's documentation, which gave G1 to
G3. The plan of revision 2 (release 1.2's function in the sources, a metal
revision made of tie cells, timed power and the listening-power recovery)
was read once against the specification, registers, bench, power script and
clock-tree figures, which gave H1 to H5; H1 and H5 concern the recovery,
which came after the bench of the first step was frozen, and were closed
with it. The plan of the recovery step (the listening-power recovery on
the frozen bench, release 1.2's pin-out, the flow on sign-off's cell
Liberty, release 2.0) was read once against the requirements, the
specification, the power and timing records of the first step and the RTL
of the energy detector and the clock gates, which gave J1 to J3. The plan of
release 2.1 (the listening set placed by power state, the DAC output's
margin, the hold padding, and the choice between two routed layouts against
step 1's clock rows) was read once against release 2.0's specification,
implementation notes and power, tree and sign-off records, which gave K1 to
K5. The plan of release 2.2 (port registers at their pins, the mask
filter's gated trees, a picture of the placement by unit, and the hand-off
documents) was read once against the requirements, the plan and release
2.1's records, constraints, scripts and documents, which gave L1 to L5.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Listen-before-talk summed I^2+Q^2 of the raw ADC samples, so a reader
       2 MHz away and 40 dB above the threshold made an idle channel read busy.
     - high
     - The ADC samples are decimated, mixed down by the channel under test,
       decimated to 1.04 MS/s and low-pass filtered to the channel before
       squaring (see S1 and S3).
     - Bench run ``listen``: a strong neighbouring tone with the target idle
       reads clear, a weak tone on the target reads busy. Listening power
       estimate.
   * - R2
     - The DAC and ADC port registers sat on a short clock branch, 0.8 to 2 ns
       before the mean arrival of the other flops.
     - high
     - The port registers are on the balanced tree, and the dsp_clk insertion
       delay is held under about 2.5 ns at the slow corner. The ADC inputs get
       hold delay at the fast corner.
     - The first clock-tree run, with sign-off's clocks and sdc checks and the
       port budgets at every corner (not run yet).
   * - R3
     - A data-0 at Tari 6.25 us was not a whole number of fs/32 samples, so the
       second word of a frame reached the DAC 29 cycles later than the first.
     - medium
     - Every PIE duration is a whole number of fs/32 samples and ready slots
       keep a fixed phase, so every word has the same latency.
     - Bench runs ``workload`` and ``dsb25`` check the latency of every word of
       multi-word frames at Tari 6.25 and 25 us against L_CMD.
   * - R4
     - CW power rested on skipping the LUT reads alone, with both taps'
       multipliers running; estimates ranged from 40 to 70% of full load.
     - medium
     - In CW the predistorter folds its taps into one complex gain G and runs
       one complex multiplier (see S2 for when G is computed).
     - The power script on the placed netlist (estimate) and later on the
       routed netlist with extracted parasitics; bench run ``cw`` checks the
       output bit-exactly through the switch into and out of the fold.
   * - R5
     - The read skip reused a stale gain after a LUT rewrite at the same index,
       and after reset used the read-data register's reset value.
     - medium
     - A held-gain valid flag, cleared by dsp reset, by any LUT write and at
       carrier-off.
     - Bench run ``cw``: the stale-gain sequence and CW as the first
       transmission after reset, bit-exact; gate-level simulation from random
       starts.
   * - R6
     - scan_en was held constant in both timing modes, so the scan-enable tree
       and the clock gates' test enables were never timed.
     - medium
     - In shift only test_mode is set by case analysis; scan_en keeps its
       16 ns budget.
     - The early sign-off run on the placed layout in both modes, in CI.
   * - R7
     - A dsp reset during a table write cleared the macro input registers
       asynchronously inside the macro's setup and hold window.
     - medium
     - The whole dsp domain resets synchronously, in assertion and release
       (see S4), so macro inputs change only on clock edges.
     - Bench run ``tables``: dsp reset in mid table write, then every word read
       back. A netlist script fails if a register with an asynchronous clear
       drives a macro input.
   * - R8
     - The outline was sized from the post-scan area, so the final layout
       would reach 58 to 60% against 52%.
     - medium
     - The core is sized for the routed area and derived again from the first
       routed run before the outline joins the limits at RTL freeze. At the
       freeze the routed area of route-04 gave a core of
       1,930.56 x 1,209.60 um, now fixed in the settings and in the limits.
     - ``scripts/utilization.py`` in ``make own-checks`` on every routed
       layout, and the floorplan check on the outline: 51.8% at the frozen
       outline (run route-06), 52.6% with the spare cells (run route-07).
   * - R9
     - The limits set ``cells`` to 62,000, twice the planned 31,000.
     - medium
     - No change. The key is the base of the synthesis size check, and
       synthesis settings alone move the count by half. The planned size
       stands in the specification and every layout run records its placed
       count.
     - The size check at every synthesis; the runs table.
   * - R10
     - With dsp_rst_n held and dsp_clk stopped, a status read kept apb_pready
       low for the whole reset.
     - low
     - The raw dsp reset is synchronized into apb_clk, and an access during it,
       or in flight when it asserts, completes at once with PSLVERR.
     - Bench run ``resets``: a status read during a held dsp reset with dsp_clk
       stopped, and dsp reset in each cycle of an APB transfer.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Listening ran the NCO, a four-multiplier complex mixer and the energy
       path at the full rate, which is already about 30% of full-load power
       against a limit of 15%.
     - high
     - The ADC samples are first decimated by 4 with an adder-only filter, and
       the NCO and channel mixer run at fs/4 with the increment scaled by 4.
       One time-shared multiplier forms the four products.
     - Listening power estimate on the placed netlist.
   * - S2
     - G was computed once on entry to CW, so after a retune it kept the old
       channel's e^(-jw) (5.9 degrees off for g_0 = 0.8, g_1 = 0.1 at
       -10 MHz to +10 MHz), and computing it with the running multipliers
       would spoil a sample.
     - medium
     - G is computed again after every retune by a small sequential datapath
       of the predistorter while all taps keep running, and the fold starts
       only when G is ready.
     - Bench run ``hop`` and ``cw``, bit-exact against the model, which folds
       at the same cycles.
   * - S3
     - The CIC alone left a neighbouring channel 200 kHz away only 2 dB down,
       so a strong neighbour made a free channel read busy.
     - high
     - A low-pass channel filter on I and Q between the CIC and the squaring,
       with one shared multiplier.
     - Bench run ``listen`` with neighbours at 200 and 500 kHz.
   * - S4
     - A dsp reset asserting just before the edge that loads a table access
       could load some address bits cleared and others not, so the macro wrote
       another word.
     - medium
     - dsp reset is synchronized in assertion as well as release, and no
       dsp_clk register has an asynchronous clear.
     - Bench run ``tables``; the netlist script on macro input drivers.
   * - S5
     - An APB reset alone cleared the address and data registers that the dsp
       side was about to sample, and the next access took the old acknowledge.
     - medium
     - The address and data registers have no reset; after an APB reset the
       slave accepts no access until the old acknowledge is low; both resets
       have a minimum length that covers a whole handshake.
     - Bench run ``resets``: APB reset alone in mid write, then an access in
       the first cycle after it ends.
   * - S6
     - Listening on the placed netlist drew 22.1% of full load against 15%:
       the NCO's 20-bit, 16-rotation CORDIC ran at fs/4 for a mixer that uses
       12 bits of cos and sin (2.6 mW of 6.8 mW), the decimator sums and the
       rotating channel-filter histories clocked far more often than their
       data changed.
     - high
     - The NCO is gated in LISTEN. The energy detector has its own phasor: a
       phase accumulator at fs/4 stepping by four times the channel's
       increment and a first-octant table of 129 12-bit pairs, worst spur
       -58.7 dBc. The decimator keeps single samples and a pair sum clocked
       once or twice in four cycles, and the filter histories are circular,
       only the written entry changing.
     - Listening power estimate on the placed netlist; bench runs ``listen``
       and ``lbt`` (the review cases, ENERGY bit-exact against the model).

ECO plan
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A functional change written into the RTL, model and bench would leave
       the base layout (release 1.0's function) failing its gate-level runs,
       the rtl check and the equivalence proof, with nothing to sign off
       against.
     - high
     - Release 1.1 is the base: RTL of commit 2ac026b unchanged, every layer
       rebuilt with spare cells. A later change is a script on its database,
       with its RTL, model and bench change as a patch applied to a copy,
       under its own sign-off configuration.
     - SIGNOFF PASS of release 1.1 (runs signoff-05 and release-1.1). The
       change's own configuration comes with that change.
   * - E2
     - A plain or unchained spare flop fails the floorplan and scan check, and
       clocked spare flops on the ungated tree (3.4 to 4.8 uW each) use up
       the 0.17 mW that listening had in hand at 1.0 after 35 to 50 flops.
     - high
     - Spare flops are scan flops, placed before stitching and stitched into
       the dsp_clk chains, behind a spare clock gate for each group. Its
       functional enable is held low by an enable flop whose D is tied low
       (a tie cell would leave the flops unclocked for the timer), and its
       clock comes from a unit's main clock gate, so only the groups on the
       energy detector's clock see edges in listening.
     - The floorplan and scan check and ``scripts/scan_shift.py`` on the new
       layout; the power states on its parasitics with the spares' share, and
       the state rule that every spare gate stays shut in all three states
       (runs route-07, power-07).
   * - E3
     - A metal-only change reroutes nets that break antenna rules again; the
       flow's repair then adds diodes and moves fill, and the base_layers
       check of a frozen layout reports new cells and changed fill.
     - medium
     - Each spare group holds two diodes tied low, and a rerouted net can
       also be moved to a higher metal near its gate. The metal-only stage
       keeps the base's fill and stops where it would need a new cell.
     - The diodes are in the base (run route-07). The metal-only stage of
       change eco1 needed no diode, kept the fill, and passed the frozen
       check with base_layers (runs eco1-01, signoff-06).
   * - E4
     - The hold-buffer script counted the routing stage's "Inserted N hold
       buffers" lines, so with the last repair in a new stage the own checks
       and ``make signoff`` would fail.
     - medium
     - The script splits the buffers by the stage whose DEF first has them
       and holds each count to that stage's log, the ECO stage's included.
     - ``make own-checks`` on the new layout (run signoff-05).
   * - E5
     - The record check keeps runs/signoff.csv rows under the configuration's
       name, and ``--release`` does not record; the spares and the moved
       repair shift the main figures toward the 2% bar.
     - medium
     - The base layout's figures are recorded with ``--record`` in a run of
       their own (signoff-05) before the release run.
     - The record check in run release-1.1.

Metal-only change plan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - EVENTS clears on the dsp domain's synchronous reset. A spare flop with
       its reset pin on srst reads 0 whenever the domain runs and is held
       clear in scan shift, which breaks its chain; on the domain's
       active-low reset it gets an asynchronous clear that the RTL lacks,
       and the equivalence and rtl checks fail. A spare gate that passes
       only the lbt_busy and lbt_clear cycles leaves LBT_LAST at its old
       value through a dsp reset in mid-listen; group spare_g16's source
       (the configuration gate) passes only writes and srst.
     - high
     - The flop's reset stays tied inactive and it clears through D, as the
       RTL writes it. It is taken from spare_g23, whose source is the
       scheduler's pulse gate (enable holds srst, lbt_busy and lbt_clear),
       and the group's spare gate is opened onto the tie-high net, so every
       such edge reaches it from power-up.
     - The bench run lbt_last (a dsp reset alone in mid-listen at its
       minimum length, a read in the first cycle after it) on the RTL and,
       from random starts, on the final netlist; the equiv and rtl checks
       and the scan shift script on the change's layout (runs signoff-06,
       power-08).
   * - G2
     - The register offset in the read case is request_addr[6:2], right only
       because the FIR_COEF and HOP_LIST hits come first. Terms built from
       it alone make FIR_COEF[0] and HOP_LIST[0] and [32] read bit 0 set,
       and FIR_COEF[2] and HOP_LIST[2] and [34] show LBT_LAST; without a read
       qualifier, table reads at those offsets are hit too.
     - high
     - Each term is qualified by PERFORM, the register-read strobe and the
       full offset. The equivalence check compares the registers in every
       state, so the terms also carry the RTL's own table-hit condition,
       which equals the full offset for every access behind reg_read.
     - The bench's read-back of every register, coefficient and hop-list
       word with LBT_LAST at 0 and at 1, on the RTL and on the final
       netlist; the equiv check against the change's netlist (runs eco1-01,
       signoff-06).
   * - G3
     - Signals route on Metal2 to Metal5, and the incremental router moves
       neighbouring wires and clock trunks whatever their wire type. A plan
       that promises Metal1 to Via4 only, or holds Metal5 in the frozen
       layers, fails.
     - medium
     - Metal1 to Metal5 and Via1 to Via4 are taken as changed; the frozen
       layers are TopVia1 and TopMetal1, and the masks that changed come
       from a layer-by-layer comparison of the two GDS files.
     - The frozen check in the change's sign-off; the layer comparison
       (Metal2 to Metal5 and Via1 to Via4 changed, Metal1 and TopVia1 up
       unchanged; runs signoff-06, release-1.2).

Revision 2 plan
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A region gate near the clock root enabled by the units' en_* alone
       blocks a LUT write in OFF (the table gate gets no edge, PREADY never
       comes), drops FIR_COEF writes in OFF and LISTEN, gives no transmit
       flop a reset edge at power-up and leaves each unit's run register at
       1 through OFF.
     - serious
     - The region gate passes every edge that a gate below it passes: its
       enable is the OR of those gates' own enables, with srst and the table
       and coefficient requests held for the whole access; its enable path
       loses about 1.3 ns of launch insertion from its setup.
     - ``make region-proof`` proves on the RTL that no register below the
       gate misses an edge (run region-01). On the final netlist the frozen
       bench passes, table loads in OFF and resets alone and in mid-traffic
       among its runs, and so do the gate-level runs from random starts
       (run signoff-08). The power-state rules of the final layout are
       judged with its power (run power-10).
   * - H2
     - The kit's SRAM model under FUNCTIONAL changes DOUT at the clock edge.
       The read-data registers are clocked up to 90 ps ahead of their macro,
       so in an SDF-annotated run the new word lands in a register's hold
       window and the workload's DAC check fails.
     - serious
     - The timed runs use the SRAM model with its timing block, and the SDF
       from the typical Liberty gives DOUT its clock-to-output delay and
       replaces the model's fixed setup and hold checks.
     - The timed runs of workload, cw and listen on the final netlist with
       every bench check passing (run power-09).
   * - H3
     - The interface told software to test ID[7:0] before using STATUS[6].
       Revision 2 reads ID[7:0] = 0x00, so a driver that follows it ignores
       LBT_LAST on revision 2.
     - serious
     - Features are told by the whole revision ID[15:0]; STATUS[6] exists
       from 0x0101 on. The interface document and the integration notes give
       a table of the revisions.
     - The interface document's ID row and revision table; the bench's ID
       check in every run (signoff-07) and with +metal_revision=01 on the
       drill's netlists (run drill-01).
   * - H4
     - The metal-only stage drives a base pin only from a spare cell's
       result and needs a net on every base signal; an open tie output has
       none, so a change that flips ID[0] stops with an error.
     - minor
     - The stage takes rewire and move entries (a load pin, or every load of
       a driver, onto another driver pin found by name) and makes a net on
       an open output; the open tie outputs keep nets of their own.
     - The drill on the final layout: ID[0] flipped and flipped back, each
       proved against its own synthesis, with every changed net listed (run
       drill-01).
   * - H5
     - An aim of 13% of full load in listening needs 0.55 mW before any
       glitch share, while the whole tree ahead of the gates is 0.79 mW and
       must still reach the units that run in LISTEN; the region gate adds
       about 0.3 ns at slow, and the skew bound asks for buffers on the
       branches left running.
     - minor
     - 15% stays the bar. The aim of the recovery comes from a budget in mW
       for each cause, taken from the timed table of where the power goes,
       with at least 1.5 points in hand on timed activity.
     - The budget is in run power-09. On the final layout listening draws
       12.2% of full load on timed activity (6.108 of 50.244 mW), against
       the aim of 13.5% and the bar of 15% (run power-10).


Recovery step plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A unit's main gate moved to the root loses table loads. The mask
       filter's and the encoder's main gates pass only run_q, while the
       coefficient registers and the edge table's inputs sit behind gates of
       their own, and the NCO's phase gate leaves out fcw_load. Below a root
       gate enabled by run_q a FIR_COEF write in OFF is acknowledged and
       never stored, an edge table access never reaches the macro and PREADY
       never comes, and a run flop behind the gate it enables sees no edge
       after reset.
     - serious
     - No unit's main gate is moved. One region gate, ``u_tx_gate``, opens
       for srst and for each unit's clock request: every gate enable below
       it, the unit's run enable and run flop, and the ungated flops that
       would still change.
     - ``make region-proof`` on the RTL, with a counterexample for each
       needed term left out (run region-01); the frozen bench's table loads
       and coefficient writes in OFF and the gate-level runs, on the final
       netlist (run signoff-08).
   * - J2
     - The encoder's free clock runs in every state. Behind the region gate
       its phase counter would stop for a listen of about 34,842 cycles (26
       modulo 32), so every later tick, ready slot, ramp and DAC sample
       would move up to 26 cycles and the frozen bench would fail. Left on
       the free clock where they are, the encoder's 15 free-running flops
       need the listening branch to reach the west end, about 1,700 um from
       the clock pin.
     - serious
     - Only the 5-bit phase counter stays on the free clock. The ten other
       flops run on the region clock, which the encoder's clock request
       holds open while they can change. The phase flops stay where the placer puts them, between
       the scheduler and the detector, and the listening branch reaches them
       with one leaf buffer, because their decode would otherwise cross some
       500 um to the encoder every cycle.
     - The region proof (run region-01); the tree by branch on the clock-tree
       layouts (run tree-01); the frozen bench on the final netlist, L_CMD
       and the ready slots after a listen included (run signoff-08).
   * - J3
     - The new tree can raise full load, and ADC hold padding costs
       listening. At full load the region gate and the listening branch's
       own trunk run beside a transmit trunk that still spans the die, some
       0.16 mW more. Padding the ADC inputs for ideal drivers, with the ADC
       registers clocked later behind the balancing, adds hold delay on 28
       inputs that toggle in LISTEN, about 0.02 mW.
     - medium
     - Every tree candidate is judged on all three timed states, and the ADC
       hold cells count in the listening budget.
     - The candidates on their clock-tree layouts (run tree-01): the tree's
       own rows add 0.10 to 0.19 mW at full load, and the release's RTL
       listens 1.20 mW below the first step's RTL on the same flow. The routed layout's full load
       is 50.244 mW against the first step's 49.871 mW, 0.373 mW over: the
       two trees draw 1.266 mW at full load against 0.908, so J3's rise
       came true and the rule against it is not met (open). The ADC hold
       cells draw 0.112 mW in LISTEN against 0.070 (run power-10).

Release 2.1 plan
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The listening set does not fit at the east edge beside the
       predistorter: its 1,862 flops and the detector's logic need at least
       317,000 um2 of rows at 52%, and the space between LUT 0's and LUT 1's
       halos, about 406,000 um2, is the predistorter's. A region there would
       cover LUT 1's pin edge.
     - serious
     - Only the detector is held in a region, sized from its cells
       (106,500 um2, 212,285 um2 of rows), in the south band above the
       capture buffer and west of LUT 1's halo; the set's 20 rarely open
       gates sit by the clock pin, its other gates and flops by their loads;
       every placement is first judged by a global route.
     - The placed-set candidate (runs gate-01, tree-02, route-10 with the
       region in its picture): 0 global-route overflow, routed. Its clock
       network and hold cells drew 6.386 mW at full load in its cheaper form
       (6.687 with the phase counter at the encoder), above step 1's 5.987
       mW (run power-11), so release 2.1 does not take it.
   * - K2
     - The choosing rule compared clock-tree layouts with routed figures; the
       clock rows read about 40% lower at the clock-tree stage, which holds
       none of the hold cells added on global routes.
     - medium
     - Candidates are compared at the clock-tree stage only with baselines of
       that stage and flow (release 2.0's RTL on the same padded placement),
       and the choice is made on routed layouts.
     - Run tree-02 (clock-tree stage, with the baseline) and run power-11
       (routed layouts): the clock rows read 4.08 to 4.70 mW at the
       clock-tree stage and 6.02 to 6.69 mW routed.
   * - K3
     - The full-load budget closes only with the transmit units' gated-tree
       rise (5.024 to 5.239 mW) recovered.
     - medium
     - The rise is traced to its cells and fixed at its cause; the fallback is
       built beside.
     - Runs tree-02 and power-11: on the design without the gate the gated
       trees' excess over step 1 sat in the NCO (1.193 against 1.060 mW),
       whose ten CORDIC stage gates each clock one bit of the mode line, a
       shift register that the placer packs at the pipeline's start; the
       mode bits now go to their stage's flops (``flow/clock_followers.tcl``)
       and the NCO's trees draw 1.005 mW. The mask filter's tree moved the
       other way with that placement (1.241 mW), so the gated trees draw
       5.161 mW and the clock and hold rows 6.024 mW, 0.037 mW over step 1
       (open, stated in the implementation document, section Open items).
   * - K4
     - The hold margin is not the cause of the extra register-to-register
       buffers, and one lower margin would push SRAM-input repair into the
       ECO.
     - medium
     - Paths traced by branch first; the margin changes only per endpoint
       class from a correlation table.
     - Run hold-01: the buffers padded the dsp_rst_n paths of shift mode,
       which the region gate's later tree tightened against apb_clk's
       reference; without the gate 61 remained on the first layout and 2 on
       release 2.1's (step 1: 75); global routes read hold 4 to 21 ps
       optimistic by class, so the margin stays 0.1 ns.
   * - K5
     - The fallback had no routable layout: one Metal2 edge over at
       (1,758, 851) um.
     - medium
     - The fallback is routed beside the placed-set candidate with that edge
       cured at its cause.
     - Run route-10: the edge sat among the predistorter's tap-0 multiplier
       terms, rows of a22oi cells; with every a22oi padded by a site the
       fallback routed with 0 overflow and 0 violations, and with the NCO's
       mode line moved one more such edge appeared in the scheduler, which
       two sites cleared. That layout is release 2.1 (runs signoff-09,
       power-11).

Release 2.2 plan
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A hold repair at the DAC register's D side can't fix the DAC ports'
       hold in shift mode, which runs from the register's clock through Q and
       the port buffer to the pin, and the repair left alone sized all 28 port
       buffers up into delay cells in release 2.0.
     - serious
     - A needed hold cell goes between Q and the port buffer and counts in the
       DAC budget; the port buffers are dont_touch, so never sized up; the
       implementation notes' rule of nothing but a buffer after the port
       registers is reworded.
     - Run port-01: ``repair_port_hold`` (``flow/common.tcl``) puts a
       ``dlygate4sd1_1`` before the buffer where a port's hold is short, ahead
       of the general repair; DAC hold and setup read at the clock-tree stage
       and after global routing on every candidate. Run dac-02 gives the
       release's DAC paths piece by piece.
   * - L2
     - The scan chains are stitched before a constraint applied at the timed
       pass would move the registers, so a DAC register moved to its pin
       would keep scan neighbours about 500 um away.
     - serious
     - The port registers are placed at their pins and held (FIRM) before the
       first global placement, and the port buffers join after the port
       buffering (``flow/port_registers.tcl``).
     - Run port-01: every dsp_clk port register within 50 um of its pin on
       the release (``make port-registers``, an own check that failed on
       release 2.1's layout). One DAC register's scan successor still ended
       275 um away, moved by the timed pass after the stitch (run dac-02).
   * - L3
     - The placement picture would be read against the wrong unit order (mask
       filter, CIC, halfband).
     - minor
     - The order is mask filter, halfband, CIC.
     - Run route-11: the picture by unit (``make units-picture``) and its
       reading in the implementation notes, section Placement by unit.
   * - L4
     - The DAC budget's reference point was misstated as the mean arrival;
       in the functional mode the DAC ports are timed against dsp_clk at the
       pin.
     - minor
     - The budget counts from the clock at the pin; only shift mode counts
       from the mean.
     - Run dac-02 counts the DAC slack from the clock at the pin.
   * - L5
     - Guards gave away margin (hold +0.04 ns, hold buffers 692), and one
       routed total can neither show the clock rows' bar met nor explain a
       miss, as the rows moved 0.058 mW between two layouts of one netlist.
     - minor
     - Hold at least +0.05 ns; hold buffers at most 646, each class against
       release 2.1's; the mask filter's fix made first on release 2.1's flow
       and judged on its gates' sink geometry on two placements.
     - Run tree-03 (the fix on release 2.1's flow and with the port
       registers), runs signoff-10 and power-12 for the guards.

