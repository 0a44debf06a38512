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
# Proofs that the mutants which survive the draws change nothing that the
# top can see: in every lane the error counter stays at 2048 or less, so
# the adder's carry out stays low (count); compare registers clocked in
# every cycle give the same counter and pass bits (gate, lanes 3 and 19,
# whose inputs are free, as every lane's are); and
# the point attributes are read only while the input registers still hold
# the check's values, given the rules that the top's boundary registers
# keep (channel, top). Every task must end in a PASS from sby.
MUTANT_PROOFS = compare_lane:count compare_lane:gate point_attributes:channel point_attributes:top
MUTANT_PROOF_TIMEOUT ?= 2400

# mutant_proof NAME SBY_FILE TASK
mutant_proof = timeout $(MUTANT_PROOF_TIMEOUT) $(SBY) -f -d $(FORMAL_DIR)/$(1) tests/formal/$(2).sby $(3) \
  > $(FORMAL_DIR)/$(1).log 2>&1

# ADDER MUTANTS
# Two survivors change nets of the adder's block 2 that reach only its
# carry out (rtl/trn_sparse_adder.sv lines 47 and 51). Each is written into
# every lane's adder by tests/formal/adder_NAME.sed, and the count proof
# runs on that copy of the RTL. Its pass shows that the carry out stays
# low, and the sum bits do not read the changed nets, so every counter
# keeps the values of the unchanged design.
ADDER_MUTANTS = line47 line51

# adder_mutant_proof NAME: the sed script must change exactly one line
adder_mutant_proof = rm -rf $(FORMAL_DIR)/adder_$(1) && mkdir -p $(FORMAL_DIR)/adder_$(1)/rtl && \
  cp rtl/*.sv $(FORMAL_DIR)/adder_$(1)/rtl/ && \
  sed -f tests/formal/adder_$(1).sed rtl/trn_sparse_adder.sv > $(FORMAL_DIR)/adder_$(1)/rtl/trn_sparse_adder.sv && \
  test "$$(diff rtl/trn_sparse_adder.sv $(FORMAL_DIR)/adder_$(1)/rtl/trn_sparse_adder.sv | grep -c '^>')" = 1 && \
  ln -s $(CURDIR)/tests $(FORMAL_DIR)/adder_$(1)/tests && \
  cd $(FORMAL_DIR)/adder_$(1) && timeout $(MUTANT_PROOF_TIMEOUT) $(SBY) -f -d count tests/formal/compare_lane.sby count \
  > $(CURDIR)/$(FORMAL_DIR)/adder_$(1).log 2>&1

.PHONY: check-mutant-proofs check-mutant-proofs-selftest

check-mutant-proofs:
	@mkdir -p $(FORMAL_DIR)
	@rm -f $(foreach mutant,$(ADDER_MUTANTS),$(FORMAL_DIR)/adder_$(mutant).log)
	@pids=; \
	for proof in $(MUTANT_PROOFS); do \
	  file=$${proof%%:*}; task=$${proof##*:}; \
	  ( $(call mutant_proof,$${file}_$$task,$$file,$$task) ) & pids="$$pids $$!"; \
	done; \
	for mutant in $(ADDER_MUTANTS); do \
	  ( $(call adder_mutant_proof,$$mutant) ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	status=0; \
	for name in $(subst :,_,$(MUTANT_PROOFS)) $(addprefix adder_,$(ADDER_MUTANTS)); do \
	  if grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$$name.log; then \
	    echo "PASS: check-mutant-proofs, $$name"; \
	  else \
	    echo "FAIL: check-mutant-proofs, $$name, see $(FORMAL_DIR)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# SELF-TEST
# The count proof with a bound of 2047, which a point's 256 beats of 8
# errors can exceed, must not pass, and neither may the adder proof of a
# mutant that changes block 1's carry in (tests/formal/adder_block0.sed).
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
	rm -f $(FORMAL_DIR)/adder_block0.log
	! ( $(call adder_mutant_proof,block0) )
	! grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/adder_block0.log
	grep -E 'DONE \((FAIL|UNKNOWN)' $(FORMAL_DIR)/adder_block0.log
	@echo "PASS: check-mutant-proofs-selftest, the count proof with a bound of 2047 and the adder proof of a visible mutant do not pass"
