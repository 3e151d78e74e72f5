# layout checks of the final database, after the sign-off command
CHECK_THREADS ?= 4
FINAL_DB := $(FLOW_DIR)/6_final.odb
FLOORPLAN_DB := $(FLOW_DIR)/2_floorplan.odb
BROKEN_DB := $(FLOW_DIR)/checks_broken.odb
SIGNOFF_OUT ?= build/signoff/mce
SPEF_DIR := $(SIGNOFF_OUT)/parasitics

CHECK_ENV = $(STAGE_ENV) NUM_CORES=$(CHECK_THREADS)
CHECK_LOGS := $(FLOW_DIR)/logs/checks
CHECK_REPORTS := $(FLOW_DIR)/reports/checks
check_tool = $(CHECK_ENV) $(2) $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit $(1)

# $(1) script, $(2) settings, $(3) log; the log is shown without the tools' notes
run_check = mkdir -p $(CHECK_LOGS) $(CHECK_REPORTS) && status=0; \
	$(call check_tool,$(1),$(2)) > $(CHECK_LOGS)/$(3).log 2>&1 || status=$$?; \
	grep -v '^\[INFO' $(CHECK_LOGS)/$(3).log; exit $$status

CLOCK_SLEW_CHECKS := check-clock-slew-func check-clock-slew-shift
LAYOUT_CHECKS := $(CLOCK_SLEW_CHECKS) check-routing-layers check-slvt check-utilization \
	check-outline check-floorplan-final

.PHONY: checks checks-broken check-clock-slew report-hold-buffers $(LAYOUT_CHECKS)

# Every check runs, so that all figures are printed, and any failure fails.
checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(LAYOUT_CHECKS)

check-clock-slew: $(CLOCK_SLEW_CHECKS)

$(CLOCK_SLEW_CHECKS): check-clock-slew-%: $(FINAL_DB) | libs
	@$(call run_check,flow/check_clock_slew.tcl,CHECK_DB=$(FINAL_DB) CHECK_MODE=$* \
		CHECK_SPEF_DIR=$(SPEF_DIR) CHECK_REPORT=$(CHECK_REPORTS)/clock_slew_$*.txt,clock_slew_$*)

check-routing-layers: $(FINAL_DB)
	@$(call run_check,flow/check_routing_layers.tcl,CHECK_DB=$(FINAL_DB) \
		CHECK_REPORT=$(CHECK_REPORTS)/routing_layers.txt,routing_layers)

check-slvt: $(FINAL_DB)
	@$(call run_check,flow/check_slvt.tcl,CHECK_DB=$(FINAL_DB),slvt)

check-utilization: $(FINAL_DB) $(FLOORPLAN_DB)
	@$(call run_check,flow/check_utilization.tcl,CHECK_DB=$(FINAL_DB) FLOORPLAN_DB=$(FLOORPLAN_DB),utilization)

check-outline: $(FINAL_DB)
	@$(call run_check,flow/check_outline.tcl,CHECK_DB=$(FINAL_DB),outline)

# pin sides, macro orientations, keep-outs and chains, as after placement
check-floorplan-final: $(FINAL_DB) | libs
	@$(call run_check,flow/check_floorplan.tcl,CHECK_DB=$(FINAL_DB),floorplan_final)

# hold-repair buffers by the class of path they sit on, in a database as it
# is; HOLD_EXPECT_NONE=1 for a stage before hold repair
HOLD_DB ?= $(FINAL_DB)
HOLD_EXPECT_NONE ?= 0

report-hold-buffers:
	@$(call run_check,flow/report_hold_buffers.tcl,HOLD_DB=$(HOLD_DB) HOLD_EXPECT_NONE=$(HOLD_EXPECT_NONE),hold_buffers_$(basename $(notdir $(HOLD_DB))))

# damaged copy
# Every check must reject a copy of the final database with a fault meant for
# it, and the slew check must stop when the parasitics are missing.
# $(1) script, $(2) settings, $(3) log
expect_failure = if $(call check_tool,$(1),$(2)) > $(CHECK_LOGS)/broken_$(3).log 2>&1; then \
	echo "$(1) passed the damaged copy"; exit 1; fi
# $(1) pattern, $(2) file
require = grep -q -e "$(1)" $(2) || { echo "$(2) lacks: $(1)"; exit 1; }

