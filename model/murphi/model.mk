# PROTOCOL MODELS
MURPHI_SRC := model/murphi
MURPHI_OUT ?= build/murphi
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300

.PHONY: model

# The two variants of the messages model must fail with the named property:
# memory that reorders bursts, and RREADY set without looking one beat ahead.
model:
	@mkdir -p $(MURPHI_OUT)
	cp $(MURPHI_SRC)/messages.m $(MURPHI_OUT)/messages.m
	cp $(MURPHI_SRC)/lane.m $(MURPHI_OUT)/lane.m
	sed 's/^\(  MEMORY_REORDER:\) false;/\1 true;/' $(MURPHI_SRC)/messages.m > $(MURPHI_OUT)/messages_reorder.m
	sed 's/^\(  RREADY_LOOKAHEAD:\) true;/\1 false;/' $(MURPHI_SRC)/messages.m > $(MURPHI_OUT)/messages_no_lookahead.m
	cd $(MURPHI_OUT) && for name in messages lane messages_reorder messages_no_lookahead; do \
	  $(RUMUR) --quiet --threads $(MURPHI_THREADS) --deadlock-detection off --output $$name.c $$name.m || exit 1; \
	  $(MURPHI_CC) -std=c11 -O2 -mcx16 -o $$name $$name.c -lpthread || exit 1; \
	done
	cd $(MURPHI_OUT) && for name in messages lane; do \
	  timeout $(MURPHI_TIMEOUT) ./$$name > $$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired' $$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$name.log; then \
	    echo "MODEL $$name FAIL (exit $$status)"; exit 1; \
	  fi; \
	  echo "MODEL $$name PASS"; \
	done
	cd $(MURPHI_OUT) && for pair in \
	  "messages_reorder:entry holds the data of another tile or picture" \
	  "messages_no_lookahead:first beat accepted while its lane and picture hold no credit"; do \
	  name=$${pair%%:*}; expected=$${pair#*:}; \
	  timeout $(MURPHI_TIMEOUT) ./$$name > $$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$$expected" $$name.log; then \
	    echo "MODEL $$name FAIL (expected: $$expected)"; exit 1; \
	  fi; \
	  echo "MODEL $$name PASS (fails as expected: $$expected)"; \
	done
