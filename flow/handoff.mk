# hand-off views of the routed block that make signoff judges
HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_ENV = $(STAGE_ENV) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR)
STA ?= sta
OPENROAD_SESSION = $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
STA_SESSION = $(STA) -threads $(HANDOFF_THREADS) -no_init -exit

# $(1) tool and script, $(2) settings, $(3) log
handoff_run = mkdir -p $(HANDOFF_LOGS) && $(HANDOFF_ENV) $(2) $(1) > $(HANDOFF_LOGS)/$(3).log 2>&1 \
	|| { tail -30 $(HANDOFF_LOGS)/$(3).log; exit 1; }

HANDOFF_VIEWS := $(HANDOFF_DIR)/mce.gds $(HANDOFF_DIR)/mce.v $(HANDOFF_DIR)/mce_pg.v $(HANDOFF_DIR)/mce.lef \
	$(foreach corner,SS TT FF,$(HANDOFF_DIR)/mce_$(corner).spef) \
	$(foreach mode,func shift,$(HANDOFF_DIR)/mce_$(mode).sdc) \
	$(foreach corner,SS FF,$(HANDOFF_DIR)/mce_$(corner).lib $(HANDOFF_DIR)/mce_$(corner)_early.lib) \
	$(HANDOFF_DIR)/grade_libs.py $(HANDOFF_DIR)/grade_libs.sha256 $(HANDOFF_DIR)/grade_content.sha256 \
	$(HANDOFF_DIR)/README.rst

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/mce.gds: $(FLOW_DIR)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# netlists, raw abstract, pin table and parasitics
$(HANDOFF_DIR)/mce.v $(HANDOFF_DIR)/mce_pg.v $(HANDOFF_DIR)/mce.raw.lef $(HANDOFF_DIR)/pins.tsv \
$(HANDOFF_DIR)/mce_SS.spef &: $(FLOW_DIR)/6_final.odb flow/handoff.tcl flow/common.tcl | libs
	@$(call handoff_run,$(OPENROAD_SESSION) flow/handoff.tcl,,handoff)
	@grep '^physical-only' $(HANDOFF_LOGS)/handoff.log

# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
$(HANDOFF_DIR)/mce_TT.spef $(HANDOFF_DIR)/mce_FF.spef: $(HANDOFF_DIR)/mce_SS.spef
	cp $< $@

$(HANDOFF_DIR)/mce.lef: $(HANDOFF_DIR)/mce.raw.lef $(HANDOFF_DIR)/pins.tsv flow/handoff_lef.py
	$(PYTHON) flow/handoff_lef.py rewrite $< $@.tmp
	$(PYTHON) flow/handoff_lef.py check $@.tmp $(HANDOFF_DIR)/pins.tsv
	mv $@.tmp $@

# constraints by mode, written out, then read back by a plain OpenSTA
$(HANDOFF_DIR)/mce_%.sdc: $(HANDOFF_DIR)/mce_SS.spef $(HANDOFF_DIR)/mce.v constraints/mce_%.sdc flow/handoff_sdc.tcl \
		flow/handoff_sdc_check.tcl flow/handoff_fingerprint.tcl | libs
	@$(call handoff_run,$(OPENROAD_SESSION) flow/handoff_sdc.tcl,HANDOFF_MODE=$*,sdc_$*)
	@$(HANDOFF_ENV) HANDOFF_MODE=$* $(STA_SESSION) flow/handoff_sdc_check.tcl > $(HANDOFF_LOGS)/sdc_check_$*.log 2>&1 \
		|| { grep -e '^FAIL' -e 'differs:' -e 'Error' $(HANDOFF_LOGS)/sdc_check_$*.log; rm -f $@; exit 1; }
	@grep -e '^pass' -e '^compared' $(HANDOFF_LOGS)/sdc_check_$*.log

# timing models, one session a corner
$(HANDOFF_DIR)/port_slew_%.tsv: $(HANDOFF_DIR)/mce_func.sdc $(HANDOFF_DIR)/mce_%.spef flow/handoff_port_slew.tcl | libs
	@$(call handoff_run,$(STA_SESSION) flow/handoff_port_slew.tcl,HANDOFF_CORNER=$*,port_slew_$*)

