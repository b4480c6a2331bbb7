# vrc_core implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

REPO := $(abspath .)
THREADS ?= 8
PYTHON_EXE ?= python3
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
TIME := /usr/bin/time -f 'time: %e s, %M kB'

PIPE_DIR := $(REPO)/build/vrc_pipe
CORE_DIR := $(REPO)/build/vrc_core
PIPE_VIEWS := $(PIPE_DIR)/views
PIPE_SDC ?= $(REPO)/constraints/vrc_pipe.func.sdc
CORE_SDC ?= $(REPO)/constraints/vrc_core.func.sdc
PIPE_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/vrc_pipe.json"))["files"]))')
CORE_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COMMON := flow/common.tcl

# Main clock period that the flow synthesizes, places, repairs and routes against: the 125 MHz speed grade's 8.0 ns,
# so that one layout serves both grades. The constraints read it from VRC_CLK_PERIOD, and sign-off sets it per grade.
FLOW_CLK_PERIOD ?= 8.0
FLOW_CLK_PERIOD_PS := $(shell awk 'BEGIN { printf "%d", $(FLOW_CLK_PERIOD) * 1000 + 0.5 }')

export FLOW_DIR := $(REPO)/flow
export THREADS

include flow/stamps.mk

.PHONY: all pipe core ci ci-flow check-pipe check-core images clean-pipe clean-core
all: pipe core
pipe: place-pipe check-pipe image-pipe
core: place-core check-core image-core

# Continuous integration: the partition through placement, held to its floorplan and scan targets,
# and the gate and the floorplan check shown refusing bad inputs
ci: ci-flow check-pipe gate-cases check-cases-pipe

# The project's test suite, as CI runs it
.PHONY: test
test:
	ci/test.sh
ci-flow: gplace-pipe

.PHONY: gate-cases
gate-cases: $(PIPE_DIR)/2_pdn.odb
	scripts/flow_gate_cases.sh 2>&1 | tee $(PIPE_DIR)/gate_cases.log

# Synthesis through ORFS
#
# ORFS takes ABC's clock period from the SDC's first period, which here is a variable: it is given as a number.
ORFS_SYNTH = env VRC_CLK_PERIOD=$(FLOW_CLK_PERIOD) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(REPO)/flow/$(1)/config.mk \
	WORK_HOME=$(2)/orfs NUM_CORES=$(THREADS) SDC_FILE=$(3) ABC_CLOCK_PERIOD_IN_PS=$(FLOW_CLK_PERIOD_PS) \
	$(2)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v

# Partition
PIPE_ENV = DESIGN=vrc_pipe BUILD_DIR=$(PIPE_DIR) SDC_FILE=$(PIPE_SDC) VRC_CLK_PERIOD=$(FLOW_CLK_PERIOD)

$(PIPE_DIR)/synth.v: $(call content,pipe-synth,$(PIPE_RTL) flow/vrc_pipe/config.mk $(PIPE_SDC))
	@mkdir -p $(@D)/orfs
	rm -f $(@D)/orfs/results/ihp-sg13g2/vrc_pipe/base/1_*
	$(TIME) $(call ORFS_SYNTH,vrc_pipe,$(PIPE_DIR),$(PIPE_SDC)) > $(@D)/synth.log 2>&1
	cp $(@D)/orfs/results/ihp-sg13g2/vrc_pipe/base/1_2_yosys.v $@
	cp $(@D)/orfs/reports/ihp-sg13g2/vrc_pipe/base/synth_stat.txt $(@D)/synth_stat.txt

$(PIPE_DIR)/2_floorplan.odb: $(PIPE_DIR)/synth.v $(call content,pipe-floorplan,$(COMMON) flow/ties.tcl flow/vrc_pipe/settings.tcl flow/vrc_pipe/floorplan.tcl $(PIPE_SDC))
	$(PIPE_ENV) $(TIME) $(OPENROAD) flow/vrc_pipe/floorplan.tcl 2>&1 | tee $(PIPE_DIR)/2_floorplan.log

$(PIPE_DIR)/2_scan.odb: $(PIPE_DIR)/2_floorplan.odb $(call content,pipe-scan,flow/scan.tcl $(COMMON) $(PIPE_SDC))
	$(PIPE_ENV) $(TIME) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(PIPE_DIR)/2_scan.log

