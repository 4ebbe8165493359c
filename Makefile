export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

DESIGN_JSON ?= design.json
FLOW_WORK = build/flow
RESULTS = $(FLOW_WORK)/results/sky130hd/yellowhammer_ssp/base
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

# The platform's configuration sets KLAYOUT_TECH_FILE after the design's and so overrides it (run
# 08 streamed its fill with the platform's setup), so the stream setup with the fill layers is
# given on the command line, which the platform cannot override.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	KLAYOUT_TECH_FILE=$(CURDIR)/$(FLOW_WORK)/views/sky130hd.lyt

.PHONY: views synth floorplan place cts grt route gds ci-flow floorplan-cases clean-flow

# STAGE SCRIPTS
# ORFS remakes a stage when its inputs change but not when its hooks do. A stamp per stage clears
# that stage when its scripts change, and ORFS then remakes it and every stage after it. The
# stamps follow a digest of the scripts' content, not their dates, so that a new checkout of the
# same scripts leaves a finished stage as it is.
SCRIPTS_synth = flow/config.mk flow/macro_views.py constraints/func.sdc

# Synthesis reads design.json's files, top, clocks and resets, not its bench list.
DESIGN_FLOW_KEYS = jq -S 'del(.bench, .spec, .model, .goal, .lineage)' $(DESIGN_JSON)
SCRIPTS_floorplan = flow/floorplan_size.tcl flow/floorplan.tcl flow/macro_place.tcl flow/pdn.tcl flow/trunk_tracks.tcl
SCRIPTS_place = flow/pins.tcl flow/global_place_post.tcl flow/read_data_place.tcl flow/scan_stitch.tcl flow/tie_padding.tcl
SCRIPTS_cts = flow/cts_setup.tcl flow/clock_trunk.tcl flow/cts_repair.tcl
SCRIPTS_grt = flow/route.mk flow/route_layers.tcl flow/route_repair.tcl
SCRIPTS_drt = flow/detail_route.mk flow/route_detail.tcl flow/route_antennas.tcl
SCRIPTS_finish = flow/finish.mk flow/eco.tcl flow/eco_route.tcl flow/fill_keepout.tcl

.PHONY: FORCE
$(FLOW_WORK)/%.digest: FORCE
	@mkdir -p $(@D)
	@{ cat $(SCRIPTS_$*); $(if $(filter synth,$*),$(DESIGN_FLOW_KEYS),true); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_WORK)/synth.stamp: $(FLOW_WORK)/synth.digest
	$(ORFS) clean_synth
	touch $@

$(FLOW_WORK)/floorplan.stamp: $(FLOW_WORK)/floorplan.digest $(FLOW_WORK)/synth.stamp
	$(ORFS) clean_floorplan
	touch $@

$(FLOW_WORK)/place.stamp: $(FLOW_WORK)/place.digest $(FLOW_WORK)/floorplan.stamp
	$(ORFS) clean_place
	touch $@

$(FLOW_WORK)/cts.stamp: $(FLOW_WORK)/cts.digest $(FLOW_WORK)/place.stamp
	$(ORFS) clean_cts
	touch $@

$(FLOW_WORK)/grt.stamp: $(FLOW_WORK)/grt.digest $(FLOW_WORK)/cts.stamp
	$(ORFS) clean_route clean_finish
	touch $@

$(FLOW_WORK)/drt.stamp: $(FLOW_WORK)/drt.digest $(FLOW_WORK)/grt.stamp
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_*
	$(ORFS) clean_finish
	touch $@

# The ECO and the fill cells run in the session after detailed routing, so a change to them keeps
# the routed database.
$(FLOW_WORK)/finish.stamp: $(FLOW_WORK)/finish.digest $(FLOW_WORK)/drt.stamp
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_*
	$(ORFS) clean_finish
	touch $@

# FLOW
views: $(FLOW_WORK)/views/$(SRAM)_TT_1p8V_25C.lib $(FLOW_WORK)/views/sky130hd.lyt