$(HANDOFF_DIR)/mce_%.lib $(HANDOFF_DIR)/mce_%_early.lib &: $(HANDOFF_DIR)/mce_func.sdc $(HANDOFF_DIR)/mce_%.spef \
		$(HANDOFF_DIR)/port_slew_%.tsv constraints/mce_func.sdc flow/handoff_model.tcl flow/handoff_derate.py \
		flow/handoff_model.py | libs
	for side in early late; do \
		$(PYTHON) flow/handoff_derate.py --sdc constraints/mce_func.sdc --side $$side --jobs $(HANDOFF_THREADS) \
			--dest $(HANDOFF_DIR)/derated/$*_$$side --spef $(HANDOFF_DIR)/mce_$*.spef \
			$(LIB_COPY)/asap7sc7p5t_*_$*_nldm_* $(LIB_COPY)/fakeram*.lib || exit 1; \
	done
	@$(call handoff_run,$(STA_SESSION) flow/handoff_model.tcl,HANDOFF_CORNER=$*,model_$*)
	$(PYTHON) flow/handoff_model.py early $(HANDOFF_DIR)/mce_$*.lib $(HANDOFF_DIR)/early_offset_$*.tsv \
		$(HANDOFF_DIR)/mce_$*_early.lib
	rm -rf $(HANDOFF_DIR)/derated/$*_early $(HANDOFF_DIR)/derated/$*_late

