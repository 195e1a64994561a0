# HCU settings for detailed routing and finishing

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Stop detailed routing after iteration 4 (iterations count from 0). At
# 113,000 cells on 14 threads, run R2 took 27 minutes for iteration 0
# (54,488 markers) and 34 for iteration 1 (10,613 markers), and iteration 2
# was no faster: the markers are spread over the whole core, so each
# iteration reroutes most of it. What the iterations leave is reported by
# the routing and DRC checks.
export DETAILED_ROUTE_END_ITERATION = 4
