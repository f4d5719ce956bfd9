# ----------------------------------------------------------------------
# speed_unit_proofs.mk
# Release 4.0's counters, rewrite and output slice proved equal to
# release 2.1's
# ----------------------------------------------------------------------

speed_unit_proofs_default_goal := $(.DEFAULT_GOAL)

# Three proofs of the units that the speed grade's RTL changes, besides
# the input slice's (speed_rx_proof.mk), each with a seeded fault that
# must fail it:
# - counters: Yosys equivalence cells on every wire that both copies
#   name alike (outputs, registers, the SRAM wrappers' pins), the SRAM
#   wrappers black boxes whose outputs both copies share, proved by
#   induction over the registers;
# - rewrite: the same, both copies behind one clamp of the byte count to
#   at most 32, the bound that the new overflow rule needs and that the
#   rewrite's a_beat_count asserts in the bench;
# - output slice: both slices from any one shared state, unbounded
#   (abc pdr): the valid flag, the stall and the skid's valid flag agree
#   in every cycle, and the data fields whenever they hold a beat.
# A time-out or an undecided result fails.
SPEED_UNIT_PROOF_DIR   := build/speed_unit_proofs
SPEED_UNIT_PROOF_LIMIT ?= 1800
SPEED_UNIT_PROOF_CPUS  ?= $(call pick_cpus,7,1)
SPEED_UNIT_FORMAL      := tests/formal
SPEED_COUNTERS_FILES   := $(SPEED_UNIT_FORMAL)/counters_equiv.ys $(SPEED_UNIT_FORMAL)/sram_counter_stub.sv
SPEED_REWRITE_FILES    := $(SPEED_UNIT_FORMAL)/rewrite_equiv.ys $(SPEED_UNIT_FORMAL)/rewrite_clamped.sv
SPEED_TX_FILES         := $(SPEED_UNIT_FORMAL)/tx_slice_miter.sby $(SPEED_UNIT_FORMAL)/tx_slice_miter.sv \
                          $(SPEED_UNIT_FORMAL)/icg_model.sv
SPEED_COUNTERS_CASE    := tests/cases/speed_counters_carry_wrong.patch
SPEED_REWRITE_CASE     := tests/cases/speed_rewrite_overflow_wrong.patch
SPEED_TX_CASE          := tests/cases/speed_tx_gate_on_ready.patch

.PHONY: speed-unit-proofs speed-unit-proofs-fail-cases \
        speed-counters-proof speed-rewrite-proof speed-tx-proof \
        speed-counters-proof-fail-case speed-rewrite-proof-fail-case speed-tx-proof-fail-case

speed-unit-proofs: speed-counters-proof speed-rewrite-proof speed-tx-proof

speed-unit-proofs-fail-cases: speed-counters-proof-fail-case speed-rewrite-proof-fail-case \
    speed-tx-proof-fail-case

# Folder $(1), unit $(2), proof files $(3), patch for the new unit $(4):
# gold/ holds release 2.1's unit, gate/ release 4.0's
define speed_unit_copy
	@rm -rf $(1); mkdir -p $(1)/gold $(1)/gate/rtl
	@cp $(3) $(1)/
	@cp $(ECO2_SRC)/rtl/$(2).sv $(1)/gold/
	@cp $(SPEED_SRC)/rtl/$(2).sv $(1)/gate/rtl/
	@$(if $(4),patch -s -p1 -F0 -d $(1)/gate < $(4))
	@mv $(1)/gate/rtl/$(2).sv $(1)/gate/ && rmdir $(1)/gate/rtl
endef

# Folder $(1), script $(2): yosys with the equivalence passes
define speed_unit_equiv
	@cd $(1) && start=$$(date +%s); \
	  taskset -c $(SPEED_UNIT_PROOF_CPUS) timeout $(SPEED_UNIT_PROOF_LIMIT) yosys -q -l yosys.log -s $(2) > /dev/null 2>&1; \
	  echo $$? > status; echo $$(( $$(date +%s) - start )) > wall.txt
endef