$(FLOW_WORK)/views/$(SRAM)_TT_1p8V_25C.lib: flow/macro_views.py
	python3 flow/macro_views.py --out $(FLOW_WORK)/views \
		--lib $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib --lef $(SRAM_KIT)/lef/$(SRAM).lef

# The platform's stream setup leaves the database's metal fill (met1.FILL to met5.FILL) out of its
# layer map, so the GDS would lack it. A run-time copy maps it to the kit's fill layers, which are
# the metal mask layers with datatype 28 (run 07's sign-off named them after a first map to the
# drawing layers' numbers failed gds/wires). Streaming run 08's final DEF with this copy put the
# fill on 41/28, 34/28, 51/28 and 59/28.
FILL_LAYERS = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';
$(FLOW_WORK)/views/sky130hd.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	@mkdir -p $(@D)
	sed "s|layer_map('areaid.analog|layer_map($(FILL_LAYERS)'areaid.analog|" $< > $@.new
	grep -q "met5.FILL : 59/28" $@.new
	mv $@.new $@

synth: views $(FLOW_WORK)/synth.stamp
	$(ORFS) synth

floorplan: views $(FLOW_WORK)/floorplan.stamp
	$(ORFS) floorplan

place: views $(FLOW_WORK)/place.stamp
	$(ORFS) $(CURDIR)/$(RESULTS)/3_place.odb

cts: views $(FLOW_WORK)/cts.stamp
	$(ORFS) cts

grt: views $(FLOW_WORK)/grt.stamp
	$(ORFS) grt

route: grt $(FLOW_WORK)/drt.stamp $(FLOW_WORK)/finish.stamp
	$(ORFS) route

gds: route
	$(ORFS) finish

clean-flow:
	rm -rf $(FLOW_WORK)

# CI
# The flow and early sign-off checks read global placement, where the supplies of every cell are
# connected (the resizer's new buffers are connected later in the flow). The floorplan check
# reads the legalised placement, since global placement may leave a cell over the keep-out's edge
# that legalisation moves out (u_capture/g_slot[0].low_q[47], 2 um inside at e4d5d26).
CI_DATABASE = $(RESULTS)/3_3_place_gp.odb
CI_PLACED = $(RESULTS)/3_place.odb

ci-flow: place
	DATABASE=$(CI_DATABASE) SDC_FILES="constraints/func.sdc constraints/shift.sdc" \
		MACRO_LIB=$(FLOW_WORK)/views/$(SRAM)_TT_1p8V_25C.lib \
		openroad -no_init -no_splash -exit flow/ci_checks.tcl
	python3 scripts/check_floorplan.py $(CI_PLACED) --config flow/config.mk
	signoff run signoff/yellowhammer_ssp.toml --early $(CI_DATABASE) --out build/signoff-early-ci

# Damaged copies of the placed database, each of which the floorplan check must reject.
floorplan-cases: place
	python3 tests/cases/bad_floorplan.py $(CI_DATABASE) flow/config.mk build/floorplan-cases

# FUNCTION
.PHONY: ci ci-function model-check latency fourstate resets signoff

model-check:
	python3 model/ssp_model.py --selftest
	python3 model/ssp_model.py --check tests/cases/workload tests/cases/sorting tests/cases/frames tests/cases/templates tests/cases/windows

latency:
	tests/latency/run.sh build/latency

fourstate:
	tests/fourstate/run.sh build/fourstate

# The bench's reset-phase tests with its internal probes, on the RTL
resets:
	tests/resets/run.sh build/resets

ci-function: model-check latency fourstate resets
	signoff lock
	signoff run signoff/yellowhammer_ssp.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 8

ci: ci-function ci-flow

# SCAN
.PHONY: scan scan-cases

scan: gds
	tests/scan/run.sh $(RESULTS)/6_final.v build/scan

