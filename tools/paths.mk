# =====================================================================
# paths.mk : worst-path reports in laypnr
# =====================================================================

# Runs flow/path_report.tcl for report $(1) with the environment settings
# $(2), in a session of one thread. laypnr times the inputs of a gate
# that carry one net as switching together unless set_joint_inputs is 0.
# Sign-off times them one by one, so the reports do too.
define path_report
	printf 'set_joint_inputs 0\nsource %s\n' $(PROJECT_DIR)/flow/path_report.tcl > $(basename $(1)).tcl
	env $(2) TIMING_REPORT=$(1) $(LAYPNR) -no_splash -threads 1 -exit $(basename $(1)).tcl \
	    > $(basename $(1)).log 2>&1 || { tail -20 $(basename $(1)).log; rm -f $(1); exit 1; }
endef
