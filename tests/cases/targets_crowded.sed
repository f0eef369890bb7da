# ---------------------------------------------------------------------------
# targets_crowded.sed: placed lane with its drive-1 RVT cells enlarged
# ---------------------------------------------------------------------------
# Applied to a copy of the lane DEF. Every drive-1 RVT cell takes the area
# of the largest clock gate (0.70 um2), which lifts the lane far above 70%.
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- [^ ]* \)[A-Za-z0-9]*x1_ASAP7_75t_R /\1ICGx8DC_ASAP7_75t_R /
