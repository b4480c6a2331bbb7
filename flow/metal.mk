# Metal-only change on each level's final database
#
# Included by the Makefile after the back ends, whose PIPE_*, CORE_*,
# OPENROAD, TIME, KLAYOUT and stream settings it uses. The start databases
# are the release's, left as they are; each level's change is written to a
# folder of its own under build/metal.

METAL_DIR := $(REPO)/build/metal
METAL_PIPE_DIR := $(METAL_DIR)/vrc_pipe
METAL_CORE_DIR := $(METAL_DIR)/vrc_core
METAL_PIPE_START ?= $(PIPE_DIR)/final.odb
METAL_CORE_START ?= $(CORE_DIR)/final.odb
METAL_PIPE_PATCH ?= eco/vrc_pipe_trial.patch
METAL_CORE_PATCH ?= eco/vrc_core_trial.patch
METAL_STAGE := flow/metal_eco.tcl
METAL_INPUTS := $(METAL_STAGE) $(SPLIT_WIRES)

.PHONY: metal-trial-pipe metal-trial-core metal-trial
metal-trial: metal-trial-pipe metal-trial-core
metal-trial-pipe: $(METAL_PIPE_DIR)/final.gds $(METAL_PIPE_DIR)/views.done
metal-trial-core: $(METAL_CORE_DIR)/final.gds $(METAL_CORE_DIR)/views.done

# Partition: patch, reroute, GDS and views
$(METAL_PIPE_DIR)/final.odb: $(METAL_PIPE_START) $(call content,metal-pipe,$(METAL_PIPE_PATCH) $(METAL_INPUTS) $(PIPE_BACKEND) $(PIPE_SDC))
	@mkdir -p $(@D)
	$(PIPE_ENV) BUILD_DIR=$(@D) METAL_START=$(METAL_PIPE_START) METAL_PATCH=$(abspath $(METAL_PIPE_PATCH)) \
		$(TIME) $(OPENROAD) $(METAL_STAGE) 2>&1 | tee $(@D)/metal.log

$(METAL_PIPE_DIR)/final.gds: $(METAL_PIPE_DIR)/final.odb $(PIPE_DIR)/srams.gds $(call content,gds-cells,verify/gds_cells.py)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(IHP_PLATFORM)/sg13g2.lyt \
		--output $(@D)/klayout.lyt --lef-files $(PIPE_STREAM_LEFS) --reference-dir $(@D) \
		--map-files $(IHP_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_.*' $(TIME) $(KLAYOUT) -zz -rd design_name=vrc_pipe \
		-rd in_def=$(@D)/final.def -rd in_files="$(PIPE_STREAM_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/final_gds.log
	$(PYTHON_EXE) verify/gds_cells.py $@ --top vrc_pipe $(addprefix --reference ,$(SRAM_GDS)) 2>&1 | tee -a $(@D)/final_gds.log

$(METAL_PIPE_DIR)/views_%.done: $(METAL_PIPE_DIR)/final.odb $(call content,pipe-views,flow/views.tcl flow/timing_model.tcl flow/reset_shift.tcl constraints/vrc_pipe.shift.sdc $(PIPE_BACKEND) $(PIPE_SDC))
	$(PIPE_ENV) BUILD_DIR=$(@D) CORNER=$* $(TIME) $(OPENROAD) flow/views.tcl 2>&1 | tee $(@D)/views_$*.log
	touch $@

$(METAL_PIPE_DIR)/views.done: $(METAL_PIPE_DIR)/views_slow.done $(METAL_PIPE_DIR)/views_typ.done \
		$(METAL_PIPE_DIR)/views_fast.done $(METAL_PIPE_DIR)/final.gds $(call content,metal-pg-netlist,flow/pg_netlist.tcl)
	$(PIPE_ENV) BUILD_DIR=$(@D) $(TIME) $(OPENROAD) flow/pg_netlist.tcl 2>&1 | tee $(@D)/pg_netlist.log
	cp $(@D)/final.gds $(@D)/views/vrc_pipe.gds
	touch $@

# Top level, on the release's partition views
$(METAL_CORE_DIR)/final.odb: $(METAL_CORE_START) $(call content,metal-core,$(METAL_CORE_PATCH) $(METAL_INPUTS) $(CORE_BACKEND) $(CORE_SDC))
	@mkdir -p $(@D)
	$(CORE_ENV) BUILD_DIR=$(@D) METAL_START=$(METAL_CORE_START) METAL_PATCH=$(abspath $(METAL_CORE_PATCH)) \
		$(TIME) $(OPENROAD) $(METAL_STAGE) 2>&1 | tee $(@D)/metal.log

$(METAL_CORE_DIR)/final.gds: $(METAL_CORE_DIR)/final.odb $(PIPE_GDS) $(PIPE_VIEWS)/vrc_pipe.lef \
		$(call content,core-gds,flow/vrc_core/gds.py verify/gds_cells.py)
	$(TIME) $(PYTHON_EXE) flow/vrc_core/gds.py --def $(@D)/final.def --lef $(PIPE_VIEWS)/vrc_pipe.lef \
		--gds $(PIPE_GDS) --allow-empty 'RM_IHPSG13_\dP_BITKIT_.*' --out $@ 2>&1 | tee $(@D)/final_gds.log
	$(PYTHON_EXE) verify/gds_cells.py $@ --top vrc_core $(addprefix --reference ,$(SRAM_GDS)) 2>&1 | tee -a $(@D)/final_gds.log

$(METAL_CORE_DIR)/views_slow.done $(METAL_CORE_DIR)/views_typ.done $(METAL_CORE_DIR)/views_fast.done: \
		$(METAL_CORE_DIR)/views_%.done: $(METAL_CORE_DIR)/final.odb $(PIPE_DIR)/views.done $(call content,core-views,$(CORE_MODEL) $(CORE_BACKEND))
	$(CORE_VIEW_ENV) BUILD_DIR=$(@D) CORNER=$* $(TIME) $(OPENROAD) flow/vrc_core/views.tcl 2>&1 | tee $(@D)/views_$*.log
	touch $@

$(METAL_CORE_DIR)/views.done: $(METAL_CORE_DIR)/views_slow.done $(METAL_CORE_DIR)/views_typ.done \
		$(METAL_CORE_DIR)/views_fast.done $(call content,metal-pg-netlist,flow/pg_netlist.tcl)
	$(CORE_ENV) BUILD_DIR=$(@D) $(TIME) $(OPENROAD) flow/pg_netlist.tcl 2>&1 | tee $(@D)/pg_netlist.log
	touch $@
