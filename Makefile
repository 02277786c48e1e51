# Kootenay-CE: synthesis, layout, checks and sign-off of both levels

include tools/tools.mk

BUILD := build
LEVELS := ce_antenna kootenay_ce
TOP := kootenay_ce
PYTHON := python3

.DELETE_ON_ERROR:
.PHONY: all synth layout handoff ci ci-function ci-equiv ci-early ci-floorplan ci-pin-order ci-report \
        signoff own-checks clean FORCE

all: handoff

# content stamps
# A stage lists its inputs through 'hashed'. The stamp of an input is
# rewritten only when the file's content changes, so a new date alone
# (a fresh checkout, a touch) redoes nothing.
HASHES := $(BUILD)/hashes
hashed = $(patsubst %,$(HASHES)/%.sha256,$(1))

$(HASHES)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

FORCE:

# design files, as the sign-off configurations name them
DESIGN_ce_antenna := designs/ce_antenna.json
DESIGN_kootenay_ce := design.json
design_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(1) $(2))
design_files = $(call design_list,$(1),files)
design_includes = $(call design_list,$(1),inc)

# synthesis
# The top is built with the partition as a black box, since its layout takes
# the partition's abstract.
BLACK_BOXES_ce_antenna :=
BLACK_BOXES_kootenay_ce := ce_antenna

# Include files are taken from the source folders and the include folders.
design_headers = $(wildcard $(foreach dir,$(sort $(dir $(call design_files,$(1))) $(addsuffix /,$(call design_includes,$(1)))),$(dir)*.vh $(dir)*.svh))
synth_inputs = $(SYNTH_SCRIPT) tools/tools.mk constraints/$(1).func.sdc $(DESIGN_$(1)) \
               $(call design_files,$(DESIGN_$(1))) $(call design_headers,$(DESIGN_$(1)))

define synth_rule
$(BUILD)/$(1)/synth.v: $(call hashed,$(call synth_inputs,$(1)))
	@mkdir -p $(BUILD)/$(1)
	@printf '%s\n' $(call design_files,$(DESIGN_$(1))) > $(BUILD)/$(1)/files.txt
	$(SYNTH) $(SYNTH_SCRIPT) $(1) $(BUILD)/$(1) $(THREADS) $(BUILD)/$(1)/files.txt "$(BLACK_BOXES_$(1))" \
	  "$(call design_includes,$(DESIGN_$(1)))" \
	  > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/$(1)/synth.log
	@cat $(BUILD)/$(1)/units.txt

synth-$(1): $(BUILD)/$(1)/synth.v
.PHONY: synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))

# layout
# flow/flow.mk gets BUILD, THREADS, LEVELS, the tool variables and 'hashed'.
# It gives a rule for $(BUILD)/LEVEL/STAGE.def of each stage below, for
# final.gds, final.v and LEVEL.spef, and for the partition's LEF and Liberty
# views of each corner.
STAGES := floorplan scan grid global_place stitch place cts global_route route eco fill final
-include flow/flow.mk

define stage_rule
$(1)-$(2): $(BUILD)/$(1)/$(2).def
.PHONY: $(1)-$(2)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

PARTITION_VIEWS := $(BUILD)/ce_antenna/ce_antenna.lef \
                   $(foreach corner,ss tt ff,$(BUILD)/ce_antenna/ce_antenna_$(corner).lib)

layout: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds) $(PARTITION_VIEWS)

# functional ECO of the top
# The frozen release's sources, flow and databases stay as they are. The
# patches in eco/ are applied to a copy of the sources, whose top is
# synthesized with the same script and settings. The two netlists are
# compared register by register, and the ECO stage copies the logic of the
# registers that differ into the routed top, which then gets its own fill,
# final views and GDS.
ECO := $(BUILD)/eco
ECO_TOP := $(ECO)/$(TOP)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO)/design.json
json_list = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2)

$(ECO_DESIGN): $(call hashed,$(ECO_PATCHES) eco/sources.py $(DESIGN_$(TOP)) $(call design_files,$(DESIGN_$(TOP))) \
                 $(call design_headers,$(DESIGN_$(TOP))) tb/kootenay_ce_extra_tb.sv)
	$(PYTHON) eco/sources.py --out $(ECO) $(ECO_PATCHES)

$(ECO_TOP)/synth.v: $(ECO_DESIGN) $(call hashed,$(SYNTH_SCRIPT) tools/tools.mk constraints/$(TOP).func.sdc)
	@mkdir -p $(ECO_TOP)
	@$(call json_list,$(ECO_DESIGN),files) | tr ' ' '\n' > $(ECO_TOP)/files.txt
	$(SYNTH) $(SYNTH_SCRIPT) $(TOP) $(ECO_TOP) $(THREADS) $(ECO_TOP)/files.txt "$(BLACK_BOXES_$(TOP))" \
	  "$$($(call json_list,$(ECO_DESIGN),inc))" > $(ECO_TOP)/synth.log 2>&1 || { tail -20 $(ECO_TOP)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_TOP)/synth.log

# connectivity of both netlists, and the registers whose next state differs
$(ECO_TOP)/frozen.cells: $(call hashed,$(BUILD)/$(TOP)/synth.v eco/netlist.tcl) $(PARTITION_VIEWS_FLOW)
	@mkdir -p $(ECO_TOP)
	$(call flow_env,$(TOP)) BUILD_DIR=$(ECO_TOP) NETLIST=$(BUILD)/$(TOP)/synth.v DUMP=$@ \
	  $(PNR) -log $(ECO_TOP)/netlist_frozen.log eco/netlist.tcl > /dev/null 2>&1 || { tail -20 $(ECO_TOP)/netlist_frozen.log; exit 1; }

