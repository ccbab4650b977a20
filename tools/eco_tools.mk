# ECO SYNTHESIS
# The patched copy of the RTL is synthesized by the release's script, as the reference of the ECO.
ECO_SYNTH_CMD = $(GATESYN) $(SYNTH_SCRIPT) $(LIB_DIR) $(FUNC_SDC) $(ECO_SYNTH_DIR) $(ECO_RTL)

$(ECO_SYNTH_NETLIST): build/stamps/eco_synth.sha
	rm -rf $(ECO_SYNTH_DIR)/stages
	mkdir -p $(ECO_SYNTH_DIR)
	$(ECO_SYNTH_CMD) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@! grep -E 'SDC-002|ERROR' $(ECO_SYNTH_DIR)/synth.log
	@grep -E 'FLOW-04[0-2]' $(ECO_SYNTH_DIR)/synth.log

# OWN CHECKS OF THE ECO
ECO_SCAN_SHIFT = tools/scan_shift.sh --netlist $(ECO_LAYOUT_DIR)/6_final.v --chains $(ECO_LAYOUT_DIR)/scan_chains_cts.txt
ECO_EQUIV = THREADS=$(THREADS) tools/equiv.sh --layout --netlist $(ECO_LAYOUT_DIR)/6_final.v --rtl $(ECO_SRC)/rtl \
  --stages $(ECO_SYNTH_DIR)/stages
ECO_FOURSTATE = tools/fourstate.sh --rtl $(ECO_SRC)/rtl
ECO_THROUGHPUT = tools/throughput.sh --source $(ECO_SRC)
