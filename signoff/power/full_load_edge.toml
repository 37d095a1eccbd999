# Review variant of the full load with every NCO near plus or minus 565 MHz and zone set 1; the
# timeline is that of full_load, and this window holds its steady state
[power]
# plusargs, because the design's bench does not list this run
workload = "+test=vectors_full_load_edge"
from_ns = 21800
to_ns = 23900
