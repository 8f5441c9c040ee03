MODEL_NAMES := messages pipeline
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BINARIES): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(MODEL_BINARIES:=.c)

# a verifier that finds an error, leaves a cover unreached or runs past the
# time limit fails the target
.PHONY: model
model: $(MODEL_BINARIES)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  if timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1 && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$(grep -E '[0-9]+ states, [0-9]+ rules fired' $$log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $$name: FAIL (exit or time limit of $(MODEL_SECONDS) s), see $$log"; \
	    grep -v -E 'thread [0-9]+:|liveness constraints proved' $$log | tail -n 60; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
