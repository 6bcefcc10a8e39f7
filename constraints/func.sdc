# Functional mode

source constraints/clocks.sdc

# Mission mode: no test logic in any path
set_case_analysis 0 [get_ports test_mode]
# Scan enable low: flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc
source constraints/derates.sdc
source constraints/interfaces.sdc
source constraints/tap.sdc

set async_bound 8.333
source constraints/async.sdc
