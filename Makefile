THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME
export QT_QPA_PLATFORM = offscreen

# the released grade builds in build/, any other grade in a folder of its own
GRADE ?= g1063
ifeq ($(GRADE),g1063)
BUILD := build
else
BUILD := build/$(GRADE)
endif
grade_flow := $(wildcard grades/$(GRADE)/flow.tcl)
grade_stage = $(wildcard grades/$(GRADE)/$(1)*.tcl)
rtl_patch := $(wildcard grades/$(GRADE)/rtl.patch)
RTL := $(if $(rtl_patch),$(BUILD)/rtl,rtl)
export GRADE BUILD RTL

# a stage is redone when the content of its inputs or its upstream stamp changes
digest = $(shell (echo '$(2)'; cat $(1) 2>/dev/null) | sha1sum | cut -c1-12)

rtl_slice := rtl/common/nne_pkg.sv $(filter-out rtl/common/nne_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/slice/*.sv)
rtl_cluster := $(rtl_slice) $(wildcard rtl/top/*.sv)
common := flow/session.tcl flow/long_life.tcl constraints/grade.tcl $(grade_flow)

# the views' constraints serve the hand-off views only
slice_sdc := $(filter-out constraints/nne_slice/views.sdc,$(wildcard constraints/nne_slice/*.sdc))

slice_synth := $(BUILD)/nne_slice/stamps/synth-$(call digest,$(rtl_slice) flow/synth.tcl flow/long_life.tcl constraints/grade.tcl $(rtl_patch))
slice_floorplan := $(BUILD)/nne_slice/stamps/floorplan-$(call digest,$(common) flow/floorplan.tcl $(call grade_stage,floorplan) $(slice_sdc),$(slice_synth))
slice_scan := $(BUILD)/nne_slice/stamps/scan-$(call digest,$(common) flow/scan.tcl,$(slice_floorplan))
slice_pdn := $(BUILD)/nne_slice/stamps/pdn-$(call digest,$(common) flow/pdn.tcl,$(slice_scan))
slice_place := $(BUILD)/nne_slice/stamps/place-$(call digest,$(common) flow/place.tcl flow/scan_stitch.tcl $(slice_sdc),$(slice_pdn))
slice_abstract := $(BUILD)/nne_slice/stamps/abstract-$(call digest,$(common) flow/abstract.tcl,$(slice_place))
slice_cts := $(BUILD)/nne_slice/stamps/cts-$(call digest,$(common) flow/cts.tcl $(call grade_stage,cts) $(slice_sdc),$(slice_place))
slice_trunk := $(BUILD)/nne_slice/stamps/trunk-$(call digest,$(common) flow/trunk.tcl flow/trunk_corners.tcl flow/trunk_fix.tcl,$(slice_cts))
slice_route := $(BUILD)/nne_slice/stamps/route-$(call digest,$(common) flow/route.tcl flow/trunk_fix.tcl flow/leaf_route.tcl flow/leaf_access.tcl $(call grade_stage,route) $(slice_sdc),$(slice_trunk))
slice_eco := $(BUILD)/nne_slice/stamps/eco-$(call digest,$(common) flow/eco.tcl flow/route_check.tcl flow/trunk_fix.tcl flow/leaf_access.tcl $(call grade_stage,eco) $(slice_sdc),$(slice_route))
slice_finish := $(BUILD)/nne_slice/stamps/finish-$(call digest,$(common) flow/finish.tcl,$(slice_eco))
slice_views := $(BUILD)/nne_slice/stamps/views-$(call digest,$(common) flow/views.tcl constraints/nne_slice/views.sdc constraints/nne_slice/clocks.sdc,$(slice_finish))

cluster_sdc := $(filter-out constraints/nne_cluster/views.sdc,$(wildcard constraints/nne_cluster/*.sdc))
cluster_synth := $(BUILD)/nne_cluster/stamps/synth-$(call digest,$(rtl_cluster) flow/synth.tcl flow/long_life.tcl constraints/grade.tcl $(rtl_patch))
cluster_floorplan := $(BUILD)/nne_cluster/stamps/floorplan-$(call digest,$(common) flow/floorplan.tcl $(call grade_stage,floorplan) $(cluster_sdc),$(cluster_synth) $(slice_views))
cluster_scan := $(BUILD)/nne_cluster/stamps/scan-$(call digest,$(common) flow/scan.tcl,$(cluster_floorplan))
cluster_pdn := $(BUILD)/nne_cluster/stamps/pdn-$(call digest,$(common) flow/top_pdn.tcl,$(cluster_scan))
cluster_place := $(BUILD)/nne_cluster/stamps/place-$(call digest,$(common) flow/place.tcl flow/scan_stitch.tcl $(cluster_sdc),$(cluster_pdn))

# The top follows the slice's views and GDS through the slice's stamps, which
# come before its floorplan. A digest of the generated files themselves would be taken
# before a clean build makes them, and the next make would redo the top.
cluster_cts := $(BUILD)/nne_cluster/stamps/cts-$(call digest,$(common) flow/top_cts.tcl $(call grade_stage,cts) $(cluster_sdc),$(cluster_place))
cluster_trunk := $(BUILD)/nne_cluster/stamps/trunk-$(call digest,$(common) flow/trunk.tcl flow/trunk_corners.tcl flow/trunk_fix.tcl,$(cluster_cts))
cluster_route := $(BUILD)/nne_cluster/stamps/route-$(call digest,$(common) flow/top_route.tcl flow/trunk_fix.tcl flow/leaf_route.tcl flow/leaf_access.tcl $(call grade_stage,route) $(cluster_sdc),$(cluster_trunk))
cluster_eco := $(BUILD)/nne_cluster/stamps/eco-$(call digest,$(common) flow/eco.tcl flow/route_check.tcl flow/trunk_fix.tcl flow/leaf_access.tcl $(call grade_stage,eco) $(cluster_sdc),$(cluster_route))
cluster_finish := $(BUILD)/nne_cluster/stamps/finish-$(call digest,$(common) flow/top_finish.tcl,$(cluster_eco))
cluster_views := $(BUILD)/nne_cluster/stamps/views-$(call digest,$(common) flow/views.tcl constraints/nne_cluster/views.sdc constraints/nne_cluster/clocks.sdc constraints/nne_cluster/crossings.sdc,$(cluster_finish))

# each mode's constraints written out flat for the hand-off
slice_modes := $(BUILD)/nne_slice/stamps/modes-$(call digest,$(common) flow/mode_sdc.tcl $(slice_sdc),$(slice_finish))
cluster_modes := $(BUILD)/nne_cluster/stamps/modes-$(call digest,$(common) flow/mode_sdc.tcl $(cluster_sdc),$(cluster_finish))

# one stage of a level, with its log and runtime beside the databases
define run
	@mkdir -p $(BUILD)/$(1)/stamps $(BUILD)/$(1)/logs
	@rm -f $(BUILD)/$(1)/stamps/$(2)-*
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	export DESIGN=$(1) OUT=$(BUILD)/$(1); \
	{ $(3); } > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/runtimes.txt
	@touch $@
endef

openroad := openroad -no_init -exit

.PHONY: synth floorplan scan pdn place check ci cases slice-place-checks cluster-place-checks \
	slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-abstract slice-check \
	slice-cts slice-trunk slice-route slice-eco slice-finish slice-views slice-trunks \
	cluster-synth cluster-floorplan cluster-scan cluster-pdn cluster-place cluster-check \
	cluster-cts cluster-trunk cluster-route cluster-eco cluster-finish cluster-trunks cluster-views handoff handoff-fault signoff level-report flat-timing

synth: slice-synth cluster-synth
floorplan: slice-floorplan cluster-floorplan
scan: slice-scan cluster-scan
pdn: slice-pdn cluster-pdn
place: slice-place cluster-place
check: slice-check cluster-check

slice-synth: $(slice_synth)
slice-floorplan: $(slice_floorplan)
slice-scan: $(slice_scan)
slice-pdn: $(slice_pdn)
slice-place: $(slice_place)
slice-abstract: $(slice_abstract)
slice-cts: $(slice_cts)
slice-trunk: $(slice_trunk)
slice-route: $(slice_route)
slice-eco: $(slice_eco)
slice-finish: $(slice_finish)
slice-views: $(slice_views)

cluster-synth: $(cluster_synth)
cluster-floorplan: $(cluster_floorplan)
cluster-scan: $(cluster_scan)
cluster-pdn: $(cluster_pdn)
cluster-place: $(cluster_place)
cluster-cts: $(cluster_cts)
cluster-trunk: $(cluster_trunk)
cluster-route: $(cluster_route)
cluster-eco: $(cluster_eco)
cluster-finish: $(cluster_finish)
cluster-views: $(cluster_views)

$(slice_synth):
	$(call run,nne_slice,synth,$(if $(rtl_patch),rm -rf $(BUILD)/rtl && cp -r rtl $(BUILD)/rtl && patch -s -d $(BUILD)/rtl -p1 < $(rtl_patch) && )yosys -c flow/synth.tcl)
$(slice_floorplan): | $(slice_synth)
	$(call run,nne_slice,floorplan,$(openroad) flow/floorplan.tcl)
$(slice_scan): | $(slice_floorplan)
	$(call run,nne_slice,scan,$(openroad) flow/scan.tcl)
$(slice_pdn): | $(slice_scan)
	$(call run,nne_slice,pdn,$(openroad) flow/pdn.tcl)
$(slice_place): | $(slice_pdn)
	$(call run,nne_slice,place,$(openroad) flow/place.tcl)
$(slice_abstract): | $(slice_place)
	$(call run,nne_slice,abstract,for corner in SS TT FF; do CORNER=$$corner $(openroad) flow/abstract.tcl || exit 1; done)
$(slice_cts): | $(slice_place)
	$(call run,nne_slice,cts,$(openroad) flow/cts.tcl)
$(slice_trunk): | $(slice_cts)
	$(call run,nne_slice,trunk,rm -f $(BUILD)/nne_slice/trunk_first.txt $(BUILD)/nne_slice/trunk_pins.txt $(BUILD)/nne_slice/trunk_moves.txt $(BUILD)/nne_slice/trunk_crowded.txt; attempt=1; until $(openroad) flow/trunk.tcl; do status=$$?; [ $$status -eq 3 ] && [ $$attempt -lt 6 ] || exit 1; attempt=$$((attempt + 1)); done)
$(slice_route): | $(slice_trunk)
	$(call run,nne_slice,route,$(openroad) flow/route.tcl)
$(slice_eco): | $(slice_route)
	$(call run,nne_slice,eco,rm -f $(BUILD)/nne_slice/eco_destroyed.txt $(BUILD)/nne_slice/eco_keepouts.txt; attempt=1; until $(openroad) flow/eco.tcl; do status=$$?; [ $$status -eq 3 ] && [ $$attempt -lt 6 ] || exit 1; attempt=$$((attempt + 1)); done)
$(slice_finish): | $(slice_eco)
	$(call run,nne_slice,finish,$(openroad) flow/finish.tcl)
$(slice_views): | $(slice_finish)
	$(call run,nne_slice,views,for view in LEF SS TT FF; do VIEW=$$view $(openroad) flow/views.tcl || exit 1; done)

$(cluster_synth):
	$(call run,nne_cluster,synth,$(if $(rtl_patch),rm -rf $(BUILD)/rtl && cp -r rtl $(BUILD)/rtl && patch -s -d $(BUILD)/rtl -p1 < $(rtl_patch) && )yosys -c flow/synth.tcl)
$(cluster_floorplan): | $(cluster_synth) $(slice_views)
	$(call run,nne_cluster,floorplan,$(openroad) flow/floorplan.tcl)
$(cluster_scan): | $(cluster_floorplan)
	$(call run,nne_cluster,scan,$(openroad) flow/scan.tcl)
$(cluster_pdn): | $(cluster_scan)
	$(call run,nne_cluster,pdn,$(openroad) flow/top_pdn.tcl)
$(cluster_place): | $(cluster_pdn)
	$(call run,nne_cluster,place,$(openroad) flow/place.tcl)
$(cluster_cts): | $(cluster_place)
	$(call run,nne_cluster,cts,$(openroad) flow/top_cts.tcl)
$(cluster_trunk): | $(cluster_cts)
	$(call run,nne_cluster,trunk,rm -f $(BUILD)/nne_cluster/trunk_first.txt $(BUILD)/nne_cluster/trunk_pins.txt $(BUILD)/nne_cluster/trunk_moves.txt $(BUILD)/nne_cluster/trunk_crowded.txt; attempt=1; until $(openroad) flow/trunk.tcl; do status=$$?; [ $$status -eq 3 ] && [ $$attempt -lt 6 ] || exit 1; attempt=$$((attempt + 1)); done)
$(cluster_route): | $(cluster_trunk)
	$(call run,nne_cluster,route,$(openroad) flow/top_route.tcl)
$(cluster_eco): | $(cluster_route)
	$(call run,nne_cluster,eco,rm -f $(BUILD)/nne_cluster/eco_destroyed.txt $(BUILD)/nne_cluster/eco_keepouts.txt; attempt=1; until $(openroad) flow/eco.tcl; do status=$$?; [ $$status -eq 3 ] && [ $$attempt -lt 6 ] || exit 1; attempt=$$((attempt + 1)); done)
$(cluster_finish): | $(cluster_eco)
	$(call run,nne_cluster,finish,$(openroad) flow/top_finish.tcl)
$(cluster_views): | $(cluster_finish)
	$(call run,nne_cluster,views,for view in LEF SS TT FF; do VIEW=$$view $(openroad) flow/views.tcl || exit 1; done)

$(slice_modes): | $(slice_finish)
	$(call run,nne_slice,modes,for mode in func func_fresh shift shift_fresh; do MODE=$$mode $(openroad) flow/mode_sdc.tcl || exit 1; done)
$(cluster_modes): | $(cluster_finish)
	$(call run,nne_cluster,modes,for mode in func func_fresh shift shift_fresh; do MODE=$$mode $(openroad) flow/mode_sdc.tcl || exit 1; done)

# hand-off views of the cluster and its slice: GDS, LEF, Liberty, netlist, SPEF and SDC
handoff: $(slice_views) $(slice_modes) $(cluster_views) $(cluster_modes)
	bash scripts/handoff.sh

# the package check, seen to fail on a copy whose Liberty carries the other grade's period
handoff-fault:
	bash scripts/test_handoff_grade.sh

# every level rebuilt to GDS, the whole sign-off run of each and the project's own checks
signoff:
	bash scripts/signoff_all.sh

slice-check: $(slice_place)
	DESIGN=nne_slice DATABASE=$(BUILD)/nne_slice/5_place.odb $(openroad) scripts/check_floorplan.tcl

cluster-check: $(cluster_place)
	DESIGN=nne_cluster DATABASE=$(BUILD)/nne_cluster/5_place.odb $(openroad) scripts/check_floorplan.tcl

# clock trunks and leaves on their layers in the routed slice, and no two pieces of
# one trunk net closer than their layer's corner spacing
slice-trunks: $(slice_eco)
	DESIGN=nne_slice DATABASE=$(BUILD)/nne_slice/7_eco.odb $(openroad) scripts/check_trunks.tcl
	DATABASE=$(BUILD)/nne_slice/7_eco.odb $(openroad) scripts/check_trunk_corners.tcl

cluster-trunks: $(cluster_eco)
	DESIGN=nne_cluster DATABASE=$(BUILD)/nne_cluster/7_eco.odb $(openroad) scripts/check_trunks.tcl
	DATABASE=$(BUILD)/nne_cluster/7_eco.odb $(openroad) scripts/check_trunk_corners.tcl

# the whole cluster timed flat from both levels' final netlists and parasitics, a session per mode and corner
flat-timing: $(slice_views) $(cluster_eco)
	bash scripts/flat_timing.sh

# flat timing's slew check on a copy of the top's SPEF in which one clock net's
# resistances are raised twentyfold, which must fail on a clock pin's slew
flat-slew-fault: $(slice_views) $(cluster_eco)
	python3 scripts/test_flat_slew.py

# utilization, spine and channel, SLVT share and mode derates of both final databases
level-report: $(slice_finish) $(cluster_finish)
	python3 scripts/level_report.py

# worst path into each pipeline stage, hold from the watched start points, SLVT share and clock
# latency of one level's placed, tree or routed database (STAGE=placed, cts or routed)
STAGE ?= routed
slice-stage-table:
	DESIGN=nne_slice OUT=$(BUILD)/nne_slice STAGE=$(STAGE) $(openroad) scripts/stage_table.tcl

cluster-stage-table:
	DESIGN=nne_cluster OUT=$(BUILD)/nne_cluster STAGE=$(STAGE) $(openroad) scripts/stage_table.tcl

# unconstrained endpoints, constraints that match nothing, illegal macros, open supplies
slice-place-checks: $(slice_place)
	DESIGN=nne_slice OUT=$(BUILD)/nne_slice DATABASE=$(BUILD)/nne_slice/5_place.odb $(openroad) scripts/check_placed.tcl

cluster-place-checks: $(cluster_place)
	DESIGN=nne_cluster OUT=$(BUILD)/nne_cluster DATABASE=$(BUILD)/nne_cluster/5_place.odb $(openroad) scripts/check_placed.tcl

# the test command of every landing
ci:
	bash scripts/ci.sh

cases:
	python3 model/gen_cases.py

# shift simulation of every scan chain in the placed netlists
slice-scan-sim: $(slice_place)
	python3 scripts/scan_shift.py nne_slice

cluster-scan-sim: $(cluster_place) $(slice_place)
	python3 scripts/scan_shift.py nne_cluster

# the cluster RTL in Icarus from an all-X start, no unknown control output after reset
FOURSTATE_RTL ?= $(RTL)
fourstate:
	bash scripts/fourstate.sh $(FOURSTATE_RTL)

# reset alignment, BATCH and ARMED at the cluster's pins, and the AHB half's flag
# with its flops forced to either value at a core-reset edge
repairs:
	bash tests/run_repairs.sh $(RTL) $(BUILD)/ownchecks/repairs

ahb-flag:
	bash tests/run_ahb_flag.sh $(RTL) $(BUILD)/ownchecks/ahb_flag

.PHONY: slice-scan-sim cluster-scan-sim fourstate repairs ahb-flag slice-stage-table cluster-stage-table flat-slew-fault
