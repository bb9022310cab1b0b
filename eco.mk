# The low-credit revision is built from a copy of the frozen sources with the
# patches in eco/ applied, and has a design description of its own.
LOW_CREDIT = build/eco
LOW_CREDIT_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: eco-src eco-bench eco-synth

eco-src:
	rm -rf $(LOW_CREDIT)/src
	mkdir -p $(LOW_CREDIT)/src
	cp -r rtl tb models $(LOW_CREDIT)/src/
	for file in $(LOW_CREDIT_PATCHES); do \
	  patch -d $(LOW_CREDIT)/src -p1 -s --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$file || exit 1; \
	done
	sed -e 's|"rtl/|"$(LOW_CREDIT)/src/rtl/|' -e 's|"tb/|"$(LOW_CREDIT)/src/tb/|' \
	  -e 's|"inc": \["tb"\]|"inc": ["$(LOW_CREDIT)/src/tb"]|' \
	  -e 's|"+test=nack_log"|"+test=nack_log +low_credit"|' design.json > $(LOW_CREDIT)/design.json
	grep -q '"+test=nack_log +low_credit"' $(LOW_CREDIT)/design.json
	grep -q '"inc": \["$(LOW_CREDIT)/src/tb"\]' $(LOW_CREDIT)/design.json

# the patched bench, the low-credit runs among it
eco-bench: eco-src
	signoff run signoff/pru_eco.toml --only lock,design,bench --out $(LOW_CREDIT)/bench

# Synthesis of the patched copy, with the base's settings and its own file list. The design
# description names its files relative to the checkout.
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/pru/$(ECO_VARIANT)

# The base's stages would rebuild this variant from the frozen sources, so the variant is
# named only for its hand-off views, which follow the final layout's content and start no stage.
ifeq ($(FLOW_VARIANT),$(ECO_VARIANT))
ifneq ($(or $(filter-out views shift-hold shift-hold-tests,$(MAKECMDGOALS)),$(if $(MAKECMDGOALS),,default)),)
$(error FLOW_VARIANT=$(ECO_VARIANT) is the low-credit revision, whose layout comes from make eco-final and whose views from make eco-views)
endif
else
ECO_ORFS = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
ECO_FILES = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(LOW_CREDIT)/design.json'))['files']))")

eco-synth: $(ECO_RESULTS)/1_synth.odb

