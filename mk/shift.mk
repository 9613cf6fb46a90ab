SHIFT_DIR ?= build/shift
SHIFT_ODB ?= build/sgs/4_scan.odb
SHIFT_CHAINS ?= build/sgs/scan_chains.txt
SHIFT_BENCH := tests/scan_shift_tb.sv
SHIFT_MARGIN ?= 64
SHIFT_TIMEOUT ?= 900

.PHONY: scan-shift

# icarus, because verilator does not take the UDP tables of the kit's flop models
scan-shift: $(SHIFT_ODB) $(SHIFT_CHAINS) $(SHIFT_BENCH) scripts/scan_shift.py
	python3 scripts/scan_shift.py --odb $(SHIFT_ODB) --chains $(SHIFT_CHAINS) --bench $(SHIFT_BENCH) \
	  --work $(SHIFT_DIR) --margin $(SHIFT_MARGIN) --timeout $(SHIFT_TIMEOUT)
