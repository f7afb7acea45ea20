# Equivalence of each level's last netlist against the RTL

EQCHECK ?= eqcheck
EQ_THREADS ?= 6
EQ_WALL ?= 1800

EQ_CLOCKS_cpe_part := clk
EQ_CLOCKS_cpe_top := clk axi_clk

# The last stage of each level's flow
EQ_STAGE_cpe_part := 8_finish
EQ_STAGE_cpe_top := 8_finish

.PHONY: equivalence equivalence-part equivalence-top

equivalence: equivalence-part equivalence-top

equivalence-part: equivalence-cpe_part
# A top changed in metal is proved in the two links of its change (tools/eco2.mk)
equivalence-top: $(if $(TOP_CHANGE_EDITS),eco2-equivalence,equivalence-cpe_top)

.SECONDEXPANSION:

# Prove one level
equivalence-%: $(BUILD)/%/$$(EQ_STAGE_$$*).odb flow/common/netlist.tcl tools/eqcheck.sh
	@env KIT_DIR=$(KIT_DIR) EQ_STAGE=$(EQ_STAGE_$*) RTL="$(LEVEL_RTL_$*)" RTL_DEFINES="$(RTL_DEFINES)" CLOCKS="$(EQ_CLOCKS_$*)" BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
		EQ_THREADS=$(EQ_THREADS) EQ_WALL=$(EQ_WALL) LAYPNR=$(LAYPNR) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
		bash tools/eqcheck.sh $* $(BUILD)
