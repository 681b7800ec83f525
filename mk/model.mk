# Reference model self-test and Murphi model checks

MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MURPHI_MODELS := arbiter pipeline

.PHONY: model model-test

model-test:
	cd model && python3 -m unittest -v

# Each verifier must end with "No error found" inside the time limit. A model
# that runs past it is cut down, never given more time.
.PRECIOUS: $(MODEL_BUILD)/%.c

model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MURPHI_MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  grep -v 'states explored in' $$log | sed -n '/^Progress Report/,$$p' | grep -v '^$$' | sed "s/^/$$name: /"; \
	  if [ $$status -eq 124 ]; then echo "$$name: ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then echo "$$name: FAILED, see $$log"; exit 1; fi; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install -y rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
