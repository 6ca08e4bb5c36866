PYTHON_EXE ?= python3
VIEW_DIGESTS = $(PYTHON_EXE) scripts/view_digests.py
RELEASE_BUILD ?= $(BUILD)
RELEASE_OUT ?= $(BUILD)/release_views.csv
# the release whose digests in releases/ check-release holds RELEASE_BUILD to, for instance RELEASE=1.0
RELEASE ?=
# RELEASE_EXPECT_DIFFER=LEVEL reports a level's differences without failing on them; RELEASE_HANDOFF=no checks a
# build that has no hand-off folder
RELEASE_EXPECT_DIFFER ?=
RELEASE_HANDOFF ?= yes
RELEASE_CASE = tests/cases/release_views_changed
RELEASE_CASE_DIR ?= $(BUILD)/release_case

.PHONY: release-manifest check-release check-release-case

release-manifest:
	$(VIEW_DIGESTS) --build $(RELEASE_BUILD) --out $(RELEASE_OUT)

check-release:
	@test -f releases/$(RELEASE)/views.csv || { echo "check-release: no digests of release '$(RELEASE)' under releases/"; exit 2; }
	$(VIEW_DIGESTS) --build $(RELEASE_BUILD) --check releases/$(RELEASE)/views.csv \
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

# release 1.1 rebuilt from its own commit, exported outside the checkout and built there by its own targets up to
# its views; no sign-off runs, since the limits and bench of main are no longer 1.1's
RELEASE_11_COMMIT = 4976b3e
RELEASE_11_DIR ?= /var/tmp/ochre-ckd-release-1.1
# closing-16 built release 1.1 on 8 threads, and a layout repeats only at the thread count it was made with
RELEASE_11_THREADS ?= 8
RELEASE_11_ROOT = $(abspath $(RELEASE_11_DIR))
RELEASE_11_TREE = $(RELEASE_11_ROOT)/tree
RELEASE_11_LINKS = $(RELEASE_11_ROOT)/views
# a build of the commit whose digests release-1.1-manifest writes
RELEASE_11_SOURCE ?= $(RELEASE_11_TREE)/build
RELEASE_11_MANIFEST ?= releases/1.1/views.csv

# the commit's make sees none of this make's settings: its build folder is its own build/, as in closing-16
RELEASE_11_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_11_TREE) BUILD=build \
  THREADS=$(RELEASE_11_THREADS) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR)
RELEASE_11_LAYOUTS = gds-part views-part synth-top gds-top eco-gds
RELEASE_11_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=tools/pnr_hooks.tcl
RELEASE_11_LAYPNR = laypnr -threads $(RELEASE_11_THREADS) -exit
RELEASE_11_HANDOFF = build/handoff
RELEASE_11_TOP_DB = build/ckd_top_eco1/final/ckd_top.odb

# the digests of releases/1.1 were taken through a folder of links in which ckd_top is the ECO'd top
# release_11_links: folder, build of the commit
define release_11_links
test -f $(2)/ckd_top_eco1/final/ckd_top.def || { echo "release-1.1: no ECO'd top under $(2)"; exit 2; }
rm -rf $(1) && mkdir -p $(1)
ln -s $(abspath $(2))/ckd_part $(1)/ckd_part
ln -s $(abspath $(2))/ckd_top_eco1 $(1)/ckd_top
ln -s $(abspath $(2))/handoff $(1)/handoff
endef

