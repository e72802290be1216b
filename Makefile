# Celadon-FMT build

BUILD = build
THREADS = 4

KIT_DIR = $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR = $(BUILD)/platform/asap7_7m
ROUTER_PLATFORM_DIR = $(BUILD)/platform/asap7_7m_router
SDC_FILE = flow/constraints/celadon_fmt.sdc
RTL_FILES = rtl/fmt_pkg.sv $(filter-out rtl/fmt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NETLIST = $(BUILD)/synth/celadon_fmt.v
PNR = $(BUILD)/pnr

.PHONY: all platform check-stack synth floorplan scan pdn place stitch repair dplace clean \
  vectors model-check power-sources function signoff reset-check scan-check check-floorplan early ci \
  check-netlist
.DELETE_ON_ERROR:

all: dplace

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a hash file that is rewritten only when the md5 of
# its inputs (and of any settings given as text) differs from the last run.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

FORCE:

# Seven-metal platform
# Later stages hash the md5 list of the built platform, so a change to the
# script that leaves its output alone redoes nothing downstream.
KIT_FILES := $(shell find $(KIT_DIR) -type f -o -type l | sort)

platform: $(PLATFORM_DIR).md5

$(PLATFORM_DIR).hash: flow/platform/reduce_stack.tcl scripts/check_stack.tcl $(KIT_FILES) FORCE
	$(call stamp)

$(PLATFORM_DIR).md5: $(PLATFORM_DIR).hash
	tclsh flow/platform/reduce_stack.tcl $(PLATFORM_DIR)
	tclsh scripts/check_stack.tcl $(PLATFORM_DIR)
	cd $(PLATFORM_DIR) && find . -type f | sort | xargs md5sum > $(abspath $@)

# The router's view of the platform, without Pad
$(ROUTER_PLATFORM_DIR).md5: $(PLATFORM_DIR).md5
	tclsh flow/platform/reduce_stack.tcl $(ROUTER_PLATFORM_DIR) -router
	cd $(ROUTER_PLATFORM_DIR) && find . -type f | sort | xargs md5sum > $(abspath $@)

check-stack: platform
	tclsh scripts/check_stack.tcl $(PLATFORM_DIR)

# Synthesis with OpenROAD-flow-scripts
# The platform overwrites DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin and must not be mapped.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/celadon_fmt/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/synth/config.mk) \
  WORK_HOME=$(abspath $(BUILD)/orfs) \
  PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  SDC_FILE=$(abspath $(SDC_FILE)) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

synth: $(NETLIST)

$(BUILD)/synth/synth.hash: $(RTL_FILES) flow/synth/config.mk flow/synth/synth.tcl $(SDC_FILE) $(PLATFORM_DIR).md5 FORCE
	$(call stamp,$(DONT_USE_CELLS))

# Clear the previous run, since ORFS itself follows file dates
$(NETLIST): $(BUILD)/synth/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_RESULTS)/1_2_yosys.sdc $(BUILD)/synth/celadon_fmt.sdc

# Check that synthesis kept the register copies of the RTL
check-netlist: $(NETLIST)
	tclsh scripts/check_register_copies.tcl $(NETLIST)

# Place and route stages, one OpenROAD run each, on the router's view
PNR_COMMON = flow/pnr/libraries.tcl flow/pnr/technology.tcl $(SDC_FILE) $(ROUTER_PLATFORM_DIR).md5
PNR_ENV = PLATFORM_DIR=$(abspath $(ROUTER_PLATFORM_DIR)) RESULTS_DIR=$(abspath $(PNR)) \
  SDC_FILE=$(abspath $(SDC_FILE)) NETLIST=$(abspath $(NETLIST)) THREADS=$(THREADS)
run_stage = env $(PNR_ENV) openroad -no_init -exit -threads $(THREADS) -log $(PNR)/$(1).log flow/pnr/$(1).tcl

floorplan: $(PNR)/1_floorplan.odb
$(PNR)/floorplan.hash: $(NETLIST) flow/pnr/floorplan.tcl flow/pnr/celadon_fmt_pins.def $(PNR_COMMON) FORCE
	$(call stamp)
$(PNR)/1_floorplan.odb: $(PNR)/floorplan.hash
	$(call run_stage,floorplan)

scan: $(PNR)/2_scan.odb
$(PNR)/scan.hash: $(PNR)/1_floorplan.odb flow/pnr/scan.tcl $(PNR_COMMON) FORCE
	$(call stamp)
$(PNR)/2_scan.odb: $(PNR)/scan.hash
	$(call run_stage,scan)

