# ----------------------------------------------------------------------
# tail_proof.mk
# Induction proof of the rewrite's reserved tail cycle
# ----------------------------------------------------------------------

tail_proof_default_goal := $(.DEFAULT_GOAL)

TAIL_PROOF_DIR    := build/tail_proof
TAIL_PROOF_RTL    := $(addprefix rtl/,txas_rx_slice.sv txas_hold.sv txas_verdict_fifo.sv txas_rewrite.sv)
TAIL_PROOF_FILES  := tests/formal/tail_proof.sby tests/formal/tail_proof_top.sv
TAIL_PROOF_CASE   := tests/cases/tail_proof_no_reservation.patch

# Wall-time limit of each run in seconds, and the cores that it may use:
# the first four of those that make may use
TAIL_PROOF_LIMIT  ?= 1800
TAIL_PROOF_CPUS   ?= $(call pick_cpus,0,4)

.PHONY: tail-proof tail-proof-fail-case

# Folder, patch (or none), proof tasks. The harness and the lane's RTL
# are copied into the folder, so that a case patches its own copy.
define tail_proof_run
	@rm -rf $(1); mkdir -p $(1)/rtl
	@cp $(TAIL_PROOF_FILES) $(1)/
	@cp $(TAIL_PROOF_RTL) $(1)/rtl/
	@$(if $(2),patch -s -p1 -F0 -d $(1) < $(2))
	@cd $(1) && start=$$(date +%s); \
	  taskset -c $(TAIL_PROOF_CPUS) timeout $(TAIL_PROOF_LIMIT) sby -f -j 4 tail_proof.sby $(3) > sby.log 2>&1; \
	  echo $$? > sby.status; echo $$(( $$(date +%s) - start )) > wall.txt
endef

# ======================================================================
# Proof
# ======================================================================

# Passes only when the prove task ends in PASS by k-induction and the
# cover task reaches every cover statement. A time-out, an undecided
# induction or a log without the expected lines fails.
tail-proof: $(TAIL_PROOF_FILES) $(TAIL_PROOF_RTL)
	$(call tail_proof_run,$(TAIL_PROOF_DIR)/proof,,prove cover)
	@folder=$(TAIL_PROOF_DIR)/proof; \
	  status=$$(cat $$folder/sby.status); wall=$$(cat $$folder/wall.txt); \
	  prove=$$(cut -d' ' -f1 $$folder/tail_proof_prove/status 2>/dev/null); \
	  cover=$$(cut -d' ' -f1 $$folder/tail_proof_cover/status 2>/dev/null); \
	  log=$$folder/tail_proof_prove/logfile.txt; \
	  steps=$$(sed -n 's/.*Trying induction in step \([0-9]*\)\.\..*/\1/p' $$log 2>/dev/null); \
	  top=$$(echo "$$steps" | head -1); bottom=$$(echo "$$steps" | tail -1); \
	  depth=$$(sed -n 's/^depth *//p' $$folder/tail_proof.sby); \
	  reached=$$(grep -c "summary: *reached cover statement" $$folder/tail_proof_cover/logfile.txt 2>/dev/null); \
	  covers=$$(grep -c "cover property" $$folder/tail_proof_top.sv); \
	  if [ "$$status" = 124 ]; then \
	    echo "tail-proof: FAIL, time-out after $$wall s"; exit 1; \
	  elif [ "$$prove" != PASS ] || ! grep -q "Temporal induction successful" $$log; then \
	    echo "tail-proof: FAIL, prove task ended as '$$prove' (sby status $$status, $$wall s)"; \
	    grep -E "summary: .*(failed|returned)" $$log | sed 's/^/  /'; exit 1; \
	  elif [ -z "$$top" ] || [ -z "$$bottom" ] || [ -z "$$depth" ]; then \
	    echo "tail-proof: FAIL, the induction depth could not be read from $$log"; exit 1; \
	  elif [ "$$cover" != PASS ] || [ "$$reached" != "$$covers" ]; then \
	    echo "tail-proof: FAIL, cover task ended as '$$cover' with $$reached of $$covers covers reached"; exit 1; \
	  else \
	    echo "tail-proof: PASS, a_tail_reserved proved by k-induction at k = $$((top - bottom))"; \
	    echo "  no counterexample in $$depth cycles from reset, $$reached of $$covers covers reached"; \
	    echo "  wall time $$wall s on cores $(TAIL_PROOF_CPUS)"; \
	  fi

# ======================================================================
# Seeded fault
# ======================================================================

# The same proof on a copy of the RTL without the reservation must end
# with a counterexample from reset that matches the case's "expect:" line
tail-proof-fail-case: $(TAIL_PROOF_FILES) $(TAIL_PROOF_RTL) $(TAIL_PROOF_CASE)
	$(call tail_proof_run,$(TAIL_PROOF_DIR)/fail_case,$(TAIL_PROOF_CASE),prove)
	@folder=$(TAIL_PROOF_DIR)/fail_case; \
	  status=$$(cat $$folder/sby.status); wall=$$(cat $$folder/wall.txt); \
	  prove=$$(cut -d' ' -f1 $$folder/tail_proof_prove/status 2>/dev/null); \
	  log=$$folder/tail_proof_prove/logfile.txt; \
	  summary=$$folder/tail_proof_prove/FAIL; \
	  expect=$$(sed -n 's/^# expect: //p' $(TAIL_PROOF_CASE)); \
	  if [ "$$prove" = FAIL ] && [ -f $$summary ] && grep -Eq "$$expect" $$summary; then \
	    echo "$(TAIL_PROOF_CASE): the proof failed, as it must ($$wall s)"; \
	    grep -E "failed assertion .* step [0-9]+" $$summary | sed 's/^ */  /'; \
	  else \
	    echo "$(TAIL_PROOF_CASE): the proof did not fail with \"$$expect\" (ended as '$$prove', sby status $$status)"; \
	    tail -5 $$log; exit 1; \
	  fi

.DEFAULT_GOAL := $(tail_proof_default_goal)