# Two chains of the final netlist crossed, which the scan simulation must reject. The case counts
# only after the undamaged netlist has passed.
scan-cases: scan
	python3 tests/cases/bad_scan.py $(RESULTS)/6_final.v build/scan-cases/crossed_chains.v
	if tests/scan/run.sh build/scan-cases/crossed_chains.v build/scan-cases/crossed_chains \
		> build/scan-cases/crossed_chains.log; then \
		cat build/scan-cases/crossed_chains.log; echo "crossed chains passed the scan simulation"; exit 1; fi
	cat build/scan-cases/crossed_chains.log
	grep -q "^chain [0-7]: FAIL" build/scan-cases/crossed_chains.log

# HAND-OFF
# Views of the final database for the chip's top level, each read back by a tool that consumes it.
# `make -j4 handoff` runs up to four single-threaded sessions at once. `make handoff-doc` copies the
# generated pin, clock and scan tables into doc/, where the integration notes include them.
.PHONY: handoff handoff-doc

HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_SOURCE ?= the database of commit $(shell git rev-parse --short HEAD)
HANDOFF_CORNERS = ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_DESIGN = yellowhammer_ssp
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef
MACRO_LIB = $(FLOW_WORK)/views/$(SRAM)_TT_1p8V_25C.lib
MACRO_LEF = $(FLOW_WORK)/views/$(SRAM).lef

# Each corner's role picks the SDC's derates, and its rules the kit's RC corner.
role_ss_100C_1v60 = slow
role_ff_n40C_1v95 = fast
rc_ss_100C_1v60 = max
rc_ff_n40C_1v95 = min

# A failed session prints the end of its log.
run_logged = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

HANDOFF_BASE = $(HANDOFF)/$(HANDOFF_DESIGN)
HANDOFF_MODE_CORNERS = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode).,$(HANDOFF_CORNERS)))
HANDOFF_TABLES = $(addprefix $(HANDOFF)/integration_,pins.rst clocks.rst scan.rst)
HANDOFF_MODELS = $(HANDOFF_CORNERS:%=$(HANDOFF_BASE).func.%.lib)
HANDOFF_EARLY_MODELS = $(HANDOFF_CORNERS:%=$(HANDOFF_BASE).func.%.early.lib)
HANDOFF_VIEWS = $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_BASE).pg.v \
	$(HANDOFF_CORNERS:%=$(HANDOFF_BASE).%.spef) $(HANDOFF_MODE_CORNERS:%=$(HANDOFF_BASE).%.sdc) \
	$(HANDOFF_MODELS) $(HANDOFF_EARLY_MODELS) $(HANDOFF_TABLES)

# The worst slacks of each timing session, kept for the sessions that must reproduce them.
.SECONDARY: $(HANDOFF_MODE_CORNERS:%=$(HANDOFF_WORK)/%.slack)

handoff: gds $(HANDOFF_VIEWS)
	$(call run_logged,TECH_LEF=$(HANDOFF_WORK)/overlap.tlef LEF=$(HANDOFF_BASE).lef DESIGN=$(HANDOFF_DESIGN) \
		PINS=$(HANDOFF_WORK)/pins.csv TOP_VERILOG=$(HANDOFF_WORK)/top.v CORNERS="$(HANDOFF_CORNERS)" \
		MODELS="$(HANDOFF_MODELS)" EARLY_MODELS="$(HANDOFF_EARLY_MODELS)" \
		$(HANDOFF_OPENROAD) flow/handoff_check.tcl,$(HANDOFF_WORK)/check_views.log)
	grep -E '^(PASS|FAIL)' $(HANDOFF_WORK)/check_views.log
	for view in $(HANDOFF_MODE_CORNERS); do \
		corner=$${view#*.}; \
		$(call run_logged,DESIGN=$(HANDOFF_DESIGN) CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
			SRAM_LIB=$(MACRO_LIB) NETLIST=$(HANDOFF_BASE).v SPEF=$(HANDOFF_BASE).$$corner.spef \
			SDC=$(HANDOFF_BASE).$$view.sdc SLACK=$(HANDOFF_WORK)/$$view.slack \
			sta -no_init -no_splash -exit flow/handoff_check_netlist.tcl,$(HANDOFF_WORK)/check_$$view.log); \
		grep -E '^(NETLIST|SPEF|SDC)' $(HANDOFF_WORK)/check_$$view.log; \
	done
	$(call run_logged,LEFS="$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(MACRO_LEF)" \
		DESIGN=$(HANDOFF_DESIGN) CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib SRAM_LIB=$(MACRO_LIB) \
		NETLIST=$(HANDOFF_BASE).pg.v INSTANCES=$$(awk '$$1 == "instances" {print $$2}' $(HANDOFF_WORK)/database.txt) \
		$(HANDOFF_OPENROAD) flow/handoff_check_netlist.tcl,$(HANDOFF_WORK)/check_pg.log)
	grep '^NETLIST' $(HANDOFF_WORK)/check_pg.log
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_BASE).gds --lef $(HANDOFF_BASE).lef \
		--figures $(HANDOFF_WORK)/database.txt --layer-map $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

