# ---------------------------------------------------------------------------
# registers.txt: base registers whose cells serve new registers
# ---------------------------------------------------------------------------
# Base register                   Register of the patched RTL
u_reduce.done_q$_SDFF_PP0_        u_reduce.sent_q$_SDFF_PP0_
