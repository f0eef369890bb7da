# ---------------------------------------------------------------------------
# power.tcl: lane supply grid from M1 rails to M6 pins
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
# Standard-cell grid
# ---------------------------------------------------------------------------
# Rails on M1 and M2, vertical M5 straps and horizontal M6 straps every
# 5.4 um (twenty rows). The M6 straps are the lane's supply pins, which the
# top reaches from its M7 straps over each lane.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The SRAMs' supply pins are horizontal M4 bars under their obstruction, so
# the M5 straps that cross each macro take them with M4-M5 vias.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

source flow/common/check_supply.tcl
write_db $stage_dir/power.odb
