# Reference model build

REFMODEL_ROOT := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST))))))
REFMODEL_DIR := $(REFMODEL_ROOT)/refmodel
REFMODEL_BUILD := $(REFMODEL_ROOT)/build/refmodel
REFMODEL_CASES := $(REFMODEL_ROOT)/tests/cases/refmodel

REFMODEL_CXX := g++
REFMODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -MMD -MP -I$(REFMODEL_DIR)/include

REFMODEL_SOURCES := $(wildcard $(REFMODEL_DIR)/src/*.cpp)
REFMODEL_OBJECTS := $(patsubst $(REFMODEL_DIR)/src/%.cpp,$(REFMODEL_BUILD)/obj/%.o,$(REFMODEL_SOURCES))
REFMODEL_LIBRARY := $(REFMODEL_BUILD)/librouter_model.a
REFMODEL_TOOL := $(REFMODEL_BUILD)/router_model
REFMODEL_TESTS := $(REFMODEL_BUILD)/router_model_tests
REFMODEL_TEST_SOURCES := $(wildcard $(REFMODEL_DIR)/tests/*.cpp)
REFMODEL_TEST_OBJECTS := $(patsubst $(REFMODEL_DIR)/tests/%.cpp,$(REFMODEL_BUILD)/obj/tests/%.o,$(REFMODEL_TEST_SOURCES))
REFMODEL_VECTORS := $(REFMODEL_BUILD)/package_vectors.txt
REFMODEL_PACKAGES := $(REFMODEL_ROOT)/rtl/pkg/router_hash_pkg.sv $(REFMODEL_ROOT)/rtl/pkg/router_pkg.sv \
	$(REFMODEL_ROOT)/rtl/pkg/router_regs_pkg.sv

.PHONY: refmodel refmodel-test

refmodel: $(REFMODEL_LIBRARY) $(REFMODEL_TOOL)

$(REFMODEL_BUILD)/obj/%.o: $(REFMODEL_DIR)/src/%.cpp
	@mkdir -p $(dir $@)
	$(REFMODEL_CXX) $(REFMODEL_CXXFLAGS) -c $< -o $@

$(REFMODEL_BUILD)/obj/tests/%.o: $(REFMODEL_DIR)/tests/%.cpp
	@mkdir -p $(dir $@)
	$(REFMODEL_CXX) $(REFMODEL_CXXFLAGS) -c $< -o $@

$(REFMODEL_BUILD)/obj/tools/%.o: $(REFMODEL_DIR)/tools/%.cpp
	@mkdir -p $(dir $@)
	$(REFMODEL_CXX) $(REFMODEL_CXXFLAGS) -c $< -o $@

$(REFMODEL_LIBRARY): $(REFMODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(REFMODEL_TOOL): $(REFMODEL_BUILD)/obj/tools/router_model.o $(REFMODEL_LIBRARY)
	$(REFMODEL_CXX) -o $@ $^

$(REFMODEL_TESTS): $(REFMODEL_TEST_OBJECTS) $(REFMODEL_LIBRARY)
	$(REFMODEL_CXX) -o $@ $^

# print the package functions and layouts from the RTL packages themselves
$(REFMODEL_VECTORS): $(REFMODEL_PACKAGES) $(REFMODEL_DIR)/tests/package_vectors.sv
	@mkdir -p $(REFMODEL_BUILD)
	iverilog -g2012 -o $(REFMODEL_BUILD)/package_vectors.vvp $^
	vvp -n $(REFMODEL_BUILD)/package_vectors.vvp > $@.tmp
	mv $@.tmp $@

refmodel-test: $(REFMODEL_TESTS) $(REFMODEL_TOOL) $(REFMODEL_VECTORS)
	$(REFMODEL_TESTS) --vectors $(REFMODEL_VECTORS) $(REFMODEL_CASES)
	$(REFMODEL_TESTS) --mutate $(REFMODEL_CASES)

-include $(REFMODEL_OBJECTS:.o=.d) $(REFMODEL_TEST_OBJECTS:.o=.d) $(REFMODEL_BUILD)/obj/tools/router_model.d
