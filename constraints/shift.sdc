# Scan shift mode

source constraints/test_clocks.sdc

# Test mode: resets come from the reset pad and scan data replaces the host data outputs
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/board.sdc
source constraints/derates.sdc
source constraints/scan.sdc
source constraints/tap.sdc

set async_bound 16.0
source constraints/async.sdc
