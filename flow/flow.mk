# Physical design flow

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_WORK = $(PROJECT_ROOT)/build/flow
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF ?= signoff
ORFS = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES)
OPENROAD_RUN = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

# Sources, as the design descriptions list them
design_files = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/$(1).json'))['files']))"))
PLANE_RTL ?= $(call design_files,plane)
CHIP_RTL ?= $(call design_files,chip)
export PLANE_RTL CHIP_RTL

# Start again from synthesis when the sources or the constraints change in content, which the stages' own
# dependencies don't show: the constraints enter at synthesis and each stage passes on its own copy.
define source_stamp
	mkdir -p $(@D)
	{ echo $(2); cat $(2) $(3) | md5sum; } | cmp -s - $@ || { $(1) clean_synth; { echo $(2); cat $(2) $(3) | md5sum; } > $@; }
endef

# Check a placed level in each mode: constraints, placement and supplies
define placed_check
	@for mode in func shift; do \
	  echo "$(1): checking the placed $(1) in $$mode mode"; \
	  $(2) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=placed_check_$$mode \
	    CHECK_ODB=$(3) CHECK_LEGAL=1 CHECK_SDC=$(PROJECT_ROOT)/constraints/$(1)_$$mode.sdc || exit 1; \
	  if grep -E 'STA-[0-9]+\].*(not found|no valid objects)' $(4)/placed_check_$$mode.log; then \
	    echo "$(1): FAIL the $$mode constraints name objects that do not exist"; exit 1; \
	  fi; \
	done
	@echo "$(1): the placed $(1) passed in both modes"
endef

.PHONY: FORCE

# SRAM timing views
# The kit gives the read data's max_capacitance in farads (6.4e-14) where the file's unit is pF,
# which stops repair_design (RSZ-0169). The flow reads a copy with the 64 fF that the tables span.
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_LIB_DIR = $(FLOW_WORK)/kit
SRAM_LIBS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(SRAM_LIB_DIR)/$(SRAM)_$(corner).lib)
export SRAM_LIB_DIR

$(SRAM_LIB_DIR)/%.lib: $(KIT)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# Plane
PLANE_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/plane/config.mk WORK_HOME=$(FLOW_WORK)/plane
PLANE_RESULTS = $(FLOW_WORK)/plane/results/ihp-sg13g2/plane/base
PLANE_LOGS = $(FLOW_WORK)/plane/logs/ihp-sg13g2/plane/base
PLANE_PLACED = $(PLANE_RESULTS)/3_place.odb

.PHONY: plane-synth plane-floorplan plane-place plane-cts plane-route plane-final

$(FLOW_WORK)/plane/sources: FORCE
	$(call source_stamp,$(PLANE_FLOW),$(PLANE_RTL),$(PROJECT_ROOT)/flow/plane/plane.sdc $(PROJECT_ROOT)/constraints/plane_func.sdc)

plane-synth: $(SRAM_LIBS) $(FLOW_WORK)/plane/sources
	$(PLANE_FLOW) synth

plane-floorplan: $(SRAM_LIBS) $(FLOW_WORK)/plane/sources
	$(PLANE_FLOW) floorplan

plane-place: $(SRAM_LIBS) $(FLOW_WORK)/plane/sources
	$(PLANE_FLOW) place

plane-cts: $(SRAM_LIBS) $(FLOW_WORK)/plane/sources
	$(PLANE_FLOW) cts

plane-route: $(SRAM_LIBS) $(FLOW_WORK)/plane/sources
	$(PLANE_FLOW) route

plane-final: $(SRAM_LIBS) $(FLOW_WORK)/plane/sources
	$(PLANE_FLOW) finish

# Plane views for the chip, from the routed plane, one corner a session. The early check of CI takes them from
# the placed plane instead, in a folder of their own.
# OpenROAD writes the abstract without antenna figures, so the chip's antenna check and repair would count no
# gate behind a plane input. lef_antenna.py adds each pin's gate or diffusion area from the plane's netlist.
PLANE_VIEW_SOURCE ?= 6_final
PLANE_VIEWS = $(FLOW_WORK)/plane/$(if $(filter 6_final,$(PLANE_VIEW_SOURCE)),views,views_$(PLANE_VIEW_SOURCE))
VIEW_LIBS_slow = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
VIEW_LIBS_typ = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib

.PHONY: plane-views

plane-views: $(if $(filter 6_final,$(PLANE_VIEW_SOURCE)),plane-final,plane-place) $(PLANE_VIEWS)/ret_plane.lef $(foreach corner,slow typ fast,$(PLANE_VIEWS)/ret_plane_$(corner).lib)

