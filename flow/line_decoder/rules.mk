.PHONY: scan-line_decoder cts-line_decoder grt-line_decoder detail-route-line_decoder eco-line_decoder slew-line_decoder route-line_decoder
.PHONY: views-routed-line_decoder routed-views-line_decoder signoff-line_decoder check-route-cases

LD_ROUTE_OPENROAD = LEVEL=line_decoder RESULTS=$(LD) SDC=$(line_decoder_SDC) MACROS="$(line_decoder_MACROS)" \
  $(OPENROAD) -no_init -no_splash -exit
LD_CORNER_SCRIPTS := $(OPENROAD_SCRIPTS) flow/common/extract.tcl

scan-line_decoder: place-line_decoder
	$(call stage,$(LD)/4_1_scan.stamp,$(LD)/3_place.odb $(line_decoder_SDC) $(OPENROAD_SCRIPTS) \
	  flow/common/scan_stitch.tcl flow/line_decoder/scan.tcl,\
	  $(LD_ROUTE_OPENROAD) -log $(LD)/4_1_scan.log flow/line_decoder/scan.tcl > /dev/null)

cts-line_decoder: scan-line_decoder
	$(call stage,$(LD)/4_2_cts.stamp,$(LD)/4_1_scan.odb $(line_decoder_SDC) $(LD_CORNER_SCRIPTS) \
	  flow/common/clock_tree.tcl flow/line_decoder/cts.tcl,\
	  $(LD_ROUTE_OPENROAD) -log $(LD)/4_2_cts.log flow/line_decoder/cts.tcl > /dev/null)

grt-line_decoder: cts-line_decoder
	$(call stage,$(LD)/5_1_grt.stamp,$(LD)/4_2_cts.odb $(line_decoder_SDC) $(LD_CORNER_SCRIPTS) flow/line_decoder/grt.tcl,\
	  $(LD_ROUTE_OPENROAD) -log $(LD)/5_1_grt.log flow/line_decoder/grt.tcl > /dev/null)

detail-route-line_decoder: grt-line_decoder
	$(call stage,$(LD)/5_2_route.stamp,$(LD)/5_1_grt.odb $(line_decoder_SDC) $(LD_CORNER_SCRIPTS) flow/line_decoder/route.tcl,\
	  $(LD_ROUTE_OPENROAD) -log $(LD)/5_2_route.log flow/line_decoder/route.tcl > /dev/null)

# repair on the routed database, a new detailed route along the kept guides, then threshold swaps on
# the new wires; each step a session of its own
LD_ECO_STEPS := extract repair route report polish

eco-line_decoder: detail-route-line_decoder
	$(call stage,$(LD)/5_4_polish.stamp,$(LD)/5_2_route.odb $(line_decoder_SDC) $(LD_CORNER_SCRIPTS) \
	  flow/common/eco.tcl flow/line_decoder/eco.tcl,\
	  for step in $(LD_ECO_STEPS); do \
	    ECO_STEP=$$step $(LD_ROUTE_OPENROAD) -log $(LD)/5_3_eco_$$step.log flow/line_decoder/eco.tcl > /dev/null || exit 1; \
	  done)

# buffers for the slews that the extracted wires of the ECO's route missed, and the block routed again
LD_SLEW_STEPS := repair route report

slew-line_decoder: eco-line_decoder
	$(call stage,$(LD)/5_5_slew.stamp,$(LD)/5_4_polish.odb $(LD)/5_3_eco.spef $(line_decoder_SDC) $(LD_CORNER_SCRIPTS) \
	  flow/common/eco.tcl flow/line_decoder/eco_slew.tcl,\
	  for step in $(LD_SLEW_STEPS); do \
	    ECO_STEP=$$step $(LD_ROUTE_OPENROAD) -log $(LD)/5_5_slew_$$step.log flow/line_decoder/eco_slew.tcl > /dev/null || exit 1; \
	  done)

# database, DEF, netlist, SPEF, then the GDS streamed from the DEF
route-line_decoder: slew-line_decoder
	$(call stage,$(LD)/6_final.stamp,$(LD)/5_5_slew.odb $(LD)/scan_chains.json $(line_decoder_SDC) $(LD_CORNER_SCRIPTS) \
	  flow/common/clock_tree.tcl flow/common/scan_stitch.tcl flow/line_decoder/finish.tcl flow/common/gds.py,\
	  $(LD_ROUTE_OPENROAD) -log $(LD)/6_final.log flow/line_decoder/finish.tcl > /dev/null && \
	  $(PYTHON) flow/common/gds.py --def $(LD)/final.def --top line_decoder --macros "$(line_decoder_MACROS)" \
	    --out $(LD)/final.gds > $(LD)/6_final_gds.log)

# one session for each corner, so that each view keeps its own clock-to-output
LD_VIEWS := $(LD)/views

views-routed-line_decoder: route-line_decoder
	$(call stage,$(LD)/views.stamp,$(LD)/final.odb $(LD)/final.spef $(line_decoder_SDC) $(LD_CORNER_SCRIPTS) flow/line_decoder/views.tcl,\
	  for corner in SS TT FF; do \
	    CORNER=$$corner VIEWS=$(LD_VIEWS) $(LD_ROUTE_OPENROAD) -log $(LD)/views_$$corner.log flow/line_decoder/views.tcl > /dev/null || exit 1; \
	  done)

routed-views-line_decoder: views-routed-line_decoder

doc/images/line_decoder_route.png: route-line_decoder
	$(PYTHON) flow/common/layout_image.py $(LD)/final.gds $@ --width 1000

signoff-line_decoder: route-line_decoder
	signoff run signoff/line_decoder.toml --record --out $(LD)/signoff -j 4

# the FF view check must refuse a slow view that is faster than the fast one; the ECO's threshold
# swap step must refuse a cell that changed its footprint (a BUFx2 made a BUFx4 on the ECO database)
ECO_CASE_CELL ?= hold10000
check-route-cases: route-line_decoder
	@mkdir -p $(LD)/cases/eco
	@ln -sf $(abspath $(LD))/5_3_eco.odb $(abspath $(LD))/5_3_eco.spef $(LD)/cases/eco/
	@if CORNER=FF VIEWS=$(LD)/cases SLOW_CLOCK_TO_OUTPUT=tests/cases/views_clock_to_output_ss_fast.txt \
	    $(LD_ROUTE_OPENROAD) -log $(LD)/cases/views_FF.log flow/line_decoder/views.tcl > /dev/null; then \
	  echo "views.tcl passed an SS clock-to-output below the FF one"; exit 1; \
	else \
	  grep 'FLW-0060' $(LD)/cases/views_FF.log; \
	fi
	@if ECO_STEP=polish ECO_CASE_RESIZE=$(ECO_CASE_CELL) RESULTS=$(LD)/cases/eco \
	    $(LD_ROUTE_OPENROAD) -log $(LD)/cases/eco_polish.log flow/line_decoder/eco.tcl > /dev/null; then \
	  echo "the threshold swap step passed a cell that changed its footprint"; exit 1; \
	else \
	  grep 'FLW-0073' $(LD)/cases/eco_polish.log; \
	fi
	@if SCAN_CHECK_DB=$(LD)/final.odb SCAN_CHECK_RECORD=tests/cases/scan_chains_wrong_order.json \
	    $(LD_ROUTE_OPENROAD) -log $(LD)/cases/scan_chains.log flow/common/scan_stitch.tcl > /dev/null; then \
	  echo "the chain comparison passed a wrong record"; exit 1; \
	else \
	  grep 'FLW-0041' $(LD)/cases/scan_chains.log; \
	fi
