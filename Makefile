FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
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
FLOW_FILES = flow/config.mk flow/estimates.tcl constraints/kediri_dce.sdc
SYNTH_INPUTS = $(VERILOG_FILES) flow/synth.tcl $(FLOW_FILES)
FLOORPLAN_INPUTS = flow/outline.tcl flow/floorplan.tcl flow/tapcell.tcl flow/channels.tcl flow/tracks.tcl flow/fastroute.tcl flow/pdn.tcl $(FLOW_FILES)
PLACE_INPUTS = flow/pins.tcl flow/post_global_place.tcl flow/spares.tcl flow/scan_chains.tcl flow/scan_trace.tcl flow/post_place.tcl $(FLOW_FILES)
CTS_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl flow/clock_lib.tcl flow/clock_trunk.tcl flow/clock_trim.tcl $(FLOW_FILES)
GRT_INPUTS = flow/post_global_route.tcl $(FLOW_FILES)
ROUTE_INPUTS = flow/pre_route.tcl flow/route_extract.tcl flow/route_repair.tcl scripts/scale_spef.py $(FLOW_FILES)
ECO_INPUTS = flow/eco.tcl flow/eco_lib.tcl flow/clock_lib.tcl flow/extract.tcl flow/fastroute.tcl scripts/scale_spef.py $(FLOW_FILES)
FINAL_INPUTS = $(FLOW_FILES)

# A stage runs again only when the content of its inputs, the stamp of the
# stage before it or the tools change. Dates play no part.
TOOLS := $(shell (openroad -version; yosys -V) 2>/dev/null | sha256sum | cut -c1-16)
# The same for a stage that runs a command of its own: name, stamps before
# it, inputs, result file and command.
define stamped
	@mkdir -p $(STAMPS)
	@for file in $(3); do [ -f $$file ] || { echo "$(1): $$file is missing"; exit 1; }; done
	@key=$$(cat $(2) $(3) | sha256sum | cut -c1-32)-$(TOOLS); \
	if [ -f $(4) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$key" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(STAMPS)/$(1) && $(5) && echo "$$key" > $(STAMPS)/$(1); \
	fi
endef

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

.PHONY: all synth floorplan place cts grt route eco final gds report rc_fit picture check_floorplan test_check_floorplan clock_report test_clock_report clock_map ci clean

all: place

synth:
	$(call stage,synth,,$(SYNTH_INPUTS),1_synth.odb,do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth,$(FLOORPLAN_INPUTS),2_floorplan.odb,do-floorplan)

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan,$(PLACE_INPUTS),3_place.odb,do-place)

cts: place
	$(call stage,cts,$(STAMPS)/place,$(CTS_INPUTS),4_cts.odb,do-cts)

grt: cts
	$(call stage,grt,$(STAMPS)/cts,$(GRT_INPUTS),5_1_grt.odb,do-5_1_grt)

route: grt
	$(call stage,route,$(STAMPS)/grt,$(ROUTE_INPUTS),5_route.odb,do-5_2_route \
		&& cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_unrepaired.odb \
		&& $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_2_route_extract \
		&& $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair \
		&& $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc \
		&& cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_route_pre_eco.odb \
		&& cp $(RESULTS)/5_route.sdc $(RESULTS)/5_4_route_pre_eco.sdc)

