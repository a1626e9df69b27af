# Stamps and digests of the released stages (releases 1.1 and 1.2)

RELEASE_CHECK := python3 scripts/release_stamps.py

.PHONY: release-stamps release-settings check-release-stamps check-release-digests check-release-stamps-bad

# Written from a release build folder only, and committed with the release
release-stamps:
	$(RELEASE_CHECK) --write

check-release-stamps:
	$(RELEASE_CHECK) --check

check-release-digests:
	$(RELEASE_CHECK) --check-digests

# The settings line of each stamp in STAMP_FILES, as the stamp rules write it
STAMP_FILES ?=
stamp_settings = $(strip $(if $(filter $(STAMPS)/%.md5,$(1)),$(SETTINGS_$(patsubst $(STAMPS)/%.md5,%,$(1))),\
  $(ECO_SETTINGS_$(patsubst $(ECO_STAMPS)/%.md5,%,$(1)))))
stamp_line = $(1) $(if $(filter $(STAMPS)/%.md5 $(ECO_STAMPS)/%.md5,$(1)),settings: $(call stamp_settings,$(1)),\
  is no stamp of release 1.1 or 1.2)
release-settings:
	@: $(foreach stamp,$(STAMP_FILES),$(info $(call stamp_line,$(stamp))))

# Both checks must fail on bad input. Each fault is made in a scratch copy of the tree, which has no build
# folder, so the stamps check also shows that it needs none; the digests check reads the build folder.
check-release-stamps-bad:
	@set -e; \
	scratch=$$(mktemp -d); \
	trap 'rm -rf $$scratch' EXIT; \
	tree=$$scratch/tree; \
	mkdir $$tree; \
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $$tree; \
	$(RELEASE_CHECK) --check --root $$tree > $$scratch/clean.log 2>&1 \
	  || { tail -5 $$scratch/clean.log; echo "the unchanged copy failed the stamps check"; exit 1; }; \
	echo "unchanged copy: $$(tail -n 1 $$scratch/clean.log)"; \
	for fault in script_byte setting_default input_added list_missing list_empty line_unparsed; do \
	  cp flow/route.tcl flow/backend.mk flow/release_stamps.txt $$tree/flow/; \
	  case $$fault in \
	    script_byte) sed -i '1s/^#/%/' $$tree/flow/route.tcl;; \
	    setting_default) sed -i 's/^ECO_REPAIR ?= 1$$/ECO_REPAIR ?= 0/' $$tree/flow/backend.mk;; \
	    input_added) sed -i 's|^FLOW_COMMON := .*|& flow/image.py|' $$tree/flow/backend.mk;; \
	    list_missing) rm $$tree/flow/release_stamps.txt;; \
	    list_empty) sed -i '2,$$d' $$tree/flow/release_stamps.txt;; \
	    line_unparsed) sed -i '4i 0123  rtl/clock_gate.sv' $$tree/flow/release_stamps.txt;; \
	  esac; \
	  if cmp -s flow/route.tcl $$tree/flow/route.tcl && cmp -s flow/backend.mk $$tree/flow/backend.mk \
	    && cmp -s flow/release_stamps.txt $$tree/flow/release_stamps.txt; then \
	    echo "bad stamps $$fault: the fault was not made"; \
	    exit 1; \
	  fi; \
	  if $(RELEASE_CHECK) --check --root $$tree > $$scratch/$$fault.log 2>&1; then \
	    echo "bad stamps $$fault: the check passed"; \
	    exit 1; \
	  fi; \
	  echo "bad stamps $$fault: the check failed as it should:"; \
	  grep -E 'FAIL|^error' $$scratch/$$fault.log | head -n 3; \
	  tail -n 1 $$scratch/$$fault.log; \
	done; \
	cp flow/route.tcl flow/backend.mk flow/release_stamps.txt $$tree/flow/; \
	for fault in digest_changed output_missing digests_missing; do \
	  cp flow/release_digests.txt $$tree/flow/; \
	  case $$fault in \
	    digest_changed) sed -i '0,/^file /s/^file  [0-9a-f]*/file  00000000000000000000000000000000/' \
	      $$tree/flow/release_digests.txt;; \
	    output_missing) sed -i 's|build/flow/8_grt.odb$$|build/flow/8_grt_missing.odb|' \
	      $$tree/flow/release_digests.txt;; \
	    digests_missing) rm $$tree/flow/release_digests.txt;; \
	  esac; \
	  if cmp -s flow/release_digests.txt $$tree/flow/release_digests.txt; then \
	    echo "bad digests $$fault: the fault was not made"; \
	    exit 1; \
	  fi; \
	  if $(RELEASE_CHECK) --check-digests --root $$tree --build $(abspath build) > $$scratch/$$fault.log 2>&1; then \
	    echo "bad digests $$fault: the check passed"; \
	    exit 1; \
	  fi; \
	  echo "bad digests $$fault: the check failed as it should:"; \
	  grep -E 'FAIL|^error' $$scratch/$$fault.log | head -n 3; \
	  tail -n 1 $$scratch/$$fault.log; \
	done
