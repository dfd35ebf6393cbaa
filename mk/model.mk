# MODEL CHECKING
MODEL_BUILD := build/model
MODEL_NAMES := uoc_messages uoc_bank_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_SOURCES := $(addsuffix .c,$(MODEL_BINARIES))

# Run outside CI. A time-out, an error or a log without the verifier's
# "No error found." fails the target.
.PHONY: model
.SECONDARY: $(MODEL_SOURCES)

model: $(MODEL_BINARIES)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, no result in $(MODEL_SECONDS) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -E "^	[A-Za-z]|^Rule|^Startstate" $(MODEL_BUILD)/$$name.log | head -60; \
	    echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model $$name: PASS"; \
	done

$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BINARIES): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
