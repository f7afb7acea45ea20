# Equivalence of the grade's RTL against release 1.2's RTL

.PHONY: equivalence-rtl equivalence-rtl-part equivalence-rtl-top equivalence-rtl-selftest
.PHONY: equivalence-rtl-top-open equivalence-rtl-top-open-selftest

ifeq ($(GRADE),1100)

EQ_RTL_RELEASE ?= a1dab47
EQ_RTL_DIR := $(BUILD)/eq-rtl
EQ_RTL_REFERENCE_cpe_part := $(EQ_RTL_DIR)/release/part
EQ_RTL_REFERENCE_cpe_top := $(EQ_RTL_DIR)/release/top

# The SRAM wrapper is a box at both levels, and the partition at the top
EQ_RTL_BOXES_cpe_part := sram_256x64
EQ_RTL_BOXES_cpe_top := sram_256x64 cpe_part

# Arrays that the grade's RTL packs, named by word as the release names them
EQ_RTL_PACKED := mean_sum

equivalence-rtl: equivalence-rtl-part equivalence-rtl-top

equivalence-rtl-part: equivalence-rtl-cpe_part
equivalence-rtl-top: equivalence-rtl-cpe_top

# Extract the release's sources (release 1.2, commit a1dab47, tag v1.2)
$(EQ_RTL_REFERENCE_cpe_part)/ready: tools/equivalence_rtl.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@git archive $(EQ_RTL_RELEASE) rtl eco | tar -x -C $(@D)
	@touch $@

# The top's reference also has engineering change 1's RTL patch and change 2's, as the grade's top has
$(EQ_RTL_REFERENCE_cpe_top)/ready: tools/equivalence_rtl.mk eco/eco2/rtl.patch
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@git archive $(EQ_RTL_RELEASE) rtl eco | tar -x -C $(@D)
	@echo "eq-rtl: applying $(EQ_RTL_RELEASE):eco/eco1/rtl.patch"
	@patch -p1 -s -N -d $(@D) < $(@D)/eco/eco1/rtl.patch
	@echo "eq-rtl: applying eco/eco2/rtl.patch"
	@patch -p1 -s -N -d $(@D) < eco/eco2/rtl.patch
	@touch $@

EQ_RTL_ENV = KIT_DIR=$(KIT_DIR) RTL_DEFINES="$(RTL_DEFINES)" PACKED_WORDS="$(EQ_RTL_PACKED)" \
	EQ_THREADS=$(EQ_THREADS) EQ_WALL=$(EQ_WALL) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) PYTHON=$(PYTHON)

# Prove one level
equivalence-rtl-cpe_part: $(EQ_RTL_REFERENCE_cpe_part)/ready
equivalence-rtl-cpe_top: $(EQ_RTL_REFERENCE_cpe_top)/ready $(ECO1_SRC)/patched.stamp

equivalence-rtl-cpe_part equivalence-rtl-cpe_top: equivalence-rtl-%: tools/eq_rtl.sh tools/eq_rtl_inputs.py
	@env $(EQ_RTL_ENV) RTL="$(LEVEL_RTL_$*)" REFERENCE_DIR=$(EQ_RTL_REFERENCE_$*) CLOCKS="$(EQ_CLOCKS_$*)" \
		BLACKBOXES="$(EQ_RTL_BOXES_$*)" bash tools/eq_rtl.sh $* $(BUILD)

