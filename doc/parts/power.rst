Power estimate
==============

The specification sets two power ratios and a gating share for ``txdfe``. With
the carrier held (CW) the block may draw at most 55% of its full-load power, and
with the carrier off and listening at most 15%. At least 85% of the flip-flops
must sit behind a clock gate. ``scripts/power.py`` measures all three on the
placed layout, and again on the routed one, and fails when any of them is
missed. The sign-off run judges the absolute power of the final netlist on the
workload; this script covers what it leaves out, the states against each other
and the gating share.

Activity
--------

We take the activity from a simulation of the layout's own netlist. The script
reads the DEF, writes its netlist, and builds the testbench around it in the
simulator, with every cell modelled from the functions in the typical Liberty
file and each SRAM macro from the kit's behavioural model. The Liberty reader
makes no model of the two clock-gate cells (sg13g2_slgcp_1 and sg13g2_lgcp_1),
so they are modelled as the latch and AND gate they are. The simulation has no
delays, so glitches are not counted.

Each cell pin in the trace then carries the name that the layout gives it, and
the power tool annotates every pin directly from the trace. We tried the
alternative, activity from the RTL simulation, and rejected it. The power tool
maps trace names onto cell pins of the flat netlist, so RTL activity annotates
little beyond the ports, and the rest would be propagated with default
probabilities, the gated clocks among them. Those clocks are exactly what the
ratios measure. A run is refused when less than 95% of the pins are annotated,
which also catches a wrong scope or a renamed bench.

The netlist simulation is affordable. On the first placed layout (69,000
instances, fill and taps included) the build takes about six minutes and a
whole workload run under half a minute.

The bench runs with ``+period_ns=7.518``, so the clock in the trace matches the
constraints. The power tool warns when the two differ by more than 10%, and the
script fails on that warning.

Windows
-------

Each run is traced only inside a window that covers a steady state, so that
configuration over APB, ramps and state changes are left out. When a run prints
``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, those figures set the
window. Otherwise the fixed windows below are used. They were read off the
state sequence of the RTL simulation of the present bench, and must be checked
again whenever the bench changes its stimulus.

==========  =========================  ====================  ==========================
Run         State                      Window (ns)           Span of that state (ns)
==========  =========================  ====================  ==========================
workload    full load (MOD)            150,000 to 190,000    131,118 to 285,049
cw          carrier held (CW)          140,000 to 160,000    124,585 to 161,430
listen      carrier off, listening     20,000 to 80,000      3,432 to 89,370
==========  =========================  ====================  ==========================

The CW window starts 15 us after the carrier reaches CW, after the
predistorter has computed its folded gain and gated the other taps. Any window
can be given on the command line with ``--window RUN=FROM:TO``.

Power
-----

The power tool runs at the typical corner (typ_1p20V_25C) with the standard-cell
and SRAM Liberty files, the functional constraints and the annotated activity.
On the placed layout the wires are estimated from the placement with the
per-layer resistance and capacitance that the placement flow also uses. On the
routed layout the extracted SPEF replaces them.

Several figures are estimates, and the ratios should be read with them in mind:

* On the placed layout there are no extracted parasitics and no clock tree. The
  part of the tree ahead of the gates runs in every state and will raise both
  ratios, while the part behind the gates runs mostly at full load and will
  lower them.
* The SRAM macros' power comes from their Liberty views alone, as internal
  energy per access and leakage.
* Zero-delay activity counts no glitches, which matter most in the multipliers
  at full load.

The routed run with extracted parasitics and the built tree replaces the first
of these, so its ratios are the ones to sign against.

Gating share
------------

``scripts/gating_share.py`` counts the flip-flops of the DEF, which are the
Liberty cells with an ``ff`` group, scan flops included. A flop counts as gated
when the net on its clock pin, followed back through buffers, inverters and
delay cells, is driven by a cell marked ``clock_gating_integrated_cell``. A flop
reached from a port or from other logic counts as ungated. The script also
lists the ungated flops by unit, so that a miss points at its source.

On the first placed layout 8,202 of 8,409 flip-flops (97.5%) sit behind 259
gates. Most of the rest are in ``u_sched``, which runs in every state.

Running
-------

The flow calls the script from the repository root::

  python3 scripts/power.py --stage place
  python3 scripts/power.py --stage route

The placed stage reads ``build/txdfe/3_place.def``. The routed stage reads
``build/txdfe/6_final.def`` and ``build/txdfe/6_final.spef``, and ``--def`` and
``--spef`` can point elsewhere. The simulator, the power tool and the cell-model
writer are taken from ``POWER_VERILATE``, ``POWER_OPENROAD`` and
``POWER_YOSYS``, which the Makefile sets from the tool settings in ``tools/``.

The script writes ``build/txdfe/power/summary.txt``, with one row per state and
one per unit, and its figures as JSON beside it. Work files, logs and the power
reports of each run are in ``build/txdfe/power/STAGE/``.

===========  =================================================================
Exit status  Meaning
===========  =================================================================
0            every ratio and the gating share meet their targets
1            at least one target is missed; the summary names it
2            a figure could not be computed: a missing input, a failed tool
             or bench run, an empty trace, low annotation or an unreadable
             report
===========  =================================================================

A bench run that does not end in ``BENCH PASS`` on the netlist is an error,
because its activity is not the intended state.