$(ECO_TOP)/patched.cells: $(ECO_TOP)/synth.v $(call hashed,eco/netlist.tcl) $(PARTITION_VIEWS_FLOW)
	$(call flow_env,$(TOP)) BUILD_DIR=$(ECO_TOP) NETLIST=$< DUMP=$@ \
	  $(PNR) -log $(ECO_TOP)/netlist_patched.log eco/netlist.tcl > /dev/null 2>&1 || { tail -20 $(ECO_TOP)/netlist_patched.log; exit 1; }

$(ECO_TOP)/differ.txt: $(ECO_TOP)/synth.v $(call hashed,$(BUILD)/$(TOP)/synth.v $(ECO_COMPARE))
	$(PYTHON) $(ECO_COMPARE) --top $(TOP) --frozen $(BUILD)/$(TOP)/synth.v --patched $< \
	  --files $(ECO_TOP)/files.txt $(foreach dir,$(shell test -f $(ECO_DESIGN) && $(call json_list,$(ECO_DESIGN),inc)),--include $(dir)) \
	  --work $(ECO_TOP)/compare --out $@ --threads $(THREADS) $(ECO_COMPARE_OPTIONS)

$(ECO_TOP)/plan.tsv: $(ECO_TOP)/frozen.cells $(ECO_TOP)/patched.cells $(ECO_TOP)/differ.txt $(call hashed,eco/plan.py)
	$(PYTHON) eco/plan.py $(ECO_TOP)/frozen.cells $(ECO_TOP)/patched.cells --differ $(ECO_TOP)/differ.txt --plan $@

# The ECO stage starts from the frozen top's routed database, and the fill
# and final stages of the flow follow it in the ECO's folder.
$(ECO_TOP)/start.odb: $(call hashed,$(BUILD)/$(TOP)/final.def)
	@mkdir -p $(ECO_TOP)
	cp $(BUILD)/$(TOP)/final.odb $@

$(ECO_TOP)/eco.def: $(ECO_TOP)/start.odb $(ECO_TOP)/plan.tsv \
                    $(call hashed,eco/patch.tcl eco/settings.tcl $(FLOW_COMMON) flow/$(TOP)/settings.tcl constraints/$(TOP).func.sdc) \
                    $(PARTITION_VIEWS_FLOW)
	$(call flow_env,$(TOP)) BUILD_DIR=$(ECO_TOP) ECO_PLAN=$(ECO_TOP)/plan.tsv \
	  $(PNR) -log $(ECO_TOP)/eco.log eco/patch.tcl > /dev/null 2>&1 || { tail -20 $(ECO_TOP)/eco.log; exit 1; }
	@tail -1 $(ECO_TOP)/reports/metrics.tsv

$(ECO_TOP)/fill.def: $(call hashed,$(ECO_TOP)/eco.def flow/common/fill.tcl $(FLOW_COMMON) flow/$(TOP)/settings.tcl)
	$(call flow_env,$(TOP)) BUILD_DIR=$(ECO_TOP) \
	  $(PNR) -log $(ECO_TOP)/fill.log flow/common/fill.tcl > /dev/null 2>&1 || { tail -20 $(ECO_TOP)/fill.log; exit 1; }

$(ECO_TOP)/final.def: $(call hashed,$(ECO_TOP)/fill.def flow/common/final.tcl $(FLOW_COMMON) flow/$(TOP)/settings.tcl \
                        constraints/$(TOP).func.sdc) $(PARTITION_VIEWS_FLOW)
	$(call flow_env,$(TOP)) BUILD_DIR=$(ECO_TOP) \
	  $(PNR) -log $(ECO_TOP)/final.log flow/common/final.tcl > /dev/null 2>&1 || { tail -20 $(ECO_TOP)/final.log; exit 1; }
	@tail -1 $(ECO_TOP)/reports/metrics.tsv

$(ECO_TOP)/final.v $(ECO_TOP)/$(TOP).spef $(ECO_TOP)/gds_inputs.txt: $(ECO_TOP)/final.def
	@test -s $@

$(ECO_TOP)/final.gds: $(call hashed,$(ECO_TOP)/final.def flow/common/gds.py) $(ECO_TOP)/gds_inputs.txt \
                      $(BUILD)/$(PARTITION)/final.gds
	$(KLAYOUT) -r flow/common/gds.py -rd layout_def=$(ECO_TOP)/final.def -rd top=$(TOP) \
	  -rd inputs=$(ECO_TOP)/gds_inputs.txt -rd out=$@ > $(ECO_TOP)/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

# The own checks read a build folder with a folder for each level: the ECO's
# holds its top and the frozen partition.
$(ECO)/$(PARTITION):
	@mkdir -p $(ECO)
	ln -s ../$(PARTITION) $@

eco-sources: $(ECO_DESIGN)
eco-synth: $(ECO_TOP)/synth.v
eco-plan: $(ECO_TOP)/plan.tsv
eco-layout: $(ECO_TOP)/final.gds $(ECO)/$(PARTITION)
.PHONY: eco-sources eco-synth eco-plan eco-layout

