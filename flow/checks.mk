OUT ?= $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_OPENROAD = THREADS=$(CHECK_THREADS) $(OPENROAD) -no_init -no_splash -exit

# inputs, the final results unless named on the command line
SCAN_LD_NETLIST ?= $(LD)/final.v
SCAN_LD_CHAINS ?= $(LD)/scan_chains.json
SCAN_AT_NETLIST ?= $(AT)/final.v
SCAN_AT_CHAINS ?= $(AT)/scan_chains.json
SLVT_LD_NETLIST ?= $(LD)/final.v
SLVT_AT_NETLIST ?= $(AT)/final.v
UTILIZATION_DB ?= $(LD)/final.odb
CHANNELS_DB ?= $(AT)/final.odb
KEEPOUT_DB ?= $(AT)/final.odb
PHY_PINS_DEF ?= $(AT)/final.def
PHY_IR_REPORT ?= $(AT)/ir_phy.rpt
CLOCK_LD_DB ?= $(LD)/final.odb
CLOCK_LD_SPEF ?= $(wildcard $(LD)/final.spef)
CLOCK_AT_DB ?= $(AT)/final.odb
CLOCK_AT_SPEF ?= $(wildcard $(AT)/final.spef)
DECODER_INSERTION ?= $(LD)/clock_insertion.json

SIGNOFF_CHECKS := check-latency check-scan-line_decoder check-scan-arb_top check-xprop check-slvt-line_decoder \
  check-slvt-arb_top check-utilization check-channels check-keepout-routed check-phy-ir check-phy-views check-clock-trees \
  check-known-misses check-decide-cosim check-arb-cosim check-phy-pins flat-timing

.PHONY: signoff-checks check-bad-cases $(SIGNOFF_CHECKS)

# a missing input fails the check by name
# $(call need,FILES)
define need
	@mkdir -p $(OUT)
	@for file in $(1); do \
	  [ -e "$$file" ] || { echo "FAIL $@: $$file does not exist yet"; exit 1; }; \
	done
endef

# $(call timed,COMMAND)
define timed
	@start=$$(date +%s); status=0; \
	{ $(1); } || status=$$?; \
	echo "$@: $$(( $$(date +%s) - start )) s"; exit $$status
endef

# every check runs, and the failures are listed at the end
signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff-checks:$$failed"; exit 1; fi; \
	echo "PASS signoff-checks"

check-latency:
	$(call need,design.json)
	$(call timed,LATENCY_OUT=$(OUT)/latency THREADS=$(CHECK_THREADS) scripts/latency_probe.sh)

check-scan-line_decoder:
	$(call need,$(SCAN_LD_NETLIST) $(SCAN_LD_CHAINS))
	$(call timed,$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_LD_NETLIST) --chains $(SCAN_LD_CHAINS) \
	  --out $(OUT)/scan_line_decoder)

# the decoders' own chains run through their netlist, so the top's chains can pass through them
check-scan-arb_top:
	$(call need,$(SCAN_AT_NETLIST) $(SCAN_AT_CHAINS) $(SCAN_LD_NETLIST))
	$(call timed,$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_AT_NETLIST) --netlist $(SCAN_LD_NETLIST) \
	  --chains $(SCAN_AT_CHAINS) --out $(OUT)/scan_arb_top --timeout 7200)

check-xprop:
	$(call need,design.json)
	$(call timed,XPROP_OUT=$(OUT)/xprop scripts/xprop_run.sh)

check-slvt-line_decoder:
	$(call need,$(SLVT_LD_NETLIST))
	$(call timed,$(PYTHON) scripts/check_slvt.py line_decoder $(SLVT_LD_NETLIST))

check-slvt-arb_top:
	$(call need,$(SLVT_AT_NETLIST))
	$(call timed,$(PYTHON) scripts/check_slvt.py arb_top $(SLVT_AT_NETLIST))

check-utilization:
	$(call need,$(UTILIZATION_DB))
	$(call timed,LEVEL=line_decoder DB=$(UTILIZATION_DB) REPORT=$(OUT)/utilization.json \
	  $(CHECK_OPENROAD) -log $(OUT)/utilization.log scripts/utilization_report.tcl > /dev/null && \
	  $(PYTHON) scripts/check_utilization.py $(OUT)/utilization.json)