pdn: $(PNR)/3_pdn.odb
$(PNR)/pdn.hash: $(PNR)/2_scan.odb flow/pnr/pdn.tcl $(PNR_COMMON) FORCE
	$(call stamp)
$(PNR)/3_pdn.odb: $(PNR)/pdn.hash
	$(call run_stage,pdn)

place: $(PNR)/4_place.odb
$(PNR)/place.hash: $(PNR)/3_pdn.odb flow/pnr/place.tcl $(PNR_COMMON) FORCE
	$(call stamp)
$(PNR)/4_place.odb: $(PNR)/place.hash
	$(call run_stage,place)

stitch: $(PNR)/5_stitch.odb
$(PNR)/stitch.hash: $(PNR)/4_place.odb flow/pnr/stitch.tcl $(PNR_COMMON) FORCE
	$(call stamp)
$(PNR)/5_stitch.odb: $(PNR)/stitch.hash
	$(call run_stage,stitch)

repair: $(PNR)/6_repair.odb
$(PNR)/repair.hash: $(PNR)/5_stitch.odb flow/pnr/repair.tcl $(PNR_COMMON) FORCE
	$(call stamp)
$(PNR)/6_repair.odb: $(PNR)/repair.hash
	$(call run_stage,repair)

dplace: $(PNR)/7_dplace.odb
$(PNR)/dplace.hash: $(PNR)/6_repair.odb flow/pnr/dplace.tcl $(PNR_COMMON) FORCE
	$(call stamp)
$(PNR)/7_dplace.odb: $(PNR)/dplace.hash
	$(call run_stage,dplace)

# Clock tree, routing and hand-off views
include flow/pnr/backend.mk
include flow/pnr/handoff.mk

# Reference model and vectors
vectors:
	python3 model/celadon_fmt_model.py --self-test --write tests/cases

model-check:
	python3 model/celadon_fmt_model.py --self-test

# Sign-off of the function: bench, coverage and mutants
SIGNOFF_CONFIG = signoff/celadon_fmt_1_2.toml

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_function

# Project checks that sign-off does not make
reset-check:
	tclsh tests/reset/run_reset_xcheck.tcl -work $(abspath $(BUILD))/reset_check

scan-check: $(PNR)/7_dplace.odb
	mkdir -p $(BUILD)/scan_check
	env DATABASE=$(PNR)/7_dplace.odb NETLIST_OUT=$(BUILD)/scan_check/placed.v \
	  openroad -no_init -exit -log $(BUILD)/scan_check/write.log flow/pnr/write_netlist.tcl
	tclsh tests/scan/run_scan_shift.tcl -work $(abspath $(BUILD))/scan_check $(BUILD)/scan_check/placed.v

check-floorplan: $(PNR)/7_dplace.odb
	env $(PNR_ENV) PLACED_DB=$(abspath $(PNR))/7_dplace.odb openroad -no_init -exit -threads $(THREADS) \
	  -log $(PNR)/check_floorplan.log scripts/check_floorplan.tcl

# IR feed points at the package bumps, written from the grid
power-sources: $(PNR)/3_pdn.odb
	env DATABASE=$(PNR)/3_pdn.odb SOURCES_OUT=signoff/power_sources.toml \
	  openroad -no_init -exit -log $(PNR)/bump_sources.log scripts/bump_sources.tcl

# Constraints and taps in every mode on the placed database
early: $(PNR)/7_dplace.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR)/7_dplace.odb -j $(THREADS)

# Release 1.2: the layout, its sign-off, the project's checks on it, and
# its views, read back
# Every part runs even when an earlier one fails, and the target fails if
# any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS =
signoff: backend
	status=0; \
	$(MAKE) --no-print-directory check-backend || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT) || status=1; \
	tclsh tests/reset/run_reset_xcheck.tcl -work $(abspath $(BUILD))/reset_check || status=1; \
	env DATABASE=$(BE)/final.odb NETLIST_OUT=$(BE)/scan_netlist.v \
	  openroad -no_init -exit -log $(BE)/scan_netlist.log flow/pnr/write_netlist.tcl || status=1; \
	tclsh tests/scan/run_scan_shift.tcl -work $(abspath $(BUILD))/scan_check_final $(BE)/scan_netlist.v || status=1; \
	$(MAKE) --no-print-directory readback || status=1; \
	$(MAKE) --no-print-directory reports || status=1; \
	exit $$status

# Continuous integration
ci: model-check check-stack check-netlist function reset-check dplace check-floorplan scan-check early

clean:
	rm -rf $(BUILD)/platform $(BUILD)/synth $(BUILD)/orfs $(PNR)
