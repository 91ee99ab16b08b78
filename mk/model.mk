MODEL_BUILD := build/model
MODEL_NAMES := credit pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --colour off --pack-state off --set-capacity 268435456

.PHONY: model model-tools
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }
	@command -v $(CC) > /dev/null || { echo "model: C compiler $(CC) not found" >&2; exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a verifier stopped by the time limit fails like one that finds an error
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  explored=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$explored, $$seconds s"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, not finished in $(MODEL_SECONDS) s ($$log)"; \
	    failed=1; \
	  else \
	    echo "model $$name: FAIL, exit $$status ($$log)"; \
	    grep -A2 'error trace for' $$log | tail -1; \
	    grep 'not hit' $$log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
