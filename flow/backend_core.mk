# Top-level back end, from the placed database to GDS and hand-off views
#
# Included by the Makefile, whose CORE_DIR, CORE_ENV, CORE_SDC, PIPE_DIR,
# PIPE_VIEWS, OPENROAD, TIME and PYTHON_EXE it uses. Point PIPE_VIEWS at the
# routed partition's views (build/vrc_pipe/views/final) once they exist.

PIPE_GDS ?= $(PIPE_DIR)/final.gds
CORE_VIEWS := $(CORE_DIR)/views
CORE_BACKEND := flow/common.tcl flow/timing.tcl flow/reset_tree.tcl flow/vrc_core/settings.tcl flow/vrc_core/backend.tcl flow/vrc_core/protect.tcl
CORE_PIPE_VIEWS = $(PIPE_VIEWS)/vrc_pipe.lef $(PIPE_VIEWS)/vrc_pipe_slow.lib $(PIPE_VIEWS)/vrc_pipe_fast.lib
CORE_VIEW_ENV = $(CORE_ENV) EXTRA_LIBS_TYP=$(PIPE_VIEWS)/vrc_pipe_typ.lib PIPE_VIEWS=$(PIPE_VIEWS)
CORE_MODEL := flow/vrc_core/views.tcl flow/vrc_core/flat_model.tcl flow/flat_load.tcl flow/timing_model.tcl \
	flow/spef_divider.awk

.PHONY: cts-core groute-core route-core eco-core final-core gds-core views-core backend-core
cts-core: $(CORE_DIR)/4_cts.odb
groute-core: $(CORE_DIR)/5_groute.odb
route-core: $(CORE_DIR)/5_route.odb
eco-core: $(CORE_DIR)/5_eco2.odb
final-core: $(CORE_DIR)/final.odb
gds-core: $(CORE_DIR)/final.gds
views-core: $(CORE_VIEWS)/vrc_core.lef $(CORE_VIEWS)/vrc_core_slow.lib $(CORE_VIEWS)/vrc_core_typ.lib $(CORE_VIEWS)/vrc_core_fast.lib \
	$(CORE_VIEWS)/vrc_core.pg.v
backend-core: gds-core views-core

# Clock tree balanced against the partitions' latency, repair, partition pin diodes
$(CORE_DIR)/4_cts.odb: $(CORE_DIR)/3_place.odb $(CORE_DIR)/3_place_channels.log \
		$(call content,core-cts,flow/vrc_core/cts.tcl flow/vrc_core/supply_reach.tcl $(CORE_BACKEND) $(CORE_SDC)) $(CORE_PIPE_VIEWS)
	$(CORE_ENV) $(TIME) $(OPENROAD) flow/vrc_core/cts.tcl 2>&1 | tee $(CORE_DIR)/4_cts.log

# Global route up to TopMetal1, repair on the routed estimate, partition pin and antenna diodes
$(CORE_DIR)/5_groute.odb: $(CORE_DIR)/4_cts.odb $(call content,core-groute,flow/vrc_core/global_route.tcl $(CORE_BACKEND) $(CORE_SDC))
	$(CORE_ENV) $(TIME) $(OPENROAD) flow/vrc_core/global_route.tcl 2>&1 | tee $(CORE_DIR)/5_groute.log

# Fill and detailed route
$(CORE_DIR)/5_route.odb: $(CORE_DIR)/5_groute.odb $(call content,core-route,flow/route.tcl $(SPLIT_WIRES) $(CORE_BACKEND))
	$(CORE_ENV) $(TIME) $(OPENROAD) flow/route.tcl 2>&1 | tee $(CORE_DIR)/5_route.log

# Post-route repair on the extracted layout
$(CORE_DIR)/5_eco.odb: $(CORE_DIR)/5_route.odb $(call content,core-eco,flow/eco.tcl flow/route.tcl $(SPLIT_WIRES) $(CORE_BACKEND) $(CORE_SDC))
	$(CORE_ENV) ECO_EXTRACT=1 $(TIME) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(CORE_DIR)/5_eco.log

