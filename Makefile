SHELL := bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES := 8
export NUM_CORES
# yosys-abc can hang with a long TMPDIR
export TMPDIR := /tmp

BUILD ?= build/flow
PART_JSON ?= designs/sbp_part.json
TOP_JSON ?= designs/sbp_top.json
PART := $(BUILD)/sbp_part
TOP := $(BUILD)/sbp_top
STAGE := flow/stage.sh
# address space randomization is off for every OpenROAD session: with it on,
# the legalizer's mirroring pass flipped different cells from one placement
# from run to run, and every later stage followed
OPENROAD := setarch -R openroad -threads $(NUM_CORES) -no_init -no_splash -exit

# DFFHQx4 has no scan twin, and the platform resets this list, so it goes on
# the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# its goals run in order, also under make -j
ORFS := $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

rtl_files = $(shell jq -r '.files[]' $(1))
constraints = flow/$(1).sdc flow/sbp_common.sdc /opt/signoff/sdc.tcl
shared = flow/load.tcl flow/$(1)/layout.tcl $(memory_views)
backend = flow/reports.tcl flow/$(1)/backend.tcl

# one database stage, redone only when the content of an input or the command
# changes (arguments: level, stage, output, inputs, script, further
# environment)
define openroad_stage
$(STAGE) $(BUILD)/$(1)/$(2).hash $(BUILD)/$(1)/$(3) $(4) $(5) -- \
  env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(if $(6),$(6) )$(OPENROAD) -log $(BUILD)/$(1)/$(2).log $(5)
endef

# the detailed router orders some of its work by address, so it runs in a
# session of its own, where it reads the whole design before any threads
# start. After pin access, global routing and repair in the same session its
# wires changed from run to run. Both route stages take none of the caller's
# environment either, so that every build runs them in the same one
ROUTE_ENV := PATH=/usr/local/bin:/usr/bin:/bin LANG=C.UTF-8 TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME)
define route_stage
$(STAGE) $(BUILD)/$(1)/$(2).hash $(BUILD)/$(1)/$(2).odb $(3) $(4) -- \
  env -i $(ROUTE_ENV) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(OPENROAD) -log $(BUILD)/$(1)/$(2).log $(4)
endef

.PHONY: part-synth part-floorplan part-pdn part-scan part-gpl part-place part-abstract \
        top-synth top-floorplan top-pdn top-scan top-gpl top-place early check-floorplan ci

# partition
part_orfs := $(CURDIR)/$(PART)/orfs
part-synth:
	$(STAGE) $(PART)/1_synth.hash $(PART)/1_synth.v \
	  $(PART_JSON) $(call rtl_files,$(PART_JSON)) flow/sbp_part/config.mk -- \
	  bash -c "$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sbp_part/config.mk DESIGN_JSON=$(abspath $(PART_JSON)) \
	    WORK_HOME=$(part_orfs) clean_synth do-yosys-canonicalize do-yosys && \
	    cp $(part_orfs)/results/asap7/sbp_part/base/1_2_yosys.v $(PART)/1_synth.v && \
	    cp $(part_orfs)/reports/asap7/sbp_part/base/synth_stat.txt $(PART)/synth_stat.txt"

part-floorplan: part-synth memory-views
	$(call openroad_stage,sbp_part,2_floorplan,2_floorplan.odb,$(PART)/1_synth.v $(call shared,sbp_part),flow/sbp_part/floorplan.tcl)

part-pdn: part-floorplan
	$(call openroad_stage,sbp_part,3_pdn,3_pdn.odb,$(PART)/2_floorplan.odb $(call shared,sbp_part),flow/sbp_part/pdn.tcl)

part-scan: part-pdn
	$(call openroad_stage,sbp_part,4_scan,4_scan.odb,$(PART)/3_pdn.odb $(call shared,sbp_part) $(call constraints,sbp_part),flow/scan_swap.tcl)

