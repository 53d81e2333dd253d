# TOOLS
SYNTH_TOOL ?= gatesyn
EQUIVALENCE_TOOL ?= eqcheck
SYNTH_THREADS ?= 4
EQUIVALENCE_THREADS ?= 4

PLATFORM_DIR ?= build/platform
SYNTH_DIR := build/synth
EQUIVALENCE_DIR := build/eqcheck

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
macro_libs = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: platform synth synth-isar_target synth-isar_echo eqcheck eqcheck-isar_target

# PLATFORM
platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: scripts/setup_platform.sh
	scripts/setup_platform.sh $(PLATFORM_DIR)

# SYNTHESIS
# The partition is synthesized flat. The top takes it as a black box, so
# its count and paths are the top's own.
synth: synth-isar_target synth-isar_echo
synth-isar_target: $(SYNTH_DIR)/isar_target/synth.v
synth-isar_echo: $(SYNTH_DIR)/isar_echo/synth.v

$(SYNTH_DIR)/isar_target/synth.v: designs/isar_target.json $(call design_files,isar_target) constraints/isar_target_func.sdc tools/synth.tcl $(PLATFORM_DIR)/config.mk
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_TOOL) tools/synth.tcl isar_target $(@D) constraints/isar_target_func.sdc "" $(SYNTH_THREADS) $(call design_files,isar_target) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-04[0-6]|PROOF-001' $(@D)/synth.log
	cat $(@D)/counts.txt

$(SYNTH_DIR)/isar_echo/synth.v: designs/isar_echo.json $(call design_files,isar_echo) constraints/isar_echo_func.sdc tools/synth.tcl $(PLATFORM_DIR)/config.mk
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_TOOL) tools/synth.tcl isar_echo $(@D) constraints/isar_echo_func.sdc isar_target $(SYNTH_THREADS) $(call design_files,isar_echo) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-04[0-6]|PROOF-001' $(@D)/synth.log
	cat $(@D)/counts.txt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below.
eqcheck: eqcheck-isar_target

eqcheck-isar_target: $(SYNTH_DIR)/isar_target/synth.v tools/eqcheck/isar_target.yaml
	rm -rf $(EQUIVALENCE_DIR)/isar_target
	mkdir -p $(EQUIVALENCE_DIR)/isar_target/in
	cp $(SYNTH_DIR)/isar_target/synth.v $(EQUIVALENCE_DIR)/isar_target/in/net.v
	cp -r $(SYNTH_DIR)/isar_target/stages $(EQUIVALENCE_DIR)/isar_target/in/stages
	$(SYNTH_TOOL) ref --top isar_target --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(addprefix --lib ,$(macro_libs)) \
	    --findings $(EQUIVALENCE_DIR)/isar_target/findings.txt -o $(EQUIVALENCE_DIR)/isar_target/in/ref.v $(call design_files,isar_target) \
	    > $(EQUIVALENCE_DIR)/isar_target/ref.log 2>&1 || (tail -20 $(EQUIVALENCE_DIR)/isar_target/ref.log; exit 1)
	sed -e "s|@PLATFORM@|$$(realpath $(PLATFORM_DIR))|g" -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|g' \
	    tools/eqcheck/isar_target.yaml > $(EQUIVALENCE_DIR)/isar_target/job.yaml
	cd "$$(realpath $(EQUIVALENCE_DIR)/isar_target)" && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -5 eqcheck.out; echo "eqcheck exit $$status"; exit $$status

# NEUTRAL NAMES
# The project's Makefile names steps, not tools.
.PHONY: equivalence
equivalence: eqcheck

# TOOL CHECK
# CI stops here when one of the project's tools is missing.
.PHONY: tools-check
tools-check:
	for tool in $(SYNTH_TOOL) $(EQUIVALENCE_TOOL) laypnr poppy; do \
	    command -v $$tool >/dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done
