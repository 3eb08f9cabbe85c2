# Clatskanie-NPU cluster: tile and top, from RTL to GDS, and their sign-off

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
VT_TAGS ?= L SL
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export PLATFORM_DIR VT_TAGS

RTL_npu_tile := $(shell python3 flow/common/rtl_files.py npu_tile)
RTL_npu_cluster := $(shell python3 flow/common/rtl_files.py npu_cluster)
SDC_npu_tile ?= constraints/npu_tile.sdc
SDC_npu_cluster ?= constraints/npu_cluster.sdc

TILE_VIEWS := build/npu_tile/npu_tile.lef build/npu_tile/npu_tile_slow.lib build/npu_tile/npu_tile_fast.lib \
  build/npu_tile/npu_tile_typical.lib build/npu_tile/npu_tile_slow.clock build/npu_tile/npu_tile_fast.clock \
  build/npu_tile/npu_tile_typical.clock
VIEWS_npu_cluster := $(TILE_VIEWS)

.PHONY: all tile cluster placed views ci ci-flow check-floorplan check-final bumps signoff clean-flow FORCE
all: tile cluster
tile: build/npu_tile/final.gds build/npu_tile/final.png views build/npu_tile/npu_tile.gds
views: $(TILE_VIEWS)
cluster: build/npu_cluster/final.gds build/npu_cluster/final.png
placed: build/npu_tile/placed.png build/npu_cluster/placed.png
FORCE:

# A stage that fails leaves no database behind for make to take as current.
.DELETE_ON_ERROR:

# $(call run_openroad,LEVEL,LOG,SCRIPT,EXTRA_ENV)
run_openroad = mkdir -p build/$(1)/logs && LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=$(SDC_$(1)) \
  NPU_SDC_USE=flow $(4) openroad -no_init -exit -threads $(THREADS) $(3) \
  > build/$(1)/logs/$(2).log 2>&1 \
  || { grep -h '^FAIL' build/$(1)/logs/$(2).log; tail -5 build/$(1)/logs/$(2).log; exit 1; }

# Synthesis with the ORFS make flow and the project's own Yosys script
define synthesis
build/$(1)/synth.hash: FORCE
	@STAGE_VARS="$(DONT_USE_CELLS) $(FLOW_HOME)" scripts/stage_hash.sh $$@ \
	  $(RTL_$(1)) $(SDC_$(1)) flow/$(1)/config.mk flow/common/synth.tcl

build/$(1)/synth.v: build/$(1)/synth.hash
	rm -rf build/$(1)/orfs
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk NPU_FLOW=$(CURDIR)/flow \
	  WORK_HOME=$(CURDIR)/build/$(1)/orfs NUM_CORES=$(THREADS) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(RTL_$(1)))" SDC_FILE=$(CURDIR)/$(SDC_$(1)) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	  > build/$(1)/logs/synth.log 2>&1 || { tail -20 build/$(1)/logs/synth.log; exit 1; }
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/reports/synth_stat.txt
	python3 flow/common/synth_cells.py build/$(1)/reports/synth_stat.txt > build/$(1)/reports/synth_cells.txt
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
endef

# One OpenROAD stage: LEVEL, STAGE, INPUT, SCRIPT, SCRIPTS_IT_SOURCES
define openroad_stage
build/$(1)/$(2).hash: $(3) FORCE
	@STAGE_VARS="$(THREADS) $(VT_TAGS)" scripts/stage_hash.sh $$@ $(3) $(4) $(5) \
	  flow/common/setup.tcl flow/$(1)/settings.tcl $(SDC_$(1)) $(VIEWS_$(1))

build/$(1)/$(2).odb: build/$(1)/$(2).hash
	$$(call run_openroad,$(1),$(2),$(4))
endef