check-channels:
	$(call need,$(CHANNELS_DB) $(PHY_VIEWS)/rx_phy.lef $(DECODER_VIEWS)/line_decoder.lef)
	$(call timed,DB=$(CHANNELS_DB) DEF=$(OUT)/channels.def $(CHECK_OPENROAD) -log $(OUT)/channels.log \
	  flow/common/write_def.tcl > /dev/null && \
	  $(PYTHON) scripts/check_channels.py $(OUT)/channels.def --lef $(PHY_VIEWS)/rx_phy.lef \
	  --lef $(DECODER_VIEWS)/line_decoder.lef)

check-keepout-routed:
	$(call need,$(KEEPOUT_DB))
	$(call timed,DB=$(KEEPOUT_DB) REPORT=$(OUT)/keepout_routed.rpt $(CHECK_OPENROAD) -log $(OUT)/keepout_routed.log \
	  scripts/keepout_report.tcl > /dev/null && \
	  $(PYTHON) scripts/check_keepout.py flow/arb_top/targets.json $(OUT)/keepout_routed.rpt)

check-phy-ir:
	$(call need,$(PHY_IR_REPORT))
	$(call timed,$(PYTHON) scripts/check_phy_ir.py $(PHY_IR_REPORT))

# the serial inputs join the phy by pin overlap with no wire, which extraction cannot show
check-phy-pins:
	$(call need,$(PHY_PINS_DEF) $(PHY_VIEWS)/rx_phy.lef)
	$(call timed,$(PYTHON) scripts/check_phy_pins.py $(PHY_PINS_DEF) --lef $(PHY_VIEWS)/rx_phy.lef)

check-phy-views:
	$(call need,views/rx_phy.lef)
	$(call timed,$(PYTHON) scripts/check_phy_views.py)

check-clock-trees:
	$(call need,$(CLOCK_LD_DB) $(CLOCK_AT_DB) $(DECODER_INSERTION) $(DECODER_VIEWS)/line_decoder.lef)
	$(call timed,LEVEL=line_decoder RESULTS=$(OUT) MACROS="$(line_decoder_MACROS)" DB=$(CLOCK_LD_DB) \
	  SPEF=$(CLOCK_LD_SPEF) SDC=$(line_decoder_SDC) REPORT=$(OUT)/clock_tree_line_decoder.rpt \
	  $(CHECK_OPENROAD) -log $(OUT)/clock_tree_line_decoder.log scripts/clock_tree_report.tcl > /dev/null && \
	  LEVEL=arb_top RESULTS=$(OUT) MACROS="$(arb_top_MACROS)" DB=$(CLOCK_AT_DB) SPEF=$(CLOCK_AT_SPEF) \
	  SDC=$(arb_top_SDC) DECODER_INSERTION=$(DECODER_INSERTION) REPORT=$(OUT)/clock_tree_arb_top.rpt \
	  $(CHECK_OPENROAD) -log $(OUT)/clock_tree_arb_top.log scripts/clock_tree_report.tcl > /dev/null && \
	  $(PYTHON) scripts/check_clock_tree.py $(OUT)/clock_tree_line_decoder.rpt && \
	  $(PYTHON) scripts/check_clock_tree.py $(OUT)/clock_tree_arb_top.rpt)

check-known-misses:
	$(call need,tests/known_misses.txt)
	$(call timed,KNOWN_MISSES_OUT=$(OUT)/known_misses THREADS=$(CHECK_THREADS) scripts/known_misses.sh)

# each bad input must be rejected with a FAIL line, and each control case must pass
# $(call reject,NAME,COMMAND)
define reject
	@mkdir -p $(OUT)/cases
	@if $(2) > $(OUT)/cases/$(1).log 2>&1; then \
	  cat $(OUT)/cases/$(1).log; echo "FAIL check-bad-cases: $(1) was passed"; exit 1; \
	fi; \
	grep -q 'FAIL' $(OUT)/cases/$(1).log || { cat $(OUT)/cases/$(1).log; echo "FAIL check-bad-cases: $(1) stopped without a FAIL line"; exit 1; }; \
	echo "$(1): rejected, $$(grep 'FAIL' $(OUT)/cases/$(1).log | tail -1)"
endef

# $(call accept,NAME,COMMAND)
define accept
	@mkdir -p $(OUT)/cases
	@$(2) > $(OUT)/cases/$(1).log 2>&1 || { cat $(OUT)/cases/$(1).log; echo "FAIL check-bad-cases: control $(1) failed"; exit 1; }
	@echo "$(1): control passed, $$(grep 'PASS' $(OUT)/cases/$(1).log | tail -1)"
