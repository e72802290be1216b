# Hand-off views, their read-back and the completion reports

MODE_NAMES = func shift
CONSTRAINTS_DIR = flow/constraints
READBACK = $(BE)/readback
REPORTS = $(BUILD)/reports
SIGNOFF_OUT = $(BUILD)/signoff_1_2

.PHONY: mode-sdc readback reports

# One SDC per mode, written from the final database
views: mode-sdc
mode-sdc: $(foreach mode,$(MODE_NAMES),$(BE)/celadon_fmt_$(mode).sdc)
$(BE)/celadon_fmt_%.sdc: $(BE)/final.odb scripts/write_mode_sdc.tcl $(CONSTRAINTS_DIR)/%.sdc
	env $(VIEW_ENV) MODE_SDC=$(abspath $(CONSTRAINTS_DIR)/$*.sdc) SDC_OUT=$(abspath $@) \
	  openroad -no_init -exit -threads $(THREADS) -log $(BE)/mode_sdc_$*.log scripts/write_mode_sdc.tcl

# Read every view back with the tool that consumes it
# The netlist is read at SS and FF with the functional SDC, whose port
# slacks the Liberty models are then held against, and at TT with the
# shift SDC.
READBACK_ENV = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) VIEWS_DIR=$(abspath $(BE)) READBACK_DIR=$(abspath $(READBACK))
run_readback = env $(READBACK_ENV) MODEL_BOUND_PS=5 READBACK_STEP=$(1) $(2) openroad -no_init -exit -threads $(THREADS) \
  -log $(READBACK)/$(3).log scripts/readback_views.tcl
readback:
	@mkdir -p $(READBACK)
	$(call run_readback,abstract,,abstract)
	$(call run_readback,flat,CORNER=SS MODE=func,flat_SS)
	$(call run_readback,flat,CORNER=FF MODE=func,flat_FF)
	$(call run_readback,flat,CORNER=TT MODE=shift,flat_TT)
	$(call run_readback,model,CORNER=SS,model_SS)
	$(call run_readback,model,CORNER=FF,model_FF)
	$(PYTHON_EXE) scripts/readback_gds.py $(BE)/final.gds $(PLATFORM_DIR)/KLayout

# Completion reports from sign-off's output and the idle-power run
reports:
	@mkdir -p $(REPORTS)
	env PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) RESULTS_DIR=$(abspath $(BE)) MODE_SDC=$(abspath $(CONSTRAINTS_DIR)/func.sdc) \
	  REPORTS_DIR=$(abspath $(REPORTS)) openroad -no_init -exit -threads $(THREADS) -log $(REPORTS)/steering.log \
	  scripts/completion_reports.tcl
	$(PYTHON_EXE) scripts/completion_reports.py --signoff $(SIGNOFF_OUT) --backend $(BE) --out $(REPORTS)
