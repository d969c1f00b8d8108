SHELL := /bin/bash
.DEFAULT_GOAL := check

THREADS ?= 8
export THREADS

include $(sort $(wildcard mk/*.mk))

.PHONY: check signoff clean

# CI GATE
check:
	scripts/check.sh

clean:
	rm -rf build/*
