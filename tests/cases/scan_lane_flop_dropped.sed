# ---------------------------------------------------------------------------
# scan_lane_flop_dropped.sed: one lane scan flop replaced by an inverter
# ---------------------------------------------------------------------------
# Applied to a copy of the lane netlist. The chain keeps its inversion and
# is one flop shorter than its report.
/\\u_eval\.g_wide\[11\]\.stored\[18\]\$_SDFF_PP0_ /,/;$/{
  s/SDFHx[0-9]_ASAP7_75t_\([RL]\)/INVx1_ASAP7_75t_\1/
  s/\.CLK([^)]*),//
  s/\.D([^)]*),//
  s/\.SE([^)]*),//
  s/\.QN(/.Y(/
  s/\.SI(/.A(/
}
