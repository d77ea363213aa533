# =====================================================================
# rc.mk : fitted wire values, their correlation and stage margins
# =====================================================================

RC_TABLE        ?= flow/rc/bsd_slice_rc.tcl
RC_SUMMARY      := flow/rc/fit_summary.txt
RC_VARIANT      ?= base
RC_WORK         := $(FLOW_BUILD)/rc$(if $(filter-out base,$(RC_VARIANT)),_$(RC_VARIANT))
RC_FINAL        := $(FLOW_BUILD)/results/asap7/$(DESIGN)/$(RC_VARIANT)/6_final.odb
RC_KIT          := $(FLOW_HOME)/platforms/asap7
RC_LIMIT_PCT    := 5
STAGE_MARGINS   ?= flow/stage_margins.txt
MARGIN_FINALS   ?= final eco
RC_PENDING      ?= --pending signoff/pending

RC_CHECK = python3 $(PROJECT_DIR)/scripts/$(1)

# Runs flow script $(1) under log stem $(2) with the settings $(3) and
# the flow's own variables $(4), and keeps the log in $(RC_WORK)/$(2).log.
define rc_session
	mkdir -p $(RC_WORK)
	$(3) $(call FLOW_RUN,$(1),$(2)) $(4) > $(RC_WORK)/$(2).log 2>&1 || { tail -20 $(RC_WORK)/$(2).log; exit 1; }
endef

.PHONY: rc-fit check-rc-correlation check-stage-margins check-rc-faults

OWN_CHECKS += check-rc-correlation check-stage-margins

# =====================================================================
# Fit
# =====================================================================

# Run by hand on a routed layout. The table and its summary are
# committed, and the flow reads the table in place of the kit's.
rc-fit:
	test -f $(RESULTS)/6_final.odb
	rm -rf $(RC_WORK)/fit
	$(call rc_session,flow/rc/extract_routed.tcl,rc_extract,RC_DIR=$(RC_WORK)/fit)
	python3 flow/rc/fit_rc.py --def $(RC_WORK)/fit/routed.def --lef $(RC_KIT)/lef/asap7_tech_1x_201209.lef \
	    --spef $(RC_WORK)/fit/routed.spef --steiner-spef $(RC_WORK)/fit/steiner_slow.spef \
	    --route-spef '$(RC_WORK)/fit/route_{}_slow.spef' \
	    --kit-table $(RC_KIT)/setRC.tcl --table $(RC_TABLE) --summary $(RC_SUMMARY) \
	    --run "6_final.odb (sha256 $$(sha256sum < $(RESULTS)/6_final.odb | cut -c1-16))"

# =====================================================================
# Correlation
# =====================================================================

# The 1,000 worst setup paths of the extracted layout are timed again
# on global-route estimates with the table, in the same database.
RC_PATHS := $(RC_WORK)/correlation/paths_extracted.txt

$(RC_PATHS): $(RC_FINAL)
	rm -rf $(dir $@)
	$(call rc_session,flow/rc/path_delays.tcl,rc_paths_extracted,RC_DIR=$(dir $@) RC_PARASITICS=extracted,FLOW_VARIANT=$(RC_VARIANT))

# Times the paths in folder $(1) with table $(2) and compares them.
define rc_correlation
	mkdir -p $(1)
	test $(1)/paths_extracted.txt -ef $(RC_PATHS) || cp $(RC_PATHS) $(1)/
	$(call rc_session,flow/rc/path_delays.tcl,rc_paths_estimated,RC_DIR=$(1) RC_PARASITICS=estimated RC_TABLE=$(abspath $(2)),FLOW_VARIANT=$(RC_VARIANT))
	$(call RC_CHECK,rc_correlation.py) --extracted $(1)/paths_extracted.txt \
	    --estimated $(1)/paths_estimated.txt --limit $(RC_LIMIT_PCT) $(3)
endef

check-rc-correlation: $(RC_PATHS)
	$(call rc_correlation,$(RC_WORK)/correlation,$(RC_TABLE),$(RC_PENDING))

# =====================================================================
# Stage margins
# =====================================================================

# Reads the stage reports that 'make reports' wrote, and starts no flow.
check-stage-margins:
	$(call RC_CHECK,stage_margins.py) --margins $(STAGE_MARGINS) --reports $(REPORTS) \
	    --finals $(MARGIN_FINALS) $(RC_PENDING)

# =====================================================================
# Faults
# =====================================================================

# Each check is run once on a broken input and must miss on the item
# that the fault plants.
RC_FAULTS      := $(RC_WORK)/faults
rc_expect_miss  = $(call RC_CHECK,expect_miss.py) --fault $(1) --key $(2) --log $(RC_FAULTS)/$(1).log --

check-rc-faults: $(RC_PATHS)
	rm -rf $(RC_FAULTS) && mkdir -p $(RC_FAULTS)/reports
	python3 tests/cases/faults/rc_table_scaled.py $(RC_TABLE) $(RC_FAULTS)/rc_table_scaled.tcl
	$(call rc_expect_miss,rc_table_scaled,rc_correlation_register_delay) \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rc-correlation-fault
	$(call rc_expect_miss,stage_margin_zero,stage_margins_grt_hold_bound) \
	    $(call RC_CHECK,stage_margins.py) --margins tests/cases/faults/stage_margin_zero.txt --reports $(REPORTS) \
	    --finals final
	cp $(REPORTS)/*_setup.txt $(REPORTS)/*_hold.txt $(RC_FAULTS)/reports/
	python3 tests/cases/faults/final_endpoint_fails.py $(STAGE_MARGINS) $(RC_FAULTS)/reports grt
	$(call rc_expect_miss,final_endpoint_fails,stage_margins_grt_setup) \
	    $(call RC_CHECK,stage_margins.py) --margins $(STAGE_MARGINS) --reports $(RC_FAULTS)/reports --finals final

.PHONY: rc-correlation-fault
rc-correlation-fault:
	$(call rc_correlation,$(RC_FAULTS)/correlation,$(RC_FAULTS)/rc_table_scaled.tcl,)
