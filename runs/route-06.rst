route-06: the last hold repair with a margin for extracted wires
=================================================================

Route-05 left 1,281 hold buffers in the layout, and the repair on extracted
wires after detailed routing had added 723 of them, mostly on scan and
register-to-register paths. Before that repair the flow read a worst hold
slack of +0.087 ns at the fast corner, so most of those paths already met
hold and were padded only to the margin of 0.1 ns that the earlier repairs
keep on estimated wires. On extracted wires the flow's figure is within 5 ps
of sign-off's (route-05: +0.135 against +0.140 ns), so the last repair now
keeps a margin of 0.05 ns (``routed_hold_margin`` in ``flow/settings.tcl``).
Nothing before it changed: the floorplan, placement, clock tree and global
routing of route-06 are those of route-05 at a density of 0.50.

The layout is that of the flow at commit b1f06f9, from the RTL of commit
2ac026b. Built again into ``build/txdfe``, it gave the same DEF (md5
6ecdfbfe...) and a GDS that differs only in the date fields of its library
and structure records. The picture is ``route-06.png``.

=========================================  ==============  ==============
Figure                                     route-05        route-06
=========================================  ==============  ==============
hold buffers added on extracted wires      723             94
hold buffers in the layout                 1,281           652
routed cells, fill aside                   58,402          57,773
utilization, routed                        52.0%           51.8%
flow setup / hold after routing (ns)       +0.43 / +0.14   +0.43 / +0.10
sign-off setup (func, slow) (ns)           +0.667          +0.667
sign-off hold (fast) (ns)                  +0.140          +0.094
sign-off power, workload (mW)              35.12           35.06
global route overflow, router violations   0, 0            0, 0
=========================================  ==============  ==============

The hold buffers by endpoint class, on sign-off's parasitics (``make
hold-buffers``):

::

                           hold                            delay                   worst
  class                  buffers    CTS global extracted    cells    CTS  route     slack  scene
  ----------------------------------------------------------------------------------------------
  SRAM inputs               380    284     68        28       14      6      8     0.082  shift_fast
  ADC inputs                 96     84      4         8        2      0      2     0.206  func_fast
  register to register       39     14     18         7        0      0      0     0.090  shift_fast
  crossings                   7      1      6         0        1      0      1     0.288  shift_fast
  scan                      114     42     24        48        0      0      0     0.100  shift_fast
  other                      16      0     13         3       32     32      0     0.161  shift_fast
  ----------------------------------------------------------------------------------------------
  total                     652    425    133        94       49

The last repair's 94 buffers went mostly to scan paths (48) and SRAM inputs
(28). The SRAM class is still the largest, put in by the earlier repairs: the
macros' inputs need 0.32 to 0.36 ns of hold at the fast corner, and every SRAM
clock pin is clocked 14 to 100 ps before the flops that launch into it, so
the tree adds none of it. The slack column is the table script's own timing
on sign-off's parasitics, which reads the worst SRAM path 12 ps below
sign-off's +0.094 ns.

No global route overflowed in any pass (``GRT-9010`` does not appear in the
log), the tightest gcell area of the last global route was at 96% of what
detailed routing can fill, and detailed routing ended with no violation.
