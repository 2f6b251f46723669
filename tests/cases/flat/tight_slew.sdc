# a transition limit under any cell's output slew, so that nearly every pin misses
set_max_transition 1 [current_design]
