# ---------------------------------------------------------------------------
# eco_flop_off_chain.sed: a renamed ready register left off its chain
# ---------------------------------------------------------------------------
# Applied to a copy of the ECO's final DEF. The renamed register counts as
# a new flop, and its scan input is left open.
s/u_ingest\.g_buffer\\\[0\\\]\.u_buffer\.ready_q\$_DFF_P_/u_ingest.g_buffer\\[0\\].u_buffer.ready_q_copy/g
s/ ( u_ingest\.g_buffer\\\[0\\\]\.u_buffer\.ready_q_copy SI )//
