arb_top_RTL ?= rtl/walhalla_pkg.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_mux.sv rtl/lane_fifo.sv rtl/lane_pipe.sv \
  rtl/ahb_slave.sv rtl/cfg_bridge.sv rtl/top_regs.sv rtl/link_out.sv rtl/rf_channel_state.sv \
  $(sort $(wildcard rtl/line_arbiter*.sv)) rtl/rx_phy.sv $(filter-out rtl/walhalla_pkg.sv,$(line_decoder_RTL)) rtl/arb_top.sv
arb_top_SDC ?= constraints/arb_top.sdc
arb_top_MACROS := fakeregfile_64x64
arb_top_BLACKBOXES := line_decoder rx_phy
arb_top_PERIOD_PS := 941
PHY_VIEWS ?= views
DECODER_ODB ?= $(firstword $(wildcard $(LD)/3_place.odb $(LD)/2_pdn.odb))
DECODER_SDC ?= $(line_decoder_SDC)

AT := $(BUILD)/arb_top
PLACED_DECODER_VIEWS := $(AT)/views
DECODER_VIEWS ?= $(LD)/views

export PHY_VIEWS DECODER_VIEWS

.PHONY: synth-arb_top views-line_decoder layout-views-line_decoder floorplan-arb_top pdn-arb_top ir-phy global-place-arb_top place-arb_top keepout-arb_top early-arb_top

# the decoder is a black box, but its sources name the decoder's srams, so their libraries are read too.
# Its instances come out with the default parameters written on them, which the netlist reader refuses,
# so they are taken off (the block is hardened with the defaults).
synth-arb_top:
	$(call stage,$(AT)/synth.stamp,$(arb_top_RTL) $(SYNTH_SCRIPTS),\
	  TOP=arb_top RESULTS=$(AT) RTL="$(arb_top_RTL)" MACROS="$(arb_top_MACROS) $(line_decoder_MACROS)" PARAMETERS="" \
	  CARRY_MAP=han-carlson \
	  BLACKBOXES="$(arb_top_BLACKBOXES)" PERIOD_PS=$(arb_top_PERIOD_PS) \
	  $(YOSYS) -q -l $(AT)/synth.log -c flow/common/synth.tcl > /dev/null && \
	  perl -0pi -e 's/line_decoder #\x28\n.*?\n  \x29 (u_decoder_\w+) \x28/line_decoder $$1 \x28/gs' $(AT)/synth.v && \
	  $(PYTHON) flow/common/cell_count.py $(AT)/synth_stat.json > $(AT)/synth_cells.txt && cat $(AT)/synth_cells.txt)

# the synthesized top timed at SS with no wires (a probe): a change to the RTL is ranked here before it is laid out
.PHONY: synth-timing-arb_top
synth-timing-arb_top: synth-arb_top layout-views-line_decoder
	rm -f $(AT)/synth_timing.log $(AT)/synth_timing.rpt
	NETLIST=$(AT)/synth.v REPORT=$(AT)/synth_timing.rpt DECODER_VIEWS=$(LAYOUT_DECODER_VIEWS) \
	  $(AT_OPENROAD) -log $(AT)/synth_timing.log scripts/synth_timing.tcl > /dev/null
	@grep -m1 '^synth-timing: wns' $(AT)/synth_timing.log || { echo "FAIL synth-timing-arb_top: no figures in $(AT)/synth_timing.log"; exit 1; }

# one session for each corner, so that each view keeps its own clock-to-output
views-line_decoder:
	@test -n "$(DECODER_ODB)" || { echo "views-line_decoder: no placed line_decoder database"; exit 1; }
	$(call stage,$(AT)/views.stamp,$(DECODER_ODB) $(DECODER_SDC) flow/arb_top/decoder_views.tcl,\
	  for corner in SS TT FF; do \
	    CORNER=$$corner DECODER_ODB=$(DECODER_ODB) DECODER_SDC=$(DECODER_SDC) VIEWS=$(PLACED_DECODER_VIEWS) \
	    LEVEL=line_decoder RESULTS=$(AT) MACROS="$(line_decoder_MACROS)" \
	    $(OPENROAD) -no_init -no_splash -exit -log $(AT)/views_$$corner.log flow/arb_top/decoder_views.tcl > /dev/null || exit 1; \
	  done)