# hand-off views
# The chip team gets one folder a level: GDS, netlist, abstract LEF, Liberty
# and SPEF of each corner, and the constraints of both modes as read on the
# final layout. Each level's abstract script writes its own views, in one
# session a corner and one a mode. The released top is the ECO's, on the
# partition of the frozen release.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

handoff: layout eco-layout $(HANDOFF)/SHA256SUMS

# A stale SPEF of an earlier final layout would pass for the views of an early one.
ifneq ($(filter handoff $(HANDOFF)/%,$(MAKECMDGOALS)),)
ifneq ($(ABSTRACT_FROM),final)
$(error the hand-off takes the views of the final layout, not of ABSTRACT_FROM=$(ABSTRACT_FROM))
endif
endif

# the top's abstract for the chip
$(BUILD)/$(TOP)/$(TOP)_%.lib: $(call hashed,$(BUILD)/$(TOP)/final.def flow/$(TOP)/abstract.tcl $(FLOW_COMMON) \
                                flow/$(TOP)/settings.tcl constraints/$(TOP).func.sdc) \
                              $(BUILD)/$(PARTITION)/$(PARTITION)_%.lib
	$(call flow_env,$(TOP)) CORNER=$(shell echo $* | tr a-z A-Z) \
	  $(PNR) -log $(BUILD)/$(TOP)/abstract_$*.log flow/$(TOP)/abstract.tcl \
	  > /dev/null 2>&1 || { tail -20 $(BUILD)/$(TOP)/abstract_$*.log; exit 1; }

$(BUILD)/$(TOP)/$(TOP).lef: $(BUILD)/$(TOP)/$(TOP)_ss.lib
	@test -s $@

# The session of each corner writes that corner's SPEF beside its Liberty, and
# the session of each mode writes that mode's constraints.
define handoff_level
$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).spef): $(BUILD)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/$(1)_%.lib
	@test -s $$@ || { echo "$$@ is missing: the views are not of the final layout"; exit 1; }

$(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/$(1).$(mode).sdc): $(BUILD)/$(1)/$(1).%.sdc: \
    $(call hashed,constraints/$(1).%.sdc) $(BUILD)/$(1)/$(1)_ss.spef
	$(call flow_env,$(1)) MODE=$$* $(PNR) -log $(BUILD)/$(1)/constraints_$$*.log flow/$(1)/abstract.tcl \
	  > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/constraints_$$*.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# the same views of the ECO's top, from its own folder
$(ECO_TOP)/$(TOP)_%.lib: $(call hashed,$(ECO_TOP)/final.def flow/$(TOP)/abstract.tcl $(FLOW_COMMON) \
                           flow/$(TOP)/settings.tcl constraints/$(TOP).func.sdc) \
                         $(BUILD)/$(PARTITION)/$(PARTITION)_%.lib
	$(call flow_env,$(TOP)) BUILD_DIR=$(ECO_TOP) CORNER=$(shell echo $* | tr a-z A-Z) \
	  $(PNR) -log $(ECO_TOP)/abstract_$*.log flow/$(TOP)/abstract.tcl \
	  > /dev/null 2>&1 || { tail -20 $(ECO_TOP)/abstract_$*.log; exit 1; }

$(ECO_TOP)/$(TOP).lef: $(ECO_TOP)/$(TOP)_ss.lib
	@test -s $@

$(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP)/$(TOP)_$(corner).spef): $(ECO_TOP)/$(TOP)_%.spef: $(ECO_TOP)/$(TOP)_%.lib
	@test -s $@ || { echo "$@ is missing: the views are not of the final layout"; exit 1; }

$(foreach mode,$(HANDOFF_MODES),$(ECO_TOP)/$(TOP).$(mode).sdc): $(ECO_TOP)/$(TOP).%.sdc: \
    $(call hashed,constraints/$(TOP).%.sdc) $(ECO_TOP)/$(TOP)_ss.spef
	$(call flow_env,$(TOP)) BUILD_DIR=$(ECO_TOP) MODE=$* $(PNR) -log $(ECO_TOP)/constraints_$*.log flow/$(TOP)/abstract.tcl \
	  > /dev/null 2>&1 || { tail -20 $(ECO_TOP)/constraints_$*.log; exit 1; }

# the folder, one sub-folder a level
HANDOFF_FILES :=

define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(1)
endef

handoff_views = $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)
release_dir = $(if $(filter $(TOP),$(1)),$(ECO_TOP),$(BUILD)/$(1))
$(foreach level,$(LEVELS), \
  $(eval $(call handoff_copy,$(level)/$(level).gds,$(call release_dir,$(level))/final.gds)) \
  $(eval $(call handoff_copy,$(level)/$(level).v,$(call release_dir,$(level))/final.v)) \
  $(foreach view,$(call handoff_views,$(level)),$(eval $(call handoff_copy,$(level)/$(view),$(call release_dir,$(level))/$(view)))))

# Checksums and the commit go with the files, and nothing of an earlier
# hand-off stays in the folder.
$(HANDOFF)/SHA256SUMS: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@cd $(HANDOFF) && for file in $$(find . -type f | sed 's|^\./||'); do \
	  case " $(HANDOFF_FILES) SHA256SUMS COMMIT " in *" $$file "*) ;; *) echo "removing $$file"; rm -f "$$file";; esac; \
	done
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	{ git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown; } > $(HANDOFF)/COMMIT