part-gpl: part-scan
	$(call openroad_stage,sbp_part,5_gpl,5_gpl.odb,$(PART)/4_scan.odb $(call shared,sbp_part) $(call constraints,sbp_part) flow/scan_stitch.tcl flow/checks.tcl,flow/global_place.tcl)

part-place: part-gpl
	$(call openroad_stage,sbp_part,6_place,6_place.odb,$(PART)/5_gpl.odb $(call shared,sbp_part) $(call constraints,sbp_part) flow/checks.tcl,flow/detail_place.tcl)

# timing views and abstract, one session a corner, because with several
# corners loaded every view would take the slow clock-to-output (arguments:
# level, corner, source database, folder, stage name)
define view_stage
$(STAGE) $(BUILD)/$(1)/$(5)_$(2).hash $(4)/$(1)_$(2).lib \
  $(BUILD)/$(1)/$(3).odb $(if $(filter final,$(3)),$(BUILD)/$(1)/final.spef) $(call shared,$(1)) $(call constraints,$(1)) flow/views.tcl flow/lib_order.py -- \
  env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CORNERS=$(2) VIEW_SOURCE=$(3) VIEW_DIR=$(4) \
  $(OPENROAD) -log $(BUILD)/$(1)/$(5)_$(2).log flow/views.tcl
endef

# early views from placement, for a top started ahead of the routed partition
part-abstract: part-place
	$(call view_stage,sbp_part,ss,6_place,$(PART)/place_views,7_abstract)
	$(call view_stage,sbp_part,tt,6_place,$(PART)/place_views,7_abstract)
	$(call view_stage,sbp_part,ff,6_place,$(PART)/place_views,7_abstract)

# top
top_orfs := $(CURDIR)/$(TOP)/orfs
partition_views := $(PART)/sbp_part.lef $(PART)/sbp_part_ss.lib $(PART)/sbp_part_tt.lib $(PART)/sbp_part_ff.lib

# the frozen design's RTL, which the top is laid out from before the
# functional ECOs, synthesized from a copy of rtl/ in the folder that
# release 1.0 to 1.2 used, so that the netlist names the same sources
BASE_RTL := $(BUILD)/base_rtl
BASE_JSON := $(BASE_RTL)/sbp_top.json
base_rtl_files = $(addprefix $(BASE_RTL)/,$(call rtl_files,$(TOP_JSON)))
.PHONY: base-rtl top-eco-synth eco-trees
base-rtl:
	$(STAGE) $(BUILD)/base_rtl.hash $(BASE_JSON) \
	  $(TOP_JSON) $(call rtl_files,$(TOP_JSON)) -- \
	  bash -c "rm -rf $(BASE_RTL) && mkdir -p $(BASE_RTL) && cp -r rtl $(BASE_RTL)/rtl && \
	    jq '.files |= map(\"$(BASE_RTL)/\" + .)' $(TOP_JSON) > $(BASE_JSON)"

# the late changes, each one patch of RTL, model, bench, cases and design
# files, applied in order to a copy of the frozen sources; a patch that does
# not apply exactly stops the build. The delivered design takes them all,
# release 1.2's function the first alone
ECO_PATCHES := eco/full_scale.patch eco/readout_restart.patch
ECO_TREES := build/eco
DELIVERED := $(ECO_TREES)/delivered
frozen_sources := $(shell find rtl tb model designs tests/cases -type f | LC_ALL=C sort)
eco-trees:
	@$(STAGE) $(ECO_TREES)/full_scale.hash $(ECO_TREES)/full_scale/sbp_top.json \
	  $(frozen_sources) eco/full_scale.patch flow/eco_tree.sh -- \
	  flow/eco_tree.sh $(ECO_TREES)/full_scale eco/full_scale.patch
	@$(STAGE) $(ECO_TREES)/delivered.hash $(DELIVERED)/sbp_top.json \
	  $(frozen_sources) $(ECO_PATCHES) flow/eco_tree.sh -- \
	  flow/eco_tree.sh $(DELIVERED) $(ECO_PATCHES)

