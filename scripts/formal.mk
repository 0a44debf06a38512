# FORMAL CHECKS
# The Gray-coded pointers of trn_async_fifo, proved with SymbiYosys from the
# repository root. Only a PASS from sby passes, so a failed, undecided or
# timed-out proof and a missing tool all fail.
FORMAL_DIR = build/formal
FORMAL_TIMEOUT ?= 240
SBY ?= sby

# gray_proof TASK
gray_proof = timeout $(FORMAL_TIMEOUT) $(SBY) -f -d $(FORMAL_DIR)/$(1) tests/formal/gray_pointer.sby $(1) \
  > $(FORMAL_DIR)/$(1).log 2>&1

.PHONY: check-gray check-gray-selftest

check-gray:
	@mkdir -p $(FORMAL_DIR)
	@$(call gray_proof,rtl); status=$$?; \
	grep -E '(summary|DONE)' $(FORMAL_DIR)/rtl.log; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/rtl.log; then \
	  echo "PASS: check-gray, write and read pointers are Gray-coded"; \
	else \
	  echo "FAIL: check-gray, sby exit $$status, see $(FORMAL_DIR)/rtl.log"; exit 1; \
	fi

# SELF-TEST
# Two mutants of the FIFO, each of which must fail the proof on its own
# assertion. The first writes the binary count into write_gray, the second
# steps the read count by two, which keeps read_gray a Gray code of the
# count but changes two bits at a time.
check-gray-selftest:
	rm -rf $(FORMAL_DIR)/mutants
	mkdir -p $(FORMAL_DIR)/mutants/gray $(FORMAL_DIR)/mutants/step
	sed 's/write_gray   <= write_binary_next ^ (write_binary_next >> 1);/write_gray   <= write_binary_next;/' \
	  rtl/trn_async_fifo.sv > $(FORMAL_DIR)/mutants/gray/trn_async_fifo.sv
	grep -q 'write_gray   <= write_binary_next;' $(FORMAL_DIR)/mutants/gray/trn_async_fifo.sv
	sed 's/assign read_binary_next = read_binary + 1.b1;/assign read_binary_next = read_binary + 2'"'"'d2;/' \
	  rtl/trn_async_fifo.sv > $(FORMAL_DIR)/mutants/step/trn_async_fifo.sv
	grep -q "read_binary + 2'd2;" $(FORMAL_DIR)/mutants/step/trn_async_fifo.sv
	! $(call gray_proof,gray_mutant)
	grep 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/gray_mutant.log
	grep 'failed assertion .*u_write_gray_check.gray_of_binary' $(FORMAL_DIR)/gray_mutant.log
	! $(call gray_proof,step_mutant)
	grep 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/step_mutant.log
	grep 'failed assertion .*u_read_gray_check.one_bit_per_edge' $(FORMAL_DIR)/step_mutant.log
	! grep 'failed assertion .*gray_of_binary' $(FORMAL_DIR)/step_mutant.log
	@echo "PASS: check-gray-selftest, both mutants fail the proof"