$(PIPE_DIR)/2_pdn.odb: $(PIPE_DIR)/2_scan.odb $(call content,pipe-pdn,flow/vrc_pipe/pdn.tcl flow/vrc_pipe/settings.tcl $(COMMON))
	$(PIPE_ENV) $(TIME) $(OPENROAD) flow/vrc_pipe/pdn.tcl 2>&1 | tee $(PIPE_DIR)/2_pdn.log

$(PIPE_DIR)/3_gplace.odb: $(PIPE_DIR)/2_pdn.odb $(call content,pipe-gplace,flow/global_place.tcl flow/stitch.tcl flow/vrc_pipe/settings.tcl $(COMMON))
	$(PIPE_ENV) $(TIME) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(PIPE_DIR)/3_gplace.log

$(PIPE_DIR)/3_ties.odb: $(PIPE_DIR)/3_gplace.odb $(call content,pipe-ties,flow/tie_merge.tcl flow/ties.tcl flow/vrc_pipe/settings.tcl $(COMMON))
	$(PIPE_ENV) $(TIME) $(OPENROAD) flow/tie_merge.tcl 2>&1 | tee $(PIPE_DIR)/3_ties.log

$(PIPE_DIR)/3_place.odb: $(PIPE_DIR)/3_ties.odb $(call content,pipe-place,flow/detail_place.tcl flow/reset_tree.tcl flow/spares.tcl flow/vrc_pipe/settings.tcl $(COMMON))
	$(PIPE_ENV) $(TIME) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(PIPE_DIR)/3_place.log

.PHONY: synth-pipe floorplan-pipe scan-pipe pdn-pipe gplace-pipe ties-pipe place-pipe
synth-pipe: $(PIPE_DIR)/synth.v
floorplan-pipe: $(PIPE_DIR)/2_floorplan.odb
scan-pipe: $(PIPE_DIR)/2_scan.odb
pdn-pipe: $(PIPE_DIR)/2_pdn.odb
gplace-pipe: $(PIPE_DIR)/3_gplace.odb
ties-pipe: $(PIPE_DIR)/3_ties.odb
place-pipe: $(PIPE_DIR)/3_place.odb

# Partition views for the top, one corner a session
#
# The routed partition's views (flow/backend.mk) overwrite these in the same folder, so the scripts are
# order-only here. A stamp that is first made after the routed views are written would otherwise be newer
# than them and put the placed partition's abstract back in their place, as it did in a release run.
$(PIPE_VIEWS)/vrc_pipe.lef $(PIPE_VIEWS)/vrc_pipe_slow.lib &: $(PIPE_DIR)/3_place.odb \
		| $(call content,pipe-abstract,flow/vrc_pipe/abstract.tcl flow/timing_model.tcl flow/reset_shift.tcl constraints/vrc_pipe.shift.sdc)
	$(PIPE_ENV) CORNER=slow $(OPENROAD) flow/vrc_pipe/abstract.tcl 2>&1 | tee $(PIPE_DIR)/abstract_slow.log

$(PIPE_VIEWS)/vrc_pipe_typ.lib $(PIPE_VIEWS)/vrc_pipe_fast.lib: $(PIPE_VIEWS)/vrc_pipe_%.lib: $(PIPE_DIR)/3_place.odb \
		| $(call content,pipe-abstract,flow/vrc_pipe/abstract.tcl flow/timing_model.tcl flow/reset_shift.tcl constraints/vrc_pipe.shift.sdc)
	$(PIPE_ENV) CORNER=$* $(OPENROAD) flow/vrc_pipe/abstract.tcl 2>&1 | tee $(PIPE_DIR)/abstract_$*.log

.PHONY: views-pipe
views-pipe: $(PIPE_VIEWS)/vrc_pipe.lef $(PIPE_VIEWS)/vrc_pipe_slow.lib $(PIPE_VIEWS)/vrc_pipe_typ.lib $(PIPE_VIEWS)/vrc_pipe_fast.lib

