# ---------------------------------------------------------------------------
# sdc_unmatched_port.sdc: lane constraints naming a port that is missing
# ---------------------------------------------------------------------------
source constraints/scu_lane.func.sdc

# dn_address does not exist; the port is dn_addr.
set_input_delay {*}$core_edge -max 650 [get_ports dn_address*]
