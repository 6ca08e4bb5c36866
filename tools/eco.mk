# release 1.1: the top-level ECO on the released top
# the frozen sources stay as they are; the ECO's patches are applied to a copy that serves as a project root of
# its own for synthesis and simulation
ECO = ckd_top_eco1
ECO_BUILD = $(BUILD)/$(ECO)
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED = rtl tb sim model constraints

.PHONY: eco-source

eco-source: $(ECO_SRC)/applied.txt

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(wildcard $(addsuffix /*,$(ECO_COPIED)))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) <$$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	  echo "$$patch" >>$(ECO_SRC)/applied.txt.new; \
	done
	mv $(ECO_SRC)/applied.txt.new $@
	@echo "eco-source: $(ECO_SRC) with $(words $(ECO_PATCHES)) patches"
