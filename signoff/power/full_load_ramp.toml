# The busiest transition: the eight built carriers are added together in cycle 29551 (20036 ns on
# the bench's 0.678 ns clock) and ramp up together, so that the gain broadcast changes on every tick,
# until cycle 31586 (21415 ns); the zone changes in cycle 30575 (20730 ns)
[power]
# plusargs, because the design's bench does not list this run
workload = "+test=vectors_full_load"
from_ns = 20100
to_ns = 21400
