# Murter-RRM hand-off views

HANDOFF_MAKE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ifndef FLOW_ORFS
include $(HANDOFF_MAKE_DIR)/flow.mk
endif

HANDOFF_RESULTS ?= $(FLOW_ECO)
HANDOFF_OUT ?= $(FLOW_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)/work
HANDOFF_PYTHON ?= python3
HANDOFF_JOBS ?= 3
HANDOFF_ODB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_NAME := murter_rrm

# Timing views: mode and corner, and the ORFS corner that loads its Liberty
HANDOFF_VIEWS := func_ss func_tt func_ff shift_ss shift_ff
handoff_scene = $(if $(filter %_ss,$(1)),slow,$(if $(filter %_ff,$(1)),fast,typ))

HANDOFF_ORFS = $(FLOW_ORFS) WORK_HOME=$(HANDOFF_WORK) FLOW_VARIANT=handoff NUM_CORES=1 \
	TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

HANDOFF_COMMA := ,
HANDOFF_CHECK = cd $(FLOW_ROOT) && set -o pipefail && $(HANDOFF_PYTHON) $(FLOW_ROOT)/scripts

.PHONY: handoff handoff-input handoff-gds handoff-layout handoff-liberty handoff-spef handoff-sdc handoff-rules \
	handoff-check-lef handoff-check-liberty handoff-faults

# Every view, then the checks of the abstract and the timing views
handoff: handoff-input handoff-gds handoff-layout handoff-liberty handoff-spef handoff-sdc handoff-rules
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKE_DIR)/handoff.mk handoff-check-lef handoff-check-liberty \
		HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_OUT=$(HANDOFF_OUT)
	@echo "handoff: views in $(HANDOFF_OUT)"
	@ls -l $(HANDOFF_OUT) | grep -v "^total\| work$$"

# Stop early when the final results are incomplete
handoff-input:
	@for file in 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef; do \
		test -s $(HANDOFF_RESULTS)/$$file || { echo "handoff: $(HANDOFF_RESULTS)/$$file is missing"; exit 1; }; done

# Copy the filled layout as the flow streamed it
handoff-gds:
	mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_OUT)/$(HANDOFF_NAME).gds

# Abstract and netlists from one session on the final database
handoff-layout:
	mkdir -p $(HANDOFF_WORK)
	@echo "handoff: abstract and netlists"
	cd $(HANDOFF_WORK) && FLOW_DIR=$(FLOW_DIR)/ HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_OUT) \
		HANDOFF_NAME=$(HANDOFF_NAME) openroad -no_init -no_splash -exit -threads 1 \
		$(FLOW_DIR)/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }
	$(HANDOFF_PYTHON) $(FLOW_ROOT)/scripts/handoff_lef.py strips $(HANDOFF_WORK)/$(HANDOFF_NAME)_raw.lef \
		$(HANDOFF_OUT)/$(HANDOFF_NAME).lef --database $(HANDOFF_ODB)

# The flow's SDC without set_driving_cell, for the timing views only
$(HANDOFF_WORK)/views.sdc: $(FLOW_SDC)
	mkdir -p $(HANDOFF_WORK)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# One session for each view, side by side
HANDOFF_LIBS := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_OUT)/$(HANDOFF_NAME)_$(view).lib)

handoff-liberty:
	@echo "handoff: timing views $(HANDOFF_VIEWS), $(HANDOFF_JOBS) sessions at a time"
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKE_DIR)/handoff.mk -j $(HANDOFF_JOBS) $(HANDOFF_LIBS) \
		HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_OUT=$(HANDOFF_OUT)

