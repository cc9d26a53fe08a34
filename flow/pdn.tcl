# ==============================================================================
# pdn.tcl : power grid from M1 rails to the M9 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}

add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12}  -spacing {0.072} -pitch {5.4}  -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4}  -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {5.4}
add_pdn_stripe -grid {top} -layer {M8} -width {2.0}   -spacing {0.7}   -pitch {5.4}  -offset {5.4}
add_pdn_stripe -grid {top} -layer {M9} -width {2.0}   -spacing {0.7}   -pitch {5.4}  -offset {5.4}

add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# M6 and M8 both run east-west, so sparse M7 straps join them. The default
# via arrays break the cut spacing above M6, so V6 and V8 cuts are spread to
# the pitches that the rule deck accepts.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------
# Own M5 straps cross the supply bars of each macro on M4. With the core's
# 5.4 um pitch alone, a macro got one or two straps a rail, and 55 vias on one
# macro's edge could not be placed.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.96} -pitch {2.16} -offset {0.3}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
