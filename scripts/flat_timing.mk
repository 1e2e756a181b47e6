# inputs: netlists, sign-off parasitics by corner, views and constraints
FLAT_OUT             ?= $(BUILD)/flat
FLAT_PART_NETLIST    ?= $(BUILD)/flow_part/orfs/results/$(PLATFORM)/sccc_part/eco/6_1_fill.v
FLAT_PART_PARASITICS ?= $(BUILD)/signoff/sccc_part/parasitics
FLAT_PART_VIEWS      ?= $(BUILD)/flow_part/views
FLAT_PART_SDC        ?= constraints/sccc_part.sdc
FLAT_TOP_RESULTS     ?= $(BUILD)/flow_top/results/$(PLATFORM)/sccc_top/eco
FLAT_TOP_NETLIST     ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_DB          ?= $(FLAT_TOP_RESULTS)/6_final.odb
FLAT_TOP_PARASITICS  ?= $(BUILD)/signoff/sccc_top/parasitics
FLAT_TOP_SDC         ?= constraints/sccc_top.sdc
FLAT_TOP_DEF         ?= $(FLAT_TOP_RESULTS)/6_final.def
FLAT_TOP_VIEWS       ?= $(BUILD)/flow_top/placed/views

# what to run: the level (part, top or flat), modes and corners. FLAT_ESTIMATE=1
# times the top on wires estimated from FLAT_TOP_DB before it is routed.
FLAT_LEVEL    ?= flat
FLAT_MODES    ?= func bist shift
FLAT_CORNERS  ?= slow fast
FLAT_ESTIMATE ?= 0
CLOCK_MODE    ?= func

# corners as sign-off names its parasitics, and the macros' corners
FLAT_SPEF_slow := slow_1p08V_125C
FLAT_SPEF_fast := fast_1p32V_m40C
FLAT_SRAM_slow := slow_1p08V_125C
FLAT_SRAM_fast := fast_1p32V_m55C

# libraries by level and corner: the partition's view only on the top alone
flat_libs = $(if $(filter slow,$(2)),$(CELL_SLOW),$(CELL_FAST)) \
  $(call sram_libs,$(if $(filter top,$(1)),,$(SRAM_PART)) $(if $(filter part,$(1)),,$(SRAM_TOP)),$(FLAT_SRAM_$(2))) \
  $(if $(filter top,$(1)),$(FLAT_PART_VIEWS)/sccc_part_$(2).lib)
flat_estimate = $(if $(filter part,$(1)),0,$(FLAT_ESTIMATE))
FLAT_ESTIMATED = $(FLAT_OUT)/estimate
flat_top_netlist = $(if $(filter 1,$(FLAT_ESTIMATE)),$(FLAT_ESTIMATED)/sccc_top.v,$(FLAT_TOP_NETLIST))
flat_top_spef = $(if $(filter 1,$(FLAT_ESTIMATE)),$(FLAT_ESTIMATED)/sccc_top.spef,$(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_$(1)).spef)

# level, corner, mode
flat_env = FLAT_LEVEL=$(1) FLAT_CORNER=$(2) SDC_MODE=$(3) FLAT_ESTIMATE=$(call flat_estimate,$(1)) \
  FLAT_LIBS="$(strip $(call flat_libs,$(1),$(2)))" PLATFORM_DIR=$(PLATFORM_DIR) \
  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_PARASITICS)/$(FLAT_SPEF_$(2)).spef \
  FLAT_TOP_NETLIST=$(flat_top_netlist) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
  FLAT_SDC=$(if $(filter part,$(1)),$(FLAT_PART_SDC),$(FLAT_TOP_SDC))
flat_needs_estimate = $(if $(filter 1,$(call flat_estimate,$(FLAT_LEVEL))),flat-estimate)

