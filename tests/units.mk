# UNIT AND LANE TESTS OF THE CLOCK GATES
CHECKS_DIR ?= build/checks

.PHONY: check-held-word check-held-word-cases

check-held-word:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; tests/held_word/check.sh $(CHECKS_DIR)/held_word | tee $(CHECKS_DIR)/logs/held_word.log

check-held-word-cases:
	$(call expect_failure,held_word_valid_through_stop,tests/held_word/check.sh $(CHECKS_DIR)/held_word_valid_through_stop \
	  tests/cases/held_word_valid_through_stop.patch,first_read:)
	$(call expect_failure,held_word_offset_gate,tests/held_word/check.sh $(CHECKS_DIR)/held_word_offset_gate \
	  tests/cases/held_word_offset_gate.patch,due_word:)
	$(call expect_failure,held_word_six_bits,tests/held_word/check.sh $(CHECKS_DIR)/held_word_six_bits \
	  tests/cases/held_word_six_bits.patch,due_word:)
	$(call expect_failure,held_word_write_gate_late,tests/held_word/check.sh $(CHECKS_DIR)/held_word_write_gate_late \
	  tests/cases/held_word_write_gate_late.patch,write_gate:)
