# ============================================================================
# pdn.tcl : top grid from M1 rails to M7 straps
# ============================================================================

source $::env(FLOORPLAN_PLAN)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The supply pins are the M7 straps, so that M8 and M9 stay free for the
# chip's grid, which feeds the straps where its M8 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over the top's own cells
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole die, placed so that the mirrored lanes meet them
# where the upright ones do
add_pdn_stripe -grid core -layer M7 -width $plan_m7_width -spacing $plan_m7_spacing \
    -pitch $plan_m7_pitch -offset $plan_m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 put cuts 34 nm apart, under the
# 45 nm that the kit's rules ask for, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# A partition's supply pins are its M6 straps. The core grid's M7 straps run
# over it and join them, with the same cut pitch.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {filter_lane rebin} \
    -halo $plan_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