$(HANDOFF_OUT)/$(HANDOFF_NAME)_%.lib: $(HANDOFF_WORK)/views.sdc $(HANDOFF_ODB) $(HANDOFF_RESULTS)/6_final.spef \
		$(FLOW_DIR)/handoff_liberty.tcl
	@echo "handoff: $* started"
	@$(HANDOFF_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/handoff_liberty.tcl RUN_LOG_NAME_STEM=liberty_$* \
		CORNERS=$(call handoff_scene,$*) HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_ODB=$(HANDOFF_ODB) \
		HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef HANDOFF_LIB=$@ \
		HANDOFF_REFERENCE=$(HANDOFF_WORK)/reference_$*.txt > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
		&& test -s $@ || { mv -f $@ $@.failed 2>/dev/null; echo "handoff: $* failed (log $(HANDOFF_WORK)/liberty_$*.log)"; exit 1; }
	@echo "handoff: $* written"

# ASAP7 has one set of extraction rules, so the flow's own extraction serves every corner
handoff-spef:
	mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_OUT)/$(HANDOFF_NAME)_ss.spef
	for corner in tt ff; do ln -f $(HANDOFF_OUT)/$(HANDOFF_NAME)_ss.spef $(HANDOFF_OUT)/$(HANDOFF_NAME)_$$corner.spef; done

# Fix the mode at the top of each copy, as sign-off sets it
handoff-sdc:
	mkdir -p $(HANDOFF_OUT)
	for mode in func shift; do \
		{ echo "set ::SIGNOFF_MODE $$mode"; cat $(FLOW_SDC); } > $(HANDOFF_OUT)/$(HANDOFF_NAME)_$$mode.sdc; \
	done

# Keep the report whatever its verdict, because the hand-off goes on from the best routed layout and
# check-rules judges the rules. Only a report that did not reach its verdict stops the hand-off.
handoff-rules:
	mkdir -p $(HANDOFF_OUT)
	@echo "handoff: rule report"
	$(HANDOFF_CHECK)/rule_report.py $(HANDOFF_ODB) > $(HANDOFF_OUT)/$(HANDOFF_NAME)_rules.txt; \
		status=$$?; verdict=$$(tail -1 $(HANDOFF_OUT)/$(HANDOFF_NAME)_rules.txt); \
		if [ $$status -gt 1 ] || ! echo "$$verdict" | grep -q "^rule_report \(PASS\|FAIL\)"; then \
			echo "handoff: the rule report did not finish (status $$status)"; exit 1; fi; \
		echo "handoff: rule report kept, its verdict: $$verdict"

# Abstract against the layout and the netlist
handoff-check-lef:
	$(HANDOFF_CHECK)/handoff_lef.py check $(HANDOFF_OUT)/$(HANDOFF_NAME).lef --netlist $(HANDOFF_OUT)/$(HANDOFF_NAME).v \
		--database $(HANDOFF_ODB) | tee $(HANDOFF_WORK)/check_lef.log

# Layout timing at every port, one session for each view's mode and corner. The check measures
# afresh each time and names no layout file as a prerequisite, so that it never rebuilds the layout.
HANDOFF_PORT_TIMING := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/ports_$(view).txt)

$(HANDOFF_WORK)/ports_%.txt: $(HANDOFF_WORK)/views.sdc $(FLOW_DIR)/handoff_port_timing.tcl
	@echo "handoff: layout timing for $* started"
	@$(HANDOFF_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/handoff_port_timing.tcl RUN_LOG_NAME_STEM=ports_$* \
		CORNERS=$(call handoff_scene,$*) HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_ODB=$(HANDOFF_ODB) \
		HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef HANDOFF_PORT_TIMING=$@ \
		> $(HANDOFF_WORK)/ports_$*.log 2>&1 && test -s $@ \
		|| { rm -f $@; echo "handoff: layout timing for $* failed (log $(HANDOFF_WORK)/ports_$*.log)"; exit 1; }
	@echo "handoff: layout timing for $* written"

# Timing views against the layout's own timing at every port
handoff-check-liberty: handoff-input
	@echo "handoff: layout timing for $(HANDOFF_VIEWS), $(HANDOFF_JOBS) sessions at a time"
	rm -f $(HANDOFF_PORT_TIMING)
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKE_DIR)/handoff.mk -j $(HANDOFF_JOBS) $(HANDOFF_PORT_TIMING) \
		HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK)
	$(HANDOFF_CHECK)/handoff_liberty.py $(HANDOFF_OUT) --references $(HANDOFF_WORK) | tee $(HANDOFF_WORK)/check_liberty.log

