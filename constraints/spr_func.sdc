# ==============================================================================
# spr_func.sdc : functional-mode constraints of spr
# ==============================================================================
# Units are ps and fF, as in the ASAP7 Liberty files.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 1111  [get_ports clk]
create_clock -name fab_clk -period 1000  [get_ports fab_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 33  [get_clocks clk]
set_clock_uncertainty -setup 30  [get_clocks fab_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks {clk fab_clk reg_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_en is 0 in functional mode. It also holds every clock gate's test
# enable low, so the gates are timed through their ENA path.
set_case_analysis 0 [get_ports scan_en]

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
set_load 4  [all_outputs]
set_load 10 [get_ports {fab_out_valid fab_out_tag[*] fab_out_data[*]}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------------------
set core_ref [at_mean_arrival clk]

# Descriptor and pixel streams
set_input_delay  {*}$core_ref -max 420 [get_ports {desc_valid desc_data[*] pix_valid pix_data[*]}]
set_input_delay  {*}$core_ref -min 0   [get_ports {desc_valid desc_data[*] pix_valid pix_data[*]}]
set_output_delay {*}$core_ref -max 420 [get_ports {desc_ready pix_ready}]
set_output_delay {*}$core_ref -min 0   [get_ports {desc_ready pix_ready}]

# Sample stream
set_input_delay  {*}$core_ref -max 450 [get_ports smp_ready]
set_input_delay  {*}$core_ref -min 0   [get_ports smp_ready]
set_output_delay {*}$core_ref -max 450 [get_ports {smp_valid smp_data[*] smp_tag[*]}]
set_output_delay {*}$core_ref -min 0   [get_ports {smp_valid smp_data[*] smp_tag[*]}]

# Reset and test ports
# Scan chains 0 to 13 run on clk, 14 and 15 on fab_clk, and 16 on reg_clk
set core_scan_in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                   scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                   scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}

set_input_delay  {*}$core_ref -max 420 [get_ports [concat {rst_n scan_en} $core_scan_in]]
set_input_delay  {*}$core_ref -min 0   [get_ports [concat {rst_n scan_en} $core_scan_in]]
set_output_delay {*}$core_ref -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core_ref -min 0   [get_ports $core_scan_out]

# ------------------------------------------------------------------------------
# fab_clk interfaces
# ------------------------------------------------------------------------------
set fabric_ref [at_mean_arrival fab_clk]

set_input_delay  {*}$fabric_ref -max 550 [get_ports {fab_in_valid fab_in_tag[*] fab_in_data[*] fab_rst_n}]
set_input_delay  {*}$fabric_ref -min 0   [get_ports {fab_in_valid fab_in_tag[*] fab_in_data[*] fab_rst_n}]
set_output_delay {*}$fabric_ref -max 500 [get_ports {fab_out_valid fab_out_tag[*] fab_out_data[*]}]
set_output_delay {*}$fabric_ref -min 0   [get_ports {fab_out_valid fab_out_tag[*] fab_out_data[*]}]

set_input_delay  {*}$fabric_ref -max 420 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay  {*}$fabric_ref -min 0   [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$fabric_ref -max 450 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$fabric_ref -min 0   [get_ports {scan_out[14] scan_out[15]}]

# ------------------------------------------------------------------------------
# reg_clk interfaces
# ------------------------------------------------------------------------------
set register_ref [at_mean_arrival reg_clk]

set_input_delay  {*}$register_ref -max 4000 [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$register_ref -min 0    [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_ref -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_ref -min 0    [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$register_ref -max 420  [get_ports {scan_in[16]}]
set_input_delay  {*}$register_ref -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$register_ref -max 450  [get_ports {scan_out[16]}]
set_output_delay {*}$register_ref -min 0    [get_ports {scan_out[16]}]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------
# The three clocks are asynchronous. Each crossing is bounded by the period of
# the faster clock, and hold is not checked across it.

# Core status, its request and the core reset state reach reg_clk synchronizers
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold relation exists between clk and reg_clk edges
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Enable and acknowledge reach clk synchronizers
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold relation exists between reg_clk and clk edges
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Fabric reset state reaches a reg_clk synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks reg_clk]

# No hold relation exists between fab_clk and reg_clk edges
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks reg_clk]

# The core and fabric reset states are single bits into the STATUS
# synchronizers, with no companion bit to stay coherent with, so one reg_clk
# period bounds them. rst_n keeps its core input budget, which left no room
# for the route across the die inside the core period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins {u_regs.u_core_reset_sync.stage1*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports fab_rst_n] \
  -to [get_pins {u_regs.u_fabric_reset_sync.stage1*/D}]
