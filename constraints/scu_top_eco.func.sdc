# ---------------------------------------------------------------------------
# scu_top_eco.func.sdc: ECO revision, functional mode
# ---------------------------------------------------------------------------
# The base revision's constraints hold, with the final port budgets in
# place of the base ones. A second set_input_delay or set_output_delay on
# the same port and clock replaces the first, and the -min values stay.
source constraints/scu_top.func.sdc

# The ECO's timing repair sets ::scu_port_margin to aim past the budgets on
# these ports alone. Sign-off leaves it unset.
set port_margin [expr {[info exists ::scu_port_margin] ? $::scu_port_margin : 0}]

# ---------------------------------------------------------------------------
# Ingest, south edge (core_clk)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core_edge -max [expr {500 + $port_margin}] $ingest_inputs
set_output_delay {*}$core_edge -max [expr {500 + $port_margin}] $ingest_outputs

# ---------------------------------------------------------------------------
# Transcript, east edge (core_clk)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core_edge -max [expr {650 + $port_margin}] $transcript_inputs
set_output_delay {*}$core_edge -max [expr {650 + $port_margin}] $transcript_outputs
