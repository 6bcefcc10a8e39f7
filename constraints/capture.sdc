# Scan capture mode

source constraints/test_clocks.sdc

# Test mode: resets come from the reset pad and scan data replaces the host data outputs
set_case_analysis 1 [get_ports test_mode]
# Capture: flops take their functional inputs for one tester cycle
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc
source constraints/derates.sdc
source constraints/scan.sdc
source constraints/tap.sdc

set async_bound 16.0
source constraints/async.sdc
