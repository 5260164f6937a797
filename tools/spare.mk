# SPARE-CELL SYNTHESIS
# The spare-cell revision and its metal-only ECO are synthesized by
# synth_spare.tcl, which keeps both tie cells of every marker bit. A make of
# synth that is given SYNTH_SCRIPT runs gatesyn on that script in place of
# synth.tcl, and the script enters the stamp.
SPARE_SYNTH_SCRIPT := tools/synth_spare.tcl

ifneq ($(SYNTH_SCRIPT),)
SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
  TOP=$(TOP) RTL_FILES="$(RTL_COPY)" SDC=$(FLOW_SDC) SYNTH_OUT=$(SYNTH_DIR) THREADS=$(SYNTH_THREADS) \
  $(GATESYN) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -20 $(SYNTH_DIR)/synth.log; false; }
SYNTH_INPUTS += $(SYNTH_SCRIPT) tools/spare.mk
endif