AT_OPENROAD = LEVEL=arb_top RESULTS=$(AT) SDC=$(arb_top_SDC) MACROS="$(arb_top_MACROS)" \
  $(OPENROAD) -no_init -no_splash -exit

# The top is laid out up to its detailed route with views of the decoder after its global route, which
# carry its clock tree, so that the top's layout does not wait for the decoder's detailed route. Their
# abstract (size, pins, blocked layers) must be the routed decoder's. The ECO on the routed top, the
# final database and sign-off read the routed decoder's views, and the ECO stage compares the abstracts.
LAYOUT_DECODER_VIEWS := $(AT)/layout_views

layout-views-line_decoder: grt-line_decoder
	$(call stage,$(AT)/layout_views.stamp,$(LD)/5_1_grt.odb $(DECODER_SDC) flow/arb_top/decoder_views.tcl,\
	  for corner in SS TT FF; do \
	    CORNER=$$corner DECODER_ODB=$(LD)/5_1_grt.odb DECODER_SDC=$(DECODER_SDC) DECODER_CLOCK_TREE=1 \
	    VIEWS=$(LAYOUT_DECODER_VIEWS) LEVEL=line_decoder RESULTS=$(AT) MACROS="$(line_decoder_MACROS)" \
	    $(OPENROAD) -no_init -no_splash -exit -log $(AT)/layout_views_$$corner.log flow/arb_top/decoder_views.tcl > /dev/null || exit 1; \
	  done)

AT_LAYOUT_OPENROAD = DECODER_VIEWS=$(LAYOUT_DECODER_VIEWS) $(AT_OPENROAD)

floorplan-arb_top: synth-arb_top layout-views-line_decoder
	$(call stage,$(AT)/2_floorplan.stamp,$(AT)/synth.v $(arb_top_SDC) $(LAYOUT_DECODER_VIEWS)/line_decoder.lef \
	  $(PHY_VIEWS)/rx_phy.lef $(OPENROAD_SCRIPTS) flow/arb_top/views.tcl flow/arb_top/floorplan.tcl,\
	  $(AT_LAYOUT_OPENROAD) -log $(AT)/2_floorplan.log flow/arb_top/floorplan.tcl > /dev/null)

pdn-arb_top: floorplan-arb_top
	$(call stage,$(AT)/2_pdn.stamp,$(AT)/2_floorplan.odb flow/arb_top/bumps.json $(OPENROAD_SCRIPTS) flow/arb_top/views.tcl flow/arb_top/pdn.tcl,\
	  $(AT_LAYOUT_OPENROAD) -log $(AT)/2_pdn.log flow/arb_top/pdn.tcl > /dev/null)

ir-phy: pdn-arb_top
	$(call stage,$(AT)/ir_phy.stamp,$(AT)/2_pdn.odb flow/arb_top/bumps.json $(OPENROAD_SCRIPTS) flow/arb_top/views.tcl flow/arb_top/ir_phy.tcl scripts/check_phy_ir.py,\
	  $(AT_LAYOUT_OPENROAD) -log $(AT)/ir_phy.log flow/arb_top/ir_phy.tcl > /dev/null && \
	  $(PYTHON) scripts/check_phy_ir.py $(AT)/ir_phy.rpt)

global-place-arb_top: pdn-arb_top
	$(call stage,$(AT)/3_1_global.stamp,$(AT)/2_pdn.odb $(arb_top_SDC) $(OPENROAD_SCRIPTS) flow/arb_top/views.tcl flow/arb_top/global_place.tcl,\
	  $(AT_LAYOUT_OPENROAD) -log $(AT)/3_1_global.log flow/arb_top/global_place.tcl > /dev/null)

place-arb_top: global-place-arb_top
	$(call stage,$(AT)/3_place.stamp,$(AT)/3_1_global.odb $(arb_top_SDC) $(OPENROAD_SCRIPTS) flow/arb_top/views.tcl flow/arb_top/place.tcl,\
	  $(AT_LAYOUT_OPENROAD) -log $(AT)/3_place.log flow/arb_top/place.tcl > /dev/null)

