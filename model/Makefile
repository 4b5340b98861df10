# Reference model of the plane
BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra

SOURCES := main.cpp plane.cpp ingress.cpp scheduler.cpp traffic.cpp
HEADERS := $(wildcard *.h)

.PHONY: all perf murphi clean

all: $(BUILD)/xbar_model

$(BUILD)/xbar_model: $(SOURCES) $(HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $(SOURCES)

perf: $(BUILD)/xbar_model
	$(BUILD)/xbar_model perf $(MODEL_FLAGS)

murphi:
	$(MAKE) -C murphi

clean:
	rm -f $(BUILD)/xbar_model
