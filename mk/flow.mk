# ============================================================================
# flow.mk  pins, synthesis, place and route, bitstream for qrd_top
# ============================================================================

FLOW_BUILD  := $(BUILD)/flow
FLOW_LPF    := constraints/qrd_top.lpf
FLOW_SEED   := 7
FLOW_SEEDS  := $(FLOW_SEED) 11 23 42
FLOW_RTL    := $(sort $(wildcard rtl/cells/fpga/*.v rtl/subsystem/*.v rtl/platform/*.v))
FLOW_DATA   := $(sort $(wildcard rtl/subsystem/*.hex rtl/subsystem/*.mem \
                                 rtl/platform/*.hex rtl/platform/*.mem))
FLOW_ROUTER ?= router1
FLOW_THREADS ?= 1
NEXTPNR     := nextpnr-ecp5 --85k --package CABGA381 --speed 8

# Every stage folder is named by a hash of the names and contents of its
# inputs, so a changed file reruns the stage and a changed date does not.
flow_hash = $(shell (echo $(1); cat $(1)) 2>/dev/null | sha1sum | cut -c1-12)

FLOW_SYNTH_KEY := $(call flow_hash,$(FLOW_RTL) $(FLOW_DATA) flow/synth.sh)
FLOW_SYNTH     := $(FLOW_BUILD)/synth-$(FLOW_SYNTH_KEY)
FLOW_NETLIST   := $(FLOW_SYNTH)/qrd_top.json
FLOW_FIT       := $(FLOW_BUILD)/fit-$(call flow_hash,$(FLOW_LPF) flow/report.py flow/io_check.py)-$(FLOW_SYNTH_KEY)
FLOW_PNR       := $(FLOW_BUILD)/pnr-$(FLOW_ROUTER)-$(call flow_hash,$(FLOW_LPF) flow/pnr.sh flow/anchors.py flow/report.py flow/io_check.py flow/placement.py)-$(FLOW_SYNTH_KEY)
FLOW_RX        := $(FLOW_BUILD)/rx_io-$(call flow_hash,flow/rx_io_top.v rtl/platform/lvds_rx_io.v flow/pin_plan.py flow/report.py flow/io_check.py flow/synth.sh)

# A summary is kept once written; the phony target reads its closing line,
# so a failed stage fails every time without being rerun.
flow_verdict = cat $(1) && tail -n 1 $(1) | grep -q '^[0-9]* passed, 0 failed$$'

.PHONY: synth fit pnr-flow bitstream rx-io results-flow test-flow lint-top \
        pin-plan link-depth reset-crossing unit-area
test: test-flow fit link-depth reset-crossing
lint: lint-top
pnr: pnr-flow rx-io
results: results-flow

# ---- pin plan ----------------------------------------------------------------

pin-plan:
	python3 flow/pin_plan.py write $(FLOW_LPF)

test-flow:
	python3 flow/pin_plan.py check $(FLOW_LPF) doc/pin_plan.rst
	python3 flow/report.py --self-test
	python3 flow/io_check.py --self-test
	python3 flow/logic_depth.py --self-test
	python3 flow/reset_crossing.py --self-test
	python3 flow/unit_area.py --self-test

# ---- lint --------------------------------------------------------------------
# Only the top level's own files are checked here; the vlt file waives the
# rest, which their own fragments lint.

FLOW_LINT_FILES := $(FLOW_RTL) $(sort $(wildcard rtl/sim/ecp5/*.v))

lint-top:
	@mkdir -p $(BUILD)/top
	@verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module qrd_top \
	    flow/lint_top.vlt $(FLOW_LINT_FILES) > $(BUILD)/top/lint.log 2>&1 \
	    && iverilog -g2005 -o /dev/null -s qrd_top $(FLOW_LINT_FILES) >> $(BUILD)/top/lint.log 2>&1 \
	    || { grep -v '^ ' $(BUILD)/top/lint.log | head -20; echo "lint-top: 0 passed, 1 failed"; exit 1; }
	@echo "lint-top: 1 passed, 0 failed"

# ---- synthesis ---------------------------------------------------------------

synth: $(FLOW_NETLIST)

$(FLOW_NETLIST):
	$(call build_remove,$(@D) $(@D).tmp)
	flow/synth.sh $(@D).tmp qrd_top $(FLOW_RTL) || { $(call build_remove,$(@D).tmp); exit 1; }
	$(call build_remove,$(@D)) && mv $(@D).tmp $(@D)

# ---- link clock logic depth ------------------------------------------------------
# The LUT levels of every rx and tx clock path of the synthesized image, against
# the depth that meets 167 MHz out of context (runs/ooc/lvds_link.md). A netlist
# whose link paths deepen fails here in seconds instead of after a full route.
LINK_MAX_DEPTH := 6

link-depth: $(FLOW_NETLIST)
	python3 flow/logic_depth.py $< --top qrd_top --max-depth $(LINK_MAX_DEPTH) \
	    --clock receiver.rx_clock --clock transmitter.tx_clock --list 20 \
	    --report $(FLOW_SYNTH)/link_depth.txt | grep -v '^        '

# ---- reset assertion crossings ------------------------------------------------
# The image is elaborated again without technology mapping, which takes
# seconds, so register names and their resets stay as written.
FLOW_RESET := $(FLOW_BUILD)/reset-crossing

reset-crossing:
	python3 flow/reset_crossing.py --top qrd_top --json $(FLOW_RESET)/qrd_top.json \
	    --report $(FLOW_RESET)/report.txt $(FLOW_RTL)

# ---- resources by requirement unit -------------------------------------------
# A second synthesis of the same tree keeps each unit's instances as hierarchy
# levels, and its totals are checked against the flattened netlist's stat.
FLOW_UNIT_AREA := $(FLOW_BUILD)/unit-area-$(call flow_hash,flow/unit_area.py)-$(FLOW_SYNTH_KEY)

unit-area: $(FLOW_UNIT_AREA)/units.txt
	@cat $<

$(FLOW_UNIT_AREA)/units.txt: $(FLOW_NETLIST)
	$(call build_remove,$(@D)) && mkdir -p $(@D)
	python3 flow/unit_area.py --out $(@D) --flat $(FLOW_SYNTH)/stat.txt --top qrd_top \
	    $(FLOW_RTL)

# ---- fit: synthesis and packing, for CI -----------------------------------------

fit: $(FLOW_FIT)/summary.txt
	@$(call flow_verdict,$<)

$(FLOW_FIT)/summary.txt: $(FLOW_NETLIST)
	mkdir -p $(@D)
	python3 flow/pin_plan.py check $(FLOW_LPF)
	-$(NEXTPNR) --json $< --lpf $(FLOW_LPF) --pack-only --log $(@D)/pack.log -q \
	    > /dev/null 2>&1
	-python3 flow/report.py --pack-only --log $(@D)/pack.log --summary $@.tmp > /dev/null
	mv $@.tmp $@

# ---- place and route, four seeds side by side ----------------------------------

pnr-flow: $(FLOW_PNR)/summary.txt
	@$(call flow_verdict,$<)

$(FLOW_PNR)/summary.txt: $(FLOW_NETLIST)
	mkdir -p $(@D)
	for seed in $(FLOW_SEEDS); do \
	    flow/pnr.sh $< $(FLOW_LPF) $$seed $(@D)/seed-$$seed $(FLOW_ROUTER) $(FLOW_THREADS) & \
	done; wait
	-python3 flow/report.py --combine $(addprefix $(@D)/seed-,$(FLOW_SEEDS)) \
	    --committed $(FLOW_SEED) --summary $@.tmp > /dev/null
	mv $@.tmp $@

# ---- bitstream, committed seed ----------------------------------------------
# Every routed seed is packed by pnr.sh; the bitstream is handed out only
# from the committed seed, and only when it closes.

bitstream: $(FLOW_PNR)/qrd_top.bit

$(FLOW_PNR)/qrd_top.bit: $(FLOW_PNR)/summary.txt
	@$(call flow_verdict,$(FLOW_PNR)/seed-$(FLOW_SEED)/summary.txt) > /dev/null
	cp $(FLOW_PNR)/seed-$(FLOW_SEED)/qrd_top.bit $@

# ---- receive I/O trial ---------------------------------------------------------

rx-io: $(FLOW_RX)/summary.txt
	@$(call flow_verdict,$<)

$(FLOW_RX)/summary.txt:
	$(call build_remove,$(@D)) && mkdir -p $(@D)
	python3 flow/pin_plan.py rx-trial $(@D)/rx_io.lpf
	flow/synth.sh $(@D) rx_io_top flow/rx_io_top.v rtl/platform/lvds_rx_io.v
	-$(NEXTPNR) --json $(@D)/rx_io_top.json --lpf $(@D)/rx_io.lpf --seed $(FLOW_SEED) \
	    --report $(@D)/report.json --detailed-timing-report --textcfg $(@D)/rx_io.config \
	    --write $(@D)/routed.json --log $(@D)/pnr.log -q > /dev/null 2>&1
	-python3 flow/report.py --log $(@D)/pnr.log --report $(@D)/report.json \
	    --lpf $(@D)/rx_io.lpf --seed $(FLOW_SEED) --design rx_io_top \
	    --routed $(@D)/routed.json --summary $@.tmp > /dev/null
	mv $@.tmp $@

# ---- every result from committed files -------------------------------------------

results-flow: fit pnr-flow bitstream rx-io unit-area