# estimated parasitics and netlist of the top, written together from one database
.PHONY: flat-estimate
flat-estimate:
	mkdir -p $(FLAT_ESTIMATED)
	FLAT_STEP=estimate FLAT_LEVEL=top FLAT_CORNER=slow FLAT_LIBS="$(strip $(call flat_libs,top,slow))" \
	  FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_SPEF=$(FLAT_ESTIMATED)/sccc_top.spef FLAT_TOP_NETLIST=$(FLAT_ESTIMATED)/sccc_top.v \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SHELL) flow/common/flat_timing.tcl > $(FLAT_ESTIMATED)/estimate.log 2>&1 \
	  || { tail -5 $(FLAT_ESTIMATED)/estimate.log; exit 1; }
	grep "^flat top estimate" $(FLAT_ESTIMATED)/estimate.log

# every mode at every corner. A run fails when its script does, and the
# table ends the target, which fails if any run did.
FLAT_RUNS = $(FLAT_OUT)/$(FLAT_LEVEL)$(if $(filter 1,$(call flat_estimate,$(FLAT_LEVEL))),_estimate)
flat_run = start=$$(date +%s); log=$(FLAT_RUNS)/$(2)_$(1).log; \
  if $(call flat_env,$(FLAT_LEVEL),$(1),$(2)) $(PNR_SHELL) flow/common/flat_timing.tcl > $$log 2>&1 \
    && row=$$(grep -m1 ': row: ' $$log); then \
    echo "$${row\#*: row: }  $$(( $$(date +%s) - start )) s" >> $(FLAT_RUNS)/table.txt; \
  else \
    failed=$$((failed + 1)); \
    printf '%-5s %-4s  %s\n' $(2) $(1) "$$(grep -m1 -e ': FAIL: ' -e '^Error' $$log || echo "no result in $$log")" >> $(FLAT_RUNS)/table.txt; \
  fi;

.PHONY: flat-timing
flat-timing: $(flat_needs_estimate)
	@mkdir -p $(FLAT_RUNS) && rm -f $(FLAT_RUNS)/table.txt
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_run,$(corner),$(mode)))) \
	{ echo "timing of level $(FLAT_LEVEL), in ns; logs in $(FLAT_RUNS)"; \
	  printf '%-11s%-50s%s\n' "" "all paths" "boundary"; \
	  printf '%-5s %-4s %8s %9s %5s %8s %9s %5s %8s %8s  %-8s  %-9s  %s\n' mode cnr setup TNS ends hold TNS ends setup hold result wires time; \
	  cat $(FLAT_RUNS)/table.txt; } | tee $(FLAT_RUNS)/summary.txt; \
	test $$failed -eq 0

# insertion delay and skew on the partition alone, the top alone and the flat
# hierarchy at each corner, with sign-off's constraints. The flat run compares
# each partition with its view as the top times it. A second session of the
# partition alone and, on extracted wires, of the flat top compares each with
# its own view, constrained as the view was written.
CLOCK_VIEW_LIMIT ?= 0.020
FLAT_CLOCKS = $(FLAT_OUT)/clock$(if $(filter 1,$(FLAT_ESTIMATE)),_estimate)
CLOCK_VIEW_LEVELS = part $(if $(filter 1,$(FLAT_ESTIMATE)),,flat)

# corner, level, log name, settings
clock_session = log=$(FLAT_CLOCKS)/$(3)_$(1).log; \
  if $(call flat_env,$(2),$(1),$(CLOCK_MODE)) CLOCK_VIEW_LIMIT=$(CLOCK_VIEW_LIMIT) $(4) \
    $(PNR_SHELL) flow/common/clock_report.tcl > $$log 2>&1; \
  then grep '^clock ' $$log >> $(FLAT_CLOCKS)/summary.txt; \
  else failed=$$((failed + 1)); grep '^clock .* against view: ' $$log >> $(FLAT_CLOCKS)/summary.txt; \
    echo "clock $(3) $(1): FAIL: $$(grep -m1 -e ': FAIL: ' -e '^Error' $$log)" >> $(FLAT_CLOCKS)/summary.txt; fi;