# Top level, with the partition's views
CORE_ENV = DESIGN=vrc_core BUILD_DIR=$(CORE_DIR) SDC_FILE=$(CORE_SDC) VRC_CLK_PERIOD=$(FLOW_CLK_PERIOD) \
	EXTRA_LEFS=$(PIPE_VIEWS)/vrc_pipe.lef EXTRA_LIBS_SLOW=$(PIPE_VIEWS)/vrc_pipe_slow.lib EXTRA_LIBS_FAST=$(PIPE_VIEWS)/vrc_pipe_fast.lib

$(CORE_DIR)/synth.v: $(call content,core-synth,$(CORE_RTL) flow/vrc_core/config.mk $(CORE_SDC))
	@mkdir -p $(@D)/orfs
	rm -f $(@D)/orfs/results/ihp-sg13g2/vrc_core/base/1_*
	$(TIME) $(call ORFS_SYNTH,vrc_core,$(CORE_DIR),$(CORE_SDC)) > $(@D)/synth.log 2>&1
	cp $(@D)/orfs/results/ihp-sg13g2/vrc_core/base/1_2_yosys.v $@
	cp $(@D)/orfs/reports/ihp-sg13g2/vrc_core/base/synth_stat.txt $(@D)/synth_stat.txt

$(CORE_DIR)/2_floorplan.odb: $(CORE_DIR)/synth.v \
		$(call content,core-floorplan,$(COMMON) flow/stitch.tcl flow/ties.tcl flow/vrc_core/settings.tcl flow/vrc_core/floorplan.tcl $(CORE_SDC)) \
		$(PIPE_VIEWS)/vrc_pipe.lef $(PIPE_VIEWS)/vrc_pipe_slow.lib $(PIPE_VIEWS)/vrc_pipe_fast.lib
	$(CORE_ENV) $(TIME) $(OPENROAD) flow/vrc_core/floorplan.tcl 2>&1 | tee $(CORE_DIR)/2_floorplan.log

$(CORE_DIR)/2_scan.odb: $(CORE_DIR)/2_floorplan.odb $(call content,core-scan,flow/scan.tcl $(COMMON) $(CORE_SDC))
	$(CORE_ENV) $(TIME) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(CORE_DIR)/2_scan.log

$(CORE_DIR)/2_pdn.odb: $(CORE_DIR)/2_scan.odb $(call content,core-pdn,flow/vrc_core/pdn.tcl flow/vrc_core/settings.tcl $(COMMON))
	$(CORE_ENV) $(TIME) $(OPENROAD) flow/vrc_core/pdn.tcl 2>&1 | tee $(CORE_DIR)/2_pdn.log

$(CORE_DIR)/3_gplace.odb: $(CORE_DIR)/2_pdn.odb $(call content,core-gplace,flow/global_place.tcl flow/stitch.tcl flow/vrc_core/settings.tcl $(COMMON))
	$(CORE_ENV) $(TIME) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(CORE_DIR)/3_gplace.log

$(CORE_DIR)/3_ties.odb: $(CORE_DIR)/3_gplace.odb $(call content,core-ties,flow/tie_merge.tcl flow/ties.tcl flow/vrc_core/settings.tcl $(COMMON))
	$(CORE_ENV) $(TIME) $(OPENROAD) flow/tie_merge.tcl 2>&1 | tee $(CORE_DIR)/3_ties.log

$(CORE_DIR)/3_place.odb: $(CORE_DIR)/3_ties.odb $(call content,core-place,flow/detail_place.tcl flow/vrc_core/settings.tcl $(COMMON))
	$(CORE_ENV) $(TIME) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(CORE_DIR)/3_place.log

# The clock tree starts only from a placement that already holds every 10 um
# slice of the arms within the plain-channel limit, which verify-channels
# judges again on the final layout
$(CORE_DIR)/3_place_channels.log: $(CORE_DIR)/3_place.odb $(call content,core-place-channels,verify/channels.tcl)
	ODB=$< LIMIT=$(VERIFY_CHANNEL_UM) SLICE=$(VERIFY_CHANNEL_SLICE_UM) $(OPENROAD) verify/channels.tcl 2>&1 | tee $@

.PHONY: synth-core floorplan-core scan-core pdn-core gplace-core ties-core place-core
synth-core: $(CORE_DIR)/synth.v
floorplan-core: $(CORE_DIR)/2_floorplan.odb
scan-core: $(CORE_DIR)/2_scan.odb
pdn-core: $(CORE_DIR)/2_pdn.odb
gplace-core: $(CORE_DIR)/3_gplace.odb
ties-core: $(CORE_DIR)/3_ties.odb
place-core: $(CORE_DIR)/3_place.odb

