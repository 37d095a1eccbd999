# Review variant of the full load with every gain at 0xAAAA, whose radix-4 Booth recoding has the
# most non-zero digits; the timeline is that of full_load, and this window holds its steady state
[power]
# plusargs, because the design's bench does not list this run
workload = "+test=vectors_full_load_gain"
from_ns = 21800
to_ns = 23900
