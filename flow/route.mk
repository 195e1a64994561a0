# HCU settings for detailed routing and finishing

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Stop detailed routing after iteration 9 (iterations count from 0). At
# 113,000 cells on 14 threads, run R2 took 24 minutes for iteration 0
# (54,488 markers), 26 to 31 for iterations 1 and 2, 19 for iteration 3
# (533 markers) and 6 for iteration 4, which left 83 markers. Iterations
# after that rework only the regions around the markers left, so five more
# should take minutes each, where the cap at iteration 4 left R2's markers
# to sign-off.
export DETAILED_ROUTE_END_ITERATION = 9