clock_run = $(call clock_session,$(1),$(2),$(2),CLOCK_TOP_REPORT=$(FLAT_CLOCKS)/top_$(1).log)
clock_views_run = $(call clock_session,$(1),$(2),$(2)_views,CLOCK_VIEWS=1 CLOCK_PORT_REPORT=$(FLAT_CLOCKS)/$(2)_$(1).log \
  CLOCK_VIEW_LIB=$(FLAT_PART_VIEWS)/sccc_part_$(1).lib CLOCK_TOP_LIB=$(FLAT_TOP_VIEWS)/sccc_top_$(1).lib)

.PHONY: clock-report
clock-report: $(if $(filter 1,$(FLAT_ESTIMATE)),flat-estimate)
	@mkdir -p $(FLAT_CLOCKS) && rm -f $(FLAT_CLOCKS)/summary.txt
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach level,part top flat,$(call clock_run,$(corner),$(level))) \
	  $(foreach level,$(CLOCK_VIEW_LEVELS),$(call clock_views_run,$(corner),$(level)))) \
	cat $(FLAT_CLOCKS)/summary.txt; test $$failed -eq 0

# each check fails once on a bad input: a partition netlist that does not
# link, a partition SPEF read for the wrong instance and one left out, a
# missing top SPEF outside estimate mode, a partition whose ports have no
# delays, so that its boundary sections stay empty, a timing view without
# clock tree path tables, the partition's and the top's view of the other
# corner, a top report whose insertion of u_part0 is off, and a table run
# whose parasitics are missing
FLAT_BAD = $(FLAT_OUT)/bad
flat_bad = ! $(call flat_env,$(1),slow,func) $(2) $(PNR_SHELL) flow/common/flat_timing.tcl > $(FLAT_BAD)/$(3).log 2>&1 \
  && grep -m1 ': FAIL: ' $(FLAT_BAD)/$(3).log && grep -q $(4) $(FLAT_BAD)/$(3).log
clock_bad_part = CLOCK_VIEWS=1 CLOCK_PORT_REPORT=$(FLAT_BAD)/part_ports.log
clock_bad_flat = CLOCK_VIEWS=1 CLOCK_PORT_REPORT=$(FLAT_BAD)/flat_ports.log
clock_bad = ! $(call flat_env,$(1),slow,$(CLOCK_MODE)) CLOCK_VIEW_LIMIT=$(CLOCK_VIEW_LIMIT) $(2) $(PNR_SHELL) flow/common/clock_report.tcl \
  > $(FLAT_BAD)/$(3).log 2>&1 && grep -m1 ': FAIL: ' $(FLAT_BAD)/$(3).log && grep -q $(4) $(FLAT_BAD)/$(3).log

