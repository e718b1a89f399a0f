# Sequence estimator sign-off
include = ["signoff/rsse.limits.toml", "signoff/rsse_power.toml"]
name = "rsse-$revision"
design = "design.json"
patience = 3

[vars]
revision = "a"
final = "build/layout/final"

[files]
synth = "build/synth/rsse.v"
def = "$final/rsse.def"
gds = "$final/rsse.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ring_clk to clk registers; they hold the ring register's bit for the low phase of its clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins; each is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.copy_request", "u_field_copy.copy_ack", "u_field_copy.copy_ask"]
reason = "the four-phase field transfer: the ring's request and the core's acknowledge and copy request, each a level into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.copy_fields"]
to = ["u_field_copy.fields"]
reason = "the ring holds these fields while its request is high, and the core loads them only when the synchronized request rises"

# The kit's extra DRC rules run on one core; on this 7.9 mm2 die a pass did
# not finish in 1 h 45 min, so the whole run leaves them out, as a release of
# over 10,000 cells does. The main rules run in full.
[decks]
extra_rules = false

# The block's share of the IR budget
# The chip's grid takes 1% of the specification's 3% per rail, so the block
# is held to the 2% that the floorplan and integration documents give it.
# The command refuses a second ir_drop_pct under [limits] once the locked
# file sets one, so the share is a goal on the worst rail's drop.
[[goal]]
figure = "ir_drop_pct"
max = 2

# Power on the sustained workload
# Register clock gating takes the block 8% below release 1.0's 282.6 mW.
[[goal]]
figure = "power_mw"
max = 260
