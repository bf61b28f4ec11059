MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: model/arf_%.m
	@command -v rumur > /dev/null || { echo "rumur is missing, install it with apt-get install -y rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

# the verifiers run one after the other to stay within four threads. a verifier exits non-zero on a
# violated property and on a cover property that is never reached, and a time-out counts as a failure.
model: $(MODEL_VERIFIERS)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$log); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: PASS, $$states states, $$seconds s"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, no result within $(MODEL_SECONDS) s"; failed=1; \
	  else \
	    echo "model $$name: FAIL, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
