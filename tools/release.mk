PYTHON_EXE ?= python3
VIEW_DIGESTS = $(PYTHON_EXE) scripts/view_digests.py
RELEASE_BUILD ?= $(BUILD)
RELEASE_OUT ?= $(BUILD)/release_views.csv
# the ECO flow sets RELEASE_EXPECT_DIFFER=ckd_top; RELEASE_HANDOFF=no checks a build that has no hand-off folder
RELEASE_EXPECT_DIFFER ?=
RELEASE_HANDOFF ?= yes
RELEASE_CASE = tests/cases/release_views_changed
RELEASE_CASE_DIR ?= $(BUILD)/release_case

.PHONY: release-manifest check-release-1.0 check-release-case

release-manifest:
	$(VIEW_DIGESTS) --build $(RELEASE_BUILD) --out $(RELEASE_OUT)

check-release-1.0:
	$(VIEW_DIGESTS) --build $(BUILD) --check releases/1.0/views.csv \
	  $(addprefix --expect-differ ,$(RELEASE_EXPECT_DIFFER)) $(if $(filter no,$(RELEASE_HANDOFF)),--skip-handoff)

# digests of an unchanged copy of the partition's build, then the check on the changed copy must fail with exit 1
# and every line of the case's expected.txt
check-release-case:
	@test -f $(BUILD)/ckd_part/final/ckd_part.gds || { echo "check-release-case: no partition layout in $(BUILD)"; exit 2; }
	rm -rf $(RELEASE_CASE_DIR) && mkdir -p $(RELEASE_CASE_DIR)/build
	cp -rs $(abspath $(BUILD)/ckd_part) $(RELEASE_CASE_DIR)/build/ckd_part
	$(VIEW_DIGESTS) --build $(RELEASE_CASE_DIR)/build --level ckd_part --out $(RELEASE_CASE_DIR)/views.csv \
	  >$(RELEASE_CASE_DIR)/manifest.log 2>&1 || { cat $(RELEASE_CASE_DIR)/manifest.log; exit 1; }
	cd $(RELEASE_CASE_DIR)/build/ckd_part && rm final/ckd_part.gds views/ckd_part_slow.lib synth/ckd_part.v
	$(PYTHON_EXE) $(RELEASE_CASE)/move_shape.py $(BUILD)/ckd_part/final/ckd_part.gds $(RELEASE_CASE_DIR)/build/ckd_part/final/ckd_part.gds
	sed -f $(RELEASE_CASE)/lib.sed $(BUILD)/ckd_part/views/ckd_part_slow.lib >$(RELEASE_CASE_DIR)/build/ckd_part/views/ckd_part_slow.lib
	! cmp -s $(BUILD)/ckd_part/views/ckd_part_slow.lib $(RELEASE_CASE_DIR)/build/ckd_part/views/ckd_part_slow.lib
	$(VIEW_DIGESTS) --build $(RELEASE_CASE_DIR)/build --level ckd_part --check $(RELEASE_CASE_DIR)/views.csv \
	  >$(RELEASE_CASE_DIR)/check.log 2>&1; status=$$?; cat $(RELEASE_CASE_DIR)/check.log; \
	  test $$status -eq 1 || { echo "check-release-case: exit $$status where 1 is expected"; exit 1; }; \
	  while read -r line; do \
	    grep -qF -- "$$line" $(RELEASE_CASE_DIR)/check.log || { echo "check-release-case: no line $$line"; exit 1; }; \
	  done <$(RELEASE_CASE)/expected.txt
	@echo "check-release-case: the check failed on its case as expected"