# the tree is removed and written anew, so its folder must not be the checkout's or lie inside it
define release_11_outside
root="$(RELEASE_11_ROOT)"; case "$$(realpath -m "$${root:-/}")/" in "$$(realpath $(CURDIR))"/*|/|//) \
  echo "release-1.1: RELEASE_11_DIR must be a folder outside $(CURDIR)"; exit 2;; esac
endef

# one view session of the commit's hand-off, run in its tree
# release_11_session: log name, script, settings
define release_11_session
cd $(RELEASE_11_TREE) && $(RELEASE_11_ENV) $(3) $(RELEASE_11_LAYPNR) $(2) >$(RELEASE_11_HANDOFF)/logs/$(1).log 2>&1 \
  || { tail -n 20 $(RELEASE_11_TREE)/$(RELEASE_11_HANDOFF)/logs/$(1).log; exit 1; }
endef

.PHONY: release-1.1 release-1.1-export release-1.1-build release-1.1-views release-1.1-check release-1.1-manifest

release-1.1:
	$(MAKE) --no-print-directory release-1.1-export
	$(MAKE) --no-print-directory release-1.1-build
	$(MAKE) --no-print-directory release-1.1-views
	$(MAKE) --no-print-directory release-1.1-check

release-1.1-export:
	@$(release_11_outside)
	rm -rf $(RELEASE_11_TREE) $(RELEASE_11_LINKS) && mkdir -p $(RELEASE_11_TREE)
	git archive --format=tar -o $(RELEASE_11_ROOT)/tree.tar $(RELEASE_11_COMMIT)
	tar -xf $(RELEASE_11_ROOT)/tree.tar -C $(RELEASE_11_TREE) && rm $(RELEASE_11_ROOT)/tree.tar
	@echo "release-1.1: commit $(RELEASE_11_COMMIT) in $(RELEASE_11_TREE)"

# the layouts as closing-16's make signoff built them: the partition and its views, the 1.0 top, the ECO on it
release-1.1-build:
	cd $(RELEASE_11_TREE) && FLOW_HOME=$(FLOW_HOME) bash tools/install.sh
	$(RELEASE_11_MAKE) $(RELEASE_11_LAYOUTS)

# the view sessions of the commit's handoff-collect, without its copies of the layouts, its flat drop, sign-off
# report, checks and manifest; the partition's timing views go first, since the top's are made on them
release-1.1-views:
	@test -f $(RELEASE_11_TREE)/$(RELEASE_11_TOP_DB) || { echo "release-1.1-views: no ECO'd top in $(RELEASE_11_TREE)/build"; exit 2; }
	rm -rf $(RELEASE_11_TREE)/$(RELEASE_11_HANDOFF)
	mkdir -p $(addprefix $(RELEASE_11_TREE)/$(RELEASE_11_HANDOFF)/,ckd_part ckd_top logs)
	cd $(RELEASE_11_TREE) && cp -p build/ckd_part/views/ckd_part.lef $(foreach corner,slow typical fast,build/ckd_part/views/ckd_part_$(corner).lib) \
	  constraints/ckd_part_func.sdc constraints/ckd_part_shift.sdc $(RELEASE_11_HANDOFF)/ckd_part/
	$(call release_11_session,ckd_part_spef,flow/handoff/spef.tcl,HANDOFF_DESIGN=ckd_part \
	  HANDOFF_DB=build/ckd_part/final/ckd_part.odb HANDOFF_OUT=$(RELEASE_11_HANDOFF)/ckd_part)
	cd $(RELEASE_11_TREE) && cp -p constraints/ckd_top_func.sdc constraints/ckd_top_shift.sdc $(RELEASE_11_HANDOFF)/ckd_top/
	$(call release_11_session,ckd_top_spef,flow/handoff/spef.tcl,HANDOFF_DESIGN=ckd_top \
	  HANDOFF_DB=$(RELEASE_11_TOP_DB) HANDOFF_OUT=$(RELEASE_11_HANDOFF)/ckd_top)
	cd $(RELEASE_11_TREE) && grep -v '^set_driving_cell' constraints/ckd_top_func.sdc >$(RELEASE_11_HANDOFF)/logs/ckd_top.views.sdc
	$(foreach corner,slow typical fast,$(call release_11_session,ckd_top_views_$(corner),flow/handoff/top_views.tcl, \
	  VIEW_CORNER=$(corner) HANDOFF_DB=$(RELEASE_11_TOP_DB) HANDOFF_SDC=$(RELEASE_11_HANDOFF)/logs/ckd_top.views.sdc \
	  PART_VIEWS=$(RELEASE_11_HANDOFF)/ckd_part HANDOFF_OUT=$(RELEASE_11_HANDOFF)/ckd_top);)
	@echo "release-1.1-views: $(RELEASE_11_TREE)/$(RELEASE_11_HANDOFF)"

release-1.1-check:
	$(call release_11_links,$(RELEASE_11_LINKS),$(RELEASE_11_TREE)/build)
	$(VIEW_DIGESTS) --build $(RELEASE_11_LINKS) --check releases/1.1/views.csv

# releases/1.1/views.csv written anew from a build of the commit: by default the one that release-1.1 made, or
# RELEASE_11_SOURCE=FOLDER for the build folder of a clone of 4976b3e after its make signoff and make handoff
release-1.1-manifest:
	@$(release_11_outside)
	$(call release_11_links,$(RELEASE_11_ROOT)/source_views,$(RELEASE_11_SOURCE))
	$(VIEW_DIGESTS) --build $(RELEASE_11_ROOT)/source_views --out $(RELEASE_11_MANIFEST)

# release 2.0 rebuilt from its own commit, exported outside the checkout and laid out there by its own targets;
# its layouts are held to releases/2.0/views.csv without the hand-off views, and no sign-off runs, since main's
# bench and RTL are release 2.1's
RELEASE_20_COMMIT = 382085a
RELEASE_20_DIR ?= /var/tmp/ochre-ckd-release-2.0
# closing-23 laid out release 2.0 on 8 threads, and a layout repeats only at the thread count it was made with
RELEASE_20_THREADS ?= 8
RELEASE_20_ROOT = $(abspath $(RELEASE_20_DIR))
RELEASE_20_TREE = $(RELEASE_20_ROOT)/tree
RELEASE_20_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_20_TREE) BUILD=build \
  THREADS=$(RELEASE_20_THREADS) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: release-2.0
release-2.0:
	@root="$(RELEASE_20_ROOT)"; case "$$(realpath -m "$${root:-/}")/" in "$$(realpath $(CURDIR))"/*|/|//) \
	  echo "release-2.0: RELEASE_20_DIR must be a folder outside $(CURDIR)"; exit 2;; esac
	rm -rf $(RELEASE_20_TREE) && mkdir -p $(RELEASE_20_TREE)
	git archive --format=tar -o $(RELEASE_20_ROOT)/tree.tar $(RELEASE_20_COMMIT)
	tar -xf $(RELEASE_20_ROOT)/tree.tar -C $(RELEASE_20_TREE) && rm $(RELEASE_20_ROOT)/tree.tar
	cd $(RELEASE_20_TREE) && FLOW_HOME=$(FLOW_HOME) bash tools/install.sh
	$(RELEASE_20_MAKE) signoff-layouts
	$(VIEW_DIGESTS) --build $(RELEASE_20_TREE)/build --check releases/2.0/views.csv --skip-handoff
