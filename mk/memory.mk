# ============================================================================
# memory.mk  subsystem lint, block RAM mapping and memory OOC timing
# ============================================================================

MEMORY_BUILD     := $(BUILD)/memory
MEMORY_SUBSYSTEM := $(sort $(wildcard rtl/subsystem/*.v))
MEMORY_YOSYS     ?= yosys
MEMORY_VERILATOR ?= verilator
MEMORY_IVERILOG  ?= iverilog

.PHONY: lint-subsystem test-memory memory-ram-map ooc-memory ooc-column_memory ooc-capture_writer
lint: lint-subsystem
test: test-memory
test-memory: memory-ram-map

# ---- lint ------------------------------------------------------------------
# The subsystem is linted with each view of the cells, so both builds are
# checked by verilator, iverilog and the yosys front end. The committed
# check bit encoder must be exactly what its generator writes.
lint-subsystem:
	@mkdir -p $(MEMORY_BUILD)/lint
	@passed=0; failed=0; \
	for view in silicon fpga; do \
	    cells="$$(echo rtl/cells/$$view/*.v)"; \
	    log=$(MEMORY_BUILD)/lint/$$view; \
	    if $(MEMORY_VERILATOR) --lint-only -Wall --top-module qrd_subsystem \
	            $(MEMORY_SUBSYSTEM) $$cells > $$log.verilator 2>&1; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "FAIL verilator, $$view view"; head -20 $$log.verilator; \
	    fi; \
	    if $(MEMORY_IVERILOG) -g2005 -s qrd_subsystem -o $$log.vvp \
	            $(MEMORY_SUBSYSTEM) $$cells > $$log.iverilog 2>&1; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "FAIL iverilog, $$view view"; head -20 $$log.iverilog; \
	    fi; \
	    if $(MEMORY_YOSYS) -q -p "read_verilog $(MEMORY_SUBSYSTEM) $$cells; \
	            hierarchy -check -top qrd_subsystem" > $$log.yosys 2>&1; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "FAIL yosys, $$view view"; head -20 $$log.yosys; \
	    fi; \
	done; \
	if $(PYTHON) rtl/subsystem/gen_secded72.py $(MEMORY_BUILD)/lint/secded72_encode.v > /dev/null \
	        && cmp -s $(MEMORY_BUILD)/lint/secded72_encode.v rtl/subsystem/secded72_encode.v; then \
	    passed=$$((passed + 1)); \
	else \
	    failed=$$((failed + 1)); echo "FAIL secded72_encode.v differs from its generator"; \
	fi; \
	echo "lint-subsystem: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---- block RAM mapping -----------------------------------------------------
# The FPGA SRAM cell must map to block RAM alone, with no LUT RAM and no
# collision bypass flops. Each line is depth, width, the expected number of
# 18 Kb blocks and the most LUT4s allowed. The 1,536 and 1,408 word memories
# take one 2,048 x 9 block per 9 bits and no LUT, so a depth multiplexer or an
# OR of two depth parts fails the check. The 1,100 x 64 case keeps the two
# depth parts and allows one LUT4 per bit to join them. The result folder is
# named by a hash of its inputs.
MEMORY_RAM_CASES := 1536:72:8:0 1408:72:8:0 1100:64:6:70 512:32:1:0
MEMORY_RAM_HASH  := $(shell cat rtl/cells/fpga/sram_1r1w.v mk/memory.mk | sha1sum | cut -c1-12)
MEMORY_RAM_DIR   := $(MEMORY_BUILD)/ram-map-$(MEMORY_RAM_HASH)

memory-ram-map: $(MEMORY_RAM_DIR)/result
	@tail -n 1 $<

$(MEMORY_RAM_DIR)/result:
	@$(call build_remove,$(@D)) && mkdir -p $(@D)
	@passed=0; failed=0; \
	for entry in $(MEMORY_RAM_CASES); do \
	    depth=$${entry%%:*}; rest=$${entry#*:}; width=$${rest%%:*}; rest=$${rest#*:}; \
	    blocks=$${rest%%:*}; lut_limit=$${rest#*:}; \
	    stat=$(@D)/stat_$${depth}x$${width}.txt; \
	    if ! $(MEMORY_YOSYS) -q -l $(@D)/yosys_$${depth}x$${width}.log -p \
	            "read_verilog rtl/cells/fpga/sram_1r1w.v; \
	             chparam -set DEPTH $$depth -set WIDTH $$width sram_1r1w; \
	             synth_ecp5 -top sram_1r1w -nowidelut; tee -q -o $$stat stat" > /dev/null 2>&1 \
	       || ! grep -q 'Number of cells\|cells$$' $$stat; then \
	        failed=$$((failed + 1)); echo "FAIL $${depth}x$${width}: synthesis did not finish"; continue; \
	    fi; \
	    found=$$(awk '$$2 ~ /^(DP16KD|PDPW16KD)$$/ { n += $$1 } END { print n + 0 }' $$stat); \
	    lutram=$$(awk '$$2 ~ /^TRELLIS_DPR16X4$$/ { n += $$1 } END { print n + 0 }' $$stat); \
	    flops=$$(awk '$$2 ~ /^TRELLIS_FF$$/ { n += $$1 } END { print n + 0 }' $$stat); \
	    luts=$$(awk '$$2 ~ /^LUT4$$/ { n += $$1 } END { print n + 0 }' $$stat); \
	    if [ "$$found" -eq "$$blocks" ] && [ "$$lutram" -eq 0 ] && [ "$$flops" -le 2 ] \
	            && [ "$$luts" -le "$$lut_limit" ]; then \
	        passed=$$((passed + 1)); echo "$${depth}x$${width}: $$found blocks, $$flops flops, $$luts LUT4"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL $${depth}x$${width}: $$found blocks (expected $$blocks), $$lutram LUT RAM, $$flops flops, $$luts LUT4 (at most $$lut_limit)"; \
	    fi; \
	done > $(@D)/log; \
	echo "memory-ram-map: $$passed passed, $$failed failed" >> $(@D)/log; \
	cat $(@D)/log | grep -v '^memory-ram-map' ; \
	if [ $$failed -eq 0 ]; then cp $(@D)/log $@; else tail -n 1 $(@D)/log; exit 1; fi

# ---- out-of-context timing -------------------------------------------------
# The column memory with its banks and the capture writer are timed alone at
# the OOC target. Runs are keyed by a hash of their inputs inside ooc.sh.
MEMORY_OOC_FLOW := flow/ooc/ooc.sh
MEMORY_COLUMN_RTL := $(addprefix rtl/subsystem/,column_memory.v column_bank.v secded72_encode.v \
                     secded72_decode.v) rtl/cells/fpga/sram_1r1w.v

pnr: ooc-memory
ooc-memory: ooc-column_memory ooc-capture_writer

ooc-column_memory:
	$(MEMORY_OOC_FLOW) column_memory $(MEMORY_BUILD)/ooc/column_memory $(MEMORY_COLUMN_RTL)

ooc-capture_writer:
	$(MEMORY_OOC_FLOW) capture_writer $(MEMORY_BUILD)/ooc/capture_writer rtl/subsystem/capture_writer.v

# ---- area ------------------------------------------------------------------
# Cell counts of the memory side, synthesized as the whole image is and packed
# for the device. The subsystem is read with the engine as a black box, flat
# (qrd_subsystem) and again with the hierarchy kept for the count of each
# module. Every unit is also packed alone, with all of its ports free.
MEMORY_NEXTPNR    ?= nextpnr-ecp5
MEMORY_AREA_RTL   := $(filter-out rtl/subsystem/qrd_engine.v,$(MEMORY_SUBSYSTEM)) \
                     $(sort $(wildcard rtl/cells/fpga/*.v)) rtl/platform/link_registers.v
MEMORY_AREA_SYNTH := synth_ecp5 -nowidelut -cmp2softlogic
MEMORY_AREA_UNITS := qrd_subsystem column_memory capture_writer reference_store register_block \
                     buffer_control link_registers
MEMORY_AREA_DIR   := $(MEMORY_BUILD)/area

.PHONY: memory-area memory-area-modules $(addprefix memory-area-,$(MEMORY_AREA_UNITS))
memory-area: $(addprefix memory-area-,$(MEMORY_AREA_UNITS)) memory-area-modules
	@cat $(addprefix $(MEMORY_AREA_DIR)/,$(addsuffix .txt,$(MEMORY_AREA_UNITS)))

$(addprefix memory-area-,$(MEMORY_AREA_UNITS)): memory-area-%:
	@mkdir -p $(MEMORY_AREA_DIR)
	@$(call build_remove,$(MEMORY_AREA_DIR)/$*.txt)
	@$(MEMORY_YOSYS) -q -l $(MEMORY_AREA_DIR)/$*.log -p "read_verilog $(MEMORY_AREA_RTL); \
	    read_verilog -lib rtl/subsystem/qrd_engine.v; \
	    $(MEMORY_AREA_SYNTH) -top $* -json $(MEMORY_AREA_DIR)/$*.json; \
	    tee -q -o $(MEMORY_AREA_DIR)/$*.stat stat" > /dev/null 2>&1 \
	    || { echo "FAIL $*: synthesis did not finish"; exit 1; }
	@$(MEMORY_NEXTPNR) --85k --package CABGA381 --speed 8 --out-of-context --pack-only \
	    --json $(MEMORY_AREA_DIR)/$*.json --log $(MEMORY_AREA_DIR)/$*.pack.log > /dev/null 2>&1 \
	    || { echo "FAIL $*: packing did not finish"; exit 1; }
	@comb=$$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' $(MEMORY_AREA_DIR)/$*.pack.log 2> /dev/null \
	    | head -n 1) || comb=""; \
	if [ -z "$$comb" ]; then echo "FAIL $*: no TRELLIS_COMB count in the pack log"; exit 1; fi; \
	cells=$$(awk '$$2 ~ /^(LUT4|CCU2C|TRELLIS_FF|DP16KD)$$/ { printf " %s %s", $$1, $$2 }' \
	    $(MEMORY_AREA_DIR)/$*.stat); \
	echo "$*: $$comb TRELLIS_COMB,$$cells" > $(MEMORY_AREA_DIR)/$*.txt

memory-area-modules:
	@mkdir -p $(MEMORY_AREA_DIR)
	@$(MEMORY_YOSYS) -q -l $(MEMORY_AREA_DIR)/modules.log -p "read_verilog $(MEMORY_AREA_RTL); \
	    read_verilog -lib rtl/subsystem/qrd_engine.v; \
	    $(MEMORY_AREA_SYNTH) -noflatten -top qrd_subsystem; \
	    tee -q -o $(MEMORY_AREA_DIR)/modules.txt stat" > /dev/null 2>&1 \
	    || { echo "FAIL modules: synthesis did not finish"; exit 1; }
