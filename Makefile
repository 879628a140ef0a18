SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

THREADS ?= 5
BUILD ?= build
PYTHON ?= $(or $(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad
LIB_CACHE := $(BUILD)/common/lib
SYNTH_SCRIPTS := flow/common/platform.tcl flow/common/synth.tcl flow/common/cell_count.py
OPENROAD_SCRIPTS := flow/common/platform.tcl flow/common/openroad.tcl

export THREADS LIB_CACHE

# a stage runs again only when the sha256 of its inputs and command differs from its stamp
# $(call stage,STAMP,INPUTS,COMMAND)
define stage
	@mkdir -p $(dir $(1))
	@sum=$$( { sha256sum $(2); echo '$(subst ','"'"',$(3))'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(1); echo "$(1): running"; $(3); echo $$sum > $(1); \
	fi
endef

line_decoder_RTL ?= rtl/walhalla_pkg.sv rtl/sram_context.sv rtl/sram_window.sv \
  $(sort $(wildcard rtl/decoder_*.sv)) rtl/line_decoder.sv
line_decoder_SDC ?= constraints/line_decoder.sdc
line_decoder_MACROS := fakeram_256x128 fakeram_256x64
line_decoder_PERIOD_PS := 941
line_decoder_PARAMETERS ?=

LD := $(BUILD)/line_decoder

.PHONY: all model ci-flow trial-synth check-floorplan-cases image-line_decoder early-line_decoder
.PHONY: synth-line_decoder floorplan-line_decoder pdn-line_decoder place-line_decoder check-line_decoder

all: place-line_decoder check-line_decoder

model:
	$(MAKE) -C models

synth-line_decoder:
	$(call stage,$(LD)/synth.stamp,$(line_decoder_RTL) $(SYNTH_SCRIPTS),\
	  TOP=line_decoder RESULTS=$(LD) RTL="$(line_decoder_RTL)" MACROS="$(line_decoder_MACROS)" \
	  PARAMETERS="$(line_decoder_PARAMETERS)" BLACKBOXES="" PERIOD_PS=$(line_decoder_PERIOD_PS) \
	  $(YOSYS) -q -l $(LD)/synth.log -c flow/common/synth.tcl > /dev/null && \
	  $(PYTHON) flow/common/cell_count.py $(LD)/synth_stat.json > $(LD)/synth_cells.txt && cat $(LD)/synth_cells.txt)

LD_OPENROAD = LEVEL=line_decoder RESULTS=$(LD) SDC=$(line_decoder_SDC) MACROS="$(line_decoder_MACROS)" \
  $(OPENROAD) -no_init -no_splash -exit

floorplan-line_decoder: synth-line_decoder
	$(call stage,$(LD)/2_floorplan.stamp,$(LD)/synth.v $(line_decoder_SDC) $(OPENROAD_SCRIPTS) flow/line_decoder/floorplan.tcl,\
	  $(LD_OPENROAD) -log $(LD)/2_floorplan.log flow/line_decoder/floorplan.tcl > /dev/null)

pdn-line_decoder: floorplan-line_decoder
	$(call stage,$(LD)/2_pdn.stamp,$(LD)/2_floorplan.odb $(OPENROAD_SCRIPTS) flow/line_decoder/pdn.tcl,\
	  $(LD_OPENROAD) -log $(LD)/2_pdn.log flow/line_decoder/pdn.tcl > /dev/null)

place-line_decoder: pdn-line_decoder
	$(call stage,$(LD)/3_place.stamp,$(LD)/2_pdn.odb $(line_decoder_SDC) $(OPENROAD_SCRIPTS) flow/line_decoder/place.tcl,\
	  $(LD_OPENROAD) -log $(LD)/3_place.log flow/line_decoder/place.tcl > /dev/null)

check-line_decoder: place-line_decoder
	$(call stage,$(LD)/check.stamp,$(LD)/3_place.odb flow/common/floorplan_report.tcl flow/line_decoder/targets.json scripts/check_floorplan.py,\
	  LEVEL=line_decoder DB=$(LD)/3_place.odb REPORT=$(LD)/floorplan_report.json \
	  $(OPENROAD) -no_init -no_splash -exit -log $(LD)/floorplan_report.log flow/common/floorplan_report.tcl > /dev/null && \
	  $(PYTHON) scripts/check_floorplan.py line_decoder $(LD)/floorplan_report.json)

ci-flow: check-line_decoder check-floorplan-cases

check-floorplan-cases:
	@mkdir -p $(LD)
	@for case in tests/cases/floorplan_*_bad.json; do \
	  if $(PYTHON) scripts/check_floorplan.py line_decoder $$case > $(LD)/floorplan_cases.log; then \
	    cat $(LD)/floorplan_cases.log; echo "$$case: the floorplan check passed a bad report"; exit 1; \
	  else \
	    grep '^FAIL' $(LD)/floorplan_cases.log || { echo "$$case: the check stopped without naming a failure"; exit 1; }; \
	    echo "$$case: rejected as it should be"; \
	  fi; \
	done

image-line_decoder: place-line_decoder
	DB=$(LD)/3_place.odb DEF=$(LD)/3_place.def $(OPENROAD) -no_init -no_splash -exit flow/common/write_def.tcl > /dev/null
	$(PYTHON) flow/common/place_image.py $(LD)/3_place.def doc/images/line_decoder_place.png --macros $(line_decoder_MACROS)

early-line_decoder: place-line_decoder
	signoff run signoff/line_decoder.toml --early $(LD)/3_place.odb --out $(BUILD)/flow/early_dec -j 2

TRIAL_DEPTHS := 2 4 8

trial-synth: $(foreach depth,$(TRIAL_DEPTHS),trial-synth-$(depth))
	$(PYTHON) flow/common/cell_count.py --table $(foreach depth,$(TRIAL_DEPTHS),WINDOW_DEPTH=$(depth):$(LD)/trial_$(depth)/synth_stat.json) \
	  | tee $(LD)/trial_synthesis.txt

trial-synth-%:
	$(call stage,$(LD)/trial_$*/synth.stamp,$(line_decoder_RTL) $(SYNTH_SCRIPTS),\
	  TOP=line_decoder RESULTS=$(LD)/trial_$* RTL="$(line_decoder_RTL)" MACROS="$(line_decoder_MACROS)" \
	  PARAMETERS="WINDOW_DEPTH=$*" BLACKBOXES="sram_window" PERIOD_PS=$(line_decoder_PERIOD_PS) \
	  $(YOSYS) -q -l $(LD)/trial_$*/synth.log -c flow/common/synth.tcl > /dev/null)

# the decoder's units are read too, or slang cannot elaborate the black box
arb_top_RTL ?= rtl/walhalla_pkg.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_mux.sv rtl/lane_fifo.sv rtl/lane_pipe.sv \
  rtl/ahb_slave.sv rtl/cfg_bridge.sv rtl/top_regs.sv rtl/link_out.sv rtl/rf_channel_state.sv \
  $(sort $(wildcard rtl/line_arbiter*.sv)) rtl/rx_phy.sv $(filter-out rtl/walhalla_pkg.sv,$(line_decoder_RTL)) rtl/arb_top.sv

DECODER_ODB ?= $(LD)/3_place.odb

-include flow/arb_top/rules.mk
-include flow/line_decoder/rules.mk
-include flow/checks.mk

# the test command of the README, run by CI
CI_OUT := $(BUILD)/ci
SIGNOFF_JOBS ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test test-function test-model early-top
test: test-model test-function ci-flow early-line_decoder early-top check-bad-cases check-known-misses check-decide-cosim check-arb-cosim

test-model:
	python3 -m pytest -q tests/test_model.py
	$(PYTHON) scripts/check_phy_views.py
	signoff lock

test-function:
	signoff run signoff/line_decoder.toml --only $(CI_CHECKS) --out $(CI_OUT)/function_line_decoder -j $(SIGNOFF_JOBS)
	signoff run signoff/arb_top.toml --only $(CI_CHECKS) --out $(CI_OUT)/function_arb_top -j $(SIGNOFF_JOBS)

early-top: synth-arb_top views-line_decoder
	signoff run signoff/arb_top.toml --early $(AT)/synth.v -D decoder_views=$(PLACED_DECODER_VIEWS) \
	  --out $(CI_OUT)/early_arb_top -j 2

# project checks outside CI
.PHONY: latency
latency:
	scripts/latency_probe.sh

# the arbiter's decision unit alone at SS, with the register file's falling-edge read
.PHONY: decide-timing
decide-timing:
	scripts/decide_timing/run.sh $(BUILD)/decide_timing/read_240 240

# every level to GDS, both sign-off runs (recorded in runs/signoff.csv) and the project checks, flat timing
# among them. Every part runs even when an earlier one failed, and the target fails unless both levels read
# SIGNOFF PASS and every check passed. A level's report is read only if this run wrote it, because a level
# whose flow stopped leaves the previous run's report in place.
SIGNOFF_REPORTS = line_decoder:$(LD)/signoff/report.json arb_top:$(AT)/signoff/report.json

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD); touch $(BUILD)/signoff.start; failed=""; \
	for level in line_decoder arb_top; do \
	  $(MAKE) signoff-$$level || failed="$$failed, signoff-$$level exit $$?"; \
	done; \
	$(MAKE) --no-print-directory signoff-checks 2>&1 | tee $(BUILD)/signoff_checks.log || \
	  failed="$$failed, signoff-checks ($$(sed -n 's/^FAIL signoff-checks: *//p' $(BUILD)/signoff_checks.log))"; \
	case "$(firstword -$(MAKEFLAGS))" in *n*) exit 0 ;; esac; \
	for entry in $(SIGNOFF_REPORTS); do \
	  level=$${entry%%:*}; report=$${entry#*:}; verdict="no report from this run"; \
	  if [ "$$report" -nt $(BUILD)/signoff.start ]; then \
	    verdict=$$($(PYTHON) -c 'import json, sys; print("SIGNOFF", json.load(open(sys.argv[1]))["verdict"])' $$report) || \
	      verdict="an unreadable report"; \
	  fi; \
	  echo "$$level: $$verdict ($$report)"; \
	  [ "$$verdict" = "SIGNOFF PASS" ] || failed="$$failed, $$level $$verdict"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff: $${failed#, }"; exit 1; fi; \
	echo "PASS signoff: both levels SIGNOFF PASS, every project check passed"