# A round that only resizes, on the first round's extracted layout, as in the
# partition's back end
$(CORE_DIR)/5_eco2.odb: $(CORE_DIR)/5_eco.odb $(call content,core-eco2,flow/eco.tcl $(SPLIT_WIRES) $(CORE_BACKEND) $(CORE_SDC))
	$(CORE_ENV) ECO_SOURCE=5_eco ECO_TARGET=5_eco2 ECO_SIZING_ONLY=1 $(TIME) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(CORE_DIR)/5_eco2.log

# Final database, netlist, parasitics and extracted timing
$(CORE_DIR)/6_final.odb: $(CORE_DIR)/5_eco2.odb $(call content,core-finish,flow/finish.tcl $(SPLIT_WIRES) $(CORE_BACKEND) $(CORE_SDC))
	$(CORE_ENV) FINAL_SOURCE=$< $(TIME) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(CORE_DIR)/6_final.log

# The database that sign-off reads, once the partition pins are seen protected
$(CORE_DIR)/final.odb: $(CORE_DIR)/6_final.odb $(call content,core-final,flow/vrc_core/final.tcl $(CORE_BACKEND))
	$(CORE_ENV) $(TIME) $(OPENROAD) flow/vrc_core/final.tcl 2>&1 | tee $(CORE_DIR)/final.log

# GDS with the cells' and the partition's layouts merged. The kit's SRAM
# layouts hold empty bit-cell placeholders, which may stay empty.
$(CORE_DIR)/final.gds: $(CORE_DIR)/final.odb $(PIPE_GDS) $(PIPE_VIEWS)/vrc_pipe.lef \
		$(call content,core-gds,flow/vrc_core/gds.py verify/gds_cells.py)
	$(TIME) $(PYTHON_EXE) flow/vrc_core/gds.py --def $(CORE_DIR)/final.def --lef $(PIPE_VIEWS)/vrc_pipe.lef \
		--gds $(PIPE_GDS) --allow-empty 'RM_IHPSG13_\dP_BITKIT_.*' --out $@ 2>&1 | tee $(CORE_DIR)/final_gds.log
	$(PYTHON_EXE) verify/gds_cells.py $@ --top vrc_core $(addprefix --reference ,$(SRAM_GDS)) 2>&1 | tee -a $(CORE_DIR)/final_gds.log

# Hand-off views, one corner a session
$(CORE_VIEWS)/vrc_core.lef $(CORE_VIEWS)/vrc_core_slow.lib &: $(CORE_DIR)/final.odb $(PIPE_DIR)/views.done \
		$(call content,core-views,$(CORE_MODEL) $(CORE_BACKEND))
	$(CORE_VIEW_ENV) CORNER=slow $(TIME) $(OPENROAD) flow/vrc_core/views.tcl 2>&1 | tee $(CORE_DIR)/views_slow.log

$(CORE_VIEWS)/vrc_core_typ.lib $(CORE_VIEWS)/vrc_core_fast.lib: $(CORE_VIEWS)/vrc_core_%.lib: $(CORE_DIR)/final.odb $(PIPE_DIR)/views.done \
		$(call content,core-views,$(CORE_MODEL) $(CORE_BACKEND))
	$(CORE_VIEW_ENV) CORNER=$* $(TIME) $(OPENROAD) flow/vrc_core/views.tcl 2>&1 | tee $(CORE_DIR)/views_$*.log

# Netlist with supply pins for LVS
$(CORE_VIEWS)/vrc_core.pg.v: $(CORE_DIR)/final.odb $(call content,pg-netlist,flow/pg_netlist.tcl flow/common.tcl)
	$(CORE_ENV) $(TIME) $(OPENROAD) flow/pg_netlist.tcl 2>&1 | tee $(CORE_DIR)/pg_netlist.log

# Frame register read at each stage, with the clock arrivals at its launch and capture registers
.PHONY: frame-read-core
frame-read-core: $(CORE_DIR)/final.odb scripts/frame_read_stages.tcl
	for stage in 4_cts 5_groute 5_route 6_final; do \
		$(CORE_ENV) STAGE=$$stage $(OPENROAD) scripts/frame_read_stages.tcl 2>&1 | grep '^frame read' || exit 1; \
	done | tee $(CORE_DIR)/frame_read_stages.txt
