# Project checks beyond sign-off

SHELL := /bin/bash
VERIFY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VERIFY_DIR := $(VERIFY_ROOT)/verify
include $(VERIFY_ROOT)/flow/stamps.mk

# Check the final layout, or with VERIFY_STAGE=place the placed databases and
# their netlists, where flat timing has no parasitics and no clock tree
VERIFY_STAGE ?= final

# Speed grade: 120 (the specification's 120 MHz) or 125 (the 125 MHz grade). A grade's checks time the layout at
# its main clock period, read that grade's sign-off runs and write to a folder of their own. Both grades judge
# the one layout, so the 125 MHz grade runs only the checks that read timing or power (VERIFY_GRADE_CHECKS).
VERIFY_GRADE ?= 120
ifeq ($(VERIFY_GRADE),120)
VERIFY_CLK_PERIOD := 8.333
VERIFY_GRADE_SUFFIX :=
else ifeq ($(VERIFY_GRADE),125)
VERIFY_CLK_PERIOD := 8.0
VERIFY_GRADE_SUFFIX := _125
else
$(error VERIFY_GRADE must be 120 or 125)
endif

VERIFY_BUILD := $(VERIFY_ROOT)/build/verify/$(VERIFY_STAGE)$(VERIFY_GRADE_SUFFIX)
VERIFY_PYTHON ?= $(or $(PYTHON_EXE),python3)
VERIFY_OPENROAD := timeout 1800 openroad -exit -no_splash
SIGNOFF_PIPE_OUT ?= $(VERIFY_ROOT)/build/signoff/vrc_pipe$(VERIFY_GRADE_SUFFIX)
SIGNOFF_CORE_OUT ?= $(VERIFY_ROOT)/build/signoff/vrc_core$(VERIFY_GRADE_SUFFIX)

# Databases and synthesized netlists, as the sign-off configurations name them
verify_file = $(VERIFY_ROOT)/$(or $(shell $(VERIFY_PYTHON) -c 'import string, tomllib; config = tomllib.load(open("$(VERIFY_ROOT)/signoff/$(1).toml", "rb")); print(string.Template(config["files"]["$(2)"]).substitute(config.get("vars", {})))'),$(error signoff/$(1).toml names no [files] $(2)))
ifeq ($(VERIFY_STAGE),final)
VERIFY_PIPE_ODB := $(call verify_file,vrc_pipe,odb)
VERIFY_CORE_ODB := $(call verify_file,vrc_core,odb)
else ifeq ($(VERIFY_STAGE),place)
VERIFY_PIPE_ODB := $(VERIFY_ROOT)/build/vrc_pipe/3_place.odb
VERIFY_CORE_ODB := $(VERIFY_ROOT)/build/vrc_core/3_place.odb
else
$(error VERIFY_STAGE must be final or place)
endif
VERIFY_PIPE_SYNTH := $(call verify_file,vrc_pipe,synth)
VERIFY_CORE_SYNTH := $(call verify_file,vrc_core,synth)

# Cell models from the kit's Liberty, for the netlist simulations. Their flops
# assign with nonblocking statements, whereas the kit's own Verilog models lose
# bits behind a clock tree in Icarus, where every buffer has no delay.
VERIFY_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VERIFY_CELLS := $(VERIFY_ROOT)/build/verify/cells/sg13g2_stdcell.v