# Show that the partition's check fails on a copy whose Y sums' clock gate is held shut
EQ_RTL_BAD := $(BUILD)/eq-rtl-selftest
EQ_RTL_BAD_OLD := .enable      (taken_e14 && polarization_y),
EQ_RTL_BAD_NEW := .enable      (1'b0),

equivalence-rtl-selftest: $(EQ_RTL_REFERENCE_cpe_part)/ready tools/eq_rtl.sh tools/eq_rtl_inputs.py
	@rm -rf $(EQ_RTL_BAD)
	@mkdir -p $(EQ_RTL_BAD)/source/rtl
	@cp $(RTL) $(EQ_RTL_BAD)/source/rtl/
	@$(PYTHON) tools/eq_rtl_inputs.py damage $(EQ_RTL_BAD)/source/rtl/cpe_lane.sv "$(EQ_RTL_BAD_OLD)" "$(EQ_RTL_BAD_NEW)"
	@if env $(EQ_RTL_ENV) RTL="$(addprefix $(EQ_RTL_BAD)/source/,$(RTL))" REFERENCE_DIR=$(EQ_RTL_REFERENCE_cpe_part) \
		CLOCKS="$(EQ_CLOCKS_cpe_part)" BLACKBOXES="$(EQ_RTL_BOXES_cpe_part)" EQ_WORK=eq-rtl-selftest \
		bash tools/eq_rtl.sh cpe_part $(BUILD) > $(EQ_RTL_BAD)/cpe_part.log 2>&1; then \
		echo "equivalence-rtl-selftest: FAIL, the damaged copy passes"; exit 1; fi
	@grep -h -E 'Verdict|FAIL' $(EQ_RTL_BAD)/cpe_part.log
	@if grep -q 'FAIL, release: not equivalent (exit 1 ' $(EQ_RTL_BAD)/cpe_part.log; then \
		echo "equivalence-rtl-selftest: PASS, the damaged copy is not equivalent"; \
	else echo "equivalence-rtl-selftest: FAIL, the damaged copy did not come out not equivalent"; exit 1; fi

# Prove the top with the solve's gates held open
# With its gates the solve holds its stages between blocks where the release reloads them, and the checker found
# no relation between those registers (no answer after 511 s). CPE_PROOF_GATES_OPEN opens the three gates of each
# solve, so that its stages pair with the release's. The formal check solve-gates proves apart that a gated stage
# is never read while it differs from the open one.
EQ_RTL_OPEN_DEFINES := $(RTL_DEFINES) CPE_PROOF_GATES_OPEN
EQ_RTL_OPEN_ENV = $(EQ_RTL_ENV) RTL_DEFINES="$(EQ_RTL_OPEN_DEFINES)" REFERENCE_DIR=$(EQ_RTL_REFERENCE_cpe_top) \
	CLOCKS="$(EQ_CLOCKS_cpe_top)" BLACKBOXES="$(EQ_RTL_BOXES_cpe_top)"

equivalence-rtl-top-open: $(EQ_RTL_REFERENCE_cpe_top)/ready $(ECO1_SRC)/patched.stamp tools/eq_rtl.sh tools/eq_rtl_inputs.py
	@env $(EQ_RTL_OPEN_ENV) RTL="$(LEVEL_RTL_cpe_top)" EQ_WORK=eq-rtl-open bash tools/eq_rtl.sh cpe_top $(BUILD)

# Show that the open proof fails on a copy whose result gates are held shut under the macro
EQ_RTL_OPEN_BAD := $(BUILD)/eq-rtl-open-selftest
EQ_RTL_OPEN_BAD_OLD := .enable      (1'b1),
EQ_RTL_OPEN_BAD_NEW := .enable      (1'b0),

equivalence-rtl-top-open-selftest: $(EQ_RTL_REFERENCE_cpe_top)/ready $(ECO1_SRC)/patched.stamp tools/eq_rtl.sh \
		tools/eq_rtl_inputs.py
	@rm -rf $(EQ_RTL_OPEN_BAD)
	@mkdir -p $(EQ_RTL_OPEN_BAD)/source/rtl
	@cp $(LEVEL_RTL_cpe_top) $(EQ_RTL_OPEN_BAD)/source/rtl/
	@$(PYTHON) tools/eq_rtl_inputs.py damage $(EQ_RTL_OPEN_BAD)/source/rtl/top_solve.sv "$(EQ_RTL_OPEN_BAD_OLD)" \
		"$(EQ_RTL_OPEN_BAD_NEW)" --occurrence 3
	@if env $(EQ_RTL_OPEN_ENV) RTL="$(addprefix $(EQ_RTL_OPEN_BAD)/source/rtl/,$(notdir $(LEVEL_RTL_cpe_top)))" \
		EQ_WORK=eq-rtl-open-selftest bash tools/eq_rtl.sh cpe_top $(BUILD) > $(EQ_RTL_OPEN_BAD)/cpe_top.log 2>&1; then \
		echo "equivalence-rtl-top-open-selftest: FAIL, the damaged copy passes"; exit 1; fi
	@grep -h -E 'Verdict|FAIL' $(EQ_RTL_OPEN_BAD)/cpe_top.log
	@if grep -q 'FAIL, release: not equivalent (exit 1 ' $(EQ_RTL_OPEN_BAD)/cpe_top.log; then \
		echo "equivalence-rtl-top-open-selftest: PASS, the damaged copy is not equivalent"; \
	else echo "equivalence-rtl-top-open-selftest: FAIL, the damaged copy did not come out not equivalent"; exit 1; fi

else

# The check compares the grade's macros with the release
equivalence-rtl equivalence-rtl-part equivalence-rtl-top equivalence-rtl-selftest equivalence-rtl-top-open \
		equivalence-rtl-top-open-selftest:
	@echo "$@: FAIL, run with GRADE=1100"; exit 1

endif
