export PRU_SDC = $(abspath flow/pru.sdc)

# Detailed routing repeats exactly at a fixed count too. At 120,000 cells it took 41 GB
# at 8 threads, so it is given 10 of the 15 cores and not more.
export ROUTE_THREADS ?= 10

# The final database comes from the post-route repair, which starts from the routed layout as
# a final database of its own (the variant's routed/ folder) and from sign-off's extraction of
# it (5_4_repair: repair and incremental global route), and from its detailed route in a
# process of its own (5_5_reroute), which needs as much memory as the first one and runs alone.
# The repaired layout is then written as a final database of its own (the variant's repaired/
# folder), sign-off extracts it, and the last-violation fix sizes the cells of the paths that
# still miss or come within its margin (5_6_lastfix), with their nets routed again in a
# process of its own (5_7_lastroute).
FINAL_FROM ?= 5_9_clockroute
ROUTED_VARIANT = $(FLOW_VARIANT)/routed
ROUTED = $(FLOW_WORK)/results/asap7/pru/$(ROUTED_VARIANT)
ORFS_ROUTED = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ROUTED_VARIANT),$(ORFS))
REPAIR_PARASITICS = build/signoff/$(FLOW_VARIANT)-routed-parasitics
REPAIR_SPEF_SLOW = $(REPAIR_PARASITICS)/parasitics/SS.spef
REPAIR_SPEF_FAST = $(REPAIR_PARASITICS)/parasitics/FF.spef
REPAIRED_VARIANT = $(FLOW_VARIANT)/repaired
REPAIRED = $(FLOW_WORK)/results/asap7/pru/$(REPAIRED_VARIANT)
ORFS_REPAIRED = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(REPAIRED_VARIANT),$(ORFS))
LASTFIX_PARASITICS = build/signoff/$(FLOW_VARIANT)-repaired-parasitics
LASTFIX_SPEF_SLOW = $(LASTFIX_PARASITICS)/parasitics/SS.spef
LASTFIX_SPEF_FAST = $(LASTFIX_PARASITICS)/parasitics/FF.spef
VIEWS = $(FLOW_RESULTS)/views
VIEW_FILES = $(addprefix $(VIEWS)/pru,.gds .v .lef _ss.spef _tt.spef _ff.spef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc)

.PHONY: cts grt route fill routed repair reroute repaired lastfix lastroute clockfix clockroute final views

cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_2_route.odb
fill: $(FLOW_RESULTS)/5_3_fill.odb
final: $(FLOW_RESULTS)/6_final.odb
views: $(VIEW_FILES)
routed: $(ROUTED)/6_final.odb
repair: $(FLOW_RESULTS)/5_4_repair.odb
reroute: $(FLOW_RESULTS)/5_5_reroute.odb
repaired: $(REPAIRED)/6_final.odb
lastfix: $(FLOW_RESULTS)/5_6_lastfix.odb
lastroute: $(FLOW_RESULTS)/5_7_lastroute.odb
clockfix: $(FLOW_RESULTS)/5_8_clockfix.odb
clockroute: $(FLOW_RESULTS)/5_9_clockroute.odb

$(eval $(call stage,4_cts,3_place,cts))
$(eval $(call stage,5_1_grt,4_cts,grt))
$(eval $(call stage,5_2_route,5_1_grt,drt))
$(eval $(call stage,5_3_fill,5_2_route,fill))

$(FLOW_RESULTS)/4_cts.sdc: $(FLOW_RESULTS)/4_cts.odb

# the routed layout before repair, written as a final database, netlist and GDS of its own
$(ROUTED)/6_final.inputs: $(FLOW_RESULTS)/5_3_fill.odb flow/scripts/final.tcl content
	$(hashes)