top-synth: base-rtl
	$(STAGE) $(TOP)/1_synth.hash $(TOP)/1_synth.v \
	  $(BASE_JSON) $(base_rtl_files) flow/sbp_top/config.mk -- \
	  bash -c "$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sbp_top/config.mk DESIGN_JSON=$(abspath $(BASE_JSON)) \
	    WORK_HOME=$(top_orfs) clean_synth do-yosys-canonicalize do-yosys && \
	    cp $(top_orfs)/results/asap7/sbp_top/base/1_2_yosys.v $(TOP)/1_synth.v && \
	    cp $(top_orfs)/reports/asap7/sbp_top/base/synth_stat.txt $(TOP)/synth_stat.txt"

# the delivered RTL synthesized the same way, never laid out: the reference
# that the sign-off's equivalence compares the ECOs' layout with. The tree's
# stamp stands for its sources, whose list exists only once it is written
top_eco_orfs := $(CURDIR)/$(TOP)/eco_orfs
top-eco-synth: eco-trees
	$(STAGE) $(TOP)/eco_synth.hash $(TOP)/eco_synth.v \
	  $(ECO_TREES)/delivered.hash flow/sbp_top/config.mk -- \
	  bash -c "$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sbp_top/config.mk DESIGN_JSON=$(abspath $(DELIVERED)/sbp_top.json) \
	    WORK_HOME=$(top_eco_orfs) clean_synth do-yosys-canonicalize do-yosys && \
	    cp $(top_eco_orfs)/results/asap7/sbp_top/base/1_2_yosys.v $(TOP)/eco_synth.v && \
	    cp $(top_eco_orfs)/reports/asap7/sbp_top/base/synth_stat.txt $(TOP)/eco_synth_stat.txt"

top-floorplan: top-synth part-views memory-views
	$(call openroad_stage,sbp_top,2_floorplan,2_floorplan.odb,$(TOP)/1_synth.v $(partition_views) $(call shared,sbp_top),flow/sbp_top/floorplan.tcl)

top-pdn: top-floorplan
	$(call openroad_stage,sbp_top,3_pdn,3_pdn.odb,$(TOP)/2_floorplan.odb $(partition_views) $(call shared,sbp_top),flow/sbp_top/pdn.tcl)

top-scan: top-pdn
	$(call openroad_stage,sbp_top,4_scan,4_scan.odb,$(TOP)/3_pdn.odb $(partition_views) $(call shared,sbp_top) $(call constraints,sbp_top),flow/scan_swap.tcl)

top-gpl: top-scan
	$(call openroad_stage,sbp_top,5_gpl,5_gpl.odb,$(TOP)/4_scan.odb $(partition_views) $(call shared,sbp_top) $(call constraints,sbp_top) flow/scan_stitch.tcl flow/checks.tcl,flow/global_place.tcl)

top-place: top-gpl
	$(call openroad_stage,sbp_top,6_place,6_place.odb,$(TOP)/5_gpl.odb $(partition_views) $(call shared,sbp_top) $(call constraints,sbp_top) flow/checks.tcl flow/detail_place.tcl,flow/sbp_top/place.tcl)

# checks
# early sign-off of the partition on its placed database and of the top on
# its netlist
early: part-gpl top-synth eco-trees
	status=0; \
	signoff run signoff/sbp_part.toml --early $(PART)/5_gpl.odb || status=1; \
	signoff run signoff/sbp_top_base.toml --early $(TOP)/1_synth.v || status=1; \
	exit $$status

# the floorplan and scan targets, on the global placement of each level named
CHECK_LEVELS ?= sbp_part
check_stage = $(if $(filter sbp_top,$(1)),top-gpl,part-gpl)
check-floorplan: $(foreach level,$(CHECK_LEVELS),$(call check_stage,$(level)))
	status=0; \
	for level in $(CHECK_LEVELS); do \
	  env LEVEL=$$level BUILD_DIR=$(BUILD)/$$level CHECK_DB=$(BUILD)/$$level/5_gpl.odb \
	    $(OPENROAD) -log $(BUILD)/$$level/check_floorplan.log scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

