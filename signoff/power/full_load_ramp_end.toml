# The last 0.3 us of the full load's ramp-up, where the gains are above 0.9 of their top and the
# gain broadcast still changes on every tick; the ramps end at 21415 ns
[power]
# plusargs, because the design's bench does not list this run
workload = "+test=vectors_full_load"
from_ns = 21100
to_ns = 21400