checks-broken: $(FINAL_DB) $(FLOORPLAN_DB) | libs
	@mkdir -p $(CHECK_LOGS) $(CHECK_REPORTS)
	@$(call check_tool,flow/check_broken_copy.tcl,CHECK_DB=$(FINAL_DB) BROKEN_DB=$(BROKEN_DB)) \
		> $(CHECK_LOGS)/broken_copy.log 2>&1 || { tail -20 $(CHECK_LOGS)/broken_copy.log; exit 1; }
	@grep '^broken:' $(CHECK_LOGS)/broken_copy.log
	@$(call expect_failure,flow/check_clock_slew.tcl,CHECK_DB=$(BROKEN_DB) CHECK_MODE=func \
		CHECK_SPEF_DIR=$(SPEF_DIR) CHECK_REPORT=$(CHECK_REPORTS)/broken_clock_slew.txt,clock_slew)
	@$(call require,^FAIL: clock slew at SS in func,$(CHECK_LOGS)/broken_clock_slew.log)
	@buffer=$$(sed -n 's/^broken: clock buffer \([^ ]*\) .*/\1/p' $(CHECK_LOGS)/broken_copy.log); \
		$(call require,^SS func .* ps $$buffer/Y (buffer),$(CHECK_REPORTS)/broken_clock_slew.txt)
	@$(call expect_failure,flow/check_clock_slew.tcl,CHECK_DB=$(FINAL_DB) CHECK_MODE=func \
		CHECK_SPEF_DIR=$(FLOW_DIR)/no_parasitics CHECK_REPORT=/dev/null,no_parasitics)
	@$(call require,no parasitics for SS,$(CHECK_LOGS)/broken_no_parasitics.log)
	@$(call expect_failure,flow/check_routing_layers.tcl,CHECK_DB=$(BROKEN_DB) \
		CHECK_REPORT=$(CHECK_REPORTS)/broken_routing_layers.txt,routing_layers)
	@$(call require,^FAIL: clock trunk on M6-M7,$(CHECK_LOGS)/broken_routing_layers.log)
	@$(call require,^FAIL: no signal or clock net has a wire or via above M7,$(CHECK_LOGS)/broken_routing_layers.log)
	@$(call require,^FAIL: every clock net ends at .* to broken_clock_load/A,$(CHECK_LOGS)/broken_routing_layers.log)
	@for net in $$(sed -n 's/^broken: .* net \([^ ]*\) has an .*/\1/p' $(CHECK_LOGS)/broken_copy.log); do \
		$(call require,\(^\| \)$$net at ,$(CHECK_REPORTS)/broken_routing_layers.txt); done
	@line=$$(sed -n 's/^broken: gate clock net \([^ ]*\) has an M4 wire at \(([^)]*)\),.*/trunk \1 at \2 on M4-M4,/p' \
		$(CHECK_LOGS)/broken_copy.log); test -n "$$line" || { echo "no gate clock net was damaged"; exit 1; }; \
		grep -qF -e "$$line" $(CHECK_REPORTS)/broken_routing_layers.txt || \
		{ echo "$(CHECK_REPORTS)/broken_routing_layers.txt lacks: $$line"; exit 1; }
	@$(call expect_failure,flow/check_slvt.tcl,CHECK_DB=$(BROKEN_DB),slvt)
	@$(call require,^FAIL: SLVT share,$(CHECK_LOGS)/broken_slvt.log)
	@$(call expect_failure,flow/check_utilization.tcl,CHECK_DB=$(BROKEN_DB) FLOORPLAN_DB=$(BROKEN_DB),utilization)
	@$(call require,^FAIL: utilization at the floorplan,$(CHECK_LOGS)/broken_utilization.log)
	@$(call require,^FAIL: utilization after routing,$(CHECK_LOGS)/broken_utilization.log)
	@$(call expect_failure,flow/check_outline.tcl,CHECK_DB=$(BROKEN_DB),outline)
	@$(call require,^FAIL: die is 3:2,$(CHECK_LOGS)/broken_outline.log)
	@$(call expect_failure,flow/check_floorplan.tcl,CHECK_DB=$(BROKEN_DB),floorplan_final)
	@$(call require,^FAIL: every macro has its planned orientation.*g_bank.2..u_fwd.u_macro R0,$(CHECK_LOGS)/broken_floorplan_final.log)
	@$(call require,^FAIL: every pin is on its planned edge.*psel,$(CHECK_LOGS)/broken_floorplan_final.log)
	@$(call expect_failure,flow/report_hold_buffers.tcl,HOLD_DB=$(BROKEN_DB),hold_buffers)
	@buffer=$$(sed -n 's/^broken: hold buffer \([^ ]*\) .*/\1/p' $(CHECK_LOGS)/broken_copy.log); \
		$(call require,^  unknown: $$buffer: no output net on $$buffer$$,$(CHECK_LOGS)/broken_hold_buffers.log)
	@$(call expect_failure,flow/report_hold_buffers.tcl,HOLD_DB=$(FLOORPLAN_DB),no_hold_buffers)
	@$(call require,^FAIL: no hold buffers,$(CHECK_LOGS)/broken_no_hold_buffers.log)
	@echo "every layout check rejected the damaged copy:"
	@grep -h -e '^FAIL' -e '^Error' $(CHECK_LOGS)/broken_*.log
