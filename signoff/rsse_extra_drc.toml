# Sequence estimator, the kit's extra DRC rules
# The whole sign-off leaves the extra rules out, as a release of over 10,000
# cells does, because they run on one core for well over an hour on this die.
# This configuration runs them alone, once per release GDS, with
# signoff run signoff/rsse_extra_drc.toml --only drc (and -D revision=b in
# revision B's copy).
include = ["signoff/rsse.limits.toml"]
name = "rsse-$revision-extra-drc"
design = "design.json"
patience = 8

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

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
