FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

NUM_CORES ?= 8
WORK ?= $(CURDIR)/build/flow
RESULTS = $(WORK)/results
STAMPS = $(WORK)/stamps
SIGNOFF_OUT ?= $(CURDIR)/build/signoff-ci

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(WORK) \
	RESULTS_DIR=$(RESULTS) \
	LOG_DIR=$(WORK)/logs \
	REPORTS_DIR=$(WORK)/reports \
	OBJECTS_DIR=$(WORK)/objects

# STAGE INPUTS
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
export VERILOG_FILES
FLOW_FILES = flow/config.mk constraints/kediri_dce.sdc
SYNTH_INPUTS = $(VERILOG_FILES) flow/synth.tcl $(FLOW_FILES)
FLOORPLAN_INPUTS = flow/outline.tcl flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl flow/pdn.tcl $(FLOW_FILES)
PLACE_INPUTS = flow/pins.tcl flow/scan_chains.tcl flow/scan_trace.tcl flow/post_place.tcl $(FLOW_FILES)
CTS_INPUTS = flow/post_cts.tcl $(FLOW_FILES)

# A stage runs again only when the content of its inputs, the stamp of the
# stage before it or the tools change. Dates play no part.
TOOLS := $(shell (openroad -version; yosys -V) 2>/dev/null | sha256sum | cut -c1-16)
define stage
	@mkdir -p $(STAMPS)
	@for file in $(3); do [ -f $$file ] || { echo "$(1): $$file is missing"; exit 1; }; done
	@key=$$(cat $(2) $(3) | sha256sum | cut -c1-32)-$(TOOLS); \
	if [ -f $(RESULTS)/$(4) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$key" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(STAMPS)/$(1) && $(ORFS) $(5) && echo "$$key" > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth floorplan place cts route final gds report check_floorplan test_check_floorplan ci clean

all: place

synth:
	$(call stage,synth,,$(SYNTH_INPUTS),1_synth.odb,do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth,$(FLOORPLAN_INPUTS),2_floorplan.odb,do-floorplan)

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan,$(PLACE_INPUTS),3_place.odb,do-place)

cts: place
	$(call stage,cts,$(STAMPS)/place,$(CTS_INPUTS),4_cts.odb,do-cts)

route: cts
	@echo "route: detailed routing is not part of this flow yet" && exit 1

final gds: route
	@echo "$@: the final stage is not part of this flow yet" && exit 1

# PLACEMENT REPORT
report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# FLOORPLAN CHECK
check_floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

test_check_floorplan: place
	@for test in tests/cases/check_floorplan_*.tcl; do \
		case=$$(basename $$test .tcl); \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$$case DAMAGE=$(CURDIR)/$$test > /dev/null 2>&1; \
		if grep -q "^FAIL  $${case#check_floorplan_} " $(WORK)/logs/$$case.log; then \
			echo "$$case: fails as it should"; \
		else \
			echo "$$case: the check missed the damage"; exit 1; \
		fi; \
	done

# CI
ci:
	signoff run signoff/kediri_dce.toml --only lock,design,bench --out $(SIGNOFF_OUT)
	$(MAKE) place
	signoff run signoff/kediri_dce.toml --early $(RESULTS)/3_place.odb --out $(SIGNOFF_OUT)-early
	$(MAKE) check_floorplan test_check_floorplan

clean:
	rm -rf $(WORK)
