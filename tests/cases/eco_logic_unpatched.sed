# ---------------------------------------------------------------------------
# eco_logic_unpatched.sed: the base's netlist with the new register's name
# ---------------------------------------------------------------------------
# Applied to a copy of the base's final netlist. Register names then match
# the patched netlist's, and the logic that the patches change differs.
s/u_reduce\.done_q\$_SDFF_PP0_/u_reduce.sent_q$_SDFF_PP0_/g
