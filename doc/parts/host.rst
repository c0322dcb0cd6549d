Host interface
--------------

The host reaches every register and table through one APB3 slave on apb_clk.
The slave (``apb_bridge``) holds the bus with pready low and hands each access
to the register file (``regs``) in the dsp domain over a four-phase
request/acknowledge handshake. Only one access is in flight at a time, so the
crossing needs two synchronizers (req into dsp_clk, ack into apb_clk) and the
address, data and response words cross as held data.

APB slave
~~~~~~~~~

The bridge starts an access on the first apb_clk edge at which psel is high
and it is idle. On that edge it loads we, addr[13:2] and wdata, and raises
req. These three registers have no reset and are only loaded when a new
request starts, so they stay still while req is high and until the dsp side
has let go of them. When the synchronized ack is seen high, the bridge loads
prdata (reads only) and pslverr, raises pready and drops req. The transfer
completes in the access phase that sees pready high, and pready falls on the
next edge. prdata and pslverr then hold their values until the next transfer
completes, and prdata changes on reads alone.

A new request is started only while the synchronized ack is low. In normal
traffic this makes a back-to-back transfer wait for the previous ack to fall.
After an APB reset it keeps an acknowledge that belongs to the old request
from ending the next one.

Register file
~~~~~~~~~~~~~

The dsp half of the handshake is a small state machine in ``regs``. It takes
req through a two-flop synchronizer and, once it sees it high, captures
we, addr and wdata into its own registers. The next cycle decodes the address
and checks the access against the register map and the carrier state, and the
cycle after that performs it.

======  ==========================================================
Edge    Action (D1 is the first dsp_clk edge that samples req high)
======  ==========================================================
D2      req_sync high
D3      we, addr and wdata captured
D4      decoded: write strobe, read select, error, or table request
D5      register written or read data loaded, ack high
D8      table access: read data loaded, ack high
======  ==========================================================

A register write takes effect at D5, so the new value is seen by the units in
the cycle after it. A write to FIR_COEF or HOP_LIST drives coef_we or hop_we
for the cycle before D5. Their read ports (coef_rdata, hop_rdata) are sampled
at D5, two cycles after the address is set, so a unit may register them once.
STATUS, ENERGY and FCW show the inputs in the cycle before D5. The ARM pulse
of CAPTURE is driven in the cycle after D5, together with the new DELAY.

After ack has risen, rdata and slverr stay still until req falls. ack falls
on the third dsp_clk edge after the first one that samples req low.

After a dsp reset the state machine first waits for req to be low. A request
that the reset cut off is therefore never performed once the reset has ended,
even if req is still high for a few cycles.

Table accesses
~~~~~~~~~~~~~~

EDGE_TABLE, LUT and CAPTURE_BUF sit in SRAM macros inside the encoder, the
predistorter and the capture unit. ``regs`` holds tbl_req high for one cycle
(from D4 to D5) with tbl_we, tbl_addr and tbl_wdata, and waits for the unit's
tbl_rvalid three cycles later. The check against the carrier state uses
carrier_off in the cycle before tbl_req (the decode cycle, before D4). The
unit loads the request into its macro input registers at D5, the macro runs
at D6 and the read data is registered at D7. A carrier request that reaches
the scheduler in the decode cycle moves the state out of OFF at D5 at the
earliest, and a unit starts its own macro accesses only after it has seen the
new state, so the table access is always done at the macro first.

Transfer timing
~~~~~~~~~~~~~~~

With apb_clk at 50 MHz and dsp_clk at 133 MHz, a transfer to an idle bridge
takes the following numbers of apb_clk cycles from the setup phase to the
completing edge. The spread comes from the phases of the two clocks.

==========================================  ============
Access                                      apb_clk cycles
==========================================  ============
register, FIR_COEF or HOP_LIST              6 to 7
EDGE_TABLE, LUT or CAPTURE_BUF              7 to 8
refused during a dsp reset                  2
==========================================  ============

A register transfer that follows another without an idle cycle takes 7 to 8
cycles, because its request waits for the previous ack to fall. These figures
were measured in simulation over 200 clock phases.

Errors
~~~~~~

An access that the register map refuses still runs the whole handshake, and
``regs`` answers it with slverr set and rdata zero. Accesses refused while the
dsp domain is in reset never reach it (see below). The cases are listed in the
interface document under errors and collisions.

Resets
~~~~~~

The apb_clk registers of the bridge are cleared asynchronously by apb_rst_n
and released through a two-flop synchronizer (``apb_reset``). In test mode the
synchronizer is bypassed. The dsp domain resets synchronously through
``dsp_reset``. The bridge also takes the raw dsp_rst_n pin through its own
two-flop synchronizer, so it sees a dsp reset without any dsp_clk edge.

dsp reset alone
  The register file returns to its reset values and the handshake state
  machine waits for req to be low. In the bridge, an access that starts while
  the synchronized pin shows the reset completes with pslverr and prdata zero
  without wait states. For an access already in flight, pready rises with
  pslverr on the third or fourth apb_clk edge after the pin falls, and req is
  dropped on the same edge. This needs no dsp_clk edge. A register write that
  the dsp side has already performed is lost with the register file. A table
  write in flight may still reach the macro, so only the word being written is
  undefined.

APB reset alone
  The bridge returns to idle with req low at once. The dsp domain keeps
  running. If ``regs`` had already seen the request, it completes the access
  with the captured address and data and drops ack when it sees req low. The
  bridge then accepts no access until its synchronized ack is low.

Both together
  Both halves return to idle. The first access after the releases waits, as
  above, for the dsp side to leave reset and for ack to be low.

The minimum lengths in the specification's reset rules come from this
handshake. dsp_rst_n must be seen by the bridge, which needs two clean apb_clk
samples, so it is held for at least 4 apb_clk edges. A shorter dsp reset
could leave an access in flight with the dsp side waiting for req to fall and
the bridge waiting for ack. The 16 dsp_clk edges cover the synchronizer and
the flush of the unit pipelines. After apb_rst_n falls, ``regs`` may still
start the cut-off request for two more dsp_clk edges, and a table access then
raises and drops ack within 8 edges. Holding apb_rst_n for 16 dsp_clk edges
therefore has ack low before the bridge leaves reset, and 8 apb_clk edges
give ack_sync time to follow it. Both lengths assume dsp_clk runs during the
reset. With dsp_clk stopped and the dsp domain out of reset, an APB reset in
mid-access is not supported.

Power states
~~~~~~~~~~~~

The host interface does the same in every power state. Its registers are
clocked only when they load: the bridge's request and read-data registers and
the register file's capture, configuration and response registers each sit
behind their own clock gate, whose enable is the load condition (forced on
while srst is high). Only the handshake state, the event flags and the
synchronizers see every clock edge. With no host traffic the host interface
therefore draws almost no dynamic power in MOD, CW, LISTEN or OFF.