# pin order table
# The table is written from the pin lists that the floorplans read, and the
# check fails where the committed one differs from them.
TCLSH := tclsh
PIN_TABLE := scripts/pin_table.tcl

pin-order:
	$(TCLSH) $(PIN_TABLE) doc/pin_order.rst

check-pin-order:
	@table=$$(mktemp) && trap 'rm -f $$table' EXIT && $(TCLSH) $(PIN_TABLE) $$table \
	  && { diff -u doc/pin_order.rst $$table \
	       || { echo "FAIL doc/pin_order.rst differs from the floorplans' pin lists: make pin-order"; exit 1; }; } \
	  && echo "PASS doc/pin_order.rst matches the floorplans' pin lists"

.PHONY: pin-order check-pin-order

# equivalence
# The check proves a layout netlist against the RTL in functional mode, with
# scan held off and the rewired scan outputs left out.
define equiv_rule
$(BUILD)/$(1)/$(2).equiv: $(call hashed,$(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/synth.v $(call design_files,$(DESIGN_$(1))) \
                            $(call design_headers,$(DESIGN_$(1))) $(EQUIV_JOB))
	DB=$(BUILD)/$(1)/$(2).odb NETLIST=$(BUILD)/$(1)/$(2).v $(PNR) tools/equiv_netlist.tcl > $(BUILD)/$(1)/$(2).netlist.log 2>&1
	$(PYTHON) $(EQUIV_JOB) --top $(1) --netlist $(BUILD)/$(1)/$(2).v --stages $(BUILD)/$(1)/stages \
	  --files $(BUILD)/$(1)/files.txt --work $(BUILD)/$(1)/equiv_$(2) --threads $(THREADS) \
	  $(addprefix --include ,$(call design_includes,$(DESIGN_$(1)))) $(EQUIV_OPTIONS_$(1))
	$(EQUIV) $(BUILD)/$(1)/equiv_$(2)
	@touch $$@
endef

EQUIV_OPTIONS_ce_antenna := --clock clk --hold scan_en=0 --hold scan_mode=0 --remove-port scan_out
EQUIV_OPTIONS_kootenay_ce := --clock clk --clock ring_clk --hold scan_en=0 --hold scan_mode=0 \
                             --remove-port scan_out --blackbox ce_antenna
$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level),stitch)))
$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level),final)))

# equivalence of the spine with release 1.1
# Release 1.2 put clock gates into the spine without changing its function.
# Each changed unit, and the spine as a whole with the partitions as black
# boxes, is synthesized from SPINE_RTL and proved against the RTL of release
# 1.1 in functional mode, with every clock gate taken as the enable of its
# bank. The 1.1 sources are taken from git into the build folder. SPINE_RTL
# names another folder only to see the check fail on a broken copy of rtl/.
SPINE_BASE := 80d4c3d
SPINE_RTL := rtl
SPINE_EQUIV := $(BUILD)/spine_equiv
SPINE_UNITS := ce_re_fanout ce_readout ce_ring_master kootenay_ce

SPINE_FILES_ce_re_fanout := ce_clock_gate.v ce_re_fanout.v
SPINE_FILES_ce_readout := ce_clock_gate.v ce_readout.v
SPINE_FILES_ce_ring_master := ce_clock_gate.v ce_sync.v ce_ring_master.v
SPINE_FILES_kootenay_ce := $(notdir $(call design_files,$(DESIGN_kootenay_ce)))
SPINE_HEADERS_kootenay_ce := $(notdir $(call design_headers,$(DESIGN_kootenay_ce)))

# The units alone take the constraints of spine units, and the whole spine
# those of the top, which synthesis finds by the level's name.
SPINE_UNIT_SDC := constraints/spine_units.func.sdc
SPINE_SDC_ce_re_fanout := $(SPINE_UNIT_SDC)
SPINE_SDC_ce_readout := $(SPINE_UNIT_SDC)
SPINE_SDC_ce_ring_master := $(SPINE_UNIT_SDC)
SPINE_BOXES_kootenay_ce := $(BLACK_BOXES_kootenay_ce)

SPINE_OPTIONS := --hold scan_en=0 --gates-as-enables --exact-x
SPINE_OPTIONS_ce_re_fanout := --clock clk
SPINE_OPTIONS_ce_readout := --clock clk
SPINE_OPTIONS_ce_ring_master := --clock clk --clock ring_clk
SPINE_OPTIONS_kootenay_ce := --clock clk --clock ring_clk --hold scan_mode=0 $(addprefix --blackbox ,$(BLACK_BOXES_kootenay_ce))
# The ring node's scan_en is new in 1.2, so the 1.1 reference gets it unread.
SPINE_BASE_OPTIONS_ce_ring_master := --add-input scan_en

# Each netlist is proved against its own RTL as well, so that the proof
# against 1.1 speaks for the RTL of 1.2 and not for synthesis alone. Only that
# job takes the synthesis stages as hints, since they lead from the 1.2 RTL to
# the netlist and cannot guide a proof against 1.1. Each unit starts from an
# empty folder, because SPINE_RTL may have changed since the last run without
# any file becoming newer.
define spine_equiv_rule
spine-equiv-$(1):
	@rm -rf $(SPINE_EQUIV)/$(1) && mkdir -p $(SPINE_EQUIV)/$(1)/1.1
	@for file in $(SPINE_FILES_$(1)) $(SPINE_HEADERS_$(1)); do \
	  git show $(SPINE_BASE):rtl/$$$$file > $(SPINE_EQUIV)/$(1)/1.1/$$$$file || exit 1; \
	done
	@printf '%s\n' $(addprefix $(SPINE_RTL)/,$(SPINE_FILES_$(1))) > $(SPINE_EQUIV)/$(1)/files.txt
	@printf '%s\n' $(addprefix $(SPINE_EQUIV)/$(1)/1.1/,$(SPINE_FILES_$(1))) > $(SPINE_EQUIV)/$(1)/files_1.1.txt
	@$(SYNTH) $(SYNTH_SCRIPT) $(1) $(SPINE_EQUIV)/$(1) $(THREADS) $(SPINE_EQUIV)/$(1)/files.txt \
	  "$(SPINE_BOXES_$(1))" "$(SPINE_RTL)" "$(SPINE_SDC_$(1))" \
	  > $(SPINE_EQUIV)/$(1)/synth.log 2>&1 || { tail -20 $(SPINE_EQUIV)/$(1)/synth.log; exit 1; }
	@$(PYTHON) $(EQUIV_JOB) --top $(1) --netlist $(SPINE_EQUIV)/$(1)/synth.v --stages $(SPINE_EQUIV)/$(1)/stages \
	  --files $(SPINE_EQUIV)/$(1)/files.txt --work $(SPINE_EQUIV)/$(1)/equiv_1.2 --threads $(THREADS) \
	  --include $(SPINE_RTL) $(SPINE_OPTIONS) $(SPINE_OPTIONS_$(1)) \
	  > $(SPINE_EQUIV)/$(1)/job_1.2.log 2>&1 || { tail -20 $(SPINE_EQUIV)/$(1)/job_1.2.log; exit 1; }
	@$(PYTHON) $(EQUIV_JOB) --top $(1) --netlist $(SPINE_EQUIV)/$(1)/synth.v \
	  --files $(SPINE_EQUIV)/$(1)/files_1.1.txt --work $(SPINE_EQUIV)/$(1)/equiv_1.1 --threads $(THREADS) \
	  --include $(SPINE_EQUIV)/$(1)/1.1 $(SPINE_OPTIONS) $(SPINE_OPTIONS_$(1)) $(SPINE_BASE_OPTIONS_$(1)) \
	  > $(SPINE_EQUIV)/$(1)/job_1.1.log 2>&1 || { tail -20 $(SPINE_EQUIV)/$(1)/job_1.1.log; exit 1; }
	@echo "$(1): netlist of $(SPINE_RTL)/ against its RTL"
	@$(EQUIV) $(SPINE_EQUIV)/$(1)/equiv_1.2
	@echo "$(1): netlist of $(SPINE_RTL)/ against the RTL of release 1.1"
	@$(EQUIV) $(SPINE_EQUIV)/$(1)/equiv_1.1

.PHONY: spine-equiv-$(1)
endef
$(foreach unit,$(SPINE_UNITS),$(eval $(call spine_equiv_rule,$(unit))))

spine-equiv:
	@failed=0; \
	for unit in $(SPINE_UNITS); do \
	  $(MAKE) --no-print-directory spine-equiv-$$unit || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS spine equivalence with release 1.1: $(words $(SPINE_UNITS)) of $(words $(SPINE_UNITS)) proved"; \
	else echo "FAIL spine equivalence with release 1.1: $$failed of $(words $(SPINE_UNITS)) not proved"; exit 1; fi

.PHONY: spine-equiv

# continuous integration
# Each step leaves a result line, so that ci-report can count them after a
# run with -k.
CI := $(BUILD)/ci
CI_CHECKS := lock,design,bench,mutants
ci_result = mkdir -p $(CI) && echo "$(1)" > $(CI)/$(2).result

ci: ci-function ci-function-eco ci-equiv ci-early ci-floorplan ci-pin-order

ci-function: $(foreach level,$(LEVELS),ci-function-$(level))

define ci_bench_rule
ci-function-$(1):
	@rm -f $(CI)/function-$(1).result
	$(SIGNOFF) run signoff/$(1).toml --only $(CI_CHECKS) --out $(CI)/function-$(1) -j $(THREADS) \
	  && $$(call ci_result,PASS,function-$(1)) || { $$(call ci_result,FAIL,function-$(1)); exit 1; }
.PHONY: ci-function-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call ci_bench_rule,$(level))))

# The ECO's function: the patches applied to a copy of the sources, and the
# bench, the extra bench with its new runs, coverage and mutants on the
# patched RTL
CI_ECO_CHECKS := $(CI_CHECKS),coverage

ci-function-eco: $(ECO_DESIGN)
	@rm -f $(CI)/function-eco.result
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --only $(CI_ECO_CHECKS) --out $(CI)/function-eco -j $(THREADS) \
	  && $(call ci_result,PASS,function-eco) || { $(call ci_result,FAIL,function-eco); exit 1; }

.PHONY: ci-function-eco

ci-equiv: $(BUILD)/ce_antenna/stitch.def
	@rm -f $(CI)/equiv.result
	$(MAKE) --no-print-directory $(BUILD)/ce_antenna/stitch.equiv \
	  && $(call ci_result,PASS,equiv) || { $(call ci_result,FAIL,equiv); exit 1; }

# The partition is judged on its placed DEF and the top on its netlist, since
# CI does not place the top.
ci-early: ci-early-ce_antenna ci-early-kootenay_ce

ci-early-ce_antenna: $(BUILD)/ce_antenna/stitch.def
	@rm -f $(CI)/early-ce_antenna.result
	$(SIGNOFF) run signoff/ce_antenna.toml --early $< --out $(CI)/early-ce_antenna -j $(THREADS) \
	  && $(call ci_result,PASS,early-ce_antenna) || { $(call ci_result,FAIL,early-ce_antenna); exit 1; }

ci-early-kootenay_ce: $(BUILD)/kootenay_ce/synth.v
	@rm -f $(CI)/early-kootenay_ce.result
	$(SIGNOFF) run signoff/kootenay_ce.toml --early $< --out $(CI)/early-kootenay_ce -j $(THREADS) \
	  && $(call ci_result,PASS,early-kootenay_ce) || { $(call ci_result,FAIL,early-kootenay_ce); exit 1; }

ci-floorplan: $(BUILD)/ce_antenna/stitch.def
	@rm -f $(CI)/floorplan.result
	$(MAKE) --no-print-directory ce_antenna-check-floorplan \
	  && $(call ci_result,PASS,floorplan) || { $(call ci_result,FAIL,floorplan); exit 1; }

.PHONY: ci-early-ce_antenna ci-early-kootenay_ce

ci-pin-order:
	@rm -f $(CI)/pin-order.result
	$(MAKE) --no-print-directory check-pin-order \
	  && $(call ci_result,PASS,pin-order) || { $(call ci_result,FAIL,pin-order); exit 1; }

CI_STEPS := function-ce_antenna function-kootenay_ce function-eco equiv early-ce_antenna early-kootenay_ce floorplan pin-order

ci-report:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI)/$$step.result 2>/dev/null || echo "NOT RUN"); \
	  printf '%-22s %s\n' $$step "$$result"; \
	  if [ "$$result" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# sign-off
# The partition runs first, because the tops' runs read its verdict. The
# released top is the ECO's, on the partition of the frozen release, so the
# own checks run on the partition and on the ECO's top. Every step runs, and
# the target fails if any of them failed.
OWN_CHECKS := $(foreach level,$(LEVELS),vt-share-$(level) $(level)-check-floorplan $(level)-check-final scan-shift-$(level)) \
              reset-xprop flat-timing port-clocks
RELEASE_CHECKS := vt-share-$(PARTITION) $(PARTITION)-check-floorplan $(PARTITION)-check-final scan-shift-$(PARTITION) \
                  eco-own-checks

signoff: layout eco-layout
	@status=0; \
	$(SIGNOFF) run signoff/ce_antenna.toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/kootenay_ce.toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/kootenay_ce_eco.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory -k $(RELEASE_CHECKS) || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

define vt_share_rule
vt-share-$(1): $(BUILD)/$(1)/final.def
	$(PYTHON) scripts/vt_share.py $$<
.PHONY: vt-share-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call vt_share_rule,$(level))))

# simulations of the final netlists
CHECKS := $(BUILD)/checks
NETLIST_SIM := $(SIM) $(SIM_NETLIST_OPTIONS)

define scan_shift_rule
scan-shift-$(1): $(BUILD)/$(1)/final.v $(BUILD)/ce_antenna/final.v
	$(PYTHON) scripts/scan_shift.py $(BUILD) --level $(1) --simulator "$(NETLIST_SIM)"
.PHONY: scan-shift-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rule,$(level))))

reset-xprop: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v)
	$(PYTHON) scripts/reset_xprop.py $(BUILD) --simulator "$(NETLIST_SIM)"

# activity census
# The workload run of the bench drives the RTL and a flat copy of it, whose
# registers show their enables. The synthesis netlists give the flops behind
# each clock gate and on the free clock.
RTL_SIM := $(SIM) $(SIM_RTL_OPTIONS)

activity: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
	$(PYTHON) scripts/activity.py $(BUILD) --simulator "$(RTL_SIM)" --elaborate "$(ELAB)"

.PHONY: activity

# timing across the levels
# One session of the router's timer for each pair in the list, with the first
# word in the named variable and the corner in CORNER. A session passes only
# with exit code 0 and its own PASS line, so a log left from an earlier run is
# removed first.
define timing_sessions
	@mkdir -p $(or $(5),$(BUILD))/checks; failed=0; \
	for session in $(4); do \
	  first=$${session%:*}; corner=$${session#*:}; log=$(or $(5),$(BUILD))/checks/$(1)_$${first}_$$corner.log; \
	  rm -f $$log; \
	  $(3)=$$first CORNER=$$corner BUILD_DIR=$(or $(5),$(BUILD)) $(PNR) -log $$log $(2) > /dev/null 2>&1 \
	    && grep -q '^PASS' $$log || failed=$$((failed + 1)); \
	  grep -hE '^(PASS|FAIL|hword_ready)| (MISS|UNTIMED)' $$log 2>/dev/null || echo "FAIL $(1) $$first $$corner: no log"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS $(1): $(words $(4)) sessions"; \
	else echo "FAIL $(1): $$failed of $(words $(4)) sessions failed, logs in $(or $(5),$(BUILD))/checks"; exit 1; fi
endef

LEVEL_TIMING := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/$(level).spef)

flat-timing: $(LEVEL_TIMING) $(BUILD)/kootenay_ce/final.def
	$(call timing_sessions,flat-timing,scripts/flat_timing.tcl,MODE,func:ss shift:ss func:ff shift:ff)

