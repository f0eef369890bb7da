# ---------------------------------------------------------------------------
# targets_clock_slew.sdc: lane constraints with a clock-path slew limit
# ---------------------------------------------------------------------------
source constraints/scu_lane.func.sdc

# The placed lane has no clock tree, so every pin on its clock nets is far
# above this limit.
set_max_transition -clock_path 60 [get_clocks core_clk]
