# ----------------------------------------------------------------------
# speed_tail_proof.mk
# Release 4.0 induction proof of the reserved tail cycle
# ----------------------------------------------------------------------

speed_tail_proof_default_goal := $(.DEFAULT_GOAL)

SPEED_TAIL_PROOF_DIR   := build/speed_tail_proof
SPEED_TAIL_PROOF_RTL   := $(addprefix $(SPEED_SRC)/rtl/,txas_rx_slice.sv txas_hold.sv txas_verdict_fifo.sv txas_rewrite.sv)
SPEED_TAIL_PROOF_FILES := tests/formal/tail_proof_speed.sby tests/formal/tail_proof_speed_top.sv
SPEED_TAIL_PROOF_CASE  := tests/cases/speed_tail_proof_no_reservation.patch

# Wall-time limit of each run in seconds, and the cores that it may use:
# four of those that make may use, from the fifth on. Where make may use
# eight or more, they differ from the release 1.0 proof's, so both can
# run at once.
SPEED_TAIL_PROOF_LIMIT ?= 1800
SPEED_TAIL_PROOF_CPUS  ?= $(call pick_cpus,4,4)

.PHONY: speed-tail-proof speed-tail-proof-fail-case

# Folder, patch (or none), proof tasks. The harness and the speed grade's
# RTL are copied into the folder, so that a case patches its own copy.
define speed_tail_proof_run
	$(call need,$(SPEED_TAIL_PROOF_RTL))
	@rm -rf $(1); mkdir -p $(1)/rtl
	@cp $(SPEED_TAIL_PROOF_FILES) $(1)/
	@cp $(SPEED_TAIL_PROOF_RTL) $(1)/rtl/
	@$(if $(2),patch -s -p1 -F0 -d $(1) < $(2))
	@cd $(1) && start=$$(date +%s); \
	  taskset -c $(SPEED_TAIL_PROOF_CPUS) timeout $(SPEED_TAIL_PROOF_LIMIT) sby -f -j 4 tail_proof_speed.sby $(3) > sby.log 2>&1; \
	  echo $$? > sby.status; echo $$(( $$(date +%s) - start )) > wall.txt
endef

# ======================================================================
# Proof
# ======================================================================

# Passes only when the prove task ends in PASS by k-induction and the
# cover task reaches every cover statement. A time-out, an undecided
# induction or a log without the expected lines fails.
speed-tail-proof: $(SPEED_TAIL_PROOF_FILES)
	$(call speed_tail_proof_run,$(SPEED_TAIL_PROOF_DIR)/proof,,prove cover)
	@folder=$(SPEED_TAIL_PROOF_DIR)/proof; \
	  status=$$(cat $$folder/sby.status); wall=$$(cat $$folder/wall.txt); \
	  prove=$$(cut -d' ' -f1 $$folder/tail_proof_speed_prove/status 2>/dev/null); \
	  cover=$$(cut -d' ' -f1 $$folder/tail_proof_speed_cover/status 2>/dev/null); \
	  log=$$folder/tail_proof_speed_prove/logfile.txt; \
	  steps=$$(sed -n 's/.*Trying induction in step \([0-9]*\)\.\..*/\1/p' $$log 2>/dev/null); \
	  top=$$(echo "$$steps" | head -1); bottom=$$(echo "$$steps" | tail -1); \
	  depth=$$(sed -n 's/^depth *//p' $$folder/tail_proof_speed.sby); \
	  reached=$$(grep -c "summary: *reached cover statement" $$folder/tail_proof_speed_cover/logfile.txt 2>/dev/null); \
	  covers=$$(grep -c "cover property" $$folder/tail_proof_speed_top.sv); \
	  if [ "$$status" = 124 ]; then \
	    echo "speed-tail-proof: FAIL, time-out after $$wall s"; exit 1; \
	  elif [ "$$prove" != PASS ] || ! grep -q "Temporal induction successful" $$log; then \
	    echo "speed-tail-proof: FAIL, prove task ended as '$$prove' (sby status $$status, $$wall s)"; \
	    grep -E "summary: .*(failed|returned)" $$log | sed 's/^/  /'; exit 1; \
	  elif [ -z "$$top" ] || [ -z "$$bottom" ] || [ -z "$$depth" ]; then \
	    echo "speed-tail-proof: FAIL, the induction depth could not be read from $$log"; exit 1; \
	  elif [ "$$cover" != PASS ] || [ "$$reached" != "$$covers" ]; then \
	    echo "speed-tail-proof: FAIL, cover task ended as '$$cover' with $$reached of $$covers covers reached"; exit 1; \
	  else \
	    echo "speed-tail-proof: PASS, a_tail_reserved proved on $(SPEED_SRC) by k-induction at k = $$((top - bottom))"; \
	    echo "  no counterexample in $$depth cycles from reset, $$reached of $$covers covers reached"; \
	    echo "  wall time $$wall s on cores $(SPEED_TAIL_PROOF_CPUS)"; \
	  fi

# ======================================================================
# Seeded fault
# ======================================================================

# The same proof on a copy of the RTL without the reservation must end
# with a counterexample from reset that matches the case's "expect:" line
speed-tail-proof-fail-case: $(SPEED_TAIL_PROOF_FILES) $(SPEED_TAIL_PROOF_CASE)
	$(call speed_tail_proof_run,$(SPEED_TAIL_PROOF_DIR)/fail_case,$(SPEED_TAIL_PROOF_CASE),prove)
	@folder=$(SPEED_TAIL_PROOF_DIR)/fail_case; \
	  status=$$(cat $$folder/sby.status); wall=$$(cat $$folder/wall.txt); \
	  prove=$$(cut -d' ' -f1 $$folder/tail_proof_speed_prove/status 2>/dev/null); \
	  log=$$folder/tail_proof_speed_prove/logfile.txt; \
	  summary=$$folder/tail_proof_speed_prove/FAIL; \
	  expect=$$(sed -n 's/^# expect: //p' $(SPEED_TAIL_PROOF_CASE)); \
	  if [ -n "$$expect" ] && [ "$$prove" = FAIL ] && [ -f $$summary ] && grep -Eq "$$expect" $$summary; then \
	    echo "$(SPEED_TAIL_PROOF_CASE): the proof failed, as it must ($$wall s)"; \
	    grep -E "failed assertion .* step [0-9]+" $$summary | sed 's/^ */  /'; \
	  else \
	    echo "$(SPEED_TAIL_PROOF_CASE): the proof did not fail with \"$$expect\" (ended as '$$prove', sby status $$status)"; \
	    tail -5 $$log; exit 1; \
	  fi

.DEFAULT_GOAL := $(speed_tail_proof_default_goal)
