# Layout stages of both levels, from floorplan to GDS
#
# Each stage reads the database of the one before and writes its own .odb,
# with a .def for the open tools, so any stage can be run again alone.

LAYOUT_STAGES := $(STAGES)
PARTITION := ce_antenna

# The top can start on an abstract of a placed partition:
# make ABSTRACT_FROM=place kootenay_ce-place
ABSTRACT_FROM ?= final

# A level's own script of a stage, else the shared one
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)

FLOW_COMMON := flow/common/procs.tcl flow/common/kit.tcl \
               flow/common/floorplan_procs.tcl flow/common/scan_procs.tcl flow/common/cts_procs.tcl

flow_env = LEVEL=$(1) THREADS=$(THREADS) BUILD_DIR=$(BUILD)/$(1) PARTITION_DIR=$(BUILD)/$(PARTITION)

# the partition's views, which the top reads as a block
PARTITION_VIEWS_FLOW := $(BUILD)/$(PARTITION)/$(PARTITION).lef \
                        $(foreach corner,ss tt ff,$(BUILD)/$(PARTITION)/$(PARTITION)_$(corner).lib \
                                                  $(BUILD)/$(PARTITION)/$(PARTITION)_$(corner).latency)
level_inputs = $(if $(filter $(PARTITION),$(1)),,$(PARTITION_VIEWS_FLOW))

# stage rules
# A stage reads the database of the one before, and the DEF beside it is only
# written from it, so both are stamped: a property that only the database
# holds, such as dont_touch, then redoes the stage too.
first_input = $(BUILD)/$(1)/synth.v
stage_input = $(if $(filter floorplan,$(2)),$(call first_input,$(1)),$(BUILD)/$(1)/$(3).def $(BUILD)/$(1)/$(3).odb)

define layout_stage
$(BUILD)/$(1)/$(2).def: $(call hashed,$(call stage_input,$(1),$(2),$(3)) $(call stage_script,$(1),$(2)) \
                          $(FLOW_COMMON) flow/$(1)/settings.tcl $(wildcard flow/$(1)/pin_order.tcl) \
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
                         $(if $(filter $(PARTITION),$(1)),,$(BUILD)/$(PARTITION)/final.gds)
	$(KLAYOUT) -r flow/common/gds.py -rd layout_def=$(BUILD)/$(1)/final.def -rd top=$(1) \
	  -rd inputs=$(BUILD)/$(1)/gds_inputs.txt -rd out=$$@ > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def scripts/picture.tcl $(call level_inputs,$(1))
	LEVEL=$(1) PARTITION_DIR=$(BUILD)/$(PARTITION) PICTURE_DEF=$$< PICTURE=$$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-picture: $(BUILD)/$(1)/final.png
$(1)-check-floorplan: $(BUILD)/$(1)/stitch.def
	LEVEL=$(1) PARTITION_DIR=$(BUILD)/$(PARTITION) DEF=$$< $(PNR) scripts/check_floorplan.tcl

# The same checks on the routed layout, where the clock tree and repair
# could have undone the floorplan's SRAM clock gates or the chains.
$(1)-check-final: $(BUILD)/$(1)/final.def
	LEVEL=$(1) PARTITION_DIR=$(BUILD)/$(PARTITION) DEF=$$< $(PNR) scripts/check_floorplan.tcl

.PHONY: $(1)-gds $(1)-picture $(1)-check-floorplan $(1)-check-final
endef
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# Abstract of the partition: the LEF comes with the slow view, and every
# corner's view, with the mean latency of its registers, is written in a
# session of its own.
$(BUILD)/$(PARTITION)/$(PARTITION)_%.lib: $(call hashed,$(BUILD)/$(PARTITION)/$(ABSTRACT_FROM).def $(BUILD)/$(PARTITION)/$(ABSTRACT_FROM).odb \
                                            flow/$(PARTITION)/abstract.tcl $(FLOW_COMMON) \
                                            flow/$(PARTITION)/settings.tcl constraints/$(PARTITION).func.sdc)
	$(call flow_env,$(PARTITION)) CORNER=$(shell echo $* | tr a-z A-Z) ABSTRACT_FROM=$(ABSTRACT_FROM) \
	  $(PNR) -log $(BUILD)/$(PARTITION)/abstract_$*.log flow/$(PARTITION)/abstract.tcl \
	  > /dev/null 2>&1 || { tail -20 $(BUILD)/$(PARTITION)/abstract_$*.log; exit 1; }

$(BUILD)/$(PARTITION)/$(PARTITION).lef: $(BUILD)/$(PARTITION)/$(PARTITION)_ss.lib
	@test -s $@

$(BUILD)/$(PARTITION)/$(PARTITION)_%.latency: $(BUILD)/$(PARTITION)/$(PARTITION)_%.lib
	@test -s $@

$(PARTITION)-abstract: $(PARTITION_VIEWS_FLOW)
.PHONY: $(PARTITION)-abstract
