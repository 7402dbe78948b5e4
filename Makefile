FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

CHANNEL_RTL ?= $(shell $(PYTHON) scripts/rtl_files.py designs/cpm_channel.json)
TOP_RTL ?= $(shell $(PYTHON) scripts/rtl_files.py design.json)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
CHANNEL_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cpm_channel/config.mk RTL_FILES="$(CHANNEL_RTL)"
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cpm_top/config.mk RTL_FILES="$(TOP_RTL)"

CHANNEL = build/cpm_channel
TOP = build/cpm_top
CHANNEL_RESULTS = $(CHANNEL)/results/ihp-sg13g2/cpm_channel/base
TOP_RESULTS = $(TOP)/results/ihp-sg13g2/cpm_top/base

HASH = $(PYTHON) scripts/stage_hash.py

# a stage runs again only when the hash of what it reads changes; the hash file is
# rewritten only then, so its date alone drives make
define update_hash
	@mkdir -p $(dir $@)
	@$(HASH) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: all ci ci-flow FORCE
.SECONDARY:
.PHONY: cpm_channel-synth cpm_channel-floorplan cpm_channel-place cpm_channel-abstract
.PHONY: cpm_channel-cts cpm_channel-grt cpm_channel-route cpm_channel-finish
.PHONY: cpm_top-synth cpm_top-floorplan cpm_top-place

all: cpm_channel-report cpm_top-report

# the test command: function and mutants of both levels, the partition's flow to placement
# with its checks, early sign-off of both levels, and the reset simulation
ci: ci-function ci-flow ci-early ci-tests

.PHONY: ci-function ci-early ci-tests

ci-function:
	signoff run signoff/cpm_top.toml --only lock,design,bench,mutants --out build/ci/top_function
	signoff run signoff/cpm_channel.toml --only lock,design,bench,mutants --out build/ci/channel_function

ci-early: ci-flow cpm_top-synth
	signoff run signoff/cpm_channel.toml --early $(CI_RESULTS)/3_place.odb --out build/ci/channel_early
	signoff run signoff/cpm_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/top_early

ci-tests:
	bash tests/reset_x/run.sh
	bash tests/reset_x/self_test.sh

# cpm_channel

