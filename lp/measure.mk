# POWER MEASUREMENT
# Power by class, unit and register bank from a sign-off report folder, and
# the idle power of a final netlist from a bench of our own. Each revision
# has its design file, netlist, layout results and sign-off report folder.
include tools/lp_measure.mk

MEASURE_DIR       := $(BUILD)/measure
MEASURE_CORNER    := typ_1p20V_25C
MEASURE_LIBERTY    = --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(MEASURE_CORNER).lib \
  --macro-liberty $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(MEASURE_CORNER).lib)
MEASURE_SIM_FILES  = tools/tools.mk tools/feco_simulation.mk tools/lp_measure.mk lp/measure.mk

MEASURE_DESIGN_feco  := eco/design.json
MEASURE_NETLIST_feco ?= $(FECO_FINAL)/$(TOP).v
MEASURE_RESULTS_feco ?= $(FECO_RESULTS)
MEASURE_REPORT_feco  ?= $(BUILD)/signoff/work_feco

MEASURE_DESIGN_lp  := lp/design.json
MEASURE_NETLIST_lp ?= $(BUILD)/lp/final/$(TOP).v
MEASURE_RESULTS_lp ?= $(abspath $(BUILD))/lp/final
MEASURE_REPORT_lp  ?= $(BUILD)/signoff/lp_work

# $(1) the field, $(2) the design file. A missing design file gives nothing
# here, and its stamp fails.
design_field = $(if $(wildcard $(2)),$(shell python3 scripts/power_design.py $(1) $(2)))
design_files    = $(call design_field,files,$(1))
design_bench    = $(call design_field,bench,$(1))
design_top      = $(call design_field,top,$(1))
design_clocks   = $(call design_field,clocks,$(1))
design_period   = $(call design_field,period,$(1))
design_workload = $(call design_field,workload,$(1))

# REGISTER LOADS
# The bench's workload run on the revision's RTL, traced, gives the cycles of
# its clock in which each register changed.
$(STAMP_DIR)/loads_%.sha256: FORCE
	@$(call update_stamp,$(MEASURE_DESIGN_$*) $(call design_files,$(MEASURE_DESIGN_$*)) \
	  $(call design_bench,$(MEASURE_DESIGN_$*)) scripts/power_trace.sv scripts/power_loads.py $(MEASURE_SIM_FILES),)

$(MEASURE_DIR)/%/loads.csv: $(STAMP_DIR)/loads_%.sha256
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	@design=$(MEASURE_DESIGN_$*); \
	$(call BENCH_SIM,$(call design_top,$(MEASURE_DESIGN_$*)),$(call design_files,$(MEASURE_DESIGN_$*)) \
	  $(call design_bench,$(MEASURE_DESIGN_$*)) scripts/power_trace.sv,$(@D)/rtl/workload.log,$(call design_workload,$(MEASURE_DESIGN_$*)) \
	  +period_ns=$(call design_period,$(MEASURE_DESIGN_$*)) $(SIM_TRACE_ARRAYS) +power_trace=$(abspath $(@D))/rtl/workload.vcd); \
	status=$$?; $(call bench_verdict,$(@D)/rtl/workload.log,$$status) \
	  || { tail -5 $(@D)/rtl/workload.log; echo "the workload run failed on $$design"; exit 1; }
	python3 scripts/power_loads.py --vcd $(@D)/rtl/workload.vcd --scope $(call design_top,$(MEASURE_DESIGN_$*)).dut \
	  --clocks $(call design_clocks,$(MEASURE_DESIGN_$*)) --output $@.part
	rm -f $(@D)/rtl/workload.vcd
	mv $@.part $@

# POWER TABLE
# $(1) the revision, $(2) the report folder, $(3) the table's folder, $(4)
# the loads, if any
power_table = mkdir -p $(3) && python3 scripts/power_table.py --report $(2) --netlist $(MEASURE_NETLIST_$(1)) --top $(TOP) \
  $(MEASURE_LIBERTY) --clocks $(call design_clocks,$(MEASURE_DESIGN_$(1))) $(if $(4),--loads $(4)) \
  --text $(3)/power_table.txt --csv $(3)/power_banks.csv

power-table-feco: $(MEASURE_DIR)/feco/loads.csv
	$(call power_table,feco,$(MEASURE_REPORT_feco),$(MEASURE_DIR)/feco,$<)

power-table-lp: $(MEASURE_DIR)/lp/loads.csv
	$(call power_table,lp,$(MEASURE_REPORT_lp),$(MEASURE_DIR)/lp,$<)

# Each broken copy of the functional ECO's report must be refused with the
# message of its fault.
POWER_TABLE_TEST := $(MEASURE_DIR)/power_table_test
POWER_TABLE_FAULTS := truncated="power/instances.tsv line [0-9]* unparsed" \
  figures="clock [0-9.]* mW against the sign-off's [0-9.]* mW" no-activity="can't read .*activity.tcl"

