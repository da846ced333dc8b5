# B0 stepping: the hold and transition ECO on A0's routed database, and its sign-off
#
# The ECO reads A0's final database and writes B0's beside it, so make rebuilds A0 first
# wherever A0's own inputs changed.

B0_RESULTS ?= $(BUILD_DIR)/b0
B0_START ?= $(FLOW_RESULTS)/6_final.odb
B0_SDC ?= constraints/cxl_link_b0.sdc
B0_SIGNOFF_CONFIG := signoff/cxl_link_b0.toml
B0_SIGNOFF_FLAGS ?= --record -j 8

# Spare cells: the mix of one cluster, and the clusters
B0_SPARE_MIX := eco/spares.tsv
B0_SPARE_CLUSTERS := 44

# A0's parasitics as sign-off extracts them
# The router's own extraction gives a port net the same capacitance as sign-off's but spreads it
# along the wire, and it read the AXI outputs' transitions up to 25 ps faster. The ECO therefore
# times A0 on sign-off's extraction.
B0_A0_SIGNOFF = $(B0_RESULTS)/a0_signoff
B0_PARASITICS = $(B0_A0_SIGNOFF)/parasitics/SS.spef

$(B0_PARASITICS): $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(B0_RESULTS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only parasitics --out $(B0_A0_SIGNOFF) > $(B0_RESULTS)/a0_signoff.log 2>&1 \
	    || { tail -n 20 $(B0_RESULTS)/a0_signoff.log; exit 1; }
	@test -f $@

STAMP_FILES_b0 = eco/b0.tcl $(B0_SPARE_MIX) $(B0_SDC) $(FLOW_SETUP) flow/timing.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
    $(call flow_hooks,wire_values.tcl)

# ECO, fill, final database, DEF, netlist and extracted parasitics
$(B0_RESULTS)/6_final.odb $(B0_RESULTS)/6_final.def $(B0_RESULTS)/6_final.v $(B0_RESULTS)/6_final.spef &: \
        $(B0_START) $(B0_PARASITICS) $(call stamp,b0)
	@mkdir -p $(B0_RESULTS)
	@rm -f $(B0_RESULTS)/6_final.*
	B0_START=$(B0_START) B0_SDC=$(B0_SDC) B0_PARASITICS=$(B0_PARASITICS) B0_SPARE_CLUSTERS=$(B0_SPARE_CLUSTERS) FLOW_RESULTS=$(B0_RESULTS) $(PNR) -threads $(FLOW_THREADS) eco/b0.tcl \
	    > $(B0_RESULTS)/b0.log 2>&1 || { tail -n 20 $(B0_RESULTS)/b0.log; exit 1; }
	@for output in 6_final.odb 6_final.def 6_final.v 6_final.spef; do \
	    test -f $(B0_RESULTS)/$$output || { echo "eco/b0.tcl left no $$output"; exit 1; }; done
	@grep -h -E '^(a0|b0): [^ ]' $(B0_RESULTS)/b0.log

# GDS, merged as A0's
$(B0_RESULTS)/6_final.gds: $(B0_RESULTS)/6_final.def $(call stamp,gds)
	@rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd platform=$(FLOW_PLATFORM) -rd def_file=$(B0_RESULTS)/6_final.def -rd gds_file=$@ \
	    > $(B0_RESULTS)/6_gds.log 2>&1 || { tail -n 20 $(B0_RESULTS)/6_gds.log; exit 1; }
	@test -f $@

# Placement picture of B0, beside the routed one
STAMP_FILES_placement_picture = flow/placement_picture.py

doc/placement_b0.png: $(B0_RESULTS)/6_final.def $(call stamp,placement_picture)
	@rm -f $@
	$(KLAYOUT) -zz -r flow/placement_picture.py -rd platform=$(FLOW_PLATFORM) -rd def_file=$(B0_RESULTS)/6_final.def \
	    -rd image_file=$@ -rd width=$(PICTURE_WIDTH) > $(B0_RESULTS)/placement_picture.log 2>&1 \
	    || { tail -n 20 $(B0_RESULTS)/placement_picture.log; exit 1; }
	@test -f $@
	@grep -h -e 'spare' -e 'wrote' $(B0_RESULTS)/placement_picture.log

.PHONY: b0 signoff-b0 picture-b0
b0: $(B0_RESULTS)/6_final.gds
picture-b0: doc/placement_b0.png

# Sign-off of B0 at its own limits
# The frozen check compares B0 with A0's final DEF, and the equivalence check with A0's final
# netlist.
signoff-b0: $(B0_RESULTS)/6_final.def $(B0_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v
	$(SIGNOFF) run $(B0_SIGNOFF_CONFIG) $(B0_SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/cxl_link_b0

# B1 stepping: the counter freeze wired from B0's spare cells in metal only, and its sign-off
#
# The ECO reads B0's final database and writes B1's beside it. B1 keeps B0's constraints.

B1_RESULTS ?= $(BUILD_DIR)/b1
B1_START ?= $(B0_RESULTS)/6_final.odb
B1_SDC ?= $(B0_SDC)
B1_PATCH := eco/b1_patch.tsv
B1_SIGNOFF_CONFIG := signoff/cxl_link_b1.toml
B1_SIGNOFF_FLAGS ?= --record -j 8

STAMP_FILES_b1 = eco/b1.tcl $(B1_PATCH) $(B1_SDC) $(FLOW_SETUP) flow/timing.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
    $(call flow_hooks,wire_values.tcl)

# ECO, final database, DEF, netlist, extracted parasitics and the lists of the change
$(B1_RESULTS)/6_final.odb $(B1_RESULTS)/6_final.def $(B1_RESULTS)/6_final.v $(B1_RESULTS)/6_final.spef \
        $(B1_RESULTS)/b1_spares.tsv $(B1_RESULTS)/b1_pins_moved.tsv $(B1_RESULTS)/b1_nets.tsv &: $(B1_START) $(call stamp,b1)
	@mkdir -p $(B1_RESULTS)
	@rm -f $(B1_RESULTS)/6_final.* $(B1_RESULTS)/b1_*.tsv
	B1_START=$(B1_START) B1_SDC=$(B1_SDC) B1_PATCH=$(B1_PATCH) FLOW_RESULTS=$(B1_RESULTS) $(PNR) -threads $(FLOW_THREADS) eco/b1.tcl \
	    > $(B1_RESULTS)/b1.log 2>&1 || { tail -n 20 $(B1_RESULTS)/b1.log; exit 1; }
	@for output in 6_final.odb 6_final.def 6_final.v 6_final.spef b1_spares.tsv b1_pins_moved.tsv b1_nets.tsv; do \
	    test -f $(B1_RESULTS)/$$output || { echo "eco/b1.tcl left no $$output"; exit 1; }; done
	@grep -h -E '^(b0|b1): (slack|took|moved|[0-9])' $(B1_RESULTS)/b1.log

# GDS, merged as A0's
$(B1_RESULTS)/6_final.gds: $(B1_RESULTS)/6_final.def $(call stamp,gds)
	@rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd platform=$(FLOW_PLATFORM) -rd def_file=$(B1_RESULTS)/6_final.def -rd gds_file=$@ \
	    > $(B1_RESULTS)/6_gds.log 2>&1 || { tail -n 20 $(B1_RESULTS)/6_gds.log; exit 1; }
	@test -f $@

# Placement pictures of B1: the whole block, and the part that holds the change
B1_CHANGE_WINDOW := 60,140,150,190

doc/placement_b1.png: $(B1_RESULTS)/6_final.def $(B1_RESULTS)/b1_spares.tsv $(B1_RESULTS)/b1_nets.tsv \
        $(call stamp,placement_picture)
	@rm -f $@
	$(KLAYOUT) -zz -r flow/placement_picture.py -rd platform=$(FLOW_PLATFORM) -rd def_file=$(B1_RESULTS)/6_final.def \
	    -rd spares_taken=$(B1_RESULTS)/b1_spares.tsv -rd changed_nets=$(B1_RESULTS)/b1_nets.tsv \
	    -rd image_file=$@ -rd width=$(PICTURE_WIDTH) > $(B1_RESULTS)/placement_picture.log 2>&1 \
	    || { tail -n 20 $(B1_RESULTS)/placement_picture.log; exit 1; }
	@test -f $@

doc/placement_b1_change.png: $(B1_RESULTS)/6_final.def $(B1_RESULTS)/b1_spares.tsv $(B1_RESULTS)/b1_nets.tsv \
        $(call stamp,placement_picture)
	@rm -f $@
	$(KLAYOUT) -zz -r flow/placement_picture.py -rd platform=$(FLOW_PLATFORM) -rd def_file=$(B1_RESULTS)/6_final.def \
	    -rd spares_taken=$(B1_RESULTS)/b1_spares.tsv -rd changed_nets=$(B1_RESULTS)/b1_nets.tsv \
	    -rd window=$(B1_CHANGE_WINDOW) -rd image_file=$@ -rd width=$(PICTURE_WIDTH) \
	    > $(B1_RESULTS)/placement_picture_change.log 2>&1 || { tail -n 20 $(B1_RESULTS)/placement_picture_change.log; exit 1; }
	@test -f $@
	@grep -h -e 'taken' -e 'changed nets' -e 'wrote' $(B1_RESULTS)/placement_picture_change.log

.PHONY: b1 signoff-b1 picture-b1
b1: $(B1_RESULTS)/6_final.gds $(B1_SYNTH_NETLIST)
picture-b1: doc/placement_b1.png doc/placement_b1_change.png

# Sign-off of B1 at its own limits
# The frozen check compares B1 with B0's final DEF, and the equivalence check with B1's RTL,
# resynthesized.
signoff-b1: $(B1_RESULTS)/6_final.def $(B1_RESULTS)/6_final.gds $(B1_SYNTH_NETLIST) $(B0_RESULTS)/6_final.def
	$(SIGNOFF) run $(B1_SIGNOFF_CONFIG) $(B1_SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/cxl_link_b1
