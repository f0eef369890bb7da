# ---------------------------------------------------------------------------
# eco_clock_wire_moved.sed: first wire of the core clock's root net moved
# ---------------------------------------------------------------------------
# Applied to a copy of the ECO's final DEF.
/^    - clknet_0_core_clk /,/;$/s/+ ROUTED \(M[0-9]\) \(TAPER \)\{0,1\}( \([0-9]*\) /+ ROUTED \1 \2( 1\3 /
