# Layout stages of every level, from floorplan to GDS
#
# Each stage reads the database of the one before and writes its own .odb,
# with a .def for the open tools, so any stage can be run again alone.

LAYOUT_STAGES := $(STAGES)
PARTITION := ce_antenna

# the partition that each level reads as a block, or is
PARTITION_OF_ce_antenna := ce_antenna
PARTITION_OF_kootenay_ce := ce_antenna
PARTITION_OF_ce_antenna_fr := ce_antenna_fr
PARTITION_OF_kootenay_ce_fr := ce_antenna_fr
partition_of = $(or $(PARTITION_OF_$(1)),$(error no partition is named for level $(1)))
is_partition = $(filter $(call partition_of,$(1)),$(1))

# The derivative's levels run the level scripts of release 1.5 with settings
# of their own, so their stages hash the whole folder of the level they reuse.
REUSED_ce_antenna_fr := ce_antenna
REUSED_kootenay_ce_fr := kootenay_ce
reused_scripts = $(if $(REUSED_$(1)),$(sort $(wildcard flow/$(REUSED_$(1))/*.tcl)))

# The top can start on an abstract of a placed partition:
# make ABSTRACT_FROM=place kootenay_ce-place
ABSTRACT_FROM ?= final

# The worst setup paths of a stage by unit, with their cell and net delays:
# make ce_antenna_fr-paths PATHS_STAGE=place
PATHS_STAGE ?= global_place
PATHS ?= 10

# A level's own script of a stage, else the shared one
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)

FLOW_COMMON := flow/common/procs.tcl flow/common/kit.tcl \
               flow/common/floorplan_procs.tcl flow/common/scan_procs.tcl flow/common/cts_procs.tcl

flow_env = LEVEL=$(1) THREADS=$(THREADS) BUILD_DIR=$(BUILD)/$(1) PARTITION_DIR=$(BUILD)/$(call partition_of,$(1))

# a partition's views, which its top reads as a block
partition_views_flow = $(BUILD)/$(1)/$(1).lef \
                       $(foreach corner,ss tt ff,$(BUILD)/$(1)/$(1)_$(corner).lib $(BUILD)/$(1)/$(1)_$(corner).latency)
PARTITION_VIEWS_FLOW := $(call partition_views_flow,$(PARTITION))
level_inputs = $(if $(call is_partition,$(1)),,$(call partition_views_flow,$(call partition_of,$(1))))

# stage rules
# A stage reads the database of the one before, and the DEF beside it is only
# written from it, so both are stamped: a property that only the database
# holds, such as dont_touch, then redoes the stage too.
first_input = $(BUILD)/$(1)/synth.v
stage_input = $(if $(filter floorplan,$(2)),$(call first_input,$(1)),$(BUILD)/$(1)/$(3).def $(BUILD)/$(1)/$(3).odb)

define layout_stage
$(BUILD)/$(1)/$(2).def: $(call hashed,$(call stage_input,$(1),$(2),$(3)) $(call stage_script,$(1),$(2)) \
                          $(FLOW_COMMON) flow/$(1)/settings.tcl $(wildcard flow/$(1)/pin_order.tcl) \
                          $(call reused_scripts,$(1)) \
                          $(wildcard tools/hooks/$(2).tcl) constraints/$(1).func.sdc) $(call level_inputs,$(1))
	@mkdir -p $(BUILD)/$(1)
	$(call flow_env,$(1)) $(PNR) -log $(BUILD)/$(1)/$(2).log $(call stage_script,$(1),$(2)) \
	  > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
	@tail -1 $(BUILD)/$(1)/reports/metrics.tsv 2>/dev/null | grep -w $(2) || true

# The stage writes its database with the DEF, and the stamp of the next
# stage needs it as a target of its own when make runs jobs side by side.
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).def
	@test -s $$@
endef

define layout_level
$(foreach index,$(shell seq 1 $(words $(LAYOUT_STAGES))),$(eval $(call layout_stage,$(1),$(word $(index),$(LAYOUT_STAGES)),$(word $(index),none $(LAYOUT_STAGES)))))

$(BUILD)/$(1)/final.v $(BUILD)/$(1)/$(1).spef $(BUILD)/$(1)/gds_inputs.txt: $(BUILD)/$(1)/final.def
	@test -s $$@

$(BUILD)/$(1)/final.gds: $(call hashed,$(BUILD)/$(1)/final.def flow/common/gds.py) $(BUILD)/$(1)/gds_inputs.txt \
                         $(if $(call is_partition,$(1)),,$(BUILD)/$(call partition_of,$(1))/final.gds)
	$(KLAYOUT) -r flow/common/gds.py -rd layout_def=$(BUILD)/$(1)/final.def -rd top=$(1) \
	  -rd inputs=$(BUILD)/$(1)/gds_inputs.txt -rd out=$$@ > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def scripts/picture.tcl $(call level_inputs,$(1))
	LEVEL=$(1) PARTITION_DIR=$(BUILD)/$(call partition_of,$(1)) PICTURE_DEF=$$< PICTURE=$$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-picture: $(BUILD)/$(1)/final.png
$(1)-check-floorplan: $(BUILD)/$(1)/stitch.def
	LEVEL=$(1) PARTITION_DIR=$(BUILD)/$(call partition_of,$(1)) DEF=$$< $(PNR) scripts/check_floorplan.tcl

# The same checks on the routed layout, where the clock tree and repair
# could have undone the floorplan's SRAM clock gates or the chains.
$(1)-check-final: $(BUILD)/$(1)/final.def
	LEVEL=$(1) PARTITION_DIR=$(BUILD)/$(call partition_of,$(1)) DEF=$$< $(PNR) scripts/check_floorplan.tcl

$(1)-paths: $(BUILD)/$(1)/$(PATHS_STAGE).def
	$(call flow_env,$(1)) STAGE=$(PATHS_STAGE) PATHS=$(PATHS) \
	  $(PNR) -log $(BUILD)/$(1)/paths_$(PATHS_STAGE).log scripts/stage_paths.tcl \
	  > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/paths_$(PATHS_STAGE).log; exit 1; }
	@sed -n '/ at SS, wires /,/^$$$$/p' $(BUILD)/$(1)/paths_$(PATHS_STAGE).log

.PHONY: $(1)-gds $(1)-picture $(1)-check-floorplan $(1)-check-final $(1)-paths
endef
$(foreach level,$(LEVELS) $(FR_LEVELS),$(eval $(call layout_level,$(level))))

# Abstract of a partition: the LEF comes with the slow view, and every
# corner's view, with the mean latency of its registers, is written in a
# session of its own.
define partition_abstract
$(BUILD)/$(1)/$(1)_%.lib: $(call hashed,$(BUILD)/$(1)/$(ABSTRACT_FROM).def $(BUILD)/$(1)/$(ABSTRACT_FROM).odb \
                            $(call stage_script,$(1),abstract) $(call reused_scripts,$(1)) $(FLOW_COMMON) \
                            flow/$(1)/settings.tcl constraints/$(1).func.sdc)
	$(call flow_env,$(1)) CORNER=$$(shell echo $$* | tr a-z A-Z) ABSTRACT_FROM=$(ABSTRACT_FROM) \
	  $(PNR) -log $(BUILD)/$(1)/abstract_$$*.log $(call stage_script,$(1),abstract) \
	  > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/abstract_$$*.log; exit 1; }

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_ss.lib
	@test -s $$@

$(BUILD)/$(1)/$(1)_%.latency: $(BUILD)/$(1)/$(1)_%.lib
	@test -s $$@

$(1)-abstract: $(call partition_views_flow,$(1))
.PHONY: $(1)-abstract
endef
$(foreach partition,$(sort $(foreach level,$(LEVELS) $(FR_LEVELS),$(call partition_of,$(level)))),$(eval $(call partition_abstract,$(partition))))
