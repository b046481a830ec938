# Proof behind the shift-mode hold cut from the kill flops to the clock roots

YOSYS ?= yosys
PDK_ROOT ?= /opt/pdk

.PHONY: scan-kill-proof scan-kill-proof-self-test

scan-kill-proof:
	@mkdir -p build
	@SCAN_KILL_ROOT=rtl/clock_root.sv PDK_ROOT=$(PDK_ROOT) $(YOSYS) -q -c checks/scan_kill_proof.tcl \
	  > build/scan_kill_proof.log 2>&1 && echo "scan kill proof: PASS" \
	  || { tail -n 20 build/scan_kill_proof.log; echo "scan kill proof: FAIL"; exit 1; }

# A root whose clear_a_n ignores scan_mode must fail the proof.
scan-kill-proof-self-test:
	@mkdir -p build
	@if SCAN_KILL_ROOT=tests/cases/scan_kill/clock_root.sv PDK_ROOT=$(PDK_ROOT) $(YOSYS) -q -c checks/scan_kill_proof.tcl \
	  > build/scan_kill_proof_self_test.log 2>&1; then \
	  echo "scan kill proof self-test: FAIL (the broken root passed)"; exit 1; \
	else \
	  grep -q "proof did fail" build/scan_kill_proof_self_test.log \
	    || { echo "scan kill proof self-test: FAIL (the broken root did not fail the proof)"; exit 1; }; \
	  echo "scan kill proof self-test: PASS (the broken root fails)"; \
	fi

# Release 1.4: the root with its kill synchronizers, from the patched sources
scan-kill-proof-eco4: eco4-sources
	@mkdir -p build
	@SCAN_KILL_ROOT=$(ECO4_DIR)/src/rtl/clock_root.sv SCAN_KILL_SYNCHRONIZED=1 PDK_ROOT=$(PDK_ROOT) \
	  $(YOSYS) -q -c checks/scan_kill_proof.tcl > build/scan_kill_proof_eco4.log 2>&1 && echo "scan kill proof: PASS" \
	  || { tail -n 20 build/scan_kill_proof_eco4.log; echo "scan kill proof: FAIL"; exit 1; }

# A root whose kill_a_n ignores scan_mode in front of its kill synchronizer must fail that proof.
scan-kill-proof-eco4-self-test:
	@mkdir -p build
	@if SCAN_KILL_ROOT=tests/cases/scan_kill/clock_root_kill_sync.sv SCAN_KILL_SYNCHRONIZED=1 PDK_ROOT=$(PDK_ROOT) \
	  $(YOSYS) -q -c checks/scan_kill_proof.tcl > build/scan_kill_proof_eco4_self_test.log 2>&1; then \
	  echo "scan kill proof self-test: FAIL (the broken root passed)"; exit 1; \
	else \
	  grep -q "proof did fail" build/scan_kill_proof_eco4_self_test.log \
	    || { echo "scan kill proof self-test: FAIL (the broken root did not fail the proof)"; exit 1; }; \
	  echo "scan kill proof self-test: PASS (the root with an unblocked kill synchronizer fails)"; \
	fi

.PHONY: scan-kill-proof-eco4 scan-kill-proof-eco4-self-test