$(ROUTED)/6_final.odb: $(ROUTED)/6_final.inputs
	$(ORFS_ROUTED) do-klayout_tech do-klayout
	QT_QPA_PLATFORM=offscreen $(ORFS_ROUTED) run RUN_SCRIPT=flow/scripts/final.tcl RUN_LOG_NAME_STEM=6_final \
		FINAL_FROM=../5_3_fill

# sign-off's extraction of the routed layout, in its own folder
$(REPAIR_SPEF_SLOW) $(REPAIR_SPEF_FAST) &: $(ROUTED)/6_final.odb
	signoff run signoff/pru.toml -D variant=$(ROUTED_VARIANT) -D synth_variant=$(FLOW_VARIANT) \
		--only parasitics -j 4 --out $(REPAIR_PARASITICS)
	test -s $(REPAIR_SPEF_SLOW) && test -s $(REPAIR_SPEF_FAST)

$(FLOW_RESULTS)/5_4_repair.inputs: $(ROUTED)/6_final.odb $(REPAIR_SPEF_SLOW) $(REPAIR_SPEF_FAST) \
		flow/scripts/postroute_repair.tcl $(FLOW_SETTINGS) content
	$(hashes)

$(FLOW_RESULTS)/5_4_repair.odb: $(FLOW_RESULTS)/5_4_repair.inputs
	$(ORFS) run RUN_SCRIPT=flow/scripts/postroute_repair.tcl RUN_LOG_NAME_STEM=5_4_repair \
		REPAIR_INPUT=$(abspath $(ROUTED)/6_final.odb) REPAIR_SPEF_SLOW=$(abspath $(REPAIR_SPEF_SLOW)) \
		REPAIR_SPEF_FAST=$(abspath $(REPAIR_SPEF_FAST))

$(eval $(call stage,5_5_reroute,5_4_repair,postroute_route))

# the repaired layout, written as a final database of its own, and sign-off's extraction of it
$(REPAIRED)/6_final.inputs: $(FLOW_RESULTS)/5_5_reroute.odb flow/scripts/final.tcl content
	$(hashes)

$(REPAIRED)/6_final.odb: $(REPAIRED)/6_final.inputs
	$(ORFS_REPAIRED) do-klayout_tech do-klayout
	QT_QPA_PLATFORM=offscreen $(ORFS_REPAIRED) run RUN_SCRIPT=flow/scripts/final.tcl RUN_LOG_NAME_STEM=6_final \
		FINAL_FROM=../5_5_reroute

$(LASTFIX_SPEF_SLOW) $(LASTFIX_SPEF_FAST) &: $(REPAIRED)/6_final.odb
	signoff run signoff/pru.toml -D variant=$(REPAIRED_VARIANT) -D synth_variant=$(FLOW_VARIANT) \
		--only parasitics -j 4 --out $(LASTFIX_PARASITICS)
	test -s $(LASTFIX_SPEF_SLOW) && test -s $(LASTFIX_SPEF_FAST)

# the last-violation fix on that extraction, and its detailed route in a process of its own
$(FLOW_RESULTS)/5_6_lastfix.inputs: $(REPAIRED)/6_final.odb $(LASTFIX_SPEF_SLOW) $(LASTFIX_SPEF_FAST) \
		flow/scripts/lastfix.tcl $(FLOW_SETTINGS) content
	$(hashes)

$(FLOW_RESULTS)/5_6_lastfix.odb: $(FLOW_RESULTS)/5_6_lastfix.inputs
	$(ORFS) run RUN_SCRIPT=flow/scripts/lastfix.tcl RUN_LOG_NAME_STEM=5_6_lastfix \
		LASTFIX_INPUT=$(abspath $(REPAIRED)/6_final.odb) LASTFIX_SPEF_SLOW=$(abspath $(LASTFIX_SPEF_SLOW)) \
		LASTFIX_SPEF_FAST=$(abspath $(LASTFIX_SPEF_FAST))

$(eval $(call stage,5_7_lastroute,5_6_lastfix,lastfix_route))

