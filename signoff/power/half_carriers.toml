# carriers 0, 4, 8 and 12 hold their top gain from cycle 31456 (21328 ns on the bench's 0.678 ns clock),
# and the compared samples end in cycle 35550 (24104 ns)
[power]
# plusargs, because the design's bench does not list this run
workload = "+test=vectors_half_carriers"
from_ns = 21700
to_ns = 23800
