# ==============================================================================
# spr_eco.toml : sign-off configuration of spr with the latency ECO
# ==============================================================================

include = ["signoff/spr.limits.toml", "signoff/spr.bumps.toml", "signoff/spr.common.toml"]
name    = "spr-eco"
design  = "eco/design.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
# make passes the flow's work area (FLOW_WORK) as work. The RTL is the 1.0
# RTL with eco/latency.patch applied (make eco-rtl), and synth is its
# synthesis (make eco-synth). The ECO database is written as the flow
# variant latency of the 1.0 work area.
[vars]
work = "build/flow"

[files]
synth = "build/eco/flow/results/asap7/spr/base/1_2_yosys.v"
odb   = "$work/results/asap7/spr/latency/6_final.odb"
gds   = "$work/results/asap7/spr/latency/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# The ECO starts from the routed 1.0 database and keeps its ports, pins, pin
# order, outline and placement.
[frozen]
start  = "$work/results/asap7/spr/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the released 1.0 layout: only the logic of the latency fix may change"