# The clock fix on the last route's layout (5_8_clockfix: port registers far from the mean
# clock, clock-pin slew at TT, leaf buffers at the ends of rows beside an SRAM), on its own
# extraction, and its detailed route in a process of its own (5_9_clockroute).
$(FLOW_RESULTS)/5_8_extract.inputs: $(FLOW_RESULTS)/5_7_lastroute.odb flow/scripts/clockfix_extract.tcl content
	$(hashes)

$(FLOW_RESULTS)/5_8_clockfix_extracted.spef: $(FLOW_RESULTS)/5_8_extract.inputs
	$(ORFS) run RUN_SCRIPT=flow/scripts/clockfix_extract.tcl RUN_LOG_NAME_STEM=5_8_extract
	test -s $@

$(FLOW_RESULTS)/5_8_clockfix.inputs: $(FLOW_RESULTS)/5_7_lastroute.odb $(FLOW_RESULTS)/5_8_clockfix_extracted.spef \
		flow/scripts/clockfix.tcl $(FLOW_SETTINGS) content
	$(hashes)

$(FLOW_RESULTS)/5_8_clockfix.odb: $(FLOW_RESULTS)/5_8_clockfix.inputs
	$(ORFS) run RUN_SCRIPT=flow/scripts/clockfix.tcl RUN_LOG_NAME_STEM=5_8_clockfix
$(eval $(call stage,5_9_clockroute,5_8_clockfix,clockfix_route))

# The GUI draws the pictures off screen.
$(FLOW_RESULTS)/6_final.inputs: $(FLOW_RESULTS)/$(FINAL_FROM).odb flow/scripts/final.tcl content
	$(hashes)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.inputs
	$(ORFS) do-klayout_tech do-klayout
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=flow/scripts/final.tcl RUN_LOG_NAME_STEM=6_final FINAL_FROM=$(FINAL_FROM)

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb

# Hand-off views of the final layout. They follow a hash of its content, not its rules, so
# asking for views never starts the layout flow and a layout made elsewhere (the ECO, or a
# folder of links) is taken as it stands. make final views rebuilds the layout first.
$(FLOW_RESULTS)/7_views.inputs: content
	@mkdir -p $(@D)
	@sha256sum $(addprefix $(FLOW_RESULTS)/6_final.,odb v gds) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every view must be written and not empty. Whatever a failed rule leaves behind is removed,
# so that make writes it again.
written = $(foreach file,$(1),test -s $(file) &&) true || { rm -f $(1); echo "not written: $(1)"; exit 1; }

$(VIEWS)/pru.gds $(VIEWS)/pru.v: $(VIEWS)/pru.%: $(FLOW_RESULTS)/7_views.inputs
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.$* $@ && $(call written,$@)

# ASAP7 has one set of extraction rules, so the corners' SPEF share one extraction and
# differ only in their names.
$(VIEWS)/pru.lef $(VIEWS)/pru_ss.spef &: $(FLOW_RESULTS)/7_views.inputs flow/scripts/views_layout.tcl
	$(ORFS) run RUN_SCRIPT=flow/scripts/views_layout.tcl RUN_LOG_NAME_STEM=7_views_layout \
		&& $(call written,$(VIEWS)/pru.lef $(VIEWS)/pru_ss.spef)

$(VIEWS)/pru_tt.spef $(VIEWS)/pru_ff.spef: $(VIEWS)/pru_ss.spef
	cp $< $@ && $(call written,$@)

# timing models in functional mode, one corner a session
$(VIEWS)/pru_%.lib: $(VIEWS)/pru_%.spef flow/scripts/views.tcl flow/pru.sdc
	PRU_MODE=func $(ORFS) run RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_$* \
		VIEW=lib VIEW_CORNER=$* && $(call written,$@)

