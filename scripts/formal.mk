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

# EQUIVALENT MUTANTS
# Proofs that the mutants which survive the partition's draw change nothing
# that the top can see: the error counter stays at 2048 or less, so the
# adder's carry out stays low (count); compare registers clocked in every
# cycle give the same counter and pass bits (gate); and the point
# attributes are read only while the input registers still hold the
# check's values, given the rules that the top's boundary registers keep
# (channel, top). Every task must end in a PASS from sby.
MUTANT_PROOFS = compare_lane:count compare_lane:gate point_attributes:channel point_attributes:top
MUTANT_PROOF_TIMEOUT ?= 2400

# mutant_proof NAME SBY_FILE TASK
mutant_proof = timeout $(MUTANT_PROOF_TIMEOUT) $(SBY) -f -d $(FORMAL_DIR)/$(1) tests/formal/$(2).sby $(3) \
  > $(FORMAL_DIR)/$(1).log 2>&1

.PHONY: check-mutant-proofs check-mutant-proofs-selftest

check-mutant-proofs:
	@mkdir -p $(FORMAL_DIR)
	@pids=; \
	for proof in $(MUTANT_PROOFS); do \
	  file=$${proof%%:*}; task=$${proof##*:}; \
	  ( $(call mutant_proof,$${file}_$$task,$$file,$$task) ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  name=$${proof%%:*}_$${proof##*:}; \
	  if grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$$name.log; then \
	    echo "PASS: check-mutant-proofs, $$name"; \
	  else \
	    echo "FAIL: check-mutant-proofs, $$name, see $(FORMAL_DIR)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# SELF-TEST
# The count proof with a bound of 2047, which a point's 256 beats of 8
# errors can exceed, must not pass.
check-mutant-proofs-selftest:
	rm -rf $(FORMAL_DIR)/mutant_bound
	mkdir -p $(FORMAL_DIR)/mutant_bound/tests/formal
	cp tests/formal/compare_lane.sby tests/formal/channel_clock.v tests/formal/compare_gate_check.sv $(FORMAL_DIR)/mutant_bound/tests/formal/
	sed 's/counts\[LANE\] <= 12.d2048/counts[LANE] <= 12'"'"'d2047/' tests/formal/error_count_check.sv \
	  > $(FORMAL_DIR)/mutant_bound/tests/formal/error_count_check.sv
	grep -q "12'd2047" $(FORMAL_DIR)/mutant_bound/tests/formal/error_count_check.sv
	ln -s $(CURDIR)/rtl $(FORMAL_DIR)/mutant_bound/rtl
	cd $(FORMAL_DIR)/mutant_bound && ! timeout $(MUTANT_PROOF_TIMEOUT) $(SBY) -f -d count tests/formal/compare_lane.sby count > count.log 2>&1
	! grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/mutant_bound/count.log
	grep -E 'DONE \((FAIL|UNKNOWN)' $(FORMAL_DIR)/mutant_bound/count.log
	@echo "PASS: check-mutant-proofs-selftest, the count proof with a bound of 2047 does not pass"