# grade set-up script
$(HANDOFF_DIR)/grade_libs.py: flow/grade_libs.py
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/README.rst: flow/handoff_README.rst
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The script runs twice into empty folders from the installed kit, and both
# runs must give the same bytes, with the content of the build's own copies.
GRADE_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GRADE_DIR := $(HANDOFF_DIR)/grade
$(HANDOFF_DIR)/grade_libs.sha256 $(HANDOFF_DIR)/grade_content.sha256 &: flow/grade_libs.py | libs
	rm -rf $(GRADE_DIR)
	for run in first second; do \
		$(PYTHON) flow/grade_libs.py --jobs $(HANDOFF_THREADS) --source $(GRADE_SOURCE) \
			--dest $(GRADE_DIR)/$$run || exit 1; \
		(cd $(GRADE_DIR)/$$run && sha256sum *) > $(GRADE_DIR)/$$run.sha256 || exit 1; \
	done
	cmp $(GRADE_DIR)/first.sha256 $(GRADE_DIR)/second.sha256
	for file in $(GRADE_DIR)/first/*; do \
		echo "$$(gzip -dcf $$file | sha256sum | cut -c1-64)  $$(basename $$file)"; done > $(GRADE_DIR)/content.sha256
	for file in $(LIB_COPY)/*.lib*; do \
		echo "$$(gzip -dcf $$file | sha256sum | cut -c1-64)  $$(basename $$file)"; done > $(GRADE_DIR)/build.sha256
	cmp $(GRADE_DIR)/content.sha256 $(GRADE_DIR)/build.sha256
	rm -rf $(GRADE_DIR)/first $(GRADE_DIR)/second
	cp $(GRADE_DIR)/first.sha256 $(HANDOFF_DIR)/grade_libs.sha256
	cp $(GRADE_DIR)/content.sha256 $(HANDOFF_DIR)/grade_content.sha256
	@echo "grade_libs.py: two runs gave the same $$(wc -l < $(GRADE_DIR)/first.sha256) files, with the build's content"

# model against flat timing
# The SS model and the abstract as one instance in a top, against the routed
# block with its parasitics and the mode's derates. MODEL_CHECK_CORNER=FF
# compares the fast views.
MODEL_CHECK_CORNER ?= SS
MODEL_CHECK_DIR := $(HANDOFF_DIR)/model_check
MODEL_CHECK_ENV := HANDOFF_CORNER=$(MODEL_CHECK_CORNER)

$(MODEL_CHECK_DIR)/flat_%.tsv: $(HANDOFF_DIR)/mce_func.sdc $(HANDOFF_DIR)/mce_%.spef flow/handoff_model_check.tcl | libs
	@$(call handoff_run,$(STA_SESSION) flow/handoff_model_check.tcl,HANDOFF_VIEW=flat HANDOFF_CORNER=$*,model_check_flat_$*)

model-check-handoff: $(MODEL_CHECK_DIR)/flat_$(MODEL_CHECK_CORNER).tsv $(HANDOFF_DIR)/mce.lef \
		$(HANDOFF_DIR)/mce_$(MODEL_CHECK_CORNER).lib
	@$(call handoff_run,$(OPENROAD_SESSION) flow/handoff_model_check.tcl,HANDOFF_VIEW=model $(MODEL_CHECK_ENV),model_check_$(MODEL_CHECK_CORNER))
	$(PYTHON) flow/handoff_model.py compare $(MODEL_CHECK_DIR)/flat_$(MODEL_CHECK_CORNER).tsv \
		$(MODEL_CHECK_DIR)/model_$(MODEL_CHECK_CORNER).tsv --table $(MODEL_CHECK_DIR)/table_$(MODEL_CHECK_CORNER).rst

# The comparison must fail on a copy of the models without one port.
MODEL_CHECK_DROP ?= m_axi_rvalid
model-check-handoff-broken: $(MODEL_CHECK_DIR)/flat_SS.tsv $(HANDOFF_DIR)/mce.lef $(HANDOFF_DIR)/mce_SS.lib
	@mkdir -p $(MODEL_CHECK_DIR)/broken
	$(PYTHON) flow/handoff_model.py drop $(HANDOFF_DIR)/mce_SS.lib $(MODEL_CHECK_DROP) $(MODEL_CHECK_DIR)/broken/mce_SS.lib
	$(PYTHON) flow/handoff_model.py drop $(HANDOFF_DIR)/mce_SS_early.lib $(MODEL_CHECK_DROP) \
		$(MODEL_CHECK_DIR)/broken/mce_SS_early.lib
	@$(call handoff_run,$(OPENROAD_SESSION) flow/handoff_model_check.tcl,HANDOFF_VIEW=model HANDOFF_CORNER=SS \
		HANDOFF_MODEL=$(MODEL_CHECK_DIR)/broken/mce_SS.lib HANDOFF_RESULT=$(MODEL_CHECK_DIR)/broken/model_SS.tsv,model_check_broken)
	@if $(PYTHON) flow/handoff_model.py compare $(MODEL_CHECK_DIR)/flat_SS.tsv $(MODEL_CHECK_DIR)/broken/model_SS.tsv \
		> $(HANDOFF_LOGS)/model_compare_broken.log 2>&1; then \
		echo "the comparison passed a model without $(MODEL_CHECK_DROP)"; exit 1; fi
	@$(call require,^FAIL: .* $(MODEL_CHECK_DROP) has no setup time in the model,$(HANDOFF_LOGS)/model_compare_broken.log)
	@echo "the comparison rejected the model without $(MODEL_CHECK_DROP):"
	@grep '^FAIL' $(HANDOFF_LOGS)/model_compare_broken.log

# damaged copies
# The abstract check must reject a copy without a pin and with a short
# obstruction, the constraint check a copy that sources a script and moves
# an input delay, and the checksum comparison a changed library.
HANDOFF_BROKEN := $(HANDOFF_DIR)/broken
handoff-broken: $(HANDOFF_DIR)/mce.lef $(HANDOFF_DIR)/mce_func.sdc $(HANDOFF_DIR)/grade_libs.sha256 | libs
	@mkdir -p $(HANDOFF_BROKEN) $(HANDOFF_LOGS)
	sed -e '/^  PIN psel$$/,/^  END psel$$/d' -e '/^    LAYER M3 ;$$/{n;s/RECT 0 0 /RECT 0 10 /}' \
		$(HANDOFF_DIR)/mce.lef > $(HANDOFF_BROKEN)/mce.lef
	@if $(PYTHON) flow/handoff_lef.py check $(HANDOFF_BROKEN)/mce.lef $(HANDOFF_DIR)/pins.tsv \
		> $(HANDOFF_LOGS)/lef_broken.log 2>&1; then echo "the abstract check passed a damaged copy"; exit 1; fi
	@$(call require,^FAIL: every one of the .* ports has a pin: psel,$(HANDOFF_LOGS)/lef_broken.log)
	@$(call require,^FAIL: obstruction covers the die on M3,$(HANDOFF_LOGS)/lef_broken.log)
	sed -e '1i source /opt/signoff/sdc.tcl' \
		-e 's/^set_input_delay 400.0000 \(.*\[get_ports {m_axi_rvalid}\]\)$$/set_input_delay 300.0000 \1/' \
		$(HANDOFF_DIR)/mce_func.sdc > $(HANDOFF_BROKEN)/mce_func.sdc
	@if $(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_BROKEN)/mce_func.sdc $(STA_SESSION) \
		flow/handoff_sdc_check.tcl > $(HANDOFF_LOGS)/sdc_check_broken.log 2>&1; then \
		echo "the constraint check passed a damaged copy"; exit 1; fi
	@$(call require,^FAIL: .* sources no script,$(HANDOFF_LOGS)/sdc_check_broken.log)
	@$(call require,differs: port m_axi_rvalid,$(HANDOFF_LOGS)/sdc_check_broken.log)
	sed -e '1s/^./x/' $(GRADE_DIR)/first.sha256 > $(HANDOFF_BROKEN)/first.sha256
	@if cmp $(HANDOFF_BROKEN)/first.sha256 $(GRADE_DIR)/second.sha256; then \
		echo "the checksum comparison passed a changed library"; exit 1; fi
	@echo "every hand-off check rejected its damaged copy:"
	@grep -h -e '^FAIL' -e 'differs:' $(HANDOFF_LOGS)/lef_broken.log $(HANDOFF_LOGS)/sdc_check_broken.log

.PRECIOUS: $(HANDOFF_DIR)/port_slew_%.tsv $(MODEL_CHECK_DIR)/flat_%.tsv
.PHONY: handoff model-check-handoff model-check-handoff-broken handoff-broken