# The ECO stage on the routed database: LEVEL, SCRIPTS_IT_SOURCES. Its
# rounds may run in sessions of their own, one after another.
define eco_stage
build/$(1)/eco.hash: build/$(1)/droute.odb FORCE
	@STAGE_VARS="$(THREADS) $(VT_TAGS)" scripts/stage_hash.sh $$@ build/$(1)/droute.odb \
	  flow/common/eco.tcl flow/common/eco_rounds.sh $(2) \
	  flow/common/setup.tcl flow/$(1)/settings.tcl $(SDC_$(1)) $(VIEWS_$(1))

build/$(1)/eco.odb: build/$(1)/eco.hash
	mkdir -p build/$(1)/logs && LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=$(SDC_$(1)) NPU_SDC_USE=flow \
	  THREADS=$(THREADS) flow/common/eco_rounds.sh > build/$(1)/logs/eco.log 2>&1 \
	  || { grep -h '^FAIL' build/$(1)/logs/eco.log; tail -5 build/$(1)/logs/eco.log; exit 1; }
endef

# A level's route rules and the scripts they source (the top's clock trim
# takes the trunk's procs)
route_rule_files = $(wildcard flow/$(1)/route_rules.tcl flow/$(1)/buses.tcl flow/$(1)/trunk_procs.tcl) \
  $(if $(wildcard flow/$(1)/trunk_procs.tcl),flow/common/clock.tcl)

# Layout picture of a level at a stage
define picture
build/$(1)/$(2).png: build/$(1)/$(2).odb flow/common/image.tcl flow/common/image.py flow/common/setup.tcl
	$$(call run_openroad,$(1),image_$(2),flow/common/image.tcl,IMAGE_STAGE=$(2))
endef

$(foreach level,npu_tile npu_cluster,$(eval $(call synthesis,$(level))))
$(foreach level,npu_tile npu_cluster,$(eval $(call openroad_stage,$(level),floorplan,build/$(level)/synth.v,flow/$(level)/floorplan.tcl,flow/common/netlist.tcl flow/common/scan.tcl)))
$(foreach level,npu_tile npu_cluster,$(eval $(call openroad_stage,$(level),pdn,build/$(level)/floorplan.odb,flow/$(level)/pdn.tcl)))
$(foreach level,npu_tile npu_cluster,$(eval $(call openroad_stage,$(level),global,build/$(level)/pdn.odb,flow/common/global_place.tcl,flow/common/netlist.tcl flow/common/scan.tcl)))
$(foreach level,npu_tile npu_cluster,$(eval $(call openroad_stage,$(level),placed,build/$(level)/global.odb,flow/common/place.tcl,flow/common/reports.tcl)))
$(eval $(call openroad_stage,npu_tile,cts,build/npu_tile/placed.odb,flow/common/cts.tcl,flow/common/restitch.tcl flow/common/scan.tcl flow/common/cts_repair.tcl flow/common/clock.tcl flow/common/reports.tcl))
$(eval $(call openroad_stage,npu_cluster,cts,build/npu_cluster/placed.odb,flow/npu_cluster/cts.tcl,flow/npu_cluster/trunk.tcl flow/npu_cluster/trunk_procs.tcl flow/common/restitch.tcl flow/common/scan.tcl flow/common/cts_repair.tcl flow/common/clock.tcl flow/common/reports.tcl))
$(foreach level,npu_tile npu_cluster,$(eval $(call openroad_stage,$(level),groute,build/$(level)/cts.odb,flow/common/groute.tcl,flow/common/reports.tcl $(call route_rule_files,$(level)))))
$(foreach level,npu_tile npu_cluster,$(eval $(call openroad_stage,$(level),droute,build/$(level)/groute.odb,flow/common/droute.tcl)))
$(foreach level,npu_tile npu_cluster,$(eval $(call eco_stage,$(level),flow/common/reports.tcl flow/common/reroute.tcl flow/common/extract.tcl $(call route_rule_files,$(level)))))
# The top's last fixes on its routed database, after the ECO stage
$(eval $(call openroad_stage,npu_cluster,patch,build/npu_cluster/eco.odb,flow/npu_cluster/patch.tcl,build/npu_cluster/eco.spef build/npu_tile/final.v flow/common/reports.tcl flow/common/reroute.tcl flow/common/extract.tcl $(call route_rule_files,npu_cluster)))
$(eval $(call openroad_stage,npu_tile,final,build/npu_tile/eco.odb,flow/common/final.tcl,flow/common/reports.tcl))
$(eval $(call openroad_stage,npu_cluster,final,build/npu_cluster/patch.odb,flow/common/final.tcl,flow/common/reports.tcl))
$(foreach level,npu_tile npu_cluster,$(foreach stage,placed final,$(eval $(call picture,$(level),$(stage)))))

