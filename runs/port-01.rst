port-01: port registers held at their pins
==========================================

``scripts/port_registers.py`` (``make port-registers``) finds the port
registers of a layout from its ports: back from an output, forward from an
input, through buffers and at most one two-input cell (the synchronous
clear of the ADC and scheduler inputs). It tables each register and port
buffer with its distance to the pin centre and, for the DAC, where the
register's nets lead (its data input's driver, its scan neighbours, the
registers on its reset tie, the loads of its output). With ``--check`` it
fails where a port register of a dsp_clk interface (controller, DAC, ADC)
sits more than 100 um from its pin.

Release 2.1 and the layouts before it
-------------------------------------

The layouts were rebuilt from their commits (run tree-03). Mean and largest
distance of the port registers to their pins, in um:

===========  =========  ==============  ==============  ===============  ==========
Interface    Registers  Step 1          First layout    Release 2.1      Release 2.2
===========  =========  ==============  ==============  ===============  ==========
controller   36 (37)    143, 516        135, 680        96, 632          25, 33
DAC          28         61, 112         51, 83          508, 545         40, 50
ADC          28         941, 979        1,066, 1,128    1,047, 1,101     39, 50
APB          34         67, 104         52, 80          127, 178         36, 53
===========  =========  ==============  ==============  ===============  ==========

The check failed on each of the three older layouts (54, 37 and 60 of 92
dsp_clk port registers over 100 um on step 1, the first layout and release
2.1), which is the failing case it was tried on::

  over 100 um: dac_i[0] u_predist.dac_i[0]$_SDFF_PP0_ 494.5 um
  PORT REGISTERS FAIL: 60 of 92 dsp_clk port registers over 100 um from their pins

On the release's layout it passes (``PORT REGISTERS PASS: 93 dsp_clk port
registers within 100 um of their pins``). The release counts 37 controller
registers, since ``ctl_hop_pending``'s register now reaches its port
through a buffer alone. Forty-nine ports have no register behind buffers
and one two-input cell: the APB address, write data and control inputs,
which go into the decode logic, and none of them is held.

What pulled the DAC registers west
----------------------------------

The placement stage held no port register. A probe stopped the placement
script right after the first, untimed global placement, on the floorplans
of release 2.1 and of the first layout of its RTL, and wrote the DEF. Mean x
of the 28 DAC registers and of what their nets lead to, in um (pins at
1,949):

============================  ============  ===================  ===============
First pass                    DAC register  data input's driver  reset tie mates
============================  ============  ===================  ===============
first layout (one-site pad)   1,914         1,859                1,841
release 2.1 (two-site pad)    1,481         1,429                1,449
============================  ============  ===================  ===============