# Folder $(1), name $(2): pass only on exit 0 with every cell proved
define speed_unit_equiv_verdict
	@folder=$(1); status=$$(cat $$folder/status); wall=$$(cat $$folder/wall.txt); \
	  cells=$$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and 0 are unproven.*/\1/p' $$folder/yosys.log); \
	  if [ "$$status" = 124 ]; then \
	    echo "$(2): FAIL, time-out after $$wall s"; exit 1; \
	  elif [ "$$status" != 0 ] || [ -z "$$cells" ] || [ "$$cells" -lt 100 ] \
	       || ! grep -q "Equivalence successfully proven" $$folder/yosys.log; then \
	    echo "$(2): FAIL, yosys exit $$status"; grep -E "Unproven|ERROR" $$folder/yosys.log | head -5; exit 1; \
	  else \
	    echo "$(2): PASS, $$cells equivalence cells proved ($$wall s)"; \
	  fi
endef

# Folder $(1), case $(2): the case must leave unproven cells
define speed_unit_equiv_case
	@folder=$(1); status=$$(cat $$folder/status); \
	  if [ "$$status" = 1 ] && grep -q "ERROR: Found [0-9]* unproven \$$equiv cells" $$folder/yosys.log; then \
	    echo "$(2): the proof failed, as it must ($$(grep -c '^ *Unproven \$$equiv' $$folder/yosys.log) unproven cells)"; \
	  else \
	    echo "$(2): the proof did not fail (yosys exit $$status)"; tail -5 $$folder/yosys.log; exit 1; \
	  fi
endef

speed-counters-proof:
	$(call need,$(ECO2_SRC)/rtl/txas_counters.sv $(SPEED_SRC)/rtl/txas_counters.sv $(SPEED_COUNTERS_FILES))
	$(call speed_unit_copy,$(SPEED_UNIT_PROOF_DIR)/counters,txas_counters,$(SPEED_COUNTERS_FILES),)
	$(call speed_unit_equiv,$(SPEED_UNIT_PROOF_DIR)/counters,counters_equiv.ys)
	$(call speed_unit_equiv_verdict,$(SPEED_UNIT_PROOF_DIR)/counters,speed-counters-proof)

speed-counters-proof-fail-case:
	$(call need,$(ECO2_SRC)/rtl/txas_counters.sv $(SPEED_SRC)/rtl/txas_counters.sv $(SPEED_COUNTERS_FILES) $(SPEED_COUNTERS_CASE))
	$(call speed_unit_copy,$(SPEED_UNIT_PROOF_DIR)/counters_case,txas_counters,$(SPEED_COUNTERS_FILES),$(SPEED_COUNTERS_CASE))
	$(call speed_unit_equiv,$(SPEED_UNIT_PROOF_DIR)/counters_case,counters_equiv.ys)
	$(call speed_unit_equiv_case,$(SPEED_UNIT_PROOF_DIR)/counters_case,$(SPEED_COUNTERS_CASE))

speed-rewrite-proof:
	$(call need,$(ECO2_SRC)/rtl/txas_rewrite.sv $(SPEED_SRC)/rtl/txas_rewrite.sv $(SPEED_REWRITE_FILES))
	$(call speed_unit_copy,$(SPEED_UNIT_PROOF_DIR)/rewrite,txas_rewrite,$(SPEED_REWRITE_FILES),)
	$(call speed_unit_equiv,$(SPEED_UNIT_PROOF_DIR)/rewrite,rewrite_equiv.ys)
	$(call speed_unit_equiv_verdict,$(SPEED_UNIT_PROOF_DIR)/rewrite,speed-rewrite-proof)

speed-rewrite-proof-fail-case:
	$(call need,$(ECO2_SRC)/rtl/txas_rewrite.sv $(SPEED_SRC)/rtl/txas_rewrite.sv $(SPEED_REWRITE_FILES) $(SPEED_REWRITE_CASE))
	$(call speed_unit_copy,$(SPEED_UNIT_PROOF_DIR)/rewrite_case,txas_rewrite,$(SPEED_REWRITE_FILES),$(SPEED_REWRITE_CASE))
	$(call speed_unit_equiv,$(SPEED_UNIT_PROOF_DIR)/rewrite_case,rewrite_equiv.ys)
	$(call speed_unit_equiv_case,$(SPEED_UNIT_PROOF_DIR)/rewrite_case,$(SPEED_REWRITE_CASE))