# The last repair on the routed database starts from the route stage's copy
# and writes 5_route.odb again, so that it can run again on its own.
eco: route
	$(call stage,eco,$(STAMPS)/route,$(ECO_INPUTS),5_route.odb,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

final gds: eco
	$(call stage,final,$(STAMPS)/eco,$(FINAL_INPUTS),6_final.gds,do-finish do-gds)

# PLACEMENT REPORT
report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# WIRE RC FIT
# Per-layer values for flow/estimates.tcl from the routed wires and their
# extraction, before the repair after routing.
rc_fit:
	RC_ODB=$(RESULTS)/5_2_route_unrepaired.odb RC_LENGTHS=$(WORK)/wire_lengths.csv \
		openroad -no_init -exit scripts/wire_lengths.tcl > $(WORK)/logs/wire_lengths.log
	python3 scripts/fit_rc.py $(WORK)/wire_lengths.csv $(RESULTS)/5_2_route.spef

# LAYOUT PICTURE
# The routing layers of the final GDS, as committed to runs/.
PICTURE ?= $(WORK)/final.png

picture: final
	$(PYTHON_EXE) scripts/layout_picture.py $(RESULTS)/6_final.gds $(PICTURE) --width 700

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

# CLOCK TREE REPORT
# On the final layout once there is one, else on the tree. On the global
# route with CLOCK_ODB=$(RESULTS)/5_1_grt.odb CLOCK_PARASITICS=global_routing.
CLOCK_ODB ?= $(if $(wildcard $(RESULTS)/6_final.odb),$(RESULTS)/6_final.odb,$(RESULTS)/4_cts.odb)
CLOCK_PARASITICS ?= placement

clock_report: cts
	@failed=0; for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$mode \
			CLOCK_MODE=$$mode CLOCK_ODB=$(CLOCK_ODB) CLOCK_PARASITICS=$(CLOCK_PARASITICS) || failed=1; \
	done; exit $$failed

# CLOCK LATENCY MAP
# Arrival of every clk_core sink by group, unit and region, with a picture
# of the tree over the floorplan.
CLOCK_MAP ?= $(WORK)/clock_map

clock_map: cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_map.tcl RUN_LOG_NAME_STEM=clock_map \
		CLOCK_ODB=$(CLOCK_ODB) CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_MAP_DIR=$(CLOCK_MAP) > /dev/null
	$(PYTHON_EXE) scripts/clock_map.py $(CLOCK_MAP) --png $(CLOCK_MAP)/map.png | tee $(CLOCK_MAP)/summary.txt

test_clock_report: cts
	@for test in tests/cases/clock_report_*.tcl; do \
		case=$$(basename $$test .tcl); \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$$case \
			CLOCK_MODE=func CLOCK_ODB=$(CLOCK_ODB) DAMAGE=$(CURDIR)/$$test > /dev/null 2>&1; \
		if grep -q "^FAIL  $${case#clock_report_} " $(WORK)/logs/$$case.log; then \
			echo "$$case: fails as it should"; \
		else \
			echo "$$case: the report missed the damage"; exit 1; \
		fi; \
	done

# CI
ci:
	signoff run signoff/kediri_dce.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)
	$(MAKE) place
	signoff run signoff/kediri_dce.toml --early $(RESULTS)/3_place.odb --out $(SIGNOFF_OUT)-early
	$(MAKE) check_floorplan test_check_floorplan
	$(MAKE) scan_shift test_scan_shift
	$(MAKE) fsm test_fsm xcheck test_xcheck
	$(MAKE) test_bench

clean:
	rm -rf $(WORK)

# OWN CHECKS
.PHONY: fsm test_fsm test_bench mutant_proofs test_mutant_proofs scan_shift test_scan_shift xcheck test_xcheck check_layout test_check_layout signoff power_sources

fsm:
	bash formal/run_fsm.sh

test_fsm:
	@if bash formal/run_fsm.sh tests/cases/fsm_default_holds > build/fsm_default_holds.log 2>&1; then \
		echo "fsm_default_holds: the check missed the damage"; exit 1; \
	elif grep -q " rtl .*FAIL" build/fsm_default_holds.log; then \
		echo "fsm_default_holds: fails as it should"; \
	else \
		echo "fsm_default_holds: the check could not run"; exit 1; \
	fi

# Faults that the bench must catch: each case of tests/cases/bench_*.patch
# changes one line of a copy of the RTL, and the run that it names must fail
# with the error that it names.
FAULT_WORK ?= build/fault_bench

test_bench:
	python3 scripts/fault_bench.py --design design.json --work $(FAULT_WORK) $(sort $(wildcard tests/cases/bench_*.patch))

# Equivalence proofs of the surviving mutants, outside CI since they take
# about ten minutes.
MUTANT_WORK ?= build/mutant_proofs

mutant_proofs:
	python3 formal/mutants/run_mutants.py --work $(MUTANT_WORK)

test_mutant_proofs:
	@mkdir -p $(MUTANT_WORK)
	@if python3 formal/mutants/run_mutants.py --only lookahead_flush --patch tests/cases/mutant_proof_flush_inverted.patch \
		--work $(MUTANT_WORK)/damage > $(MUTANT_WORK)/mutant_proof_flush_inverted.log 2>&1; then \
		echo "mutant_proof_flush_inverted: the proof missed the damage"; exit 1; \
	elif grep -q "^lookahead_flush .* FAIL " $(MUTANT_WORK)/mutant_proof_flush_inverted.log; then \
		echo "mutant_proof_flush_inverted: fails as it should"; \
	else \
		echo "mutant_proof_flush_inverted: the proof could not run"; exit 1; \
	fi

# The scan shift runs on the final netlist once there is one.
SCAN_ODB ?= $(if $(wildcard $(RESULTS)/6_final.odb),$(RESULTS)/6_final.odb,$(RESULTS)/3_place.odb)

scan_shift: place
	python3 scripts/scan_shift.py --odb $(SCAN_ODB)

test_scan_shift: place
	@for test in tests/cases/scan_shift_*.tcl; do \
		case=$$(basename $$test .tcl); \
		python3 scripts/scan_shift.py --odb $(RESULTS)/3_place.odb --damage $$test --work build/$$case > build/$$case.log 2>&1; \
		if tail -1 build/$$case.log | grep -q "FAIL$$" && ! grep -q "could not run" build/$$case.log; then \
			echo "$$case: fails as it should"; \
		else \
			echo "$$case: the check missed the damage"; exit 1; \
		fi; \
	done

