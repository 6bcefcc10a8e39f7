# Functional mode for the timing views: func.sdc without the board drivers and loads, which the
# parent design supplies

source constraints/clocks.sdc

# Mission mode: no test logic in any path
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/derates.sdc
source constraints/interfaces.sdc
source constraints/tap.sdc

set async_bound 8.333
source constraints/async.sdc
