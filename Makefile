FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

CHANNEL_RTL ?= $(shell $(PYTHON) scripts/rtl_files.py designs/cpm_channel.json)
TOP_RTL ?= $(shell $(PYTHON) scripts/rtl_files.py design.json)

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
CHANNEL_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cpm_channel/config.mk RTL_FILES="$(CHANNEL_RTL)"
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cpm_top/config.mk RTL_FILES="$(TOP_RTL)"

CHANNEL = build/cpm_channel
TOP = build/cpm_top
CLOCK_ECO_DIR = build/clock_eco
REPAIR_DIR = build/repair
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
.PHONY: cpm_channel-synth cpm_channel-floorplan cpm_channel-place cpm_channel-views
.PHONY: cpm_channel-cts cpm_channel-grt cpm_channel-route cpm_channel-finish cpm_channel-eco
.PHONY: cpm_top-synth cpm_top-floorplan cpm_top-place

all: cpm_channel-report cpm_top-report handoff handoff-1.2 handoff-1.3

# the test command: function and mutants of both levels, the partition's flow to placement
# with its checks, early sign-off of both levels, and the reset simulation
ci: ci-function ci-flow ci-early ci-tests

.PHONY: ci-function ci-early ci-tests

# the top's function is judged on release 1.3's RTL and testbench, the patched copies
ci-function: $(REPAIR_DIR)/rtl.done
	signoff run signoff/cpm_top_repair.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function
	signoff run signoff/cpm_channel.toml --only lock,design,bench,coverage,mutants --out build/ci/channel_function

# the top's early check reads its synthesized netlist, which needs none of the partition's views
CI_TOP = build/ci/cpm_top
CI_TOP_NETLIST = $(CI_TOP)/results/ihp-sg13g2/cpm_top/base/1_2_yosys.v

ci-early: ci-flow
	$(TOP_ORFS) WORK_HOME=$(CURDIR)/$(CI_TOP) do-yosys-canonicalize do-yosys
	signoff run signoff/cpm_channel.toml --early $(CI_RESULTS)/3_place.odb --out build/ci/channel_early
	signoff run signoff/cpm_top.toml --early $(CI_TOP_NETLIST) --out build/ci/top_early

ci-tests: $(REPAIR_DIR)/rtl.done
	bash tests/reset_x/run.sh
	bash tests/reset_x/self_test.sh
	bash tests/cases/clock_reset_split_release.sh
	CLOCK_RESET_WORK=build/clock_reset/rtl bash tests/clock_reset/run.sh --rtl $(REPAIR_DIR)/rtl
	bash tests/cases/dot_names_collision.sh
	bash tests/cases/playback_reset_arrivals_bad_input.sh
	bash tests/cases/playback_reset_clock_delay.sh $(REPAIR_DIR)/rtl

# cpm_channel

