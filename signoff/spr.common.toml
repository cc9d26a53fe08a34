# ==============================================================================
# spr.common.toml : sign-off settings shared by the 1.0 and ECO configurations
# ==============================================================================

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

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ctrl_enable", "u_regs.status_req", "u_regs.status_ack"]
reason = "CTRL enable to clk, and the request and acknowledge of the four-phase status transfer, each through two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_regs.u_core_reset_sync.stage1"]
reason = "the core reset state is read on reg_clk as STATUS bit 1 through a synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_regs.u_fabric_reset_sync.stage1"]
reason = "the fabric reset state is read on reg_clk as STATUS bit 2 through a synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_idle", "u_regs.held_error_count", "u_regs.held_ctu_count",
          "u_regs.held_ctu_cycles", "u_regs.held_causes"]
reason = "held on clk from the request until the acknowledge of a status transfer; reg_clk captures it only while the synchronized request is high and the acknowledge low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["pix_data[24]", "pix_data[25]", "pix_data[26]", "pix_data[27]",
          "pix_data[28]", "pix_data[29]", "pix_data[30]", "pix_data[31]"]
reason = "an unmatched pixel is 24 bits; bits 31:24 are ignored (Myrtlet-SPR interface, section 2)"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
          "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
          "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
          "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the writable fields are CTRL bit 0 and CAUSE bits 7:0; bits 31:8 of every register are read-only (Myrtlet-SPR interface, section 5.1)"