# Floorplan and scan targets on the placed levels
check-pipe: $(PIPE_DIR)/3_place.odb scripts/check_floorplan.tcl
	DESIGN=vrc_pipe ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(PIPE_DIR)/check_floorplan.log

check-core: $(CORE_DIR)/3_place.odb scripts/check_floorplan.tcl
	DESIGN=vrc_core ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CORE_DIR)/check_floorplan.log

# The floorplan check shown refusing a placed partition with an overloaded tie
.PHONY: check-cases-pipe
check-cases-pipe: $(PIPE_DIR)/3_place.odb scripts/check_floorplan.tcl scripts/check_floorplan_cases.sh
	scripts/check_floorplan_cases.sh vrc_pipe 2>&1 | tee $(PIPE_DIR)/check_cases.log

# Congestion map of a globally routed level (an estimate beside the router's overflow figures)
runs/%_groute_congestion.png: $(REPO)/build/%/5_groute.odb scripts/congestion_dump.tcl scripts/congestion_image.py
	DESIGN=$* ODB=$< DUMP=$(REPO)/build/$*/congestion.txt $(OPENROAD) scripts/congestion_dump.tcl
	python3 scripts/congestion_image.py $(REPO)/build/$*/congestion.txt $@ --pixels $(if $(filter vrc_core,$*),2,4)

# Placed cells by class on the final layout
.PHONY: cell-classes-pipe cell-classes-core
cell-classes-pipe cell-classes-core:
	ODB=$(REPO)/build/vrc_$(@:cell-classes-%=%)/final.odb $(OPENROAD) scripts/cell_classes.tcl 2>&1 | grep -E '^(cells|FAIL)'

# Tie cells by class at each saved stage
.PHONY: tie-counts-pipe tie-counts-core
TIE_STAGES := 2_floorplan 2_scan 3_gplace 3_ties 3_place 4_cts 5_groute 5_route 5_eco 5_eco2 final
tie-counts-pipe tie-counts-core:
	@level=vrc_$(@:tie-counts-%=%); dir=$(REPO)/build/$$level; found=0; for stage in $(TIE_STAGES); do \
		if [ -f $$dir/$$stage.odb ]; then found=1; \
			DESIGN=$$level BUILD_DIR=$$dir STAGE=$$stage $(OPENROAD) scripts/tie_counts.tcl 2>&1 | grep -E '^(ties|FAIL)|: ties ' || exit 1; \
		else echo "$$stage: not built"; fi; \
	done; [ $$found = 1 ] || { echo "FAIL: no stage database in $$dir"; exit 1; }

# Hold cells by endpoint class at the tree stage, after global route and on the final layout, with one
# list a class and stage. HOLD_DIR reads another build's databases, such as a release's.
.PHONY: hold-classes-pipe
HOLD_STAGES := 4_cts 5_groute final
HOLD_DIR ?= $(PIPE_DIR)
HOLD_LISTS ?= $(PIPE_DIR)/hold_classes
hold-classes-pipe:
	@found=0; for stage in $(HOLD_STAGES); do \
		if [ -f $(HOLD_DIR)/$$stage.odb ]; then found=1; \
			ODB=$(HOLD_DIR)/$$stage.odb LISTS=$(HOLD_LISTS)/$$stage $(OPENROAD) scripts/hold_classes.tcl 2>&1 | grep -E '^(hold|FAIL)' || exit 1; \
		else echo "$$stage: not built"; fi; \
	done; [ $$found = 1 ] || { echo "FAIL: no stage database in $(HOLD_DIR)"; exit 1; }

# Layout pictures
images: image-pipe image-core
.PHONY: image-pipe image-core
image-pipe: runs/vrc_pipe_place.png
image-core: runs/vrc_core_place.png

runs/%_place.png: $(REPO)/build/%/3_place.odb $(call content,layout-image,scripts/layout_dump.tcl scripts/layout_image.py)
	ODB=$< DUMP=$(REPO)/build/$*/layout.txt $(OPENROAD) scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(REPO)/build/$*/layout.txt $@ --width 800

