REPORTS = $(BUILD)/reports
PART_FINAL ?= $(BUILD)/ckd_part/final
TOP_FINAL ?= $(BUILD)/ckd_top/final
PART_LEF ?= $(BUILD)/ckd_part/views/ckd_part.lef
REPORT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PART_FINAL=$(PART_FINAL) TOP_FINAL=$(TOP_FINAL)
REPORT_LAYPNR = laypnr -threads $(THREADS) -exit
REPORT_LINES = '^session:\|^parasitics:\|^pass:\|^MISS:\|^class:\|^crossing:\|^insertion:\|^  earliest\|^CHECK\|^flat_timing:\|^port_clocks:\|^level_figures:\|^path_classes:'

.PHONY: flat-timing port-clocks level-figures path-classes flat-timing-case port-clocks-case level-figures-case path-classes-case

# one timing session: level, mode, corner, constraints, script, folder and other settings; the session's log is
# $(6)/LEVEL_MODE_CORNER.log
# a single corner is loaded in each session, because the latencies of two loaded corners mix
define timing_session
$(REPORT_ENV) $(7) TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_SDC=$(4) REPORT_DIR=$(6) \
  $(REPORT_LAYPNR) $(5) >$(6)/$(1)_$(2)_$(3).log 2>&1
endef

# a check passes only with exit 0 and its closing line
# session_result: log
define session_result
status_now=$$?; grep -h $(REPORT_LINES) $(1); \
  if [ $$status_now -ne 0 ] || ! grep -q '^CHECK PASSED' $(1); then status=1; fi
endef

# flat setup at the slow corner and hold at the fast one, in both modes, one session after another
flat-timing:
	mkdir -p $(REPORTS)/flat_timing
	status=0; for mode in func shift; do for corner in slow fast; do \
	  $(call timing_session,flat,$${mode},$${corner},constraints/ckd_top_$${mode}.sdc,scripts/flat_timing.tcl,$(REPORTS)/flat_timing); \
	  $(call session_result,$(REPORTS)/flat_timing/flat_$${mode}_$${corner}.log); \
	done; done; exit $$status

# the worst setup path at the slow corner and hold path at the fast one into and out of each of the top's own
# units, in the functional mode
path-classes:
	mkdir -p $(REPORTS)/path_classes
	status=0; for corner in slow fast; do \
	  $(call timing_session,flat,func,$${corner},constraints/ckd_top_func.sdc,scripts/path_classes.tcl,$(REPORTS)/path_classes); \
	  $(call session_result,$(REPORTS)/path_classes/flat_func_$${corner}.log); \
	done; exit $$status

# clock arrival at the port registers, for the partition alone and for the whole die
port-clocks:
	mkdir -p $(REPORTS)/port_clocks
	status=0; for corner in slow fast; do \
	  $(call timing_session,part,func,$${corner},constraints/ckd_part_func.sdc,scripts/port_clocks.tcl,$(REPORTS)/port_clocks); \
	  $(call session_result,$(REPORTS)/port_clocks/part_func_$${corner}.log); \
	  $(call timing_session,flat,func,$${corner},constraints/ckd_top_func.sdc,scripts/port_clocks.tcl,$(REPORTS)/port_clocks); \
	  $(call session_result,$(REPORTS)/port_clocks/flat_func_$${corner}.log); \
	done; exit $$status

# SLVT share, partition utilization and channels from the final DEFs
# level_figures: partition DEF, top DEF, folder
define level_figures
PLATFORM_DIR=$(PLATFORM_DIR) PART_DEF=$(1) TOP_DEF=$(2) PART_LEF=$(PART_LEF) REPORT_DIR=$(3) \
  openroad -no_init -exit scripts/level_figures.tcl >$(3)/level_figures.log 2>&1
endef

level-figures:
	mkdir -p $(REPORTS)/level_figures
	status=0; $(call level_figures,$(PART_FINAL)/ckd_part.def,$(TOP_FINAL)/ckd_top.def,$(REPORTS)/level_figures); \
	  $(call session_result,$(REPORTS)/level_figures/level_figures.log); exit $$status

# each case must fail with the exit status given here and every line of its expected.txt
# expect_failure: log, exit status, expected lines
define expect_failure
status=$$?; grep -h $(REPORT_LINES) $(1); \
  test $$status -eq $(2) || { echo "$(1): exit $$status where $(2) is expected"; exit 1; }; \
  test $$(grep -c -f $(3) $(1)) -eq $$(wc -l <$(3)) || { echo "$(1): not every line of $(3) is found"; exit 1; }
endef

CASES = tests/cases
CASE_REPORTS = $(REPORTS)/case

