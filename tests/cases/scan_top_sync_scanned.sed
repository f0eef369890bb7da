# ---------------------------------------------------------------------------
# scan_top_sync_scanned.sed: core reset synchronizer flop made a scan flop
# ---------------------------------------------------------------------------
# Applied to a copy of the top netlist. The first stage becomes an SDFH fed
# from scan_in[128], as a scan swap that missed the synchronizer would leave
# it. The flop is off the shift path, so only the chain trace can find it.
/\\u_core_reset\.u_sync\.stage1_q\$_DFF_P_ /,/;$/{
  s/DFFHQNx\([0-9]\)_ASAP7_75t_\([RL]\)/SDFHx\1_ASAP7_75t_\2/
  s/\.QN(\([^)]*\)));/.QN(\1),\n    .SE(scan_en),\n    .SI(scan_in[128]));/
}
