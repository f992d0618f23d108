# Vacaville-TXF return-link transmit filter

.PHONY: all
all: layout

include tools/tools.mk
# The platform, the flow and the patched copy first, since the other files name their folders in rules
FLOW_INCLUDES := flow/asap7_m7.mk flow/flow.mk flow/eco_patch.mk
include $(FLOW_INCLUDES)
include $(filter-out $(FLOW_INCLUDES),$(sort $(wildcard flow/*.mk)))
