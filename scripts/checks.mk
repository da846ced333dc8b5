# The project's own checks beside sign-off; tools/checks.mk runs the simulator and the router for them

CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHECK_CHAINS ?= $(FLOW_RESULTS)/scan_chains.tsv
CHECK_LAYOUT ?= $(FLOW_RESULTS)/6_final.odb

# The kit's models of its RVT cells, and the testbench's model of the SRAM
CELL_MODEL_DIR = $(FLOW_PLATFORM)/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
GATE_MODELS = $(CELL_MODELS) tb/fakeram_256x128.sv

# Benches of the scan shift and of unknown outputs after reset, written from the netlist
$(CHECKS_DIR)/scan/bench.sv: $(CHECK_NETLIST) $(CHECK_CHAINS) scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(@D)

$(CHECKS_DIR)/reset/bench.sv: $(CHECK_NETLIST) scripts/reset_x_check.py scripts/scan_shift.py
	$(PYTHON) scripts/reset_x_check.py --netlist $(CHECK_NETLIST) --out $(@D)

# Latency from the last sign-off run of the testbench
.PHONY: check-latency
check-latency:
	$(PYTHON) scripts/check_latency.py --spec doc/specification.rst --signoff $(BUILD_DIR)/signoff

# All four, each run even when an earlier one fails
CHECKS := check-scan check-reset check-targets check-latency

.PHONY: checks
checks:
	@failed=; \
	for check in $(CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "failed checks:$${failed:- none}"; \
	test -z "$$failed"

# B0 against A0 and the ECO's limits
# The measurement reads A0's constraints. B0's own file changes only the hold uncertainty and the
# transition limit, and the port-register skew does not depend on either.
B0_CHECKS_DIR := $(BUILD_DIR)/checks/b0

# Setup slack is compared between the two sign-off runs, which make signoff leaves in these folders.
A0_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/cxl_link/report.json
B0_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/cxl_link_b0/report.json

.PHONY: check-b0
check-b0: $(FLOW_RESULTS)/6_final.def $(B0_RESULTS)/6_final.def
	$(MAKE) --no-print-directory measure-targets CHECK_LAYOUT=$(B0_RESULTS)/6_final.odb CHECKS_DIR=$(B0_CHECKS_DIR)
	$(PYTHON) scripts/check_b0.py --a0 $(FLOW_RESULTS)/6_final.def --b0 $(B0_RESULTS)/6_final.def \
	    --figures $(B0_CHECKS_DIR)/targets/measure.log --platform $(FLOW_PLATFORM) \
	    --a0-signoff $(A0_SIGNOFF_REPORT) --b0-signoff $(B0_SIGNOFF_REPORT) \
	    --spare-mix $(B0_SPARE_MIX) --spare-clusters $(B0_SPARE_CLUSTERS)

# B1 against B0: the spares taken, the pins and nets moved, and the layers whose shapes differ
B1_RESULTS ?= $(BUILD_DIR)/b1
B1_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/cxl_link_b1/report.json

.PHONY: check-b1
check-b1: $(B0_RESULTS)/6_final.def $(B0_RESULTS)/6_final.gds $(B1_RESULTS)/6_final.def $(B1_RESULTS)/6_final.gds
	$(PYTHON) scripts/check_b1.py --b0 $(B0_RESULTS)/6_final.def --b1 $(B1_RESULTS)/6_final.def \
	    --b0-gds $(B0_RESULTS)/6_final.gds --b1-gds $(B1_RESULTS)/6_final.gds --platform $(FLOW_PLATFORM) \
	    --b0-signoff $(B0_SIGNOFF_REPORT) --b1-signoff $(B1_SIGNOFF_REPORT) \
	    --spares $(B1_RESULTS)/b1_spares.tsv --pins-moved $(B1_RESULTS)/b1_pins_moved.tsv

# B0's scan shift, reset check and comparison, each run even when an earlier one fails
# The ECO leaves the scan flops and their order alone, so B0's netlist is shifted along A0's chain file.
B0_CHECKS := check-scan check-reset check-b0

.PHONY: checks-b0
checks-b0:
	@failed=; \
	for check in $(B0_CHECKS); do \
	    echo "=== $$check (B0)"; \
	    $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(B0_RESULTS)/6_final.v CHECKS_DIR=$(B0_CHECKS_DIR) \
	        || failed="$$failed $$check"; \
	done; \
	echo "failed B0 checks:$${failed:- none}"; \
	test -z "$$failed"

# B1's scan shift, reset check and comparison with B0, each run even when an earlier one fails
# The metal-only change leaves the scan flops and their order alone, and its FREEZE register keeps
# SE and SI tied, so B1's netlist is shifted along A0's chain file as well.
B1_CHECKS_DIR := $(BUILD_DIR)/checks/b1
B1_CHECKS := check-scan check-reset check-b1

.PHONY: checks-b1
checks-b1:
	@failed=; \
	for check in $(B1_CHECKS); do \
	    echo "=== $$check (B1)"; \
	    $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(B1_RESULTS)/6_final.v CHECKS_DIR=$(B1_CHECKS_DIR) \
	        || failed="$$failed $$check"; \
	done; \
	echo "failed B1 checks:$${failed:- none}"; \
	test -z "$$failed"

include tools/checks.mk
