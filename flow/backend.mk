export PRU_SDC = $(abspath flow/pru.sdc)

# Detailed routing repeats exactly at a fixed count too. At 120,000 cells it took 41 GB
# at 8 threads, so it is given 10 of the 15 cores and not more.
export ROUTE_THREADS ?= 10

# The final database comes from the filled one, or, in the variant eco, from the timing ECO
# round on the base layout with sign-off's own parasitics of it (make final FLOW_VARIANT=eco).
ifeq ($(FLOW_VARIANT),eco)
FINAL_FROM ?= 5_4_eco
else
FINAL_FROM ?= 5_3_fill
endif
ECO_FROM ?= base
ECO_INPUT ?= $(FLOW_WORK)/results/asap7/pru/$(ECO_FROM)/6_final.odb
ECO_PARASITICS ?= build/signoff/$(ECO_FROM)-parasitics
ECO_SPEF_SLOW ?= $(ECO_PARASITICS)/parasitics/SS.spef
ECO_SPEF_FAST ?= $(ECO_PARASITICS)/parasitics/FF.spef
VIEW_CORNERS = slow fast typical
VIEWS = $(FLOW_RESULTS)/views

.PHONY: cts grt route fill final views eco_fix

cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_2_route.odb
fill: $(FLOW_RESULTS)/5_3_fill.odb
final: $(FLOW_RESULTS)/6_final.odb
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pru_$(corner).lib)
eco_fix: $(FLOW_RESULTS)/5_4_eco.odb

$(eval $(call stage,4_cts,3_place,cts))
$(eval $(call stage,5_1_grt,4_cts,grt))
$(eval $(call stage,5_2_route,5_1_grt,drt))
$(eval $(call stage,5_3_fill,5_2_route,fill))

$(FLOW_RESULTS)/4_cts.sdc: $(FLOW_RESULTS)/4_cts.odb

ifneq ($(FLOW_VARIANT),$(ECO_FROM))
$(ECO_INPUT):
	$(MAKE) FLOW_VARIANT=$(ECO_FROM) final
endif

# sign-off's extraction of the layout that the ECO round starts from, in its own folder
$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) &: $(ECO_INPUT)
	signoff run signoff/pru.toml -D variant=$(ECO_FROM) --only parasitics --out $(ECO_PARASITICS)
	test -s $(ECO_SPEF_SLOW) && test -s $(ECO_SPEF_FAST)

$(FLOW_RESULTS)/5_4_eco.inputs: $(ECO_INPUT) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) flow/scripts/eco_fix.tcl \
		$(FLOW_SETTINGS) content
	$(hashes)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_4_eco.inputs
	$(ORFS) run RUN_SCRIPT=flow/scripts/eco_fix.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=$(abspath $(ECO_INPUT)) \
		ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST))

# The GUI draws the pictures off screen.
$(FLOW_RESULTS)/6_final.inputs: $(FLOW_RESULTS)/$(FINAL_FROM).odb flow/scripts/final.tcl content
	$(hashes)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.inputs
	$(ORFS) do-klayout_tech do-klayout
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=flow/scripts/final.tcl RUN_LOG_NAME_STEM=6_final FINAL_FROM=$(FINAL_FROM)

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb

$(VIEWS)/pru_%.lib: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/4_cts.sdc flow/scripts/views.tcl flow/pru.sdc
	$(ORFS) run RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_$* VIEW_CORNER=$*

$(VIEWS)/pru.lef $(VIEWS)/pru.v $(VIEWS)/pru.sdc: $(VIEWS)/pru_slow.lib

# scripts that the tree stage sources
$(FLOW_RESULTS)/4_cts.inputs: flow/scripts/icg_clone.tcl
$(FLOW_RESULTS)/4_cts.inputs: flow/scripts/clock_balance.tcl flow/scripts/scan_reorder.tcl