xcheck:
	python3 scripts/xcheck.py

test_xcheck:
	@for test in tests/cases/xcheck_*/; do \
		case=$$(basename $$test); \
		python3 scripts/xcheck.py --rtl $$test --work build/$$case > build/$$case.log 2>&1; \
		if tail -1 build/$$case.log | grep -q "FAIL$$" && ! grep -q "could not run" build/$$case.log; then \
			echo "$$case: fails as it should"; \
		else \
			echo "$$case: the check missed the damage"; exit 1; \
		fi; \
	done

# FINAL LAYOUT CHECK
# The floorplan check on the final database, and the GDS kept off TopMetal2.
check_layout: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_layout LAYOUT_ODB=6_final.odb
	$(PYTHON_EXE) scripts/check_gds.py --gds $(RESULTS)/6_final.gds

test_check_layout: final
	@for test in tests/cases/check_layout_*.tcl; do \
		case=$$(basename $$test .tcl); \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$$case \
			LAYOUT_ODB=6_final.odb DAMAGE=$(CURDIR)/$$test > /dev/null 2>&1; \
		if grep -q "^FAIL  $${case#check_layout_} " $(WORK)/logs/$$case.log; then \
			echo "$$case: fails as it should"; \
		else \
			echo "$$case: the check missed the damage"; exit 1; \
		fi; \
	done
	@mkdir -p build
	@$(PYTHON_EXE) scripts/check_gds.py --gds $(RESULTS)/6_final.gds \
		--damage tests/cases/check_gds_top_metal2.py > build/check_gds_top_metal2.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q "^FAIL  top_metal2_gds .* on TopMetal2" build/check_gds_top_metal2.log; then \
		echo "check_gds_top_metal2: fails as it should"; \
	else \
		echo "check_gds_top_metal2: the check missed the damage"; exit 1; \
	fi

# SPARE CELLS CHECK
# The spares of a layout held to the plan, by default on the final layout,
# with the cluster names from the placed layout. Each cluster is made as a
# block of about 20 by 15 um that legalization spreads. On the placed A0
# layout the worst cell lay 38.5 um from its cluster's middle and every
# middle inside its square, so the limits are 50 um and 20 um. The reach
# bound is the placement rule's KD_SPARE_REACH plus the spread limit, since
# the rule measures from the cluster's place at global placement.
SPARES_ODB ?= 6_final.odb
SPARES_PLAN_ODB ?= $(RESULTS)/3_place.odb
SPARES_SPREAD ?= 50
SPARES_SQUARE_MARGIN ?= 20
SPARES_REACH ?= 400
export SPARES_SPREAD SPARES_SQUARE_MARGIN SPARES_REACH SPARES_PLAN_ODB
SPARES_BUILD = $(if $(filter 6_final.odb,$(SPARES_ODB)),final)
CHECK_SPARES = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_spares.tcl SPARES_ODB=$(SPARES_ODB)

.PHONY: check_spares test_check_spares

check_spares: $(SPARES_BUILD)
	$(CHECK_SPARES) RUN_LOG_NAME_STEM=check_spares

test_check_spares: $(SPARES_BUILD)
	@for test in tests/cases/check_spares_*.tcl; do \
		case=$$(basename $$test .tcl); \
		$(CHECK_SPARES) RUN_LOG_NAME_STEM=$$case DAMAGE=$(CURDIR)/$$test > /dev/null 2>&1; \
		if grep -q "^FAIL  $${case#check_spares_} " $(WORK)/logs/$$case.log \
			&& grep -q "^check_spares on .* [1-9][0-9]* failed$$" $(WORK)/logs/$$case.log; then \
			echo "$$case: fails as it should"; \
		else \
			echo "$$case: the check missed the damage"; exit 1; \
		fi; \
	done

# FREE SPARES NEAR A POINT
# For example make spares_near SPARES_AT="1400 650" SPARES_ODB=<6_final.odb>
SPARES_AT ?= 0 0
SPARES_COUNT ?= 30

.PHONY: spares_near

spares_near:
	@SPARES_AT="$(SPARES_AT)" SPARES_COUNT=$(SPARES_COUNT) SPARES_ODB=$(abspath $(if $(filter 6_final.odb,$(SPARES_ODB)),$(RESULTS)/6_final.odb,$(SPARES_ODB))) \
		openroad -no_init -exit scripts/spares_near.tcl 2>&1 | grep -v "^OpenROAD\|^Features\|license"

# SPARE MAP
# The clusters over the floorplan as a picture, for example
# make spare_map SPARES_ODB=<6_final.odb> SPARE_MAP=runs/spares_twentieth.png
SPARE_MAP ?= $(WORK)/spares.png

.PHONY: spare_map

