SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/common/stages.mk
include flow/vlsu_bank.mk
include flow/vlsu.mk
include flow/views.mk
include tools/checks.mk
include flow/checks.mk

SIGNOFF ?= signoff

.PHONY: vlsu_bank-legal help check model-check bench store-decision-proof signoff-function signoff-early-bank signoff-early-top model signoff vt-share signoff-bank signoff-top

help:
	@echo "make check       what CI runs: models, bench through sign-off, partition to placement, checks"
	@echo "make bench       every bench run in the simulator, outside sign-off"
	@echo "make store-decision-proof   the surviving mutant's proof, sequencer against its mutated copy"
	@echo "make vlsu_bank-equiv, vlsu_bank-scan-sim, vlsu-scan-sim, reset-sim, cut-spacing   own checks"
	@echo "make wiring-budget   nets across the top's cuts against its M6 and M7 tracks, into the specification"
	@echo "make views       hand-off views of both levels under build/views, read back by the timer and KLayout"
	@echo "make model       the Murphi models (outside CI)"
	@echo "make signoff     every level from a clean checkout, then the sign-off command and own checks"

# reference model and schedule check
model-check:
	$(MAKE) -C model test schedule schedule-fault

model:
	$(MAKE) -C model murphi murphi-faults

bench:
	bash tb/run.sh

# The surviving mutant of the store engine's early decision against the design,
# compared at every register and port of the sequencer, the only user of the
# engine. The fault copy sticks the row-order branch's early decision instead,
# which the proof must refute.
PROOF_DIR = build/checks/store_decision
PROOF_TIME_LIMIT ?= 900
SEQUENCER_RENAME = s/^module vlsu_sequencer /module vlsu_sequencer_mutant /;s/^  vlsu_issue_engine \#(/  vlsu_issue_engine_mutant \#(/
ENGINE_RENAME = s/^module vlsu_issue_engine /module vlsu_issue_engine_mutant /
PERMUTED_EARLY = s/go_early = !STORES || started || rows_complete_early;/go_early = 1\x27b1;/
ROW_ORDER_EARLY = s/go_early = !STORES || row_in;/go_early = 1\x27b1;/

# $(call mutate,SOURCE,SED PROGRAM,LINES CHANGED,OUTPUT)
define mutate
	@mkdir -p $(dir $(4))
	sed -e '$(2)' $(1) > $(4)
	test "$$(diff $(1) $(4) | grep -c '^>')" = $(3) || { rm -f $(4); echo "$(4): expected $(3) changed lines"; exit 1; }
endef

$(PROOF_DIR)/vlsu_sequencer_mutant.sv: rtl/vlsu_sequencer.sv
	$(call mutate,$<,$(SEQUENCER_RENAME),3,$@)

$(PROOF_DIR)/vlsu_issue_engine_mutant.sv: rtl/vlsu_issue_engine.sv
	$(call mutate,$<,$(ENGINE_RENAME);$(PERMUTED_EARLY),2,$@)

$(PROOF_DIR)/vlsu_issue_engine_fault.sv: rtl/vlsu_issue_engine.sv
	$(call mutate,$<,$(ENGINE_RENAME);$(ROW_ORDER_EARLY),2,$@)

store-decision-proof: $(addprefix $(PROOF_DIR)/,vlsu_sequencer_mutant.sv vlsu_issue_engine_mutant.sv vlsu_issue_engine_fault.sv)
	@status=0; \
	for task in reach proof step fault fault_step; do \
	  timeout $(PROOF_TIME_LIMIT) sby -f -d $(PROOF_DIR)/$$task checks/store_decision.sby $$task > $(PROOF_DIR)/$$task.log 2>&1; \
	  result=$$(cut -d' ' -f1 $(PROOF_DIR)/$$task/status 2>/dev/null || echo none); \
	  case $$task in \
	    fault*) expected=FAIL; grep -q 'failed assertion' $(PROOF_DIR)/$$task.log || result="$$result without a counterexample" ;; \
	    *) expected=PASS ;; \
	  esac; \
	  echo "proof: $$task $$result (expected $$expected)"; \
	  [ "$$result" = "$$expected" ] || status=1; \
	done; \
	exit $$status

# function checks of both levels through the sign-off command
signoff-function:
	$(SIGNOFF) run signoff/vlsu.toml --only lock,design,bench,mutants,coverage --out build/signoff/vlsu.function
	$(SIGNOFF) run signoff/vlsu_bank.toml --only lock,design --out build/signoff/vlsu_bank.function

# constraints and taps before routing
signoff-early-bank: $(BANK_DIR)/4_place.def
	$(SIGNOFF) run signoff/vlsu_bank.toml --early $(BANK_DIR)/4_place.def

signoff-early-top: $(TOP_DIR)/synth.v
	$(SIGNOFF) run signoff/vlsu.toml --early $(TOP_DIR)/synth.v

check: model-check store-decision-proof sensor-views signoff-function vlsu_bank-place vlsu_bank-check vlsu_bank-legal vlsu_bank-equiv vlsu_bank-scan-sim reset-sim signoff-early-bank signoff-early-top

# macros inside the die, on the grid and apart; every supply pin on a supply net
vlsu_bank-legal: $(BANK_DIR)/4_place.def
	DEF_FILE=$< timeout 600 openroad -no_splash -exit checks/placed_legal.tcl

# threshold-voltage share of the final layouts, per level and over the unit
vt-share: $(BANK_DIR)/final.def $(TOP_DIR)/final.def
	python3 checks/vt_share.py --level vlsu_bank $(BANK_DIR)/final.def 8 --level vlsu $(TOP_DIR)/final.def 1

# gaps between the upper cuts over each whole stream, where the sign-off deck
# reads sampled windows and misses gaps at a cut's short edges
.PHONY: cut-spacing
cut-spacing: $(BANK_DIR)/final.gds $(TOP_DIR)/final.gds
	timeout 1800 python3 checks/cut_spacing.py $(BANK_DIR)/final.gds --top vlsu_bank --layers V4 \
	  --report $(BANK_DIR)/cut_spacing.txt
	timeout 1800 python3 checks/cut_spacing.py $(TOP_DIR)/final.gds --top vlsu --layers V4 V5 V6 V7 V8 \
	  --report $(TOP_DIR)/cut_spacing.txt

signoff-bank: vlsu_bank-gds vlsu_bank-views vlsu_bank-feed-points
	$(SIGNOFF) run signoff/vlsu_bank.toml

signoff-top: vlsu-gds vlsu-feed-points signoff-bank
	$(SIGNOFF) run signoff/vlsu.toml

# the sensor's views against the requirements' figures
.PHONY: sensor-views
sensor-views:
	python3 checks/sensor_views.py --views views --settings flow/vlsu/settings.tcl

# drop at the sensor's supply pins, from the top's sign-off drop analysis at
# the typical corner (0.7 V)
.PHONY: sensor-ir
sensor-ir:
	python3 checks/sensor_ir.py --voltages build/signoff/vlsu/ir --instance u_sensor --nominal 0.7 --limit 1.0

# every level from a clean checkout, the sign-off command, then the own checks
signoff: model-check signoff-bank vlsu_bank-equiv vlsu_bank-scan-sim reset-sim signoff-top sensor-ir vlsu-check vlsu-scan-sim vt-share cut-spacing
	$(MAKE) flat-timing FLAT_STAGE=final
