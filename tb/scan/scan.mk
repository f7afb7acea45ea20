# Scan shift simulation

SCAN_KIT ?= $(FLOW_HOME)/platforms/asap7

.PHONY: scan-sim

# Shift a random pattern through the routed partition's eight chains
scan-sim:
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/cpe_part/8_finish.v --level cpe_part --chains 0-7 \
		--kit $(SCAN_KIT) --work $(BUILD)/scan/cpe_part --threads 4