handoff-doc: handoff
	cp $(HANDOFF_TABLES) doc/

$(HANDOFF_BASE).gds: $(RESULTS)/6_final.gds | gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BASE).v $(HANDOFF_BASE).pg.v $(addprefix $(HANDOFF_WORK)/,raw.lef pins.csv chains.csv database.txt) &: \
		$(RESULTS)/6_final.odb flow/handoff_views.tcl | gds
	mkdir -p $(HANDOFF_WORK)
	$(call run_logged,DATABASE=$< OUT=$(HANDOFF) RAW_LEF=$(HANDOFF_WORK)/raw.lef PINS=$(HANDOFF_WORK)/pins.csv \
		CHAINS=$(HANDOFF_WORK)/chains.csv FIGURES=$(HANDOFF_WORK)/database.txt \
		$(HANDOFF_OPENROAD) flow/handoff_views.tcl,$(HANDOFF_WORK)/views.log)

$(HANDOFF_BASE).lef $(HANDOFF_WORK)/overlap.tlef &: $(HANDOFF_WORK)/raw.lef scripts/handoff_lef.py
	python3 scripts/handoff_lef.py $< $(HANDOFF_BASE).lef \
		--tech $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef --tech-out $(HANDOFF_WORK)/overlap.tlef

$(HANDOFF_BASE).%.spef: $(RESULTS)/6_final.odb flow/handoff_extract.tcl | gds
	mkdir -p $(HANDOFF_WORK)
	$(call run_logged,DATABASE=$< RULES=$(RCX_RULES).$(rc_$*).calibre SPEF=$@ \
		$(HANDOFF_OPENROAD) flow/handoff_extract.tcl,$(HANDOFF_WORK)/extract_$*.log)

# The stem is MODE.CORNER.
$(HANDOFF_BASE).%.sdc $(HANDOFF_WORK)/%.slack $(HANDOFF_WORK)/%.latency.csv: $(RESULTS)/6_final.odb \
		$(HANDOFF_CORNERS:%=$(HANDOFF_BASE).%.spef) $(MACRO_LIB) flow/handoff_timing.tcl \
		constraints/func.sdc constraints/shift.sdc | gds
	$(call run_logged,DATABASE=$< CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(subst .,,$(suffix $*)).lib \
		SRAM_LIB=$(MACRO_LIB) SPEF=$(HANDOFF_BASE)$(suffix $*).spef SDC=constraints/$(basename $*).sdc \
		SIGNOFF_ROLE=$(role_$(subst .,,$(suffix $*))) MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) \
		OUT_SDC=$(HANDOFF_BASE).$*.sdc SLACK=$(HANDOFF_WORK)/$*.slack LATENCY=$(HANDOFF_WORK)/$*.latency.csv \
		$(HANDOFF_OPENROAD) flow/handoff_timing.tcl,$(HANDOFF_WORK)/timing_$*.log)

