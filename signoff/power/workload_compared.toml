# The sign-off workload's compared window alone: the compared samples run from cycle 30930 to
# cycle 36569 (20971 to 24794 ns on the bench's 0.678 ns clock), without the configuration before it
[power]
workload = "test=workload"
from_ns = 20980
to_ns = 24790
