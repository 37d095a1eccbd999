# the sign-off workload over its whole run, as the sign-off configurations measure it
[power]
workload = "test=workload"