# Expect one hand-off check to fail on its planted fault and to name it: label, command, text in the log
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
define handoff_expect_fail
	@echo "handoff-faults: $(1)"
	@cd $(FLOW_ROOT) && if $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
		echo "handoff-faults: $(1) passed on its fault (log $(HANDOFF_FAULTS)/$(1).log)"; exit 1; fi
	@grep -q -- "$(3)" $(HANDOFF_FAULTS)/$(1).log || { \
		echo "handoff-faults: $(1) failed without showing '$(3)' (log $(HANDOFF_FAULTS)/$(1).log)"; exit 1; }
	@echo "handoff-faults: $(1) fails: $$(grep -m1 -- "$(3)" $(HANDOFF_FAULTS)/$(1).log)"
endef

HANDOFF_LEF_CHECK = $(HANDOFF_PYTHON) $(FLOW_ROOT)/scripts/handoff_lef.py check
HANDOFF_LEF_ARGS = --netlist $(HANDOFF_OUT)/$(HANDOFF_NAME).v --database $(HANDOFF_ODB)
HANDOFF_LIBERTY_CHECK = $(HANDOFF_PYTHON) $(FLOW_ROOT)/scripts/handoff_liberty.py

# Plant each fault into a copy of the written views
handoff-faults:
	mkdir -p $(HANDOFF_FAULTS)
	$(HANDOFF_PYTHON) $(FLOW_ROOT)/scripts/handoff_fault.py edge $(HANDOFF_OUT) --output $(HANDOFF_FAULTS)
	$(call handoff_expect_fail,edge,$(HANDOFF_LEF_CHECK) $(HANDOFF_FAULTS)/edge.lef $(HANDOFF_LEF_ARGS),FAIL        pins: every signal pin on its interface's edge)
	$(HANDOFF_PYTHON) $(FLOW_ROOT)/scripts/handoff_fault.py track $(HANDOFF_OUT) --output $(HANDOFF_FAULTS)
	$(call handoff_expect_fail,track,$(HANDOFF_LEF_CHECK) $(HANDOFF_FAULTS)/track.lef $(HANDOFF_LEF_ARGS),FAIL        M7: every reserved track open)
	@for file in $(HANDOFF_PORT_TIMING); do test -s $$file || { \
		echo "handoff-faults: $$file is missing, so run make handoff-check-liberty first"; exit 1; }; done
	$(HANDOFF_PYTHON) $(FLOW_ROOT)/scripts/handoff_fault.py shift $(HANDOFF_OUT) --output $(HANDOFF_FAULTS)
	$(call handoff_expect_fail,shift,$(HANDOFF_LIBERTY_CHECK) $(HANDOFF_FAULTS)/shift --references $(HANDOFF_WORK),FAIL        func_ss: arcs of every port within 2 ps of the layout: .* at pt_out_data\[0\] rising_edge)
	$(HANDOFF_PYTHON) $(FLOW_ROOT)/scripts/handoff_fault.py bit $(HANDOFF_OUT) --output $(HANDOFF_FAULTS)
	$(call handoff_expect_fail,bit,$(HANDOFF_LIBERTY_CHECK) $(HANDOFF_FAULTS)/bit --references $(HANDOFF_WORK),FAIL        func_tt: arcs of every port within 2 ps of the layout: .* at pt_in_data\[137\] hold_rising)
	$(HANDOFF_PYTHON) $(FLOW_ROOT)/scripts/handoff_fault.py corner $(HANDOFF_OUT) --output $(HANDOFF_FAULTS)
	$(call handoff_expect_fail,corner,$(HANDOFF_LIBERTY_CHECK) $(HANDOFF_FAULTS)/corner --references $(HANDOFF_WORK),FAIL        func_ff: clock to output below the SS)
	@echo "handoff-faults: PASS, every hand-off check fails on its planted fault"