spare_map:
	@mkdir -p $(WORK)
	SPARES_ODB=$(abspath $(if $(filter 6_final.odb,$(SPARES_ODB)),$(RESULTS)/6_final.odb,$(SPARES_ODB))) SPARES_CSV=$(WORK)/spares.csv \
		openroad -no_init -exit scripts/spare_map.tcl > /dev/null
	$(PYTHON_EXE) scripts/spare_map.py $(WORK)/spares.csv $(SPARE_MAP)

# CELL COUNT BY KIND
# For example make cell_kinds KINDS_ODB=<6_final.odb>, with the synthesized
# database beside it.
.PHONY: cell_kinds

KINDS_ODB ?= 6_final.odb

cell_kinds: $(if $(filter 6_final.odb,$(KINDS_ODB)),final)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/cell_kinds.tcl RUN_LOG_NAME_STEM=cell_kinds KINDS_ODB=$(KINDS_ODB)

# SIGN-OFF
# Builds A0, A1 and Revision B to GDS, each once, and runs the sign-off
# command and the own checks on each. A0's sign-off and checks start as soon
# as A0 is built and run while A1 and Revision B build, and each stepping's
# sign-off starts when its GDS exists. RECORD=--record renews
# runs/signoff.csv.
SIGNOFF_FULL ?= $(CURDIR)/build/signoff-full
A1_ODB_BUILT = $(A1)/results/6_final.odb
REVB_ODB_BUILT = $(REVB)/results/6_final.odb

# Every check runs even when an earlier one fails, and the target fails at
# the end if any did.
SIGNOFF_CHECKS = check_layout test_check_layout clock_report test_clock_report scan_shift test_scan_shift \
	fsm test_fsm xcheck test_xcheck xcheck_netlist test_xcheck_netlist views test_views \
	check_spares test_check_spares cell_kinds
A1_CHECKS = "a1_changes" "clock_report CLOCK_ODB=$(A1_ODB_BUILT)" "clock_compare REVB_ODB=$(A1_ODB_BUILT) CLOCK_COMPARE_REPORT=$(A1)/clock_compare.txt" \
	"check_spares SPARES_ODB=$(A1_ODB_BUILT)" "scan_shift SCAN_ODB=$(A1_ODB_BUILT)" "xcheck_netlist NETLIST=$(A1)/results/6_final.v" \
	"views VIEW_RESULTS=$(A1)/results VIEW_OUT=$(CURDIR)/build/views/a1" "a1_bench"
REVB_CHECKS = "clock_compare REVB_ODB=$(REVB_ODB_BUILT)" "test_clock_compare" \
	"scan_shift SCAN_ODB=$(REVB_ODB_BUILT)" "xcheck_netlist NETLIST=$(REVB)/results/6_final.v" \
	"views VIEW_RESULTS=$(REVB)/results VIEW_SDC=$(CURDIR)/constraints/kediri_dce_revb.sdc VIEW_OUT=$(CURDIR)/build/views/revb"
SIGNOFF_FAILED = $(CURDIR)/build/signoff-failed.txt

signoff: final
	@rm -f $(SIGNOFF_FAILED); mkdir -p build; pids=""; \
	start() { name=$$1; shift; signoff run "$$@" $(RECORD) > build/$$name.signoff.log 2>&1 & pids="$$pids $$!:$$name"; }; \
	checks() { for check in "$$@"; do $(MAKE) --no-print-directory $$check || echo "$${check%% *}" >> $(SIGNOFF_FAILED); done; }; \
	start kediri_dce signoff/kediri_dce.toml --out $(SIGNOFF_FULL); \
	checks $(SIGNOFF_CHECKS) > build/signoff-checks-a0.log 2>&1 & a0_checks=$$!; \
	if $(MAKE) --no-print-directory a1_final; then \
		start kediri_dce_a1 signoff/kediri_dce_a1.toml -D base=$(BASE_A0) --out $(CURDIR)/build/signoff-a1; \
	else echo a1_final >> $(SIGNOFF_FAILED); fi; \
	if $(MAKE) --no-print-directory revb_final; then \
		start kediri_dce_revb signoff/kediri_dce_revb.toml -D base=$(BASE) --out $(CURDIR)/build/signoff-revb; \
	else echo revb_final >> $(SIGNOFF_FAILED); fi; \
	wait $$a0_checks; cat build/signoff-checks-a0.log; \
	checks $(A1_CHECKS) $(REVB_CHECKS); \
	for entry in $$pids; do \
		wait $${entry%%:*} || echo "signoff $${entry##*:}" >> $(SIGNOFF_FAILED); \
		tail -3 build/$${entry##*:}.signoff.log; \
	done; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi; \
	echo "signoff: every sign-off and own check passed"

# FEED POINTS
# Writes the feed points that the [power] table of the sign-off configuration
# holds, from the floorplan's straps.
power_sources: floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/power_sources.tcl RUN_LOG_NAME_STEM=power_sources POWER_SOURCES=$(WORK)/power_sources.toml

# WORKLOAD POWER
# Power at the typical corner on the sustained workload and on the credits
# test while staging holds the pipeline, each with the clock network's share,
# for example make power_workloads POWER_ODB=<6_final.odb> POWER_SPEF=<6_final.spef>
.PHONY: power_workloads test_power_workloads

POWER_ODB ?= $(RESULTS)/6_final.odb
POWER_SPEF ?= $(RESULTS)/6_final.spef
POWER_WORK ?= $(CURDIR)/build/power_workloads
POWER_REPORT ?= $(CURDIR)/build/power_workloads.txt
POWER_WORKLOADS = python3 scripts/power_workloads.py --odb $(POWER_ODB) --spef $(POWER_SPEF) --work $(POWER_WORK)

power_workloads:
	$(POWER_WORKLOADS) --report $(POWER_REPORT)

# The case puts a window after the end of its test. The simulation build of
# power_workloads is reused while the netlist is the same.
test_power_workloads:
	@mkdir -p $(POWER_WORK)
	@for test in tests/cases/power_workloads_*.json; do \
		case=$$(basename $$test .json); \
		$(POWER_WORKLOADS) --windows $$test --report $(POWER_WORK)/$$case.txt > $(POWER_WORK)/$$case.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 1 ] && tail -1 $(POWER_WORK)/$$case.log | grep -q "before the window's end.*FAIL$$"; then \
			echo "$$case: fails as it should"; \
		else \
			echo "$$case: the check missed the damage"; exit 1; \
		fi; \
	done