$(PLANE_VIEWS)/ret_plane_%.lib: $(PLANE_RESULTS)/$(PLANE_VIEW_SOURCE).odb
	mkdir -p $(@D)
	@echo "plane-views: writing the $* corner from $(PLANE_VIEW_SOURCE)"
	TECH_LEF=$(KIT)/lef/sg13g2_tech.lef SC_LEF=$(KIT)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS=$(KIT)/lef/$(SRAM).lef \
	PLATFORM_DIR=$(KIT) VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_ODB=$< VIEW_SDC=$(PROJECT_ROOT)/flow/plane/plane.sdc \
	VIEW_PROPAGATED=$(if $(filter 3_place,$(PLANE_VIEW_SOURCE)),0,1) VIEW_SPEF=$(PLANE_RESULTS)/$(PLANE_VIEW_SOURCE).spef \
	VIEW_CLOCK_PORT=clk VIEW_LIBRARY=ret_plane_$* DESIGN_NAME=ret_plane VIEW_LIB=$@ \
	$(if $(filter slow,$*),VIEW_LEF=$(PLANE_VIEWS)/ret_plane.lef) \
	$(OPENROAD_RUN) $(PROJECT_ROOT)/flow/common/write_views.tcl > $(PLANE_VIEWS)/ret_plane_$*.log 2>&1 \
	  || { tail -20 $(PLANE_VIEWS)/ret_plane_$*.log; exit 1; }
	@$(if $(filter slow,$*),echo "plane-views: adding antenna areas to $(PLANE_VIEWS)/ret_plane.lef")
	$(if $(filter slow,$*),TECH_LEF=$(KIT)/lef/sg13g2_tech.lef VIEW_ODB=$< VIEW_LEF=$(PLANE_VIEWS)/ret_plane.lef \
	  openroad -python -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/flow/common/lef_antenna.py \
	  >> $(PLANE_VIEWS)/ret_plane_$*.log 2>&1 \
	  || { tail -20 $(PLANE_VIEWS)/ret_plane_$*.log; rm -f $@ $(PLANE_VIEWS)/ret_plane.lef; exit 1; })

$(PLANE_VIEWS)/ret_plane.lef: $(PLANE_VIEWS)/ret_plane_slow.lib

# Chip, with the plane as a macro
CHIP_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/chip/config.mk WORK_HOME=$(FLOW_WORK)/chip PLANE_VIEWS=$(PLANE_VIEWS) \
  PLANE_GDS=$(PLANE_RESULTS)/6_final.gds
CHIP_RESULTS = $(FLOW_WORK)/chip/results/ihp-sg13g2/chip/base
CHIP_LOGS = $(FLOW_WORK)/chip/logs/ihp-sg13g2/chip/base
CHIP_PLACED = $(CHIP_RESULTS)/3_place.odb

.PHONY: chip-synth chip-floorplan chip-place chip-cts chip-route chip-final

$(FLOW_WORK)/chip/sources: FORCE
	$(call source_stamp,$(CHIP_FLOW),$(CHIP_RTL),$(PROJECT_ROOT)/flow/chip/chip.sdc $(PROJECT_ROOT)/constraints/chip_func.sdc)

chip-synth: $(SRAM_LIBS) plane-views $(FLOW_WORK)/chip/sources
	$(CHIP_FLOW) synth

chip-floorplan: $(SRAM_LIBS) plane-views $(FLOW_WORK)/chip/sources
	$(CHIP_FLOW) floorplan

chip-place: $(SRAM_LIBS) plane-views $(FLOW_WORK)/chip/sources
	$(CHIP_FLOW) place

chip-cts: $(SRAM_LIBS) plane-views $(FLOW_WORK)/chip/sources
	$(CHIP_FLOW) cts
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile chip-shift-hold

# Hold repair in shift, once on each clock tree result; the stamp holds the repaired database's checksum
CHIP_SHIFT_STAMP = $(CHIP_RESULTS)/4_cts.shift_hold

.PHONY: chip-shift-hold

