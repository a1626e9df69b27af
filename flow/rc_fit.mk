# Wire RC of the estimates before routing, fitted to the extraction of release 1.1's first route

RC_FIT_DIR ?= build/1ghz/rc_fit
RC_FIT_GRT_ODB ?= build/flow/8_grt.odb
RC_FIT_ROUTE_ODB ?= build/flow/8_route.odb
RC_FIT_SPEF ?= build/flow/8_route.spef
RC_FIT_OUT ?= flow/1ghz/estimate_rc.tcl

# rc_fit_session(step): one OpenROAD session of scripts/fit_rc.tcl, logged in the fit's folder
rc_fit_session = mkdir -p $(RC_FIT_DIR) && \
  (env NUM_THREADS=$(NUM_THREADS) RC_FIT_STEP=$(1) RC_FIT_DIR=$(RC_FIT_DIR) RC_FIT_GRT_ODB=$(RC_FIT_GRT_ODB) \
  RC_FIT_ROUTE_ODB=$(RC_FIT_ROUTE_ODB) RC_FIT_SPEF=$(RC_FIT_SPEF) RC_FIT_RC=$(RC_FIT_OUT) \
  openroad -no_init -no_splash -exit scripts/fit_rc.tcl) > $(RC_FIT_DIR)/$(1).log 2>&1 || \
  (grep -E '^(Error|\[ERROR)' $(RC_FIT_DIR)/$(1).log || tail -5 $(RC_FIT_DIR)/$(1).log; exit 1)
rc_fit_python = python3 scripts/fit_rc.py $(1) --dir $(RC_FIT_DIR) --grt-odb $(RC_FIT_GRT_ODB) \
  --route-odb $(RC_FIT_ROUTE_ODB) --spef $(RC_FIT_SPEF) --out $(RC_FIT_OUT)

# The release's databases and extraction are read and never made here: as prerequisites, a changed stamp could
# rebuild a released stage. Each run measures again, and the scripts stop on a missing input.
.PHONY: rc-fit rc-fit-check
rc-fit:
	$(call rc_fit_session,route)
	$(call rc_fit_session,probe)
	$(call rc_fit_python,fit)

rc-fit-check:
	$(call rc_fit_session,check)
	$(call rc_fit_python,compare)