CHANNEL_SDC = $(wildcard constraints/cpm_channel/*.sdc)
CHANNEL_FLOORPLAN_HOOKS = flow/scripts/channel_floorplan.tcl flow/scripts/scan_flops.tcl flow/scripts/record_cell_area.tcl \
  flow/scripts/tracks.tcl flow/scripts/route_layers.tcl flow/scripts/channel_macros.tcl \
  flow/scripts/cut_rows.tcl flow/scripts/channel_pdn.tcl
CHANNEL_PLACE_HOOKS = flow/scripts/scan_chains.tcl flow/scripts/channel_pins.tcl flow/scripts/sram_read_registers.tcl \
  flow/scripts/release_read_registers.tcl
CHANNEL_CTS_HOOKS = flow/scripts/sram_clocks_off.tcl flow/scripts/channel_cts.tcl flow/scripts/stage_report.tcl
CHANNEL_GRT_HOOKS = flow/scripts/route_adjust.tcl flow/scripts/channel_grt.tcl
CHANNEL_FINISH_HOOKS = flow/scripts/channel_final.tcl scripts/layout_image.tcl scripts/layout_view.tcl

cpm_channel-synth: $(CHANNEL)/synth.done
cpm_channel-floorplan: $(CHANNEL)/floorplan.done
cpm_channel-place: $(CHANNEL)/place.done
cpm_channel-views: $(CHANNEL)/views.done
cpm_channel-cts: $(CHANNEL)/cts.done
cpm_channel-grt: $(CHANNEL)/grt.done
cpm_channel-route: $(CHANNEL)/route.done
cpm_channel-finish: $(CHANNEL)/finish.done
cpm_channel-eco: $(CHANNEL)/eco.done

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

# ECO on the routed partition: repair against sign-off's extraction of the routed database,
# then the final report and GDS again in a flow variant of its own
CHANNEL_ECO = $(CHANNEL)/results/ihp-sg13g2/cpm_channel/eco
CHANNEL_FINAL = $(CHANNEL_ECO)

$(CHANNEL)/eco.hash: $(CHANNEL)/finish.hash FORCE
	$(call update_hash,--config flow/cpm_channel/config.mk --stage eco --after $< flow/scripts/eco.tcl flow/scripts/unique_net_names.tcl)

$(CHANNEL)/eco.done: $(CHANNEL)/eco.hash $(CHANNEL)/finish.done
	signoff run signoff/cpm_channel.toml -D variant=base --only parasitics --out $(CHANNEL)/eco_parasitics
	rm -rf $(CHANNEL_ECO)
	mkdir -p $(CHANNEL_ECO)
	cp $(CHANNEL_RESULTS)/6_final.odb $(CHANNEL_RESULTS)/6_final.sdc $(CHANNEL_ECO)/
	$(CHANNEL_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_SLOW=$(CURDIR)/$(CHANNEL)/eco_parasitics/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(CURDIR)/$(CHANNEL)/eco_parasitics/parasitics/fast_1p32V_m40C.spef
	cp $(CHANNEL_ECO)/6_1_fill.sdc $(CHANNEL_ECO)/6_final.sdc
	$(CHANNEL_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CHANNEL_ECO)/6_final.odb \
	  IMAGE_FILE=$(CURDIR)/$(CHANNEL)/cpm_channel_final.png IMAGE_WIDTH=600 openroad -no_init -exit scripts/layout_image.tcl
	convert $(CHANNEL)/cpm_channel_final.png -colors 64 $(CHANNEL)/cpm_channel_final.png
	cp $< $@

# the partition's views for the top, from its routed database
CHANNEL_VIEWS = $(CHANNEL)/views

$(CHANNEL)/views.hash: $(CHANNEL)/eco.hash FORCE
	$(call update_hash,--config flow/cpm_channel/config.mk --stage views --after $< flow/scripts/write_views.tcl flow/scripts/write_mode_sdc.tcl $(CHANNEL_SDC))

# each corner's timing view is written in a session of its own: with several corners loaded,
# the fast view gets the slow corner's clock-to-output
$(CHANNEL)/views.done: $(CHANNEL)/views.hash $(CHANNEL)/eco.done
	rm -rf $(CHANNEL_VIEWS)
	mkdir -p $(CHANNEL_VIEWS)
	for corner in slow fast typ; do \
	  $(CHANNEL_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(CHANNEL_VIEWS) || exit 1; \
	done
	for mode in func standby shift; do \
	  $(CHANNEL_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    VIEW_MODE=$$mode VIEWS_DIR=$(CURDIR)/$(CHANNEL_VIEWS) || exit 1; \
	done
	cp $(CHANNEL_FINAL)/6_final.gds $(CHANNEL_VIEWS)/cpm_channel.gds
	cp $(CHANNEL_FINAL)/6_final.v $(CHANNEL_VIEWS)/cpm_channel.v
	cp $(CHANNEL_FINAL)/6_final.spef $(CHANNEL_VIEWS)/cpm_channel.spef
	cp $< $@

# cpm_top

TOP_SDC = $(wildcard constraints/cpm_top/*.sdc)
TOP_VIEWS = $(CHANNEL_VIEWS)/cpm_channel.lef $(CHANNEL_VIEWS)/cpm_channel_slow.lib \
  $(CHANNEL_VIEWS)/cpm_channel_fast.lib $(CHANNEL_VIEWS)/cpm_channel_typ.lib
TOP_FLOORPLAN_HOOKS = flow/scripts/top_floorplan.tcl flow/scripts/scan_flops.tcl flow/scripts/record_cell_area.tcl \
  flow/scripts/tracks.tcl flow/scripts/route_layers.tcl flow/scripts/top_macros.tcl flow/scripts/top_rows.tcl \
  flow/scripts/top_pdn.tcl flow/scripts/top_supply_pins.tcl
TOP_PLACE_HOOKS = flow/scripts/top_pins.tcl flow/scripts/top_scan_chains.tcl flow/scripts/top_resize.tcl

cpm_top-synth: $(TOP)/synth.done
cpm_top-floorplan: $(TOP)/floorplan.done
cpm_top-place: $(TOP)/place.done

# the partition is a black box in the top's synthesis, which needs none of its views. The
# first database of the netlist holds the partition's LEF, so it is written with the floorplan
$(TOP)/synth.hash: FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage synth --tools $(TOP_RTL) $(TOP_SDC))

$(TOP)/synth.done: $(TOP)/synth.hash
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	grep -A3 "Chip area\|Number of cells" $(TOP)/reports/ihp-sg13g2/cpm_top/base/synth_stat.txt | head -20
	cp $< $@

$(TOP)/floorplan.hash: $(TOP)/synth.hash $(CHANNEL)/views.done FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage floorplan --after $< $(TOP_FLOORPLAN_HOOKS) $(TOP_VIEWS))

$(TOP)/floorplan.done: $(TOP)/floorplan.hash $(TOP)/synth.done
	$(TOP_ORFS) do-1_synth do-floorplan
	cp $< $@

$(TOP)/place.hash: $(TOP)/floorplan.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage place --after $< $(TOP_PLACE_HOOKS))

$(TOP)/place.done: $(TOP)/place.hash $(TOP)/floorplan.done
	$(TOP_ORFS) do-place
	cp $< $@

TOP_CTS_HOOKS = flow/scripts/top_clock_trunk.tcl flow/scripts/top_cts.tcl flow/scripts/top_clock_balance.tcl flow/scripts/stage_report.tcl \
  constraints/cpm_top/flow.sdc
TOP_GRT_HOOKS = flow/scripts/route_adjust.tcl flow/scripts/top_antennas.tcl flow/scripts/top_grt.tcl \
  flow/scripts/top_clock_balance.tcl
TOP_FINISH_HOOKS = flow/scripts/top_final.tcl flow/scripts/unique_net_names.tcl scripts/layout_image.tcl scripts/layout_view.tcl

.PHONY: cpm_top-cts cpm_top-grt cpm_top-route cpm_top-finish
cpm_top-cts: $(TOP)/cts.done
cpm_top-grt: $(TOP)/grt.done
cpm_top-route: $(TOP)/route.done
cpm_top-finish: $(TOP)/finish.done

$(TOP)/cts.hash: $(TOP)/place.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage cts --after $< $(TOP_CTS_HOOKS))

$(TOP)/cts.done: $(TOP)/cts.hash $(TOP)/place.done
	$(TOP_ORFS) do-cts
	cp $< $@

$(TOP)/grt.hash: $(TOP)/cts.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage route --after $< $(TOP_GRT_HOOKS))

$(TOP)/grt.done: $(TOP)/grt.hash $(TOP)/cts.done
	$(TOP_ORFS) do-grt
	cp $< $@

$(TOP)/route.hash: $(TOP)/grt.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage route --after $<)

$(TOP)/route.done: $(TOP)/route.hash $(TOP)/grt.done
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

$(TOP)/finish.hash: $(TOP)/route.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage finish --after $< $(TOP_FINISH_HOOKS))

$(TOP)/finish.done: $(TOP)/finish.hash $(TOP)/route.done
	$(TOP_ORFS) do-finish do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/6_final.odb \
	  IMAGE_FILE=$(CURDIR)/$(TOP)/cpm_top_final.png IMAGE_WIDTH=600 openroad -no_init -exit scripts/layout_image.tcl
	convert $(TOP)/cpm_top_final.png -colors 64 $(TOP)/cpm_top_final.png
	cp $< $@

# ECO on the routed top, as on the partition
TOP_ECO = $(TOP)/results/ihp-sg13g2/cpm_top/eco

.PHONY: cpm_top-eco
cpm_top-eco: $(TOP)/eco.done

$(TOP)/eco.hash: $(TOP)/finish.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage eco --after $< flow/scripts/eco.tcl flow/scripts/unique_net_names.tcl \
	  flow/scripts/top_antenna_eco.tcl scripts/block_picture.tcl)

$(TOP)/eco.done: $(TOP)/eco.hash $(TOP)/finish.done
	signoff run signoff/cpm_top.toml -D variant=base --only parasitics --out $(TOP)/eco_parasitics
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_SLOW=$(CURDIR)/$(TOP)/eco_parasitics/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(CURDIR)/$(TOP)/eco_parasitics/parasitics/fast_1p32V_m40C.spef
	cp $(TOP_ECO)/6_1_fill.odb $(TOP_ECO)/6_final.odb
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_antenna_eco.tcl RUN_LOG_NAME_STEM=6_antennas
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $< $@

# a second round against sign-off's extraction of the first round's routing. The first
# round's repair_design splits nets that keep the parasitics of the unsplit net, so paths
# through them look slower than they route: a playback SRAM's A_DIN[18] passed the round's
# hold repair and missed hold by 0.044 ns at sign-off. The round then takes the few signal
# wires off TopMetal2, where one ran within 5 um of a 10 um strap (the kit's TM2.bR)
.PHONY: cpm_top-eco2
cpm_top-eco2: $(TOP)/eco2.done

$(TOP)/eco2.hash: $(TOP)/eco.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage eco --after $< flow/scripts/eco.tcl flow/scripts/unique_net_names.tcl \
	  flow/scripts/top_tm2_clear.tcl flow/scripts/top_antenna_eco.tcl scripts/block_picture.tcl)

$(TOP)/eco2.done: $(TOP)/eco2.hash $(TOP)/eco.done
	signoff run signoff/cpm_top.toml --only parasitics --out $(TOP)/eco2_parasitics
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco2 \
	  ECO_SPEF_SLOW=$(CURDIR)/$(TOP)/eco2_parasitics/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(CURDIR)/$(TOP)/eco2_parasitics/parasitics/fast_1p32V_m40C.spef
	cp $(TOP_ECO)/6_1_fill.odb $(TOP_ECO)/6_final.odb
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_tm2_clear.tcl RUN_LOG_NAME_STEM=6_tm2
	cp $(TOP_ECO)/6_1_fill.odb $(TOP_ECO)/6_final.odb
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_antenna_eco.tcl RUN_LOG_NAME_STEM=6_antennas2
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_ECO)/6_final.odb \
	  IMAGE_FILE=$(CURDIR)/$(TOP)/cpm_top_final.png IMAGE_WIDTH=600 openroad -no_init -exit scripts/layout_image.tcl
	convert $(TOP)/cpm_top_final.png -colors 64 $(TOP)/cpm_top_final.png
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_ECO)/6_final.odb IMAGE_FILE=$(CURDIR)/$(TOP)/cpm_top_blocks.png \
	  IMAGE_WIDTH=480 openroad -no_init -exit scripts/block_picture.tcl
	convert $(TOP)/cpm_top_blocks.png -colors 16 $(TOP)/cpm_top_blocks.png
	cp $< $@

# hand-off views of the block: GDS, LEF, Liberty for each corner, netlist, SPEF and an SDC
# for each mode
TOP_VIEWS_DIR = $(TOP)/views

.PHONY: cpm_top-views
cpm_top-views: $(TOP)/views.done

$(TOP)/views.hash: $(TOP)/eco2.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage views --after $< flow/scripts/write_views.tcl flow/scripts/write_mode_sdc.tcl $(TOP_SDC))

$(TOP)/views.done: $(TOP)/views.hash $(TOP)/eco2.done
	rm -rf $(TOP_VIEWS_DIR)
	mkdir -p $(TOP_VIEWS_DIR)
	for corner in slow fast typ; do \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS_DIR) || exit 1; \
	done
	for mode in func standby shift; do \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    VIEW_MODE=$$mode VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS_DIR) || exit 1; \
	done
	cp $(TOP_ECO)/6_final.gds $(TOP_VIEWS_DIR)/cpm_top.gds
	cp $(TOP_ECO)/6_final.v $(TOP_VIEWS_DIR)/cpm_top.v
	cp $(TOP_ECO)/6_final.spef $(TOP_VIEWS_DIR)/cpm_top.spef
	cp $< $@

# release 1.1: antenna diodes on release 1.0's routed databases, in a flow variant of their
# own at each level. A gate's ratio counts its macro's own metal, which check_antennas leaves
# out, and every gate over ANTENNA_ECO_RATIO gets a diode beside it
ANTENNA_ECO_RATIO = 180
ANTENNA_SCRIPTS = flow/scripts/antenna_eco.tcl flow/scripts/antenna_gates.tcl
CHANNEL_ANTENNA = $(CHANNEL)/results/ihp-sg13g2/cpm_channel/antenna
CHANNEL_ANTENNA_VIEWS = $(CHANNEL)/views_antenna
TOP_ANTENNA = $(TOP)/results/ihp-sg13g2/cpm_top/antenna
TOP_ANTENNA_VIEWS = $(TOP)/views_antenna
TOP_ANTENNA_ORFS = $(TOP_ORFS) FLOW_VARIANT=antenna CHANNEL_VIEWS=$(CURDIR)/$(CHANNEL_ANTENNA_VIEWS)

.PHONY: cpm_channel-antenna cpm_top-antenna handoff
cpm_channel-antenna: $(CHANNEL)/antenna_views.done
cpm_top-antenna: $(TOP)/antenna.done
handoff: $(TOP)/antenna_views.done

$(CHANNEL)/antenna.hash: $(CHANNEL)/eco.hash FORCE
	$(call update_hash,--config flow/cpm_channel/config.mk --stage antenna --after $< $(ANTENNA_SCRIPTS))

$(CHANNEL)/antenna.done: $(CHANNEL)/antenna.hash $(CHANNEL)/eco.done
	rm -rf $(CHANNEL_ANTENNA)
	mkdir -p $(CHANNEL_ANTENNA)
	cp $(CHANNEL_ECO)/6_final.odb $(CHANNEL_ECO)/6_final.sdc $(CHANNEL_ANTENNA)/
	$(CHANNEL_ORFS) FLOW_VARIANT=antenna run RUN_SCRIPT=$(CURDIR)/flow/scripts/antenna_eco.tcl RUN_LOG_NAME_STEM=6_antenna \
	  ANTENNA_ECO_RATIO=$(ANTENNA_ECO_RATIO)
	cp $(CHANNEL_ANTENNA)/6_1_fill.sdc $(CHANNEL_ANTENNA)/6_final.sdc
	$(CHANNEL_ORFS) FLOW_VARIANT=antenna do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CHANNEL_ANTENNA)/6_final.odb \
	  IMAGE_FILE=$(CURDIR)/$(CHANNEL)/cpm_channel_antenna.png IMAGE_WIDTH=600 openroad -no_init -exit scripts/layout_image.tcl
	convert $(CHANNEL)/cpm_channel_antenna.png -colors 64 $(CHANNEL)/cpm_channel_antenna.png
	cp $< $@

$(CHANNEL)/antenna_views.hash: $(CHANNEL)/antenna.hash FORCE
	$(call update_hash,--config flow/cpm_channel/config.mk --stage views --after $< flow/scripts/write_views.tcl flow/scripts/write_mode_sdc.tcl $(CHANNEL_SDC))

# the partition's LEF must be release 1.0's, since the top's database holds that abstract
$(CHANNEL)/antenna_views.done: $(CHANNEL)/antenna_views.hash $(CHANNEL)/antenna.done $(CHANNEL)/views.done
	rm -rf $(CHANNEL_ANTENNA_VIEWS)
	mkdir -p $(CHANNEL_ANTENNA_VIEWS)
	for corner in slow fast typ; do \
	  $(CHANNEL_ORFS) FLOW_VARIANT=antenna run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(CHANNEL_ANTENNA_VIEWS) || exit 1; \
	done
	for mode in func standby shift; do \
	  $(CHANNEL_ORFS) FLOW_VARIANT=antenna run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    VIEW_MODE=$$mode VIEWS_DIR=$(CURDIR)/$(CHANNEL_ANTENNA_VIEWS) || exit 1; \
	done
	cmp $(CHANNEL_VIEWS)/cpm_channel.lef $(CHANNEL_ANTENNA_VIEWS)/cpm_channel.lef
	cp $(CHANNEL_ANTENNA)/6_final.gds $(CHANNEL_ANTENNA_VIEWS)/cpm_channel.gds
	cp $(CHANNEL_ANTENNA)/6_final.v $(CHANNEL_ANTENNA_VIEWS)/cpm_channel.v
	cp $(CHANNEL_ANTENNA)/6_final.spef $(CHANNEL_ANTENNA_VIEWS)/cpm_channel.spef
	cp $< $@

# the rerouted nets stay off TopMetal2, as after release 1.0's second ECO round
$(TOP)/antenna.hash: $(TOP)/eco2.hash $(CHANNEL)/antenna_views.done FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage antenna --after $< $(ANTENNA_SCRIPTS) scripts/block_picture.tcl \
	  $(CHANNEL_ANTENNA_VIEWS)/cpm_channel.lef $(CHANNEL_ANTENNA_VIEWS)/cpm_channel.gds $(CHANNEL_ANTENNA_VIEWS)/cpm_channel_slow.lib \
	  $(CHANNEL_ANTENNA_VIEWS)/cpm_channel_fast.lib $(CHANNEL_ANTENNA_VIEWS)/cpm_channel_typ.lib)

$(TOP)/antenna.done: $(TOP)/antenna.hash $(TOP)/eco2.done $(CHANNEL)/antenna_views.done
	rm -rf $(TOP_ANTENNA)
	mkdir -p $(TOP_ANTENNA)
	cp $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.sdc $(TOP_ANTENNA)/
	$(TOP_ANTENNA_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/antenna_eco.tcl RUN_LOG_NAME_STEM=6_antenna \
	  ANTENNA_ECO_RATIO=$(ANTENNA_ECO_RATIO) ANTENNA_ECO_LAYERS=Metal2-TopMetal1
	cp $(TOP_ANTENNA)/6_1_fill.sdc $(TOP_ANTENNA)/6_final.sdc
	$(TOP_ANTENNA_ORFS) do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_ANTENNA)/6_final.odb \
	  IMAGE_FILE=$(CURDIR)/$(TOP)/cpm_top_antenna.png IMAGE_WIDTH=600 openroad -no_init -exit scripts/layout_image.tcl
	convert $(TOP)/cpm_top_antenna.png -colors 64 $(TOP)/cpm_top_antenna.png
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_ANTENNA)/6_final.odb IMAGE_FILE=$(CURDIR)/$(TOP)/cpm_top_antenna_blocks.png \
	  IMAGE_WIDTH=480 openroad -no_init -exit scripts/block_picture.tcl
	convert $(TOP)/cpm_top_antenna_blocks.png -colors 16 $(TOP)/cpm_top_antenna_blocks.png
	cp $< $@

# hand-off views of release 1.1
$(TOP)/antenna_views.hash: $(TOP)/antenna.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage views --after $< flow/scripts/write_views.tcl flow/scripts/write_mode_sdc.tcl $(TOP_SDC))

$(TOP)/antenna_views.done: $(TOP)/antenna_views.hash $(TOP)/antenna.done
	rm -rf $(TOP_ANTENNA_VIEWS)
	mkdir -p $(TOP_ANTENNA_VIEWS)
	for corner in slow fast typ; do \
	  $(TOP_ANTENNA_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(TOP_ANTENNA_VIEWS) || exit 1; \
	done
	for mode in func standby shift; do \
	  $(TOP_ANTENNA_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    VIEW_MODE=$$mode VIEWS_DIR=$(CURDIR)/$(TOP_ANTENNA_VIEWS) || exit 1; \
	done
	cp $(TOP_ANTENNA)/6_final.gds $(TOP_ANTENNA_VIEWS)/cpm_top.gds
	cp $(TOP_ANTENNA)/6_final.v $(TOP_ANTENNA_VIEWS)/cpm_top.v
	cp $(TOP_ANTENNA)/6_final.spef $(TOP_ANTENNA_VIEWS)/cpm_top.spef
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
CI_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4 DESIGN_CONFIG=$(CURDIR)/flow/cpm_channel/config.mk RTL_FILES="$(CHANNEL_RTL)" \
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

# scan shift simulation of both levels, with the partition's netlist in each partition of the top

SCAN_CHANNEL_NETLIST ?= $(CHANNEL_ANTENNA)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_ANTENNA)/6_final.v

.PHONY: test-scan
test-scan:
	bash tests/scan/run.sh cpm_channel $(SCAN_CHANNEL_NETLIST)
	bash tests/scan/run.sh cpm_top $(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST)
	bash tests/cases/scan_broken_chain.sh $(SCAN_CHANNEL_NETLIST)
	bash tests/cases/scan_rail_released.sh $(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST)

# power-cycle simulation of both levels' netlists, with the partition's final netlist in
# each partition on run-time cell variants that lose state and outputs with VDD_MOD, and its
# failing cases on the same netlists. The mutants of the input gating are changes to the RTL,
# so that case runs the whole RTL. The top's netlist is the final one once it exists, and a
# synthesis of the top's RTL until then. Latency measurement on the RTL.

POWER_CYCLE_SYNTH = build/power_cycle/top/results/ihp-sg13g2/cpm_top/base/1_2_yosys.v
POWER_CYCLE_NETLIST ?= $(firstword $(wildcard $(TOP_ANTENNA)/6_final.v) $(POWER_CYCLE_SYNTH))
POWER_CYCLE_CHANNEL_NETLIST ?= $(CHANNEL_ANTENNA)/6_final.v

# the partition is a black box in this synthesis, so the views of its placed database
# serve until those of the routed one exist
POWER_CYCLE_VIEWS = $(firstword $(wildcard $(CHANNEL_VIEWS)/cpm_channel_slow.lib) $(CHANNEL_RESULTS)/cpm_channel_slow.lib)

.PHONY: test-power-cycle test-latency

test-power-cycle: $(POWER_CYCLE_NETLIST) $(POWER_CYCLE_CHANNEL_NETLIST)
	bash tests/power_cycle/run.sh $(POWER_CYCLE_NETLIST) $(POWER_CYCLE_CHANNEL_NETLIST)
	bash tests/cases/power_cycle_clamps_open.sh $(POWER_CYCLE_NETLIST) $(POWER_CYCLE_CHANNEL_NETLIST)
	bash tests/cases/power_cycle_skip_reload.sh $(POWER_CYCLE_NETLIST) $(POWER_CYCLE_CHANNEL_NETLIST)
	bash tests/cases/power_cycle_clock_enable_held.sh $(POWER_CYCLE_NETLIST) $(POWER_CYCLE_CHANNEL_NETLIST)
	bash tests/cases/power_cycle_partition_power_kept.sh $(POWER_CYCLE_NETLIST) $(POWER_CYCLE_CHANNEL_NETLIST)
	bash tests/cases/power_cycle_mutants.sh

$(POWER_CYCLE_SYNTH): $(TOP_RTL) $(TOP_SDC) flow/cpm_top/config.mk
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4 DESIGN_CONFIG=$(CURDIR)/flow/cpm_top/config.mk \
	  WORK_HOME=$(CURDIR)/build/power_cycle/top CHANNEL_VIEWS=$(CURDIR)/$(dir $(POWER_CYCLE_VIEWS)) RTL_FILES="$(TOP_RTL)" \
	  do-yosys-canonicalize do-yosys do-1_synth

test-latency:
	bash tests/latency/run.sh
	bash tests/cases/latency_output_stage.sh

# hand-off reports of a finished sign-off run: the top's pins, each level's drop maps and
# supply currents, and the drop of both levels against the block's limit; every part runs
# and the target fails at the end if any part failed
HANDOFF_REPORTS = build/handoff_reports
HANDOFF_TOP_RUN ?= run 009
HANDOFF_CHANNEL_RUN ?= run 009
HANDOFF_SIGNOFF_TOP ?= $(SIGNOFF_TOP_1_3)
HANDOFF_TOP_CONFIG ?= signoff/cpm_top_repair.toml
HANDOFF_TOP_ODB ?= $(REPAIR)/6_final.odb

.PHONY: handoff-reports
handoff-reports:
	rm -rf $(HANDOFF_REPORTS)
	mkdir -p $(HANDOFF_REPORTS)
	status=0; \
	WORK=$(HANDOFF_REPORTS)/tests/ir_map bash tests/cases/ir_map_bad_input.sh $(HANDOFF_SIGNOFF_TOP) || status=1; \
	WORK=$(HANDOFF_REPORTS)/tests/ir_budget bash tests/cases/ir_budget_bad_input.sh $(HANDOFF_SIGNOFF_TOP) \
	  $(SIGNOFF_CHANNEL) || status=1; \
	PINS_ODB=$(CURDIR)/$(HANDOFF_TOP_ODB) PINS_RST=$(CURDIR)/$(HANDOFF_REPORTS)/pins_cpm_top.rst \
	  openroad -no_init -exit scripts/pin_table.tcl > $(HANDOFF_REPORTS)/pins_cpm_top.log 2>&1 || status=1; \
	$(PYTHON) scripts/ir_map.py $(HANDOFF_SIGNOFF_TOP) --config $(HANDOFF_TOP_CONFIG) --label "$(HANDOFF_TOP_RUN)" \
	  --out $(HANDOFF_REPORTS) --rst $(HANDOFF_REPORTS)/ir_cpm_top.rst > $(HANDOFF_REPORTS)/ir_cpm_top.txt 2>&1 || status=1; \
	$(PYTHON) scripts/ir_map.py $(SIGNOFF_CHANNEL) --config signoff/cpm_channel_antenna.toml --label "$(HANDOFF_CHANNEL_RUN)" \
	  --out $(HANDOFF_REPORTS) --rst $(HANDOFF_REPORTS)/ir_cpm_channel.rst > $(HANDOFF_REPORTS)/ir_cpm_channel.txt 2>&1 || status=1; \
	$(PYTHON) scripts/ir_budget.py --top $(HANDOFF_SIGNOFF_TOP) --top-label "$(HANDOFF_TOP_RUN)" \
	  --partition $(SIGNOFF_CHANNEL) --partition-label "$(HANDOFF_CHANNEL_RUN)" \
	  --rail VDD_AON= --rail VDD_MOD=VDD --rail VSS=VSS > $(HANDOFF_REPORTS)/ir_budget.txt 2>&1 || status=1; \
	cat $(HANDOFF_REPORTS)/pins_cpm_top.rst $(HANDOFF_REPORTS)/ir_cpm_top.txt $(HANDOFF_REPORTS)/ir_cpm_channel.txt \
	  $(HANDOFF_REPORTS)/ir_budget.txt; \
	exit $$status

# wall time of each flow step of both levels, from the flow's logs
.PHONY: stage-times
stage-times:
	for level in cpm_channel cpm_top; do for variant in base eco antenna; do \
	  $(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d build/$$level/logs/ihp-sg13g2/$$level/$$variant 2>&1 | grep -v "^No elapsed"; \
	done; done

# the UPF read as written where a reader exists, and the flow reader's subset in OpenROAD
UPF_NETLIST ?= $(TOP_ANTENNA)/6_final.v

.PHONY: check-upf
check-upf:
	bash tests/cases/upf_bad_input.sh --netlist $(UPF_NETLIST)
	bash scripts/check_upf.sh --netlist $(UPF_NETLIST) --out build/upf/final

# flat timing and clock insertion over both levels, from the netlists and per-corner
# parasitics of both levels' sign-off runs

FLAT_INPUTS ?=
STA_SESSIONS ?= 4

.PHONY: flat-timing clock-insertion

flat-timing:
	bash tests/cases/flat_timing_bad_input.sh $(FLAT_INPUTS)
	NUM_CORES=$(STA_SESSIONS) bash scripts/flat_timing.sh $(FLAT_INPUTS)

clock-insertion:
	bash tests/cases/clock_insertion_bad_input.sh $(FLAT_INPUTS)
	NUM_CORES=$(STA_SESSIONS) bash scripts/clock_insertion.sh $(FLAT_INPUTS)

# sign-off of release 1.1.1 at both levels: the layout of both from the committed files, the
# command on each level's antenna ECO, the strict antenna readings, then the project's own
# scripts on the final databases and netlists; every part runs and the target fails at the
# end if any part failed. The partition's sign-off runs beside the top's flow at four
# threads; the top's follows it at twelve, beside its strict antenna reading
FLOORPLAN_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl
SIGNOFF_ARGS ?=
CHANNEL_SIGNOFF_THREADS ?= 4
TOP_SIGNOFF_THREADS ?= 12
SIGNOFF_CHANNEL = build/signoff/cpm_channel_antenna
SIGNOFF_TOP = build/signoff/cpm_top_antenna
FINAL_INPUTS = --top-signoff $(SIGNOFF_TOP) --channel-signoff $(SIGNOFF_CHANNEL) \
  --channel-lib $(CHANNEL_ANTENNA_VIEWS)/cpm_channel_slow.lib

.PHONY: signoff-1.1 signoff-levels signoff-channel signoff-top signoff-scripts
signoff-1.1:
	status=0; \
	$(MAKE) -j4 -k signoff-levels strict-antenna || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

signoff-levels: signoff-channel signoff-top

# each level's views gain a SPEF for each corner from sign-off's own extraction
signoff-channel: $(CHANNEL)/antenna_views.done
	status=0; \
	signoff run signoff/cpm_channel_antenna.toml -j $(CHANNEL_SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_CHANNEL) || status=1; \
	for corner in slow fast typ; do \
	  cp $(SIGNOFF_CHANNEL)/parasitics/$${corner}_*.spef $(CHANNEL_ANTENNA_VIEWS)/cpm_channel_$$corner.spef || status=1; \
	done; \
	exit $$status

# the top's power, drop and levels checks read the partition's finished report
signoff-top: handoff signoff-channel
	status=0; \
	signoff run signoff/cpm_top_antenna.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_TOP) || status=1; \
	for corner in slow fast typ; do \
	  cp $(SIGNOFF_TOP)/parasitics/$${corner}_*.spef $(TOP_ANTENNA_VIEWS)/cpm_top_$$corner.spef || status=1; \
	done; \
	exit $$status

# the kit's antenna deck with its diode credit taken out, on the partition alone and on the
# top with the partitions merged; release 1.0's partition is its bad input
STRICT_ANTENNA = build/strict_antenna

.PHONY: strict-antenna strict-antenna-channel strict-antenna-top strict-antenna-bad-input
strict-antenna: strict-antenna-channel strict-antenna-top strict-antenna-bad-input

strict-antenna-channel: $(CHANNEL)/antenna.done
	bash scripts/strict_antenna.sh --gds $(CHANNEL_ANTENNA)/6_final.gds --top cpm_channel --threads 2 \
	  --out $(STRICT_ANTENNA)/cpm_channel

strict-antenna-top: $(TOP)/antenna.done $(CHANNEL)/antenna_views.done
	bash scripts/strict_antenna.sh --gds $(TOP_ANTENNA)/6_final.gds --merge $(CHANNEL_ANTENNA_VIEWS)/cpm_channel.gds \
	  --top cpm_top --threads 3 --out $(STRICT_ANTENNA)/cpm_top

strict-antenna-bad-input: $(CHANNEL)/eco.done
	bash tests/cases/strict_antenna_bad_input.sh $(CHANNEL_ECO)/6_final.gds

signoff-scripts:
	status=0; \
	$(FLOORPLAN_CHECK) DESIGN_CONFIG=$(CURDIR)/flow/cpm_channel/config.mk FLOW_VARIANT=antenna RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_LEVEL=cpm_channel CHECK_ODB=$(CURDIR)/$(CHANNEL_ANTENNA)/6_final.odb || status=1; \
	$(FLOORPLAN_CHECK) DESIGN_CONFIG=$(CURDIR)/flow/cpm_top/config.mk FLOW_VARIANT=antenna RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_LEVEL=cpm_top CHECK_ODB=$(CURDIR)/$(TOP_ANTENNA)/6_final.odb || status=1; \
	$(MAKE) test-scan || status=1; \
	$(MAKE) test-power-cycle || status=1; \
	$(MAKE) flat-timing FLAT_INPUTS="$(FINAL_INPUTS)" || status=1; \
	$(MAKE) clock-insertion FLAT_INPUTS="$(FINAL_INPUTS)" || status=1; \
	$(MAKE) test-latency || status=1; \
	$(MAKE) check-upf || status=1; \
	bash tests/reset_x/run.sh || status=1; \
	exit $$status

# release 1.0's own configurations, on its databases
.PHONY: signoff-1.0
signoff-1.0: $(TOP)/views.done
	status=0; \
	signoff run signoff/cpm_channel.toml -j $(CHANNEL_SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/cpm_channel || status=1; \
	signoff run signoff/cpm_top.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/cpm_top || status=1; \
	exit $$status

# release 1.2: a functional ECO of the clock unit on release 1.1.1's routed top. The RTL
# change is a patch that is applied to a copy of rtl/, and the copy is synthesized as the
# ECO's reference netlist
CLOCK_ECO_RTL = $(shell $(PYTHON) scripts/rtl_files.py designs/cpm_top_clock_eco.json)
CLOCK_ECO_PATCHES = eco/clock_reset.patch eco/tb_reset_sequence.patch
CLOCK_ECO_SYNTH = $(TOP)/results/ihp-sg13g2/cpm_top/clock_eco/1_2_yosys.v

.PHONY: clock-eco-rtl clock-eco-synth
clock-eco-rtl: $(CLOCK_ECO_DIR)/rtl.done
clock-eco-synth: $(TOP)/clock_eco_synth.done

$(CLOCK_ECO_DIR)/rtl.hash: FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage synth rtl/*.v tb/* $(CLOCK_ECO_PATCHES))

$(CLOCK_ECO_DIR)/rtl.done: $(CLOCK_ECO_DIR)/rtl.hash
	rm -rf $(CLOCK_ECO_DIR)/rtl $(CLOCK_ECO_DIR)/tb
	mkdir -p $(CLOCK_ECO_DIR)
	cp -r rtl tb $(CLOCK_ECO_DIR)/
	for patch in $(CLOCK_ECO_PATCHES); do patch -s -p1 -d $(CLOCK_ECO_DIR) < $$patch || exit 1; done
	cp $< $@

$(TOP)/clock_eco_synth.hash: $(CLOCK_ECO_DIR)/rtl.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage synth --after $< $(TOP_SDC))

$(TOP)/clock_eco_synth.done: $(TOP)/clock_eco_synth.hash $(CLOCK_ECO_DIR)/rtl.done
	$(TOP_ORFS) FLOW_VARIANT=clock_eco RTL_FILES="$(CLOCK_ECO_RTL)" do-yosys-canonicalize do-yosys
	cp $< $@

# the ECO starts from the antenna database of release 1.1.1, and gives its rerouted nets
# diodes by the antenna ECO's own margin
CLOCK_ECO = $(TOP)/results/ihp-sg13g2/cpm_top/clock_eco
CLOCK_ECO_VIEWS = $(TOP)/views_clock_eco
CLOCK_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=clock_eco CHANNEL_VIEWS=$(CURDIR)/$(CHANNEL_ANTENNA_VIEWS)
CLOCK_ECO_SCRIPTS = flow/scripts/clock_eco.tcl flow/scripts/reset_tree.tcl flow/scripts/reset_tree_sizes.tcl \
  $(ANTENNA_SCRIPTS) scripts/block_picture.tcl

.PHONY: cpm_top-clock-eco handoff-1.2
cpm_top-clock-eco: $(TOP)/clock_eco.done
handoff-1.2: $(TOP)/clock_eco_views.done

$(TOP)/clock_eco.hash: $(TOP)/antenna.hash $(TOP)/clock_eco_synth.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage eco --after $< $(CLOCK_ECO_SCRIPTS) $(TOP)/clock_eco_synth.hash)

$(TOP)/clock_eco.done: $(TOP)/clock_eco.hash $(TOP)/antenna.done $(TOP)/clock_eco_synth.done
	rm -f $(CLOCK_ECO)/6_* $(TOP)/logs/ihp-sg13g2/cpm_top/clock_eco/6_*
	cp $(TOP_ANTENNA)/6_final.odb $(TOP_ANTENNA)/6_final.sdc $(CLOCK_ECO)/
	$(CLOCK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_eco.tcl RUN_LOG_NAME_STEM=6_clock_eco \
	  ANTENNA_ECO_RATIO=$(ANTENNA_ECO_RATIO)
	cp $(CLOCK_ECO)/6_1_fill.sdc $(CLOCK_ECO)/6_final.sdc
	$(CLOCK_ECO_ORFS) do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CLOCK_ECO)/6_final.odb \
	  IMAGE_FILE=$(CURDIR)/$(TOP)/cpm_top_clock_eco.png IMAGE_WIDTH=600 openroad -no_init -exit scripts/layout_image.tcl
	convert $(TOP)/cpm_top_clock_eco.png -colors 64 $(TOP)/cpm_top_clock_eco.png
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CLOCK_ECO)/6_final.odb IMAGE_FILE=$(CURDIR)/$(TOP)/cpm_top_clock_eco_blocks.png \
	  IMAGE_WIDTH=480 openroad -no_init -exit scripts/block_picture.tcl
	convert $(TOP)/cpm_top_clock_eco_blocks.png -colors 16 $(TOP)/cpm_top_clock_eco_blocks.png
	cp $< $@

# views of release 1.2: the unchanged views script, then the pins' antenna figures, which the
# abstract leaves out, from the layout
$(TOP)/clock_eco_views.hash: $(TOP)/clock_eco.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage views --after $< flow/scripts/write_views.tcl \
	  flow/scripts/write_mode_sdc.tcl scripts/lef_antenna.tcl $(TOP_SDC))

$(TOP)/clock_eco_views.done: $(TOP)/clock_eco_views.hash $(TOP)/clock_eco.done
	rm -rf $(CLOCK_ECO_VIEWS)
	mkdir -p $(CLOCK_ECO_VIEWS)
	for corner in slow fast typ; do \
	  $(CLOCK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(CLOCK_ECO_VIEWS) || exit 1; \
	done
	for mode in func standby shift; do \
	  $(CLOCK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    VIEW_MODE=$$mode VIEWS_DIR=$(CURDIR)/$(CLOCK_ECO_VIEWS) || exit 1; \
	done
	bash tests/cases/lef_antenna_bad_input.sh --odb $(CLOCK_ECO)/6_final.odb --lef $(CLOCK_ECO_VIEWS)/cpm_top.lef \
	  --out build/tests/lef_antenna_bad_input
	ODB=$(CLOCK_ECO)/6_final.odb LEF_IN=$(CLOCK_ECO_VIEWS)/cpm_top.lef LEF_OUT=$(CLOCK_ECO_VIEWS)/cpm_top_antenna.lef \
	  openroad -no_init -exit scripts/lef_antenna.tcl > $(CLOCK_ECO_VIEWS)/lef_antenna.log 2>&1 || \
	  { cat $(CLOCK_ECO_VIEWS)/lef_antenna.log; exit 1; }
	mv $(CLOCK_ECO_VIEWS)/cpm_top_antenna.lef $(CLOCK_ECO_VIEWS)/cpm_top.lef
	cp $(CLOCK_ECO)/6_final.gds $(CLOCK_ECO_VIEWS)/cpm_top.gds
	cp $(CLOCK_ECO)/6_final.v $(CLOCK_ECO_VIEWS)/cpm_top.v
	cp $(CLOCK_ECO)/6_final.spef $(CLOCK_ECO_VIEWS)/cpm_top.spef
	cp $< $@

# sign-off of release 1.2: the partition's antenna configuration of release 1.1.1 and the top's
# ECO configuration, the strict antenna readings, then the project's own scripts on the ECO's
# database and netlist. The top's start database is read once more by sign-off's extraction,
# for the reset slew script's bad input
SIGNOFF_TOP_1_2 = build/signoff/cpm_top_clock_eco
CLOCK_ECO_START = $(CLOCK_ECO_DIR)/start_parasitics
FINAL_INPUTS_1_2 = --top-signoff $(SIGNOFF_TOP_1_2) --channel-signoff $(SIGNOFF_CHANNEL) \
  --channel-lib $(CHANNEL_ANTENNA_VIEWS)/cpm_channel_slow.lib

.PHONY: signoff signoff-levels-1.2 signoff-top-1.2 strict-antenna-1.2 strict-antenna-top-1.2 signoff-scripts-1.2
signoff-1.2:
	status=0; \
	$(MAKE) -j4 -k signoff-levels-1.2 strict-antenna-1.2 || status=1; \
	$(MAKE) signoff-scripts-1.2 || status=1; \
	exit $$status

signoff-levels-1.2: signoff-channel signoff-top-1.2

signoff-top-1.2: handoff-1.2 signoff-channel
	status=0; \
	signoff run signoff/cpm_top_clock_eco.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_TOP_1_2) || status=1; \
	for corner in slow fast typ; do \
	  cp $(SIGNOFF_TOP_1_2)/parasitics/$${corner}_*.spef $(CLOCK_ECO_VIEWS)/cpm_top_$$corner.spef || status=1; \
	done; \
	exit $$status

strict-antenna-1.2: strict-antenna-channel strict-antenna-top-1.2 strict-antenna-bad-input

strict-antenna-top-1.2: $(TOP)/clock_eco.done $(CHANNEL)/antenna_views.done
	bash scripts/strict_antenna.sh --gds $(CLOCK_ECO)/6_final.gds --merge $(CHANNEL_ANTENNA_VIEWS)/cpm_channel.gds \
	  --top cpm_top --threads 3 --out $(STRICT_ANTENNA)/cpm_top_clock_eco

$(CLOCK_ECO_START)/done: $(TOP)/antenna.done
	signoff run signoff/cpm_top_antenna.toml --only parasitics --out $(CLOCK_ECO_START)
	touch $@

signoff-scripts-1.2: $(CLOCK_ECO_START)/done
	status=0; \
	$(FLOORPLAN_CHECK) DESIGN_CONFIG=$(CURDIR)/flow/cpm_channel/config.mk FLOW_VARIANT=antenna RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_LEVEL=cpm_channel CHECK_ODB=$(CURDIR)/$(CHANNEL_ANTENNA)/6_final.odb || status=1; \
	$(FLOORPLAN_CHECK) DESIGN_CONFIG=$(CURDIR)/flow/cpm_top/config.mk FLOW_VARIANT=clock_eco RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_LEVEL=cpm_top CHECK_ODB=$(CURDIR)/$(CLOCK_ECO)/6_final.odb || status=1; \
	$(MAKE) test-scan SCAN_TOP_NETLIST=$(CLOCK_ECO)/6_final.v || status=1; \
	$(MAKE) test-power-cycle POWER_CYCLE_NETLIST=$(CLOCK_ECO)/6_final.v || status=1; \
	$(MAKE) flat-timing FLAT_INPUTS="$(FINAL_INPUTS_1_2)" || status=1; \
	$(MAKE) clock-insertion FLAT_INPUTS="$(FINAL_INPUTS_1_2)" || status=1; \
	$(MAKE) test-latency LATENCY_RTL=$(CURDIR)/$(CLOCK_ECO_DIR)/rtl || status=1; \
	$(MAKE) check-upf UPF_NETLIST=$(CLOCK_ECO)/6_final.v || status=1; \
	RESET_X_WORK=build/reset_x/rtl_1.2 bash tests/reset_x/run.sh --rtl $(CLOCK_ECO_DIR)/rtl || status=1; \
	RESET_X_WORK=build/reset_x/netlist_1.2 bash tests/reset_x/run.sh --netlist $(CLOCK_ECO)/6_final.v \
	  --rtl $(CLOCK_ECO_DIR)/rtl || status=1; \
	$(MAKE) test-clock-reset CLOCK_RESET_NETLIST=$(CLOCK_ECO)/6_final.v || status=1; \
	bash scripts/reset_slew.sh --odb $(CLOCK_ECO)/6_final.odb --spef $(SIGNOFF_TOP_1_2)/parasitics/slow_1p08V_125C.spef \
	  --channel-lib $(CHANNEL_ANTENNA_VIEWS)/cpm_channel_slow.lib --out build/reset_slew/clock_eco || status=1; \
	bash tests/cases/reset_slew_bad_input.sh --odb $(TOP_ANTENNA)/6_final.odb \
	  --spef $(CLOCK_ECO_START)/parasitics/slow_1p08V_125C.spef \
	  --channel-lib $(CHANNEL_ANTENNA_VIEWS)/cpm_channel_slow.lib --out build/reset_slew/bad_input || status=1; \
	exit $$status

# clock and reset simulation of release 1.2: the patched RTL, a netlist of the top with the
# partitions as RTL, and release 1.1.1's RTL as the failing case
CLOCK_RESET_NETLIST ?= $(CLOCK_ECO_SYNTH)
CLOCK_RESET_RTL ?= $(CLOCK_ECO_DIR)/rtl

.PHONY: test-clock-reset
test-clock-reset: $(CLOCK_ECO_DIR)/rtl.done $(REPAIR_DIR)/rtl.done
	bash tests/cases/clock_reset_split_release.sh
	CLOCK_RESET_WORK=build/clock_reset/rtl bash tests/clock_reset/run.sh --rtl $(CLOCK_RESET_RTL)
	CLOCK_RESET_WORK=build/clock_reset/netlist bash tests/clock_reset/run.sh --netlist $(CLOCK_RESET_NETLIST) \
	  --rtl $(CLOCK_RESET_RTL)

# release 1.3: the top's repairs on release 1.2's routed top, as a functional ECO. The RTL and
# testbench changes are patches applied after release 1.2's, and the registers that the
# repaired RTL puts on the playback reset are read from its synthesized netlist
REPAIR_PATCHES = $(CLOCK_ECO_PATCHES) eco/top_repair.patch eco/tb_top_repair.patch
REPAIR_RTL = $(shell $(PYTHON) scripts/rtl_files.py designs/cpm_top_repair.json)
REPAIR = $(TOP)/results/ihp-sg13g2/cpm_top/repair
REPAIR_SYNTH = $(REPAIR)/1_2_yosys.v
REPAIR_VIEWS = $(TOP)/views_repair
REPAIR_ORFS = $(TOP_ORFS) FLOW_VARIANT=repair CHANNEL_VIEWS=$(CURDIR)/$(CHANNEL_ANTENNA_VIEWS)
REPAIR_SCRIPTS = flow/scripts/repair_eco.tcl flow/scripts/reset_tree.tcl flow/scripts/reset_tree_sizes.tcl \
  scripts/reset_loads.py $(ANTENNA_SCRIPTS) scripts/block_picture.tcl
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: repair-rtl repair-synth cpm_top-repair handoff-1.3
repair-rtl: $(REPAIR_DIR)/rtl.done
repair-synth: $(TOP)/repair_synth.done
cpm_top-repair: $(TOP)/repair.done
handoff-1.3: $(TOP)/repair_views.done

$(REPAIR_DIR)/rtl.hash: FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage synth rtl/*.v tb/* $(REPAIR_PATCHES))

$(REPAIR_DIR)/rtl.done: $(REPAIR_DIR)/rtl.hash
	rm -rf $(REPAIR_DIR)/rtl $(REPAIR_DIR)/tb
	mkdir -p $(REPAIR_DIR)
	cp -r rtl tb $(REPAIR_DIR)/
	for patch in $(REPAIR_PATCHES); do patch -s -p1 -d $(REPAIR_DIR) < $$patch || exit 1; done
	cp $< $@

$(TOP)/repair_synth.hash: $(REPAIR_DIR)/rtl.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage synth --after $< $(TOP_SDC) scripts/reset_loads.py)

$(TOP)/repair_synth.done: $(TOP)/repair_synth.hash $(REPAIR_DIR)/rtl.done
	$(TOP_ORFS) FLOW_VARIANT=repair RTL_FILES="$(REPAIR_RTL)" do-yosys-canonicalize do-yosys
	yosys -q -p "read_liberty -lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_liberty -lib $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib; \
	  read_verilog $(REPAIR_SYNTH); hierarchy -top cpm_top; setattr -mod -unset keep_hierarchy *; flatten; \
	  write_json $(REPAIR_DIR)/synth_flat.json"
	$(PYTHON) scripts/reset_loads.py $(REPAIR_DIR)/synth_flat.json rst_playback_n > $(REPAIR_DIR)/playback_registers.txt
	cp $< $@

# the ECO starts from release 1.2's database, and gives its rerouted nets diodes by the
# antenna ECO's own margin
$(TOP)/repair.hash: $(TOP)/clock_eco.hash $(TOP)/repair_synth.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage eco --after $< $(REPAIR_SCRIPTS) $(TOP)/repair_synth.hash)

$(TOP)/repair.done: $(TOP)/repair.hash $(TOP)/clock_eco.done $(TOP)/repair_synth.done
	rm -f $(REPAIR)/6_* $(TOP)/logs/ihp-sg13g2/cpm_top/repair/6_*
	cp $(CLOCK_ECO)/6_final.odb $(CLOCK_ECO)/6_final.sdc $(REPAIR)/
	$(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/repair_eco.tcl RUN_LOG_NAME_STEM=6_repair_eco \
	  ANTENNA_ECO_RATIO=$(ANTENNA_ECO_RATIO) PLAYBACK_REGISTERS=$(CURDIR)/$(REPAIR_DIR)/playback_registers.txt
	cp $(REPAIR)/6_1_fill.sdc $(REPAIR)/6_final.sdc
	$(REPAIR_ORFS) do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(REPAIR)/6_final.odb \
	  IMAGE_FILE=$(CURDIR)/$(TOP)/cpm_top_repair.png IMAGE_WIDTH=600 openroad -no_init -exit scripts/layout_image.tcl
	convert $(TOP)/cpm_top_repair.png -colors 64 $(TOP)/cpm_top_repair.png
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(REPAIR)/6_final.odb IMAGE_FILE=$(CURDIR)/$(TOP)/cpm_top_repair_blocks.png \
	  IMAGE_WIDTH=480 openroad -no_init -exit scripts/block_picture.tcl
	convert $(TOP)/cpm_top_repair_blocks.png -colors 16 $(TOP)/cpm_top_repair_blocks.png
	cp $< $@

# views of release 1.3, as for release 1.2
$(TOP)/repair_views.hash: $(TOP)/repair.hash FORCE
	$(call update_hash,--config flow/cpm_top/config.mk --stage views --after $< flow/scripts/write_views.tcl \
	  flow/scripts/write_mode_sdc.tcl scripts/lef_antenna.tcl $(TOP_SDC))

$(TOP)/repair_views.done: $(TOP)/repair_views.hash $(TOP)/repair.done
	rm -rf $(REPAIR_VIEWS)
	mkdir -p $(REPAIR_VIEWS)
	for corner in slow fast typ; do \
	  $(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(REPAIR_VIEWS) || exit 1; \
	done
	for mode in func standby shift; do \
	  $(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    VIEW_MODE=$$mode VIEWS_DIR=$(CURDIR)/$(REPAIR_VIEWS) || exit 1; \
	done
	ODB=$(REPAIR)/6_final.odb LEF_IN=$(REPAIR_VIEWS)/cpm_top.lef LEF_OUT=$(REPAIR_VIEWS)/cpm_top_antenna.lef \
	  openroad -no_init -exit scripts/lef_antenna.tcl > $(REPAIR_VIEWS)/lef_antenna.log 2>&1 || \
	  { cat $(REPAIR_VIEWS)/lef_antenna.log; exit 1; }
	mv $(REPAIR_VIEWS)/cpm_top_antenna.lef $(REPAIR_VIEWS)/cpm_top.lef
	cp $(REPAIR)/6_final.gds $(REPAIR_VIEWS)/cpm_top.gds
	cp $(REPAIR)/6_final.v $(REPAIR_VIEWS)/cpm_top.v
	cp $(REPAIR)/6_final.spef $(REPAIR_VIEWS)/cpm_top.spef
	cp $< $@

# sign-off of release 1.3: the partition's antenna configuration of release 1.1.1 and the top's
# repair configuration, the strict antenna readings, then the project's own scripts on the
# ECO's database and netlist
SIGNOFF_TOP_1_3 = build/signoff/cpm_top_repair
FINAL_INPUTS_1_3 = --top-signoff $(SIGNOFF_TOP_1_3) --channel-signoff $(SIGNOFF_CHANNEL) \
  --channel-lib $(CHANNEL_ANTENNA_VIEWS)/cpm_channel_slow.lib

.PHONY: signoff signoff-1.2 signoff-levels-1.3 signoff-top-1.3 strict-antenna-1.3 strict-antenna-top-1.3
.PHONY: signoff-scripts-1.3 test-playback-reset
signoff:
	status=0; \
	$(MAKE) -j4 -k signoff-levels-1.3 strict-antenna-1.3 || status=1; \
	$(MAKE) signoff-scripts-1.3 || status=1; \
	exit $$status

signoff-levels-1.3: signoff-channel signoff-top-1.3

signoff-top-1.3: handoff-1.3 signoff-channel
	status=0; \
	signoff run signoff/cpm_top_repair.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_TOP_1_3) || status=1; \
	for corner in slow fast typ; do \
	  cp $(SIGNOFF_TOP_1_3)/parasitics/$${corner}_*.spef $(REPAIR_VIEWS)/cpm_top_$$corner.spef || status=1; \
	done; \
	exit $$status

strict-antenna-1.3: strict-antenna-channel strict-antenna-top-1.3 strict-antenna-bad-input

strict-antenna-top-1.3: $(TOP)/repair.done $(CHANNEL)/antenna_views.done
	bash scripts/strict_antenna.sh --gds $(REPAIR)/6_final.gds --merge $(CHANNEL_ANTENNA_VIEWS)/cpm_channel.gds \
	  --top cpm_top --threads 3 --out $(STRICT_ANTENNA)/cpm_top_repair

signoff-scripts-1.3: $(CLOCK_ECO_START)/done
	status=0; \
	$(FLOORPLAN_CHECK) DESIGN_CONFIG=$(CURDIR)/flow/cpm_channel/config.mk FLOW_VARIANT=antenna RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_LEVEL=cpm_channel CHECK_ODB=$(CURDIR)/$(CHANNEL_ANTENNA)/6_final.odb || status=1; \
	$(FLOORPLAN_CHECK) DESIGN_CONFIG=$(CURDIR)/flow/cpm_top/config.mk FLOW_VARIANT=repair RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_LEVEL=cpm_top CHECK_ODB=$(CURDIR)/$(REPAIR)/6_final.odb || status=1; \
	$(MAKE) test-scan SCAN_TOP_NETLIST=$(REPAIR)/6_final.v || status=1; \
	$(MAKE) test-power-cycle POWER_CYCLE_NETLIST=$(REPAIR)/6_final.v || status=1; \
	$(MAKE) flat-timing FLAT_INPUTS="$(FINAL_INPUTS_1_3)" || status=1; \
	$(MAKE) clock-insertion FLAT_INPUTS="$(FINAL_INPUTS_1_3)" || status=1; \
	$(MAKE) test-latency LATENCY_RTL=$(CURDIR)/$(REPAIR_DIR)/rtl || status=1; \
	$(MAKE) check-upf UPF_NETLIST=$(REPAIR)/6_final.v || status=1; \
	RESET_X_WORK=build/reset_x/rtl_1.3 bash tests/reset_x/run.sh --rtl $(REPAIR_DIR)/rtl || status=1; \
	RESET_X_WORK=build/reset_x/netlist_1.3 bash tests/reset_x/run.sh --netlist $(REPAIR)/6_final.v \
	  --rtl $(REPAIR_DIR)/rtl || status=1; \
	$(MAKE) test-clock-reset CLOCK_RESET_RTL=$(REPAIR_DIR)/rtl CLOCK_RESET_NETLIST=$(REPAIR)/6_final.v || status=1; \
	$(MAKE) test-playback-reset || status=1; \
	RESET_NETS="rst_clk_n rst_cfg_n rst_playback_n" bash scripts/reset_slew.sh --odb $(REPAIR)/6_final.odb --spef $(SIGNOFF_TOP_1_3)/parasitics/slow_1p08V_125C.spef \
	  --channel-lib $(CHANNEL_ANTENNA_VIEWS)/cpm_channel_slow.lib --out build/reset_slew/repair || status=1; \
	bash tests/cases/reset_slew_bad_input.sh --odb $(TOP_ANTENNA)/6_final.odb \
	  --spef $(CLOCK_ECO_START)/parasitics/slow_1p08V_125C.spef \
	  --channel-lib $(CHANNEL_ANTENNA_VIEWS)/cpm_channel_slow.lib --out build/reset_slew/bad_input || status=1; \
	exit $$status

# playback reset simulation of release 1.3's routed netlist, with an SDF written at the slow
# corner from sign-off's extraction and the clocks' mean arrivals that the host runs on, and
# its failing case on release 1.2's RTL
PLAYBACK_RESET = build/playback_reset
PLAYBACK_RESET_NETLIST ?= $(REPAIR)/6_final.v
PLAYBACK_RESET_SPEF ?= $(SIGNOFF_TOP_1_3)/parasitics/slow_1p08V_125C.spef
PLAYBACK_RESET_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(CHANNEL_ANTENNA_VIEWS)/cpm_channel_slow.lib

test-playback-reset: $(REPAIR_DIR)/rtl.done $(CLOCK_ECO_DIR)/rtl.done
	mkdir -p $(PLAYBACK_RESET)
	SDF_LIBS="$(PLAYBACK_RESET_LIBS)" SDF_NETLIST=$(PLAYBACK_RESET_NETLIST) SDF_SPEF=$(PLAYBACK_RESET_SPEF) \
	  SDF_SDC=constraints/cpm_top/func.sdc SDF_OUT=$(PLAYBACK_RESET)/cpm_top_slow.sdf \
	  SDF_ARRIVALS=$(PLAYBACK_RESET)/arrivals.txt \
	  sta -no_init -exit tests/playback_reset/netlist_sdf.tcl > $(PLAYBACK_RESET)/sdf.log 2>&1 || \
	  { tail -20 $(PLAYBACK_RESET)/sdf.log; exit 1; }
	PLAYBACK_RESET_WORK=$(PLAYBACK_RESET)/routed bash tests/playback_reset/run.sh --netlist $(PLAYBACK_RESET_NETLIST) \
	  --sdf $(PLAYBACK_RESET)/cpm_top_slow.sdf --arrivals $(PLAYBACK_RESET)/arrivals.txt --rtl $(REPAIR_DIR)/rtl
	bash tests/cases/playback_reset_release_1_2.sh $(CLOCK_ECO_DIR)/rtl
