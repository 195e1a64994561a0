# HCU settings for detailed routing and finishing

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Stop detailed routing after iteration 4 (iterations count from 0). In
# run R1, at 113,000 cells on 14 threads, iterations 0 and 1 took about
# 27 minutes each and left 56,873 and then 10,940 markers; later iterations
# reroute only around the markers. Five iterations fit the time that a
# pass from a clean checkout has, and what they leave is reported by the
# routing and DRC checks.
export DETAILED_ROUTE_END_ITERATION = 4