# the flow's share of CI
ci: part-gpl check-floorplan early

# pictures of both levels, the placement coloured by unit and the routed
# layout from the final GDS
route_image = klayout -zz -r flow/route_image.py -rd lyp=$(platform)/KLayout/asap7.lyp -rd lefs='$(cell_lefs)'
.PHONY: images
images: part-place top-place part-final top-final
	env IMAGE_DB=$(PART)/6_place.odb IMAGE_CELLS=$(PART)/6_place_cells.txt $(OPENROAD) flow/place_image.tcl
	klayout -zz -r flow/place_image.py -rd cells=$(PART)/6_place_cells.txt -rd descend= -rd image=$(BUILD)/sbp_part_place.png
	env IMAGE_DB=$(TOP)/6_place.odb IMAGE_CELLS=$(TOP)/6_place_cells.txt $(OPENROAD) flow/place_image.tcl
	klayout -zz -r flow/place_image.py -rd cells=$(TOP)/6_place_cells.txt -rd descend=u_spine -rd image=$(BUILD)/sbp_top_place.png
	$(route_image) -rd gds=$(PART)/final.gds -rd partitions= -rd image=$(BUILD)/sbp_part_route.png
	$(route_image) -rd gds=$(TOP)/final.gds -rd partitions=$(PART)/final.gds -rd image=$(BUILD)/sbp_top_route.png

# memory timing views
# each memory's clock pin is clocked ahead of the flip-flops by the insertion
# that its abstract leaves out, and these views count every arc from the pin
memory_insertion_ns := 0.080
kit_memories := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeregfile_64x64.lib)
memory_views = $(addprefix $(BUILD)/views/,fakeram_256x64.lib fakeregfile_64x64.lib)
.PHONY: memory-views
memory-views:
	$(STAGE) $(BUILD)/views/memory_views.hash $(BUILD)/views/fakeregfile_64x64.lib $(kit_memories) flow/memory_views.py -- \
	  python3 flow/memory_views.py --insertion $(memory_insertion_ns) --output $(BUILD)/views $(kit_memories)

# partition clock tree, routing and views
.PHONY: part-cts part-route part-final part-views
part-cts: part-place
	$(call openroad_stage,sbp_part,7_cts_legal,7_cts_legal.odb,$(PART)/6_place.odb $(call shared,sbp_part) $(call constraints,sbp_part) $(call backend,sbp_part) flow/scan_order.tcl,flow/sbp_part/cts.tcl)
	$(call openroad_stage,sbp_part,7_cts,7_cts.odb,$(PART)/7_cts_legal.odb $(call shared,sbp_part) $(call constraints,sbp_part) $(call backend,sbp_part),flow/mirror.tcl)

part-route: part-cts
	$(call route_stage,sbp_part,8_global,$(PART)/7_cts.odb $(call shared,sbp_part) $(call constraints,sbp_part) $(call backend,sbp_part),flow/route.tcl)
	$(call route_stage,sbp_part,8_route,$(PART)/8_global.odb $(call shared,sbp_part),flow/detail_route.tcl)
	$(call openroad_stage,sbp_part,9_finish,9_finish.odb,$(PART)/8_route.odb $(call shared,sbp_part) $(call constraints,sbp_part) $(call backend,sbp_part),flow/finish.tcl)
	$(call openroad_stage,sbp_part,9_eco,final.odb,$(PART)/9_finish.odb $(PART)/9_finish.spef $(call shared,sbp_part) $(call constraints,sbp_part) $(call backend,sbp_part),flow/eco.tcl)