# Pictures of the final layouts
.PHONY: images-final
images-final: runs/vrc_pipe_final.png runs/vrc_core_final.png

runs/%_final.png: $(REPO)/build/%/final.odb $(call content,layout-image,scripts/layout_dump.tcl scripts/layout_image.py)
	ODB=$< DUMP=$(REPO)/build/$*/layout_final.txt $(OPENROAD) scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(REPO)/build/$*/layout_final.txt $@ --width 800

clean-pipe:
	rm -rf $(PIPE_DIR)
clean-core:
	rm -rf $(CORE_DIR)

# Global-route overflow estimate of a placed level, not a flow stage
.PHONY: congestion-pipe congestion-core
congestion-pipe: $(PIPE_DIR)/3_place.odb flow/congestion.tcl
	$(PIPE_ENV) $(TIME) $(OPENROAD) flow/congestion.tcl 2>&1 | tee $(PIPE_DIR)/congestion.log
congestion-core: $(CORE_DIR)/3_place.odb flow/congestion.tcl
	$(CORE_ENV) $(TIME) $(OPENROAD) flow/congestion.tcl 2>&1 | tee $(CORE_DIR)/congestion.log

# Back end of the partition, from the placed database on
-include flow/backend.mk

# Project checks beyond sign-off
-include verify/verify.mk

# Back end of the top level
-include flow/backend_core.mk

# Metal-only change on each level's final database
-include flow/metal.mk

# Every level to GDS, the sign-off command on each level at each speed grade, then the project's own checks at
# each grade. SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release applies the release bars.
#
# Both grades judge the one layout. Once the partition is built, its two sign-offs run one after the other beside
# the top's back end, each grade's partition before its top (the top counts that run's verdict and power), then
# the two tops, then the two grades' checks side by side. Sign-offs of one level run in turn, since a recording
# run rewrites runs/signoff.csv. Each part runs even when an earlier one fails, and the target fails at the end.
SIGNOFF_GRADES := 120 125
grade_config = $(1)$(if $(filter 125,$(2)),_125)

.PHONY: signoff $(foreach level,pipe core,$(foreach grade,$(SIGNOFF_GRADES),signoff-$(level)-$(grade))) \
	signoff-pipe signoff-core own-checks-125
$(foreach grade,$(SIGNOFF_GRADES),signoff-pipe-$(grade)): signoff-pipe-%: backend-pipe
	@mkdir -p build/signoff
	signoff run signoff/$(call grade_config,vrc_pipe,$*).toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 \
		| tee build/signoff/$(call grade_config,vrc_pipe,$*).log

$(foreach grade,$(SIGNOFF_GRADES),signoff-core-$(grade)): signoff-core-%: backend-core
	@mkdir -p build/signoff
	signoff run signoff/$(call grade_config,vrc_core,$*).toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 \
		| tee build/signoff/$(call grade_config,vrc_core,$*).log

signoff-pipe: signoff-pipe-120
signoff-core: signoff-core-120

own-checks-125:
	$(MAKE) own-checks VERIFY_GRADE=125

# Run the named entries side by side, each a list of targets joined by + and run in turn, and fail if any failed
define side_by_side
	pids=""; for targets in $(1); do \
		{ failed=0; for target in $${targets//+/ }; do $(MAKE) $$target || failed=1; done; exit $$failed; } & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done
endef

signoff:
	@status=0; \
	$(MAKE) backend-pipe || status=1; \
	$(call side_by_side,signoff-pipe-120+signoff-pipe-125 backend-core); \
	$(call side_by_side,signoff-core-120+signoff-core-125); \
	$(call side_by_side,own-checks own-checks-125); \
	echo "make signoff: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

# Hand-off views of the top and of the partition as its hard macro, with a
# manifest of their sources, corners and checksums
HANDOFF_DIR := $(REPO)/build/handoff

.PHONY: handoff
handoff: $(PIPE_DIR)/views.done views-core $(CORE_DIR)/final.gds scripts/handoff.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON_EXE) scripts/handoff.py --out $(HANDOFF_DIR) --constraints $(REPO)/constraints \
		vrc_core=$(CORE_DIR) vrc_pipe=$(PIPE_DIR) 2>&1 | tee $(HANDOFF_DIR)/handoff.log