# GDS of a level; the top's takes the tile's
build/npu_tile/final.gds: build/npu_tile/final.odb flow/common/gds.sh
	flow/common/gds.sh npu_tile > build/npu_tile/logs/gds.log 2>&1 || { tail -20 build/npu_tile/logs/gds.log; exit 1; }

build/npu_cluster/final.gds: build/npu_cluster/final.odb flow/common/gds.sh flow/common/merge_block_gds.py \
  build/npu_tile/npu_tile.gds
	flow/common/gds.sh npu_cluster > build/npu_cluster/logs/gds.log 2>&1 || { tail -20 build/npu_cluster/logs/gds.log; exit 1; }

build/npu_tile/npu_tile.gds: build/npu_tile/final.gds
	cp $< $@

# Tile views for the top, from the routed tile only, each corner in a run of
# its own. Every stage of the top depends on them, and the top's tree reads
# the tile's insertion from the slow view.
build/npu_tile/views.hash: build/npu_tile/final.odb FORCE
	@STAGE_VARS="$(THREADS) $(VT_TAGS)" scripts/stage_hash.sh $@ \
	  build/npu_tile/final.odb build/npu_tile/final.spef flow/common/views.tcl flow/common/abstract_edges.py \
	  flow/common/setup.tcl flow/npu_tile/settings.tcl $(SDC_npu_tile)

$(TILE_VIEWS) &: build/npu_tile/views.hash
	$(call run_openroad,npu_tile,views_slow,flow/common/views.tcl,VIEW_SOURCE=final VIEW_CORNER=slow)
	$(call run_openroad,npu_tile,views_fast,flow/common/views.tcl,VIEW_SOURCE=final VIEW_CORNER=fast)
	$(call run_openroad,npu_tile,views_typical,flow/common/views.tcl,VIEW_SOURCE=final VIEW_CORNER=typical)

# CI: the project's test command (scripts/ci.sh)
ci:
	scripts/ci.sh

ci-flow: build/npu_tile/global.odb
	$(call run_openroad,npu_tile,ci_check,flow/common/ci_check.tcl,CHECK_STAGE=global)
	$(call run_openroad,npu_tile,check_floorplan,scripts/check_floorplan.tcl,CHECK_STAGE=global)

check-floorplan: build/npu_tile/placed.odb build/npu_cluster/placed.odb
	$(call run_openroad,npu_tile,check_floorplan,scripts/check_floorplan.tcl,CHECK_STAGE=placed)
	$(call run_openroad,npu_cluster,check_floorplan,scripts/check_floorplan.tcl,CHECK_STAGE=placed)

check-final: build/npu_tile/final.odb build/npu_cluster/final.odb
	$(call run_openroad,npu_tile,check_final,scripts/check_floorplan.tcl,CHECK_STAGE=final)
	$(call run_openroad,npu_cluster,check_final,scripts/check_floorplan.tcl,CHECK_STAGE=final)

# Bump sites of the top as sign-off power sources (a committed, generated file)
bumps: build/npu_cluster/pdn.odb
	$(call run_openroad,npu_cluster,bumps,flow/npu_cluster/bumps.tcl)

# Sign-off of both levels and the project's own checks (hours)
signoff:
	scripts/signoff.sh

clean-flow:
	rm -rf build/npu_tile build/npu_cluster

# Hand-off views for the chip
include flow/handoff.mk
