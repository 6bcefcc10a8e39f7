# Scan capture mode

source constraints/test_clocks.sdc

# Test mode: resets come from the reset pad and scan data replaces the host data outputs
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free here, unlike every other mode, so that its 16 ns tester budget is timed
# into the scan enable of every scan flop and clock gate, for the edge into capture and back.
# The scan data paths are timed as in shift, since the flops' scan-data check ignores the enable.

source constraints/board.sdc
source constraints/derates.sdc
source constraints/scan.sdc
source constraints/tap.sdc

set async_bound 16.0
source constraints/async.sdc
