# ------------------------------------------------------------------
# unmatched_constraint.sdc    planted exception on a missing port
# ------------------------------------------------------------------

set_false_path -to [get_ports rx_no_such_port]
