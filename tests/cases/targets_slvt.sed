# ---------------------------------------------------------------------------
# targets_slvt.sed: placed lane with its RVT cells taken as SLVT
# ---------------------------------------------------------------------------
# Applied to a copy of the lane DEF. Two thirds of the cells become SLVT,
# against at most 32%.
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /
