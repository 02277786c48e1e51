# Kootenay-CE: synthesis, layout, checks and sign-off of both levels

include tools/tools.mk

BUILD := build
LEVELS := ce_antenna kootenay_ce
TOP := kootenay_ce
PYTHON := python3

# The full-rate derivative is built beside release 1.5, with levels of its
# own that none of release 1.5's targets reach.
FR_PARTITION := ce_antenna_fr
FR_TOP := kootenay_ce_fr
FR_LEVELS := $(FR_PARTITION) $(FR_TOP)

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
DESIGN_ce_antenna_fr := designs/ce_antenna_fr.json
DESIGN_kootenay_ce_fr := designs/kootenay_ce_fr.json
design_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(1) $(2))
design_files = $(call design_list,$(1),files)
design_includes = $(call design_list,$(1),inc)

# synthesis
# The top is built with the partition as a black box, since its layout takes
# the partition's abstract.
BLACK_BOXES_ce_antenna :=
BLACK_BOXES_kootenay_ce := ce_antenna
BLACK_BOXES_ce_antenna_fr :=
BLACK_BOXES_kootenay_ce_fr := ce_antenna_fr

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
$(foreach level,$(LEVELS) $(FR_LEVELS),$(eval $(call synth_rule,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))

# layout
# flow/flow.mk gets BUILD, THREADS, LEVELS, FR_LEVELS, the tool variables and
# 'hashed'. It gives a rule for $(BUILD)/LEVEL/STAGE.def of each stage below,
# for final.gds, final.v and LEVEL.spef, and for each partition's LEF and
# Liberty views of each corner.
STAGES := floorplan scan grid global_place spare stitch place cts global_route route eco fill final
-include flow/flow.mk

define stage_rule
$(1)-$(2): $(BUILD)/$(1)/$(2).def
.PHONY: $(1)-$(2)
endef
$(foreach level,$(LEVELS) $(FR_LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

PARTITION_VIEWS := $(BUILD)/ce_antenna/ce_antenna.lef \
                   $(foreach corner,ss tt ff,$(BUILD)/ce_antenna/ce_antenna_$(corner).lib)

layout: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds) $(PARTITION_VIEWS)

# hand-off views
# The chip team gets one folder a level: GDS, netlist, abstract LEF, Liberty
# and SPEF of each corner, and the constraints of both modes as read on the
# final layout. Each level's abstract script writes its own views, in one
# session a corner and one a mode. Each level also lists its spare cells.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

handoff: layout $(HANDOFF)/SHA256SUMS

# A stale SPEF of an earlier final layout would pass for the views of an early one.
ifneq ($(filter handoff $(HANDOFF)/%,$(MAKECMDGOALS)),)
ifneq ($(ABSTRACT_FROM),final)
$(error the hand-off takes the views of the final layout, not of ABSTRACT_FROM=$(ABSTRACT_FROM))
endif
endif

# Each level is handed off from its own layout.
release_dir = $(BUILD)/$(1)

# the top's abstract for the chip
define top_views
$(1)/$(TOP)_%.lib: $(call hashed,$(1)/final.def $(1)/final.odb flow/$(TOP)/abstract.tcl $(FLOW_COMMON) \
                     flow/$(TOP)/settings.tcl constraints/$(TOP).func.sdc) $(BUILD)/$(PARTITION)/$(PARTITION)_%.lib
	$(call flow_env,$(TOP)) BUILD_DIR=$(1) CORNER=$$(shell echo $$* | tr a-z A-Z) \
	  $(PNR) -log $(1)/abstract_$$*.log flow/$(TOP)/abstract.tcl \
	  > /dev/null 2>&1 || { tail -20 $(1)/abstract_$$*.log; exit 1; }

$(1)/$(TOP).lef: $(1)/$(TOP)_ss.lib
	@test -s $$@
endef
$(eval $(call top_views,$(BUILD)/$(TOP)))

# The session of each corner writes that corner's SPEF beside its Liberty, and
# the session of each mode writes that mode's constraints, the functional
# mode's with those that $(3) names read after its own.
define handoff_level
$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).spef): $(2)/$(1)_%.spef: $(2)/$(1)_%.lib
	@test -s $$@ || { echo "$$@ is missing: the views are not of the final layout"; exit 1; }

$(foreach mode,$(HANDOFF_MODES),$(2)/$(1).$(mode).sdc): $(2)/$(1).%.sdc: \
    $(call hashed,constraints/$(1).%.sdc $(3)) $(2)/$(1)_ss.spef
	$(call flow_env,$(1)) BUILD_DIR=$(2) MODE=$$* FUNC_SDC_EXTRA="$(3)" \
	  $(PNR) -log $(2)/constraints_$$*.log flow/$(1)/abstract.tcl \
	  > /dev/null 2>&1 || { tail -20 $(2)/constraints_$$*.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level),$(BUILD)/$(level))))

# Each level's spare cells, with their places and whether an ECO has used
# them, as the final DEF of its release gives them
define spare_list_rule
$(call release_dir,$(1))/$(1).spares.csv: $(call hashed,$(call release_dir,$(1))/final.def scripts/spare_list.py scripts/spares.py)
	$(PYTHON) scripts/spare_list.py $(call release_dir,$(1))/final.def --partition-dir $(BUILD)/$(PARTITION) --out $$@
endef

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
$(foreach level,$(LEVELS), \
  $(eval $(call handoff_copy,$(level)/$(level).gds,$(call release_dir,$(level))/final.gds)) \
  $(eval $(call handoff_copy,$(level)/$(level).v,$(call release_dir,$(level))/final.v)) \
  $(eval $(call spare_list_rule,$(level))) \
  $(eval $(call handoff_copy,$(level)/$(level).spares.csv,$(call release_dir,$(level))/$(level).spares.csv)) \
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
$(BUILD)/$(1)/$(2).equiv: $(call hashed,$(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/synth.v $(call design_files,$(DESIGN_$(1))) \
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

# equivalence of the merged RTL with release 1.3
# Release 1.3 changed the status as a functional ECO, from patches applied to
# a copy of the sources, and release 1.4 has the change in rtl/. Release
# 1.3's patched top is rebuilt by its own make file from a copy of its
# commit in the build folder, so this check needs nothing of the ECO's files
# here, and the merged top's synthesis must equal it register by register:
# none may differ, be new or be gone. MERGE_REFERENCE names another netlist
# only to see the check fail on one.
MERGE_BASE := 5e9fc15
MERGE := $(BUILD)/merge
MERGE_SOURCE := $(MERGE)/$(MERGE_BASE)
MERGE_REFERENCE := $(MERGE_SOURCE)/build/eco/$(TOP)/synth.v

$(MERGE_SOURCE)/Makefile:
	rm -rf $(MERGE_SOURCE) && mkdir -p $(MERGE_SOURCE)
	git archive $(MERGE_BASE) | tar -x -C $(MERGE_SOURCE)

# the patched top of release 1.3, and its frozen top of release 1.2
$(MERGE_SOURCE)/build/eco/$(TOP)/synth.v: $(MERGE_SOURCE)/Makefile
	$(MAKE) --no-print-directory -C $(MERGE_SOURCE) eco-synth BUILD=build THREADS=$(THREADS)

$(MERGE_SOURCE)/build/$(TOP)/synth.v: $(MERGE_SOURCE)/Makefile
	$(MAKE) --no-print-directory -C $(MERGE_SOURCE) synth-$(TOP) BUILD=build THREADS=$(THREADS)

merge-equiv: $(MERGE_REFERENCE) $(BUILD)/$(TOP)/synth.v
	@rm -f $(MERGE)/differ.txt
	$(PYTHON) $(ECO_COMPARE) --top $(TOP) --frozen $(MERGE_REFERENCE) --patched $(BUILD)/$(TOP)/synth.v \
	  --files $(BUILD)/$(TOP)/files.txt $(addprefix --include ,$(call design_includes,$(DESIGN_$(TOP)))) \
	  --work $(MERGE)/compare --out $(MERGE)/differ.txt --threads $(THREADS) $(MERGE_COMPARE_OPTIONS)

.PHONY: merge-equiv

# continuous integration
# Each step leaves a result line, so that ci-report can count them after a
# run with -k. The function steps run coverage and mutants too, since only
# those two checks run the extra bench, whose runs hold the status runs.
CI := $(BUILD)/ci
CI_CHECKS := lock,design,bench,mutants,coverage
ci_result = mkdir -p $(CI) && echo "$(1)" > $(CI)/$(2).result

ci: ci-function ci-equiv ci-early ci-floorplan ci-pin-order

# The longest steps come first, so that parallel jobs start them first.
ci-function: $(foreach level,$(FR_TOP) $(FR_PARTITION) $(LEVELS),ci-function-$(level))

define ci_bench_rule
ci-function-$(1):
	@rm -f $(CI)/function-$(1).result
	@start=$$$$(date +%s); \
	$(SIGNOFF) run signoff/$(1).toml --only $(CI_CHECKS) --out $(CI)/function-$(1) -j $(THREADS) \
	  && result=PASS || result=FAIL; \
	echo "ci-function-$(1): $$$$result in $$$$(( $$$$(date +%s) - start )) s"; \
	$$(call ci_result,$$$$result,function-$(1)); [ $$$$result = PASS ]
.PHONY: ci-function-$(1)
endef
# The full-rate derivative's levels take the same checks.
$(foreach level,$(LEVELS) $(FR_LEVELS),$(eval $(call ci_bench_rule,$(level))))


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

CI_STEPS := function-ce_antenna function-kootenay_ce function-ce_antenna_fr function-kootenay_ce_fr \
            equiv early-ce_antenna early-kootenay_ce floorplan pin-order

ci-report:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI)/$$step.result 2>/dev/null || echo "NOT RUN"); \
	  printf '%-24s %s\n' $$step "$$result"; \
	  if [ "$$result" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# sign-off
# Both levels are built and signed off, and the own checks then run on them.
# The partition runs first, because the top's runs read its verdict. Every
# step runs, and the target fails if any of them failed.
OWN_CHECKS := $(foreach level,$(LEVELS),vt-share-$(level) $(level)-check-floorplan $(level)-check-final scan-shift-$(level) \
                spare-check-$(level)) \
              spare-check-negative reset-xprop flat-timing port-clocks reset-path bench-delays bench-delays-negative

signoff: layout
	@status=0; \
	$(SIGNOFF) run signoff/ce_antenna.toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/kootenay_ce.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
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

# spare cells
# Each level's final layout is held to the plan's reach from every row site
# and to its kinds. The negative run takes one column of groups out of each
# level's DEF and passes only where the check then fails on reach.
SPARE_REACH ?= 15.0
SPARE_KINDS ?= inv,buf,nand2,nor2,aoi21,oai21,xor2,and3,or3,sdfh,tiehi,tielo
check_spares = $(PYTHON) scripts/check_spares.py $(1) --reach $(SPARE_REACH) --kinds $(SPARE_KINDS) \
               --partition-dir $(BUILD)/$(or $(2),$(PARTITION))

define spare_check_rule
spare-check-$(1): $(BUILD)/$(1)/final.def
	$(call check_spares,$$<)
.PHONY: spare-check-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call spare_check_rule,$(level))))

spare-checks: $(foreach level,$(LEVELS),spare-check-$(level))

spare-check-negative: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
	@mkdir -p $(CHECKS); failed=0; \
	for level in $(LEVELS); do \
	  cut=$(CHECKS)/$${level}_spare_column_cut; \
	  $(call check_spares,$(BUILD)/$$level/final.def) --drop-column centre --write-def $$cut.def || { failed=1; continue; }; \
	  $(call check_spares,$$cut.def) > $$cut.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|more than' $$cut.log || echo "$$level: the check printed no verdict"; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL spares' $$cut.log && grep -q ' um from the site at .*, more than ' $$cut.log; then \
	    echo "$$level: the check fails on reach without the column, as it must"; \
	  else echo "$$level: the check did not fail on reach without the column (exit $$status)"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS spare-check-negative: the spare check fails on both levels without a column of groups"; \
	else echo "FAIL spare-check-negative: see $(CHECKS)/*_spare_column_cut.log"; exit 1; fi

.PHONY: spare-checks spare-check-negative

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

# Reset assertion at SS: each reset pin through its synchronizer's clear to
# the interface registers that must be low on the edge a quarter period after
# it falls. It times the layout as it stands and builds nothing, so that it
# can judge a release's build folder.
reset-path:
	$(call timing_sessions,reset-path,scripts/reset_path.tcl,MODE,func:ss)

.PHONY: reset-xprop flat-timing port-clocks reset-path


# metal-only ECO
# A fix that keeps every cell where it is: the patch's gates take free
# spares of their kind, and only the nets whose pins change are routed
# again, in a scratch session that holds every other net as it is. Each
# level's rehearsal rebuilds the next state of a few registers and clones
# one, at unchanged function, from its routed base layout. The rehearsed
# partition is never handed to the top, whose rehearsal runs on the base
# partition.
#
# Each patch set has a folder of its own under the build folder, with a
# folder a level: meco holds the rehearsals of both levels, split the
# rehearsal of a net split at the top, and reset the core reset's fix.
METAL := $(BUILD)/meco
METAL_VARIANTS := meco split
METAL_LEVELS_meco := $(LEVELS)
METAL_LEVELS_split := $(TOP)
METAL_PATCH_meco_ce_antenna := eco/rehearsal/ce_antenna.txt
METAL_PATCH_meco_kootenay_ce := eco/rehearsal/kootenay_ce.txt
METAL_PATCH_split_kootenay_ce := eco/rehearsal/kootenay_ce_split.txt
METAL_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
METAL_SCRIPTS := eco/metal_procs.tcl eco/metal_settings.tcl $(FLOW_COMMON)
metal_env = $(call flow_env,$(2)) BUILD_DIR=$(BUILD)/$(1)/$(2)

# $(1) is the patch set and $(2) the level.
define metal_rule
$(BUILD)/$(1)/$(2)/cones.tsv: $(call hashed,$(BUILD)/$(2)/final.def $(BUILD)/$(2)/final.odb $(METAL_PATCH_$(1)_$(2)) eco/metal_cones.tcl $(METAL_SCRIPTS) \
                           flow/$(2)/settings.tcl) $(call level_inputs,$(2))
	@mkdir -p $(BUILD)/$(1)/$(2)
	$(call metal_env,$(1),$(2)) BASE_ODB=$(BUILD)/$(2)/final.odb METAL_PATCH=$(METAL_PATCH_$(1)_$(2)) CONES=$$@ \
	  $(PNR) -log $(BUILD)/$(1)/$(2)/cones.log eco/metal_cones.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/cones.log; exit 1; }
	@grep '^metal:' $(BUILD)/$(1)/$(2)/cones.log

# the cones as modules, synthesized onto the spare kinds
$(BUILD)/$(1)/$(2)/gates.tsv: $(BUILD)/$(1)/$(2)/cones.tsv $(call hashed,eco/metal_module.py $(METAL_SYNTH_SCRIPT) tools/tools.mk)
	$(PYTHON) eco/metal_module.py module $$< --liberty-dir $(METAL_LIBERTY_DIR) --out $(BUILD)/$(1)/$(2)/patch
	@for module in $$$$(cat $(BUILD)/$(1)/$(2)/patch/modules.txt); do \
	  $(SYNTH) $(METAL_SYNTH_SCRIPT) $$$$module $(BUILD)/$(1)/$(2)/patch/$$$$module.v $(BUILD)/$(1)/$(2)/patch/$$$$module.synth.v $(THREADS) \
	    $(BUILD)/$(1)/$(2)/patch/barred.txt \
	    > $(BUILD)/$(1)/$(2)/patch/$$$$module.synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/patch/$$$$module.synth.log; exit 1; }; \
	done
	$(PYTHON) eco/metal_module.py gates $(BUILD)/$(1)/$(2)/patch/modules.txt --folder $(BUILD)/$(1)/$(2)/patch --out $$@

$(BUILD)/$(1)/$(2)/patched.def: $(BUILD)/$(1)/$(2)/gates.tsv $(call hashed,eco/metal_patch.tcl $(BUILD)/$(2)/final.odb) $(call level_inputs,$(2))
	$(call metal_env,$(1),$(2)) BASE_ODB=$(BUILD)/$(2)/final.odb METAL_PATCH=$(METAL_PATCH_$(1)_$(2)) CONES=$(BUILD)/$(1)/$(2)/cones.tsv \
	  GATES=$$< CHANGED_NETS=$(BUILD)/$(1)/$(2)/changed_nets.txt PATCHED_DEF=$$@ \
	  $(PNR) -log $(BUILD)/$(1)/$(2)/patch.log eco/metal_patch.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/patch.log; exit 1; }
	@grep -E '^metal: (clone|spares|splits?|route layers|[0-9]+ (nets|gates))' $(BUILD)/$(1)/$(2)/patch.log

$(BUILD)/$(1)/$(2)/routed.def: $(BUILD)/$(1)/$(2)/patched.def $(call hashed,eco/metal_route.tcl) $(call level_inputs,$(2))
	$(call metal_env,$(1),$(2)) PATCHED_DEF=$$< CHANGED_NETS=$(BUILD)/$(1)/$(2)/changed_nets.txt ROUTED_DEF=$$@ \
	  $(PNR) -log $(BUILD)/$(1)/$(2)/route.log eco/metal_route.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/route.log; exit 1; }
	@grep '^metal:' $(BUILD)/$(1)/$(2)/route.log

$(BUILD)/$(1)/$(2)/spliced.def: $(BUILD)/$(1)/$(2)/routed.def $(call hashed,eco/metal_splice.py)
	$(PYTHON) eco/metal_splice.py $(BUILD)/$(1)/$(2)/patched.def $$< --nets $(BUILD)/$(1)/$(2)/changed_nets.txt --out $$@

# The compare fails where a net that the patch did not change was rerouted,
# or a cell was added, moved or removed.
$(BUILD)/$(1)/$(2)/final.def: $(BUILD)/$(1)/$(2)/spliced.def $(call hashed,eco/metal_final.tcl eco/metal_compare.py \
                           constraints/$(2).func.sdc constraints/$(2).shift.sdc) $(call level_inputs,$(2))
	$(call metal_env,$(1),$(2)) SPLICED_DEF=$$< \
	  $(PNR) -log $(BUILD)/$(1)/$(2)/final.log eco/metal_final.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/final.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/$(2)/reports/metrics.tsv
	$(PYTHON) eco/metal_compare.py $(BUILD)/$(2)/final.def $$@ --nets $(BUILD)/$(1)/$(2)/changed_nets.txt \
	  --out $(BUILD)/$(1)/$(2)/rerouted.txt || { rm -f $$@; exit 1; }

$(BUILD)/$(1)/$(2)/final.v $(BUILD)/$(1)/$(2)/$(2).spef $(BUILD)/$(1)/$(2)/gds_inputs.txt: $(BUILD)/$(1)/$(2)/final.def
	@test -s $$@

$(BUILD)/$(1)/$(2)/final.gds: $(call hashed,$(BUILD)/$(1)/$(2)/final.def flow/common/gds.py) $(BUILD)/$(1)/$(2)/gds_inputs.txt \
                         $(if $(filter $(PARTITION),$(2)),,$(BUILD)/$(PARTITION)/final.gds)
	$(KLAYOUT) -r flow/common/gds.py -rd layout_def=$(BUILD)/$(1)/$(2)/final.def -rd top=$(2) \
	  -rd inputs=$(BUILD)/$(1)/$(2)/gds_inputs.txt -rd out=$$@ > $(BUILD)/$(1)/$(2)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(2)/gds.log; exit 1; }

$(METAL_TARGET_$(1))$(2): $(BUILD)/$(1)/$(2)/final.gds
.PHONY: $(METAL_TARGET_$(1))$(2)
endef
METAL_TARGET_meco := meco-
METAL_TARGET_split := meco-split-
$(foreach variant,$(METAL_VARIANTS),$(foreach level,$(METAL_LEVELS_$(variant)),$(eval $(call metal_rule,$(variant),$(level)))))

# The compare must fail on the partition's rehearsal with one spare moved
# by a site.
METAL_MOVED := $(METAL)/checks/moved_spare.def
meco-compare-negative: $(METAL)/$(PARTITION)/final.def
	@mkdir -p $(dir $(METAL_MOVED))
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(- spare_\d+_inv_1 \S+ \+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
	  open(sys.argv[2], "w").write(moved)' $< $(METAL_MOVED)
	@if $(PYTHON) eco/metal_compare.py $(BUILD)/$(PARTITION)/final.def $(METAL_MOVED) \
	     --nets $(METAL)/$(PARTITION)/changed_nets.txt; then \
	  echo "FAIL meco-compare-negative: the compare passed a layout with a moved spare"; exit 1; \
	else echo "PASS meco-compare-negative: the compare failed on a layout with a moved spare"; fi

.PHONY: meco-compare-negative

# The own checks read a build folder with a folder for each level: the
# partition's rehearsal alone, and the top's rehearsal beside the base
# partition.
METAL_TOP_CHECKS := $(METAL)/top
$(METAL_TOP_CHECKS)/$(TOP) $(METAL_TOP_CHECKS)/$(PARTITION):
	@mkdir -p $(METAL_TOP_CHECKS)
	ln -sfn $(if $(filter $(TOP),$(notdir $@)),../$(TOP),../../$(PARTITION)) $@

METAL_TOP_TIMING := $(METAL)/$(TOP)/final.v $(METAL)/$(TOP)/$(TOP).spef $(BUILD)/$(PARTITION)/final.v \
                    $(BUILD)/$(PARTITION)/$(PARTITION).spef $(METAL_TOP_CHECKS)/$(TOP) $(METAL_TOP_CHECKS)/$(PARTITION)

meco-scan-shift-$(PARTITION): $(METAL)/$(PARTITION)/final.v
	$(PYTHON) scripts/scan_shift.py $(METAL) --level $(PARTITION) --simulator "$(NETLIST_SIM)" --work $(METAL)/checks/scan_shift_$(PARTITION)

meco-scan-shift-$(TOP): $(METAL_TOP_TIMING)
	$(PYTHON) scripts/scan_shift.py $(METAL_TOP_CHECKS) --level $(TOP) --simulator "$(NETLIST_SIM)" --work $(METAL)/checks/scan_shift_$(TOP)

meco-flat-timing: $(METAL_TOP_TIMING) $(METAL)/$(TOP)/final.def
	$(call timing_sessions,flat-timing,scripts/flat_timing.tcl,MODE,func:ss shift:ss func:ff shift:ff,$(METAL_TOP_CHECKS))

meco-port-clocks: $(METAL_TOP_TIMING) $(PARTITION_VIEWS)
	$(call timing_sessions,port-clocks,scripts/port_clocks.tcl,CONTEXT,$(foreach context,$(LEVELS) flat,$(context):ss $(context):ff),$(METAL_TOP_CHECKS))

# The spare check of each rehearsal, on its final DEF, with the used spares
# taken out of the available ones. The plan holds every row site within one
# and a half pitches of a free spare of each kind after a change.
SPARE_REACH_USED := 30.0

define metal_spare_check
meco-spare-check-$(1): $(METAL)/$(1)/final.def
	$(PYTHON) scripts/check_spares.py $$< --reach $(SPARE_REACH_USED) --kinds $(SPARE_KINDS) --partition-dir $(BUILD)/$(PARTITION)
.PHONY: meco-spare-check-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call metal_spare_check,$(level))))

METAL_CHECKS := meco-compare-negative meco-scan-shift-$(PARTITION) meco-scan-shift-$(TOP) meco-flat-timing meco-port-clocks \
                $(foreach level,$(LEVELS),meco-spare-check-$(level))

# Both rehearsals are built and signed off, and every check runs; the target
# fails if any of them failed.
# The two sign-off runs go side by side, each with its own log.
meco-rehearsal: $(foreach level,$(LEVELS),$(METAL)/$(level)/final.gds)
	@status=0; \
	for level in $(LEVELS); do \
	  rm -f $(METAL)/$${level}_signoff.status; \
	  { $(SIGNOFF) run signoff/$${level}_meco.toml -j $(THREADS) > $(METAL)/$${level}_signoff.log 2>&1; \
	    echo $$? > $(METAL)/$${level}_signoff.status; } & \
	done; \
	wait; \
	for level in $(LEVELS); do \
	  grep -E '^(PASS|FAIL|N/A|ERROR) |^ +fail|^SIGNOFF' $(METAL)/$${level}_signoff.log || echo "FAIL $${level}_meco: no verdict"; \
	  [ "$$(cat $(METAL)/$${level}_signoff.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory -k $(METAL_CHECKS) || status=1; \
	exit $$status

.PHONY: meco-rehearsal meco-flat-timing meco-port-clocks $(foreach level,$(LEVELS),meco-scan-shift-$(level))

# Checks of a patch set of the top alone, which reads the base partition:
# flat timing, the scan shift, the spare check and the split check.
METAL_SPLIT_CHECK = $(PYTHON) eco/metal_split_check.py $(BUILD)/$(TOP)/final.def $(1) \
                    $$(sed -n 's/^lef /--lef /p' $(BUILD)/$(2)/$(TOP)/gds_inputs.txt)

define metal_top_checks
$(BUILD)/$(1)/top/$(TOP) $(BUILD)/$(1)/top/$(PARTITION):
	@mkdir -p $(BUILD)/$(1)/top
	ln -sfn $$(if $$(filter $(TOP),$$(notdir $$@)),../$(TOP),../../$(PARTITION)) $$@

METAL_TOP_TIMING_$(1) := $(BUILD)/$(1)/$(TOP)/final.v $(BUILD)/$(1)/$(TOP)/$(TOP).spef $(BUILD)/$(PARTITION)/final.v \
                         $(BUILD)/$(PARTITION)/$(PARTITION).spef $(BUILD)/$(1)/top/$(TOP) $(BUILD)/$(1)/top/$(PARTITION)

meco-$(1)-flat-timing: $$(METAL_TOP_TIMING_$(1)) $(BUILD)/$(1)/$(TOP)/final.def
	$$(call timing_sessions,flat-timing,scripts/flat_timing.tcl,MODE,func:ss shift:ss func:ff shift:ff,$(BUILD)/$(1)/top)

meco-$(1)-scan-shift: $$(METAL_TOP_TIMING_$(1))
	$(PYTHON) scripts/scan_shift.py $(BUILD)/$(1)/top --level $(TOP) --simulator "$(NETLIST_SIM)" \
	  --work $(BUILD)/$(1)/checks/scan_shift_$(TOP)

meco-$(1)-spare-check: $(BUILD)/$(1)/$(TOP)/final.def
	$(PYTHON) scripts/check_spares.py $$< --reach $(SPARE_REACH_USED) --kinds $(SPARE_KINDS) --partition-dir $(BUILD)/$(PARTITION)

meco-$(1)-split-check: $(BUILD)/$(1)/$(TOP)/final.def
	$$(call METAL_SPLIT_CHECK,$$<,$(1)) --patch $(METAL_PATCH_$(1)_$(TOP)) --settings eco/metal_settings.tcl

meco-$(1)-checks:
	@status=0; for check in flat-timing scan-shift spare-check split-check; do \
	  $(MAKE) --no-print-directory meco-$(1)-$$$$check || status=1; done; exit $$$$status

.PHONY: $(foreach check,flat-timing scan-shift spare-check split-check checks,meco-$(1)-$(check))
endef
$(foreach variant,split,$(eval $(call metal_top_checks,$(variant))))

# The split check must fail on the split rehearsal with its inverted load
# moved to the input of its inverter, and on a patch whose load lies outside
# its driver's tree.
METAL_SPLIT_NEGATIVE := $(BUILD)/split/checks
meco-split-negative: $(BUILD)/split/$(TOP)/final.def
	@mkdir -p $(METAL_SPLIT_NEGATIVE)
	@$(call METAL_SPLIT_CHECK,$<,split) --flip u_readout._4600_/B2 --write-def $(METAL_SPLIT_NEGATIVE)/flipped.def
	@printf 'split u_readout._4497_/Y u_re_fanout._1172_/B\n' > $(METAL_SPLIT_NEGATIVE)/outside.txt
	@status=0; \
	if $(call METAL_SPLIT_CHECK,$(METAL_SPLIT_NEGATIVE)/flipped.def,split) --patch $(METAL_PATCH_split_$(TOP)) \
	     --settings eco/metal_settings.tcl; then \
	  echo "FAIL meco-split-negative: the split check passed a load of the wrong polarity"; status=1; \
	else echo "PASS meco-split-negative: the split check failed on a load of the wrong polarity"; fi; \
	if $(call METAL_SPLIT_CHECK,$<,split) --patch $(METAL_SPLIT_NEGATIVE)/outside.txt --settings eco/metal_settings.tcl; then \
	  echo "FAIL meco-split-negative: the split check passed a load outside its driver's tree"; status=1; \
	else echo "PASS meco-split-negative: the split check failed on a load outside its driver's tree"; fi; \
	exit $$status

.PHONY: meco-split-negative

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

# The extra bench with delays as a check of its own: the short runs of the
# sign-off configuration and the reset runs, at SS and FF, at both levels, in
# DELAY_JOBS jobs at once. The top's final netlist and SPEF come from
# DELAY_TOP_DIR, so that a metal-only change can be checked in its own folder.
# Every run must also leave unapplied exactly the interconnect delays that end
# at a port of its level, which scripts/unapplied_delays.py lists.
BENCH_DELAYS := $(CHECKS)/bench_delays
DELAY_TOP_DIR ?= $(BUILD)/$(TOP)
BENCH_DELAY_TIMEOUT ?= 3600
BENCH_DELAY_RUNS ?= test=abandon,seed=3 test=abandon,seed=4 test=mid_re_reset,seed=5 test=mid_re_start,seed=6 \
                    test=mid_re_abandon,seed=7 test=arrival,seed=13 test=second_start,seed=14 \
                    test=mid_re_abandon,seed=7,fast_from_end=0 test=mid_re_abandon,seed=7,fast_from_end=1 \
                    test=mid_re_abandon,seed=7,fast_from_end=2 test=late_extra,seed=15 test=completion_tie,seed=20
# the reset runs, which the partition's configuration does not hold
RESET_RUNS ?= test=core_reset,seed=16 test=ring_reset,seed=17
comma := ,
plusargs_of = +$(subst $(comma), +,$(1))

bench_sdf_inputs = $(BUILD)/$(PARTITION)/final.v $(BUILD)/$(PARTITION)/$(PARTITION).spef \
                   $(if $(filter $(TOP),$(1)),$(DELAY_TOP_DIR)/final.v $(DELAY_TOP_DIR)/$(TOP).spef $(BENCH_DELAYS)/top_dir.txt)

# rewritten only when the folder changes, so that the top's SDF follows it
$(BENCH_DELAYS)/top_dir.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(DELAY_TOP_DIR))" | cmp -s - $@ || echo "$(abspath $(DELAY_TOP_DIR))" > $@

define bench_sdf_rule
$(BENCH_DELAYS)/$(1)_$(2).sdf: $(call bench_sdf_inputs,$(1)) $(call hashed,scripts/write_sdf.tcl constraints/$(1).func.sdc)
	@mkdir -p $(BENCH_DELAYS)
	LEVEL=$(1) CORNER=$(2) BUILD_DIR=$(BUILD) TOP_DIR=$(DELAY_TOP_DIR) SDF=$$@ \
	  $(PNR) -log $(BENCH_DELAYS)/$(1)_$(2).log scripts/write_sdf.tcl \
	  > /dev/null 2>&1 || { rm -f $$@; tail -5 $(BENCH_DELAYS)/$(1)_$(2).log; exit 1; }
	@grep -h '^PASS sdf' $(BENCH_DELAYS)/$(1)_$(2).log
endef
$(foreach level,$(LEVELS),$(foreach corner,ss ff,$(eval $(call bench_sdf_rule,$(level),$(corner)))))

bench-delays: $(foreach level,$(LEVELS),$(foreach corner,ss ff,$(BENCH_DELAYS)/$(level)_$(corner).sdf))
	$(PYTHON) scripts/netlist_bench_delays.py $(BUILD) $(foreach level,$(LEVELS),--level $(level)) --corner ss --corner ff \
	  --top-dir $(DELAY_TOP_DIR) --sdf "$(BENCH_DELAYS)/{level}_{corner}.sdf" --simulator "$(SIM_SDF) $(SIM_SDF_OPTIONS)" \
	  --annotate "$(SIM_SDF_ANNOTATE)" --annotated "$(SIM_SDF_ANNOTATED)" --checked "$(SIM_SDF_CHECKED)" \
	  --interconnect "$(SIM_SDF_INTERCONNECT)" --work $(BENCH_DELAYS) --jobs $(DELAY_JOBS) --timeout $(BENCH_DELAY_TIMEOUT) \
	  $(foreach run,$(BENCH_DELAY_RUNS) $(RESET_RUNS),--only $(run)) \
	  $(foreach run,$(RESET_RUNS),--run "$(call plusargs_of,$(run))")

.PHONY: bench-delays

# The same check on a bad input: the top's slow SDF with stage 2 of the core
# reset's synchronizer RELEASE_DELAY_PS slower from its clock, so that the
# release reaches registers of the domain inside their window. Only the
# synchronizers' flops are excused at a release, so the core reset run must
# fail on those registers.
RELEASE_DELAY_PS ?= 400
BENCH_NEGATIVE := $(CHECKS)/bench_delays_negative

bench-delays-negative: $(BENCH_DELAYS)/$(PARTITION)_ss.sdf $(BENCH_DELAYS)/$(TOP)_ss.sdf
	@mkdir -p $(BENCH_NEGATIVE)
	$(PYTHON) scripts/slow_release.py $(BENCH_DELAYS)/$(TOP)_ss.sdf $(BENCH_NEGATIVE)/$(TOP)_ss.sdf --add-ps $(RELEASE_DELAY_PS)
	@$(PYTHON) scripts/netlist_bench_delays.py $(BUILD) --level $(TOP) --corner ss --top-dir $(DELAY_TOP_DIR) \
	  --sdf "$(BENCH_NEGATIVE)/{level}_{corner}.sdf" --simulator "$(SIM_SDF) $(SIM_SDF_OPTIONS)" \
	  --annotate "$(SIM_SDF_ANNOTATE)" --annotated "$(SIM_SDF_ANNOTATED)" --checked "$(SIM_SDF_CHECKED)" \
	  --interconnect "$(SIM_SDF_INTERCONNECT)" --work $(BENCH_NEGATIVE) --timeout $(BENCH_DELAY_TIMEOUT) \
	  --only test=core_reset,seed=16 --run "+test=core_reset +seed=16" > $(BENCH_NEGATIVE)/run.log 2>&1; status=$$?; \
	cat $(BENCH_NEGATIVE)/run.log; \
	if [ $$status -eq 1 ] && grep -q '^fail .*core_reset.* timing check violations, the first: ' $(BENCH_NEGATIVE)/run.log; then \
	  echo "PASS bench-delays-negative: the core reset run fails on a release $(RELEASE_DELAY_PS) ps late"; \
	else echo "FAIL bench-delays-negative: the core reset run did not fail on violations (exit $$status)"; exit 1; fi

.PHONY: bench-delays-negative


# full-rate derivative
# Both levels are laid out and signed off beside release 1.5, from their own
# build folders, and take the own checks of release 1.5 with their own level
# names. The top reads the derivative's partition, whose views are written
# as release 1.5's are.
FR_VIEWS := $(call partition_views_flow,$(FR_PARTITION))
FR_NAMES := --partition $(FR_PARTITION) --top $(FR_TOP)

fr-synth: $(foreach level,$(FR_LEVELS),synth-$(level))

fr-layout: $(foreach level,$(FR_LEVELS),$(BUILD)/$(level)/final.gds) $(FR_VIEWS)

fr-pictures: $(foreach level,$(FR_LEVELS),$(level)-picture)

FR_OWN_CHECKS := $(foreach level,$(FR_LEVELS),vt-share-$(level) $(level)-check-floorplan $(level)-check-final \
                   scan-shift-$(level) spare-check-$(level)) \
                 fr-reset-xprop fr-flat-timing fr-port-clocks fr-reset-path fr-bench-delays

# The partition runs first, because the top's runs read its verdict. Every
# step runs, and the target fails if any of them failed.
fr-signoff: fr-layout
	@status=0; \
	$(SIGNOFF) run signoff/$(FR_PARTITION).toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/$(FR_TOP).toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory -k $(FR_OWN_CHECKS) || status=1; \
	exit $$status

fr-own-checks: $(FR_OWN_CHECKS)

.PHONY: fr-synth fr-layout fr-pictures fr-signoff fr-own-checks

$(foreach level,$(FR_LEVELS),$(eval $(call vt_share_rule,$(level))))

define fr_level_checks
scan-shift-$(1): $(BUILD)/$(1)/final.v $(BUILD)/$(FR_PARTITION)/final.v
	$(PYTHON) scripts/scan_shift.py $(BUILD) --level $(1) $(FR_NAMES) --simulator "$(NETLIST_SIM)"

spare-check-$(1): $(BUILD)/$(1)/final.def
	$(call check_spares,$$<,$(FR_PARTITION))

.PHONY: scan-shift-$(1) spare-check-$(1)
endef
$(foreach level,$(FR_LEVELS),$(eval $(call fr_level_checks,$(level))))

fr-reset-xprop: $(foreach level,$(FR_LEVELS),$(BUILD)/$(level)/final.v)
	$(PYTHON) scripts/reset_xprop.py $(BUILD) $(FR_NAMES) --simulator "$(NETLIST_SIM)" --work $(CHECKS)/reset_xprop_fr

# The timer's checks take the level names from the environment. Flat timing
# holds the partition to the budgets of its own configuration, and the top's
# functional constraints carry the reset assertion's bounds.
FR_LEVEL_TIMING := $(foreach level,$(FR_LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/$(level).spef)
FR_TIMING_CHECKS := fr-flat-timing fr-port-clocks fr-reset-path
$(FR_TIMING_CHECKS): export PARTITION_LEVEL := $(FR_PARTITION)
$(FR_TIMING_CHECKS): export TOP_LEVEL := $(FR_TOP)

fr-flat-timing: $(FR_LEVEL_TIMING) $(BUILD)/$(FR_TOP)/final.def
	$(call timing_sessions,fr-flat-timing,scripts/flat_timing.tcl,MODE,func:ss shift:ss func:ff shift:ff)

fr-port-clocks: $(FR_LEVEL_TIMING) $(FR_VIEWS)
	$(call timing_sessions,fr-port-clocks,scripts/port_clocks.tcl,CONTEXT,$(foreach context,$(FR_LEVELS) flat,$(context):ss $(context):ff))

# As for release 1.5, it times the layout as it stands and builds nothing.
fr-reset-path:
	$(call timing_sessions,fr-reset-path,scripts/reset_path.tcl,MODE,func:ss)

.PHONY: fr-reset-xprop $(FR_TIMING_CHECKS)

# The extra bench of the derivative's configurations with the layout's delays
# at SS and FF, at both levels: every run but the rows, whose symbols the
# back-to-back run repeats at one RE a cycle. The configurations hold the
# reset runs.
FR_BENCH_DELAYS := $(CHECKS)/bench_delays_fr
FR_BENCH_DELAY_RUNS ?= test=abandon,seed=3 test=abandon,seed=4 test=after_re_reset,seed=5 test=after_re_start,seed=6 \
                       test=after_re_abandon,seed=7 test=after_re_abandon,seed=7,short=24 test=arrival,seed=13 \
                       test=second_start,seed=14 test=late_extra,seed=15 test=back_to_back,seed=18 \
                       test=six_pair,seed=19 test=core_reset,seed=16 test=ring_reset,seed=17 test=completion_tie,seed=20

define fr_sdf_rule
$(FR_BENCH_DELAYS)/$(1)_$(2).sdf: $(BUILD)/$(FR_PARTITION)/final.v $(BUILD)/$(FR_PARTITION)/$(FR_PARTITION).spef \
                                 $(if $(filter $(FR_TOP),$(1)),$(BUILD)/$(FR_TOP)/final.v $(BUILD)/$(FR_TOP)/$(FR_TOP).spef) \
                                 $(call hashed,scripts/write_sdf.tcl constraints/$(1).func.sdc)
	@mkdir -p $(FR_BENCH_DELAYS)
	PARTITION_LEVEL=$(FR_PARTITION) TOP_LEVEL=$(FR_TOP) LEVEL=$(1) CORNER=$(2) BUILD_DIR=$(BUILD) SDF=$$@ \
	  $(PNR) -log $(FR_BENCH_DELAYS)/$(1)_$(2).log scripts/write_sdf.tcl \
	  > /dev/null 2>&1 || { rm -f $$@; tail -5 $(FR_BENCH_DELAYS)/$(1)_$(2).log; exit 1; }
	@grep -h '^PASS sdf' $(FR_BENCH_DELAYS)/$(1)_$(2).log
endef
$(foreach level,$(FR_LEVELS),$(foreach corner,ss ff,$(eval $(call fr_sdf_rule,$(level),$(corner)))))

fr-bench-delays: $(foreach level,$(FR_LEVELS),$(foreach corner,ss ff,$(FR_BENCH_DELAYS)/$(level)_$(corner).sdf))
	$(PYTHON) scripts/netlist_bench_delays.py $(BUILD) $(FR_NAMES) $(foreach level,$(FR_LEVELS),--level $(level)) \
	  --corner ss --corner ff --sdf "$(FR_BENCH_DELAYS)/{level}_{corner}.sdf" --simulator "$(SIM_SDF) $(SIM_SDF_OPTIONS)" \
	  --annotate "$(SIM_SDF_ANNOTATE)" --annotated "$(SIM_SDF_ANNOTATED)" --checked "$(SIM_SDF_CHECKED)" \
	  --interconnect "$(SIM_SDF_INTERCONNECT)" --work $(FR_BENCH_DELAYS) --jobs $(DELAY_JOBS) --timeout $(BENCH_DELAY_TIMEOUT) \
	  --cases tests/extra_fr $(foreach run,$(FR_BENCH_DELAY_RUNS),--only $(run))

.PHONY: fr-bench-delays

# The derivative's folders alone; make clean leaves them.
fr-clean:
	rm -rf $(foreach level,$(FR_LEVELS),$(BUILD)/$(level)) $(FR_BENCH_DELAYS) $(CHECKS)/reset_xprop_fr \
	  $(foreach level,$(FR_LEVELS),$(CHECKS)/scan_shift_$(level)) $(CHECKS)/fr-*.log

.PHONY: fr-clean

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(foreach variant,$(METAL_VARIANTS),$(BUILD)/$(variant)) \
	  $(HASHES) $(CI) $(HANDOFF) $(CHECKS)

# small layout pictures for the README, made from the flow's pictures
doc/images/%.png: $(BUILD)/%/final.png
	convert $< -resize 300x -colors 64 $@

# Larger pictures, with the units and the clock tree in colour, and the
# partition's hold buffers alone and its clock gates with the tree. A third
# argument names another DEF of the level.
picture_view = LEVEL=$(1) PARTITION_DIR=$(BUILD)/$(PARTITION) PICTURE_DEF=$(or $(3),$(BUILD)/$(1)/final.def) \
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

# the spare cells by kind, and the spares that a rehearsed ECO used, from
# the rehearsal's folder with one folder a level
SPARE_REHEARSAL ?= $(BUILD)/rehearsal

doc/images/%_spares.png: $(BUILD)/%/final.def scripts/picture.tcl
	$(call picture_view,$*,spares)
	convert $(BUILD)/$*/final_spares.png -resize 1000x -colors 32 $@

doc/images/%_spare_use.png: $(SPARE_REHEARSAL)/%/final.def scripts/picture.tcl
	$(call picture_view,$*,spare_use,$<)
	convert $(BUILD)/$*/final_spare_use.png -resize 1000x -colors 32 $@


spare-pictures: $(foreach level,$(LEVELS),doc/images/$(level)_spares.png)
.PHONY: spare-pictures

pictures: $(foreach level,$(LEVELS),doc/images/$(level).png doc/images/$(level)_units.png) \
          doc/images/$(PARTITION)_hold.png doc/images/$(PARTITION)_gates.png
.PHONY: pictures

# testbench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --extra
	$(PYTHON) model/gen_cases.py --extra --rate full
.PHONY: cases
