# Four-state simulation (Icarus Verilog) of the RTL and of a netlist:
#   make fourstate-rtl
#   make fourstate-netlist NETLIST=path/to/duckweed_chip.v
FOURSTATE_DIR ?= $(BUILD)/fourstate

.PHONY: fourstate-rtl fourstate-netlist

fourstate-rtl:
	$(PYTHON) scripts/fourstate.py rtl --work $(FOURSTATE_DIR)/rtl

fourstate-netlist:
	@test -n "$(NETLIST)" || { echo "FOURSTATE FAIL: no netlist given (NETLIST=path)"; exit 1; }
	$(PYTHON) scripts/fourstate.py netlist $(NETLIST) --work $(FOURSTATE_DIR)/netlist
