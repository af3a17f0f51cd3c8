# ============================================================================
# signoff.mk  four-state reset run, line coverage, gate-level smoke test
# ============================================================================

SIGNOFF_BUILD     := $(BUILD)/signoff
SIGNOFF_YOSYS_DAT := $(shell yosys-config --datdir 2>/dev/null)
SIGNOFF_JOBS      ?= 8

signoff_hash = $(shell (echo $(1); cat $(1)) 2>/dev/null | sha1sum | cut -c1-12)

# Prints the closing line of a log and fails unless it reports no failure.
signoff_closing = tail -n 1 $(1) | sed 's/^/$(2): /'; tail -n 1 $(1) | grep -q '^[0-9]* passed, 0 failed$$'

SIGNOFF_SUBSYSTEM := $(sort $(wildcard rtl/subsystem/*.v))
SIGNOFF_FPGA      := $(sort $(wildcard rtl/cells/fpga/*.v))
SIGNOFF_SILICON   := $(sort $(wildcard rtl/cells/silicon/*.v))
SIGNOFF_PLATFORM  := $(sort $(wildcard rtl/platform/*.v))
SIGNOFF_MODELS    := $(sort $(wildcard rtl/sim/ecp5/*.v))

.PHONY: signoff-reset signoff-reset-subsystem signoff-reset-platform signoff-reset-top \
        signoff-coverage signoff-gate signoff-netlist
signoff: signoff-reset signoff-coverage signoff-gate

# ---- four-state reset run --------------------------------------------------
# Icarus, every view of the cells. Control outputs are checked each cycle by
# the testbench, and the state left unknown is matched against a list of
# datapath registers.
SIGNOFF_RESET := $(SIGNOFF_BUILD)/reset

signoff-reset: signoff-reset-subsystem signoff-reset-platform signoff-reset-top

# $(1) log name, $(2) testbench top, $(3) unknown-state list, $(4) units as
# module:instance, $(5) RTL for the state list, $(6) simulation sources
signoff_reset_run = mkdir -p $(SIGNOFF_RESET)/logs && \
    { tests/signoff/reset_run.sh $(SIGNOFF_RESET)/$(1) $(2) $(3) "$(4)" "$(5)" $(6) \
          > $(SIGNOFF_RESET)/logs/$(1).log 2>&1 || true; \
      { grep '^FAIL' $(SIGNOFF_RESET)/logs/$(1).log | head -12 || true; }; \
      $(call signoff_closing,$(SIGNOFF_RESET)/logs/$(1).log,reset $(1)); }

# Icarus leaves an input that is not connected floating without a word, so
# Verilator first fails the run on any qrd_subsystem port that the testbench
# leaves out or connects empty.
SIGNOFF_PINS_TB := tests/signoff/reset_subsystem_tb.v

signoff-reset-subsystem:
	@mkdir -p $(SIGNOFF_RESET)/logs; status=0; \
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING \
	    -Wwarn-PINCONNECTEMPTY --top-module reset_subsystem_tb $(SIGNOFF_PINS_TB) \
	    $(SIGNOFF_SUBSYSTEM) $(SIGNOFF_FPGA) > $(SIGNOFF_RESET)/logs/subsystem_pins.log 2>&1 || status=1; \
	if grep -E '^%(Error|Warning-PIN(MISSING|CONNECTEMPTY): $(SIGNOFF_PINS_TB))' \
	        $(SIGNOFF_RESET)/logs/subsystem_pins.log; then status=1; fi; \
	if [ $$status -eq 0 ]; then echo "reset subsystem_pins: 1 passed, 0 failed"; \
	else echo "reset subsystem_pins: 0 passed, 1 failed"; fi; \
	$(call signoff_reset_run,subsystem_fpga,reset_subsystem_tb,tests/signoff/subsystem_unknown.txt,qrd_subsystem:dut,\
	    $(SIGNOFF_SUBSYSTEM) $(SIGNOFF_FPGA),tests/signoff/reset_subsystem_tb.v $(SIGNOFF_SUBSYSTEM) $(SIGNOFF_FPGA)) \
	    || status=1; \
	$(call signoff_reset_run,subsystem_silicon,reset_subsystem_tb,tests/signoff/subsystem_unknown.txt,qrd_subsystem:dut,\
	    $(SIGNOFF_SUBSYSTEM) $(SIGNOFF_SILICON),tests/signoff/reset_subsystem_tb.v $(SIGNOFF_SUBSYSTEM) $(SIGNOFF_SILICON)) \
	    || status=1; \
	exit $$status

# Link units without their I/O cells, in one testbench.
SIGNOFF_LINK_RTL := $(addprefix rtl/platform/,lvds_rx_core.v lvds_rx_lane.v lvds_rx_train.v \
                      lvds_rx_frame.v dec8b10b.v enc8b10b.v link_supervisor.v link_registers.v \
                      lvds_tx_core.v async_fifo.v reset_bridge.v)
SIGNOFF_LINK_UNITS := lvds_rx_core:rx_core link_supervisor:supervisor link_registers:registers \
                      lvds_tx_core:tx_core

signoff-reset-platform:
	@$(call signoff_reset_run,platform,reset_platform_tb,tests/signoff/platform_unknown.txt,$(SIGNOFF_LINK_UNITS),\
	    $(SIGNOFF_LINK_RTL),tests/signoff/reset_platform_tb.v $(SIGNOFF_LINK_RTL))

# The whole image on the project's ECP5 primitive models. BB has no Yosys
# black box, so its model is read for the state list as well.
SIGNOFF_TOP_RTL := $(SIGNOFF_PLATFORM) $(SIGNOFF_SUBSYSTEM) $(SIGNOFF_FPGA)

# Short enough for CI, where it runs on every change.
.PHONY: test-signoff
test: test-signoff
test-signoff: signoff-reset-top

signoff-reset-top:
	@$(call signoff_reset_run,top,reset_top_tb,tests/signoff/top_unknown.txt,qrd_top:dut,\
	    $(SIGNOFF_TOP_RTL) rtl/sim/ecp5/BB.v,tests/signoff/reset_top_tb.v $(SIGNOFF_TOP_RTL) $(SIGNOFF_MODELS))

# ---- model library ---------------------------------------------------------
SIGNOFF_MODEL_SOURCES := model/softfloat32.c model/qrd_model.c model/qrd_case.c
SIGNOFF_MODEL_LIB     := $(SIGNOFF_BUILD)/model-$(call signoff_hash,$(SIGNOFF_MODEL_SOURCES) \
                           model/softfloat32.h model/qrd_model.h)/libqrdmodel.a

$(SIGNOFF_MODEL_LIB):
	$(call build_remove,$(SIGNOFF_BUILD)/model-*) && mkdir -p $(@D)
	for source in $(SIGNOFF_MODEL_SOURCES); do \
	    gcc -std=c11 -O2 -ffp-contract=off -DQRD_SOFT -Imodel -c $$source \
	        -o $(@D)/$$(basename $$source .c).o; \
	done
	ar rcs $@ $(@D)/*.o

# ---- line coverage ---------------------------------------------------------
# The subsystem testbench is built again with line coverage, and a final
# block bound into the top writes the counts when the model finishes.
# Every scenario that the CI subsystem run gives qrd_subsystem is repeated
# and the counts merged. The stray scenario needs the probe top, so it is
# left out.
SIGNOFF_TB_SOURCES := $(sort $(wildcard tests/subsystem/*.cpp tests/subsystem/*.h tests/unit/*.h))
SIGNOFF_COVERAGE   := $(SIGNOFF_BUILD)/coverage-$(call signoff_hash,$(SIGNOFF_SUBSYSTEM) $(SIGNOFF_FPGA) \
                        $(SIGNOFF_SILICON) $(SIGNOFF_TB_SOURCES) $(SIGNOFF_MODEL_SOURCES) \
                        tests/signoff/coverage_hook.sv tests/signoff/coverage_hook.cpp)
SIGNOFF_CXXFLAGS   := -O2 -std=c++17 -ffp-contract=off -I$(CURDIR)/tests/unit \
                      -I$(CURDIR)/tests/subsystem -I$(CURDIR)/model
SIGNOFF_VFLAGS     := --cc --exe --build -j $(SIGNOFF_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                      -Wno-MULTITOP --x-assign unique --x-initial unique

$(SIGNOFF_COVERAGE)/%/Vqrd_subsystem: $(SIGNOFF_MODEL_LIB)
	$(call build_remove,$(@D)) && mkdir -p $(@D)
	verilator $(SIGNOFF_VFLAGS) -O2 --coverage-line --top-module qrd_subsystem --Mdir $(@D) \
	    -o Vqrd_subsystem -CFLAGS "$(SIGNOFF_CXXFLAGS) -DVIEW_$(shell echo $* | tr a-z A-Z)" \
	    -y rtl/subsystem -y rtl/cells/$* rtl/subsystem/qrd_subsystem.v tests/signoff/coverage_hook.sv \
	    $(CURDIR)/tests/subsystem/subsystem_tb.cpp $(CURDIR)/tests/signoff/coverage_hook.cpp \
	    $(CURDIR)/$(SIGNOFF_MODEL_LIB) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

SIGNOFF_CASES       := $(sort $(wildcard tests/cases/*.case))
SIGNOFF_FULL_CASES  := $(shell grep -l '^qrd-case 256 32 ' $(SIGNOFF_CASES) /dev/null 2>/dev/null)
SIGNOFF_SMALL_CASES := $(filter-out $(SIGNOFF_FULL_CASES),$(SIGNOFF_CASES))
SIGNOFF_CI_FULL     := tests/cases/random_m256_n32_r8.case tests/cases/random_m256_n32_r12.case

# name view arguments
SIGNOFF_COVERAGE_RUNS := \
    cases_fpga:fpga:--scenario=cases=--seed=1=$(subst $(eval) ,=,$(SIGNOFF_SMALL_CASES) $(SIGNOFF_CI_FULL)) \
    cases_silicon:silicon:--scenario=cases=--seed=2=$(subst $(eval) ,=,$(SIGNOFF_SMALL_CASES)) \
    cases_trace:fpga:--scenario=cases=--seed=21=--trace-copy=--ragged=$(subst $(eval) ,=,$(SIGNOFF_SMALL_CASES)) \
    zero_columns:fpga:--scenario=zero-columns=--seed=3 \
    small_dependent:fpga:--scenario=small-dependent=--seed=4 \
    limits:fpga:--scenario=limits=--seed=5 \
    limits_silicon:silicon:--scenario=limits=--seed=9 \
    back_to_back:fpga:--scenario=back-to-back=--seed=6=--m=64=--n=8=--r=4=--frames=12=--burst=3=--gap=4200 \
    reference_swap:fpga:--scenario=reference-swap=--seed=7 \
    ecc:fpga:--scenario=ecc=--seed=8 \
    torn:fpga:--scenario=torn=--seed=19 \
    replay:fpga:--scenario=replay=--seed=20 \
    saturation:fpga:--scenario=saturation=--seed=22 \
    flush:fpga:--scenario=flush=--seed=24 \
    torn_scales:fpga:--scenario=torn-scales=--seed=25 \
    reset:fpga:--scenario=reset=--seed=10

signoff_run_name = $(word 1,$(subst :, ,$(1)))
signoff_run_view = $(word 2,$(subst :, ,$(1)))
signoff_run_args = $(subst =, ,$(word 3,$(subst :, ,$(1))))

define signoff_coverage_run
$(SIGNOFF_COVERAGE)/runs/$(call signoff_run_name,$(1)).dat: $(SIGNOFF_COVERAGE)/$(call signoff_run_view,$(1))/Vqrd_subsystem
	@mkdir -p $$(@D)
	-SIGNOFF_COVERAGE_FILE=$$(CURDIR)/$$@.tmp $$< $(call signoff_run_args,$(1)) > $$(@:.dat=.log) 2>&1
	@tail -n 1 $$(@:.dat=.log) | sed 's/^/coverage run $(call signoff_run_name,$(1)): /'
	@mv $$@.tmp $$@
endef
$(foreach run,$(SIGNOFF_COVERAGE_RUNS),$(eval $(call signoff_coverage_run,$(run))))

SIGNOFF_COVERAGE_DATA := $(foreach run,$(SIGNOFF_COVERAGE_RUNS),$(SIGNOFF_COVERAGE)/runs/$(call signoff_run_name,$(run)).dat)
SIGNOFF_COVERAGE_RTL  := $(SIGNOFF_SUBSYSTEM) $(SIGNOFF_FPGA) $(SIGNOFF_SILICON)

$(SIGNOFF_COVERAGE)/merged.info: $(SIGNOFF_COVERAGE_DATA)
	verilator_coverage --write $(@D)/merged.dat $^
	verilator_coverage --write-info $@.tmp $(@D)/merged.dat
	mv $@.tmp $@

# The pivot unit's own testbench reaches every seed of the rsqrt table, so
# a second figure merges it in. Only the subsystem testbench counts against
# the target. That testbench never calls final(), so the hook wraps the
# model's destructor instead.
SIGNOFF_PIVOT_LATENCY = $(shell sed -n 's/.*localparam[^=]*PIVOT_LATENCY *= *\([0-9]*\).*/\1/p' \
                          rtl/subsystem/pivot_unit.v 2>/dev/null | head -1)

$(SIGNOFF_COVERAGE)/pivot/Vpivot_unit: $(SIGNOFF_MODEL_LIB)
	$(call build_remove,$(@D)) && mkdir -p $(@D)
	verilator $(SIGNOFF_VFLAGS) -O2 --coverage-line --top-module pivot_unit --Mdir $(@D) \
	    +define+COVERAGE_TOP=pivot_unit -o Vpivot_unit -CFLAGS "$(SIGNOFF_CXXFLAGS) -DCOVERAGE_WRAP_PIVOT" \
	    -LDFLAGS "-Wl,--wrap=_ZN11Vpivot_unitD1Ev" \
	    -y rtl/subsystem -y rtl/cells/fpga rtl/subsystem/pivot_unit.v tests/signoff/coverage_hook.sv \
	    $(CURDIR)/tests/unit/pivot_unit_tb.cpp $(CURDIR)/tests/signoff/coverage_hook.cpp \
	    $(CURDIR)/$(SIGNOFF_MODEL_LIB) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

$(SIGNOFF_COVERAGE)/units/pivot_unit.dat: $(SIGNOFF_COVERAGE)/pivot/Vpivot_unit
	@mkdir -p $(@D)
	-SIGNOFF_COVERAGE_FILE=$(CURDIR)/$@.tmp $< --seed 1 --sampled 100000 \
	    --latency $(SIGNOFF_PIVOT_LATENCY) > $(@:.dat=.log) 2>&1
	@tail -n 1 $(@:.dat=.log) | sed 's/^/coverage run pivot_unit: /'
	@mv $@.tmp $@

$(SIGNOFF_COVERAGE)/with_units.info: $(SIGNOFF_COVERAGE_DATA) $(SIGNOFF_COVERAGE)/units/pivot_unit.dat
	verilator_coverage --write $(@D)/with_units.dat $^
	verilator_coverage --write-info $@.tmp $(@D)/with_units.dat
	mv $@.tmp $@

signoff-coverage: $(SIGNOFF_COVERAGE)/merged.info $(SIGNOFF_COVERAGE)/with_units.info
	@echo "---- subsystem testbench and pivot unit testbench, for information"
	@python3 tests/signoff/coverage_report.py $(SIGNOFF_COVERAGE)/with_units.info \
	    --rtl $(SIGNOFF_COVERAGE_RTL) --logs $(SIGNOFF_COVERAGE_DATA:.dat=.log) \
	    $(SIGNOFF_COVERAGE)/units/pivot_unit.log --report $(SIGNOFF_COVERAGE)/report_with_units.txt \
	    | grep -v 'passed,.*failed$$' || true
	@echo "---- subsystem testbench, against the target"
	@python3 tests/signoff/coverage_report.py $< --rtl $(SIGNOFF_COVERAGE_RTL) \
	    --logs $(SIGNOFF_COVERAGE_DATA:.dat=.log) \
	    --report $(SIGNOFF_COVERAGE)/report.txt

# ---- line coverage of the top-level testbench -------------------------------
# The top-level testbench's own build, again with line coverage. It leaves
# through its test_exit() call, which the hook wraps to write the counts.
SIGNOFF_TOP_TB_IN  := $(sort $(wildcard tests/top/*.v tests/top/*.vh tests/top/*.cpp tests/link/*.v tests/link/*.cpp \
                        tests/link/*.h tests/hram/hyperram_model.v) $(SIGNOFF_TOP_RTL) $(SIGNOFF_MODELS) $(SIGNOFF_MODEL_SOURCES) \
                        tests/signoff/coverage_hook.cpp)
SIGNOFF_TOP_COVER  := $(SIGNOFF_BUILD)/coverage-top-$(call signoff_hash,$(SIGNOFF_TOP_TB_IN))
SIGNOFF_TOP_SIM    := $(filter-out %/EHXPLLL.v,$(SIGNOFF_MODELS))

.PHONY: signoff-coverage-top
signoff: signoff-coverage-top

$(SIGNOFF_TOP_COVER)/top_tb: $(SIGNOFF_MODEL_LIB)
	$(call build_remove,$(@D)) && mkdir -p $(@D)
	test -f tests/top/top_tb.v
	verilator --binary --timing --build -j $(SIGNOFF_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --coverage-line --top-module top_tb --Mdir $(@D) -o top_tb -Itests/top \
	    -CFLAGS "$(SIGNOFF_CXXFLAGS) -I$(CURDIR)/tests/link -I$(CURDIR)/tests/top -DCOVERAGE_WRAP_TEST_EXIT" \
	    -LDFLAGS "-Wl,--wrap=test_exit" $(CURDIR)/tests/signoff/coverage_hook.cpp \
	    tests/top/top_tb.v tests/top/pll_model.v tests/link/lvds_source.v tests/hram/hyperram_model.v \
	    $(SIGNOFF_TOP_RTL) $(SIGNOFF_TOP_SIM) $(CURDIR)/tests/top/top_dpi.cpp \
	    $(CURDIR)/tests/link/link_dpi.cpp $(CURDIR)/$(SIGNOFF_MODEL_LIB) \
	    > $(@D)/build.log 2>&1 || { grep -m 10 '%Error' $(@D)/build.log; exit 1; }

$(SIGNOFF_TOP_COVER)/merged.info: $(SIGNOFF_TOP_COVER)/top_tb
	-cd $(@D) && SIGNOFF_COVERAGE_FILE=top.dat timeout 3000 ./top_tb > top.log 2>&1
	@tail -n 1 $(@D)/top.log | sed 's/^/coverage run top_tb: /'
	verilator_coverage --write-info $@.tmp $(@D)/top.dat
	mv $@.tmp $@

signoff-coverage-top: $(SIGNOFF_TOP_COVER)/merged.info
	@python3 tests/signoff/coverage_report.py $< --rtl $(SIGNOFF_TOP_RTL) \
	    --logs $(SIGNOFF_TOP_COVER)/top.log \
	    --report $(SIGNOFF_TOP_COVER)/report.txt

# ---- gate-level netlist ----------------------------------------------------
# Same synthesis settings as the image flow, written out as Verilog.
SIGNOFF_SYNTH       := synth_ecp5 -nowidelut -cmp2softlogic -top qrd_subsystem
SIGNOFF_NETLIST_DIR := $(SIGNOFF_BUILD)/netlist-$(shell (echo '$(SIGNOFF_SYNTH)'; yosys -V; \
                         cat $(SIGNOFF_SUBSYSTEM) $(SIGNOFF_FPGA)) 2>/dev/null | sha1sum | cut -c1-12)
SIGNOFF_NETLIST     := $(SIGNOFF_NETLIST_DIR)/qrd_subsystem.v

signoff-netlist: $(SIGNOFF_NETLIST)

# The sources are copied first and synthesized from the copy, with their
# checksums kept beside the netlist, because the RTL may change during the
# run.
$(SIGNOFF_NETLIST):
	$(call build_remove,$(SIGNOFF_BUILD)/netlist-*) && mkdir -p $(@D).tmp/rtl
	cp $(SIGNOFF_SUBSYSTEM) $(SIGNOFF_FPGA) $(@D).tmp/rtl/
	cd $(@D).tmp/rtl && sha1sum *.v > ../rtl.sha1
	yosys -q -l $(@D).tmp/synth.log -p "read_verilog $(@D).tmp/rtl/*.v; \
	    $(SIGNOFF_SYNTH); tee -q -o $(@D).tmp/stat.txt stat; \
	    write_verilog -noattr $(@D).tmp/qrd_subsystem.v" > /dev/null
	mv $(@D).tmp $(@D)

# ---- gate-level smoke test -------------------------------------------------
# The netlist runs under the subsystem testbench on one small case, and the
# testbench compares its weights with the model. LUTs, carries, flops and
# distributed RAM use the Yosys models, read in place without their I/O and
# flop wrappers. Yosys has no model of DP16KD and MULT18X18D, so the
# project's own are used for those. The netlist gives about 270 MB of C++,
# which is compiled without optimization: with -Os the build takes hours.
SIGNOFF_CASE        := tests/cases/random_m13_n5_r3.case
SIGNOFF_GATE_MODELS := $(SIGNOFF_YOSYS_DAT)/ecp5/common_sim.vh $(SIGNOFF_YOSYS_DAT)/ecp5/ccu2c_sim.vh
SIGNOFF_OWN_MODELS  := tests/signoff/models/DP16KD.v tests/signoff/models/MULT18X18D.v
SIGNOFF_GATE        := $(SIGNOFF_NETLIST_DIR)/gate-$(call signoff_hash,$(SIGNOFF_OWN_MODELS) \
                         $(SIGNOFF_GATE_MODELS) $(SIGNOFF_TB_SOURCES) $(SIGNOFF_MODEL_SOURCES) \
                         tests/signoff/gate_fault.cpp)
SIGNOFF_GATE_JOBS   ?= 14

$(SIGNOFF_GATE)/Vqrd_subsystem: $(SIGNOFF_NETLIST) $(SIGNOFF_MODEL_LIB)
	$(call build_remove,$(@D)) && mkdir -p $(@D)
	verilator $(SIGNOFF_VFLAGS) -DNO_INCLUDES -DSIGNOFF_FAULT_HOOK --top-module qrd_subsystem \
	    --Mdir $(@D) -o Vqrd_subsystem -MAKEFLAGS "-j $(SIGNOFF_GATE_JOBS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    -CFLAGS "$(subst -O2,-O0,$(SIGNOFF_CXXFLAGS)) -DVIEW_FPGA" \
	    $(CURDIR)/$(SIGNOFF_NETLIST) $(SIGNOFF_GATE_MODELS) $(SIGNOFF_OWN_MODELS) \
	    $(CURDIR)/tests/subsystem/subsystem_tb.cpp $(CURDIR)/tests/signoff/gate_fault.cpp \
	    $(CURDIR)/$(SIGNOFF_MODEL_LIB) > $(@D).log 2>&1 || { grep -m 10 '%Error' $(@D).log; exit 1; }

# A second run takes the torn-frame column scale pairs, the two directed ones
# and the first four of the sweep (about 16,500 cycles). Both runs are made
# even when the first fails.
SIGNOFF_TORN_SCALES := --scenario torn-scales --seed 25 --sweep 4

signoff-gate: $(SIGNOFF_GATE)/Vqrd_subsystem
	@mkdir -p $(SIGNOFF_BUILD)/logs
	@status=0; \
	$< --scenario cases --seed 1 $(SIGNOFF_CASE) > $(SIGNOFF_BUILD)/logs/gate.log 2>&1 || true; \
	    { grep '^FAIL' $(SIGNOFF_BUILD)/logs/gate.log | head -12 || true; }; \
	    $(call signoff_closing,$(SIGNOFF_BUILD)/logs/gate.log,gate-level $(notdir $(SIGNOFF_CASE))) || status=1; \
	$< $(SIGNOFF_TORN_SCALES) > $(SIGNOFF_BUILD)/logs/gate_torn_scales.log 2>&1 || true; \
	    { grep '^FAIL' $(SIGNOFF_BUILD)/logs/gate_torn_scales.log | head -12 || true; }; \
	    $(call signoff_closing,$(SIGNOFF_BUILD)/logs/gate_torn_scales.log,gate-level torn-scales) || status=1; \
	exit $$status

# ---- gate-level smoke test of the whole image -------------------------------
# The netlist is the image flow's own (flow/synth.sh, the JSON that nextpnr
# reads), written out as Verilog. The testbench has the top-level board
# models and replays one matrix loaded by DMA, which needs no link training,
# and then the case file SIGNOFF_TOP_CASE at its own size.
# Yosys models LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 and the USB pins'
# $$_TBUF_ cells. DP16KD and MULT18X18D come from tests/signoff/models, the
# I/O and clock primitives from rtl/sim/ecp5 and the PLL from the testbench.
#
# Two edits are made for simulation only. The flatten pass leaves $$scopeinfo
# cells, which carry no logic, and they are deleted. Verilator cannot build
# the Yosys TRELLIS_IO model, which compares T with z, so the HyperRAM pads
# (TRELLIS_IO with DIR BIDIR, mapped from BB) go back to BB, whose ports are
# the same, and use the project's BB model.
SIGNOFF_TOP_WRITE       := delete t:\$$scopeinfo; \
                           select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d; \
                           chtype -set BB t:TRELLIS_IO; setparam -unset DIR t:BB
SIGNOFF_TOP_NETLIST_DIR := $(SIGNOFF_BUILD)/top-netlist-$(FLOW_SYNTH_KEY)-$(shell echo '$(SIGNOFF_TOP_WRITE)' \
                             | sha1sum | cut -c1-8)
SIGNOFF_TOP_NETLIST     := $(SIGNOFF_TOP_NETLIST_DIR)/qrd_top.v

$(SIGNOFF_TOP_NETLIST): $(FLOW_NETLIST)
	$(call build_remove,$(SIGNOFF_BUILD)/top-netlist-*) && mkdir -p $(@D).tmp
	yosys -q -l $(@D).tmp/write.log -p "read_json $<; $(SIGNOFF_TOP_WRITE); \
	    tee -q -o $(@D).tmp/stat.txt stat; write_verilog -noattr $(@D).tmp/qrd_top.v" > /dev/null
	mv $(@D).tmp $(@D)

SIGNOFF_TOP_GATE_TB   := tests/signoff/gate_top_tb.v tests/top/pll_model.v tests/link/lvds_source.v \
                         tests/hram/hyperram_model.v
SIGNOFF_TOP_GATE_CPP  := tests/top/top_dpi.cpp tests/link/link_dpi.cpp tests/signoff/gate_fault.cpp
SIGNOFF_TOP_GATE_LIBS := $(SIGNOFF_GATE_MODELS) $(SIGNOFF_OWN_MODELS) \
                         $(filter-out %/EHXPLLL.v,$(SIGNOFF_MODELS))
SIGNOFF_TOP_GATE      := $(SIGNOFF_TOP_NETLIST_DIR)/gate-$(call signoff_hash,$(SIGNOFF_TOP_GATE_TB) \
                           tests/top/top_bench.vh $(SIGNOFF_TOP_GATE_CPP) $(SIGNOFF_TOP_GATE_LIBS) \
                           tests/link/line_code.h $(SIGNOFF_MODEL_SOURCES))

$(SIGNOFF_TOP_GATE)/gate_top_tb: $(SIGNOFF_TOP_NETLIST) $(SIGNOFF_MODEL_LIB)
	$(call build_remove,$(@D)) && mkdir -p $(@D)
	verilator --binary --timing --build -j $(SIGNOFF_GATE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    -DNO_INCLUDES -DSIGNOFF_FAULT_HOOK --top-module gate_top_tb --Mdir $(@D) -o gate_top_tb \
	    -Itests/top -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    -CFLAGS "$(subst -O2,-O0,$(SIGNOFF_CXXFLAGS)) -I$(CURDIR)/tests/link -I$(CURDIR)/tests/top" \
	    $(SIGNOFF_TOP_GATE_TB) $(CURDIR)/$(SIGNOFF_TOP_NETLIST) $(SIGNOFF_TOP_GATE_LIBS) \
	    -v $(SIGNOFF_YOSYS_DAT)/simcells.v $(addprefix $(CURDIR)/,$(SIGNOFF_TOP_GATE_CPP)) \
	    $(CURDIR)/$(SIGNOFF_MODEL_LIB) > $(@D).log 2>&1 || { grep -m 10 '%Error' $(@D).log; exit 1; }

# Twelve references, so that a rounding fault in one product reaches the
# weights (runs/signoff/record.md, section 8.8).
SIGNOFF_TOP_CASE := tests/cases/random_m64_n16_r12.case

.PHONY: signoff-gate-top
signoff: signoff-gate-top

signoff-gate-top: $(SIGNOFF_TOP_GATE)/gate_top_tb
	@mkdir -p $(SIGNOFF_BUILD)/logs
	@timeout 3600 $< +case=$(SIGNOFF_TOP_CASE) > $(SIGNOFF_BUILD)/logs/gate_top.log 2>&1 || true; \
	    { grep -E '^(PASS|FAIL)' $(SIGNOFF_BUILD)/logs/gate_top.log || true; }; \
	    $(call signoff_closing,$(SIGNOFF_BUILD)/logs/gate_top.log,gate-level qrd_top)

# ---- the whole image's gate-level testbench on the RTL -----------------------
# The netlist build is too long for CI, so CI runs the same testbench on the
# RTL, replay alone and with the link steps, which keeps it in step with the
# board models. SIGNOFF_BENCH_RTL can point the build at a copy of the RTL.
SIGNOFF_BENCH_RTL := $(SIGNOFF_TOP_RTL)
SIGNOFF_BENCH_IN  := $(SIGNOFF_TOP_GATE_TB) tests/top/top_bench.vh tests/top/top_dpi.cpp tests/link/link_dpi.cpp \
                     tests/link/line_code.h $(SIGNOFF_BENCH_RTL) $(SIGNOFF_TOP_SIM) $(SIGNOFF_MODEL_SOURCES)
SIGNOFF_BENCH     := $(SIGNOFF_BUILD)/bench-rtl-$(call signoff_hash,$(SIGNOFF_BENCH_IN))

$(SIGNOFF_BENCH)/gate_top_tb: $(SIGNOFF_MODEL_LIB)
	$(call build_remove,$(@D)) && mkdir -p $(@D)
	verilator --binary --timing --build -j $(SIGNOFF_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module gate_top_tb --Mdir $(@D) -o gate_top_tb -Itests/top \
	    -CFLAGS "$(SIGNOFF_CXXFLAGS) -I$(CURDIR)/tests/link -I$(CURDIR)/tests/top" \
	    $(SIGNOFF_TOP_GATE_TB) $(SIGNOFF_BENCH_RTL) $(SIGNOFF_TOP_SIM) \
	    $(CURDIR)/tests/top/top_dpi.cpp $(CURDIR)/tests/link/link_dpi.cpp $(CURDIR)/$(SIGNOFF_MODEL_LIB) \
	    > $(@D)/build.log 2>&1 || { grep -m 10 '%Error' $(@D)/build.log; exit 1; }

.PHONY: signoff-bench-rtl
test-signoff: signoff-bench-rtl

signoff-bench-rtl: $(SIGNOFF_BENCH)/gate_top_tb
	@status=0; \
	for steps in replay link; do \
	    log=$(SIGNOFF_BENCH)/$$steps.log; \
	    timeout 600 $< $$([ $$steps = link ] && echo +link || echo +case=$(SIGNOFF_TOP_CASE)) > $$log 2>&1 || true; \
	    grep '^FAIL' $$log || true; \
	    echo "gate-level testbench on the RTL, $$steps: $$(tail -n 1 $$log)"; \
	    tail -n 1 $$log | grep -q '^[0-9]* passed, 0 failed$$' || status=1; \
	done; \
	exit $$status

# ---- comparisons that the synthesis maps inverted ----------------------------
# The -cmp2softlogic map of Yosys 0.69 turns a comparison whose left operand
# is constant into the reverse one with the strictness inverted (C < x
# becomes x >= C), so every such cell differs from the RTL in the netlist.
# The synthesis script is run up to that map, as synth_lattice lists its
# coarse steps, and the comparison cells are scanned. The case file holds
# seven such cells, which the scan must find first.
SIGNOFF_COMPARE_STEPS := proc -latches warn; check; flatten; tribuf -logic; deminout; opt_expr; opt_clean; \
                         check; opt -nodffe -nosdff; fsm; opt; wreduce; peepopt; opt_clean; share; \
                         select t:\$$lt t:\$$le t:\$$gt t:\$$ge
SIGNOFF_COMPARES      := $(SIGNOFF_BUILD)/compares

# $(1) name, $(2) top, $(3) sources
signoff_compare_cells = yosys -q -l $(SIGNOFF_COMPARES)/$(1).log -p "read_verilog $(3); \
    synth_ecp5 -nowidelut -cmp2softlogic -top $(2) -run begin:coarse; $(SIGNOFF_COMPARE_STEPS); \
    write_json -selected $(SIGNOFF_COMPARES)/$(1).json" > /dev/null 2>&1

.PHONY: signoff-compares
signoff: signoff-compares
test-signoff: signoff-compares

signoff-compares:
	@mkdir -p $(SIGNOFF_COMPARES)
	@$(call signoff_compare_cells,case,constant_compares,tests/cases/constant_compares.v)
	@python3 tests/signoff/constant_compares.py $(SIGNOFF_COMPARES)/case.json --expect 7 \
	    > $(SIGNOFF_COMPARES)/case.txt || { cat $(SIGNOFF_COMPARES)/case.txt; exit 1; }
	@if grep -q -e -cmp2softlogic flow/synth.sh || [ -n "$(findstring -cmp2softlogic,$(SIGNOFF_SYNTH))" ]; then \
	    $(call signoff_compare_cells,image,qrd_top,$(FLOW_RTL)); \
	    python3 tests/signoff/constant_compares.py $(SIGNOFF_COMPARES)/image.json \
	        > $(SIGNOFF_COMPARES)/image.txt || true; \
	    grep '^FAIL' $(SIGNOFF_COMPARES)/image.txt || true; \
	    $(call signoff_closing,$(SIGNOFF_COMPARES)/image.txt,constant comparisons); \
	else \
	    echo "constant comparisons: -cmp2softlogic is not used, 1 passed, 0 failed"; \
	fi

# ---- checks on faulty inputs -----------------------------------------------
# Every check above is run once on a planted fault and must fail. A fault
# that selfcheck.sh lists as a known miss still counts as missed, and its
# reason is printed with it. The gate fault adds one to the product of every
# multiplier. The inner make is held to the same netlist, because the RTL may
# have changed since this one started.
.PHONY: signoff-selfcheck signoff-gate-faulty signoff-gate-top-faulty
signoff: signoff-selfcheck

signoff-gate-faulty: $(SIGNOFF_GATE)/Vqrd_subsystem
	@mkdir -p $(SIGNOFF_BUILD)/logs
	@SIGNOFF_FAULT=multiplier $< --scenario cases --seed 1 $(SIGNOFF_CASE) \
	    > $(SIGNOFF_BUILD)/logs/gate_faulty.log 2>&1 || true; \
	    { grep -m 3 '^FAIL' $(SIGNOFF_BUILD)/logs/gate_faulty.log || true; }; \
	    tail -n 1 $(SIGNOFF_BUILD)/logs/gate_faulty.log; \
	    ! grep -q '^[0-9]* passed, 0 failed$$' $(SIGNOFF_BUILD)/logs/gate_faulty.log

# The whole image's netlist takes a multiplier fault (SIGNOFF_TOP_FAULT, one
# of those of gate_fault.cpp), and its run stops at the first bad weight
# frame. A failure means something only when the same build passes without
# the fault, so that run comes first, once for each build and case, and a
# failing one makes this step fail, which the self-check counts as missed.
# So does a fault that no multiplier took.
SIGNOFF_TOP_FAULT    ?= rounding
SIGNOFF_TOP_BASELINE := $(SIGNOFF_TOP_GATE)/baseline-$(notdir $(SIGNOFF_TOP_CASE:.case=)).log

$(SIGNOFF_TOP_BASELINE): $(SIGNOFF_TOP_GATE)/gate_top_tb $(SIGNOFF_TOP_CASE)
	timeout 3600 $< +case=$(SIGNOFF_TOP_CASE) > $@.tmp 2>&1 || true
	mv $@.tmp $@

signoff-gate-top-faulty: $(SIGNOFF_TOP_GATE)/gate_top_tb $(SIGNOFF_TOP_BASELINE)
	@mkdir -p $(SIGNOFF_BUILD)/logs
	@tail -n 1 $(SIGNOFF_TOP_BASELINE) | grep -q '^[0-9]* passed, 0 failed$$' \
	    || { echo "without the fault: $$(tail -n 1 $(SIGNOFF_TOP_BASELINE))"; exit 1; }
	@log=$(SIGNOFF_BUILD)/logs/gate_top_faulty_$(SIGNOFF_TOP_FAULT).log; \
	    SIGNOFF_FAULT=$(SIGNOFF_TOP_FAULT) timeout 3600 $< +case=$(SIGNOFF_TOP_CASE) > $$log 2>&1 || true; \
	    grep -m 1 '^fault planted in [1-9]' $$log || { echo "fault $(SIGNOFF_TOP_FAULT) not planted"; exit 1; }; \
	    { grep -m 3 '^FAIL' $$log || true; }; \
	    tail -n 1 $$log; \
	    ! grep -q '^[0-9]* passed, 0 failed$$' $$log

signoff-selfcheck: $(SIGNOFF_GATE)/Vqrd_subsystem $(SIGNOFF_TOP_GATE)/gate_top_tb
	@mkdir -p $(SIGNOFF_BUILD)/logs
	@tests/signoff/selfcheck.sh $(SIGNOFF_BUILD)/faults \
	    "$(MAKE) --no-print-directory signoff-gate-faulty SIGNOFF_NETLIST_DIR=$(SIGNOFF_NETLIST_DIR)" \
	    "$(MAKE) --no-print-directory signoff-gate-top-faulty SIGNOFF_TOP_NETLIST_DIR=$(SIGNOFF_TOP_NETLIST_DIR)" \
	    > $(SIGNOFF_BUILD)/logs/selfcheck.log 2>&1 || true; \
	    { grep -v '^[0-9]* passed' $(SIGNOFF_BUILD)/logs/selfcheck.log || true; }; \
	    $(call signoff_closing,$(SIGNOFF_BUILD)/logs/selfcheck.log,selfcheck)