keepout-arb_top: place-arb_top
	$(PYTHON) scripts/check_keepout.py flow/arb_top/targets.json $(AT)/keepout.rpt

early-arb_top: place-arb_top
	signoff run signoff/arb_top.toml --early $(AT)/3_place.odb --out $(AT)/early -j 2

doc/images/arb_top_place.png: place-arb_top
	@mkdir -p doc/images
	$(PYTHON) flow/arb_top/place_image.py $(AT)/3_place.def $@ --lefs $(PHY_VIEWS)/rx_phy.lef $(LAYOUT_DECODER_VIEWS)/line_decoder.lef --width 800

# scan, clock tree, routing and the final database
AT_TOP_VIEWS := $(OPENROAD_SCRIPTS) flow/arb_top/views.tcl $(PHY_VIEWS)/rx_phy.lef $(DECODER_VIEWS)/line_decoder.lef
AT_CORNER_SCRIPTS := $(AT_TOP_VIEWS) flow/common/extract.tcl $(DECODER_VIEWS)/line_decoder_ss.lib $(DECODER_VIEWS)/line_decoder_ff.lib
AT_LAYOUT_VIEWS := $(OPENROAD_SCRIPTS) flow/arb_top/views.tcl $(PHY_VIEWS)/rx_phy.lef $(LAYOUT_DECODER_VIEWS)/line_decoder.lef
AT_LAYOUT_CORNER_SCRIPTS := $(AT_LAYOUT_VIEWS) flow/common/extract.tcl \
  $(LAYOUT_DECODER_VIEWS)/line_decoder_ss.lib $(LAYOUT_DECODER_VIEWS)/line_decoder_ff.lib

.PHONY: scan-arb_top tree-arb_top cts-arb_top grt-arb_top detail-route-arb_top eco-arb_top route-arb_top signoff-arb_top

scan-arb_top: place-arb_top
	$(call stage,$(AT)/4_1_scan.stamp,$(AT)/3_place.odb $(arb_top_SDC) $(AT_LAYOUT_VIEWS) flow/common/scan_stitch.tcl flow/arb_top/scan.tcl,\
	  $(AT_LAYOUT_OPENROAD) -log $(AT)/4_1_scan.log flow/arb_top/scan.tcl > /dev/null)

tree-arb_top: scan-arb_top
	$(call stage,$(AT)/4_2_tree.stamp,$(AT)/4_1_scan.odb $(arb_top_SDC) $(AT_LAYOUT_CORNER_SCRIPTS) flow/common/clock_tree.tcl flow/arb_top/tree.tcl,\
	  $(AT_LAYOUT_OPENROAD) -log $(AT)/4_2_tree.log flow/arb_top/tree.tcl > /dev/null)

cts-arb_top: tree-arb_top
	$(call stage,$(AT)/4_2_cts.stamp,$(AT)/4_2_tree.odb $(arb_top_SDC) $(AT_LAYOUT_CORNER_SCRIPTS) flow/common/clock_tree.tcl flow/arb_top/cts.tcl,\
	  $(AT_LAYOUT_OPENROAD) -log $(AT)/4_2_cts.log flow/arb_top/cts.tcl > /dev/null)

grt-arb_top: cts-arb_top
	$(call stage,$(AT)/5_1_grt.stamp,$(AT)/4_2_cts.odb $(arb_top_SDC) $(AT_LAYOUT_CORNER_SCRIPTS) flow/arb_top/grt.tcl,\
	  $(AT_LAYOUT_OPENROAD) -log $(AT)/5_1_grt.log flow/arb_top/grt.tcl > /dev/null)

detail-route-arb_top: grt-arb_top
	$(call stage,$(AT)/5_2_route.stamp,$(AT)/5_1_grt.odb $(AT_LAYOUT_VIEWS) flow/arb_top/route.tcl,\
	  $(AT_LAYOUT_OPENROAD) -log $(AT)/5_2_route.log flow/arb_top/route.tcl > /dev/null)