power-table-test:
	@rm -rf $(POWER_TABLE_TEST) && mkdir -p $(POWER_TABLE_TEST)
	@for fault in $(POWER_TABLE_FAULTS); do \
	  kind=$${fault%%=*}; message=$${fault#*=}; \
	  python3 tests/power/break_report.py $$kind $(MEASURE_REPORT_feco) $(POWER_TABLE_TEST)/$$kind || exit 1; \
	  if $(call power_table,feco,$(POWER_TABLE_TEST)/$$kind,$(POWER_TABLE_TEST)/$$kind) > $(POWER_TABLE_TEST)/$$kind.log 2>&1; then \
	    echo "power-table-test: the $$kind report was taken"; exit 1; fi; \
	  grep -q "power table FAILED: .*$$message" $(POWER_TABLE_TEST)/$$kind.log \
	    || { tail -3 $(POWER_TABLE_TEST)/$$kind.log; echo "power-table-test: the $$kind report failed for another reason"; exit 1; }; \
	  echo "$$kind: $$(grep -o 'power table FAILED: .*' $(POWER_TABLE_TEST)/$$kind.log | cut -c1-150)"; \
	done
	@echo "power-table-test: the truncated table, the disagreeing figures and the missing activity were all refused"

# IDLE POWER
# lp/idle/idle_tb.sv receives pictures with no loss at a steady rate. Its
# run on the final netlist starts every flop at a drawn value and gives the
# activity of the window to every cell pin, which is read on the routed
# database with its parasitics at the typical corner. The judge fails on a
# cell pin without activity, bar antenna diodes.
IDLE_BENCH   := lp/idle/idle_tb.sv
IDLE_FROM_NS := 20000
IDLE_CYCLES  := 24000
IDLE_SEED    := 1
IDLE_ARGS     = +period_ns=$(CLK_PERIOD) +window_from_ns=$(IDLE_FROM_NS) +window_cycles=$(IDLE_CYCLES)
IDLE_FROM_PS := $(shell echo $$(( $(IDLE_FROM_NS) * 1000 )))

$(STAMP_DIR)/idle_%.sha256: FORCE
	@$(call update_stamp,$(MEASURE_NETLIST_$*) $(IDLE_BENCH) tb/conceal_reference.sv $(MEASURE_SIM_FILES),$(IDLE_ARGS) $(IDLE_SEED))

$(MEASURE_DIR)/%/idle/idle.saif: $(STAMP_DIR)/idle_%.sha256
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call BENCH_SIM,idle_tb,$(MEASURE_NETLIST_$*) tb/conceal_reference.sv $(IDLE_BENCH),$(@D)/idle.log,$(IDLE_ARGS) \
	  $(call SIM_RANDOM_REGISTERS,$(IDLE_SEED)) $(call SIM_ACTIVITY,$@.part,idle_tb.dut,$(IDLE_FROM_PS))); status=$$?; \
	[ $$status -eq 0 ] && grep -v '^- ' $(@D)/idle.log | tail -n 1 | grep -qx 'IDLE PASS' \
	  || { tail -5 $(@D)/idle.log; echo "the idle bench failed on $(MEASURE_NETLIST_$*)"; exit 1; }
	@grep '^in the window' $(@D)/idle.log
	mv $@.part $@

# $(1) the revision, $(2) the session's folder, $(3) a filter of the pins'
# activity (for the -test target). The judge takes the same first two.
define idle_power
	rm -rf $(2) && mkdir -p $(2)
	python3 scripts/saif_pins.py --netlist $(MEASURE_NETLIST_$(1)) --top $(TOP) --saif $(MEASURE_DIR)/$(1)/idle/idle.saif \
	  --scope idle_tb/dut --output $(2)/pins.saif --held $(2)/held.txt > $(2)/pins.txt
	$(if $(3),$(3) $(2)/pins.saif > $(2)/filtered.saif && mv $(2)/filtered.saif $(2)/pins.saif)
	REVISION=eco POWER_LIBS="$(call view_libs,$(MEASURE_CORNER))" POWER_DB=$(MEASURE_RESULTS_$(1))/6_final.odb \
	  POWER_SPEF=$(MEASURE_RESULTS_$(1))/6_final.spef POWER_SDC=constraints/func.sdc POWER_SCOPE=idle_tb/dut \
	  POWER_SAIF=$(2)/pins.saif POWER_DIR=$(abspath $(2)) $(LAYOUT_EXE) -threads 1 -exit scripts/power_idle.tcl \
	  > $(2)/session.log 2>&1 || { tail -20 $(2)/session.log; exit 1; }
endef

idle_judge = python3 scripts/power_idle.py --folder $(2) --log $(MEASURE_DIR)/$(1)/idle/idle.log --saif $(2)/pins.saif \
  --netlist $(MEASURE_NETLIST_$(1)) --top $(TOP) $(MEASURE_LIBERTY) --clocks $(call design_clocks,$(MEASURE_DESIGN_$(1))) \
  --output $(2)/idle_power.txt

idle-power-feco: $(MEASURE_DIR)/feco/idle/idle.saif
	$(call idle_power,feco,$(MEASURE_DIR)/feco/idle/session)
	$(call idle_judge,feco,$(MEASURE_DIR)/feco/idle/session)

idle-power-lp: $(MEASURE_DIR)/lp/idle/idle.saif
	$(call idle_power,lp,$(MEASURE_DIR)/lp/idle/session)
	$(call idle_judge,lp,$(MEASURE_DIR)/lp/idle/session)

# The bad case drops the enable pins of every clock gate from the activity.
IDLE_NO_GATE_FILTER := grep -v '^(GATE '

idle-power-test: $(MEASURE_DIR)/feco/idle/idle.saif
	$(call idle_power,feco,$(MEASURE_DIR)/feco/idle/no_gate,$(IDLE_NO_GATE_FILTER))
	! $(call idle_judge,feco,$(MEASURE_DIR)/feco/idle/no_gate) > $(MEASURE_DIR)/feco/idle/no_gate.out 2>&1
	grep "idle power FAILED: [0-9]* pins not annotated, such as .*/GATE" $(MEASURE_DIR)/feco/idle/no_gate.out
	@echo "idle-power-test: the activity without the clock gates' enables was refused"

# The stamps are made by pattern, and make would take them for intermediates.
.PRECIOUS: $(STAMP_DIR)/loads_%.sha256 $(STAMP_DIR)/idle_%.sha256

.PHONY: power-table-feco power-table-lp power-table-test idle-power-feco idle-power-lp idle-power-test
