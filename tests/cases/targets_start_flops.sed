# ---------------------------------------------------------------------------
# targets_start_flops.sed: synthesized lane with four-drive scan flops
# ---------------------------------------------------------------------------
# Applied to a copy of the synthesized lane netlist. Each plain flop is
# taken at the size of SDFHx4, which sets the starting utilization near 56%
# in the final core, outside 52% +- 2.
s/^\( *\)DFFHQNx1_ASAP7_75t_R /\1SDFHx4_ASAP7_75t_R /
