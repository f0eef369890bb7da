# ---------------------------------------------------------------------------
# scu_m31_mul_carry.ys: carry vector of the multiplier never all ones
# ---------------------------------------------------------------------------
# pair_carry at step 4 depends on the operands of step 1 alone, so the query
# covers every reachable state. -falsify makes a model an error, so the script
# passes only when no operand pair gives an all-ones carry vector.
read_slang rtl/scu_m31_mul.sv
prep -top scu_m31_mul
flatten

sat -seq 4 -set-init-zero -set core_rst_n 1 -set-at 4 pair_carry 31'h7fffffff -falsify