# each mode's constraints as the layout is signed, with the port budgets' reference pins found at SS
$(VIEWS)/pru_%.sdc: $(VIEWS)/pru_ss.spef flow/scripts/views.tcl flow/pru.sdc
	PRU_MODE=$* $(ORFS) run RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_$* \
		VIEW=sdc VIEW_CORNER=ss && $(call written,$@)

# Flat shift-mode hold check of the views: the final netlist, each corner's SPEF and the
# delivered shift constraints in OpenSTA, one corner a session. Every scan data pin must be
# timed for hold, those behind a clock gate too, and none may miss.
SHIFT_HOLD_LOGS = $(VIEWS)/shift_hold
shift_hold_run = $(ORFS) run RUN_SCRIPT=flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=7_shift_hold_$(1) \
	VIEW_CORNER=$(1) SHIFT_NETLIST=$(abspath $(VIEWS)/pru.v) SHIFT_SPEF=$(abspath $(VIEWS)/pru_$(1).spef) \
	SHIFT_SDC=$(abspath $(2))

.PHONY: shift-hold shift-hold-tests
shift-hold: $(VIEW_FILES) flow/scripts/shift_hold.tcl
	@mkdir -p $(SHIFT_HOLD_LOGS)
	@status=0; \
	for corner in ss tt ff; do \
	  if $(call shift_hold_run,$$corner,$(VIEWS)/pru_shift.sdc) > $(SHIFT_HOLD_LOGS)/$$corner.log 2>&1; \
	  then result=pass; else result=FAIL; status=1; fi; \
	  grep '^shift hold' $(SHIFT_HOLD_LOGS)/$$corner.log || echo "shift hold ($$corner): no result"; \
	  echo "shift-hold: $$corner $$result"; \
	done; \
	exit $$status

# The check on two damaged copies of the shift constraints, each of which it must fail:
# test_mode held at 1 again, which leaves the registers behind clock gates untimed, and a
# hold uncertainty of 2 ns, which every scan link misses.
shift-hold-tests: $(VIEW_FILES) flow/scripts/shift_hold.tcl
	@mkdir -p $(SHIFT_HOLD_LOGS)
	@{ cat $(VIEWS)/pru_shift.sdc; echo 'set_case_analysis 1 [get_ports test_mode]'; } \
	  > $(SHIFT_HOLD_LOGS)/held.sdc
	@{ cat $(VIEWS)/pru_shift.sdc; echo 'set_clock_uncertainty -hold 2000 [all_clocks]'; } \
	  > $(SHIFT_HOLD_LOGS)/uncertain.sdc
	@status=0; \
	for damage in held:'are not timed for hold' uncertain:'miss hold'; do \
	  name=$${damage%%:*}; expected=$${damage#*:}; \
	  if $(call shift_hold_run,ff,$(SHIFT_HOLD_LOGS)/$$name.sdc) > $(SHIFT_HOLD_LOGS)/$$name.log 2>&1; then \
	    echo "shift-hold-tests: $$name: the check passed"; status=1; \
	  elif grep -q "FAIL: .*$$expected" $(SHIFT_HOLD_LOGS)/$$name.log; then \
	    grep '^shift hold' $(SHIFT_HOLD_LOGS)/$$name.log; echo "shift-hold-tests: $$name: failed as expected"; \
	  else \
	    echo "shift-hold-tests: $$name: failed without the expected finding ($$expected)"; status=1; \
	  fi; \
	done; \
	exit $$status

# scripts that the tree stage sources
$(FLOW_RESULTS)/4_cts.inputs: flow/scripts/icg_clone.tcl
$(FLOW_RESULTS)/4_cts.inputs: flow/scripts/clock_balance.tcl flow/scripts/scan_reorder.tcl

# scripts that the routes after the repairs source
$(FLOW_RESULTS)/5_5_reroute.inputs: flow/scripts/router_grid.tcl
$(FLOW_RESULTS)/5_7_lastroute.inputs: flow/scripts/router_grid.tcl
