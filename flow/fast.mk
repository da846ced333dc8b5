# 1.25 GHz grade: the whole flow on B1's RTL at the grade's own constraints, in build/fast
#
# The grade runs the same stage rules as A0 in a make of its own, with its own netlist, constraints,
# results and content stamps. Its outline is A0's, so that it drops into the same place.

FAST_RESULTS ?= $(BUILD_DIR)/fast
FAST_SIGNOFF_CONFIG := signoff/cxl_link_fast.toml
FAST_SIGNOFF_FLAGS ?= --record -j 8
FAST_RTL_LIST := rtl/files_b1.f
FAST_SDC := constraints/cxl_link_fast_func.sdc
FAST_SHIFT_SDC := constraints/cxl_link_fast_shift.sdc
FAST_DIE_AREA := 0 0 177.66 266.49

# Transitions are repaired 10% under the grade's 90 ps limit, and hold to 3 ps beyond its 10 ps of
# uncertainty (setup.tcl gives A0's margins and their reasons).
FAST_SLEW_MARGIN := 10
FAST_HOLD_MARGIN := 3

# The root buffers of reg_clk are fixed once legal (flow/cts.tcl gives the reason).
FAST_FIX_CLOCK_ROOT := 1

# Setup repair with ideal clocks only sizes cells, and the one after the clock tree sizes first
# (flow/place.tcl and flow/cts.tcl give the reasons). Sizing first on the global routes as well
# (FLOW_GRT_SIZING_FIRST, flow/route.tcl) took 96 um2 of buffers out, but that layout failed
# sign-off's 90 ps transition limit on one north port wire (103 ps on an 85 um run of M3, where the
# router's timer read 70 ps), so it stays off (run record "1.25 GHz grade, area and power recovery").
FAST_PLACE_SIZING_ONLY := 1
FAST_CTS_SIZING_FIRST := 1
FAST_GRT_SIZING_FIRST := 0

# Where sizing after the clock tree leaves an endpoint short, the repair that follows changes a few
# cells at a time (the setup_options hook). Without it, five endpoints 1.9 ps short drew 13,390
# inserted and 7,143 removed buffers, and the grade ended at 75,435 standard cells.
FAST_SETUP_FEW_CELLS := 1

# Hold repair takes the kit's delay cells too, and pads only the endpoints that miss its margin
# (flow/cts.tcl and the hold_options hook give the reasons).
FAST_HOLD_DELAY_CELLS := 1
FAST_HOLD_MISSED_ONLY := 1

# Without the padding, hold is repaired once more on the extracted wires of the routed layout
# (flow/route_repair.tcl).
FAST_ROUTED_HOLD_REPAIR := 1

# Clock tree buffers keep 10 um from the core's west and east edges (flow/cts.tcl gives the reason).
FAST_CLOCK_EDGE_KEEPOUT := 10

# Spare cells in B0's clusters and mix, placed with the logic (flow/spares.tcl)
FAST_SPARE_CLUSTERS := 44
FAST_SPARE_MIX := eco/spares.tsv

# The settings above go to the stages as environment variables. They are also written to a file,
# rewritten only when a value changes, which every stage's content stamp covers together with the
# constraint files that the grade's own ones read.
FAST_SETTINGS := FLOW_DIE_AREA='$(FAST_DIE_AREA)' FLOW_SLEW_MARGIN=$(FAST_SLEW_MARGIN) \
    FLOW_HOLD_MARGIN=$(FAST_HOLD_MARGIN) FLOW_FIX_CLOCK_ROOT=$(FAST_FIX_CLOCK_ROOT) \
    FLOW_PLACE_SIZING_ONLY=$(FAST_PLACE_SIZING_ONLY) FLOW_CTS_SIZING_FIRST=$(FAST_CTS_SIZING_FIRST) \
    FLOW_GRT_SIZING_FIRST=$(FAST_GRT_SIZING_FIRST) FLOW_SETUP_FEW_CELLS=$(FAST_SETUP_FEW_CELLS) \
    FLOW_HOLD_DELAY_CELLS=$(FAST_HOLD_DELAY_CELLS) \
    FLOW_HOLD_MISSED_ONLY=$(FAST_HOLD_MISSED_ONLY) FLOW_ROUTED_HOLD_REPAIR=$(FAST_ROUTED_HOLD_REPAIR) \
    FLOW_CLOCK_EDGE_KEEPOUT=$(FAST_CLOCK_EDGE_KEEPOUT) \
    FLOW_SPARE_CLUSTERS=$(FAST_SPARE_CLUSTERS) \
    FLOW_SPARE_MIX=$(FAST_SPARE_MIX)
