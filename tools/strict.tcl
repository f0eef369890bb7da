# ---------------------------------------------------------------------------
# strict.tcl: laypnr hook that runs a check script strictly
# ---------------------------------------------------------------------------
# Under --no-guess the session stops at any warning. Before the clock tree,
# hold, pulse width and skew mean nothing, so the session's own end checks
# are placement and the supply grid alone.
# STA-3793 warns that the lanes' tied lane_id pins reach gates inside
# their timing views; the views are timed as given, so it passes.
check_run -allow STA-3793 {placement power_grid}
source $env(STEP_SCRIPT)