flat-timing-case:
	mkdir -p $(CASE_REPORTS)/flat_timing_short_period $(CASE_REPORTS)/flat_timing_missing_nets
	sed -f $(CASES)/flat_timing_short_period/period.sed constraints/ckd_top_func.sdc \
	  >$(CASE_REPORTS)/flat_timing_short_period/ckd_top_func.sdc
	! cmp -s constraints/ckd_top_func.sdc $(CASE_REPORTS)/flat_timing_short_period/ckd_top_func.sdc
	$(call timing_session,flat,func,slow,$(CASE_REPORTS)/flat_timing_short_period/ckd_top_func.sdc,scripts/flat_timing.tcl,$(CASE_REPORTS)/flat_timing_short_period); \
	  $(call expect_failure,$(CASE_REPORTS)/flat_timing_short_period/flat_func_slow.log,1,$(CASES)/flat_timing_short_period/expected.txt)
	cp $(PART_FINAL)/ckd_part.v $(CASE_REPORTS)/flat_timing_missing_nets/
	awk -f $(CASES)/flat_timing_missing_nets/drop_nets.awk $(PART_FINAL)/ckd_part.spef >$(CASE_REPORTS)/flat_timing_missing_nets/ckd_part.spef
	$(call timing_session,flat,func,slow,constraints/ckd_top_func.sdc,scripts/flat_timing.tcl,$(CASE_REPORTS)/flat_timing_missing_nets,PART_FINAL=$(CASE_REPORTS)/flat_timing_missing_nets); \
	  $(call expect_failure,$(CASE_REPORTS)/flat_timing_missing_nets/flat_func_slow.log,2,$(CASES)/flat_timing_missing_nets/expected.txt)

path-classes-case:
	mkdir -p $(CASE_REPORTS)/path_classes_short_period
	sed -f $(CASES)/flat_timing_short_period/period.sed constraints/ckd_top_func.sdc \
	  >$(CASE_REPORTS)/path_classes_short_period/ckd_top_func.sdc
	! cmp -s constraints/ckd_top_func.sdc $(CASE_REPORTS)/path_classes_short_period/ckd_top_func.sdc
	$(call timing_session,flat,func,slow,$(CASE_REPORTS)/path_classes_short_period/ckd_top_func.sdc,scripts/path_classes.tcl,$(CASE_REPORTS)/path_classes_short_period); \
	  $(call expect_failure,$(CASE_REPORTS)/path_classes_short_period/flat_func_slow.log,1,$(CASES)/path_classes_short_period/expected.txt)

port-clocks-case:
	mkdir -p $(CASE_REPORTS)/port_clocks_late_register
	cat constraints/ckd_part_func.sdc $(CASES)/port_clocks_late_register/late_register.sdc \
	  >$(CASE_REPORTS)/port_clocks_late_register/ckd_part_func.sdc
	$(call timing_session,part,func,slow,$(CASE_REPORTS)/port_clocks_late_register/ckd_part_func.sdc,scripts/port_clocks.tcl,$(CASE_REPORTS)/port_clocks_late_register); \
	  $(call expect_failure,$(CASE_REPORTS)/port_clocks_late_register/part_func_slow.log,1,$(CASES)/port_clocks_late_register/expected.txt)

level-figures-case:
	mkdir -p $(CASE_REPORTS)/level_figures_slvt_rows $(CASE_REPORTS)/level_figures_moved_partition
	sed -f $(CASES)/level_figures_slvt_rows/layout.sed $(PART_FINAL)/ckd_part.def >$(CASE_REPORTS)/level_figures_slvt_rows/ckd_part.def
	! cmp -s $(PART_FINAL)/ckd_part.def $(CASE_REPORTS)/level_figures_slvt_rows/ckd_part.def
	$(call level_figures,$(CASE_REPORTS)/level_figures_slvt_rows/ckd_part.def,$(TOP_FINAL)/ckd_top.def,$(CASE_REPORTS)/level_figures_slvt_rows); \
	  $(call expect_failure,$(CASE_REPORTS)/level_figures_slvt_rows/level_figures.log,1,$(CASES)/level_figures_slvt_rows/expected.txt)
	awk -f $(CASES)/level_figures_moved_partition/move.awk $(TOP_FINAL)/ckd_top.def >$(CASE_REPORTS)/level_figures_moved_partition/ckd_top.def
	$(call level_figures,$(PART_FINAL)/ckd_part.def,$(CASE_REPORTS)/level_figures_moved_partition/ckd_top.def,$(CASE_REPORTS)/level_figures_moved_partition); \
	  $(call expect_failure,$(CASE_REPORTS)/level_figures_moved_partition/level_figures.log,1,$(CASES)/level_figures_moved_partition/expected.txt)
