# fill before detailed routing
# Plain fill cells only, because the kit's decap cells break Metal1 spacing (M1.b) beside some
# neighbours. Placed now, they are routed around and the final fill step finds no gap left.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
