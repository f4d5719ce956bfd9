# ----------------------------------------------------------------------
# speed_rx_proof.mk
# Release 4.0's input slice proved equal to release 2.1's, and release
# 4.1's to release 2.2's
# ----------------------------------------------------------------------

speed_rx_proof_default_goal := $(.DEFAULT_GOAL)

# Both input slices, renamed apart, take the same inputs from a reset in
# the first cycle on; the ready and the beat valid must agree in every
# cycle and the other beat outputs with every released beat. The inputs
# keep tkeep contiguous and start the sweep only at a reset's release,
# as the block does. The proof is unbounded (abc pdr); a time-out or an
# undecided result fails. The failing case is the lockstep test's, a
# ready that takes keep bit 23 for bit 24.
SPEED_RX_PROOF_DIR   := build/speed_rx_proof
SPEED_RX_PROOF_FILES := tests/formal/rx_slice_miter.sby tests/formal/rx_slice_miter.sv
SPEED_RX_PROOF_CASE  := tests/cases/lockstep_ready_late.patch
SPEED_RX_PROOF_LIMIT ?= 2400
SPEED_RX_PROOF_CPUS  ?= $(call pick_cpus,8,1)

# The releases compared, named in the verdict: the speed grade's copy
# (SPEED_SRC) and the one it is held to (ECO2_SRC)
SPEED_RELEASE      ?= 4.0
SPEED_GOLD_RELEASE ?= 2.1

.PHONY: speed-rx-proof speed-rx-proof-fail-case

# Folder $(1), tasks $(2), and a patch for the new slice in $(3)
define speed_rx_proof_run
	$(call need,$(ECO2_SRC)/rtl/txas_rx_slice.sv $(SPEED_SRC)/rtl/txas_rx_slice.sv $(SPEED_RX_PROOF_FILES) $(3))
	@rm -rf $(1); mkdir -p $(1)/rtl
	@cp $(SPEED_RX_PROOF_FILES) $(1)/
	@cp $(SPEED_SRC)/rtl/txas_rx_slice.sv $(1)/rtl/
	@$(if $(3),patch -s -p1 -F0 -d $(1) < $(3))
	@sed 's/^module txas_rx_slice (/module txas_rx_slice_old (/' $(ECO2_SRC)/rtl/txas_rx_slice.sv > $(1)/rx_slice_old.sv
	@sed 's/^module txas_rx_slice (/module txas_rx_slice_new (/' $(1)/rtl/txas_rx_slice.sv > $(1)/rx_slice_new.sv
	@grep -q "^module txas_rx_slice_old" $(1)/rx_slice_old.sv && grep -q "^module txas_rx_slice_new" $(1)/rx_slice_new.sv \
	  || { echo "FAIL  the input slices could not be renamed apart"; exit 1; }
	@cd $(1) && start=$$(date +%s); \
	  taskset -c $(SPEED_RX_PROOF_CPUS) timeout $(SPEED_RX_PROOF_LIMIT) sby -f rx_slice_miter.sby $(2) > sby.log 2>&1; \
	  echo $$? > sby.status; echo $$(( $$(date +%s) - start )) > wall.txt
endef

speed-rx-proof:
	$(call speed_rx_proof_run,$(SPEED_RX_PROOF_DIR)/proof,prove cover,)
	@folder=$(SPEED_RX_PROOF_DIR)/proof; \
	  status=$$(cat $$folder/sby.status); wall=$$(cat $$folder/wall.txt); \
	  prove=$$(cut -d' ' -f1 $$folder/rx_slice_miter_prove/status 2>/dev/null); \
	  cover=$$(cut -d' ' -f1 $$folder/rx_slice_miter_cover/status 2>/dev/null); \
	  reached=$$(grep -c "summary: *reached cover statement" $$folder/rx_slice_miter_cover/logfile.txt 2>/dev/null); \
	  covers=$$(grep -c "cover (" $$folder/rx_slice_miter.sv); \
	  if [ "$$status" = 124 ]; then \
	    echo "speed-rx-proof: FAIL, time-out after $$wall s"; exit 1; \
	  elif [ "$$prove" != PASS ] || ! grep -q "engine_0 (abc pdr) returned PASS" $$folder/rx_slice_miter_prove/logfile.txt; then \
	    echo "speed-rx-proof: FAIL, prove task ended as '$$prove' (sby status $$status, $$wall s)"; exit 1; \
	  elif [ "$$cover" != PASS ] || [ "$$reached" != "$$covers" ]; then \
	    echo "speed-rx-proof: FAIL, cover task ended as '$$cover' with $$reached of $$covers covers reached"; exit 1; \
	  else \
	    echo "speed-rx-proof: PASS, release $(SPEED_RELEASE)'s input slice equals release $(SPEED_GOLD_RELEASE)'s at its outputs from reset (abc pdr)"; \
	    echo "  $$reached of $$covers covers reached, wall time $$wall s on core $(SPEED_RX_PROOF_CPUS)"; \
	  fi

speed-rx-proof-fail-case:
	$(call speed_rx_proof_run,$(SPEED_RX_PROOF_DIR)/fail_case,prove,$(SPEED_RX_PROOF_CASE))
	@folder=$(SPEED_RX_PROOF_DIR)/fail_case; \
	  status=$$(cat $$folder/sby.status); wall=$$(cat $$folder/wall.txt); \
	  prove=$$(cut -d' ' -f1 $$folder/rx_slice_miter_prove/status 2>/dev/null); \
	  if [ "$$prove" = FAIL ] && grep -q "Assert failed\|failed assertion\|returned FAIL" $$folder/rx_slice_miter_prove/logfile.txt; then \
	    echo "$(SPEED_RX_PROOF_CASE): the proof failed, as it must ($$wall s)"; \
	  else \
	    echo "$(SPEED_RX_PROOF_CASE): the proof did not fail (ended as '$$prove', sby status $$status)"; \
	    tail -5 $$folder/rx_slice_miter_prove/logfile.txt 2>/dev/null; exit 1; \
	  fi

.DEFAULT_GOAL := $(speed_rx_proof_default_goal)