So the registers were already 470 um west after the first pass, each beside
its data cone: the predistorter's output rounding and saturation, which the
untimed pass put 430 um further west on release 2.1's placement, where every
``a22oi`` of the tap multipliers is padded by two sites. Each register's pull
to the east is one two-pin net to its pin, against its data cone, its reset
tie (shared by eight registers, three of ``dac_i[0]``'s with the NCO) and,
from the scan stitch on, two scan nets. The port buffer that the port
buffering then puts on that net lands beside the register, and the timed
pass keeps both there. Which side wins depends on where the rest of the
predistorter lands, so the placement has to hold the registers.

The constraint
--------------

``flow/port_registers.tcl`` runs twice in the placement stage. Before the
first global placement it finds the port registers of the ``ctl_``,
``dac_``, ``adc_`` and ``apb_p`` ports by the rule above (127 registers) and
places each at the free site nearest its pin, just inside a 6 um band along
the core edge that is kept for the buffers, as FIRM, so that neither
placement pass nor the legalizer moves it. The scan stitch then orders the
chains with the registers at their pins (L2). After the port buffering it
places each such port's buffer at the free site nearest its pin, FIRM too,
and marks the buffer and the net to the pin dont_touch, so no repair sizes
it up or adds a cell at the pin (L1). The logic feeding the registers is
pulled towards them.

Hold at the held ports
----------------------

With the registers at their pins, the DAC outputs in shift mode (timed from
the mean arrival, minimum output delay 0) and the ADC and controller inputs
(data at the pin at 0 against the clock's latency) need hold delay. The
clock-tree and routing stages now report every interface's worst setup and
hold per scene (FLW-0022) after their repairs, and ``repair_port_hold``
(``flow/common.tcl``) runs ahead of the general hold repair: where a held
port's hold is short of the 0.1 ns margin in any scene, it puts delay cells
between the port buffer and the register (before the buffer at an output,
``dlygate4sd1_1``; after it at an input, ``dlygate4sd3_1``), up to four.
Candidates, in order (the port registers on release 2.1's netlist first,
then with the mask filter's fix of run tree-03):

==========================================  ==========  ===========  ==========  ===========  ==========
Candidate                                   CTS: DAC    CTS: DAC     GR: DAC     GR: DAC      DAC setup,
                                            setup slow  hold shift   setup slow  hold shift   sign-off
                                                        fast                     fast
==========================================  ==========  ===========  ==========  ===========  ==========
P: port regs, general repair only           1.128       0.101        1.130       0.138        +1.127
P2: P with port hold cells after repair     1.031       0.101        1.084       0.153        +1.111
R1: fix and port regs, port cells first     1.089       0.101        1.242       0.103        +1.178
R2: R1 with input cells too (release)       1.089       0.102        1.234       0.102        +1.211
==========================================  ==========  ===========  ==========  ===========  ==========

Left to the general repair (P), every DAC port took hold buffers between Q
and the port buffer, two buf_1 on the worst (0.28 ns at slow), 44 cells in
all; the port buffers stayed buf_1, as dont_touch keeps them. With the port
cells first, R1 and R2 put one ``dlygate4sd1_1`` on 11 DAC ports at the
clock-tree stage and none later. R2's worst DAC path (``dac_i[2]``,
+1.211 ns) carries one, 0.263 ns at the slow corner.
The DAC's hold in shift mode ends at +0.102 ns at the fast corner. The ADC
inputs need 1.28 ns of delay at the fast corner with ideal drivers: four
``dlygate4sd3_1`` each on R2, where the general repair had put four cells
of its own on R1. Register-to-register setup on sign-off's parasitics was
+0.667 (P), +0.700 (P2), +0.542 (R1) and +0.563 ns (R2), hold +0.056,
+0.054, +0.052 and +0.050 ns.

The other interfaces on R2, the release (FLW-0022; setup at the slow
corner, hold the least over the fast scenes except the hand-off ones, ns),
at the clock-tree stage and after global routing:

==============================  =============  =============  =============  =============
Ports                           CTS: setup     CTS: hold      GR: setup      GR: hold
==============================  =============  =============  =============  =============
controller outputs              +2.742         +0.159         +3.172         +0.128
controller inputs               +1.802         +0.240         +2.419         +0.215
ADC inputs                      +1.678         +0.317         +1.639         +0.390
APB outputs                     +9.613         +0.146         +9.673         +0.135
APB inputs                      +8.055         +0.170         +8.080         +0.163
==============================  =============  =============  =============  =============

R2's hold cells by class (``make hold-buffers``, hold buffers and delay
cells; release 2.1's hold buffers from run route-10 in parentheses): SRAM
inputs 262 and 15 (300), ADC inputs 0 and 112 (118), scan 45 (56),
crossings 3 and 1 (1), register to register 6 (2), other 0 and 44 (36), in
all 316 hold buffers and 172 delay cells against release 2.1's 513 and 82.
The 44 are the port delay cells on ``ctl_cmd_data`` (32), the DAC (11) and
``ctl_carrier_on`` (1).

Not done: the other interfaces' hold was read from the stage reports, not
traced path by path. One DAC register's scan successor (``dac_i[4]`` to a
tap-1 delay-line flop) ends 275 um away on R1 and R2, because the timed pass
moved that flop after the stitch. That costs 0.16 ns of clock to Q on R2, and
``dac_i[4]`` is the second worst DAC port (+1.217 ns, run dac-02).
