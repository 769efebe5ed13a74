# Boys function unit

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build

include tools/tools.mk
-include mk/*.mk

.PHONY: all vectors model-check unit bench-lock ci signoff views clean

all: views

vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model-check:
	$(PYTHON) model/error_sweep.py --quick

clean:
	rm -rf $(BUILD)/*
