# ============================================================================
# hyperram.mk  HyperRAM I/O trial and out-of-context timing
# ============================================================================

HRAM_RTL := rtl/platform/hyperram_port.v rtl/platform/hyperram_controller.v \
            rtl/platform/hyperram_phy.v rtl/platform/async_fifo.v rtl/platform/clocks_reset.v \
            rtl/platform/reset_bridge.v
HRAM_IO  := $(FLOW_BUILD)/hram_io-$(call flow_hash,flow/hram_io_top.v $(HRAM_RTL) flow/pin_plan.py \
                                               flow/report.py flow/io_check.py flow/synth.sh)

.PHONY: hram-io ooc-hyperram
pnr: hram-io
results: hram-io

# ---- I/O trial on the real pins --------------------------------------------------
# The PHY, controller and port behind a small traffic source, with the
# HyperRAM pins of the LPF and the main PLL of the full image.

hram-io: $(HRAM_IO)/summary.txt
	@$(call flow_verdict,$<)

$(HRAM_IO)/summary.txt:
	$(call build_remove,$(@D)) && mkdir -p $(@D)
	python3 flow/pin_plan.py hram-trial $(@D)/hram_io.lpf
	flow/synth.sh $(@D) hram_io_top flow/hram_io_top.v $(HRAM_RTL)
	-$(NEXTPNR) --json $(@D)/hram_io_top.json --lpf $(@D)/hram_io.lpf --seed $(FLOW_SEED) \
	    --report $(@D)/report.json --detailed-timing-report --textcfg $(@D)/hram_io.config \
	    --write $(@D)/routed.json --log $(@D)/pnr.log -q > /dev/null 2>&1
	-ecppack $(@D)/hram_io.config $(@D)/hram_io.bit > $(@D)/ecppack.log 2>&1
	-python3 flow/report.py --log $(@D)/pnr.log --report $(@D)/report.json \
	    --lpf $(@D)/hram_io.lpf --seed $(FLOW_SEED) --design hram_io_top \
	    --bitstream $(@D)/hram_io.bit --routed $(@D)/routed.json --summary $@.tmp > /dev/null
	mv $@.tmp $@

# ---- out-of-context timing ---------------------------------------------------------
# The I/O cells cannot be placed out of context, so the PHY is replaced by a
# register stand-in with its port list; the port, FIFOs and controller are
# timed at 67 MHz, a third above the core and hram clocks.

ooc-hyperram:
	OOC_SEEDS="1 2" OOC_FREQ=67 flow/ooc/ooc.sh hyperram_port $(BUILD)/hram_ctrl/ooc \
	    rtl/platform/hyperram_port.v rtl/platform/hyperram_controller.v \
	    rtl/platform/async_fifo.v rtl/platform/clocks_reset.v rtl/platform/reset_bridge.v \
	    flow/ooc/ooc_hyperram_phy.v
