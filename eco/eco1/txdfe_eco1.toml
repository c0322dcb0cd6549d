# Sign-off of the metal-only change eco1 on release 1.1. The specification's
# limits are the locked ones of txdfe; the sources are the patched copy, and
# the layout must keep every base layer but metal and via.
include = "signoff/txdfe.limits.toml"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/7_eco1.def"
gds = "build/eco1/7_eco1.gds"

# The change is wired on spare cells with the router alone. The router moves
# neighbouring wires and clock trunks on any signal layer, so Metal1 to
# Metal5 and their vias may change; the grid's TopVia1 and TopMetal1 may not.
[frozen]
start = "build/txdfe/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

# The layout flow reads the kit's own LEF views, whose via rules its power grid names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The kit's main deck runs; its extra-rule decks are left out, as a release of
# over 10,000 cells leaves them out: on this block two of their six parts had
# not ended after 90 minutes on one core each
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Resets in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["dsp_rst_n"]
modes = ["func"]
reason = "outside pin; u_dsp_reset synchronizes it into dsp_clk in assertion and release, and the APB slave takes it through its own two flops to refuse accesses during a dsp reset"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "outside pin; asserts the APB slave asynchronously and is released through its two-flop reset synchronizer"

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["dsp_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets as data timed to its clocks"

# APB handshake, four-phase
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req"]
reason = "request level, taken into dsp_clk by the two-flop synchronizer in regs"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "acknowledge level, taken into apb_clk by the two-flop synchronizer in apb_bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.we", "u_apb_bridge.addr", "u_apb_bridge.wdata"]
reason = "held while req is high; regs loads them only after its synchronized copy of req has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.slverr"]
reason = "held while ack is high; apb_bridge loads them only after its synchronized copy of ack has risen"

# Every register is a 32-bit word, so the byte address bits are not decoded
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and the interface ignores apb_paddr[1:0]"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the test enables of the inferred clock gates are added by the layout flow"

# The run named workload; its name carries the copy's vectors folder
[power]
# steady PR-ASK frames at the DAC port, as the run prints them
from_ns = "power_from_ns"
to_ns = "power_to_ns"