# The stem is the corner. Each model is written in a session with only that corner's views.
# write_timing_model counts a port's driving cell into every arc from it, the clock ports' too,
# which the top's own drivers then add again. The models are therefore written from a copy of
# the SDC without set_driving_cell, against worst slacks timed from the same copy.
$(HANDOFF_BASE).func.%.lib $(HANDOFF_BASE).func.%.early.lib: $(HANDOFF_BASE).func.%.sdc \
		$(HANDOFF_BASE).%.spef $(RESULTS)/6_final.odb constraints/func.sdc flow/handoff_timing.tcl \
		flow/handoff_model.tcl scripts/handoff_derate.py scripts/handoff_model.py | gds
	python3 scripts/handoff_derate.py --sdc $(HANDOFF_BASE).func.$*.sdc \
		--cells $(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib --sram $(MACRO_LIB) --sram-cell $(SRAM) \
		--spef $(HANDOFF_BASE).$*.spef --out $(HANDOFF_WORK)/model_$*
	sed '/^set_driving_cell /d' constraints/func.sdc > $(HANDOFF_WORK)/model_$*/undriven.sdc
	! grep -q 'set_driving_cell' $(HANDOFF_WORK)/model_$*/undriven.sdc
	$(call run_logged,DATABASE=$(RESULTS)/6_final.odb CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib \
		SRAM_LIB=$(MACRO_LIB) SPEF=$(HANDOFF_BASE).$*.spef SDC=$(HANDOFF_WORK)/model_$*/undriven.sdc \
		SIGNOFF_ROLE=$(role_$*) MODE=func CORNER=$* OUT_SDC=$(HANDOFF_WORK)/model_$*/undriven.out.sdc \
		SLACK=$(HANDOFF_WORK)/model_$*/undriven.slack LATENCY=$(HANDOFF_WORK)/model_$*/undriven.latency.csv \
		$(HANDOFF_OPENROAD) flow/handoff_timing.tcl,$(HANDOFF_WORK)/model_$*_undriven.log)
	for views in both early; do \
		$(call run_logged,DATABASE=$(RESULTS)/6_final.odb VIEWS=$$views WORK=$(HANDOFF_WORK)/model_$* \
			SDC=$(HANDOFF_WORK)/model_$*/undriven.sdc SIGNOFF_ROLE=$(role_$*) \
			SLACK=$(HANDOFF_WORK)/model_$*/undriven.slack \
			LIBRARY=$(HANDOFF_DESIGN)_func_$* OUT_LIB=$(HANDOFF_WORK)/model_$*/$$views.lib \
			$(HANDOFF_OPENROAD) flow/handoff_model.tcl,$(HANDOFF_WORK)/model_$*_$$views.log); \
	done
	grep 'slack' $(HANDOFF_WORK)/model_$*_both.log
	python3 scripts/handoff_model.py $(HANDOFF_WORK)/model_$*/both.lib $(HANDOFF_WORK)/model_$*/early.lib \
		--out $(HANDOFF_BASE).func.$*.lib --out-early $(HANDOFF_BASE).func.$*.early.lib

$(HANDOFF_TABLES) &: $(HANDOFF_WORK)/pins.csv $(HANDOFF_WORK)/chains.csv \
		$(HANDOFF_MODE_CORNERS:%=$(HANDOFF_WORK)/%.latency.csv) $(HANDOFF_BASE).lef scripts/handoff_tables.py
	python3 scripts/handoff_tables.py --pins $(HANDOFF_WORK)/pins.csv --chains $(HANDOFF_WORK)/chains.csv \
		--latency $(HANDOFF_MODE_CORNERS:%=$(HANDOFF_WORK)/%.latency.csv) --lef $(HANDOFF_BASE).lef \
		--source "$(HANDOFF_SOURCE)" --out $(HANDOFF)

# SIGNOFF
# Every result is rebuilt from the checkout, then the full sign-off and the project's own checks run.
# Each of the three runs even when one before it fails, and the target fails if any of them does.
signoff: gds latency fourstate resets scan-cases
	status=0; \
	python3 scripts/check_floorplan.py $(RESULTS)/6_final.odb --config flow/config.mk --routed || status=1; \
	python3 scripts/check_clock.py $(RESULTS)/6_final.odb build/clock-check || status=1; \
	signoff run signoff/yellowhammer_ssp.toml -j 8 --record || status=1; \
	exit $$status