endef

check-bad-cases: check-decide-cosim-bad check-arb-cosim-bad check-flat-timing-bad
	$(call reject,latency_held_run_over,$(PYTHON) tests/latency/check_latency.py tests/cases/latency_held_run_over.log)
	$(call accept,scan_case,$(PYTHON) scripts/scan_shift.py --netlist tests/scan/scan_case.v \
	  --chains tests/scan/scan_case_chains.json --out $(OUT)/cases/scan_case)
	$(call reject,scan_shift_wrong_length,$(PYTHON) scripts/scan_shift.py --netlist tests/scan/scan_case.v \
	  --chains tests/cases/scan_shift_wrong_length.json --out $(OUT)/cases/scan_shift_wrong_length)
	$(call reject,scan_shift_wrong_inversions,$(PYTHON) scripts/scan_shift.py --netlist tests/scan/scan_case.v \
	  --chains tests/cases/scan_shift_wrong_inversions.json --out $(OUT)/cases/scan_shift_wrong_inversions)
	$(call reject,scan_shift_broken_chain,$(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift_broken_chain.v \
	  --chains tests/scan/scan_case_chains.json --out $(OUT)/cases/scan_shift_broken_chain)
	$(call accept,xprop_fifo,XPROP_OUT=$(OUT)/cases/xprop scripts/xprop_run.sh --case fifo xprop_fifo_count_unreset_tb \
	  tests/cases/xprop_fifo_count_unreset_tb.sv rtl/line_arbiter_fifo.sv)
	$(call reject,xprop_fifo_count_unreset,XPROP_OUT=$(OUT)/cases/xprop scripts/xprop_run.sh --case fifo_count_unreset \
	  xprop_fifo_count_unreset_tb tests/cases/xprop_fifo_count_unreset_tb.sv tests/cases/xprop_fifo_count_unreset.sv)
	$(call reject,slvt_share_high,$(PYTHON) scripts/check_slvt.py case tests/cases/slvt_share_high.v)
	$(call reject,utilization_high,$(PYTHON) scripts/check_utilization.py tests/cases/utilization_high.json)
	$(call reject,channels_wide,$(PYTHON) scripts/check_channels.py tests/cases/channels_wide.def \
	  --lef tests/cases/channels_partitions.lef --lef views/rx_phy.lef)
	$(call reject,keepout_cell_inside,$(PYTHON) scripts/check_keepout.py flow/arb_top/targets.json \
	  tests/cases/keepout_cell_inside.rpt)
	$(call reject,keepout_routed_wire,$(PYTHON) scripts/check_keepout.py flow/arb_top/targets.json \
	  tests/cases/keepout_routed_wire.rpt)
	$(call reject,phy_ir_over_limit,$(PYTHON) scripts/check_phy_ir.py tests/cases/phy_ir_over_limit.rpt)
	$(call reject,phy_pins_port_moved,$(PYTHON) scripts/check_phy_pins.py tests/cases/phy_pins_port_moved.def \
	  --lef views/rx_phy.lef)
	$(call reject,phy_views_ss_200ps,$(PYTHON) scripts/check_phy_views.py --lib ss=tests/cases/rx_phy_ss_200ps.lib)
	$(call reject,clock_tree_decoder_unclocked,$(PYTHON) scripts/check_clock_tree.py \
	  tests/cases/clock_tree_decoder_unclocked.rpt)
	$(call reject,known_misses_passing,KNOWN_MISSES_OUT=$(OUT)/cases/known_misses \
	  KNOWN_MISSES_LIST=tests/cases/known_misses_passing.txt THREADS=$(CHECK_THREADS) scripts/known_misses.sh)
	@echo "PASS check-bad-cases: every bad input rejected, every control passed"

# the arbiter decision unit against its sources before the restructure, by random co-simulation
.PHONY: check-decide-cosim check-decide-cosim-bad

check-decide-cosim:
	$(call timed,COSIM_OUT=$(OUT)/decide_cosim THREADS=$(CHECK_THREADS) tests/equivalence/decide_cosim/run_cosim.sh)

# the mutant must be rejected by an output mismatch, not by a build that failed
check-decide-cosim-bad:
	$(call reject,decide_cosim_borrow,COSIM_OUT=$(OUT)/cases/decide_cosim_borrow THREADS=$(CHECK_THREADS) \
	  tests/equivalence/decide_cosim/run_cosim.sh --mutant tests/cases/decide_cosim_borrow.sed)
	@grep -q '^FAIL decide-cosim: outputs differ' $(OUT)/cases/decide_cosim_borrow.log || \
	  { echo "FAIL check-decide-cosim-bad: decide_cosim_borrow was rejected without an output mismatch"; exit 1; }

# the whole arbiter against its sources before the record payloads moved into a store, by random
# co-simulation with decoder models that keep the port protocol
.PHONY: check-arb-cosim check-arb-cosim-bad

check-arb-cosim:
	$(call timed,COSIM_OUT=$(OUT)/arb_cosim THREADS=$(CHECK_THREADS) tests/equivalence/arb_cosim/run_cosim.sh)

check-arb-cosim-bad:
	$(call reject,arb_cosim_queue_tag,COSIM_OUT=$(OUT)/cases/arb_cosim_queue_tag THREADS=$(CHECK_THREADS) \
	  tests/equivalence/arb_cosim/run_cosim.sh --mutant tests/cases/arb_cosim_queue_tag.sed)
	@grep -q '^FAIL arb-cosim: outputs differ' $(OUT)/cases/arb_cosim_queue_tag.log || \
	  { echo "FAIL check-arb-cosim-bad: arb_cosim_queue_tag was rejected without an output mismatch"; exit 1; }

# the flat timing verdict on a small top with four decoder copies, at FF in the functional mode. Each bad
# input must fail for its own reason, not for one that stopped the session earlier.
.PHONY: check-flat-timing-bad

FLAT_CASE = MODE=func CORNER=FF PHY_VIEWS=views SDC=tests/cases/flat_timing_case.sdc \
  TOP_NETLIST=tests/cases/flat_timing_case.v TOP_SPEF=tests/cases/flat_timing_case.spef \
  DECODER_NETLIST=tests/cases/flat_timing_case_decoder.v DECODER_SPEF=tests/cases/flat_timing_case_decoder.spef
FLAT_STA = sta -no_init -no_splash -exit scripts/flat_timing.tcl

check-flat-timing-bad:
	$(call accept,flat_timing_case,$(FLAT_CASE) REPORT=$(OUT)/cases/flat_timing_case.rpt $(FLAT_STA))
	@[ "$$(grep -c '^PASS flat-timing func FF' $(OUT)/cases/flat_timing_case.log)" -eq 2 ] || \
	  { echo "FAIL check-flat-timing-bad: flat_timing_case passed without its setup and hold lines"; exit 1; }
	$(call reject,flat_timing_hold_miss,$(FLAT_CASE) DECODER_NETLIST=tests/cases/flat_timing_hold_miss.v \
	  REPORT=$(OUT)/cases/flat_timing_hold_miss.rpt $(FLAT_STA))
	@grep -q '^FAIL flat-timing func FF hold: worst slack -[0-9.]* ns at u_decoder_' $(OUT)/cases/flat_timing_hold_miss.log || \
	  { echo "FAIL check-flat-timing-bad: flat_timing_hold_miss was rejected without the hold miss inside a decoder"; exit 1; }
	$(call reject,flat_timing_no_clock,$(FLAT_CASE) SDC=tests/cases/flat_timing_no_clock.sdc \
	  REPORT=$(OUT)/cases/flat_timing_no_clock.rpt $(FLAT_STA))
	@grep -q '^FAIL flat-timing func FF setup: no path is timed' $(OUT)/cases/flat_timing_no_clock.log || \
	  { echo "FAIL check-flat-timing-bad: flat_timing_no_clock was rejected without an empty path set"; exit 1; }
	$(call reject,flat_timing_spef_missing,$(FLAT_CASE) DECODER_SPEF=tests/cases/flat_timing_missing.spef \
	  REPORT=$(OUT)/cases/flat_timing_spef_missing.rpt $(FLAT_STA))
	@grep -q '^FAIL flat-timing func FF: DECODER_SPEF .* cannot be read' $(OUT)/cases/flat_timing_spef_missing.log || \
	  { echo "FAIL check-flat-timing-bad: flat_timing_spef_missing was rejected without naming the missing SPEF"; exit 1; }
