# HCU settings for detailed routing and finishing

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Stop detailed routing after its first iteration. At 113,000 cells that
# iteration takes 26 minutes on 14 threads and leaves 56,873 markers, and
# each further one takes 10 to 20 minutes, so this first pass streams a GDS
# from the first iteration and leaves the markers to the routing and DRC
# checks.
export DETAILED_ROUTE_END_ITERATION = 1