FAST_SETTINGS_FILE := $(FAST_RESULTS)/settings.txt
FAST_INPUTS := $(FAST_SETTINGS_FILE) constraints/cxl_link_func.sdc constraints/cxl_link_shift.sdc \
    constraints/cxl_link_b0.sdc $(FAST_SPARE_MIX)

$(FAST_SETTINGS_FILE): FORCE
	@mkdir -p $(@D)
	@echo "$(FAST_SETTINGS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FAST_VARIABLES := FLOW_RESULTS=$(FAST_RESULTS) STAMPS=$(FAST_RESULTS)/stamps FLOW_INPUTS='$(FAST_INPUTS)' \
    SYNTH_DIR=$(FAST_RESULTS)/synth RTL_LIST=$(FAST_RTL_LIST) SYNTH_SDC=$(FAST_SDC) \
    FLOW_NETLIST=$(FAST_RESULTS)/synth/cxl_link.synth.v FLOW_SDC=$(FAST_SDC) FLOW_SHIFT_SDC=$(FAST_SHIFT_SDC) \
    $(FAST_SETTINGS) CHECKS_DIR=$(BUILD_DIR)/checks/fast
fast_make = $(MAKE) --no-print-directory $(FAST_VARIABLES)

.PHONY: synth-fast place-fast fast signoff-fast equiv-place-fast signoff-early-fast check-floorplan-fast signoff-function-fast
synth-fast: $(FAST_SETTINGS_FILE)
	+$(fast_make) synth

place-fast: $(FAST_SETTINGS_FILE)
	+$(fast_make) place

# The checks that CI runs on the grade's placed design, as on A0's
# Equivalence leaves out the spare cells by their names, and no other cell of the logic.
equiv-place-fast: $(FAST_SETTINGS_FILE)
	+$(fast_make) equiv EQUIV_NETLIST=$(FAST_RESULTS)/3_place.v EQUIV_NAME=place-fast EQUIV_REMOVE_PORTS=scan_out \
	    EQUIV_IGNORED_CELLS='TAPCELL* FILLER* DECAP* spare_*'

signoff-early-fast: $(FAST_SETTINGS_FILE)
	+$(fast_make) $(FAST_RESULTS)/3_place.def
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) --early $(FAST_RESULTS)/3_place.def --out $(BUILD_DIR)/signoff/early-fast

check-floorplan-fast: $(FAST_SETTINGS_FILE)
	+$(fast_make) check-floorplan

# The grade's RTL and bench are B1's. CI runs coverage and mutants of that pair in B1's function checks,
# at B1's clock period, and the grade's full sign-off runs them at its own.
signoff-function-fast:
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/function-fast

fast: $(FAST_SETTINGS_FILE)
	+$(fast_make) gds

# Sign-off of the grade at its own limits
signoff-fast: fast
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) $(FAST_SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/cxl_link_fast

# Pictures of the grade beside A0's: the routed layout and the placement by kind of cell
doc/layout_fast.png: $(FAST_RESULTS)/6_final.def $(call stamp,picture) $(FAST_SETTINGS_FILE)
	+$(fast_make) $(FAST_RESULTS)/6_final.png PICTURE_WIDTH=480
	cp $(FAST_RESULTS)/6_final.png $@

doc/placement_fast.png: $(FAST_RESULTS)/6_final.def $(call stamp,placement_picture)
	@rm -f $@
	$(KLAYOUT) -zz -r flow/placement_picture.py -rd platform=$(FLOW_PLATFORM) -rd def_file=$(FAST_RESULTS)/6_final.def \
	    -rd image_file=$@ -rd width=$(PICTURE_WIDTH) > $(FAST_RESULTS)/placement_picture.log 2>&1 \
	    || { tail -n 20 $(FAST_RESULTS)/placement_picture.log; exit 1; }
	@test -f $@

.PHONY: picture-fast
picture-fast: doc/layout_fast.png doc/placement_fast.png
