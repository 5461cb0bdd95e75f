# Murphi models of the ordering rules, run by make model outside CI

MURPHI_MODELS := messages pipeline
MURPHI_THREADS ?= 4
MURPHI_LIMIT ?= 600

# The pipeline's clock rule is always enabled, so its deadlock check is an invariant.
MURPHI_FLAGS_messages := --deadlock-detection stuck
MURPHI_FLAGS_pipeline := --deadlock-detection off

.PHONY: model $(MURPHI_MODELS:%=model-%)

model: $(MURPHI_MODELS:%=model-%)

$(MURPHI_MODELS:%=build/murphi/%.verifier): build/murphi/%.verifier: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(@D)
	rumur --threads $(MURPHI_THREADS) $(MURPHI_FLAGS_$*) --output build/murphi/$*.c $<
	cc -O2 -mcx16 -o $@ build/murphi/$*.c -lpthread

# A verifier exits 1 on any error, an unhit cover included.
$(MURPHI_MODELS:%=model-%): model-%: build/murphi/%.verifier
	@start=$$(date +%s); \
	timeout $(MURPHI_LIMIT) $< > build/murphi/$*.log 2>&1; status=$$?; \
	grep -E 'error|violated|failed|not hit|states,' build/murphi/$*.log | grep -v 'further liveness'; \
	echo "model $*: exit $$status after $$(( $$(date +%s) - start )) s, log in build/murphi/$*.log"; \
	test $$status -eq 0 && grep -q 'No error found' build/murphi/$*.log