chip-shift-hold:
	@if [ -f $(CHIP_SHIFT_STAMP) ] && md5sum < $(CHIP_RESULTS)/4_cts.odb | cmp -s - $(CHIP_SHIFT_STAMP); then \
	  echo "chip-shift-hold: 4_cts.odb already repaired"; \
	else \
	  $(CHIP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/chip/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold && \
	  md5sum < $(CHIP_RESULTS)/4_cts.odb > $(CHIP_SHIFT_STAMP); \
	fi

chip-route: chip-cts
	$(CHIP_FLOW) route

chip-final: chip-cts
	$(CHIP_FLOW) finish

# Timing ECO on the routed chip against sign-off's own parasitics: shift hold in one session, then setup and
# routing in another. Two rounds, base to eco_1 and eco_1 to eco, since routing the cells that the first round
# sized and moved took back part of its gain. Each round reads the parasitics of sign-off's slack check on its
# source, which is expected to fail there. The stamp holds the checksums of the routed database and of the
# ECO's scripts and settings.
CHIP_ECO_RESULTS = $(FLOW_WORK)/chip/results/ihp-sg13g2/chip/eco
CHIP_ECO_INPUT = $(PROJECT_ROOT)/build/signoff/chip-eco-input
CHIP_ECO_STAMP = $(CHIP_ECO_RESULTS)/6_0_eco.source
CHIP_ECO_SOURCES = $(CHIP_RESULTS)/6_final.odb $(addprefix $(PROJECT_ROOT)/flow/chip/,eco.tcl eco_hold.tcl eco_common.tcl \
  clock_trim.tcl clock_measure.tcl config.mk)

# One round: $(1) is the source variant, $(2) the variant written
define eco_round
	rm -rf $(CHIP_ECO_INPUT)_$(2) $(FLOW_WORK)/chip/results/ihp-sg13g2/chip/$(2)
	$(SIGNOFF) run signoff/chip.toml --only slack -D variant=$(1) --out $(CHIP_ECO_INPUT)_$(2) -j $(FLOW_CORES) || true
	test -s $(CHIP_ECO_INPUT)_$(2)/parasitics/slow_1p08V_125C.spef
	test -s $(CHIP_ECO_INPUT)_$(2)/parasitics/fast_1p32V_m40C.spef
	$(CHIP_FLOW) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/chip/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold \
	  ECO_SOURCE=$(FLOW_WORK)/chip/results/ihp-sg13g2/chip/$(1) \
	  ECO_PARASITICS_SLOW=$(CHIP_ECO_INPUT)_$(2)/parasitics/slow_1p08V_125C.spef \
	  ECO_PARASITICS_FAST=$(CHIP_ECO_INPUT)_$(2)/parasitics/fast_1p32V_m40C.spef
	$(CHIP_FLOW) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/chip/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(FLOW_WORK)/chip/results/ihp-sg13g2/chip/$(1) \
	  ECO_PARASITICS_SLOW=$(CHIP_ECO_INPUT)_$(2)/parasitics/slow_1p08V_125C.spef \
	  ECO_PARASITICS_FAST=$(CHIP_ECO_INPUT)_$(2)/parasitics/fast_1p32V_m40C.spef
	$(CHIP_FLOW) FLOW_VARIANT=$(2) do-6_report
endef

.PHONY: chip-eco chip-eco-rounds

chip-eco: chip-final
	@if [ -f $(CHIP_ECO_STAMP) ] && [ -f $(CHIP_ECO_RESULTS)/6_final.gds ] && \
	    cat $(CHIP_ECO_SOURCES) | md5sum | cmp -s - $(CHIP_ECO_STAMP); then \
	  echo "chip-eco: the variant eco already holds the ECO of this routed chip"; \
	else \
	  $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile chip-eco-rounds && \
	  cat $(CHIP_ECO_SOURCES) | md5sum > $(CHIP_ECO_STAMP); \
	fi

chip-eco-rounds:
	$(call eco_round,base,eco_1)
	$(call eco_round,eco_1,eco)
	$(CHIP_FLOW) FLOW_VARIANT=eco do-gds
# The chip's GDS with the kit's seal ring and fill, written beside the flow's own
CHIP_SEALED = $(CHIP_ECO_RESULTS)/6_final_sealed.gds

.PHONY: chip-sealed

chip-sealed: chip-eco
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile $(CHIP_SEALED)

$(CHIP_SEALED): $(CHIP_ECO_RESULTS)/6_final.gds
	rm -f $@ $@.partial
	$(PYTHON) $(PROJECT_ROOT)/scripts/seal_fill.py --threads $(FLOW_CORES) --work $(CHIP_RESULTS)/seal_fill \
	  $< $@.partial
	mv $@.partial $@

# Checks of the placed levels
.PHONY: ci-flow floorplan-check early chip-check chip-floorplan-check

# CI: fail on an unconstrained endpoint, an SDC name that matches nothing, an illegal placement or a loose supply
ci-flow: plane-place
	$(call placed_check,plane,$(PLANE_FLOW),$(PLANE_PLACED),$(PLANE_LOGS))

# CI: floorplan and scan targets of the placed plane
floorplan-check: plane-place
	$(PLANE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check

# CI: the early sign-off of each level, the chip on its synthesized netlist since CI doesn't place it
early:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile plane-place chip-synth PLANE_VIEW_SOURCE=3_place
	$(SIGNOFF) run signoff/plane.toml --early $(PLANE_PLACED)
	$(SIGNOFF) run signoff/chip.toml --early $(CHIP_RESULTS)/1_2_yosys.v -D views=views_3_place

chip-check: chip-place
	$(call placed_check,chip,$(CHIP_FLOW),$(CHIP_PLACED),$(CHIP_LOGS))

chip-floorplan-check: chip-place
	$(CHIP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check

# Timing summary of a stage: make plane-timing REPORT_STAGE=4_cts
REPORT_STAGE ?= 3_place
export REPORT_STAGE

.PHONY: plane-timing chip-timing

plane-timing:
	$(PLANE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)

chip-timing:
	$(CHIP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)

# Codes against the forwarded clocks, one corner a session: make chip-forwarded REPORT_STAGE=4_cts
.PHONY: chip-forwarded

chip-forwarded:
	@for corner in slow fast; do \
	  $(CHIP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/chip/forwarded_timing.tcl RUN_LOG_NAME_STEM=forwarded_$$corner \
	    FORWARD_CORNER=$$corner > /dev/null || exit 1; \
	  grep -E '^(forwarded|FCLK)' $(CHIP_LOGS)/forwarded_$$corner.log; \
	done
