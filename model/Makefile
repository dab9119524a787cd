# Protocol models

BUILD ?= $(abspath $(CURDIR)/../build/model)
RUN := sh $(CURDIR)/run_model.sh

# Rule sets that break one rule each, with the counterexample they give
BROKEN_PIPELINE := 1 2 3 4 5
BROKEN_RECORDS := 1 2

.PHONY: all tail_pipeline link_records broken clean

all:
	@status=0; \
	$(RUN) tail_pipeline 0 $(BUILD) || status=1; \
	$(RUN) link_records 0 $(BUILD) || status=1; \
	if [ $$status -eq 0 ]; then echo "models: PASS"; else echo "models: FAIL"; fi; \
	exit $$status

tail_pipeline link_records:
	@$(RUN) $@ 0 $(BUILD)

# Every broken variant is expected to fail, so this target fails
broken:
	@failed=0; \
	for variant in $(BROKEN_PIPELINE); do \
		$(RUN) tail_pipeline $$variant $(BUILD) || failed=$$((failed + 1)); \
	done; \
	for variant in $(BROKEN_RECORDS); do \
		$(RUN) link_records $$variant $(BUILD) || failed=$$((failed + 1)); \
	done; \
	echo "broken variants: $$failed of 7 failed, all 7 are expected to"; \
	exit $$((failed != 0))

clean:
	rm -rf $(BUILD)