# repair on the routed database (functional constraints, then the scan paths' hold in the shift
# constraints) and a new detailed route along the kept guides; the threshold swaps stopped on their own
# check at the top (flow/arb_top/eco.tcl), so the routed ECO database is kept as it is
AT_ECO_STEPS := extract func shift route report keep

eco-arb_top: detail-route-arb_top routed-views-line_decoder
	$(call stage,$(AT)/5_4_polish.stamp,$(AT)/5_2_route.odb $(arb_top_SDC) constraints/arb_top_shift.sdc \
	  $(AT_CORNER_SCRIPTS) flow/common/eco.tcl flow/arb_top/eco.tcl,\
	  cmp $(LAYOUT_DECODER_VIEWS)/line_decoder.lef $(DECODER_VIEWS)/line_decoder.lef || \
	    { echo "eco-arb_top: the routed decoder's abstract differs from the one the top was laid out with"; exit 1; }; \
	  for step in $(AT_ECO_STEPS); do \
	    ECO_STEP=$$step SHIFT_SDC=constraints/arb_top_shift.sdc \
	      $(AT_OPENROAD) -log $(AT)/5_3_eco_$$step.log flow/arb_top/eco.tcl > /dev/null || exit 1; \
	  done)

route-arb_top: eco-arb_top
	$(call stage,$(AT)/6_final.stamp,$(AT)/5_4_polish.odb $(AT)/scan_chains.json $(arb_top_SDC) $(AT_CORNER_SCRIPTS) \
	  flow/common/scan_stitch.tcl flow/arb_top/finish.tcl flow/common/gds.py $(LD)/final.gds,\
	  $(AT_OPENROAD) -log $(AT)/6_final.log flow/arb_top/finish.tcl > /dev/null && \
	  $(PYTHON) flow/common/gds.py --def $(AT)/final.def --top arb_top --macros "$(arb_top_MACROS)" \
	    --lefs "$(PHY_VIEWS)/rx_phy.lef $(DECODER_VIEWS)/line_decoder.lef" --layouts $(LD)/final.gds \
	    --allow-empty 'fake.*|rx_phy' --out $(AT)/final.gds > $(AT)/6_final_gds.log)

doc/images/arb_top_route.png: route-arb_top
	$(PYTHON) flow/common/layout_image.py $(AT)/final.gds $@ --width 1200

signoff-arb_top: route-arb_top
	signoff run signoff/arb_top.toml --record --out $(AT)/signoff -j 6

# flat timing across both levels with extracted parasitics, in both modes at SS and FF. It reads the routed
# results as they are (route-arb_top builds them), so that the project checks never start a layout. Every
# session runs even when an earlier one failed, and one that exits non-zero or lacks its two PASS lines fails.
.PHONY: flat-timing
flat-timing:
	$(call need,$(AT)/final.v $(AT)/final.spef $(LD)/final.v $(LD)/final.spef)
	@mkdir -p $(BUILD)/flat
	@failed=""; \
	for entry in func:$(arb_top_SDC) shift:constraints/arb_top_shift.sdc; do \
	  mode=$${entry%%:*}; \
	  for corner in SS FF; do \
	    log=$(BUILD)/flat/flat_$${mode}_$$corner.log; status=0; \
	    MODE=$$mode CORNER=$$corner SDC=$${entry#*:} PHY_VIEWS=$(PHY_VIEWS) \
	      TOP_NETLIST=$(AT)/final.v TOP_SPEF=$(AT)/final.spef DECODER_NETLIST=$(LD)/final.v DECODER_SPEF=$(LD)/final.spef \
	      REPORT=$(BUILD)/flat/flat_$${mode}_$$corner.rpt sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || status=$$?; \
	    grep -E '^(PASS|FAIL) ' $$log || true; \
	    if [ $$status -ne 0 ] || [ "$$(grep -c '^PASS ' $$log)" -ne 2 ]; then \
	      grep -q '^FAIL ' $$log || echo "FAIL flat-timing $$mode $$corner: stopped without a verdict (exit $$status), see $$log"; \
	      failed="$$failed $$mode/$$corner"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL flat-timing:$$failed"; exit 1; fi; \
	echo "PASS flat-timing: setup and hold met in func and shift at SS and FF"
