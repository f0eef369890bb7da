# ---------------------------------------------------------------------------
# eco_cells_flipped.sed: every synthesized cell in an N row flipped
# ---------------------------------------------------------------------------
# Applied to a copy of the ECO's final DEF. A flipped cell counts as moved.
/^    - _[0-9]*_ /s/) N ;$/) FN ;/
