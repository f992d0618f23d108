# Vacaville-TXF return-link transmit filter

.PHONY: all
all: layout

include tools/tools.mk
# The platform and the flow's folders first, since the other files name them in their rules
FLOW_INCLUDES := flow/asap7_m7.mk flow/flow.mk
include $(FLOW_INCLUDES)
include $(filter-out $(FLOW_INCLUDES),$(sort $(wildcard flow/*.mk)))
