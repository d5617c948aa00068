# Sequential proof that the grade's plane port equals the 943 ps part's at the
# pins: k-induction on a miter of the two plane buffers, whose memories give
# one free read value to both sides. PORT_PROOF_RTL names the port under
# proof, so that faults and mutants take the same proof.
SBY ?= sby
PORT_WORK ?= build/port
PORT_PROOF_RTL ?= rtl/plane_buffer.sv
PORT_PROOF_WORK ?= $(PORT_WORK)/proof
PORT_PROOF_TIME_LIMIT_S ?= 600
PORT_PROOF_FILES = rtl/schedule_pkg.sv rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv \
    tests/port/sram_64x256_free.sv tests/port/port_miter.sv tests/port/port_proof.v tests/port/port_proof.sby

PORT_PROOF_TARGET = port-proof

.PHONY: port-proof

# only sby's PASS passes: a counterexample, an induction that does not close,
# an error or the time limit fail the target
port-proof:
	rm -rf $(PORT_PROOF_WORK)
	tests/port/release_port.sh $(PORT_PROOF_WORK)
	cp $(PORT_PROOF_FILES) $(PORT_PROOF_WORK)/
	cp $(PORT_PROOF_RTL) $(PORT_PROOF_WORK)/plane_buffer.sv
	@cd $(PORT_PROOF_WORK); \
	start=$$(date +%s); \
	timeout $(PORT_PROOF_TIME_LIMIT_S) $(SBY) -f port_proof.sby induction > proof.log 2>&1; \
	status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep "summary: \(engine\|failed\|successful\|counterexample\)" proof.log | sed 's/^SBY .*summary: /port proof: /'; \
	if [ $$status -eq 124 ]; then echo "PORT PROOF UNDECIDED: time-out after $$seconds s"; exit 1; \
	elif grep -q "DONE (PASS, rc=0)" proof.log; then echo "PORT PROOF PASS in $$seconds s"; \
	elif grep -q "DONE (FAIL" proof.log; then echo "PORT PROOF FAIL: the ports differ, in $$seconds s"; exit 1; \
	elif grep -q "DONE (UNKNOWN" proof.log; then echo "PORT PROOF UNDECIDED: the induction did not close, in $$seconds s"; exit 1; \
	else tail -5 proof.log; echo "PORT PROOF ERROR: sby exited with $$status"; exit 1; fi
