# Protocol models and throughput model

BUILD := ../build/model
THREADS := 4
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off
CFLAGS := -std=c11 -O2 -mcx16

MESSAGE_FLAWS := $(shell sed -n 's/^  \(FLAW_[A-Z0-9_]*\) : false;$$/\1/p' messages.m)
PIPELINE_FLAWS := $(shell sed -n 's/^  \(FLAW_[A-Z0-9_]*\) : false;$$/\1/p' pipeline.m)
TRACES := $(MESSAGE_FLAWS:%=$(BUILD)/messages_%.trace) \
          $(PIPELINE_FLAWS:%=$(BUILD)/pipeline_%.trace) \
          $(BUILD)/pipeline_FLAW_R12_drain.trace

.PHONY: all messages pipeline flaws throughput clean

# run the verifiers one after the other, each with its own threads
all:
	@$(MAKE) --no-print-directory messages
	@$(MAKE) --no-print-directory pipeline

$(BUILD):
	mkdir -p $@

$(BUILD)/%: %.m | $(BUILD)
	rumur --quiet $(RUMUR_FLAGS) $< --output $@.c
	cc $(CFLAGS) $@.c -o $@ -lpthread

# run a verifier and pass only on a clean finish
messages pipeline: %: $(BUILD)/%
	@echo "model $@: checking with $(THREADS) threads"
	@start=$$(date +%s); \
	if $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 && grep -q "No error found" $(BUILD)/$@.log; then \
	  echo "model $@: PASS, $$(grep -oE '[0-9]+ states' $(BUILD)/$@.log | tail -1), $$(( $$(date +%s) - start )) s"; \
	else \
	  python3 trace.py $(BUILD)/$@.log; \
	  echo "model $@: FAIL, see $(BUILD)/$@.log"; \
	  exit 1; \
	fi

# Turn one rule switch on and require a counterexample.  The pipeline flaws
# run without the drain check so that their traces show every cycle, and R12
# runs once more with it to show the drain check failing.
define flaw
	@echo "flaw $(notdir $(basename $@)): checking"
	@sed -e 's/^  $2 : false;/  $2 : true;/' -e 's/^  DRAIN_CHECK : true;/  DRAIN_CHECK : $3;/' $1.m > $(basename $@).m
	@grep -q '^  $2 : true;' $(basename $@).m || { echo "flaw $(notdir $(basename $@)): switch not found"; exit 1; }
	@rumur --quiet $(RUMUR_FLAGS) $(basename $@).m --output $(basename $@).c
	@cc $(CFLAGS) $(basename $@).c -o $(basename $@) -lpthread
	@$(basename $@) > $(basename $@).log 2>&1 || true
	@python3 trace.py $(basename $@).log > $@.new || { echo "flaw $(notdir $(basename $@)): no counterexample"; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "flaw $(notdir $(basename $@)): $$(grep -c '^ *[0-9]' $@) steps to: $$(head -1 $@)"
endef

$(BUILD)/messages_%.trace: messages.m trace.py | $(BUILD)
	$(call flaw,messages,$*,false)

$(BUILD)/pipeline_%_drain.trace: pipeline.m trace.py | $(BUILD)
	$(call flaw,pipeline,$*,true)

$(BUILD)/pipeline_%.trace: pipeline.m trace.py | $(BUILD)
	$(call flaw,pipeline,$*,false)

flaws: $(TRACES)
	@echo "flaws: $(words $(TRACES)) switches, each with its counterexample in $(BUILD)"

throughput:
	python3 throughput.py

clean:
	rm -rf $(BUILD)
