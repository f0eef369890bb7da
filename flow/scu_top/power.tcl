# ---------------------------------------------------------------------------
# power.tcl: top supply mesh on M8 and M9 down to the lanes
# ---------------------------------------------------------------------------
source flow/common/setup.tcl

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Block grid
# ---------------------------------------------------------------------------
# The supply pins are the M9 straps. M8 and M9 form the mesh, M7 straps
# take it down over every lane and the spine, and the spine's cells have
# the lane grid's own M1/M2 rails and M5/M6 straps under it. V6 cuts go at
# 0.34 by 0.08 um and V8 cuts at 0.114 um to keep the deck's cut spacing,
# which pdngen's default arrays break. At 0.078 um, V6 arrays on the M7
# straps still broke it in 256 places at the first detailed route.
# Each lane draws about 107 mA through the M7 straps and V6 arrays over it.
# With M7 at 0.544 um every 10.8 um and M8/M9 every 21.6 um, the drop at the
# lanes was 3.1%, over the top's 2.0%; the straps now hold 16% of M7 and
# M8/M9 are twice as dense. The deck allows M7 no wider than 0.64 um
# (M7.W.2), so M7 takes 0.576 um straps every 3.6 um rather than wider ones.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.576 -spacing 0.320 -pitch 3.6  -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.8 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.8 -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Lane grid
# ---------------------------------------------------------------------------
# Each lane's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name lanes -macro -cells scu_lane -orient {R0 MX} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

source flow/common/check_supply.tcl
write_db $stage_dir/power.odb
