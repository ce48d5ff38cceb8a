# conduit-pdu build
# every result rebuilds from this checkout; build/ holds nothing that is committed

ROOT := $(CURDIR)
BUILD ?= $(ROOT)/build
THREADS ?= 8
export ROOT BUILD THREADS

.PHONY: all test model sim signoff release clean

all: views

-include tools/tools.mk
-include mk/model.mk
-include mk/sim.mk
-include mk/flow.mk
-include mk/eco.mk
-include mk/own.mk
-include mk/signoff.mk

clean:
	rm -rf $(BUILD)/*
