# HCU settings for detailed routing and finishing

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Stop detailed routing after 30 iterations. The markers left then are few
# and are listed by the routing check, where more iterations take hours.
export DETAILED_ROUTE_END_ITERATION = 30
