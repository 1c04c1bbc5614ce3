# Fill before detailed routing

# Fill the rows ahead of the router
filler_placement $::env(FILL_CELLS)
check_placement
