# Release 1.2's final database timed with the 1 GHz grade's constraints, before any stage of the grade runs

GAP_BUILD := build/1ghz/gap
GAP_ODB ?= build/eco/flow/9_final.odb
GAP_SPEF ?= build/eco/flow/views/pscch_dec.spef
GAP_HIERARCHY ?= build/eco/flow/1_synth.hierarchy.tsv
GAP_THREADS ?= 3
# The release's own functional constraints at SS come last, as the reference that the grade is measured from
GAP_RUNS ?= func_1ghz:SS func_1ghz:FF shift:SS shift:FF func:SS
GAP_SESSION = GAP_ODB=$(GAP_ODB) GAP_SPEF=$(GAP_SPEF) GAP_HIERARCHY=$(GAP_HIERARCHY) GAP_OUT=$(GAP_BUILD) \
  NUM_THREADS=$(GAP_THREADS) openroad -no_init -no_splash -exit scripts/grade_gap.tcl

.PHONY: grade-gap grade-gap-bad

# One session a mode and corner, one after the other; every run is tried, and the target fails if any fails.
# The released files are read, never built here.
grade-gap:
	@mkdir -p $(GAP_BUILD)/logs; \
	status=0; \
	for run in $(GAP_RUNS); do \
	  mode=$${run%:*}; \
	  corner=$${run#*:}; \
	  log=$(GAP_BUILD)/logs/$${mode}_$${corner}.log; \
	  echo "grade-gap: $$mode at $$corner, log $$log"; \
	  if ! GAP_MODE=$$mode CORNER=$$corner $(GAP_SESSION) > $$log 2>&1; then \
	    tail -5 $$log; \
	    status=1; \
	  fi; \
	done; \
	for run in $(GAP_RUNS); do \
	  mode=$${run%:*}; \
	  corner=$$(echo $${run#*:} | tr A-Z a-z); \
	  report=$(GAP_BUILD)/$${mode}_$$corner.rpt; \
	  if [ -s $$report ]; then \
	    grep -h -E '^  (setup|hold) ' $$report | sed "s/^ /$$mode $$corner/"; \
	  else \
	    echo "$$mode $$corner: no report"; \
	  fi; \
	done | tee $(GAP_BUILD)/summary.txt; \
	exit $$status

# The script must stop with a message on a missing database, a missing SPEF and a SPEF of another database
grade-gap-bad:
	@mkdir -p $(GAP_BUILD)/bad; \
	failed=0; \
	for case in odb:$(GAP_BUILD)/bad/missing.odb:$(GAP_SPEF) spef:$(GAP_ODB):$(GAP_BUILD)/bad/missing.spef \
	  other_spef:$(GAP_ODB):build/flow/views/pscch_dec.spef; do \
	  IFS=: read name odb spef <<< "$$case"; \
	  GAP_MODE=func_1ghz CORNER=SS GAP_ODB=$$odb GAP_SPEF=$$spef GAP_HIERARCHY=$(GAP_HIERARCHY) \
	    GAP_OUT=$(GAP_BUILD)/bad NUM_THREADS=$(GAP_THREADS) openroad -no_init -no_splash -exit scripts/grade_gap.tcl \
	    > $(GAP_BUILD)/bad/$$name.log 2>&1; \
	  status=$$?; \
	  message=$$(grep -m1 '^grade_gap' $(GAP_BUILD)/bad/$$name.log); \
	  if [ $$status -ne 0 ] && [ -n "$$message" ]; then \
	    echo "grade-gap-bad $$name: stopped as it should (exit $$status): $$message"; \
	  else \
	    echo "grade-gap-bad $$name: not stopped (exit $$status)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
