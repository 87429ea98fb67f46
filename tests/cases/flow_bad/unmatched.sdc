# ============================================================================
# unmatched.sdc  Functional constraints with one that matches nothing
# ============================================================================

source constraints/ivh_hub_func.sdc

# No ingress port 9 exists
set_input_delay {*}$fabric -max 500 [get_ports ing9_valid]
