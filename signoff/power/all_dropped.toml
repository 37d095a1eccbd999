# sysref falls in cycle 29127 (19749 ns on the bench's 0.678 ns clock), and the compared samples run
# from cycle 29304 to cycle 33503 (19869 to 22716 ns) with every link running and no carrier scheduled
[power]
# plusargs, because the design's bench does not list this run
workload = "+test=vectors_all_dropped"
from_ns = 20200
to_ns = 22400
