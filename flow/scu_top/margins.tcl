# ---------------------------------------------------------------------------
# margins.tcl: setup margin of the top's timing repairs
# ---------------------------------------------------------------------------
# The top is repaired against the lanes' timing views. Flat timing of the
# top with the lanes' netlists read the top's own paths up to 10 ps worse
# than the top's sign-off did, and the port paths from the lanes to
# scan_out, with 5 ps kept in hand, then missed by up to 2.8 ps. The top
# keeps 15 ps in hand; the lane, timed as itself, keeps 5.
set ::scu_setup_margin 15