.PHONY: flat-timing-bad
flat-timing-bad: $(if $(filter 1,$(FLAT_ESTIMATE)),flat-estimate)
	mkdir -p $(FLAT_BAD)
	sed 's/^module sccc_part /module sccc_part_renamed /' $(FLAT_PART_NETLIST) > $(FLAT_BAD)/renamed.v
	$(call flat_bad,part,FLAT_PART_NETLIST=$(FLAT_BAD)/renamed.v,link,'FAIL: sccc_part does not link')
	$(call flat_bad,flat,FLAT_PART_PATHS='u_part1 u_part1 u_part2 u_part3',wrong_path,'FAIL: .* -path u_part1 annotated no driver')
	$(call flat_bad,flat,FLAT_PART_PATHS='u_part1 u_part2 u_part3',left_out,'FAIL: .* switching drivers lack parasitics')
	$(call flat_bad,flat,FLAT_ESTIMATE=0 FLAT_TOP_SPEF=$(FLAT_BAD)/missing.spef,no_top_spef,"FAIL: the top's extracted SPEF is missing")
	grep -v -e '^set_input_delay' -e '^set_output_delay' $(FLAT_PART_SDC) > $(FLAT_BAD)/no_port_delays.sdc
	$(call flat_bad,part,FLAT_SDC=$(FLAT_BAD)/no_port_delays.sdc,no_boundary,'FAIL: boundary setup: no timed paths')
	sed 's/_clock_tree_path;/_clock_tree_path_removed;/' $(FLAT_PART_VIEWS)/sccc_part_slow.lib > $(FLAT_BAD)/no_tree.lib
	echo "clock part slow: clk port clk: slew 0.1000 / 0.1000 ns" > $(FLAT_BAD)/part_ports.log
	$(call clock_bad,part,$(clock_bad_part) CLOCK_VIEW_LIB=$(FLAT_BAD)/no_tree.lib,no_tree,'FAIL: no_tree.lib: pin clk has no min_clock_tree_path table')
	$(call clock_bad,part,$(clock_bad_part) CLOCK_VIEW_LIB=$(FLAT_PART_VIEWS)/sccc_part_fast.lib,part_other_corner,'FAIL: clk sccc_part: view and layout')
	$(call flat_env,top,slow,$(CLOCK_MODE)) CLOCK_VIEW_LIMIT=$(CLOCK_VIEW_LIMIT) $(PNR_SHELL) flow/common/clock_report.tcl \
	  > $(FLAT_BAD)/top_slow.log 2>&1
	sed '/ u_part0 view: clk at /s/insertion .*/insertion 1.000 \/ 1.000 ns/' $(FLAT_BAD)/top_slow.log > $(FLAT_BAD)/top_off.log
	$(call clock_bad,flat,CLOCK_TOP_REPORT=$(FLAT_BAD)/top_off.log,top_report_off,'FAIL: clk u_part0: view and layout differ by more than')
ifneq ($(FLAT_ESTIMATE),1)
	printf 'clock flat slow: %s port %s: slew 0.1000 / 0.1000 ns\n' clk clk ring_clk ring_clk > $(FLAT_BAD)/flat_ports.log
	$(call clock_bad,flat,$(clock_bad_flat) CLOCK_TOP_LIB=$(FLAT_TOP_VIEWS)/sccc_top_fast.lib,top_other_corner,'FAIL: clk sccc_top.*: view and layout')
endif
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_LEVEL=part FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_PART_PARASITICS=$(FLAT_BAD)/none FLAT_OUT=$(FLAT_BAD)/table > $(FLAT_BAD)/table.log 2>&1
	grep 'FAIL: FLAT_PART_SPEF: .* is missing' $(FLAT_BAD)/table.log
	@echo "flat timing checks fail on the bad inputs, as they must"

# the pins of the top's abstract against those of its final DEF, and an
# abstract whose clock pin was moved, which the check must refuse
.PHONY: check-top-lef check-top-lef-bad
check-top-lef:
	VIEW_CHECK_LEF=$(FLAT_TOP_VIEWS)/sccc_top.lef VIEW_DEF=$(FLAT_TOP_DEF) $(PNR_SHELL) flow/top/views.tcl

check-top-lef-bad:
	mkdir -p $(FLAT_BAD)
	sed '/^  PIN clk$$/,/^  END clk$$/s/RECT  \([0-9]\)/RECT  1\1/' $(FLAT_TOP_VIEWS)/sccc_top.lef > $(FLAT_BAD)/moved_pin.lef
	! cmp -s $(FLAT_BAD)/moved_pin.lef $(FLAT_TOP_VIEWS)/sccc_top.lef
	! VIEW_CHECK_LEF=$(FLAT_BAD)/moved_pin.lef VIEW_DEF=$(FLAT_TOP_DEF) $(PNR_SHELL) flow/top/views.tcl > $(FLAT_BAD)/moved_pin.log 2>&1
	grep -e 'pin fault: clk: shapes differ' -e 'FLW-0475' $(FLAT_BAD)/moved_pin.log
	@echo "the pin check refuses the moved pin, as it must"
