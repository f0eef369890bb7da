# ---------------------------------------------------------------------------
# eco_lane_view_edited.sed: one line added to the lane's LEF view
# ---------------------------------------------------------------------------
# Applied to a copy of the lane's LEF.
1a # edited after the base was routed
