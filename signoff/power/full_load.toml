# Full load: every built carrier holds its top gain 65535 from cycle 31586 (21415 ns on the bench's
# 0.678 ns clock), every link field carries the multitone at 6 dB of back-off, the monitor runs
# and the capture ring is armed; the compared samples end in cycle 35679 (24190 ns)
[power]
# plusargs, because the design's bench does not list this run
workload = "+test=vectors_full_load"
from_ns = 21800
to_ns = 23900
