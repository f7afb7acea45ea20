# Power breakdown

# Sign-off's runs of the grade, whose limits files are named after the run
BREAKDOWN_PART_DIR ?= build/signoff/cpe_part$(GRADE_SUFFIX)
BREAKDOWN_TOP_DIR ?= build/signoff/cpe_top$(GRADE_SUFFIX)
BREAKDOWN_OUT ?= $(BUILD)
BREAKDOWN_KIT ?= $(BUILD)/kit/asap7

# A folder with an earlier breakdown's power_breakdown_LEVEL.csv, to print each row's change against
BREAKDOWN_BEFORE ?=

BREAKDOWN_LEF = $(wildcard $(BREAKDOWN_KIT)/lef/*.lef)
BREAKDOWN_LIBERTY = $(wildcard $(BREAKDOWN_KIT)/lib/NLDM/*_RVT_TT_* $(BREAKDOWN_KIT)/lib/NLDM/*_LVT_TT_*)
BREAKDOWN_PART = $(PYTHON) scripts/power_breakdown.py --signoff $(BREAKDOWN_PART_DIR) \
	--limits signoff/$(notdir $(BREAKDOWN_PART_DIR)).limits.toml --netlist $(BUILD)/cpe_part/8_finish.v \
	--lef $(BREAKDOWN_LEF) --liberty $(BREAKDOWN_LIBERTY)
BREAKDOWN_TOP = $(PYTHON) scripts/power_breakdown.py --signoff $(BREAKDOWN_TOP_DIR) \
	--limits signoff/$(notdir $(BREAKDOWN_TOP_DIR)).limits.toml --netlist $(BUILD)/cpe_top/8_finish.v \
	--part-report $(BREAKDOWN_PART_DIR)/report.json \
	--lef $(BREAKDOWN_LEF) $(BUILD)/cpe_part/routed/cpe_part.lef --liberty $(BREAKDOWN_LIBERTY) \
	$(if $(BREAKDOWN_TOP_OWN_MAX),--top-own-max $(BREAKDOWN_TOP_OWN_MAX) --pending signoff/pending)
BREAKDOWN_FILES = --text $(BREAKDOWN_OUT)/power_breakdown_$1.txt --rst $(BREAKDOWN_OUT)/power_breakdown_$1.rst \
	--csv $(BREAKDOWN_OUT)/power_breakdown_$1.csv \
	$(if $(BREAKDOWN_BEFORE),--compare $(BREAKDOWN_BEFORE)/power_breakdown_$1.csv)

# Break both levels' power down by class and by function
.PHONY: power-breakdown
power-breakdown:
	$(BREAKDOWN_PART) $(call BREAKDOWN_FILES,cpe_part)
	$(BREAKDOWN_TOP) $(call BREAKDOWN_FILES,cpe_top)

# Show that the breakdown fails on an instance that no rule places and on a power table that does not add up
# The later --netlist and --power replace the run's own.
BREAKDOWN_SELFTEST = $(BREAKDOWN_OUT)/power_breakdown_selftest
.PHONY: power-breakdown-selftest
power-breakdown-selftest:
	@rm -rf $(BREAKDOWN_SELFTEST)
	@mkdir -p $(BREAKDOWN_SELFTEST)
	@echo "power-breakdown-selftest: adding stray_buffer, a 1 mW buffer on rst_n, to the partition's netlist and power"
	@sed 's/^endmodule/ BUFx2_ASAP7_75t_R stray_buffer (.A(rst_n),\n    .Y(stray_net));\nendmodule/' \
		$(BUILD)/cpe_part/8_finish.v > $(BREAKDOWN_SELFTEST)/stray.v
	@{ cat $(BREAKDOWN_PART_DIR)/power/instances.tsv; \
		printf 'stray_buffer\tBUFx2_ASAP7_75t_R\t0.0005\t0.0005\t0.0\t0.001\n'; } > $(BREAKDOWN_SELFTEST)/stray.tsv
	@! $(BREAKDOWN_PART) --netlist $(BREAKDOWN_SELFTEST)/stray.v --power $(BREAKDOWN_SELFTEST)/stray.tsv \
		--csv $(BREAKDOWN_SELFTEST)/stray.csv > $(BREAKDOWN_SELFTEST)/stray.log
	@grep -q '^power_breakdown: no rule places stray_buffer ' $(BREAKDOWN_SELFTEST)/stray.log
	@test ! -e $(BREAKDOWN_SELFTEST)/stray.csv
	@echo "power-breakdown-selftest: $$(grep FAIL $(BREAKDOWN_SELFTEST)/stray.log), as it should"
	@echo "power-breakdown-selftest: adding 1 mW to u_coef_gate.u_icg in the partition's power, above power_mw"
	@awk -F'\t' -v OFS='\t' '$$1 == "u_coef_gate.u_icg" { $$3 += 0.001; $$6 += 0.001 } 1' \
		$(BREAKDOWN_PART_DIR)/power/instances.tsv > $(BREAKDOWN_SELFTEST)/sum.tsv
	@! $(BREAKDOWN_PART) --power $(BREAKDOWN_SELFTEST)/sum.tsv --csv $(BREAKDOWN_SELFTEST)/sum.csv \
		> $(BREAKDOWN_SELFTEST)/sum.log
	@grep -q "differs from sign-off's power_mw" $(BREAKDOWN_SELFTEST)/sum.log
	@test ! -e $(BREAKDOWN_SELFTEST)/sum.csv
	@echo "power-breakdown-selftest: $$(grep FAIL $(BREAKDOWN_SELFTEST)/sum.log), as it should"
	@echo "power-breakdown-selftest: holding the top's own instances to 1.0 mW"
	@! $(BREAKDOWN_TOP) --top-own-max 1.0 --csv $(BREAKDOWN_SELFTEST)/own.csv > $(BREAKDOWN_SELFTEST)/own.log
	@grep -q "^power_breakdown: FAIL.*the top's own instances draw .* above 1.0 mW" $(BREAKDOWN_SELFTEST)/own.log
	@test ! -e $(BREAKDOWN_SELFTEST)/own.csv
	@echo "power-breakdown-selftest: $$(grep FAIL $(BREAKDOWN_SELFTEST)/own.log), as it should"
	@echo "power-breakdown-selftest: the breakdown fails on each bad input"
