# ---------------------------------------------------------------------------
# scu_common.sdc: uncertainty, derates and port electricals
# ---------------------------------------------------------------------------
# Sourced by every mode of both levels, after the clocks and the case
# analysis and before the port delays.

# ---------------------------------------------------------------------------
# Clock uncertainty
# ---------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
# Timing views are written with no driver on the ports, because
# write_timing_model would fold the clock port's driver into every arc.
if {![info exists ::scu_view_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
