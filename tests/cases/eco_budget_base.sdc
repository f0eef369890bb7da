# ---------------------------------------------------------------------------
# eco_budget_base.sdc: the base's port budgets in place of the ECO's
# ---------------------------------------------------------------------------
source constraints/scu_top.func.sdc