$(LOW_CREDIT)/design.json: $(RTL) $(LOW_CREDIT_PATCHES) $(wildcard tb/* models/*)
	$(MAKE) --no-print-directory eco-src

# The patched copy of each of the base's files is hashed too, so that a change to the RTL or
# to a patch redoes this synthesis even where the file list stays the same.
ECO_SOURCES = $(addprefix $(LOW_CREDIT)/src/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

$(ECO_SOURCES): $(LOW_CREDIT)/design.json ;

$(ECO_RESULTS)/1_synth.inputs: $(LOW_CREDIT)/design.json $(ECO_SOURCES) flow/config.mk flow/pru.sdc content
	$(hashes)

$(ECO_RESULTS)/1_synth.odb: $(ECO_RESULTS)/1_synth.inputs
	$(ECO_ORFS) synth VERILOG_FILES='$(abspath $(ECO_FILES))'

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_RESULTS)/1_synth.odb

# The ECO layout, a script on the base's final database. Its detailed route needs as much
# memory as the base's own, so it is a stage of its own that can wait for the machine.
ECO_BASE ?= $(FLOW_WORK)/results/asap7/pru/base/6_final.odb

.PHONY: eco-place eco-final eco-scan-shift eco-check-final eco-views

eco-place: $(ECO_RESULTS)/5_1_eco.odb
eco-final: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/5_1_eco.inputs: $(ECO_BASE) flow/scripts/eco_lowcredit.tcl $(FLOW_SETTINGS) content
	$(hashes)

$(ECO_RESULTS)/5_1_eco.odb: $(ECO_RESULTS)/5_1_eco.inputs
	$(ECO_ORFS) run RUN_SCRIPT=flow/scripts/eco_lowcredit.tcl RUN_LOG_NAME_STEM=5_1_eco \
		ECO_BASE=$(abspath $(ECO_BASE))

$(ECO_RESULTS)/5_2_eco_route.inputs: $(ECO_RESULTS)/5_1_eco.odb flow/scripts/eco_route.tcl \
		flow/scripts/router_grid.tcl content
	$(hashes)

$(ECO_RESULTS)/5_2_eco_route.odb: $(ECO_RESULTS)/5_2_eco_route.inputs
	$(ECO_ORFS) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route

# The routed ECO layout is written as a final database of its own (the eco variant's routed/
# folder), sign-off extracts it, and the threshold fix swaps cells of the paths under its
# margin between their LVT and RVT masters on that extraction (5_3_eco_vtfix), which changes
# no pin, place or wire, so that no net is routed again.
ECO_ROUTED_VARIANT = $(ECO_VARIANT)/routed
ECO_ROUTED = $(FLOW_WORK)/results/asap7/pru/$(ECO_ROUTED_VARIANT)
ECO_ORFS_ROUTED = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_ROUTED_VARIANT),$(ORFS))
ECO_PARASITICS = build/signoff/$(ECO_VARIANT)-routed-parasitics
ECO_SPEF_SLOW = $(ECO_PARASITICS)/parasitics/SS.spef
ECO_SPEF_FAST = $(ECO_PARASITICS)/parasitics/FF.spef

.PHONY: eco-vtfix
eco-vtfix: $(ECO_RESULTS)/5_3_eco_vtfix.odb

$(ECO_ROUTED)/6_final.inputs: $(ECO_RESULTS)/5_2_eco_route.odb flow/scripts/final.tcl content
	$(hashes)

$(ECO_ROUTED)/6_final.odb: $(ECO_ROUTED)/6_final.inputs
	$(ECO_ORFS_ROUTED) do-klayout_tech do-klayout
	QT_QPA_PLATFORM=offscreen $(ECO_ORFS_ROUTED) run RUN_SCRIPT=flow/scripts/final.tcl RUN_LOG_NAME_STEM=6_final \
		FINAL_FROM=../5_2_eco_route

$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) &: $(ECO_ROUTED)/6_final.odb
	signoff run signoff/pru_eco.toml -D variant=$(ECO_ROUTED_VARIANT) --only parasitics -j 4 --out $(ECO_PARASITICS)
	test -s $(ECO_SPEF_SLOW) && test -s $(ECO_SPEF_FAST)

$(ECO_RESULTS)/5_3_eco_vtfix.inputs: $(ECO_ROUTED)/6_final.odb $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) \
		flow/scripts/eco_vtfix.tcl $(FLOW_SETTINGS) content
	$(hashes)

$(ECO_RESULTS)/5_3_eco_vtfix.odb: $(ECO_RESULTS)/5_3_eco_vtfix.inputs
	$(ECO_ORFS) run RUN_SCRIPT=flow/scripts/eco_vtfix.tcl RUN_LOG_NAME_STEM=5_3_eco_vtfix \
		VTFIX_INPUT=$(abspath $(ECO_ROUTED)/6_final.odb) VTFIX_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) \
		VTFIX_SPEF_FAST=$(abspath $(ECO_SPEF_FAST))

$(ECO_RESULTS)/6_final.inputs: $(ECO_RESULTS)/5_3_eco_vtfix.odb flow/scripts/final.tcl content
	$(hashes)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.inputs
	$(ECO_ORFS) do-klayout_tech do-klayout
	QT_QPA_PLATFORM=offscreen $(ECO_ORFS) run RUN_SCRIPT=flow/scripts/final.tcl RUN_LOG_NAME_STEM=6_final \
		FINAL_FROM=5_3_eco_vtfix

$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb

# shift through every chain of the ECO's netlist
eco-scan-shift: $(ECO_RESULTS)/6_final.odb
	bash scripts/scan_shift_sim.sh $(ECO_RESULTS)/6_final.v build/scan/$(ECO_VARIANT)

# utilization and SLVT share of the ECO's final layout
eco-check-final: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) run RUN_SCRIPT=scripts/check_final.tcl RUN_LOG_NAME_STEM=6_check_final

# the ECO layout's hand-off views, made by the base's rules on its final database, and their
# flat shift-mode hold check
eco-views: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-shift-hold
eco-shift-hold: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory shift-hold shift-hold-tests FLOW_VARIANT=$(ECO_VARIANT)
endif
