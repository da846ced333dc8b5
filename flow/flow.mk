# Layout stages, from the synthesized netlist to the final layout
#
# PNR runs a layout script and exits, and FLOW_HOOKS names a folder of optional hook scripts;
# tools/tools.mk sets both. Each stage depends on a content stamp of its own scripts and inputs
# (the top Makefile's stamp rule), and on the database of the stage before it by date. A fresh
# checkout next to an old build/ therefore redoes only the stages whose inputs changed.

PNR ?= openroad -no_init -exit
PICTURE ?= openroad -no_init -exit
FLOW_THREADS ?= 8
FLOW_RESULTS ?= $(BUILD_DIR)/flow
FLOW_NETLIST ?= $(BUILD_DIR)/synth/cxl_link.synth.v
FLOW_SDC ?= constraints/cxl_link_func.sdc
FLOW_SHIFT_SDC ?= constraints/cxl_link_shift.sdc
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOOKS ?=
PYTHON ?= python3
KLAYOUT ?= klayout

export FLOW_THREADS FLOW_RESULTS FLOW_NETLIST FLOW_SDC FLOW_SHIFT_SDC FLOW_PLATFORM FLOW_HOOKS

PICTURE_WIDTH ?= 900
FLOW_SETUP := flow/setup.tcl

# Hook scripts that a stage sources, where they exist
flow_hooks = $(wildcard $(addprefix $(FLOW_HOOKS)/,$(1)))

# Content stamps of each stage's scripts and inputs
# FLOW_INPUTS names further files that every stage of a grade depends on: the make file that sets
# its margins and outline, and the constraint files that its own ones read.
FLOW_INPUTS ?=
STAMP_FILES_floorplan = flow/floorplan.tcl flow/scan.tcl $(FLOW_SETUP) $(FLOW_NETLIST) $(FLOW_SDC) $(call flow_hooks,wire_values.tcl) $(FLOW_INPUTS)
STAMP_FILES_pdn = flow/pdn.tcl $(FLOW_SETUP) $(call flow_hooks,wire_values.tcl) $(FLOW_INPUTS)
STAMP_FILES_place = flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_SETUP) $(call flow_hooks,wire_values.tcl place_report.tcl) $(FLOW_INPUTS)
STAMP_FILES_cts = flow/cts.tcl flow/timing.tcl $(FLOW_SETUP) $(FLOW_SHIFT_SDC) $(call flow_hooks,wire_values.tcl cts_options.tcl setup_options.tcl hold_options.tcl cts_report.tcl) $(FLOW_INPUTS)
STAMP_FILES_route = flow/route.tcl flow/timing.tcl $(FLOW_SETUP) $(FLOW_SHIFT_SDC) $(call flow_hooks,wire_values.tcl route_options.tcl hold_options.tcl route_report.tcl) $(FLOW_INPUTS)
STAMP_FILES_route_repair = flow/route_repair.tcl flow/timing.tcl $(FLOW_SETUP) $(FLOW_SHIFT_SDC) $(call flow_hooks,hold_options.tcl) $(FLOW_INPUTS)
STAMP_FILES_final = flow/final.tcl flow/timing.tcl $(FLOW_SETUP) $(call flow_hooks,wire_values.tcl final_report.tcl) $(FLOW_INPUTS)
STAMP_FILES_gds = flow/gds.py
STAMP_FILES_picture = flow/picture.tcl

# The netlist is built before its stamp is taken.
$(call stamp,floorplan): $(FLOW_NETLIST)

# Run one stage script: $(1) script, $(2) log name, then the outputs it must leave
define flow_stage
	@mkdir -p $(FLOW_RESULTS)
	@rm -f $(3)
	$(PNR) -threads $(FLOW_THREADS) $(1) > $(FLOW_RESULTS)/$(2).log 2>&1 || { tail -n 20 $(FLOW_RESULTS)/$(2).log; exit 1; }
	@for output in $(3); do test -f $$output || { echo "$(1) left no $$output"; exit 1; }; done
endef

# Floorplan and power grid
$(FLOW_RESULTS)/2_1_floorplan.odb: $(call stamp,floorplan)
	$(call flow_stage,flow/floorplan.tcl,2_1_floorplan,$@)

$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.def &: $(FLOW_RESULTS)/2_1_floorplan.odb $(call stamp,pdn)
	$(call flow_stage,flow/pdn.tcl,2_2_pdn,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.def)

# Placement
$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/scan_chains.tsv &: \
        $(FLOW_RESULTS)/2_floorplan.odb $(call stamp,place)
	$(call flow_stage,flow/place.tcl,3_place,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/scan_chains.tsv)
	@grep -h -e '^place:' -e '^wns' -e '^tns' -e 'Worstcase IR drop' $(FLOW_RESULTS)/3_place.log

# Clock tree and the repair after it
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call stamp,cts)
	$(call flow_stage,flow/cts.tcl,4_cts,$@)
	@grep -h -e '^cts:' $(FLOW_RESULTS)/4_cts.log

# Global and detailed routing
$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_route.odb &: $(FLOW_RESULTS)/4_cts.odb $(call stamp,route)
	$(call flow_stage,flow/route.tcl,5_route,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_route.odb)
	@grep -h -e '^global_route:' -e '^repaired:' -e '^route:' $(FLOW_RESULTS)/5_route.log

# Cells at the router's last markers moved and their nets routed again
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_route.odb $(call stamp,route_repair)
	$(call flow_stage,flow/route_repair.tcl,5_2_route_repair,$@)
	@grep -h -e '^route_repair:' $(FLOW_RESULTS)/5_2_route_repair.log

# Fill, final database, DEF and netlist
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v &: \
        $(FLOW_RESULTS)/5_2_route.odb $(call stamp,final)
	$(call flow_stage,flow/final.tcl,6_final,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v)
	@grep -h -e '^final:' -e '^skew' $(FLOW_RESULTS)/6_final.log

# GDS: the routed DEF merged with the cells' own layouts
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def $(call stamp,gds)
	@rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd platform=$(FLOW_PLATFORM) -rd def_file=$(FLOW_RESULTS)/6_final.def -rd gds_file=$@ \
	    > $(FLOW_RESULTS)/6_gds.log 2>&1 || { tail -n 20 $(FLOW_RESULTS)/6_gds.log; exit 1; }
	@test -f $@

$(FLOW_RESULTS)/3_place.png $(FLOW_RESULTS)/6_final.png: $(FLOW_RESULTS)/%.png: $(FLOW_RESULTS)/%.def $(call stamp,picture)
	@rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* PICTURE_WIDTH=$(PICTURE_WIDTH) $(PICTURE) -threads $(FLOW_THREADS) \
	    flow/picture.tcl > $(FLOW_RESULTS)/$*_picture.log 2>&1 || { tail -n 20 $(FLOW_RESULTS)/$*_picture.log; exit 1; }
	@test -f $@

# The README's picture is a small one of the final layout.
doc/layout.png: $(FLOW_RESULTS)/6_final.def $(call stamp,picture)
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_final.png PICTURE_WIDTH=480
	cp $(FLOW_RESULTS)/6_final.png $@

.PHONY: floorplan place cts route final gds picture check-floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_2_route.odb
final: $(FLOW_RESULTS)/6_final.def
gds: $(FLOW_RESULTS)/6_final.gds
picture: $(FLOW_RESULTS)/3_place.png doc/layout.png

check-floorplan: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/scan_chains.tsv
	$(PYTHON) scripts/check_floorplan.py --platform $(FLOW_PLATFORM) --results $(FLOW_RESULTS) --flow flow
