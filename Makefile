# Impulse noise canceller macro
BUILD ?= build
export BUILD

.PHONY: all help
all: help

help:
	@echo "make bench | model | vectors | synth | eqcheck | floorplan | place | ci-flow | check-floorplan | signoff | ci"

include $(sort $(wildcard tools/*.mk))
