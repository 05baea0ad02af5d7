# ============================================================================
# model_lib.mk
# Reference model library
# ============================================================================

MODEL_SOURCES  := $(abspath $(sort $(wildcard model/src/*.cc)))
MODEL_INCLUDE  := $(abspath model/include)
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -I$(MODEL_INCLUDE)
MODEL_OBJECTS  := $(patsubst %.cc,$(BUILD)/model/%.o,$(notdir $(MODEL_SOURCES)))
MODEL_HEADERS  := $(wildcard model/src/*.h) $(wildcard $(MODEL_INCLUDE)/*.h)

.PHONY: model-lib
model-lib: $(BUILD)/model/libefifo_model.a

$(BUILD)/model/%.o: model/src/%.cc $(MODEL_HEADERS)
	@mkdir -p $(@D)
	g++ $(MODEL_CXXFLAGS) -c $< -o $@

$(BUILD)/model/libefifo_model.a: $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^
