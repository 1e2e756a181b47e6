BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra

$(BUILD)/sccc_model: sccc_model.cpp
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $<

clean:
	rm -f $(BUILD)/sccc_model

.PHONY: clean