port-clocks: $(LEVEL_TIMING) $(PARTITION_VIEWS)
	$(call timing_sessions,port-clocks,scripts/port_clocks.tcl,CONTEXT,$(foreach context,$(LEVELS) flat,$(context):ss $(context):ff))

.PHONY: reset-xprop flat-timing port-clocks

# the own checks on the ECO's top, in its build folder with the frozen partition
ECO_TIMING := $(ECO_TOP)/final.v $(ECO_TOP)/$(TOP).spef $(BUILD)/$(PARTITION)/final.v $(BUILD)/$(PARTITION)/$(PARTITION).spef \
              $(ECO)/$(PARTITION)
ECO_OWN_CHECKS := eco-vt-share eco-check-final eco-scan-shift eco-reset-xprop eco-flat-timing eco-port-clocks \
                  status-latency netlist-bench

eco-vt-share: $(ECO_TOP)/final.def
	$(PYTHON) scripts/vt_share.py $<

eco-check-final: $(ECO_TOP)/final.def
	LEVEL=$(TOP) PARTITION_DIR=$(BUILD)/$(PARTITION) DEF=$< $(PNR) scripts/check_floorplan.tcl

eco-scan-shift: $(ECO_TIMING)
	$(PYTHON) scripts/scan_shift.py $(ECO) --level $(TOP) --simulator "$(NETLIST_SIM)"

eco-reset-xprop: $(ECO_TIMING)
	$(PYTHON) scripts/reset_xprop.py $(ECO) --simulator "$(NETLIST_SIM)"

eco-flat-timing: $(ECO_TIMING) $(ECO_TOP)/final.def
	$(call timing_sessions,flat-timing,scripts/flat_timing.tcl,MODE,func:ss shift:ss func:ff shift:ff,$(ECO))

eco-port-clocks: $(ECO_TIMING) $(PARTITION_VIEWS)
	$(call timing_sessions,port-clocks,scripts/port_clocks.tcl,CONTEXT,$(foreach context,$(LEVELS) flat,$(context):ss $(context):ff),$(ECO))

# The fast RE's latency to the partitions' flag, on the final netlists of the
# frozen top, whose arrival run must fail, and of the ECO's, where it must pass
status-latency: $(LEVEL_TIMING) $(ECO_TIMING) $(ECO_DESIGN)
	@status=0; \
	$(PYTHON) scripts/status_latency.py $(BUILD) --bench $(ECO)/src/tb/kootenay_ce_extra_tb.sv --bench-result fail \
	  --simulator "$(NETLIST_SIM)" --work $(CHECKS)/status_latency || status=1; \
	$(PYTHON) scripts/status_latency.py $(ECO) --bench $(ECO)/src/tb/kootenay_ce_extra_tb.sv --bench-result pass \
	  --simulator "$(NETLIST_SIM)" --work $(ECO)/checks/status_latency || status=1; \
	exit $$status

.PHONY: status-latency

# The extra bench of the ECO's configuration on the final netlists: every run
# passes on the ECO's top, and the status fix's runs fail on the frozen top.
ECO_STATUS_RUNS := test=arrival,seed=13 test=second_start,seed=14 \
                   $(foreach from,0 1 2,test=mid_re_abandon,seed=7,fast_from_end=$(from))

netlist-bench: $(LEVEL_TIMING) $(ECO_TIMING) $(ECO_DESIGN)
	@status=0; \
	$(PYTHON) scripts/netlist_bench.py $(ECO) --config signoff/$(TOP)_eco.toml --simulator "$(NETLIST_SIM)" \
	  --work $(ECO)/checks/netlist_bench || status=1; \
	$(PYTHON) scripts/netlist_bench.py $(BUILD) --config signoff/$(TOP)_eco.toml --simulator "$(NETLIST_SIM)" \
	  --work $(CHECKS)/netlist_bench $(foreach run,$(ECO_STATUS_RUNS),--expect $(run)=fail) || status=1; \
	exit $$status

.PHONY: netlist-bench

# The extra bench of each level's sign-off configuration on the final
# netlists with the delays of a corner: the partition's netlist in the top's
# RTL, and the top's netlist with the partition's. The router's timer writes
# one SDF a level and corner, the top's flat with the partition's parasitics
# in each copy. The slow corner runs on the late delays, the fast one on the
# early ones. DELAY_CORNERS=none runs both levels without delays.
NETLIST_DELAYS := $(CHECKS)/netlist_bench_delays
DELAY_CORNERS ?= ss ff
sdf_inputs = $(BUILD)/$(PARTITION)/final.v $(BUILD)/$(PARTITION)/$(PARTITION).spef \
             $(if $(filter $(TOP),$(1)),$(BUILD)/$(TOP)/final.v $(BUILD)/$(TOP)/$(TOP).spef)

define sdf_rule
$(NETLIST_DELAYS)/$(1)_$(2).sdf: $(call sdf_inputs,$(1)) $(call hashed,scripts/write_sdf.tcl constraints/$(1).func.sdc)
	@mkdir -p $(NETLIST_DELAYS)
	LEVEL=$(1) CORNER=$(2) BUILD_DIR=$(BUILD) SDF=$$@ $(PNR) -log $(NETLIST_DELAYS)/$(1)_$(2).log scripts/write_sdf.tcl \
	  > /dev/null 2>&1 || { rm -f $$@; tail -5 $(NETLIST_DELAYS)/$(1)_$(2).log; exit 1; }
	@grep -h '^PASS sdf' $(NETLIST_DELAYS)/$(1)_$(2).log
