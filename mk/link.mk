# ============================================================================
# link.mk  sample and weight link lint and unit timing
# ============================================================================

LINK_BUILD := $(BUILD)/link

LINK_RTL := rtl/platform/enc8b10b.v rtl/platform/dec8b10b.v rtl/platform/async_fifo.v \
            rtl/platform/lvds_rx.v rtl/platform/lvds_rx_io.v rtl/platform/lvds_rx_core.v \
            rtl/platform/lvds_rx_lane.v rtl/platform/lvds_rx_train.v rtl/platform/lvds_rx_frame.v \
            rtl/platform/lvds_tx.v rtl/platform/lvds_tx_io.v rtl/platform/lvds_tx_core.v \
            rtl/platform/link_supervisor.v rtl/platform/link_registers.v rtl/platform/reset_bridge.v
LINK_MODELS := $(addprefix rtl/sim/ecp5/,DELAYF.v IDDRX2F.v ODDRX2F.v ECLKSYNCB.v CLKDIVF.v \
                 ECLKBRIDGECS.v)
LINK_TOPS   := lvds_rx lvds_tx lvds_rx_core lvds_tx_core link_supervisor link_registers
ECP5_CELLS  ?= $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

.PHONY: lint-link ooc-link ooc-lvds_rx_core ooc-lvds_tx_core ooc-lvds_rx_link
lint: lint-link

# ---- lint ------------------------------------------------------------------
# Every top goes through Verilator -Wall, Icarus in Verilog-2005 and Yosys's
# reader. The primitive models are simulation code and are linted only for
# syntax; the synthesis check reads the ECP5 cell declarations instead.
# The edge clock bridge's second input is open on purpose (a tied input has
# no dedicated route), and Icarus's warning about it is the one let through.
LINK_OPEN_BRIDGE := Instantiating module ECLKBRIDGECS with dangling input port 2 (CLK1) floating
lint-link:
	@mkdir -p $(LINK_BUILD)/lint
	@printf '`verilator_config\nlint_off -file "*rtl/sim/ecp5/*"\n' > $(LINK_BUILD)/lint/models.vlt
	@passed=0; failed=0; \
	for top in $(LINK_TOPS); do \
	    if verilator --lint-only -Wall --timescale-override 1ps/1ps --top-module $$top \
	        $(LINK_BUILD)/lint/models.vlt $(LINK_RTL) $(LINK_MODELS) \
	        > $(LINK_BUILD)/lint/verilator_$$top.log 2>&1; \
	    then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAIL verilator $$top"; head -20 $(LINK_BUILD)/lint/verilator_$$top.log; fi; \
	    if test -f "$(ECP5_CELLS)" && yosys -q -p "read_verilog -lib $(ECP5_CELLS); read_verilog $(LINK_RTL); \
	        hierarchy -check -top $$top; proc; check -assert" > $(LINK_BUILD)/lint/yosys_$$top.log 2>&1; \
	    then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAIL yosys $$top"; grep -m 5 -iE 'error|warning' $(LINK_BUILD)/lint/yosys_$$top.log; fi; \
	done; \
	if iverilog -g2005 -Wall -Wno-timescale -o $(LINK_BUILD)/lint/link.vvp $(LINK_MODELS) $(LINK_RTL) \
	    > $(LINK_BUILD)/lint/iverilog.log 2>&1 && \
	    ! grep -v "$(LINK_OPEN_BRIDGE)" $(LINK_BUILD)/lint/iverilog.log | grep -q -i 'warning'; \
	then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAIL iverilog"; head -20 $(LINK_BUILD)/lint/iverilog.log; fi; \
	echo "lint-link: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---- unit timing -----------------------------------------------------------
# The rx and tx logic without the I/O cells, a third above the 125 MHz line
# clock. The tx unit also holds the core side of the weight FIFO.
LINK_OOC_FREQ := 167
pnr: ooc-link
ooc-link: ooc-lvds_rx_core ooc-lvds_tx_core ooc-lvds_rx_link

ooc-lvds_rx_core:
	OOC_FREQ=$(LINK_OOC_FREQ) flow/ooc/ooc.sh lvds_rx_core $(LINK_BUILD)/ooc/lvds_rx_core \
	    rtl/platform/lvds_rx_core.v rtl/platform/lvds_rx_lane.v rtl/platform/lvds_rx_train.v \
	    rtl/platform/lvds_rx_frame.v rtl/platform/dec8b10b.v rtl/platform/enc8b10b.v

# The receiver logic and the bridge FIFO as the image maps them, each its own
# hierarchy level, with the write handshake between them.
ooc-lvds_rx_link:
	OOC_FREQ=$(LINK_OOC_FREQ) flow/ooc/ooc.sh ooc_lvds_rx_link $(LINK_BUILD)/ooc/lvds_rx_link \
	    flow/ooc/ooc_lvds_rx_link.v rtl/platform/lvds_rx_core.v rtl/platform/lvds_rx_lane.v \
	    rtl/platform/lvds_rx_train.v rtl/platform/lvds_rx_frame.v rtl/platform/dec8b10b.v \
	    rtl/platform/enc8b10b.v rtl/platform/async_fifo.v

ooc-lvds_tx_core:
	OOC_FREQ=$(LINK_OOC_FREQ) flow/ooc/ooc.sh lvds_tx_core $(LINK_BUILD)/ooc/lvds_tx_core \
	    rtl/platform/lvds_tx_core.v rtl/platform/async_fifo.v rtl/platform/enc8b10b.v \
	    rtl/platform/reset_bridge.v