# CLOCK TREE COMPARISON
# Every clock cell and clock net of Revision B against the base, for example
# make clock_compare BASE_ODB=<base 6_final.odb> REVB_ODB=<revision 6_final.odb>
.PHONY: clock_compare test_clock_compare

BASE_ODB ?= $(RESULTS)/6_final.odb
CLOCK_COMPARE_REPORT ?= $(CURDIR)/build/clock_compare.txt
COMPARE_CLOCKS = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/compare_clock_trees.tcl CLOCK_BASE_ODB=$(BASE_ODB)

clock_compare:
	@[ -n "$(REVB_ODB)" ] || { echo "clock_compare: name the revision's database with REVB_ODB"; exit 1; }
	$(COMPARE_CLOCKS) RUN_LOG_NAME_STEM=clock_compare CLOCK_REVB_ODB=$(REVB_ODB) CLOCK_COMPARE_REPORT=$(CLOCK_COMPARE_REPORT)

# The base against itself must pass, and against each damaged copy must fail
# with the difference that the case is named after.
test_clock_compare:
	@mkdir -p build
	@if $(COMPARE_CLOCKS) RUN_LOG_NAME_STEM=clock_compare_same CLOCK_REVB_ODB=$(BASE_ODB) \
			CLOCK_COMPARE_REPORT=$(CURDIR)/build/clock_compare_same.txt > /dev/null 2>&1 \
		&& grep -q "^compare_clock_trees: 0 differences" build/clock_compare_same.txt; then \
		echo "clock_compare_same: passes as it should"; \
	else \
		echo "clock_compare_same: the base differs from itself or the comparison could not run"; exit 1; \
	fi
	@for test in tests/cases/clock_compare_*.tcl; do \
		case=$$(basename $$test .tcl); \
		$(COMPARE_CLOCKS) RUN_LOG_NAME_STEM=$$case CLOCK_REVB_ODB=$(BASE_ODB) \
			CLOCK_COMPARE_REPORT=$(CURDIR)/build/$$case.txt DAMAGE=$(CURDIR)/$$test > /dev/null 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -q "^FAIL  $${case#clock_compare_} " build/$$case.txt \
			&& grep -q "^compare_clock_trees: [1-9][0-9]* differences" build/$$case.txt; then \
			echo "$$case: fails as it should"; \
		else \
			echo "$$case: the comparison missed the damage"; exit 1; \
		fi; \
	done

# HAND-OFF VIEWS
# One revision at a time from its final database, for example
# make views VIEW_RESULTS=<results dir> VIEW_SDC=<sdc> VIEW_OUT=build/views/revb
.PHONY: views check_views test_views

VIEW_RESULTS ?= $(RESULTS)
VIEW_SDC ?= $(CURDIR)/constraints/kediri_dce.sdc
VIEW_OUT ?= $(CURDIR)/build/views/base
VIEW_DIR = $(abspath $(VIEW_OUT))
VIEW_ODB = $(abspath $(VIEW_RESULTS))/6_final.odb
VIEW = $(ORFS) run VIEW_ODB=$(VIEW_ODB) VIEW_OUT=$(VIEW_DIR) LOG_DIR=$(VIEW_DIR)/logs

# sta runs in place of openroad, so that it gets the flow's library lists.
VIEW_STA = $(VIEW) OPENROAD_EXE=$(shell command -v sta)