endef
$(foreach level,$(LEVELS),$(foreach corner,ss ff,$(eval $(call sdf_rule,$(level),$(corner)))))

delay_sdfs = $(foreach corner,$(filter-out none,$(DELAY_CORNERS)),$(foreach level,$(LEVELS),$(NETLIST_DELAYS)/$(level)_$(corner).sdf))
DELAY_JOBS ?= $(THREADS)
# A run of 100,000 cycles takes close to two hours with delays.
DELAY_TIMEOUT ?= 14400
# Some of the runs alone, named as sign-off names them (test=abandon,seed=3)
DELAY_RUNS ?=

netlist-bench-delays: $(LEVEL_TIMING) $(delay_sdfs)
	@status=0; \
	for corner in $(DELAY_CORNERS); do \
	  simulator="$(SIM_SDF) $(SIM_SDF_OPTIONS)"; \
	  [ $$corner != none ] || simulator="$(SIM_SDF) $(SIM_NETLIST_OPTIONS)"; \
	  $(PYTHON) scripts/netlist_bench_delays.py $(BUILD) $(foreach level,$(LEVELS),--level $(level)) --corner $$corner \
	    --sdf "$(NETLIST_DELAYS)/{level}_{corner}.sdf" --simulator "$$simulator" --annotate "$(SIM_SDF_ANNOTATE)" \
	    --annotated "$(SIM_SDF_ANNOTATED)" --checked "$(SIM_SDF_CHECKED)" \
	    --work $(NETLIST_DELAYS)/$$corner --jobs $(DELAY_JOBS) --timeout $(DELAY_TIMEOUT) \
	    $(foreach run,$(DELAY_RUNS),--only $(run)) || status=1; \
	done; \
	runs="$(if $(DELAY_RUNS),$(words $(DELAY_RUNS)) runs,every run)"; \
	if [ $$status -eq 0 ]; then echo "PASS netlist bench with delays: $$runs at $(DELAY_CORNERS), both levels"; \
	else echo "FAIL netlist bench with delays: $$runs at $(DELAY_CORNERS), both levels"; fi; \
	exit $$status

.PHONY: netlist-bench-delays

eco-own-checks: $(ECO_OWN_CHECKS)

.PHONY: $(ECO_OWN_CHECKS) eco-own-checks

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(HASHES) $(CI) $(HANDOFF)

# small layout pictures for the README, made from the flow's pictures
doc/images/%.png: $(BUILD)/%/final.png
	convert $< -resize 300x -colors 64 $@

# Larger pictures, with the units and the clock tree in colour, and the
# partition's hold buffers alone and its clock gates with the tree
picture_view = LEVEL=$(1) PARTITION_DIR=$(BUILD)/$(PARTITION) PICTURE_DEF=$(BUILD)/$(1)/final.def \
  PICTURE=$(BUILD)/$(1)/final_$(2).png PICTURE_VIEW=$(2) PICTURE_WIDTH=2000 QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) scripts/picture.tcl > $(BUILD)/$(1)/picture_$(2).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/picture_$(2).log; exit 1; }

doc/images/%_units.png: $(BUILD)/%/final.def scripts/picture.tcl
	$(call picture_view,$*,units)
	convert $(BUILD)/$*/final_units.png -resize 1400x -colors 128 $@

doc/images/%_hold.png: $(BUILD)/%/final.def scripts/picture.tcl
	$(call picture_view,$*,hold)
	convert $(BUILD)/$*/final_hold.png -resize 1000x -colors 32 $@

doc/images/%_gates.png: $(BUILD)/%/final.def scripts/picture.tcl
	$(call picture_view,$*,gates)
	convert $(BUILD)/$*/final_gates.png -resize 1000x -colors 32 $@

# the ECO's top, whole and in a window around the region of the change
eco_picture = LEVEL=$(TOP) PARTITION_DIR=$(BUILD)/$(PARTITION) PICTURE_DEF=$(ECO_TOP)/final.def \
  PICTURE=$(ECO_TOP)/final_$(1).png PICTURE_VIEW=eco PICTURE_WIDTH=$(2) PICTURE_AREA="$(3)" QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) scripts/picture.tcl > $(ECO_TOP)/picture_$(1).log 2>&1 || { tail -20 $(ECO_TOP)/picture_$(1).log; exit 1; }

doc/images/$(TOP)_eco.png: $(ECO_TOP)/final.def scripts/picture.tcl
	$(call eco_picture,eco,2000,)
	convert $(ECO_TOP)/final_eco.png -resize 1000x -colors 32 $@

doc/images/$(TOP)_eco_region.png: $(ECO_TOP)/final.def scripts/picture.tcl
	$(call eco_picture,eco_region,1600,$$(awk '{print $$1 - 15, $$2 - 10, $$3 + 15, $$4 + 10}' $(ECO_TOP)/reports/eco_region.txt))
	convert $(ECO_TOP)/final_eco_region.png -resize 1000x -colors 64 $@

eco-pictures: doc/images/$(TOP)_eco.png doc/images/$(TOP)_eco_region.png
.PHONY: eco-pictures

pictures: $(foreach level,$(LEVELS),doc/images/$(level).png doc/images/$(level)_units.png) \
          doc/images/$(PARTITION)_hold.png doc/images/$(PARTITION)_gates.png
.PHONY: pictures

# testbench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --extra
.PHONY: cases
