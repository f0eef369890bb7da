# ---------------------------------------------------------------------------
# xprop_reset_removed.sed: drop the reset of the evaluation last flag
# ---------------------------------------------------------------------------
# Applied to a copy of scu_reduce.sv. tr_eval_tlast then stays unknown after
# reset until the first evaluation beat.
0,/out_last_q *<= *1'b0;/{/out_last_q *<= *1'b0;/d}
