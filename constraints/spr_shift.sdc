# ==============================================================================
# spr_shift.sdc : scan shift-mode constraints of spr
# ==============================================================================
# Units are ps and fF, as in the ASAP7 Liberty files.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 300 [get_clocks {clk fab_clk reg_clk}]
set_clock_uncertainty -hold  8   [get_clocks {clk fab_clk reg_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_en is 1 while shifting, which also forces every clock gate open
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------------------
set core_ref [at_mean_arrival clk]

# Chains 0 to 13 are clocked by clk, as flow/scan_stitch.tcl stitches them
set core_scan_in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                   scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                   scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}

set core_inputs  [get_ports [concat {rst_n desc_valid desc_data[*] pix_valid pix_data[*] smp_ready scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {desc_ready pix_ready smp_valid smp_data[*] smp_tag[*]} $core_scan_out]]

set_input_delay  {*}$core_ref -max 2000 $core_inputs
set_input_delay  {*}$core_ref -min 0    $core_inputs
set_output_delay {*}$core_ref -max 2000 $core_outputs
set_output_delay {*}$core_ref -min 0    $core_outputs

# ------------------------------------------------------------------------------
# fab_clk interfaces
# ------------------------------------------------------------------------------
set fabric_ref [at_mean_arrival fab_clk]

# Chains 14 and 15 are clocked by fab_clk
set fabric_inputs  [get_ports {fab_rst_n fab_in_valid fab_in_tag[*] fab_in_data[*] scan_in[14] scan_in[15]}]
set fabric_outputs [get_ports {fab_out_valid fab_out_tag[*] fab_out_data[*] scan_out[14] scan_out[15]}]

set_input_delay  {*}$fabric_ref -max 2000 $fabric_inputs
set_input_delay  {*}$fabric_ref -min 0    $fabric_inputs
set_output_delay {*}$fabric_ref -max 2000 $fabric_outputs
set_output_delay {*}$fabric_ref -min 0    $fabric_outputs

# ------------------------------------------------------------------------------
# reg_clk interfaces
# ------------------------------------------------------------------------------
set register_ref [at_mean_arrival reg_clk]

# Chain 16 is clocked by reg_clk
set register_inputs  [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[16]}]

set_input_delay  {*}$register_ref -max 2000 $register_inputs
set_input_delay  {*}$register_ref -min 0    $register_inputs
set_output_delay {*}$register_ref -max 2000 $register_outputs
set_output_delay {*}$register_ref -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------
# The clocks stay asynchronous while shifting. Each crossing keeps a bound of
# one shift period, and hold is not checked across it.

# Core status, its request and the core reset state reach reg_clk synchronizers
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold relation exists between clk and reg_clk edges
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Enable and acknowledge reach clk synchronizers
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold relation exists between reg_clk and clk edges
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Fabric reset state reaches a reg_clk synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks reg_clk]
# No hold relation exists between fab_clk and reg_clk edges
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks reg_clk]