$(VERIFY_CELLS): $(VERIFY_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Netlists of the stage's databases
VERIFY_PIPE_NETLIST := $(VERIFY_BUILD)/netlists/vrc_pipe.v
VERIFY_CORE_NETLIST := $(VERIFY_BUILD)/netlists/vrc_core.v

$(VERIFY_PIPE_NETLIST): $(VERIFY_PIPE_ODB) $(call content,verify-netlist,$(VERIFY_DIR)/write_netlist.tcl)
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(VERIFY_OPENROAD) $(VERIFY_DIR)/write_netlist.tcl

$(VERIFY_CORE_NETLIST): $(VERIFY_CORE_ODB) $(call content,verify-netlist,$(VERIFY_DIR)/write_netlist.tcl)
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(VERIFY_OPENROAD) $(VERIFY_DIR)/write_netlist.tcl

VERIFY_NETLISTS := $(VERIFY_PIPE_NETLIST) $(VERIFY_CORE_NETLIST)

# Targets: row utilization 56% within three points, plain channels 50 um at most
VERIFY_UTILIZATION_PCT ?= 56
VERIFY_UTILIZATION_TOLERANCE ?= 3
VERIFY_CHANNEL_UM ?= 50
VERIFY_CHANNEL_SLICE_UM ?= 10
VERIFY_IR_MAPS ?= $(VERIFY_BUILD)/ir_maps

# Report.json and ir folder of each level's sign-off before a grid change,
# kept for the before maps. Where a kept copy is missing, only the current
# run is drawn, as after, unless the folder was named on the command line.
VERIFY_IR_BEFORE_PIPE ?= $(VERIFY_ROOT)/build/keep/signoff/vrc_pipe
VERIFY_IR_BEFORE_CORE ?= $(VERIFY_ROOT)/build/keep/signoff/vrc_core
verify_ir_before = $(if $(filter default file,$(origin $(1))),--kept,--before) $($(1))

# Fail where the constraints set no clock-path slew limit, on the final layout
VERIFY_SLEW_OPTION ?= $(if $(filter final,$(VERIFY_STAGE)),--require)

.PHONY: verify-scan verify-xprop verify-flat-sta verify-ir-sum verify-ir-maps verify-ir-taps verify-util verify-channels \
	verify-ring verify-clock-slew verify-clock-slew-refuses verify-macro-timing verify-ring-wires verify-bist verify-ir-overlay \
	verify-gds-cells verify-scan-data verify-scan-data-refuses own-checks

verify-scan: $(VERIFY_PIPE_ODB) $(VERIFY_CORE_ODB) $(VERIFY_CELLS)
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; $(VERIFY_DIR)/scan_shift.sh $(VERIFY_PIPE_ODB) $(VERIFY_CORE_ODB) $(VERIFY_CELLS) \
		$(VERIFY_BUILD)/scan 2>&1 | tee $(VERIFY_BUILD)/scan.log

verify-xprop: $(VERIFY_NETLISTS) $(VERIFY_CELLS)
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; { $(VERIFY_DIR)/xprop.sh $(VERIFY_BUILD)/xprop rtl && \
		$(VERIFY_DIR)/xprop.sh $(VERIFY_BUILD)/xprop synth $(VERIFY_CORE_SYNTH) $(VERIFY_PIPE_SYNTH) $(VERIFY_CELLS) && \
		$(VERIFY_DIR)/xprop.sh $(VERIFY_BUILD)/xprop $(VERIFY_STAGE) $(VERIFY_CORE_NETLIST) $(VERIFY_PIPE_NETLIST) $(VERIFY_CELLS); } \
		2>&1 | tee $(VERIFY_BUILD)/xprop.log

ifeq ($(VERIFY_STAGE),final)
VERIFY_LEVELS := $(SIGNOFF_PIPE_OUT) $(SIGNOFF_CORE_OUT)
else
VERIFY_LEVELS := $(VERIFY_NETLISTS)
endif

verify-flat-sta: $(if $(filter place,$(VERIFY_STAGE)),$(VERIFY_NETLISTS))
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; $(VERIFY_DIR)/flat_sta.sh $(VERIFY_BUILD)/flat_sta $(VERIFY_STAGE) $(VERIFY_LEVELS) \
		2>&1 | tee $(VERIFY_BUILD)/flat_sta.log

# Scan data unobservable with scan_en low, the proof behind the setup false path
# from scan_in in func and bist, on the partition alone and on the flat top
verify-scan-data: $(VERIFY_NETLISTS)
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; for level in vrc_pipe vrc_core; do \
		CORNER=slow LEVEL=$$level PIPE_NETLIST=$(VERIFY_PIPE_NETLIST) CORE_NETLIST=$(VERIFY_CORE_NETLIST) \
			timeout 600 sta -no_splash -exit $(VERIFY_DIR)/scan_data.tcl || exit 1; \
	done 2>&1 | tee $(VERIFY_BUILD)/scan_data.log

# Show the proof refusing a netlist whose scan data leaks into a D pin and
# whose scan enable is inverted
verify-scan-data-refuses:
	@mkdir -p $(VERIFY_ROOT)/build/verify
	set -o pipefail; CORNER=slow LEVEL=vrc_pipe PIPE_NETLIST=$(VERIFY_ROOT)/tests/cases/scan_data_bad.v \
		timeout 600 sta -no_splash -exit $(VERIFY_DIR)/scan_data.tcl 2>&1 | tee $(VERIFY_ROOT)/build/verify/scan_data_bad.log; \
	grep -q '^FAIL: 4 scan data paths are observable' $(VERIFY_ROOT)/build/verify/scan_data_bad.log \
		|| { echo "FAIL: the scan data proof did not refuse tests/cases/scan_data_bad.v as expected"; exit 1; }; \
	echo "PASS: the scan data proof refuses tests/cases/scan_data_bad.v"

verify-ir-sum:
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; $(VERIFY_PYTHON) $(VERIFY_DIR)/ir_sum.py --pipe $(SIGNOFF_PIPE_OUT) --core $(SIGNOFF_CORE_OUT) \
		2>&1 | tee $(VERIFY_BUILD)/ir_sum.log

verify-ir-maps:
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; { $(VERIFY_PYTHON) $(VERIFY_DIR)/ir_map.py $(SIGNOFF_PIPE_OUT) $(VERIFY_ROOT)/signoff/vrc_pipe.limits.toml \
		$(VERIFY_IR_MAPS) $(call verify_ir_before,VERIFY_IR_BEFORE_PIPE) && \
		$(VERIFY_PYTHON) $(VERIFY_DIR)/ir_map.py $(SIGNOFF_CORE_OUT) $(VERIFY_ROOT)/signoff/vrc_core.limits.toml \
		$(VERIFY_IR_MAPS) $(call verify_ir_before,VERIFY_IR_BEFORE_CORE); } 2>&1 | tee $(VERIFY_BUILD)/ir_maps.log

# Tap currents of both levels, which must add up to each level's power over its supply
verify-ir-taps:
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; $(VERIFY_PYTHON) $(VERIFY_DIR)/ir_taps.py $(SIGNOFF_PIPE_OUT) $(SIGNOFF_CORE_OUT) \
		--out $(VERIFY_BUILD)/ir_taps.rst 2>&1 | tee $(VERIFY_BUILD)/ir_taps.log

verify-util: $(VERIFY_PIPE_ODB)
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; ODB=$< TARGET=$(VERIFY_UTILIZATION_PCT) TOLERANCE=$(VERIFY_UTILIZATION_TOLERANCE) \
		$(VERIFY_OPENROAD) $(VERIFY_DIR)/row_util.tcl 2>&1 | tee $(VERIFY_BUILD)/util.log

verify-channels: $(VERIFY_CORE_ODB)
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; ODB=$< LIMIT=$(VERIFY_CHANNEL_UM) SLICE=$(VERIFY_CHANNEL_SLICE_UM) \
		$(VERIFY_OPENROAD) $(VERIFY_DIR)/channels.tcl 2>&1 | tee $(VERIFY_BUILD)/channels.log

verify-ring: $(VERIFY_NETLISTS)
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; CORNER=slow PIPE_NETLIST=$(VERIFY_PIPE_NETLIST) CORE_NETLIST=$(VERIFY_CORE_NETLIST) \
		SDC=$(VERIFY_ROOT)/constraints/vrc_core.func.sdc timeout 1800 sta -no_splash -exit $(VERIFY_DIR)/ring_latency.tcl \
		2>&1 | tee $(VERIFY_BUILD)/ring.log

verify-clock-slew: $(if $(filter place,$(VERIFY_STAGE)),$(VERIFY_NETLISTS))
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; $(VERIFY_DIR)/clock_slew.sh $(VERIFY_BUILD)/clock_slew $(VERIFY_STAGE) $(VERIFY_LEVELS) \
		$(VERIFY_SLEW_OPTION) 2>&1 | tee $(VERIFY_BUILD)/clock_slew.log

# The slew check run on constraints without a limit, without one in a single
# mode, and with a limit that every tree exceeds, each of which it must refuse
verify-clock-slew-refuses: $(if $(filter place,$(VERIFY_STAGE)),$(VERIFY_NETLISTS))
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; $(VERIFY_DIR)/clock_slew_refuses.sh $(VERIFY_BUILD)/clock_slew_refuses $(VERIFY_STAGE) $(VERIFY_LEVELS) \
		2>&1 | tee $(VERIFY_BUILD)/clock_slew_refuses.log

# Macro pins after the clock tree: clock advance, input setup and hold and the
# read path, in func and bist at both corners, one corner a session
VERIFY_MACRO_MODES ?= func bist
VERIFY_PIPE_SPEF = $(dir $(VERIFY_PIPE_ODB))6_final_$(1).spef

verify-macro-timing: $(VERIFY_PIPE_ODB)
	@[ "$(VERIFY_STAGE)" = final ] || { echo "FAIL: macro timing needs the routed partition and its parasitics"; exit 1; }
	@mkdir -p $(VERIFY_BUILD)/macro_timing
	@rm -f $(VERIFY_BUILD)/macro_timing/*.log
	set -o pipefail; failed=""; \
	for mode in $(VERIFY_MACRO_MODES); do \
		for corner in slow fast; do \
			ODB=$< SPEF=$(call VERIFY_PIPE_SPEF,$$corner) MODE=$$mode CORNER=$$corner \
				SDC=$(VERIFY_ROOT)/constraints/vrc_pipe.$$mode.sdc $(VERIFY_OPENROAD) $(VERIFY_DIR)/macro_timing.tcl \
				2>&1 | tee $(VERIFY_BUILD)/macro_timing/$$mode.$$corner.log || failed="$$failed $$mode/$$corner"; \
		done; \
	done; \
	grep -h '^macro: RESULT' $(VERIFY_BUILD)/macro_timing/*.log; \
	if [ -n "$$failed" ]; then echo "FAIL: macro pin timing fails in$$failed"; exit 1; fi

# Ring ports: routed wire and distance from each pin to its register, held to
# the 200 um pin band in front of the partition's east edge
VERIFY_RING_WIRE_UM ?= 200

verify-ring-wires: $(VERIFY_PIPE_ODB)
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; ODB=$< LIMIT_UM=$(VERIFY_RING_WIRE_UM) $(VERIFY_OPENROAD) $(VERIFY_DIR)/ring_wires.tcl \
		2>&1 | tee $(VERIFY_BUILD)/ring_wires.log

# Netlist BIST run with assertions at every macro port
verify-bist: $(VERIFY_PIPE_NETLIST) $(VERIFY_CELLS)
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; $(VERIFY_DIR)/bist_netlist.sh $(VERIFY_BUILD)/bist $(VERIFY_PIPE_NETLIST) $(VERIFY_CELLS) \
		2>&1 | tee $(VERIFY_BUILD)/bist.log

# Top IR drop with and without the TopMetal1 overlay straps, one on every
# partition supply pin shape. Sign-off counts each partition with the power of
# its own run on the same GDS, so the partition's sign-off must run first.
VERIFY_OVERLAY_STRAPS ?= 240

verify-ir-overlay: $(VERIFY_CORE_ODB)
	@[ "$(VERIFY_STAGE)" = final ] || { echo "FAIL: the overlay comparison needs the routed top and its workload power"; exit 1; }
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; JOBS=4 PYTHON_EXE=$(VERIFY_PYTHON) $(VERIFY_DIR)/ir_overlay.sh $(VERIFY_BUILD)/ir_overlay $< \
		$(VERIFY_OVERLAY_STRAPS) 2>&1 | tee $(VERIFY_BUILD)/ir_overlay.log

# Cell definitions of both levels' GDS: each name once, one top cell, and
# every SRAM flattening to the kit's own layout
VERIFY_PIPE_GDS := $(call verify_file,vrc_pipe,gds)
VERIFY_CORE_GDS := $(call verify_file,vrc_core,gds)
VERIFY_SRAM_GDS := $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

verify-gds-cells:
	@mkdir -p $(VERIFY_BUILD)
	@rm -f $(VERIFY_BUILD)/gds_cells.log
	set -o pipefail; failed=""; \
	for level in vrc_pipe:$(VERIFY_PIPE_GDS) vrc_core:$(VERIFY_CORE_GDS); do \
		$(VERIFY_PYTHON) $(VERIFY_DIR)/gds_cells.py $${level#*:} --top $${level%%:*} $(addprefix --reference ,$(VERIFY_SRAM_GDS)) \
			2>&1 | tee -a $(VERIFY_BUILD)/gds_cells.log || failed="$$failed $${level%%:*}"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: GDS cells of$$failed"; exit 1; fi

# Run every check, go on past a failure, and fail at the end if any failed
VERIFY_CHECKS := verify-scan verify-scan-data verify-xprop verify-flat-sta verify-ir-sum verify-ir-maps verify-ir-taps verify-util verify-channels \
	verify-ring verify-clock-slew verify-clock-slew-refuses verify-macro-timing verify-ring-wires verify-bist verify-ir-overlay \
	verify-gds-cells

# Checks that read timing or power, which each speed grade runs
VERIFY_GRADE_CHECKS := verify-flat-sta verify-ir-sum verify-ir-maps verify-ir-taps verify-ring verify-clock-slew \
	verify-macro-timing verify-top-views verify-views-flat verify-decap
VERIFY_RUN_CHECKS = $(if $(VERIFY_GRADE_SUFFIX),$(filter $(VERIFY_GRADE_CHECKS),$(VERIFY_CHECKS)),$(VERIFY_CHECKS))

own-checks:
	@failed=""; \
	for check in $(VERIFY_RUN_CHECKS); do \
		echo "own-checks: $$check ($(VERIFY_STAGE), $(VERIFY_GRADE) MHz)"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS, $(words $(VERIFY_RUN_CHECKS)) checks at $(VERIFY_GRADE) MHz"

# The top's Liberty views against flat timing of the final layout at the
# top's ports, at every corner, and the same check refusing a missing, a
# truncated and an optimistic view
VERIFY_CORE_VIEWS ?= $(VERIFY_ROOT)/build/vrc_core/views

.PHONY: verify-top-views verify-top-views-refuses
verify-top-views:
	@[ "$(VERIFY_STAGE)" = final ] || { echo "FAIL: the top's views need both levels' final netlists and parasitics"; exit 1; }
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; $(VERIFY_DIR)/view_ports.sh $(VERIFY_BUILD)/view_ports $(VERIFY_CORE_VIEWS) $(SIGNOFF_PIPE_OUT) \
		$(SIGNOFF_CORE_OUT) 2>&1 | tee $(VERIFY_BUILD)/view_ports.log

verify-top-views-refuses:
	@[ "$(VERIFY_STAGE)" = final ] || { echo "FAIL: the top's views need both levels' final netlists and parasitics"; exit 1; }
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; $(VERIFY_DIR)/view_ports_refuses.sh $(VERIFY_BUILD)/view_ports_refuses $(VERIFY_CORE_VIEWS) \
		$(SIGNOFF_PIPE_OUT) $(SIGNOFF_CORE_OUT) 2>&1 | tee $(VERIFY_BUILD)/view_ports_refuses.log

VERIFY_CHECKS += verify-top-views verify-top-views-refuses

# The top's sign-off on the partition views against flat timing, port by
# port, in every mode at both corners: the views may read no more slack than
# flat timing, within 0.005 ns
VERIFY_PIPE_VIEWS ?= $(VERIFY_ROOT)/build/vrc_pipe/views

.PHONY: verify-views-flat
verify-views-flat:
	@[ "$(VERIFY_STAGE)" = final ] || { echo "FAIL: the comparison needs both levels' final netlists and parasitics"; exit 1; }
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; $(VERIFY_DIR)/views_flat.sh $(VERIFY_BUILD)/views_flat $(VERIFY_PIPE_VIEWS) $(SIGNOFF_PIPE_OUT) \
		$(SIGNOFF_CORE_OUT) 2>&1 | tee $(VERIFY_BUILD)/views_flat.log

VERIFY_CHECKS += verify-views-flat

# Spare clusters on both levels: every register within reach of a cluster,
# inputs on the cluster's ties, gates dont_touch, flops on their domain's
# tree and out of the chains; and the check refusing a layout with a cluster
# removed. Each level's clusters are listed for the hand-off guide.
VERIFY_SPARE_REACH_UM ?= 150

.PHONY: verify-spares verify-spares-refuses
verify-spares: $(VERIFY_PIPE_ODB) $(VERIFY_CORE_ODB)
	@mkdir -p $(VERIFY_BUILD)
	@rm -f $(VERIFY_BUILD)/spares.log
	set -o pipefail; failed=""; \
	for level in vrc_pipe:$(VERIFY_PIPE_ODB) vrc_core:$(VERIFY_CORE_ODB); do \
		ODB=$${level#*:} LIMIT=$(VERIFY_SPARE_REACH_UM) LIST=$(VERIFY_BUILD)/spares_$${level%%:*}.txt \
			$(VERIFY_OPENROAD) $(VERIFY_DIR)/spares.tcl 2>&1 | tee -a $(VERIFY_BUILD)/spares.log || failed="$$failed $${level%%:*}"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: spare clusters of$$failed"; exit 1; fi

verify-spares-refuses: $(VERIFY_PIPE_ODB)
	@mkdir -p $(VERIFY_BUILD)
	set -o pipefail; $(VERIFY_DIR)/spares_refuses.sh $(VERIFY_BUILD)/spares_refuses $< $(VERIFY_SPARE_REACH_UM) \
		2>&1 | tee $(VERIFY_BUILD)/spares_refuses.log

VERIFY_CHECKS += verify-spares verify-spares-refuses

# Decap per level, counted in the final databases, against the charge that
# each level draws per cycle at its sign-off power, with the cells'
# capacitance simulated on the kit's models. VERIFY_DECAP_LEVELS narrows the
# levels, as for a partition alone.
VERIFY_DECAP_LEVELS ?= vrc_pipe vrc_core
VERIFY_DECAP := $(VERIFY_BUILD)/decap
verify_level = $(if $(filter vrc_pipe,$(1)),$(VERIFY_PIPE_$(2)),$(VERIFY_CORE_$(2)))
SIGNOFF_vrc_pipe_OUT = $(SIGNOFF_PIPE_OUT)
SIGNOFF_vrc_core_OUT = $(SIGNOFF_CORE_OUT)

.PHONY: verify-decap
verify-decap: $(foreach level,$(VERIFY_DECAP_LEVELS),$(call verify_level,$(level),ODB))
	@mkdir -p $(VERIFY_DECAP)
	@rm -f $(VERIFY_DECAP)/*.txt $(VERIFY_DECAP)/decap.tsv
	set -o pipefail; { $(VERIFY_DIR)/decap_cap.sh $(VERIFY_DECAP) && \
		$(foreach level,$(VERIFY_DECAP_LEVELS),ODB=$(call verify_level,$(level),ODB) OUT=$(VERIFY_DECAP)/$(level).txt \
			$(VERIFY_OPENROAD) $(VERIFY_DIR)/decap_count.tcl &&) \
		$(VERIFY_PYTHON) $(VERIFY_DIR)/decap_figure.py --capacitance $(VERIFY_DECAP)/decap_cap.txt --out $(VERIFY_DECAP)/decap.tsv \
			$(foreach level,$(VERIFY_DECAP_LEVELS),--level $(VERIFY_DECAP)/$(level).txt $(SIGNOFF_$(level)_OUT) \
				$(VERIFY_ROOT)/signoff/$(level).limits.toml); } 2>&1 | tee $(VERIFY_BUILD)/decap.log

VERIFY_CHECKS += verify-decap

# Register port with the main reset asserted during an access, each cfg_clk register that the assertion moves
# at the next edge held there at its value without the assertion, and the same test refusing the port before
# the main-reset change. Both read the RTL alone, so they need no layout.
VERIFY_PORT_RESET := $(VERIFY_BUILD)/port_reset

.PHONY: verify-port-reset verify-port-reset-refuses
verify-port-reset:
	@mkdir -p $(VERIFY_PORT_RESET)
	set -o pipefail; $(VERIFY_DIR)/port_reset.sh $(VERIFY_PORT_RESET) rtl 2>&1 | tee $(VERIFY_PORT_RESET)/rtl.log

verify-port-reset-refuses:
	@mkdir -p $(VERIFY_PORT_RESET)
	set -o pipefail; $(VERIFY_DIR)/port_reset.sh $(VERIFY_PORT_RESET) premend 2>&1 | tee $(VERIFY_PORT_RESET)/premend.log

VERIFY_CHECKS += verify-port-reset verify-port-reset-refuses

# Register port read of ID with the main reset asserted just before the acknowledge edge and reaching only part of
# the cfg_rdata registers at that edge, and the same test refusing the port whose read data bits each sample the
# main reset
.PHONY: verify-port-rdata verify-port-rdata-refuses
verify-port-rdata:
	@mkdir -p $(VERIFY_PORT_RESET)
	set -o pipefail; $(VERIFY_DIR)/port_reset.sh $(VERIFY_PORT_RESET) rtl split 2>&1 | tee $(VERIFY_PORT_RESET)/rtl_split.log

verify-port-rdata-refuses:
	@mkdir -p $(VERIFY_PORT_RESET)
	set -o pipefail; $(VERIFY_DIR)/port_reset.sh $(VERIFY_PORT_RESET) bitwise split 2>&1 \
		| tee $(VERIFY_PORT_RESET)/bitwise_split.log

VERIFY_CHECKS += verify-port-rdata verify-port-rdata-refuses

# Every check's constraints at the grade's main clock period, whatever the caller's environment holds
$(VERIFY_CHECKS) own-checks: export VRC_CLK_PERIOD := $(VERIFY_CLK_PERIOD)
