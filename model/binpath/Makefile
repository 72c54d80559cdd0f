CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra
BUILD ?= ../../build/binpath
SEED ?= 1
CROSSINGS ?= 1e9
MODEL = $(BUILD)/binpath_model

$(MODEL): binpath_model.cpp
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $<

run: $(MODEL)
	$(MODEL) --seed $(SEED) --crossings $(CROSSINGS) > $(BUILD)/binpath_seed$(SEED).log; \
	status=$$?; cat $(BUILD)/binpath_seed$(SEED).log; exit $$status

run-age-only: $(MODEL)
	$(MODEL) --seed $(SEED) --crossings $(CROSSINGS) --age-only > $(BUILD)/binpath_age_only_seed$(SEED).log; \
	status=$$?; cat $(BUILD)/binpath_age_only_seed$(SEED).log; exit $$status

run-no-discount: $(MODEL)
	$(MODEL) --seed $(SEED) --crossings 1e7 --no-discount > $(BUILD)/binpath_no_discount.log; \
	status=$$?; cat $(BUILD)/binpath_no_discount.log; exit $$status

clean:
	rm -f $(MODEL)

.PHONY: run run-age-only run-no-discount clean
