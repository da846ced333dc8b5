# Hand-off views of both revisions
#
# Each revision gets a folder under build/views: the abstract LEF and pin order, plain SDC of each
# mode, a Liberty model of each corner, copies of the GDS, DEF, netlist and SPEF, and the timing
# and drop reports of its last full sign-off run. B0's folder also holds the ECO note and the list
# of touched cells.

VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_CORNERS := ss ff
VIEW_MODES := func shift
VIEW_REVISIONS := a0 b0
STAMP_FILES_views = flow/views.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(B0_SDC)

view_results_a0 = $(FLOW_RESULTS)
view_results_b0 = $(B0_RESULTS)
view_extra_sdc_a0 =
view_extra_sdc_b0 = $(B0_SDC)
view_signoff_a0 = $(BUILD_DIR)/signoff/cxl_link
view_signoff_b0 = $(BUILD_DIR)/signoff/cxl_link_b0
view_documents_a0 =
view_documents_b0 = doc/eco_b0.rst $(B0_RESULTS)/b0_cells.tsv

# Sign-off's reports that travel with each revision
VIEW_REPORTS := report.json ir/VDD.log ir/VSS.log \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,SS FF TT, \
        $(addprefix timing/$(mode)/$(corner)/,setup.rpt hold.rpt max_slew.rpt max_capacitance.rpt)))

# Run one view session: $(1) revision, $(2) kind, $(3) its setting, $(4) log name
define view_session
	@mkdir -p $(VIEWS_DIR)/$(1)
	VIEWS_DIR=$(VIEWS_DIR)/$(1) FLOW_RESULTS=$(view_results_$(1)) VIEW_EXTRA_SDC='$(view_extra_sdc_$(1))' VIEW_KIND=$(2) $(3) \
	    $(PNR) -threads $(FLOW_THREADS) flow/views.tcl > $(VIEWS_DIR)/$(1)/$(4).log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/$(1)/$(4).log; exit 1; }
endef

define view_rules
$(1)_VIEW_ABSTRACT := $(addprefix $(VIEWS_DIR)/$(1)/,cxl_link.lef cxl_link.pins.tsv)
$(1)_VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/cxl_link_$(mode).sdc)
$(1)_VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/cxl_link_$(corner).lib)
$(1)_VIEW_COPIES := $(addprefix $(VIEWS_DIR)/$(1)/cxl_link,.gds .def .v .spef)
$(1)_VIEW_REPORTS := $(addprefix $(VIEWS_DIR)/$(1)/reports/,$(VIEW_REPORTS))
$(1)_VIEW_DOCUMENTS := $(addprefix $(VIEWS_DIR)/$(1)/,$(notdir $(view_documents_$(1))))

$$($(1)_VIEW_ABSTRACT) &: $(view_results_$(1))/6_final.odb $(call stamp,views)
	@rm -f $$($(1)_VIEW_ABSTRACT)
	$$(call view_session,$(1),abstract,,abstract)
	@for view in $$($(1)_VIEW_ABSTRACT); do test -s $$$$view || { echo "views: no $$$$view"; exit 1; }; done

$(VIEWS_DIR)/$(1)/cxl_link_%.sdc: $(view_results_$(1))/6_final.odb $(call stamp,views)
	@rm -f $$@
	$$(call view_session,$(1),sdc,VIEW_MODE=$$*,sdc_$$*)
	@test -s $$@

$(VIEWS_DIR)/$(1)/cxl_link_%.lib: $(view_results_$(1))/6_final.odb $(call stamp,views)
	@rm -f $$@
	$$(call view_session,$(1),liberty,VIEW_CORNER=$$*,liberty_$$*)
	@test -s $$@

$(VIEWS_DIR)/$(1)/cxl_link.%: $(view_results_$(1))/6_final.%
	@mkdir -p $$(@D)
	cp $$< $$@

# A report that the last sign-off run did not leave, or that is older than the layout, fails the
# target.
$(VIEWS_DIR)/$(1)/reports/%: $(view_signoff_$(1))/% $(view_results_$(1))/6_final.def
	@test $$< -nt $(view_results_$(1))/6_final.def || { echo "views: $$< is older than the layout"; exit 1; }
	@mkdir -p $$(@D)
	cp $$< $$@

$(view_signoff_$(1))/%:
	@echo "views: $$@ is missing; run the full sign-off of $(1) first"; exit 1

$(if $(view_documents_$(1)),$$($(1)_VIEW_DOCUMENTS): $(VIEWS_DIR)/$(1)/%: $(view_documents_$(1))
	@mkdir -p $$(@D)
	cp $$(filter %/$$*,$$^) $$@)

.PHONY: views-$(1)
views-$(1): $$($(1)_VIEW_ABSTRACT) $$($(1)_VIEW_SDC) $$($(1)_VIEW_MODELS) $$($(1)_VIEW_COPIES) \
    $$($(1)_VIEW_REPORTS) $$($(1)_VIEW_DOCUMENTS)
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_rules,$(revision))))

.PHONY: views
views: $(addprefix views-,$(VIEW_REVISIONS))
