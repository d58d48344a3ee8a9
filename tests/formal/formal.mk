# Proofs of the invariants behind the surviving mutants 3, 25 and 92, by
# k-induction on the units (tests/formal/*.sby), and the same proofs on
# damaged copies of the units, which must fail.
FORMAL_DIR ?= build/formal

FORMAL_PROOFS := integrator_push homography_full rowbuf_start bank_read gather_select mbist_compare lane_base

# each proof's unit, and the change that must make the proof fail
FORMAL_UNIT_integrator_push := rtl/sfa_integrator.sv
FORMAL_BAD_integrator_push := -e 's/(state_q == S_PUSH) \&\& !sfq_full;/(state_q == S_PUSH);/' \
	-e 's/ \&\& !sof_valid \&\& !sfq_full;/ \&\& !sof_valid;/'
FORMAL_UNIT_homography_full := rtl/sfa_homography.sv
FORMAL_BAD_homography_full := -e '0,/sfq_full_q <= 1.b0;/s//sfq_full_q <= 1'"'"'b1;/'
FORMAL_UNIT_rowbuf_start := rtl/sfa_rowbuf.sv
FORMAL_BAD_rowbuf_start := -e 's/ \& ~row_start \& ~advance \& ~settle_q;/ \& ~row_start;/'
FORMAL_UNIT_bank_read := rtl/sfa_bank.sv
FORMAL_BAD_bank_read := -e 's/\.enable  (read_q),/.enable  (read_q | (ROW_BANK == 2 \&\& COL_BANK == 2)),/'
FORMAL_UNIT_gather_select := rtl/sfa_gather.sv
FORMAL_BAD_gather_select := -e 's/rd_row_q <= g2_row_q;/rd_row_q <= bc_row_en;/'
FORMAL_UNIT_mbist_compare := rtl/sfa_mbist.sv
FORMAL_BAD_mbist_compare := -e 's/read1_q <= ce_q \& ~we_q;/read1_q <= ce_q;/'
FORMAL_UNIT_lane_base := rtl/sfa_lane.sv
FORMAL_BAD_lane_base := -e 's/else if (valid_q\[7\] \&\& last_q\[7\]) begin/else if (valid_q[5]) begin/'

.PHONY: formal formal-bad formal-mutants

formal:
	@failed=0; for proof in $(FORMAL_PROOFS); do \
		tests/formal/run_proof.sh $$proof $(FORMAL_DIR) || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "formal: FAIL"; exit 1; fi; echo "formal: all proofs passed"

# A copy of the unit with the change goes into FORMAL_DIR/bad, and the proof
# must fail there, not pass, error or time out.
formal-bad:
	@mkdir -p $(FORMAL_DIR)/bad
	@failed=0; $(foreach proof,$(FORMAL_PROOFS), \
		sed $(FORMAL_BAD_$(proof)) $(FORMAL_UNIT_$(proof)) > $(FORMAL_DIR)/bad/$(notdir $(FORMAL_UNIT_$(proof))); \
		if cmp -s $(FORMAL_UNIT_$(proof)) $(FORMAL_DIR)/bad/$(notdir $(FORMAL_UNIT_$(proof))); then \
			echo "FORMAL-BAD FAIL $(proof) (the change did not apply)"; failed=1; \
		else \
			tests/formal/run_proof.sh $(proof) $(FORMAL_DIR)/bad $(FORMAL_UNIT_$(proof))=$(FORMAL_DIR)/bad/$(notdir $(FORMAL_UNIT_$(proof))); \
			result=$$?; \
			if grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/bad/$(proof).log; then echo "FORMAL-BAD PASS $(proof) (the proof fails on the damaged copy)"; \
			else echo "FORMAL-BAD FAIL $(proof) (the proof did not fail on the damaged copy)"; failed=1; fi; \
		fi;) \
	if [ $$failed -ne 0 ]; then echo "formal-bad: FAIL"; exit 1; fi; echo "formal-bad: every proof failed on its damaged copy"

# Mutants 3 and 25 as sign-off drew them. The bank proof must fail on mutant 3,
# whose extra loads it forbids. The integrator proof must pass on mutant 25,
# where its port check is the invariant itself (the push no longer looks at
# the full flag). Mutant 92 leaves nothing that the lane proof reads.
formal-mutants:
	@mkdir -p $(FORMAL_DIR)/mutant_3 $(FORMAL_DIR)/mutant_25
	@sed $(FORMAL_BAD_bank_read) rtl/sfa_bank.sv > $(FORMAL_DIR)/mutant_3/sfa_bank.sv
	@sed -e 's/(state_q == S_PUSH) \&\& !sfq_full;/(state_q == S_PUSH);/' rtl/sfa_integrator.sv > $(FORMAL_DIR)/mutant_25/sfa_integrator.sv
	@failed=0; \
	if cmp -s rtl/sfa_bank.sv $(FORMAL_DIR)/mutant_3/sfa_bank.sv || cmp -s rtl/sfa_integrator.sv $(FORMAL_DIR)/mutant_25/sfa_integrator.sv; then \
		echo "FORMAL-MUTANTS FAIL (a mutation did not apply)"; exit 1; fi; \
	tests/formal/run_proof.sh bank_read $(FORMAL_DIR)/mutant_3 rtl/sfa_bank.sv=$(FORMAL_DIR)/mutant_3/sfa_bank.sv; \
	if grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/mutant_3/bank_read.log; then echo "FORMAL-MUTANTS PASS mutant 3 caught by bank_read"; \
	else echo "FORMAL-MUTANTS FAIL mutant 3 not caught by bank_read"; failed=1; fi; \
	tests/formal/run_proof.sh integrator_push $(FORMAL_DIR)/mutant_25 rtl/sfa_integrator.sv=$(FORMAL_DIR)/mutant_25/sfa_integrator.sv || failed=1; \
	if [ $$failed -ne 0 ]; then echo "formal-mutants: FAIL"; exit 1; fi; echo "formal-mutants: as expected"

