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

set core_inputs  [get_ports {rst_n desc_valid desc_data[*] pix_valid pix_data[*] smp_ready scan_en scan_in[*]}]
set core_outputs [get_ports {desc_ready pix_ready smp_valid smp_data[*] smp_tag[*] scan_out[*]}]

set_input_delay  {*}$core_ref -max 2000 $core_inputs
set_input_delay  {*}$core_ref -min 0    $core_inputs
set_output_delay {*}$core_ref -max 2000 $core_outputs
set_output_delay {*}$core_ref -min 0    $core_outputs

# ------------------------------------------------------------------------------
# fab_clk interfaces
# ------------------------------------------------------------------------------
set fabric_ref [at_mean_arrival fab_clk]

set fabric_inputs  [get_ports {fab_rst_n fab_in_valid fab_in_tag[*] fab_in_data[*]}]
set fabric_outputs [get_ports {fab_out_valid fab_out_tag[*] fab_out_data[*]}]

set_input_delay  {*}$fabric_ref -max 2000 $fabric_inputs
set_input_delay  {*}$fabric_ref -min 0    $fabric_inputs
set_output_delay {*}$fabric_ref -max 2000 $fabric_outputs
set_output_delay {*}$fabric_ref -min 0    $fabric_outputs

# ------------------------------------------------------------------------------
# reg_clk interfaces
# ------------------------------------------------------------------------------
set register_ref [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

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