views:
	@for file in $(VIEW_ODB) $(VIEW_RESULTS)/6_final.gds $(VIEW_SDC); do \
		[ -f $$file ] || { echo "views: $$file is missing"; exit 1; }; \
	done
	@if grep -q 'set_driving_cell.*\\$$' $(VIEW_SDC); then echo "views: a set_driving_cell line of $(VIEW_SDC) goes on"; exit 1; fi
	mkdir -p $(VIEW_DIR)/logs
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/kediri_dce.gds
	{ echo "# Made by make views from $(VIEW_SDC) without its set_driving_cell lines"; \
		grep -v '^[[:space:]]*set_driving_cell' $(VIEW_SDC); } > $(VIEW_DIR)/kediri_dce_models.sdc
	$(VIEW) RUN_SCRIPT=$(CURDIR)/scripts/view_abstract.tcl RUN_LOG_NAME_STEM=abstract
	for corner in slow typ fast; do \
		$(VIEW) RUN_SCRIPT=$(CURDIR)/scripts/view_corner.tcl RUN_LOG_NAME_STEM=corner_$$corner \
			VIEW_CORNER=$$corner VIEW_TIMING_SDC=$(VIEW_DIR)/kediri_dce_models.sdc || exit 1; \
	done
	for mode in func shift; do \
		$(VIEW) RUN_SCRIPT=$(CURDIR)/scripts/view_mode.tcl RUN_LOG_NAME_STEM=mode_$$mode \
			VIEW_MODE=$$mode VIEW_SDC=$(abspath $(VIEW_SDC)) || exit 1; \
	done
	$(MAKE) --no-print-directory check_views VIEW_RESULTS=$(VIEW_RESULTS)

# The abstract against the final layout, each Liberty model alone in sta
# against the abstract, each mode's SDC on the netlist in sta, and each
# corner's SPEF against sign-off's parasitics by the clock arrival at the
# port registers, one corner a session.
check_views:
	@failed=0; rm -f $(VIEW_DIR)/logs/timing_*.log; \
	$(VIEW) RUN_SCRIPT=$(CURDIR)/scripts/view_check_lef.tcl RUN_LOG_NAME_STEM=check_lef \
		> /dev/null 2>&1 || failed=1; \
	$(VIEW_STA) RUN_SCRIPT=$(CURDIR)/scripts/view_check_liberty.tcl RUN_LOG_NAME_STEM=check_liberty \
		> /dev/null 2>&1 || failed=1; \
	for mode in func shift; do \
		$(VIEW_STA) RUN_SCRIPT=$(CURDIR)/scripts/view_check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_$$mode \
			VIEW_MODE=$$mode > /dev/null 2>&1 || failed=1; \
	done; \
	for corner in slow typ fast; do \
		for basis in signoff view; do \
			$(VIEW) RUN_SCRIPT=$(CURDIR)/scripts/view_check_timing.tcl RUN_LOG_NAME_STEM=timing_$${basis}_$$corner \
				VIEW_CORNER=$$corner VIEW_CHECK_BASIS=$$basis VIEW_TIMING_SDC=$(VIEW_DIR)/kediri_dce_models.sdc \
				> /dev/null 2>&1 || { failed=1; break; }; \
		done; \
	done; \
	cat $(VIEW_DIR)/logs/check_lef.log $(VIEW_DIR)/logs/check_liberty.log \
		$(VIEW_DIR)/logs/check_sdc_func.log $(VIEW_DIR)/logs/check_sdc_shift.log \
		$(VIEW_DIR)/logs/timing_view_*.log | grep -E "^(pass|FAIL)  "; \
	if [ $$failed -ne 0 ]; then echo "check_views: FAIL"; exit 1; fi; \
	echo "check_views: pass"

# Each case damages a copy of the views, and the check named after the case
# must fail on it.
test_views:
	@for test in tests/cases/views_*.tcl; do \
		case=$$(basename $$test .tcl); \
		rm -rf build/$$case && mkdir -p build/$$case && \
		cp $(VIEW_DIR)/kediri_dce.lef $(VIEW_DIR)/kediri_dce.v $(VIEW_DIR)/kediri_dce_*.lib \
			$(VIEW_DIR)/kediri_dce_func.sdc $(VIEW_DIR)/kediri_dce_shift.sdc \
			$(VIEW_DIR)/kediri_dce_models.sdc $(VIEW_DIR)/kediri_dce_*.spef build/$$case/ && \
		tclsh $$test build/$$case || { echo "$$case: the damage could not be applied"; exit 1; }; \
		$(MAKE) --no-print-directory check_views VIEW_RESULTS=$(VIEW_RESULTS) VIEW_OUT=build/$$case > build/$$case.log 2>&1; \
		if grep -q "^FAIL  $${case#views_} " build/$$case.log && grep -q "^check_views: FAIL" build/$$case.log; then \
			echo "$$case: fails as it should"; \
		else \
			echo "$$case: the check missed the damage"; exit 1; \
		fi; \
	done