# Release 1.1: the proof behind the control mutant that the bench leaves in the patched BIST (a lost
# reset of a macro's local check copy, local_check_q), run on the patched unit. On a damaged copy, whose
# first-bit registers keep loading after their macro failed, one of its assertions must fail (in the
# induction step: a run's first read lies 256 cycles after its start, beyond the base case's depth); on
# the two mutated copies (the check copy follows read2_q in reset, or holds there) it must pass.
# eco-formal also runs the BIST proof behind mutant 3 on the patched unit.
ECO_FORMAL_UNIT := build/eco/rtl/sfa_mbist.sv
ECO_FORMAL_DIR := $(FORMAL_DIR)/eco
ECO_FORMAL_BAD := -e 's/if (local_check_q \& ~fail_q\[m\]) begin/if (local_check_q) begin/'
ECO_FORMAL_MUTANT_follow := -e 's/local_check_q <= 1.b0;/local_check_q <= read2_q;/'
ECO_FORMAL_MUTANT_hold := -e '/local_check_q <= 1.b0;/d'

.PHONY: eco-formal eco-formal-bad

eco-formal: eco-sources
	@failed=0; \
	tests/formal/run_proof.sh mbist_diag_reset $(ECO_FORMAL_DIR) || failed=1; \
	tests/formal/run_proof.sh mbist_compare $(ECO_FORMAL_DIR)/compare rtl/sfa_mbist.sv=$(ECO_FORMAL_UNIT) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "eco-formal: FAIL"; exit 1; fi; echo "eco-formal: both proofs passed"

eco-formal-bad: eco-sources
	@mkdir -p $(ECO_FORMAL_DIR)/bad $(ECO_FORMAL_DIR)/follow $(ECO_FORMAL_DIR)/hold
	@sed $(ECO_FORMAL_BAD) $(ECO_FORMAL_UNIT) > $(ECO_FORMAL_DIR)/bad/sfa_mbist.sv
	@sed $(ECO_FORMAL_MUTANT_follow) $(ECO_FORMAL_UNIT) > $(ECO_FORMAL_DIR)/follow/sfa_mbist.sv
	@sed $(ECO_FORMAL_MUTANT_hold) $(ECO_FORMAL_UNIT) > $(ECO_FORMAL_DIR)/hold/sfa_mbist.sv
	@failed=0; \
	for copy in bad follow hold; do \
		if cmp -s $(ECO_FORMAL_UNIT) $(ECO_FORMAL_DIR)/$$copy/sfa_mbist.sv; then \
			echo "ECO-FORMAL-BAD FAIL $$copy (the change did not apply)"; exit 1; fi; \
	done; \
	tests/formal/run_proof.sh mbist_diag_reset $(ECO_FORMAL_DIR)/bad $(ECO_FORMAL_UNIT)=$(ECO_FORMAL_DIR)/bad/sfa_mbist.sv; \
	if grep -q 'DONE (PASS' $(ECO_FORMAL_DIR)/bad/mbist_diag_reset.log || ! grep -q 'Assert failed in' $(ECO_FORMAL_DIR)/bad/mbist_diag_reset.log; then \
		echo "ECO-FORMAL-BAD FAIL bad (the proof did not fail on an assertion on the damaged copy)"; failed=1; \
	else echo "ECO-FORMAL-BAD PASS bad (an assertion of the proof fails on the damaged copy)"; fi; \
	for copy in follow hold; do \
		if tests/formal/run_proof.sh mbist_diag_reset $(ECO_FORMAL_DIR)/$$copy $(ECO_FORMAL_UNIT)=$(ECO_FORMAL_DIR)/$$copy/sfa_mbist.sv; then \
			echo "ECO-FORMAL-BAD PASS $$copy (the mutated copy keeps BIST_DIAG)"; \
		else echo "ECO-FORMAL-BAD FAIL $$copy (the proof did not pass on the mutated copy)"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco-formal-bad: FAIL"; exit 1; fi; echo "eco-formal-bad: as expected"