CHANNEL_SDC = $(wildcard constraints/cpm_channel/*.sdc)
CHANNEL_FLOORPLAN_HOOKS = flow/scripts/channel_floorplan.tcl flow/scripts/scan_flops.tcl flow/scripts/record_cell_area.tcl \
  flow/scripts/tracks.tcl flow/scripts/route_layers.tcl flow/scripts/channel_macros.tcl \
  flow/scripts/cut_rows.tcl flow/scripts/channel_pdn.tcl
CHANNEL_PLACE_HOOKS = flow/scripts/scan_chains.tcl flow/scripts/channel_pins.tcl
CHANNEL_CTS_HOOKS = flow/scripts/sram_clocks_off.tcl flow/scripts/channel_cts.tcl flow/scripts/stage_report.tcl
CHANNEL_GRT_HOOKS = flow/scripts/route_adjust.tcl flow/scripts/channel_grt.tcl
CHANNEL_FINISH_HOOKS = flow/scripts/channel_final.tcl scripts/layout_image.tcl scripts/layout_view.tcl

cpm_channel-synth: $(CHANNEL)/synth.done
cpm_channel-floorplan: $(CHANNEL)/floorplan.done
cpm_channel-place: $(CHANNEL)/place.done
cpm_channel-abstract: $(CHANNEL)/abstract.done
cpm_channel-cts: $(CHANNEL)/cts.done
cpm_channel-grt: $(CHANNEL)/grt.done
cpm_channel-route: $(CHANNEL)/route.done
cpm_channel-finish: $(CHANNEL)/finish.done

$(CHANNEL)/synth.hash: FORCE
	$(call update_hash,--config flow/cpm_channel/config.mk --stage synth --tools $(CHANNEL_RTL) $(CHANNEL_SDC))

$(CHANNEL)/synth.done: $(CHANNEL)/synth.hash
	$(CHANNEL_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	grep -A3 "Chip area\|Number of cells" $(CHANNEL)/reports/ihp-sg13g2/cpm_channel/base/synth_stat.txt | head -20
	cp $< $@

$(CHANNEL)/floorplan.hash: $(CHANNEL)/synth.hash FORCE
	$(call update_hash,--config flow/cpm_channel/config.mk --stage floorplan --after $< $(CHANNEL_FLOORPLAN_HOOKS))

$(CHANNEL)/floorplan.done: $(CHANNEL)/floorplan.hash $(CHANNEL)/synth.done
	$(CHANNEL_ORFS) do-floorplan
	cp $< $@

$(CHANNEL)/place.hash: $(CHANNEL)/floorplan.hash FORCE
	$(call update_hash,--config flow/cpm_channel/config.mk --stage place --after $< $(CHANNEL_PLACE_HOOKS))

$(CHANNEL)/place.done: $(CHANNEL)/place.hash $(CHANNEL)/floorplan.done
	$(CHANNEL_ORFS) do-place
	cp $< $@

$(CHANNEL)/cts.hash: $(CHANNEL)/place.hash FORCE
	$(call update_hash,--config flow/cpm_channel/config.mk --stage cts --after $< $(CHANNEL_CTS_HOOKS))

$(CHANNEL)/cts.done: $(CHANNEL)/cts.hash $(CHANNEL)/place.done
	$(CHANNEL_ORFS) do-cts
	cp $< $@

# global route is judged on its own before the detailed router starts
$(CHANNEL)/grt.hash: $(CHANNEL)/cts.hash FORCE
	$(call update_hash,--config flow/cpm_channel/config.mk --stage route --after $< $(CHANNEL_GRT_HOOKS))

$(CHANNEL)/grt.done: $(CHANNEL)/grt.hash $(CHANNEL)/cts.done
	$(CHANNEL_ORFS) do-grt
	cp $< $@

$(CHANNEL)/route.hash: $(CHANNEL)/grt.hash FORCE
	$(call update_hash,--config flow/cpm_channel/config.mk --stage route --after $<)

$(CHANNEL)/route.done: $(CHANNEL)/route.hash $(CHANNEL)/grt.done
	$(CHANNEL_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

$(CHANNEL)/finish.hash: $(CHANNEL)/route.hash FORCE
	$(call update_hash,--config flow/cpm_channel/config.mk --stage finish --after $< $(CHANNEL_FINISH_HOOKS))

$(CHANNEL)/finish.done: $(CHANNEL)/finish.hash $(CHANNEL)/route.done
	$(CHANNEL_ORFS) do-finish do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CHANNEL_RESULTS)/6_final.odb \
	  IMAGE_FILE=$(CURDIR)/$(CHANNEL)/cpm_channel_final.png IMAGE_WIDTH=600 openroad -no_init -exit scripts/layout_image.tcl
	convert $(CHANNEL)/cpm_channel_final.png -colors 64 $(CHANNEL)/cpm_channel_final.png
	cp $< $@

$(CHANNEL)/abstract.hash: $(CHANNEL)/place.hash FORCE
	$(call update_hash,--config flow/cpm_channel/config.mk --stage abstract --after $< flow/scripts/write_abstract.tcl)

# each corner's view is written in a session of its own: with several corners loaded,
# the fast view gets the slow corner's clock-to-output
$(CHANNEL)/abstract.done: $(CHANNEL)/abstract.hash $(CHANNEL)/place.done
	for corner in slow fast typ; do \
	  $(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner || exit 1; \
	done
	cp $< $@

# cpm_top

TOP_SDC = $(wildcard constraints/cpm_top/*.sdc)
TOP_VIEWS = $(CHANNEL_RESULTS)/cpm_channel.lef $(CHANNEL_RESULTS)/cpm_channel_slow.lib \
  $(CHANNEL_RESULTS)/cpm_channel_fast.lib $(CHANNEL_RESULTS)/cpm_channel_typ.lib
TOP_FLOORPLAN_HOOKS = flow/scripts/top_floorplan.tcl flow/scripts/scan_flops.tcl flow/scripts/record_cell_area.tcl \
  flow/scripts/tracks.tcl flow/scripts/route_layers.tcl flow/scripts/top_macros.tcl flow/scripts/top_rows.tcl \
  flow/scripts/top_pdn.tcl flow/scripts/top_supply_pins.tcl
TOP_PLACE_HOOKS = flow/scripts/top_pins.tcl

cpm_top-synth: $(TOP)/synth.done
cpm_top-floorplan: $(TOP)/floorplan.done
cpm_top-place: $(TOP)/place.done

$(TOP)/synth.hash: $(CHANNEL)/abstract.done FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage synth --tools $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS))

$(TOP)/synth.done: $(TOP)/synth.hash
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	grep -A3 "Chip area\|Number of cells" $(TOP)/reports/ihp-sg13g2/cpm_top/base/synth_stat.txt | head -20
	cp $< $@

$(TOP)/floorplan.hash: $(TOP)/synth.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage floorplan --after $< $(TOP_FLOORPLAN_HOOKS))

$(TOP)/floorplan.done: $(TOP)/floorplan.hash $(TOP)/synth.done
	$(TOP_ORFS) do-floorplan
	cp $< $@

$(TOP)/place.hash: $(TOP)/floorplan.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage place --after $< $(TOP_PLACE_HOOKS))

$(TOP)/place.done: $(TOP)/place.hash $(TOP)/floorplan.done
	$(TOP_ORFS) do-place
	cp $< $@

# placed reports of a level: slow-corner timing in func, floorplan check, layout picture

REPORT_SCRIPTS = scripts/report_timing.tcl scripts/check_floorplan.tcl scripts/layout_image.tcl scripts/layout_view.tcl

.PHONY: cpm_channel-report cpm_top-report
cpm_channel-report: $(CHANNEL)/report.done
cpm_top-report: $(TOP)/report.done

build/%/report.hash: build/%/place.hash FORCE
	$(call update_hash,--config flow/$*/config.mk --stage report --after $< $(REPORT_SCRIPTS) $(wildcard constraints/$*/*.sdc))

build/%/report.done: build/%/report.hash build/%/place.done
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=3_timing TIMING_SDC=constraints/$*/func.sdc \
	  TIMING_ODB=$(CURDIR)/build/$*/results/ihp-sg13g2/$*/base/3_place.odb
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_LEVEL=$* CHECK_ODB=$(CURDIR)/build/$*/results/ihp-sg13g2/$*/base/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=build/$*/results/ihp-sg13g2/$*/base/3_place.odb \
	  IMAGE_FILE=$(CURDIR)/build/$*/$*_placed.png IMAGE_WIDTH=600 openroad -no_init -exit scripts/layout_image.tcl
	cp $< $@

# continuous integration: cpm_channel to global placement with the flow checks, then legalized
# for the floorplan check, at four threads

CI_CHANNEL = build/ci/cpm_channel
CI_RESULTS = $(CI_CHANNEL)/results/ihp-sg13g2/cpm_channel/base
CI_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4 DESIGN_CONFIG=$(CURDIR)/flow/cpm_channel/config.mk RTL_FILES="$(CHANNEL_RTL)" \
  WORK_HOME=$(CURDIR)/$(CI_CHANNEL)

ci-flow:
	rm -rf $(CI_CHANNEL)
	$(CI_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(CI_ORFS) do-floorplan
	$(CI_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in func standby shift; do \
	  $(CI_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$$mode \
	    CHECK_LEVEL=cpm_channel CHECK_MODE=$$mode CHECK_ODB=$(CURDIR)/$(CI_RESULTS)/3_3_place_gp.odb || exit 1; \
	done
	bash tests/cases/check_flow_bad_input.sh $(CI_RESULTS)/3_3_place_gp.odb
	$(CI_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(CI_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_LEVEL=cpm_channel CHECK_ODB=$(CURDIR)/$(CI_RESULTS)/3_place.odb
	bash tests/cases/check_floorplan_bad_input.sh $(CI_RESULTS)/3_place.odb

FORCE:
