# Partition back end, from the placed database to GDS and hand-off views
#
# Included by the Makefile, whose PIPE_DIR, PIPE_VIEWS, PIPE_ENV, PIPE_SDC,
# OPENROAD, TIME and PYTHON_EXE it uses.

KLAYOUT ?= klayout
SPLIT_WIRES := flow/split_wires.tcl flow/split_check.tcl
PIPE_BACKEND := flow/common.tcl flow/timing.tcl flow/reset_tree.tcl flow/vrc_pipe/settings.tcl flow/vrc_pipe/backend.tcl

.PHONY: cts-pipe groute-pipe route-pipe eco-pipe final-pipe gds-pipe views-pipe-final backend-pipe
cts-pipe: $(PIPE_DIR)/4_cts.odb
groute-pipe: $(PIPE_DIR)/5_groute.odb
route-pipe: $(PIPE_DIR)/5_route.odb
eco-pipe: $(PIPE_DIR)/5_eco2.odb
final-pipe: $(PIPE_DIR)/final.odb
gds-pipe: $(PIPE_DIR)/final.gds
views-pipe-final: $(PIPE_DIR)/views.done
backend-pipe: gds-pipe views-pipe-final

# Clock tree and post-tree repair
$(PIPE_DIR)/4_cts.odb: $(PIPE_DIR)/3_place.odb $(call content,pipe-cts,flow/cts.tcl flow/spares.tcl flow/reset_shift.tcl flow/reset_shift_report.tcl scripts/hold_classes.tcl constraints/vrc_pipe.shift.sdc $(PIPE_BACKEND) $(PIPE_SDC))
	$(PIPE_ENV) $(TIME) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(PIPE_DIR)/4_cts.log
	$(PIPE_ENV) $(OPENROAD) flow/reset_shift_report.tcl 2>&1 | tee $(PIPE_DIR)/4_cts_reset_shift.log

# Global route, repair on the routed estimate, antenna diodes
$(PIPE_DIR)/5_groute.odb: $(PIPE_DIR)/4_cts.odb $(call content,pipe-groute,flow/global_route.tcl $(PIPE_BACKEND) $(PIPE_SDC))
	$(PIPE_ENV) $(TIME) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(PIPE_DIR)/5_groute.log

# Fill and detailed route
$(PIPE_DIR)/5_route.odb: $(PIPE_DIR)/5_groute.odb $(call content,pipe-route,flow/route.tcl $(SPLIT_WIRES) $(PIPE_BACKEND))
	$(PIPE_ENV) $(TIME) $(OPENROAD) flow/route.tcl 2>&1 | tee $(PIPE_DIR)/5_route.log

# Post-route repair on the extracted layout, then a round that only resizes,
# on the first round's extracted layout: the first round's reroute can
# lengthen the wires of nearby paths (release 1.2 run: 0.47 ns on one
# compositor path)
$(PIPE_DIR)/5_eco.odb: $(PIPE_DIR)/5_route.odb $(call content,pipe-eco,flow/eco.tcl flow/route.tcl $(SPLIT_WIRES) $(PIPE_BACKEND) $(PIPE_SDC))
	$(PIPE_ENV) ECO_EXTRACT=1 $(TIME) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PIPE_DIR)/5_eco.log

$(PIPE_DIR)/5_eco2.odb: $(PIPE_DIR)/5_eco.odb $(call content,pipe-eco2,flow/eco.tcl $(SPLIT_WIRES) $(PIPE_BACKEND) $(PIPE_SDC))
	$(PIPE_ENV) ECO_SOURCE=5_eco ECO_TARGET=5_eco2 ECO_SIZING_ONLY=1 $(TIME) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PIPE_DIR)/5_eco2.log

# Final database, netlist, parasitics and extracted timing
$(PIPE_DIR)/6_final.odb: $(PIPE_DIR)/5_eco2.odb $(call content,pipe-finish,flow/finish.tcl $(SPLIT_WIRES) $(PIPE_BACKEND) $(PIPE_SDC))
	$(PIPE_ENV) FINAL_SOURCE=$< $(TIME) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(PIPE_DIR)/6_final.log

# The database that sign-off reads
$(PIPE_DIR)/final.odb: $(PIPE_DIR)/6_final.odb
	cp $(PIPE_DIR)/6_final.def $(PIPE_DIR)/final.def
	cp $< $@

# GDS with the kit's cells and the SRAMs merged, streamed with the platform's
# layer map. The technology file names its LEFs from the DEF's folder, or
# the vias are lost with a warning only.
PIPE_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_GDS := $(foreach m,$(PIPE_SRAMS),$(SRAM_REF)/gds/$(m).gds)
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PIPE_STREAM_LEFS := $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(PIPE_SRAMS),$(SRAM_REF)/lef/$(m).lef)
PIPE_STREAM_GDS := $(IHP_PLATFORM)/gds/sg13g2_stdcell.gds $(PIPE_DIR)/srams.gds

# The SRAM layouts in one library, each cell once. Streamed one by one, their
# shared sub-cells would be read into the same cells and hold every shape twice.
$(PIPE_DIR)/srams.gds: $(call content,sram-library,flow/sram_library.py) $(SRAM_GDS)
	@mkdir -p $(@D)
	$(TIME) $(PYTHON_EXE) flow/sram_library.py $(SRAM_GDS) --out $@ 2>&1 | tee $(PIPE_DIR)/srams.log

$(PIPE_DIR)/final.gds: $(PIPE_DIR)/final.odb $(PIPE_DIR)/srams.gds $(call content,gds-cells,verify/gds_cells.py)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(IHP_PLATFORM)/sg13g2.lyt \
		--output $(PIPE_DIR)/klayout.lyt --lef-files $(PIPE_STREAM_LEFS) --reference-dir $(PIPE_DIR) \
		--map-files $(IHP_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_.*' $(TIME) $(KLAYOUT) -zz -rd design_name=vrc_pipe \
		-rd in_def=$(PIPE_DIR)/final.def -rd in_files="$(PIPE_STREAM_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(PIPE_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PIPE_DIR)/final_gds.log
	$(PYTHON_EXE) verify/gds_cells.py $@ --top vrc_pipe $(addprefix --reference ,$(SRAM_GDS)) 2>&1 | tee -a $(PIPE_DIR)/final_gds.log

# Hand-off views in the views folder, one corner a session: Liberty and SPEF
# at each corner, and with the slow one the LEF abstract, netlist and SDC
$(PIPE_DIR)/views_%.done: $(PIPE_DIR)/final.odb $(call content,pipe-views,flow/views.tcl flow/timing_model.tcl flow/reset_shift.tcl constraints/vrc_pipe.shift.sdc $(PIPE_BACKEND) $(PIPE_SDC))
	$(PIPE_ENV) CORNER=$* $(TIME) $(OPENROAD) flow/views.tcl 2>&1 | tee $(PIPE_DIR)/views_$*.log
	touch $@

# Netlist with supply pins for LVS, in a session of its own so that the
# abstract and the Liberty, which the top's floorplan reads, stay as written
$(PIPE_VIEWS)/vrc_pipe.pg.v: $(PIPE_DIR)/final.odb $(call content,pg-netlist,flow/pg_netlist.tcl flow/common.tcl)
	$(PIPE_ENV) $(TIME) $(OPENROAD) flow/pg_netlist.tcl 2>&1 | tee $(PIPE_DIR)/pg_netlist.log

$(PIPE_DIR)/views.done: $(PIPE_DIR)/views_slow.done $(PIPE_DIR)/views_typ.done $(PIPE_DIR)/views_fast.done $(PIPE_DIR)/final.gds \
		$(PIPE_VIEWS)/vrc_pipe.pg.v
	cp $(PIPE_DIR)/final.gds $(PIPE_VIEWS)/vrc_pipe.gds
	touch $@
