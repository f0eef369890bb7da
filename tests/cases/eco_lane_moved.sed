# ---------------------------------------------------------------------------
# eco_lane_moved.sed: south-west lane moved east
# ---------------------------------------------------------------------------
# Applied to a copy of the ECO's final DEF.
/^    - u_lane4 /s/\(PLACED\|FIXED\) ( \([0-9]*\) /\1 ( 1\2 /
