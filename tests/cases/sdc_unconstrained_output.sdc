# ---------------------------------------------------------------------------
# sdc_unconstrained_output.sdc: lane constraints with up_busy left untimed
# ---------------------------------------------------------------------------
source constraints/scu_lane.func.sdc

unset_output_delay -clock core_clk [get_ports up_busy]
