# Hand-off of the tile and the cluster for the chip, from the routed databases

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_MEMORIES := 36
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
PYTHON_EXE ?= python3
handoff_run = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) PYTHON_EXE=$(PYTHON_EXE) \
  flow/handoff/openroad.sh
HANDOFF_COMMON := flow/handoff/openroad.sh flow/handoff/blocks.tcl flow/common/setup.tcl

HANDOFF_TILE_VIEWS := $(HANDOFF_DIR)/npu_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/npu_tile_$(corner).lib $(HANDOFF_DIR)/npu_tile_$(corner).clock)
HANDOFF_CLUSTER_VIEWS := $(HANDOFF_DIR)/npu_cluster.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/npu_cluster_$(corner).lib $(HANDOFF_DIR)/npu_cluster_$(corner).clock)
HANDOFF_FILES := $(HANDOFF_TILE_VIEWS) $(HANDOFF_CLUSTER_VIEWS) \
  $(foreach level,npu_tile npu_cluster,$(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level).$(mode).sdc)) \
  $(HANDOFF_DIR)/npu_cluster.odb $(HANDOFF_DIR)/npu_cluster.gds

.PHONY: handoff handoff-pin-map
handoff: $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) flow/handoff/manifest.sh
	flow/handoff/manifest.sh $@ $(HANDOFF_FILES) $(HANDOFF_DIR)/npu_tile.clock.rpt $(HANDOFF_DIR)/npu_cluster.clock.rpt

# Abstract and Liberty, each corner in a session of its own
$(HANDOFF_TILE_VIEWS) &: build/npu_tile/final.odb build/npu_tile/final.spef constraints/npu_tile.sdc \
    flow/npu_tile/settings.tcl flow/handoff/views.tcl flow/common/abstract_edges.py $(HANDOFF_COMMON)
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_run) npu_tile npu_tile_views_$(corner) flow/handoff/views.tcl \
	  VIEW_CORNER=$(corner) &&) true

$(HANDOFF_CLUSTER_VIEWS) &: build/npu_cluster/final.odb build/npu_cluster/final.spef constraints/npu_cluster.sdc \
    flow/npu_cluster/settings.tcl flow/handoff/views.tcl flow/handoff/abstract_obs.py flow/handoff/lef_abstract.py \
    flow/handoff/check_abstract.py doc/interface.rst $(HANDOFF_TILE_VIEWS) $(HANDOFF_COMMON)
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_run) npu_cluster npu_cluster_views_$(corner) flow/handoff/views.tcl \
	  VIEW_CORNER=$(corner) &&) true
	$(PYTHON_EXE) flow/handoff/check_abstract.py $(filter %.lef %.lib,$(HANDOFF_CLUSTER_VIEWS)) doc/interface.rst

# Constraints by mode, written as plain SDC and read back to the same slack.
# The func run also writes the level's clock arrival report.
define handoff_sdc
$(HANDOFF_DIR)/$(1).%.sdc: build/$(1)/final.odb build/$(1)/final.spef constraints/$(1).sdc \
    flow/$(1)/settings.tcl flow/handoff/sdc.tcl $(2) $(HANDOFF_COMMON)
	$$(handoff_run) $(1) $(1)_sdc_$$* flow/handoff/sdc.tcl SDC_MODE=$$* SDC_SOURCE=project
	$$(handoff_run) $(1) $(1)_sdc_$$*_check flow/handoff/sdc.tcl SDC_MODE=$$* SDC_SOURCE=handoff
endef
$(eval $(call handoff_sdc,npu_tile,))
$(eval $(call handoff_sdc,npu_cluster,$(HANDOFF_TILE_VIEWS)))

$(HANDOFF_DIR)/npu_tile.clock.rpt: $(HANDOFF_DIR)/npu_tile.func.sdc
$(HANDOFF_DIR)/npu_cluster.clock.rpt: $(HANDOFF_DIR)/npu_cluster.func.sdc

# Netlists, parasitics and the top's database as the flow left them. The
# kit's extraction rules hold one model, so one SPEF serves every corner.
# The final stage writes the netlist and SPEF beside its database.
$(HANDOFF_DIR)/%.v: build/%/final.v build/%/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/%.spef: build/%/final.spef build/%/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/npu_cluster.odb: build/npu_cluster/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The layout that the top's DRC and LVS judge, with the tile's own inside
$(HANDOFF_DIR)/npu_cluster.gds: build/npu_cluster/final.gds build/npu_tile/final.gds flow/handoff/gds.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON_EXE) flow/handoff/gds.py build/npu_cluster/final.gds build/npu_tile/final.gds $@ $(HANDOFF_MEMORIES)

# Pin map table of doc/integration.rst, from the cluster abstract
handoff-pin-map: $(HANDOFF_DIR)/npu_cluster.lef
	$(PYTHON_EXE) scripts/handoff/pin_map.py $< doc/integration.rst
