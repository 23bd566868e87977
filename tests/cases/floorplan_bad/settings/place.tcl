set scan_balance_pct 1.0
set scan_max_hop 30.0
