# Murphi models of the completion unit, checked with rumur outside CI

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := records pipeline
MURPHI_THREADS ?= 2

.PHONY: model
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	mkdir -p $(MURPHI_BUILD)
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	rumur --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits nonzero on any error, so a failing model stops make
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.verifier
	./$< > $@.tmp || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A 3 "State Space Explored" $@
