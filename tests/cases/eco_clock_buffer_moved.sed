# ---------------------------------------------------------------------------
# eco_clock_buffer_moved.sed: core clock's root buffer moved east
# ---------------------------------------------------------------------------
# Applied to a copy of the ECO's final DEF.
/^    - clkbuf_0_core_clk /s/PLACED ( \([0-9]*\) /PLACED ( 1\1 /
