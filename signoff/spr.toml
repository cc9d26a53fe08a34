# ==============================================================================
# spr.toml : sign-off configuration of spr
# ==============================================================================

include = "signoff/spr.limits.toml"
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

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/spr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spr_shift.sdc"]

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------
# The kit's views are used. The kit ships no usable model of the 128x64
# macro, so both models come from the testbench.
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/sram_mirror_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/sram_mirror_pkg.sv", "tb/models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched during placement"
