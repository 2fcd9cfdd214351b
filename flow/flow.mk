# Physical design flow

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_WORK = $(PROJECT_ROOT)/build/flow
PLANE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
CHIP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export PLANE_RTL CHIP_RTL

ORFS = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES)
PLANE_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/plane/config.mk WORK_HOME=$(FLOW_WORK)/plane
PLANE_RESULTS = $(FLOW_WORK)/plane/results/ihp-sg13g2/plane/base

.PHONY: plane-synth plane-floorplan plane-place

plane-synth:
	$(PLANE_FLOW) synth

plane-floorplan:
	$(PLANE_FLOW) floorplan

plane-place:
	$(PLANE_FLOW) place
