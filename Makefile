# Impulse noise canceller macro
BUILD ?= build
export BUILD

.PHONY: all help
all: help

help:
	@echo "make bench | model | vectors | synth | eqcheck | floorplan | place | ci-flow | check-floorplan | signoff | ci"

include $(sort $(wildcard tools/*.mk))

# Reference model and vectors
PYTHON ?= python3

.PHONY: model vectors check-vectors
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/address_order.py

vectors:
	$(PYTHON) model/gen_vectors.py

check-vectors:
	$(PYTHON) model/gen_vectors.py --check
