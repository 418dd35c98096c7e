# hand-off views of every build by default: GDS, LEF, Liberty, netlist, SPEF, SDC
.DEFAULT_GOAL := all

include mk/flow.mk
include mk/ci.mk
include tests/cases.mk
-include mk/power.mk
include mk/signoff.mk
include mk/lanes.mk
include mk/checks.mk
include mk/handoff.mk

# The builds are made one after the other, because each flow takes the threads that it is given.
.PHONY: all
all:
	$(MAKE) GRADE=100 LANES=1 views
	$(MAKE) GRADE=125 LANES=1 views
	$(MAKE) GRADE=100 LANES=2 views