# Folder $(1), tasks $(2), patch $(3): the slices renamed by the script,
# the clock gate wrapper from release 4.0's copy
define speed_tx_run
	$(call need,$(ECO2_SRC)/rtl/txas_tx_slice.sv $(SPEED_SRC)/rtl/txas_tx_slice.sv $(SPEED_SRC)/rtl/txas_clock_gate.sv $(SPEED_TX_FILES) $(3))
	$(call speed_unit_copy,$(1),txas_tx_slice,$(SPEED_TX_FILES),$(3))
	@cp $(1)/gold/txas_tx_slice.sv $(1)/tx_slice_old.sv
	@cp $(1)/gate/txas_tx_slice.sv $(1)/tx_slice_new.sv
	@cp $(SPEED_SRC)/rtl/txas_clock_gate.sv $(1)/
	@cd $(1) && start=$$(date +%s); \
	  taskset -c $(SPEED_UNIT_PROOF_CPUS) timeout $(SPEED_UNIT_PROOF_LIMIT) sby -f tx_slice_miter.sby $(2) > sby.log 2>&1; \
	  echo $$? > sby.status; echo $$(( $$(date +%s) - start )) > wall.txt
endef

speed-tx-proof:
	$(call speed_tx_run,$(SPEED_UNIT_PROOF_DIR)/tx,prove cover,)
	@folder=$(SPEED_UNIT_PROOF_DIR)/tx; \
	  status=$$(cat $$folder/sby.status); wall=$$(cat $$folder/wall.txt); \
	  prove=$$(cut -d' ' -f1 $$folder/tx_slice_miter_prove/status 2>/dev/null); \
	  cover=$$(cut -d' ' -f1 $$folder/tx_slice_miter_cover/status 2>/dev/null); \
	  reached=$$(grep -c "summary: *reached cover statement" $$folder/tx_slice_miter_cover/logfile.txt 2>/dev/null); \
	  covers=$$(grep -c "cover (" $$folder/tx_slice_miter.sv); \
	  if [ "$$status" = 124 ]; then \
	    echo "speed-tx-proof: FAIL, time-out after $$wall s"; exit 1; \
	  elif [ "$$prove" != PASS ] || ! grep -q "engine_0 (abc pdr) returned PASS" $$folder/tx_slice_miter_prove/logfile.txt; then \
	    echo "speed-tx-proof: FAIL, prove task ended as '$$prove' (sby status $$status, $$wall s)"; exit 1; \
	  elif [ "$$cover" != PASS ] || [ "$$reached" != "$$covers" ]; then \
	    echo "speed-tx-proof: FAIL, cover task ended as '$$cover' with $$reached of $$covers covers reached"; exit 1; \
	  else \
	    echo "speed-tx-proof: PASS, release $(SPEED_RELEASE)'s output slice equals release $(SPEED_GOLD_RELEASE)'s from any shared state (abc pdr)"; \
	    echo "  $$reached of $$covers covers reached, wall time $$wall s on core $(SPEED_UNIT_PROOF_CPUS)"; \
	  fi

speed-tx-proof-fail-case:
	$(call speed_tx_run,$(SPEED_UNIT_PROOF_DIR)/tx_case,prove,$(SPEED_TX_CASE))
	@folder=$(SPEED_UNIT_PROOF_DIR)/tx_case; \
	  status=$$(cat $$folder/sby.status); wall=$$(cat $$folder/wall.txt); \
	  prove=$$(cut -d' ' -f1 $$folder/tx_slice_miter_prove/status 2>/dev/null); \
	  if [ "$$prove" = FAIL ] && grep -q "failed assertion" $$folder/tx_slice_miter_prove/logfile.txt; then \
	    echo "$(SPEED_TX_CASE): the proof failed, as it must ($$wall s)"; \
	  else \
	    echo "$(SPEED_TX_CASE): the proof did not fail (ended as '$$prove', sby status $$status)"; \
	    tail -5 $$folder/tx_slice_miter_prove/logfile.txt 2>/dev/null; exit 1; \
	  fi

.DEFAULT_GOAL := $(speed_unit_proofs_default_goal)