# REVISION A1
# The dwell floor in metal only, on the base's final database. A1's RTL,
# bench and model are the base's with the patches of eco/a1 applied to a
# copy in build/a1/source, which A1's design description names.
A1 = $(CURDIR)/build/a1
A1_SOURCE = $(A1)/source
A1_PATCHES = eco/a1/rtl.patch eco/a1/bench.patch
A1_SDC = $(CURDIR)/constraints/kediri_dce.sdc
A1_VERILOG = $(addprefix $(A1_SOURCE)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
SOURCE_FILES = design.json $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
A1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(A1) \
	RESULTS_DIR=$(A1)/results \
	LOG_DIR=$(A1)/logs \
	REPORTS_DIR=$(A1)/reports \
	OBJECTS_DIR=$(A1)/objects
A1_SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(A1)/synth \
	RESULTS_DIR=$(A1)/synth/results \
	LOG_DIR=$(A1)/synth/logs \
	REPORTS_DIR=$(A1)/synth/reports \
	OBJECTS_DIR=$(A1)/synth/objects \
	VERILOG_FILES="$(A1_VERILOG)"
A1_ECO_INPUTS = eco/a1/dwell_floor.tcl flow/eco_lib.tcl flow/extract.tcl flow/fastroute.tcl scripts/scale_spef.py $(A1_SDC) $(FLOW_FILES)

.PHONY: a1 a1_source a1_synth a1_changes a1_eco a1_final a1_signoff a1_bench

a1: a1_final

a1_source:
	$(call stamped,a1_source,,$(SOURCE_FILES) $(A1_PATCHES) eco/a1/design.py,$(A1_SOURCE)/design.json, \
		rm -rf $(A1_SOURCE) && mkdir -p $(A1_SOURCE) && cp -r rtl tb model $(A1_SOURCE)/ \
		&& for patch in $(A1_PATCHES); do patch -d $(A1_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done \
		&& python3 eco/a1/design.py design.json build/a1/source > $(A1_SOURCE)/design.json)

# Keyed on A1's RTL alone, so that a change of the bench leaves the
# synthesis and the layout built on it as they are.
a1_synth: a1_source
	$(call stamped,a1_synth,,$(A1_VERILOG) flow/synth.tcl $(FLOW_FILES),$(A1)/synth/results/1_2_yosys.v, \
		$(A1_SYNTH_ORFS) do-yosys)

# BASE_A0 names the database that A1 is made on, by default this checkout's
# own, which it builds first.
BASE_A0 ?= $(RESULTS)
A1_BASE_BUILD = $(if $(filter $(abspath $(RESULTS)),$(abspath $(BASE_A0))),final)

a1_eco: $(A1_BASE_BUILD) a1_synth
	@for file in 6_final.odb 6_final.spef; do [ -f $(BASE_A0)/$$file ] || { echo "a1: $(BASE_A0)/$$file is missing"; exit 1; }; done
	$(call stamped,a1_eco,$(if $(A1_BASE_BUILD),$(STAMPS)/final) $(STAMPS)/a1_synth,$(A1_ECO_INPUTS),$(A1)/results/5_route.odb, \
		rm -rf $(A1)/results $(A1)/logs $(A1)/reports && mkdir -p $(A1)/results \
		&& $(A1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/a1/dwell_floor.tcl RUN_LOG_NAME_STEM=a1 \
			A1_BASE=$(abspath $(BASE_A0)) A1_SDC_FILE=$(A1_SDC) A1_REPORT=$(A1)/a1_changes.txt)

a1_final: a1_eco
	$(call stamped,a1_final,$(STAMPS)/a1_eco,$(FINAL_INPUTS),$(A1)/results/6_final.gds,$(A1_ORFS) do-finish do-gds)

# A1's bench runs of its fixes on A0's RTL, where each must fail with the
# error that its fix mends, and on A1's, where each must pass.
A1_BENCH_RUNS = "dwell_floor:servo_speed_step changed" \
	"reset_ports:fmt_tvalid changed to 0" \
	"reset_status:servo_status\[1\] is 0, staging must show empty"

a1_bench: a1_source
	rm -rf $(A1)/a0_bench && mkdir -p $(A1)/a0_bench && cp -r rtl tb model $(A1)/a0_bench/
	patch -d $(A1)/a0_bench -p1 --quiet --no-backup-if-mismatch < eco/a1/bench.patch
	python3 scripts/a1_bench.py --design design.json --a0 $(A1)/a0_bench --a1 $(A1_SOURCE) --work $(A1)/a1_bench $(A1_BENCH_RUNS)

# Registers and named nets of the base's synthesis that A1's synthesis
# does not match, from a pairwise proof of the two netlists by name.
a1_changes: a1_synth synth
	@mkdir -p $(A1)/changes
	CHANGED_BEFORE=$(RESULTS)/1_2_yosys.v CHANGED_AFTER=$(A1)/synth/results/1_2_yosys.v CHANGED_TOP=kediri_dce \
		CHANGED_MACROS="$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")" \
		CHANGED_WORK=$(A1)/changes CHANGED_REPORT=$(A1)/changes/status.txt \
		yosys -c scripts/changed_registers.tcl > $(A1)/changes/yosys.log 2>&1
	@grep -q "^  Of those cells" $(A1)/changes/status.txt || { echo "a1_changes: the comparison did not finish"; exit 1; }
	@grep "Of those cells" $(A1)/changes/status.txt
	@sed -n 's/.*Unproven \$$equiv [^ ]* \\\(.*\)_gold .*/\1/p' $(A1)/changes/status.txt | tee $(A1)/changes/registers.txt

a1_signoff: a1_final
	signoff run signoff/kediri_dce_a1.toml -D base=$(BASE_A0) --out $(CURDIR)/build/signoff-a1 $(RECORD)

# REVISION B
# The ECO runs on A1's final database in BASE, by default this checkout's
# own, which it builds first. Its results go to build/revb.
BASE ?= $(A1)/results
REVB = $(CURDIR)/build/revb
REVB_SDC = $(CURDIR)/constraints/kediri_dce_revb.sdc
REVB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(REVB) \
	RESULTS_DIR=$(REVB)/results \
	LOG_DIR=$(REVB)/logs \
	REPORTS_DIR=$(REVB)/reports \
	OBJECTS_DIR=$(REVB)/objects
REVB_BASE_BUILD = $(if $(filter $(abspath $(A1)/results),$(abspath $(BASE))),a1_final)
REVB_INPUTS = eco/revb.tcl flow/eco_lib.tcl flow/extract.tcl flow/fastroute.tcl scripts/scale_spef.py $(REVB_SDC) $(FLOW_FILES)

.PHONY: revb revb_eco revb_final revb_timing revb_signoff

revb: revb_final
	$(MAKE) revb_timing

revb_eco: $(REVB_BASE_BUILD)
	@for file in 6_final.odb 6_final.spef; do [ -f $(BASE)/$$file ] || { echo "revb: $(BASE)/$$file is missing"; exit 1; }; done
	$(call stamped,revb_eco,$(if $(REVB_BASE_BUILD),$(STAMPS)/a1_final),$(REVB_INPUTS),$(REVB)/results/5_route.odb, \
		rm -rf $(REVB) && $(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb.tcl RUN_LOG_NAME_STEM=revb \
			REVB_BASE=$(abspath $(BASE)) REVB_SDC_FILE=$(REVB_SDC) REVB_REPORT=$(REVB)/revb_cells.txt)

revb_final: revb_eco
	$(call stamped,revb_final,$(STAMPS)/revb_eco,$(FINAL_INPUTS),$(REVB)/results/6_final.gds,$(REVB_ORFS) do-finish do-gds)

# Worst slack of the base and of the ECO, both with Revision B's constraints
# and each with its own extracted parasitics.
revb_timing:
	@rm -f $(REVB)/revb_timing.txt
	@for stage in $(abspath $(BASE)) $(REVB)/results; do \
		$(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb_timing.tcl RUN_LOG_NAME_STEM=revb_timing \
			REVB_TIMING_DIR=$$stage REVB_SDC_FILE=$(REVB_SDC) >> $(REVB)/revb_timing.log 2>&1 || exit 1; \
		grep "^slack " $(REVB)/logs/revb_timing.log >> $(REVB)/revb_timing.txt || exit 1; \
	done; cat $(REVB)/revb_timing.txt

revb_signoff: revb_final
	signoff run signoff/kediri_dce_revb.toml -D base=$(BASE) --out $(CURDIR)/build/signoff-revb $(RECORD)

# FOUR-STATE NETLIST CHECK
# The xcheck testbench on a final netlist, for example
# make xcheck_netlist NETLIST=<6_final.v>
.PHONY: xcheck_netlist test_xcheck_netlist

NETLIST ?= $(RESULTS)/6_final.v

xcheck_netlist:
	python3 scripts/xcheck.py --netlist $(NETLIST) --work build/xcheck_netlist

# Each case writes a damaged copy of the netlist and names the port that it
# spoils. The check must fail with that port among its unknowns.
test_xcheck_netlist:
	@for test in tests/cases/xcheck_netlist_*.py; do \
		case=$$(basename $$test .py); \
		mkdir -p build/$$case; \
		if ! port=$$(python3 $$test $(NETLIST) build/$$case/damaged.v); then \
			echo "$$case: the damage could not be made"; exit 1; \
		fi; \
		python3 scripts/xcheck.py --netlist build/$$case/damaged.v --work build/$$case > build/$$case.log 2>&1; \
		if tail -1 build/$$case.log | grep -q "FAIL$$" && ! grep -q "could not run" build/$$case.log \
			&& grep -q "^unknown $$port " build/$$case.log; then \
			echo "$$case: fails as it should"; \
		else \
			echo "$$case: the check missed the damage"; exit 1; \
		fi; \
	done
