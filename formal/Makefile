BUILD := $(abspath $(CURDIR)/../build/formal)
RUMUR := rumur
CC := cc
CHECK_TIMEOUT := 300

# every verifier uses all cores, so the runs go one after another
.NOTPARALLEL:

.PHONY: model tools link link-liveness rx-pipeline check clean

model: link link-liveness rx-pipeline

tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) is not installed" >&2; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "model: $(CC) is not installed" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout is not installed" >&2; exit 1; }
	@mkdir -p $(BUILD)

# safety, deadlock and covers at full size
link: tools
	cp link.m $(BUILD)/link.m
	$(MAKE) --no-print-directory check NAME=link

# the same model with its liveness property switched on, at the reduced size
link-liveness: tools
	sed 's/^  LIVENESS_RUN: false;$$/  LIVENESS_RUN: true;/' link.m > $(BUILD)/link_liveness.m
	grep -q '^  LIVENESS_RUN: true;$$' $(BUILD)/link_liveness.m
	$(MAKE) --no-print-directory check NAME=link_liveness

rx-pipeline: tools
	cp rx_pipeline.m $(BUILD)/rx_pipeline.m
	$(MAKE) --no-print-directory check NAME=rx_pipeline

check:
	$(RUMUR) --quiet --deadlock-detection stuck $(BUILD)/$(NAME).m --output $(BUILD)/$(NAME).c
	$(CC) -O2 -mcx16 -o $(BUILD)/$(NAME) $(BUILD)/$(NAME).c -lpthread
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(BUILD)/$(NAME) > $(BUILD)/$(NAME).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(NAME).log; then \
	  tail -n 60 $(BUILD)/$(NAME).log; \
	  echo "model: $(NAME) failed (exit $$status, 124 is the timeout)" >&2; exit 1; \
	fi; \
	echo "model: $(NAME) passed in $$((end - start)) s, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$(NAME).log | tail -n 1)"

clean:
	rm -rf $(BUILD)
