# Filler cells ahead of detailed routing, so that the router sees their rails and clears them
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
