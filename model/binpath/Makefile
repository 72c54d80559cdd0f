CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra
BUILD ?= ../../build/binpath
SEED ?= 1
CROSSINGS ?= 1e9
NAME ?= rtl
RULES ?=
MODEL = $(BUILD)/binpath_model
LOG = $(BUILD)/binpath_$(NAME)_seed$(SEED).log

# earlier rule sets, kept for comparison with the current RTL
FOUND_RULES = --allocation rotating --columns 8 --request-written --age-only
FIRST_FILL_RULES = --allocation rotating --columns 8 --request-written --fill-thresholds 12,24,36
CONTRACT_RULES = --arbiter-stages 1 --entry-cycle 9 --allocation shared --request-written --fill-thresholds 12,24,36

$(MODEL): binpath_model.cpp
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $<

run: $(MODEL)
	$(MODEL) --seed $(SEED) --crossings $(CROSSINGS) $(RULES) > $(LOG); \
	status=$$?; cat $(LOG); exit $$status

run-found:
	$(MAKE) run NAME=found RULES="$(FOUND_RULES)"

run-first-fill:
	$(MAKE) run NAME=first_fill RULES="$(FIRST_FILL_RULES)"

run-contract:
	$(MAKE) run NAME=contract RULES="$(CONTRACT_RULES)"

run-contract-age:
	$(MAKE) run NAME=contract_age RULES="$(CONTRACT_RULES) --age-only"

clean:
	rm -f $(MODEL)

.PHONY: run run-found run-first-fill run-contract run-contract-age clean
