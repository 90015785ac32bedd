# Scan shift through every chain of the routed netlists

# Either netlist may be given as an OpenROAD database (.odb) instead, such as a placed top before it is routed.
SCAN_LANE_NETLIST ?= build/lane/final.v
SCAN_TOP_NETLIST ?= build/top/final.v
SCAN_SHIFT := python3 tests/scan/scan_shift.py

# Each run rebuilds both simulators, so a patched netlist is never checked by a stale model.
check-scan-lane:
	@$(SCAN_SHIFT) lane --netlist $(SCAN_LANE_NETLIST) --chains build/lane/scan_chains.txt --out build/scan/lane

check-scan-top:
	@$(SCAN_SHIFT) top --netlist $(SCAN_TOP_NETLIST) --chains build/top/scan_chains.txt \
		--lane-netlist $(SCAN_LANE_NETLIST) --lane-chains build/lane/scan_chains.txt --out build/scan/top

# The check itself, on two planted faults in the lane: two swapped scan inputs and a wrong chain length.
# Each run passes only if the check fails on the broken chain with the expected message.
check-scan-fault:
	@$(SCAN_SHIFT) lane --fault swap --netlist $(SCAN_LANE_NETLIST) --chains build/lane/scan_chains.txt \
		--out build/scan/fault_swap
	@$(SCAN_SHIFT) lane --fault length --netlist $(SCAN_LANE_NETLIST) --chains build/lane/scan_chains.txt \
		--out build/scan/fault_length

.PHONY: check-scan-lane check-scan-top check-scan-fault
