# ==============================================================================
# spr.toml : sign-off configuration of spr
# ==============================================================================

include = ["signoff/spr.limits.toml", "signoff/spr.bumps.toml", "signoff/spr.common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
# make passes the flow's work area (FLOW_WORK) as work.
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/spr/base/1_2_yosys.v"
odb   = "$work/results/asap7/spr/base/6_final.odb"
gds   = "$work/results/asap7/spr/base/6_final.gds"
