# ==============================================================================
# eco_signoff.toml : equivalence and frozen layout of the prototype ECO
# ==============================================================================
# Run from a copy of the project whose build/eco/src/rtl holds the patched
# RTL (run_eco.sh root).

include = ["signoff/spr.limits.toml", "signoff/spr.bumps.toml", "signoff/spr.common.toml"]
name    = "spr-eco-layout"
design  = "eco/design.json"

[vars]
layout = "build/eco/prototype/work/flow/results/asap7/spr/base/6_final_eco_routed.odb"
synth  = "build/eco/prototype/in/patched_1_2_yosys.v"
start  = "build/eco/prototype/in/6_final.odb"

[files]
synth = "$synth"
odb   = "$layout"

[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the routed 1.0 database"