# layout stream
# arguments: level, further LEFs, further GDS, by absolute path: KLayout takes
# a relative LEF path from the DEF's folder and, missing it, gives the macro
# an empty outline, which placed the top's mirrored partitions a width or a
# height off
platform := $(FLOW_HOME)/platforms/asap7
cell_lefs := $(platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(platform)/lef/fakeram_256x64.lef $(platform)/lef/fakeregfile_64x64.lef
cell_gds := $(foreach vt,R L SL,$(platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# a fourth argument streams another database than final
define stream_stage
$(STAGE) $(BUILD)/$(1)/9_stream$(if $(4),_$(4)).hash $(BUILD)/$(1)/$(or $(4),final).gds $(BUILD)/$(1)/$(or $(4),final).def flow/stream.py $(2) $(3) -- \
  bash -o pipefail -c "klayout -zz -r flow/stream.py -rd tech=$(platform)/KLayout/asap7.lyt \
    -rd lefs='$(cell_lefs) $(2)' -rd def_file=$(BUILD)/$(1)/$(or $(4),final).def -rd top=$(1) \
    -rd merge='$(cell_gds) $(3)' -rd allow_empty='fake.*' -rd gds=$(BUILD)/$(1)/$(or $(4),final).gds \
    2>&1 | tee $(BUILD)/$(1)/9_stream$(if $(4),_$(4)).log"
endef

part-final: part-route
	$(call stream_stage,sbp_part)

part-views: part-route
	$(call view_stage,sbp_part,ss,final,$(PART),10_views)
	$(call view_stage,sbp_part,tt,final,$(PART),10_views)
	$(call view_stage,sbp_part,ff,final,$(PART),10_views)

# top clock tree, routing and views
partition_clocks := $(PART)/sbp_part_ss.clock $(PART)/sbp_part_ff.clock
.PHONY: top-cts top-route top-final top-views
top-cts: top-place
	$(call openroad_stage,sbp_top,7_cts_legal,7_cts_legal.odb,$(TOP)/6_place.odb $(partition_views) $(partition_clocks) $(call shared,sbp_top) $(call constraints,sbp_top) $(call backend,sbp_top) flow/scan_order.tcl,flow/sbp_top/cts.tcl)
	$(call openroad_stage,sbp_top,7_cts,7_cts.odb,$(TOP)/7_cts_legal.odb $(partition_views) $(call shared,sbp_top) $(call constraints,sbp_top) $(call backend,sbp_top),flow/mirror.tcl)

top-route: top-cts
	$(call route_stage,sbp_top,8_global,$(TOP)/7_cts.odb $(partition_views) $(call shared,sbp_top) $(call constraints,sbp_top) $(call backend,sbp_top),flow/route.tcl)
	$(call route_stage,sbp_top,8_route,$(TOP)/8_global.odb $(partition_views) $(call shared,sbp_top),flow/detail_route.tcl)
	$(call openroad_stage,sbp_top,9_finish,9_finish.odb,$(TOP)/8_route.odb $(partition_views) $(call shared,sbp_top) $(call constraints,sbp_top) $(call backend,sbp_top),flow/finish.tcl)
	$(call openroad_stage,sbp_top,9_eco,9_eco.odb,$(TOP)/9_finish.odb $(TOP)/9_finish.spef $(partition_views) $(call shared,sbp_top) $(call constraints,sbp_top) $(call backend,sbp_top),flow/eco.tcl,ECO_OUTPUT=9_eco)

# functional ECOs on the routed base (the full-scale flag of the report
# header, then the readout restart of the scheduler), each followed by
# threshold-voltage swaps on its extracted wires
functional_eco = flow/functional_eco.tcl flow/functional_eco_route.tcl flow/wire_changes.py
top_eco_inputs = $(partition_views) $(call shared,sbp_top) $(call constraints,sbp_top) $(call backend,sbp_top)
.PHONY: top-eco
top-eco: top-route
	$(call openroad_stage,sbp_top,10_full_scale,10_full_scale.odb,$(TOP)/9_eco.odb $(TOP)/9_eco.spef $(functional_eco) $(top_eco_inputs),flow/sbp_top/full_scale.tcl)
	$(call openroad_stage,sbp_top,10_eco,10_eco.odb,$(TOP)/10_full_scale.odb $(TOP)/10_full_scale.spef $(top_eco_inputs),flow/eco.tcl,ECO_INPUT=10_full_scale ECO_REPORTS=10_eco ECO_OUTPUT=10_eco)
	$(call openroad_stage,sbp_top,11_readout,11_readout.odb,$(TOP)/10_eco.odb $(TOP)/10_eco.spef $(functional_eco) $(top_eco_inputs),flow/sbp_top/readout_restart.tcl)
	$(call openroad_stage,sbp_top,11_eco,final.odb,$(TOP)/11_readout.odb $(TOP)/11_readout.spef $(top_eco_inputs),flow/eco.tcl,ECO_INPUT=11_readout ECO_REPORTS=11_eco)

top-final: top-eco part-final
	$(call stream_stage,sbp_top,$(abspath $(PART)/sbp_part.lef),$(abspath $(PART)/final.gds))

# the frozen design's top as routed, before the functional ECOs
.PHONY: base-final
base-final: top-route part-final
	$(call stream_stage,sbp_top,$(abspath $(PART)/sbp_part.lef),$(abspath $(PART)/final.gds),9_eco)

top-views: top-eco
	$(call view_stage,sbp_top,ss,final,$(TOP),10_views)
	$(call view_stage,sbp_top,tt,final,$(TOP),10_views)
	$(call view_stage,sbp_top,ff,final,$(TOP),10_views)

# hand-off views of both levels, a target for each kind
HANDOFF ?= build/handoff
levels := sbp_part sbp_top
.PHONY: views handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-odb signoff-flow signoff own-checks
# arguments: file names, with LEVEL for the level's name
define handoff_copy
	$(foreach level,$(levels),mkdir -p $(HANDOFF)/$(level) && \
	  cp $(foreach file,$(1),$(BUILD)/$(level)/$(subst LEVEL,$(level),$(file))) $(HANDOFF)/$(level)/ && ) true
endef
handoff-gds: part-final top-final
	$(call handoff_copy,final.gds)
handoff-lef: part-views top-views
	$(call handoff_copy,LEVEL.lef)
handoff-lib: part-views top-views
	$(call handoff_copy,LEVEL_ss.lib LEVEL_tt.lib LEVEL_ff.lib)
handoff-netlist: part-route top-eco
	$(call handoff_copy,final.v)
# the kit has one set of RC rules, so one extraction of the final database
# serves every corner; it is written under each corner's name, one file a
# corner for a timer's setup
handoff-spef: part-route top-eco
	$(foreach level,$(levels),mkdir -p $(HANDOFF)/$(level) && \
	  env LEVEL=$(level) BUILD_DIR=$(BUILD)/$(level) CORNERS=ss HANDOFF_SPEF=$(abspath $(HANDOFF))/$(level)/$(level)_ss.spef \
	    $(OPENROAD) -log $(HANDOFF)/$(level)/$(level)_spef.log flow/handoff_spef.tcl && \
	  cp $(HANDOFF)/$(level)/$(level)_ss.spef $(HANDOFF)/$(level)/$(level)_tt.spef && \
	  cp $(HANDOFF)/$(level)/$(level)_ss.spef $(HANDOFF)/$(level)/$(level)_ff.spef && ) true
handoff-sdc: part-route top-eco
	$(call handoff_copy,final.sdc)
	$(foreach level,$(levels),cp flow/$(level).sdc $(HANDOFF)/$(level)/ && ) cp flow/sbp_common.sdc $(HANDOFF)/
	$(foreach level,$(levels),$(foreach mode,func shift,\
	  env LEVEL=$(level) BUILD_DIR=$(BUILD)/$(level) CORNERS=ss SIGNOFF_MODE=$(mode) \
	    HANDOFF_SDC=$(abspath $(HANDOFF))/$(level)/$(level)_$(mode).sdc \
	    $(OPENROAD) -log $(HANDOFF)/$(level)/$(level)_$(mode)_sdc.log flow/handoff_sdc.tcl && )) true
handoff-odb: part-route top-eco
	$(call handoff_copy,final.odb)
views: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-odb

# both levels to their final layout
signoff-flow: part-final top-final

# the project's own checks on the final databases and on the netlists and
# parasitics of the sign-off runs
own-checks:
	scripts/own_checks.sh

# clock figures of each instance of the final layouts, for each mode and
# corner, from the same netlists and parasitics as the own checks
CLOCK_REPORTS ?= build/checks/final/clock_instances
.PHONY: clock-reports
clock-reports:
	mkdir -p $(CLOCK_REPORTS)
	status=0; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    log=$(CLOCK_REPORTS)/$${mode}_$$corner.log; \
	    env SIGNOFF_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORTS=$(CLOCK_REPORTS) CHECK_MEMORY_VIEWS=$(BUILD)/views \
	      CHECK_PART_NETLIST=build/signoff/sbp_part/layout/final.v CHECK_TOP_NETLIST=build/signoff/sbp_top/layout/final.v \
	      CHECK_PART_SPEF=build/signoff/sbp_part/parasitics/$$corner.spef \
	      CHECK_TOP_SPEF=build/signoff/sbp_top/parasitics/$$corner.spef \
	      sta -threads $(NUM_CORES) -no_init -no_splash -exit scripts/clock_instances.tcl >$$log 2>&1 || status=1; \
	    echo "$$mode $$corner: $$(tail -n 1 $$log) ($$log)"; \
	  done; \
	done; \
	exit $$status

# every level from its sources to GDS, then the sign-off command on the
# partition, the frozen design's top (sbp_top_base) and the delivered top
# (sbp_top), with --record, and the project's own checks. With make -j 2 the
# partition's run starts once its own views are written, beside the top's
# flow, and the frozen top's once the base is routed, beside the ECOs. The
# tops' runs read the partition's. Each run's log is kept, all four steps
# run, and the target fails unless every log ends in SIGNOFF PASS and the own
# checks pass
SIGNOFF_PART_THREADS ?= 4
.PHONY: signoff-part signoff-top signoff-base
signoff-part: part-final part-views eco-trees
	signoff run signoff/sbp_part.toml -j $(SIGNOFF_PART_THREADS) --record 2>&1 | tee $(BUILD)/signoff_part.log || true
signoff-base: base-final top-synth eco-trees signoff-part
	signoff run signoff/sbp_top_base.toml -j $(NUM_CORES) --record 2>&1 | tee $(BUILD)/signoff_top_base.log || true
signoff-top: views top-eco-synth signoff-part
	signoff run signoff/sbp_top.toml -j $(NUM_CORES) --record 2>&1 | tee $(BUILD)/signoff_top.log || true
signoff: signoff-part signoff-base signoff-top
	status=0; \
	scripts/own_checks.sh || status=1; \
	for level in part top_base top; do \
	  tail -n 1 $(BUILD)/signoff_$$level.log | grep -q '^SIGNOFF PASS' || { echo "signoff: sbp_$$level is not SIGNOFF PASS"; status=1; }; \
	done; \
	exit $$status

# the release bars on the layouts that make signoff built, which it does not
# rebuild: the partition beside the delivered top, then the frozen top, each
# with its own output folder under build/release and its log, failing unless
# every one ends in SIGNOFF PASS
RELEASE ?= build/release
.PHONY: release-check
release-check:
	mkdir -p $(RELEASE)
	signoff run signoff/sbp_part.toml -j $(SIGNOFF_PART_THREADS) --release --out $(RELEASE)/sbp_part >$(RELEASE)/sbp_part.log 2>&1 & \
	signoff run signoff/sbp_top.toml -j $(NUM_CORES) --release --out $(RELEASE)/sbp_top >$(RELEASE)/sbp_top.log 2>&1; \
	wait; \
	signoff run signoff/sbp_top_base.toml -j $(NUM_CORES) --release --out $(RELEASE)/sbp_top_base >$(RELEASE)/sbp_top_base.log 2>&1; \
	status=0; \
	for level in sbp_part sbp_top sbp_top_base; do \
	  echo "$$level: $$(tail -n 1 $(RELEASE)/$$level.log)"; \
	  tail -n 1 $(RELEASE)/$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	exit $$status
