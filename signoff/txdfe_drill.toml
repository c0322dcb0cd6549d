# The metal revision drill: a metal-only change on the final layout that
# flips ID[0] (stage 7_id0_flip) and one on that result that flips it back
# (7_id0_back). Only equivalence, the bench's ID runs on the netlists and
# [frozen] are run on it; it is not a release. The specification's limits
# stay in the locked file.
include = "signoff/txdfe.limits.toml"
name = "txdfe_drill_$stage"
design = "$design"

[vars]
stage = "7_id0_flip"
design = "build/drill/flip/design.json"
synth = "build/drill/synth.v"
start = "build/txdfe/6_final.def"

[files]
synth = "$synth"
def = "build/drill/$stage.def"

# Against the layout that the change starts from (the flow's final layout for
# the flip, the flip's for the flip back): no cell added, removed or moved,
# and the grid's layers untouched
[frozen]
start = "$start"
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

[power]
workload = "test=workload"
# steady PR-ASK frames at the DAC port, as the run prints them
from_ns = "power_from_ns"
to_ns = "power_to_ns"
