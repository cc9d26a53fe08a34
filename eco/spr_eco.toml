# ==============================================================================
# spr_eco.toml : sign-off configuration of spr with the latency ECO
# ==============================================================================

include = ["signoff/spr.limits.toml", "signoff/spr.bumps.toml", "signoff/spr.common.toml",
           "signoff/spr_eco.frozen.toml"]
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
# order, outline and placement. signoff/spr_eco.frozen.toml, which
# eco/eco_report.py writes from the ECO database and make latency-frozen
# compares, lists under except the start cells that the ECO removes (the old
# cones and the 256 chroma queue data flops) and the old cells that its
# repair resized and the legalizer then moved.
[frozen]
start  = "$work/results/asap7/spr/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the released 1.0 layout: only the logic of the latency fix may change; the cells excepted are the old cones that the fix replaces and the old cells resized on its paths"

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------
# Cells added, stated before the routed ECO database was first built: the
# plan of the patch copies 2,140 logic cells and one flop, and the repair of
# the placed ECO added 43 buffers, so 2,300 leaves room for the repair
# buffers and antenna diodes of routing.
[[goal]]
figure = "cells_added"
max    = 2300
